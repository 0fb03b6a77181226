module reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PIX_PERIOD   = 0.909;
  localparam real RING_PERIOD  = 20.0;
  localparam real RING_PHASE   = 3.217;
  localparam int  RESET_CYCLES = 6;
  localparam int  RUN_CYCLES   = 10;
  // two synchronizer stages and the register behind them, and one cycle to spare
  localparam int  ACT_CYCLES   = 4;

  logic        pix_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_sof = 1'b0;
  logic        pix_in_eol = 1'b0;
  logic [9:0]  pix_in_y = '0;
  logic [9:0]  pix_in_cb = '0;
  logic [9:0]  pix_in_cr = '0;
  wire         pix_out_valid;
  wire         pix_out_sof;
  wire         pix_out_eol;
  wire  [9:0]  pix_out_y;
  wire  [9:0]  pix_out_cb;
  wire  [9:0]  pix_out_cr;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [1:0]  ring_in_cmd = '0;
  logic [3:0]  ring_in_hop = '0;
  logic [5:0]  ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire  [1:0]  ring_out_cmd;
  wire  [3:0]  ring_out_hop;
  wire  [5:0]  ring_out_addr;
  wire  [31:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  natal_cnr dut (.*);

  // clocks
  always #(PIX_PERIOD / 2) pix_clk = ~pix_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // outputs are sampled on the falling edge, once a cycle
  int pix_edges;
  int ring_edges;
  int unknown [6];
  int samples [6];
  int reported;
  string names [6] = '{"pix_out_valid", "pix_out_sof", "pix_out_eol", "ring_out_valid", "ring_out_cmd", "ring_out_hop"};

  function automatic void sample(int index, logic [3:0] value, int width);
    automatic logic [3:0] mask = 4'((1 << width) - 1);
    samples[index]++;
    if ($isunknown(value & mask)) begin
      unknown[index]++;
      if (reported < 20) begin
        $display("%t: %s has unknown bits (%0d of %b)", $realtime, names[index], width, value);
        reported++;
      end
    end
  endfunction

  always @(posedge pix_clk) pix_edges++;
  always @(posedge ring_clk) ring_edges++;

  // the design's assertions wait until both resets have reached their registers,
  // because a disable iff on a reset that is still unknown does not disable them
  initial begin
    $assertoff(0, dut);
    wait (pix_edges >= ACT_CYCLES && ring_edges >= ACT_CYCLES);
    $asserton(0, dut);
  end

  always @(negedge pix_clk) begin
    if (pix_edges >= ACT_CYCLES) begin
      sample(0, 4'(pix_out_valid), 1);
      sample(1, 4'(pix_out_sof), 1);
      sample(2, 4'(pix_out_eol), 1);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= ACT_CYCLES) begin
      sample(3, 4'(ring_out_valid), 1);
      sample(4, 4'(ring_out_cmd), 2);
      sample(5, 4'(ring_out_hop), 4);
    end
  end

  // both resets from time zero, released together
  initial begin
    int passed;
    int failed;

    $timeformat(-9, 3, " ns", 0);
    #(RING_PHASE + RESET_CYCLES * RING_PERIOD + 0.25 * PIX_PERIOD);
    pix_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("%t: resets released after %0d pix_clk and %0d ring_clk edges", $realtime, pix_edges, ring_edges);
    #(RUN_CYCLES * RING_PERIOD);

    passed = 0;
    failed = 0;
    for (int index = 0; index < 6; index++) begin
      automatic bit good = unknown[index] == 0 && samples[index] > 0;
      $display("%s: %0d samples, %0d unknown, %s", names[index], samples[index], unknown[index], good ? "pass" : "FAIL");
      if (good) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("reset: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
