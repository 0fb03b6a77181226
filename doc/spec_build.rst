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

The 768 valid bits are flip-flops indexed by the key. A word whose bit is clear reads as zero in both the accumulator and the filter. Bits are set by the accumulator's write and cleared in four ways: all at once by reset, the eight column 0 bits of the new slot by ``row_start``, one to three at a time by the filter as it reads, and at the start of a first tail job every bit from the job's flush column ``Wc`` up in all three slots, column 0 excepted (section Recovery after a small frame). A set wins over the filter's clear of the same bit in one cycle, and ``row_start``'s clear wins over a set. A write in the cycle of a row start belongs to an earlier row, since the new row's first pixel is written three cycles after its row start, and three one-pixel frames in a row bring the same slot back within those three cycles (R1.2-D).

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

The row above is used only from grid row 1 on, and the second tail has no row below. In the first two jobs the slot above is the one that the new raw row overwrites, so its column 0 comes from the copy and its column 0 bits are cleared by ``row_start``. Between them the two tail jobs clear all three slots, so every frame of legal size starts its rows on clean slots whatever came before (section Recovery after a small frame).

A job ends at its last step, and the next job can start in the following cycle while the first one's last columns are still in the dividers. A new event while a job runs replaces it and drops every column of the old job still in the datapath (the stage valid bits, both sum buffers and the dividers are cleared). That happens only on input that breaks the frame rules.

Recovery after a small frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame below the legal size (under two cells wide or four cells high) can leave words in the slots that its own tail jobs do not clear. Its tail jobs cover only its own ``Wc`` columns, and a job that an event replaces leaves every word it had not read: a first tail leaves the unread columns of its slot above and all of the two slots that the second tail would have cleared, and a second tail leaves the unread columns of its two slots. Words of an earlier, wider frame can therefore lie in any column up to 31 of any slot.

Every first tail therefore also clears, in the cycle of its start event, every valid bit from its flush column ``Wc`` up in all three slots, column 0 excepted. This is a clear of the valid bits alone, which takes no read-port cycle, and the job's width, its flush column and the cells it writes stay those of its frame. A first tail and the second tail after it that run to their end leave every slot clean but for the new frame's own words:

.. list-table:: Clearing by a pair of tail jobs that runs to its end
   :header-rows: 1

   * - Slot
     - Column 0
     - Columns 1 to ``Wc - 1``
     - Columns ``Wc`` to 31
   * - ``s'``
     - ``row_start`` of the new frame's first pixel
     - first tail, as it reads
     - at the first tail's start
   * - ``s' + 1``, ``s' + 2``
     - second tail, as it reads
     - second tail, as it reads
     - at the first tail's start

The union does not depend on the value of ``Wc``, since the reads and the clear at the start take it from the same register. The build fields of an event are registered at its start of frame in stage 1 and read 11 cycles later, so a start of frame within 11 pixels overwrites them (R1.2-A). A job that started with such fields is itself replaced within 11 cycles by the event of the frame that overwrote them.

The clear takes no word that a live job must still read or that the new frame has written:

- The event that starts a first tail replaces every earlier job. The first tail reads only columns below ``Wc`` of its three slots, the second tail only columns below ``Wc`` of ``s' + 1`` and ``s' + 2``, and the column 0 copy only column 0.
- The event comes 11 cycles after its start of frame in stage 1. The new frame's first pixel reaches the accumulator 8 cycles after stage 1 and is written 3 cycles later, in the cycle of the event, so the new frame has written nothing before the clear, where a set would win anyway. Column 1 begins at pixel ``CS`` (64 or more), so the new frame writes only column 0 for many cycles after the event.
- For the same reason a job that an event replaces can clear no word of the new frame. Its last clear is in the cycle of the event, together with the new frame's first write, and the set wins.
- The new frame writes columns of ``s'`` from 1 up only after the first tail has read them (R1.1-A), and ``s' + 1`` and ``s' + 2`` only from line ``CS``, at least 4,160 cycles after its start of frame, when both tails have ended (section Schedule).

A legal frame raises no event for at least ``2 * CS`` lines after its start of frame, longer than both tail jobs take. So the tail jobs that its start of frame raises run to their end whatever came before, its first three raw rows accumulate into clean slots, and its grid is exact. The interface leaves the output chroma of a small frame, and of the frame after it, unspecified (:doc:`interface`, section Frame size). From the second frame of legal size after any sequence of small or cut frames, every output equals the model's. After a pixel reset the slots are clean from the reset, and the first frame raises no tail.

