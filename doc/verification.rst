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
     - Reference model. ``cnr_frame`` accumulates a frame and builds its grid (blur with edge replication, division, confidence). ``cnr_grid`` holds a stored grid with its descriptor and slices and blends a pixel. ``cnr_pixel_model`` keeps the frame state, ``GRID_VALID``, the sticky errors, ``FRAME_COUNT``, the shadow configuration and a time-stamped history of the status fields. ``cnr_ring_model`` is the ring node and register file, with staging and the ring side of the commit.
   * - ``tb/cnr_stim_pkg.sv``
     - Stimulus: a seeded generator that every simulator draws alike, frame descriptions and pixel patterns (scene, bin-edge sweep, noise, extremes).
   * - ``tb/natal_cnr_tb.sv``
     - Clocks, resets, pixel and ring drivers, the two monitors and checkers, the figures and the runs.
   * - ``tb/ICGx4_ASAP7_75t_R.sv``
     - Behavioural clock gate for the two-state simulator, which cannot run the kit's model. The four-state run uses the kit's own model, and the sign-off brings its own.
   * - ``tools/bench.mk``
     - Build and run commands, and the four-state and random-start variants.

``pix_clk`` runs at ``+period_ns`` (0.909 ns) and ``ring_clk`` at 20 ns, with a phase offset of 3.217 ns, so the two clocks drift slowly against each other. Inputs are driven at falling edges and outputs are compared at the next falling edge. After every rising edge the pixel inputs fall back to an idle cycle with random content on the data and flag inputs, which the block must ignore. Idle ring cycles carry random content with ``ring_in_valid`` at 0 in the same way.

The bench keeps its own copy of each reset synchronizer, so a domain is taken to be in reset at edge ``n`` when its reset port was low at edge ``n - 2``. Nothing is judged before a reset has acted, so the bench also runs from random or all-ones initial state.

Checks
------

Every pixel accepted at rising edge ``n`` is given to the model, and its prediction is compared right after edge ``n + 12``. A reset edge empties the prediction line, so the outputs must be 0 from the second edge after the port goes low. Valid, flags and luma are always compared exactly. Chroma is compared exactly except where the interface leaves it open (see below). In a cycle with ``pix_out_valid`` at 0 every other output must be 0.

Every ring output is compared right after the edge that sampled the flit. An idle cycle must give all zeros, a request with a nonzero hop count must pass with the count less one, and a response must pass unchanged. A taken request is predicted from the register file, with these tolerances:

* ``COMMIT_PENDING`` is 1 until the pixel domain has taken the commit and two ring cycles more, then it may read either value. The first answer that shows it clear (a read of 0, or a done write to a staged register) is taken as the moment it cleared, and it must clear within 40 ring cycles.
* A commit write is expected refused when the pixel domain was in reset through the whole status window below, and done when it was out of reset through it. Otherwise either answer is accepted, and a done commit is then followed.
* Each ``STATUS`` field must show a value that the pixel domain held between 9 ring cycles before and 1 ring cycle after the read, which is the 8-cycle age of the interface with one cycle for the synchronizer edges.

The bench also fails when a start of frame after a pixel reset misses the first accepted edge, when no flit is sampled at the first accepted ring edge, when no filtered pixel was compared, on an unknown value of a control output after reset, and on its watchdog (900 us of simulated time, 1500 us for ``wide`` and ``tall``). A run stops after 200 mismatches and prints the first 20 with the edge, the expected and the received value, and the frame, column and line of the pixel.

The workload run prints ``FIGURE latency_cycles`` (from the first accepted start of frame to the first valid output) and ``FIGURE pixels_per_kcycle`` (valid outputs in the slots that the measured latency gives for the back-to-back input, per 1000 input pixels).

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

Logs are written to ``build/tb/logs/``, one for each run, with a summary of run times.

Readings of the interface
-------------------------

Where the interface can be read in more than one way, the bench takes the reading below.

* A node registers each flit once. A flit sampled on a ``ring_clk`` edge is on ``ring_out_*`` right after that edge, so that every node adds exactly one cycle to the ring.
* A write to ``ID`` or ``STATUS`` may be refused or done with the register's value. The current RTL refuses both, and the ``ring`` run prints the answer it saw.
* A frame that starts while ``GRID_VALID`` is 0 is checked as a pass-through frame, also after a frame that was too small or had a short gap.
* A short gap makes the chroma open from the pixel after the gap to the end of the next frame, including the pixels still in the pipeline. A short gap before a start of frame is counted in the new frame.
* The first frame after a pixel reset uses the default configuration. A commit that is pending across the reset is taken no earlier than the first accepted edge, and a shadow written together with a start of frame is not used by that frame.
* After a too-large frame the next frame passes through, and the frame after that is checked against the grid of the frame between them.

