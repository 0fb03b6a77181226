module cnr_slice_cache (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          s0_valid,
  input  logic          s0_sof,
  input  logic          s0_line_start,
  input  logic          s1_valid,
  input  logic          last_of_cell,
  input  logic [4:0]    next_row,
  input  logic [63:0]   corner_select,

  output logic [7:0]    store_rd_en,
  output logic [63:0]   store_rd_addr,
  input  logic [1023:0] store_rd_data,

  output logic [255:0]  corner_cells
);

  logic         line_start;
  logic         square_read;
  logic         column_read;
  logic         column_wanted;
  logic         square_return;
  logic         column_return;
  logic         column_return_parity;
  logic         shift_pending;
  logic         shift;
  logic [4:0]   prefetch_column;
  logic [5:0]   row_after;
  logic [3:0]   start_row_half [2];
  logic [3:0]   line_row_half [2];
  logic         line_row_parity;

  // cache: column i0 and i0 + 1 (current), column i0 + 2 (prefetch), slot 0 is row j0
  logic [255:0] current_lo [2];
  logic [255:0] current_hi [2];
  logic [255:0] prefetch [2];
  logic [255:0] even_return [2];
  logic [255:0] odd_return [2];
  logic [255:0] column_return_data [2];
  logic [31:0]  selected [8];

  assign line_start = s0_valid && s0_line_start;

  // rows of the line about to start, by row parity
  assign row_after = {1'b0, next_row} + 6'd1;
  assign start_row_half[0] = s0_sof ? 4'd0 : row_after[4:1];
  assign start_row_half[1] = s0_sof ? 4'd0 : next_row[4:1];

  always_ff @(posedge clk) begin
    if (line_start) begin
      line_row_half[0] <= start_row_half[0];
      line_row_half[1] <= start_row_half[1];
      line_row_parity <= s0_sof ? 1'b0 : next_row[0];
    end
  end

  // read requests; the line start read comes straight from stage 0 so that columns 0 and 1
  // are cached by the time the first pixel of the line reaches stage 2
  assign square_read = line_start;
  assign column_read = column_wanted && !square_read;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      store_rd_en[k] = square_read || (column_read && (k[2] == prefetch_column[0]));
      if (square_read)
        store_rd_addr[8*k +: 8] = {start_row_half[k[1]], 4'd0};
      else
        store_rd_addr[8*k +: 8] = {line_row_half[k[1]], prefetch_column[4:1]};
    end
  end

  // column change, seen one pixel ahead
  assign shift = s1_valid && shift_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_pending <= 1'b0;
      column_wanted <= 1'b0;
      square_return <= 1'b0;
      column_return <= 1'b0;
    end else begin
      if (line_start)
        shift_pending <= 1'b0;
      else if (s1_valid)
        shift_pending <= last_of_cell;
      column_wanted <= line_start || shift;
      square_return <= square_read;
      column_return <= column_read;
    end
  end

  always_ff @(posedge clk) begin
    if (line_start)
      prefetch_column <= 5'd2;
    else if (shift)
      prefetch_column <= prefetch_column + 5'd1;
    if (column_read)
      column_return_parity <= prefetch_column[0];
  end

  // returned words by column parity, bins in order, slot 0 for row j0
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 8; b++) begin
        even_return[s][32*b +: 32] = store_rd_data[128*(2*(s ^ int'(line_row_parity)) + b%2) + 32*(b/2) +: 32];
        odd_return[s][32*b +: 32] = store_rd_data[128*(4 + 2*(s ^ int'(line_row_parity)) + b%2) + 32*(b/2) +: 32];
        column_return_data[s][32*b +: 32] = column_return_parity ? odd_return[s][32*b +: 32] : even_return[s][32*b +: 32];
      end
    end
  end

  // cache update
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (square_return) begin
        current_lo[s] <= even_return[s];
        current_hi[s] <= odd_return[s];
      end else if (shift) begin
        current_lo[s] <= current_hi[s];
        current_hi[s] <= prefetch[s];
      end
      if (column_return)
        prefetch[s] <= column_return_data[s];
    end
  end

  // corner select, corner c = 4 * k + 2 * j + i with a one-hot bin select each
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      selected[c] = '0;
      for (int b = 0; b < 8; b++) begin
        if (c % 2 == 1)
          selected[c] = selected[c] | (current_hi[c/2 % 2][32*b +: 32] & {32{corner_select[8*c + b]}});
        else
          selected[c] = selected[c] | (current_lo[c/2 % 2][32*b +: 32] & {32{corner_select[8*c + b]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++)
      corner_cells[32*c +: 32] <= selected[c];
  end

endmodule
