# Trevally-TFM

Trevally-TFM is the total-focusing-method imaging engine of a girth-weld ultrasonic inspection
ASIC, built as one flat block (`trevally_tfm`) in IHP SG13G2. For every frame it takes the 256
A-scans of a 16-element full-matrix capture on a 64-bit acquisition stream and forms three
32 x 32-pixel images of the weld zone (direct shear, half-skip and shear-to-longitudinal mode
conversion) by delay-and-sum with bilinearly interpolated delays. The three images are scaled,
fused and checked for crack-tip signatures, and leave as one 32-bit beat per pixel. The block has
15 SRAM macros and about 32,000 logic cells. It is to close at 115 MHz in the base and to reach 120 MHz
by timing ECO rounds on the routed base.

![Routed base, run route_fitted_rc](runs/route_fitted_rc.png)

The design is described in `doc/spec.rst` (the specification with floorplan and clocking),
`doc/interface.rst` (ports, registers and every ordering rule), `doc/integration.rst` and
`doc/design_review.rst`. Run records are in `runs/`.

## Targets and results

The figures come from commit 26963ff (RTL of 93eeed5, RTL freeze below): the routed base of
run `route_fitted_rc`, built from an empty folder by `make final`, and its sign-off
`signoff_fitted_rc`. Runs are named as in `runs/runs.csv`, each with its record in `runs/`.
"Sign-off" figures are the `signoff` command's own, with its own extraction (maximum RC at the
slow corner); "flow" figures are the flow's, on the kit's nominal extraction.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame period, sustained streaming | at most 132,200 clk cycles | 132,114 cycles | bench `test=workload` |
| Pixel lanes | 1 or 2 (planned 2) | 2 | `synth_lanes` |
| Logic cells | about 31,000 (ceiling 62,000) | 32,017 logic cells in synthesis; 41,807 mapped with ABC buffers and ties; 41,859 placed cells other than fillers once routed | `synth_lanes`, `signoff_fitted_rc`, `route_fitted_rc` |
| Setup at 115 MHz, routed | no negative slack | sign-off -0.159 ns on 4 endpoints (0.53 ns in all); flow +0.28 ns | `signoff_fitted_rc`, `route_fitted_rc` |
| Hold, routed | no negative slack | sign-off +0.038 ns; removal, recovery and output hold met | `signoff_fitted_rc` |
| Setup at 120 MHz, routed | reported for the ECO | -0.522 ns, 57 of 11,417 endpoints; their worst paths touch 0.9% of the cells | `view120_fitted_rc` |
| Clock insertion delay and skew | at most 3.0 ns and 0.6 ns at every corner | clk 2.222 to 3.041 ns, skew 0.819 ns at slow; skew 0.742 ns at typical, 0.670 ns at fast; acq_clk within 0.25 ns | `route_fitted_rc` (`make report-clock`) |
| Utilization and outline | 53%, 3:2 | 53.0% placed (55.1% routed); die 2,795.52 x 1,863.54 um (1.5001) | `route_fitted_rc` (`scripts/check_floorplan.tcl`) |
| Pin sides, macro rows, keep-outs, layers | as planned | all pass on the placed and the routed database | `route_fitted_rc` (`scripts/check_floorplan.tcl`) |
| Fusion latency | first beat at most 7 cycles after the last accumulate write | 6 cycles (RTL assertion, unit test) | `tests/unit/tfm_fusion_tb.sv` |
| Scan | full scan, 9 chains balanced within 10% | 9 chains of 551 to 590 flops; the shift simulation passes on the routed netlist | `route_fitted_rc` (`scripts/scan_shift_sim.sh`) |
| Start-up | no unknown control output after reset | passes on the routed netlist | `route_fitted_rc` (`scripts/fourstate_sim.sh`) |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 37 slew and 21 capacitance misses at slow (u_table_2 A_DOUT up to 93 fF against 64 fF) | `signoff_fitted_rc` |
| Static IR drop | at most 2% per rail | 0.16% (1.9 mV) on VDD, fed over every TopMetal1 pin shape | `signoff_fitted_rc` |
| Power, typical corner | estimate 150 to 200 mW | 156.9 mW on the workload run | `signoff_fitted_rc` |
| Routing, antennas, DRC and LVS | clean | router and antennas clean; the kit's DRC deck clean (density not checked); LVS clean with the SRAMs as black boxes | `signoff_fitted_rc` |

## Status

Nothing is signed off: `signoff run signoff/trevally_tfm.toml` has not given SIGNOFF PASS. Its
last full run on the base gave SIGNOFF OPEN: 27 checks passed and slack and electrical are
open (run record *Sign-off of the routed base*). Each known miss stands in `signoff/pending` with its figure.

