Grid build
==========

The grid build takes every accepted pixel from the input stage, adds it to its cell in three rolling raw rows (``cnr_splat``), and turns each completed set of three raw rows into one row of filtered cells for the grid store (``cnr_filter``). ``cnr_input`` holds the frame control and produces the events that drive both. All three run on ``pix_clk`` and are reset by ``pix_rst_n_sync``. The arithmetic is that of :doc:`spec`, section Arithmetic. This section fixes what the specification leaves to the implementation.

Input stage
-----------

Stage 0 is the input register. A pixel is accepted when it is valid and either has ``pix_in_sof`` set or a frame has started since reset. Its column and line come from two 13-bit counters that advance only on accepted pixels, so a frame that reaches column or line ``32 * CS`` is seen before a counter wraps. ``s1_x`` and ``s1_y`` are their low 12 bits and hold their value between pixels.

The shadow configuration is sampled into a register on the edge that takes a start-of-frame pixel into stage 0. A shadow update on that same edge therefore reaches the next frame, as :doc:`interface` requires. When the pixel moves to stage 1 the sampled values become the active configuration, and the descriptor of the frame that just ended becomes the stored grid when that frame was not too large.

.. list-table:: Frame state in ``cnr_input``
   :header-rows: 1

   * - Register
     - Width
     - Set at
     - Meaning
   * - ``frame_cols_q``
     - 6
     - every pixel of the first line
     - cell columns reached in the first line, ``Wc``
   * - ``cur_row_q``
     - 5
     - first pixel of each cell row
     - current raw row, so ``Hc = cur_row_q + 1`` at the next start of frame
   * - ``slot_q``
     - 2
     - first pixel of each cell row and every start of frame
     - row slot of the current raw row, 0 to 2
   * - ``too_large_q``
     - 1
     - first pixel at column or line ``32 * CS``
     - rest of the frame passes through and is not summed
   * - ``act_*``
     - 33
     - start of frame
     - active configuration, reset to the register defaults
   * - ``grid_*``, ``grid_valid_q``
     - 29, 1
     - start of frame
     - stored grid descriptor and ``GRID_VALID``

``ERR_SIZE`` is set by the first too-large pixel of a frame only. When ``clear_errors`` and a new error fall in the same cycle, the error is kept.

The accumulator's inputs (``acc_valid``, ``acc_slot``, ``acc_col``, ``acc_bin``, ``acc_cb``, ``acc_cr`` and ``row_start``) leave ``cnr_input`` through an 8-stage delay line, and ``build_valid`` through an 11-stage one. Only the valid bits of the delay lines are reset. The filter's ``line_end`` and ``line_slot`` are not delayed, so the column 0 copy starts at the end of the line in stage 1. The build fields (``build_row``, ``build_slot`` and the rest) are registered at the row start in stage 1 and read 11 cycles later, which is safe because the next row start comes at least 64 lines later in a frame of legal size.

A pixel is summed when it is accepted, the frame is not too large, and it lies in the first line or in a cell column below ``frame_cols_q``. Pixels of a line longer than the first are therefore dropped from the sums, so they cannot leave words in the slots that no filter pass clears.

The pass-through flag ``s1_pass`` of a pixel is set when its frame started without a valid grid, when the frame is too large from this pixel on, and when the pixel's cell row is ``grid_h`` or more. The start-of-frame pixel is on row 0, which every stored grid has, so the last term leaves it out and needs no view of the descriptor that the same edge writes.

Events
~~~~~~

The stage 1 register carries, beside the pixel, the signals of the grid build.

