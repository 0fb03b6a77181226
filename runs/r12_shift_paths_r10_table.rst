.. written by make shift-paths (scripts/shift_path_table.py)

.. list-table:: Lock-up latch paths in shift (R10 layout, 1105b4c)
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
     - 126.9 (``ring_clk``)
     - 103.6 (``ring_clk``)
     - 4578.8
   * - 10
     - last ``ring_clk`` flop to latch
     - ``SS_aged``
     - hold
     - 107.1 (``ring_clk``)
     - 121.0 (``ring_clk``)
     - 81.4
   * - 10
     - latch to first ``pix_clk`` flop
     - ``SS_aged``
     - setup
     - 120.5 (``ring_clk``)
     - 314.8 (``pix_clk``)
     - 4764.0
   * - 10
     - latch to first ``pix_clk`` flop
     - ``SS_aged``
     - hold
     - 103.6 (``ring_clk``)
     - 373.2 (``pix_clk``)
     - 4809.9
   * - 10
     - last ``ring_clk`` flop to latch
     - ``TT``
     - setup
     - 78.0 (``ring_clk``)
     - 63.8 (``ring_clk``)
     - 4626.2
   * - 10
     - last ``ring_clk`` flop to latch
     - ``TT``
     - hold
     - 66.2 (``ring_clk``)
     - 74.1 (``ring_clk``)
     - 43.9
   * - 10
     - latch to first ``pix_clk`` flop
     - ``TT``
     - setup
     - 74.2 (``ring_clk``)
     - 203.5 (``pix_clk``)
     - 4749.0
   * - 10
     - latch to first ``pix_clk`` flop
     - ``TT``
     - hold
     - 63.8 (``ring_clk``)
     - 241.1 (``pix_clk``)
     - 4867.7
   * - 10
     - last ``ring_clk`` flop to latch
     - ``FF``
     - setup
     - 57.4 (``ring_clk``)
     - 47.2 (``ring_clk``)
     - 4647.0
   * - 10
     - last ``ring_clk`` flop to latch
     - ``FF``
     - hold
     - 48.9 (``ring_clk``)
     - 54.4 (``ring_clk``)
     - 29.5
   * - 10
     - latch to first ``pix_clk`` flop
     - ``FF``
     - setup
     - 54.8 (``ring_clk``)
     - 156.7 (``pix_clk``)
     - 4742.6
   * - 10
     - latch to first ``pix_clk`` flop
     - ``FF``
     - hold
     - 47.2 (``ring_clk``)
     - 185.7 (``pix_clk``)
     - 4888.8

.. list-table:: Other paths between the clocks in shift (R10 layout, 1105b4c)
   :header-rows: 1

   * - Corner
     - Endpoints
     - Worst setup (ps)
     - Worst hold (ps)
   * - ``SS_aged``
     - 8
     - 6646.8
     - -185.4
   * - ``TT``
     - 8
     - 6853.3
     - -125.5
   * - ``FF``
     - 8
     - 6943.6
     - -103.5
