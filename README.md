# Trevally-TFM

Trevally-TFM is the total-focusing-method imaging engine of a girth-weld ultrasonic inspection
ASIC, built as one flat block (`trevally_tfm`) in IHP SG13G2. For every frame it takes the 256
A-scans of a 16-element full-matrix capture on a 64-bit acquisition stream and forms three
32 x 32-pixel images of the weld zone (direct shear, half-skip and shear-to-longitudinal mode
conversion) by delay-and-sum with bilinearly interpolated delays. The three images are scaled,
fused and checked for crack-tip signatures, and leave as one 32-bit beat per pixel. The block has
15 SRAM macros and about 32,000 logic cells. It is to close at 115 MHz in the base and to reach 120 MHz
by timing ECO rounds on the routed base.

![Routed base, run route_base](runs/route_base.png)

The design is described in `doc/spec.rst` (the specification with floorplan and clocking),
`doc/interface.rst` (ports, registers and every ordering rule), `doc/integration.rst` and
`doc/design_review.rst`. Run records are in `runs/`.

## Targets and results

Runs are named as in `runs/runs.csv`, each with its record in `runs/`. The placed and routed
runs were built from the RTL of commit 13effd2; the RTL at the head of the tree differs from it
only in how the fusion multipliers are written (carry-save rows), and the bench, coverage and
mutant figures come from the head. "Placed" timing is at the slow corner with placement
parasitics, ideal clocks, 5% OCV and 0.25 ns setup uncertainty; "sign-off" figures are the
`signoff` command's own, with extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame period, sustained streaming | at most 132,200 clk cycles | 132,114 cycles | bench `test=workload` |
| Pixel lanes | 1 or 2 (planned 2) | 2 | `synth_lanes` |
| Logic cells | about 31,000 (ceiling 62,000) | 32,017 logic cells; 41,129 mapped with ABC buffers and ties | `synth_lanes`, `signoff_route_base` |
| Setup at 115 MHz, placed | WNS no worse than -0.43 ns before the tree | +0.636 ns, TNS 0 | `place_base_shared_ties` |
| Setup at 120 MHz, placed | reported for the ECO | +0.273 ns, TNS 0 | `place_base_shared_ties_eco_view` |
| Setup at 115 MHz, routed, sign-off | no negative slack | -2.581 ns, 55 endpoints | `signoff_route_base` |
| Hold, routed, sign-off | no negative slack | -1.096 ns, up to 402 endpoints | `signoff_route_base` |
| Setup at 120 MHz, routed (flow) | reported for the ECO | -2.142 ns, 78 endpoints | `route_base_eco_view` |
| Clock insertion delay and skew | at most 3.0 ns and 0.6 ns | 2.206 to 3.832 ns, skew 1.626 ns at slow | `route_base` |
| Utilization and outline | 53%, 3:2 | 52.9% placed, 54.6% routed; die 2,800.8 x 1,867.3 um (1.4999) | `place_base_shared_ties`, `signoff_route_base` |
| Fusion latency | first beat at most 7 cycles after the last accumulate write | 6 cycles (RTL assertion, unit test) | `tests/unit/tfm_fusion_tb.sv` |
| Scan | full scan, 9 chains balanced within 10% | 9 chains of 551 to 586 flops, shift simulation passes | `scan_shift_sim` |
| Static IR drop | at most 2% per rail | 0.149%, fed over every TopMetal1 strap | `signoff_route_base` |
| Power, typical corner | estimate 150 to 200 mW | 153.7 mW on the workload run | `signoff_route_base` |
| Routing, DRC and LVS | clean | router clean, 14 antenna nets, LVS clean; the kit's DRC deck not finished | `signoff_route_base` |

## Status

Nothing is signed off: `signoff run signoff/trevally_tfm.toml` has not given SIGNOFF PASS. The
base has been routed once and taken through a first sign-off pass to find every class of miss
(`runs/signoff_route_base.rst`). Each known miss stands in `signoff/pending` with its figure.

Closed:
- Specification, interface, integration notes and the review table (`doc/`).
- Bit-exact reference model and the generated test cases (`model/`, `tests/cases/`).
- Full RTL at two pixel lanes, with unit tests for every unit (`rtl/`, `tests/unit/`).
- The top-level testbench: nine runs, all passing, with 100% line and branch coverage and the
  mutant bars met (sign-off's `bench`, `coverage` and `mutants` in CI).
- Constraints for `func` and `scan_shift`, the ORFS flow through placement on the designed
  floorplan, scan replacement and stitching, the floorplan and scan check, and early sign-off
  of the placed database (all in CI).
- Netlist checks on the placed database: `size`, `equiv`, `rtl`, `gatesim`, `crossings` and
  `structure` pass (`runs/signoff_placed.rst`).
- The project's own four-state and scan shift simulations (`scripts/fourstate_sim.sh`,
  `scripts/scan_shift_sim.sh`), each seen to fail on a broken input.

- A first clock tree, global and detailed route and GDS of the base (`make final`), with the
  project's own insertion-delay and skew report (`make report-clock`).

Open:
- Timing closure of the routed base: setup and electrical misses on nets that detour around
  the macro rows, hold on the table inputs, three removal misses, antenna repair after
  detailed routing, and the kit's DRC deck, which had not finished (`signoff/pending`).
- The designed clock trunk (root beside row T, drops in the column gaps); the tree is the
  tool's own with root buffers and trimming, and misses the insertion and skew targets once
  routed.
- A rebuild of the routed base from the current RTL, and the hand-off views.
- The 120 MHz timing ECO and its own sign-off configuration.
- RTL freeze is not declared.
- Metal5 straps over the standard cells were dropped from the power grid, because the grid
  generator could not connect the Metal1 rails between them (`runs/place_base.rst`); the rails
  go straight to the TopMetal1 straps. The drop was analysed only with every TopMetal1 strap as
  a supply point, because the chip's supply points are not known here.
- Three mutants survive that no test at the ports can show, because their effect is always
  overwritten before it is used (`doc/design_review.rst`, section on mutants).
- Flat timing across a hierarchy does not apply, because the block is flat.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off: only SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`),
Verilator, Icarus Verilog, Yosys, OpenROAD and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function group (lock, design, bench, coverage, mutants), the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | flow stages in `build/flow/base` (`RUN=` names another folder); `final` writes the GDS |
| `make report-clock` | clock insertion delay and skew at the slow, typical and fast corners |
| `scripts/fourstate_sim.sh`, `scripts/scan_shift_sim.sh` | four-state start-up simulation of the netlist, shift through every scan chain |
| `signoff run signoff/trevally_tfm.toml` | the full sign-off of the base |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `tb/run.sh` | the top-level testbench under Verilator, every run of `design.json` |
| `tests/unit/run.sh MODULE` | one unit testbench |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` holds everything that is built; nothing in it is committed.
