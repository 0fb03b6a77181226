module cnr_grid_store (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          flt_wr_valid,
  input  logic [4:0]    flt_wr_col,
  input  logic [4:0]    flt_wr_row,
  input  logic [255:0]  flt_wr_cells,

  input  logic [7:0]    store_rd_en,
  input  logic [63:0]   store_rd_addr,
  output logic [1023:0] store_rd_data
);

  // write buffer, one filtered column
  logic         held_valid;
  logic [4:0]   held_col;
  logic [4:0]   held_row;
  logic [255:0] held_cells;
  logic [2:0]   held_bank;
  logic         write_go;

  assign held_bank = {held_col[0], held_row[0], 1'b0};
  assign write_go = held_valid && !store_rd_en[held_bank] && !store_rd_en[held_bank + 3'd1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else if (flt_wr_valid)
      held_valid <= 1'b1;
    else if (write_go)
      held_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (flt_wr_valid) begin
      held_col <= flt_wr_col;
      held_row <= flt_wr_row;
      held_cells <= flt_wr_cells;
    end
  end

  // banks, slice reads first
  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic         write_here;
    logic         ce;
    logic [7:0]   addr;
    logic [127:0] wdata;

    assign write_here = write_go && held_bank[2:1] == 2'(k / 2);
    assign ce = store_rd_en[k] || write_here;
    assign addr = store_rd_en[k] ? store_rd_addr[8*k +: 8] : {held_row[4:1], held_col[4:1]};

    // word lane i holds bin 2i + bin parity
    for (genvar i = 0; i < 4; i++) begin : g_lane
      assign wdata[32*i +: 32] = held_cells[32*(2*i + k % 2) +: 32];
    end

    cnr_sp_ram u_ram (
      .clk   (clk),
      .ce    (ce),
      .we    (write_here),
      .addr  (addr),
      .wdata (wdata),
      .rdata (store_rd_data[128*k +: 128])
    );
  end

endmodule
