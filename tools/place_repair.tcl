# setup is repaired once on the placed netlist, so that the tree starts from paths that meet.
# Hold waits for the tree.
estimate_parasitics -placement

# Slack beyond the target goes back into area. Without it the repair bought the last 34 ps on
# 13 endpoints with about 14,000 buffers over paths that met, a fifth of the placed cells (R18).
set_opt_config -spend_slack 1
repair_timing_helper -setup
