# TOP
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
TOP_PLACE_INPUTS := $(TOP_STAMPS)/floorplan flow/top/scan_stitch.tcl flow/top/lift_cells.tcl \
    flow/top/pre_global_place.tcl flow/top/post_global_place.tcl flow/top/scan_enable_tree.tcl \
    flow/common/corner_rc.tcl flow/common/spares.tcl scripts/spare_plan.py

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
	signoff run signoff/vattern_top.toml --early $(TOP_RESULTS)/3_place.odb -D lane_views=$(TOP_LANE_VIEWS) -j $(TOP_THREADS) --out $(TOP_WORK)/early

.PHONY: top-picture
top-picture: top-place
	PICTURE_DB=$(CURDIR)/$(TOP_RESULTS)/3_place.odb PICTURE_PNG=$(CURDIR)/$(TOP_WORK)/vattern_top_place.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/common/picture.tcl

# TOP BACK END
# The stages after placement time the lanes by views of their own, written
# from a later lane stage than the placement's, so that the lane clock
# insertion is real. Their folder is apart from the placement's views.
LANE_BACKEND_SOURCE ?= 6_final
TOP_BACKEND_VIEWS := $(TOP_WORK)/lane_views_$(LANE_BACKEND_SOURCE)
# Fill cells after routing. The decaps go in before it (flow/common/decaps.tcl).
TOP_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
TOP_BACKEND_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/backend.mk \
    WORK_HOME=$(CURDIR)/$(TOP_WORK) NUM_CORES=$(TOP_THREADS) LANE_VIEWS=$(CURDIR)/$(TOP_BACKEND_VIEWS) \
    LANE_GDS=$(CURDIR)/$(LANE_RESULTS)/6_final.gds

TOP_CTS_INPUTS := $(TOP_STAMPS)/place $(TOP_STAMPS)/backend_views flow/top/backend.mk \
    flow/top/pre_cts.tcl flow/top/clock_trunk.tcl flow/top/post_cts.tcl flow/top/move_to_band.tcl \
    flow/top/clock_balance.tcl
TOP_GLOBAL_ROUTE_INPUTS := $(TOP_STAMPS)/cts flow/top/pre_global_route.tcl flow/top/grt_adjust.tcl \
    flow/top/post_global_route.tcl flow/top/clock_balance.tcl flow/top/move_to_band.tcl

LANE_STAGE_4_cts := lane-cts
LANE_STAGE_5_1_grt := lane-global-route

.PHONY: top-backend-views top-cts top-global-route
# The routed lane's views are timed on its parasitics as sign-off extracts
# them, scaled for each view's corner.
LANE_BACKEND_SPEF := $(if $(filter 6_final,$(LANE_BACKEND_SOURCE)),$(LANE_RC_SPEF))
LANE_STAGE_6_final := lane-rc-spef

top-backend-views: $(LANE_STAGE_$(LANE_BACKEND_SOURCE))
	$(call run_stage,$(TOP_STAMPS)/backend_views,$(LANE_RESULTS)/$(LANE_BACKEND_SOURCE).odb $(LANE_BACKEND_SPEF) flow/top/lane_views.tcl $(CORNER_RC_SCRIPTS),,$(TOP_BACKEND_VIEWS)/vattern_lane_typ.lib,\
	    mkdir -p $(TOP_BACKEND_VIEWS) && for corner in slow fast typ; do \
	        VIEW_CORNER=$$corner VIEW_DIR=$(TOP_BACKEND_VIEWS) LANE_ODB=$(LANE_RESULTS)/$(LANE_BACKEND_SOURCE).odb \
	        LANE_SPEF=$(LANE_BACKEND_SPEF) openroad -exit -no_init -log $(TOP_BACKEND_VIEWS)/$$corner.log flow/top/lane_views.tcl || exit 1; done)

top-cts: top-place top-backend-views
	$(call run_stage,$(TOP_STAMPS)/cts,$(TOP_CTS_INPUTS),$(TOP_THREADS),$(TOP_RESULTS)/4_cts.odb,\
	    $(TOP_BACKEND_FLOW) clean_cts && $(TOP_BACKEND_FLOW) do-cts)

