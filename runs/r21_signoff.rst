R21 whole sign-off run, release 1.2 with the faster valid-bit update
====================================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 THREADS=8`` ran from an empty build folder at commit ``73411f7``. Its RTL is that of release 1.2 (``5d77bf5``) but for the valid-bit update of ``cnr_splat``, which ``d55e76e`` writes in whole-vector operations with the same logic (verification page, section Run time). Since ``dd75bb0`` and ``742988f`` synthesis reads the RTL of ``5d77bf5``, extracted from the repository, so the netlist is frozen. The bench is that of ``9cd6f9d``, where one task serves both forks of a commit across a pixel reset. While the sign-off ran, ``5ae2fc8`` changed the DRC table's generator, which no check reads.

Synthesis gave R19's netlist bit for bit (MD5 ``b734ee3c2bebf48eecb1ae636a68bf16``), and the flow R19's layout: the final DEF has the MD5 ``2f91dc4b25442fb9fcd089d332488d00``, that of R18 attempt g and R19. The layout took about 7 minutes from synthesis to GDS, the views and the project's own checks about 3, and the sign-off about 36, with nothing else running until the bench check had passed, and then beside CI in a fresh clone. It ended in ``SIGNOFF OPEN``, with 29 checks passed and one open item, the default mutant draw, on ``signoff/pending``. The 15 figures that it wrote to ``runs/signoff.csv`` equal R19's, so the file did not change.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      14 of 14 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  crossings    6 of 6 items passed, 269 s
   PASS  parasitics   3 of 3 items passed, 293 s
   PASS  electrical   19 of 19 items passed, 295 s
   PASS  slack        36 of 36 items passed, 300 s
   PASS  corners      13 of 13 items passed, 304 s
   PASS  equiv        6 of 6 items passed, 334 s
   PASS  lvs          7 of 7 items passed, 395 s
   PASS  macros       11 of 11 items passed, 461 s
   PASS  coverage     3 of 3 items passed, 672 s
   PASS  exceptions   3 of 3 items passed, 735 s
   PASS  constrained  19 of 19 items passed, 735 s
   PASS  clocks       16 of 16 items passed, 736 s
   PASS  sdc          23 of 23 items passed, 736 s
   PASS  routing      6 of 6 items passed, 867 s
   PASS  bench        16 of 16 items passed, 950 s
   PASS  rtl          7 of 7 items passed, 992 s
   PASS  power        4 of 4 items passed, 1027 s
   PASS  ir           2 of 2 items passed, 1206 s
   PASS  drc          3 of 3 items passed, 1892 s
           note: 88764 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 2021 s
   OPEN  mutants      1 of 2 items passed, 2170 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 141 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_latency_cycles=12 bench_pixels_per_kcycle=1000 synth_cells=52245 die_area_um2=45963 core_area_um2=44080 cell_area_um2=10282 wire_length_um=5.5047e+05 power_mw=114.83 period_ns=0.909 setup_slack_ns=0.01894 hold_slack_ns=0.010802 timed_endpoints=46307 exceptions=12 excepted_endpoints=118 max_delays_ns=20.909
   SIGNOFF OPEN natal_cnr (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record

The checks' notes that are not shown above are those of R19. The project's own checks ran first on the same layout and passed with R19's figures (utilization 48.6% at the floorplan, 12 chains of 896 to 906 flops, SLVT 10.8% of 67,970 cells, trunk wire 98.3% on M5 to M7, scan shift and the four-state reset runs).

Bench and coverage
------------------

The bench check passed 16 of 16 items with no note: ``rtl_simulation_s`` is 25.3 s for the twelve runs, against the guide of 40 s, where R19 noted 147 s and R20 170 s (at load averages of about 14, beside DRC draws). Here the load average was about 8, the sign-off's own eight jobs. Each run printed ``BENCH PASS``.

Coverage is 98.81% of lines (913 of 924) and 98.51% of branches (331 of 336), against the release's floor of 98.8% and 98.5%. The new update has one more line and two more branches than the loop it replaces, all reached. The five branches not reached are R19's: the blend's clamps of Cb and Cr (``rtl/cnr_blend.sv`` lines 103, 105, 109 and 111) and the ``cnr_config`` branch at line 216.

Mutants
-------

The default draw caught 25 of 30 (2 others proved equivalent, 1 set aside) and 17 of 20 in control logic (1 other proved equivalent). The survivors are those of R19 by place and change, with new numbers, because the draw numbers its mutants in order and the mutants of the old valid-bit loop are gone:

.. list-table:: Survivors of the default draw
   :header-rows: 1

   * - R21
     - R19
     - Place and change
   * - 0
     - 0
     - ``u_filter.done_round_q[2]`` inverted in ``if (div_load)``
   * - 5
     - 24
     - ``!a2_fwd1`` stuck at 1 in ``u_splat.acc_read``
   * - 8
     - 8
     - ``scan_en`` inverted at pin SE of ``u_filter.u_gate.u_icg``
   * - 22
     - 26
     - ``u_filter.job_lanes_q[2]`` stuck at 1 in ``if (build_valid)``
   * - 26
     - 31
     - ``u_input.build_tap_side[1]`` inverted
   * - 96, 101, 110 (control)
     - 96, 101, 110
     - ``div_load`` stuck at 1 for ``div_lanes_q``; ``accept`` stuck at 1 for ``s1_acc_bin``; ``!too_large_next`` stuck at 1 for ``frame_cols_q``

Default mutant 17 of R19, proved equivalent there, is no longer drawn. The check's proof logs show what R19's showed: for mutant 0 ``Reached limit on the number of timeframes (8).``, and for mutant 8 ``The network has no latches. Running CEC.`` followed by ``SATISFIABLE``. So this run is a further try of the ``tool:`` row on version 1.6d, with the same result.

Trial layouts of the new RTL text
---------------------------------

Before the netlist was frozen, the RTL with the new valid-bit update was laid out twice in scratch folders at ``THREADS=8`` and ``6``, with the flow of this commit, to see whether it could be synthesized again. Synthesis draws its cells anew on any change of its input text.

.. list-table:: Layouts of the same logic, flow figures at ``SS_aged``
   :header-rows: 1

   * - Layout
     - Synthesized standard cells
     - Setup repair after placement
     - Placed cells without taps, fill and spares
     - Cell area (um2)
     - Setup after the ECO (flow)
   * - R19 and R21, RTL of ``5d77bf5``
     - 52,245
     - from -237.7 ps on 818 endpoints, 105 buffers
     - 66,518 (1.27)
     - 10,282.4
     - +13.69 ps
   * - T1, new RTL
     - 52,607
     - from -381.8 ps on 1,401 endpoints, 13,100 buffers
     - 80,367 (1.53)
     - 11,029.4
     - +14.10 ps
   * - T2, new RTL, four synthesis tries (best by the tool's estimate)
     - 51,865
     - from -1,007.5 ps on 1,449 endpoints, 4,153 buffers
     - 70,565 (1.36)
     - 10,557.6
     - +14.27 ps

In T1 and T2 sizing alone left the placement's worst path at -162.4 ps and -159.6 ps, where R19's left -9.8 ps, at the slice cache's word registers (``current_lo`` in T1, ``prefetch`` in T2). After T2's repair the path into ``prefetch[1][78]`` still ran from ``line_row_parity`` through 14 buffers and inverters of its select's tree. T1 ran at ``THREADS=8`` and T2 at ``THREADS=6``; the flow repeats exactly only at a fixed count, so T2 at eight threads may differ. T1 misses release 1.2's bound of 1.36 and T2 only just meets it, with 6% more cells and 2.7% more area than R19. Since the logic is the same, the frozen netlist was kept instead, and the RTL's change is proved against it (verification page, section Run time). Neither trial layout was signed off, and their pictures were not kept.

.. image:: img/r18_routed.png
   :width: 480

The picture is that of R18 attempt g, drawn from the same DEF as this run's.
