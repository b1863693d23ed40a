# Sign-off configuration of the 120 MHz timing ECO
# The supply points are the chip's TopMetal2 crossings, written by make supply-points
include = ["signoff/trevally_tfm.limits.toml", "signoff/supply_points.toml"]
# design.json with clk at 8.333 ns, written by make (build/eco/design.json)
design = "build/eco/design.json"
patience = 4

# The routed base is the start, and the last ECO round's database is the final layout
[vars]
run = "base"
start = "build/flow/$run/results/ihp-sg13g2/trevally_tfm/closure/6_final.odb"
round = "1"
variant = "eco_r$round"
eco = "build/flow/$run/results/ihp-sg13g2/trevally_tfm/$variant"

# Flow results
# No round changes the RTL, so the base's synthesized netlist stays the reference for equivalence
[files]
synth = "build/flow/$run/results/ihp-sg13g2/trevally_tfm/base/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# Modes, main mode first
# The functional SDC takes clk_period from here. The locked clk limit of 8.696 ns binds ahead of any
# entry in this file, so the 120 MHz period is held by the goal on period_ns below.
[[mode]]
name = "func"
sdc = ["constraints/trevally_tfm_func.sdc"]
vars = { clk_period = "8.333" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/trevally_tfm_scan_shift.sdc"]

# Kit macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan is added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and the chains are stitched after global placement"

# Structure
[[allow]]
what = "constant_output"
names = ["out_tdata[30]", "out_tdata[31]"]
reason = "bits 31:30 of an output beat are zero by the beat format"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide and the port ignores the byte offset within a register"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_loader.u_fifo.write_gray", "u_loader.u_fifo.read_gray", "u_loader.u_fifo.write_open", "u_loader.u_fifo.clear_ack",
        "u_loader.u_fifo.read_bin[3]", "u_loader.u_fifo.u_sync_write_gray.d"]
reason = "Gray-coded FIFO pointers and the acquisition reset handshake flags, each into a two-flop tfm_sync; synthesis merges the read pointer's Gray bit 3 with its binary bit 3, which is the same value, and names some write pointer flops after the synchronizer's input net"

[[crossing]]
scheme = "qualified"
from = ["u_loader.u_fifo.storage"]
reason = "a FIFO word is read in the clk domain only after the synchronized write pointer shows it written"

[[crossing]]
scheme = "reset"
from = ["rst_n", "acq_rst_n"]
modes = ["func"]
reason = "both reset ports reach only the two-flop reset synchronizers of their domains"

[[crossing]]
scheme = "other"
from = ["rst_n", "acq_rst_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses the reset synchronizers in scan shift, where both reset ports are held inactive"

# Frozen since the routed base
# The check compares every net's shapes on a layer, signal wires and vias included. Metal1 to Metal5
# carry signal vias and wires that a round reroutes, so only TopVia1 and TopMetal1 are held here, and
# scripts/check_frozen.tcl holds the grid on the lower layers and the SRAM placement.
[frozen]
start = "$start"
keep = ["logic", "ports", "pins", "outline"]
layers = ["TopVia1", "TopMetal1"]

# 120 MHz
[[goal]]
figure = "period_ns"
max = 8.333

# Instances added or moved, at most 3% of the closed base's 41,386 (41,371 standard cells and 15
# SRAMs, without fillers and antenna diodes, as the check counts them)
[[goal]]
figure = "cells_added_or_moved"
value = "cells_added + cells_moved"
max = 1241

# Static IR drop within the block's share of the specification's 2% per rail, since the chip's
# drop down to the crossings adds to it
[[goal]]
figure = "ir_drop_pct"
max = 0.5
