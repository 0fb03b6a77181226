module cnr_build_divider (
  input  logic        clk,
  input  logic        load,
  input  logic [35:0] dividend,
  input  logic        step,
  input  logic [26:0] divisor,
  input  logic [28:0] divisor3,
  output logic [11:0] quotient
);

  // Radix-4 restoring division of 4 * dividend, two quotient bits a step. The
  // remainder starts as dividend >> 10, which is below the divisor because the
  // blurred chroma sum never exceeds 1023 times the blurred count.
  logic [26:0] rem_q;
  logic [11:0] low_q;

  logic [28:0] trial;
  logic [29:0] minus1;
  logic [29:0] minus2;
  logic [29:0] minus3;
  logic [1:0]  digit;
  logic [26:0] rem_next;

  always_comb begin
    trial  = {rem_q, low_q[11:10]};
    minus1 = {1'b0, trial} - {3'd0, divisor};
    minus2 = {1'b0, trial} - {2'd0, divisor, 1'b0};
    minus3 = {1'b0, trial} - {1'b0, divisor3};
    if (!minus3[29]) begin
      digit    = 2'd3;
      rem_next = minus3[26:0];
    end else if (!minus2[29]) begin
      digit    = 2'd2;
      rem_next = minus2[26:0];
    end else if (!minus1[29]) begin
      digit    = 2'd1;
      rem_next = minus1[26:0];
    end else begin
      digit    = 2'd0;
      rem_next = trial[26:0];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rem_q <= {1'b0, dividend[35:10]};
      low_q <= {dividend[9:0], 2'b00};
    end else if (step) begin
      rem_q <= rem_next;
      low_q <= {low_q[9:0], digit};
    end
  end

  assign quotient = low_q;

endmodule
