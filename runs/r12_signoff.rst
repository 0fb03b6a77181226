R12 whole sign-off run, release 1.0.1, passed
=============================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 THREADS=8`` ran at commit ``0f6fda0``. Its layout differs from R10's in four ways:

- The accumulator has the column cache of DR-24 (``330cbb9``, ``a845e0d``), which added 2,220 synthesized cells (78,819 against 76,599).
- Each synchronizer's first stage is a scan flop stitched in front of its own second stage (``0981ada``, DR-25), so 11,873 scan flops form chains of 988 to 998.
- The shift constraints time both clocks as one tester clock (``c1699ed``, ``161329c``), and the crossing bounds moved out of the shared functional file into the functional and the flow files (``b168bcf``). The exceptions fell from 18 to 12 and the excepted endpoints from 282 to 118.
- The ECO keeps 11 ps of hold instead of 10 (``cc6fab5``, measured in the R10 margin record).

The sign-off run took 76 minutes after the views and the project's own checks, while three DRC draws ran beside it, and ended in ``SIGNOFF PASS``. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 399 s
   PASS  bench        16 of 16 items passed, 553 s
   PASS  crossings    6 of 6 items passed, 625 s
           note: mode shift only shifts scan chains, and was not searched
   PASS  slack        36 of 36 items passed, 834 s
   PASS  ir           2 of 2 items passed, 2050 s
   PASS  gatesim      24 of 24 items passed, 3782 s
   PASS  drc          3 of 3 items passed, 3834 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 81612 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4174 s
   PASS  faults       10 of 10 items passed, 374 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS natal_cnr: 30 passed; not applicable: frozen, antenna, levels, record

.. code-block:: text

   PASS  utilization            55.6% of 44080 um2 at the floorplan, target 54% +/- 2%
   PASS  scan chains            12 chains of 988 to 998 flops, spread 1.0% of the longest, 0 not ending on scan_out
   PASS  SLVT is 12.7% of 125739 cells, at most 32% allowed
   PASS  trunk wire on M5 to M7: 98.7% of 5327.1 um, at least 95% required
   scan chain check: PASS
   reset: 6 passed, 0 failed

``rebuilt`` compared the committed abstract, pin table, Liberty models of both modes and hand-off SDCs with those that ``make views`` wrote from this layout (14 items), and ``faults`` ran the project's own checks on their bad inputs (10 entries, one more than R10 for the hand-off SDC check).

