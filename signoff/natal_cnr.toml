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
from = ["u_config.stage_cell_large_q", "u_config.stage_bin_offset_q", "u_config.stage_bin_log2_q", "u_config.stage_tap_side_q", "u_config.stage_conf_shift_q", "u_config.stage_strength_q", "u_config.commit_clear_q"]
to = ["u_config.shadow_cell_large_q", "u_config.shadow_bin_offset_q", "u_config.shadow_bin_log2_q", "u_config.shadow_tap_side_q", "u_config.shadow_conf_shift_q", "u_config.shadow_strength_q", "u_config.clear_errors_q"]
modes = ["func"]
reason = "staging registers cannot change while the commit request is up; the shadow loads them when the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from = ["u_config.count_hold_q"]
to = ["u_config.frame_count_q"]
modes = ["func"]
reason = "the frame count is held while its request is up; the ring side loads it when the synchronized request is first seen"
