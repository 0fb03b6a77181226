R11 release run
===============

Release 1.0 is commit ``77d3981``. In a fresh clone of it, with an empty build folder, ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8 THREADS=8`` built the layout from synthesis, wrote the views, ran the project's own checks and then the sign-off with its release bars. It ended in ``SIGNOFF PASS`` after 63 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 97 s
   PASS  placement    4 of 4 items passed, 104 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  structure    7 of 7 items passed, 123 s
   PASS  grid         7 of 7 items passed, 141 s
   PASS  crossings    6 of 6 items passed, 298 s
   PASS  coverage     3 of 3 items passed, 461 s
   PASS  bench        16 of 16 items passed, 588 s
   PASS  parasitics   3 of 3 items passed, 590 s
   PASS  electrical   19 of 19 items passed, 590 s
   PASS  equiv        6 of 6 items passed, 595 s
   PASS  slack        36 of 36 items passed, 596 s
   PASS  corners      13 of 13 items passed, 603 s
   PASS  lvs          7 of 7 items passed, 662 s
   PASS  macros       11 of 11 items passed, 665 s
   PASS  power        4 of 4 items passed, 1169 s
   PASS  constrained  19 of 19 items passed, 1375 s
   PASS  exceptions   3 of 3 items passed, 1375 s
   PASS  clocks       16 of 16 items passed, 1375 s
   PASS  sdc          23 of 23 items passed, 1375 s
   PASS  rtl          7 of 7 items passed, 1514 s
   PASS  ir           2 of 2 items passed, 1531 s
   PASS  routing      6 of 6 items passed, 2835 s
   PASS  gatesim      24 of 24 items passed, 2903 s
   PASS  drc          3 of 3 items passed, 2964 s
   PASS  mutants      2 of 2 items passed, 3230 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 77 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS natal_cnr: 31 passed; not applicable: frozen, antenna, levels

The layout equals R10's. The flow's final timing, the ECO's figures, the cell counts and the own checks' figures repeated R10's exactly (setup +6.11 ps and hold +10.07 ps in the flow's timing, 122,745 cells, SLVT 11.3%, trunk share 98.6%), and the sign-off's figures equal those of ``runs/signoff.csv`` (the ``record`` check compared 17 figures and passed).

A first release run at ``8f6e483``, in a clone outside the project's work area, was stopped after its ``rebuilt`` check failed: ``make signoff`` did not build the views that the check compares with ``views/``, and R10 had found them only because ``make views`` had been run by hand before it. ``77d3981`` makes ``make signoff`` build them first. That clone also had no lock to compare, so its ``lock`` check was not applicable. The run above was made where the lock is found, and its ``lock`` check passed.

The layout is that of R10:

.. image:: img/r10_routed.png
