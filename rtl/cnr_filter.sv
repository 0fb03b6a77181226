module cnr_filter #(
  parameter int LUMA_BINS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             line_end,
  input  logic [1:0]       line_slot,

  input  logic             build_valid,
  input  logic             build_tail,
  input  logic [4:0]       build_row,
  input  logic [1:0]       build_slot,
  input  logic             build_write,
  input  logic [5:0]       build_cols,
  input  logic [2:0]       build_tap_side,
  input  logic [4:0]       build_conf_shift,
  input  logic [7:0]       build_lanes,

  output logic [2:0]       rd_req,
  output logic [2:0]       rd_clear,
  output logic             rd_parity,
  output logic [6:0]       rd_addr,
  input  logic             rd_grant,
  input  logic [2:0][62:0] rd_data,

  output logic             flt_wr_valid,
  output logic [4:0]       flt_wr_col,
  output logic [4:0]       flt_wr_row,
  output logic [8*32-1:0]  flt_wr_cells
);

  // one divider pair serves six bins in a 64-cycle column, eight bins need two
  localparam int PAIRS  = (LUMA_BINS > 6) ? 2 : 1;
  localparam int ROUNDS = (LUMA_BINS + PAIRS - 1) / PAIRS;
  localparam logic [3:0] LAST_STEP  = 4'(LUMA_BINS);
  localparam logic [2:0] LAST_BIN   = 3'(LUMA_BINS - 1);
  localparam logic [2:0] LAST_ROUND = 3'(ROUNDS - 1);

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [2:0] slot_bit(input logic [1:0] slot);
    return 3'b001 << slot;
  endfunction

  function automatic logic [62:0] slot_word(input logic [2:0][62:0] words, input logic [1:0] slot);
    case (slot)
      2'd0:    return words[0];
      2'd1:    return words[1];
      default: return words[2];
    endcase
  endfunction

  // s * prev + (16 - 2 * s) * centre + s * next, with s from 0 to 4
  function automatic logic [36:0] blur3(
    input logic [2:0]  side,
    input logic [35:0] prev,
    input logic [35:0] centre,
    input logic [35:0] next
  );
    logic [36:0] outer;
    logic [36:0] spread;
    outer  = {1'b0, prev} + {1'b0, next} - {centre, 1'b0};
    spread = (side[0] ? outer : 37'd0) + (side[1] ? {outer[35:0], 1'b0} : 37'd0)
           + (side[2] ? {outer[34:0], 2'b00} : 37'd0);
    return spread + {1'b0, centre[31:0], 4'd0};
  endfunction

  // column 0 copy, taken at the end of every line
  logic                      copy_active_q;
  logic [1:0]                copy_slot_q;
  logic [2:0]                copy_bin_q;
  logic                      copy_back_q;
  logic [1:0]                copy_back_slot_q;
  logic [2:0]                copy_back_bin_q;
  logic [LUMA_BINS-1:0][62:0] copy_word_q;
  logic                      copy_step;

  assign copy_step = copy_active_q && rd_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_active_q <= 1'b0;
      copy_back_q   <= 1'b0;
    end else begin
      if (line_end) begin
        copy_active_q <= 1'b1;
      end else if (copy_step && (copy_bin_q == LAST_BIN)) begin
        copy_active_q <= 1'b0;
      end
      copy_back_q <= copy_step;
    end
  end

  always_ff @(posedge clk) begin
    if (line_end) begin
      copy_slot_q <= next_slot(line_slot);
      copy_bin_q  <= 3'd0;
    end else if (copy_step) begin
      copy_bin_q <= copy_bin_q + 3'd1;
    end
    copy_back_slot_q <= copy_slot_q;
    copy_back_bin_q  <= copy_bin_q;
    if (copy_back_q) begin
      copy_word_q[copy_back_bin_q] <= slot_word(rd_data, copy_back_slot_q);
    end
  end

  // row jobs
  logic       job_active_q;
  logic [5:0] job_col_q;
  logic [3:0] job_step_q;
  logic [4:0] job_row_q;
  logic [1:0] job_up_q;
  logic [1:0] job_mid_q;
  logic [1:0] job_down_q;
  logic       job_use_up_q;
  logic       job_use_down_q;
  logic       job_use_copy_q;
  logic       job_clear_mid_q;
  logic       job_write_q;
  logic [5:0] job_cols_q;
  logic [2:0] job_tap_side_q;
  logic [4:0] job_conf_shift_q;
  logic [7:0] job_lanes_q;

  logic       last_valid_q;
  logic [4:0] last_row_q;
  logic       last_use_up_q;
  logic       last_write_q;

  logic job_flush;
  logic job_read;
  logic job_opens;
  logic job_copy0;
  logic job_ready;
  logic job_step;
  logic job_done;
  logic job_cut;

  // A column after the first fills one of the two sum buffers, which it takes at its first step.
  logic [1:0] buf_free_q;
  logic       buf_take_q;

  assign job_flush = (job_col_q == job_cols_q);
  assign job_read  = !job_flush && (job_step_q != LAST_STEP);
  assign job_opens = (job_step_q == 4'd0) && (job_col_q != 6'd0);
  assign job_copy0 = job_use_copy_q && (job_col_q == 6'd0);
  assign job_ready = job_active_q && (!job_opens || buf_free_q[buf_take_q]) && (!job_read || !copy_active_q);
  assign job_step  = job_ready && (!job_read || rd_grant);
  assign job_done  = job_step && job_flush && (job_step_q == LAST_STEP);
  assign job_cut   = build_valid && job_active_q && !job_done;

  always_comb begin
    rd_req    = 3'd0;
    rd_clear  = 3'd0;
    rd_parity = 1'b0;
    rd_addr   = 7'd0;
    if (copy_active_q) begin
      rd_req  = slot_bit(copy_slot_q);
      rd_addr = {4'd0, copy_bin_q};
    end else if (job_ready && job_read) begin
      rd_req = slot_bit(job_mid_q);
      if (job_use_up_q && !job_copy0) begin
        rd_req = rd_req | slot_bit(job_up_q);
      end
      if (job_use_down_q) begin
        rd_req = rd_req | slot_bit(job_down_q);
      end
      if (!job_copy0) begin
        rd_clear = slot_bit(job_up_q);
      end
      if (job_clear_mid_q) begin
        rd_clear = rd_clear | slot_bit(job_mid_q);
      end
      rd_parity = job_col_q[0];
      rd_addr   = {job_col_q[4:1], job_step_q[2:0]};
    end
  end

  // A start of frame loads the first of the previous frame's last two rows and keeps
  // the second, which then reads the two newest slots without the copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active_q <= 1'b0;
      last_valid_q <= 1'b0;
    end else if (build_valid) begin
      job_active_q <= 1'b1;
      last_valid_q <= build_tail;
    end else if (job_done) begin
      job_active_q <= last_valid_q;
      last_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (build_valid) begin
      job_col_q        <= 6'd0;
      job_step_q       <= 4'd0;
      job_row_q        <= build_tail ? build_row - 5'd1 : build_row;
      job_up_q         <= build_slot;
      job_mid_q        <= next_slot(build_slot);
      job_down_q       <= next_slot(next_slot(build_slot));
      job_use_up_q     <= build_tail ? (build_row >= 5'd2) : (build_row >= 5'd1);
      job_use_down_q   <= 1'b1;
      job_use_copy_q   <= 1'b1;
      job_clear_mid_q  <= 1'b0;
      job_write_q      <= build_write && !(build_tail && (build_row == 5'd0));
      job_cols_q       <= build_cols;
      job_tap_side_q   <= build_tap_side;
      job_conf_shift_q <= build_conf_shift;
      job_lanes_q      <= build_lanes;
      last_row_q       <= build_row;
      last_use_up_q    <= (build_row >= 5'd1);
      last_write_q     <= build_write;
    end else if (job_done) begin
      job_col_q       <= 6'd0;
      job_step_q      <= 4'd0;
      job_row_q       <= last_row_q;
      job_up_q        <= job_mid_q;
      job_mid_q       <= job_down_q;
      job_use_up_q    <= last_use_up_q;
      job_use_down_q  <= 1'b0;
      job_use_copy_q  <= 1'b0;
      job_clear_mid_q <= 1'b1;
      job_write_q     <= last_write_q;
    end else if (job_step) begin
      if (job_step_q == LAST_STEP) begin
        job_step_q <= 4'd0;
        job_col_q  <= job_col_q + 6'd1;
      end else begin
        job_step_q <= job_step_q + 4'd1;
      end
    end
  end

  // Every column takes LUMA_BINS + 1 steps: step s reads bin s, and the blur along bins
  // gives bin s - 1. The flush column reads nothing and stands for the column past the edge.
  logic       f1_valid;
  logic [3:0] f1_step;
  logic       f1_first;
  logic       f1_flush;
  logic       f1_read;
  logic [1:0] f1_up;
  logic [1:0] f1_mid;
  logic [1:0] f1_down;
  logic       f1_use_up;
  logic       f1_use_down;
  logic       f1_copy0;
  logic [2:0] f1_tap_side;

  // sum buffers, filled in turn by whole columns
  logic [1:0] buf_fill_q;
  logic       buf_put_q;
  logic       buf_drain_q;
  logic [4:0] buf_row_q [2];
  logic [4:0] buf_col_q [2];
  logic       buf_write_q [2];
  logic [4:0] buf_conf_shift_q [2];
  logic [7:0] buf_lanes_q [2];

  // the datapath stops after a cut job, which only input that breaks the frame rules causes
  logic flow_clear;

  assign flow_clear = !rst_n || job_cut;

  always_ff @(posedge clk) begin
    if (flow_clear) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= job_step;
    end
  end

  always_ff @(posedge clk) begin
    if (job_step) begin
      f1_step     <= job_step_q;
      f1_first    <= (job_col_q == 6'd0);
      f1_flush    <= job_flush;
      f1_read     <= job_read;
      f1_up       <= job_up_q;
      f1_mid      <= job_mid_q;
      f1_down     <= job_down_q;
      f1_use_up   <= job_use_up_q;
      f1_use_down <= job_use_down_q;
      f1_copy0    <= job_copy0;
      f1_tap_side <= job_tap_side_q;
    end
  end

  always_ff @(posedge clk) begin
    if (job_step && job_opens) begin
      buf_row_q[buf_take_q]        <= job_row_q;
      buf_col_q[buf_take_q]        <= 5'(job_col_q - 6'd1);
      buf_write_q[buf_take_q]      <= job_write_q;
      buf_conf_shift_q[buf_take_q] <= job_conf_shift_q;
      buf_lanes_q[buf_take_q]      <= job_lanes_q;
    end
  end

  // the datapath runs on its own gated clock while anything is in flight
  logic f2_valid;
  logic f3_valid;
  logic f4_valid;
  logic f5_valid;
  logic div_busy;
  logic data_clk;

  cnr_clock_gate u_gate (
    .clk       (clk),
    .enable    (job_active_q || f1_valid || f2_valid || f3_valid || f4_valid || f5_valid || div_busy),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // rows above and below replaced by the centre row at the grid edges
  logic [62:0] up_word;
  logic [62:0] mid_word;
  logic [62:0] down_word;

  always_comb begin
    mid_word = slot_word(rd_data, f1_mid);
    if (!f1_use_up) begin
      up_word = mid_word;
    end else if (f1_copy0) begin
      up_word = copy_word_q[f1_step[2:0]];
    end else begin
      up_word = slot_word(rd_data, f1_up);
    end
    down_word = f1_use_down ? slot_word(rd_data, f1_down) : mid_word;
  end

  logic [3:0]  f2_step;
  logic        f2_first;
  logic        f2_flush;
  logic        f2_read;
  logic [2:0]  f2_tap_side;
  logic [62:0] f2_up;
  logic [62:0] f2_mid;
  logic [62:0] f2_down;

  always_ff @(posedge clk) begin
    if (flow_clear) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    f2_step     <= f1_step;
    f2_first    <= f1_first;
    f2_flush    <= f1_flush;
    f2_read     <= f1_read;
    f2_tap_side <= f1_tap_side;
    f2_up       <= up_word;
    f2_mid      <= mid_word;
    f2_down     <= down_word;
  end

  // blur along rows
  logic [36:0] row_cb;
  logic [36:0] row_cr;
  logic [36:0] row_n;

  always_comb begin
    row_cb = blur3(f2_tap_side, 36'(f2_up[23:0]), 36'(f2_mid[23:0]), 36'(f2_down[23:0]));
    row_cr = blur3(f2_tap_side, 36'(f2_up[47:24]), 36'(f2_mid[47:24]), 36'(f2_down[47:24]));
    row_n  = blur3(f2_tap_side, 36'(f2_up[62:48]), 36'(f2_mid[62:48]), 36'(f2_down[62:48]));
  end

  logic [3:0]  f3_step;
  logic        f3_first;
  logic        f3_flush;
  logic        f3_read;
  logic [2:0]  f3_tap_side;
  logic [27:0] f3_cb;
  logic [27:0] f3_cr;
  logic [18:0] f3_n;

  always_ff @(posedge clk) begin
    if (flow_clear) begin
      f3_valid <= 1'b0;
    end else begin
      f3_valid <= f2_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    f3_step     <= f2_step;
    f3_first    <= f2_first;
    f3_flush    <= f2_flush;
    f3_read     <= f2_read;
    f3_tap_side <= f2_tap_side;
    f3_cb       <= row_cb[27:0];
    f3_cr       <= row_cr[27:0];
    f3_n        <= row_n[18:0];
  end

  // blur along bins over the stream: the bin below and the bin itself are held, and the
  // lowest and highest bins stand in for their missing neighbours
  logic [27:0] below_cb;
  logic [27:0] below_cr;
  logic [18:0] below_n;
  logic [27:0] held_cb;
  logic [27:0] held_cr;
  logic [18:0] held_n;
  logic [27:0] above_cb;
  logic [27:0] above_cr;
  logic [18:0] above_n;
  logic [36:0] bin_cb;
  logic [36:0] bin_cr;
  logic [36:0] bin_n;

  always_comb begin
    above_cb = f3_read ? f3_cb : held_cb;
    above_cr = f3_read ? f3_cr : held_cr;
    above_n  = f3_read ? f3_n : held_n;
    bin_cb   = blur3(f3_tap_side, 36'(below_cb), 36'(held_cb), 36'(above_cb));
    bin_cr   = blur3(f3_tap_side, 36'(below_cr), 36'(held_cr), 36'(above_cr));
    bin_n    = blur3(f3_tap_side, 36'(below_n), 36'(held_n), 36'(above_n));
  end

  always_ff @(posedge data_clk) begin
    if (f3_valid && f3_read) begin
      if (f3_step == 4'd0) begin
        below_cb <= f3_cb;
        below_cr <= f3_cr;
        below_n  <= f3_n;
      end else begin
        below_cb <= held_cb;
        below_cr <= held_cr;
        below_n  <= held_n;
      end
      held_cb <= f3_cb;
      held_cr <= f3_cr;
      held_n  <= f3_n;
    end
  end

  logic [2:0]  f4_bin;
  logic        f4_first;
  logic        f4_flush;
  logic [2:0]  f4_tap_side;
  logic [31:0] f4_cb;
  logic [31:0] f4_cr;
  logic [22:0] f4_n;

  always_ff @(posedge clk) begin
    if (flow_clear) begin
      f4_valid <= 1'b0;
    end else begin
      f4_valid <= f3_valid && (f3_step != 4'd0);
    end
  end

  always_ff @(posedge data_clk) begin
    f4_bin      <= 3'(f3_step - 4'd1);
    f4_first    <= f3_first;
    f4_flush    <= f3_flush;
    f4_tap_side <= f3_tap_side;
    f4_cb       <= bin_cb[31:0];
    f4_cr       <= bin_cr[31:0];
    f4_n        <= bin_n[22:0];
  end

  // Each bin keeps its two newest columns in a ring that turns one place a step, so the
  // head always holds the bin that arrives. The first column of a job fills both.
  logic                         ring_clk;
  logic [LUMA_BINS-1:0][31:0]   left_cb;
  logic [LUMA_BINS-1:0][31:0]   left_cr;
  logic [LUMA_BINS-1:0][22:0]   left_n;
  logic [LUMA_BINS-1:0][31:0]   centre_cb;
  logic [LUMA_BINS-1:0][31:0]   centre_cr;
  logic [LUMA_BINS-1:0][22:0]   centre_n;
  logic [31:0]                  right_cb;
  logic [31:0]                  right_cr;
  logic [22:0]                  right_n;

  cnr_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (f4_valid),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  always_comb begin
    right_cb = f4_flush ? centre_cb[0] : f4_cb;
    right_cr = f4_flush ? centre_cr[0] : f4_cr;
    right_n  = f4_flush ? centre_n[0] : f4_n;
  end

  always_ff @(posedge ring_clk) begin
    for (int b = 0; b < LUMA_BINS - 1; b++) begin
      left_cb[b]   <= left_cb[b + 1];
      left_cr[b]   <= left_cr[b + 1];
      left_n[b]    <= left_n[b + 1];
      centre_cb[b] <= centre_cb[b + 1];
      centre_cr[b] <= centre_cr[b + 1];
      centre_n[b]  <= centre_n[b + 1];
    end
    left_cb[LUMA_BINS-1]   <= f4_first ? f4_cb : centre_cb[0];
    left_cr[LUMA_BINS-1]   <= f4_first ? f4_cr : centre_cr[0];
    left_n[LUMA_BINS-1]    <= f4_first ? f4_n : centre_n[0];
    centre_cb[LUMA_BINS-1] <= right_cb;
    centre_cr[LUMA_BINS-1] <= right_cr;
    centre_n[LUMA_BINS-1]  <= right_n;
  end

  // blur along columns in two steps
  logic [36:0] outer_cb;
  logic [36:0] outer_cr;
  logic [36:0] outer_n;

  always_comb begin
    outer_cb = {5'd0, left_cb[0]} + {5'd0, right_cb} - {4'd0, centre_cb[0], 1'b0};
    outer_cr = {5'd0, left_cr[0]} + {5'd0, right_cr} - {4'd0, centre_cr[0], 1'b0};
    outer_n  = {14'd0, left_n[0]} + {14'd0, right_n} - {13'd0, centre_n[0], 1'b0};
  end

  logic [2:0]  f5_tap_side;
  logic [36:0] f5_outer_cb;
  logic [36:0] f5_outer_cr;
  logic [36:0] f5_outer_n;
  logic [31:0] f5_centre_cb;
  logic [31:0] f5_centre_cr;
  logic [22:0] f5_centre_n;
  logic [2:0]  f5_bin;

  always_ff @(posedge clk) begin
    if (flow_clear) begin
      f5_valid <= 1'b0;
    end else begin
      f5_valid <= f4_valid && !f4_first;
    end
  end

  always_ff @(posedge data_clk) begin
    f5_bin       <= f4_bin;
    f5_tap_side  <= f4_tap_side;
    f5_outer_cb  <= outer_cb;
    f5_outer_cr  <= outer_cr;
    f5_outer_n   <= outer_n;
    f5_centre_cb <= centre_cb[0];
    f5_centre_cr <= centre_cr[0];
    f5_centre_n  <= centre_n[0];
  end

  function automatic logic [36:0] spread(input logic [2:0] side, input logic [36:0] outer, input logic [31:0] centre);
    return (side[0] ? outer : 37'd0) + (side[1] ? {outer[35:0], 1'b0} : 37'd0)
         + (side[2] ? {outer[34:0], 2'b00} : 37'd0) + {1'b0, centre, 4'd0};
  endfunction

  logic [36:0] sum_cb;
  logic [36:0] sum_cr;
  logic [36:0] sum_n;

  always_comb begin
    sum_cb = spread(f5_tap_side, f5_outer_cb, f5_centre_cb);
    sum_cr = spread(f5_tap_side, f5_outer_cr, f5_centre_cr);
    sum_n  = spread(f5_tap_side, f5_outer_n, {9'd0, f5_centre_n});
  end

  // A buffer is a shift register that a column fills bin by bin and the dividers empty a
  // round at a time, so it needs no address. Both have clocks of their own.
  logic                    div_load;
  logic [1:0]              buf_shift;
  logic [PAIRS-1:0][35:0]  head_cb [2];
  logic [PAIRS-1:0][35:0]  head_cr [2];
  logic [PAIRS-1:0][26:0]  head_n [2];

  for (genvar h = 0; h < 2; h++) begin : g_buffer
    logic                         buffer_clk;
    logic [LUMA_BINS-1:0][35:0]   buf_cb;
    logic [LUMA_BINS-1:0][35:0]   buf_cr;
    logic [LUMA_BINS-1:0][26:0]   buf_n;

    assign buf_shift[h] = (f5_valid && (buf_put_q == 1'(h))) || (div_load && (buf_drain_q == 1'(h)));

    cnr_clock_gate u_buffer_gate (
      .clk       (clk),
      .enable    (buf_shift[h]),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      if (buf_fill_q[h]) begin
        for (int b = 0; b < LUMA_BINS - PAIRS; b++) begin
          buf_cb[b] <= buf_cb[b + PAIRS];
          buf_cr[b] <= buf_cr[b + PAIRS];
          buf_n[b]  <= buf_n[b + PAIRS];
        end
      end else begin
        for (int b = 0; b < LUMA_BINS - 1; b++) begin
          buf_cb[b] <= buf_cb[b + 1];
          buf_cr[b] <= buf_cr[b + 1];
          buf_n[b]  <= buf_n[b + 1];
        end
        buf_cb[LUMA_BINS-1] <= sum_cb[35:0];
        buf_cr[LUMA_BINS-1] <= sum_cr[35:0];
        buf_n[LUMA_BINS-1]  <= sum_n[26:0];
      end
    end

    assign head_cb[h] = buf_cb[PAIRS-1:0];
    assign head_cr[h] = buf_cr[PAIRS-1:0];
    assign head_n[h]  = buf_n[PAIRS-1:0];
  end

  // buffer states: free, taken by a column, then full from its last bin until the
  // dividers have loaded every round
  logic [2:0] div_round_q;
  logic [2:0] div_count_q;
  logic       div_done_q;
  logic       div_last_q;

  assign div_load = buf_fill_q[buf_drain_q] && (div_count_q == 3'd0);
  assign div_busy = (buf_free_q != 2'b11) || (div_count_q != 3'd0) || div_done_q;

  always_ff @(posedge clk) begin
    if (flow_clear) begin
      buf_free_q  <= 2'b11;
      buf_fill_q  <= 2'b00;
      buf_take_q  <= 1'b0;
      buf_put_q   <= 1'b0;
      buf_drain_q <= 1'b0;
    end else begin
      if (job_step && job_opens) begin
        buf_free_q[buf_take_q] <= 1'b0;
        buf_take_q             <= !buf_take_q;
      end
      if (f5_valid && (f5_bin == LAST_BIN)) begin
        buf_fill_q[buf_put_q] <= 1'b1;
        buf_put_q             <= !buf_put_q;
      end
      if (div_load && (div_round_q == LAST_ROUND)) begin
        buf_free_q[buf_drain_q] <= 1'b1;
        buf_fill_q[buf_drain_q] <= 1'b0;
        buf_drain_q             <= !buf_drain_q;
      end
    end
  end

  // Each pair loads at count 0, steps at 1 to 6 and hands its quotients over in the
  // cycle after the sixth step, which is also the next load.
  logic [4:0] div_row_q;
  logic [4:0] div_col_q;
  logic       div_write_q;
  logic [4:0] div_conf_shift_q;
  logic [7:0] div_lanes_q;
  logic [2:0] done_round_q;

  always_ff @(posedge clk) begin
    if (flow_clear) begin
      div_count_q <= 3'd0;
      div_done_q  <= 1'b0;
      div_round_q <= 3'd0;
      div_last_q  <= 1'b0;
    end else begin
      if (div_load) begin
        div_count_q <= 3'd1;
        div_round_q <= (div_round_q == LAST_ROUND) ? 3'd0 : div_round_q + 3'd1;
      end else if (div_count_q == 3'd6) begin
        div_count_q <= 3'd0;
      end else if (div_count_q != 3'd0) begin
        div_count_q <= div_count_q + 3'd1;
      end
      div_done_q <= (div_count_q == 3'd6);
      if (div_load) begin
        div_last_q <= (div_round_q == LAST_ROUND);
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (div_load) begin
      done_round_q <= div_round_q;
      if (div_round_q == 3'd0) begin
        div_row_q        <= buf_row_q[buf_drain_q];
        div_col_q        <= buf_col_q[buf_drain_q];
        div_write_q      <= buf_write_q[buf_drain_q];
        div_conf_shift_q <= buf_conf_shift_q[buf_drain_q];
        div_lanes_q      <= buf_lanes_q[buf_drain_q];
      end
    end
  end

  logic [PAIRS-1:0][31:0] pair_cell;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic [35:0] load_cb;
    logic [35:0] load_cr;
    logic [26:0] load_n;
    logic [26:0] count_q;
    logic [28:0] count3_q;
    logic [11:0] cb_quotient;
    logic [11:0] cr_quotient;
    logic [26:0] conf_wide;
    logic [7:0]  conf;

    assign load_cb = head_cb[buf_drain_q][p];
    assign load_cr = head_cr[buf_drain_q][p];
    assign load_n  = head_n[buf_drain_q][p];

    always_ff @(posedge data_clk) begin
      if (div_load) begin
        count_q  <= load_n;
        count3_q <= {2'd0, load_n} + {1'b0, load_n, 1'b0};
      end
    end

    cnr_build_divider u_cb_divider (
      .clk      (data_clk),
      .load     (div_load),
      .dividend (load_cb),
      .step     (div_count_q != 3'd0),
      .divisor  (count_q),
      .divisor3 (count3_q),
      .quotient (cb_quotient)
    );

    cnr_build_divider u_cr_divider (
      .clk      (data_clk),
      .load     (div_load),
      .dividend (load_cr),
      .step     (div_count_q != 3'd0),
      .divisor  (count_q),
      .divisor3 (count3_q),
      .quotient (cr_quotient)
    );

    always_comb begin
      conf_wide = count_q >> div_conf_shift_q;
      conf      = (conf_wide > 27'd255) ? 8'd255 : conf_wide[7:0];
      if (count_q == 27'd0) begin
        pair_cell[p] = 32'd0;
      end else begin
        pair_cell[p] = {conf, cr_quotient, cb_quotient};
      end
    end
  end

  // filtered column, written once its last round is in
  logic [LUMA_BINS-1:0][31:0] out_cells_q;

  always_ff @(posedge data_clk) begin
    if (div_done_q) begin
      for (int p = 0; p < PAIRS; p++) begin
        for (int b = 0; b < LUMA_BINS; b++) begin
          if (b == PAIRS * int'(done_round_q) + p) begin
            out_cells_q[b] <= div_lanes_q[b] ? pair_cell[p] : 32'd0;
          end
        end
      end
    end
    if (div_done_q && div_last_q) begin
      flt_wr_col <= div_col_q;
      flt_wr_row <= div_row_q;
    end
  end

  always_ff @(posedge clk) begin
    if (flow_clear) begin
      flt_wr_valid <= 1'b0;
    end else begin
      flt_wr_valid <= div_done_q && div_last_q && div_write_q;
    end
  end

  always_comb begin
    flt_wr_cells = '0;
    for (int b = 0; b < LUMA_BINS; b++) begin
      flt_wr_cells[32 * b +: 32] = out_cells_q[b];
    end
  end

endmodule
