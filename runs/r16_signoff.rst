R16 whole sign-off run, release 1.1
===================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran at commit ``e8232c1`` on the layout of the shared filter (RTL of ``10bc161``). Against release 1.0.1 (R12) the layout differs in four ways:

- The filter shares one datapath and one divider pair between the bins (R15), so synthesis gives 52,129 standard cells against 78,819.
- Synthesis runs at high effort, and placement repair is asked only for what the specification's limits name (R14): no crosstalk cures, no ``INVx1`` in the repairs, and a design repair after the global-route repairs.
- Global placement weights nets by timing but keeps none of the placer's own repairs (``GPL_KEEP_OVERFLOW = 0``, R15).
- The floorplan check holds utilization to the frozen core and at most 56% (``6fa4e90``), since the smaller netlist fills 48.3% of it at the floorplan.

The sign-off ran for about 108 minutes after the views and the project's own checks, beside four and then five DRC draws, and ended in ``SIGNOFF OPEN``. The one open item is the default mutant draw, which the locked bench catches 24 of 30 of against the 26 asked (``tb/pending``). Every other check passed. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 433 s
   PASS  lvs          7 of 7 items passed, 575 s
   PASS  crossings    6 of 6 items passed, 889 s
   PASS  rtl          7 of 7 items passed, 1520 s
   PASS  bench        16 of 16 items passed, 1546 s
   PASS  power        4 of 4 items passed, 1773 s
   PASS  electrical   19 of 19 items passed, 1794 s
   PASS  slack        36 of 36 items passed, 1803 s
   PASS  coverage     3 of 3 items passed, 2420 s
   PASS  ir           2 of 2 items passed, 2608 s
   PASS  clocks       16 of 16 items passed, 2622 s
   PASS  gatesim      24 of 24 items passed, 4472 s
   PASS  drc          3 of 3 items passed, 5604 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 88520 markers lie in 19 rules that stock blocks break too, and are not judged
   OPEN  mutants      1 of 2 items passed, 6090 s
   PASS  faults       10 of 10 items passed, 420 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN natal_cnr (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record

The project's own checks ran first. All passed but the floorplan check's utilization item, which the script of that commit still held to 54% +/- 2% (``FAIL utilization 48.3% of 44080 um2 at the floorplan, target 54% +/- 2%``). ``6fa4e90`` holds it to the frozen core instead, and ``make check-floorplan`` then passed on this layout.

.. code-block:: text

   PASS  utilization            48.3% of 44080 um2 at the floorplan, at most 56% on the core of 44080 um2 frozen at 54%
   PASS  scan chains            12 chains of 896 to 905 flops, spread 1.0% of the longest, 0 not ending on scan_out
   PASS  SLVT is 6.5% of 72426 cells, at most 32% allowed
   PASS  trunk wire on M5 to M7: 98.9% of 4575.0 um, at least 95% required
   scan chain check: PASS
   shift: 12 passed, 0 failed

Release 1.0.1 against release 1.1
---------------------------------

The figures of both releases come from the same scripts (``make release-figures``) on each layout and its whole sign-off run: R12's in ``runs/r12_figures.rst`` and R16's in ``runs/r16_figures.rst``, each with its ``figures.csv`` beside it. Power is that of the sign-off's workload at ``TT``. The macros' 93.0 mW are their stated 32.0 mW (eight at 2.5 mW, six at 2.0 mW) and 61.0 mW that their Liberty views add, so power and IR drop are estimates.

.. include:: r16_release_compare.rst

Placed cells by reason
----------------------

Placement repair was asked only for the specification's limits, as R14 set out. Each class of the cells that the layout adds to synthesis is traced to the limit it answers, from the router's own log lines of each stage.

.. list-table:: Standard cells added to synthesis, R16, taps and fill left out
   :header-rows: 1

   * - Stage and reason
     - Limit
     - Cells
   * - tie cells for constant inputs (floorplan, and for the loads of buffers that global placement took out)
     - none, structural
     - 186 and 240
   * - port buffers
     - port budgets and the port drivers of the limits
     - 159
   * - scan-enable tree and scan-out drivers
     - fanout 24, data transition 80 ps
     - about 1,080
   * - spare cells
     - none, kept for metal-only changes
     - 1,452
   * - synthesis' buffers taken out before global placement
     -
     - -843
   * - design repair after placement (9,018 slew, 227 fanout and 291 capacitance violations)
     - 80 ps, fanout 24, Liberty capacitance
     - 11,472 buffers in 7,030 nets
   * - setup repair after placement, from -702 ps on 1,404 endpoints to +38.1 ps
     - setup at ``SS_aged``
     - 155 buffers, and 2,672 cones of logic rebuilt
   * - clock trees
     - 50 ps clock transition, skew
     - 715 buffers
   * - design and setup repair after the tree (36 slew violations)
     - 80 ps, setup
     - 370 and 45 buffers
   * - design repair on the global routes (11 slew violations)
     - 80 ps
     - 132 buffers
   * - setup repair on the global routes
     - setup
     - 560 buffers in, 384 out
   * - hold repair on the global routes
     - hold with 8 ps of uncertainty and 6 ps kept for the top
     - 1,454 buffers
   * - ECO on extracted wires
     - hold, 11 ps margin
     - 10 buffers

The placed count, 70,974 standard cells without taps, fill and spares, is 1.36 times the synthesized 52,129, against 1.58 on R12. The specification's aim of 1.3 is missed by 3,206 cells. What limits it is the slew repair: about 11,500 buffers on outputs that a full adder (``FAx1``), a flop's ``QN`` or a macro drives past 80 ps at ``SS_aged``, which the limit itself asks for, and about 1,500 hold buffers, most of them at the macros' inputs. Three attempts were made on the release 1.0.1 RTL in R14 and two on this one (R15, R16), each for a cause read from its repair log. The count is left as the best figure.

Worst paths
-----------

The worst setup path at ``SS_aged`` runs through one step of the shared divider, from ``u_filter.g_pair[0].count3_q[0]`` (the divisor times three) to ``u_filter.g_pair[0].u_cr_divider.rem_q[6]``: three 29-bit compares and the selection of the next remainder in one cycle, 22 cells deep. The flow read it at +4.5 ps on its own extraction, and the sign-off at +12.0 ps, above the +10 ps floor that this release keeps. The worst hold path at ``FF`` is +11.1 ps, 6 ps of it kept for flat timing at the top.

.. list-table:: Worst slack by mode and corner (sign-off)
   :header-rows: 1

   * - Mode
     - Setup at ``SS_aged``, ``TT``, ``FF``
     - Hold at ``SS_aged``, ``TT``, ``FF``
   * - func
     - +12.0, +234.8, +285.2 ps
     - +32.2, +18.3, +11.1 ps
   * - shift
     - +4,587.3, +4,631.4, +4,651.0 ps
     - +32.2, +18.3, +11.1 ps

Clock skew was 18.5 ps, port skew 8.2 ps and clock slew 24.9 ps at ``TT``, and the data transitions passed the electrical check (19 items).

ECO margins on this layout
--------------------------

``make slack-margin SIGNOFF_OUT=build/signoff/natal_cnr`` compared the flow's endpoint slacks of this layout with the sign-off's own, in the way of :doc:`r12_margin`. The table is written by that target.

.. include:: r16_margin_slacks.rst

Under 40 ps of slack the flow's extraction reads setup worse than the sign-off's at every endpoint, by 0.5 ps at the least and 4.6 ps in the median, and end to end by 0.7 ps at the least, so the ECO's 4 ps of setup margin is kept. Hold reads better in the flow by at most 3.7 ps under 40 ps, at a macro pin, inside the 5 ps of the hold margin kept for extraction, so the 11 ps (5 ps for extraction and 6 ps for the top) are kept too.

DRC over the die
----------------

The draws of release 1.0.1 do not carry over to this layout. Further draws ran on it with ``signoff run signoff/natal_cnr.toml --only drc --seed N -j 2 -D build=DIR``, each with its own output folder, beside the other runs.

.. include:: r16_drc_draws.rst

Not checked
-----------

- DRC is known only for the draws above, and the coverage is an estimate, because the report does not name its windows.
- The power and IR drop figures and the paths that touch the SRAM macros are estimates (typical views only, stated macro power). The macros are black boxes in DRC and LVS.
- ``make shift-paths`` was not run on this layout. The sign-off's slack check passed in shift at every corner.
- The default mutant draw is open (``tb/pending``). The verification page answers every survivor.

.. image:: img/r16_routed.png
   :width: 480
