R14 placement repair
====================

Release 1.0.1 (R12) placed 122,707 standard cells from 78,819 synthesized ones, taps, fill and spare cells left out, which is 1.56 times as many. R14 takes that growth apart by the reason for which each buffer and inverter was inserted, on the RTL of release 1.0.1 (``LUMA_BINS=6``), and removes what no limit of the specification asks for. The reference is the database of each placement step of the R12 build, whose final DEF equals that of the R12 layout. Every stage was rerun from those databases with one limit or setting changed at a time, and the cells were counted after each step. Runs P1 to P3 are ``make place`` from synthesis on.

Cause
-----

Global placement ran timing-driven, and in that mode the router removes synthesis' buffer trees and runs a repair of its own twice while it places. That repair holds every data net to 0.625 of the slew limit. On R12's placement the worst load slew of 13,681 nets lies between 45 and 50 ps and of 1,065 between 50 and 55 ps, and only 86 nets lie between 55 and 80 ps. With a trial limit of 100 ps the same edge moves to about 62.5 ps. The stand-alone design repair after placement repairs to the limit itself, and its worst slews end between 75 and 80 ps. When the slew limit was lifted for a trial, global placement added 4,445 cells instead of 41,932, so 37,487 of them were slew repairs. The same netlist needs 15,752 buffers to meet 80 ps when the design repair does that work (P1), so about 21,700 cells served the margin, which no limit asks for. The placer has no setting for it.

The same repair built its buffer stages from two INVx1 in series. Synthesis maps adders to FAx1, whose outputs are inverted, and registers to flops that have only an inverted output, so the netlist already holds 17,677 inverters for 6,259 full adders and 11,873 flops. Global placement added 22,432 INVx1 on top. At 4,481 full-adder outputs with a single load it put two inverters in series where one buffer serves, and at 2,711 more such outputs with several loads. That is why inverters outnumbered buffers about two to one.

The slew repairs that remain are needed. On a placement without any repair, 6,687 of the 12,518 full-adder outputs exceed 80 ps at ``SS_aged``, and so do the x1 complex gates (AO32, AO331, AO332, NOR2) and the flop outputs with two to eight loads. Synthesis counts 14,875 nets over 80 ps in its own estimate and leaves them to layout. It writes the same netlist under a 60 ps limit, so the transition limit of the constraints does not steer it (tools notes, Placement repairs). Barring the x1 complex gates in synthesis removed few of these repairs (15,018 slew nets against 15,349 on the same flow), so it was not kept.

Synthesis leaves few nets for the placer to split. Besides the clocks, only ``scan_en`` (11,880 enable pins, added with the scan flops at the floorplan) has more than 100 loads, and the stitching builds its tree. The seven clock-gate enables and the synchronous resets reach at most a few dozen pins. Synthesis builds the other wide nets as buffer trees of up to 46 loads, 408 nets over the fanout of 24 by its own count, and the design repair splits what is left of them (204 fanout nets on P2). The one wide net that mattered, ``line_row_parity`` of the column cache with 1,025 pins, is split only because synthesis' tree is now kept.

The setup repair after placement was the second large step. With synthesis at medium effort the netlist missed the clock by 35 ps by synthesis' own estimate, and the repair started at -404.6 ps on 2,333 endpoints and inserted 20,690 buffers (4,948 out) to end at +35.9 ps. At high effort synthesis misses by 19 ps, its buffering step does not pay and is taken back, and the repair closes by sizing and rebuilt logic with 301 buffers.

Crosstalk was looked for and not found. Turning off the router's noise cures changed no cell at global placement or at the design repair, and the slew edge above did not move with them. They are turned off all the same, because no limit asks for them.

Census by reason
----------------

Counts are standard cells added by each step and reason, taps, fill and spare cells left out. The reasons of global placement come from reruns of that step on R12's database with one limit lifted at a time. Those of the design repair come from reruns with the slew limit, then also the fanout limit, lifted. The setup repair's are the rest of its step.

