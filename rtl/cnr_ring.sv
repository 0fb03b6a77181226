module cnr_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n_sync,

  input  logic        ring_in_valid,
  input  logic [1:0]  ring_in_cmd,
  input  logic [3:0]  ring_in_hop,
  input  logic [5:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,

  output logic        ring_out_valid,
  output logic [1:0]  ring_out_cmd,
  output logic [3:0]  ring_out_hop,
  output logic [5:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [5:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata
);

  localparam logic [1:0] CMD_DONE    = 2'd2;
  localparam logic [1:0] CMD_REFUSED = 2'd3;

  logic is_request;
  logic is_local;

  assign is_request = !ring_in_cmd[1];
  assign is_local   = is_request && ring_in_hop == 4'd0;

  // register access
  assign reg_valid = ring_rst_n_sync && ring_in_valid && is_local;
  assign reg_write = ring_in_cmd[0];
  assign reg_addr  = ring_in_addr;
  assign reg_wdata = ring_in_data;

  // flit register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync || !ring_in_valid) begin
      ring_out_valid <= 1'b0;
      ring_out_cmd   <= '0;
      ring_out_hop   <= '0;
      ring_out_addr  <= '0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= 1'b1;
      ring_out_addr  <= ring_in_addr;
      if (is_local) begin
        ring_out_cmd  <= reg_done ? CMD_DONE : CMD_REFUSED;
        ring_out_hop  <= 4'd0;
        ring_out_data <= reg_done ? reg_rdata : 32'd0;
      end else begin
        ring_out_cmd  <= ring_in_cmd;
        ring_out_hop  <= is_request ? ring_in_hop - 4'd1 : ring_in_hop;
        ring_out_data <= ring_in_data;
      end
    end
  end

endmodule
