// Grid write-stream monitor, bound into natal_cnr (not part of the sign-off bench).
//
// Writes every grid-store write, that is every cycle with flt_wr_valid high, to the file named by
// +grid_stream=FILE, one line a write:
//
//   CYCLE ROW COLUMN CELLS
//
// CYCLE counts pix_clk rising edges from the first, ROW and COLUMN are decimal, and CELLS is the
// 256-bit flt_wr_cells in 64 hex digits, bin 7 first (bin b is bits 32 * b + 31 to 32 * b).
// scripts/compare_grid_streams.py compares two such files and ignores CYCLE.
// At the end the monitor prints "CHECK stream: N writes".
module cnr_grid_stream_mon (
  input logic         clk,
  input logic         wr_valid,
  input logic [4:0]   wr_row,
  input logic [4:0]   wr_col,
  input logic [255:0] wr_cells
);

  int     fd = 0;
  longint cycle = 0;
  longint writes = 0;
  string  path;

  initial begin
    if ($value$plusargs("grid_stream=%s", path)) begin
      fd = $fopen(path, "w");
      if (fd == 0) $fatal(1, "cnr_grid_stream_mon: cannot write %s", path);
    end
  end

  always @(posedge clk) begin
    if (wr_valid) begin
      writes++;
      if (fd != 0) begin
        $fdisplay(fd, "%0d %0d %0d %064h", cycle, wr_row, wr_col, wr_cells);
        $fflush(fd);
      end
    end
    cycle++;
  end

  final begin
    if (fd != 0) $fclose(fd);
    $display("CHECK stream: %0d writes%s", writes, (fd != 0) ? {" to ", path} : ", no file");
  end

endmodule

bind natal_cnr cnr_grid_stream_mon u_grid_stream_mon (
  .clk      (pix_clk),
  .wr_valid (flt_wr_valid),
  .wr_row   (flt_wr_row),
  .wr_col   (flt_wr_col),
  .wr_cells (flt_wr_cells)
);
