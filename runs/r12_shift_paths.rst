Shift timing on the R10 layout
==============================

Every figure in this section is from the R10 layout (``1105b4c``), timed again with the shift constraints of ``c1699ed``. The layout was not rebuilt for it. The figures of the R12 layout, built with the fix below, are in :doc:`r12_signoff`.

The shift constraints of release 1.0 ran both clocks at 10 ns, but bounded every path between them by ``set_max_delay -ignore_clock_latency`` and cut hold between them, on the reason that hold was left to the synchronizers. With ``scan_en`` at 1 every scan flop takes its scan input, so the paths between the clocks that shift uses are the chains', and chain 10 passes from ``ring_clk`` to ``pix_clk`` through the lock-up latch ``scan_lockup_10``, where no synchronizer acts. Hold out of the latch was therefore never checked, and its setup was counted without the insertion delays, which differ by about 230 ps at ``SS_aged``. The shift constraints now time both clocks as one tester clock, with the same waveform, propagated clocks and no exception between them, and ``make shift-paths`` reports the latch paths with the clock arrivals of both trees.

The latch is transparent while ``ring_clk`` is low, so the first ``pix_clk`` flop behind it is checked for hold against the rising edge 5 ns before the latch opens, and its hold has almost half a period. The path into the latch is a ``ring_clk`` path, checked at the rising edge that closes the latch. Hold holds at every corner, so the latch's phase and place in the flow were left as they are.

.. include:: r12_shift_paths_r10_table.rst

The table is the output of ``make shift-paths SHIFT_PATH_RUN="R10 layout, 1105b4c"`` on a copy of the R10 build. The clock arrivals are counted from the clock edge of each check (the falling edge for the latch as a launch and as a setup capture). The flow's SPEF of the R10 layout served every corner, since the kit has one RC model. The hold path out of the latch at ``SS_aged``:

.. code-block:: text

   5000.0 5000.0   clock ring_clk (fall edge)
     47.4 5103.6 v clkbuf_leaf_6_ring_clk/Y (BUFx4_ASAP7_75t_R)
      0.0 5103.6 v scan_lockup_10/CLK (DLLx1_ASAP7_75t_R)
     45.0 5148.6 ^ scan_lockup_10/Q (DLLx1_ASAP7_75t_R)
      1.2 5181.6 ^ u_splat.word_valid[449]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
      0.0    0.0   clock pix_clk (rise edge)
     60.8  372.9 ^ clkbuf_leaf_95_pix_clk/Y (BUFx5_ASAP7_75t_R)
      0.3  373.2 ^ u_splat.word_valid[449]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
           371.7   data required time
          4809.9   slack (MET)

.. list-table:: Chain 10 at ``SS_aged`` before and after, R10 layout
   :header-rows: 1

   * - Check
     - Release 1.0 constraints
     - Constraints of ``c1699ed``
   * - hold, latch to ``u_splat.word_valid[449]``
     - not checked (false path between the clocks)
     - +4,809.9 ps, clocks at 103.6 and 373.2 ps
   * - setup, latch to ``u_splat.word_valid[449]``
     - 10 ns bound without clock latency
     - +4,764.0 ps, clocks at 120.5 and 314.8 ps
   * - hold, ``u_config.count_clear_q`` into the latch
     - +81.4 ps (a ``ring_clk`` path)
     - +81.4 ps
   * - setup, ``u_config.count_clear_q`` into the latch
     - +4,578.8 ps (a ``ring_clk`` path)
     - +4,578.8 ps

Run on the release shift constraints, ``flow/shift_paths.tcl`` stops at ``SS_aged`` with ``expected a launch and a capture edge for u_splat.word_valid[449]$_SDFF_PP0_, read 0``, because the path out of the latch was a bound that counts no clock. ``make shift-paths-test`` stops with ``scan_lockup_10: the path into the latch runs from tester_clk to tester_clk, not within ring_clk``.

Other paths between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the exceptions were gone, three other kinds of path between the clocks showed in shift.

The scan ports had been timed against both clocks. A ``scan_in`` budget counted from the mean arrival of ``ring_clk`` missed hold by up to 139 ps at the ``pix_clk`` head of chains 0 to 9, because the ``ring_clk`` registers are clocked about 230 ps earlier. The scan ports now count from ``pix_clk`` alone, whose registers end every chain and start all but chain 10. The ``ring_clk`` head of chain 10 (``u_ring.ring_out_hop[1]``) keeps +391.0 ps of hold against it at ``SS_aged``.