.. list-table:: Signals from ``cnr_input``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``acc_valid``
     - 1
     - the pixel in stage 1 is to be summed
   * - ``acc_slot``, ``acc_col``, ``acc_bin``
     - 2, 5, 3
     - row slot, cell column and bin of that pixel (``acc_slot`` is ``slot_q`` itself)
   * - ``row_start``
     - 1
     - first pixel of a new raw row or of a frame
   * - ``line_end``
     - 1
     - accepted end of line, which starts the column 0 copy
   * - ``build_valid``, ``build_tail``
     - 1, 1
     - a raw row is complete (``build_tail`` 0) or a frame has ended (``build_tail`` 1)
   * - ``build_row``
     - 5
     - grid row to make, or the last raw row of the ended frame
   * - ``build_slot``
     - 2
     - slot of the new raw row
   * - ``build_write``, ``build_cols``
     - 1, 6
     - write the result (0 after a too-large frame), and ``Wc``
   * - ``build_tap_side``, ``build_conf_shift``, ``build_lanes``
     - 3, 5, 8
     - the frame's own filter settings and the lanes it needs

Raw row ``k`` is complete when the first pixel of row ``k + 1`` enters stage 1, and this raises ``build_valid`` for ``k >= 1``. The last raw row of a frame is complete at the next start of frame, which raises ``build_valid`` with ``build_tail`` when a frame was in progress. The settings in the event are those of the frame that built the rows, which is how the previous frame's configuration is kept for its last two rows. No event is raised after a frame is found too large.

Accumulator
-----------

Each of the six ``cnr_tp_ram`` holds one slot and one column parity. A word is addressed by the key ``{slot, column parity, column / 2, bin}`` of 10 bits, whose upper three bits number the macro. The read-modify-write pipeline below runs on a gated copy of ``pix_clk``.

.. list-table:: Accumulator pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - 2
     - macro one-hot, key, compare of the key with the words in stages 2 and 3 (the forwarding selects) and with the column cache (the cache hit), read presented unless a forwarding select or the hit is set
   * - 3
     - valid bit, forwarding and hit fold into one select: macro data, the stage 4 sum, the stage 5 sum or the cache entry; three adds (24, 24 and 15 bits)
   * - 4
     - write presented, valid bit set, cache entry written
   * - 5
     - copy of the stage 4 sum

The loop closes in stage 3, from the macro read data or a sum register back to the stage 4 sum. A pixel whose word is being summed one cycle ahead takes the stage 4 sum. One whose word is written in the cycle of its own read, which returns unknown data, takes the stage 5 sum. The newer of the two wins, so runs of any length in one cell and alternations between two cells are exact. The compares are made while the pixel enters stage 2, so stage 3 sees only registered selects.

Column cache
~~~~~~~~~~~~

The column cache holds one sum for each bin, tagged with the upper seven bits of its key ``{slot, column parity, column / 2}``. Every stage 4 write also writes the entry of its bin, so an entry always equals its word in the macro. An entry's valid bit is cleared by reset and set by the entry's first write. A pixel that enters stage 2 hits when the entry of its bin will still hold its key in stage 3: the stage 4 write of the same bin in that cycle must carry its key, and the pixel in stage 2 must not be a write of the same bin to another key. A hit, like a forwarding select, leaves the macro unread, and stage 3 takes the entry only if the word's valid bit is set in stage 2, as it takes the macro data. A word cleared by ``row_start`` or by the filter therefore reads as zero from the cache too, and the cache needs no clear of its own, because only the accumulator's write sets a word again and that write also writes the entry.

The cache exists for the filter's sake. Without it the accumulator reads its macro for every pixel, and a line that stays in one column holds one macro of its slot in every cycle. A frame one pixel wider than a cell after a 32-cell-wide frame kept column 0 on the even macro in 64 of every 65 cycles, the macro that the frame's first tail job reads at every even column, and the job got about one read a line. With the cache the accumulator reads a macro only for the first pixel of each bin in a column visit, at most 8 reads in the 64 or more cycles that a column lasts, and about 2 a line in that frame.

The clock gate of the pipeline is enabled while a pixel is in stage 1 to 4 or the domain is in reset, which leaves every stage valid bit at 0 when the clock stops.

Valid bits
~~~~~~~~~~

