# port budgets count from the mean register clock arrival, so the constraints are read again on the built tree
set ::clock_tree_built 1
source $::env(NATAL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
