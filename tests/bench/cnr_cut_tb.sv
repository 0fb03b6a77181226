module cnr_cut_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cnr_model_pkg::*;
  import cnr_stim_pkg::*;

  localparam int  BINS        = 6;
  localparam int  CELL        = 128;
  localparam real RING_PERIOD = 20.0;
  localparam real RING_PHASE  = 3.217;
  localparam real WATCHDOG_US = 3000.0;

  real pix_period;
  real pix_high;
  real pix_low;
  int  seed;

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

  // frames, in the order sent

  typedef enum int {BEFORE, BURST, AFTER} phase_t;

  phase_t frame_phase [$];
  int     frame_index = -1;
  int     drive_x     = 0;
  int     drive_y     = 0;

  cnr_pixel_model pixel_model;
  cnr_random      filler;
  int             errors = 0;

  function automatic void fail(string text);
    errors++;
    $error("%s", text);
  endfunction

  function automatic string phase_text(phase_t phase);
    case (phase)
      BEFORE:  return "before the cuts";
      BURST:   return "in the burst";
      default: return "after the cuts";
    endcase
  endfunction

  // prediction line, 12 edges deep

  typedef struct {
    cnr_expect_t prediction;
    int          frame;
    int          x;
    int          y;
    longint      sampled;
  } slot_t;

  slot_t  line [LATENCY + 1];
  slot_t  due;
  longint pix_edge  = 0;
  logic   pix_meta  = 0;
  logic   pix_sync  = 0;
  bit     checking  = 0;

  longint checked_pixels = 0;
  longint open_pixels    = 0;
  longint sliced_pixels [phase_t];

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
    slot.sampled    = pix_edge;
    line[pix_edge % (LATENCY + 1)] = slot;
    due = line[(pix_edge + 1) % (LATENCY + 1)];
    pix_edge++;
  end

  always @(negedge pix_clk) begin : compare
    cnr_pixel_t got;
    cnr_pixel_t expected;
    bit         same;
    phase_t     phase;

    if (checking) begin
      got      = '{pix_out_valid, pix_out_sof, pix_out_eol, pix_out_y, pix_out_cb, pix_out_cr};
      expected = due.prediction.pix;
      if (due.prediction.chroma_known || !expected.valid)
        same = (got === expected);
      else
        same = ({got.valid, got.sof, got.eol, got.y} ===
                {expected.valid, expected.sof, expected.eol, expected.y});
      phase = (due.frame >= 0) ? frame_phase[due.frame] : BEFORE;
      if (!same)
        fail($sformatf("MISMATCH pix edge %0d: expected %s got %s (frame %0d %s, x %0d y %0d)",
                       pix_edge - 1, pixel_text(expected), pixel_text(got), due.frame,
                       phase_text(phase), due.x, due.y));
      if (expected.valid) begin
        checked_pixels++;
        if (!due.prediction.chroma_known) open_pixels++;
        else if (due.prediction.sliced) sliced_pixels[phase]++;
      end
    end
  end

  // cuts, sorted by the job they stop and the state of the datapath

  typedef enum int {ROW_JOB, FIRST_TAIL, SECOND_TAIL} job_kind_t;

  job_kind_t job_kind = ROW_JOB;
  longint    cuts = 0;
  longint    cuts_of [job_kind_t];
  longint    cuts_in_column = 0;
  longint    cuts_buffer_filling = 0;
  longint    cuts_dividers_busy = 0;
  longint    cuts_in_column_dividers_busy = 0;

  always @(posedge pix_clk) begin : cut_counter
    bit in_column;
    bit dividers_busy;
    if (dut.u_filter.job_cut) begin
      in_column     = dut.u_filter.job_step_q != 4'd0;
      dividers_busy = dut.u_filter.buf_fill_q != 2'b00 && dut.u_filter.div_count_q != 3'd0;
      cuts++;
      cuts_of[job_kind]++;
      if (in_column) cuts_in_column++;
      if ((~dut.u_filter.buf_free_q & ~dut.u_filter.buf_fill_q) != 2'b00) cuts_buffer_filling++;
      if (dividers_busy) cuts_dividers_busy++;
      if (in_column && dividers_busy) cuts_in_column_dividers_busy++;
      $display("cut %0d at pix edge %0d (frame %0d): %s at column %0d step %0d, buffers free %b full %b, divider count %0d",
               cuts, pix_edge, frame_index, job_kind.name(), dut.u_filter.job_col_q, dut.u_filter.job_step_q,
               dut.u_filter.buf_free_q, dut.u_filter.buf_fill_q, dut.u_filter.div_count_q);
    end
    // The kind is the one the filter loads. A start of frame within 11 pixels of a row start
    // overwrites the row event's fields, so that row job is loaded as a first tail.
    if (dut.u_filter.build_valid) job_kind = dut.u_filter.build_tail ? FIRST_TAIL : ROW_JOB;
    else if (dut.u_filter.job_done && dut.u_filter.last_valid_q) job_kind = SECOND_TAIL;
  end

  // grid-store writes from the first row job of a legal frame after the cuts
  bit     counting_writes = 0;
  int     writes [32][32];
  longint writes_after = 0;

  always @(posedge pix_clk) begin : write_counter
    if (!counting_writes && dut.u_filter.build_valid && !dut.u_filter.build_tail &&
        frame_index >= 0 && frame_phase[frame_index] == AFTER)
      counting_writes = 1;
    if (counting_writes && dut.flt_wr_valid) begin
      writes[dut.flt_wr_row][dut.flt_wr_col]++;
      writes_after++;
    end
  end

  // Each legal frame after the cuts writes every column of its grid rows once. The last
  // frame's two last rows wait for a start of frame that never comes.
  function automatic void check_writes(int frame_count, int width, int height);
    int rows, cols, expected;
    rows = (height + CELL - 1) / CELL;
    cols = (width + CELL - 1) / CELL;
    for (int r = 0; r < 32; r++)
      for (int c = 0; c < 32; c++) begin
        expected = 0;
        if (r < rows && c < cols) expected = (r < rows - 2) ? frame_count : frame_count - 1;
        if (writes[r][c] != expected)
          fail($sformatf("grid row %0d column %0d written %0d times after the cuts, expected %0d",
                         r, c, writes[r][c], expected));
      end
  endfunction

  // pixel driver

  always @(posedge pix_clk)
    {pix_in_valid, pix_in_sof, pix_in_eol, pix_in_y, pix_in_cb, pix_in_cr} <= idle_pixel(filler);

  task automatic send_frame(int width, int height, pattern_t pattern, phase_t phase);
    cnr_pixel_t pixel;
    frame_phase.push_back(phase);
    frame_index = frame_phase.size() - 1;
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        pixel     = make_pixel(pattern, seed, frame_index, x, y, pixel_model.shadow);
        pixel.sof = (x == 0 && y == 0);
        pixel.eol = (x == width - 1);
        @(negedge pix_clk);
        {pix_in_valid, pix_in_sof, pix_in_eol, pix_in_y, pix_in_cb, pix_in_cr} = pixel;
        drive_x = x;
        drive_y = y;
      end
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

  // burst of frames below the legal size, as WIDTH:LINES items separated by commas
  string burst;

  task automatic send_burst();
    int width, lines, start;
    string item;
    start = 0;
    for (int i = 0; i <= burst.len(); i++)
      if (i == burst.len() || burst[i] == ",") begin
        item = burst.substr(start, i - 1);
        if ($sscanf(item, "%d:%d", width, lines) != 2) begin
          fail($sformatf("burst item '%s' is not WIDTH:LINES", item));
          return;
        end
        if (width > CELL && lines > 3 * CELL) fail($sformatf("burst frame %0d x %0d is of legal size", width, lines));
        send_frame(width, lines, PATTERN_NOISE, BURST);
        start = i + 1;
      end
  endtask

  task automatic watchdog();
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog: still running after %0.0f us", WATCHDOG_US));
    $finish;
  endtask

  localparam int LEGAL_WIDTH  = 512;
  localparam int LEGAL_HEIGHT = 3 * CELL + 1;
  localparam int LEGAL_AFTER  = 4;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", pix_period)) pix_period = 0.909;
    if (!$value$plusargs("burst=%s", burst)) burst = "512:1,18:1,512:1,60:1,512:1,40:1,12:1,20:1,12:257,512:2";
    pix_high = $rtoi(pix_period * 500.0 + 0.5) / 1000.0;
    pix_low  = pix_period - pix_high;

    pixel_model = new(BINS);
    filler      = new(seed + 1000);
    foreach (line[i]) line[i] = '{default: 0};
    due = '{default: 0};
    foreach (writes[r, c]) writes[r][c] = 0;
    sliced_pixels[BEFORE] = 0;
    sliced_pixels[BURST]  = 0;
    sliced_pixels[AFTER]  = 0;
    cuts_of[ROW_JOB]     = 0;
    cuts_of[FIRST_TAIL]  = 0;
    cuts_of[SECOND_TAIL] = 0;
    fork
      pixel_clock();
      ring_clock();
      watchdog();
    join_none

    start_up();
    $display("burst %s between legal frames of %0d x %0d, cells of %0d pixels", burst, LEGAL_WIDTH,
             LEGAL_HEIGHT, CELL);
    send_frame(LEGAL_WIDTH, LEGAL_HEIGHT, PATTERN_SCENE, BEFORE);
    send_frame(LEGAL_WIDTH, LEGAL_HEIGHT, PATTERN_SWEEP, BEFORE);
    send_burst();
    for (int f = 0; f < LEGAL_AFTER; f++)
      send_frame(LEGAL_WIDTH, LEGAL_HEIGHT, f[0] ? PATTERN_SWEEP : PATTERN_SCENE, AFTER);
    repeat (4 * CELL) @(negedge pix_clk);

    $display("cuts: %0d (%0d of row jobs, %0d of first and %0d of second tail jobs)", cuts,
             cuts_of[ROW_JOB], cuts_of[FIRST_TAIL], cuts_of[SECOND_TAIL]);
    $display("cuts: %0d in a column, %0d with a buffer filling, %0d with a buffer full and the dividers busy, %0d of them in a column",
             cuts_in_column, cuts_buffer_filling, cuts_dividers_busy, cuts_in_column_dividers_busy);
    $display("checked %0d pixels (%0d with open chroma), sliced %0d before, %0d in and %0d after the cuts",
             checked_pixels, open_pixels, sliced_pixels[BEFORE], sliced_pixels[BURST], sliced_pixels[AFTER]);
    $display("%0d grid-store writes after the cuts, %0d pix_clk cycles", writes_after, pix_edge);
    $display("job check: %0d jobs judged, %0d cuts, %0d excused, %0d failures", dut.u_job_check.checked_jobs,
             dut.u_job_check.cuts, dut.u_job_check.excused, dut.u_job_check.failures);

    if (cuts == 0) fail("no job was cut");
    if (cuts_in_column == 0) fail("no job was cut in a column");
    if (cuts_in_column_dividers_busy == 0) fail("no job was cut in a column with a buffer full and the dividers busy");
    if (sliced_pixels[AFTER] == 0) fail("no sliced pixel was compared after the cuts");
    if (dut.u_job_check.cuts != cuts) fail("the job check counted a different number of cuts");
    if (dut.u_job_check.failures != 0) fail("the job check failed");
    check_writes(LEGAL_AFTER, LEGAL_WIDTH, LEGAL_HEIGHT);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
