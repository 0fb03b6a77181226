R25 whole sign-off run with the handshake's new tests
======================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 THREADS=8`` ran from an empty build folder at ``2797d28``. Its RTL, constraints and flow are those of R24, and the layout came out the same (DEF MD5 ``745fb247…``). The bench is that of ``978f6db``: the third run of ``design.json`` holds ``pix_reset``, ``late_reset``, ``restage_reset`` and ``clear_window``. The run took about 41 minutes and ended in ``SIGNOFF OPEN`` with 29 checks passed and one open item, the mutant draw over all modules, which ``signoff/pending`` lists with a ``tool:`` reason. The 15 figures that it wrote to ``runs/signoff.csv`` equal R24's, so the file did not change.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 589 s
   PASS  coverage     3 of 3 items passed, 703 s
   PASS  gatesim      24 of 24 items passed, 1569 s
   OPEN  mutants      1 of 2 items passed, 1821 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
           note: survivor 97 (control): rtl/cnr_filter.sv:680: u_filter.div_load stuck at 1 ...
           note: survivor 100 (control): rtl/cnr_config.sv:252: bit 0 of a constant inverted ...
           note: survivor 103 (control): rtl/cnr_input.sv:365: u_input.accept stuck at 1 ...
   SIGNOFF OPEN natal_cnr (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record

.. list-table:: R24 against R25 (the same layout)
   :header-rows: 1

   * - Figure
     - R24
     - R25
   * - bench, twelve runs
     - 18.1 s
     - 17.4 s
   * - coverage of lines
     - 98.72% (925 of 937)
     - 99.15% (929 of 937)
   * - coverage of branches
     - 98.53% (334 of 339)
     - 98.82% (335 of 339)
   * - mutants, all modules
     - 25 of 30
     - 25 of 30
   * - mutants, control logic
     - 15 of 20 (94, 97, 100, 103, 110 survive)
     - 17 of 20 (97, 100, 103 survive)

The lines and branches that are not reached are the blend's clamps of Cb and Cr, which the arithmetic never reaches. The other checks and figures equal R24's (``runs/r24_signoff.rst``). Mutants 97 and 103 are R21's 96 and 101, and 100 is answered in the verification page (section Commit crossing and late pixel resets).
