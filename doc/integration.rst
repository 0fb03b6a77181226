Integration notes
=================

Natal-CNR is one flat hard block, ``natal_cnr``, 269.784 x 170.370 um, hardened on ASAP7 at the aged slow corner. The SoC places it twice, once for each ISP pipe, from the same GDS, so both copies are identical and nothing in the block tells them apart. This page gives what the top level needs to place, supply, time, configure and test the two copies.

The figures of the layout on this page come from the R24 layout, built by ``make final views`` at ``f4ac42b`` (views in ``0c63a3d``) from the RTL of ``1bfe5bc`` (the commit handshake mend of ``cnr_config``). Its flow is that of release 1.2 at ``1261ff0`` (ECO stage, spare cells, 6 ps of hold kept for flat timing at the top, 14 ps of setup kept by the ECO), with buffer trees for nets of many loads built before the design repair after placement. Each synchronizer's first stage is a scan flop stitched in front of its own second stage (DR-25). The clock arrivals of the hand-off SDCs, the timing models and the scan chains come from ``make views`` at ``f4ac42b``, the model check, the insertion delay range and the bounds between the copies from ``make views-check`` on the same views, and the hand-off SDC check from ``make handoff-sdc-check``. The slacks, the mean clock arrivals, the power and the drop come from the whole sign-off run R24 of the same layout, at ``0c63a3d``. The tables of the model check, the hand-off SDC check and the insertion delay are given where they were measured, and say so.

Views
-----

``make views`` writes every view from the routed layout into ``build/flow/views``, and ``make views-update`` copies the abstract, the timing models, the hand-off constraints and the pin table into ``views/``, where the sign-off compares them with those of the build.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``natal_cnr.gds``
     - the layout, with the SRAM macros as cells of their own names, empty where the kit has no layout for them
   * - ``natal_cnr.lef``
     - abstract with the signal pins, VDD and VSS pins on M8 and M9, and obstructions on M1 to M7 over the whole block and on M8 under the M9 straps
   * - ``natal_cnr_SS_aged.lib``, ``natal_cnr_TT.lib``, ``natal_cnr_FF.lib``
     - Liberty timing models of the functional mode, one corner each
   * - ``natal_cnr_shift_SS_aged.lib``, ``natal_cnr_shift_FF.lib``
     - Liberty timing models of the shift mode
   * - ``natal_cnr.v``, ``natal_cnr_physical.v``
     - routed netlist without physical cells, and with taps, fillers and decaps and their VDD and VSS connections
   * - ``natal_cnr.spef``
     - parasitics of the routed block
   * - ``natal_cnr_func_SS_aged.sdc``, ``natal_cnr_func_TT.sdc``, ``natal_cnr_func_FF.sdc``, ``natal_cnr_shift_SS_aged.sdc``, ``natal_cnr_shift_TT.sdc``, ``natal_cnr_shift_FF.sdc``
     - hand-off constraints of the functional and the shift mode, one corner each
   * - ``natal_cnr_scan.json``, ``natal_cnr_scan.stil``
     - scan chains, as a summary and as STIL scan structures
   * - ``natal_cnr_pins.rst``
     - the pin table below

The kit has one set of extraction rules with one RC model, so one SPEF serves the slow, typical and fast corners.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own with one corner's libraries loaded, from the routed database and its SPEF, with the clocks propagated through the built tree and with no driving cell on the ports. Every input has setup and hold tables against its clock, by clock and data transition. Every output has its latest and its earliest clock-to-output delay by load, and the early delays are the timing groups that have an ``sdf_cond``. Each clock has its minimum and maximum insertion delay (``min_clock_tree_path``, ``max_clock_tree_path``).

The functional models hold ``scan_en`` at 0, so it has no arc. The resets have a setup arc only, since the block has no hold check on them. The check arcs contain the block's on-chip variation (5% on cells and wires, 10% on the SRAM macros). The clock-to-output arcs do not, and take the top's cell derate as flat cells would. The insertion arcs are nominal. The top must therefore apply its usual 5% cell derate to the model, and no check derate.

