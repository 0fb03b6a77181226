figure,value,unit,source
synth_cells_u_input,1528,cells,units.rpt less macros
synth_cells_u_splat,7735,cells,units.rpt less macros
synth_cells_u_filter,15323,cells,units.rpt less macros
synth_cells_u_store,940,cells,units.rpt less macros
synth_cells_u_slice,23698,cells,units.rpt less macros
synth_cells_u_blend,1798,cells,units.rpt less macros
synth_cells_u_ring,140,cells,units.rpt less macros
synth_cells_u_config,280,cells,units.rpt less macros
synth_cells_u_pix_rst_sync,3,cells,units.rpt less macros
synth_cells_u_ring_rst_sync,3,cells,units.rpt less macros
synth_cells_top,681,cells,units.rpt less macros
synth_cells,52129,cells,units.rpt less macros
placed_logic,29319,cells,census
placed_logic_area_um2,3885.322140,um2,census
placed_flops,10766,cells,census
placed_flops_area_um2,3930.447240,um2,census
placed_latches,1,cells,census
placed_latches_area_um2,0.218700,um2,census
placed_clock_gates,5,cells,census
placed_clock_gates_area_um2,1.530900,um2,census
placed_buffers,13299,cells,census
placed_buffers_area_um2,1644.842700,um2,census
placed_inverters,14312,cells,census
placed_inverters_area_um2,711.533160,um2,census
placed_clock_tree,715,cells,census
placed_clock_tree_area_um2,117.864720,um2,census
placed_hold,2143,cells,census
placed_hold_area_um2,169.871580,um2,census
placed_tie,414,cells,census
placed_tie_area_um2,18.108360,um2,census
placed_spares,1452,cells,census
placed_spares_area_um2,135.841860,um2,census
placed_taps,6138,cells,census
placed_taps_area_um2,178.984080,um2,census
placed_fill,105104,cells,census
placed_fill_area_um2,19716.883920,um2,census
placed_all_cells,183668,cells,census
placed_cells_without_taps_fill,72426,cells,census
placed_cells,70974,cells,census
std_cell_area_um2,10615.581360,um2,census
placed_cell_area_um2,10479.739500,um2,census
placed_to_synthesized,1.361507,,census / units.rpt
leakage_std_SS_aged_mw,0.471249,mW,routed database
leakage_placed_SS_aged_mw,0.469736,mW,routed database
leakage_macros_SS_aged_mw,1.804600,mW,routed database
leakage_std_TT_mw,0.061174,mW,routed database
leakage_placed_TT_mw,0.061040,mW,routed database
leakage_macros_TT_mw,1.804600,mW,routed database
leakage_std_FF_mw,0.038468,mW,routed database
leakage_placed_FF_mw,0.038362,mW,routed database
leakage_macros_FF_mw,1.804600,mW,routed database
core_area_um2,44080.297200,um2,routed database
core_utilization_pct,53.801319,%,"census, routed database"
std_cell_utilization_pct,34.643401,%,"census, routed database"
power_mw,115.130251,mW,report.json power_mw
macro_power_mw,93.015459,mW,report.json macro_power_mw
macro_power_liberty_mw,61.015459,mW,power/instances.tsv
macro_power_stated_mw,32.000000,mW,power.macro_mw
power_without_macros_mw,22.114792,mW,report.json power_mw less macro_power_mw
clock_power_mw,5.184919,mW,report.json clock_power_mw
workload_leakage_power_mw,1.874334,mW,report.json leakage_power_mw
clock_tree_cells,715,cells,census
clock_tree_area_um2,117.864720,um2,census
clock_gates,5,cells,census
setup_slack_func_SS_aged_ps,11.960000,ps,report.json setup_slack_func_SS_aged_ns
hold_slack_func_SS_aged_ps,32.183000,ps,report.json hold_slack_func_SS_aged_ns
setup_slack_func_TT_ps,234.822000,ps,report.json setup_slack_func_TT_ns
hold_slack_func_TT_ps,18.261000,ps,report.json hold_slack_func_TT_ns
setup_slack_func_FF_ps,285.247000,ps,report.json setup_slack_func_FF_ns
hold_slack_func_FF_ps,11.138000,ps,report.json hold_slack_func_FF_ns
setup_slack_shift_SS_aged_ps,4587.253000,ps,report.json setup_slack_shift_SS_aged_ns
hold_slack_shift_SS_aged_ps,32.183000,ps,report.json hold_slack_shift_SS_aged_ns
setup_slack_shift_TT_ps,4631.373000,ps,report.json setup_slack_shift_TT_ns
hold_slack_shift_TT_ps,18.261000,ps,report.json hold_slack_shift_TT_ns
setup_slack_shift_FF_ps,4650.963000,ps,report.json setup_slack_shift_FF_ns
hold_slack_shift_FF_ps,11.138000,ps,report.json hold_slack_shift_FF_ns
ir_drop_VDD_pct,1.256600,%,report.json ir drop/VDD
ir_drop_VDD_mv,8.800000,mV,report.json ir drop/VDD
ir_drop_VSS_pct,1.342000,%,report.json ir drop/VSS
ir_drop_VSS_mv,9.390000,mV,report.json ir drop/VSS
