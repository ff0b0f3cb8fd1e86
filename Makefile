FLOW_HOME ?= /opt/orfs/flow

# THREADS
# A flow run repeats exactly only at a fixed thread count, so every flow
# stage takes its count from here and from nowhere else. The lane keeps the
# count that built its released layout.
LANE_THREADS := 6
TOP_THREADS := 8

.PHONY: all
all: lane

include flow/common/stages.mk

# LANE
LANE_WORK := build/lane
LANE_RESULTS := $(LANE_WORK)/results/ihp-sg13g2/vattern_lane/base
LANE_STAMPS := $(LANE_WORK)/stamps
LANE_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
    WORK_HOME=$(CURDIR)/$(LANE_WORK) NUM_CORES=$(LANE_THREADS)

LANE_RTL := rtl/vattern_lane.v $(sort $(wildcard rtl/lane_*.v)) \
    rtl/clock_gate.v rtl/reset_sync.v rtl/sync_2ff.v rtl/sram_256x64.v
LANE_SYNTH_INPUTS := $(LANE_RTL) flow/lane/config.mk flow/lane/vattern_lane.sdc \
    constraints/vattern_lane_common.sdc
LANE_FLOORPLAN_INPUTS := $(LANE_STAMPS)/synth flow/lane/outline.tcl flow/lane/macros.tcl \
    flow/lane/pins.tcl flow/lane/tapcell.tcl flow/lane/pdn.tcl flow/common/make_tracks.tcl \
    flow/common/fastroute.tcl flow/common/scan_replace.tcl
LANE_GLOBAL_PLACE_INPUTS := $(LANE_STAMPS)/floorplan flow/common/scan_stitch.tcl flow/lane/post_global_place.tcl \
    flow/common/spares.tcl scripts/spare_plan.py
LANE_PLACE_INPUTS := $(LANE_STAMPS)/global_place flow/common/repair_setup.tcl

.PHONY: lane lane-synth lane-floorplan lane-global-place lane-place
lane: lane-place

lane-synth:
	$(call run_stage,$(LANE_STAMPS)/synth,$(LANE_SYNTH_INPUTS),$(LANE_THREADS),$(LANE_RESULTS)/1_synth.odb,\
	    $(LANE_FLOW) clean_synth && $(LANE_FLOW) synth)

lane-floorplan: lane-synth
	$(call run_stage,$(LANE_STAMPS)/floorplan,$(LANE_FLOORPLAN_INPUTS),$(LANE_THREADS),$(LANE_RESULTS)/2_floorplan.odb,\
	    $(LANE_FLOW) clean_floorplan && $(LANE_FLOW) do-floorplan)