The shift models, at ``SS_aged`` and ``FF``, are written in the same way from the shift constraints, with ``scan_en`` held at 1 and the clocks of scan shift, so the top can time shift through them instead of flat. The shift constraints hold both resets inactive, so the resets have no arc in the shift models. The other port arcs equal those of the functional models on the R24 layout (``make views`` at ``f4ac42b``, views in ``0c63a3d``), because the scan multiplexer is inside each flop and ``scan_en`` has no arc in either mode. The clock pins differ in their minimum period, and at ``FF`` by 0.01 ps in the pulse width of ``pix_clk``. The earliest insertion delay of the falling edge of ``pix_clk`` is up to 0.37 ps longer in shift at ``SS_aged`` and up to 0.09 ps longer at ``FF``. The other insertion arcs are equal.

``make views-check`` compares the models with flat timing of the routed block and its SPEF, one corner a session. Both sides take the block's output loads (4 fF, 10 fF on ``pix_out_*``), a delay of 0 at every port against its clock, and the same transition at every input, once 15 ps and once 40 ps. The check compares the setup and hold slack from every input, the latest and earliest arrival at every output, and the earliest and latest insertion delay of each clock edge, 370 figures per corner and transition. A difference over the tolerance is a fault of ``flow/timing_model.tcl``. The tolerance is 2 ps, about a fifth of the block's worst hold slack at ``FF`` (+11.0 ps in the sign-off run R24) and 0.2% of the ``pix_clk`` period. ``make views-check-test`` shows the check failing on a model whose setup arc at ``pix_in_valid`` is 20 ps longer. Each model is written in a session of its own with the libraries of one corner loaded, because with several corners in one session the fast model can take the slow corner's clock-to-output and hide hold misses at the top. On the R24 layout both ``make views-check`` and ``make handoff-sdc-check`` passed at ``f4ac42b`` (views in ``0c63a3d``), with the differences given in the tables below.

The shift models are checked in the same way at both their corners, 368 figures per corner and transition, since the resets have no arc in shift. There both sides take the clocks, case analysis, port delays and exceptions of the shift constraints, with the port delays counted from the ideal clock edge. Maximum delays are left out on both sides, because they ignore the clock latency that the model's arcs count from the clock pin. Arcs that the shift constraints disable inside the block are missing from the model's tables already, so only the flat side disables them.

.. list-table:: Model check, R24 layout, ``make views-check`` at ``f4ac42b`` (views in ``0c63a3d``)
   :header-rows: 1

   * - Mode, corner
     - Largest difference
     - Where
   * - func, ``SS_aged``
     - 0.89 ps
     - latest arrival at ``scan_out[2]``, 40 ps transition
   * - func, ``TT``
     - 0.43 ps
     - earliest arrival at ``scan_out[11]``, 15 ps transition
   * - func, ``FF``
     - 0.54 ps
     - latest arrival at ``pix_out_sof``, 40 ps transition
   * - shift, ``SS_aged``
     - 0.89 ps
     - latest arrival at ``scan_out[2]``, 40 ps transition
   * - shift, ``FF``
     - 0.54 ps
     - latest arrival at ``pix_out_sof``, 40 ps transition

Constraints
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Constraints
     - Use
   * - hand-off SDC, ``views/natal_cnr_<mode>_<corner>.sdc``
     - the top's timing of the block, alone or flat, in any SDC reader
   * - the project's SDC, ``constraints/natal_cnr_*.sdc``
     - the project's flow and sign-off, where the sign-off is installed
   * - none beside the Liberty models
     - the models carry the block's checks, so a top that times the block through them constrains only its own clocks and ports

A hand-off SDC holds the clocks, uncertainties, case analysis, drivers, loads, design rules, derates, port delays and exceptions of its mode, each exception with its reason, and sources nothing. The project's SDC sources the sign-off's port budget procedures from the sign-off's install folder, and counts each port budget from the register whose clock arrives nearest the mean arrival at the block's registers. In the hand-off SDC that arrival is a number, added to each input delay and taken from each output delay, the late arrival for a ``-max`` delay and the early arrival for a ``-min`` delay, as OpenSTA counts from a reference pin. The arrival differs by corner, so each corner has its own file, and the first lines of each file give the arrivals and the register. A top that times a mode at several corners reads each corner's file in that corner's session. The models were written from the project's SDC of their mode without its driving cells, and need no SDC of their own.

