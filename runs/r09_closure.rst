R09 closure of the layout flow
==============================

R09 is the layout of the RTL at ``754fcfc`` (lines and frames without idle cycles, about 320 more flops), merged into the flow at ``ef5af02`` and built with the flow at ``5d96b37``. It keeps the floorplan and changes how the flow times and repairs. The final timing now reads its extraction, the estimated wire values follow the extraction rules, hold is repaired without a blanket margin, an ECO stage repairs the routed layout on extracted wires, and spare-cell groups are placed for metal-only changes. The reference is the R08 layout rebuilt at ``b3feba6``, which gave the same sign-off figures as R08 (setup +28.2 ps, hold +17.7 ps at ``FF``).

.. list-table:: Runs behind this record
   :header-rows: 1

   * - Run
     - RTL and flow
     - What it tried
   * - R08 rebuilt
     - ``b3feba6``
     - reference
   * - R09a
     - ``b3feba6`` RTL, first form of ``d00695a`` to ``01378d6``, hold margin 5 ps, 16 x 10 spare grid
     - fitted wire values, final timing on the SPEF, ECO stage, 72 spare groups
   * - R09a, placer trial
     - as R09a with ``GPL_KEEP_OVERFLOW = 0``, to placement only
     - the placer keeps none of its own repair
   * - R09b
     - ``b3feba6`` RTL, flow as at ``2aebdb8``
     - hold repaired to just under zero before routing, 121 spare groups
   * - R09c
     - ``754fcfc`` RTL merged at ``ef5af02``, flow at ``204745c``
     - rebuilt from synthesis, ECO repairs only ends under its margin, scan-enable fanout of 20
   * - R09
     - ``754fcfc`` RTL merged at ``ef5af02``, flow at ``5d96b37``
     - scan-enable fanout back at 12

Cell growth
-----------

R08 placed 123,737 standard cells, taps and fill left out, against 75,849 from synthesis, which is 63.1% more. ``make cell-growth`` takes a census of the database after each stage (``flow/cell_census.tcl``), and ``scripts/cell_growth.py`` compares the censuses. The path class of a repeater follows its output through further repeaters to the pins that it reaches, and its input back to the source. Macro pins count first, then ports, then scan shift where only scan inputs are reached, and every other path is functional.

.. include:: r09_growth_r08.rst

Most of the growth comes with timing-driven global placement, which keeps the buffers and inverters of its own repair of slew, load, fanout and setup. It added 16,199 buffers and 26,576 inverters, and 32,290 of them are still in the final layout. Placement repair then removed 10,226 cells and added 13,113. The tree added 821 clock cells. The repairs after the tree and at global routing added 4,093 hold buffers, 3,761 of them on scan shift paths, where the 22 ps margin met some 11,000 short paths from one scan flop to the next.

The placer's own repair has a cause in the rules and was kept. In the placer trial, which kept none of it, placement repair added 33,139 buffers instead, and 117,777 cells stood after placement against 115,630 in R09a.

Hold margin
-----------

The margin of 22 ps stood for 11 ps of hold at ``FF`` that the final timing seemed to lose against the tree's estimate. The final timing extracted the layout but never read the SPEF back, so the timer saw pin loads and no wires, and the clock reached the registers about 40 ps early at ``FF``. Timed on its own SPEF, read for each corner, with the constraints read after the wires as the sign-off reads them, the same layout meets hold by 19.1 ps.

.. code-block:: text

   6_final.odb with routed parasitics                            (b3feba6, extraction not read)
   fast  setup   330.47 ps   hold    -1.60 ps
   6_final.odb with routed parasitics, natal_cnr_flow.sdc        (same layout, its SPEF)
   fast  setup   303.51 ps   hold    19.05 ps

.. list-table:: Worst hold at ``FF`` on the R08 layout rebuilt at ``b3feba6``
   :header-rows: 1

   * - Timing
     - Hold (ps)
   * - final timing of ``b3feba6``, extraction not read
     - -1.6
   * - the flow's SPEF, read for each corner
     - +19.1
   * - the sign-off's SPEF on the flow's timer
     - +18.0
   * - sign-off (``/var/cache/natal_cnr/so_flow_0``)
     - +17.7
   * - placement estimate, platform wire values
     - +22.0
   * - placement estimate, fitted wire values
     - +20.8

The estimates were the second cause. On the R08 layout the platform's wire values gave 18% more signal capacitance and 13% less resistance than extraction. ``flow/layer_rc.tcl`` now takes capacitance by 0.84 and resistance by 1.2, which brings both totals within 1% of extraction. The sign-off extracts one SPEF for every corner, since the kit has one set of rules, so one set of values serves the slow and the fast corner. The clock wire setting (``set_wire_rc -clock -layer M5``) was the third suspect. The router's estimate prices clock trunks by the layers that they will be routed on and does not use it. With the fitted values the estimated clock arrival at ``FF`` is about 6 ps later than extracted (median), which moves launch and capture alike, so the setting was left as it is.

