figure,value,unit,source
synth_cells_u_input,1513,cells,units.rpt less macros
synth_cells_u_splat,7988,cells,units.rpt less macros
synth_cells_u_filter,15503,cells,units.rpt less macros
synth_cells_u_store,953,cells,units.rpt less macros
synth_cells_u_slice,23908,cells,units.rpt less macros
synth_cells_u_blend,1761,cells,units.rpt less macros
synth_cells_u_ring,128,cells,units.rpt less macros
synth_cells_u_config,390,cells,units.rpt less macros
synth_cells_u_pix_rst_sync,3,cells,units.rpt less macros
synth_cells_u_ring_rst_sync,3,cells,units.rpt less macros
synth_cells_top,661,cells,units.rpt less macros
synth_cells,52811,cells,units.rpt less macros
placed_logic,29932,cells,census
placed_logic_area_um2,3954.825000,um2,census
placed_flops,10800,cells,census
placed_flops_area_um2,3942.213300,um2,census
placed_latches,1,cells,census
placed_latches_area_um2,0.218700,um2,census
placed_clock_gates,5,cells,census
placed_clock_gates_area_um2,1.530900,um2,census
placed_buffers,13213,cells,census
placed_buffers_area_um2,1632.347640,um2,census
placed_inverters,13588,cells,census
placed_inverters_area_um2,674.281260,um2,census
placed_clock_tree,672,cells,census
placed_clock_tree_area_um2,123.026040,um2,census
placed_hold,2089,cells,census
placed_hold_area_um2,163.893780,um2,census
placed_tie,414,cells,census
placed_tie_area_um2,18.108360,um2,census
placed_spares,1452,cells,census
placed_spares_area_um2,135.841860,um2,census
placed_taps,6138,cells,census
placed_taps_area_um2,178.984080,um2,census
placed_fill,104609,cells,census
placed_fill_area_um2,19686.178440,um2,census
placed_all_cells,182913,cells,census
placed_cells_without_taps_fill,72166,cells,census
placed_cells,70714,cells,census
std_cell_area_um2,10646.286840,um2,census
placed_cell_area_um2,10510.444980,um2,census
placed_to_synthesized,1.339001,,census / units.rpt
leakage_std_SS_aged_mw,0.631306,mW,routed database
leakage_placed_SS_aged_mw,0.629793,mW,routed database
leakage_macros_SS_aged_mw,1.804600,mW,routed database
leakage_std_TT_mw,0.088563,mW,routed database
leakage_placed_TT_mw,0.088428,mW,routed database
leakage_macros_TT_mw,1.804600,mW,routed database
leakage_std_FF_mw,0.056200,mW,routed database
leakage_placed_FF_mw,0.056094,mW,routed database
leakage_macros_FF_mw,1.804600,mW,routed database
core_area_um2,44080.297200,um2,routed database
core_utilization_pct,53.870977,%,"census, routed database"
std_cell_utilization_pct,34.741945,%,"census, routed database"
power_mw,115.346530,mW,report.json power_mw
macro_power_mw,93.014484,mW,report.json macro_power_mw
macro_power_liberty_mw,61.014484,mW,power/instances.tsv
macro_power_stated_mw,32.000000,mW,power.macro_mw
power_without_macros_mw,22.332046,mW,report.json power_mw less macro_power_mw
clock_power_mw,5.196722,mW,report.json clock_power_mw
workload_leakage_power_mw,1.909538,mW,report.json leakage_power_mw
clock_tree_cells,672,cells,census
clock_tree_area_um2,123.026040,um2,census
clock_gates,5,cells,census
setup_slack_func_SS_aged_ps,17.904000,ps,report.json setup_slack_func_SS_aged_ns
hold_slack_func_SS_aged_ps,28.455000,ps,report.json hold_slack_func_SS_aged_ns
setup_slack_func_TT_ps,239.029000,ps,report.json setup_slack_func_TT_ns
hold_slack_func_TT_ps,18.143000,ps,report.json hold_slack_func_TT_ns
setup_slack_func_FF_ps,285.497000,ps,report.json setup_slack_func_FF_ns
hold_slack_func_FF_ps,10.955000,ps,report.json hold_slack_func_FF_ns
setup_slack_shift_SS_aged_ps,4585.253000,ps,report.json setup_slack_shift_SS_aged_ns
hold_slack_shift_SS_aged_ps,28.455000,ps,report.json hold_slack_shift_SS_aged_ns
setup_slack_shift_TT_ps,4629.854000,ps,report.json setup_slack_shift_TT_ns
hold_slack_shift_TT_ps,18.143000,ps,report.json hold_slack_shift_TT_ns
setup_slack_shift_FF_ps,4649.574000,ps,report.json setup_slack_shift_FF_ns
hold_slack_shift_FF_ps,10.955000,ps,report.json hold_slack_shift_FF_ns
ir_drop_VDD_pct,1.256600,%,report.json ir drop/VDD
ir_drop_VDD_mv,8.800000,mV,report.json ir drop/VDD
ir_drop_VSS_pct,1.342000,%,report.json ir drop/VSS
ir_drop_VSS_mv,9.390000,mV,report.json ir drop/VSS