The bench never lets a commit race a start of frame. It holds the next start of frame from the commit write until ``COMMIT_PENDING`` reads 0, except for the start of frame at the first accepted edge after a pixel reset.

Runs
----

Each run is one plusargs entry. Frames follow each other with 16 idle cycles after every line and no vertical blanking, unless the table says otherwise. The first frame after a reset passes through.

.. list-table::
   :header-rows: 1
   :widths: 16 58 14 12

   * - Run
     - Contents
     - Pixel cycles
     - Review rows
   * - ``+test=workload``
     - Four 320 x 200 frames at 64-pixel cells, one pixel a cycle. Gives the figures and the activity for power.
     - 270,000
     - DR-1, DR-7
   * - ``+test=cells``
     - 160 x 385 and 160 x 130 at 128-pixel cells, then 96 x 200 frames at 64-pixel cells with bins from offset 100 and width 64, then bins from offset 37 and width 32, then bins from offset 640 and width 512, which leave every luma in bin 0, then 130 x 100 back at 128-pixel cells. The sweep pattern puts luma at 0, 1, 2, 1021 to 1023, at every bin edge, one either side of it and at each bin centre. Each change of cell size or bins is followed by a pass-through frame.
     - 241,000
     - DR-10
   * - ``+test=pix_reset``
     - 129-pixel frames at 128-pixel cells. A pixel reset in mid-line with a commit launched just before it, after one and after two earlier commits, the second with ``CLEAR_ERRORS``. The start of frame comes at the first accepted edge, and the frame after it is checked with the committed configuration. Then a commit during a long pixel reset, which must be refused, and ``PIX_IN_RESET`` and ``FRAME_COUNT`` read back.
     - 243,000
     - DR-3, DR-5
   * - ``+test=ring_reset``
     - 81 x 193 frames at 64-pixel cells. A ring reset on the edge after a commit write, with a read in every cycle around it, after one and after four earlier commits. The shadow must keep the commit and staging must read its defaults.
     - 81,000
     - DR-3
   * - ``+test=ring``
     - Requests and responses of every hop count, reads and writes of all 64 addresses, refused values and the edges of allowed ones, writes while a commit is pending, and 600 random flits with status reads, over 81 x 193 frames.
     - 61,000
     - DR-3, DR-6
   * - ``+test=sizes``
     - A 3840 x 3 frame sliced against a 160-pixel grid at 128-pixel cells, then at 64-pixel cells a 3840 x 2 frame that is too large from column 2048, the pass-through frame after it, a checked frame and ``CLEAR_ERRORS``.
     - 162,000
     - DR-2
   * - ``+test=wide``
     - 2048 x 193 and 2048 x 100 at 64-pixel cells (32 cell columns), both with the bin-edge sweep.
     - 605,000
     - DR-2
   * - ``+test=tall``
     - 65 x 2048 (32 cell rows) and 65 x 2049 of Cb 900, which is too large from line 2048, at 64-pixel cells. Then two 256 x 520 frames at 128-pixel cells, the first of Cb 900, which start in the slots of the too-large frame's last raw rows.
     - 610,000
     - DR-1, DR-2, DR-15
   * - ``+test=frames``
     - Frames of 65 x 193, 100 x 250, 130 x 300 and 97 x 257 at 64-pixel cells, with idle cycles inside lines, whose heights are not multiples of the cell size. Then 130 x 260 frames at 64-pixel cells whose 64-line bands of chroma swap sides from frame to frame, then a change of ``BIN_LOG2`` whose frame must pass whole while ``GRID_VALID`` reads 0, grey at luma 512 sliced against grey below luma 384 (every output within 2 of 512), and a 130 x 520 frame after a 130 x 260 one, whose lines from 320 on must equal their input. The last three checks do not rest on the model.
     - 589,000
     - DR-1, DR-7, DR-11 to DR-14, DR-16
   * - ``+test=gap``
     - 81 x 193 frames at 64-pixel cells. A 15-cycle gap after line 70 of the third frame sets ``ERR_GAP``. The fifth frame is checked again and a commit with ``CLEAR_ERRORS`` clears the error.
     - 99,000
     - DR-7
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Six frames of random size for the active cell size, random patterns, blanking of 16 to 24 cycles and idle cycles inside lines, with random commits (cell size and bins now and then), random foreign flits and status reads.
     - 198,000 and 277,000
     - DR-1, DR-10

