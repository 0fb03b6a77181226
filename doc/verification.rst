Verification
============

The block is verified by one self-checking testbench, ``natal_cnr_tb``, written from :doc:`interface` and :doc:`spec` alone. It drives the pixel stream and the ring, stands in for the rest of the ring, and compares every bit of ``pix_out_*`` and ``ring_out_*`` in every cycle with a bit-exact reference model. The design is instantiated once, as ``dut``, with its default parameters, so the bench runs with six luma bins.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``model/cnr_model_pkg.sv``
     - Reference model. ``cnr_frame`` accumulates a frame and builds its grid (blur with edge replication, division, confidence). ``cnr_grid`` holds a stored grid with its descriptor and slices and blends a pixel. ``cnr_pixel_model`` keeps the frame state, ``GRID_VALID``, the sticky ``ERR_SIZE``, ``FRAME_COUNT``, the shadow configuration and a time-stamped history of the status fields. ``cnr_ring_model`` is the ring node and register file, with staging and the ring side of the commit.
   * - ``tb/cnr_stim_pkg.sv``
     - Stimulus: a seeded generator that every simulator draws alike, frame descriptions with their gaps, and pixel patterns (scene, bin-edge sweep, noise, extremes, dark seams, column-edge bins).
   * - ``tb/natal_cnr_tb.sv``
     - Clocks, resets, pixel and ring drivers, the two monitors and checkers, the figures and the runs.
   * - ``tb/ICGx4_ASAP7_75t_R.sv``
     - Behavioural clock gate for the two-state simulator, which cannot run the kit's model. The four-state run uses the kit's own model, and the sign-off brings its own.
   * - ``tools/bench.mk``
     - Build and run commands, the four-state and random-start variants, and the full-size run.

``pix_clk`` runs at ``+period_ns`` (0.909 ns) and ``ring_clk`` at 20 ns, with a phase offset of 3.217 ns, so the two clocks drift slowly against each other. Inputs are driven at falling edges and outputs are compared at the next falling edge. After every rising edge the pixel inputs fall back to an idle cycle with random content on the data and flag inputs, which the block must ignore. Idle ring cycles carry random content with ``ring_in_valid`` at 0 in the same way.

The bench keeps its own copy of each reset synchronizer, so a domain is taken to be in reset at edge ``n`` when its reset port was low at edge ``n - 2``. Nothing is judged before a reset has acted, so the bench also runs from random or all-ones initial state.

Changes since release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench and model of release 1.0.1 (commit ``d0109a9``) were locked until release 1.2. Every test and every check of that bench stays, and every test of its twelve runs is still run. The diff of ``tb/`` and ``model/`` against ``d0109a9`` (``git diff --numstat d0109a9 HEAD -- tb model``, read at ``73330c8``) removes and loosens no check:

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - File
     - Added
     - Removed
     - Removed lines
   * - ``model/cnr_model_pkg.sv``
     - 14
     - 2
     - the comment of ``too_small()`` and its return statement, which now also counts a frame cut short by a start of frame inside a line
   * - ``tb/cnr_stim_pkg.sv``
     - 36
     - 1
     - ``PATTERN_COLUMN_EDGES``, which gains a comma because three patterns follow it, so the other patterns keep their values
   * - ``tb/natal_cnr_tb.sv``
     - 323
     - 22
     - the three lines of the watchdog's limit, now given by ``part_limit_us()`` with the same values for each test and summed over the tests of a run; the ``case`` that starts the test (16 lines), now in ``run_part()`` with the same entries and the same failure on an unknown name; and the comment, the header and the ``pixel_reset`` call of ``reset_with_commit`` (3 lines), whose fork is now ``commit_across_reset`` (``9cd6f9d``), shared with the recovery cases and called with the same arguments, the comment and header standing again below it

The model's ``too_small()`` is the only changed check. A frame cut short by a start of frame is now measured as far as it came, the columns its first line reached and every line it began, as the design measures it, and counts as below the legal size, so the chroma of the frame after it is open. No run of release 1.0.1 cuts a frame short in this way. Before the runs were joined (``081d4a1``), the bench and model of ``d0109a9`` and those of the bench then in use gave the same pixel cycles, the same checked, sliced and open pixels and ``BENCH PASS`` on each of the twelve runs of release 1.0.1, built with the RTL of ``ac3f27c``. The bench's new lines add the tests of release 1.2, the check that the frames they name are exact, their patterns, and runs of several tests in turn (section Runs).

The sign-off allows at most twelve runs, so the bench joins tests into runs. Of release 1.0.1's runs, ``ring_reset`` and ``ring`` are now one run, and so are ``random +seed=1`` and ``random +seed=2``. The eight tests of release 1.2 make two runs of four. The first test of each run has the stimulus that it had as a run of its own, and a later test begins from the state that the test before it left, with no reset between them. The single tests still run alone with ``+test=NAME``, as the must-fail targets run them.

Checks
------

Every pixel accepted at rising edge ``n`` is given to the model, and its prediction is compared right after edge ``n + 12``. A reset edge empties the prediction line, so the outputs must be 0 from the second edge after the port goes low. Valid, flags and luma are always compared exactly. Chroma is compared exactly except where the interface leaves it open (see below). In a cycle with ``pix_out_valid`` at 0 every other output must be 0.

Every ring output is compared right after the edge that sampled the flit. An idle cycle must give all zeros, a request with a nonzero hop count must pass with the count less one, and a response must pass unchanged. A taken request is predicted from the register file, with these tolerances:

* ``COMMIT_PENDING`` is 1 until the pixel domain has taken the commit and two ring cycles more, then it may read either value. The first answer that shows it clear (a read of 0, or a done write to a staged register) is taken as the moment it cleared, and it must clear within 40 ring cycles.
* A commit write is expected refused when the pixel domain was in reset through the whole status window below, and done when it was out of reset through it. Otherwise either answer is accepted, and a done commit is then followed.
* Each ``STATUS`` field must show a value that the pixel domain held between 9 ring cycles before and 1 ring cycle after the read, which is the 8-cycle age of the interface with one cycle for the synchronizer edges. Bits 4 to 15 must read 0.

The bench also fails when a start of frame after a pixel reset misses the first accepted edge, when no flit is sampled at the first accepted ring edge, when no filtered pixel was compared, on an unknown value of a control output after reset, and on its watchdog (900 us of simulated time, 1500 us for ``wide`` and ``tall``, 40,000 us for ``full`` and 250,000 us for ``narrow_sweep``). A run stops after 200 mismatches (``full`` after the first) and prints the first 20 with the edge, the expected and the received value, and the frame, column and line of the pixel.

The workload run prints ``FIGURE latency_cycles`` (from the first accepted start of frame to the first valid output) and ``FIGURE pixels_per_kcycle`` (valid outputs in the slots that the measured latency gives for the input, per 1000 input pixels). Its input is one stream with no idle cycle from the first pixel to the last, and the run fails if the stream holds one. Every run prints how many lines and frames started in the cycle after an end of line.

Running
-------

