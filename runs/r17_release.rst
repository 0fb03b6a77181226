R17 release run, release 1.1
============================

In a fresh clone with an empty build folder, ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8 THREADS=8`` built the layout from synthesis, wrote the views, ran the project's own checks and then the sign-off with its release bars. It ended in ``SIGNOFF FAIL`` after 74 minutes, beside five and then four DRC draws and, in its first half hour, a CI run of ``d3f908c``, with one failed check: the default mutant draw, which ``tb/pending`` lists and the release bars do not accept as open. Every other check passed, and the project's own checks passed first.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 436 s
   PASS  slack        36 of 36 items passed, 468 s
   PASS  lvs          7 of 7 items passed, 569 s
   PASS  bench        16 of 16 items passed, 1351 s
   PASS  gatesim      24 of 24 items passed, 2322 s
   PASS  ir           2 of 2 items passed, 2392 s
   PASS  drc          3 of 3 items passed, 2876 s
   FAIL  mutants      1 of 2 items passed, 3224 s
   PASS  faults       10 of 10 items passed, 308 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL natal_cnr (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

.. code-block:: text

   PASS  utilization            48.3% of 44080 um2 at the floorplan, at most 56% on the core of 44080 um2 frozen at 54%
   PASS  scan chains            12 chains of 896 to 905 flops, spread 1.0% of the longest, 0 not ending on scan_out
   PASS  SLVT is 6.5% of 72426 cells, at most 32% allowed

The clone was made at ``d3f908c``. R16's figures were committed to ``runs/signoff.csv`` as ``195466a`` while the run was under way, and the clone was moved to that commit a few minutes after the sign-off command had started. ``195466a`` changes only that file, which no build step and no check but ``record`` reads, and ``record`` reads it at the end of the run: it compared the run's figures with R16's and passed. Release 1.1 is therefore ``195466a``.

The release layout equals R16's: its final DEF has the same MD5 (``cc4cca93e8a1ca0e669a3aab8b43d931``), so the DRC draws on R16's layout are draws on the release layout, and every figure of R16 holds for the release. The default DRC draw of this run is the same draw as R16's.

Not signed off
--------------

Release 1.1 is not signed off, because the locked bench catches 24 of the default draw's 30 mutants and the sign-off asks for 26. The bench cannot be changed, a bench in a new file does not count at a release, and the design is not changed to remove a mutant. Of the six survivors, one is caught by a directed test in a new file and five change no output on legal input (verification page, section Coverage and mutants). The hand-off views, the records and the README go on from this layout.

.. image:: img/r16_routed.png
   :width: 480

The picture is that of R16, since the release layout is the same.
