module cnr_directed_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cnr_model_pkg::*;
  import cnr_stim_pkg::*;

  localparam int  BINS        = 6;
  localparam int  CELL        = 128;
  localparam real RING_PERIOD = 20.0;
  localparam real RING_PHASE  = 3.217;
  localparam real WATCHDOG_US = 9000.0;

  real   pix_period;
  real   pix_high;
  real   pix_low;
  int    seed;
  string test;

  logic        pix_clk;
  logic        pix_rst_n;
  logic        pix_in_valid;
  logic        pix_in_sof;
  logic        pix_in_eol;
  logic [9:0]  pix_in_y;
  logic [9:0]  pix_in_cb;
  logic [9:0]  pix_in_cr;
  wire         pix_out_valid;
  wire         pix_out_sof;
  wire         pix_out_eol;
  wire  [9:0]  pix_out_y;
  wire  [9:0]  pix_out_cb;
  wire  [9:0]  pix_out_cr;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [1:0]  ring_in_cmd;
  logic [3:0]  ring_in_hop;
  logic [5:0]  ring_in_addr;
  logic [31:0] ring_in_data;
  wire         ring_out_valid;
  wire  [1:0]  ring_out_cmd;
  wire  [3:0]  ring_out_hop;
  wire  [5:0]  ring_out_addr;
  wire  [31:0] ring_out_data;
  logic        scan_en;
  logic [11:0] scan_in;
  wire  [11:0] scan_out;

  natal_cnr dut (.*);

  // clocks

  initial begin
    pix_clk  = 0;
    ring_clk = 0;
  end

  task automatic pixel_clock();
    #1;
    forever begin
      pix_clk = 1;
      #(pix_high);
      pix_clk = 0;
      #(pix_low);
    end
  endtask

  task automatic ring_clock();
    #(RING_PHASE);
    forever begin
      ring_clk = 1;
      #(RING_PERIOD / 2);
      ring_clk = 0;
      #(RING_PERIOD / 2);
    end
  endtask

  cnr_pixel_model pixel_model;
  cnr_random      filler;
  int             errors = 0;

  function automatic void fail(string text);
    errors++;
    $error("%s", text);
  endfunction

  // prediction line, 12 edges deep

  typedef struct {
    cnr_expect_t prediction;
    int          frame;
    int          x;
    int          y;
  } slot_t;

  slot_t  line [LATENCY + 1];
  slot_t  due;
  longint pix_edge    = 0;
  logic   pix_meta    = 0;
  logic   pix_sync    = 0;
  bit     checking    = 0;
  int     frame_index = -1;
  int     drive_x     = 0;
  int     drive_y     = 0;

  longint checked_pixels = 0;
  longint open_pixels    = 0;
  longint sliced_pixels  = 0;
  longint target_pixels  = 0;

  // the pixels that each test is about, counted when sliced and compared exactly
  function automatic bit target_pixel(int x, int y, logic [9:0] luma);
    case (test)
      "edge_column":  return x >= 31 * CELL && luma[9:7] == 3'd3;
      "copy_window":  return x < CELL && y >= 2 * CELL;
      default:        return 1;
    endcase
  endfunction

  // model, with the bench's own copy of the reset synchronizer
  always @(posedge pix_clk) begin : sample
    cnr_pixel_t in;
    slot_t      slot;
    bit         domain_reset;

    domain_reset = (pix_edge < 2) || !pix_sync;
    pix_sync     = pix_meta;
    pix_meta     = pix_rst_n;

    in = '{pix_in_valid, pix_in_sof, pix_in_eol, pix_in_y, pix_in_cb, pix_in_cr};
    if (domain_reset) begin
      foreach (line[i]) line[i] = '{default: 0};
      if (pix_edge >= 2) checking = 1;
    end
    slot.prediction = pixel_model.step(in, domain_reset, $realtime);
    slot.frame      = frame_index;
    slot.x          = drive_x;
    slot.y          = drive_y;
    line[pix_edge % (LATENCY + 1)] = slot;
    due = line[(pix_edge + 1) % (LATENCY + 1)];
    pix_edge++;
  end

  always @(negedge pix_clk) begin : compare
    cnr_pixel_t got;
    cnr_pixel_t expected;
    bit         same;

    if (checking) begin
      got      = '{pix_out_valid, pix_out_sof, pix_out_eol, pix_out_y, pix_out_cb, pix_out_cr};
      expected = due.prediction.pix;
      if (due.prediction.chroma_known || !expected.valid)
        same = (got === expected);
      else
        same = ({got.valid, got.sof, got.eol, got.y} ===
                {expected.valid, expected.sof, expected.eol, expected.y});
      if (!same)
        fail($sformatf("MISMATCH pix edge %0d: expected %s got %s (frame %0d, x %0d y %0d)",
                       pix_edge - 1, pixel_text(expected), pixel_text(got), due.frame, due.x, due.y));
      if (expected.valid) begin
        checked_pixels++;
        if (!due.prediction.chroma_known) open_pixels++;
        else if (due.prediction.sliced) begin
          sliced_pixels++;
          if (target_pixel(due.x, due.y, expected.y)) target_pixels++;
        end
      end
    end
  end

  // edge_column: writes of the word of column 31, bin 3 that find it cleared, for each slot
  localparam logic [7:0] EDGE_WORD = 8'b1_1111_011;

  int edge_first_writes [3] = '{0, 0, 0};

  always @(posedge pix_clk) begin : edge_word
    logic [9:0] key;
    key = dut.u_splat.a4_key;
    if (dut.u_splat.a4_valid && key[7:0] == EDGE_WORD && key[9:8] < 2'd3 && !dut.u_splat.word_valid[key])
      edge_first_writes[key[9:8]]++;
  end

  // copy_window: the accumulator's reads of macro 5 while the column 0 copy runs
  int copy_reads = 0;
  int copy_reads_most = 0;
  int copy_windows_full = 0;

  always @(posedge pix_clk) begin : copy_window
    if (dut.u_filter.line_end) begin
      if (copy_reads > copy_reads_most) copy_reads_most = copy_reads;
      if (copy_reads >= 6) copy_windows_full++;
      copy_reads = 0;
    end else if (dut.u_filter.copy_active_q && dut.u_splat.acc_read[5]) begin
      copy_reads++;
    end
  end

  // too_wide: writes of the fourth frame beyond column 3 in the slot of the too-wide frame
  int     wide_slot = -1;
  longint shared_writes = 0;

  always @(posedge pix_clk) begin : shared_slot
    int column;
    if (test == "too_wide" && dut.u_splat.a4_valid) begin
      column = {dut.u_splat.a4_key[6:3], dut.u_splat.a4_key[7]};
      if (frame_index == 1) wide_slot = dut.u_splat.a4_key[9:8];
      if (frame_index == 3 && column >= 4 && dut.u_splat.a4_key[9:8] == wide_slot) shared_writes++;
    end
  end

  // reset_in_job: the state of the filter when a pixel reset reaches it
  int  resets = 0;
  int  resets_filling = 0;
  bit  filter_rst_q = 0;

  always @(posedge pix_clk) begin : reset_state
    bit filling;
    if (filter_rst_q && !dut.u_filter.rst_n) begin
      filling = (~dut.u_filter.buf_free_q & ~dut.u_filter.buf_fill_q) != 2'b00;
      resets++;
      if (dut.u_filter.job_active_q && dut.u_filter.job_step_q != 4'd0 && filling) resets_filling++;
      $display("pixel reset %0d at pix edge %0d: job %s at column %0d step %0d, buffers free %b full %b",
               resets, pix_edge, dut.u_filter.job_active_q ? "running" : "idle", dut.u_filter.job_col_q,
               dut.u_filter.job_step_q, dut.u_filter.buf_free_q, dut.u_filter.buf_fill_q);
    end
    filter_rst_q = dut.u_filter.rst_n;
  end

  // pixel driver

  always @(posedge pix_clk)
    {pix_in_valid, pix_in_sof, pix_in_eol, pix_in_y, pix_in_cb, pix_in_cr} <= idle_pixel(filler);

  function automatic cnr_pixel_t test_pixel(int width, int x, int y);
    cnr_pixel_t pixel;
    int row;
    pixel = make_pixel(PATTERN_SCENE, seed, frame_index, x, y, pixel_model.shadow);
    row   = y / CELL;
    case (test)
      // Column 31 holds bin 3 alone, with chroma that changes from row to row, so that a sum
      // left from three raw rows before moves the cell.
      "edge_column": begin
        if (x >= 31 * CELL) begin
          pixel.y  = 10'(384 + (x + 5 * y) % 128);
          pixel.cb = 10'(100 + 250 * (row % 4));
          pixel.cr = 10'(900 - 250 * (row % 4));
        end else begin
          pixel.y = 10'(pixel.y % 384);
        end
      end
      // Column 0 holds every bin, and the last nine pixels of a line (column 1) start six
      // bins, so that the accumulator reads macro 5 six times in the copy's window when the
      // line is in slot 2.
      "copy_window": begin
        if (x >= CELL) pixel.y = 10'(64 + 128 * ((x - CELL) < 6 ? x - CELL : 5));
        else pixel.y = 10'(64 + 128 * ((x / 3) % 6) + (y % 50));
        pixel.cb = 10'(150 + 220 * (row % 4) + (x % 16));
        pixel.cr = 10'(850 - 220 * (row % 4) - (y % 16));
      end
      // The first line of the too-wide frame is far from the chroma of the frames after it.
      "too_wide": begin
        if (width > 32 * CELL && y == 0) begin
          pixel.cb = 10'd1020;
          pixel.cr = 10'd3;
        end
      end
      default: ;
    endcase
    pixel.sof = (x == 0 && y == 0);
    pixel.eol = (x == width - 1);
    return pixel;
  endfunction

  // A frame stops at the first pixel at which stop_now() is true, with a pixel reset
  // asserted in its place, and whole is then 0.
  int stop_column = -1;

  function automatic bit stop_now(int y);
    return stop_column >= 0 && y >= 2 * CELL && dut.u_filter.job_active_q
        && dut.u_filter.job_col_q == 6'(stop_column) && dut.u_filter.job_step_q == 4'd2;
  endfunction

  task automatic send_frame(int width, int height, output bit whole);
    cnr_pixel_t pixel;
    frame_index++;
    whole = 1;
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        pixel = test_pixel(width, x, y);
        @(negedge pix_clk);
        if (stop_now(y)) begin
          pix_rst_n   = 0;
          stop_column = -1;
          whole       = 0;
          return;
        end
        {pix_in_valid, pix_in_sof, pix_in_eol, pix_in_y, pix_in_cb, pix_in_cr} = pixel;
        drive_x = x;
        drive_y = y;
      end
  endtask

  task automatic frame(int width, int height);
    bit whole;
    send_frame(width, height, whole);
  endtask

  task automatic start_up();
    pix_rst_n  = 0;
    ring_rst_n = 0;
    scan_en    = 0;
    scan_in    = '0;
    {ring_in_valid, ring_in_cmd, ring_in_hop, ring_in_addr, ring_in_data} = '0;
    {pix_in_valid, pix_in_sof, pix_in_eol, pix_in_y, pix_in_cb, pix_in_cr} = '0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge pix_clk);
    pix_rst_n = 1;
    repeat (3) @(negedge ring_clk);
  endtask

  task automatic watchdog();
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog: still running after %0.0f us", WATCHDOG_US));
    $finish;
  endtask

  localparam int LEGAL_HEIGHT = 3 * CELL + 1;

  // Each reset falls in the first row job of a sliced frame, at step 2 of column 1, 2 or 3,
  // and is followed by a frame that passes through and one sliced against it.
  task automatic reset_in_job();
    bit whole;
    frame(512, LEGAL_HEIGHT);
    for (int column = 1; column <= 3; column++) begin
      stop_column = column;
      send_frame(512, LEGAL_HEIGHT, whole);
      if (whole) fail($sformatf("no reset in the job at column %0d", column));
      repeat (16) @(negedge pix_clk);
      pix_rst_n = 1;
      repeat (4) @(negedge pix_clk);
      frame(512, LEGAL_HEIGHT);
    end
    frame(512, LEGAL_HEIGHT);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", pix_period)) pix_period = 0.909;
    if (!$value$plusargs("test=%s", test)) test = "";
    pix_high = $rtoi(pix_period * 500.0 + 0.5) / 1000.0;
    pix_low  = pix_period - pix_high;

    pixel_model = new(BINS);
    filler      = new(seed + 1000);
    foreach (line[i]) line[i] = '{default: 0};
    due = '{default: 0};
    fork
      pixel_clock();
      ring_clock();
      watchdog();
    join_none

    start_up();
    $display("test %s, cells of %0d pixels", test, CELL);
    case (test)
      "edge_column": begin
        frame(31 * CELL + 1, 5 * CELL + 1);
        frame(31 * CELL + 1, 5 * CELL + 1);
      end
      "copy_window": begin
        repeat (3) frame(CELL + 9, 5 * CELL + 1);
      end
      // The wider frames take raw row 1 in the slot of the too-wide frame's first line, in
      // columns that the narrow frame between them never clears.
      "too_wide": begin
        frame(512, LEGAL_HEIGHT);
        frame(32 * CELL + 1, LEGAL_HEIGHT);
        frame(512, LEGAL_HEIGHT);
        repeat (2) frame(1024, LEGAL_HEIGHT);
      end
      "reset_in_job": reset_in_job();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    repeat (4 * CELL) @(negedge pix_clk);

    $display("checked %0d pixels (%0d with open chroma), %0d sliced, %0d of them of the test's kind",
             checked_pixels, open_pixels, sliced_pixels, target_pixels);
    $display("job check: %0d jobs judged, %0d cuts, %0d excused, %0d failures", dut.u_job_check.checked_jobs,
             dut.u_job_check.cuts, dut.u_job_check.excused, dut.u_job_check.failures);
    case (test)
      "edge_column": begin
        for (int s = 0; s < 3; s++) begin
          $display("slot %0d: column 31, bin 3 written %0d times after a clear", s, edge_first_writes[s]);
          if (edge_first_writes[s] < 2) fail($sformatf("slot %0d does not reuse the word of column 31, bin 3", s));
        end
      end
      "copy_window": begin
        $display("copy windows with six reads of macro 5: %0d, most reads in one window %0d",
                 copy_windows_full, copy_reads_most);
        if (copy_windows_full == 0) fail("no copy window held six reads of macro 5");
      end
      "too_wide": begin
        $display("writes beyond column 3 in the slot of the too-wide frame: %0d", shared_writes);
        if (!pixel_model.err_size) fail("the too-wide frame did not set ERR_SIZE in the model");
        if (shared_writes == 0) fail("no write beyond column 3 fell in the slot of the too-wide frame");
      end
      "reset_in_job": begin
        $display("pixel resets: %0d, %0d in a column with a buffer filling", resets, resets_filling);
        if (resets_filling == 0) fail("no pixel reset fell in a column with a buffer filling");
      end
      default: ;
    endcase
    if (target_pixels == 0) fail("no pixel of the test's kind was sliced and compared");
    if (dut.u_job_check.failures != 0) fail("the job check failed");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