``tools/bench.mk`` builds the bench and runs every plusargs entry of ``design.json`` with ``+period_ns=0.909`` added, as the sign-off does. A run passes when its last line is ``BENCH PASS``. Its targets are:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Runs
   * - ``bench``
     - every run in the two-state simulator (the sign-off's build)
   * - ``bench-4state``
     - every run in the four-state simulator with the kit's cell models, which also fails on an unknown value in any compared output
   * - ``bench-random-start``
     - every run with all variables of design and bench filled at random (two seeds) and then with all ones, as the gate-level runs start
   * - ``bench-full``
     - the ``full`` run in the two-state simulator, which is not one of the sign-off's runs (see below), also as ``make bench-full``
   * - ``bench-recovery``
     - the recovery cases of the design review at their own sizes, side by side, which are not sign-off runs (section Jobs cut by small frames), also as ``make bench-recovery``

Logs are written to ``build/tb/logs/``, one for each run, with a summary of run times.

Readings of the interface
-------------------------

Where the interface can be read in more than one way, the bench takes the reading below.

* A node registers each flit once. A flit sampled on a ``ring_clk`` edge is on ``ring_out_*`` right after that edge, so that every node adds exactly one cycle to the ring.
* A write to ``ID`` or ``STATUS`` may be refused or done with the register's value. The current RTL refuses both, and the ``ring`` run prints the answer it saw.
* A frame that starts while ``GRID_VALID`` is 0 is checked as a pass-through frame, also after a frame that was too small.
* A line or a frame that follows the last pixel of the previous one at once is driven at the rising edge right after the edge that took that pixel. Gaps are counted in idle cycles between the two edges.
* A reset asserted in the cycle of a line's first or last pixel goes low at the falling edge that puts that pixel on the port. That pixel and the next are accepted, and the domain is in reset from the second rising edge. A ring reset asserted there meets ``ring_clk`` at whatever phase the two clocks have then.
* The first frame after a pixel reset uses the default configuration. A commit that is pending across the reset is taken no earlier than the first accepted edge, and a shadow written together with a start of frame is not used by that frame.
* After a too-large frame the next frame passes through, and the frame after that is checked against the grid of the frame between them.
* A frame that a start of frame cuts short inside a line counts as a frame below the legal size. Its grid is measured as the design measures it, with the columns its first line reached and every line it began, which decides the lines of the next frame that pass through below the grid.

The bench never lets a commit race a start of frame. It holds the next start of frame from the commit write until ``COMMIT_PENDING`` reads 0, except for the start of frame at the first accepted edge after a pixel reset. A change for the next frame is therefore committed during the frame before, and the start of frame that takes it can still follow that frame's last pixel at once.

Runs
----

Each run is one plusargs entry of ``design.json``. A run is one test or several in turn (``+test=NAME,NAME:SEED,...``), and a seed after a colon seeds the stimulus generators again before that test. After each test the bench drives ``LATENCY + 8`` idle cycles, so that its last outputs are compared before the next test starts. A test that names frames that must be exact must compare at least one sliced pixel of its own kind in them, or the run fails, and the watchdog allows the sum of the limits of the run's tests. Lines and frames follow each other with no idle cycle, unless the table says otherwise. The first frame after a reset passes through. Pixel cycles are the ``pix_clk`` cycles of the test run alone, at commit ``bfd02d1`` for the tests of release 1.0.1 and at ``49213a0`` for the others.

.. list-table::
   :header-rows: 1
   :widths: 16 58 14 12

   * - Test
     - Contents
     - Pixel cycles
     - Review rows
   * - ``+test=workload``
     - Four 320 x 200 frames at 64-pixel cells as one stream of 256,000 pixels with no idle cycle. Gives the figures and the activity for power.
     - 257,000
     - DR-1, DR-7, DR-17
   * - ``+test=cells``
     - 160 x 385 and 160 x 130 at 128-pixel cells, then 96 x 200 frames at 64-pixel cells with bins from offset 100 and width 64, then bins from offset 37 and width 32, then bins from offset 640 and width 512, which leave every luma in bin 0, then 130 x 100 back at 128-pixel cells. The sweep pattern puts luma at 0, 1, 2, 1021 to 1023, at every bin edge, one either side of it and at each bin centre. Each change of cell size or bins is followed by a pass-through frame.
     - 212,000
     - DR-10
   * - ``+test=pix_reset``
     - 129-pixel frames at 128-pixel cells. A pixel reset in mid-line with a commit launched just before it, after one and after two earlier commits, the second with ``CLEAR_ERRORS``. The start of frame comes at the first accepted edge, and the frame after it is checked with the committed configuration. Then a commit during a long pixel reset, which must be refused, and ``PIX_IN_RESET`` and ``FRAME_COUNT`` read back.
     - 217,000
     - DR-3, DR-5, DR-18
   * - ``+test=late_reset``
     - Six commits at 128-pixel cells, each followed by a pixel reset that starts 4.05 to 5.91 ring periods after the edge that samples the commit, while ``COMMIT_PENDING`` still reads 1, and lasts 2 to 12 ring periods. Two 129 x 385 frames follow each, and both must use the committed settings (section Commit crossing and late pixel resets).
     - 600,000
     - interface, Where requests meet
   * - ``+test=restage_reset``
     - Three commits of 64-pixel cells, each followed by a pixel reset 2.55, 2.7 or 2.85 ring periods after the last read of ``COMMIT_PENDING`` 1, with every staged register written anew as soon as the read of 0 is back. Two 129 x 385 frames follow each, and both must use the committed values, not the new staging.
     - 300,000
     - interface, Where requests meet; control mutant 94 of ``1bfe5bc``
   * - ``+test=clear_window``
     - A commit with ``CLEAR_ERRORS`` sampled 35 ``pix_clk`` cycles before the last pixel of a one-line frame of 2049 pixels at 64-pixel cells, which is too large there. ``ERR_SIZE`` must read 1 afterwards, because the commit clears it once, when the pixel domain takes it. Two 129 x 193 frames follow.
     - 53,000
     - control mutant 110 of ``1bfe5bc``
   * - ``+test=ring_reset``
     - 81 x 193 frames at 64-pixel cells. A ring reset on the edge after a commit write, with a read in every cycle around it, after one and after four earlier commits. The shadow must keep the commit and staging must read its defaults.
     - 68,000
     - DR-3
   * - ``+test=ring``
     - Requests and responses of every hop count, reads and writes of all 64 addresses, refused values and the edges of allowed ones, writes while a commit is pending, and 600 random flits with status reads, over 81 x 193 frames.
     - 50,000
     - DR-3, DR-6
   * - ``+test=sizes``
     - A 3840 x 3 frame sliced against a 160-pixel grid at 128-pixel cells, then at 64-pixel cells a 3840 x 2 frame that is too large from column 2048, the pass-through frame after it, a checked frame and ``CLEAR_ERRORS``.
     - 145,000
     - DR-2, DR-22
   * - ``+test=wide``
     - 2048 x 193 and 2048 x 100 at 64-pixel cells (32 cell columns), both with the bin-edge sweep. Then 2048 x 193 followed by 65 x 193 with column-edge bins, whose first tail job was starved on the release 1.0 RTL, and another 65 x 193 frame sliced against the narrow frame's grid.
     - 1,020,000
     - DR-2, DR-24
   * - ``+test=tall``
     - 65 x 2048 (32 cell rows) and 65 x 2049 of Cb 900, which is too large from line 2048, at 64-pixel cells. Then two 256 x 520 frames at 128-pixel cells, the first of Cb 900, which start in the slots of the too-large frame's last raw rows.
     - 533,000
     - DR-1, DR-2, DR-15, DR-22
   * - ``+test=frames``
     - Frames of 65 x 193, 100 x 250, 130 x 300 and 97 x 257 at 64-pixel cells, with idle cycles inside lines, whose heights are not multiples of the cell size. Then 130 x 260 frames at 64-pixel cells whose 64-line bands of chroma swap sides from frame to frame, then a change of ``BIN_LOG2`` whose frame must pass whole while ``GRID_VALID`` reads 0, grey at luma 512 sliced against grey below luma 384 (every output within 2 of 512), and a 130 x 520 frame after a 130 x 260 one, whose lines from 320 on must equal their input. The last three checks do not rest on the model.
     - 523,000
     - DR-1, DR-7, DR-11 to DR-14, DR-16, DR-20, DR-22
   * - ``+test=gap``
     - Frames of 65 x 193 and 81 x 193 at 64-pixel cells and of 129 x 385 at 128-pixel cells. Half of the frames have gaps of 0 to 40 cycles after their lines, a third of them 0. A ring reset asserted in the first cycle of a line and another in the last. Two changes of cell size, bins and strength, each committed during a frame without gaps and taken by a start of frame right after its last pixel. A pixel reset asserted in the first cycle of a line, and another in the last cycle of a line with the next line right behind it. ``STATUS`` bit 4 is read as 0 five times. The frames whose grids are used first have a dark seam in the last column of every 64 pixels, so that the accumulator's write of a row's last column 0 pixel lands on the first word that the next row job reads (DR-18).
     - 344,000
     - DR-17 to DR-20, DR-23
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Six frames of random size for the active cell size and random patterns. Half of the frames have gaps of 0 to 24 cycles after their lines, and half have idle cycles inside lines, drawn apart. Random commits (cell size and bins now and then), random foreign flits and status reads.
     - 162,000 and 193,000
     - DR-1, DR-10, DR-19, DR-22
   * - ``+test=edge_column``
     - At 64-pixel cells, three one-line frames of 2048 pixels, then 2048 x 193 and 2048 x 64. Column 31 holds only luma of bin 3 (section Directed tests).
     - 533,000
     - mutant 1
   * - ``+test=too_wide``
     - At 64-pixel cells, one line of 2049 pixels of Cb 1020 and Cr 3, too large from column 2048, then 65 x 64, 512 x 193 and 512 x 100. ``STATUS`` must show ``ERR_SIZE`` at 1 and ``GRID_VALID`` at 0 during the 65 x 64 frame.
     - 157,000
     - DR-15, mutant 110
   * - ``+test=copy_window``
     - Three frames of 73 x 257 at 64-pixel cells, whose last nine pixels of every line start the six bins in column 1.
     - 57,000
     - DR-11, mutant 99
   * - ``+test=reset_in_job``
     - Three pixel resets, at step 2 of columns 1, 2 and 3 of the first row job of a 193-pixel frame at 64-pixel cells. Each is followed by a 129 x 385 frame at the default 128-pixel cells and one sliced against it.
     - 373,000
     - mutant 23 of ``--seed 2``
   * - ``+test=cut``
     - A burst of ten frames below the legal size between 256 x 193 frames at 64-pixel cells, which cuts jobs in each phase, and a second burst whose last frame is wider than the legal ones (section Jobs cut by small frames).
     - 300,000
     - R1.1-F
   * - ``+test=cut_narrow``
     - 193 x 193 frames at 64-pixel cells, with a 20 x 1 frame and a 104 x 1 frame between them.
     - 187,000
     - R1.1-G, R1.2-B
   * - ``+test=cut_tiny``
     - 193 x 193 frames at 64-pixel cells, with an 8 x 1 frame and a burst of three 1 x 1 frames between them.
     - 187,000
     - R1.2-A, R1.2-D
   * - ``+test=cut_idle``
     - 193 x 193 frames at 64-pixel cells, with bursts of two 20 x 1 frames and of a 640 x 1 frame, 3,000 idle cycles and a 20 x 1 frame between them, and both bursts again with a pixel reset in the gap.
     - 342,000
     - R1.2-C

The tests of release 1.0.1 together are 3.31 million pixel cycles, against 3.44 million before the blanking was dropped, and the eight tests of release 1.2 are 2.14 million. The twelve runs of ``design.json`` are:

.. list-table:: Runs of ``design.json`` at ``081d4a1``, ``tools/bench.mk`` at a load average of about 12
   :header-rows: 1
   :widths: 40 24 18 18

   * - Run
     - Tests
     - Pixel cycles
     - Time
   * - ``+test=workload``
     - ``workload``
     - 256,560
     - 3.77 s
   * - ``+test=cells``
     - ``cells``
     - 212,137
     - 2.53 s
   * - ``+test=pix_reset``
     - ``pix_reset``
     - 216,736
     - 2.55 s
   * - ``+test=ring_reset,ring``
     - ``ring_reset``, ``ring``
     - 118,100
     - 1.66 s
   * - ``+test=sizes``
     - ``sizes``
     - 144,722
     - 1.99 s
   * - ``+test=wide``
     - ``wide``
     - 1,021,268
     - 13.62 s
   * - ``+test=tall``
     - ``tall``
     - 533,413
     - 7.45 s
   * - ``+test=frames``
     - ``frames``
     - 523,204
     - 8.05 s
   * - ``+test=gap``
     - ``gap``
     - 344,480
     - 3.67 s
   * - ``+test=random:1,random:2``
     - ``random`` with seed 1, then seed 2
     - 399,090
     - 6.25 s
   * - ``+test=edge_column,too_wide,copy_window,reset_in_job``
     - the four directed tests
     - 1,118,804
     - 17.19 s
   * - ``+test=cut,cut_narrow,cut_tiny,cut_idle``
     - the four tests of cut jobs
     - 1,015,481
     - 16.43 s
   * - All twelve
     -
     - 5,903,995
     - 85.2 s

Every run ends ``BENCH PASS``. The runs that hold the tests of release 1.0.1 took 51.5 s and the two runs of the new tests 33.6 s. A joined run takes about the pixel cycles of its tests run alone (118,100 against 118,268 for ``ring_reset,ring``), except ``random:1,random:2``. ``ring_reset,ring`` checks the same 117,531 pixels and 904 flits as its two tests alone, and the two runs of release 1.2's tests compare the same 368,787 and 446,210 sliced pixels in their exact frames as their tests alone at ``49213a0``. The second part of ``random:1,random:2`` draws its frames, configurations and ring traffic from generators seeded with 2, but it starts from the state and the timing that the first part left, so its frames are not those of the separate run with ``+seed=2``. The joined run checks 354,741 pixels and 400 flits with 17 commits, where the two separate runs checked 318,844 pixels and 369 flits with 22 commits. ``bench-4state`` and ``bench-random-start`` were not run on the twelve runs of ``design.json``.

Run time
~~~~~~~~

The sign-off's guide for the bench is 40 s in all. Up to ``5d77bf5``, the first candidate of release 1.2, the runs missed it by about a factor of two. Since ``d55e76e`` the valid bits of ``cnr_splat`` are updated in whole-vector operations, and the runs take about a third of the time (below).

.. list-table:: Times of the bench in the two-state simulator
   :header-rows: 1
   :widths: 36 22 14 28

   * - Runs
     - Commit of the bench
     - Load average
     - Time in all
   * - twelve runs of release 1.0.1
     - before release 1.2
     - about 11
     - 56 s, and 68 s in the sign-off's bench check
   * - twenty runs, one test each
     - ``ac3f27c``
     - about 5
     - 45.3 s
   * - twenty runs, one test each
     - ``965732c``
     - 13 to 14
     - 73.4 s
   * - twelve runs of ``design.json``
     - ``081d4a1``
     - about 12
     - 85.2 s
   * - twelve runs, sign-off's bench check
     - ``242a9ee``
     - about 15
     - 75 s
   * - twelve runs, sign-off's bench check of R19
     - ``df2f9ce``
     - about 14, beside three DRC draws
     - 147 s
   * - twelve runs, sign-off's bench check of R20
     - ``5d77bf5``
     - about 14, beside three DRC draws
     - 170 s
   * - twelve runs, sign-off's bench check, RTL of ``5d77bf5``
     - ``5d77bf5``
     - about 2
     - 75.5 s
   * - twelve runs, sign-off's bench check, whole-vector valid bits
     - ``d55e76e``
     - about 2
     - 24.7 s
   * - twelve runs, sign-off's bench check before the mutant draw, whole-vector valid bits
     - ``d55e76e``
     - about 11, beside a layout run
     - 23.1 s
   * - twelve runs, sign-off's bench check of R21
     - ``73411f7``
     - about 8, the sign-off's own jobs
     - 25.3 s

The sign-off's bench check at ``242a9ee`` passed with 16 of 16 items and noted ``the runs took 75 s in all; over 40 s makes gatesim and mutants slow``. The check before the ``--seed 2`` mutant draw noted 81 s.

Most of a run's time goes to the design and little to the bench. A profile of ``workload`` on the two-state build of ``965732c`` put about 70% of the samples in the design's valid-bit loop of ``cnr_splat``, which evaluates all 768 words at every rising edge of ``pix_clk`` whether or not a pixel is accepted. A scratch copy without the model and checks ran ``wide`` in the same 12.1 s as the bench. A bench whose checker looks up each frame's rules once a frame, instead of at every checked pixel, gained less than the spread between two runs of the same build, so it was not taken. The guide therefore needed a valid-bit update in ``cnr_splat`` that does not visit every word at every edge, which is a change of the RTL, or fewer pixel cycles. No test of release 1.0.1 was shortened, since every frame of those tests carries a check of its own. The new tests are short already: they use 64-pixel cells and legal frames with no more cell columns than their case needs, and the review's cases at their own sizes are left to ``make bench-recovery``.

The valid-bit update of ``d55e76e`` builds the set, the row start's clear, the first tail's clear past the flush column and the filter's read clears as 768-bit masks, by shifts of a one or of eight ones and by one spread of the 32 column flags over a slot's 256 words, where the RTL before visited the 768 words one by one. The logic is the same, shown in three ways:

- ``make splat-equiv`` (``tests/proofs/unit_equiv.py``) reads ``cnr_splat`` of ``5d77bf5`` and of the working tree with the clock gate and the macro wrappers as black boxes, pairs their registers, outputs and internal nets by name, and proves every pair from the others with Yosys's ``equiv_simple``: 4,637 pairs proven, none left, in about 60 s. Equal registers give equal outputs and next states, so from reset the two units are equal in every cycle. ``make splat-equiv-test`` runs it on a copy whose tail clear swaps the two parts of the column number (``tests/cases/splat_flush_swapped.py``), and it stops with 720 pairs unproven, all bits of ``word_clear``. Both are in CI.
- The sign-off's ``equiv`` check passed between this RTL and the netlists of R19 (synthesis and final), and ``make equiv`` proved R19's placed netlist equal to it.
- The bench's twelve runs pass, and the mutant check's default draw on this RTL has the same five survivors, by place and change, as on ``5d77bf5`` (25 of 30).

Synthesis does not read this RTL. It reads the RTL of ``5d77bf5``, extracted from the repository (``SYNTH_RTL_COMMIT`` in the Makefile), so the netlist and the layout stay those of R19: synthesis gives them again bit for bit. The synthesis tool draws its cells anew on any change of its input text, and on the new text the layout came out far from R19's (trial layouts in the R21 record). ``make synth`` stops when a file other than ``rtl/cnr_splat.sv`` differs from the frozen RTL, and ``make synth-freeze-test`` shows it stopping on a copy with one line added to ``cnr_input``. A change of the logic must move the frozen commit and lay the block out again.

Frames just over one cell wide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-narrow`` runs ``+test=narrow_sweep``, which is not a sign-off run. For each width from ``CS + 1`` to ``2 * CS`` it sends a frame of 32 cell columns and ``3 * CS + 1`` lines followed by a frame of that width and height with column-edge bins, and ends with one more narrow frame, so that every narrow frame is sliced against the wide grid before it and every wide frame against a narrow grid. Both cell sizes are run, 64 widths at 64-pixel cells and 128 at 128-pixel cells, in ten parts side by side.

The column-edge bins give the first pixel of every column the bin of the second or third last pixel of the column before, so that the accumulator's column cache meets both of its in-flight hazards at every column change, and use the last bin only in column 0 of every third cell row, so that an entry outlives the clear of its word.

.. list-table:: ``make bench-narrow`` at ``294da4e`` (RTL of ``a845e0d``), ten parts at three at a time
   :header-rows: 1

   * - Cell size
     - Widths
     - Pixels checked
     - Time of the part
   * - 64
     - 65 to 96
     - 13,158,161
     - 262 s
   * - 64
     - 97 to 128
     - 13,355,793
     - 270 s
   * - 128
     - 129 to 144, 145 to 160, 161 to 176, 177 to 192
     - 26,121,865, 26,220,425, 26,318,985, 26,417,545
     - 530, 537, 545, 517 s
   * - 128
     - 193 to 208, 209 to 224, 225 to 240, 241 to 256
     - 26,516,105, 26,614,665, 26,713,225, 26,811,785
     - 456, 454, 370, 359 s

Every part ended ``BENCH PASS``, with 238,248,554 pixels checked against the model in all, and the target took 1,614 s. On the release 1.0 RTL (``91e3bdc``) with the same bench, the part of widths 65 and 66 at 64-pixel cells stopped with ``BENCH FAIL 200 mismatches`` from its first narrow frame, the first at x 0, y 161 (Cb 277 for 274, Cr 749 for 758), the line from which the frame is sliced against the wide frame's unfinished rows. The ``wide`` run fails on that RTL in the same way, at frame 3, x 0, y 161.

Full-size frames
~~~~~~~~~~~~~~~~

The sign-off runs keep to a time budget, so they shrink the camera's sizes:

* The 1920 x 1080 class at 64-pixel cells is run as 2048 x 193 followed by 2048 x 100, which fills all 32 cell columns but only four cell rows. The 32 cell rows are run separately in ``tall`` with 65-pixel lines.
* A full-width frame of 3840 pixels at 128-pixel cells is only sliced (against a narrower grid), and a grid built from 3840-pixel lines is not checked.
* Frames are a few cells high, so a grid is at most 5 cell rows except in ``tall``.

``make bench-full`` runs the camera's sizes whole in ``+test=full``, which is not a sign-off run: three 3840 x 2160 frames at 128-pixel cells, three 1920 x 1080 frames at 64-pixel cells and one 3840 x 2160 frame at 64-pixel cells, as one stream with no idle cycle. Each change of cell size is committed during the frame before. The last frame is too large from column 2048 of its first line, so it passes through from there, and ``STATUS`` must show ``ERR_SIZE`` at 1 and ``GRID_VALID`` at 0 at its line 100. Every output pixel is compared with the model, and the run stops at the first mismatch.

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Design
     - Pixels
     - Time
     - Result
   * - RTL of ``754fcfc``, bench of ``bfd02d1``
     - 39,398,400 checked (20,738,048 sliced) in 39.4 million cycles, with 11,873 lines and 6 frames started in the cycle after an end of line
     - 620 s on one thread, load average about 11
     - ``BENCH PASS``
   * - RTL of ``b3feba6``, same bench
     - stopped at the first mismatch, edge 8544468, frame 1, x 24, y 65: Cr 742 for 741
     - 129 s
     - ``BENCH FAIL``, target exits with an error

The run takes about ten minutes on one thread, which is longer than the sign-off's bench budget allows, so it stays a separate target.

RTL before the change
~~~~~~~~~~~~~~~~~~~~~

The twelve runs were built against the RTL of commit ``b3feba6`` (R08), which needs 16 idle cycles after every line, with the bench of ``bfd02d1``. Every run fails. The counts below come from a copy of that bench that does not stop at 200 mismatches, and a pixel counts once however many of its outputs differ.

.. list-table::
   :header-rows: 1
   :widths: 18 20 12 50

   * - Run
     - Pixels wrong, of checked
     - Flits wrong
     - First mismatch
   * - ``workload``
     - 101,278 of 256,000
     - 0
     - edge 75007, frame 1, x 3, y 33: Cr 449 for 450
   * - ``cells``
     - 27,147 of 210,600
     - 0
     - edge 72136, frame 1, x 0, y 65: Cb 233 for 234
   * - ``pix_reset``
     - 33,057 of 214,793
     - 1
     - edge 58494, frame 1, x 0, y 65: Cr 385 for 386
   * - ``ring_reset``
     - 39,914 of 67,392
     - 0
     - edge 18750, frame 1, x 0, y 33: Cr 485 for 484
   * - ``ring``
     - 13,576 of 50,139
     - 41
     - ring edge 101: ``STATUS`` reads ``0x00010010``, bit 4 set
   * - ``sizes``
     - 16,377 of 144,160
     - 3
     - ring edge 4585: ``STATUS`` reads ``0x00050018``, bit 4 set
   * - ``wide``
     - 19,985 of 600,064
     - 0
     - edge 463308, frame 1, x 16, y 33: Cb 193 for 194
   * - ``tall``
     - 142,046 of 532,545
     - 1
     - edge 135715, frame 1, x 6, y 33: Cb 417 for 413
   * - ``frames``
     - 148,981 of 517,474
     - 2
     - edge 16948, frame 1, x 0, y 33: Cb 543 for 545
   * - ``gap``
     - 47,718 of 324,291
     - 9
     - ring edge 620: ``STATUS`` reads ``0x00020011``, bit 4 set, and the gap run's own reads of bit 4 fail 5 times
   * - ``random`` seed 1
     - 18,850 of 144,569
     - 9
     - ring edge 750: ``STATUS`` reads ``0x00010010``, bit 4 set
   * - ``random`` seed 2
     - 17,618 of 174,275
     - 12
     - edge 24296, frame 1, x 7, y 33: Cr 566 for 564

The wrong flits are all ``STATUS`` reads that show ``ERR_GAP``. The wrong pixels start in the first sliced frame, at the first line that takes weight from grid row 1 (line 33 at 64-pixel cells, line 65 at 128). Row 1 is the first grid row whose job takes column 0 from the copy, which the next row had already cleared and overwritten (DR-17).

Faults of the change
~~~~~~~~~~~~~~~~~~~~

Two faults of the change were inserted by hand in a copy of the RTL of ``754fcfc`` and run through the twelve runs of ``bfd02d1``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Fault
     - Runs that fail
     - First mismatch
   * - Row jobs 8 cycles behind stage 1, like the accumulator, as in the first version of the change (DR-18)
     - ``gap`` and ``pix_reset``, 200 mismatches each
     - ``gap``, edge 15682, frame 1, x 63, y 34: Cb 767 for 768. A row job read a word in the cycle that the accumulator wrote it, which the macro model answers with an unknown value (0 in two states).
   * - Stage 9 takes the strength of the active configuration, as before the change (DR-19)
     - ``gap`` (8), ``random`` seed 1 (7), seed 2 (14), ``ring_reset`` (14)
     - ``gap``, edge 55802, frame 3, x 58, y 192: Cb 517 and Cr 546 for 516 and 557, a pixel of the last line blended with the next frame's strength

The other runs pass with each fault. For the first fault these include ``sizes`` and ``frames``, which the design review names for DR-18.

Bound checks
------------

Four checks are bound into ``natal_cnr`` with ``bind`` from ``tests/bench/``, beside the bench, model and stimulus, which they leave unchanged. They read internal RTL signals, so they are not in ``design.json``'s bench, whose runs also take the netlists, and the sign-off never runs them. ``make bench-schedule`` runs every run of ``design.json`` in the two-state simulator as ``tools/bench.mk`` does, ``THREADS`` side by side. ``make bench-stream`` compares the grid writes over the twelve runs of release 1.0.1's own ``design.json`` only, read from ``d0109a9`` with ``git show``, because the runs added since send small frames and cut jobs, after which release 1.0.1 leaves words in the slots (R1.1-G). The release 1.0.1 RTL is taken from ``d0109a9`` with ``git archive`` into ``build/bench_check/release/src`` and built with the stream monitor. This RTL is built with the monitor and both schedule checks. Each build is made once and remade only when one of its sources changes. From an empty build folder the two targets take about 4 minutes at ``THREADS=4``. Logs, streams and the tables ``streams.tsv`` and ``schedule.tsv`` are in ``build/bench_check/``.

Grid write stream
~~~~~~~~~~~~~~~~~

``cnr_grid_stream_mon.sv`` writes every cycle with ``flt_wr_valid`` to a file, one line a write with the cycle, row, column and the 256-bit ``flt_wr_cells``. ``scripts/compare_grid_streams.py`` compares each run's stream with the release's: for every (row, column) address the ordered sequence of cells must be equal, and so must the count of writes, while the cycles and the order across addresses may differ. It prints one line a run and fails on any difference, naming the first address, which write of it, and the first bin that differs. ``make bench-stream-test`` changes a copy of the release stream of ``gap``, once with one bit of a bin 1 cell flipped and once with the last write to one address left out, and passes only when the comparison fails naming that address (``tests/cases/grid_stream_changed.py``).

This is the proof that the shared filter of release 1.1 computes the grid of release 1.0.1: on every run its writes equal the release's cell for cell (``streams: 12 of 12 runs equal``, 1,138 writes at commit ``10bc161``). The clear of the first tail jobs (section Jobs cut by small frames) leaves them equal (``streams: 12 of 12 runs equal`` with the RTL of ``ac3f27c``).

Schedule of the filter's reads (R1.1-A)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cnr_schedule_check.sv`` fails with ``$error`` when the filter reads an accumulator word after the accumulator's first write to it in the raw row being accumulated. It keeps one bit per 10-bit key ``{slot, column parity, column / 2, bin}``, set by the accumulator's write (``u_splat``'s stage 4, ``a4_valid`` and ``a4_key``) and cleared all at once when ``row_start`` brings the first pixel of a new raw row or frame to the accumulator's input, and by reset. It keeps its own copy of stages 2 to 4, in which each pixel carries the row it belongs to, so the previous row's writes in the three cycles after ``row_start`` do not set bits of the new row. The copy must equal ``u_splat``'s stage 4 in every cycle, or the check stops with an error. A granted read (``rd_grant`` with ``rd_req``, for each slot named, at ``{slot, rd_parity, rd_addr}``) fails when its word's bit is set or the new row writes the word in the same cycle. At the end each run prints the reads checked and the smallest lead, in cycles, from a row job's read of a word (a read in the same row) to the new row's first write to it. ``make bench-schedule-test`` builds a copy of this RTL in the build folder with the row jobs started 400 cycles late (``tests/cases/schedule_late_job.py``) and passes only when the check fails on ``gap``.

