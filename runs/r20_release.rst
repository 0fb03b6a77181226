R20 release run, release 1.2
============================

In a fresh clone of ``5d77bf5`` with an empty build folder and an empty HOME, ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8 THREADS=8`` built the layout from synthesis, wrote the views, ran the project's own checks and then the sign-off with its release bars. It started at the beginning of a session and ended in ``SIGNOFF FAIL`` after 87 minutes (the layout in about 7, the sign-off in about 63), beside three DRC draws on R19's layout, with one failed check: the default mutant draw, which ``signoff/pending`` lists and the release bars do not accept as open. Every other check that applied passed, and the project's own checks passed first.

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 3 s
   PASS  placement    4 of 4 items passed, 78 s
   PASS  size         2 of 2 items passed, 89 s
   PASS  structure    7 of 7 items passed, 113 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  grid         7 of 7 items passed, 133 s
   PASS  lvs          7 of 7 items passed, 537 s
   PASS  equiv        6 of 6 items passed, 551 s
   PASS  crossings    6 of 6 items passed, 554 s
   PASS  bench        16 of 16 items passed, 786 s
           note: the runs took 170 s in all; over 40 s makes gatesim and mutants slow
   PASS  electrical   19 of 19 items passed, 934 s
   PASS  parasitics   3 of 3 items passed, 939 s
   PASS  slack        36 of 36 items passed, 942 s
   PASS  corners      13 of 13 items passed, 944 s
   PASS  macros       11 of 11 items passed, 1024 s
   PASS  routing      6 of 6 items passed, 1292 s
   PASS  coverage     3 of 3 items passed, 1804 s
   PASS  power        4 of 4 items passed, 2413 s
   PASS  rtl          7 of 7 items passed, 2546 s
   PASS  exceptions   3 of 3 items passed, 2578 s
   PASS  constrained  19 of 19 items passed, 2579 s
   PASS  clocks       16 of 16 items passed, 2579 s
   PASS  sdc          23 of 23 items passed, 2579 s
   PASS  ir           2 of 2 items passed, 2904 s
   PASS  gatesim      24 of 24 items passed, 3170 s
   PASS  drc          3 of 3 items passed, 3359 s
   FAIL  mutants      1 of 2 items passed, 3801 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 265 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL natal_cnr (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, antenna, levels

.. code-block:: text

   PASS  utilization            48.6% of 44080 um2 at the floorplan, at most 56% on the core of 44080 um2 frozen at 54%
   PASS  scan chains            12 chains of 896 to 906 flops, spread 1.1% of the longest, 0 not ending on scan_out
   PASS  SLVT is 10.8% of 67970 cells, at most 32% allowed
   PASS  trunk wire on M5 to M7: 98.3% of 4578.8 um, at least 95% required
   scan chain check: PASS
   shift: 12 passed, 0 failed

The release layout equals R19's: its final DEF has the same MD5 (``2f91dc4b25442fb9fcd089d332488d00``), so the DRC draws on R19's layout are draws on the release layout, and every figure of R19 holds for the release. The ``record`` check compared the run's 17 figures with R19's in ``runs/signoff.csv`` and passed. The default DRC draw of this run is the same draw as R19's.

The ``lock`` check was not applicable in this run (the check reported that it found no lock beside the checkout and compared nothing), because the clone stood in a folder without the specification's lock beside it. The lock was compared by itself afterwards: ``signoff run signoff/natal_cnr.toml --only lock`` in another fresh clone of ``5d77bf5``, placed where the lock stands beside it, passed (2 of 2 items). R19 passed it too, on the same limits.

Not signed off
--------------

Release 1.2 is not signed off, because the bench catches 25 of the default draw's 30 mutants and the sign-off asks for 26. The pending row's reason starts with ``tool:``, since the check leaves survivors 0 and 8 undecided at every patience tried, but the release bars accept no open item. The design and the draw were not changed to remove a survivor. The verification page gives every survivor and its answer (section Survivors of release 1.2).

The bench's runs took 170 s in this run, against the sign-off's guide of 40 s, which is open.

.. image:: img/r18_routed.png
   :width: 480

The picture is that of R18 attempt g, drawn from the same DEF.