``make slack-compare`` times every register input of the routed layout before the ECO on the estimates and on extraction, and the final layout on the flow's extraction against the sign-off's SPEF. A positive difference means that the first reads the endpoint better than the second, which is the side that a margin must cover. Endpoints under 40 ps in either reading are counted.

.. list-table:: Slack differences per endpoint, R09 (``5d96b37``), in ps
   :header-rows: 1

   * - Comparison
     - Endpoints
     - Median
     - 99%
     - 99.9%
     - Largest
   * - hold, placement estimate against extraction
     - 12,565
     - -0.2
     - +1.7
     - +3.9
     - +7.9
   * - hold, global-route estimate against extraction
     - 12,606
     - -0.3
     - +1.3
     - +2.3
     - +4.2
   * - hold, the flow's extraction against the sign-off's
     - 12,557
     - +0.3
     - +1.3
     - +2.0
     - +3.6
   * - setup, the flow's extraction against the sign-off's
     - 304
     - -5.3
     - -0.6
     - +0.2
     - +0.2

Before routing, hold is now repaired to -0.1 ps, just under zero, because a margin above zero also pads ends that already meet it, against crosstalk that the sign-off does not judge. In R09a, at 5 ps, that took 433 buffers at global routing where no end missed. What the estimates leave, at most 4.2 ps on R09, is repaired by the ECO on extracted wires. The ECO keeps 4 ps of hold and 4 ps of setup. These cover the most by which the flow's extraction read an endpoint better than the sign-off's on either R09 layout, 3.6 ps of hold on R09 and 3.8 ps of setup on R09c. The flow's extraction reads setup 5.3 ps worse than the sign-off's in the median, and its worst setup lay 7.2 ps under the sign-off SPEF's on R09 (+7.0 against +14.2 ps), so the setup that the sign-off sees keeps about that much beyond the margin.

ECO stage
---------

``make eco`` runs ``flow/eco.tcl`` on the routed database (``5_3_fillcell.odb``). It extracts the layout, reads the SPEF for the slow and the fast corner, and reads the constraints. It then takes out the fillers, repairs setup and then hold with sizes, buffers and threshold voltages (no rebuilt logic and no swapped pins), and legalizes with every unchanged cell locked, so that only new and resized cells move. The wires of every net whose cells were added, removed, resized or moved are stripped, and those nets are routed again by incremental global and detailed routing. Fillers go back in, and the result is written as ``5_route.odb``, from which the final stage writes the database, DEF and GDS. The ECO then extracts the result again and reports the figures below. Buffers and inverters leave out the clock tree and take in the spare cells.

.. list-table:: ECO of R09
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup at ``SS_aged``, flow constraints
     - +6.98 ps
     - +6.98 ps
   * - hold at ``SS_aged`` and ``FF``
     - +19.06 and +2.68 ps
     - +21.67 and +4.13 ps
   * - buffers, inverters
     - 16,951 and 44,788
     - 16,973 and 44,788
   * - standard cell area
     - 14,185.1 um2
     - 14,186.7 um2
   * - leakage at ``SS_aged``
     - 2.650 mW
     - 2.650 mW

In R09 no endpoint missed on extraction. Twenty-three hold ends under the 4 ps margin took 22 buffers and one resized cell, and 46 nets were routed again with no router violation. In R09a the stage closed two setup misses of up to 1.2 ps by threshold swaps (-1.16 to +3.52 ps). In R09b, with the ECO's hold margin above zero, the repair padded ends that met the margin and took 453 buffers for three ends under 4 ps. The ECO's hold repair now leaves ends that meet its margin alone.

Growth without a cause in the timing or electrical rules was removed in two places. Hold buffers fell from 4,093 to 98, and the pads of the hold repair above its margin are gone. The placer's repair and the repairs of placement and the tree were kept, as above. A scan-enable tree of fanout 20 (R09c) was tried and taken back. The tree itself took 597 buffers instead of 1,028, but placement repair then buffered its nets for slew, and the enable network ended with 1,724 repeaters in 26 levels, against 1,710 in 19 levels at fanout 12 in R09.

.. include:: r09_growth.rst

.. list-table:: R08 against R09
   :header-rows: 1

   * - Figure
     - R08 rebuilt (``b3feba6``)
     - R09 (``5d96b37``)
   * - synthesized cells
     - 75,849
     - 76,599
   * - placed cells
     - 123,737 (+63.1%)
     - 122,206 (+59.5%)
   * - placed cells, spare cells left out
     - 123,737 (+63.1%)
     - 120,754 (+57.6%)
   * - hold buffers
     - 4,093
     - 98
   * - clock tree cells
     - 821
     - 836
   * - standard cell area
     - 14,324.9 um2
     - 14,185.2 um2

Spare cells
-----------