A read by the column 0 copy (``u_filter.copy_active_q``) of a word that the current row has written is counted apart and does not fail the check. The copy reads column 0 of a slot at the end of a line, and only frames shorter than the accumulator's 8-cycle delay (three 1 x 1 frames in a row) let it read a slot whose row the accumulator is still writing. After such frames the copy's words serve only a job without a row above. A job's late read is held until the job ends at its last step (``u_filter.job_done``), and fails then. It is counted apart when an event or a reset replaces the job first (``u_filter.job_cut``), since the cut clears the datapath and the read reaches no cell, and only frames below the legal size cut a job. Each run prints both counts on a line of its own (``CHECK schedule apart``). In the sixteen runs of ``make bench-schedule`` at ``c17e3d6`` (the twelve of ``design.json`` and release 1.0.1's four that they join), the joined cut run counts one copy read and one late read of a cut job, and every other run counts none. That late read, a first tail's read of column 0 of the slot that the next 1 x 1 frame had begun, appeared only once the cut tests ran in one run, which changes the slot in which the burst starts. The late-job copy still fails the check on ``gap`` (``make bench-schedule-test``).

Jobs of the filter (R1.1-B)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cnr_job_check.sv`` fails when a job is replaced before its last step (``u_filter.job_cut``), or when a column of a job that writes its row never reaches the grid store. Columns leave the filter in job order, so a job is judged at the first write of a later job's row, and a job still open when the run ends is judged once it has had 64 cycles a column. A write belongs to the first open job that writes and has the row written, because the second tail job of a frame too wide from its first line has row 0 and writes nothing. The output of a frame under two cells wide or four cells high, and of the next frame, is unspecified, so a miss in such a frame or in the two after it is counted as excused instead. Each run prints the jobs and cells checked, the cuts, and the fewest cycles between a job's last step and the event that starts the next job. ``make bench-jobs-test`` builds a copy with one sum buffer and a divider one cycle slower (``tests/cases/filter_schedule_changed.py``) and passes only when the check fails on ``wide`` with a replaced job.

