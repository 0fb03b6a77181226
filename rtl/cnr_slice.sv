module cnr_slice #(
  parameter int LUMA_BINS = 8
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          s0_valid,
  input  logic          s0_sof,
  input  logic          s0_line_start,

  input  logic          s1_valid,
  input  logic [11:0]   s1_x,
  input  logic [11:0]   s1_y,
  input  logic [9:0]    s1_luma,
  input  logic [9:0]    s1_cb,
  input  logic [9:0]    s1_cr,

  input  logic [5:0]    grid_w,
  input  logic [5:0]    grid_h,
  input  logic [2:0]    grid_cs_log2,
  input  logic [9:0]    grid_bin_offset,
  input  logic [3:0]    grid_bin_log2,

  output logic [7:0]    store_rd_en,
  output logic [63:0]   store_rd_addr,
  input  logic [1023:0] store_rd_data,

  output logic [11:0]   slice_cb,
  output logic [11:0]   slice_cr,
  output logic [7:0]    slice_conf
);

  localparam logic [10:0] LAST_BIN = 11'(LUMA_BINS - 1);

  logic        fine;
  logic [6:0]  fx;
  logic [6:0]  fy;
  logic        last_of_cell;
  logic [11:0] next_line_y;
  logic [4:0]  next_row;
  logic [4:0]  next_row_q;

  assign fine = grid_cs_log2 == 3'd6;

  // stage 2: columns and rows
  cnr_slice_axis u_axis_x (
    .position     (s1_x),
    .fine         (fine),
    .count        (grid_w),
    .index        (),
    .fraction     (fx),
    .last_of_cell (last_of_cell)
  );

  cnr_slice_axis u_axis_y (
    .position     (s1_y),
    .fine         (fine),
    .count        (grid_h),
    .index        (),
    .fraction     (fy),
    .last_of_cell ()
  );

  // row pair of the next line, ready long before its first pixel
  always_ff @(posedge clk) begin
    if (s1_valid)
      next_line_y <= s1_y + 12'd1;
    next_row_q <= next_row;
  end

  cnr_slice_axis u_axis_next (
    .position     (next_line_y),
    .fine         (fine),
    .count        (grid_h),
    .index        (next_row),
    .fraction     (),
    .last_of_cell ()
  );

  // stage 2: luma bins
  logic [10:0] luma_diff;
  logic [17:0] luma_scaled;
  logic [17:0] luma_position;
  logic [10:0] bin_coarse;
  logic        bin_below;
  logic        bin_at_edge;
  logic [2:0]  b0;
  logic [6:0]  fz;

  assign luma_diff = {1'b0, s1_luma} - {1'b0, grid_bin_offset};
  assign luma_scaled = signed'({luma_diff, 7'd0}) >>> grid_bin_log2;
  assign luma_position = luma_scaled - 18'd64;
  assign bin_below = luma_position[17];
  assign bin_coarse = luma_position[17:7];
  assign bin_at_edge = bin_coarse >= LAST_BIN;

  always_comb begin
    if (bin_below) begin
      b0 = 3'd0;
      fz = 7'd0;
    end else if (bin_at_edge) begin
      b0 = LAST_BIN[2:0];
      fz = 7'd0;
    end else begin
      b0 = bin_coarse[2:0];
      fz = luma_position[6:0];
    end
  end

  // stage 2: corner bin selects
  // a corner of zero weight selects nothing, so unwritten cells beyond the grid edge never reach the sums
  logic [7:0]  bin_select [2];
  logic [63:0] corner_select;
  logic [63:0] corner_select_q;
  logic [6:0]  fx_q;
  logic [6:0]  fy_q;
  logic [6:0]  fz_q;

  always_comb begin
    bin_select[0] = 8'd1 << b0;
    bin_select[1] = (fz != 7'd0) ? 8'd1 << (b0 + 3'd1) : 8'd0;
    for (int c = 0; c < 8; c++) begin
      corner_select[8*c +: 8] = bin_select[c / 4];
      if (c % 2 == 1 && fx == 7'd0)
        corner_select[8*c +: 8] = 8'd0;
      if (c / 2 % 2 == 1 && fy == 7'd0)
        corner_select[8*c +: 8] = 8'd0;
    end
  end

  logic [9:0]  pixel_cb_q2;
  logic [9:0]  pixel_cr_q2;

  always_ff @(posedge clk) begin
    fx_q <= fx;
    fy_q <= fy;
    fz_q <= fz;
    corner_select_q <= corner_select;
    pixel_cb_q2 <= s1_cb;
    pixel_cr_q2 <= s1_cr;
  end

  // store reads and corner cache, corner values land in stage 3
  logic [255:0] corner_cells;

  cnr_slice_cache u_cache (
    .clk           (clk),
    .rst_n         (rst_n),
    .s0_valid      (s0_valid),
    .s0_sof        (s0_sof),
    .s0_line_start (s0_line_start),
    .s1_valid      (s1_valid),
    .last_of_cell  (last_of_cell),
    .next_row      (next_row_q),
    .corner_select (corner_select_q),
    .store_rd_en   (store_rd_en),
    .store_rd_addr (store_rd_addr),
    .store_rd_data (store_rd_data),
    .corner_cells  (corner_cells)
  );

  // stage 3: one-dimensional and xy weights
  logic [7:0]  wx [2];
  logic [7:0]  wy [2];
  logic [14:0] wxy_q [4];
  logic [7:0]  wz_q [2];
  logic [9:0]  pixel_cb_q3;
  logic [9:0]  pixel_cr_q3;

  assign wx[0] = 8'd128 - {1'b0, fx_q};
  assign wx[1] = {1'b0, fx_q};
  assign wy[0] = 8'd128 - {1'b0, fy_q};
  assign wy[1] = {1'b0, fy_q};

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++)
      wxy_q[q] <= 15'(wx[q % 2]) * 15'(wy[q / 2]);
    wz_q[0] <= 8'd128 - {1'b0, fz_q};
    wz_q[1] <= {1'b0, fz_q};
    pixel_cb_q3 <= pixel_cb_q2;
    pixel_cr_q3 <= pixel_cr_q2;
  end

  // stage 4: corners without confidence
  // an empty cell holds chroma 0, so it takes the pixel's own chroma and pulls the blend nowhere
  logic [255:0] corner_values;

  always_comb begin
    corner_values = corner_cells;
    for (int c = 0; c < 8; c++)
      if (corner_cells[32*c + 24 +: 8] == 8'd0)
        corner_values[32*c +: 24] = {pixel_cr_q3, 2'd0, pixel_cb_q3, 2'd0};
  end

  // stage 4: corner weights
  logic [11:0]  weight_q [8];
  logic [255:0] cells_q4;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++)
      weight_q[c] <= 12'((23'(wxy_q[c % 4]) * 23'(wz_q[c / 4])) >> 10);
    cells_q4 <= corner_values;
  end

  // stage 5: partial products, each value split in two
  logic [17:0] cb_hi_q [8];
  logic [17:0] cb_lo_q [8];
  logic [17:0] cr_hi_q [8];
  logic [17:0] cr_lo_q [8];
  logic [15:0] conf_hi_q [8];
  logic [15:0] conf_lo_q [8];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      cb_hi_q[c] <= weight_q[c] * cells_q4[32*c + 6 +: 6];
      cb_lo_q[c] <= weight_q[c] * cells_q4[32*c +: 6];
      cr_hi_q[c] <= weight_q[c] * cells_q4[32*c + 18 +: 6];
      cr_lo_q[c] <= weight_q[c] * cells_q4[32*c + 12 +: 6];
      conf_hi_q[c] <= weight_q[c] * cells_q4[32*c + 28 +: 4];
      conf_lo_q[c] <= weight_q[c] * cells_q4[32*c + 24 +: 4];
    end
  end

  // stage 6: products
  // 23 bits hold any sum of these, because the corner weights add up to 2048 at most
  logic [22:0] cb_product_q [8];
  logic [22:0] cr_product_q [8];
  logic [18:0] conf_product_q [8];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      cb_product_q[c] <= 23'({cb_hi_q[c], 6'd0} + 24'(cb_lo_q[c]));
      cr_product_q[c] <= 23'({cr_hi_q[c], 6'd0} + 24'(cr_lo_q[c]));
      conf_product_q[c] <= 19'({conf_hi_q[c], 4'd0} + 20'(conf_lo_q[c]));
    end
  end

  // stage 7: sums over the near and far bin
  logic [22:0] cb_sum_q [2];
  logic [22:0] cr_sum_q [2];
  logic [18:0] conf_sum_q [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      cb_sum_q[k] <= cb_product_q[4*k] + cb_product_q[4*k + 1] + cb_product_q[4*k + 2] + cb_product_q[4*k + 3];
      cr_sum_q[k] <= cr_product_q[4*k] + cr_product_q[4*k + 1] + cr_product_q[4*k + 2] + cr_product_q[4*k + 3];
      conf_sum_q[k] <= conf_product_q[4*k] + conf_product_q[4*k + 1] + conf_product_q[4*k + 2] + conf_product_q[4*k + 3];
    end
  end

  // stage 8: total and normalization
  logic [22:0] cb_total;
  logic [22:0] cr_total;
  logic [18:0] conf_total;

  assign cb_total = cb_sum_q[0] + cb_sum_q[1];
  assign cr_total = cr_sum_q[0] + cr_sum_q[1];
  assign conf_total = conf_sum_q[0] + conf_sum_q[1];

  always_ff @(posedge clk) begin
    slice_cb <= cb_total[22:11];
    slice_cr <= cr_total[22:11];
    slice_conf <= conf_total[18:11];
  end

endmodule
