# CLOCK BALANCE ON THE GLOBAL ROUTES
# The tree is balanced after its build on placement estimates with Metal4's
# wire figures, which suit the long branches but not the short subtrees
# behind the clock gates. On the global routes of run top-route-5 the
# readout's gated registers came at 4.93 ns (median, slow corner) and the
# free ones at 4.60, and ro_ready, whose budget counts from the mean arrival,
# missed setup by 0.44 ns at an early free register. Far sinks get their own
# buffer first, so that the balance sees its delay, and early leaves are
# raised again here, on the global routes' parasitics, and the changed nets
# are routed incrementally.
source [file join [file dirname [info script]] move_to_band.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# The resizer edits nets only on placement estimates (EST-0104 on the global
# routes' estimate).
global_route -start_incremental
estimate_parasitics -placement
clock_balance::buffer_far_sinks 300.0
# No register's data input is pushed below the hold margin, as in the ECO's
# balance. In run release-3 this round put a buffer in front of the clock
# gates of readout frame buffers 0 and 1, whose registers take their data
# straight from the latency buffer's data registers, held early with the
# SRAMs on their branch; the hold repair below then put 101 delay cells on
# those data inputs and 201 in all, against 68 in run release-2.
clock_balance::run $::env(TOP_LANE_SLOW_LIB) 0.9 0.11 0.1 1 global_routing \
    [list $::env(HOLD_SLACK_MARGIN) 0.06]
move_to_band
detailed_placement
check_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing

# The port budgets count from the mean clock arrival, read when the SDC is
# sourced, so it is read again on the balanced tree.
set ::clock_tree_built 1
source $::env(TOP_SDC)

# REPAIR ON THE BALANCED TREE
# The flow's own repair after global routing runs before this hook, on the
# tree as it was built, so it stays off (SKIP_INCREMENTAL_REPAIR) and the
# same repair runs here once the tree is balanced: on the global routes of
# run top-route-5, setup -0.124 ns (ro_ready into the readout and u_regs)
# and hold -0.126 ns at the fast corner were left.
global_route -start_incremental
repair_design_helper
repair_timing_helper
detailed_placement
check_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