All twelve runs take about 40 s together in the two-state simulator on the shared build machine, and the same in the four-state simulator.

Reduced sizes
~~~~~~~~~~~~~

Whole frames at the sizes of the camera would take minutes, so these were shrunk:

* The 1920 x 1080 class at 64-pixel cells is run as 2048 x 193 followed by 2048 x 100, which fills all 32 cell columns but only four cell rows. The 32 cell rows are run separately in ``tall`` with 65-pixel lines.
* A full-width frame of 3840 pixels at 128-pixel cells is only sliced (against a narrower grid). A grid built from 3840-pixel lines would need a frame of 385 lines (1.5 million cycles), and is not checked.
* Frames are a few cells high, so a grid is at most 5 cell rows except in ``tall``.

Not covered
-----------

* ``scan_out`` is not compared, since it carries chain data once scan is inserted.
* A shadow write in the same cycle as a start of frame cannot be placed from the ports, because the commit crosses two synchronizers.
* The status age is checked only against its bound, and ``COMMIT_PENDING`` only against the bounds above.
* ``LUMA_BINS`` other than 6, since the bench must use the default parameters.
* Outputs before the first reset has acted.

Mutants that change no output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three mutants of the sign-off's default draw (0, 7 and 107) survive every run, in R05 and again in R06 to R08 after the review changes, and none of them can change an output under input that keeps the frame rules of :doc:`interface`. Each was inserted by hand in a copy of the RTL and run through the twelve runs of that time next to the unchanged design. Every run passed, and every filtered column written to the grid store (valid, column, row and the eight cells) was the same in both, in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no output changes
   * - ``cnr_splat`` valid-bit clear, bit 2 of the word key inverted for slot 0, column 31, bin 3
     - The word's valid bit is cleared by the filter's read of bin 7 of the same column instead of bin 3. That read is four grants later in the same pass, and the accumulator reaches a column only after the filter has read all of it, so the word is neither read nor written while the two bits differ. In ``wide`` the bits differed for 4 cycles and the word was used 606 times, never in those cycles.
   * - ``cnr_filter`` ``job_lanes_q[2]`` stuck at 1
     - Lane 2 is clocked when only bin 0 is reachable. Its inputs are the raw bins 1 to 3, which no pixel reaches, so it computes ``N = 0`` and writes the zero cell that the output register writes for a lane left off. In ``cells`` the configuration with offset 640 forced lane 2 on in 6 jobs and 16 written columns, and every lane 2 cell was 0.
   * - ``cnr_filter`` ``out_row_q`` loaded while ``m6_valid`` is 0
     - The row register feeds the grid-store write 8 cycles after the column leaves stage 6. The row it copies changes only when ``m6_valid`` is 1, and two columns are at least 8 cycles apart, so the mutant holds the right row at every write. Over the twelve runs ``out_row_q`` differed in 3 to 63 cycles a run, at no write.

The first two can differ only after input that breaks the frame rules, such as a row job cut short by a new frame or raw sums left by an earlier configuration, and the chroma is then unspecified. The third cannot differ under any input.

Two mutants of another draw (``--seed 2``, run on the RTL of R08 with ``signoff run --only mutants``) also survive every run. They were not run by hand. The reasons below come from reading the RTL, and neither mutant can change an output under any input.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no output changes
   * - ``cnr_filter`` ``job_use_down_q`` stuck at 1 in the second tail job
     - The second tail job takes ``job_mid_q`` from ``job_down_q`` and leaves ``job_down_q`` as it was, so its row below names the centre slot. A read of that slot at the same address returns the centre words, which is exactly the edge replication that ``job_use_down_q`` at 0 selects. Any other job sets ``job_use_down_q`` to 1 anyway.
   * - ``cnr_filter`` lane 5 ``div_step`` stuck at 1
     - The dividers load at ``div_stage_q[0]``, and a load wins over a step. The six steps fall in stages 1 to 6, and the output register takes the quotient at ``div_stage_q[7]``, on the edge before any extra step acts. Extra steps after that change only a quotient that the next load replaces.
