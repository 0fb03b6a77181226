Natal-CNR design for test
=========================

Every flip-flop of Natal-CNR is a scan flop, and the scan flops form twelve chains from ``scan_in[i]`` to ``scan_out[i]``. Synthesis maps the registers to plain ``DFFHQN`` flops. The layout swaps each of them for its ``SDFH`` twin of the same drive and threshold voltage after the floorplan, and stitches the chains by location after the first global placement (``flow/scan_stitch.tcl``). The RTL ties ``scan_out`` to 0, so the chains, the lock-up latch and the scan enable tree exist only in the layout. In shift mode both clocks run in phase at 100 MHz with ``scan_en`` at 1, and the clock gates pass the clock because ``scan_en`` drives their test pin.

Scan cells
----------

.. list-table::
   :header-rows: 1

   * - Cell
     - Use
     - Notes
   * - ``SDFHx1`` to ``SDFHx4``
     - every register
     - only ``QN`` is available, so each flop inverts the shifted bit
   * - ``DLLx1_ASAP7_75t_R``
     - lock-up latch ``scan_lockup_<i>``
     - open while ``ring_clk`` is low, at most one a chain
   * - ``BUFx2_ASAP7_75t_R``
     - ``scan_out_driver_<i>``
     - replaces the tie cell of ``scan_out[i]``
   * - ``BUFx4``, ``BUFx8``
     - ``scan_en_buffer_<level>_<n>``
     - scan enable tree

Chains
------

The chains are sized for equal numbers of scan flops before the synchronizers' first stages go in: with N such flops, N mod 12 chains hold one flop more than the others. Each first stage then goes into the chain of its second stage, so a chain can hold up to as many flops more as it holds second stages (9 first stages in all). The required balance is 5%, measured as the difference between the longest and the shortest chain over the longest.

The ``ring_clk`` flops fill whole chains first. The chain in which they run out continues with ``pix_clk`` flops behind a lock-up latch, so at most one chain crosses between the clocks, and it crosses once, from ``ring_clk`` to ``pix_clk``. A flop behind a clock gate belongs to the domain of the gate's clock.

The flops of each domain are divided into compact regions of the chain sizes by recursive bisection of their placed positions, always across the longer side of the region. Inside a region the chain follows a serpentine through horizontal strips of equal height and is then shortened by a 2-opt pass over a window of 64 flops. The chain starts at the end of its region nearer its scan port. The ``pix_clk`` part of the crossing chain takes the flops nearest the lock-up latch. Scan ports are given to the regions from west to east, in the order of the pins on the north edge.

The first stage of a synchronizer (``meta_q``) is stitched directly in front of its own second stage (``sync_q``), so its ``QN`` reaches no flop but the second stage, on ``D`` and on ``SI``, and its output, which can be metastable in the functional mode, feeds no other flop and ends no chain. In shift ``scan_en`` switches off its input from the other clock like that of every other flop. Release 1.0 left the first stages out of the chains as plain flops. They then kept sampling a register of the other clock in shift, a functional path that ``scan_en`` did not switch off, and two of them missed hold in shift on the R10 layout once the shift constraints timed both clocks as one (see Shift timing and the design review, DR-25).

.. list-table:: Chain sizes of the R24 layout (six bins), from its chain description and routed netlist, ``make views`` at ``f4ac42b``
   :header-rows: 1

   * - Figure
     - Value
   * - scan flops
     - 10,800 (143 on ``ring_clk``)
   * - chain length
     - 899 to 909 flops
   * - chains crossing to ``pix_clk``
     - 1 (``scan_in[0]``, behind ``scan_lockup_0``)
   * - synchronizer first stages, stitched in front of their second stages
     - 9 (6 on ``ring_clk``, 3 on ``pix_clk``, all in chain 0)
   * - ``SE`` pins on ``scan_en``
     - 10,805 (10,800 flops and 5 clock gates)
   * - one full load or unload at 100 MHz
     - 909 cycles, 9.09 us

Each ``scan_out[i]`` is driven by ``scan_out_driver_<i>``, placed beside the last flop of the chain, so the long wire to the port does not load the functional net of that flop. The router's repair sizes this buffer and buffers the wire.

Lock-up latch
-------------

The latch is clocked from the clock net of the last ``ring_clk`` flop in front of it and is transparent while ``ring_clk`` is low. The ``ring_clk`` flop launches a new bit at the rising edge, and the latch holds the previous bit until the falling edge. The ``pix_clk`` flop behind the latch therefore captures the previous bit even if its clock arrives up to half a period (5 ns in shift) after ``ring_clk``, while the new bit still has half a period to reach it. The two clock trees are not balanced against each other, and without the latch this hold check would depend on their skew. The latch adds no shift cycle. It is marked ``dont_touch`` after stitching.