The 768 valid bits are flip-flops indexed by the key. A word whose bit is clear reads as zero in both the accumulator and the filter. Bits are set by the accumulator's write and cleared in three ways: all at once by reset, the eight column 0 bits of the new slot by ``row_start``, and one to three at a time by the filter as it reads. A set wins over a clear of the same bit in one cycle.

Filter read port
~~~~~~~~~~~~~~~~

The filter reads the slots through one port with one address for up to three slots at once (``rd_req``, ``rd_parity``, ``rd_addr``), and asks to clear the same words (``rd_clear``). The accumulator always has its macro when it needs a read. The filter's request is granted in a cycle only when none of the macros it names is read by stage 2, and a refused request waits. Read data returns the next cycle, already zeroed by the valid bits sampled at the grant.

Filter
------

Row jobs
~~~~~~~~

The filter works on one grid row at a time. A job names three roles for the slots (the row above, the centre row and the row below) and which of them are read, replaced by the centre row at a grid edge, or cleared. ``s'`` is the slot of the new raw row, and all slot sums are modulo 3.

.. list-table:: Row jobs
   :header-rows: 1

   * - Job
     - Started by
     - Grid row
     - Above, centre, below
     - Cleared
   * - Row
     - ``build_valid`` without tail, row ``k`` complete
     - ``k - 1``
     - ``s'``, ``s' + 1``, ``s' + 2``
     - above, from column 1
   * - First tail
     - ``build_valid`` with tail, last row ``r``
     - ``r - 1``, nothing written when ``r`` is 0
     - ``s'``, ``s' + 1``, ``s' + 2``
     - above, from column 1
   * - Second tail
     - end of the first tail
     - ``r``
     - ``s' + 1``, ``s' + 2``, none
     - above and centre, all columns

The row above is used only from grid row 1 on, and the second tail has no row below. In the first two jobs the slot above is the one that the new raw row overwrites, so its column 0 comes from the copy and its column 0 bits are cleared by ``row_start``. Between them the two tail jobs clear all three slots, so every frame starts its rows 1 and 2 on clean slots whatever came before. A new event while a job runs replaces it, which happens only on input that breaks the frame rules.

Schedule
~~~~~~~~

A job steps through columns 0 to ``Wc - 1`` and then one flush column, and in every column through bins 0 to 7, one granted read each. The flush column reads nothing and stands for the column past the grid edge. A column therefore takes at least 8 cycles, so at most one filtered column leaves every 8 cycles. Bins at and above ``LUMA_BINS`` are read and dropped.

The accumulator moves on at most one column every 64 cycles, while the filter reads a column in 8. A job that starts with the new raw row reads column ``c + 1`` while the accumulator works in column ``c``, since it may read only the other parity of the overwritten slot. The grant rule alone gives this order, and it holds the filter ahead of every first write of the new row. Reads of the other two slots are never refused on legal input. Reads of the overwritten slot are refused only while stage 2 reads the same macro, which the column cache limits to 8 of the at least 64 cycles of a column visit, so a job ends well within the cell row it has, also when the new frame is one pixel over one cell wide.

With ``t`` the cycle in which bin 7 of a column is granted, one column goes through these stages.

.. list-table:: Filter pipeline
   :header-rows: 1

   * - Cycle
     - Work
   * - ``t - 7`` to ``t``
     - reads of bins 0 to 7, one a cycle or later when refused
   * - read + 1
     - rows above and below replaced at the grid edge or by the copy, registered
   * - read + 2
     - blur along rows (shared by the lanes)
   * - read + 3
     - side term ``s * V`` and middle term ``(16 - 2 * s) * V`` of the bin
   * - read + 4
     - lanes ``b - 1``, ``b`` and ``b + 1`` add the terms, lane ``b`` is complete after bin ``b + 1``
   * - ``t + 5``
     - ``left + right - 2 * centre`` of the previous column, for each lane
   * - ``t + 6``
     - times ``s``, plus ``16 * centre``
   * - ``t + 7``
     - dividers load, ``3 * N`` formed
   * - ``t + 8`` to ``t + 13``
     - six radix-4 steps
   * - ``t + 14``
     - output register loaded, ``flt_wr_valid`` high in cycle ``t + 15``