The hand-off SDCs follow the layout. ``make views`` writes them with ``flow/handoff_sdc.tcl`` in OpenSTA (``sta``) on ``natal_cnr.v`` and ``natal_cnr.spef``, one session a mode and corner: the session reads the project's SDC command by command and writes each command with its figures resolved. After a layout change the sign-off's rebuilt check fails on the committed files until ``make views-update`` copies the new ones into ``views/``.

.. list-table:: Clock arrivals in the hand-off SDCs, R24 layout, ``make views`` at ``f4ac42b`` (views in ``0c63a3d``)
   :header-rows: 1

   * - Mode, corner
     - ``pix_clk`` early and late
     - ``ring_clk`` early and late
   * - func, ``SS_aged``
     - 306.5 and 364.7 ps
     - 109.9 and 130.6 ps
   * - func, ``TT``
     - 197.3 and 233.3 ps
     - 67.5 and 79.9 ps
   * - func, ``FF``
     - 150.2 and 178.5 ps
     - 49.7 and 58.4 ps
   * - shift, ``SS_aged``
     - 308.6 and 364.8 ps
     - 109.9 and 130.6 ps
   * - shift, ``TT``
     - 198.2 and 235.5 ps
     - 67.5 and 79.9 ps
   * - shift, ``FF``
     - 152.4 and 179.6 ps
     - 49.7 and 58.4 ps

``make handoff-sdc-check`` reads each hand-off SDC in ``sta`` with the same netlist and SPEF, one session a mode and corner, and compares its timing with that of the project's SDC, which the session of ``make views`` records. The check fails on any warning or error printed while the file is read, and on any difference over 0.5 ps in the worst setup and hold slack, or in the worst setup and hold slack from an input or to an output. ``make handoff-sdc-check-test`` shows it failing on a copy whose maximum input delay on the pixel inputs is 20 ps longer. The slacks are those of the flow's SPEF, so they differ from the sign-off's own extraction.

.. list-table:: Hand-off SDC check, R24 layout, ``make handoff-sdc-check`` at ``f4ac42b`` (views in ``0c63a3d``)
   :header-rows: 1

   * - Mode, corner
     - Worst setup, project and hand-off
     - Worst hold, project and hand-off
     - Largest difference
   * - func, ``SS_aged``
     - +14.9 and +14.9 ps
     - +29.4 and +29.4 ps
     - 0.002 ps
   * - func, ``TT``
     - +241.7 and +241.7 ps
     - +18.6 and +18.6 ps
     - 0.002 ps
   * - func, ``FF``
     - +285.7 and +285.7 ps
     - +11.1 and +11.1 ps
     - 0.001 ps
   * - shift, ``SS_aged``
     - +4,584.0 and +4,584.0 ps
     - +36.0 and +36.0 ps
     - 0.001 ps
   * - shift, ``TT``
     - +4,629.2 and +4,629.2 ps
     - +18.6 and +18.6 ps
     - 0.001 ps
   * - shift, ``FF``
     - +4,649.2 and +4,649.2 ps
     - +11.1 and +11.1 ps
     - 0.001 ps

Under the shift constraints, which time both clocks as one tester clock, the R24 layout meets hold at every corner in the sign-off run R24, and its worst hold paths in shift are those of the functional mode (+28.5, +18.1 and +11.0 ps at ``SS_aged``, ``TT`` and ``FF``). OpenSTA passes no rising edge through a clock gate whose ``SE`` pin is held at 1, so in ``sta`` with the shift constraints the registers behind the five clock gates have no clock (7,588 endpoints unconstrained at each corner, 4,086 of them scan inputs, in an ``sta`` session on the R24 netlist and SPEF with the hand-off shift SDCs). The flow's shift timing, the hand-off shift SDCs and the shift models therefore leave those registers out, and the hand-off SDC check's shift rows above do not cover them (worst hold +36.0 ps at ``SS_aged`` there). The sign-off times them. A top that times shift through the shift models or with ``sta`` must time the gated registers by other means, for example flat with the clock gates' test enable taken as 0. The synchronizers' first stages no longer sample the other clock in shift, because they are scan flops in front of their own second stages, as the design-for-test page describes under Shift timing.

