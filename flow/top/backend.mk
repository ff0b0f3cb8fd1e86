include $(dir $(DESIGN_CONFIG))config.mk

# CLOCK TREE
# The kit's fanout limit of 8 holds on the tree too. CTS_ARGS replaces the
# flow's own flags, so the cluster size is repeated here. The tree gets no
# non-default rule, because under overflow the global router drops those one
# net a round and restarts its iterations each time.
#
# The tree builder puts the clock gates on the macros' tree with the lanes
# and SRAMs and clustered them up to 2.6 mm apart: one cluster buffer
# landed at the die's south edge, and the readout gates behind it came
# 1.3 ns late (run top-route-2). Macro clusters are held to 150 um.
#
# Buffers stood every 200 um along the branches, and the registers' clock
# arrived 4.96 ns after the pin at the slow corner on the global routes of
# run top-route-5. A buf_16 drives 500 um of upper-metal wire within the
# slew limit, and at that distance the arrival fell to 4.47 ns.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 \
    -distance_between_buffers 500 -apply_ndr none -macro_clustering_max_diameter 150
export TOP_LANE_SLOW_LIB = $(LANE_VIEWS)/vattern_lane_slow.lib
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.3
# Hold is repaired on placement estimates, which put clocks and wires apart
# from extraction, so a margin is kept.
export HOLD_SLACK_MARGIN = 0.1

# GLOBAL ROUTE
# The flow's repair on the global routes runs before the tree is balanced on
# them, so it stays off; post_global_route.tcl balances the tree and then
# runs the same repair, whose steps the pre-route hook follows with the move
# into the north band.
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl

# DETAILED ROUTE AND FILL
# Decaps go into the gaps before detailed routing, because placed after it
# they break Metal1 spacing. Fill cells take the rest after routing.
export PRE_DETAIL_ROUTE_TCL = $(COMMON_FLOW)/pre_detail_route.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds $(LANE_GDS)
