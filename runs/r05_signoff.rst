R05 second whole sign-off run
=============================

The whole sign-off command (``signoff run signoff/natal_cnr.toml -j 4 --record``) ran again at commit ``d3a9969``, on the layout with 0.6 um M9 straps and with the crossings listed. It took 61 minutes and ended in ``SIGNOFF FAIL`` with 27 checks passed and one failed, drc. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 55 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  crossings    6 of 6 items passed, 210 s
   PASS  lvs          7 of 7 items passed, 401 s
   PASS  equiv        6 of 6 items passed, 407 s
   PASS  parasitics   3 of 3 items passed, 676 s
   PASS  electrical   19 of 19 items passed, 676 s
   PASS  slack        36 of 36 items passed, 677 s
   PASS  corners      13 of 13 items passed, 678 s
   PASS  macros       11 of 11 items passed, 1140 s
   PASS  rtl          7 of 7 items passed, 1159 s
   PASS  coverage     3 of 3 items passed, 1286 s
   PASS  bench        16 of 16 items passed, 1317 s
   PASS  power        4 of 4 items passed, 1443 s
   PASS  ir           2 of 2 items passed, 1855 s
   PASS  constrained  19 of 19 items passed, 1863 s
   PASS  clocks       16 of 16 items passed, 1864 s
   PASS  exceptions   3 of 3 items passed, 1864 s
   PASS  sdc          23 of 23 items passed, 1864 s
   PASS  routing      6 of 6 items passed, 2035 s
   PASS  gatesim      24 of 24 items passed, 3121 s
   FAIL  drc          3 of 4 items passed, 3518 s
   PASS  mutants      2 of 2 items passed, 3656 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL natal_cnr (not signed off): 27 passed; failed: drc

.. code-block:: text

   fail rule/M5.W.3: 6385 of 'M5 horizontal width may not be an even integer multiple of its
   minimum width' at (18.16, 156.36) in natal_cnr, (18.16, 156.84) in natal_cnr,
   (18.16, 156.90) in natal_cnr and 6382 more; stock blocks have none

The M7 width markers of R04 are gone, and a new rule fails in their place. The via arrays that join each rail to the 0.6 um straps have five cuts at 114 nm pitch, and their M5 pads are 480 nm wide (``VIA45_1_5_114_114``: ``RECT M5 ( -240 -23 ) ( 240 23 )``). 480 nm is an even multiple of M5's 24 nm minimum width, which the deck forbids on shapes under 481 nm. With the 1.0 um straps of R04 the arrays did not take this width. The fix, a via array of odd width on M5 (for example a cut pitch that spans 456 nm) or no stack on M5 under the straps, was not tried in this session and is open in ``signoff/pending``. The deck ran on 98 of the die's 486 windows, as it samples a die of this size.

.. list-table:: Figures against R04
   :header-rows: 1

   * - Figure
     - R04 (1.0 um straps)
     - R05 (0.6 um straps)
   * - setup slack, worst
     - +20.4 ps
     - +23.0 ps
   * - hold slack, worst (``FF``)
     - +9.3 ps
     - +9.4 ps
   * - clock skew, port skew, clock slew at ``TT``
     - 10.1, 4.1, 25.8 ps
     - 12.6, 5.0, 24.3 ps
   * - static IR drop
     - 1.94%
     - 2.70% (18.9 mV)
   * - power on the workload
     - 113.8 mW
     - 113.7 mW (93.0 mW of it the macros' stated power)
   * - placed cells, utilization
     - 120,261, 61.7%
     - 120,115, 61.8%
   * - DRC markers beyond a stock block's
     - 3,199 (M7.W.2)
     - 6,385 (M5.W.3)
   * - mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

.. image:: img/r05_routed.png
