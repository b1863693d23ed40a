# Build of trevally_tfm

FLOW_HOME ?= /opt/orfs/flow
RUN ?= base
PIXEL_LANES ?= 2
NUM_CORES ?= 8
ECO_CORES ?= 14

WORK = $(CURDIR)/build/flow/$(RUN)
RESULTS = $(WORK)/results/ihp-sg13g2/trevally_tfm/base
REPORTS = $(WORK)/reports/ihp-sg13g2/trevally_tfm/base
ORFS_ARGS = -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) PIXEL_LANES=$(PIXEL_LANES)
ORFS = $(MAKE) $(ORFS_ARGS) NUM_CORES=$(NUM_CORES)
# The stages after routing run alone and spend most of their time in the detailed router, so
# they take more threads. Each count is pinned, since runs repeat exactly only at a fixed count.
ORFS_ECO = $(MAKE) $(ORFS_ARGS) NUM_CORES=$(ECO_CORES)

# Inputs of each stage: its scripts and its sections of flow/config.mk
SYNTH_INPUTS = $(or $(VERILOG_FILES),$(wildcard design.json rtl/*.sv)) constraints/trevally_tfm_func.sdc
SYNTH_SECTIONS = |Sources and constraints|Macros|Corners|Synthesis|
FLOORPLAN_INPUTS = flow/core_area.tcl flow/floorplan.tcl flow/tracks.tcl flow/fastroute.tcl \
	flow/scan_replace.tcl flow/pdn.tcl flow/set_rc.tcl
FLOORPLAN_SECTIONS = |Floorplan|
PLACE_INPUTS = flow/table_read.tcl flow/global_place_post.tcl flow/scan_stitch.tcl flow/place_repair.tcl
PLACE_SECTIONS = |Placement|
CTS_INPUTS = flow/clock_trunk.tcl flow/cts_repair.tcl flow/clock_balance.tcl
CTS_SECTIONS = |Clock tree|
GRT_INPUTS = flow/fastroute.tcl flow/free_sites.tcl flow/sram_diodes.tcl flow/grt_antenna.tcl flow/decap.tcl
GRT_SECTIONS = |Global route|
ROUTE_INPUTS = flow/route_repair.tcl flow/incremental.tcl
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

# ECO stages on the routed database
# Each stage is a flow variant of its own. It reads sign-off's extraction of the previous
# variant's 6_final.odb, runs flow/eco.tcl with the stage's edits, and ends with the flow's final
# report and GDS. The closure stage is the base's last repair, at sign-off's corners.
VARIANTS = $(WORK)/results/ihp-sg13g2/trevally_tfm
ECO_INPUTS = flow/eco.tcl flow/eco_check.tcl flow/incremental.tcl flow/fastroute.tcl flow/drivers.tcl
CLOSURE_INPUTS = $(ECO_INPUTS) flow/signoff_repair.tcl
$(STAMPS)/closure: FORCE ; @$(call stamp,closure,$(CLOSURE_INPUTS),|ECO|)

# Arguments: variant, start variant, edit script, clk period (empty for the base's)
define eco_stage
	rm -rf $(WORK)/parasitics/$(2) $(VARIANTS)/$(1)
	signoff run signoff/trevally_tfm.toml --only parasitics -D run=$(RUN) -D variant=$(2) \
	  --out $(WORK)/parasitics/$(2) > $(WORK)/parasitics_$(2).log
	mkdir -p $(VARIANTS)/$(1)
	cp $(VARIANTS)/$(2)/6_final.odb $(VARIANTS)/$(1)/6_0_eco_start.odb
	cp $(VARIANTS)/$(2)/6_final.sdc $(VARIANTS)/$(1)/6_0_eco_start.sdc
	TFM_ECO_SPEF=$(WORK)/parasitics/$(2)/parasitics TFM_ECO_EDIT=$(CURDIR)/$(3) $(if $(4),CLK_PERIOD=$(4)) \
	  $(ORFS_ECO) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(VARIANTS)/$(1)/6_1_fill.odb
	cp $(VARIANTS)/$(1)/6_1_fill.sdc $(VARIANTS)/$(1)/6_final.sdc
	$(ORFS_ECO) FLOW_VARIANT=$(1) do-6_report do-gds
endef

.PHONY: closure
closure: $(VARIANTS)/closure/6_final.gds
$(VARIANTS)/closure/6_final.gds: $(RESULTS)/6_final.gds $(STAMPS)/closure
	$(call eco_stage,closure,base,flow/signoff_repair.tcl,)

# 120 MHz timing ECO
# Rounds eco/round1.tcl, eco/round2.tcl and so on run in order on the closed base at clk
# 8.333 ns, each into a variant of its own, so a failed round restarts from the last good one
ECO_PERIOD = 8.333
ECO_ROUNDS = $(patsubst eco/round%.tcl,%,$(sort $(wildcard eco/round*.tcl)))
ECO_LAST = eco_r$(lastword $(ECO_ROUNDS))

define eco_round
$(STAMPS)/eco_r$(1): FORCE ; @$$(call stamp,eco_r$(1),$(ECO_INPUTS) eco/round$(1).tcl,|ECO|)
$(VARIANTS)/eco_r$(1)/6_final.gds: $(VARIANTS)/$(2)/6_final.gds $(STAMPS)/eco_r$(1)
	$$(call eco_stage,eco_r$(1),$(2),eco/round$(1).tcl,$(ECO_PERIOD))
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(if $(filter 1,$(round)),closure,eco_r$(shell expr $(round) - 1)))))

.PHONY: eco
eco: $(VARIANTS)/$(ECO_LAST)/6_final.gds build/eco/design.json

# The ECO's design file is design.json with clk at 8.333 ns, so that sign-off runs the bench and
# the power workload at the ECO's period
build/eco/design.json: design.json
	mkdir -p $(dir $@)
	$(or $(PYTHON_EXE),python3) -c 'import json, sys; design = json.load(open("design.json")); \
	  [clock.update(period_ns=$(ECO_PERIOD), target_ns=$(ECO_PERIOD)) for clock in design["clocks"] if clock["port"] == "clk"]; \
	  json.dump(design, sys.stdout, indent=2)' > $@

# Supply points for sign-off's IR analysis
# The chip's TopMetal2 crosses each strap at least every 500 um at an offset of its own. The
# worst offset leaves one strap end a full pitch from its nearest crossing, and with the north
# end so placed the drop was the larger of the two (release 1.0's closed base).
.PHONY: supply-points
supply-points: $(VARIANTS)/closure/6_final.gds
	TFM_SUPPLY_DB=$(VARIANTS)/closure/6_final.odb TFM_SUPPLY_END=north TFM_SUPPLY_OUT=signoff/supply_points.toml \
	  openroad -no_init -exit -threads 2 scripts/supply_points.tcl

# Hand-off views
# One folder for each signed database, with the parasitics of its own sign-off run, so they come
# after make signoff (build/signoff/base and build/signoff/eco)
.PHONY: views views-base views-eco
views: views-base views-eco
views-base: $(VARIANTS)/closure/6_final.gds
	bash scripts/write_views.sh $(VARIANTS)/closure build/signoff/base build/views/base_115mhz
views-eco: $(VARIANTS)/$(ECO_LAST)/6_final.gds
	CLK_PERIOD=$(ECO_PERIOD) bash scripts/write_views.sh $(VARIANTS)/$(ECO_LAST) build/signoff/eco build/views/eco_120mhz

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

# Sign-off
# Builds every database from what is committed, then runs signoff on each configuration and the
# project's own scripts, and prints one verdict. SIGNOFF_ARGS passes --record or --release, never both.
.PHONY: signoff
signoff: closure eco
	ECO_LAST=$(ECO_LAST) bash scripts/signoff_all.sh base eco

# Continuous integration
# Sign-off's function group, the reset race test, the flow through placement, early sign-off
# and the floorplan check
.PHONY: ci
ci:
	bash scripts/ci.sh