The scan flops that load across the clocks (``u_config.shadow_*`` and ``u_config.clear_errors_q`` from the ``stage_*`` and ``commit_clear_q`` registers, ``u_config.frame_count_q`` from ``count_hold_q``) were timed at ``D`` although ``scan_en`` selects ``SI``. The kit's Liberty gives ``SDFH`` an unconditional check on ``D`` beside the two whose condition holds ``SE`` at 0, and the case analysis does not turn it off. Those ``D`` checks missed hold by up to 156 ps, and are disabled in shift.

The resets were first timed as ports of their own clock in shift. They then missed hold into the first stages of their synchronizers by up to 45 ps (``pix_rst_n`` into ``u_pix_rst_sync.meta_q`` at ``SS_aged`` in sign-off), a check that neither the release constraints nor the flow had made. The tester holds both resets inactive while the chains shift, as the shift bench does, so the shift constraints now hold them at 1 by case analysis. The reasons of the functional reset bounds (asserted asynchronously) are not true in shift, and those bounds stay in the functional files.

The first stages of the synchronizers (nine flops of eight synchronizers) were plain flops, so ``scan_en`` does not switch off their functional input, and in shift they keep sampling a register of the other clock. This is a fault of the design for test. Two missed hold:

.. list-table:: Functional paths that ``scan_en`` does not switch off, shift, R10 layout
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Clocks
     - Hold in shift
   * - ``u_config.count_seen_q``
     - ``u_config.u_count_ack_sync.meta_q``
     - ``ring_clk`` to ``pix_clk``
     - missed, -190.7 ps at ``SS_aged``, about -129 ps at ``TT`` and -106 ps at ``FF`` (sign-off)
   * - ``u_config.commit_req_q``
     - ``u_config.u_req_sync.meta_q``
     - ``ring_clk`` to ``pix_clk``
     - missed at every corner, by less (sign-off)
   * - ``u_config.commit_ack_q``
     - ``u_config.u_ack_sync.meta_q``
     - ``pix_clk`` to ``ring_clk``
     - met (+253.7 ps at ``SS_aged``, flow SPEF)
   * - ``u_input.grid_valid_q``, ``u_input.err_size_q``
     - ``u_config.u_status_sync.meta_q[0]``, ``[1]``
     - ``pix_clk`` to ``ring_clk``
     - met (+255.8 ps)
   * - ``u_config.count_req_q``
     - ``u_config.u_count_req_sync.meta_q``
     - ``pix_clk`` to ``ring_clk``
     - met (+264.8 ps)
   * - ``u_pix_rst_sync.sync_q``
     - ``u_config.u_pix_reset_sync.meta_q``
     - ``pix_clk`` to ``ring_clk``
     - met (+406.0 ps)

The output of each first stage reached only the ``D`` pin of its second stage, which takes ``SI`` in shift, so no shifted bit was lost. The value that the two failing stages held after a load was not predictable, however, and the second stage would take it at the first capture. The fix chosen is an input that ``scan_en`` holds: the layout now stitches each first stage as a scan flop directly in front of its own second stage (DR-25), and the RTL was not changed. Hold delay on the first stages' inputs was not chosen, because the flow times the clocks at their functional periods and cannot see this path.

Sign-off runs
~~~~~~~~~~~~~

The sign-off's parasitics and slack checks (``--only parasitics,slack``, on a copy of the R10 build) failed hold in shift under these constraints at every corner, with three to four endpoints, the worst -190.7 ps at ``SS_aged`` at ``u_config.u_count_ack_sync.meta_q``. Before the scan flops that load across the clocks had their ``D`` checks disabled, 35 endpoints failed. These runs' folders were not kept, so only the figures above are known.

Not checked
~~~~~~~~~~~

The figures are of the R10 layout and, except where the sign-off is named, of the flow's SPEF. The R12 layout, built with the fix, was timed again with ``make shift-paths`` and signed off in R12 (see :doc:`r12_signoff`). The shift path run does not judge its slack, and its failure case (``make shift-paths-test``) covers a wrong clock name only.
