R24 layout with buffer trees, whole sign-off run
=================================================

The flow of ``f4ac42b`` builds a buffer tree on every net of more than 96 loads that no port drives and that reaches no clock pin, before the design repair after placement (R23 record). On the netlist of ``1bfe5bc`` that is 22 nets and 968 buffers. The setup repair after placement then started from -129.4 ps on 163 endpoints and added 212 buffers, against 19,483 on R23. ``make final views THREADS=8`` gave the DEF MD5 ``745fb247…`` twice, in two build folders.

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 THREADS=8`` then ran from an empty build folder at ``0c63a3d``, whose views are those of this layout. It took about 41 minutes and ended in ``SIGNOFF OPEN`` with 29 checks passed and one open item, the mutant draw over all modules, which ``signoff/pending`` lists with a ``tool:`` reason:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 173 s
   PASS  crossings    6 of 6 items passed, 238 s
   PASS  power        4 of 4 items passed, 694 s
   PASS  coverage     3 of 3 items passed, 780 s
   PASS  bench        16 of 16 items passed, 813 s
   PASS  gatesim      24 of 24 items passed, 1463 s
   PASS  drc          3 of 3 items passed, 1504 s
           note: 87702 markers lie in 19 rules that stock blocks break too, and are not judged
   OPEN  mutants      1 of 2 items passed, 1730 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
   figures: ... cell_area_um2=10646 wire_length_um=5.4861e+05 power_mw=115.35 period_ns=0.909
            setup_slack_ns=0.017904 hold_slack_ns=0.010955 ...
   SIGNOFF OPEN natal_cnr (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record

The project's own checks passed first: 48.6% utilization at the floorplan, 12 chains of 899 to 909 flops, SLVT 11.0% of 72,166 cells, trunk wire 99.0% on M5 to M7, scan shift and the four-state reset runs.

.. list-table:: R23 against R24 (R23: flow figures and the probe run; R24: this run)
   :header-rows: 1

   * - Figure
     - R23
     - R24
   * - placed cells with spares
     - 82,469 (1.56 of synthesis); about 81,000 without spares (1.53)
     - 72,166 (1.37); 70,714 without spares (1.34)
   * - setup repair after placement
     - 19,483 buffers
     - 212 buffers
   * - cell area
     - 11,009.6 um2
     - 10,646.3 um2
   * - setup at ``SS_aged`` (func)
     - +15.9 ps
     - +17.9 ps
   * - hold at ``SS_aged`` / ``TT`` / ``FF``
     - not read / not read / +11.0 ps
     - +28.5 / +18.1 / +11.0 ps
   * - clock skew, port skew, clock slew (``TT``)
     - not read
     - 24.7 ps, 8.2 ps (``pix_clk`` at ``SS_aged``), 25.9 ps

The bench took 18.1 s for the twelve runs. Coverage was 98.72% of lines (925 of 937) and 98.53% of branches (334 of 339), under release 1.2's floor of 98.8% for lines: the branch of ``cnr_config`` that raises the request again after a late pixel reset was not reached, because ``late_reset`` was not yet a run of ``design.json``. The control draw caught 15 of 20 and left 94, 97, 100, 103 and 110. Tests for 94 and 110 followed in ``978f6db`` (verification page, section Commit crossing and late pixel resets), and R25 is the run with them.

DRC draws
---------

After the release run R26, seven more draws of the sign-off's DRC ran on the build of R25, which has R24's DEF, with ``signoff run signoff/natal_cnr.toml --only drc --seed N -j 2 -D build=DIR --out DIR_N``, each into its own folder, three and then four at a time beside CI. Together with the default draw of R25 they are tabulated in ``runs/r24_drc_draws.rst`` by ``scripts/drc_draw_table.py``. None found a marker beyond a stock block's, and about 83% of the windows are expected to have been checked. The windows that no draw reached were not checked.
