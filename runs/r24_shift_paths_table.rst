.. written by make shift-paths (scripts/shift_path_table.py)

.. list-table:: Lock-up latch paths in shift (R24 layout, 2797d28)
   :header-rows: 1

   * - Chain
     - Path
     - Corner
     - Check
     - Launch clock arrival (ps)
     - Capture clock arrival (ps)
     - Slack (ps)
   * - 0
     - last ``ring_clk`` flop to latch
     - ``SS_aged``
     - setup
     - 131.3 (``ring_clk``)
     - 105.0 (``ring_clk``)
     - 4580.6
   * - 0
     - last ``ring_clk`` flop to latch
     - ``SS_aged``
     - hold
     - 110.4 (``ring_clk``)
     - 123.2 (``ring_clk``)
     - 77.4
   * - 0
     - latch to first ``pix_clk`` flop
     - ``SS_aged``
     - setup
     - 122.1 (``ring_clk``)
     - 306.9 (``pix_clk``)
     - 4787.2
   * - 0
     - latch to first ``pix_clk`` flop
     - ``SS_aged``
     - hold
     - 105.0 (``ring_clk``)
     - 365.5 (``pix_clk``)
     - 4792.5
   * - 0
     - last ``ring_clk`` flop to latch
     - ``TT``
     - setup
     - 80.6 (``ring_clk``)
     - 64.6 (``ring_clk``)
     - 4627.4
   * - 0
     - last ``ring_clk`` flop to latch
     - ``TT``
     - hold
     - 68.1 (``ring_clk``)
     - 75.3 (``ring_clk``)
     - 41.1
   * - 0
     - latch to first ``pix_clk`` flop
     - ``TT``
     - setup
     - 75.2 (``ring_clk``)
     - 198.5 (``pix_clk``)
     - 4763.3
   * - 0
     - latch to first ``pix_clk`` flop
     - ``TT``
     - hold
     - 64.6 (``ring_clk``)
     - 236.1 (``pix_clk``)
     - 4856.0
   * - 0
     - last ``ring_clk`` flop to latch
     - ``FF``
     - setup
     - 59.2 (``ring_clk``)
     - 47.6 (``ring_clk``)
     - 4648.0
   * - 0
     - last ``ring_clk`` flop to latch
     - ``FF``
     - hold
     - 50.2 (``ring_clk``)
     - 55.1 (``ring_clk``)
     - 27.5
   * - 0
     - latch to first ``pix_clk`` flop
     - ``FF``
     - setup
     - 55.5 (``ring_clk``)
     - 152.6 (``pix_clk``)
     - 4752.7
   * - 0
     - latch to first ``pix_clk`` flop
     - ``FF``
     - hold
     - 47.6 (``ring_clk``)
     - 180.9 (``pix_clk``)
     - 4881.2

.. list-table:: Other paths between the clocks in shift (R24 layout, 2797d28)
   :header-rows: 1

   * - Corner
     - Endpoints
     - Worst setup (ps)
     - Worst hold (ps)
   * - ``SS_aged``
     - 1
     - 6765.9
     - 291.5
   * - ``TT``
     - 1
     - 6919.0
     - 186.0
   * - ``FF``
     - 1
     - 6987.1
     - 140.2