.. list-table:: Recovery cases, as read from this specification
   :header-rows: 1

   * - Case
     - What is left, and what clears it
   * - 512 x 385 at 128-pixel cells, 20 x 1, 512 x 385 twice (R1.1-G)
     - The large frame's first tail is cut in column 1 by the event of the 20 x 1 frame's end, leaving its columns 2 and 3 and both other slots. That event's first tail has ``Wc`` 1 and clears columns 1 to 31 of all three slots at its start, reads column 0, and the second tail clears column 0 of the other two slots. The first legal frame finds clean slots.
   * - 512 x 385, 8 x 1, then 512 x 385 frames, no gaps (R1.2-A)
     - The 8 x 1 frame's start raises the large frame's tail 11 cycles later, but the next start of frame 8 cycles later has overwritten the fields by then, so that tail starts with the legal frame's slot and the 8 x 1 frame's ``Wc``. Its clear at the start takes columns 1 up, before the legal frame's first write. The event 8 cycles later, with the same fields, replaces it and runs to its end.
   * - bursts of 1 x 1 frames (R1.2-A, R1.2-D)
     - An event comes in every cycle, each job is replaced after one step, and none clears column 0 of a slot above. The event of the last 1 x 1 frame's end, raised by the legal frame's start, runs to its end. The legal frame's row start clears column 0 of its slot in the cycle in which the 1 x 1 frame three back writes its pixel there, and the clear wins.
   * - 512 x 385, one line of 95 to 110 pixels, 512 x 385 twice (R1.2-B)
     - The large frame's first tail (five columns with the flush column, about 100 cycles) is cut in its last columns, in the cycle of its last step, or in its second tail, depending on the width. The pending second tail is lost in the first two cases. The next event's pair clears all three slots whatever the earlier pair did, so its loss leaves nothing.
   * - 2048 x 257 at 64-pixel cells, 20 x 1, 20 x 1, 2048 x 257 twice (R1.2-C)
     - The large frame's 33-column first tail is cut after about 20 cycles, and the first 20 x 1 frame's tail about 20 cycles later. The second 20 x 1 frame's pair, raised by the legal frame, clears columns 1 to 31 at its start and column 0 as it reads. No record of a highest column is kept, so there is none to lose.
   * - 2048 x 257, 640 x 1, 3,000 idle cycles, 20 x 1, 2048 x 257 twice (R1.2-C)
     - The 640 x 1 frame's pair (``Wc`` 10) runs to its end in the idle cycles and clears every slot. The 20 x 1 frame's pair clears them again.
   * - either R1.2-C case with a pixel reset in the gap
     - The reset clears every valid bit, job and stage, and the first frame after it raises no tail. That frame passes through, and the one after it is sliced against its grid.
   * - a cut in each phase of a job (R1.1-F), a too-large frame before the small one
     - A cut clears the datapath (section Datapath), and the next pair clears the slots as above. A too-large frame's pair runs without writing and clears in the same way.

Datapath
~~~~~~~~

One datapath serves every bin in turn. It blurs each word along rows as it is read, blurs along bins over the stream of one column's words, and blurs along columns against two earlier columns of the same bin. The column sums then wait in a sum buffer until a divider pair takes them. Only the column state (two columns of each bin) and the sum buffers are kept per bin.

A job steps through columns 0 to ``Wc - 1`` and then one flush column, which reads nothing and stands for the column past the grid edge. Every column takes ``B + 1`` steps, where ``B`` is ``LUMA_BINS``. In a column that is read, step ``s`` below ``B`` reads bin ``s`` of the three slots at one address, and step ``B`` reads nothing. Step ``s`` brings bin ``s - 1`` of the column to the column blur, because the blur along bins needs the bin above. A read step waits while the column 0 copy has the port and while its request is refused. A step without a read never waits for the port.

.. list-table:: Filter pipeline, for a step in cycle ``t``
   :header-rows: 1

   * - Cycle
     - Work
   * - ``t``
     - read request granted, or a step without a read
   * - ``t + 1``
     - read data, rows above and below replaced at the grid edge or by the copy, registered
   * - ``t + 2``
     - blur along rows, registered
   * - ``t + 3``
     - blur along bins of bin ``s - 1`` from the held bins ``s - 2`` and ``s - 1`` and the arriving bin ``s``
   * - ``t + 4``
     - column state of bin ``s - 1``: ``left + right - 2 * centre``, state moved on by one column
   * - ``t + 5``
     - times ``s``, plus ``16 * centre``, shifted into the sum buffer

The blur along bins holds the two bins below the arriving one. At step 0 both are set to bin 0, and step ``B`` takes the held bin ``B - 1`` again as the bin above, which repeats the edge bins. The column state holds, for each bin, the bin-blurred values of the two columns before the arriving one (left and centre). It is a ring of ``B`` entries that turns by one place at every step, so its head always holds the bin that arrives and needs no address. At column 0 both values are set to the arriving one. At the flush column the centre stands in for the missing right column. A column after column 0 therefore gives the sums of the column before it.