Placement
---------

Both copies are placed in orientation R0 (``N``). The pixel input enters on the west edge and the filtered pixel leaves on the east edge, so the block sits in its pipe with the data flowing west to east. The ring, both clocks, both resets and the scan ports are on the north edge, which must face the top's ring and clock distribution. The other orientations are not allowed, for these reasons:

- MY and R180 reverse the pixel flow. A copy mirrored about the vertical axis also cannot keep its north pins on the top's M5 tracks and its M9 straps on the top's 10 um grid at once, and the nearest position is 8 nm off track.
- MX and R180 turn the north pins to the south edge, away from the ring and the clocks.
- R90 and R270 turn the M8 straps vertical and the M9 straps horizontal, across the directions of the top's grid.

A copy is on track and on the strap pitch when its origin lies on the grid below, counted from the top's origin, with the top's tracks at the platform's offsets and its straps at the offsets of the next section.

.. list-table:: Placement grid
   :header-rows: 1

   * - Axis
     - Pitches that the origin must keep
     - Grid
   * - x
     - M5 tracks of the north pins (48 nm), M9 strap pitch of each net (10 um)
     - 30 um
   * - y
     - M6 tracks of the west and east pins (64 nm), M8 strap pitch (13.5 um), row height (270 nm)
     - 216 um

Where the top joins the block's M8 straps on M9 only, the y grid shrinks to the M6 tracks and the rows, 8.64 um.

Supply
------

The block's VDD and VSS straps are its supply pins. The M9 straps run over the whole core. The M8 straps above the macros run to the block's west and east edges, where the top's M8 straps can abut them, and those beside the macros end there. The top's grid must continue them at the same pitch and offset, and must join every M9 strap, because the block's drop was computed with the supply fed along each of them.

.. list-table:: Supply pins, from the block's lower left corner
   :header-rows: 1

   * - Net
     - Layer
     - Width
     - Centres
     - Extent
   * - VSS
     - M9
     - 0.6 um
     - x = 3.16 + 10 k um, 27 straps
     - y 2.151 to 168.219 um, nine of them from 2.12 um
   * - VDD
     - M9
     - 0.6 um
     - x = 8.16 + 10 k um, 26 straps
     - y 2.151 to 168.25 um
   * - VSS
     - M8
     - 0.08 um
     - y = 2.295 + 13.5 k um, 13 straps
     - both edges from y = 110.295 um up, the east edge also at 96.795 um
   * - VDD
     - M8
     - 0.08 um
     - y = 9.045 + 13.5 k um, 12 straps
     - both edges from y = 117.045 um up, the east edge also at 90.045 and 103.545 um

Keep-outs
~~~~~~~~~

No top-level signal may route over the block on M1 to M8, and M9 over the block carries only the top's supply straps, on the block's own. The block keeps its cells 2.16 um inside its edge, so top-level cells may abut the outline. Along the pin groups of the west, east and north edges, top-level cells should stay 5 um away, so that every pin keeps a free escape on its own layer.

Pins
----

Pixel pins are on M6 and centred on the west and east edges, over the macro rows. The ring, reset and clock pins are on M5 at the west end of the north edge, ``pix_clk`` is at its middle, and the scan pins lie east of it. Pins stand four tracks apart. Within a bus the bits are not in index order along the edge, and the LEF gives each bit's place.

.. include:: ../views/natal_cnr_pins.rst

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max
     - Output delay, min and max
   * - ``pix_in_*``
     - ``pix_clk``
     - 0 and 364 ps
     -
   * - ``pix_out_*``
     - ``pix_clk``
     -
     - 0 and 455 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 0 and 9 ns
     - 0 and 9 ns
   * - ``scan_in*``, ``scan_out*`` in functional mode
     - ``pix_clk``
     - 0 and 227 ps
     - 0 and 227 ps
   * - ``scan_*``, ``pix_in_*``, ``pix_out_*`` in shift mode
     - ``pix_clk``
     - 0 and 2.5 ns
     - 0 and 2.5 ns
   * - ``ring_in_*``, ``ring_out_*`` in shift mode
     - ``ring_clk``
     - 0 and 2.5 ns
     - 0 and 2.5 ns

