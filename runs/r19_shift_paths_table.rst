.. written by make shift-paths (scripts/shift_path_table.py)

.. list-table:: Lock-up latch paths in shift (R19, df2f9ce)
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
     - 124.5 (``ring_clk``)
     - 101.3 (``ring_clk``)
     - 4580.0
   * - 0
     - last ``ring_clk`` flop to latch
     - ``SS_aged``
     - hold
     - 105.2 (``ring_clk``)
     - 117.2 (``ring_clk``)
     - 81.0
   * - 0
     - latch to first ``pix_clk`` flop
     - ``SS_aged``
     - setup
     - 117.4 (``ring_clk``)
     - 300.4 (``pix_clk``)
     - 4779.1
   * - 0
     - latch to first ``pix_clk`` flop
     - ``SS_aged``
     - hold
     - 101.3 (``ring_clk``)
     - 359.4 (``pix_clk``)
     - 4799.4
   * - 0
     - last ``ring_clk`` flop to latch
     - ``TT``
     - setup
     - 76.3 (``ring_clk``)
     - 62.0 (``ring_clk``)
     - 4627.0
   * - 0
     - last ``ring_clk`` flop to latch
     - ``TT``
     - hold
     - 64.8 (``ring_clk``)
     - 71.6 (``ring_clk``)
     - 43.7
   * - 0
     - latch to first ``pix_clk`` flop
     - ``TT``
     - setup
     - 71.9 (``ring_clk``)
     - 194.0 (``pix_clk``)
     - 4758.7
   * - 0
     - latch to first ``pix_clk`` flop
     - ``TT``
     - hold
     - 62.0 (``ring_clk``)
     - 231.2 (``pix_clk``)
     - 4861.5
   * - 0
     - last ``ring_clk`` flop to latch
     - ``FF``
     - setup
     - 55.9 (``ring_clk``)
     - 45.5 (``ring_clk``)
     - 4647.6
   * - 0
     - last ``ring_clk`` flop to latch
     - ``FF``
     - hold
     - 47.6 (``ring_clk``)
     - 52.3 (``ring_clk``)
     - 29.4
   * - 0
     - latch to first ``pix_clk`` flop
     - ``FF``
     - setup
     - 52.8 (``ring_clk``)
     - 148.9 (``pix_clk``)
     - 4749.8
   * - 0
     - latch to first ``pix_clk`` flop
     - ``FF``
     - hold
     - 45.5 (``ring_clk``)
     - 176.7 (``pix_clk``)
     - 4885.4

.. list-table:: Other paths between the clocks in shift (R19, df2f9ce)
   :header-rows: 1

   * - Corner
     - Endpoints
     - Worst setup (ps)
     - Worst hold (ps)
   * - ``SS_aged``
     - 1
     - 6773.7
     - 284.8
   * - ``TT``
     - 1
     - 6925.1
     - 179.7
   * - ``FF``
     - 1
     - 6992.9
     - 134.6
