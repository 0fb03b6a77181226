R26 release run of the commit handshake mend
=============================================

In a fresh clone of ``b66ef7b``, placed beside the specification's lock so that the ``lock`` check applies, with an empty build folder and an empty HOME, ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8 THREADS=8`` built the layout from synthesis of the RTL of ``1bfe5bc``, wrote the views, ran the project's own checks and then the sign-off with its release bars. It ran from 22:28 to 23:10, beside CI in another clone, and ended in ``SIGNOFF FAIL`` with one failed check, the mutant draw over all modules, which ``signoff/pending`` lists and the release bars do not accept as open. Every other check that applied passed, 30 in all, among them ``lock`` and ``record``, whose 17 items compared the run's figures with ``runs/signoff.csv`` (R24, R25). The final DEF has the MD5 ``745fb247…``, that of R24 and R25.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  crossings    6 of 6 items passed, 167 s
   PASS  slack        36 of 36 items passed, 315 s
   PASS  coverage     3 of 3 items passed, 508 s
   PASS  bench        16 of 16 items passed, 775 s
   PASS  ir           2 of 2 items passed, 1550 s
   PASS  gatesim      24 of 24 items passed, 1707 s
   PASS  drc          3 of 3 items passed, 1731 s
   FAIL  mutants      1 of 2 items passed, 1954 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL natal_cnr (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

The project's own checks passed first with R25's figures (48.6% at the floorplan, 12 chains of 899 to 909 flops, SLVT 11.0% of 72,166 cells, trunk wire 99.0% on M5 to M7, scan shift and the four-state reset runs). The commits after ``b66ef7b`` change only documents, run records and the tools notes.