Every budget counts from the mean clock arrival at the block's registers, not from its clock pin. At the top, that is the clock's arrival at the copy's clock pin plus the mean insertion below. The block was signed off with a ``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each output (10 fF on ``pix_out_*``). In the functional mode both resets are asynchronous and bounded by one period of their own clock. In shift both must be held inactive, and the shift constraints hold them at 1. The hand-off SDCs give each budget with the clock arrival of its corner counted in (see Constraints).

Clocks
------

``pix_clk`` runs at 1.1 GHz and ``ring_clk`` at 50 MHz, asynchronous to each other. Every crossing is inside the block and synchronized there. In scan shift both clocks run at 100 MHz in phase, with ``scan_en`` at 1, and the block is timed with both as one clock, with their insertion delays and no exception between them. The top must therefore drive both clock pins from the same tester clock in shift, and time them as one clock when it times shift flat. Each tree's root buffer stands beside its pin. The block was signed off with a ``BUFx2_ASAP7_75t_R`` driving each clock pin, which keeps the root's input edge within the 50 ps clock transition limit, so the top must drive the pins no weaker, over a short wire.

.. list-table:: Insertion delay from the clock pin, range of the R24 layout, ``make views-check`` at ``f4ac42b`` (views in ``0c63a3d``), with the mean of the sign-off run R24
   :header-rows: 1

   * - Corner
     - ``pix_clk`` min to max (mean)
     - ``ring_clk`` min to max (mean)
   * - ``SS_aged``
     - 285.4 to 354.9 ps (337.3)
     - 80.3 to 97.7 ps (120.8)
   * - ``TT``
     - 185.6 to 229.8 ps (216.5)
     - 52.8 to 63.3 ps (74.1)
   * - ``FF``
     - 142.7 to 179.1 ps (165.4)
     - 40.7 to 48.5 ps (54.3)

The range is that of ``make views-check`` at ``f4ac42b`` on the R24 layout (views in ``0c63a3d``) in the functional mode, without derates and at 15 ps input transition, and spans the rising and falling edge at every register and macro clock pin. The mean is the register mean that the port budgets count from, with the ``BUFx2`` driver and the derates of the block's sign-off, so it can lie above the range. It is the clock arrival figure of the sign-off run R24, which leaves out the SRAM macros and is the same in the functional and the shift mode.

The copies share no ``pix_clk`` path, so each is balanced only against its own pipe's neighbours. On the ring, where one copy's ``ring_out_*`` feeds the other's ``ring_in_*``, the downstream copy's ``ring_clk`` may arrive at most 66.0 ps later than the upstream copy's at ``FF``, plus the delay of the top's wires between them. The earliest ``ring_out_*`` (``ring_out_hop[1]``) leaves 100.77 ps after its clock pin, ``ring_in_data[28]`` needs its data 26.73 ps after its own, and 8 ps go to hold uncertainty, which leaves 66.04 ps. Where the top chains one copy's ``scan_out`` into the other's ``scan_in``, the same bound is 87.7 ps, since the earliest ``scan_out`` (``scan_out[4]``) leaves 226.00 ps after ``pix_clk`` and ``scan_in[3]`` needs its data 130.33 ps after its own. These arrivals are the flat timing of the R24 layout in ``make views-check`` at ``f4ac42b`` (views in ``0c63a3d``), at ``FF`` and 15 ps input transition, with the block's derates. At 40 ps both bounds are looser (71.8 and 94.7 ps). The bound does not cover ``scan_in[0]``, whose chain starts on ``ring_clk`` and which the check times against ``pix_clk`` only. Setup between the copies has more than 9 ns to spare.