lane-global-place: lane-floorplan
	$(call run_stage,$(LANE_STAMPS)/global_place,$(LANE_GLOBAL_PLACE_INPUTS),$(LANE_THREADS),$(LANE_RESULTS)/3_3_place_gp.odb,\
	    $(LANE_FLOW) clean_place && $(LANE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

lane-place: lane-global-place
	$(call run_stage,$(LANE_STAMPS)/place,$(LANE_PLACE_INPUTS),$(LANE_THREADS),$(LANE_RESULTS)/3_place.odb,\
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
# It must also fail when the starting utilization is counted before scan
# replacement, as it was up to release 1.1.
lane-check-floorplan-bad: lane-place
	@if $(LANE_CHECK) CHECK_ROTATE=taps_a openroad -exit -no_init \
	    -log $(LANE_WORK)/check_floorplan_bad.log scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a turned SRAM"; exit 1; \
	fi
	@if $(LANE_CHECK) CHECK_START_STAGE=2_1_floorplan openroad -exit -no_init \
	    -log $(LANE_WORK)/check_floorplan_basis_bad.log scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a starting utilization counted before scan replacement"; exit 1; \
	fi
	@grep -q "^MISS: starting utilization counted on 2_1_floorplan" $(LANE_WORK)/check_floorplan_basis_bad.log || \
	    { echo "check_floorplan failed on the basis copy, but not on its basis"; exit 1; }
	@echo "check_floorplan failed on the turned SRAM and on the count before scan replacement, as it must"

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
    WORK_HOME=$(CURDIR)/$(LANE_WORK) NUM_CORES=$(LANE_THREADS)
LANE_CTS_INPUTS := $(LANE_STAMPS)/place flow/lane/backend.mk flow/common/post_cts.tcl
LANE_GLOBAL_ROUTE_INPUTS := $(LANE_STAMPS)/cts flow/lane/pre_global_route.tcl
LANE_ROUTE_INPUTS := $(LANE_STAMPS)/global_route flow/common/pre_detail_route.tcl flow/common/decaps.tcl
LANE_ANTENNA_INPUTS := $(LANE_STAMPS)/route flow/lane/antenna_eco.tcl flow/lane/antenna_pins.txt flow/common/decaps.tcl flow/common/fill.tcl \
    flow/common/antenna_diodes.tcl flow/common/fastroute.tcl
LANE_FINAL_INPUTS := $(LANE_STAMPS)/antenna
LANE_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

.PHONY: lane-cts lane-global-route lane-route lane-antenna lane-final
lane-cts: lane-place
	$(call run_stage,$(LANE_STAMPS)/cts,$(LANE_CTS_INPUTS),$(LANE_THREADS),$(LANE_RESULTS)/4_cts.odb,\
	    $(LANE_BACKEND_FLOW) clean_cts && $(LANE_BACKEND_FLOW) do-cts)

lane-global-route: lane-cts
	$(call run_stage,$(LANE_STAMPS)/global_route,$(LANE_GLOBAL_ROUTE_INPUTS),$(LANE_THREADS),$(LANE_RESULTS)/5_1_grt.odb,\
	    $(LANE_BACKEND_FLOW) clean_route && $(LANE_BACKEND_FLOW) do-5_1_grt)

lane-route: lane-global-route
	$(call run_stage,$(LANE_STAMPS)/route,$(LANE_ROUTE_INPUTS),$(LANE_THREADS),$(LANE_RESULTS)/5_route_pre_antenna.odb,\
	    $(LANE_BACKEND_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	    cp $(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route_pre_antenna.odb)

# Diodes beside the SRAM pins that the stricter antenna deck flagged
# (flow/lane/antenna_eco.tcl); the final stage reads the result.
lane-antenna: lane-route
	$(call run_stage,$(LANE_STAMPS)/antenna,$(LANE_ANTENNA_INPUTS),$(LANE_THREADS),$(LANE_RESULTS)/5_route_antenna.odb,\
	    ANTENNA_IN=$(LANE_RESULTS)/5_route_pre_antenna.odb ANTENNA_OUT=$(LANE_RESULTS)/5_route_antenna.odb \
	    ANTENNA_PINS=flow/lane/antenna_pins.txt FILL_CELLS="$(LANE_FILL_CELLS)" \
	    openroad -exit -no_init -threads $(LANE_THREADS) -log $(LANE_WORK)/antenna_eco.log flow/lane/antenna_eco.tcl && \
	    cp $(LANE_RESULTS)/5_route_antenna.odb $(LANE_RESULTS)/5_route.odb)

lane-final: lane-antenna
	$(call run_stage,$(LANE_STAMPS)/final,$(LANE_FINAL_INPUTS),$(LANE_THREADS),$(LANE_RESULTS)/6_final.gds,\
	    $(LANE_BACKEND_FLOW) do-finish && $(LANE_BACKEND_FLOW) do-gds)

# The lane's parasitics as sign-off extracts them, for its timing views and
# flat timing (extract_spef.tcl).
CORNER_RC_SCRIPTS := flow/common/extract_spef.tcl flow/common/extract_corners.tcl flow/common/corner_rc.tcl
LANE_RC_SPEF := $(LANE_RESULTS)/6_final_rc.spef
.PHONY: lane-rc-spef
lane-rc-spef: lane-final
	$(call run_stage,$(LANE_STAMPS)/rc_spef,$(LANE_STAMPS)/final $(CORNER_RC_SCRIPTS),,$(LANE_RC_SPEF),\
	    EXTRACT_DB=$(LANE_RESULTS)/6_final.odb EXTRACT_SPEF=$(LANE_RC_SPEF) \
	    openroad -exit -no_init -threads $(LANE_THREADS) -log $(LANE_WORK)/rc_spef.log flow/common/extract_spef.tcl)

# Timing of one stage's database at both corners: make lane-timing LANE_TIMING_STAGE=5_1_grt
LANE_TIMING_STAGE ?= 6_final
.PHONY: lane-timing
lane-timing:
	LANE_DB=$(LANE_RESULTS)/$(LANE_TIMING_STAGE).odb LANE_SDC=flow/lane/vattern_lane.sdc LANE_CONSTRAINTS=constraints \
	    openroad -exit -no_init -threads $(LANE_THREADS) -log $(LANE_WORK)/timing_$(LANE_TIMING_STAGE).log flow/lane/report_timing.tcl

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

# The latency buffer's pin registers take their inputs from reset flops of the
# framer and the readout. The words that a reset can write there are never read
# as a valid target (specification, Memories), so that fan-in is only listed.
top-check-sram-pins: top-place
	CHECK_DB=$(TOP_RESULTS)/3_place.odb CHECK_FANIN_EXEMPT='u_latency_buffer.*' openroad -exit -no_init \
	    -log $(TOP_WORK)/check_sram_pins.log scripts/check_sram_pins.tcl

# The check must fail when one SRAM pin register, and then one flop in the
# fan-in of a pin register, is given a live reset in its copy of the database.
check-sram-pins-bad: lane-place
	@if CHECK_BREAK=1 CHECK_DB=$(LANE_PLACED) openroad -exit -no_init \
	    -log $(LANE_WORK)/check_sram_pins_bad.log scripts/check_sram_pins.tcl; then \
	    echo "check_sram_pins passed a reset SRAM pin register"; exit 1; \
	fi
	@if CHECK_BREAK_FANIN=1 CHECK_DB=$(LANE_PLACED) openroad -exit -no_init \
	    -log $(LANE_WORK)/check_sram_pins_fanin_bad.log scripts/check_sram_pins.tcl; then \
	    echo "check_sram_pins passed a reset flop in the fan-in of a pin register"; exit 1; \
	fi
	@grep -q "^MISS: .* comes from .*RESET_B" $(LANE_WORK)/check_sram_pins_fanin_bad.log || \
	    { echo "check_sram_pins failed on the fan-in copy, but not on its fan-in"; exit 1; }
	@echo "check_sram_pins failed on the reset SRAM pin register and on the reset fan-in flop, as it must"

reset-xcheck:
	scripts/reset_xcheck.sh

# The check must fail when no reset is applied.
reset-xcheck-bad:
	@if scripts/reset_xcheck.sh +no_reset > /dev/null; then \
	    echo "reset_xcheck passed without a reset"; exit 1; \
	fi
	@echo "reset_xcheck failed without a reset, as it must"

# The framer and readout against their copies before the registered read
# select: k-induction, and a bounded run as a second opinion. The deep bound
# runs outside CI: sby -f -d build/readout_equivalence/deep_run
# tests/readout_equivalence/readout_equivalence.sby deep
READOUT_EQUIV := tests/readout_equivalence
READOUT_EQUIV_WORK := build/readout_equivalence
.PHONY: readout-equivalence readout-equivalence-bad
readout-equivalence:
	$(READOUT_EQUIV)/build_model.sh rtl/vattern_readout.v $(READOUT_EQUIV_WORK)/model
	sby -f -j 2 --prefix $(READOUT_EQUIV_WORK)/readout_equivalence $(READOUT_EQUIV)/readout_equivalence.sby induction bmc

# The bounded run must find a difference at the ports once the other-epoch term
# of the overwrite check is inverted in a copy of the readout, and the
# induction must fail on a copy whose entries miss the epoch step at the
# 0x1ff to 0x200 wrap, which no bounded run from reset reaches.
readout-equivalence-bad:
	mkdir -p $(READOUT_EQUIV_WORK)
	sed 's/address_match & ~epoch_match/address_match \& epoch_match/' rtl/vattern_readout.v \
	    > $(READOUT_EQUIV_WORK)/vattern_readout_fault.v
	@if cmp -s rtl/vattern_readout.v $(READOUT_EQUIV_WORK)/vattern_readout_fault.v; then \
	    echo "readout_equivalence found no other-epoch term to invert"; exit 1; \
	fi
	$(READOUT_EQUIV)/build_model.sh $(READOUT_EQUIV_WORK)/vattern_readout_fault.v $(READOUT_EQUIV_WORK)/fault_model --ports-only
	@status=0; sby -f -d $(READOUT_EQUIV_WORK)/fault_run $(READOUT_EQUIV)/readout_equivalence.sby fault \
	    > $(READOUT_EQUIV_WORK)/fault_run.log || status=$$?; \
	if [ $$status -ne 2 ]; then echo "readout_equivalence returned $$status on the inverted term"; exit 1; fi
	@grep -q 'Assert failed' $(READOUT_EQUIV_WORK)/fault_run.log || \
	    { echo "readout_equivalence failed on the inverted term, but on no assertion"; exit 1; }
	sed 's/(target_value\[9\] == next_write_index\[9\])/(target_value[9] == (write_index[9] ? next_write_index[9] : write_index[9]))/' \
	    rtl/vattern_readout.v > $(READOUT_EQUIV_WORK)/vattern_readout_epoch.v
	@if cmp -s rtl/vattern_readout.v $(READOUT_EQUIV_WORK)/vattern_readout_epoch.v; then \
	    echo "readout_equivalence found no epoch step to break"; exit 1; \
	fi
	$(READOUT_EQUIV)/build_model.sh $(READOUT_EQUIV_WORK)/vattern_readout_epoch.v $(READOUT_EQUIV_WORK)/epoch_model
	@status=0; sby -f -d $(READOUT_EQUIV_WORK)/epoch_run $(READOUT_EQUIV)/readout_equivalence.sby fault_induction \
	    > $(READOUT_EQUIV_WORK)/epoch_run.log || status=$$?; \
	if [ $$status -eq 0 ]; then echo "readout_equivalence proved a readout that breaks the epoch at the 0x1ff wrap"; exit 1; fi
	@grep -q 'Assert failed' $(READOUT_EQUIV_WORK)/epoch_run.log || \
	    { echo "readout_equivalence failed on the epoch fault, but on no assertion"; exit 1; }
	@echo "readout_equivalence failed on the inverted other-epoch term and on the epoch fault at the wrap, as it must"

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

PYTHON_EXE ?= python3
OWN_CHECK_WORK := build/owncheck
TM2_CHECK = $(PYTHON_EXE) scripts/check_tm2_spacing.py
TM2_WORK := $(OWN_CHECK_WORK)/tm2
.PHONY: tm2-spacing-top tm2-spacing-lane tm2-spacing-grid tm2-spacing-bad
tm2-spacing-top:
	$(TM2_CHECK) --expect-shapes $(TOP_RESULTS)/6_final.gds

tm2-spacing-lane:
	$(TM2_CHECK) --expect-none $(LANE_RESULTS)/6_final.gds

# The top's TopMetal2 grid before routing, streamed from one stage's database.
TM2_GRID_STAGE ?= 2_floorplan
tm2-spacing-grid:
	mkdir -p $(TM2_WORK)
	GRID_DB=$(TOP_RESULTS)/$(TM2_GRID_STAGE).odb GRID_BOXES=$(TM2_WORK)/grid_$(TM2_GRID_STAGE).txt \
	    openroad -exit -no_init -log $(TM2_WORK)/grid_$(TM2_GRID_STAGE).log tests/tm2_spacing/grid_boxes.tcl
	$(PYTHON_EXE) tests/tm2_spacing/boxes_to_gds.py $(TM2_WORK)/grid_$(TM2_GRID_STAGE).txt \
	    $(TM2_WORK)/grid_$(TM2_GRID_STAGE).gds vattern_top
	$(TM2_CHECK) --expect-shapes $(TM2_WORK)/grid_$(TM2_GRID_STAGE).gds

# The check must pass the legal pairs and report a violation, not an error,
# once the 4 um pairs are added.
tm2-spacing-bad:
	mkdir -p $(TM2_WORK)
	$(PYTHON_EXE) tests/tm2_spacing/make_gds.py --legal-only $(TM2_WORK)/legal.gds
	$(PYTHON_EXE) tests/tm2_spacing/make_gds.py $(TM2_WORK)/bad.gds
	$(TM2_CHECK) $(TM2_WORK)/legal.gds
	@status=0; $(TM2_CHECK) $(TM2_WORK)/bad.gds || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check_tm2_spacing returned $$status on the 4 um pairs"; exit 1; fi
	@echo "check_tm2_spacing failed on the 4 um pairs, as it must"

# The top's own GDS: the assembled one with the lane cell left empty.
TOP_ONLY_GDS := $(TOP_RESULTS)/6_final_top_only.gds
.PHONY: top-only-gds top-only-gds-bad
top-only-gds: top-final
	$(PYTHON_EXE) scripts/top_only_gds.py $(TOP_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final.gds $(TOP_ONLY_GDS)

# Given the lane's GDS as the assembled layout, the script must fail: the lane
# is not placed in it.
top-only-gds-bad:
	@mkdir -p $(OWN_CHECK_WORK)
	@if $(PYTHON_EXE) scripts/top_only_gds.py $(LANE_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final.gds \
	    $(OWN_CHECK_WORK)/bad_top_only.gds; then echo "top_only_gds passed a layout without the lane placed"; exit 1; fi
	@echo "top_only_gds failed on a layout without the lane placed, as it must"

# Utilization at any stage: make top-utilization UTIL_STAGE=6_final
UTIL_STAGE ?= 3_place
.PHONY: lane-utilization top-utilization utilization-bad
lane-utilization:
	mkdir -p $(OWN_CHECK_WORK)
	UTIL_LEVEL=lane UTIL_DB=$(LANE_RESULTS)/$(UTIL_STAGE).odb openroad -exit -no_init \
	    -log $(OWN_CHECK_WORK)/utilization_lane_$(UTIL_STAGE).log scripts/utilization.tcl

top-utilization:
	mkdir -p $(OWN_CHECK_WORK)
	UTIL_LEVEL=top UTIL_DB=$(TOP_RESULTS)/$(UTIL_STAGE).odb openroad -exit -no_init \
	    -log $(OWN_CHECK_WORK)/utilization_top_$(UTIL_STAGE).log scripts/utilization.tcl

# The script must fail when held to a bound below the lane's figure.
utilization-bad:
	mkdir -p $(OWN_CHECK_WORK)
	@if UTIL_MAX=30 UTIL_LEVEL=lane UTIL_DB=$(LANE_RESULTS)/$(UTIL_STAGE).odb openroad -exit -no_init \
	    -log $(OWN_CHECK_WORK)/utilization_bad.log scripts/utilization.tcl; then \
	    echo "utilization passed a bound of 30%"; exit 1; \
	fi
	@grep -q "above 30%" $(OWN_CHECK_WORK)/utilization_bad.log || { echo "utilization did not measure"; exit 1; }
	@echo "utilization failed on a bound of 30%, as it must"

.PHONY: latency-report latency-report-bad
latency-report:
	scripts/latency_report.sh

# The report must fail on a copy of the workload log in which channel 7 is
# three cycles late.
latency-report-bad: latency-report
	awk '$$1 == "LATENCY" && $$3 == 7 { $$7 += 3 } { print }' build/latency/workload.log > build/latency/bad.log
	@if scripts/latency_report.sh --log build/latency/bad.log; then \
	    echo "latency_report passed a late channel"; exit 1; \
	fi
	@echo "latency_report failed on the late channel, as it must"

# BUS LAYERS
# Routed wire of each bus of the bus plan at the top, by layer, and its nets
# with wire over an SRAM (scripts/bus_layers.py).
BUS_LAYERS_WORK := build/bus_layers
.PHONY: bus-layers bus-layers-bad
bus-layers: top-final lane-final
	BUS_TOP_ODB=$(TOP_RESULTS)/6_final.odb BUS_LANE_ODB=$(LANE_RESULTS)/6_final.odb BUS_OUT=$(BUS_LAYERS_WORK) \
	    openroad -python -no_init -exit scripts/bus_layers.py 2>&1 | tee $(BUS_LAYERS_WORK).log; \
	    grep -q '^BUS LAYERS DONE' $(BUS_LAYERS_WORK).log

# The report must refuse the placed top, whose buses carry no routed wire.
bus-layers-bad: top-place lane-final
	@if BUS_TOP_ODB=$(TOP_RESULTS)/3_place.odb BUS_LANE_ODB=$(LANE_RESULTS)/6_final.odb BUS_OUT=$(BUS_LAYERS_WORK)_bad \
	    openroad -python -no_init -exit scripts/bus_layers.py > $(BUS_LAYERS_WORK)_bad.log 2>&1 && \
	    grep -q '^BUS LAYERS DONE' $(BUS_LAYERS_WORK)_bad.log; then \
	    echo "bus_layers passed the placed top"; exit 1; \
	fi
	@grep -q 'carry no routed wire' $(BUS_LAYERS_WORK)_bad.log || { cat $(BUS_LAYERS_WORK)_bad.log; exit 1; }
	@echo "bus_layers refused the placed top, as it must"

# STRICTER ANTENNA DECK
# The kit's antenna deck with diffusion counted only where it joins below the
# metal judged (scripts/antenna_strict.sh); fails on a gate shape over 220.
ANTENNA_STRICT_WORK := build/antenna_strict
.PHONY: antenna-strict-lane antenna-strict-top antenna-strict-bad
antenna-strict-lane: lane-final
	scripts/antenna_strict.sh $(LANE_RESULTS)/6_final.gds vattern_lane $(ANTENNA_STRICT_WORK)/lane

antenna-strict-top: top-final
	scripts/antenna_strict.sh $(TOP_RESULTS)/6_final.gds vattern_top $(ANTENNA_STRICT_WORK)/top

# The report reader must fail on a report with one gate shape at 230.5.
antenna-strict-bad:
	mkdir -p $(ANTENNA_STRICT_WORK)
	printf '%s\n' '<?xml version="1.0" encoding="utf-8"?>' '<report-database><items><item>' \
	    "<category>'Ant.b_Metal2'</category><cell>vattern_lane</cell><values>" \
	    '<value>polygon: (1,1;1,2;2,2;2,1)</value><value>[#m2_ratio] float: 230.5</value>' \
	    '</values></item></items></report-database>' > $(ANTENNA_STRICT_WORK)/bad.lyrdb
	@if scripts/antenna_strict.sh --report $(ANTENNA_STRICT_WORK)/bad.lyrdb > $(ANTENNA_STRICT_WORK)/bad.log 2>&1; then \
	    echo "antenna_strict passed a gate shape at 230.5"; exit 1; \
	fi
	@grep -q '1 gate shapes over 220' $(ANTENNA_STRICT_WORK)/bad.log || { cat $(ANTENNA_STRICT_WORK)/bad.log; exit 1; }
	@echo "antenna_strict failed on the gate shape at 230.5, as it must"

# The workload run on the routed netlists: the top's, with the lane's netlist
# under each of the four lane instances.
.PHONY: latency-gate latency-gate-bad
latency-gate: top-final lane-final
	scripts/latency_report.sh --gate $(TOP_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.v

# The run must refuse a top netlist in which one lane instance is not the lane.
latency-gate-bad: top-final lane-final
	mkdir -p $(OWN_CHECK_WORK)
	sed '0,/^ *vattern_lane u_lane2 /s//  vattern_lane_copy u_lane2 /' $(TOP_RESULTS)/6_final.v > $(OWN_CHECK_WORK)/latency_gate_bad.v
	@if scripts/latency_report.sh --gate $(OWN_CHECK_WORK)/latency_gate_bad.v $(LANE_RESULTS)/6_final.v \
	    > $(OWN_CHECK_WORK)/latency_gate_bad.log 2>&1; then \
	    echo "latency_report passed a top netlist with three lane instances"; exit 1; \
	fi
	@grep -q '3 lane instances' $(OWN_CHECK_WORK)/latency_gate_bad.log || { cat $(OWN_CHECK_WORK)/latency_gate_bad.log; exit 1; }
	@echo "latency_report refused the top netlist with three lane instances, as it must"

# SCAN ORDER
# The check must fail when the west strip segment of chain 0 follows u_lane2
# in its copy of the placed database.
.PHONY: top-check-floorplan-bad
top-check-floorplan-bad: top-place
	@if CHECK_STAGE=place CHECK_SWAP_SEGMENTS=1 CHECK_DB=$(TOP_RESULTS)/3_place.odb TOP_LANE_VIEWS=$(TOP_LANE_VIEWS) \
	    openroad -exit -no_init -log $(TOP_WORK)/check_place_bad.log scripts/check_top_floorplan.tcl > /dev/null; then \
	    echo "check_top_floorplan passed a chain that runs back west"; exit 1; \
	fi
	@grep -q "steps .* um west from u_lane2" $(TOP_WORK)/check_place_bad.log || \
	    { echo "check_top_floorplan failed, but not on the step back west"; exit 1; }
	@echo "check_top_floorplan failed on the chain that runs back west, as it must"

# CLOCK INSERTION
# Arrival and skew at the register clock pins of each routed level, at both
# corners on the level's extracted parasitics.
INSERTION_WORK := $(OWN_CHECK_WORK)/clock_insertion
LANE_INSERTION = INSERTION_LEVEL=lane INSERTION_DB=$(LANE_RESULTS)/6_final.odb INSERTION_SPEF=$(LANE_RC_SPEF) \
    INSERTION_SDC=constraints/vattern_lane_func.sdc
TOP_INSERTION = INSERTION_LEVEL=top INSERTION_DB=$(TOP_RESULTS)/6_final.odb INSERTION_SPEF=$(TOP_RC_SPEF) \
    INSERTION_SDC=constraints/vattern_top_func.sdc INSERTION_LANE_VIEWS=$(TOP_BACKEND_VIEWS)
.PHONY: lane-clock-insertion top-clock-insertion clock-insertion-bad
lane-clock-insertion: lane-rc-spef
	mkdir -p $(INSERTION_WORK)
	$(LANE_INSERTION) INSERTION_CSV=$(INSERTION_WORK)/lane.csv openroad -exit -no_init -threads 2 \
	    -log $(INSERTION_WORK)/lane.log scripts/clock_insertion.tcl

top-clock-insertion: top-rc-spef
	mkdir -p $(INSERTION_WORK)
	$(TOP_INSERTION) INSERTION_CSV=$(INSERTION_WORK)/top.csv openroad -exit -no_init -threads 2 \
	    -log $(INSERTION_WORK)/top.log scripts/clock_insertion.tcl

# The script must fail without a SPEF, and when the lane's clk port is cut
# from its net in its copy of the database.
clock-insertion-bad:
	mkdir -p $(INSERTION_WORK)
	@if $(LANE_INSERTION) INSERTION_SPEF= INSERTION_CSV=$(INSERTION_WORK)/bad.csv openroad -exit -no_init -threads 2 \
	    -log $(INSERTION_WORK)/bad_spef.log scripts/clock_insertion.tcl > /dev/null; then \
	    echo "clock_insertion passed without a SPEF"; exit 1; \
	fi
	@if $(LANE_INSERTION) INSERTION_BREAK=1 INSERTION_CSV=$(INSERTION_WORK)/bad.csv openroad -exit -no_init -threads 2 \
	    -log $(INSERTION_WORK)/bad_clock.log scripts/clock_insertion.tcl > /dev/null; then \
	    echo "clock_insertion passed a clock that reaches no register"; exit 1; \
	fi
	@grep -q "no registers of clk" $(INSERTION_WORK)/bad_clock.log || \
	    { echo "clock_insertion failed, but not on the missing registers"; exit 1; }
	@echo "clock_insertion failed without a SPEF and without a clock, as it must"

# CLOCK TRUNK WIRES
# Layer and width of every routed trunk wire at the top (clock_trunk_wires.py).
.PHONY: top-clock-trunk-wires clock-trunk-wires-bad
top-clock-trunk-wires: top-final
	TRUNK_DB=$(TOP_RESULTS)/6_final.odb openroad -python -no_init -exit scripts/clock_trunk_wires.py 2>&1 | \
	    tee $(TOP_WORK)/clock_trunk_wires.log; grep -q '^CLOCK TRUNK WIRES PASS' $(TOP_WORK)/clock_trunk_wires.log

# The check must refuse the top after the clock tree, whose trunk has no wire
# yet, and the routed top with the root net's longest Metal5 segment left out
# of its view.
clock-trunk-wires-bad: top-final
	@if TRUNK_DB=$(TOP_RESULTS)/4_cts.odb openroad -python -no_init -exit scripts/clock_trunk_wires.py \
	    > $(TOP_WORK)/clock_trunk_wires_bad.log 2>&1 && grep -q '^CLOCK TRUNK WIRES PASS' $(TOP_WORK)/clock_trunk_wires_bad.log; then \
	    echo "clock_trunk_wires passed a trunk without wires"; exit 1; \
	fi
	@grep -q 'carries no routed wire' $(TOP_WORK)/clock_trunk_wires_bad.log || { cat $(TOP_WORK)/clock_trunk_wires_bad.log; exit 1; }
	@if TRUNK_BREAK=1 TRUNK_DB=$(TOP_RESULTS)/6_final.odb openroad -python -no_init -exit scripts/clock_trunk_wires.py \
	    > $(TOP_WORK)/clock_trunk_wires_open.log 2>&1 && grep -q '^CLOCK TRUNK WIRES PASS' $(TOP_WORK)/clock_trunk_wires_open.log; then \
	    echo "clock_trunk_wires passed an open root net"; exit 1; \
	fi
	@grep -q '^clk_trunk_root: open' $(TOP_WORK)/clock_trunk_wires_open.log || { cat $(TOP_WORK)/clock_trunk_wires_open.log; exit 1; }
	@echo "clock_trunk_wires refused the trunk without wires and the open root net, as it must"

# SPARES
# Every spare of the placed database kept on the final layout, and every
# logic cell within reach of a group (scripts/check_spares.tcl).
SPARE_REACH_LIMIT := 150
LANE_SPARES = SPARE_PLACED=$(LANE_RESULTS)/3_place.odb SPARE_FINAL=$(LANE_RESULTS)/6_final.odb
TOP_SPARES = SPARE_PLACED=$(TOP_RESULTS)/3_place.odb SPARE_FINAL=$(TOP_RESULTS)/6_final.odb
.PHONY: lane-check-spares top-check-spares check-spares-bad
lane-check-spares:
	mkdir -p $(OWN_CHECK_WORK)
	$(LANE_SPARES) SPARE_REACH_LIMIT=$(SPARE_REACH_LIMIT) openroad -exit -no_init \
	    -log $(OWN_CHECK_WORK)/spares_lane.log scripts/check_spares.tcl

top-check-spares:
	mkdir -p $(OWN_CHECK_WORK)
	$(TOP_SPARES) SPARE_REACH_LIMIT=$(SPARE_REACH_LIMIT) openroad -exit -no_init \
	    -log $(OWN_CHECK_WORK)/spares_top.log scripts/check_spares.tcl

# The check must fail when one spare is moved by a site in its copy of the
# lane, and when the lane is held to a reach of 50 um.
check-spares-bad:
	mkdir -p $(OWN_CHECK_WORK)
	@if $(LANE_SPARES) SPARE_REACH_LIMIT=$(SPARE_REACH_LIMIT) SPARE_BREAK=move openroad -exit -no_init \
	    -log $(OWN_CHECK_WORK)/spares_moved.log scripts/check_spares.tcl > /dev/null; then \
	    echo "check_spares passed a moved spare"; exit 1; \
	fi
	@grep -q "changed from" $(OWN_CHECK_WORK)/spares_moved.log || { echo "check_spares did not compare the spares"; exit 1; }
	@if $(LANE_SPARES) SPARE_REACH_LIMIT=50 openroad -exit -no_init \
	    -log $(OWN_CHECK_WORK)/spares_reach.log scripts/check_spares.tcl > /dev/null; then \
	    echo "check_spares passed a reach of 50 um"; exit 1; \
	fi
	@grep -q "from the nearest spare group" $(OWN_CHECK_WORK)/spares_reach.log || { echo "check_spares did not measure the reach"; exit 1; }
	@echo "check_spares failed on the moved spare and on a reach of 50 um, as it must"

# The integration notes' table of spare groups, from the final layouts
.PHONY: spare-table
spare-table:
	SPARE_TABLE=doc/spare_groups.rst SPARE_LANE_DB=$(LANE_RESULTS)/6_final.odb SPARE_TOP_DB=$(TOP_RESULTS)/6_final.odb \
	    openroad -exit -no_init scripts/spare_table.tcl

# Pictures of each level with its spare groups marked, from one stage's databases
SPARE_PICTURE_STAGE ?= 6_final
.PHONY: spare-pictures
spare-pictures:
	SHAPES_DB=$(LANE_RESULTS)/$(SPARE_PICTURE_STAGE).odb SHAPES_OUT=$(LANE_WORK)/spare_shapes.txt \
	    openroad -exit -no_init scripts/spare_shapes.tcl
	python3 scripts/spare_picture.py $(LANE_WORK)/spare_shapes.txt $(LANE_WORK)/vattern_lane_spares.png
	SHAPES_DB=$(TOP_RESULTS)/$(SPARE_PICTURE_STAGE).odb SHAPES_OUT=$(TOP_WORK)/spare_shapes.txt \
	    openroad -exit -no_init scripts/spare_shapes.tcl
	python3 scripts/spare_picture.py $(TOP_WORK)/spare_shapes.txt $(TOP_WORK)/vattern_top_spares.png

# FLAT TIMING
# Both levels timed as one netlist, each lane copy with its own SPEF path.
# FLAT_TOP_PLACED times a placed top with estimated parasitics instead.
FLAT_WORK := build/flat
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RC_SPEF)
FLAT_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
FLAT_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
FLAT_LANE_SPEF ?= $(LANE_RC_SPEF)
FLAT_LANE_ODB ?= $(LANE_RESULTS)/6_final.odb
FLAT_TOP_PLACED ?=
FLAT_OPTIONS ?= --fail-on-violation
FLAT_INPUTS = TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TOP_ODB=$(FLAT_TOP_ODB) \
    LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_SPEF=$(FLAT_LANE_SPEF) LANE_ODB=$(FLAT_LANE_ODB)
FLAT_SCRIPT = scripts/flat_timing.sh $(FLAT_OPTIONS) $(if $(FLAT_TOP_PLACED),--top-placed $(FLAT_TOP_PLACED))
FLAT_RESULT = $(FLAT_WORK)/$(if $(FLAT_TOP_PLACED),flat-placed,flat-final)

.PHONY: flat-timing bus-segments flat-timing-bad
flat-timing:
	$(FLAT_INPUTS) $(FLAT_SCRIPT) $(FLAT_RESULT)

# The segments are timed in the same sessions, one table a corner and mode.
bus-segments: flat-timing
	column -s, -t $(FLAT_RESULT)/bus_segments.csv

# The bus plan's segment table (doc/bus_plan.rst) from a flat run's segments.
.PHONY: bus-plan-table
bus-plan-table:
	$(PYTHON_EXE) scripts/bus_plan_table.py $(FLAT_RESULT)/bus_segments.csv

# The run must fail on annotation when one net of the lane SPEF is renamed,
# so that its parasitics reach no net in any lane copy.
flat-timing-bad:
	mkdir -p $(FLAT_WORK)/bad
	awk '!done && /^\*[0-9]+ net[0-9]+$$/ { $$2 = "no_such_net"; done = 1 } { print }' \
	    $(FLAT_LANE_SPEF) > $(FLAT_WORK)/bad/vattern_lane_renamed.spef
	@if $(FLAT_INPUTS) LANE_SPEF=$(FLAT_WORK)/bad/vattern_lane_renamed.spef \
	    $(FLAT_SCRIPT) $(FLAT_WORK)/bad/run > $(FLAT_WORK)/bad/run.log 2>&1; then \
	    echo "flat_timing passed a lane SPEF with a renamed net"; exit 1; \
	fi
	@grep -q 'drivers without full parasitics' $(FLAT_WORK)/bad/run.log || \
	    { echo "flat_timing failed on the renamed net, but not on annotation"; exit 1; }
	@echo "flat_timing failed on the renamed lane SPEF net, as it must"

# The run must fail on an unconstrained endpoint: a copy of the constraints
# without the reset pins' bound leaves the SRAM enable's synchronizer open.
.PHONY: flat-timing-unconstrained-bad
flat-timing-unconstrained-bad:
	mkdir -p $(FLAT_WORK)/bad_sdc
	cp constraints/vattern_top_func.sdc constraints/vattern_top_shift.sdc $(FLAT_WORK)/bad_sdc/
	sed -i '/^set_max_delay .*get_ports {rst_n presetn}/d' $(FLAT_WORK)/bad_sdc/vattern_top_func.sdc
	@if FLAT_SDC_DIR=$(FLAT_WORK)/bad_sdc $(FLAT_INPUTS) $(FLAT_SCRIPT) $(FLAT_WORK)/bad_sdc/run > $(FLAT_WORK)/bad_sdc/run.log 2>&1; then \
	    echo "flat_timing passed constraints without the reset bound"; exit 1; \
	fi
	@grep -q 'unconstrained endpoints' $(FLAT_WORK)/bad_sdc/run.log || \
	    { echo "flat_timing failed without the reset bound, but not on unconstrained endpoints"; exit 1; }
	@echo "flat_timing failed on the unconstrained endpoints, as it must"

# SIGN-OFF
# Rebuilds both levels to GDS from the committed files, runs the sign-off
# command on each level and the project's own checks on the final layouts.
# It takes hours; make -k signoff runs every part even after a miss.
# SIGNOFF_ARGS=--record writes the figures of the run to runs/signoff.csv.
SIGNOFF_THREADS := 8
SIGNOFF_ARGS ?=
.PHONY: signoff lane-signoff top-signoff final-checks
lane-signoff: lane-final
	signoff run signoff/vattern_lane.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

top-signoff: top-final top-backend-views lane-signoff
	signoff run signoff/vattern_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

final-checks: top-final
	$(MAKE) -j1 lane-scan-sim top-scan-sim reset-xcheck latency-report latency-gate latency-gate-bad
	$(MAKE) -j1 tm2-spacing-lane tm2-spacing-top
	$(MAKE) -j1 lane-utilization top-utilization UTIL_STAGE=6_final
	$(MAKE) -j1 lane-rc-spef top-rc-spef
	$(MAKE) -j1 lane-clock-insertion top-clock-insertion clock-insertion-bad
	$(MAKE) -j1 top-clock-trunk-wires clock-trunk-wires-bad
	$(MAKE) -j1 flat-timing bus-layers bus-layers-bad
	$(MAKE) -j1 top-only-gds
	$(MAKE) -j1 antenna-strict-bad antenna-strict-lane antenna-strict-top
	$(MAKE) -j1 lane-check-spares top-check-spares check-spares-bad

signoff: lane-signoff top-signoff final-checks handoff

# FUNCTION
FUNCTION_THREADS := 8
.PHONY: top-function lane-function
top-function:
	signoff run signoff/vattern_top.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_THREADS) --out build/function/top

lane-function:
	signoff run signoff/vattern_lane.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_THREADS) --out build/function/lane

# CONTINUOUS INTEGRATION
# The function checks and the flow run side by side: 8 and 6 threads.
.PHONY: ci ci-function ci-flow
ci-function:
	$(MAKE) -j1 top-function
	$(MAKE) -j1 lane-function
	$(MAKE) -j1 reset-xcheck
	$(MAKE) -j1 reset-xcheck-bad
	$(MAKE) -j1 readout-equivalence
	$(MAKE) -j1 readout-equivalence-bad

ci-flow:
	$(MAKE) -j1 ci-lane
	$(MAKE) -j1 lane-check-floorplan-bad lane-check-sram-pins check-sram-pins-bad
	$(MAKE) -j1 top-check-floorplan top-check-floorplan-bad top-check-sram-pins top-early
	$(MAKE) -j1 lane-scan-sim scan-sim-bad top-scan-sim
	$(MAKE) -j1 lane-utilization top-utilization utilization-bad tm2-spacing-grid tm2-spacing-bad antenna-strict-bad

ci:
	$(MAKE) -j2 ci-function ci-flow
