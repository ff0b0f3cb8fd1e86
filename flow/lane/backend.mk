include $(dir $(DESIGN_CONFIG))config.mk

# CLOCK TREE
# Setup reads worse at global route than after the tree, so the tree stage
# repairs to a margin.
export SETUP_SLACK_MARGIN = 0.3

# Hold is repaired on placement estimates, which put the registers' clock about
# 0.57 ns later than extraction did in run lane-route-1. The SRAM data pins then
# missed hold by up to 0.255 ns, so the repair keeps a margin above that gap.
export HOLD_SLACK_MARGIN = 0.35

# GLOBAL ROUTE
# Timing repair after repair_design sizes loads up, which left an SRAM data
# pin over its Liberty slew and capacitance limits without a margin.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/pre_global_route.tcl

# DETAILED ROUTE AND FILL
# Decaps go into the gaps before detailed routing, because placed after it
# they break Metal1 spacing. Fill cells take the rest after routing.
export PRE_DETAIL_ROUTE_TCL = $(COMMON_FLOW)/pre_detail_route.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
