module cnr_blend (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s1_valid,
  input  logic        s1_sof,
  input  logic        s1_eol,
  input  logic        s1_pass,
  input  logic [9:0]  s1_luma,
  input  logic [9:0]  s1_cb,
  input  logic [9:0]  s1_cr,
  input  logic [7:0]  frame_strength,

  input  logic [11:0] slice_cb,
  input  logic [11:0] slice_cr,
  input  logic [7:0]  slice_conf,

  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  output logic [9:0]  pix_out_y,
  output logic [9:0]  pix_out_cb,
  output logic [9:0]  pix_out_cr
);

  typedef struct packed {
    logic       sof;
    logic       eol;
    logic       pass;
    logic [9:0] luma;
    logic [9:0] cb;
    logic [9:0] cr;
  } pixel_t;

  // pixel delay, stages 2 to 11
  logic   valid_q [2:11];
  pixel_t pixel_q [2:11];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 2; s <= 11; s++)
        valid_q[s] <= 1'b0;
    end else begin
      valid_q[2] <= s1_valid;
      for (int s = 3; s <= 11; s++)
        valid_q[s] <= valid_q[s - 1];
    end
  end

  always_ff @(posedge clk) begin
    pixel_q[2] <= '{sof: s1_sof, eol: s1_eol, pass: s1_pass, luma: s1_luma, cb: s1_cb, cr: s1_cr};
    for (int s = 3; s <= 11; s++)
      pixel_q[s] <= pixel_q[s - 1];
  end

  // The strength goes down the pipeline with its pixel, because a start of frame can
  // follow the last pixel of the previous frame at once.
  logic [7:0] strength_q [2:8];

  always_ff @(posedge clk) begin
    strength_q[2] <= frame_strength;
    for (int s = 3; s <= 8; s++)
      strength_q[s] <= strength_q[s - 1];
  end

  // stage 9: alpha and differences
  logic [15:0]        alpha_product;
  logic [8:0]         alpha_q;
  logic signed [12:0] cb_diff_q;
  logic signed [12:0] cr_diff_q;

  assign alpha_product = slice_conf * strength_q[8];

  always_ff @(posedge clk) begin
    alpha_q <= alpha_product[15] ? 9'd256 : {1'b0, alpha_product[14:7]};
    cb_diff_q <= signed'({1'b0, slice_cb}) - signed'({1'b0, pixel_q[8].cb, 2'b00});
    cr_diff_q <= signed'({1'b0, slice_cr}) - signed'({1'b0, pixel_q[8].cr, 2'b00});
  end

  // stage 10: blend products
  logic signed [22:0] cb_blend_q;
  logic signed [22:0] cr_blend_q;

  always_ff @(posedge clk) begin
    cb_blend_q <= signed'({1'b0, alpha_q}) * cb_diff_q;
    cr_blend_q <= signed'({1'b0, alpha_q}) * cr_diff_q;
  end

  // stage 11: rounding and clamp
  logic signed [22:0] cb_rounded;
  logic signed [22:0] cr_rounded;
  logic signed [12:0] cb_sum;
  logic signed [12:0] cr_sum;
  logic [9:0]         cb_out_q;
  logic [9:0]         cr_out_q;

  assign cb_rounded = (cb_blend_q + 23'sd512) >>> 10;
  assign cr_rounded = (cr_blend_q + 23'sd512) >>> 10;
  assign cb_sum = signed'({3'b000, pixel_q[10].cb}) + signed'(cb_rounded[12:0]);
  assign cr_sum = signed'({3'b000, pixel_q[10].cr}) + signed'(cr_rounded[12:0]);

  always_ff @(posedge clk) begin
    if (cb_sum < 0)
      cb_out_q <= 10'd0;
    else if (cb_sum > 13'sd1023)
      cb_out_q <= 10'd1023;
    else
      cb_out_q <= cb_sum[9:0];
    if (cr_sum < 0)
      cr_out_q <= 10'd0;
    else if (cr_sum > 13'sd1023)
      cr_out_q <= 10'd1023;
    else
      cr_out_q <= cr_sum[9:0];
  end

  // stage 12: output register, all zero without a pixel
  always_ff @(posedge clk) begin
    if (!rst_n || !valid_q[11]) begin
      pix_out_valid <= 1'b0;
      pix_out_sof <= 1'b0;
      pix_out_eol <= 1'b0;
      pix_out_y <= 10'd0;
      pix_out_cb <= 10'd0;
      pix_out_cr <= 10'd0;
    end else begin
      pix_out_valid <= 1'b1;
      pix_out_sof <= pixel_q[11].sof;
      pix_out_eol <= pixel_q[11].eol;
      pix_out_y <= pixel_q[11].luma;
      pix_out_cb <= pixel_q[11].pass ? pixel_q[11].cb : cb_out_q;
      pix_out_cr <= pixel_q[11].pass ? pixel_q[11].cr : cr_out_q;
    end
  end

endmodule
