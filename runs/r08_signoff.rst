R08 whole sign-off run, passed
==============================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran at commit ``bfef612``, whose only layout change from R07 moves the 93 M8 strap ends beside macros 0.2 um off the rail stacks' pads (``flow/post_pdn.tcl``). The run took 39 minutes, with the project's own checks first, and ended in ``SIGNOFF PASS``. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  crossings    6 of 6 items passed, 185 s
   PASS  equiv        6 of 6 items passed, 297 s
   PASS  parasitics   3 of 3 items passed, 398 s
   PASS  electrical   19 of 19 items passed, 399 s
   PASS  slack        36 of 36 items passed, 401 s
   PASS  lvs          7 of 7 items passed, 407 s
   PASS  corners      13 of 13 items passed, 407 s
   PASS  coverage     3 of 3 items passed, 443 s
   PASS  macros       11 of 11 items passed, 461 s
   PASS  bench        16 of 16 items passed, 514 s
   PASS  constrained  19 of 19 items passed, 1081 s
   PASS  clocks       16 of 16 items passed, 1081 s
   PASS  exceptions   3 of 3 items passed, 1082 s
   PASS  sdc          23 of 23 items passed, 1082 s
   PASS  routing      6 of 6 items passed, 1112 s
   PASS  rtl          7 of 7 items passed, 1323 s
   PASS  power        4 of 4 items passed, 1627 s
   PASS  ir           2 of 2 items passed, 1917 s
   PASS  gatesim      24 of 24 items passed, 2090 s
   PASS  drc          3 of 3 items passed, 2100 s
   PASS  mutants      2 of 2 items passed, 2269 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS natal_cnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  floorplan targets met (utilization 54.9%, channels 16.20 um, 12 chains of 914 to 915 flops)
   PASS  SLVT is 11.1% of 123737 cells, at most 32% allowed
   PASS  trunk wire on M5 to M7: 98.8% of 2665.7 um, at least 95% required
   scan chain check: PASS, shift simulation of all 12 chains passed
   reset: 6 passed, 0 failed (RTL and synthesized netlist)

The deck ran on 98 of the die's 486 windows, the sample that the command draws by default, and found no marker beyond a stock block's. 81,576 markers lie in 19 rules that stock blocks also break, and are not judged. Three more draws of 98 windows each (``signoff run --only drc --seed N`` with N of 2, 3 and 4, on the same layout) also found no marker beyond a stock block's. The draws may overlap, so together they cover at most 392 of the 486 windows, and the rest of the die was not checked. Every figure other than DRC equals R07's to within rounding.

The sign-off rests on estimates where the command says so: the two SRAM macros have typical timing views only, and their power (2.5 and 2.0 mW each) is stated, not modelled, so the power and IR drop figures are estimates. The macros are black boxes in DRC and LVS, taken as their LEF pins, and the kit has no LVS deck, so LVS traced metal and vias to the cells' pins without extracting devices.

.. list-table:: Figures of R08
   :header-rows: 1

   * - Figure
     - R08 (``bfef612``)
   * - setup slack, worst (``SS_aged``)
     - +28.2 ps (``u_filter.job_cols_q[3]`` to ``u_splat.rd_valid_q[2]``)
   * - hold slack, worst at ``SS_aged``, ``TT``, ``FF``
     - +47.0, +28.7, +17.7 ps (``FF``: ``pix_in_cr[2]`` to ``u_input.in_cr_q[2]``)
   * - clock skew, port skew, clock slew at ``TT``
     - 19.9 ps, 8.4 ps, 25.0 ps
   * - static IR drop, VDD and VSS
     - 2.06% (14.4 mV) and 1.34%
   * - power on the workload
     - 115.1 mW (93.0 mW of it the macros' stated power)
   * - synthesized and placed cells, utilization
     - 75,849 and 123,737, 62.2%
   * - coverage, lines and branches
     - 98.7%, 98.3%
   * - mutants caught
     - 28 of 30, 19 of 20 (survivors 0, 7 and 107)
   * - global route overflow, detailed route violations
     - 2 single tracks, 0
   * - DRC markers beyond a stock block's
     - 0

.. image:: img/r08_routed.png
