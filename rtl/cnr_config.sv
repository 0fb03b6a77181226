module cnr_config #(
  parameter int LUMA_BINS = 8
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n_sync,
  input  logic        pix_clk,
  input  logic        pix_rst_n_sync,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,

  output logic [2:0]  shadow_cs_log2,
  output logic [9:0]  shadow_bin_offset,
  output logic [3:0]  shadow_bin_log2,
  output logic [2:0]  shadow_tap_side,
  output logic [4:0]  shadow_conf_shift,
  output logic [7:0]  shadow_strength,
  output logic        clear_errors,

  input  logic        status_grid_valid,
  input  logic        status_err_size,
  input  logic [15:0] status_frame_count
);

  localparam logic [5:0] ADDR_ID     = 6'h00;
  localparam logic [5:0] ADDR_CTRL   = 6'h01;
  localparam logic [5:0] ADDR_CELL   = 6'h02;
  localparam logic [5:0] ADDR_BINS   = 6'h03;
  localparam logic [5:0] ADDR_FILTER = 6'h04;
  localparam logic [5:0] ADDR_BLEND  = 6'h05;
  localparam logic [5:0] ADDR_STATUS = 6'h08;

  localparam logic [31:0] ID_VALUE = {16'h4E43, 8'h01, 4'h0, 4'(LUMA_BINS)};

  // staging, ring domain
  logic       stage_cell_large_q;
  logic [9:0] stage_bin_offset_q;
  logic [3:0] stage_bin_log2_q;
  logic [2:0] stage_tap_side_q;
  logic [4:0] stage_conf_shift_q;
  logic [7:0] stage_strength_q;

  // commit registers, ring domain: the staging registers as the last commit took them
  logic       commit_cell_large_q;
  logic [9:0] commit_bin_offset_q;
  logic [3:0] commit_bin_log2_q;
  logic [2:0] commit_tap_side_q;
  logic [4:0] commit_conf_shift_q;
  logic [7:0] commit_strength_q;
  logic       commit_clear_q;

  // commit handshake
  logic       commit_req_q;
  logic       commit_tail_q;
  logic [2:0] commit_watch_q;
  logic commit_req_pix;
  logic commit_ack_q;
  logic commit_ack_ring;
  logic commit_take;
  logic commit_pending;
  logic commit_start;

  // shadow, pixel domain
  logic       shadow_cell_large_q;
  logic [9:0] shadow_bin_offset_q;
  logic [3:0] shadow_bin_log2_q;
  logic [2:0] shadow_tap_side_q;
  logic [4:0] shadow_conf_shift_q;
  logic [7:0] shadow_strength_q;
  logic       clear_errors_q;

  // status crossings
  logic        pix_rst_n_ring;
  logic        pix_in_reset;
  logic [1:0]  status_ring;
  logic        count_req_q;
  logic [15:0] count_hold_q;
  logic        count_ack_pix;
  logic        count_req_ring;
  logic        count_seen_q;
  logic        count_clear_q;
  logic [15:0] frame_count_q;

  // synchronizers into the ring domain
  cnr_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (commit_ack_q),
    .q     (commit_ack_ring)
  );

  cnr_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_pix_reset_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (pix_rst_n_sync),
    .q     (pix_rst_n_ring)
  );

  cnr_sync #(.WIDTH(2), .RESET_VALUE(2'b00)) u_status_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     ({status_err_size, status_grid_valid}),
    .q     (status_ring)
  );

  cnr_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_count_req_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (count_req_q),
    .q     (count_req_ring)
  );

  // synchronizers into the pixel domain
  cnr_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_req_sync (
    .clk   (pix_clk),
    .rst_n (1'b1),
    .d     (commit_req_q),
    .q     (commit_req_pix)
  );

  cnr_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_count_ack_sync (
    .clk   (pix_clk),
    .rst_n (1'b1),
    .d     (count_seen_q),
    .q     (count_ack_pix)
  );

  // register decode
  logic is_ctrl;
  logic is_cell;
  logic is_bins;
  logic is_filter;
  logic is_blend;
  logic is_staged;
  logic is_readable;
  logic value_legal;
  logic write_done;
  logic stage_write;

  assign is_ctrl     = reg_addr == ADDR_CTRL;
  assign is_cell     = reg_addr == ADDR_CELL;
  assign is_bins     = reg_addr == ADDR_BINS;
  assign is_filter   = reg_addr == ADDR_FILTER;
  assign is_blend    = reg_addr == ADDR_BLEND;
  assign is_staged   = is_cell || is_bins || is_filter || is_blend;
  assign is_readable = is_staged || is_ctrl || reg_addr == ADDR_ID || reg_addr == ADDR_STATUS;

  assign pix_in_reset   = !pix_rst_n_ring;
  assign commit_pending = commit_req_q || commit_tail_q || commit_ack_ring;

  assign value_legal = (is_cell && (reg_wdata[7:0] == 8'd64 || reg_wdata[7:0] == 8'd128))
                    || (is_bins && reg_wdata[19:16] <= 4'd9)
                    || (is_filter && reg_wdata[2:0] <= 3'd4)
                    || is_blend;

  assign write_done = (value_legal && !commit_pending)
                   || (is_ctrl && !(reg_wdata[0] && (commit_pending || pix_in_reset)));

  assign reg_done = reg_write ? write_done : is_readable;

  assign stage_write  = reg_valid && reg_write && value_legal && !commit_pending;
  assign commit_start = reg_valid && reg_write && is_ctrl && reg_wdata[0] && !commit_pending && !pix_in_reset;

  // value after the access
  always_comb begin
    case (reg_addr)
      ADDR_ID:     reg_rdata = ID_VALUE;
      ADDR_CTRL:   reg_rdata = {31'd0, commit_pending || (reg_write && reg_wdata[0])};
      ADDR_CELL:   reg_rdata = reg_write ? {24'd0, reg_wdata[7:0]}
                                         : {24'd0, stage_cell_large_q, !stage_cell_large_q, 6'd0};
      ADDR_BINS:   reg_rdata = reg_write ? {12'd0, reg_wdata[19:16], 6'd0, reg_wdata[9:0]}
                                         : {12'd0, stage_bin_log2_q, 6'd0, stage_bin_offset_q};
      ADDR_FILTER: reg_rdata = reg_write ? {19'd0, reg_wdata[12:8], 5'd0, reg_wdata[2:0]}
                                         : {19'd0, stage_conf_shift_q, 5'd0, stage_tap_side_q};
      ADDR_BLEND:  reg_rdata = reg_write ? {24'd0, reg_wdata[7:0]} : {24'd0, stage_strength_q};
      ADDR_STATUS: reg_rdata = {frame_count_q, 12'd0, status_ring[1], commit_pending, pix_in_reset,
                                status_ring[0]};
      default:     reg_rdata = 32'd0;
    endcase
  end

  // staging registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      stage_cell_large_q <= 1'b1;
      stage_bin_offset_q <= 10'd0;
      stage_bin_log2_q   <= 4'd7;
      stage_tap_side_q   <= 3'd4;
      stage_conf_shift_q <= 5'd15;
      stage_strength_q   <= 8'd128;
    end else if (stage_write) begin
      if (is_cell) begin
        stage_cell_large_q <= reg_wdata[7];
      end
      if (is_bins) begin
        stage_bin_offset_q <= reg_wdata[9:0];
        stage_bin_log2_q   <= reg_wdata[19:16];
      end
      if (is_filter) begin
        stage_tap_side_q   <= reg_wdata[2:0];
        stage_conf_shift_q <= reg_wdata[12:8];
      end
      if (is_blend) begin
        stage_strength_q <= reg_wdata[7:0];
      end
    end
  end

  // commit registers
  // loaded only at the edge that raises the request, from staging, which no write can change
  // while a commit is pending, and not reset, so that a ring reset cannot change them while the
  // pixel side may still take the request
  always_ff @(posedge ring_clk) begin
    if (commit_start) begin
      commit_cell_large_q <= stage_cell_large_q;
      commit_bin_offset_q <= stage_bin_offset_q;
      commit_bin_log2_q   <= stage_bin_log2_q;
      commit_tap_side_q   <= stage_tap_side_q;
      commit_conf_shift_q <= stage_conf_shift_q;
      commit_strength_q   <= stage_strength_q;
      commit_clear_q      <= reg_wdata[1];
    end
  end

  // commit request, ring side
  // The tail state covers the time from dropping the request to seeing the acknowledge fall, and
  // the watch the COMMIT_WATCH edges after it. PIX_IN_RESET reaches this side up to seven ring
  // edges after a pixel reset starts, so a reset that starts before the tail ends, or up to three
  // ring cycles after, is seen in one of them. It has cleared the shadow that was copied, so the
  // request is raised again and the commit registers are taken after the reset.
  localparam logic [2:0] COMMIT_WATCH = 3'd7;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      commit_req_q   <= 1'b0;
      commit_tail_q  <= 1'b0;
      commit_watch_q <= 3'd0;
    end else if (commit_start) begin
      commit_req_q   <= 1'b1;
      commit_watch_q <= 3'd0;
    end else if ((commit_tail_q || commit_watch_q != 3'd0) && pix_in_reset) begin
      commit_req_q   <= 1'b1;
      commit_tail_q  <= 1'b0;
      commit_watch_q <= 3'd0;
    end else if (commit_req_q && commit_ack_ring && !pix_in_reset) begin
      commit_req_q  <= 1'b0;
      commit_tail_q <= 1'b1;
    end else if (commit_tail_q && !commit_ack_ring) begin
      commit_tail_q  <= 1'b0;
      commit_watch_q <= COMMIT_WATCH;
    end else if (commit_watch_q != 3'd0) begin
      commit_watch_q <= commit_watch_q - 3'd1;
    end
  end

  // commit acknowledge and shadow, pixel side
  assign commit_take = commit_req_pix && !commit_ack_q;

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n_sync) begin
      commit_ack_q        <= 1'b0;
      clear_errors_q      <= 1'b0;
      shadow_cell_large_q <= 1'b1;
      shadow_bin_offset_q <= 10'd0;
      shadow_bin_log2_q   <= 4'd7;
      shadow_tap_side_q   <= 3'd4;
      shadow_conf_shift_q <= 5'd15;
      shadow_strength_q   <= 8'd128;
    end else begin
      commit_ack_q   <= commit_req_pix;
      clear_errors_q <= commit_take && commit_clear_q;
      if (commit_take) begin
        shadow_cell_large_q <= commit_cell_large_q;
        shadow_bin_offset_q <= commit_bin_offset_q;
        shadow_bin_log2_q   <= commit_bin_log2_q;
        shadow_tap_side_q   <= commit_tap_side_q;
        shadow_conf_shift_q <= commit_conf_shift_q;
        shadow_strength_q   <= commit_strength_q;
      end
    end
  end

  assign shadow_cs_log2    = {2'b11, shadow_cell_large_q};
  assign shadow_bin_offset = shadow_bin_offset_q;
  assign shadow_bin_log2   = shadow_bin_log2_q;
  assign shadow_tap_side   = shadow_tap_side_q;
  assign shadow_conf_shift = shadow_conf_shift_q;
  assign shadow_strength   = shadow_strength_q;
  assign clear_errors      = clear_errors_q;

  // frame count, pixel side
  // no reset here, so that a pixel reset cannot change the hold register
  // while the ring side captures it. The hold register is loaded only after
  // the ring side has taken the previous value.
  always_ff @(posedge pix_clk) begin
    count_req_q <= !count_ack_pix;
    if (count_req_q == count_ack_pix) begin
      count_hold_q <= status_frame_count;
    end
  end

  // frame count, ring side
  // while the pixel domain is in reset the count reads 0 and the toggle is
  // parked, which also gives the loop a known state at power-up. The transfer
  // pending when the reset ends is dropped, because its hold value may be stale.
  always_ff @(posedge ring_clk) begin
    count_clear_q <= pix_in_reset;
    count_seen_q  <= pix_in_reset ? 1'b0 : count_req_ring;
    if (pix_in_reset || count_clear_q) begin
      frame_count_q <= 16'd0;
    end else if (count_req_ring != count_seen_q) begin
      frame_count_q <= count_hold_q;
    end
  end

endmodule
