// Bound check of the commit crossing (control page, Clock-domain crossings): at every pix_clk edge at
// which the pixel domain takes a commit, the ring-domain registers that the shadow copies must hold
// the value that they held at the previous pix_clk edge. A two-state, zero-delay simulation copies
// whatever they hold at the take, so the rule is checked here, not by the outputs. The registers are
// named by the bind file that goes with the RTL: cnr_commit_copy_bind.sv for the commit registers,
// cnr_commit_copy_bind_staging.sv for RTL before 1bfe5bc, whose shadow copies the staging registers.
// At the end the check prints "CHECK commit copy: N takes, M changed", and a line for each change.
module cnr_commit_copy_check (
  input logic        pix_clk,
  input logic        take,
  input logic [31:0] source
);

  logic [31:0] last    = '0;
  bit          started = 0;
  int          takes   = 0;
  int          changed = 0;

  always @(posedge pix_clk) begin
    if (take === 1'b1) begin
      takes++;
      if (!started || source !== last) begin
        changed++;
        $display("CHECK commit copy: take at %0t copies %h, which was %h at the previous pix_clk edge",
                 $realtime, source, last);
      end
    end
    last    = source;
    started = 1;
  end

  final $display("CHECK commit copy: %0d takes, %0d changed", takes, changed);

endmodule