The block's worst hold slack is +11.0 ps at ``FF`` (sign-off run R24), from ``u_blend.pix_out_cb[1]`` into the scan input (``SI``) of ``u_slice.pixel_cr_q2[5]``, the same path in the functional and the shift mode. The flow keeps 6 ps of hold for flat timing at the top, which can take 4 to 6 ps inside a block on this kit. Hold repair before routing keeps 6 ps on estimated wires, and the ECO keeps 11 ps on extracted wires. Of these 11 ps, 6 ps are left for flat timing at the top and 5 ps cover the flow's extraction against the sign-off's. That part was measured on the R10, R12 and R16 layouts and again on the release 1.2 layout, where the flow read hold at most 4.4 ps better than the R19 sign-off from extraction and 5.0 ps end to end at the endpoints under 40 ps of slack (``make slack-margin``), so the 5 ps are just enough there. On R24 the flow read the worst hold at ``FF`` 0.2 ps better than the sign-off (+11.15 against +10.96 ps). The margin at the other endpoints was not measured again. Flat timing at the top may take at most 11.0 ps of hold from the block. The top must be timed flat with ``natal_cnr.v`` and ``natal_cnr.spef`` of each copy before its own sign-off, because the edge that the top's tree delivers at the clock pin differs from the ``BUFx2`` edge of the block's sign-off and moves hold inside the block.

Resets
------

Each reset port is sampled by a two-flop synchronizer in its own domain, and the registers are reset synchronously, so a reset acts only while its clock runs.

.. list-table::
   :header-rows: 1

   * - Reset
     - Least assertion
     - Notes
   * - ``ring_rst_n``
     - 2 ``ring_clk`` periods (40 ns)
     - the port must be seen low at two rising edges
   * - ``pix_rst_n``
     - 2 ``ring_clk`` periods (40 ns, 44 ``pix_clk`` cycles)
     - the ring domain must see it through its own synchronizer, and ``FRAME_COUNT`` is known only after it has

Either reset may be asserted and released at any time, and no release order is required. The usual order starts ``pix_clk`` with ``pix_rst_n`` low, releases ``ring_rst_n`` and writes the staged registers, and then releases ``pix_rst_n``. ``pix_rst_n`` must be held low until ``pix_clk`` runs. A commit is refused while ``PIX_IN_RESET`` reads 1.

A pixel reset shorter than its least assertion can be missed by the ring side, and a commit can then be lost. A pixel reset that starts while ``COMMIT_PENDING`` reads 1 keeps the commit (interface, Where requests meet). The staged registers keep their values through a pixel reset.

Frames
------

.. list-table::
   :header-rows: 1

   * - Cell size ``CS``
     - Largest frame
     - Smallest frame
     - Grid of a 1920 x 1080 frame
     - Grid of a 3840 x 2160 frame
   * - 128 pixels
     - 4096 x 4096
     - 129 x 385
     - 15 x 9 cells
     - 30 x 17 cells
   * - 64 pixels
     - 2048 x 2048
     - 65 x 193
     - 30 x 17 cells
     - too large

A frame is at most 32 cells wide and high, and at least 2 cells wide and 4 high. No blanking is needed, so lines and frames may follow each other with no idle cycle, and within a line the rate is one pixel a cycle. The 16-cycle line gap and its error flag ``ERR_GAP`` are gone since ``754fcfc``, and ``STATUS`` bit 4 reads 0. Every pixel leaves exactly 12 cycles after it is sampled.

A frame that is too large passes the rest of its chroma through and sets ``ERR_SIZE``. When a frame is taller than the one before it, its lines below the stored grid pass through unfiltered.

Configuration
-------------

The two copies sit on the configuration ring in series with the ISP's other nodes. A request reaches the node at which its hop count has counted down to 0, so the first copy downstream of the ring master is addressed with hop ``h`` and the second with ``h + 1``. Each node adds one ``ring_clk`` cycle, and responses pass every node unchanged back to the master.

The configuration sequence is:

1. Release both resets as above, and wait until ``STATUS`` of each copy reads ``PIX_IN_RESET`` 0.
2. Write the staged registers of both copies (``CELL``, ``BINS``, ``FILTER``, ``BLEND``).
3. Write ``CTRL`` with ``COMMIT`` to each copy.
4. Poll ``STATUS`` until ``COMMIT_PENDING`` is 0.

