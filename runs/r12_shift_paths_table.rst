.. written by make shift-paths (scripts/shift_path_table.py)

.. list-table:: Lock-up latch paths in shift (R12 layout)
   :header-rows: 1

   * - Chain
     - Path
     - Corner
     - Check
     - Launch clock arrival (ps)
     - Capture clock arrival (ps)
     - Slack (ps)
   * - 10
     - last ``ring_clk`` flop to latch
     - ``SS_aged``
     - setup
     - 159.0 (``ring_clk``)
     - 133.8 (``ring_clk``)
     - 4590.4
   * - 10
     - last ``ring_clk`` flop to latch
     - ``SS_aged``
     - hold
     - 135.0 (``ring_clk``)
     - 152.8 (``ring_clk``)
     - 79.4
   * - 10
     - latch to first ``pix_clk`` flop
     - ``SS_aged``
     - setup
     - 156.0 (``ring_clk``)
     - 339.3 (``pix_clk``)
     - 4754.8
   * - 10
     - latch to first ``pix_clk`` flop
     - ``SS_aged``
     - hold
     - 133.8 (``ring_clk``)
     - 394.0 (``pix_clk``)
     - 4817.2
   * - 10
     - last ``ring_clk`` flop to latch
     - ``TT``
     - setup
     - 99.0 (``ring_clk``)
     - 82.2 (``ring_clk``)
     - 4631.6
   * - 10
     - last ``ring_clk`` flop to latch
     - ``TT``
     - hold
     - 84.5 (``ring_clk``)
     - 94.1 (``ring_clk``)
     - 43.0
   * - 10
     - latch to first ``pix_clk`` flop
     - ``TT``
     - setup
     - 95.9 (``ring_clk``)
     - 218.6 (``pix_clk``)
     - 4743.5
   * - 10
     - latch to first ``pix_clk`` flop
     - ``TT``
     - hold
     - 82.2 (``ring_clk``)
     - 253.3 (``pix_clk``)
     - 4872.9
   * - 10
     - last ``ring_clk`` flop to latch
     - ``FF``
     - setup
     - 73.7 (``ring_clk``)
     - 60.5 (``ring_clk``)
     - 4649.8
   * - 10
     - last ``ring_clk`` flop to latch
     - ``FF``
     - hold
     - 63.0 (``ring_clk``)
     - 69.3 (``ring_clk``)
     - 29.4
   * - 10
     - latch to first ``pix_clk`` flop
     - ``FF``
     - setup
     - 70.4 (``ring_clk``)
     - 166.9 (``pix_clk``)
     - 4738.1
   * - 10
     - latch to first ``pix_clk`` flop
     - ``FF``
     - hold
     - 60.5 (``ring_clk``)
     - 193.0 (``pix_clk``)
     - 4894.2

.. list-table:: Other paths between the clocks in shift (R12 layout)
   :header-rows: 1

   * - Corner
     - Endpoints
     - Worst setup (ps)
     - Worst hold (ps)
   * - ``SS_aged``
     - 1
     - 6716.6
     - 327.3
   * - ``TT``
     - 1
     - 6895.7
     - 204.0
   * - ``FF``
     - 1
     - 6974.6
     - 149.8
