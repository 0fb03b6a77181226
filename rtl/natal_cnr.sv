module natal_cnr #(
  parameter int LUMA_BINS = 6
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic [9:0]  pix_in_y,
  input  logic [9:0]  pix_in_cb,
  input  logic [9:0]  pix_in_cr,

  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  output logic [9:0]  pix_out_y,
  output logic [9:0]  pix_out_cb,
  output logic [9:0]  pix_out_cr,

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

  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // scan chains are stitched by the flow
  assign scan_out = 12'd0;

  // resets
  logic pix_rst_n_sync;
  logic ring_rst_n_sync;

  cnr_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_pix_rst_sync (
    .clk   (pix_clk),
    .rst_n (1'b1),
    .d     (pix_rst_n),
    .q     (pix_rst_n_sync)
  );

  cnr_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ring_rst_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_rst_n_sync)
  );

  // configuration
  logic        reg_valid;
  logic        reg_write;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic [2:0]  shadow_cs_log2;
  logic [9:0]  shadow_bin_offset;
  logic [3:0]  shadow_bin_log2;
  logic [2:0]  shadow_tap_side;
  logic [4:0]  shadow_conf_shift;
  logic [7:0]  shadow_strength;
  logic        clear_errors;
  logic        status_grid_valid;
  logic        status_err_size;
  logic [15:0] status_frame_count;

  cnr_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n_sync (ring_rst_n_sync),
    .ring_in_valid   (ring_in_valid),
    .ring_in_cmd     (ring_in_cmd),
    .ring_in_hop     (ring_in_hop),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_cmd    (ring_out_cmd),
    .ring_out_hop    (ring_out_hop),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata)
  );

  cnr_config #(.LUMA_BINS(LUMA_BINS)) u_config (
    .ring_clk           (ring_clk),
    .ring_rst_n_sync    (ring_rst_n_sync),
    .pix_clk            (pix_clk),
    .pix_rst_n_sync     (pix_rst_n_sync),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_done           (reg_done),
    .reg_rdata          (reg_rdata),
    .shadow_cs_log2     (shadow_cs_log2),
    .shadow_bin_offset  (shadow_bin_offset),
    .shadow_bin_log2    (shadow_bin_log2),
    .shadow_tap_side    (shadow_tap_side),
    .shadow_conf_shift  (shadow_conf_shift),
    .shadow_strength    (shadow_strength),
    .clear_errors       (clear_errors),
    .status_grid_valid  (status_grid_valid),
    .status_err_size    (status_err_size),
    .status_frame_count (status_frame_count)
  );

  // input stage
  logic        s0_valid;
  logic        s0_sof;
  logic        s0_line_start;
  logic        s1_valid;
  logic        s1_sof;
  logic        s1_eol;
  logic        s1_pass;
  logic [11:0] s1_x;
  logic [11:0] s1_y;
  logic [9:0]  s1_luma;
  logic [9:0]  s1_cb;
  logic [9:0]  s1_cr;
  logic [5:0]  grid_w;
  logic [5:0]  grid_h;
  logic [2:0]  grid_cs_log2;
  logic [9:0]  grid_bin_offset;
  logic [3:0]  grid_bin_log2;
  logic [7:0]  frame_strength;
  logic        acc_valid;
  logic [1:0]  acc_slot;
  logic [4:0]  acc_col;
  logic [2:0]  acc_bin;
  logic [9:0]  acc_cb;
  logic [9:0]  acc_cr;
  logic        row_start;
  logic        line_end;
  logic [1:0]  line_slot;
  logic        build_valid;
  logic        build_tail;
  logic [4:0]  build_row;
  logic [1:0]  build_slot;
  logic        build_write;
  logic [5:0]  build_cols;
  logic [2:0]  build_tap_side;
  logic [4:0]  build_conf_shift;
  logic [7:0]  build_lanes;

  cnr_input #(.LUMA_BINS(LUMA_BINS)) u_input (
    .clk                (pix_clk),
    .rst_n              (pix_rst_n_sync),
    .pix_in_valid       (pix_in_valid),
    .pix_in_sof         (pix_in_sof),
    .pix_in_eol         (pix_in_eol),
    .pix_in_y           (pix_in_y),
    .pix_in_cb          (pix_in_cb),
    .pix_in_cr          (pix_in_cr),
    .shadow_cs_log2     (shadow_cs_log2),
    .shadow_bin_offset  (shadow_bin_offset),
    .shadow_bin_log2    (shadow_bin_log2),
    .shadow_tap_side    (shadow_tap_side),
    .shadow_conf_shift  (shadow_conf_shift),
    .shadow_strength    (shadow_strength),
    .clear_errors       (clear_errors),
    .status_grid_valid  (status_grid_valid),
    .status_err_size    (status_err_size),
    .status_frame_count (status_frame_count),
    .s0_valid           (s0_valid),
    .s0_sof             (s0_sof),
    .s0_line_start      (s0_line_start),
    .s1_valid           (s1_valid),
    .s1_sof             (s1_sof),
    .s1_eol             (s1_eol),
    .s1_pass            (s1_pass),
    .s1_x               (s1_x),
    .s1_y               (s1_y),
    .s1_luma            (s1_luma),
    .s1_cb              (s1_cb),
    .s1_cr              (s1_cr),
    .grid_w             (grid_w),
    .grid_h             (grid_h),
    .grid_cs_log2       (grid_cs_log2),
    .grid_bin_offset    (grid_bin_offset),
    .grid_bin_log2      (grid_bin_log2),
    .frame_strength     (frame_strength),
    .acc_valid          (acc_valid),
    .acc_slot           (acc_slot),
    .acc_col            (acc_col),
    .acc_bin            (acc_bin),
    .acc_cb             (acc_cb),
    .acc_cr             (acc_cr),
    .row_start          (row_start),
    .line_end           (line_end),
    .line_slot          (line_slot),
    .build_valid        (build_valid),
    .build_tail         (build_tail),
    .build_row          (build_row),
    .build_slot         (build_slot),
    .build_write        (build_write),
    .build_cols         (build_cols),
    .build_tap_side     (build_tap_side),
    .build_conf_shift   (build_conf_shift),
    .build_lanes        (build_lanes)
  );

  // grid build
  logic [2:0]       acc_rd_req;
  logic [2:0]       acc_rd_clear;
  logic             acc_rd_parity;
  logic [6:0]       acc_rd_addr;
  logic             acc_rd_grant;
  logic [2:0][62:0] acc_rd_data;
  logic             flt_wr_valid;
  logic [4:0]       flt_wr_col;
  logic [4:0]       flt_wr_row;
  logic [8*32-1:0]  flt_wr_cells;

  cnr_splat u_splat (
    .clk        (pix_clk),
    .rst_n      (pix_rst_n_sync),
    .scan_en    (scan_en),
    .acc_valid  (acc_valid),
    .acc_slot   (acc_slot),
    .acc_col    (acc_col),
    .acc_bin    (acc_bin),
    .acc_cb     (acc_cb),
    .acc_cr     (acc_cr),
    .row_start  (row_start),
    .tail_start (build_valid && build_tail),
    .tail_cols  (build_cols),
    .rd_req     (acc_rd_req),
    .rd_clear   (acc_rd_clear),
    .rd_parity  (acc_rd_parity),
    .rd_addr    (acc_rd_addr),
    .rd_grant   (acc_rd_grant),
    .rd_data    (acc_rd_data)
  );

  cnr_filter #(.LUMA_BINS(LUMA_BINS)) u_filter (
    .clk              (pix_clk),
    .rst_n            (pix_rst_n_sync),
    .scan_en          (scan_en),
    .line_end         (line_end),
    .line_slot        (line_slot),
    .build_valid      (build_valid),
    .build_tail       (build_tail),
    .build_row        (build_row),
    .build_slot       (build_slot),
    .build_write      (build_write),
    .build_cols       (build_cols),
    .build_tap_side   (build_tap_side),
    .build_conf_shift (build_conf_shift),
    .build_lanes      (build_lanes),
    .rd_req           (acc_rd_req),
    .rd_clear         (acc_rd_clear),
    .rd_parity        (acc_rd_parity),
    .rd_addr          (acc_rd_addr),
    .rd_grant         (acc_rd_grant),
    .rd_data          (acc_rd_data),
    .flt_wr_valid     (flt_wr_valid),
    .flt_wr_col       (flt_wr_col),
    .flt_wr_row       (flt_wr_row),
    .flt_wr_cells     (flt_wr_cells)
  );

  // grid store and slice
  logic [7:0]    store_rd_en;
  logic [63:0]   store_rd_addr;
  logic [1023:0] store_rd_data;
  logic [11:0]   slice_cb;
  logic [11:0]   slice_cr;
  logic [7:0]    slice_conf;

  cnr_grid_store u_store (
    .clk           (pix_clk),
    .rst_n         (pix_rst_n_sync),
    .flt_wr_valid  (flt_wr_valid),
    .flt_wr_col    (flt_wr_col),
    .flt_wr_row    (flt_wr_row),
    .flt_wr_cells  (flt_wr_cells),
    .store_rd_en   (store_rd_en),
    .store_rd_addr (store_rd_addr),
    .store_rd_data (store_rd_data)
  );

  cnr_slice #(.LUMA_BINS(LUMA_BINS)) u_slice (
    .clk             (pix_clk),
    .rst_n           (pix_rst_n_sync),
    .s0_valid        (s0_valid),
    .s0_sof          (s0_sof),
    .s0_line_start   (s0_line_start),
    .s1_valid        (s1_valid),
    .s1_x            (s1_x),
    .s1_y            (s1_y),
    .s1_luma         (s1_luma),
    .s1_cb           (s1_cb),
    .s1_cr           (s1_cr),
    .grid_w          (grid_w),
    .grid_h          (grid_h),
    .grid_cs_log2    (grid_cs_log2),
    .grid_bin_offset (grid_bin_offset),
    .grid_bin_log2   (grid_bin_log2),
    .store_rd_en     (store_rd_en),
    .store_rd_addr   (store_rd_addr),
    .store_rd_data   (store_rd_data),
    .slice_cb        (slice_cb),
    .slice_cr        (slice_cr),
    .slice_conf      (slice_conf)
  );

  cnr_blend u_blend (
    .clk            (pix_clk),
    .rst_n          (pix_rst_n_sync),
    .s1_valid       (s1_valid),
    .s1_sof         (s1_sof),
    .s1_eol         (s1_eol),
    .s1_pass        (s1_pass),
    .s1_luma        (s1_luma),
    .s1_cb          (s1_cb),
    .s1_cr          (s1_cr),
    .frame_strength (frame_strength),
    .slice_cb       (slice_cb),
    .slice_cr       (slice_cr),
    .slice_conf     (slice_conf),
    .pix_out_valid  (pix_out_valid),
    .pix_out_sof    (pix_out_sof),
    .pix_out_eol    (pix_out_eol),
    .pix_out_y      (pix_out_y),
    .pix_out_cb     (pix_out_cb),
    .pix_out_cr     (pix_out_cr)
  );

endmodule
