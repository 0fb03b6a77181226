Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, each looking for one class of fault (normal operation; limits, errors and mode changes; budgets), and once more with no class given. Every finding below came with a failing case. The plan was fixed before the RTL. A second review of the plan, made after RTL freeze, gave DR-11 to DR-16, and each was run on the frozen RTL first. DR-13 and DR-16 failed there and were fixed in the RTL, and the others held. The plan was then revised so that lines and frames can follow each other with no idle cycle, as the requirements' sustained rate of one pixel per clock implies. The revision was written into the specification and the reference model before the RTL, and checked for faults at line ends, frame ends, configuration changes, oversize, short and tall frames and each reset. DR-17 to DR-23 are what that check found, and DR-18 was found by the ``pix_reset`` run on the first version of the RTL change. After release 1.0, reasoning about the filter's read port gave DR-24, which failed on the release RTL and was fixed in the RTL, and timing shift as one tester clock gave DR-25, which was fixed in the layout's scan stitching. For release 1.1 the filter shares one datapath between the bins. The plan's revision was reviewed for schedule and budget faults (R1.1-A to R1.1-C), and the shared filter was written into :doc:`spec_build` with its schedule in the worst cases and checked there for faults at those cases before the RTL. R1.1-D to R1.1-F are what that check found, and R1.1-G was found by a directed bench that cuts running jobs with frames below the legal size. For release 1.2 the fix of R1.1-G was reviewed for faults at limits, errors and mode changes, in two forms (a cut that clears what its job leaves, and tail jobs that clear up to a recorded highest column), which gave R1.2-A to R1.2-C, and the ``cut_tiny`` run found R1.2-D in the RTL of the fix. The fix that was built takes neither form. It was written into :doc:`spec_build` and checked there in each case of that review before the RTL. Each row names the testbench test (``+test=NAME``) or flow run that covers it. The sign-off runs each test as one of the twelve runs of ``design.json``, alone or in turn with others, and the must-fail targets run it alone. Run records (R01 to R04) are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The end of a frame could not be detected. At 3840 x 2160 with 128-pixel cells the last raw row (16) ends at line 2159, which is not a row boundary, so it never completed. The next frame's row 0 then added into row 15's slot, and grid rows 15 and 16 were never written.
     - high
     - The slot index rolls across frames. The last raw row completes at the next start of frame, and the filter then makes the previous frame's last two grid rows with that frame's configuration. Width and height are measured.
     - ``frames`` (starting with four back-to-back frames of heights that are not multiples of the cell size, no vertical blanking), ``tall``, ``random``; gate-level runs of the sign-off command from random memory contents. The 2160-line frame itself is not run, to keep the bench short.
   * - DR-2
     - Cell sizes of 32 and 64 overflowed both memories at 4K. At 64 pixels, column 32 aliased column 0 in the accumulator and row 2 in the grid store.
     - high
     - Cell sizes are 64 and 128. A frame of more than 32 cell columns or rows sets ``ERR_SIZE``, is not accumulated and passes through.
     - ``wide`` (2048 x 193 and 2048 x 100 at 64-pixel cells, all 32 cell columns; the 1920 x 1080 size itself is not run, to keep the bench short), ``tall`` (32 cell rows, and a frame too large from line 2048), ``sizes`` (3840-pixel lines: too large at 64, sliced at 128)
   * - DR-3
     - The toggle commit handshake depended on the number of earlier commits when one domain alone was reset, and a commit during a pixel reset was acknowledged but never applied.
     - high
     - Four-phase request and acknowledge levels. Staging refuses writes while a request is up, each reset returns only its own domain's registers to defaults, and a commit is refused while the pixel domain is in reset.
     - ``pix_reset`` (a pixel reset with a commit pending, and a commit attempted during a pixel reset), ``ring_reset`` (a ring reset with a commit pending, after odd and even commit counts), ``ring`` (writes refused while a commit is pending)
   * - DR-4
     - The plan declared the two clocks as asynchronous clock groups and also bounded the crossings by maximum delay. A clock group removes those bounds, so the constrained check fails in ``func``.
     - high
     - No clock groups. Each crossing and asynchronous input gets ``set_max_delay -ignore_clock_latency`` of one destination period and ``set_false_path -hold``.
     - the sign-off command's early run in CI (sdc, constrained, exceptions); the whole run's constrained check (R04, 19 of 19) and crossings check (passing since the crossings were listed)
   * - DR-5
     - A 128-cycle sweep of the accumulator macros after a pixel reset collided with a start of frame in the first cycle after the reset.
     - high
     - A valid bit for each of the 768 accumulator words, cleared by reset in one cycle. A clear word reads as zero, and the filter clears a row's bits as it reads it. No sweep.
     - ``pix_reset`` (pixel reset in mid-frame, start of frame in the first accepted cycle after it, next frame checked against the model); gate-level runs from random memory contents
   * - DR-6
     - The ring node took any flit with hop count zero, so the next node took a response as a request.
     - medium
     - Only read and write requests with hop count zero are taken. Responses pass every node unchanged.
     - ``ring`` (requests and responses of every hop count through a model of the rest of the ring)
   * - DR-7
     - The schedule depended on horizontal and vertical blanking that the requirements never state.
     - medium
     - Rolling slots remove the need for vertical blanking. The filter copies column 0 of the next slot at the end of every line. Horizontal blanking of 16 cycles was first required for that copy, with an error bit for a shorter gap. DR-17 removes it.
     - ``workload`` (no idle cycle at all), ``frames``, ``gap``
   * - DR-8
     - One row of 14 macros along the south edge left pin channels of at most 8 um, whose rows get no taps, while each channel had to hold up to five hold buffers for each macro input.
     - high
     - The accumulator macros are stacked as three mirrored pairs at the west end. The grid-store pairs get channels of at least 14 um with taps at both ends.
     - the floorplan check in CI (channel widths, macro orientation, pin sides), the early run's tap rule, and the placement check of the whole run
   * - DR-9
     - The 50 ps clock transition was not budgeted at the clock gates or the macro clock pins. An ICGx1 drives about 3 fF, and a macro clock pin is 25 fF.
     - medium
     - Clock gates of x4 drive, each gated net with its own subtree, and a leaf driver for each macro clock pin.
     - the electrical and clocks checks of the whole sign-off run (R04: clock slew 25.8 ps at ``TT``, every transition within its limit at ``SS_aged``), and the flow's clock-tree report (one BUFx24 leaf for each macro clock pin)
   * - DR-10
     - Stage 1 could not divide luma by a programmable bin width in one cycle (a ten-step divide of about 2 ns at the aged corner for 6 bins).
     - medium
     - The bin width is a power of two from a programmable offset, and luma outside the covered range is clamped.
     - ``cells`` and ``wide`` (luma at 0, 1, 2, 1021 to 1023, on every bin edge and one either side of it); placed and routed timing at ``SS_aged``

   * - DR-11
     - At a start of frame the new row 0 goes into the slot of the old frame's raw row ``H - 3``, whose column 0 the old frame's first tail job still has to read. The start-of-frame pixel is itself in column 0, so a read started by it comes too late, and the new pixels would be added to the old sums.
     - high
     - The filter copies column 0 of the next slot at the end of every line, the last line of a frame included, and ``row_start`` clears that column's valid bits before the first accumulate. The tail job takes column 0 from the copy. The rule was in the specification before the RTL. DR-17 moves the copy out of the blanking.
     - ``frames`` (bands of chroma that swap sides from frame to frame at minimum blanking, four frames checked against the model)
   * - DR-12
     - If completing a frame's grid set the grid-valid flag, the last two rows written at a start of frame would set it again after a change of bins had cleared it, and the rest of that frame would be sliced against bins of the wrong width.
     - high
     - Grid use is decided once at each start of frame, from whether the previous frame was whole and had the same cell size and bins, and held for the frame. Writing rows never sets the flag. The rule was in the specification before the RTL.
     - ``frames`` (a change of ``BIN_LOG2``: the whole next frame must equal its input, and ``GRID_VALID`` reads 0 at its line 4 and line 250), ``cells``
   * - DR-13
     - An empty cell holds chroma 0 with confidence 0. A grey pixel midway between a filled bin and an empty one got half the filled bin's confidence and half its chroma, so the blend pulled it towards green (259 for an input of 512 in the ``frames`` run on the earlier RTL).
     - high
     - A corner whose confidence is 0 takes the pixel's own chroma in the slice, in the RTL and the reference model.
     - ``frames`` (grey at luma 512 sliced against grey below luma 384: every output within 2 of 512, the truncation of the weights)
   * - DR-14
     - A corner cache reloaded in the blanking before a line would hold the bottom of the picture when a frame's first pixel arrives, because the end of a frame is not known until then.
     - high
     - The cache is loaded from the line's first pixel in stage 0, rows 0 and 1 at a start of frame, and needs no blanking. The rule was in the specification before the RTL.
     - ``frames`` (the first line of each frame checked against the model after a frame whose bottom rows have other chroma)
   * - DR-15
     - A frame found too large at line ``32 * CS`` has already accumulated and filtered rows, so it cannot be kept out of the sums. Its last raw rows stay in the slots, and the next frame, at another cell size, would add to them (a 24-bit Cb sum of 900 over 20,480 pixels wraps).
     - high
     - A frame passes through from the pixel at which it is found too large. At the next start of frame both tail jobs run without writing and clear all three slots. The rule was in the specification before the RTL.
     - ``tall`` (a 65 x 2049 frame of Cb 900 at 64-pixel cells, then two 256 x 520 frames at 128-pixel cells checked against the model)
   * - DR-16
     - Below a shorter stored grid the slice clamps to its last row, which the new frame overwrites one row behind once it is two rows below. Those lines were sliced with the new frame's own cells.
     - medium
     - Lines in cell rows that the stored grid does not have pass through, in the RTL and the reference model.
     - ``frames`` (a 130 x 520 frame after a 130 x 260 frame: lines from 320 on must equal their input)
   * - DR-17
     - With no idle cycle after a line, the next row's first pixel reaches the accumulator in the cycle after the line's last pixel, and clears and overwrites column 0 of the slot that the column 0 copy has not read yet. On the R08 RTL, which needs 16 idle cycles, gapless lines set ``ERR_GAP`` and the chroma of the grid rows built from them was wrong.
     - high
     - The accumulator works 8 cycles behind stage 1 through a delay line outside the output latency, so the copy's eight reads come before the new row reaches column 0. ``ERR_GAP`` is removed and ``STATUS`` bit 4 reads 0.
     - ``workload`` (no idle cycle at all), every run with gapless lines and frames, ``gap`` (gaps of 0 to 40 cycles)
   * - DR-18
     - A row job that starts with the new row's first accumulate can read a column of the row that just ended before that row's last pixels are written, because the accumulate pipeline writes two cycles after the accumulate and the row's last column can hold a single pixel. In a gapless 129 x 385 frame at 128-pixel cells, the job of grid row 1 read column 0 of raw row 2 before its last pixels landed, and 4 cells of bins 0 and 1 were wrong by up to a fifth of their confidence (``pix_reset``, first version of the change).
     - high
     - Row jobs and tail jobs start 11 cycles behind stage 1, three cycles after the new row's first pixel reaches the accumulator.
     - ``gap`` and ``pix_reset``, which both fail with jobs started 8 cycles behind stage 1 (gapless 129-pixel lines at 128-pixel cells); ``sizes`` and ``frames`` pass with that fault
   * - DR-19
     - The blend read the active strength in stage 9. A start of frame right behind the last pixel changed it while that frame's last eight pixels were still in stages 2 to 8, so they were blended with the next frame's strength.
     - high
     - The strength goes down the pipeline with its pixel from stage 2 to stage 9.
     - ``gap`` (a start of frame right after the last pixel together with a committed change of strength, cell size and bins), ``random``
   * - DR-20
     - A start of frame right after the last pixel changes the grid descriptor, the bins and grid use. Any stage after stage 1 that read them would mix two frames.
     - medium
     - Checked and found sound: the descriptor and the bins are used only in stage 1, and grid use enters the pass-through flag there, which goes with the pixel. The slice cache takes rows 0 and 1 at a start of frame whatever the descriptor says.
     - ``gap`` (a start of frame right after the last pixel with a committed change of cell size and bins), ``frames``
   * - DR-21
     - With no idle cycle, a line start can meet the previous line's last column shift or pending column read in the slice cache, and the grid store's write buffer can wait behind three consecutive slice reads.
     - medium
     - Checked and found sound: the line start wins, the shift still serves the previous line's last pixel, and the dropped read was for a column that line no longer reaches. The write buffer waits at most four cycles, and the filter sends a column at most every 8 cycles (every 28 cycles from release 1.1).
     - every run with gapless lines
   * - DR-22
     - At the end of a frame the tail jobs must not start before the last line's writes, and oversize, short and tall frames must keep their rules when the next frame follows at once. A frame below the legal size can end before the delayed job of its own start of frame begins, and the job then takes the next frame's build fields.
     - medium
     - Tail jobs start 11 cycles behind stage 1, as in DR-18. Oversize and tall frames are unchanged, since they act in stage 1. The output chroma of a frame below the legal size, and of the next frame, stays unspecified, and the frame after that is checked again.
     - ``tall``, ``sizes``, ``frames`` (gapless starts of frame), ``random``
   * - DR-23
     - A reset in the first or last cycle of a line could leave pixels in the new delay lines or a half-done column 0 copy.
     - medium
     - The delay lines' valid bits are reset with the pixel domain, like the copy and the jobs. A ring reset does not touch the pixel pipeline.
     - ``gap`` (a pixel reset and a ring reset asserted in the first and in the last cycle of a line), ``pix_reset``, ``ring_reset``
   * - DR-24
     - After a 32-cell-wide frame, a frame one pixel over one cell wide keeps the accumulator in column 0 for all but one pixel of each line. It read its macro for every pixel, so the even macro of its slot was busy in 64 of every 65 cycles, and the frame's first tail job, which reads that slot at every even column, got about one read a line. The job was still running when the narrow frame's first row job replaced it, and the wide frame's last two grid rows were left unfinished. On the release 1.0 RTL a 2048 x 193 frame at 64-pixel cells followed by a 65 x 193 frame gave wrong chroma from line 161 of the narrow frame, which is sliced against those rows.
     - high
     - An eight-entry column cache in the accumulator, one sum for each bin, written with the macro. A pixel whose sum is in the cache, or in flight, does not read the macro, so a column visit reads it at most 8 times and the filter has the port in the other cycles (see :doc:`spec_build`, section Column cache).
     - ``wide`` (that pair, its narrow frame in a pattern that puts the same bins at both ends of each cell row's columns, and a 65 x 193 frame sliced against its grid), which fails on the release 1.0 RTL; ``make bench-narrow``, every width from ``CS + 1`` to ``2 * CS`` after a 32-cell-wide frame at both cell sizes, outside the sign-off runs
   * - DR-25
     - The first stage of each synchronizer was a plain flop outside the chains, so ``scan_en`` did not switch off its input from the other clock. In shift it kept sampling a register of the other clock, a functional path that shift does not use. Once the shift constraints timed both clocks as one tester clock, two of them (``u_config.u_req_sync.meta_q``, ``u_config.u_count_ack_sync.meta_q``) missed hold in shift by up to 190.7 ps at ``SS_aged`` on the R10 layout, because the ``ring_clk`` registers are clocked about 230 ps before the ``pix_clk`` registers.
     - medium
     - The layout stitches each first stage as a scan flop directly in front of its own second stage, so ``scan_en`` switches its input off in shift, and its output still reaches no flop but the second stage (see :doc:`dft`, section Chains). The RTL is unchanged.
     - ``make scan-check`` (each first stage is a scan flop in front of its own second stage), ``make shift-paths`` (no path between the clocks in shift but the lock-up latch's), the sign-off's slack check in shift
   * - R1.1-A
     - A job that reads the slot being overwritten can be only one column ahead of the accumulator, so the shared filter's budget is one column of all bins in the 64 cycles that the accumulator spends in a column at 64-pixel cells, not an average over the row. A frame 1,985 pixels wide at 64-pixel cells and eight bins, whose last column is one pixel wide, leaves no margin with eight quotients of 7 cycles on one divider pair, and a radix-2 divider misses at any bin count.
     - high
     - Radix-4 dividers with the load overlapped, 7 cycles a bin: one pair at six bins (42 cycles a column), two at seven and eight (28). The job reads columns 0 to 2 at once, so it starts 50 cycles ahead at column 1, and gains 22 cycles a column at six bins (:doc:`spec_build`, section Schedule).
     - ``make bench-schedule``: the bound R1.1-A check on every test, smallest lead 51 cycles with legal frames (``workload`` and every test with 64-pixel cells and gapless lines, including ``wide`` at 2,048 pixels) and 1 cycle in a job that a burst of small frames cuts (``cut``), with the column 0 copy's one read behind the accumulator after three 1 x 1 frames (``cut_tiny``) counted apart; it fails on a copy whose jobs start 400 cycles late (``make bench-schedule-test``)
   * - R1.1-B
     - A shared divider pair still works on a job's last column when the next job must start. The smallest legal frame (65 x 193 at 64-pixel cells) has a one-line last row, whose row job for grid row 1 starts 65 cycles before the first tail job. A tail that replaces the running job leaves grid row 1 without column 1 while ``GRID_VALID`` is set.
     - high
     - A job ends at its last step. Its last columns wait in a sum buffer and in the dividers while the next job starts, and the filter's datapath clock stays on until the last cell is written.
     - ``make bench-schedule``: the bound R1.1-B check (no job replaced before its last step, every column of every written row reaches the grid store) on every test, with the jobs that bursts of small frames cut counted as excused, 44 cycles at the least between a job's end and the next event (``wide``, ``frames``, ``gap``); ``gap`` and ``workload`` (65 x 193 frames back to back), ``wide`` (65 x 193 after 2,048 x 193)
   * - R1.1-C
     - See DR-24, found in the same review.
     - high
     - See DR-24.
     - See DR-24.
   * - R1.1-D
     - With one sum buffer, a job's flush column waits for the dividers to take the column before it. At 65 x 193 the row job for grid row 1 then ends only 3 cycles before the first tail starts, and with a divider one cycle slower the tail replaces it: the ``wide`` run's 65 x 193 frame loses a column, and ``frames`` and ``gap`` give wrong chroma.
     - high
     - Two sum buffers. The flush column takes the second, so the job ends 20 cycles after its first step whatever the dividers are doing, and the first tail finds the first buffer free again.
     - ``make bench-schedule`` (44 cycles between the row job's end and the tail); ``make bench-jobs-test``, which runs ``wide`` on a copy with one buffer and the slower divider and passes only when the R1.1-B check fails
   * - R1.1-E
     - A read request clears the valid bits of the words it names whenever it is granted, whether or not the filter takes the data. A column that waits for a free sum buffer with its request raised would clear its bins in every granted cycle, and read them as zero once it goes on.
     - high
     - The request is raised only for a step that can be taken in that cycle but for the grant: not while the copy has the port, and not while the column waits for a buffer.
     - every test, whose cells would differ from the model's; ``make bench-stream``, the grid writes of every run of release 1.0.1 equal to release 1.0.1's
   * - R1.1-F
     - A job cut in the middle of a column, which only input that breaks the frame rules causes, would leave a buffer partly filled and the dividers waiting for a round that never comes, and every later column would be taken a round out of place, so frames after a legal one would still be wrong.
     - medium
     - A cut clears the stage valid bits, both buffers and the dividers. The column state ring needs no clear, because each job fills it afresh at its column 0 in whatever turn it has.
     - ``+test=cut``: jobs cut by small frames in each phase, one in a column with a buffer full and the dividers busy, and the legal frames after them exact; it fails on a copy without the clear (``make bench-runs-test``).
   * - R1.1-G
     - A job cut by a frame below the legal size leaves the words that it had not yet read in the slots, and the next frame's tail jobs clear only that frame's own columns. When the last small frame is narrower than the legal frame after it, that legal frame adds its first raw rows to the old words, and the frame after it, whose chroma the interface specifies, is sliced against a wrong grid. A 512 x 385 frame at 128-pixel cells, a 20 x 1 frame, then 512 x 385 frames: the second legal frame after the small one is wrong from its first pixel (Cb 291 and Cr 738 for 303 and 723). Found by the directed cut bench of release 1.1. Release 1.0.1's RTL gives the same mismatch, so the fault is older than the shared filter.
     - low
     - Fixed in release 1.2 (an RTL change after freeze). A first tail job clears every valid bit from its flush column up in all three slots when it starts, column 0 excepted, and the two tail jobs clear the columns below as before, so a pair of tail jobs that runs to its end leaves every slot clean whatever came before (:doc:`spec_build`, section Recovery after a small frame).
     - ``+test=cut_narrow`` (a 20 x 1 frame between 193 x 193 frames at 64-pixel cells) and case G of ``make bench-recovery`` (the row's own sequence at 128-pixel cells), both failing on release 1.1's RTL (``make bench-recovery-test``, ``make bench-runs-test``)
   * - R1.2-A
     - A clear range taken from the cut job's fields is wrong for frames of 11 pixels or fewer. The build fields (slot, columns, row) are single registers written at each start of frame and read 11 cycles later with ``build_valid``, so a start of frame within 11 pixels overwrites them. 512 x 385 at 128-pixel cells, one 8 x 1 frame, then 512 x 385 frames with no gaps: a cut that clears by the fields clears the wrong slot and at most column 0, and the second legal frame is wrong as in R1.1-G.
     - high
     - No clear range is taken from a field that can be overwritten. The clear at a first tail's start and the job's reads take ``Wc`` from the same register, so together they cover every column whatever its value, and the job that starts with overwritten fields is itself replaced within 11 cycles by the event of the frame that overwrote them.
     - ``+test=cut_tiny`` (an 8 x 1 frame, and a burst of three 1 x 1 frames) and case A of ``make bench-recovery`` (512 x 385, 8 x 1, then 512 x 385 frames, and 1 x 1 bursts), which fail on release 1.1's RTL
   * - R1.2-B
     - The pending second tail job lives only in ``last_valid_q``, which any new event overwrites, also in the cycle of the first tail's last step. The R1.1-G case still fails when a cut clears only the running first tail's range, since the large frame's rows 2 and 3 lie in the slots that only the second tail clears; and 512 x 385, a one-line frame of about 103 pixels, then 512 x 385 twice.
     - high
     - The clear at a first tail's start covers all three slots, the second tail's included, so losing the second tail leaves nothing that the next pair does not clear. Column 0 is never cleared by it, since ``row_start`` owns that column, and no job that an event replaces can clear a word of the new frame, whose first write comes in the cycle of the event.
     - ``+test=cut_narrow`` (a 104 x 1 frame whose end event comes in the cycle of the first tail's last step) and cases B1 and B2 of ``make bench-recovery`` (one-line frames of 95 to 110 pixels between 512 x 385 frames), which fail on release 1.1's RTL
   * - R1.2-C
     - "The highest column written since the slot was last cleared" has no single moment of clearing, since a slot is cleared column by column over up to about 1,400 cycles and the job can be cut. 2048 x 257 at 64-pixel cells, 20 x 1, 20 x 1, then 2048 x 257 twice (a record reset at a row start or job start); and 2048 x 257, 640 x 1, 3,000 idle cycles, 20 x 1, then 2048 x 257 twice (a record reset when the job ends).
     - medium
     - No record is kept. Every valid bit from the flush column up is cleared in one cycle at each first tail's start, and the job's own width is unchanged.
     - ``+test=cut_idle`` (two 20 x 1 frames, and a 640 x 1 frame, 3,000 idle cycles and a 20 x 1 frame, each also with a pixel reset in the gap, between 193 x 193 frames) and case C of ``make bench-recovery`` (the row's 2048 x 257 sequences), which fail on release 1.1's RTL
   * - R1.2-D
     - A row start clears column 0 of its slot, but a write in the same cycle won. That write belongs to an earlier row, since the new row's first pixel is written three cycles after its row start, and three one-pixel frames in a row bring the same slot back within those three cycles. The pixel of the 1 x 1 frame three back then stays in the legal frame's first raw row. 193 x 193 frames at 64-pixel cells with a burst of three 1 x 1 frames between them: the second legal frame differed from the model by one in Cb or Cr from its first line, on the RTL with the fix of R1.1-G (``ac3f27c``). Found by ``+test=cut_tiny``, which was written for R1.2-A.
     - medium
     - The row start's clear wins over a write in the same cycle (:doc:`spec_build`, section Valid bits).
     - ``+test=cut_tiny`` and case A of ``make bench-recovery``, which fail on ``ac3f27c`` and pass from ``965732c`` on

The budgets pass also found the accumulate loop's slack nearer 120 to 180 ps than the 250 ps first stated, because of the six-way macro select. The plan's figure was corrected, and the loop's placed slack is reported in the run records.

Checked and found sound for release 1.1: 128-pixel cells (the accumulator spends at least 128 cycles in a column), the grid store's write buffer (a column at most every 28 cycles against at most three consecutive slice reads), the column 0 copy's use of the port, configuration changes at a frame boundary (each step carries its job's filter taps and each sum buffer its column's settings), and a pixel reset in the middle of a job (every control register of the filter returns to idle in one cycle).

Checked and found sound: the 63-bit sums (16,384 x 1023 is below ``2 ** 24``) and the 15-bit count, memory capacity at 128-pixel cells, the parity banking of the eight corners, the one-row-behind overwrite, the 12-cycle latency split, port budgets against the mean clock arrival, pin counts on each edge, the IR drop of an M9 grid at 20 um pitch (about 0.4% per rail), scan chain lengths, and the size of the sign-off run.
