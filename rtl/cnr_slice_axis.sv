module cnr_slice_axis (
  input  logic [11:0] position,
  input  logic        fine,
  input  logic [5:0]  count,
  output logic [4:0]  index,
  output logic [6:0]  fraction,
  output logic        last_of_cell
);

  logic [13:0] scaled;
  logic [13:0] offset;
  logic [5:0]  coarse;
  logic [5:0]  edge_index;
  logic        below;
  logic        at_edge;
  logic [7:0]  next_fraction;

  // position in 1/128 of a cell from the centre of cell 0
  assign scaled = fine ? {1'b0, position, 1'b0} : {2'b00, position};
  assign offset = scaled - 14'd64;
  assign below = offset[13];
  assign coarse = offset[12:7];
  assign edge_index = count - 6'd1;
  assign at_edge = coarse >= edge_index;

  always_comb begin
    if (below) begin
      index = 5'd0;
      fraction = 7'd0;
    end else if (at_edge) begin
      index = edge_index[4:0];
      fraction = 7'd0;
    end else begin
      index = coarse[4:0];
      fraction = offset[6:0];
    end
  end

  // the next position along the axis falls into the next cell
  assign next_fraction = {1'b0, offset[6:0]} + (fine ? 8'd2 : 8'd1);
  assign last_of_cell = !below && !at_edge && next_fraction[7];

endmodule
