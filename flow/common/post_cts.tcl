# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(LANE_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
