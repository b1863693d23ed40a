# ORFS configuration of trevally_tfm

TFM_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_2P = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_1P = RM_IHPSG13_1P_256x64_c2_bm_bist

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = trevally_tfm
export DESIGN_NICKNAME = trevally_tfm
export NUM_CORES ?= 8

# Sources and constraints
ifneq ($(wildcard $(TFM_ROOT)/design.json),)
export VERILOG_FILES = $(addprefix $(TFM_ROOT)/,$(shell $(or $(PYTHON_EXE),python3) -c "import json; print(' '.join(json.load(open('$(TFM_ROOT)/design.json'))['files']))"))
else
export VERILOG_FILES = $(sort $(wildcard $(TFM_ROOT)/rtl/*.sv))
endif
export SDC_FILE = $(TFM_ROOT)/constraints/trevally_tfm_func.sdc
export TFM_SDC = $(SDC_FILE)

# Macros
# Both SRAMs come from the kit. The platform's copy of the table macro's Liberty gives A_DOUT a
# max_capacitance of 6.4e-14 pF, so every read output would break its limit.
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_2P).lef $(SRAM_DIR)/lef/$(SRAM_1P).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_2P).gds $(SRAM_DIR)/gds/$(SRAM_1P).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib

# Corners
# Repair sees setup at the slow corner and hold at the fast one, as sign-off does
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
PIXEL_LANES ?= 2
export VERILOG_TOP_PARAMS = PIXEL_LANES $(PIXEL_LANES)
# ABC's area script maps for delay and gives faster logic in this kit than the default one
export ABC_AREA = 1
# Map for the 120 MHz ECO target, since the ECO may not restructure logic
export ABC_CLOCK_PERIOD_IN_PS = 8333
# Plain flops only with a single output, so that each one has sg13g2_sdfrbpq_1 as its scan twin
export DONT_USE_CELLS += sg13g2_dfrbp_1

# Floorplan
# Wire parasitics fitted to the kit's extraction, for every estimate from here to routing
export LAYER_PARASITICS_FILE = $(TFM_ROOT)/flow/set_rc.tcl
export PRE_FLOORPLAN_TCL = $(TFM_ROOT)/flow/core_area.tcl
export POST_FLOORPLAN_TCL = $(TFM_ROOT)/flow/floorplan.tcl
export MAKE_TRACKS = $(TFM_ROOT)/flow/tracks.tcl
# flow/floorplan.tcl shares each tie among up to eight pins in place of the stock tie repair
export SKIP_REPAIR_TIE_FANOUT = 1
export FASTROUTE_TCL = $(TFM_ROOT)/flow/fastroute.tcl
# ABC leaves a buffer on most nets, and repair later adds only what timing needs
export REMOVE_ABC_BUFFERS = 1
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
# Scan flops go in before the grid, since scan_replace crashes once the grid exists
export PRE_PDN_TCL = $(TFM_ROOT)/flow/scan_replace.tcl
export PDN_TCL = $(TFM_ROOT)/flow/pdn.tcl

# Placement
# flow/table_read.tcl puts a buffer at each table read-data pin ahead of global placement
export PRE_GLOBAL_PLACE_TCL = $(TFM_ROOT)/flow/table_read.tcl
export POST_GLOBAL_PLACE_TCL = $(TFM_ROOT)/flow/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(TFM_ROOT)/flow/place_repair.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Caps local density, which keeps room beside every path for the 120 MHz ECO's buffers and sizes
export PLACE_DENSITY = 0.60

# Clock tree
# flow/clock_trunk.tcl builds the designed trunk (root in the ds/hs gap beside row T, spines in
# the bands, upright wires only in the gaps and strips) and leaf drivers for every band and
# zone, and names the leaf nets in CTS_ARGS. The tool builds a tree below each leaf driver.
export PRE_CTS_TCL = $(TFM_ROOT)/flow/clock_trunk.tcl
# Liberty's fanout limit of 8 binds the clock buffers too, so clusters hold at most 8 sinks
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
# No tree below a leaf driver spans more than about 460 um, so a buffer every 200 um keeps them
# to two to four levels
export CTS_BUF_DISTANCE = 200
# flow/cts_repair.tcl balances the trees and repairs timing once the SDC has been read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TFM_ROOT)/flow/cts_repair.tcl

# Global route
# Nets that cross a macro row detour to a column gap or a strip, because Metal1 to Metal4 are
# blocked over the macros and Metal5 runs across. Placement sees them straight, so slew and
# timing are repaired again on the global routes.
export SKIP_INCREMENTAL_REPAIR = 0
export SETUP_SLACK_MARGIN = 0.3
# Hold is repaired after the tree only. At global route, repair_timing stopped in its hold pass
# with DRT-9419 on a new hold buffer, so a negative margin leaves hold alone there.
export HOLD_SLACK_MARGIN = -10
# flow/sram_diodes.tcl puts an antenna diode beside every SRAM input before any wire is routed
export PRE_GLOBAL_ROUTE_TCL = $(TFM_ROOT)/flow/sram_diodes.tcl
# Antennas are repaired in flow/grt_antenna.tcl with a ratio margin in place of the stock loop.
# It then places the decap cells (flow/decap.tcl). Placed ahead of the stage's repair, they cost
# it 0.23 ns of setup.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(TFM_ROOT)/flow/grt_antenna.tcl

# Detailed route and fill
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# flow/route_repair.tcl repairs timing, slew and capacitance on the extracted routed wires,
# routes the changed nets again and then repairs antennas, so the stock loop after detailed
# routing is left out
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(TFM_ROOT)/flow/route_repair.tcl
# Decap cells after routing break the kit's Metal1 rules, so they go in ahead of global routing
# and fill uses the plain fillers only
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Final report
# Static IR drop is judged at sign-off against the real supply points, so the flow skips its own
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
