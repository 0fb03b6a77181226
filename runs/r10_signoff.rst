R10 whole sign-off run, passed
==============================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran at commit ``1105b4c``. Its layout is the first of the RTL without line blanking (``754fcfc``) built from synthesis with the closure flow of R09 (final timing on extraction, fitted wire values, ECO stage, spare cells), and with one change from R09: hold keeps 6 ps on estimated wires and 10 ps in the ECO (``92e6762``). R09 had met hold at ``FF`` by 3.6 ps at sign-off, while flat timing of a block inside its top can take 4 to 6 ps of hold on this kit, so 6 ps are left for the top. The run took about an hour, with the project's own checks first, while three further DRC draws ran beside it, and ended in ``SIGNOFF PASS``. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        36 of 36 items passed, 460 s
   PASS  lvs          7 of 7 items passed, 540 s
   PASS  bench        16 of 16 items passed, 997 s
   PASS  clocks       16 of 16 items passed, 1199 s
   PASS  ir           2 of 2 items passed, 2561 s
   PASS  gatesim      24 of 24 items passed, 3173 s
   PASS  drc          3 of 3 items passed, 3215 s
   PASS  mutants      2 of 2 items passed, 3455 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 86 s
   SIGNOFF PASS natal_cnr: 30 passed; not applicable: frozen, antenna, levels, record

.. code-block:: text

   PASS  utilization            54.8% of 44080 um2 at the floorplan, target 54% +/- 2%
   PASS  scan chains            12 chains of 941 to 942 flops, spread 0.1% of the longest, 0 not ending on scan_out
   PASS  SLVT is 11.3% of 122745 cells, at most 32% allowed
   PASS  trunk wire on M5 to M7: 98.6% of 2263.3 um, at least 95% required
   scan chain check: PASS, and the shift simulation of all 12 chains passed
   reset: 6 passed, 0 failed (RTL and synthesized netlist)

The new ``faults`` check ran the project's own checks on their bad inputs (nine entries), and ``rebuilt`` compared the committed abstract and the three Liberty models with those that ``make views`` writes from this layout. The ``goals`` check held the die to the outline fixed at RTL freeze (45,963 um2).

.. list-table:: Figures of R10 against R08
   :header-rows: 1

   * - Figure
     - R08 (``bfef612``)
     - R10 (``1105b4c``)
   * - setup slack, worst (``SS_aged``)
     - +28.2 ps
     - +20.9 ps
   * - hold slack, worst at ``SS_aged``, ``TT``, ``FF``
     - +47.0, +28.7, +17.7 ps
     - +29.8, +15.7, +9.6 ps
   * - clock skew, port skew, clock slew at ``TT``
     - 19.9, 8.4, 25.0 ps
     - 13.2, 6.3, 27.5 ps
   * - worst data transition at ``SS_aged``, largest fanout
     - 73.2 ps, 24
     - 72.1 ps, 24
   * - static IR drop, VDD and VSS
     - 2.06%, 1.34%
     - 2.39% (16.7 mV), 1.34%
   * - power on the workload (macros' stated power)
     - 115.1 mW (93.0)
     - 116.0 mW (93.0)
   * - synthesized cells, placed cells, utilization
     - 75,849, 123,737, 62.2%
     - 76,599, 122,745 (1,452 spare cells), 62.0%
   * - hold buffers
     - 4,093
     - 637
   * - coverage, lines and branches
     - 98.7%, 98.3%
     - 98.7%, 98.3%
   * - mutants caught, default draw
     - 28 of 30, 19 of 20
     - 27 of 30, 18 of 20
   * - global route overflow, detailed route violations
     - 2 single tracks, 0
     - 6 single tracks, 0
   * - DRC markers beyond a stock block's
     - 0 (98 windows)
     - 0 (98 windows, and three more draws)

The five surviving mutants (0, 8, 24, 105, 109) are analysed in the verification page, where each was inserted by hand and run through the twelve runs with the same accumulator and grid-store writes as the unchanged design. The flow's own final timing read +6.1 ps of setup at ``SS_aged`` and +10.1 ps of hold at ``FF`` on its extraction, so the sign-off's extraction read setup 14.8 ps better and hold 0.5 ps worse.

ECO stage
---------

The ECO (``make eco``) read the routed database with its extraction at the slow and the fast corner, and repaired against 4 ps of setup and 10 ps of hold. The setup margin covers the most by which the flow's extraction read an endpoint better than the sign-off's on the R09 layouts (3.8 ps). The hold margin adds to that the 6 ps left for flat timing at the top.

.. code-block:: text

   before setup 6.11/254.44 ps  hold 27.74/7.90 ps (slow/fast)  buffers 17502  inverters 44788  cell area 14229.6 um2  leakage 2.710 mW
   after  setup 6.11/254.44 ps  hold 30.04/10.07 ps (slow/fast)  buffers 17512  inverters 44788  cell area 14230.3 um2  leakage 2.710 mW

The flow's own final timing then read no violation in the flow, functional and shift constraints at either corner (worst setup +6.1 ps at ``SS_aged``, worst hold +10.1 ps at ``FF``), and the sign-off none in either mode at any corner.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, ``SS_aged``
     - +20.9 ps, ``u_filter.m2_mid[49]`` to ``u_filter.m3_n[18]``
     - +29.8 ps, ``u_slice.cells_q4[104]`` to ``u_slice.cells_q4[102]`` (scan input)
   * - func, ``TT``
     - +224.4 ps, ``u_blend.pix_out_y[7]`` to ``pix_out_y[7]``
     - +15.7 ps, ``u_slice.cells_q4[104]`` to ``u_slice.cells_q4[102]``
   * - func, ``FF``
     - +274.8 ps, ``u_blend.pix_out_y[7]`` to ``pix_out_y[7]``
     - +9.6 ps, ``u_filter.m2_down[48]`` to ``u_filter.m2_up[40]`` (scan input)
   * - shift, every corner
     - +4,583 ps at ``SS_aged``, ``u_config.count_clear_q`` to ``scan_lockup_10``
     - as in func

Cell growth
-----------

The census of each stage (``make cell-growth``) gives the tables below. From 76,599 synthesized cells the layout grew 60.2% to 122,745. Global placement keeps 34,884 buffers and inverters of its own timing repair, and placement repair adds 10,463 more. R09 showed that leaving them out only moves the repair to the next stage (33,139 buffers in placement repair instead). The clock tree adds 836 cells and the scan-enable tree 1,028. Hold buffers fell from 4,093 in R08 to 637 (469 on scan shift paths, 40 functional, 47 on ports and 81 at macro pins), because the blanket 22 ps margin stood for a timing error that R09 found (the final timing never read its extraction). The ECO added 10 buffers on scan shift paths.

.. include:: r10_growth.rst

DRC over the die
----------------

The sign-off's DRC checks 98 of the die's 486 windows of 10 um, drawn by the seed, and its report does not name them. On this layout the default draw and the draws of ``--seed 2``, ``3`` and ``4`` (``signoff run --only drc --seed N``, each with its own output folder) found no marker beyond a stock block's. Four draws cover at most 392 windows, and about 290 if the draws are independent and uniform, so about 40% of the die is not known to be clean. The rest of the die was not checked.

Not checked
-----------

The power and IR drop figures and the paths that touch the SRAM macros are estimates (typical views only, stated macro power). The macros are black boxes in DRC and LVS, and the kit has no LVS deck. The spare cells have not been used in a metal-only change.

.. image:: img/r10_routed.png
