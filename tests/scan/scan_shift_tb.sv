module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        pix_clk = 1'b0;
  logic        pix_rst_n = 1'b1;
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
  logic        ring_rst_n = 1'b1;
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
  logic        scan_en = 1'b1;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  natal_cnr dut (.*);

  `include "scan_chains.svh"

  // both clocks in phase at 100 MHz
  always #5 begin
    pix_clk  = ~pix_clk;
    ring_clk = ~ring_clk;
  end

  localparam int RANDOM_CYCLES = MAX_LENGTH + 16;
  localparam int WALK_START    = RANDOM_CYCLES + MAX_LENGTH;
  localparam int TOTAL_CYCLES  = WALK_START + MAX_LENGTH + 8;

  bit pattern [CHAIN_COUNT][TOTAL_CYCLES];
  int output_errors [CHAIN_COUNT];
  int state_errors [CHAIN_COUNT];
  int walk_length [CHAIN_COUNT];
  logic walk_background [CHAIN_COUNT];
  int reported;

  // scan_out after the edge of a cycle against the bit shifted in length-1 cycles before,
  // and the cycle at which the walking one turns the output over
  task automatic check_outputs(int cycle);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic logic expected;
      if (cycle == WALK_START - 1) begin
        walk_background[chain] = scan_out[chain];
      end
      if (cycle >= WALK_START && walk_length[chain] == 0 && scan_out[chain] !== walk_background[chain]) begin
        walk_length[chain] = cycle - WALK_START + 1;
      end
      if (cycle < length - 1) begin
        continue;
      end
      expected = pattern[chain][cycle - length + 1] ^ CHAIN_INVERSION[chain];
      if (scan_out[chain] !== expected) begin
        output_errors[chain]++;
        if (reported < 20) begin
          $display("scan_out[%0d] is %b after cycle %0d, expected %b", chain, scan_out[chain], cycle, expected);
          reported++;
        end
      end
    end
  endtask

  // every flop holds the bit shifted in k cycles ago, inverted k+1 times
  task automatic check_state(int cycle);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        automatic logic expected = pattern[chain][cycle - position] ^ ((position + 1) % 2 == 1);
        if (chain_state[chain][position] !== expected) begin
          state_errors[chain]++;
          if (reported < 20) begin
            $display("chain %0d flop %0d holds %b, expected %b", chain, position, chain_state[chain][position], expected);
            reported++;
          end
        end
      end
    end
  endtask

  initial begin
    int passed;
    int failed;

    // random fill, then a walking one behind a run of zeros
    for (int cycle = 0; cycle < TOTAL_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        pattern[chain][cycle] = cycle < RANDOM_CYCLES ? 1'($urandom_range(0, 1)) : cycle == WALK_START;
      end
    end

    // scan_in changes on the falling edge, away from the shifting edge
    for (int cycle = 0; cycle < TOTAL_CYCLES; cycle++) begin
      @(negedge pix_clk);
      if (cycle > 0) begin
        check_outputs(cycle - 1);
      end
      if (cycle == RANDOM_CYCLES) begin
        check_state(cycle - 1);
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    @(negedge pix_clk);
    check_outputs(TOTAL_CYCLES - 1);

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic bit good = output_errors[chain] == 0 && state_errors[chain] == 0
                           && walk_length[chain] == CHAIN_LENGTH[chain];
      $display("chain %2d: length %0d, walking one out after %0d cycles, inversion %0d, %0d output and %0d state misses: %s",
               chain, CHAIN_LENGTH[chain], walk_length[chain], CHAIN_INVERSION[chain],
               output_errors[chain], state_errors[chain], good ? "pass" : "FAIL");
      if (good) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