Commit crossing and late pixel resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cnr_commit_copy_check.sv`` checks the rule of the commit crossing (:doc:`spec_control`, section Clock-domain crossings): at every ``pix_clk`` edge at which the pixel domain takes a commit, the registers that the shadow copies must equal their value at the previous ``pix_clk`` edge. A two-state, zero-delay simulation copies whatever they hold at the take, so the outputs cannot show a mixed copy. ``cnr_commit_copy_bind.sv`` names the commit registers of this RTL, and ``cnr_commit_copy_bind_staging.sv`` the staging registers that the RTL before ``1bfe5bc`` copied. Each run prints ``CHECK commit copy: N takes, M changed``.

Two tests of the bench drive the commit handshake at its reset corners. ``late_reset`` is also a part of the third run of ``design.json`` (``+test=pix_reset,late_reset,restage_reset,clear_window``), so the sign-off runs it, and ``ring_reset_take`` is not, since only the bound check sees what it tests:

- ``late_reset``: six commits, each followed by a pixel reset that starts 4.05, 4.40, 4.81, 5.21, 5.53 or 5.91 ring periods after the ring edge that samples the commit, while ``COMMIT_PENDING`` still reads 1, held for 2 to 12 ring periods, with ``CTRL`` read back to back meanwhile. Two 129 x 385 frames follow each, and both must use the committed settings.
- ``ring_reset_take``: a commit is kept up through a pixel reset, and ``ring_rst_n`` falls so that the ring edge at which the ring domain enters reset lies less than one ``pix_clk`` period before the pixel domain's first edge out of its own reset. The crossing check must count no changed take.

The model keeps a commit through a pixel reset that starts while the request is up, or within 3 ``ring_clk`` cycles of a read that shows ``COMMIT_PENDING`` 1 (interface, Where requests meet), and takes it again at the first pixel edge after the reset. For 5 ring periods from the start of such a reset it accepts ``COMMIT_PENDING`` 0 or 1 and ends nothing on a read of 0, since the ring side raises the request again only once ``PIX_IN_RESET`` has crossed its synchronizers, while the model has by then often taken the commit.

The control draw of the sign-off's mutant check on the RTL of ``1bfe5bc`` (R24) left three survivors in the mended handshake. Mutant 94 loads ``commit_cell_large_q`` at every ring edge, so that a commit taken again after a late pixel reset copies a cell size staged after the commit. Mutant 110 takes the commit on the acknowledge, one ``pix_clk`` cycle late and then in every cycle until the request falls, so that ``CLEAR_ERRORS`` clears ``ERR_SIZE`` for some 60 cycles. ``restage_reset`` and ``clear_window`` were written for them, and ``make bench-runs-test`` passes only when each stops with a mismatch on a copy with its mutant (``commit-94`` and ``commit-110`` in ``tests/cases/mutant_inserted.py``). Mutant 100 sets the watch to six edges instead of seven. A pixel reset that starts up to 3 ``ring_clk`` cycles after the last read of ``COMMIT_PENDING`` 1 at edge ``r`` is in the pixel domain's reset within two ``pix_clk`` cycles, reaches the second stage of ``u_pix_reset_sync`` by edge ``r + 5`` and is seen at edge ``r + 6``, the last edge of a six-edge watch, so the guarantee of the interface holds with either length. Later resets are those whose outcome the interface leaves open. That mutant is answered by this reasoning, not by a test.

``make bench-commit`` builds this RTL at six and eight bins with the check and runs both tests, and passes only when every run prints ``BENCH PASS`` and the check counts at least one take and none changed. ``make bench-commit-test`` runs the same on the RTL of ``1b3901d``, taken from git, and passes only when ``late_reset`` stops with a mismatch and ``ring_reset_take``'s check counts a changed take, at both bin counts. Both are steps of CI.

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

All three checks pass on every run at ``10bc161``. The grid writes are those of release 1.0.1. The job check's figures are those of ``332efcf``, which gives no write to a job that writes nothing. Before that commit ``sizes`` counted 4 cells excused instead of 2. At ``ac3f27c`` the twelve runs give the same figures. At ``49213a0``, with the RTL of ``965732c`` and the twenty runs of one test each that ``design.json`` then listed, ``make bench-schedule`` passed on 20 of 20 runs with 217,233 reads checked, and the twelve runs of release 1.0.1 gave the reads, leads, jobs and spare cycles below again. The jobs that bursts cut in the eight tests of release 1.2 are counted as excused (8 cuts in ``cut``, 4 in ``cut_tiny``, 3 in ``cut_idle``, 2 in ``edge_column`` and 1 in ``cut_narrow``), and ``cut`` gives the smallest lead of any run, 1 cycle, in a job that a burst cuts. The target was not run on the twelve joined runs of ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 14 16 18

   * - Run
     - Grid writes (addresses)
     - Reads checked
     - Smallest lead
     - Jobs and cells checked
     - Fewest spare cycles
   * - ``workload``
     - 70 (20)
     - 5,808
     - 51
     - 14, 70
     - 2,414
   * - ``cells``
     - 60 (8)
     - 11,694
     - 51
     - 30, 60
     - 139
   * - ``pix_reset``
     - 28 (8)
     - 10,326
     - 116
     - 11, 22
     - 108
   * - ``ring_reset``
     - 32 (8)
     - 5,424
     - 51
     - 16, 32
     - 60
   * - ``ring``
     - 18 (8)
     - 3,954
     - 51
     - 10, 18
     - 60
   * - ``sizes``
     - 62 (36)
     - 7,848
     - 51
     - 17, 62 (2 excused)
     - 139
   * - ``wide``
     - 332 (128)
     - 9,978
     - 51
     - 15, 330
     - 44
   * - ``tall``
     - 140 (64)
     - 32,940
     - 51
     - 70, 140
     - 2,027
   * - ``frames``
     - 218 (27)
     - 28,326
     - 51
     - 77, 218
     - 44
   * - ``gap``
     - 72 (8)
     - 19,002
     - 51
     - 34, 68
     - 44
   * - ``random`` seed 1
     - 52 (12)
     - 8,358
     - 51
     - 22, 52
     - 377
   * - ``random`` seed 2
     - 54 (12)
     - 8,364
     - 52
     - 22, 54
     - 95

The smallest lead, 51 cycles, is at column 1, bin 5, at 64-pixel cells: a job reads columns 0 to 2 at once, and the accumulator writes column 1 first 64 cycles after its row start. The fewest spare cycles, 44, fall between the row job of a one-line last row at 65 pixels and the first tail job of the next frame. No run cuts a job.

The two schedule changes that R1.1-A and R1.1-B rest on, a slower divider and a single buffer, were run as copies of the RTL (``tests/cases/filter_schedule_changed.py``, ``make bench-jobs-test`` for the last):