Sum buffers
~~~~~~~~~~~

There are two sum buffers of ``B`` entries (Cb and Cr sums of 36 bits and a count of 27 bits). Each is a shift register that a column fills in bin order and the dividers empty a round at a time, so neither needs an address. A column after column 0, and the flush column, takes a free buffer at its first step and waits for one if neither is free. The buffer is full once its last bin is in, 6 cycles after the column's step ``B``, and becomes free when the dividers load its last round. The buffer carries the column's grid row and column, its write flag, confidence shift and ``build_lanes`` to the output, so that two jobs with different settings can share the datapath.

Dividers
~~~~~~~~

A divider pair divides the Cb and Cr sums of one bin by its count. ``LUMA_BINS`` of 6 has one pair, 7 and 8 have two, and the pairs take the bins of a column in ``R = ceil(B / pairs)`` rounds. A pair loads in one cycle and steps in the next six. Its quotients are taken into the output register in the cycle after the sixth step, which is also the next round's load, so a round takes 7 cycles and a column ``7 * R`` (42 cycles at six bins, 28 at seven or eight). The output register writes the column to the grid store in the cycle after its last round is taken, with 0 for every bin outside ``build_lanes`` and above ``B - 1``.

``cb = floor(4 * CB / N)`` is computed by a radix-4 restoring divider. Because every raw Cb sum is at most 1023 times its count and the blur weights are not negative, ``CB <= 1023 * N``. The quotient therefore has 12 bits, and the first partial remainder ``CB >> 10`` is below ``N``. Each step shifts in two dividend bits, compares the 29-bit partial remainder with ``N``, ``2 * N`` and ``3 * N`` in parallel, and keeps one of four remainders. ``3 * N`` is formed in the load cycle. A zero ``N`` gives a zero cell. ``conf`` is taken from ``N`` in the output cycle. The exact bounds are ``CB, CR < 2 ** 36`` and ``N <= 2 ** 26``.

Schedule
~~~~~~~~

A job of six bins whose first step comes in cycle ``J`` and that is not held steps through column 0 in cycles ``J`` to ``J + 6``, column 1 in ``J + 7`` to ``J + 13`` (first buffer) and column 2 in ``J + 14`` to ``J + 20`` (second buffer). The first buffer is full at ``J + 19`` and loaded in rounds at ``J + 19`` to ``J + 54``, so it is free again from ``J + 55``, and column 1's cells reach the grid store at ``J + 62``. From then on a column opens each time the dividers free a buffer, so a long job moves one column every ``7 * R`` cycles with its reads up to two columns ahead of the dividers.

The budget is set per column by the accumulator, which spends at least 64 cycles in a column of the new row (64-pixel cells). A job that reads the slot being overwritten must read every word of column ``c`` before the accumulator's first write to it. The job starts 3 cycles after the new row's first pixel reaches the accumulator and reads column 1 at once, so the lead at column 1 is about 50 cycles. Column ``c`` from 3 on is read by about ``7 * R * c - 60`` cycles after the row start and first written at ``64 * c + 2``, so the lead grows by ``64 - 7 * R`` cycles a column (22 at six bins, 36 at seven or eight). The column 0 copy takes the port for ``B`` cycles after each line end, ahead of the job, but in the first line of the new row, the only line with first writes, it comes only after the last pixel. Reads of the overwritten slot are refused only while stage 2 reads the same macro, which the column cache limits to ``B`` cycles of a column visit.