.. list-table:: Figures of R12 against R10
   :header-rows: 1

   * - Figure
     - R10 (``1105b4c``)
     - R12 (``0f6fda0``)
   * - setup slack, worst (``SS_aged``)
     - +20.9 ps
     - +14.9 ps
   * - hold slack, worst at ``SS_aged``, ``TT``, ``FF``
     - +29.8, +15.7, +9.6 ps
     - +30.3, +16.1, +10.8 ps
   * - hold slack in shift, worst at ``SS_aged``, ``TT``, ``FF``
     - not timed between the clocks
     - +30.3, +16.1, +10.8 ps, the functional paths
   * - clock skew, port skew, clock slew at ``TT``
     - 13.2, 6.3, 27.5 ps
     - 14.4, 6.0, 24.9 ps
   * - static IR drop on VDD
     - 2.39%
     - 2.06% (14.4 mV)
   * - power on the workload (macros' stated power)
     - 116.0 mW (93.0)
     - 117.4 mW (93.0)
   * - synthesized cells, placed cells, utilization
     - 76,599, 122,745, 62.0%
     - 78,819, 125,739, 63.0%
   * - registers, scan chains
     - 11,294, 12 of 941 to 942 (9 first stages plain)
     - 11,873, 12 of 988 to 998 (all stitched)
   * - coverage, lines and branches
     - 98.7%, 98.3%
     - 98.8%, 98.4%
   * - mutants caught, default draw
     - 27 of 30, 18 of 20
     - 26 of 30, 17 of 20
   * - wire length, router violations
     - 642,643 um, 0
     - 655,856 um, 0
   * - exceptions, excepted endpoints
     - 18, 282
     - 12, 118
   * - DRC markers beyond a stock block's
     - 0 in four draws
     - 0 in every draw below

The two new mutant survivors (20 and 101) lie in the column cache's read port and change only which cycles the filter has the port. The verification page gives the reasons and a hand-run of 20 in the case where it comes nearest to an output. The flow's own final timing read +5.7 ps of setup at ``SS_aged`` and +11.2 ps of hold at ``FF`` on its extraction, and the sign-off +14.9 and +10.8 ps.

.. list-table:: Worst paths
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, ``SS_aged``
     - +14.9 ps, ``u_blend.alpha_q[1]`` to ``u_blend.cb_blend_q[21]``
     - +30.3 ps, ``u_slice.weight_q[5][0]`` to ``u_slice.weight_q[5][1]``
   * - func, ``TT``
     - +248.8 ps, ``pix_in_sof`` to ``u_input.sof_strength_q[4]``
     - +16.1 ps, as at ``SS_aged``
   * - func, ``FF``
     - +305.3 ps, ``u_blend.pix_out_cr[7]`` to ``pix_out_cr[7]``
     - +10.8 ps, ``u_slice.cr_sum_q[1][6]`` to ``u_slice.cb_lo_q[7][6]``
   * - shift, every corner
     - +4,597.7 ps at ``SS_aged``, ``u_config.frame_count_q[9]`` to ``scan_lockup_10``
     - as in func

Narrow frame after a wide one (DR-24)
-------------------------------------

The RTL fix and its tests are described in the design review (DR-24) and the verification page. The ``wide`` run, which the sign-off's bench, gate-level and mutant checks run, sends the failing pair (2048 x 193 at 64-pixel cells, then 65 x 193) and fails on the release 1.0 RTL at frame 3, x 0, y 161. ``make bench-narrow``, outside the sign-off, ran every width from ``CS + 1`` to ``2 * CS`` after a 32-cell-wide frame at both cell sizes, 238 million pixels in 1,614 s, and passed. Its first part fails on the release 1.0 RTL at x 0, y 161 of the first narrow frame.

DRC over the die
----------------

The sign-off's DRC checks 98 of the die's 486 windows in a draw, chosen by the seed, and its report does not name the windows. Further draws ran on this layout with ``signoff run signoff/natal_cnr.toml --only drc --seed N -j 2 -D build=DIR``, where ``DIR`` holds a copy of the R12 build's final DEF and GDS, each with its own output folder, three at a time beside the other runs. The release run R13 built the same layout from a clean checkout: its final DEF has the same MD5 (``88517bef2ccee39506df439980d6fc57``), and its GDS differs only in the dates of its library and structure records, so every draw below is a draw on the release layout.

.. include:: r12_drc_draws.rst

The table is written by ``scripts/drc_draw_table.py`` from the ``report.json`` of each draw (``--draw SEED=REPORT``). The draws were stopped by the time left for this release, not by a finding, so 14 draws are known instead of the 29 that would leave about one window undrawn. Each took about an hour at two threads.

Shift at the lock-up latch
--------------------------

Shift is timed as one tester clock on both clock ports, with propagated clocks and no bound or false path between ``pix_clk`` and ``ring_clk``. The sign-off's slack check passed in shift at every corner (worst hold +30.3, +16.1 and +10.8 ps, the same functional paths as in func). ``make shift-paths`` timed the latch paths of this layout on the flow's SPEF, one corner a session:

.. include:: r12_shift_paths_table.rst

The path into the latch is a ``ring_clk`` path, checked at the falling edge that closes the latch, and the path out of it is checked against the rising edge of ``pix_clk`` half a period earlier for hold, so hold out of the latch has almost 5 ns. Hold holds at every corner, so the latch's phase and place were left as they are. The one other path between the clocks is ``scan_in[10]`` into the ``ring_clk`` head of chain 10 (``u_config.stage_strength_q[7]``), because the scan ports count from ``pix_clk``. It keeps +327.3 ps of hold at ``SS_aged`` and +149.8 ps at ``FF``.

On the R10 layout, timed with the same constraints before the first stages were stitched, two synchronizer first stages missed hold in shift by up to 190.7 ps at ``SS_aged`` in the sign-off. That record, with the path tables and the other paths then found, is :doc:`r12_shift_paths`. The fix is DR-25: the first stages are now scan flops in front of their second stages, so ``scan_en`` switches their functional input off, and no such path is left.

Hand-off constraints and shift models
-------------------------------------

``make views`` wrote a hand-off SDC for each mode and corner from this layout, with every figure resolved and no ``source`` line, and the shift models at ``SS_aged`` and ``FF``. ``make handoff-sdc-check`` read each hand-off SDC alone in OpenSTA on ``natal_cnr.v`` and ``natal_cnr.spef``, with no warning or error, and compared its timing with that of the project's SDC:

.. include:: r12_handoff_check.rst

``make handoff-sdc-check-test`` fails on a copy whose maximum input delay at ``pix_in_*`` is 20 ps longer (``handoff_delay_longer`` in the sign-off's faults). ``make views-check`` compared every model with flat timing at both input transitions, within 2 ps: the largest differences are 0.92 ps (func and shift at ``SS_aged``, earliest arrival at ``scan_out[2]``), 0.42 ps (``TT``) and 0.54 ps (func and shift at ``FF``, latest arrival at ``scan_out[4]``).

ECO margins on this layout
--------------------------

``make slack-margin SIGNOFF_OUT=build/signoff/natal_cnr`` compared the flow's endpoint slacks of this layout with the R12 sign-off's own, in the way of :doc:`r12_margin`. A difference is the flow's slack minus the sign-off's, so a positive one is what a margin must cover.

.. include:: r12_margin_slacks_r12.rst

Under 40 ps of slack, setup reads worse in the flow than at sign-off at every endpoint: by 1.9 ps at the least, 2.4 ps at the 99th percentile and 6.6 ps in the median, so the 4 ps setup margin is kept. Hold reads better in the flow by at most 4.2 ps (``u_store.g_bank[0].u_ram.u_macro/wd_in[97]``), 1.7 ps at the 99th percentile and 0.3 ps in the median, within the 5 ps of the 11 ps margin that stand for extraction, so the margin is kept too. Over every endpoint the largest differences (+9.7 ps of setup, +10.4 ps of hold) lie at endpoints with more than 40 ps of slack.

Scripts that read reports
-------------------------

Every script of the project that reads a report or table was read for figures that a missed parse would turn into ``?``, a blank or a zero. ``bedc87a`` mended ``flow/eco.tcl`` (``report_power``), ``flow/stage_timing.tcl``, ``scripts/check_floorplan.py`` and ``scripts/spare_cells.py``, and the commits from ``f8c5f5a`` to ``c0a476d`` mended ``scripts/check_clock_trunks.py``, ``check_floorplan.py`` (a missing DEF section), ``scan_chains.py``, ``write_pin_table.py``, ``write_scan_view.py``, ``cell_growth.py``, ``compare_timing_models.py``, ``compare_handoff_sdc.py``, ``compare_slacks.py``, ``shift_path_table.py``, ``tests/scan/break_chain.py``, ``flow/handoff_sdc.tcl``, the Makefile's global-route summary and must-fail tests, and ``tools/bench.mk``. Each now stops with an error that names what it could not read, and each was seen to fail once on a bad input made for it (the commit messages give the input and the error). The R12 views and tables come out the same with the mended scripts.

Four layout and synthesis files keep such a pattern, and were left alone because a change to them rebuilds the layout: ``flow/config.mk`` computes the die and core areas with ``bc`` and would pass empty figures if it were missing, ``flow/pins.tcl`` places no pins for a port pattern that matches nothing with only a warning, ``flow/macro_place.tcl`` would take an empty coordinate for a mirrored macro with no partner, and the synthesis script skips a netlist line that does not match its instance pattern when it counts cells by unit and threshold voltage. None of these cases arises on this design: the floorplan, pin, macro and SLVT checks passed on R12.

XOR2 and XNOR2 arcs at the fast corner
--------------------------------------

The flow's fast-corner timing still prints STA-1122 on the RVT ``XOR2`` and ``XNOR2`` arcs. As :doc:`r12_margin` shows on the R10 layout, no arc is left untimed: the kit's RVT FF library adds an unconditioned non-unate arc beside the four conditioned arcs that the SS and TT libraries have, the timer drops it when the slow library is linked first, and the conditioned arcs cover every transition of each input. The check with ``find_timing_paths -through`` on every instance was not repeated on this layout. The sign-off times the fast corner in a session of its own and keeps the arc.

Not checked
-----------

- DRC is known only for the draws above. The coverage is an estimate, because the report does not name its windows.
- The power and IR drop figures and the paths that touch the SRAM macros are estimates (typical views only, stated macro power). The macros are black boxes in DRC and LVS.
- The shift paths at the latch are the flow's, on its own SPEF. The sign-off checked the same paths with its extraction but reports only the worst of each mode and corner.
- ``--seed 2`` of the mutant draw was not run on this RTL.

.. image:: img/r12_routed.png
   :width: 480