.. list-table:: Cells added at placement by reason, R12 against P2
   :header-rows: 1

   * - Step and reason
     - Limit
     - R12
     - P2
   * - synthesis' buffer trees removed before placement
     -
     - -1,526 (and 240 tie cells)
     - kept
   * - port buffers
     - port timing of the constraints
     - 159
     - 159
   * - placer's repair, slew held to 50 ps
     - none (80 ps asked)
     - 37,487
     - 0
   * - placer's repair, fanout
     - fanout 24
     - 1,194
     - 0
   * - placer's repair, capacitance and setup
     - Liberty capacitance, setup
     - 3,251
     - 0
   * - scan-enable tree and scan-out drivers
     - fanout 24, slew 80 ps
     - -598 (1,080 buffers for the placer's 1,679)
     - 1,069 (1,080 buffers)
   * - design repair, slew
     - 80 ps data
     - 2,052 in all (1,100 slew nets, 2 fanout nets)
     - 15,674
   * - design repair, fanout
     - fanout 24
     -
     - 216
   * - design repair, capacitance and the Liberty's pin limits
     - Liberty
     -
     - 950
   * - tie cells shared out by the repairs
     -
     -
     - 228
   * - setup repair
     - setup of ``pix_clk`` at ``SS_aged``
     - 1,445 (10,507 buffers in, 8,065 out)
     - 7,327 (301 buffers, 5,378 cones rebuilt)
   * - long wires
     - none (the flow sets no wire length)
     - 0
     - 0
   * - crosstalk cures
     - none
     - 0
     - 0
   * - standard cells after placement
     -
     - 122,707
     - 102,717

The design repair also counts nets that meet their limit by the estimate but closely enough that routing may push them over (553 on R12, 1,271 on P2), and repairs them as slew or capacitance nets. That allowance has no setting and is left in the slew row.

.. list-table:: Standard cells after each step
   :header-rows: 1

   * - Step
     - R12
     - P1
     - P2
     - P3
   * - synthesis
     - 78,819
     - 78,819
     - 76,910
     - 76,910
   * - floorplan (ties, scan flops)
     - 79,003
     - 79,003
     - 77,094
     - 77,094
   * - global placement and scan stitching
     - 119,210
     - 80,231
     - 78,322
     - 77,758
   * - design repair
     - 121,262
     - 97,432
     - 95,390
     - 95,686
   * - setup repair (placed)
     - 122,707
     - 113,016
     - 102,717
     - 103,127
   * - placed over synthesized
     - 1.557
     - 1.434
     - 1.336
     - 1.341
   * - placed over the 78,819 of release 1.0.1
     - 1.557
     - 1.434
     - 1.303
     - 1.308
   * - buffers, inverters placed
     - 16,164, 46,527
     - 29,218, 23,327
     - 19,280, 21,433
     - 19,536, 21,473
   * - worst setup at ``SS_aged``, placed wires (ps)
     - +16.7
     - +34.2
     - +33.5
     - +31.7

The census of every stage by ``make cell-growth`` follows, for R12 and for P2 through the ECO. It counts the 1,452 spare cells with global placement, and its cell area is that of the standard cells.

.. include:: r14_growth_r12.rst

.. include:: r14_growth.rst

Settings changed
----------------

- Global placement is not timing-driven (``GPL_TIMING_DRIVEN = 0``), because its repair holds slews to 50 ps. Only turning that repair off was tried as well, in a rerun of the step, but it still removes synthesis' trees and left ``line_row_parity`` driving 1,025 pins, which the design repair did not split. With the trees kept, slew, capacitance and fanout are repaired to the limits after placement.
- The repairs may not pick INVx1 (``DONT_USE_CELLS`` of the flow, not of synthesis), so a buffer stage is one cell. In a rerun of R12's global placement this alone took 7,758 cells off and raised its worst setup from -7.8 to +10.2 ps.
- The router's noise cures are off from the floorplan on.
- Synthesis runs at high effort (its own commit, ``fbf357d``).
- The scan-out tie of each chain may now sit behind a buffer of synthesis, which the stitching removes, because no placement step removes it any more.
- The design repair runs once more after the repairs on the global routes, and in the ECO before setup and hold (see Result).

P1 has the flow changes alone. P2 adds synthesis at high effort and is the result. P3 built the scan-enable tree at the specification's fanout of 24 instead of 12 (516 buffers instead of 1,080), but the design repair then added 860 more buffers for slew at its leaves, so P3 ended with 410 more cells than P2 and was taken back.

A few lines from the placement reports of P2 (``place_timing.rpt`` and the stitching) follow, and the router's repair lines are in the tools notes.

.. code-block:: text

   wns max 0.0
   tns max 0.0
   worst slack max 33.5
   scan flops 11873, plain flops 121, clock gates 7
   SLVT   16396 cells,  14.9%
   scan_en reaches 11880 enable pins through 1080 buffers in 3 levels, in place of 0

Result
------

P2 places 102,717 standard cells, 20,000 fewer than R12. That is 1.303 times the 78,819 cells of release 1.0.1 and 1.336 times its own synthesis of 76,910, so the target of 1.3 times is missed by 252 and 2,734 cells. Setup is met at placement with +33.5 ps. What limits it are the slew repairs at 80 ps (15,674 cells, most of them one buffer behind a full adder or a flop output) and the setup repair's rebuilt logic (7,327). Both come from the netlist, since synthesis leaves 14,875 nets over the transition limit and misses the clock by 19 ps by its own estimate.

P2 was taken on through the clock tree, global and detailed routing and the ECO. Two repairs were added on the way, because placement no longer leaves slews 30 ps under the limit. After the setup and hold repairs on the global routes, 44 load pins read up to 87.5 ps (R12 left 1), and the design repair now runs once more after them. On the routed layout the flow's extraction read 14 load pins up to 81.55 ps (R12's worst was 70.2 ps), and the ECO now runs the design repair before setup and hold. Both leave no slew, capacitance or fanout violation.

