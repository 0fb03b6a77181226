# setup is repaired once on the placed netlist, so that the tree starts from paths that meet.
# Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