A column's filtered cells thus leave 15 cycles after the last read of the next column (or of the flush column). Lanes 0 and ``LUMA_BINS - 1`` add their own side term once more to repeat the edge bin. The column blur keeps the bin-blurred values of three columns, left, centre and right. At column 0 all three are set to the new value, and the flush column shifts with the right value repeated.

Column 0 copy
~~~~~~~~~~~~~

On ``line_end`` the filter reads column 0 of slot ``line_slot + 1`` (eight words from one macro, valid bits applied) into an 8-word buffer. The copy takes the filter port ahead of any job. Its last read is 8 cycles after the end of line in stage 1, and the next row's ``row_start`` reaches the accumulator 9 cycles after it, so the copy reads the column before the new row clears and overwrites it. In the copy's cycles the accumulator only works in the slot of the line that ended, so the port is never refused. When the next line starts a raw row or a frame, that slot is the one the new row overwrites, and the job that starts with it takes column 0 of its row above from the buffer. Otherwise the buffer is simply overwritten after the next line.

Lanes and clock gating
~~~~~~~~~~~~~~~~~~~~~~

There is one lane for each bin below ``LUMA_BINS``. It holds the partial bin blur, the three columns, the column sums and two dividers, all on the output of its own ``cnr_clock_gate``. A lane's clock runs while a job is active and for 15 cycles after, and only when the lane is in ``build_lanes``.

A bin is out of reach when no luma maps to it, which is the case above ``min(LUMA_BINS - 1, (1023 - BIN_OFFSET) >> BIN_LOG2)``. Its cells hold zero, and so do those of every bin two or more above the highest reachable one. ``build_lanes`` has lanes 0 to that bin plus one, and the output register writes 0 for the others, which is the exact result.

Divider
~~~~~~~

``cb = floor(4 * CB / N)`` is computed by a radix-4 restoring divider. Because every raw Cb sum is at most 1023 times its count and the blur weights are not negative, ``CB <= 1023 * N``. The quotient therefore has 12 bits, and the first partial remainder ``CB >> 10`` is below ``N``. Each step shifts in two dividend bits, compares the 29-bit partial remainder with ``N``, ``2 * N`` and ``3 * N`` in parallel, and keeps one of four remainders. ``3 * N`` is formed in the load cycle. A zero ``N`` gives a zero cell. ``conf`` is taken from ``N`` in the output cycle. The exact bounds are ``CB, CR < 2 ** 36`` and ``N <= 2 ** 26``.

Sizes
-----

.. list-table:: Flip-flops
   :header-rows: 1

   * - Part
     - Bits
   * - valid bits
     - 768
   * - accumulator pipeline (stages 2 to 5)
     - 219
   * - column 0 copy
     - 8 x 63 = 504
   * - filter row words and shared terms
     - 189 + 75 + 174 = 438
   * - one lane: partial sum, three columns, column sums, count and ``3 * N``, two dividers
     - 87 + 261 + 111 + 56 + 78 = 593
   * - eight lanes
     - 4,744
   * - filter output register
     - 267
   * - input stage and frame state
     - about 300

Decisions
---------

These points are not settled by :doc:`spec` or :doc:`interface` and are fixed here.

- The slot index advances at every start of frame, also the first after reset, whose rows find the slots clean from reset.
- After a too-large frame both tail jobs run without writing, to clear the slots. Grid rows written before the frame was found too large stay in the store with ``GRID_VALID`` at 0.
- ``grid_w`` and ``grid_h`` keep their last value when a frame ends that is not stored, and are 0 after reset.
- ``s1_sof`` and ``s1_eol`` are 0 when ``s1_valid`` is 0, while ``s1_x``, ``s1_y`` and the pixel data hold.
- Pixels past the first line's width, errors meeting a clear, and the lanes left off are as described above.