.. list-table:: P2 through the ECO against R12
   :header-rows: 1

   * - Step
     - Figure
     - R12
     - P2
   * - clock tree
     - standard cells, setup and hold on placed wires (ps)
     - 123,786, +13.73, +7.04
     - 104,710, +6.66, +6.75
   * - global route
     - standard cells, setup and hold on global routes (ps)
     - 124,266, +8.05, +8.12
     - 105,708, +10.21, +7.92
   * - global route
     - gcell overflow (total), wire length (um)
     - 6, 841,360
     - 125, 928,188
   * - detailed route
     - router violations, wire length (um)
     - 0, 655,842
     - 0, 733,582
   * - ECO, extracted wires
     - setup at ``SS_aged`` and hold at ``FF`` (ps)
     - +5.69, +11.24
     - +5.99, +11.12
   * - ECO, extracted wires
     - worst data transition (ps)
     - 70.2
     - 79.6
   * - ECO, extracted wires
     - cell area (um2), leakage at ``SS_aged`` (mW)
     - 14,657.7, 2.860
     - 14,771.4, 2.930

The sign-off's timing, electrical and clock groups (``make quick-signoff``) passed on P2's final layout: slack 36 of 36, electrical 19 of 19 and clocks 16 of 16. Its worst setup at ``SS_aged`` is +13.8 ps (R12 +14.9 ps) and its worst hold +30.3 ps at ``SS_aged``, +16.0 ps at ``TT`` and +10.9 ps at ``FF`` (R12 +30.3, +16.1 and +10.8 ps), in both modes.

The cell count fell by 15% through routing, but the cell area rose by 0.8% and leakage by 2.4%, so no area or power was recovered. Buffers replaced pairs of small inverters, the repairs sized cells up, and SLVT rose from 12.2% to 14.9% of the placed cells. The routed wire is 12% longer, since placement no longer weights nets by timing, and the global routes overflow in 125 gcells against 6, 76 of them on M6. The detailed router still finished with no violation.

Not checked
-----------

- The rest of the sign-off on the new layout (DRC, LVS, IR drop, the views and the project's own checks of SLVT share, clock trunks and scan shift). The floorplan check passed on P2's placement, and the CI checks of the placed design and the equivalence of the netlist after global placement passed.
- Dynamic power. The longer wire can cost more of it than the fewer cells save.
- An equivalence check after the placement repairs, whose 5,378 rebuilt cones make it slower. The project's own check proves the netlist after global placement, before them.
- Other placement seeds, and the RTL being rewritten, on which the two causes are expected to hold but were not tried.
- Whether the noise cures would have inserted cells at the clock tree, global routing or the ECO.
