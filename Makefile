FLOW_HOME ?= /opt/orfs/flow
THREADS := 6

.PHONY: all
all: lane

include flow/common/stages.mk

# LANE
LANE_WORK := build/lane
LANE_RESULTS := $(LANE_WORK)/results/ihp-sg13g2/vattern_lane/base
LANE_STAMPS := $(LANE_WORK)/stamps
LANE_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
    WORK_HOME=$(CURDIR)/$(LANE_WORK) NUM_CORES=$(THREADS)

LANE_RTL := rtl/vattern_lane.v $(sort $(wildcard rtl/lane_*.v)) \
    rtl/clock_gate.v rtl/reset_sync.v rtl/sync_2ff.v rtl/sram_256x64.v
LANE_SYNTH_INPUTS := $(LANE_RTL) flow/lane/config.mk flow/lane/vattern_lane.sdc \
    constraints/vattern_lane_common.sdc
LANE_FLOORPLAN_INPUTS := $(LANE_STAMPS)/synth flow/lane/outline.tcl flow/lane/macros.tcl \
    flow/lane/pins.tcl flow/lane/tapcell.tcl flow/lane/pdn.tcl flow/common/make_tracks.tcl \
    flow/common/fastroute.tcl flow/common/scan_replace.tcl
LANE_GLOBAL_PLACE_INPUTS := $(LANE_STAMPS)/floorplan flow/common/scan_stitch.tcl
LANE_PLACE_INPUTS := $(LANE_STAMPS)/global_place flow/common/repair_setup.tcl

.PHONY: lane lane-synth lane-floorplan lane-global-place lane-place
lane: lane-place

lane-synth:
	$(call run_stage,$(LANE_STAMPS)/synth,$(LANE_SYNTH_INPUTS),$(THREADS),$(LANE_RESULTS)/1_synth.odb,\
	    $(LANE_FLOW) clean_synth && $(LANE_FLOW) synth)

lane-floorplan: lane-synth
	$(call run_stage,$(LANE_STAMPS)/floorplan,$(LANE_FLOORPLAN_INPUTS),$(THREADS),$(LANE_RESULTS)/2_floorplan.odb,\
	    $(LANE_FLOW) clean_floorplan && $(LANE_FLOW) do-floorplan)

