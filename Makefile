# Build of trevally_tfm

FLOW_HOME ?= /opt/orfs/flow
RUN ?= base
PIXEL_LANES ?= 2
NUM_CORES ?= 8

WORK = $(CURDIR)/build/flow/$(RUN)
RESULTS = $(WORK)/results/ihp-sg13g2/trevally_tfm/base
REPORTS = $(WORK)/reports/ihp-sg13g2/trevally_tfm/base
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	PIXEL_LANES=$(PIXEL_LANES) NUM_CORES=$(NUM_CORES)

# Inputs of each stage: its scripts and its sections of flow/config.mk
SYNTH_INPUTS = $(or $(VERILOG_FILES),$(wildcard design.json rtl/*.sv)) constraints/trevally_tfm_func.sdc
SYNTH_SECTIONS = |Sources and constraints|Macros|Corners|Synthesis|
FLOORPLAN_INPUTS = flow/core_area.tcl flow/floorplan.tcl flow/tracks.tcl flow/fastroute.tcl \
	flow/scan_replace.tcl flow/pdn.tcl flow/set_rc.tcl
FLOORPLAN_SECTIONS = |Floorplan|
PLACE_INPUTS = flow/scan_stitch.tcl flow/place_repair.tcl
PLACE_SECTIONS = |Placement|
CTS_INPUTS = flow/clock_trunk.tcl flow/cts_repair.tcl flow/clock_balance.tcl
CTS_SECTIONS = |Clock tree|
GRT_INPUTS = flow/fastroute.tcl flow/grt_antenna.tcl
GRT_SECTIONS = |Global route|
ROUTE_INPUTS = flow/route_repair.tcl
ROUTE_SECTIONS = |Detailed route and fill|
FINAL_INPUTS =
FINAL_SECTIONS = |Final report|

# Stamps
# A stage's stamp is written again only when the content of its inputs changes, so a checkout
# laid anew over an old build/ runs nothing again
STAMPS = $(WORK)/stamps
stamp = mkdir -p $(STAMPS) && { cat $(2) /dev/null && awk -v want='$(3)' -f scripts/config_section.awk flow/config.mk; } \
	| sha1sum > $(STAMPS)/$(1).new && if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1); then rm $(STAMPS)/$(1).new; \
	else mv $(STAMPS)/$(1).new $(STAMPS)/$(1) && echo "$(1): inputs changed"; fi

.PHONY: FORCE
$(STAMPS)/synth: FORCE ; @$(call stamp,synth,$(SYNTH_INPUTS),$(SYNTH_SECTIONS))
$(STAMPS)/floorplan: FORCE ; @$(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SECTIONS))
$(STAMPS)/place: FORCE ; @$(call stamp,place,$(PLACE_INPUTS),$(PLACE_SECTIONS))
$(STAMPS)/cts: FORCE ; @$(call stamp,cts,$(CTS_INPUTS),$(CTS_SECTIONS))
$(STAMPS)/grt: FORCE ; @$(call stamp,grt,$(GRT_INPUTS),$(GRT_SECTIONS))
$(STAMPS)/route: FORCE ; @$(call stamp,route,$(ROUTE_INPUTS),$(ROUTE_SECTIONS))
$(STAMPS)/final: FORCE ; @$(call stamp,final,$(FINAL_INPUTS),$(FINAL_SECTIONS))

.PHONY: synth floorplan place cts grt route final cells check-floorplan report-placed image-placed

# Flow stages
# A stage starts afresh when its inputs change or the stage before it was run again
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place
	$(ORFS) clean_place
	$(ORFS) place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts
	$(ORFS) clean_cts
	$(ORFS) cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt
	$(ORFS) clean_route
	$(ORFS) grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route
	$(ORFS) route

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final
	$(ORFS) clean_finish
	$(ORFS) finish

# Hand-off views
# Timing views of the routed block, one corner a session: with several corners loaded, the
# fast view gets the slow corner's clock-to-output, which would hide hold misses at the chip
VIEWS = $(CURDIR)/build/views/$(RUN)
.PHONY: views
views: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	for corner in slow typ fast; do \
	  $(ORFS) do-generate_abstract CORNERS=$$corner || exit 1; \
	  cp $(RESULTS)/trevally_tfm_$$corner.lib $(VIEWS)/ || exit 1; \
	done
	cp $(RESULTS)/trevally_tfm.lef $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc $(VIEWS)/

# Checks and reports
cells: $(RESULTS)/1_synth.odb
	$(or $(PYTHON_EXE),python3) scripts/count_cells.py $(RESULTS)/1_2_yosys.v

check-floorplan: $(RESULTS)/3_place.odb
	TFM_CHECK_DB=$(RESULTS)/3_place.odb TFM_REQUIRE_CHAINS=1 openroad -no_init -exit -threads 2 scripts/check_floorplan.tcl

report-placed: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_placed

# Insertion delay and skew, one corner a session
CLOCK_DB ?= $(RESULTS)/6_final.odb
.PHONY: report-clock
report-clock: $(CLOCK_DB)
	status=0; for corner in slow typ fast; do \
	  TFM_CLOCK_DB=$(CLOCK_DB) TFM_CORNER=$$corner TFM_CLOCK_OUT=$(REPORTS)/clock_$$corner.csv \
	    openroad -no_init -exit -threads 2 scripts/clock_report.tcl || status=1; \
	done; exit $$status

image-placed: $(RESULTS)/3_place.odb
	TFM_IMAGE_DB=$(RESULTS)/3_place.odb TFM_IMAGE=$(REPORTS)/placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit -threads 2 scripts/layout_image.tcl

# Continuous integration
# Sign-off's function group, the flow through placement, early sign-off and the floorplan check
.PHONY: ci
ci:
	bash scripts/ci.sh
