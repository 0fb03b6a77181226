R19 whole sign-off run, release 1.2
===================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 THREADS=8`` ran from an empty build folder at commit ``df2f9ce``, the RTL of ``965732c`` (the recovery fix of R1.1-G and R1.2-D) with the flow of ``1261ff0`` and the twelve bench runs of ``081d4a1``. Ten minutes in, while the layout was being built, ``a77455f`` added the ``release-compare`` target to the Makefile; the make steps that started after it (the project's own checks and the sign-off's faults) read that Makefile, and no file that the layout or a check reads changed. The flow rebuilt the layout of R18 attempt g: its final DEF has the same MD5, ``2f91dc4b25442fb9fcd089d332488d00``, so the R18 record's counts, attempts and picture are those of this layout.

The layout took about 6 minutes from synthesis to GDS, the views and the project's own checks about 4, and the sign-off about 60, beside two and then three DRC draws and, in its first 13 minutes, the mutant check of ``--seed 2``. It ended in ``SIGNOFF OPEN``. The one open item is the default mutant draw, 25 of 30 caught against the 26 asked, on ``signoff/pending``. Every other check passed. Its figures are in ``runs/signoff.csv`` (``c92df57``).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 3 s
   PASS  placement    4 of 4 items passed, 75 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  structure    7 of 7 items passed, 99 s
   PASS  grid         7 of 7 items passed, 127 s
   PASS  electrical   19 of 19 items passed, 355 s
   PASS  parasitics   3 of 3 items passed, 357 s
   PASS  slack        36 of 36 items passed, 376 s
   PASS  corners      13 of 13 items passed, 390 s
   PASS  crossings    6 of 6 items passed, 411 s
   PASS  macros       11 of 11 items passed, 421 s
   PASS  lvs          7 of 7 items passed, 557 s
   PASS  exceptions   3 of 3 items passed, 811 s
   PASS  constrained  19 of 19 items passed, 812 s
   PASS  clocks       16 of 16 items passed, 812 s
   PASS  sdc          23 of 23 items passed, 812 s
   PASS  coverage     3 of 3 items passed, 831 s
   PASS  equiv        6 of 6 items passed, 893 s
   PASS  bench        16 of 16 items passed, 1271 s
           note: the runs took 147 s in all; over 40 s makes gatesim and mutants slow
   PASS  routing      6 of 6 items passed, 1405 s
   PASS  power        4 of 4 items passed, 1471 s
   PASS  rtl          7 of 7 items passed, 1514 s
   PASS  ir           2 of 2 items passed, 1890 s
   PASS  gatesim      24 of 24 items passed, 2634 s
   PASS  drc          3 of 3 items passed, 3049 s
           note: 88764 markers lie in 18 rules that stock blocks break too, and are not judged
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
   OPEN  mutants      1 of 2 items passed, 3460 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 294 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN natal_cnr (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record

The bench's 147 s are the twelve runs side by side with the rest of the sign-off and the DRC draws at a load average of about 14. The sign-off's guide is 40 s, and this is open (verification page, section Run time). The checks ``frozen`` and ``antenna`` were not applicable: the configuration freezes nothing, and the kit has no antenna rules.

The project's own checks ran first, on the same layout, and all passed:

.. code-block:: text

   PASS  utilization            48.6% of 44080 um2 at the floorplan, at most 56% on the core of 44080 um2 frozen at 54%
   PASS  aspect ratio           core 265.46 x 166.05 um, 1.599:1, target 1.6:1 east-west
   PASS  macro count            14 macros, 14 expected
   PASS  channel width          narrowest 16.20 um at u_store.g_bank\[6\].u_ram.u_macro, every channel has rows of 14 um or more
   PASS  scan chains            12 chains of 896 to 906 flops, spread 1.1% of the longest, 0 not ending on scan_out
   PASS  SLVT is 10.8% of 67970 cells, at most 32% allowed
   PASS  trunk wire on M5 to M7: 98.3% of 4578.8 um, at least 95% required
   scan chain check: PASS
   shift: 12 passed, 0 failed

Scan stitched all 10,766 flops into the 12 chains, with one lock-up latch and the nine synchronizer first stages in front of their second stages (the flow's stitching log).

Coverage and mutants
--------------------

Lines are 98.808% covered (912 of 923) and branches 98.503% (329 of 334), against the release's floor of 98.8% and 98.5%. The five branches not reached, which the sign-off lists in full, are the blend's clamps of Cb and Cr below 0 and above 1023 (``rtl/cnr_blend.sv`` lines 103, 105, 109 and 111), which the arithmetic never reaches because the sliced value is at most 4092, and the branch of ``cnr_config`` that raises the commit request again when a pixel reset comes in the last phase of a commit (``rtl/cnr_config.sv`` line 216), the same list as at R12. Of the eleven lines not reached the report names four (``rtl/cnr_blend.sv`` lines 103 to 106). A merge of the run's coverage data by ``verilator_coverage --write-info``, made here for this list, finds the RTL lines that no run reached to be those of the clamps (six of lines 103 to 112), the three lines of that ``cnr_config`` branch (216 to 218), and eight lines in constant functions and code that constants switch off (``cnr_filter`` 51 to 53, ``cnr_splat`` 57 to 59, ``cnr_sync`` 16 and 17), which the sign-off does not count. The merge counts lines in another way than the sign-off, so the seven lines that the report leaves unnamed are taken to be among those, not shown to be.

The default mutant draw caught 25 of 30 (3 more proved equivalent, 1 set aside by rule and redrawn) and 17 of 20 in control logic, the figures and survivors of the draw on ``242a9ee`` (0, 8, 24, 26 and 31; 96, 101 and 110 in control logic). The draw of ``--seed 2``, run beside it with ``signoff run signoff/natal_cnr.toml --only lock,design,bench,mutants --seed 2 -j 4`` into its own folder, caught 28 of 30 and 18 of 20 in 751 s, with the survivors 23, 32, 91 and 93 of that earlier draw. The verification page answers every survivor (section Survivors of release 1.2).

Placed cells by reason
----------------------

The counts come from the router's own log lines of each stage of this build. Placement repair was asked only for the specification's limits, as on R16.

.. list-table:: Standard cells added to synthesis, R19, taps and fill left out
   :header-rows: 1

   * - Stage and reason
     - Limit
     - Cells
   * - tie cells for constant inputs (floorplan)
     - none, structural
     - 186
   * - hold buffers at the floorplan's repair, less the synthesis buffers it took out
     - hold
     - 28 in, 151 out, 154 in
   * - port buffers
     - port budgets and the port drivers of the limits
     - 159
   * - scan-enable tree
     - fanout 24, data transition 80 ps
     - 980 buffers in 3 levels
   * - spare cells and their ties
     - none, kept for metal-only changes
     - 1,452
   * - synthesis' buffers taken out before global placement
     -
     - -952
   * - design repair after placement (5,389 slew, 265 fanout and 189 capacitance violations)
     - 80 ps, fanout 24, Liberty capacitance
     - 9,458 buffers in 4,731 nets
   * - setup repair after placement, from -237.7 ps on 818 endpoints to +11.3 ps
     - setup at ``SS_aged``
     - 105 buffers, 18,134 cells resized
   * - clock trees
     - 50 ps clock transition, skew
     - 721 buffers
   * - design and setup repair after the tree (224 slew violations)
     - 80 ps, setup
     - 798 and 19 buffers
   * - hold repair after the tree
     - hold with 8 ps of uncertainty and 6 ps kept for the top
     - 1,348 buffers
   * - design and setup repair on the global routes (32 and 8 slew violations)
     - 80 ps, setup
     - 115, 6 and 17 buffers
   * - hold repair on the global routes
     - hold with 8 ps of uncertainty and 6 ps kept for the top
     - 1,036 buffers
   * - ECO on extracted wires
     - setup with 14 ps kept, hold with 11 ps kept
     - 7 buffers, 4 of them for hold

The placed count, 66,518 standard cells without taps, fill and spares, is 1.27 times the 52,245 synthesized standard cells, against 1.36 on R16 and the 1.36 that release 1.2 may not exceed. The design repair after placement is the largest addition, about 9,500 buffers for outputs whose transition would pass 80 ps, as on R16 (11,472 there). The hold buffers number 2,388 (R18 record: 1,770 of them on shift paths and 480 at the macros' pins).

Worst paths
-----------

.. list-table:: Worst slack by mode and corner (sign-off)
   :header-rows: 1

   * - Mode
     - Setup at ``SS_aged``, ``TT``, ``FF``
     - Hold at ``SS_aged``, ``TT``, ``FF``
   * - func
     - +18.9, +238.0, +283.1 ps
     - +27.9, +15.1, +10.8 ps
   * - shift
     - +4,583.9, +4,629.1, +4,649.0 ps
     - +27.9, +15.1, +10.8 ps

The worst setup path at ``SS_aged`` runs from ``u_slice.cells_q4[142]`` into ``u_slice.cr_lo_q[4][17]``, a slice product, and the worst hold path at every corner from ``u_slice.cells_q4[63]`` into the scan input of ``u_slice.cells_q4[56]``. Release 1.2 asks for at least +10 ps of setup at ``SS_aged`` (+18.9 ps) and for hold met at every corner with the 6 ps for the top kept in the flow (+10.8 ps at ``FF``). Clock skew was 17.6 ps, port skew at most 7.0 ps (``pix_clk`` at ``FF``) and clock slew 24.4 ps at ``TT``, and the data transitions passed the electrical check (19 items). The paths at the SRAM macros rest on their typical views only.

Power and drop
--------------

On the sign-off's workload at ``TT`` the block draws 114.8 mW, 21.8 mW of it without the macros' 93.0 mW (their stated 32.0 mW and 61.0 mW from their Liberty views), with 5.2 mW in the clock. The static drop is 1.26% (8.8 mV) on VDD and 1.34% (9.4 mV) on VSS, against 3%, with each rail fed over its M9 pin shapes. Both are estimates, since the macros' power is stated, not modelled, and the activity comes from a run without cell delays.

Release 1.1 against release 1.2
-------------------------------

The figures of both releases come from the same scripts (``make release-figures``) on each layout and its whole sign-off run: R16's in ``runs/r16_figures.rst`` and R19's in ``runs/r19_figures.rst``, each with its ``figures.csv`` beside it. ``make release-compare`` put them side by side with the labels of ``scripts/release_compare_figures.txt``.

.. include:: r19_release_compare.rst

Standard-cell leakage rose by 41% at ``SS_aged`` although the area fell by 3.1%, because the setup repair after placement now swaps threshold voltage where the slack is short (R18, ``tools/place_repair.tcl``): SLVT cells are 10.8% of the placed cells against 6.5% on R16, within the 32% allowed. In power on the workload this is 0.03 mW at ``TT``, and the total fell by 0.3 mW.

ECO margins on this layout
--------------------------

``make slack-margin SIGNOFF_OUT=DIR`` compared the flow's endpoint slacks of this layout with those of R19's sign-off, in the way of the R12 margin record. The table is written by that target.

.. include:: r19_margin_slacks.rst

Under 40 ps of slack the flow's extraction reads setup worse than the sign-off's at every endpoint, by 0.9 ps at the least and 4.7 ps in the median, and end to end by 1.0 ps at the least, so the ECO's 4 ps of setup margin for extraction stays, and with it the 10 ps that release 1.2 asks, 14 ps in all. Hold reads better in the flow by at most 4.4 ps under 40 ps from extraction, at a macro pin, and by at most 5.0 ps end to end, which the 5 ps of the hold margin kept for extraction just covers, with nothing to spare. The 11 ps (5 ps for extraction and 6 ps for the top) are kept, and the next layout should measure this again before it takes any of it.

Lock-up latch paths
-------------------

``make shift-paths`` on this layout (table written by that target):

.. include:: r19_shift_paths_table.rst

Hold into the latch is at least +29.4 ps (``FF``) and out of it more than 4.7 ns at every corner, as on the R18 views, since the layout is the same.

DRC over the die
----------------

The draws were run with ``signoff run signoff/natal_cnr.toml --only drc --seed N -j 2 -D build=DIR --out DIR_N``, each with its own output folder, seven at a time, and are tabulated by ``scripts/drc_draw_table.py``. The first set of draws on R19's own build (the default draw in the whole run and seeds 2 to 12, all with no marker beyond a stock block's) lost its reports when the machine was restarted, so they are not tabulated. The layout was built again from the same files with ``make final THREADS=8`` at ``af626ae``, which gave the same DEF (MD5 ``2f91dc4b25442fb9fcd089d332488d00``), and the draws below were run on a copy of that build. The default draw found the same 88,764 stock markers as R19's.

.. include:: r19_drc_draws.rst

Not checked
-----------

- DRC is known only for the draws above, and the coverage is an estimate, because the report does not name its windows.
- The power and IR drop figures and the paths that touch the SRAM macros are estimates (typical views only, stated macro power). The macros are black boxes in DRC and LVS, and LVS traces metal to the cells' pins, since the kit has no LVS deck.
- The equivalence check compared the routed netlist with ``scan_en`` at 0 and left the scan outputs out, and 1,103 of its 34,364 compare points rest on 20,000 random cycles, not on a proof.
- The default mutant draw is open (``signoff/pending``). The verification page answers every survivor by reasoning, not by proof.

.. image:: img/r18_routed.png
   :width: 480

The picture is that of R18 attempt g, drawn from the same DEF.