top-global-route: top-cts
	$(call run_stage,$(TOP_STAMPS)/global_route,$(TOP_GLOBAL_ROUTE_INPUTS),$(TOP_THREADS),$(TOP_RESULTS)/5_1_grt.odb,\
	    $(TOP_BACKEND_FLOW) clean_route && $(TOP_BACKEND_FLOW) do-5_1_grt)

TOP_ROUTE_INPUTS := $(TOP_STAMPS)/global_route flow/common/pre_detail_route.tcl flow/common/decaps.tcl
TOP_ECO_INPUTS := $(TOP_STAMPS)/route flow/top/eco.tcl flow/top/move_to_band.tcl \
    flow/top/grt_adjust.tcl flow/common/fastroute.tcl flow/top/clock_balance.tcl $(CORNER_RC_SCRIPTS) \
    flow/common/antenna_diodes.tcl flow/top/antenna_pins.txt scripts/clock_trunk_wires.py flow/common/decaps.tcl flow/common/fill.tcl
TOP_FINAL_INPUTS := $(TOP_STAMPS)/eco $(LANE_STAMPS)/final

.PHONY: top-route top-eco top-final
top-route: top-global-route
	$(call run_stage,$(TOP_STAMPS)/route,$(TOP_ROUTE_INPUTS),$(TOP_THREADS),$(TOP_RESULTS)/5_route_pre_eco.odb,\
	    $(TOP_BACKEND_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	    cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_pre_eco.odb)

# The ECO reads the routed database as the route stage left it and writes
# the one that the final stage reads. It times each corner on the RC that
# sign-off uses there, with clock reconvergence pessimism removed as
# sign-off removes it. The hold margin covers the reroute. The setup margin
# also covers the lanes' registers, which flat timing sees up to 0.25 ns after
# the top's where the top alone sees them through the lanes' views, and which
# move the mean arrival that the port budgets count from (run top-route-5).
TOP_ECO_MARGINS := SETUP_MARGIN=0.3 HOLD_MARGIN=0.05
top-eco: top-route
	$(call run_stage,$(TOP_STAMPS)/eco,$(TOP_ECO_INPUTS),$(TOP_THREADS) $(TOP_ECO_MARGINS),$(TOP_RESULTS)/5_4_eco.odb,\
	    EXTRACT_DB=$(TOP_RESULTS)/5_route_pre_eco.odb EXTRACT_SPEF=$(TOP_RESULTS)/5_route_pre_eco.spef \
	    openroad -exit -no_init -threads $(TOP_THREADS) -log $(TOP_WORK)/eco_extract.log flow/common/extract_spef.tcl && \
	    ECO_IN=$(TOP_RESULTS)/5_route_pre_eco.odb ECO_SPEF=$(TOP_RESULTS)/5_route_pre_eco.spef \
	    ECO_OUT=$(TOP_RESULTS)/5_4_eco.odb ANTENNA_PINS=flow/top/antenna_pins.txt \
	    TOP_SDC=flow/top/vattern_top.sdc TOP_FUNC_SDC=constraints/vattern_top_func.sdc \
	    TOP_LANE_VIEWS=$(TOP_BACKEND_VIEWS) FILL_CELLS="$(TOP_FILL_CELLS)" $(TOP_ECO_MARGINS) \
	    openroad -exit -no_init -threads $(TOP_THREADS) -log $(TOP_WORK)/eco.log flow/top/eco.tcl && \
	    cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb)

# The top's parasitics as sign-off extracts them, for flat timing.
TOP_RC_SPEF := $(TOP_RESULTS)/6_final_rc.spef
.PHONY: top-rc-spef
top-rc-spef: top-final
	$(call run_stage,$(TOP_STAMPS)/rc_spef,$(TOP_STAMPS)/final $(CORNER_RC_SCRIPTS),,$(TOP_RC_SPEF),\
	    EXTRACT_DB=$(TOP_RESULTS)/6_final.odb EXTRACT_SPEF=$(TOP_RC_SPEF) \
	    openroad -exit -no_init -threads $(TOP_THREADS) -log $(TOP_WORK)/rc_spef.log flow/common/extract_spef.tcl)

# The top's GDS holds the routed lane's, so it is the assembled block.
top-final: top-eco lane-final
	$(call run_stage,$(TOP_STAMPS)/final,$(TOP_FINAL_INPUTS),$(TOP_THREADS),$(TOP_RESULTS)/6_final.gds,\
	    $(TOP_BACKEND_FLOW) do-finish && $(TOP_BACKEND_FLOW) do-gds)

# Timing of one back-end stage at both corners: make top-stage-timing TOP_TIMING_STAGE=5_1_grt
TOP_TIMING_STAGE ?= 4_cts
.PHONY: top-stage-timing
top-stage-timing:
	TOP_DB=$(TOP_RESULTS)/$(TOP_TIMING_STAGE).odb TOP_SDC=flow/top/vattern_top.sdc TOP_FUNC_SDC=constraints/vattern_top_func.sdc \
	    TOP_LANE_VIEWS=$(TOP_BACKEND_VIEWS) openroad -exit -no_init -threads $(TOP_THREADS) \
	    -log $(TOP_WORK)/timing_$(TOP_TIMING_STAGE).log flow/top/report_stage.tcl

.PHONY: top-stage-picture top-clock-picture
top-stage-picture:
	PICTURE_DB=$(CURDIR)/$(TOP_RESULTS)/$(TOP_TIMING_STAGE).odb PICTURE_PNG=$(CURDIR)/$(TOP_WORK)/vattern_top_$(TOP_TIMING_STAGE).png \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/picture.tcl

# The clock nets alone: the trunk in the north band and the leaf trees.
top-clock-picture:
	PICTURE_CLOCK=1 PICTURE_DB=$(CURDIR)/$(TOP_RESULTS)/$(TOP_TIMING_STAGE).odb \
	    PICTURE_PNG=$(CURDIR)/$(TOP_WORK)/vattern_top_$(TOP_TIMING_STAGE)_clock.png \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/picture.tcl

# HAND-OFF
# Every hand-off file is listed as its path in build/handoff and the results
# that it comes from, so that the copies, the input check and the manifest
# read one list.
HANDOFF := build/handoff
LANE_HANDOFF := $(HANDOFF)/vattern_lane
TOP_HANDOFF := $(HANDOFF)/vattern_top
HANDOFF_MANIFEST := $(HANDOFF)/MANIFEST.txt
HANDOFF_CORNERS := slow typ fast
comma := ,

LANE_HANDOFF_COPIES = vattern_lane/vattern_lane.gds=$(LANE_RESULTS)/6_final.gds \
    vattern_lane/vattern_lane.lef=$(TOP_BACKEND_VIEWS)/vattern_lane.lef \
    $(foreach corner,$(HANDOFF_CORNERS),vattern_lane/vattern_lane_$(corner).lib=$(TOP_BACKEND_VIEWS)/vattern_lane_$(corner).lib) \
    vattern_lane/vattern_lane.v=$(LANE_RESULTS)/6_final.v \
    $(foreach corner,$(HANDOFF_CORNERS),vattern_lane/vattern_lane_$(corner).spef=$(basename $(LANE_RC_SPEF))_$(corner).spef) \
    $(foreach sdc,vattern_lane_func.sdc vattern_lane_shift.sdc vattern_lane_common.sdc,vattern_lane/$(sdc)=constraints/$(sdc))

TOP_HANDOFF_COPIES = vattern_top/vattern_top.gds=$(TOP_RESULTS)/6_final.gds \
    vattern_top/vattern_top_only.gds=$(TOP_ONLY_GDS) \
    vattern_top/vattern_top.v=$(TOP_RESULTS)/6_final.v \
    $(foreach sdc,vattern_top_func.sdc vattern_top_shift.sdc,vattern_top/$(sdc)=constraints/$(sdc))
TOP_HANDOFF_VIEWS = vattern_top/vattern_top.lef=$(TOP_RESULTS)/6_final.odb \
    $(foreach corner,$(HANDOFF_CORNERS),vattern_top/vattern_top_$(corner).lib=$(TOP_RESULTS)/6_final.odb$(comma)$(TOP_RC_SPEF)$(comma)$(TOP_BACKEND_VIEWS)/vattern_lane_$(corner).lib)
# The views' sessions write the scaled copies beside the top's SPEF.
TOP_HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),vattern_top/vattern_top_$(corner).spef=$(basename $(TOP_RC_SPEF))_$(corner).spef)

