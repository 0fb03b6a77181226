module natal_cnr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cnr_model_pkg::*;
  import cnr_stim_pkg::*;

  parameter  int  BINS         = 6;
  localparam real RING_PERIOD  = 20.0;
  localparam real RING_PHASE   = 3.217;
  localparam int  REPORT_LIMIT = 20;

  string test_name;
  string part_name;
  int    seed;
  real   pix_period;
  real   pix_high;
  real   pix_low;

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

  // reference model

  cnr_pixel_model pixel_model;
  cnr_ring_model  ring_model;
  cnr_random      random;
  cnr_random      filler;
  int             errors     = 0;
  int             stop_limit = 200;

  // a broken design stops early, which keeps mutant runs short
  function automatic void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT) $display("MISMATCH %s", text);
    if (errors >= stop_limit) begin
      $display("BENCH FAIL %0d mismatches, stopped", errors);
      $finish;
    end
  endfunction

  // pixel position on the port, for reports
  int drive_frame = 0;
  int drive_x     = -1;
  int drive_y     = 0;

  typedef struct {
    cnr_expect_t prediction;
    cnr_pixel_t  in;
    bit          filtered;
    int          frame;
    int          x;
    int          y;
    longint      sampled;
  } pix_slot_t;

  pix_slot_t pix_line [LATENCY + 1];
  pix_slot_t pix_due;
  longint    pix_edge       = 0;
  logic      pix_meta       = 0;
  logic      pix_sync       = 0;
  bit        pix_checking   = 0;
  bit        pix_first_edge = 0;

  longint checked_pixels  = 0;
  longint filtered_pixels = 0;
  longint open_pixels     = 0;

  // lines and frames whose first pixel came in the cycle after an end of line
  bit     eol_last_edge   = 0;
  longint gapless_lines   = 0;
  longint gapless_frames  = 0;

  // directed checks that do not rest on the model: output chroma equal to the input from a
  // line of a frame on, or within 2 below one value in a whole frame
  int     pass_from_line [int];
  int     neutral_value  [int];
  longint directed_pixels = 0;

  function automatic void directed_check(pix_slot_t due, cnr_pixel_t got);
    if (pass_from_line.exists(due.frame) && due.y >= pass_from_line[due.frame]) begin
      directed_pixels++;
      if (got.cb !== due.in.cb || got.cr !== due.in.cr)
        fail($sformatf("frame %0d x %0d y %0d: chroma %0d %0d must pass through as %0d %0d",
                       due.frame, due.x, due.y, got.cb, got.cr, due.in.cb, due.in.cr));
    end
    if (neutral_value.exists(due.frame)) begin
      directed_pixels++;
      if ($isunknown({got.cb, got.cr}) ||
          !(int'(got.cb) inside {[neutral_value[due.frame] - 2 : neutral_value[due.frame]]}) ||
          !(int'(got.cr) inside {[neutral_value[due.frame] - 2 : neutral_value[due.frame]]}))
        fail($sformatf("frame %0d x %0d y %0d: chroma %0d %0d, expected %0d or up to 2 below for both",
                       due.frame, due.x, due.y, got.cb, got.cr, neutral_value[due.frame]));
    end
  endfunction

  // Frames that must equal the model in every output, from the second legal frame after small
  // or cut frames on, and the sliced pixels of each run's own kind among them
  bit     exact_frame [int];
  longint exact_pixels  = 0;
  longint target_pixels = 0;

  function automatic bit target_pixel(pix_slot_t due);
    case (part_name)
      "edge_column": return due.x >= 31 * 64 && due.in.y[9:7] == 3'd3;
      "copy_window": return due.x < 64 && due.y >= 64;
      default:       return 1;
    endcase
  endfunction

  function automatic void recovery_check(pix_slot_t due);
    if (!exact_frame.exists(due.frame)) return;
    if (!due.prediction.chroma_known)
      fail($sformatf("frame %0d x %0d y %0d: the model leaves the chroma open in a frame that must be exact",
                     due.frame, due.x, due.y));
    else if (due.filtered) begin
      exact_pixels++;
      if (target_pixel(due)) target_pixels++;
    end
  endfunction

  // figures, from the workload
  bit     measuring      = 0;
  longint first_in_edge  = -1;
  longint first_out_edge = -1;
  longint in_base        = -1;
  longint out_base       = -1;
  bit     in_history  [$];
  bit     out_history [$];

  always @(posedge pix_clk) begin : pixel_monitor
    cnr_pixel_t in;
    pix_slot_t  slot;
    bit         domain_reset;

    domain_reset = (pix_edge < 2) || !pix_sync;
    pix_sync     = pix_meta;
    pix_meta     = pix_rst_n;

    in = '{pix_in_valid, pix_in_sof, pix_in_eol, pix_in_y, pix_in_cb, pix_in_cr};
    if (domain_reset) begin
      foreach (pix_line[i]) pix_line[i] = '{default: 0};
      if (pix_edge >= 2) pix_checking = 1;
    end else if (pix_first_edge) begin
      if (!(in.valid && in.sof)) fail($sformatf("pix edge %0d: no sof at the first accepted edge", pix_edge));
      pix_first_edge = 0;
    end
    if (measuring) begin
      if (in_base < 0) in_base = pix_edge;
      in_history.push_back(in.valid && !domain_reset);
      if (first_in_edge < 0 && in.valid && in.sof && !domain_reset) first_in_edge = pix_edge;
    end

    if (!domain_reset && in.valid && eol_last_edge) begin
      if (in.sof) gapless_frames++;
      else gapless_lines++;
    end
    eol_last_edge = !domain_reset && in.valid && in.eol;

    slot.prediction   = pixel_model.step(in, domain_reset, $realtime);
    if (pixel_model.reset_note != "") begin
      fail(pixel_model.reset_note);
      pixel_model.reset_note = "";
    end
    slot.in       = in;
    slot.filtered = slot.prediction.sliced;
    slot.frame   = drive_frame;
    slot.x       = drive_x;
    slot.y       = drive_y;
    slot.sampled = pix_edge;

    pix_line[pix_edge % (LATENCY + 1)] = slot;
    pix_due = pix_line[(pix_edge + 1) % (LATENCY + 1)];
    pix_edge++;
  end

  always @(negedge pix_clk) begin : pixel_checker
    cnr_pixel_t got;
    cnr_pixel_t expected;
    bit         same;

    if (pix_checking) begin
      got      = '{pix_out_valid, pix_out_sof, pix_out_eol, pix_out_y, pix_out_cb, pix_out_cr};
      expected = pix_due.prediction.pix;
      if (pix_due.prediction.chroma_known || !expected.valid)
        same = (got === expected);
      else
        same = ({got.valid, got.sof, got.eol, got.y} === {expected.valid, expected.sof,
                                                          expected.eol, expected.y});
      if ($isunknown({pix_out_valid, pix_out_sof, pix_out_eol}))
        fail($sformatf("pix edge %0d: unknown control output %b%b%b", pix_edge - 1,
                       pix_out_valid, pix_out_sof, pix_out_eol));
      else if (!same)
        fail($sformatf("pix edge %0d (%0t): expected %s got %s (frame %0d x %0d y %0d sampled at edge %0d)",
                       pix_edge - 1, $realtime, pixel_text(expected), pixel_text(got),
                       pix_due.frame, pix_due.x, pix_due.y, pix_due.sampled));
      if (measuring) begin
        if (out_base < 0) out_base = pix_edge - 1;
        out_history.push_back(pix_out_valid === 1'b1);
        if (first_out_edge < 0 && first_in_edge >= 0 && pix_out_valid === 1'b1)
          first_out_edge = pix_edge - 1;
      end
      if (expected.valid) begin
        directed_check(pix_due, got);
        recovery_check(pix_due);
        checked_pixels++;
        if (!pix_due.prediction.chroma_known) open_pixels++;
        else if (pix_due.filtered) filtered_pixels++;
      end
    end
  end

  // ring side

  typedef struct {
    cnr_flit_t flit;
    realtime   sampled;
    int        tag;
    bit        present;
  } ring_slot_t;

  ring_slot_t ring_due;
  longint     ring_edge       = 0;
  logic       ring_meta       = 0;
  logic       ring_sync       = 0;
  bit         ring_checking   = 0;
  bit         ring_first_edge = 0;

  cnr_flit_t  ring_queue [$];
  int         ring_queue_tag [$];
  int         ring_next_tag     = 0;
  int         ring_drive_tag    = -1;
  realtime    ring_drive_time   = 0;
  int         ring_launched_tag = -1;
  int         ring_done_tag     = -1;
  event       ring_done;
  event       ring_launch;
  cnr_flit_t  ring_result [int];
  bit         ring_dropped [int];
  longint     checked_flits = 0;

  function automatic void ring_finish(int tag, cnr_flit_t got, bit dropped);
    if (tag < 0) return;
    ring_result[tag]  = got;
    ring_dropped[tag] = dropped;
    ring_done_tag     = tag;
    -> ring_done;
  endfunction

  always @(posedge ring_clk) begin : ring_monitor
    ring_slot_t slot;
    bit         domain_reset;

    domain_reset = (ring_edge < 2) || !ring_sync;
    ring_sync    = ring_meta;
    ring_meta    = ring_rst_n;

    slot.flit    = '{ring_in_valid, ring_in_cmd, ring_in_hop, ring_in_addr, ring_in_data};
    slot.sampled = $realtime;
    slot.tag     = ring_drive_tag;
    slot.present = 1;

    // the node answers on ring_out right after the edge that samples the flit
    if (domain_reset) begin
      ring_finish(slot.tag, '0, 1);
      slot = '{default: 0};
      ring_model.reset();
      if (ring_edge >= 2) ring_checking = 1;
    end else if (ring_first_edge) begin
      if (!slot.flit.valid) fail($sformatf("ring edge %0d: no flit at the first accepted edge", ring_edge));
      ring_first_edge = 0;
    end
    ring_due = slot;
    ring_edge++;
  end

  always @(negedge ring_clk) begin : ring_checker
    cnr_flit_t got;
    cnr_flit_t in;
    bit        ok;

    if (ring_checking) begin
      got = '{ring_out_valid, ring_out_cmd, ring_out_hop, ring_out_addr, ring_out_data};
      in  = ring_due.present ? ring_due.flit : '0;
      if ($isunknown({ring_out_valid, ring_out_cmd})) begin
        fail($sformatf("ring edge %0d: unknown control output %b %b", ring_edge - 1,
                       ring_out_valid, ring_out_cmd));
      end else begin
        ok = ring_model.check(in, got, ring_due.sampled);
        if (!ok || $isunknown(got))
          fail($sformatf("ring edge %0d (%0t): for %s expected %s got %s", ring_edge - 1,
                         $realtime, flit_text(in), ring_model.note, flit_text(got)));
      end
      if (in.valid) checked_flits++;
      if (ring_due.present) ring_finish(ring_due.tag, got, 0);
    end
  end

  always @(negedge ring_clk) begin : ring_driver
    cnr_flit_t flit;
    int        tag;
    int unsigned bits;

    if (ring_queue.size() > 0) begin
      flit = ring_queue.pop_front();
      tag  = ring_queue_tag.pop_front();
      ring_launched_tag = tag;
      -> ring_launch;
    end else begin
      bits = filler.next();
      flit = '{1'b0, bits[1:0], bits[5:2], bits[11:6], filler.next()};
      tag  = -1;
    end
    {ring_in_valid, ring_in_cmd, ring_in_hop, ring_in_addr, ring_in_data} = flit;
    ring_drive_tag  = tag;
    ring_drive_time = $realtime;
  end

  // random traffic must not start a commit, which would race a start of frame
  function automatic logic [31:0] no_commit(logic [1:0] cmd, logic [3:0] hop, logic [5:0] addr,
                                            logic [31:0] data);
    if (cmd == CMD_WRITE && hop == 0 && addr == ADDR_CTRL) data[0] = 1'b0;
    return data;
  endfunction

  function automatic int ring_push(logic [1:0] cmd, logic [3:0] hop, logic [5:0] addr,
                                   logic [31:0] data);
    ring_queue.push_back('{1'b1, cmd, hop, addr, data});
    ring_queue_tag.push_back(ring_next_tag);
    return ring_next_tag++;
  endfunction

  task automatic ring_wait(int tag, output cnr_flit_t got, output bit dropped);
    while (ring_done_tag < tag) @(ring_done);
    got     = ring_result[tag];
    dropped = ring_dropped[tag];
    ring_result.delete(tag);
    ring_dropped.delete(tag);
  endtask

  task automatic ring_access(logic [1:0] cmd, logic [5:0] addr, logic [31:0] data,
                             output cnr_flit_t got);
    int tag;
    bit dropped;
    tag = ring_push(cmd, 4'h0, addr, data);
    ring_wait(tag, got, dropped);
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // configuration commit

  bit commit_busy  = 0;
  int commits_done = 0;

  task automatic stage(cnr_cfg_t cfg);
    int        tags [4];
    cnr_flit_t got;
    bit        dropped;
    tags[0] = ring_push(CMD_WRITE, 4'h0, ADDR_CELL, {24'h0, cfg.cell_size});
    tags[1] = ring_push(CMD_WRITE, 4'h0, ADDR_BINS, {12'h0, cfg.bin_log2, 6'h0, cfg.bin_offset});
    tags[2] = ring_push(CMD_WRITE, 4'h0, ADDR_FILTER, {19'h0, cfg.conf_shift, 5'h0, cfg.tap_side});
    tags[3] = ring_push(CMD_WRITE, 4'h0, ADDR_BLEND, {24'h0, cfg.strength});
    foreach (tags[i]) ring_wait(tags[i], got, dropped);
  endtask

  task automatic wait_commit();
    cnr_flit_t got;
    for (int poll = 0; poll < 60; poll++) begin
      ring_access(CMD_READ, ADDR_CTRL, 32'h0, got);
      if (got.cmd == CMD_DONE && got.data[0] == 1'b0) begin
        commit_busy = 0;
        return;
      end
    end
    fail("commit still pending after 60 polls");
    commit_busy = 0;
  endtask

  task automatic commit(cnr_cfg_t cfg, bit clear_errors, output bit done);
    cnr_flit_t got;
    stage(cfg);
    commit_busy = 1;
    ring_access(CMD_WRITE, ADDR_CTRL, {30'h0, clear_errors, 1'b1}, got);
    done = (got.cmd == CMD_DONE);
    if (!done) begin
      commit_busy = 0;
      return;
    end
    commits_done++;
    wait_commit();
  endtask

  // the time of the ring edge that samples flit TAG, once it has been driven
  task automatic sample_time(int tag, output realtime at);
    while (ring_launched_tag < tag) @(ring_launch);
    at = ring_drive_time + RING_PERIOD / 2;
  endtask

  // the answer to a launched commit, which must be done, and then counts
  task automatic commit_answered(int tag, string refused_text);
    cnr_flit_t got;
    bit        dropped;
    ring_wait(tag, got, dropped);
    if (got.cmd != CMD_DONE) fail(refused_text);
    commits_done++;
  endtask

  task automatic commit_now(cnr_cfg_t cfg, bit clear_errors = 0);
    bit done;
    commit(cfg, clear_errors, done);
    if (!done) fail($sformatf("commit of %s refused", cfg_text(cfg)));
  endtask

  task automatic read_status(output logic [31:0] value);
    cnr_flit_t got;
    ring_access(CMD_READ, ADDR_STATUS, 32'h0, got);
    value = got.data;
  endtask

  // pixel driver

  bit    sof_ungated = 0;
  int    frames_sent = 0;
  event  pixel_mark;

  // inputs return to an idle cycle after every edge unless a task drives them again
  always @(posedge pix_clk)
    {pix_in_valid, pix_in_sof, pix_in_eol, pix_in_y, pix_in_cb, pix_in_cr} <= idle_pixel(filler);

  task automatic drive(cnr_pixel_t pixel);
    @(negedge pix_clk);
    {pix_in_valid, pix_in_sof, pix_in_eol, pix_in_y, pix_in_cb, pix_in_cr} = pixel;
  endtask

  task automatic drive_idle(int cycles);
    repeat (cycles) @(negedge pix_clk);
    drive_x = -1;
  endtask

  function automatic void pick_size(ref frame_spec_t spec);
    int cell_pixels;
    cell_pixels = int'(pixel_model.shadow.cell_size);
    if (spec.width <= 0)
      spec.width = random.range(cell_pixels + 1, (cell_pixels == 64) ? 192 : 256);
    if (spec.height <= 0)
      spec.height = random.range(3 * cell_pixels + 1, 3 * cell_pixels + 40);
  endfunction

  task automatic send_frame(frame_spec_t spec, int stop_x = -1);
    cnr_pixel_t pixel;
    int         blank;

    if (!sof_ungated)
      while (commit_busy) drive_idle(1);
    sof_ungated = 0;
    pick_size(spec);
    drive_frame = frames_sent;

    for (int y = 0; y < spec.height; y++) begin
      for (int x = 0; x < spec.width; x++) begin
        if (x > 0 && random.one_in(spec.idle_one_in)) drive_idle(random.range(1, 3));
        pixel     = make_pixel(spec.pattern, seed, frames_sent, x, y, pixel_model.shadow);
        pixel.sof = (x == 0 && y == 0);
        pixel.eol = (x == spec.width - 1);
        drive(pixel);
        drive_x = x;
        drive_y = y;
        if (y == spec.mark_line && x == spec.mark_x) -> pixel_mark;
        if (y == spec.stop_line && x == stop_x) begin
          frames_sent++;
          return;
        end
      end
      // a third of the gaps of a mix are left at the minimum
      blank = spec.blank;
      if (spec.blank_max > spec.blank && !random.one_in(3))
        blank = random.range(spec.blank + 1, spec.blank_max);
      drive_idle(blank);
    end
    frames_sent++;
  endtask

  // continue a frame's line after it was cut off, one pixel per call
  task automatic drive_more(ref int x, input int y, input bit with_sof = 0);
    cnr_pixel_t pixel;
    pixel = make_pixel(PATTERN_NOISE, seed, frames_sent, x, y, pixel_model.shadow);
    pixel.sof = with_sof && random.one_in(7);
    drive(pixel);
    drive_x = x;
    x++;
  endtask

  // pixel reset in mid-line, with the next start of frame at the first accepted edge.
  // With commit_tag set, the port goes low on the last pixel edge at or before the ring
  // edge that samples the commit, so the pixel domain is in reset before it can take it.
  task automatic pixel_reset(int hold, int x, int y, int commit_tag = -1);
    realtime commit_edge;
    if (commit_tag >= 0) begin
      while (ring_launched_tag < commit_tag) drive_more(x, y);
      commit_edge = ring_drive_time + RING_PERIOD / 2;
      while ($realtime + pix_low + pix_period <= commit_edge) drive_more(x, y);
    end
    // starts of frame are driven only while the domain is surely held
    pix_rst_n = 0;
    drive_more(x, y);
    drive_more(x, y);
    repeat (hold - 2) drive_more(x, y, 1);
    pix_rst_n = 1;
    drive_more(x, y, 1);
    sof_ungated    = 1;
    pix_first_edge = 1;
  endtask

  // ring reset, low from the edge after the one that samples the flit
  task automatic ring_reset(int hold, int after_tag = -1);
    while (ring_launched_tag < after_tag) @(ring_launch);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (hold) @(negedge ring_clk);
    ring_rst_n      = 1;
    ring_first_edge = 1;
  endtask

  // latency and rate

  function automatic void report_figures();
    longint latency;
    longint window_in;
    longint window_out;
    longint index;
    longint idle;
    longint run_idle;
    latency    = first_out_edge - first_in_edge;
    window_in  = 0;
    window_out = 0;
    idle       = 0;
    run_idle   = 0;
    for (int i = 0; i < in_history.size(); i++)
      if (in_history[i]) begin
        window_in++;
        idle += run_idle;
        run_idle = 0;
        index = in_base + i + latency - out_base;
        if (index >= 0 && index < out_history.size() && out_history[index]) window_out++;
      end else if (window_in > 0) begin
        run_idle++;
      end
    $display("stream of %0d pixels with %0d idle cycles", window_in, idle);
    if (idle != 0) fail($sformatf("%0d idle cycles in a stream that must have none", idle));
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE pixels_per_kcycle %0d", window_in > 0 ? (window_out * 1000) / window_in : 0);
    if (latency != LATENCY) fail($sformatf("latency %0d cycles, expected %0d", latency, LATENCY));
    if (window_out != window_in)
      fail($sformatf("%0d of %0d pixels left in their slot", window_out, window_in));
  endfunction

  // tests

  function automatic cnr_cfg_t config_with(int cell_pixels, int offset, int log2, int tap, int shift,
                                           int strength);
    cnr_cfg_t cfg;
    cfg.cell_size  = 8'(cell_pixels);
    cfg.bin_offset = 10'(offset);
    cfg.bin_log2   = 4'(log2);
    cfg.tap_side   = 3'(tap);
    cfg.conf_shift = 5'(shift);
    cfg.strength   = 8'(strength);
    return cfg;
  endfunction

  function automatic void expect_status(logic [31:0] value, int bit_index, bit level, string name);
    if (value[bit_index] !== level)
      fail($sformatf("STATUS %s reads %0d, expected %0d", name, value[bit_index], level));
  endfunction

  task automatic start_up();
    pix_rst_n  = 0;
    ring_rst_n = 0;
    scan_en    = 0;
    scan_in    = '0;
    {pix_in_valid, pix_in_sof, pix_in_eol, pix_in_y, pix_in_cb, pix_in_cr} = '0;
    drive_x = -1;
    ring_idle(3);
    ring_rst_n = 1;
    @(negedge pix_clk);
    pix_rst_n = 1;
    ring_idle(3);
  endtask

  task automatic test_workload();
    frame_spec_t spec;
    commit_now(config_with(64, 0, 7, 4, 13, 160));
    measuring = 1;
    for (int f = 0; f < 4; f++) begin
      spec = frame_spec(320, 200, PATTERN_SCENE);
      send_frame(spec);
    end
    drive_idle(LATENCY + 4);
    measuring = 0;
    report_figures();
  endtask

  task automatic test_no_blanking();
    int widths[4]  = '{65, 100, 130, 97};
    int heights[4] = '{193, 250, 300, 257};
    frame_spec_t spec;
    commit_now(config_with(64, 64, 7, 3, 12, 255));
    for (int f = 0; f < 4; f++) begin
      spec = frame_spec(widths[f], heights[f], f[0] ? PATTERN_SWEEP : PATTERN_SCENE);
      spec.idle_one_in = 50;
      send_frame(spec);
    end
  endtask

  task automatic test_cells();
    cnr_cfg_t small_cells, new_bins, one_bin, large_cells;
    small_cells = config_with(64, 100, 6, 2, 12, 200);
    new_bins    = config_with(64, 37, 5, 4, 12, 200);
    one_bin     = config_with(64, 640, 9, 3, 11, 220);
    large_cells = config_with(128, 37, 5, 4, 12, 200);

    send_frame(frame_spec(160, 385, PATTERN_SCENE));
    send_frame(frame_spec(160, 130, PATTERN_SWEEP));
    commit_now(small_cells);
    send_frame(frame_spec(96, 200, PATTERN_SWEEP));
    send_frame(frame_spec(96, 200, PATTERN_SWEEP));
    commit_now(new_bins);
    send_frame(frame_spec(96, 200, PATTERN_SWEEP));
    send_frame(frame_spec(96, 200, PATTERN_EXTREME));

    // offset 640 and width 512 put every luma in bin 0
    commit_now(one_bin);
    send_frame(frame_spec(96, 200, PATTERN_SWEEP));
    send_frame(frame_spec(96, 200, PATTERN_SCENE));
    commit_now(large_cells);
    send_frame(frame_spec(130, 100, PATTERN_SWEEP));
  endtask

  // A commit is launched and a pixel reset follows before the pixel domain can take it: at pixel
  // (x, y) of the frame being sent, or, with idle set, in idle cycles just before the commit
  // reaches the pixel domain. The frame next follows the reset, and the commit must be done.
  task automatic commit_across_reset(logic [31:0] ctrl, bit idle, int hold, int x, int y,
                                     frame_spec_t next);
    int        tag;
    commit_busy = 1;
    tag = ring_push(CMD_WRITE, 4'h0, ADDR_CTRL, ctrl);
    fork
      begin
        if (idle) idle_reset(hold, tag);
        else pixel_reset(hold, x, y, tag);
        send_frame(next);
      end
      begin
        commit_answered(tag, "commit launched before the pixel reset was refused");
        wait_commit();
      end
    join
  endtask

  // a commit is launched and the pixel reset follows before the pixel domain can take it
  task automatic reset_with_commit(int x, int y, int hold, logic [31:0] ctrl, frame_spec_t next);
    commit_across_reset(ctrl, 0, hold, x, y, next);
  endtask

  task automatic test_pixel_reset();
    cnr_cfg_t    second, third, fourth;
    frame_spec_t cut;
    logic [31:0] status;
    cnr_flit_t   got;

    second = config_with(128, 0, 7, 3, 13, 60);
    third  = config_with(128, 0, 7, 2, 14, 230);
    fourth = config_with(128, 0, 7, 4, 12, 100);
    commit_now(config_with(128, 0, 7, 4, 15, 200));

    // after one commit
    send_frame(frame_spec(129, 385, PATTERN_SCENE));
    cut = frame_spec(129, 385, PATTERN_SCENE);
    cut.stop_line = 150;
    fork
      send_frame(cut, 60);
      stage(second);
    join
    reset_with_commit(61, 150, 6, 32'h1, frame_spec(129, 385, PATTERN_SCENE));

    // after two commits, with CLEAR_ERRORS
    cut.stop_line = 200;
    fork
      send_frame(cut, 100);
      stage(third);
    join
    reset_with_commit(101, 200, 40, 32'h3, frame_spec(129, 385, PATTERN_SWEEP));
    send_frame(frame_spec(140, 100, PATTERN_SCENE));

    // a commit while the pixel domain is held in reset is refused
    stage(fourth);
    fork
      begin
        cut = frame_spec(129, 40, PATTERN_NOISE);
        cut.stop_line = 10;
        send_frame(cut, 20);
        pixel_reset(30 * 22, 21, 10);
        send_frame(frame_spec(129, 20, PATTERN_SCENE));
      end
      begin
        while (pix_rst_n !== 1'b0) @(negedge pix_clk);
        ring_idle(11);
        read_status(status);
        expect_status(status, 1, 1, "PIX_IN_RESET");
        ring_access(CMD_WRITE, ADDR_CTRL, 32'h1, got);
        if (got.cmd != CMD_REFUSED) fail("commit during the pixel reset was not refused");
        ring_access(CMD_READ, ADDR_CTRL, 32'h0, got);
      end
    join
    ring_idle(10);
    read_status(status);
    expect_status(status, 1, 0, "PIX_IN_RESET");
    if (status[31:16] !== 16'd1)
      fail($sformatf("FRAME_COUNT %0d after the reset, expected 1", status[31:16]));
    commit_now(fourth);
    send_frame(frame_spec(129, 20, PATTERN_SCENE));
  endtask

  // once a commit kept by a pixel reset has been taken again, two frames must use it: the first
  // builds the grid and the second is sliced with it
  task automatic frames_after_retake(pattern_t second);
    ring_idle(8);
    wait_commit();
    drive_idle(40);
    send_frame(frame_spec(129, 385, PATTERN_SCENE));
    send_frame(frame_spec(129, 385, second));
  endtask

  // Commit and pixel reset (interface, Where requests meet): a commit is written and answered done,
  // and pix_rst_n goes low OFFSET ring periods after the ring edge that samples it, while COMMIT_PENDING
  // reads 1, for HOLD ring periods. CTRL is read back to back meanwhile. Once the commit has been taken
  // again, two frames must use the committed settings: the first builds the grid and the second is
  // sliced with it.
  task automatic late_reset(real offset, int hold, cnr_cfg_t cfg, pattern_t second);
    cnr_flit_t got;
    bit        released;
    int        tag;
    realtime   commit_edge;
    stage(cfg);
    commit_busy = 1;
    released    = 0;
    tag = ring_push(CMD_WRITE, 4'h0, ADDR_CTRL, 32'h1);
    fork
      begin
        sample_time(tag, commit_edge);
        #(commit_edge + offset * RING_PERIOD - $realtime);
        pix_rst_n = 0;
        #(hold * RING_PERIOD);
        pix_rst_n = 1;
        released = 1;
      end
      begin
        commit_answered(tag, $sformatf("commit before the reset at %0.2f ring periods was refused", offset));
        while (!released) ring_access(CMD_READ, ADDR_CTRL, 32'h0, got);
      end
    join
    frames_after_retake(second);
  endtask

  task automatic test_late_reset();
    real      offsets [6] = '{4.05, 4.40, 4.81, 5.21, 5.53, 5.91};
    int       holds   [6] = '{2, 12, 3, 7, 2, 5};
    cnr_cfg_t first, second;
    first  = config_with(128, 0, 7, 0, 9, 255);
    second = config_with(128, 0, 7, 1, 10, 200);
    foreach (offsets[i])
      late_reset(offsets[i], holds[i], (i % 2) ? second : first, (i % 2) ? PATTERN_SWEEP : PATTERN_SCENE);
  endtask

  // Commit kept by a pixel reset that starts OFFSET ring periods after the last read that shows
  // COMMIT_PENDING 1 (interface, Where requests meet), with the staged registers written anew
  // once the read of 0 is back. Reads come every second ring cycle, so that read is back 2.5
  // periods after the last read of 1. The commit is applied again with the committed values, so
  // both frames after it must use 64-pixel cells and the committed filter and blend.
  task automatic restage_reset(real offset, int hold);
    cnr_cfg_t  kept, next;
    cnr_flit_t got;
    bit        dropped;
    int        tag;
    realtime   last_one, at;
    kept = config_with(64, 0, 7, 0, 9, 255);
    next = config_with(128, 0, 8, 3, 13, 100);
    stage(kept);
    commit_busy = 1;
    tag = ring_push(CMD_WRITE, 4'h0, ADDR_CTRL, 32'h1);
    commit_answered(tag, "commit before the restaged reset was refused");
    last_one = $realtime;
    do begin
      tag = ring_push(CMD_READ, 4'h0, ADDR_CTRL, 32'h0);
      sample_time(tag, at);
      ring_wait(tag, got, dropped);
      if (got.data[0] === 1'b1) last_one = at;
    end while (got.data[0] === 1'b1);
    if ($realtime >= last_one + offset * RING_PERIOD)
      fail($sformatf("the read of COMMIT_PENDING 0 came back after the reset was due at %0.2f periods", offset));
    fork
      begin
        #(last_one + offset * RING_PERIOD - $realtime);
        pix_rst_n = 0;
        #(hold * RING_PERIOD);
        pix_rst_n = 1;
      end
      stage(next);
    join
    frames_after_retake(PATTERN_SWEEP);
  endtask

  task automatic test_restage_reset();
    real offsets [3] = '{2.55, 2.7, 2.85};
    int  holds   [3] = '{2, 5, 3};
    foreach (offsets[i]) restage_reset(offsets[i], holds[i]);
  endtask

  // A commit with CLEAR_ERRORS clears ERR_SIZE once, when the pixel domain takes it. A one-line
  // frame of 2049 pixels at 64-pixel cells is too large at its last pixel, which is placed
  // CLEAR_AFTER pix_clk cycles after the ring edge that samples the commit, after the take and
  // before the request falls again. ERR_SIZE must then read 1.
  localparam int CLEAR_AFTER = 35;

  task automatic test_clear_window();
    cnr_cfg_t    cfg;
    logic [31:0] status;
    realtime     edge_at, due, at;
    int          tag;
    cfg = config_with(64, 0, 7, 4, 13, 255);
    commit_now(cfg);
    @(posedge ring_clk);
    edge_at = $realtime + 100 * RING_PERIOD;
    due     = edge_at + (CLEAR_AFTER - 2048) * pix_period;
    fork
      begin
        while ($realtime + pix_low + pix_period <= due) @(negedge pix_clk);
        send_frame(frame_spec(2049, 1, PATTERN_FAR_CHROMA));
      end
      begin
        #(edge_at - 0.75 * RING_PERIOD - $realtime);
        commit_busy = 1;
        tag = ring_push(CMD_WRITE, 4'h0, ADDR_CTRL, 32'h3);
        sample_time(tag, at);
        if (at != edge_at)
          fail($sformatf("commit with CLEAR_ERRORS sampled at %0.3f ns, planned at %0.3f ns", at, edge_at));
        commit_answered(tag, "commit with CLEAR_ERRORS was refused");
        wait_commit();
      end
    join
    ring_idle(12);
    read_status(status);
    expect_status(status, 3, 1, "ERR_SIZE");
    send_frame(frame_spec(129, 193, PATTERN_SCENE));
    send_frame(frame_spec(129, 193, PATTERN_SWEEP));
  endtask

  // Commit and ring reset: a commit is launched and the pixel domain is put into reset before it can
  // take it, so the request stays up. The ring reset then goes low so that the ring edge at which the
  // ring domain enters reset falls less than one pix_clk period before the pixel domain's first edge
  // out of reset. The bound check tests/bench/cnr_commit_copy_check.sv reports every take whose
  // copied registers changed since the previous pix_clk edge. The shadow may hold the commit or the
  // defaults after it, so no frame is sent until the next commit.
  task automatic test_ring_reset_take();
    int        tag;
    realtime   commit_edge;
    realtime   ring_enter;
    commit_now(config_with(64, 0, 7, 4, 14, 150));
    send_frame(frame_spec(81, 193, PATTERN_SCENE));
    drive_idle(LATENCY + 4);
    for (int round = 0; round < 2; round++) begin
      stage(config_with(64, round ? 200 : 0, 8, round ? 1 : 3, 13, round ? 60 : 240));
      commit_busy = 1;
      tag = ring_push(CMD_WRITE, 4'h0, ADDR_CTRL, 32'h1);
      fork
        begin
          sample_time(tag, commit_edge);
          while ($realtime + pix_low + pix_period <= commit_edge) @(negedge pix_clk);
          pix_rst_n = 0;
        end
        commit_answered(tag, "commit before the pixel reset was refused");
      join
      ring_idle(10 + round);
      @(posedge ring_clk);
      ring_enter = $realtime + 3 * RING_PERIOD;
      #0.05;
      ring_rst_n = 0;
      do @(posedge pix_clk); while ($realtime <= ring_enter - 3 * pix_period);
      #0.05;
      pix_rst_n = 1;
      repeat (3) @(negedge ring_clk);
      ring_rst_n  = 1;
      commit_busy = 0;
      ring_idle(30);
      commit_now(config_with(64, 0, 7, round ? 2 : 1, 13, round ? 90 : 170));
      send_frame(frame_spec(81, 193, PATTERN_SCENE));
      send_frame(frame_spec(81, 193, PATTERN_SWEEP));
      drive_idle(LATENCY + 4);
    end
  endtask

  task automatic test_ring_reset();
    cnr_flit_t got;
    bit        dropped;
    int        tag;
    int        reads [$];

    commit_now(config_with(64, 0, 7, 4, 14, 150));
    send_frame(frame_spec(81, 193, PATTERN_SCENE));

    for (int round = 0; round < 2; round++) begin
      fork
        send_frame(frame_spec(81, 193, PATTERN_SCENE));
        begin
          ring_idle(200);
          if (round == 1) begin
            // restore the staging the reset took away, and commit twice to reach an even count
            commit_now(config_with(64, 0, 7, 4, 14, 90));
            commit_now(config_with(64, 0, 7, 1, 14, 250));
          end
          stage(config_with(64, 0, 7, round ? 2 : 3, 13, round ? 220 : 40));
          commit_busy = 1;
          tag = ring_push(CMD_WRITE, 4'h0, ADDR_CTRL, 32'h1);
          reads.delete();
          for (int i = 0; i < 12; i++)
            reads.push_back(ring_push(CMD_READ, 4'h0, 6'(i % 6), 32'h0));
          fork
            ring_reset(4, tag);
            ring_wait(tag, got, dropped);
          join
          if (got.cmd != CMD_DONE) fail("commit before the ring reset was refused");
          foreach (reads[i]) ring_wait(reads[i], got, dropped);
          if (dropped) fail("no flit was accepted right after the ring reset");
          commit_busy = 0;
          commits_done++;
          ring_access(CMD_READ, ADDR_CELL, 32'h0, got);
          ring_access(CMD_READ, ADDR_CTRL, 32'h0, got);
        end
      join
    end
    send_frame(frame_spec(81, 193, PATTERN_SWEEP));
    send_frame(frame_spec(81, 60, PATTERN_SCENE));
  endtask

  task automatic test_ring();
    logic [5:0]  addr;
    logic [3:0]  hop;
    cnr_flit_t   got;
    logic [31:0] status;
    int          tags [$];
    bit          dropped;
    int unsigned bits;

    fork
      begin
        for (int f = 0; f < 3; f++) send_frame(frame_spec(81, 193, PATTERN_SCENE));
        send_frame(frame_spec(81, 40, PATTERN_SCENE));
      end
      begin
        commit_now(config_with(64, 0, 7, 4, 15, 128));

        // every hop count, requests and responses, back to back
        for (int hop = 0; hop < 16; hop++)
          for (int cmd = 0; cmd < 4; cmd++) begin
            bits = random.next();
            addr = (hop == 0 && cmd < 2) ? 6'(bits % 10) : 6'(bits);
            tags.push_back(ring_push(2'(cmd), 4'(hop), addr,
                                     no_commit(2'(cmd), 4'(hop), addr, random.next())));
          end
        foreach (tags[i]) ring_wait(tags[i], got, dropped);
        tags.delete();

        // every address, read and written
        for (int addr = 0; addr < 64; addr++) begin
          tags.push_back(ring_push(CMD_READ, 4'h0, 6'(addr), random.next()));
          if (addr != ADDR_CTRL) tags.push_back(ring_push(CMD_WRITE, 4'h0, 6'(addr), 32'h0));
        end
        foreach (tags[i]) ring_wait(tags[i], got, dropped);
        tags.delete();

        // the interface leaves writes to read-only registers open, so only report them
        ring_access(CMD_WRITE, ADDR_ID, 32'h0, got);
        $display("note: a write to ID is %s", got.cmd == CMD_DONE ? "done" : "refused");
        ring_access(CMD_WRITE, ADDR_STATUS, 32'h0, got);
        $display("note: a write to STATUS is %s", got.cmd == CMD_DONE ? "done" : "refused");

        // values a field does not allow, and the edges of those it does
        tags.push_back(ring_push(CMD_WRITE, 4'h0, ADDR_CELL, 32'h0000_0000));
        tags.push_back(ring_push(CMD_WRITE, 4'h0, ADDR_CELL, 32'h0000_003f));
        tags.push_back(ring_push(CMD_WRITE, 4'h0, ADDR_CELL, 32'h0000_0041));
        tags.push_back(ring_push(CMD_WRITE, 4'h0, ADDR_CELL, 32'h0000_00c0));
        tags.push_back(ring_push(CMD_WRITE, 4'h0, ADDR_CELL, 32'hffff_ff40));
        tags.push_back(ring_push(CMD_WRITE, 4'h0, ADDR_CELL, 32'h0000_0180));
        tags.push_back(ring_push(CMD_WRITE, 4'h0, ADDR_CELL, 32'h0000_0080));
        for (int log2 = 8; log2 < 16; log2++)
          tags.push_back(ring_push(CMD_WRITE, 4'h0, ADDR_BINS, {12'hfff, 4'(log2), 6'h3f, 10'(random.next())}));
        for (int tap = 0; tap < 8; tap++)
          tags.push_back(ring_push(CMD_WRITE, 4'h0, ADDR_FILTER, {19'h7ffff, 5'(random.next()), 5'h1f, 3'(tap)}));
        tags.push_back(ring_push(CMD_WRITE, 4'h0, ADDR_BLEND, 32'hffff_ff00));
        tags.push_back(ring_push(CMD_WRITE, 4'h0, ADDR_BLEND, 32'h0000_00ff));
        for (int addr = 2; addr < 6; addr++) tags.push_back(ring_push(CMD_READ, 4'h0, 6'(addr), 32'h0));
        tags.push_back(ring_push(CMD_WRITE, 4'h0, ADDR_CTRL, 32'hffff_fffe));
        tags.push_back(ring_push(CMD_WRITE, 4'h0, ADDR_CTRL, 32'h0000_0002));
        foreach (tags[i]) ring_wait(tags[i], got, dropped);
        tags.delete();

        // a commit, then writes while it is pending
        stage(config_with(64, 5, 6, 3, 11, 77));
        commit_busy = 1;
        tags.push_back(ring_push(CMD_WRITE, 4'h0, ADDR_CTRL, 32'h1));
        tags.push_back(ring_push(CMD_WRITE, 4'h0, ADDR_BLEND, 32'h11));
        tags.push_back(ring_push(CMD_WRITE, 4'h0, ADDR_CTRL, 32'h1));
        tags.push_back(ring_push(CMD_WRITE, 4'h0, ADDR_CELL, 32'h80));
        tags.push_back(ring_push(CMD_READ, 4'h0, ADDR_CTRL, 32'h0));
        tags.push_back(ring_push(CMD_WRITE, 4'h0, ADDR_CTRL, 32'h0));
        tags.push_back(ring_push(CMD_READ, 4'h3, ADDR_CTRL, 32'h0));
        tags.push_back(ring_push(CMD_WRITE, 4'h1, ADDR_CELL, 32'h40));
        tags.push_back(ring_push(CMD_DONE, 4'h0, ADDR_CTRL, 32'h1));
        ring_wait(tags[0], got, dropped);
        if (got.cmd != CMD_DONE) fail("commit refused");
        foreach (tags[i]) if (i > 0) ring_wait(tags[i], got, dropped);
        tags.delete();
        commits_done++;
        wait_commit();

        // random traffic through the node, with status reads
        for (int i = 0; i < 600; i++) begin
          bits = random.next();
          if (bits[3:0] == 0) begin
            read_status(status);
          end else begin
            hop  = (bits[7:6] == 0) ? 4'h0 : 4'(bits[11:8]);
            addr = (bits[13:12] == 0) ? 6'(bits[17:14] % 9) : 6'(bits[31:26]);
            tags.push_back(ring_push(2'(bits[5:4]), hop, addr,
                                     no_commit(2'(bits[5:4]), hop, addr, random.next())));
            if (bits[21:20] == 0) ring_idle(int'(bits[24:22]));
          end
          if (tags.size() > 8) begin
            foreach (tags[j]) ring_wait(tags[j], got, dropped);
            tags.delete();
          end
          // keep the pending commit from running past the frames
          if (ring_model.pending) wait_commit();
        end
        foreach (tags[j]) ring_wait(tags[j], got, dropped);
      end
    join
  endtask

  task automatic test_sizes();
    logic [31:0] status;

    // a full-width line against a narrower grid
    send_frame(frame_spec(160, 385, PATTERN_SCENE));
    send_frame(frame_spec(3840, 3, PATTERN_SCENE));

    // 3840 pixels are too large for 64-pixel cells
    commit_now(config_with(64, 0, 7, 4, 13, 180));
    send_frame(frame_spec(96, 200, PATTERN_SCENE));
    send_frame(frame_spec(3840, 2, PATTERN_SCENE));
    fork
      send_frame(frame_spec(96, 200, PATTERN_SCENE));
      begin
        ring_idle(20);
        read_status(status);
        expect_status(status, 3, 1, "ERR_SIZE");
        expect_status(status, 0, 0, "GRID_VALID");
      end
    join
    fork
      send_frame(frame_spec(96, 200, PATTERN_SWEEP));
      begin
        ring_idle(20);
        read_status(status);
        expect_status(status, 0, 1, "GRID_VALID");
        commit_now(config_with(64, 0, 7, 4, 13, 180), 1);
        ring_idle(12);
        read_status(status);
        expect_status(status, 3, 0, "ERR_SIZE");
      end
    join
    send_frame(frame_spec(96, 60, PATTERN_SCENE));
  endtask

  // 32 cell columns, the widest grid at 64-pixel cells, then a frame one pixel over one cell
  // wide after it, and a frame sliced against that one's grid
  task automatic test_wide();
    commit_now(config_with(64, 0, 6, 4, 14, 255));
    send_frame(frame_spec(2048, 193, PATTERN_SWEEP));
    send_frame(frame_spec(2048, 100, PATTERN_SWEEP));
    commit_now(config_with(64, 0, 7, 4, 13, 255));
    narrow_pair(64, 65);
    send_frame(frame_spec(65, 193, PATTERN_SCENE));
  endtask

  // 32 cell rows, then a frame that reaches line 2048 and is too large from there. Its raw
  // rows 30 and 31 are never filtered, and the next frame, at 128-pixel cells, starts in their
  // slots. Equal chroma of 900 everywhere would wrap a 24-bit sum that kept them.
  task automatic test_tall();
    logic [31:0] status;
    commit_now(config_with(64, 0, 7, 3, 14, 220));
    send_frame(frame_spec(65, 2048, PATTERN_SCENE));
    send_frame(frame_spec(65, 2049, PATTERN_FLAT));
    commit_now(config_with(128, 0, 7, 3, 14, 220));
    fork
      send_frame(frame_spec(256, 520, PATTERN_FLAT));
      begin
        ring_idle(12);
        read_status(status);
        expect_status(status, 3, 1, "ERR_SIZE");
        expect_status(status, 0, 0, "GRID_VALID");
      end
    join
    send_frame(frame_spec(256, 520, PATTERN_SCENE));
  endtask

  // heights that are not multiples of the cell size without vertical blanking, then starts of
  // frame, a change of bins, empty bins and a frame taller than the stored grid
  task automatic test_frames();
    logic [31:0] status;
    int          first;

    test_no_blanking();

    // Bands of chroma that swap from frame to frame, so a new frame's row 0 that met the
    // last rows of the frame before, in the accumulator or in the corner cache, stands out.
    commit_now(config_with(64, 0, 7, 4, 12, 255));
    for (int f = 0; f < 4; f++) send_frame(frame_spec(130, 260, PATTERN_BANDS));

    // narrower bins: the next frame passes whole, and GRID_VALID stays 0 through it
    commit_now(config_with(64, 0, 6, 4, 12, 255));
    first = frames_sent;
    pass_from_line[first] = 0;
    fork
      send_frame(frame_spec(130, 260, PATTERN_BANDS));
      begin
        while (drive_frame != first || drive_y != 4) @(negedge pix_clk);
        read_status(status);
        expect_status(status, 0, 0, "GRID_VALID");
        while (drive_y != 250) @(negedge pix_clk);
        read_status(status);
        expect_status(status, 0, 0, "GRID_VALID");
      end
    join
    send_frame(frame_spec(130, 260, PATTERN_BANDS));

    // Grey below luma 384 fills bins 0 to 2, and the blur reaches bin 3. Grey at luma 512
    // lies midway between bins 3 and 4, and bin 4 is empty. The weights are truncated, so
    // the output may fall short of 512 by 2.
    commit_now(config_with(64, 0, 7, 4, 8, 255));
    send_frame(frame_spec(130, 200, PATTERN_GREY_DARK));
    send_frame(frame_spec(130, 200, PATTERN_GREY_DARK));
    neutral_value[frames_sent] = 512;
    send_frame(frame_spec(130, 200, PATTERN_GREY_LIT));

    // a grid of 5 rows, then 9 rows, whose lines from 320 on pass through
    send_frame(frame_spec(130, 260, PATTERN_SCENE));
    pass_from_line[frames_sent] = 320;
    send_frame(frame_spec(130, 520, PATTERN_SCENE));
    send_frame(frame_spec(130, 260, PATTERN_SCENE));
  endtask

  // A frame just over one cell wide keeps the accumulator on one macro of its slot for all
  // but one pixel of a line, the macro that the first tail job of a 32-cell-wide frame
  // reads at every even column. The pair fails if that job cannot end before the narrow
  // frame's first row job, because the narrow frame is sliced against the rows it writes.
  task automatic narrow_pair(int cell_pixels, int width);
    send_frame(frame_spec(32 * cell_pixels, 3 * cell_pixels + 1, PATTERN_SCENE));
    send_frame(frame_spec(width, 3 * cell_pixels + 1, PATTERN_COLUMN_EDGES));
  endtask

  // every width from CS + 1 to 2 * CS after a 32-cell-wide frame, a share of it per run
  task automatic test_narrow_sweep();
    int cell_pixels, first, last;
    if (!$value$plusargs("cell=%d", cell_pixels)) cell_pixels = 64;
    if (!$value$plusargs("first=%d", first)) first = cell_pixels + 1;
    if (!$value$plusargs("last=%d", last)) last = 2 * cell_pixels;
    commit_now(config_with(cell_pixels, 0, 7, 4, (cell_pixels == 64) ? 13 : 15, 255));
    for (int width = first; width <= last; width++) narrow_pair(cell_pixels, width);
    send_frame(frame_spec(cell_pixels + 1, 3 * cell_pixels + 1, PATTERN_SCENE));
  endtask

  // A ring reset from the pixel cycle of the marked pixel. Reads follow the release, so a
  // flit meets the first accepted ring edge.
  task automatic ring_reset_at_mark(int hold);
    cnr_flit_t   got;
    bit          dropped;
    int          tags [$];
    logic [31:0] status;
    @(pixel_mark);
    ring_rst_n = 0;
    repeat (hold) @(negedge ring_clk);
    for (int i = 0; i < 6; i++) tags.push_back(ring_push(CMD_READ, 4'h0, i[0] ? ADDR_STATUS : ADDR_CELL, 32'h0));
    ring_rst_n      = 1;
    ring_first_edge = 1;
    foreach (tags[i]) ring_wait(tags[i], got, dropped);
    if (dropped) fail("no flit was accepted right after the ring reset");
    read_status(status);
    expect_status(status, 4, 0, "bit 4");
  endtask

  function automatic frame_spec_t gap_mix(int width, int height, pattern_t pattern);
    frame_spec_t spec;
    spec = frame_spec(width, height, pattern);
    spec.blank_max = 40;
    return spec;
  endfunction

  // Without gaps, lines one pixel wider than a cell bring the accumulator's write of the
  // last column 0 pixel of a row into the cycle of the next row job's first read, and
  // dark seams put that pixel into bin 0, the word that read takes.
  task automatic test_gap();
    cnr_cfg_t    small_cells, large_cells, new_bins;
    frame_spec_t spec;
    logic [31:0] status;
    small_cells = config_with(64, 0, 7, 4, 14, 200);
    large_cells = config_with(128, 37, 6, 3, 13, 180);
    new_bins    = config_with(64, 100, 6, 4, 12, 230);
    commit_now(small_cells);

    // gaps of 0 to 40 cycles, and ring resets in the first and the last cycle of a line
    send_frame(frame_spec(65, 193, PATTERN_DARK_SEAMS));
    spec = gap_mix(65, 193, PATTERN_DARK_SEAMS);
    spec.mark_line = 70;
    fork
      send_frame(spec);
      ring_reset_at_mark(3);
      begin
        ring_idle(30);
        read_status(status);
        expect_status(status, 4, 0, "bit 4");
        expect_status(status, 3, 0, "ERR_SIZE");
        expect_status(status, 0, 1, "GRID_VALID");
      end
    join
    spec = gap_mix(65, 193, PATTERN_SWEEP);
    spec.mark_line = 120;
    spec.mark_x    = 64;
    fork
      send_frame(spec);
      ring_reset_at_mark(5);
    join

    // Each change of cell size and bins is committed during a frame without gaps, and the
    // start of frame that takes it follows that frame's last pixel at once.
    fork
      send_frame(frame_spec(65, 193, PATTERN_SCENE));
      commit_now(large_cells);
    join
    fork
      send_frame(frame_spec(129, 385, PATTERN_DARK_SEAMS));
      begin
        ring_idle(40);
        read_status(status);
        expect_status(status, 0, 0, "GRID_VALID");
        expect_status(status, 4, 0, "bit 4");
      end
    join
    fork
      send_frame(frame_spec(129, 385, PATTERN_DARK_SEAMS));
      commit_now(new_bins);
    join
    send_frame(gap_mix(81, 193, PATTERN_SCENE));

    // a pixel reset from the first pixel of a line, then the default 128-pixel cells
    spec = gap_mix(81, 193, PATTERN_SWEEP);
    spec.stop_line = 100;
    send_frame(spec, 0);
    pixel_reset(6, 1, 100);
    send_frame(gap_mix(129, 385, PATTERN_SCENE));

    // a pixel reset from the end of a line, with the next line right behind it
    spec = frame_spec(129, 385, PATTERN_SCENE);
    spec.stop_line = 200;
    send_frame(spec, 128);
    pixel_reset(9, 129, 200);
    send_frame(gap_mix(129, 385, PATTERN_SWEEP));
    send_frame(frame_spec(129, 200, PATTERN_SCENE));
    read_status(status);
    expect_status(status, 4, 0, "bit 4");
  endtask

  task automatic random_config(ref cnr_cfg_t cfg);
    if (random.one_in(4)) cfg.cell_size = random.one_in(3) ? 8'd128 : 8'd64;
    if (random.one_in(4)) begin
      cfg.bin_offset = 10'(random.range(0, 400));
      cfg.bin_log2   = 4'(random.range(0, 9));
    end
    cfg.tap_side   = 3'(random.range(0, 4));
    cfg.conf_shift = 5'(random.one_in(4) ? random.range(0, 31) : random.range(9, 16));
    cfg.strength   = 8'(random.next());
  endtask

  task automatic test_random();
    cnr_cfg_t    cfg;
    frame_spec_t spec;
    cnr_flit_t   got;
    logic [31:0] status;
    int          frames;
    bit          done;
    bit          pixels_done;
    int          tags [$];
    bit          dropped;
    int unsigned bits;

    cfg = config_with(64, random.range(0, 200), random.range(4, 8), 4, 13, 200);
    commit_now(cfg);
    frames = 6;
    fork
      begin
        for (int f = 0; f < frames; f++) begin
          spec = frame_spec(0, 0, pattern_t'(random.range(0, 3)));
          spec.blank_max   = random.one_in(2) ? 24 : 0;
          spec.idle_one_in = random.one_in(2) ? random.range(4, 40) : 0;
          send_frame(spec);
        end
        pixels_done = 1;
      end
      while (!pixels_done) begin
        ring_idle(random.range(5, 300));
        bits = random.next();
        case (bits % 6)
          0: begin
            random_config(cfg);
            commit(cfg, random.one_in(3), done);
            if (!done) fail("commit refused");
          end
          1: read_status(status);
          2: begin
            for (int i = 0; i < 6; i++) begin
              bits = random.next();
              tags.push_back(ring_push(2'(bits), 4'(bits >> 2), 6'(bits >> 6),
                                       no_commit(2'(bits), 4'(bits >> 2), 6'(bits >> 6),
                                                 random.next())));
            end
            foreach (tags[i]) ring_wait(tags[i], got, dropped);
            tags.delete();
          end
          3: ring_access(CMD_WRITE, 6'(random.range(2, 5)), random.next(), got);
          4: ring_access(CMD_WRITE, ADDR_CTRL, random.next() & 32'hffff_fffe, got);
          default: ring_access(CMD_READ, 6'(random.range(0, 9)), 32'h0, got);
        endcase
        if (ring_model.pending) wait_commit();
      end
    join
  endtask

  // Whole camera frames against the model, outside the sign-off runs. Every change is
  // committed during the frame before, so the stream has no idle cycle.
  task automatic test_full();
    logic [31:0] status;
    stop_limit = 1;
    commit_now(config_with(128, 0, 7, 4, 15, 200));
    send_frame(frame_spec(3840, 2160, PATTERN_SCENE));
    send_frame(frame_spec(3840, 2160, PATTERN_SWEEP));
    fork
      send_frame(frame_spec(3840, 2160, PATTERN_SCENE));
      commit_now(config_with(64, 0, 7, 4, 13, 200));
    join
    send_frame(frame_spec(1920, 1080, PATTERN_SWEEP));
    send_frame(frame_spec(1920, 1080, PATTERN_SCENE));
    send_frame(frame_spec(1920, 1080, PATTERN_SWEEP));
    fork
      send_frame(frame_spec(3840, 2160, PATTERN_SCENE));
      begin
        while (drive_y != 100) @(negedge pix_clk);
        read_status(status);
        expect_status(status, 3, 1, "ERR_SIZE");
        expect_status(status, 0, 0, "GRID_VALID");
      end
    join
  endtask

  // small frames, cuts and recovery

  // A pixel reset between frames, with the next start of frame at the first accepted edge.
  // The port goes low before the ring edge that samples the commit, as in pixel_reset.
  task automatic idle_reset(int hold, int commit_tag);
    realtime commit_edge;
    while (ring_launched_tag < commit_tag) drive_idle(1);
    commit_edge = ring_drive_time + RING_PERIOD / 2;
    while ($realtime + pix_low + pix_period <= commit_edge) drive_idle(1);
    pix_rst_n = 0;
    drive_idle(hold);
    pix_rst_n = 1;
    drive_idle(1);
    sof_ungated    = 1;
    pix_first_edge = 1;
  endtask

  // A pixel reset returns the shadow to the default cell size, so a commit of the staged one
  // is launched before it and taken after it. The frame after the reset passes through, and
  // the next one starts with the committed configuration.
  task automatic reset_before(frame_spec_t next);
    commit_across_reset(32'h1, 1, 6, 0, 0, next);
  endtask

  // Frames below the legal size, as WIDTH:LINES items separated by commas. IDLE:N puts N idle
  // cycles between two frames, and RESET a pixel reset before the next frame.
  task automatic send_burst(string burst);
    int    width, lines, start;
    bit    reset_next;
    string item;
    start      = 0;
    reset_next = 0;
    for (int i = 0; i <= burst.len(); i++)
      if (i == burst.len() || burst[i] == ",") begin
        item  = burst.substr(start, i - 1);
        start = i + 1;
        if (item == "reset") begin
          reset_next = 1;
        end else if ($sscanf(item, "idle:%d", lines) == 1) begin
          drive_idle(lines);
        end else if ($sscanf(item, "%d:%d", width, lines) == 2) begin
          if (reset_next) reset_before(frame_spec(width, lines, PATTERN_NOISE));
          else send_frame(frame_spec(width, lines, PATTERN_NOISE));
          reset_next = 0;
        end else begin
          fail($sformatf("burst item '%s' is neither WIDTH:LINES, idle:N nor reset", item));
          return;
        end
      end
  endtask

  // After a burst the first legal frame may carry any chroma, and the second must be exact.
  // The second is also the legal frame before the next burst.
  task automatic recover(int width, int height, string burst);
    send_burst(burst);
    send_frame(frame_spec(width, height, PATTERN_SCENE));
    exact_frame[frames_sent] = 1;
    send_frame(frame_spec(width, height, PATTERN_SWEEP));
  endtask

  task automatic recover_all(int cell_pixels, int width, int height, string bursts [$]);
    commit_now(config_with(cell_pixels, 0, 7, 4, (cell_pixels == 64) ? 13 : 15, 255));
    send_frame(frame_spec(width, height, PATTERN_SCENE));
    foreach (bursts[i]) recover(width, height, bursts[i]);
  endtask

  // Jobs cut in each phase, with frames four cells wide: a row job by the last line of a
  // frame two cell rows and one line high, first and second tail jobs in and between their
  // columns, one with a buffer full and the dividers busy. The first burst ends with a frame
  // as wide as the legal ones, the second with a wider one.
  task automatic test_cut();
    recover_all(64, 256, 193, '{"256:1,18:1,256:1,60:1,256:1,40:1,12:1,20:1,12:129,256:2"});
    exact_frame[frames_sent] = 1;
    send_frame(frame_spec(256, 193, PATTERN_SCENE));
    recover(256, 193, "20:1,320:1");
  endtask

  // one line of a legal frame's width, too wide for 64-pixel cells, leaves words of its first
  // line beyond the first column in one slot
  task automatic test_too_wide();
    logic [31:0] status;
    commit_now(config_with(64, 0, 7, 4, 13, 255));
    send_frame(frame_spec(2049, 1, PATTERN_FAR_CHROMA));
    fork
      send_frame(frame_spec(65, 64, PATTERN_SCENE));
      begin
        ring_idle(12);
        read_status(status);
        expect_status(status, 3, 1, "ERR_SIZE");
        expect_status(status, 0, 0, "GRID_VALID");
      end
    join
    send_frame(frame_spec(512, 193, PATTERN_SCENE));
    exact_frame[frames_sent] = 1;
    send_frame(frame_spec(512, 100, PATTERN_SWEEP));
  endtask

  // The word of column 31, bin 3 is written in each slot by three one-line frames, and again
  // by the legal frame's raw rows 0 to 2. The frame after it reads grid rows 0 and 1.
  task automatic test_edge_column();
    commit_now(config_with(64, 0, 7, 4, 13, 255));
    repeat (3) send_frame(frame_spec(2048, 1, PATTERN_EDGE_COLUMN));
    send_frame(frame_spec(2048, 193, PATTERN_EDGE_COLUMN));
    exact_frame[frames_sent] = 1;
    send_frame(frame_spec(2048, 64, PATTERN_EDGE_COLUMN));
  endtask

  // the rows of one frame in every slot in turn, so that a line of column 1 in slot 2 ends
  // each raw row once
  task automatic test_copy_window();
    commit_now(config_with(64, 0, 7, 4, 13, 255));
    send_frame(frame_spec(73, 257, PATTERN_COPY_WINDOW));
    exact_frame[frames_sent] = 1;
    send_frame(frame_spec(73, 257, PATTERN_COPY_WINDOW));
    exact_frame[frames_sent] = 1;
    send_frame(frame_spec(73, 257, PATTERN_COPY_WINDOW));
  endtask

  // Pixel resets at step 2 of columns 1, 2 and 3 of the first row job of a frame at 64-pixel
  // cells, given as the pixel of raw row 2 after which the port goes low. The job takes a
  // column every 7 cycles up to column 2, and column 3 only when the dividers free a buffer,
  // so its offset was found with a monitor of the filter. The frame after a reset has the
  // default 128-pixel cells and passes through, and the next one, sliced against it, commits
  // the 64-pixel cells for the next reset.
  localparam int RESET_COLUMN_AT [3] = '{21, 28, 69};

  task automatic test_reset_in_job();
    cnr_cfg_t    small_cells;
    frame_spec_t spec;
    small_cells = config_with(64, 0, 7, 4, 13, 255);
    spec = frame_spec(193, 193, PATTERN_SCENE);
    spec.stop_line = 128;
    commit_now(small_cells);
    foreach (RESET_COLUMN_AT[i]) begin
      send_frame(spec, RESET_COLUMN_AT[i]);
      pixel_reset(6, RESET_COLUMN_AT[i] + 1, 128);
      send_frame(frame_spec(129, 385, PATTERN_SWEEP));
      exact_frame[frames_sent] = 1;
      fork
        send_frame(frame_spec(129, 385, PATTERN_SCENE));
        if (i < 2) commit_now(small_cells);
      join
    end
  endtask

  // R1.1-G, then a one-line frame whose end raises its event in the cycle of the first tail
  // job's last step, which is no cut and drops the pending second tail (R1.2-B)
  task automatic test_cut_narrow();
    recover_all(64, 193, 193, '{"20:1", "104:1"});
  endtask

  // frames too short for their own events to reach the filter (R1.2-A)
  task automatic test_cut_tiny();
    recover_all(64, 193, 193, '{"8:1", "1:1,1:1,1:1"});
  endtask

  // two cut tail jobs in a row, and a wide one-line frame whose tails end in a gap, each also
  // with a pixel reset in the gap (R1.2-C)
  task automatic test_cut_idle();
    recover_all(64, 193, 193, '{"20:1,20:1", "640:1,idle:3000,20:1", "20:1,reset,20:1",
                                "640:1,idle:1500,reset,20:1"});
  endtask

  // Recovery at any size, outside the sign-off runs: +cell, +width and +height give the legal
  // frames, and +bursts the bursts, separated by slashes.
  task automatic test_recovery();
    int    cell_pixels, width, height, start;
    string list;
    string bursts [$];
    if (!$value$plusargs("cell=%d", cell_pixels)) cell_pixels = 128;
    if (!$value$plusargs("width=%d", width)) width = 512;
    if (!$value$plusargs("height=%d", height)) height = 3 * cell_pixels + 1;
    if (!$value$plusargs("bursts=%s", list)) list = "20:1";
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == "/") begin
        bursts.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    $display("legal frames %0d x %0d at %0d-pixel cells, bursts %s", width, height, cell_pixels, list);
    recover_all(cell_pixels, width, height, bursts);
  endtask

  // The event of a one-line frame cuts the first tail job of a wider frame in its second column,
  // which leaves that frame's words in columns 1 to 3 of the slots. The one-line frame's own
  // first tail has one column and must clear the rest at its start, or the first legal frame
  // sums onto them and the second is sliced against a wrong grid.
  task automatic test_tail_clear();
    commit_now(config_with(64, 0, 7, 4, 13, 200));
    send_frame(frame_spec(256, 193, PATTERN_SCENE));
    send_frame(frame_spec(20, 1, PATTERN_SCENE));
    send_frame(frame_spec(256, 193, PATTERN_SCENE));
    send_frame(frame_spec(256, 193, PATTERN_SCENE));
  endtask

  // A run is one test or several in turn (+test=NAME,NAME:SEED,...), each part drained before
  // the next, since the sign-off counts at most twelve runs.
  string parts [$];
  int    part_seeds [$];

  task automatic split_parts(string list);
    int    start, part_seed;
    string item, name;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        item  = list.substr(start, i - 1);
        start = i + 1;
        part_seed = -1;
        name = item;
        for (int c = 0; c < item.len(); c++)
          if (item[c] == ":") begin
            name = item.substr(0, c - 1);
            part_seed = item.substr(c + 1, item.len() - 1).atoi();
          end
        parts.push_back(name);
        part_seeds.push_back(part_seed);
      end
  endtask

  task automatic run_part(string name);
    case (name)
      "workload":   test_workload();
      "cells":      test_cells();
      "pix_reset":  test_pixel_reset();
      "ring_reset": test_ring_reset();
      "late_reset": test_late_reset();
      "ring_reset_take": test_ring_reset_take();
      "restage_reset": test_restage_reset();
      "clear_window": test_clear_window();
      "ring":       test_ring();
      "sizes":      test_sizes();
      "wide":       test_wide();
      "tall":       test_tall();
      "frames":     test_frames();
      "gap":        test_gap();
      "narrow_sweep": test_narrow_sweep();
      "random":     test_random();
      "full":       test_full();
      "edge_column":  test_edge_column();
      "too_wide":     test_too_wide();
      "copy_window":  test_copy_window();
      "reset_in_job": test_reset_in_job();
      "cut":          test_cut();
      "cut_narrow":   test_cut_narrow();
      "cut_tiny":     test_cut_tiny();
      "cut_idle":     test_cut_idle();
      "recovery":     test_recovery();
      "tail_clear":   test_tail_clear();
      default:      fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // watchdog and sequence

  function automatic real part_limit_us(string name);
    if (name inside {"wide", "tall", "late_reset"}) return 1500;
    if (name == "narrow_sweep") return 250000;
    if (name == "full") return 40000;
    if (name == "recovery") return 20000;
    return 900;
  endfunction

  task automatic watchdog();
    real limit_us;
    limit_us = 0;
    foreach (parts[i]) limit_us += part_limit_us(parts[i]);
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: test %s still running after %0.0f us", test_name, limit_us);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    split_parts(test_name);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (part_seeds[0] >= 0) begin
      seed = part_seeds[0];
      part_seeds[0] = -1;
    end
    if (!$value$plusargs("period_ns=%f", pix_period)) pix_period = 0.909;
    pix_high = $rtoi(pix_period * 500.0 + 0.5) / 1000.0;
    pix_low  = pix_period - pix_high;

    pixel_model    = new(BINS);
    ring_model     = new(pixel_model, BINS, RING_PERIOD);
    random         = new(seed);
    filler         = new(seed + 1000);
    foreach (pix_line[i]) pix_line[i] = '{default: 0};
    pix_due  = '{default: 0};
    ring_due = '{default: 0};
    fork
      pixel_clock();
      ring_clock();
      watchdog();
    join_none

    start_up();
    $display("test %s seed %0d pix_clk %0.3f ns ring_clk %0.1f ns", test_name, seed,
             pix_period, RING_PERIOD);
    foreach (parts[i]) begin
      longint targets_before;
      int     exact_before;
      part_name = parts[i];
      if (part_seeds[i] >= 0) begin
        random = new(part_seeds[i]);
        filler = new(part_seeds[i] + 1000);
      end
      targets_before = target_pixels;
      exact_before   = exact_frame.size();
      run_part(part_name);
      drive_idle(LATENCY + 8);
      if (exact_frame.size() > exact_before && target_pixels == targets_before)
        fail($sformatf("%s: no sliced pixel of its kind was compared in a frame that must be exact", part_name));
    end
    drive_idle(LATENCY + 8);
    ring_idle(4);

    $display("checked %0d pixels (%0d filtered, %0d with open chroma), %0d flits, %0d commits, %0d frames",
             checked_pixels, filtered_pixels, open_pixels, checked_flits, commits_done,
             frames_sent);
    $display("%0d pix_clk cycles, %0d lines and %0d frames started right after an end of line",
             pix_edge, gapless_lines, gapless_frames);
    if (checked_pixels == 0) fail("no pixel was checked");
    if (filtered_pixels == 0 && test_name != "ring") fail("no filtered pixel was checked");
    if ((pass_from_line.size() > 0 || neutral_value.size() > 0) && directed_pixels == 0)
      fail("no pixel reached a directed check");
    if (directed_pixels > 0) $display("directed checks on %0d pixels", directed_pixels);
    if (exact_frame.size() > 0) begin
      $display("%0d sliced pixels in %0d frames that must be exact, %0d of them of the run's kind",
               exact_pixels, exact_frame.size(), target_pixels);
      if (target_pixels == 0) fail("no sliced pixel of the run's kind was compared in a frame that must be exact");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
