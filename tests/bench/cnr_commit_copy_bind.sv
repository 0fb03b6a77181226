// binds tests/bench/cnr_commit_copy_check.sv to the commit registers that the shadow copies
bind cnr_config cnr_commit_copy_check u_commit_copy_check (
  .pix_clk (pix_clk),
  .take    (commit_take && pix_rst_n_sync),
  .source  ({commit_cell_large_q, commit_bin_offset_q, commit_bin_log2_q, commit_tap_side_q,
             commit_conf_shift_q, commit_strength_q, commit_clear_q})
);
