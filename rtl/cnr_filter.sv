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
  function automatic logic [35:0] blur3(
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
    return 36'(spread) + {centre[31:0], 4'd0};
  endfunction

  // column 0 copy, taken at the end of every line
  logic            copy_active_q;
  logic [1:0]      copy_slot_q;
  logic [2:0]      copy_bin_q;
  logic            copy_back_q;
  logic [1:0]      copy_back_slot_q;
  logic [2:0]      copy_back_bin_q;
  logic [7:0][62:0] copy_word_q;
  logic            copy_step;

  assign copy_step = copy_active_q && rd_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_active_q <= 1'b0;
      copy_back_q   <= 1'b0;
    end else begin
      if (line_end) begin
        copy_active_q <= 1'b1;
      end else if (copy_step && (copy_bin_q == 3'd7)) begin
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
  logic [2:0] job_bin_q;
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
  logic job_copy0;
  logic job_step;
  logic job_done;

  assign job_flush = (job_col_q == job_cols_q);
  assign job_copy0 = job_use_copy_q && (job_col_q == 6'd0);
  assign job_step  = job_active_q && !copy_active_q && rd_grant;
  assign job_done  = job_step && job_flush && (job_bin_q == 3'd7);

  always_comb begin
    rd_req    = 3'd0;
    rd_clear  = 3'd0;
    rd_parity = 1'b0;
    rd_addr   = 7'd0;
    if (copy_active_q) begin
      rd_req  = slot_bit(copy_slot_q);
      rd_addr = {4'd0, copy_bin_q};
    end else if (job_active_q && !job_flush) begin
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
      rd_addr   = {job_col_q[4:1], job_bin_q};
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
      job_bin_q        <= 3'd0;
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
      job_bin_q       <= 3'd0;
      job_row_q       <= last_row_q;
      job_up_q        <= job_mid_q;
      job_mid_q       <= job_down_q;
      job_use_up_q    <= last_use_up_q;
      job_use_down_q  <= 1'b0;
      job_use_copy_q  <= 1'b0;
      job_clear_mid_q <= 1'b1;
      job_write_q     <= last_write_q;
    end else if (job_step) begin
      job_bin_q <= job_bin_q + 3'd1;
      if (job_bin_q == 3'd7) begin
        job_col_q <= job_col_q + 6'd1;
      end
    end
  end

  // read stage
  logic       m1_valid;
  logic [5:0] m1_col;
  logic [2:0] m1_bin;
  logic       m1_flush;
  logic [1:0] m1_up;
  logic [1:0] m1_mid;
  logic [1:0] m1_down;
  logic       m1_use_up;
  logic       m1_use_down;
  logic       m1_copy0;
  logic [4:0] m1_row;
  logic       m1_write;
  logic [2:0] m1_tap_side;
  logic [4:0] m1_conf_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= job_step;
    end
  end

  always_ff @(posedge clk) begin
    if (job_step) begin
      m1_col        <= job_col_q;
      m1_bin        <= job_bin_q;
      m1_flush      <= job_flush;
      m1_up         <= job_up_q;
      m1_mid        <= job_mid_q;
      m1_down       <= job_down_q;
      m1_use_up     <= job_use_up_q;
      m1_use_down   <= job_use_down_q;
      m1_copy0      <= job_copy0;
      m1_row        <= job_row_q;
      m1_write      <= job_write_q;
      m1_tap_side   <= job_tap_side_q;
      m1_conf_shift <= job_conf_shift_q;
    end
  end

  // rows above and below replaced by the centre row at the grid edges
  logic [62:0] up_word;
  logic [62:0] mid_word;
  logic [62:0] down_word;

  always_comb begin
    mid_word = slot_word(rd_data, m1_mid);
    if (!m1_use_up) begin
      up_word = mid_word;
    end else if (m1_copy0) begin
      up_word = copy_word_q[m1_bin];
    end else begin
      up_word = slot_word(rd_data, m1_up);
    end
    down_word = m1_use_down ? slot_word(rd_data, m1_down) : mid_word;
  end

  logic        m2_valid;
  logic [5:0]  m2_col;
  logic [2:0]  m2_bin;
  logic        m2_flush;
  logic [4:0]  m2_row;
  logic        m2_write;
  logic [2:0]  m2_tap_side;
  logic [4:0]  m2_conf_shift;
  logic [62:0] m2_up;
  logic [62:0] m2_mid;
  logic [62:0] m2_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (m1_valid) begin
      m2_col        <= m1_col;
      m2_bin        <= m1_bin;
      m2_flush      <= m1_flush;
      m2_row        <= m1_row;
      m2_write      <= m1_write;
      m2_tap_side   <= m1_tap_side;
      m2_conf_shift <= m1_conf_shift;
      m2_up         <= up_word;
      m2_mid        <= mid_word;
      m2_down       <= down_word;
    end
  end

  // blur along rows, shared by the lanes
  logic [35:0] row_cb;
  logic [35:0] row_cr;
  logic [35:0] row_n;

  always_comb begin
    row_cb = blur3(m2_tap_side, 36'(m2_up[23:0]), 36'(m2_mid[23:0]), 36'(m2_down[23:0]));
    row_cr = blur3(m2_tap_side, 36'(m2_up[47:24]), 36'(m2_mid[47:24]), 36'(m2_down[47:24]));
    row_n  = blur3(m2_tap_side, 36'(m2_up[62:48]), 36'(m2_mid[62:48]), 36'(m2_down[62:48]));
  end

  logic        m3_valid;
  logic [5:0]  m3_col;
  logic [2:0]  m3_bin;
  logic        m3_flush;
  logic [4:0]  m3_row;
  logic        m3_write;
  logic [2:0]  m3_tap_side;
  logic [4:0]  m3_conf_shift;
  logic [27:0] m3_cb;
  logic [27:0] m3_cr;
  logic [18:0] m3_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m3_valid <= 1'b0;
    end else begin
      m3_valid <= m2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (m2_valid) begin
      m3_col        <= m2_col;
      m3_bin        <= m2_bin;
      m3_flush      <= m2_flush;
      m3_row        <= m2_row;
      m3_write      <= m2_write;
      m3_tap_side   <= m2_tap_side;
      m3_conf_shift <= m2_conf_shift;
      m3_cb         <= row_cb[27:0];
      m3_cr         <= row_cr[27:0];
      m3_n          <= row_n[18:0];
    end
  end

  // The bin blur is built up in the lanes as the bins stream past: a bin's side and
  // middle terms are formed here once, and lanes b - 1, b and b + 1 add them.
  logic [31:0] side_cb;
  logic [31:0] side_cr;
  logic [22:0] side_n;
  logic [31:0] middle_cb;
  logic [31:0] middle_cr;
  logic [22:0] middle_n;

  always_comb begin
    side_cb   = (m3_tap_side[0] ? 32'(m3_cb) : 32'd0) + (m3_tap_side[1] ? {3'd0, m3_cb, 1'b0} : 32'd0)
              + (m3_tap_side[2] ? {2'd0, m3_cb, 2'b00} : 32'd0);
    side_cr   = (m3_tap_side[0] ? 32'(m3_cr) : 32'd0) + (m3_tap_side[1] ? {3'd0, m3_cr, 1'b0} : 32'd0)
              + (m3_tap_side[2] ? {2'd0, m3_cr, 2'b00} : 32'd0);
    side_n    = (m3_tap_side[0] ? 23'(m3_n) : 23'd0) + (m3_tap_side[1] ? {3'd0, m3_n, 1'b0} : 23'd0)
              + (m3_tap_side[2] ? {2'd0, m3_n, 2'b00} : 23'd0);
    middle_cb = {m3_cb, 4'd0} - {side_cb[30:0], 1'b0};
    middle_cr = {m3_cr, 4'd0} - {side_cr[30:0], 1'b0};
    middle_n  = {m3_n, 4'd0} - {side_n[21:0], 1'b0};
  end

  logic        m4_valid;
  logic [5:0]  m4_col;
  logic [2:0]  m4_bin;
  logic [7:0]  m4_bin_hot;
  logic        m4_first;
  logic        m4_flush;
  logic [4:0]  m4_row;
  logic        m4_write;
  logic [2:0]  m4_tap_side;
  logic [4:0]  m4_conf_shift;
  logic [31:0] m4_side_cb;
  logic [31:0] m4_side_cr;
  logic [22:0] m4_side_n;
  logic [31:0] m4_middle_cb;
  logic [31:0] m4_middle_cr;
  logic [22:0] m4_middle_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m4_valid   <= 1'b0;
      m4_bin_hot <= 8'd0;
    end else begin
      m4_valid   <= m3_valid;
      m4_bin_hot <= m3_valid ? 8'b1 << m3_bin : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (m3_valid) begin
      m4_col        <= m3_col;
      m4_bin        <= m3_bin;
      m4_first      <= (m3_col == 6'd0);
      m4_flush      <= m3_flush;
      m4_row        <= m3_row;
      m4_write      <= m3_write;
      m4_tap_side   <= m3_tap_side;
      m4_conf_shift <= m3_conf_shift;
      m4_side_cb    <= side_cb;
      m4_side_cr    <= side_cr;
      m4_side_n     <= side_n;
      m4_middle_cb  <= middle_cb;
      m4_middle_cr  <= middle_cr;
      m4_middle_n   <= middle_n;
    end
  end

  // blur along columns once the next column is in
  logic       m5_valid;
  logic [4:0] m5_col;
  logic [4:0] m5_row;
  logic       m5_write;
  logic [2:0] m5_tap_side;
  logic [4:0] m5_conf_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m5_valid <= 1'b0;
    end else begin
      m5_valid <= m4_valid && (m4_bin == 3'd7) && !m4_first;
    end
  end

  always_ff @(posedge clk) begin
    if (m4_valid && (m4_bin == 3'd7)) begin
      m5_col        <= 5'(m4_col - 6'd1);
      m5_row        <= m4_row;
      m5_write      <= m4_write;
      m5_tap_side   <= m4_tap_side;
      m5_conf_shift <= m4_conf_shift;
    end
  end

  logic       m6_valid;
  logic [4:0] m6_col;
  logic [4:0] m6_row;
  logic       m6_write;
  logic [2:0] m6_tap_side;
  logic [4:0] m6_conf_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m6_valid <= 1'b0;
    end else begin
      m6_valid <= m5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (m5_valid) begin
      m6_col        <= m5_col;
      m6_row        <= m5_row;
      m6_write      <= m5_write;
      m6_tap_side   <= m5_tap_side;
      m6_conf_shift <= m5_conf_shift;
    end
  end

  // dividers load the column sums, then take one step a cycle
  logic [7:0] div_stage_q;
  logic [4:0] out_col_q;
  logic [4:0] out_row_q;
  logic       out_write_q;
  logic [4:0] out_conf_shift_q;
  logic [7:0] out_lanes_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      div_stage_q <= 8'd0;
    end else begin
      div_stage_q <= {div_stage_q[6:0], m6_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (m6_valid) begin
      out_col_q        <= m6_col;
      out_row_q        <= m6_row;
      out_write_q      <= m6_write;
      out_conf_shift_q <= m6_conf_shift;
      out_lanes_q      <= job_lanes_q;
    end
  end

  // lanes run from a job's first read until its last column leaves the dividers
  logic [3:0] drain_q;
  logic       lanes_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= 4'd0;
    end else if (job_active_q) begin
      drain_q <= 4'd15;
    end else if (drain_q != 4'd0) begin
      drain_q <= drain_q - 4'd1;
    end
  end

  assign lanes_busy = job_active_q || (drain_q != 4'd0);

  logic [LUMA_BINS-1:0][31:0] lane_cell;

  for (genvar b = 0; b < LUMA_BINS; b++) begin : g_lane
    localparam int BIN   = b;
    localparam int BELOW = (b == 0) ? 0 : b - 1;
    localparam int ABOVE = (b == LUMA_BINS - 1) ? b : b + 1;

    logic lane_clk;

    cnr_clock_gate u_gate (
      .clk       (clk),
      .enable    (lanes_busy && job_lanes_q[b]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    // the lowest and highest lanes take their own side term again as the bin edge
    cnr_build_lane u_lane (
      .clk          (lane_clk),
      .side_cb      (m4_side_cb),
      .side_cr      (m4_side_cr),
      .side_n       (m4_side_n),
      .middle_cb    (m4_middle_cb),
      .middle_cr    (m4_middle_cr),
      .middle_n     (m4_middle_n),
      .sum_start    (m4_bin_hot[BELOW]),
      .sum_side     (m4_bin_hot[BELOW] || m4_bin_hot[ABOVE]),
      .sum_middle   (m4_bin_hot[BIN]),
      .sum_push     (m4_bin_hot[ABOVE]),
      .push_first   (m4_first),
      .push_flush   (m4_flush),
      .col_go       (m5_valid),
      .col_finish   (m6_valid),
      .col_tap_side (m6_tap_side),
      .div_load     (div_stage_q[0]),
      .div_step     (div_stage_q[6:1] != 6'd0),
      .conf_shift   (out_conf_shift_q),
      .cell_word    (lane_cell[b])
    );
  end

  // filtered column
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flt_wr_valid <= 1'b0;
    end else begin
      flt_wr_valid <= div_stage_q[7] && out_write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (div_stage_q[7]) begin
      flt_wr_col <= out_col_q;
      flt_wr_row <= out_row_q;
      flt_wr_cells <= '0;
      for (int b = 0; b < LUMA_BINS; b++) begin
        if (out_lanes_q[b]) begin
          flt_wr_cells[32 * b +: 32] <= lane_cell[b];
        end
      end
    end
  end

endmodule
