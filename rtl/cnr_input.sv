module cnr_input #(
  parameter int LUMA_BINS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic [9:0]  pix_in_y,
  input  logic [9:0]  pix_in_cb,
  input  logic [9:0]  pix_in_cr,

  input  logic [2:0]  shadow_cs_log2,
  input  logic [9:0]  shadow_bin_offset,
  input  logic [3:0]  shadow_bin_log2,
  input  logic [2:0]  shadow_tap_side,
  input  logic [4:0]  shadow_conf_shift,
  input  logic [7:0]  shadow_strength,
  input  logic        clear_errors,

  output logic        status_grid_valid,
  output logic        status_err_size,
  output logic [15:0] status_frame_count,

  output logic        s0_valid,
  output logic        s0_sof,
  output logic        s0_line_start,

  output logic        s1_valid,
  output logic        s1_sof,
  output logic        s1_eol,
  output logic        s1_pass,
  output logic [11:0] s1_x,
  output logic [11:0] s1_y,
  output logic [9:0]  s1_luma,
  output logic [9:0]  s1_cb,
  output logic [9:0]  s1_cr,

  output logic [5:0]  grid_w,
  output logic [5:0]  grid_h,
  output logic [2:0]  grid_cs_log2,
  output logic [9:0]  grid_bin_offset,
  output logic [3:0]  grid_bin_log2,
  output logic [7:0]  frame_strength,

  output logic        acc_valid,
  output logic [1:0]  acc_slot,
  output logic [4:0]  acc_col,
  output logic [2:0]  acc_bin,
  output logic [9:0]  acc_cb,
  output logic [9:0]  acc_cr,
  output logic        row_start,
  output logic        line_end,
  output logic [1:0]  line_slot,

  output logic        build_valid,
  output logic        build_tail,
  output logic [4:0]  build_row,
  output logic [1:0]  build_slot,
  output logic        build_write,
  output logic [5:0]  build_cols,
  output logic [2:0]  build_tap_side,
  output logic [4:0]  build_conf_shift,
  output logic [7:0]  build_lanes
);

  localparam logic [2:0] LAST_BIN = 3'(LUMA_BINS - 1);

  // stage 0 input register
  logic       in_valid_q;
  logic       in_sof_q;
  logic       in_eol_q;
  logic [9:0] in_luma_q;
  logic [9:0] in_cb_q;
  logic [9:0] in_cr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= pix_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_sof_q  <= pix_in_sof;
    in_eol_q  <= pix_in_eol;
    in_luma_q <= pix_in_y;
    in_cb_q   <= pix_in_cb;
    in_cr_q   <= pix_in_cr;
  end

  // The shadow is sampled on the edge that takes the start of frame, so a commit
  // landing on that same edge is left for the next frame.
  logic [2:0] sof_cs_log2_q;
  logic [9:0] sof_bin_offset_q;
  logic [3:0] sof_bin_log2_q;
  logic [2:0] sof_tap_side_q;
  logic [4:0] sof_conf_shift_q;
  logic [7:0] sof_strength_q;

  always_ff @(posedge clk) begin
    if (pix_in_valid && pix_in_sof) begin
      sof_cs_log2_q    <= shadow_cs_log2;
      sof_bin_offset_q <= shadow_bin_offset;
      sof_bin_log2_q   <= shadow_bin_log2;
      sof_tap_side_q   <= shadow_tap_side;
      sof_conf_shift_q <= shadow_conf_shift;
      sof_strength_q   <= shadow_strength;
    end
  end

  // frame state
  logic        in_frame_q;
  logic        line_pending_q;
  logic        first_line_q;
  logic [12:0] x_q;
  logic [12:0] y_q;
  logic        too_large_q;
  logic [5:0]  frame_cols_q;
  logic [4:0]  cur_row_q;
  logic [1:0]  slot_q;

  logic [2:0]  act_cs_log2_q;
  logic [9:0]  act_bin_offset_q;
  logic [3:0]  act_bin_log2_q;
  logic [2:0]  act_tap_side_q;
  logic [4:0]  act_conf_shift_q;
  logic [7:0]  act_strength_q;

  logic        grid_valid_q;
  logic        frame_pass_q;
  logic        err_size_q;
  logic [15:0] frame_count_q;

  // acceptance and line starts
  logic accept;
  logic sof;
  logic line_start;

  assign accept     = in_valid_q && (in_sof_q || in_frame_q);
  assign sof        = accept && in_sof_q;
  assign line_start = accept && (in_sof_q || line_pending_q);

  assign s0_valid      = accept;
  assign s0_sof        = sof;
  assign s0_line_start = line_start;

  // position of the pixel in stage 0
  logic [12:0] x_next;
  logic [12:0] y_next;
  logic        first_line_next;

  always_comb begin
    x_next = line_start ? 13'd0 : x_q + 13'd1;
    if (in_sof_q) begin
      y_next = 13'd0;
    end else if (line_pending_q) begin
      y_next = y_q + 13'd1;
    end else begin
      y_next = y_q;
    end
    first_line_next = in_sof_q || (first_line_q && !line_pending_q);
  end

  // configuration of the pixel's frame
  logic [2:0] pix_cs_log2;
  logic [9:0] pix_bin_offset;
  logic [3:0] pix_bin_log2;
  logic       big_cell;

  assign pix_cs_log2    = in_sof_q ? sof_cs_log2_q : act_cs_log2_q;
  assign pix_bin_offset = in_sof_q ? sof_bin_offset_q : act_bin_offset_q;
  assign pix_bin_log2   = in_sof_q ? sof_bin_log2_q : act_bin_log2_q;
  assign big_cell       = (pix_cs_log2 == 3'd7);

  // grid assignment
  logic [6:0] col_full;
  logic [6:0] row_full;
  logic       row_boundary;
  logic       too_large_here;
  logic       too_large_next;
  logic       new_row;

  always_comb begin
    col_full       = big_cell ? {1'b0, x_next[12:7]} : x_next[12:6];
    row_full       = big_cell ? {1'b0, y_next[12:7]} : y_next[12:6];
    row_boundary   = big_cell ? (y_next[6:0] == 7'd0) : (y_next[5:0] == 6'd0);
    too_large_here = (col_full[6:5] != 2'd0) || (row_full[6:5] != 2'd0);
    too_large_next = (too_large_q && !in_sof_q) || too_large_here;
    new_row        = line_start && row_boundary && !too_large_next;
  end

  logic signed [10:0] luma_rel;
  logic [9:0]         bin_wide;
  logic [2:0]         bin;

  always_comb begin
    luma_rel = $signed({1'b0, in_luma_q}) - $signed({1'b0, pix_bin_offset});
    bin_wide = luma_rel[9:0] >> pix_bin_log2;
    if (luma_rel[10]) begin
      bin = 3'd0;
    end else if (bin_wide > 10'(LAST_BIN)) begin
      bin = LAST_BIN;
    end else begin
      bin = bin_wide[2:0];
    end
  end

  // Columns past the first line's width are not summed, so a longer line cannot leave
  // words behind that no filter pass clears.
  logic inside_width;
  logic acc_ok;
  logic [1:0] slot_next;

  assign inside_width = first_line_next || ({1'b0, col_full[4:0]} < frame_cols_q);
  assign acc_ok       = accept && !too_large_next && inside_width;
  assign slot_next    = (slot_q == 2'd2) ? 2'd0 : slot_q + 2'd1;

  // grid validity at a start of frame
  logic prev_whole;
  logic same_grid;
  logic grid_valid_new;

  assign prev_whole     = in_frame_q && !too_large_q;
  assign same_grid      = (sof_cs_log2_q == act_cs_log2_q)
                       && (sof_bin_offset_q == act_bin_offset_q)
                       && (sof_bin_log2_q == act_bin_log2_q);
  assign grid_valid_new = prev_whole && same_grid;

  // counters and frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame_q     <= 1'b0;
      line_pending_q <= 1'b0;
      first_line_q   <= 1'b0;
      too_large_q    <= 1'b0;
      slot_q         <= 2'd0;
      cur_row_q      <= 5'd0;
      frame_cols_q   <= 6'd0;
    end else begin
      if (accept) begin
        in_frame_q     <= 1'b1;
        line_pending_q <= in_eol_q;
        first_line_q   <= first_line_next;
        too_large_q    <= too_large_next;
      end
      if (new_row) begin
        slot_q    <= slot_next;
        cur_row_q <= row_full[4:0];
      end
      if (accept && first_line_next && !too_large_next) begin
        frame_cols_q <= {1'b0, col_full[4:0]} + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      x_q <= x_next;
      y_q <= y_next;
    end
  end

  // active configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_cs_log2_q    <= 3'd7;
      act_bin_offset_q <= 10'd0;
      act_bin_log2_q   <= 4'd7;
      act_tap_side_q   <= 3'd4;
      act_conf_shift_q <= 5'd15;
      act_strength_q   <= 8'd128;
    end else if (sof) begin
      act_cs_log2_q    <= sof_cs_log2_q;
      act_bin_offset_q <= sof_bin_offset_q;
      act_bin_log2_q   <= sof_bin_log2_q;
      act_tap_side_q   <= sof_tap_side_q;
      act_conf_shift_q <= sof_conf_shift_q;
      act_strength_q   <= sof_strength_q;
    end
  end

  // stored grid descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_w          <= 6'd0;
      grid_h          <= 6'd0;
      grid_cs_log2    <= 3'd7;
      grid_bin_offset <= 10'd0;
      grid_bin_log2   <= 4'd7;
    end else if (sof && prev_whole) begin
      grid_w          <= frame_cols_q;
      grid_h          <= {1'b0, cur_row_q} + 6'd1;
      grid_cs_log2    <= act_cs_log2_q;
      grid_bin_offset <= act_bin_offset_q;
      grid_bin_log2   <= act_bin_log2_q;
    end
  end

  assign frame_strength = act_strength_q;

  // status
  logic size_error;

  assign size_error = accept && too_large_here && !(too_large_q && !in_sof_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_valid_q  <= 1'b0;
      frame_pass_q  <= 1'b1;
      err_size_q    <= 1'b0;
      frame_count_q <= 16'd0;
    end else begin
      if (sof) begin
        grid_valid_q  <= grid_valid_new;
        frame_pass_q  <= !grid_valid_new;
        frame_count_q <= frame_count_q + 16'd1;
      end else if (size_error) begin
        grid_valid_q <= 1'b0;
      end
      err_size_q <= (err_size_q && !clear_errors) || size_error;
    end
  end

  assign status_grid_valid  = grid_valid_q;
  assign status_err_size    = err_size_q;
  assign status_frame_count = frame_count_q;

  // stage 1 register
  logic       s1_acc_valid;
  logic       s1_row_start;
  logic       s1_build_valid;
  logic [4:0] s1_acc_col;
  logic [2:0] s1_acc_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid       <= 1'b0;
      s1_sof         <= 1'b0;
      s1_eol         <= 1'b0;
      s1_acc_valid   <= 1'b0;
      s1_row_start   <= 1'b0;
      line_end       <= 1'b0;
      s1_build_valid <= 1'b0;
    end else begin
      s1_valid       <= accept;
      s1_sof         <= sof;
      s1_eol         <= accept && in_eol_q;
      s1_acc_valid   <= acc_ok;
      s1_row_start   <= new_row;
      line_end       <= accept && in_eol_q;
      s1_build_valid <= (sof && in_frame_q) || (new_row && !in_sof_q && (row_full[4:1] != 4'd0));
    end
  end

  // Rows below the stored grid pass through, because the clamped last row is rewritten by
  // this frame one row behind. A start of frame is on row 0, which every stored grid has.
  logic below_grid;

  assign below_grid = !in_sof_q && (row_full >= {1'b0, grid_h});

  always_ff @(posedge clk) begin
    if (accept) begin
      s1_pass <= (in_sof_q ? !grid_valid_new : frame_pass_q) || too_large_next || below_grid;
      s1_x    <= x_next[11:0];
      s1_y    <= y_next[11:0];
      s1_luma <= in_luma_q;
      s1_cb   <= in_cb_q;
      s1_cr   <= in_cr_q;
      s1_acc_col <= col_full[4:0];
      s1_acc_bin <= bin;
    end
  end

  assign line_slot = slot_q;

  // The accumulator runs ACC_DELAY cycles behind stage 1, so that the filter's copy of
  // column 0, started at the end of a line, finishes before the next line's first pixel
  // reaches the accumulator. A row job starts JOB_DELAY cycles behind stage 1, once the
  // accumulator has written the last pixel of the row that just ended.
  localparam int ACC_DELAY = 8;
  localparam int JOB_DELAY = ACC_DELAY + 3;

  logic [ACC_DELAY:1]       delay_acc_valid;
  logic [ACC_DELAY:1]       delay_row_start;
  logic [JOB_DELAY:1]       delay_build_valid;
  logic [ACC_DELAY:1][1:0]  delay_slot;
  logic [ACC_DELAY:1][4:0]  delay_col;
  logic [ACC_DELAY:1][2:0]  delay_bin;
  logic [ACC_DELAY:1][9:0]  delay_cb;
  logic [ACC_DELAY:1][9:0]  delay_cr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_acc_valid   <= '0;
      delay_row_start   <= '0;
      delay_build_valid <= '0;
    end else begin
      delay_acc_valid   <= {delay_acc_valid[ACC_DELAY-1:1], s1_acc_valid};
      delay_row_start   <= {delay_row_start[ACC_DELAY-1:1], s1_row_start};
      delay_build_valid <= {delay_build_valid[JOB_DELAY-1:1], s1_build_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_slot <= {delay_slot[ACC_DELAY-1:1], slot_q};
    delay_col  <= {delay_col[ACC_DELAY-1:1], s1_acc_col};
    delay_bin  <= {delay_bin[ACC_DELAY-1:1], s1_acc_bin};
    delay_cb   <= {delay_cb[ACC_DELAY-1:1], s1_cb};
    delay_cr   <= {delay_cr[ACC_DELAY-1:1], s1_cr};
  end

  assign acc_valid   = delay_acc_valid[ACC_DELAY];
  assign row_start   = delay_row_start[ACC_DELAY];
  assign build_valid = delay_build_valid[JOB_DELAY];
  assign acc_slot    = delay_slot[ACC_DELAY];
  assign acc_col     = delay_col[ACC_DELAY];
  assign acc_bin     = delay_bin[ACC_DELAY];
  assign acc_cb      = delay_cb[ACC_DELAY];
  assign acc_cr      = delay_cr[ACC_DELAY];

  // Lanes above the highest reachable bin plus one only ever see zero, so they stay off.
  logic [9:0] reach;
  logic [7:0] lanes;

  always_comb begin
    reach = (10'd1023 - act_bin_offset_q) >> act_bin_log2_q;
    for (int b = 0; b < 8; b++) begin
      lanes[b] = (b < LUMA_BINS) && ((b == 0) || (reach >= 10'(b - 1)));
    end
  end

  // work for the filter when a raw row completes
  always_ff @(posedge clk) begin
    if (new_row || sof) begin
      build_tail       <= in_sof_q;
      build_row        <= in_sof_q ? cur_row_q : row_full[4:0] - 5'd2;
      build_slot       <= slot_next;
      build_write      <= !(in_sof_q && too_large_q);
      build_cols       <= frame_cols_q;
      build_tap_side   <= act_tap_side_q;
      build_conf_shift <= act_conf_shift_q;
      build_lanes      <= lanes;
    end
  end

endmodule
