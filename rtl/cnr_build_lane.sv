module cnr_build_lane (
  input  logic        clk,

  input  logic [31:0] side_cb,
  input  logic [31:0] side_cr,
  input  logic [22:0] side_n,
  input  logic [31:0] middle_cb,
  input  logic [31:0] middle_cr,
  input  logic [22:0] middle_n,

  input  logic        sum_start,
  input  logic        sum_side,
  input  logic        sum_middle,
  input  logic        sum_push,
  input  logic        push_first,
  input  logic        push_flush,

  input  logic        col_go,
  input  logic        col_finish,
  input  logic [2:0]  col_tap_side,

  input  logic        div_load,
  input  logic        div_step,
  input  logic [4:0]  conf_shift,
  output logic [31:0] cell_word
);

  // blurred along bins, three columns kept
  logic [31:0] part_cb;
  logic [31:0] part_cr;
  logic [22:0] part_n;
  logic [31:0] bin_cb;
  logic [31:0] bin_cr;
  logic [22:0] bin_n;

  logic [31:0] left_cb, centre_cb, right_cb;
  logic [31:0] left_cr, centre_cr, right_cr;
  logic [22:0] left_n,  centre_n,  right_n;

  always_comb begin
    bin_cb = (sum_start ? 32'd0 : part_cb) + (sum_side ? side_cb : 32'd0) + (sum_middle ? middle_cb : 32'd0);
    bin_cr = (sum_start ? 32'd0 : part_cr) + (sum_side ? side_cr : 32'd0) + (sum_middle ? middle_cr : 32'd0);
    bin_n  = (sum_start ? 23'd0 : part_n) + (sum_side ? side_n : 23'd0) + (sum_middle ? middle_n : 23'd0);
    if (push_flush) begin
      bin_cb = right_cb;
      bin_cr = right_cr;
      bin_n  = right_n;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_start || sum_side || sum_middle) begin
      part_cb <= bin_cb;
      part_cr <= bin_cr;
      part_n  <= bin_n;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_push) begin
      right_cb <= bin_cb;
      right_cr <= bin_cr;
      right_n  <= bin_n;
      if (push_first) begin
        centre_cb <= bin_cb;
        centre_cr <= bin_cr;
        centre_n  <= bin_n;
        left_cb   <= bin_cb;
        left_cr   <= bin_cr;
        left_n    <= bin_n;
      end else begin
        centre_cb <= right_cb;
        centre_cr <= right_cr;
        centre_n  <= right_n;
        left_cb   <= centre_cb;
        left_cr   <= centre_cr;
        left_n    <= centre_n;
      end
    end
  end

  // blurred along columns in two steps, while the three columns hold still
  logic [36:0] outer_cb;
  logic [36:0] outer_cr;
  logic [36:0] outer_n;
  logic [36:0] sum_cb_q;
  logic [36:0] sum_cr_q;
  logic [36:0] sum_n_q;

  function automatic logic [36:0] spread(input logic [2:0] side, input logic [36:0] outer, input logic [31:0] centre);
    return (side[0] ? outer : 37'd0) + (side[1] ? {outer[35:0], 1'b0} : 37'd0)
         + (side[2] ? {outer[34:0], 2'b00} : 37'd0) + {1'b0, centre, 4'd0};
  endfunction

  always_comb begin
    outer_cb = {5'd0, left_cb} + {5'd0, right_cb} - {4'd0, centre_cb, 1'b0};
    outer_cr = {5'd0, left_cr} + {5'd0, right_cr} - {4'd0, centre_cr, 1'b0};
    outer_n  = {14'd0, left_n} + {14'd0, right_n} - {13'd0, centre_n, 1'b0};
  end

  always_ff @(posedge clk) begin
    if (col_go) begin
      sum_cb_q <= outer_cb;
      sum_cr_q <= outer_cr;
      sum_n_q  <= outer_n;
    end else if (col_finish) begin
      sum_cb_q <= spread(col_tap_side, sum_cb_q, centre_cb);
      sum_cr_q <= spread(col_tap_side, sum_cr_q, centre_cr);
      sum_n_q  <= spread(col_tap_side, sum_n_q, {9'd0, centre_n});
    end
  end

  // division
  logic [26:0] count_q;
  logic [28:0] count3_q;
  logic [11:0] cb_quotient;
  logic [11:0] cr_quotient;

  always_ff @(posedge clk) begin
    if (div_load) begin
      count_q  <= sum_n_q[26:0];
      count3_q <= {2'd0, sum_n_q[26:0]} + {1'b0, sum_n_q[26:0], 1'b0};
    end
  end

  cnr_build_divider u_cb_divider (
    .clk      (clk),
    .load     (div_load),
    .dividend (sum_cb_q[35:0]),
    .step     (div_step),
    .divisor  (count_q),
    .divisor3 (count3_q),
    .quotient (cb_quotient)
  );

  cnr_build_divider u_cr_divider (
    .clk      (clk),
    .load     (div_load),
    .dividend (sum_cr_q[35:0]),
    .step     (div_step),
    .divisor  (count_q),
    .divisor3 (count3_q),
    .quotient (cr_quotient)
  );

  // filtered cell
  logic [26:0] conf_wide;
  logic [7:0]  conf;

  always_comb begin
    conf_wide = count_q >> conf_shift;
    conf      = (conf_wide > 27'd255) ? 8'd255 : conf_wide[7:0];
    if (count_q == 27'd0) begin
      cell_word = 32'd0;
    end else begin
      cell_word = {conf, cr_quotient, cb_quotient};
    end
  end

endmodule
