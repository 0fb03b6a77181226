# the setup and hold repairs resize cells after the design repair and can leave a load over the slew
# limit, so the limits are repaired once more on the global routes
global_route -start_incremental
repair_design_helper
global_route -end_incremental
estimate_parasitics -global_routing
