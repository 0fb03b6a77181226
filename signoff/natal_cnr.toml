include = "signoff/natal_cnr.limits.toml"
design = "design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/flow/synth/netlist.v"
def = "$build/flow/final/natal_cnr.def"
gds = "$build/flow/final/natal_cnr.gds"

[[corner]]
name = "SS_aged"
lib = ["$build/aged/*.lib*"]

[[mode]]
name = "func"
sdc = ["constraints/natal_cnr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/natal_cnr_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.227]
output_ns = [0.0, 0.227]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lock-up latch where the ring_clk part of a chain hands over to the pix_clk part"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "reset ports are asserted asynchronously and each enters through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.commit_ack_q", "u_config.commit_req_q", "u_config.count_req_q", "u_config.count_seen_q", "u_input.err_size_q", "u_input.grid_valid_q", "u_pix_rst_sync.sync_q"]
modes = ["func"]
reason = "commit request and acknowledge, frame-count request and acknowledge, status levels and the pixel domain's reset state, each a level into a two-flop cnr_sync of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_config.commit_cell_large_q", "u_config.commit_bin_offset_q", "u_config.commit_bin_log2_q", "u_config.commit_tap_side_q", "u_config.commit_conf_shift_q", "u_config.commit_strength_q", "u_config.commit_clear_q"]
to = ["u_config.shadow_cell_large_q", "u_config.shadow_bin_offset_q", "u_config.shadow_bin_log2_q", "u_config.shadow_tap_side_q", "u_config.shadow_conf_shift_q", "u_config.shadow_strength_q", "u_config.clear_errors_q"]
modes = ["func"]
reason = "the commit registers change only at the ring edge that raises the commit request, at least one ring_clk period after the synchronized request last read 1, and no reset clears them; the shadow loads them when the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from = ["u_config.count_hold_q"]
to = ["u_config.frame_count_q"]
modes = ["func"]
reason = "the frame count is held while its request is up; the ring side loads it when the synchronized request is first seen"

[[rebuilt]]
committed = "views/natal_cnr.lef"
built = "$build/flow/views/natal_cnr.lef"

[[rebuilt]]
committed = "views/natal_cnr_*.lib"
built = "$build/flow/views/natal_cnr_*.lib"

[[rebuilt]]
committed = "views/natal_cnr_shift_*.lib"
built = "$build/flow/views/natal_cnr_shift_*.lib"

[[rebuilt]]
committed = "views/natal_cnr_func_*.sdc"
built = "$build/flow/views/natal_cnr_func_*.sdc"

[[rebuilt]]
committed = "views/natal_cnr_shift_*.sdc"
built = "$build/flow/views/natal_cnr_shift_*.sdc"

[[fault]]
name = "floorplan_bad"
build = "cp tests/cases/floorplan_bad.def build/flow/natal_cnr_floorplan.def && cp tests/cases/floorplan_bad.def build/flow/natal_cnr_placed.def"
command = "make -o place check-floorplan THREADS=2"
says = "FAIL  macro count"
needs = ["build/flow/natal_cnr_floorplan.def", "build/flow/natal_cnr_placed.def"]

[[fault]]
name = "vt_share_slvt"
build = "cp tests/cases/vt_share_slvt.def build/flow/final/natal_cnr.def"
command = "make -o final check-vt-share THREADS=2"
says = "FAIL  SLVT is 57.1%"
needs = ["build/flow/final/natal_cnr.def"]

[[fault]]
name = "clock_trunk_low"
build = "cp tests/cases/clock_trunk_low_two_clocks.def build/flow/final/natal_cnr.def"
command = "make -o final check-clock-trunks THREADS=2"
says = "FAIL  trunk wire on M5 to M7"
needs = ["build/flow/final/natal_cnr.def"]

[[fault]]
name = "scan_chain_bypassed"
build = "make build/scan/natal_cnr_6_final.v THREADS=2 && python3 tests/scan/break_chain.py build/scan/natal_cnr_6_final.v build/flow/orfs/results/asap7/natal_cnr/base/scan_chains.json build/scan/natal_cnr_6_final.v 5"
command = "make scan-check THREADS=2"
says = "scan chain check: FAIL"
needs = ["build/flow/orfs/results/asap7/natal_cnr/base/6_final.odb", "build/flow/orfs/results/asap7/natal_cnr/base/scan_chains.json"]

[[fault]]
name = "scan_shift_bypassed"
build = "make build/scan/natal_cnr_6_final.v THREADS=2 && python3 tests/scan/break_chain.py build/scan/natal_cnr_6_final.v build/flow/orfs/results/asap7/natal_cnr/base/scan_chains.json build/scan/natal_cnr_6_final.v 5"
command = "make scan-sim THREADS=2 SIM_THREADS=2"
says = "shift: 11 passed, 1 failed"
needs = ["build/flow/orfs/results/asap7/natal_cnr/base/6_final.odb", "build/flow/orfs/results/asap7/natal_cnr/base/scan_chains.json"]

[[fault]]
name = "pixel_reset_cut"
build = "python3 tests/scan/drop_reset.py rtl rtl/natal_cnr.sv"
command = "make reset-sim SIM_THREADS=2"
says = "unknown, FAIL"

[[fault]]
name = "model_arc_longer"
build = "python3 tests/cases/model_arc_changed.py build/flow/views/natal_cnr_SS_aged.lib build/flow/views/natal_cnr_SS_aged.lib"
command = "make views-check THREADS=2"
says = "model check: FAIL"
needs = ["build/aged/*.lib*", "build/flow/orfs/results/asap7/natal_cnr/base/6_final.odb", "build/flow/views/natal_cnr.spef", "build/flow/views/natal_cnr_*.lib"]

[[fault]]
name = "handoff_delay_longer"
build = "python3 tests/cases/handoff_delay_changed.py build/flow/views/natal_cnr_func_SS_aged.sdc build/flow/views/natal_cnr_func_SS_aged.sdc"
command = "make handoff-sdc-check HANDOFF_CASES=func_SS_aged THREADS=2"
says = "hand-off SDC check: FAIL"
needs = ["build/aged/*.lib*", "build/flow/views/natal_cnr.v", "build/flow/views/natal_cnr.spef", "build/flow/views/natal_cnr_func_SS_aged.sdc", "build/flow/views/handoff/project_func_SS_aged.tsv"]

[[fault]]
name = "netlist_pixel_reset_cut"
build = "python3 tests/cases/netlist_reset_cut.py build/flow/synth/netlist.v"
command = "make reset-sim-netlist SIM_THREADS=2"
says = "unknown, FAIL"
needs = ["build/flow/synth/netlist.v"]

[[fault]]
name = "aging_table_unparsed"
build = "cp tests/cases/aging_SS_unparsed.lib tests/cases/aging_SS_small.lib"
command = "python3 scripts/make_aged_libs.py --out build/aged-fault --force --lib tests/cases/aging_SS_small.lib"
says = "not a number in a scaled table"
