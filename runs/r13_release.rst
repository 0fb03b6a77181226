R13 release run, release 1.0.1
==============================

Release 1.0.1 is commit ``d0109a9``. In a fresh clone of it, with an empty build folder, ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8 THREADS=8`` built the layout from synthesis, wrote the views, ran the project's own checks and then the sign-off with its release bars. It ended in ``SIGNOFF PASS`` after 93 minutes, while three DRC draws ran beside it.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      14 of 14 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 454 s
   PASS  slack        36 of 36 items passed, 712 s
   PASS  crossings    6 of 6 items passed, 733 s
   PASS  bench        16 of 16 items passed, 1058 s
   PASS  coverage     3 of 3 items passed, 1356 s
   PASS  ir           2 of 2 items passed, 2625 s
   PASS  rtl          7 of 7 items passed, 3250 s
   PASS  gatesim      24 of 24 items passed, 3822 s
   PASS  drc          3 of 3 items passed, 3931 s
   PASS  mutants      2 of 2 items passed, 4296 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 366 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS natal_cnr: 31 passed; not applicable: frozen, antenna, levels

The project's own checks passed first (floorplan, SLVT share 12.7%, trunk share 98.7%, scan chains of 988 to 998 flops and their shift simulation, and the four-state reset on the RTL and the netlist). The ``record`` check compared the run's figures with those that R12 wrote to ``runs/signoff.csv``. Of the 94 figures of the two reports, all but the bench's simulation time (85.9 s in R12, 78.9 s here) are equal, so every figure of R12 holds for the release. The final DEF equals R12's byte for byte, and the GDS differs only in the dates of its library and structure records. The commits after ``d0109a9`` change only documents, run records and ``scripts/drc_draw_table.py``, which writes the DRC table of the R12 record.

.. image:: img/r12_routed.png
   :width: 480

The picture is that of R12, since the release layout is the same.