The new values take effect at each copy's next start of frame. A change of cell size or bins costs one frame's filtering, because the stored grid no longer matches.

Scan
----

Twelve chains run from ``scan_in[i]`` to ``scan_out[i]``. Every scan flop gives only ``QN``, so each flop inverts the shifted bit, and a chain of odd length inverts the pattern. On the R24 layout the 143 ``ring_clk`` flops fill the start of chain 0, which passes to ``pix_clk`` behind the lock-up latch ``scan_lockup_0`` (``DLLx1_ASAP7_75t_R``), transparent while ``ring_clk`` is low. The latch adds no shift cycle. Each of the nine synchronizer first stages is a scan flop stitched directly in front of its own second stage, and all nine lie in chain 0. Clock gates pass the clock while ``scan_en`` is 1.

.. list-table:: Chains, R24 layout, ``make views`` at ``f4ac42b`` (views in ``0c63a3d``)
   :header-rows: 1

   * - Chains
     - Length (flops)
     - Inversion
     - Clock
   * - 0
     - 909 (143, latch, 766)
     - 1
     - ``ring_clk``, then ``pix_clk``
   * - 1 and 10
     - 900
     - 0
     - ``pix_clk``
   * - 2 to 9 and 11
     - 899
     - 1
     - ``pix_clk``

Shift runs both clocks in phase at 100 MHz with ``scan_en`` at 1, and ``scan_in`` changes on the falling edge. One load or unload of the R24 layout takes 909 cycles, 9.09 us. ``natal_cnr_scan.stil`` gives each chain's ports, length, inversion, clocks and enable as STIL scan structures, and ``natal_cnr_scan.json`` adds each clock part's first and last flop and the latch.

Power and drop
--------------

On the sign-off workload the block draws 115.3 mW at ``TT``, 93.0 mW of it the SRAM macros' (32.0 mW stated and 61.0 mW from their Liberty views, sign-off run R24). The static drop at that power is 1.26% (8.8 mV) on VDD and 1.34% (9.4 mV) on VSS, against a limit of 3%, with the supply fed along every M9 strap (R24). The drop of the top's grid down to those straps comes on top of it.

Estimates
---------

These figures rest on estimates rather than on models of the block:

- The SRAM macros (``fakeram_256x128`` and ``fakeregfile_128x64``) have typical timing views only. Every corner times them with that view under a 10% derate, and their paths in the models carry it.
- The macros' power is stated (2.5 mW for each ``fakeram_256x128`` and 2.0 mW for each ``fakeregfile_128x64``), not modelled, so the power and the drop above are estimates.
- The aged corner is the kit's SS corner with its delays and transitions scaled by 1.08 (next section).

Aged libraries
~~~~~~~~~~~~~~

``make aged-libs`` runs ``scripts/make_aged_libs.py --out build/aged``, which writes the ``SS_aged`` copies of the kit's SS libraries of the AO, INVBUF, OA, SEQ and SIMPLE cells in RVT, LVT and SLVT, fifteen files. ``--platform`` names another ASAP7 platform folder (default ``$FLOW_HOME/platforms/asap7``), ``--lib`` ages the named files only and leaves out the OpenSTA check below, ``--threads`` sets the worker count, and ``--force`` writes them although ``inputs.sha256`` shows them up to date.

Every ``cell_rise``, ``cell_fall``, ``rise_transition`` and ``fall_transition`` table is multiplied by 1.08. The file and library names take ``SS_aged`` in place of ``SS``. Everything else is left as the kit has it: the setup, hold, recovery, removal and pulse width tables, the capacitances, the power and leakage, the table indices and the limits. The SRAM macros' views are not aged.

The script stops with an error on any table that it cannot read whole, and then writes no stamp. After writing, it counts the scaled tables against the source, times an ``INVx1`` in OpenSTA on the stock and the aged library and requires a ratio of 1.08 within 0.002, and loads every aged library. ``make aged-libs-test`` runs it on a library whose table holds a broken number, and passes only when the script fails there, and the sign-off's faults check plants the same library in place of a good one. In the R12 sign-off at ``0f6fda0`` and again in R19 that fault made the script exit with status 1 and print ``not a number in a scaled table``, as it must.