.. list-table::
   :header-rows: 1

   * - Copy
     - R1.1-A smallest lead
     - R1.1-B fewest spare cycles
     - Result
   * - as built
     - 51
     - 44
     - both pass, all runs
   * - divider one cycle slower (8 cycles a bin)
     - 51
     - 44
     - both pass, all runs
   * - one sum buffer
     - 21
     - 3
     - both pass, all runs
   * - one sum buffer and the slower divider
     - 26 where measured
     - none
     - R1.1-B fails on ``wide`` (a job replaced 65 cycles after it started), and ``frames`` and ``gap`` give wrong chroma

Neither change alone makes a check fail, because the second buffer and the three columns read at once leave the margins above. The R1.1-A check fails on the late-job copy, and the R1.1-B check on the copy with both changes.

What they do not check:

* The stream is only the grid store's input. Cycles are ignored, so a filter that writes a column later, which changes what the slice reads in between, passes this check and is left to the bench's output compare. Jobs that write nothing (after a too-large frame), the clears of the slots and the read data are not compared, except through the cells of later rows. Equality is with release 1.0.1, not with the model.
* The R1.1-A check does not check the opposite order, that a row job reads the completed row only after the accumulator's last write to it (DR-18, checked by the ``gap`` run's output), nor that the column 0 copy reads before ``row_start`` clears the column (its lead is only measured), nor that every word is read and cleared once. A read of the copy behind the accumulator, and a late read of a job that is then cut, are counted, not judged, and what the jobs after such frames make of those words is left to the bench's output compare.
* The twelve runs of release 1.0.1 cut no job. The tests of section Jobs cut by small frames do, and the job check counts those cuts as excused, since they fall in a small frame or the two after it. Their reads of the slots are checked like any other.
* The checks see only the inputs of the bench's runs at six bins, in two states on the RTL. The lead and the spare cycles are the smallest these runs give, not a worst case found for legal input.

Seven and eight bins
~~~~~~~~~~~~~~~~~~~~

The release keeps six bins, and the bench and model check six. ``make bench-stream-bins STREAM_BINS=N`` copies both RTLs into the build folder with ``LUMA_BINS`` set to ``N`` in ``natal_cnr`` and compares their grid streams over the twelve runs. The model then disagrees with both from the first sliced frame, so every run stops at its limit of mismatches at the same time in both, and only the writes that both made before then are compared (``--prefix``): 254 writes at seven bins and 253 at eight, all equal, at ``10bc161``. This runs the second divider pair, but it is a short check, and the cells of seven and eight bins are not compared with a model.

Jobs cut by small frames
~~~~~~~~~~~~~~~~~~~~~~~~

After a frame below the legal size, or one cut short by a start of frame inside a line, the interface leaves the chroma of the next frame open, and from the second frame of legal size on every output must be exact again. Four tests of the bench check this rule, in turn in one run of ``design.json``. Each sends a legal frame, and then for every burst the burst itself, a legal frame whose chroma is open and a legal frame that must be exact, which is also the legal frame before the next burst. The small frames carry noise, and lines and frames follow each other with no idle cycle unless a burst says otherwise. A test fails on any output that differs from the model outside the open frames, when the model leaves chroma open in a frame that must be exact, and when no sliced pixel is compared in those frames.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Test
     - Legal frames and bursts
     - What the bursts do
   * - ``cut``
     - 256 x 193 at 64-pixel cells. ``256:1,18:1,256:1,60:1,256:1,40:1,12:1,20:1,12:129,256:2``, then one more exact frame, then ``20:1,320:1``.
     - The one-line frames of 60 pixels or fewer end before the tail jobs raised by their own start of frame, and the 12-pixel last line of the 12 x 129 frame cuts the row job that its first pixel started. The first burst ends with a frame as wide as the legal ones, the second with a wider one.
   * - ``cut_narrow``
     - 193 x 193 at 64-pixel cells, four cell columns like 512 pixels at 128-pixel cells. ``20:1``, then ``104:1``.
     - The 20 x 1 frame cuts the legal frame's first tail in column 1 and is narrower than the legal frames (R1.1-G). The event of the 104-pixel frame's end comes in the cycle of the first tail's last step, so it cuts no job, and the pending second tail is lost (R1.2-B). A line of 103 pixels cuts the first tail at step 5 of its flush column, and one of 105 the second tail at its start.
   * - ``cut_tiny``
     - 193 x 193 at 64-pixel cells. ``8:1``, then ``1:1,1:1,1:1``.
     - Starts of frame within 11 pixels of each other, which overwrite the build fields before the event reads them (R1.2-A). The three 1 x 1 frames bring the legal frame's row start to column 0 of a slot in the cycle in which the accumulator writes the pixel of the 1 x 1 frame three back there (R1.2-D).
   * - ``cut_idle``
     - 193 x 193 at 64-pixel cells. ``20:1,20:1``, ``640:1,idle:3000,20:1``, ``20:1,reset,20:1`` and ``640:1,idle:1500,reset,20:1``.
     - Two cut tail jobs in a row, and a frame wider than the legal ones whose tail jobs end in the gap, each also with a pixel reset before the last 20 x 1 frame (R1.2-C). A commit of the staged 64-pixel cells is launched right before the reset and taken after it, so the legal frames keep their cell size. The 20 x 1 frame at the first accepted edge after the reset uses the default configuration, and the first legal frame after it passes through.

The review's cases are run at 64-pixel cells with 193 x 193 frames, which have the four cell columns, and so the job lengths, of 512 x 385 at 128-pixel cells in 37,249 cycles instead of 197,120. ``make bench-recovery`` runs them at their own sizes with ``+test=recovery``, which is not a sign-off run. Its cases run side by side (``THREADS`` at a time):

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Case
     - Legal frames and bursts
     - This RTL
     - RTL of ``195466a``
   * - G
     - 512 x 385 at 128-pixel cells, ``20:1`` (R1.1-G)
     - ``BENCH PASS``, 8 s
     - frame 3, x 0, y 0: Cb 574 for 575
   * - A
     - 512 x 385 at 128-pixel cells, ``8:1``, then ``1:1,1:1,1:1`` (R1.2-A, R1.2-D)
     - ``BENCH PASS``, 15 s
     - frame 3, x 0, y 0: Cb 574 for 575
   * - B1, B2
     - 512 x 385 at 128-pixel cells, one-line frames of 95 to 102 and of 103 to 110 pixels, each followed by two legal frames (R1.2-B)
     - ``BENCH PASS``, 45 and 52 s
     - frame 3, x 0, y 0: Cb 574 for 575, after the 95-pixel and the 103-pixel frame
   * - C
     - 2048 x 257 at 64-pixel cells, the four bursts of ``cut_idle`` (R1.2-C)
     - ``BENCH PASS``, 66 s
     - frame 4, x 19, y 0: Cb 462 for 461

The times in the column of this RTL are from ``965732c``, with the cases side by side and 120 s for the whole target on a loaded machine. On ``ac3f27c``, before the fix of R1.2-D, case A failed at frame 8, x 2, y 0 (Cr 382 for 383), the second legal frame after the 1 x 1 frames, and with ``THREADS=1`` the cases took 135 s one after another. ``make bench-recovery-test`` runs them on release 1.1's RTL (``195466a``), taken from git into the build folder as the release 1.0.1 RTL is for ``make bench-stream``, and passes only when every case fails. There every case failed within 11 s, at the first pixel of the second legal frame after the first burst, but for C, whose first mismatch is the 20th pixel of that frame.

``make bench-runs-test`` runs ``cut`` on a copy of this RTL in which only reset clears the datapath (``tests/cases/filter_schedule_changed.py --keep-on-cut``), and the three recovery runs on the RTL of ``195466a``. Each passes the target only when it stops with a mismatch:

.. list-table:: Runs of small and cut frames
   :header-rows: 1
   :widths: 14 36 50

   * - Test
     - RTL of ``965732c``, bench of ``49213a0``
     - Copy, first mismatch
   * - ``cut``
     - ``BENCH PASS``, 148,223 sliced pixels compared in the three frames that must be exact
     - datapath kept on a cut: frame 12, x 0, y 0, Cb 228 and Cr 842 for 281 and 751, the second legal frame after the first burst
   * - ``cut_narrow``
     - ``BENCH PASS``, 74,497 sliced pixels compared
     - ``195466a``: frame 3, x 0, y 0, Cb 585 and Cr 371 for 583 and 373, the second legal frame after the 20 x 1 frame
   * - ``cut_tiny``
     - ``BENCH PASS``, 74,497 sliced pixels compared
     - ``195466a``: frame 3, x 0, y 0, Cb 585 and Cr 371 for 583 and 373, after the 8 x 1 frame
   * - ``cut_idle``
     - ``BENCH PASS``, 148,993 sliced pixels compared
     - ``195466a``: frame 4, x 0, y 0, Cr 731 for 730, after the two 20 x 1 frames

A monitor of the filter, bound in once outside the committed files, counted eight cuts in ``cut``: one row job (by the 12-pixel last line of the 12 x 129 frame, at column 0), five first tail jobs and two second tail jobs. Six fall inside a column. One of them, a first tail at step 4 of column 3, comes with a buffer full and the dividers busy, one comes with a buffer being filled, and the second tail of the first legal frame is cut at its flush column with both buffers full and the dividers busy.