Shift timing
~~~~~~~~~~~~

In shift one tester clock drives both clock ports in phase, so the shift constraints (``constraints/natal_cnr_shift.sdc``) give ``pix_clk`` and ``ring_clk`` the same 10 ns period and waveform and set no bound or false path between them. With propagated clocks the path from the last ``ring_clk`` flop into the latch and the path from the latch to the first ``pix_clk`` flop are then checked against the insertion delay of both trees, as are all other paths between the clocks. The scan ports count from the mean arrival of ``pix_clk``, whose registers end every chain and start all but the crossing one. Both resets are held inactive in shift, as the shift bench holds them. The scan flops that load from the other clock (``u_config.shadow_*``, ``u_config.clear_errors_q``, ``u_config.frame_count_q`` and the synchronizers' first stages ``*.meta_q``) have their ``D`` checks disabled in shift, because the kit's Liberty keeps a check on ``D`` that the case analysis of ``scan_en`` does not turn off, while shift never samples ``D``.

``make shift-paths`` times the latch paths of the routed layout at ``SS_aged``, ``TT`` and ``FF``, one corner a session with the layout's SPEF, and writes the table of setup and hold with the launch and capture clock arrivals to ``build/flow/shift_paths/shift_paths.rst``. It also lists every other path between the clocks in ``<corner>_other.tsv``. It fails when a report that it needs is empty or cannot be read, or when the latch is not clocked by ``ring_clk`` and its load by ``pix_clk``. ``make shift-paths-test`` shows it failing on constraints that give the ``ring_clk`` port another clock name. On the R24 layout hold into the latch is at least +27.5 ps (at ``FF``) and out of it more than 4.7 ns at every corner, and setup has at least 4.5 ns both ways (``runs/r24_shift_paths_table.rst``). On the R18 layout of release 1.2 hold into the latch was at least +29.4 ps. The figures of the R12 layout are in its run record, and those of the R10 layout, timed before DR-25, in the record of shift timing on the R10 layout.

On the R10 layout, where the first stages of the synchronizers were plain flops, ``scan_en`` did not switch off their functional input, and in shift they kept sampling a register of the other clock. Two of them (``u_config.u_req_sync.meta_q`` and ``u_config.u_count_ack_sync.meta_q``) missed hold in shift, because the ``ring_clk`` registers are clocked about 230 ps before the ``pix_clk`` registers at ``SS_aged``. The first stages are now scan flops stitched in front of their second stages (see Chains), so in shift they take ``SI``, and their ``D`` checks are disabled in shift for the same reason as those of the other scan flops that load across the clocks.

Sign-off must list the latches as intended:

.. code-block:: toml

   [[allow]]
   what = "latch"
   names = ["scan_lockup_*"]
   reason = "lock-up latch where a scan chain passes from ring_clk to pix_clk"

Scan enable
-----------

``scan_en`` reaches the ``SE`` pin of every scan flop and of every clock gate through a tree that the stitching builds. The tree that global placement leaves on the net is removed first. The enable pins are clustered by recursive bisection into groups of at most 12, each driven by a ``BUFx4`` at the centroid of its group, and the buffers are grouped again in the same way with ``BUFx8`` until at most 12 remain, which hang on the net behind the input buffer of ``scan_en``. The router's repair after placement then sizes the tree and adds buffers where wires are long. Left to repair alone, the enable was strung through up to 38 buffers.

Flow integration
----------------

The stitching runs as the post-global-placement hook (``POST_GLOBAL_PLACE_TCL``), after the flop swap of the post-floorplan hook. It writes the chain description to the file named by ``NATAL_SCAN_CHAINS``, or to ``scan_chains.json`` in the results folder of the run when that is unset. The description must be kept with the layout, because the checks below read it.

.. list-table:: Chain description (JSON)
   :header-rows: 1

   * - Field
     - Content
   * - ``design``
     - name of the top level
   * - ``chains[].scan_in``, ``chains[].scan_out``
     - port bits at the ends of the chain
   * - ``chains[].length``
     - scan flops in the chain (the latch is not counted)
   * - ``chains[].inversion``
     - 1 if ``scan_out`` gives the bit shifted in inverted, which is the case for an odd length
   * - ``chains[].cells[]``
     - cells in shift order from ``scan_in``, each with ``name``, ``clock`` and ``kind`` (``flop`` or ``latch``)

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Passes when
   * - ``scan-check``
     - netlist written by the router from the layout, chain description
     - every chain is connected as described, through buffers and inverters only, every scan flop is in exactly one chain, every ``meta_q`` flop is a scan flop directly in front of its own ``sync_q`` and feeds no other scan input, every clock change is one lock-up latch from ``ring_clk`` to ``pix_clk``, lengths are within 5%, the inversion matches, and every ``SE`` pin hangs on ``scan_en`` with no net driving more than 24 pins
   * - ``scan-check`` on a bad input (run by hand once, not registered)
     - the R12 netlist with ``u_config.u_req_sync.meta_q`` made a plain ``DFFHQNx1``; the R12 chain description with that first stage and the flop after its second stage swapped
     - fails with ``is a synchronizer's first stage but a DFFHQNx1_ASAP7_75t_R, so scan_en does not switch off its input``, and with ``is a synchronizer's first stage, followed by u_config.commit_ack_q$_SDFF_PP0_, not its second stage``
   * - ``scan-sim``
     - the same netlist with the PDK's cell models and the macro models in ``sim/``
     - every chain passes the shift bench
   * - ``scan-sim-fault``
     - a copy of the netlist in which one flop of ``scan_in[5]`` is bypassed
     - both of the checks above fail
   * - ``reset-sim``
     - RTL
     - no control output is unknown once the reset has acted
   * - ``reset-sim-netlist``
     - synthesized netlist
     - as ``reset-sim``
   * - ``reset-sim-fault``
     - a copy of the RTL in which ``u_pix_rst_sync`` takes 1 in place of ``pix_rst_n``
     - the reset bench fails

The netlist is written from the final layout when it exists and from the placed layout otherwise (``SCAN_DB`` selects another). Gate-level runs use zero-delay cell models. The LVT and SLVT cells are simulated on the RVT models, through modules that ``scripts/scan_chains.py`` writes into the build folder at run time.

Shift bench
~~~~~~~~~~~

The shift bench (``tests/scan/scan_shift_tb.sv``) holds ``scan_en`` at 1, holds both resets inactive and the functional inputs at 0, and pulses both clocks together every 10 ns. ``scan_in`` changes on the falling edge. The bench first shifts a random word of the longest chain's length plus 16 bits into every chain, then a run of zeros as long as the longest chain, a single one, and zeros again.

For a chain of length L, ``scan_out`` after the edge of cycle t must equal the bit applied in cycle t - L + 1, inverted when the chain's inversion is 1. This is checked in every cycle once the chain is full. When the random word has been shifted in, flop k of each chain (counted from 0 at ``scan_in``) must hold the bit applied k cycles before the last edge, inverted k + 1 times, which checks the order of the chain flop by flop. The walking one must change ``scan_out`` exactly L cycles after it was applied. A chain passes when none of these checks misses, and the bench exits with an error if any chain fails.

Reset bench
~~~~~~~~~~~

The reset bench (``tests/scan/reset_tb.sv``) starts with every register unknown, runs ``pix_clk`` at 1.1 GHz and ``ring_clk`` at 50 MHz with a phase offset of 3.217 ns, and holds all inputs at their idle values (no pixel, no flit, ``scan_en`` at 0). Both resets are asserted from time zero, released together after six ``ring_clk`` periods, and the bench runs ten more ``ring_clk`` periods.

A reset acts after two synchronizer stages and the register behind them. From the fourth rising edge of its clock on, each control output is sampled at every falling edge and must not be unknown.

.. list-table::
   :header-rows: 1

   * - Output
     - Sampled on
   * - ``pix_out_valid``, ``pix_out_sof``, ``pix_out_eol``
     - ``pix_clk``
   * - ``ring_out_valid``, ``ring_out_cmd``, ``ring_out_hop``
     - ``ring_clk``

Sign-off
--------

Scan is added after synthesis, so the equivalence and RTL checks compare the layout in functional mode with ``scan_en`` held at 0, and the scan ports are listed as inserted:

.. code-block:: toml

   [[inserted]]
   hold = { scan_en = 0 }
   ports = ["scan_in*", "scan_out*"]
   stage = "layout"
   reason = "scan chains are stitched after the first global placement"

Sign-off does not trace the chains, so ``scan-check`` and ``scan-sim`` must pass on the final layout.

Scan enable in the layout constraints
-------------------------------------

The layout flow times ``scan_en`` with a multicycle path of 11 ``pix_clk`` cycles for setup, holding hold on the launching edge (``constraints/natal_cnr_flow.sdc``). This is safe for the following reason. Sign-off never times ``scan_en`` at the functional clock: in ``func`` it is held at 0 by case analysis, and in ``shift`` both clocks run at 10 ns, which is longer than 11 periods of 909 ps (9.999 ns), so every path from ``scan_en`` has at least the 11 cycles that the flow allows. The exception only keeps the flow from building a 1.1 GHz buffer tree for a signal that never switches at that rate, and the sign-off run checks ``scan_en`` in ``shift`` at its own period.
