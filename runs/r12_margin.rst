ECO margins on the R10 layout
=============================

The ECO stage repairs the routed layout on the flow's own extraction, to 4 ps of setup (``ECO_SETUP_MARGIN``) and 10 ps of hold (``ECO_HOLD_MARGIN``). The setup margin and 4 ps of the hold margin stand for the most by which the flow's extraction read an endpoint better than the sign-off's. They were measured on the two R09 layouts (3.8 ps of setup, 3.6 ps of hold), and the other 6 ps of hold are left for flat timing at the top. The measurement was repeated on the R10 layout, built at ``1105b4c``, with a sign-off run of ``--only parasitics,slack`` on a copy of that build, which read the same worst slacks as R10 (setup +20.9 ps, hold +9.6 ps). Every figure below is of the R10 layout.

Method
------

``make slack-margin SIGNOFF_OUT=DIR`` times the final layout with ``flow/endpoint_slacks.tcl`` in the way the ECO does, with both corners in one session and the flow's constraints. It writes the worst slack of every endpoint (register inputs, macro pins and output ports), setup at the slow corner and hold at the fast one. It does so once on the flow's SPEF and once on the sign-off's SPEF of each corner, and ``scripts/compare_slacks.py`` compares the two with each other and with the sign-off's own slacks of the functional mode (``timing/func/SS_aged`` and ``timing/func/FF`` in the sign-off's folder). A difference is the flow's slack minus the sign-off's, so a positive one is the side that a margin must cover. The flow's constraints leave ``scan_en`` free, so 11,301 setup and 11,198 hold endpoints (the scan-enable pins) have no counterpart in the functional mode and are left out of the last two comparisons. As in R09, the margin is judged on the endpoints under 40 ps in either reading, and every endpoint is listed too.

.. include:: r12_margin_slacks.rst

Setup
-----

Every setup endpoint under 40 ps reads worse on the flow's extraction than at sign-off, by 1.7 ps at the least and 10.7 ps in the median. The worst setup is +6.1 ps in the flow and +20.9 ps at sign-off. The largest positive differences over all endpoints (+5.7 ps end to end, +22.5 ps at ``scan_out[4]`` on extraction alone) lie at endpoints with more than 300 ps of slack. The 4 ps setup margin still covers the worst case and is kept.

Hold
----

The largest hold difference under 40 ps is +4.9 ps at ``u_store.g_bank[3].u_ram.u_macro/wd_in[10]``, a macro write-data pin, with 38.0 ps in the flow and 33.1 ps at sign-off. All of it comes from extraction, since the flow's timer reads 33.1 ps on the sign-off's SPEF as well. The clock reaches that macro 3.1 ps later on the sign-off's SPEF (157.0 against 154.0 ps), which takes hold away. End to end, three endpoints under 40 ps exceed 4 ps and 28 exceed 3 ps, most of them SRAM write-data pins. On extraction alone 31 exceed 4 ps, most of them pixel output ports. The sign-off's own timing reads those ports about 20 ps better than the flow's timer does on the same SPEF (52.6 against 31.6 ps at ``pix_out_cb[4]``), so they do not reach the end-to-end figures.

The 4 ps part of the hold margin no longer covers the worst case. An ``ECO_HOLD_MARGIN`` of 11 ps is proposed, 5 ps for extraction and the 6 ps for the top, and is set in the Makefile by a change of its own. On the R10 layout 15 endpoints, all of them scan inputs, read between 10 and 11 ps of hold at the fast corner after the ECO, and these are the ends that the larger margin would have repaired.

.. list-table:: ECO margins, largest difference under 40 ps against the margin, in ps
   :header-rows: 1

   * - Margin
     - Before
     - R09 layouts
     - R10 layout
     - Proposed
   * - ``ECO_SETUP_MARGIN``
     - 4
     - +3.8
     - -1.7
     - 4
   * - ``ECO_HOLD_MARGIN``
     - 10 (4 + 6)
     - +3.6
     - +4.9
     - 11 (5 + 6)

XOR2 and XNOR2 arcs at the fast corner
--------------------------------------

Every timing session of the flow that loads both corners prints this warning four times, once for each RVT XOR2 and XNOR2 cell, which makes 30 in the logs of the flow's stages:

.. code-block:: text

   [WARNING STA-1122] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XOR2x1_ASAP7_75t_R A to Y: the linked cell has no such group, so it is passed by.

The kit's RVT FF library (named ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407`` inside its file) gives ``XOR2x1``, ``XOR2x2``, ``XNOR2x1`` and ``XNOR2x2`` six arcs to Y: A and B each have one arc with ``when`` on the other input for each sense, and one unconditioned non-unate arc. The SS and TT libraries, and the LVT and SLVT FF libraries, have only the four conditioned arcs. The cells are linked to the slow library, which is read first, so the fast corner drops both unconditioned arcs, B to Y as well as A to Y. No arc is left untimed, since the conditioned arcs cover all four transitions of each input. On the R10 layout, all 2,611 XOR2 and XNOR2 instances (1,736 of them RVT) have a path through A to Y and through B to Y at the fast corner, for both setup and hold (``find_timing_paths -through`` on each pin at each corner), and ``report_edges`` on the instances looked at shows the FF values of the conditioned arcs.

The dropped arc still changes hold. Each table of the unconditioned arc copies the table of one conditioned arc, so a timer that keeps it applies that table to the other sense as well. The sign-off times the fast corner in a session of its own and keeps the arc, and so does the flow's timer with the fast libraries alone:

.. code-block:: text

   remap72610 (XOR2x1_ASAP7_75t_R) A -> Y at FF,    both corners loaded     fast corner alone
   min:max delay in ps (report_edges)
   condition B, negative unate                       ^ -> v 6.87:7.46        ^ -> v 6.87:7.46
   condition !B, positive unate                      v -> v 17.11:17.71      v -> v 17.11:17.71
   unconditioned, non-unate                          (passed by)             v -> v 6.77:7.32

The flow therefore reads the earliest delay of such a cell later than the sign-off (10.3 ps at this instance, and more where the tables part further at large loads), and reads hold better. At ``u_slice.wxy_q[1][4]$_DFF_P_/D`` the earliest path runs B to Y through ``u_slice._31686_`` (an RVT XOR2x1) with a falling input, and the flow reads 94.3 ps of hold with both corners loaded, 85.8 ps with the fast corner alone, and the sign-off 85.1 ps. This is the tail of the timer comparison above (+8.4 ps, every endpoint). Under 40 ps the timers differ by at most 0.7 ps on R10, so the margins above do not rest on it. A layout whose hold-critical paths pass through these cells would see the full difference.

Failed and open
---------------

- The flow's fast-corner timing, in the ECO, stage timing and endpoint slacks, passes by the unconditioned XOR2 and XNOR2 arcs that the sign-off times, so hold through the RVT cells can read 10 ps or more better in the flow. Timing the fast corner in a session of its own would remove the gap, and was not tried.
- Why the sign-off's extraction brings the clock later to some SRAMs was not found.
- These margins rest on the R10 layout and the two R09 layouts. ``make slack-margin`` was run again on the R12 layout with the R12 sign-off run, and :doc:`r12_signoff` gives the result, which keeps both margins.
- The table leaves out the shift mode. Its setup is timed with both clocks at 10 ns, so its setup slacks do not compare with the flow's, and taking the worst of both modes left every hold figure of the table unchanged.
