R22 release run, release 1.2 with the faster valid-bit update
=============================================================

In a fresh clone of ``5ae2fc8``, placed beside the specification's lock so that the ``lock`` check applies, with an empty build folder and an empty HOME, ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8 THREADS=8`` built the layout from synthesis of the frozen RTL, wrote the views, ran the project's own checks and then the sign-off with its release bars. It started about 70 minutes into the session and ended in ``SIGNOFF FAIL`` after about 35 minutes (the layout in under 3, the sign-off in about 31), beside CI in another clone for most of its time, with one failed check: the default mutant draw, which ``signoff/pending`` lists and the release bars do not accept as open. Every other check that applied passed, 30 in all, and the project's own checks passed first.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  parasitics   3 of 3 items passed, 168 s
   PASS  electrical   19 of 19 items passed, 169 s
   PASS  slack        36 of 36 items passed, 171 s
   PASS  corners      13 of 13 items passed, 175 s
   PASS  crossings    6 of 6 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  lvs          7 of 7 items passed, 251 s
   PASS  bench        16 of 16 items passed, 378 s
   PASS  coverage     3 of 3 items passed, 428 s
   PASS  macros       11 of 11 items passed, 531 s
   PASS  constrained  19 of 19 items passed, 565 s
   PASS  clocks       16 of 16 items passed, 565 s
   PASS  exceptions   3 of 3 items passed, 565 s
   PASS  sdc          23 of 23 items passed, 565 s
   PASS  routing      6 of 6 items passed, 832 s
   PASS  rtl          7 of 7 items passed, 942 s
   PASS  power        4 of 4 items passed, 1109 s
   PASS  ir           2 of 2 items passed, 1405 s
   PASS  drc          3 of 3 items passed, 1452 s
           note: 88764 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 1474 s
   FAIL  mutants      1 of 2 items passed, 1715 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 133 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_latency_cycles=12 bench_pixels_per_kcycle=1000 synth_cells=52245 die_area_um2=45963 core_area_um2=44080 cell_area_um2=10282 wire_length_um=5.5047e+05 power_mw=114.83 period_ns=0.909 setup_slack_ns=0.01894 hold_slack_ns=0.010802 timed_endpoints=46307 exceptions=12 excepted_endpoints=118 max_delays_ns=20.909
   SIGNOFF FAIL natal_cnr (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

.. code-block:: text

   PASS  utilization            48.6% of 44080 um2 at the floorplan, at most 56% on the core of 44080 um2 frozen at 54%
   PASS  scan chains            12 chains of 896 to 906 flops, spread 1.1% of the longest, 0 not ending on scan_out
   PASS  SLVT is 10.8% of 67970 cells, at most 32% allowed
   PASS  trunk wire on M5 to M7: 98.3% of 4578.8 um, at least 95% required
   scan chain check: PASS
   reset: 6 passed, 0 failed

Synthesis of the frozen RTL gave R19's netlist (MD5 ``b734ee3c2bebf48eecb1ae636a68bf16``) and the flow R19's layout: the final DEF has the MD5 ``2f91dc4b25442fb9fcd089d332488d00``. So the DRC draws on R19's layout are draws on this one, and every layout figure of R19 holds for it. The ``record`` check compared the run's 17 figures with those in ``runs/signoff.csv`` (R19's, which R21 wrote again unchanged) and passed. The ``lock`` check found the locked file unchanged and every locked limits file included. The bench's twelve runs took 14.7 s (``rtl_simulation_s``), against the guide of 40 s; R20 noted 170 s. Coverage is R21's (98.81% of lines, 98.51% of branches), and the default draw has R21's survivors (0, 5, 8, 22 and 26; 96, 101 and 110 in control logic).

Not signed off
--------------

Release 1.2 is not signed off, because the bench catches 25 of the default draw's 30 mutants and the sign-off asks for 26. The pending row's reason starts with ``tool:``, since the check's proof leaves survivor 0 undecided at every patience tried and finds survivor 8 different only on a network where ``scan_en`` is free, but the release bars accept no open item. The design and the draw were not changed to remove a survivor.

After ``5ae2fc8``, ``209b5a0`` rewrote the hand-inserted copy of mutant ``default-1`` that CI's ``bench-runs-test`` builds, which no sign-off check reads; later commits change documents and run records.

.. image:: img/r18_routed.png
   :width: 480

The picture is that of R18 attempt g, drawn from the same DEF.
