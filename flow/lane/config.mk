export DESIGN_NAME = vattern_lane
export DESIGN_NICKNAME = vattern_lane
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LANE_FLOW := $(PROJECT_ROOT)/flow/lane
COMMON_FLOW := $(PROJECT_ROOT)/flow/common
SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist

# SOURCES AND VIEWS
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/vattern_lane.v \
    $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane_*.v)) \
    $(addprefix $(PROJECT_ROOT)/rtl/, clock_gate.v reset_sync.v sync_2ff.v sram_256x64.v)
export LANE_SDC = $(LANE_FLOW)/vattern_lane.sdc
export SDC_FILE = $(LANE_SDC)
export LANE_CONSTRAINTS = $(PROJECT_ROOT)/constraints

# The SRAM views come from the PDK. The platform's copies give A_DOUT a
# max_capacitance in farads (6.4e-14) in a pF library, which stops the resizer (RSZ-0169).
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib

# Synthesis maps against the slow corner, which is the one that binds.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# ABC's area script maps for delay on this kit and gave the faster netlist.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8316
export SYNTH_HIERARCHICAL = 0
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The pre-floorplan hook replaces both areas with the outline that it computes.
export DIE_AREA = 0 0 830 1000
export CORE_AREA = 2.88 3.78 827.04 996.22
export LANE_WIDTH = 830
export LANE_ROWS = 343
export PRE_FLOORPLAN_TCL = $(LANE_FLOW)/outline.tcl
export IO_CONSTRAINTS = $(LANE_FLOW)/pins.tcl
# Lowest row of the energy and coefficient buses on both edges. The top's
# latency SRAMs (512x64, turned) stand 784.48 um tall on the same south core
# edge as the lanes; 45 um above them is left as the channel that turns
# those buses east.
export LANE_EAST_BUS_FLOOR = 830
export MAKE_TRACKS = $(COMMON_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# The SRAMs are placed with the outline, so that the pin script can find the
# logic band. The macro placer then finds them fixed.
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/macros.tcl
# Sides: the gap to the core edge less one site. South and north: routing access to the SRAM pins.
export MACRO_PLACE_HALO = 19.5 4
export TAPCELL_TCL = $(LANE_FLOW)/tapcell.tcl

# Scan replacement must come before the grid, because scan_replace crashes on a design with one.
export PRE_PDN_TCL = $(COMMON_FLOW)/scan_replace.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = 7
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/post_global_place.tcl
# Spare groups: 2.5% of the placed cell area, all logic within 140 um
export SPARE_AREA_SHARE = 0.025
export SPARE_REACH = 140
export PRE_DETAIL_PLACE_TCL = $(COMMON_FLOW)/repair_setup.tcl
export TNS_END_PERCENT = 100
# Placement repairs to a margin, since the tree and the routed wires take some
# of it back. ORFS drops SETUP_SLACK_MARGIN before placement, so the hook has its own.
export PLACE_SETUP_MARGIN = 0.2

# CLOCK TREE
# The leaves are held to the kit's fanout limit of 8.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03
