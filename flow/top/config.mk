export DESIGN_NAME = vattern_top
export DESIGN_NICKNAME = vattern_top
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW := $(PROJECT_ROOT)/flow/top
COMMON_FLOW := $(PROJECT_ROOT)/flow/common
LANE_VIEWS = $(WORK_HOME)/lane_views
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
LANE_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist

# PARASITICS
# Each corner is estimated on the RC that sign-off extracts there.
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/corner_rc.tcl
# Repair keeps 20% under Liberty's slew and load limits, which routed wires
# and sign-off's 12% more capacitance at the slow corner otherwise exceed.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# SOURCES
# The lane is a hardened block here. Its RTL is read only for its ports and
# then made a black box, which needs the lane SRAM's Liberty to elaborate.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SYNTH_BLACKBOXES = vattern_lane
export TOP_FUNC_SDC = $(PROJECT_ROOT)/constraints/vattern_top_func.sdc
export TOP_SDC = $(TOP_FLOW)/vattern_top.sdc
export SDC_FILE = $(TOP_SDC)

# VIEWS
# The SRAM views come from the PDK, whose Liberty gives capacitance in pF.
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef $(LANE_VIEWS)/vattern_lane.lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib \
                              $(LANE_VIEWS)/vattern_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                              $(LANE_VIEWS)/vattern_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib

export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib \
                   $(SRAM_VIEWS)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib

# SYNTHESIS
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8316
export SYNTH_HIERARCHICAL = 0
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# floorplan.mk holds DIE_AREA and CORE_AREA, solved from the synthesized area.
-include $(WORK_HOME)/floorplan.mk
export MAKE_TRACKS = $(COMMON_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
# The macro placer finds every macro fixed. Its halo only has to let the
# lanes fit the core height, and the rows script sets the real clearance.
export MACRO_PLACE_HALO = 2 2
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pins.tcl
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl

# Scan replacement must come before the grid, because scan_replace crashes on
# a design that has one.
export PRE_PDN_TCL = $(COMMON_FLOW)/scan_replace.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
# Timing-driven placement stopped on the scan_en net (RSZ-2008, wire step
# options empty while rebuffering 2,200 loads across the die). The net is
# kept from the resizer before global placement and gets its own tree after it.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
# Spare groups: 2.5% of the placed cell area, all logic within 140 um
export SPARE_AREA_SHARE = 0.025
export SPARE_REACH = 140
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/lift_cells.tcl
# Setup repair before legalization keeps a margin for the tree and routing.
export PLACE_SETUP_MARGIN = 0.2
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0.0