RTL freeze: the RTL is frozen at commit 93eeed5. The routed runs above were synthesized from it,
and sign-off's `rtl` and `equiv` checks hold the routed netlist to it. From here an RTL change
needs a reason from a report, a review or a failing test.

Closed:
- Specification, interface, integration notes and the review table (`doc/`); every review row
  names a test or run, or says why it is open.
- Bit-exact reference model and the generated test cases (`model/`, `tests/cases/`).
- Full RTL at two pixel lanes, with unit tests for every unit (`rtl/`, `tests/unit/`).
- The top-level testbench: nine runs, all passing, with 100% line and branch coverage and the
  mutant bars met (sign-off's `bench`, `coverage` and `mutants`, all in CI).
- Constraints for `func` and `scan_shift`; the whole ORFS flow with the project's hooks, built by
  `make final` from an empty folder, each stage run again only when its inputs' content changes.
- The designed floorplan, scan replacement and stitching by location, and the floorplan and scan
  check (in CI on the placed database).
- The designed clock trunk (`flow/clock_trunk.tcl`): root in the ds/hs gap beside row T, spines
  in the bands, vertical wires only in the gaps and strips, trees balanced by delay.
- Wire parasitics fitted to the kit's extraction (`flow/set_rc.tcl`, `scripts/fit_layer_rc.py`),
  repair on the extracted routed wires and antenna repair after detailed routing
  (`flow/route_repair.tcl`).
- The project's own checks on the routed database: scan shift, four-state start-up, floorplan
  targets, and clock insertion and skew. Each was seen to fail on a bad input
  (run records *Scan shift simulation*, *Four-state start-up simulation*, *Floorplan check on a
  flipped macro* and *Designed clock trunk and repair on the routed wires*).
- Hand-off views (`make views`): LEF, GDS, netlist, SDC and a Liberty view per corner, each corner
  written in a session of its own.

Open:
- Setup at 115 MHz: -0.159 ns on 4 endpoints at the slow corner (sign-off), and the slew and
  capacitance misses above. The ECO stage on the routed database that should clear them is not
  written yet (`signoff/pending`).
- Clock insertion and skew: the project's clock report fails (3.041 ns against 3.0 ns, skew
  0.819 ns against 0.6 ns at slow). The late sinks are the gated trees whose wires cross row T
  in the ds/hs gap, which the router detours because that crossing is full: 877 global routes
  use the west strip beside row T instead. Giving Metal2 its tracks back in the column gaps
  changed that by less than 1%, so the fix is in the floorplan (a second
  crossing of row T), not in the router's settings (run record *Routed base with fitted wire parasitics*).
- The 120 MHz timing ECO and its own sign-off configuration.
- Metal5 straps over the standard cells were dropped from the power grid, because the grid
  generator could not connect the Metal1 rails between them (run record *Floorplan and placement of the base at 8.696 ns*); the rails
  go straight to the TopMetal1 straps. The drop was analysed only with every TopMetal1 pin shape
  as a supply point, because the chip's supply points are not known here.
- The Liberty views count the SDC's sg13g2_buf_2 port driver into their arcs; views from an SDC
  without set_driving_cell are not written yet.
- Three mutants survive that no test at the ports can show, because their effect is always
  overwritten before it is used (`doc/design_review.rst`, section on mutants).
- Flat timing across a hierarchy does not apply, because the block is flat: there is no
  partition whose views would need to be timed together with a top.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off: only SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`),
Verilator, Icarus Verilog, Yosys, OpenROAD and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function group (lock, design, bench, coverage, mutants), the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | flow stages in `build/flow/base` (`RUN=` names another folder, `NUM_CORES=` the threads, 8 by default); `route` includes the repair on the routed wires; `final` writes the GDS. About 2 hours from an empty folder at 8 threads |
| `make report-clock` | clock insertion delay and skew at every flop and SRAM clock pin, at the slow, typical and fast corners, one session each; fails on a miss |
| `make views` | hand-off views of the routed base in `build/views/base`: LEF, GDS, netlist, SDC and Liberty at slow, typical and fast |
| `scripts/fourstate_sim.sh`, `scripts/scan_shift_sim.sh` | four-state start-up simulation of the netlist, shift through every scan chain |
| `signoff run signoff/trevally_tfm.toml` | the full sign-off of the base (about 70 minutes at `-j 8`, most of it the kit's DRC deck) |
| `python3 scripts/fit_layer_rc.py DEF SPEF` | fits wire parasitics per layer to a routed DEF and its extraction, for `flow/set_rc.tcl` |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `signoff run signoff/trevally_tfm.toml --record` | the full sign-off, which also writes `runs/signoff.csv` (generated by the command: the figures that later runs are held to) |
| `tb/run.sh` | the top-level testbench under Verilator, every run of `design.json` |
| `tests/unit/run.sh MODULE` | one unit testbench |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` holds everything that is built; nothing in it is committed.
