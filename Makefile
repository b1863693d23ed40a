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

SYNTH_INPUTS = $(or $(VERILOG_FILES),$(wildcard design.json rtl/*.sv)) constraints/trevally_tfm_func.sdc
FLOORPLAN_INPUTS = flow/config.mk flow/core_area.tcl flow/floorplan.tcl flow/tracks.tcl \
	flow/fastroute.tcl flow/scan_replace.tcl flow/pdn.tcl
PLACE_INPUTS = flow/config.mk flow/scan_stitch.tcl flow/place_repair.tcl
CTS_INPUTS = flow/config.mk flow/cts_repair.tcl flow/clock_balance.tcl
ROUTE_INPUTS = flow/config.mk flow/fastroute.tcl flow/grt_antenna.tcl

.PHONY: synth floorplan place cts grt route final cells check-floorplan report-placed image-placed

# Flow stages
# Each stage starts afresh when its own scripts change, and ORFS redoes the stages after it
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

$(RESULTS)/1_synth.odb: $(SYNTH_INPUTS)
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS)
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_INPUTS)
	$(ORFS) clean_place
	$(ORFS) place

cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_INPUTS)
	$(ORFS) clean_cts
	$(ORFS) cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(ROUTE_INPUTS)
	$(ORFS) clean_route
	$(ORFS) grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) route

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) clean_finish
	$(ORFS) finish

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
