figure,value,unit,source
synth_cells_u_input,1541,cells,units.rpt less macros
synth_cells_u_splat,7454,cells,units.rpt less macros
synth_cells_u_filter,41949,cells,units.rpt less macros
synth_cells_u_store,883,cells,units.rpt less macros
synth_cells_u_slice,24089,cells,units.rpt less macros
synth_cells_u_blend,1745,cells,units.rpt less macros
synth_cells_u_ring,142,cells,units.rpt less macros
synth_cells_u_config,299,cells,units.rpt less macros
synth_cells_u_pix_rst_sync,3,cells,units.rpt less macros
synth_cells_u_ring_rst_sync,3,cells,units.rpt less macros
synth_cells_top,711,cells,units.rpt less macros
synth_cells,78819,cells,units.rpt less macros
placed_logic,47717,cells,census
placed_logic_area_um2,6175.927620,um2,census
placed_flops,11873,cells,census
placed_flops_area_um2,4332.359520,um2,census
placed_latches,1,cells,census
placed_latches_area_um2,0.218700,um2,census
placed_clock_gates,7,cells,census
placed_clock_gates_area_um2,2.143260,um2,census
placed_buffers,16196,cells,census
placed_buffers_area_um2,1577.395620,um2,census
placed_inverters,46531,cells,census
placed_inverters_area_um2,2199.582540,um2,census
placed_clock_tree,747,cells,census
placed_clock_tree_area_um2,151.529940,um2,census
placed_hold,801,cells,census
placed_hold_area_um2,64.545660,um2,census
placed_tie,414,cells,census
placed_tie_area_um2,18.108360,um2,census
placed_spares,1452,cells,census
placed_spares_area_um2,135.841860,um2,census
placed_taps,6138,cells,census
placed_taps_area_um2,178.984080,um2,census
placed_fill,122734,cells,census
placed_fill_area_um2,15674.812200,um2,census
placed_all_cells,254611,cells,census
placed_cells_without_taps_fill,125739,cells,census
placed_cells,124287,cells,census
std_cell_area_um2,14657.653080,um2,census
placed_cell_area_um2,14521.811220,um2,census
placed_to_synthesized,1.576866,,census / units.rpt
leakage_std_SS_aged_mw,1.056570,mW,routed database
leakage_placed_SS_aged_mw,1.055057,mW,routed database
leakage_macros_SS_aged_mw,1.804600,mW,routed database
leakage_std_TT_mw,0.151469,mW,routed database
leakage_placed_TT_mw,0.151334,mW,routed database
leakage_macros_TT_mw,1.804600,mW,routed database
leakage_std_FF_mw,0.095537,mW,routed database
leakage_placed_FF_mw,0.095431,mW,routed database
leakage_macros_FF_mw,1.804600,mW,routed database
core_area_um2,44080.297200,um2,routed database
core_utilization_pct,62.971112,%,"census, routed database"
std_cell_utilization_pct,47.615772,%,"census, routed database"
power_mw,117.433269,mW,report.json power_mw
macro_power_mw,93.014838,mW,report.json macro_power_mw
macro_power_liberty_mw,61.014838,mW,power/instances.tsv
macro_power_stated_mw,32.000000,mW,power.macro_mw
power_without_macros_mw,24.418431,mW,report.json power_mw less macro_power_mw
clock_power_mw,5.983641,mW,report.json clock_power_mw
workload_leakage_power_mw,2.001637,mW,report.json leakage_power_mw
clock_tree_cells,747,cells,census
clock_tree_area_um2,151.529940,um2,census
clock_gates,7,cells,census
setup_slack_func_SS_aged_ps,14.898000,ps,report.json setup_slack_func_SS_aged_ns
hold_slack_func_SS_aged_ps,30.281000,ps,report.json hold_slack_func_SS_aged_ns
setup_slack_func_TT_ps,248.767000,ps,report.json setup_slack_func_TT_ns
hold_slack_func_TT_ps,16.096000,ps,report.json hold_slack_func_TT_ns
setup_slack_func_FF_ps,305.328000,ps,report.json setup_slack_func_FF_ns
hold_slack_func_FF_ps,10.812000,ps,report.json hold_slack_func_FF_ns
setup_slack_shift_SS_aged_ps,4597.728000,ps,report.json setup_slack_shift_SS_aged_ns
hold_slack_shift_SS_aged_ps,30.281000,ps,report.json hold_slack_shift_SS_aged_ns
setup_slack_shift_TT_ps,4636.006000,ps,report.json setup_slack_shift_TT_ns
hold_slack_shift_TT_ps,16.096000,ps,report.json hold_slack_shift_TT_ns
setup_slack_shift_FF_ps,4653.032000,ps,report.json setup_slack_shift_FF_ns
hold_slack_shift_FF_ps,10.812000,ps,report.json hold_slack_shift_FF_ns
ir_drop_VDD_pct,2.059900,%,report.json ir drop/VDD
ir_drop_VDD_mv,14.400000,mV,report.json ir drop/VDD
ir_drop_VSS_pct,1.342000,%,report.json ir drop/VSS
ir_drop_VSS_mv,9.390000,mV,report.json ir drop/VSS