``flow/spare_cells.tcl`` runs after the scan chains are stitched on the first global placement. It puts a group at each point of a 21 x 13 grid over the core that lies 3 um clear of the macros and of the soft blockages of the pin channels, which leaves 121 groups. A group holds two INVx2, two NAND2x1, two NOR2x1, one AO22x1, two BUFx2 and one DFFHQNx1, with two TIELOx1. The library has no mux, and the AO22 makes one with one of the group's inverters on the select. The gate inputs and the flop's data input are tied low. Gates, ties and tie nets are dont_touch. The flops are clocked by ``pix_clk`` and are not dont_touch, because the tree builder must move their clock pins. In R09 all 121 flops hang on leaves of the ``pix_clk`` tree, every tie net reaches only its own group, and no group spans more than 10 um (most under 4 um). The 1,452 cells are 1.2% of the placed cells. ``make spare-table`` writes the groups' places from the final DEF into ``runs/spare_cells.rst``, which the floorplan section of the specification includes.

Timing and checks of R09
------------------------

.. list-table:: The flow's own final timing of R09, on its extraction, worst slack in ps
   :header-rows: 1

   * - Constraints
     - Setup ``SS_aged``
     - Setup ``FF``
     - Hold ``SS_aged``
     - Hold ``FF``
   * - flow (``scan_en`` free)
     - +6.98
     - +261.96
     - +21.67
     - +4.13
   * - func
     - +6.98
     - +261.96
     - +21.67
     - +4.13
   * - shift
     - +4578.71
     - +4646.83
     - +21.67
     - +4.13

The sign-off ran the groups below with ``--only`` (``-D build=`` a copy of each build), each into its own folder under ``/var/cache/natal_cnr``. Its worst slacks are the same in the func and shift modes for hold, and shift setup is several nanoseconds.

.. list-table:: Sign-off groups run with ``--only``
   :header-rows: 1

   * - Folder
     - Layout
     - Groups
     - Result
     - Setup ``SS_aged``, hold ``SS_aged``, ``TT``, ``FF`` (ps)
   * - ``so_flow_0``
     - R08 rebuilt
     - slack, corners, clocks, electrical, routing
     - 5 passed
     - +28.2, +47.0, +28.7, +17.7
   * - ``so_flow_1``
     - R09a
     - slack, corners, clocks, electrical, routing
     - 5 passed
     - +10.7, +23.5, +11.7, +8.3
   * - ``so_flow_2``
     - R09c
     - slack, corners, clocks, electrical, routing
     - 5 passed
     - +15.0, +17.2, +9.8, +3.9
   * - ``so_flow_3``
     - R09c
     - design, structure, lvs
     - 3 passed
     -
   * - ``so_flow_4``
     - R09
     - slack, corners, clocks, electrical, routing
     - 5 passed
     - +14.6, +21.5, +10.3, +3.6
   * - ``so_flow_5``
     - R09
     - design, structure, lvs
     - 3 passed
     -
   * - ``so_flow_6``
     - R09
     - placement, grid, macros
     - 3 passed
     -

The spare cells pass the design, structure, lvs, electrical, placement and grid groups with no entry in the sign-off's configuration. The CI checks on the placed design (``make ci-checks``) also passed on R09. The worst hold at ``FF`` on R09 is +3.6 ps (``u_splat.word_valid[67]``, a scan input, in func and shift), against +4.13 ps in the flow's own timing, within the 4 ps that the ECO keeps. Setup at ``SS_aged`` is +14.6 ps in func, against +6.98 ps in the flow's own timing.

The project's own checks on R09 passed: floorplan targets, SLVT at 10.5% of 122,206 cells, trunk wire on M5 to M7 at 98.7% of 2,264.0 um, the scan chain check and the shift simulation of all 12 chains of 941 to 942 flops, and the reset benches (6 passed on the RTL and on the synthesized netlist). The equivalence of the placed netlist, spare cells included, with the RTL (``make equiv``) was proved.

Failed and open
---------------

- Only the groups named above were run by the sign-off on R09. The whole run, with drc, equiv, rtl, gatesim, power, ir, crossings, sdc, constrained and the rest, was not run on any R09 layout.
- The flow times the slow and the fast corner only. ``TT`` hold is known from the sign-off's ``corners`` and ``slack`` groups alone.
- The flow's extraction reads about 9% more signal capacitance than the sign-off's with the same rules. The ECO margins rest on the two R09 layouts and must be checked again after a larger change.
- Timing-driven placement and placement repair still account for 46,724 of R09's final cells, spare cells left out. That the rules need them rests on the placer trial alone. R09 has 57.6% more cells than synthesis without the spare cells, against 63.1% in R08.
- The scan-enable network ends with 1,710 repeaters in 19 levels, since placement repair buffers the nets of the enable tree. A tree planned against the slew limit is open.
- A metal-only change that uses the spare cells has not been tried.
- Power recovery at global routing (``RECOVER_POWER``) stops in the stock script when two corners are loaded, and was left out.

The routed R09 layout (flow at ``5d96b37``), drawn by ``flow/picture.tcl`` from its final DEF:

.. image:: img/r09_routed.png