handoff_sources = $(subst $(comma), ,$(foreach entry,$(1),$(word 2,$(subst =, ,$(entry)))))
require_files = @for file in $(sort $(1)); do test -f $$file || { echo "Missing hand-off input $$file"; exit 1; }; done
copy_entries = for entry in $(1); do cp $${entry\#*=} $(HANDOFF)/$${entry%%=*} || exit 1; done

.PHONY: lane-handoff top-handoff handoff lane-handoff-files top-handoff-files handoff-files handoff-manifest
lane-handoff: top-backend-views
	$(MAKE) lane-handoff-files

top-handoff: top-final top-rc-spef top-only-gds top-backend-views
	$(MAKE) top-handoff-files

handoff: lane-handoff top-handoff
	$(MAKE) handoff-manifest

# The same files from results that are already built, with no flow stage run
handoff-files: lane-handoff-files top-handoff-files
	$(MAKE) handoff-manifest

lane-handoff-files:
	rm -rf $(LANE_HANDOFF) $(HANDOFF_MANIFEST)
	$(call require_files,$(call handoff_sources,$(LANE_HANDOFF_COPIES)))
	mkdir -p $(LANE_HANDOFF)
	$(call copy_entries,$(LANE_HANDOFF_COPIES))

# Each corner's Liberty is written in a session of its own, and the abstract
# with the slow one.
top-handoff-files:
	rm -rf $(TOP_HANDOFF) $(HANDOFF_MANIFEST)
	$(call require_files,$(call handoff_sources,$(TOP_HANDOFF_COPIES) $(TOP_HANDOFF_VIEWS)))
	mkdir -p $(TOP_HANDOFF)
	for corner in $(HANDOFF_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_DIR=$(TOP_HANDOFF) TOP_ODB=$(TOP_RESULTS)/6_final.odb TOP_SPEF=$(TOP_RC_SPEF) \
	    LANE_VIEWS=$(TOP_BACKEND_VIEWS) openroad -exit -no_init -threads 1 -log $(TOP_WORK)/top_views_$$corner.log \
	    flow/top/top_views.tcl || exit 1; done
	$(call copy_entries,$(TOP_HANDOFF_COPIES) $(TOP_HANDOFF_SPEFS))

# MANIFEST
# Every file in build/handoff must be listed, so the count is compared with
# the folder before the manifest is moved into place.
HANDOFF_ENTRIES = $(LANE_HANDOFF_COPIES) $(TOP_HANDOFF_VIEWS) $(TOP_HANDOFF_COPIES) $(TOP_HANDOFF_SPEFS)
handoff-manifest:
	rm -f $(HANDOFF_MANIFEST)
	@commit=$$(git rev-parse --short HEAD) || exit 1; \
	{ echo "Vattern-DSP hand-off from commit $$commit"; \
	  if [ -n "$$(git --no-optional-locks status --porcelain)" ]; then echo "The working tree had uncommitted changes."; fi; \
	  echo "The SDC files source /opt/signoff/sdc.tcl, which defines at_mean_arrival."; \
	  echo; \
	  printf '%-36s %10s  %-64s  %s\n' file bytes sha256 "built from"; \
	  for entry in $(HANDOFF_ENTRIES); do \
	      file=$(HANDOFF)/$${entry%%=*}; \
	      test -f $$file || { echo "Missing hand-off file $$file" >&2; exit 1; }; \
	      printf '%-36s %10s  %-64s  %s\n' $${entry%%=*} $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64) \
	          "$$(echo $${entry#*=} | tr , ' ')"; \
	  done; } > $(HANDOFF_MANIFEST).part
	@found=$$(find $(HANDOFF) -type f ! -name 'MANIFEST.txt*' | wc -l); \
	if [ $$found -ne $(words $(HANDOFF_ENTRIES)) ]; then \
	    echo "$(HANDOFF) holds $$found files, the manifest lists $(words $(HANDOFF_ENTRIES))"; \
	    rm -f $(HANDOFF_MANIFEST).part; exit 1; \
	fi
	mv $(HANDOFF_MANIFEST).part $(HANDOFF_MANIFEST)
	cat $(HANDOFF_MANIFEST)
