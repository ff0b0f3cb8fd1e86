# TOP
TOP_THREADS := 4
TOP_WORK := build/top
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/vattern_top/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
    WORK_HOME=$(CURDIR)/$(TOP_WORK) NUM_CORES=$(TOP_THREADS)

# The lane's views come from its placed database until the routed one exists.
LANE_ABSTRACT_SOURCE ?= 3_place
TOP_LANE_VIEWS := $(TOP_WORK)/lane_views

TOP_CONSTRAINTS := constraints/vattern_top_func.sdc flow/top/vattern_top.sdc
TOP_SYNTH_INPUTS := $(sort $(wildcard rtl/*.v)) flow/top/config.mk $(TOP_CONSTRAINTS) \
    $(TOP_STAMPS)/lane_views
TOP_SIZE_INPUTS := $(TOP_STAMPS)/synth flow/top/size.tcl
TOP_FLOORPLAN_INPUTS := $(TOP_STAMPS)/size flow/top/macro_place.tcl flow/top/pins.tcl \
    flow/top/rows.tcl flow/top/pdn.tcl flow/common/scan_replace.tcl \
    flow/common/make_tracks.tcl flow/common/fastroute.tcl
TOP_PLACE_INPUTS := $(TOP_STAMPS)/floorplan flow/top/scan_stitch.tcl flow/top/lift_cells.tcl

.PHONY: top top-lane-views top-synth top-size top-floorplan top-place
top: top-place

# Each corner's Liberty is written in a session of its own.
top-lane-views: lane-place
	$(call run_stage,$(TOP_STAMPS)/lane_views,$(LANE_RESULTS)/$(LANE_ABSTRACT_SOURCE).odb flow/top/lane_views.tcl,,$(TOP_LANE_VIEWS)/vattern_lane_typ.lib,\
	    mkdir -p $(TOP_LANE_VIEWS) && for corner in slow fast typ; do \
	        VIEW_CORNER=$$corner VIEW_DIR=$(TOP_LANE_VIEWS) LANE_ODB=$(LANE_RESULTS)/$(LANE_ABSTRACT_SOURCE).odb \
	        openroad -exit -no_init -log $(TOP_LANE_VIEWS)/$$corner.log flow/top/lane_views.tcl || exit 1; done)

top-synth: top-lane-views
	$(call run_stage,$(TOP_STAMPS)/synth,$(TOP_SYNTH_INPUTS),$(TOP_THREADS),$(TOP_RESULTS)/1_synth.odb,\
	    $(TOP_FLOW) clean_synth && $(TOP_FLOW) synth)

# The die is solved from the synthesized area and handed to the flow as
# DIE_AREA and CORE_AREA in floorplan.mk.
top-size: top-synth
	$(call run_stage,$(TOP_STAMPS)/size,$(TOP_SIZE_INPUTS),,$(TOP_WORK)/floorplan.mk,\
	    SYNTH_ODB=$(TOP_RESULTS)/1_synth.odb FLOORPLAN_MK=$(TOP_WORK)/floorplan.mk \
	    openroad -exit -no_init -log $(TOP_WORK)/size.log flow/top/size.tcl)

top-floorplan: top-size
	$(call run_stage,$(TOP_STAMPS)/floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_THREADS),$(TOP_RESULTS)/2_floorplan.odb,\
	    $(TOP_FLOW) clean_floorplan && $(TOP_FLOW) do-floorplan)

top-place: top-floorplan
	$(call run_stage,$(TOP_STAMPS)/place,$(TOP_PLACE_INPUTS),$(TOP_THREADS),$(TOP_RESULTS)/3_place.odb,\
	    $(TOP_FLOW) clean_place && $(TOP_FLOW) do-place)

# TOP CHECKS
.PHONY: top-timing top-check-floorplan top-early
top-timing: top-place
	TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_SDC=constraints/vattern_top_func.sdc TOP_LANE_VIEWS=$(TOP_LANE_VIEWS) \
	    openroad -exit -no_init -threads $(TOP_THREADS) -log $(TOP_WORK)/timing.log flow/top/report_timing.tcl

# The starting utilization is held on the floorplan, the rest on the placement.
top-check-floorplan: top-place
	CHECK_STAGE=floorplan CHECK_DB=$(TOP_RESULTS)/2_floorplan.odb TOP_LANE_VIEWS=$(TOP_LANE_VIEWS) \
	    openroad -exit -no_init -log $(TOP_WORK)/check_floorplan.log scripts/check_top_floorplan.tcl
	CHECK_STAGE=place CHECK_DB=$(TOP_RESULTS)/3_place.odb TOP_LANE_VIEWS=$(TOP_LANE_VIEWS) \
	    openroad -exit -no_init -log $(TOP_WORK)/check_place.log scripts/check_top_floorplan.tcl

top-early: top-place
	signoff run signoff/vattern_top.toml --early $(TOP_RESULTS)/3_place.odb -j $(TOP_THREADS) --out $(TOP_WORK)/early

.PHONY: top-picture
top-picture: top-place
	PICTURE_DB=$(CURDIR)/$(TOP_RESULTS)/3_place.odb PICTURE_PNG=$(CURDIR)/$(TOP_WORK)/vattern_top_place.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/common/picture.tcl
