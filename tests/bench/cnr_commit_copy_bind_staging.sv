// binds tests/bench/cnr_commit_copy_check.sv to the staging registers, which the shadow of RTL before
// 1bfe5bc copies
bind cnr_config cnr_commit_copy_check u_commit_copy_check (
  .pix_clk (pix_clk),
  .take    (commit_take && pix_rst_n_sync),
  .source  ({stage_cell_large_q, stage_bin_offset_q, stage_bin_log2_q, stage_tap_side_q,
             stage_conf_shift_q, stage_strength_q, commit_clear_q})
);