``cut_tiny`` found a fault of the design against :doc:`interface`, section Frame size (R1.2-D). On ``ac3f27c`` the 8 x 1 frame was recovered from, but after the three 1 x 1 frames the second legal frame differed from the model from its first line, by one in Cb or Cr (frame 8, x 2, y 0, Cr 374 for 375), and case A of ``make bench-recovery`` failed in the same way. At 193 x 193 a burst of four 1 x 1 frames right after the first legal frame failed too, and bursts of one, two or three there passed, so the fault depended on the slot in which the burst started. A temporary monitor of the accumulator saw ``row_start`` clear column 0 of a slot in the cycle in which the accumulator wrote the same column of that slot, and the set won. That write belongs to the 1 x 1 frame three back, so its pixel stayed in the legal frame's first raw row. The R1.1-A check also stopped ``cut_tiny`` then, with a read of slot 1, column 0, bin 0 at cycle 112191 after the accumulator's first write to that word at cycle 112007 in the raw row that started at cycle 112004. From ``965732c`` on, the row start's clear wins over a write in the same cycle (:doc:`spec_build`, section Valid bits), and ``cut_tiny`` and case A pass. From ``49213a0`` on, the R1.1-A check counts the column 0 copy's read behind the accumulator apart (section Schedule of the filter's reads).

The tests do not check:

* Other bins and filter settings, or bursts other than those above. Frames at 128-pixel cells appear only in ``reset_in_job`` and ``make bench-recovery``.
* Which phase of a job each cut falls in. The tests see only the ports, and the phases above were seen once with the temporary monitor.
* The chroma of the burst and of the first legal frame after it, which the interface leaves open.

Coverage and mutants
--------------------

The figures of release 1.1 come from the sign-off at commit ``10bc161``. The mutant check was run with ``--only mutants``, once with the default draw and once with ``--seed 2``. The figures of R12 (release 1.0.1) come from ``signoff run`` with ``--only design,bench,coverage,mutants`` at ``e1662b5``, whose RTL is that of ``a845e0d``. The mutant figures of release 1.2 come from the runs of section Survivors of release 1.2. Its line and branch coverage comes from the whole sign-off run R19 (``df2f9ce``), whose default draw gave the same figures and survivors as that of ``242a9ee``.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Check
     - Release 1.2, ``242a9ee``
     - Release 1.1, ``10bc161``
     - R12
   * - Lines
     - 98.8% (912 of 923, R19)
     - 98.8%
     - 98.8%
   * - Branches
     - 98.5% (329 of 334, R19)
     - 98.5%
     - 98.4%
   * - Mutants, default draw
     - 25 of 30 caught (3 more proved equivalent, 1 set aside), 17 of 20 in control logic
     - 24 of 30 caught (2 more proved equivalent, 1 set aside by rule and redrawn), 16 of 20 in control logic
     - 26 of 30, 17 of 20
   * - Mutants, ``--seed 2``
     - 28 of 30 caught (3 more proved equivalent, 1 set aside), 18 of 20 in control logic
     - 28 of 30 caught, 18 of 20 in control logic
     - 28 of 30, 19 of 20

The default draw misses the sign-off's bar of 26 of 30 on the locked bench, so the mutant check fails at ``10bc161``. The draw of ``--seed 2`` passes. Four survivors of the two draws change the output under legal input that the twelve runs of release 1.0.1 do not send, and each now has a directed test (below). These tests are in a run of ``design.json``, so the sign-off counts them, and the figures of release 1.2 are made with them. Neither the design nor the draws were changed to remove a survivor.

At R12 the lines and branches not reached were the blend's clamps of Cb and Cr below 0 and above 1023, which the arithmetic never reaches because the sliced value is at most 4092, and the branch of ``cnr_config`` that raises the request again when a pixel reset comes in the last phase of a commit. That list was not made again for release 1.1. On release 1.2 (R19) the sign-off lists the same five branches not reached, and names four of the eleven lines not reached (the clamps of Cb, ``rtl/cnr_blend.sv`` lines 103 to 106). A merge of R19's coverage data by ``verilator_coverage`` finds the RTL lines that no run reached only in those clamps, in that ``cnr_config`` branch and in constant functions that the sign-off does not count (run record R19, section Coverage and mutants).

Survivors of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Every survivor of both draws was inserted by hand in a copy of the RTL in the build folder by ``tests/cases/mutant_inserted.py``, which names it by draw and number (``default-110``, ``seed2-23``). A survivor that legal input reaches has a directed test of the bench, which passes on this RTL and fails with a mismatch on the copy (for mutant 110, a copy of release 1.1's RTL, section Directed tests). Every other survivor was run through the twelve runs of the bench with the grid stream monitor and both schedule checks bound in, by ``make bench-mutant-streams``. There every run passed the bench and both checks, and its grid writes equalled those of this RTL at every address, except for mutant 91 of ``--seed 2`` (see its row).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Answer
   * - 0: ``cnr_filter`` ``done_round_q[2]`` flips on every edge of the data clock without a load
     - Hand run, equal. The output register reads ``done_round_q`` only with ``div_done_q``, six data-clock edges after the load, and the divider steps keep that clock running through all six, so the bit has flipped an even number of times. A cut or a reset clears ``div_done_q``. By this reasoning, which is not a proof, no input reaches an output with it.
   * - 1: ``cnr_splat`` valid bit of column 31, bin 3 (one slot) cleared by the read of bin 7
     - Caught by ``+test=edge_column``, with the word in each of the three slots. The shared filter reads bins 0 to 5 only, so the word stays valid after its read, and the next raw row in that slot adds its sums to the old ones.
   * - 8: ``cnr_filter`` data clock gate with ``scan_en`` inverted
     - Hand run, equal. In functional mode the data clock then runs in every cycle. The gate stops it only when no job is active and nothing is in flight, and every register on that clock either has an enable of its own (``div_load``, ``div_done_q``, ``f3_valid``) or feeds a stage that its valid bit qualifies. With ``scan_en`` at 1 the clock is gated instead of forced on, which matters only to the scan chains of a netlist, and ``scan_out`` is 0 in the RTL.
   * - 21: ``cnr_splat`` macro read also for a pixel forwarded from one stage ahead (``!a2_fwd1`` at 1 in ``acc_read``)
     - Hand run, equal. Stage 3 takes that pixel's sum from stage 4, so only the cycles in which the filter has the read port change. The extra reads fall in the macros of the slot being accumulated, one after each miss of the column cache, so a visit of a column reads a macro at most 12 times. A job needs 6 grants a column and the dividers take 42 cycles a column, so the port can be refused in up to 36 of every 42 cycles before a job slows. The copy of column 0, which has 9 cycles for its 6 reads, reads another slot.
   * - 23: ``cnr_filter`` ``job_lanes_q[2]`` held at 1 between loads
     - Hand run, equal. Lane 2 is off only when bin 0 is the only reachable bin. Its inputs are then the raw bins 1 to 3, which no pixel reaches, so it computes ``N = 0`` and writes the zero cell that a lane left off gets. This rests on the frame rules, because a cut job leaves words of an earlier frame in the slots.
   * - 28: ``cnr_input`` ``build_tap_side[1]`` inverted at the register's output, which also feeds its hold path
     - Hand run, equal. The stored bit flips in every cycle without a load, and the filter reads it at ``build_valid``, 11 cycles after the load, an odd number, so it reads as loaded. A second load within 11 cycles needs a row start or a start of frame within 11 pixels of another, which only a frame far below the legal size gives.
   * - 96 (control): ``cnr_filter`` ``div_lanes_q`` loaded while ``div_round_q`` is 0, not only at a load
     - Hand run, equal. A column then takes lane 5 from the buffer of the next column in the 7 cycles between its last load and its quotients. Columns of one frame's jobs share their lanes. Jobs of two frames meet only where the first row job of a frame follows the second tail job of the frame before, and it starts with the frame's raw row 2, at least 2 x 64 x 65 = 8,320 cycles after the tail jobs start. The tail jobs need at most 2 x 33 x 42 = 2,772 cycles, and the dividers finish within two columns of a job's last step.
   * - 99 (control): ``cnr_splat`` ``flt_macro[5]`` at 1
     - Caught by ``+test=copy_window``. The filter is refused in every cycle in which the accumulator reads macro 5 (slot 2, odd column), whatever it asks for. The copy of column 0 at the end of a line needs 6 grants in the 9 cycles before the next raw row's first pixel clears column 0 of its slot, and the last nine pixels of a line in slot 2 can start six bins in an odd column. The copy then loses bins 3 to 5. The reason given for this mutant at R12 (its 101) missed the copy.
   * - 101 (control): ``cnr_input`` ``s1_acc_bin`` loaded in every cycle, not only with an accepted pixel
     - Hand run, equal. The bin differs only in cycles without an accepted pixel, and it goes down the delay line with ``acc_valid`` at 0. Every reader of the accumulator's key qualifies it by the valid of its own stage. By this reasoning, which is not a proof, no input reaches an output with it.
   * - 110 (control): ``cnr_input`` ``frame_cols_q`` loaded also after the first line is found too large
     - Caught by ``+test=too_wide``. ``frame_cols_q`` is the low five bits of the cell column plus one, so in a frame too wide from its first line it wraps (1 for a frame of 4097 pixels at 128-pixel cells). That frame's tail jobs then read and clear only that many columns, so the words of its first line in the other columns stay valid. A row job clears only the columns of its own frame, so these words outlive a narrower frame, and a wider frame after it that takes raw row 0 or 1 in that slot adds its sums to them. The frame after that is sliced against a wrong grid. Tail jobs longer than a frame's first rows, which the sign-off suggested, cannot arise, because ``frame_cols_q`` never exceeds 32.
   * - 20 (``--seed 2``): ``cnr_splat`` bit 5 of the tag of cache entry 1 (bin 1) at 1 between writes
     - Hand run, equal. Tag bit 5 is the low bit of the slot, so an entry of slot 0 reads as slot 1's and one of slot 2 names no slot. A false hit in slot 1 comes at the first touch of the word in a new raw row, when its valid bit is 0, so stage 3 does not take the entry. Entries of slots 0 and 2 never hit, which adds reads in the accumulator's own slot as for mutant 21. This rests on the frame rules and on the port margin.
   * - 23 (``--seed 2``): ``cnr_filter`` datapath not cleared by a pixel reset (``!rst_n`` at 0 in ``flow_clear``)
     - Caught by ``+test=reset_in_job``. A pixel reset during a row job leaves a sum buffer taken and partly filled, and the first job after the reset fills it out of turn, as the copy cleared only by reset shows for cuts in section Jobs cut by small frames.
   * - 29 (``--seed 2``): ``cnr_filter`` ``job_use_down_q`` at 1 in the second tail job
     - Hand run, equal. That job takes ``job_mid_q`` from ``job_down_q`` and leaves ``job_down_q`` as it was, so the row below names the centre slot, and a read of it returns the centre words, which is the edge replication that ``job_use_down_q`` at 0 selects. By this reasoning, which is not a proof, no input reaches an output with it.
   * - 91 (``--seed 2``, control): ``cnr_filter`` ``div_write_q`` loaded while ``div_round_q`` is 0
     - Hand run. Every run passes the bench. In ``pix_reset`` and ``sizes`` the copy adds a write of grid row 31 (two in ``pix_reset`` and one in ``sizes``), which the job check counts as a write of no job. The other ten runs are equal and pass both checks. As for mutant 96, a column takes the write flag of the next column's buffer. The first tail job after a frame of one cell row has row 31 and writes nothing, and the second tail job writes row 0 right after it, so the first job's last column is written. Both runs send frames of one cell row, which the frame rules forbid, and no stored grid of one row is read at row 31. Under the frame rules only the tail jobs of a too-large frame write nothing. The job before them is a row job of that frame, which ends at least one cell row of lines before the frame does, or, in a frame too wide from its first line, the previous frame's second tail job, which ends within 2,772 cycles of that frame's start. The job after them is the next frame's first row job, which starts at that frame's raw row 2, as for mutant 96.
   * - 93 (``--seed 2``, control): ``cnr_filter`` ``g_buffer[1]`` also writes its top entry while the dividers empty it
     - Hand run, equal. At six bins both branches shift by one entry. The dividers read only the head, and the entry written at the top needs six shifts to reach it, the last of which comes with the last round's load. By this reasoning, which is not a proof, no input at six bins reaches an output with it.

By the reasoning in the table, which is not a proof, no legal input reaches mutants 0, 8, 21, 23, 28, 96 and 101 of the default draw or 20, 29, 91 and 93 of ``--seed 2``, and mutants 0, 8, 29, 93 and 101 change no output under any input. Mutants 23, 28, 20 and 91 rest on the frame rules, 21 and 20 on the filter's margin for the read port, and 91 and 96 on the spacing of jobs of different frames.

Directed tests
~~~~~~~~~~~~~~

Four tests of the bench answer the survivors of release 1.1 that legal input reaches (``+test=edge_column``, ``too_wide``, ``copy_window`` and ``reset_in_job``), in turn in one run of ``design.json``. Like every run they drive and observe only the ports, so the sign-off counts them and runs them on the netlists and on every mutant. They run at 64-pixel cells, where a frame reaches column 31 at 1,985 pixels, and each names the frames whose every output must equal the model's. A test also fails when the model leaves chroma open in such a frame, and when no sliced pixel of its own kind is compared there (column 31 in bin 3 for ``edge_column``, column 0 from line 64 for ``copy_window``, every sliced pixel for the others).

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Test
     - Frames
     - How it reaches its survivor
   * - ``edge_column``
     - Three frames of 2048 x 1, then 2048 x 193 and 2048 x 64. Column 31 holds only luma of bin 3, with chroma that changes with the cell row and the frame, and the other columns stay below bin 3. The last frame must be exact.
     - The slot rolls at every start of frame, so the one-line frames write the word of column 31, bin 3 in each of the three slots, and raw rows 0 to 2 of the 193-line frame write it again. The 64 lines of the last frame are sliced against grid rows 0 and 1, which are made from those three raw rows.
   * - ``too_wide``
     - One line of 2049 pixels of Cb 1020 and Cr 3, too large from column 2048, then 65 x 64, 512 x 193 and 512 x 100. The last frame must be exact, and ``STATUS`` must show ``ERR_SIZE`` at 1 and ``GRID_VALID`` at 0 during the 65 x 64 frame.
     - The 2049-pixel line is raw row 0 of slot ``s``, the 65 x 64 frame takes ``s + 1``, and raw row 1 of the 512 x 193 frame takes ``s`` again, in columns 2 to 7 that the 65-pixel frame never reads. The 65 x 64 frame lasts 4,160 cycles, so the tail jobs of the long line run to their end.
   * - ``copy_window``
     - Three frames of 73 x 257. Column 0 holds every bin, and the last nine pixels of every line (column 1) have bins 0 to 5 and then 5 three times. The last two frames must be exact.
     - Every raw row of a frame ends with nine pixels that read macro 5 six times while the column 0 copy runs, when the row is in slot 2. Five raw rows a frame and the roll of the slot put a row in slot 2 at a row boundary in every frame.
   * - ``reset_in_job``
     - Three pixel resets, at step 2 of columns 1, 2 and 3 of the first row job of a 193 x 193 frame, which starts with raw row 2. A reset sets the default 128-pixel cells, so each is followed by a 129 x 385 frame that passes through and one sliced against it, which must be exact and commits 64-pixel cells again for the next reset.
     - The resets come after pixels 21, 28 and 69 of line 128, counted from the port, and were checked once with a temporary monitor of the filter (below).

``make bench-runs-test`` inserts each survivor by hand in a copy of the RTL in the build folder (``tests/cases/mutant_inserted.py``), builds the bench with it, runs the test alone and passes only when it stops with a mismatch. It prints the first mismatch of each:

.. list-table:: ``make bench-runs-test``, directed runs
   :header-rows: 1
   :widths: 16 24 60

   * - Test
     - Copy
     - First mismatch
   * - ``edge_column``
     - ``default-1-s0``
     - frame 4, x 2013, y 33: Cb 590 for 589
   * - ``edge_column``
     - ``default-1-s1``
     - frame 4, x 1892, y 0: Cr 664 for 663
   * - ``edge_column``
     - ``default-1-s2``
     - frame 4, x 1892, y 0: Cr 664 for 663
   * - ``copy_window``
     - ``default-99``
     - frame 1, x 9, y 161: Cr 399 for 400
   * - ``too_wide``
     - ``default-110`` in the RTL of ``195466a``
     - frame 3, x 39, y 0: Cb 259 for 258
   * - ``reset_in_job``
     - ``seed2-23``
     - frame 2, x 0, y 0: Cb 496 and Cr 572 for 479 and 700, the first frame sliced against a frame made after the first reset

The recovery fix clears, at the start of a first tail job, every column from the job's flush column up. Mutant 110 leaves ``frame_cols_q`` at 1 after a line too large from its first pixel, so the tail jobs of that frame now clear columns 1 to 31 at their start, and ``too_wide`` gives no mismatch on this RTL with the mutant. The mutant is therefore inserted into release 1.1's RTL (``195466a``), which it was written for and on which the run fails. The default draws on ``ac3f27c`` and ``242a9ee`` picked it again, and it survived both (section Survivors of release 1.2).

The reset times of ``reset_in_job`` are counted from the port. A monitor of the filter, bound in once outside the committed files, showed the three resets reaching the filter at step 2 of column 1 with one buffer being filled, at step 2 of column 2 with both buffers taken, and at step 2 of column 3 with one buffer full, the other being filled and the dividers busy.

Survivors of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check was run on the files of ``242a9ee``, the RTL of release 1.2 with the fix of R1.2-D and the twelve runs of ``design.json``, by ``signoff run signoff/natal_cnr.toml --only lock,design,bench,mutants -j 5``, once with the default draw and once with ``--seed 2``, each into its own folder. The earlier draws on ``ac3f27c`` were made with the twelve runs of release 1.0.1, because the mutant check did not start on the twenty runs that ``design.json`` listed before they were joined.

.. list-table:: Mutant check, all modules (bar 26 of 30) and control logic (bar 14 of 20)
   :header-rows: 1
   :widths: 22 30 30 18

   * - Draw
     - All modules
     - Control logic
     - Time
   * - Default, ``2797d28`` (R25, RTL of ``1bfe5bc``)
     - 25 of 30 caught, 3 more proved equivalent, 1 set aside by rule and redrawn
     - 17 of 20, 1 more proved equivalent
     - 1,821 s, in the whole sign-off
   * - Default, ``0c63a3d`` (R24, RTL of ``1bfe5bc``, before ``restage_reset`` and ``clear_window``)
     - 25 of 30 caught, 3 more proved equivalent, 1 set aside by rule and redrawn
     - 15 of 20, 1 more proved equivalent
     - 1,730 s, in the whole sign-off
   * - Default, ``73411f7`` (R21, whole-vector valid bits)
     - 25 of 30 caught, 2 more proved equivalent, 1 set aside by rule and redrawn
     - 17 of 20, 1 more proved equivalent
     - 2,170 s, in the whole sign-off
   * - ``--seed 2``, RTL of ``d55e76e`` (run at ``5ae2fc8``)
     - 28 of 30 caught, 2 more proved equivalent, 1 set aside
     - 18 of 20, 2 more proved equivalent
     - 332 s
   * - Default, ``242a9ee``
     - 25 of 30 caught, 3 more proved equivalent, 1 set aside by rule and redrawn
     - 17 of 20, 1 more proved equivalent
     - 838 s
   * - ``--seed 2``, ``242a9ee``
     - 28 of 30 caught, 3 more proved equivalent, 1 set aside
     - 18 of 20, 2 more proved equivalent
     - 775 s
   * - Default, ``ac3f27c``
     - 23 of 30 caught, 2 more proved equivalent, 1 set aside
     - 16 of 20, 1 more proved equivalent
     - 599 s
   * - ``--seed 2``, ``ac3f27c``
     - 27 of 30 caught, 3 more proved equivalent, 1 set aside
     - 18 of 20, 2 more proved equivalent
     - 397 s

The default draw passes the bar for control logic and misses the bar for all modules by one mutant, 25 of 30 where 26 are asked (83.3% against 85%). On the RTL of ``1bfe5bc`` (R24, R25) the survivors over all modules are 0, 5, 8, 22 and 27, which are R21's 0, 5, 8, 22 and 26 by place and change, so the reasons below hold for them under those numbers. Their control survivors 97 and 103 are R21's 96 and 101, and 94, 100 and 110 lie in the mended handshake (section Commit crossing and late pixel resets). On the RTL with whole-vector valid bits (R21) the draw keeps the same five survivors by place and change, numbered 0, 5, 8, 22 and 26 there for 0, 24, 8, 26 and 31 here, and mutant 17, which the check proved equivalent, is no longer drawn. The draw of ``--seed 2`` on that RTL (``--only design,bench,mutants --seed 2 -j 4``) also keeps its four survivors, numbered 4, 25, 91 and 93 there for 23, 32, 91 and 93 here, and proves 2 others equivalent where it proved 3 here. The answers below stand for both RTLs. The row of ``signoff/pending`` covers it. The draw of ``--seed 2`` passes both bars. Before it the sign-off's bench check passed again and noted 81 s for the runs. The mutants set aside by rule change only a RAM's idle pins, unused reads, the order of words or scan mode (default mutant 7 and ``--seed 2`` mutant 13, address bits of grid store macros). The check proved default mutants 12, 16 and 17 equivalent, and 98 in control logic, and ``--seed 2`` mutants 4, 22 and 24, and 106 and 108 in control logic.

The draws fall where they fell on ``ac3f27c``, but some numbers moved again. Matched by place and change, ``ac3f27c``'s default mutants 23, 25 and 30 are now 24, 26 and 31, which are release 1.1's 21, 23 and 28 and keep those names in ``tests/cases/mutant_inserted.py``. Its ``--seed 2`` mutants 22, 25 and 31 are now 23, 26 and 32 (release 1.1's 20, 23 and 29), and 91 and 93 of control logic keep their numbers. Mutants 1, 15 and 99 of ``ac3f27c``, which the twelve runs of release 1.0.1 missed, are caught by the tests written for them. In each run the sign-off stops at the first mismatch, and the run's frames are numbered across its tests:

.. list-table:: Default draw, survivors of ``ac3f27c`` now caught
   :header-rows: 1
   :widths: 30 30 40

   * - Mutant
     - Run
     - First mismatch
   * - 1: valid bit of column 31, bin 3 (one slot) cleared by the read of bin 7
     - ``edge_column,too_wide,copy_window,reset_in_job``
     - frame 4, x 2013, y 33: Cb 590 for 589, the exact frame of ``edge_column``
   * - 15: ``tail_start`` taken as ``build_valid && !build_tail``
     - ``cut,cut_narrow,cut_tiny,cut_idle``
     - frame 21, x 0, y 0: Cb 452 and Cr 536 for 453 and 534, the second legal frame after the 20 x 1 frame of ``cut_narrow``. The 18 frames of ``cut`` before it pass.
   * - 99 (control): ``flt_macro[5]`` at 1
     - ``edge_column,too_wide,copy_window,reset_in_job``
     - frame 10, x 3, y 97: Cr 618 for 619, the second frame of ``copy_window``

Mutant 26 of ``--seed 2`` (``ac3f27c``'s 25, ``seed2-23``), the datapath not cleared by a pixel reset, is caught by the ``reset_in_job`` part of the same run, at frame 14, x 0, y 0 (Cb 480 and Cr 579 for 478 and 700), the first frame sliced against a frame made after the first reset.

``mutants.csv`` gives every survivor the verdict ``survived``. Its logs show how the check's proof ended. The proof runs under a CPU limit of 20 s and a second search for a difference under 26 s. Where both were stopped at their limits with nothing decided, the tables say "undecided". For mutant 8 the last step reported a difference on the network left after latch correspondence, with ``scan_en`` free. The second search found a difference for default mutants 24 (at step 23), 31 (at step 73) and 101 (at step 13) and for ``--seed 2`` mutant 23 (at step 21), which shows that the change reaches other registers. It does not show that it reaches an output. No proof decided any survivor, so each answer below is a reason, not a proof.

.. list-table:: Survivors of the default draw on ``242a9ee``
   :header-rows: 1
   :widths: 26 14 60

   * - Mutant
     - Check
     - Answer
   * - 0: ``cnr_filter`` ``done_round_q[2]`` flips on every edge of the data clock without a load (``default-0``)
     - undecided
     - The output register reads ``done_round_q`` only with ``div_done_q``, six data-clock edges after the load, and the divider steps keep that clock running through all six, so the bit has flipped an even number of times. A cut or a reset clears ``div_done_q``. By this reasoning, which is not a proof, no input reaches an output with it. ``make mutant-proofs`` has not decided it (below).
   * - 8: ``scan_en`` inverted at the filter's data clock gate (``default-8``)
     - difference with ``scan_en`` free
     - With ``scan_en`` at 0 the data clock runs in every cycle. The gate stops it only when no job is active and nothing is in flight, and every register on that clock has an enable of its own (``div_load``, ``div_done_q``, ``f3_valid``) or feeds a stage that its valid bit qualifies. With ``scan_en`` at 1 the clock is gated instead of forced on, which matters only to the scan chains of a netlist.
   * - 24: ``cnr_splat`` macro read also for a pixel forwarded from one stage ahead (``!a2_fwd1`` at 1 in ``acc_read``, ``default-21``)
     - difference in other registers
     - Stage 3 takes that pixel's sum from stage 4, so only the cycles in which the filter has the read port change. The extra reads fall in the macros of the slot being accumulated, at most 12 in a visit of a column. A job needs 6 grants a column and the dividers take 42 cycles a column, so the port can be refused in up to 36 of every 42 cycles before a job slows. Under legal frames the copy of column 0 reads another slot. Small frames add no accumulator read to a column.
   * - 26: ``cnr_filter`` ``job_lanes_q[2]`` held at 1 between loads (``default-23``)
     - undecided
     - Lane 2 is off only when no pixel reaches a bin above 0, and it then computes the zero cell. Release 1.1's reason rested on the frame rules because a cut job left words of an earlier frame in the slots. A first tail now clears them, so the first legal frame after small frames builds its grid on clean slots, and the second, the first whose output is specified, is sliced against that grid.
   * - 31: ``cnr_input`` ``build_tap_side[1]`` inverted at the register's output (``default-28``)
     - difference in other registers
     - The filter reads the bit 11 cycles after its load, an odd number, so it reads as loaded unless another load comes within 11 cycles. Within a frame loads are at least one cell row of lines apart. A second load within 11 cycles is therefore a start of frame, which raises an event of its own and replaces the job before it has run 11 steps. Every job has at least 14 steps (column 0 and the flush column), so the replaced job has sent nothing past column 0 to a sum buffer, and the cut clears the datapath. By this reasoning, which is not a proof, no input reaches an output with it.
   * - 96 (control): ``cnr_filter`` ``div_lanes_q`` loaded while ``div_round_q`` is 0 (``default-96``)
     - undecided
     - A column then takes lane 5 from the buffer of the next column in the 7 cycles between its last load and its quotients. Columns of one frame's jobs share their lanes. Jobs of two frames meet only where the first row job of a frame follows the second tail job of the frame before, which starts with the frame's raw row 2, at least 8,320 cycles after the tail jobs start, and the tail jobs need at most 2,772 cycles. A cut job leaves no column in the dividers, because the cut clears them. Sequences of small frames were not examined further.
   * - 101 (control): ``cnr_input`` ``s1_acc_bin`` loaded in every cycle (``default-101``)
     - difference in other registers
     - The bin differs only in cycles without an accepted pixel, and it goes down the delay line with ``acc_valid`` at 0. Every reader of the accumulator's key qualifies it by the valid of its own stage, so the differences reach the macros' write address and data only while the write enable is 0. By this reasoning, which is not a proof, no input reaches an output with it.
   * - 110 (control): ``cnr_input`` ``frame_cols_q`` loaded also after the first line is found too large (``default-110``)
     - undecided
     - The mutant changes only the column count of a frame too wide from its first line, whose tail jobs write nothing. On release 1.1's RTL the wrapped count left words of the long line in the slots, and ``too_wide`` caught it there (section Directed tests). A first tail now clears every column from its flush column up in all three slots at its start, and the two tail jobs clear the columns below, so with the count of 1 that ``too_wide`` gives the slots are left clean as without the mutant, and the test passes on this RTL with it. Other wrapped counts were not examined.

.. list-table:: Survivors of the ``--seed 2`` draw on ``242a9ee``
   :header-rows: 1
   :widths: 26 14 60

   * - Mutant
     - Check
     - Answer
   * - 23: ``cnr_splat`` tag bit 5 of cache entry 1 at 1 between writes (``seed2-20``)
     - difference in other registers
     - Tag bit 5 is the low bit of the slot, so an entry of slot 0 reads as slot 1's and one of slot 2 names no slot. A false hit in slot 1 comes at the first touch of the word in a new raw row, when its valid bit is 0, so stage 3 does not take the entry. Entries of slots 0 and 2 never hit, which adds reads in the accumulator's own slot as for default mutant 24, within the read port's margin. The slots of a specified frame are clean, since a first tail clears them.
   * - 32: ``cnr_filter`` ``job_use_down_q`` at 1 in the second tail job (``seed2-29``)
     - undecided
     - That job takes ``job_mid_q`` from ``job_down_q`` and leaves ``job_down_q`` as it was, so the row below names the centre slot, and a read of it returns the centre words, which is the edge replication that ``job_use_down_q`` at 0 selects. By this reasoning, which is not a proof, no input reaches an output with it.
   * - 91 (control): ``cnr_filter`` ``div_write_q`` loaded while ``div_round_q`` is 0 (``seed2-91``)
     - undecided
     - As for default mutant 96, a column takes the write flag of the next column's buffer. Under the frame rules only the tail jobs of a too-large frame write nothing. The job before them is a row job of that frame, which ends at least one cell row of lines before the frame does, or, in a frame too wide from its first line, the previous frame's second tail job, which ends within 2,772 cycles of that frame's start. The job after them is the next frame's first row job, which starts at that frame's raw row 2. Frames of one cell row, which the frame rules forbid, add writes of grid row 31 (section Survivors of release 1.1). Sequences of small frames were not examined further.
   * - 93 (control): ``cnr_filter`` ``g_buffer[1]`` also writes its top entry while the dividers empty it (``seed2-93``)
     - undecided
     - At six bins both branches shift by one entry. The dividers read only the head, and the entry written at the top needs six shifts to reach it, the last of which comes with the last round's load. By this reasoning, which is not a proof, no input at six bins reaches an output with it.

``+test=tail_clear`` sets 64-pixel cells and sends 256 x 193, 20 x 1 and two more frames of 256 x 193, so that the event of the one-line frame cuts the wide frame's first tail job in its second column. On the RTL of ``ac3f27c`` it passes in 1.6 s with 148,244 pixels compared, 16,384 of them with open chroma. On the copy with ``default-15`` it stops at frame 3, x 0, y 0 with Cb 585 and Cr 371 for 583 and 373. The tests ``cut_narrow`` and ``cut_idle`` pass on that RTL and also stop with mismatches on that copy (frame 3, x 0, y 0 and frame 4, x 0, y 0), so ``tail_clear`` was not added to ``design.json`` and the sign-off does not run it. In the default draw on ``242a9ee`` the ``cut_narrow`` part of its run catches mutant 15.

With the twenty runs of one test each that ``design.json`` listed at ``49213a0``, the mutant check did not start. The design check found 20 runs where the sign-off allows at most 12 (``The bench has twelve runs at most``), so the check stopped with an error before the first mutant, after 147 s. The tests were therefore joined into twelve runs (section Runs).

On ``ac3f27c`` the configuration's ``patience`` was raised in copies of the configuration in the build folder, and the default draw was run again. The CPU limits of the proofs stayed at 20 s and 26 s, and the same eleven mutants survived with the same verdicts.

.. list-table:: Default draw on ``ac3f27c`` against ``patience``
   :header-rows: 1
   :widths: 20 40 40

   * - ``patience``
     - Survivors
     - Time
   * - 3
     - 11
     - 599 s
   * - 6
     - 11
     - 661 s
   * - 20
     - 11
     - 699 s

No value of ``patience`` decides a survivor, so ``signoff/natal_cnr.toml`` keeps 3.

The default draw was run again on the release 1.2 RTL and bench at ``af626ae`` with the sign-off's version 1.6d, once with the configuration's ``patience`` of 3 (``--only mutants -j 4``, 691 s) and once with 20 in a copy of the configuration in the build folder (``-j 1``, 2,136 s), both beside DRC draws. Both caught 25 of 30 and 17 of 20, with the survivors 0, 8, 24, 26 and 31 and 96, 101 and 110 of R19. In both the logs show the same limits: the proof of mutant 0 stops at its bound of 8 time frames with no difference found (``Reached limit on the number of timeframes (8)``), and its second search (PDR) stops at its CPU limit of 26 s. The proof of mutant 8 finds a difference at once on the network that is left after latch correspondence (``SATISFIABLE``), where the gate's enable and ``scan_en`` are free. Neither limit grows with ``patience``.

``make mutant-proofs`` builds a sequential proof of a survivor on its own unit (``tests/proofs/mutant_proof.py``). Both copies of the unit, with and without the survivor, are read from their RTL, their clock gates are taken as the enables they latch, and one top drives both with every input free from a start of all zeros. It asserts in every cycle that every output and every register bit are equal, except the bits of the registers that the survivor lets differ. A proof passes only when the solver ends with ``PASS`` within ``PROOF_SECONDS`` (900 s). ``make mutant-proofs-test`` runs the same top with a bounded search twice and passes only when both fail: on ``default-96``, with every register bit asserted, and on ``default-93``, a mutant of the default draw that the bench catches (run ``sizes``), with only the unit's own outputs asserted (``--outputs-only``). ``default-93`` is inserted by hand as the draw names it: ``job_done`` at 0 in the logic of ``job_mid_q`` alone, so that the slot of a finished job's row stays where it was.

.. list-table:: Proofs
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Engine
     - Result
   * - ``default-0``, ``cnr_filter``, ``done_round_q`` free
     - ``abc pdr``
     - undecided, stopped after 420 s
   * - ``default-0``, ``cnr_filter``, ``done_round_q`` free
     - ``smtbmc yices``, induction over 12 steps
     - undecided, stopped after 900 s in step 7 of the base case
   * - ``default-0``, ``cnr_filter``, outputs only, clock toggled by the solver
     - ``abc pdr`` after latch and signal correspondence
     - undecided, stopped after 600 s
   * - ``default-0``, ``cnr_filter``, ``done_round_q`` free (``make mutant-proofs PROOF_SECONDS=5400`` at ``39729fa``)
     - ``abc pdr``
     - undecided, stopped after 5,400 s in frame 9, with 2,772 of the miter's outputs proved and others timing out in each pass
   * - ``default-96``, ``cnr_filter`` (``mutant-proofs-test``)
     - ``abc bmc3``, 40 steps
     - fails at step 11 on bit 0 of ``div_lanes_q`` in 41 s, as it must (the step was given as 1 here until the must-fail target printed it, at ``ef82761``, where the run took 36 s)
   * - ``default-93``, ``cnr_filter``, outputs only (``mutant-proofs-test``)
     - ``abc bmc3``, 30 steps
     - fails at step 16 on the outputs ``rd_req`` and ``rd_clear`` in 26 s, as it must

``cnr_filter`` is the same in ``ac3f27c`` and ``242a9ee``, so these results stand for release 1.2. ``make mutant-proofs`` therefore fails, and no survivor is proved by it. The must-fail runs show that the top finds a difference in a register (``default-96``) and one at an output of the unit (``default-93``). The first output test tried, ``default-20`` (the constant of the last divider round changed), found no difference at an output within 28 steps in 900 s, since its first effect reaches the outputs only through the dividers' 42 cycles, so a mutant nearer the read port was taken. The figures in the table for both runs of ``make mutant-proofs-test`` are from the commit that adds the output test, run beside the DRC draws of the release 1.2 layout.

Not covered
-----------

* ``scan_out`` is not compared, since it carries chain data once scan is inserted.
* A shadow write in the same cycle as a start of frame cannot be placed from the ports, because the commit crosses two synchronizers.
* The status age is checked only against its bound, and ``COMMIT_PENDING`` only against the bounds above.
* ``LUMA_BINS`` other than 6, since the bench must use the default parameters.
* Outputs before the first reset has acted.