.. list-table:: Worst cases at six bins (cycles counted from the job's first step ``J``)
   :header-rows: 1

   * - Case
     - Schedule
     - Margin
   * - 64-pixel cells, gapless lines, 2,048 or 1,985 pixels wide
     - columns 0 to 2 read by ``J + 20``, then one column every 42 cycles; the last column (31, one pixel wide at 1,985) is read by about ``J + 1,240``, and the accumulator enters it at ``J + 1,981``
     - lead of about 50 cycles at column 1, growing by 22 cycles a column
   * - both tail jobs at a start of frame, with the column 0 copy
     - the first tail starts 11 cycles after the start of frame in stage 1 and reads its columns 0 to 2 as a row job does; the second starts in the cycle after the first one's last step. Both together take at most ``2 * 33 * 42`` cycles plus about 120, about 2,900 cycles, and the second tail's slots are overwritten from line ``CS`` of the new frame, at least ``64 * 65 = 4,160`` cycles later
     - about 1,250 cycles for the second tail; the first tail's lead as for a row job
   * - one-line last row, then the next frame (65 x 193 back to back)
     - the row job of grid row 1 starts with the one-line row 3. With two columns it steps through columns 0, 1 and the flush column by ``J + 20`` and ends there, the flush column taking the second buffer. The first tail starts at ``J + 65`` and finds the first buffer free (``J + 55``) for its column 1
     - 45 cycles between the row job's end and the first tail's start; lead of about 50 cycles for the first tail
   * - a frame one pixel over one cell wide after a 32-column frame (DR-24)
     - the wide frame's last row job ended long before the start of frame, so the first tail reads columns 0 to 2 at once. The narrow frame writes only columns 0 and 1 of the overwritten slot, and the column cache leaves the tail the port in all but two cycles of each 65-cycle line
     - lead of about 50 cycles; both tails end about 1,250 cycles before the narrow frame's row 1
   * - a configuration change at a frame boundary
     - each step carries its job's filter taps and each buffer its column's confidence shift and lanes, so the tails of the old frame and the first row job of the new one compute with their own settings while they share the datapath
     - not a timing case
   * - a pixel reset in the middle of a job
     - the job, the copy, every stage valid bit, both buffers and the dividers return to idle in one cycle. The next event comes after the next start of frame, and a tail only when a frame was under way. A ring reset does not reach the filter
     - not a timing case

The grid store's write buffer takes one column and is written within four cycles (section Arbitration and write buffer of :doc:`spec_slice`). The filter sends at most one column every ``7 * R`` cycles, 28 or more, so the buffer never holds a column when the next one arrives.

The figures above come from the RTL's own schedule and are measured on every run of the testbench by the bound checks (:doc:`verification`, section Bound checks): the smallest lead of a job's read over the accumulator's first write, and the smallest number of cycles between a job's last step and the next event.

Column 0 copy
~~~~~~~~~~~~~

On ``line_end`` the filter reads column 0 of slot ``line_slot + 1`` (``B`` words from one macro, valid bits applied) into a ``B``-word buffer. The copy takes the filter port ahead of any job. Its last read is ``B`` cycles after the end of line in stage 1, and the next row's ``row_start`` reaches the accumulator 9 cycles after it, so the copy reads the column before the new row clears and overwrites it. In the copy's cycles the accumulator only works in the slot of the line that ended, so the port is never refused. When the next line starts a raw row or a frame, that slot is the one the new row overwrites, and the job that starts with it takes column 0 of its row above from the buffer. Otherwise the buffer is simply overwritten after the next line.

Clock gating
~~~~~~~~~~~~

The job, the copy, the stage valid bits, the buffer states, the divider count and ``flt_wr_valid`` run on ``pix_clk``. The datapath runs behind four ``cnr_clock_gate``: the stage registers, the dividers and the output register on one gate that is enabled while a job is active or anything is in flight (a stage valid bit, a buffer that is taken or full, a divider counting); the column state ring on one enabled by a step in cycle ``t + 4``; and each sum buffer on one enabled when the buffer is written or loaded. Between jobs the filter's datapath clocks stop.

A bin is out of reach when no luma maps to it, which is the case above ``min(LUMA_BINS - 1, (1023 - BIN_OFFSET) >> BIN_LOG2)``. Its cells hold zero, and so do those of every bin two or more above the highest reachable one. ``build_lanes`` has bins 0 to that bin plus one, and the output register writes 0 for the others, which is the exact result.

Sizes
-----

.. list-table:: Flip-flops at six bins
   :header-rows: 1

   * - Part
     - Bits
   * - valid bits
     - 768
   * - accumulator pipeline (stages 2 to 5)
     - 219
   * - column 0 copy
     - 6 x 63 = 378
   * - filter stages: row words, row blur, held bins, bin blur, column blur
     - 189 + 75 + 150 + 87 + 185 = 686
   * - column state ring: left and centre of every bin
     - 6 x 174 = 1,044
   * - sum buffers
     - 2 x 6 x 99 = 1,188
   * - divider pair: two remainders and quotients, ``N`` and ``3 * N``
     - 78 + 56 = 134
   * - filter output register
     - 6 x 32 + 10 = 202
   * - input stage and frame state
     - about 300

Decisions
---------

These points are not settled by :doc:`spec` or :doc:`interface` and are fixed here.

- The slot index advances at every start of frame, also the first after reset, whose rows find the slots clean from reset.
- After a too-large frame both tail jobs run without writing, to clear the slots. Grid rows written before the frame was found too large stay in the store with ``GRID_VALID`` at 0.
- ``grid_w`` and ``grid_h`` keep their last value when a frame ends that is not stored, and are 0 after reset.
- ``s1_sof`` and ``s1_eol`` are 0 when ``s1_valid`` is 0, while ``s1_x``, ``s1_y`` and the pixel data hold.
- Pixels past the first line's width, errors meeting a clear, and the bins left off are as described above.