lane-global-place: lane-floorplan
	$(call run_stage,$(LANE_STAMPS)/global_place,$(LANE_GLOBAL_PLACE_INPUTS),$(THREADS),$(LANE_RESULTS)/3_3_place_gp.odb,\
	    $(LANE_FLOW) clean_place && $(LANE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

lane-place: lane-global-place
	$(call run_stage,$(LANE_STAMPS)/place,$(LANE_PLACE_INPUTS),$(THREADS),$(LANE_RESULTS)/3_place.odb,\
	    $(LANE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# LANE CHECKS
# CI runs the lane through detailed placement, because the supply and legality
# checks need cells on their rows.
LANE_PLACED := $(LANE_RESULTS)/3_place.odb
LANE_CHECK = LANE_CONFIG=flow/lane/config.mk LANE_CONSTRAINTS=constraints \
    PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) CHECK_DB=$(LANE_PLACED)

.PHONY: lane-check-flow lane-check-floorplan lane-check-floorplan-bad lane-early ci-lane
lane-check-flow: lane-place
	$(LANE_CHECK) CHECK_LEGAL=1 openroad -exit -no_init -log $(LANE_WORK)/check_lane_flow.log scripts/check_lane_flow.tcl

lane-check-floorplan: lane-place
	$(LANE_CHECK) openroad -exit -no_init -log $(LANE_WORK)/check_floorplan.log scripts/check_floorplan.tcl

# The check must fail when taps A is turned a quarter turn in its copy of the database.
lane-check-floorplan-bad: lane-place
	@if $(LANE_CHECK) CHECK_ROTATE=taps_a openroad -exit -no_init \
	    -log $(LANE_WORK)/check_floorplan_bad.log scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a turned SRAM"; exit 1; \
	fi
	@echo "check_floorplan failed on the turned SRAM, as it must"

lane-early: lane-place
	signoff run signoff/vattern_lane.toml --early $(LANE_PLACED) --out $(LANE_WORK)/early

ci-lane: lane-check-flow lane-check-floorplan lane-early

.PHONY: lane-picture lane-clean
lane-picture: lane-place
	PICTURE_DB=$(CURDIR)/$(LANE_PLACED) PICTURE_PNG=$(CURDIR)/$(LANE_WORK)/vattern_lane_place.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/common/picture.tcl

lane-clean:
	rm -rf $(addprefix $(LANE_WORK)/,results logs objects reports stamps early)

# LANE BACK END
# The stages after placement read backend.mk, which adds the routing and fill
# settings to config.mk.
LANE_BACKEND_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/lane/backend.mk \
    WORK_HOME=$(CURDIR)/$(LANE_WORK) NUM_CORES=$(THREADS)
LANE_CTS_INPUTS := $(LANE_STAMPS)/place flow/lane/backend.mk flow/common/post_cts.tcl
LANE_GLOBAL_ROUTE_INPUTS := $(LANE_STAMPS)/cts flow/lane/pre_global_route.tcl
LANE_ROUTE_INPUTS := $(LANE_STAMPS)/global_route
LANE_FINAL_INPUTS := $(LANE_STAMPS)/route

.PHONY: lane-cts lane-global-route lane-route lane-final
lane-cts: lane-place
	$(call run_stage,$(LANE_STAMPS)/cts,$(LANE_CTS_INPUTS),$(THREADS),$(LANE_RESULTS)/4_cts.odb,\
	    $(LANE_BACKEND_FLOW) clean_cts && $(LANE_BACKEND_FLOW) do-cts)

lane-global-route: lane-cts
	$(call run_stage,$(LANE_STAMPS)/global_route,$(LANE_GLOBAL_ROUTE_INPUTS),$(THREADS),$(LANE_RESULTS)/5_1_grt.odb,\
	    $(LANE_BACKEND_FLOW) clean_route && $(LANE_BACKEND_FLOW) do-5_1_grt)

lane-route: lane-global-route
	$(call run_stage,$(LANE_STAMPS)/route,$(LANE_ROUTE_INPUTS),$(THREADS),$(LANE_RESULTS)/5_route.odb,\
	    $(LANE_BACKEND_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

lane-final: lane-route
	$(call run_stage,$(LANE_STAMPS)/final,$(LANE_FINAL_INPUTS),$(THREADS),$(LANE_RESULTS)/6_final.gds,\
	    $(LANE_BACKEND_FLOW) do-finish && $(LANE_BACKEND_FLOW) do-gds)

# Timing of one stage's database at both corners: make lane-timing LANE_TIMING_STAGE=5_1_grt
LANE_TIMING_STAGE ?= 6_final
.PHONY: lane-timing
lane-timing:
	LANE_DB=$(LANE_RESULTS)/$(LANE_TIMING_STAGE).odb LANE_SDC=flow/lane/vattern_lane.sdc LANE_CONSTRAINTS=constraints \
	    openroad -exit -no_init -threads $(THREADS) -log $(LANE_WORK)/timing_$(LANE_TIMING_STAGE).log flow/lane/report_timing.tcl

.PHONY: lane-route-picture
lane-route-picture: lane-final
	PICTURE_DB=$(CURDIR)/$(LANE_RESULTS)/6_final.odb PICTURE_PNG=$(CURDIR)/$(LANE_WORK)/vattern_lane_route.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/common/picture.tcl

# TOP
ifneq ($(wildcard flow/top/top.mk),)
include flow/top/top.mk
endif

# OWN CHECKS
.PHONY: lane-check-sram-pins top-check-sram-pins check-sram-pins-bad reset-xcheck reset-xcheck-bad
lane-check-sram-pins: lane-place
	CHECK_DB=$(LANE_PLACED) openroad -exit -no_init -log $(LANE_WORK)/check_sram_pins.log scripts/check_sram_pins.tcl

top-check-sram-pins: top-place
	CHECK_DB=$(TOP_RESULTS)/3_place.odb openroad -exit -no_init -log $(TOP_WORK)/check_sram_pins.log scripts/check_sram_pins.tcl

# The check must fail when one SRAM pin register is given a live reset in its copy of the database.
check-sram-pins-bad: lane-place
	@if CHECK_BREAK=1 CHECK_DB=$(LANE_PLACED) openroad -exit -no_init \
	    -log $(LANE_WORK)/check_sram_pins_bad.log scripts/check_sram_pins.tcl; then \
	    echo "check_sram_pins passed a reset SRAM pin register"; exit 1; \
	fi
	@echo "check_sram_pins failed on the reset SRAM pin register, as it must"

reset-xcheck:
	scripts/reset_xcheck.sh

# The check must fail when no reset is applied.
reset-xcheck-bad:
	@if scripts/reset_xcheck.sh +no_reset > /dev/null; then \
	    echo "reset_xcheck passed without a reset"; exit 1; \
	fi
	@echo "reset_xcheck failed without a reset, as it must"

.PHONY: lane-scan-sim top-scan-sim scan-sim-bad
lane-scan-sim: lane-place
	scripts/scan_shift_sim.sh build/scan_sim/lane $(LANE_PLACED)

# The lanes inside the top are simulated from the database that their views were written from.
top-scan-sim: top-place
	scripts/scan_shift_sim.sh build/scan_sim/top $(TOP_RESULTS)/3_place.odb $(LANE_RESULTS)/$(LANE_ABSTRACT_SOURCE).odb

# The simulation must fail when two scan inputs are swapped in its copy of the netlist.
scan-sim-bad: lane-place
	@if scripts/scan_shift_sim.sh --break build/scan_sim/bad $(LANE_PLACED) > /dev/null; then \
	    echo "scan_shift_sim passed swapped scan inputs"; exit 1; \
	fi
	@echo "scan_shift_sim failed on the swapped scan inputs, as it must"

# FUNCTION
FUNCTION_THREADS := 8
.PHONY: top-function lane-function
top-function:
	signoff run signoff/vattern_top.toml --only lock,design,bench,mutants -j $(FUNCTION_THREADS) --out build/function/top

lane-function:
	signoff run signoff/vattern_lane.toml --only lock,design,bench,mutants -j $(FUNCTION_THREADS) --out build/function/lane

# CONTINUOUS INTEGRATION
# The function checks and the flow run side by side: 8 and 6 threads.
.PHONY: ci ci-function ci-flow
ci-function:
	$(MAKE) -j1 top-function
	$(MAKE) -j1 lane-function
	$(MAKE) -j1 reset-xcheck
	$(MAKE) -j1 reset-xcheck-bad

ci-flow:
	$(MAKE) -j1 ci-lane
	$(MAKE) -j1 lane-check-floorplan-bad lane-check-sram-pins check-sram-pins-bad
	$(MAKE) -j1 top-check-floorplan top-check-sram-pins top-early
	$(MAKE) -j1 lane-scan-sim scan-sim-bad top-scan-sim

ci:
	$(MAKE) -j2 ci-function ci-flow
