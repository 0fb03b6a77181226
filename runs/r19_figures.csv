figure,value,unit,source
synth_cells_u_input,1554,cells,units.rpt less macros
synth_cells_u_splat,7925,cells,units.rpt less macros
synth_cells_u_filter,15520,cells,units.rpt less macros
synth_cells_u_store,992,cells,units.rpt less macros
synth_cells_u_slice,23357,cells,units.rpt less macros
synth_cells_u_blend,1822,cells,units.rpt less macros
synth_cells_u_ring,131,cells,units.rpt less macros
synth_cells_u_config,278,cells,units.rpt less macros
synth_cells_u_pix_rst_sync,3,cells,units.rpt less macros
synth_cells_u_ring_rst_sync,3,cells,units.rpt less macros
synth_cells_top,660,cells,units.rpt less macros
synth_cells,52245,cells,units.rpt less macros
placed_logic,27536,cells,census
placed_logic_area_um2,3664.187280,um2,census
placed_flops,10766,cells,census
placed_flops_area_um2,3965.366340,um2,census
placed_latches,1,cells,census
placed_latches_area_um2,0.218700,um2,census
placed_clock_gates,5,cells,census
placed_clock_gates_area_um2,1.530900,um2,census
placed_buffers,11672,cells,census
placed_buffers_area_um2,1527.663240,um2,census
placed_inverters,13015,cells,census
placed_inverters_area_um2,656.435340,um2,census
placed_clock_tree,721,cells,census
placed_clock_tree_area_um2,120.168360,um2,census
placed_hold,2388,cells,census
placed_hold_area_um2,192.893400,um2,census
placed_tie,414,cells,census
placed_tie_area_um2,18.108360,um2,census
placed_spares,1452,cells,census
placed_spares_area_um2,135.841860,um2,census
placed_taps,6138,cells,census
placed_taps_area_um2,178.984080,um2,census
placed_fill,108055,cells,census
placed_fill_area_um2,20050.051500,um2,census
placed_all_cells,182163,cells,census
placed_cells_without_taps_fill,67970,cells,census
placed_cells,66518,cells,census
std_cell_area_um2,10282.413780,um2,census
placed_cell_area_um2,10146.571920,um2,census
placed_to_synthesized,1.273194,,census / units.rpt
leakage_std_SS_aged_mw,0.663505,mW,routed database
leakage_placed_SS_aged_mw,0.661992,mW,routed database
leakage_macros_SS_aged_mw,1.804600,mW,routed database
leakage_std_TT_mw,0.093669,mW,routed database
leakage_placed_TT_mw,0.093534,mW,routed database
leakage_macros_TT_mw,1.804600,mW,routed database
leakage_std_FF_mw,0.059209,mW,routed database
leakage_placed_FF_mw,0.059104,mW,routed database
leakage_macros_FF_mw,1.804600,mW,routed database
core_area_um2,44080.297200,um2,routed database
core_utilization_pct,53.045500,%,"census, routed database"
std_cell_utilization_pct,33.574154,%,"census, routed database"
power_mw,114.825177,mW,report.json power_mw
macro_power_mw,93.013788,mW,report.json macro_power_mw
macro_power_liberty_mw,61.013788,mW,power/instances.tsv
macro_power_stated_mw,32.000000,mW,power.macro_mw
power_without_macros_mw,21.811389,mW,report.json power_mw less macro_power_mw
clock_power_mw,5.203725,mW,report.json clock_power_mw
workload_leakage_power_mw,1.912408,mW,report.json leakage_power_mw
clock_tree_cells,721,cells,census
clock_tree_area_um2,120.168360,um2,census
clock_gates,5,cells,census
setup_slack_func_SS_aged_ps,18.940000,ps,report.json setup_slack_func_SS_aged_ns
hold_slack_func_SS_aged_ps,27.894000,ps,report.json hold_slack_func_SS_aged_ns
setup_slack_func_TT_ps,237.976000,ps,report.json setup_slack_func_TT_ns
hold_slack_func_TT_ps,15.092000,ps,report.json hold_slack_func_TT_ns
setup_slack_func_FF_ps,283.111000,ps,report.json setup_slack_func_FF_ns
hold_slack_func_FF_ps,10.802000,ps,report.json hold_slack_func_FF_ns
setup_slack_shift_SS_aged_ps,4583.940000,ps,report.json setup_slack_shift_SS_aged_ns
hold_slack_shift_SS_aged_ps,27.894000,ps,report.json hold_slack_shift_SS_aged_ns
setup_slack_shift_TT_ps,4629.138000,ps,report.json setup_slack_shift_TT_ns
hold_slack_shift_TT_ps,15.092000,ps,report.json hold_slack_shift_TT_ns
setup_slack_shift_FF_ps,4649.029000,ps,report.json setup_slack_shift_FF_ns
hold_slack_shift_FF_ps,10.802000,ps,report.json hold_slack_shift_FF_ns
ir_drop_VDD_pct,1.256600,%,report.json ir drop/VDD
ir_drop_VDD_mv,8.800000,mV,report.json ir drop/VDD
ir_drop_VSS_pct,1.342000,%,report.json ir drop/VSS
ir_drop_VSS_mv,9.390000,mV,report.json ir drop/VSS
