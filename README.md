# Trevally-TFM

Trevally-TFM is the total-focusing-method imaging engine of a girth-weld ultrasonic inspection
ASIC, built as one flat block (`trevally_tfm`) in IHP SG13G2. For every frame it takes the 256
A-scans of a 16-element full-matrix capture on a 64-bit acquisition stream and forms three
32 x 32-pixel images of the weld zone (direct shear, half-skip and shear-to-longitudinal mode
conversion) by delay-and-sum with bilinearly interpolated delays. The three images are scaled,
fused and checked for crack-tip signatures, and leave as one 32-bit beat per pixel. The block has
15 SRAM macros and about 32,000 logic cells. The base closes at 115 MHz, and a timing ECO on the
routed base takes it to 120 MHz.

![120 MHz database, run eco_r1_race](runs/eco_r1_race.png)

The design is described in `doc/spec.rst` (the specification with floorplan and clocking),
`doc/interface.rst` (ports, registers and every ordering rule), `doc/integration.rst` and
`doc/design_review.rst`. Run records are in `runs/`, and `DEVELOPERS.md` describes the build.

## Targets and results

The figures come from the full sign-off runs `signoff_closure_race` and `signoff_eco_r1_race`
(`signoff run --record` at commit 1df4b25, run record *Both databases rebuilt with the FIFO's
push closed on acquisition clock edges*), on the databases that `make eco` built from an empty
folder at commit e5de2ea, the first with the acquisition reset's race at the FIFO mended. The
full runs `signoff_closure_random_start` and `signoff_eco_r1_random_start` (commit 9f68de8,
without `--record`, run record *Both databases signed off again with the bench's random-start
run*), on databases that `make eco` built again from an empty folder with the same RTL and flow,
give the same setup, hold, power and IR figures, and their `record` check holds the rest to
`runs/signoff.csv`. Release
1.1 (commit b7842f8) was built before that mend; its figures are in run record *Release 1.1*.
"Sign-off" figures are the `signoff` command's own, with its own extraction (maximum RC at the
slow corner, minimum RC at the fast one). Runs are named as in `runs/runs.csv`, each with its
record in `runs/`.

| Target | Specification | Closed base, 115 MHz | 120 MHz database | Runs |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (29 in the recording run) | SIGNOFF PASS, 31 checks (30 in the recording run) | `signoff_closure_random_start`, `signoff_eco_r1_random_start` |
| Frame period, sustained streaming | at most 132,200 clk cycles | 132,114 cycles | the same bench at 8.333 ns | bench `test=workload` |
| Setup, routed | no negative slack | +0.114 ns | +0.129 ns | the same |
| Hold, routed | no negative slack | +0.081 ns | +0.081 ns | the same |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | no miss | no miss | the same |
| Clock insertion delay and skew | at most 3.0 ns and 0.6 ns at every corner | clk 2.237 to 2.628 ns, skew 0.390 ns at slow (0.291 typical, 0.231 fast) | the same | `make report-clock` in `closure_race`, `eco_r1_race` |
| ECO change | at most 3% of the base's instances added or moved | | 1 added and 1 moved of 41,699 (`scripts/check_frozen.tcl`); 2 by sign-off's count | `eco_r1_race` |
| Frozen logic, pins, outline, SRAMs, grid | unchanged by the ECO | | sign-off's `frozen` and the project's script pass | `eco_r1_race` |
| Logic cells | about 31,000 (ceiling 62,000) | 32,402 logic cells in the base's synthesis (`make cells`); 41,684 cells other than fillers, decap, diodes and SRAMs once closed | 41,685 | `route_race`, `closure_race` |
| Utilization and outline | 53%, 3:2 | 53.0% placed (55.4% routed); die 2,795.52 x 1,863.54 um (1.5001) | unchanged | `closure_race` (`scripts/check_floorplan.tcl`) |
| Pin sides, macro rows, keep-outs, layers | as planned | all pass on the placed and the routed database | all pass | `closure_race`, `eco_r1_race` |
| Scan | full scan, 9 chains balanced within 10% | 9 chains of 550 to 590 flops; the shift simulation passes | passes | `scripts/scan_shift_sim.sh` |
| Start-up | no unknown control output after reset | passes on the routed netlist | passes | `scripts/fourstate_sim.sh` |
| Fusion latency | first beat at most 7 cycles after the last accumulate write | 6 cycles (RTL assertion, unit test) | | `tests/unit/tfm_fusion_tb.sv` |
| Static IR drop | at most 2% per rail; the block's share is 0.5% | 0.306% (3.67 mV) on VDD, 0.268% on VSS, fed at the chip's TopMetal2 crossings | 0.319% (3.83 mV) on VDD, 0.279% on VSS | `signoff_closure_race`, `signoff_eco_r1_race` |
| Decoupling | 7.4 nF for 5% droop at 120 MHz (specification, section *Decoupling*) | 3.65 nF of decap cells (100,950 `decap_8`, 3,791 `decap_4`) | 3.65 nF (100,944 and 3,790) | `route_decap`, `closure_race` |
| Power, typical corner | estimate 150 to 200 mW | 158.1 mW on the workload run | 164.8 mW on the workload run at 8.333 ns | `signoff_closure_race`, `signoff_eco_r1_race` |
| Routing, antennas, DRC and LVS | clean | router, antennas, DRC and LVS clean; DRC without density | the same | the same |
| Antennas inside the SRAMs | no gate over a cumulative ratio of 200 | `scripts/antenna_strict.sh`: no item | no item | `antenna_closure_race`, `antenna_eco_r1_race` |

## Status

Release 1.0 is commit 95a28d1 (run record *Release 1.0*). Both of its databases are signed off.

Release 1.1 is commit b7842f8. One `make signoff SIGNOFF_ARGS=--release` in a clone of it,
with an empty build folder, built the base with an antenna diode at every SRAM input and decap
cells in the free sites, closed it, took it to 120 MHz in one round, and gave SIGNOFF PASS under
both configurations, with every project script passing on both databases, the stricter antenna
check of each GDS among them (run record *Release 1.1*). Both databases of release 1.1 are
signed off. Its RTL is that of commit 93eeed5, before the FIFO mend below.

Current databases: an acquisition reset that met the `acq_clk` edge of a push could leave the
FIFO pointer announcing an entry that kept an older beat, and the loader then set FRAMING_ERROR
beside ACQ_RESET (review row E9). Commits a3a085f and e5de2ea mend it in `rtl/tfm_async_fifo.sv`
(specification, section *Resets*), and `tests/unit/reset_race.sh` shows the fault on the RTL
before the mend and none after it. Both databases were built again by `make eco` from an empty
folder at e5de2ea and both give SIGNOFF PASS in full `signoff run --record` runs at commit 1df4b25,
with every project script passing (run record *Both databases rebuilt with the FIFO's push closed
on acquisition clock edges*). They are signed off, and they are not yet a release. `make views`
wrote their views in the same checkout. After the bench's tenth run was added (commit a5b6452),
`make eco` built both again from an empty folder and full sign-off runs at commit 9f68de8 gave
SIGNOFF PASS on both with the ten runs in `bench`, `gatesim` and `mutants` (run record *Both
databases signed off again with the bench's random-start run*); the project's scripts and
`make views` were not run again on that build.

RTL: the RTL was frozen at commit 93eeed5 and changed after it only for that mend (commits
a3a085f and e5de2ea). Both current databases were synthesized from the RTL of e5de2ea, and
sign-off's `rtl` and `equiv` checks hold the routed netlists to it. The ECO changed no RTL, so
`eco/` holds no patch.

Closed:
- Specification, interface, integration notes and the review table (`doc/`); every review row
  names a test or run, or says why it is open.
- Bit-exact reference model and the generated test cases (`model/`, `tests/cases/`).
- Full RTL at two pixel lanes, with unit tests for every unit (`rtl/`, `tests/unit/`).
- The acquisition reset's race at the FIFO's push (review row E9): the entry is written under a
  ready flop that only `acq_clk` edges change, and the Gray pointer steps only on the port's
  handshake, which the open flag closes at once. `tests/unit/reset_race.sh`, in CI, runs the
  FIFO as a gate netlist with a delay of its own on every flop's input: 7 of 400 trials failed on
  the RTL before the mend, two with FRAMING_ERROR, and none fail after it.
- The top-level testbench: ten runs, all passing, with 100% line and branch coverage and the
  mutant bars met (sign-off's `bench`, `coverage` and `mutants`, all in CI). The tenth repeats
  `extremes` from a random start of every memory and flop, which models the SRAMs' power-up
  contents: it catches a lane range check that also takes o = 2040 and reads sample-buffer word
  255, which the loader never writes, and which the runs from zeros cannot show (*Trevally-TFM
  design review*, section *Test weaknesses*). The bench starts in test mode so that both resets
  reach every flop before the first clock edge.
- Constraints for `func` and `scan_shift`; the ORFS flow with the project's hooks, each stage run
  again only when its inputs' content changes.
- The floorplan with four crossings of row T, scan replacement and stitching by location, and the
  floorplan and scan check (in CI on the placed database).
- The designed clock trunk (`flow/clock_trunk.tcl`) with a copy of each clock gate in every band
  of its sinks, so that no gated clock crosses a macro row.
- A buffer at every table read-data pin (`flow/table_read.tcl`).
- The closure stage (`make closure`): repair on sign-off's own extraction at its corners, with
  stronger drivers on routed nets in place of buffers on estimated ones, a buffer at every SRAM
  input near its slew limit, and rounds after each pass of the router that extract the result as
  sign-off does and repair antennas, drivers, setup and hold again (`flow/eco.tcl`,
  `flow/eco_check.tcl`, `flow/signoff_repair.tcl`, `flow/drivers.tcl`).
- The 120 MHz ECO (`make eco`): round 1 in `eco/round1.tcl`, its own sign-off configuration
  (`signoff/trevally_tfm_eco.toml`, with its `[frozen]` table) and the frozen-layout script
  (`scripts/check_frozen.tcl`), seen to fail on a moved SRAM, a missing Metal5 strap and too many
  moved cells. Round 1 keeps +0.129 ns of setup, against release 1.0's +0.028 ns.
- `make signoff`: builds both databases and runs sign-off on both configurations and the
  project's scripts on both, with one verdict (`scripts/signoff_all.sh`).
- Static IR drop at the chip's supply points: both sign-off configurations feed VDD and VSS at
  the TopMetal2 crossings that the integration notes ask for, at the worst offset
  (`make supply-points`), and hold the drop to 0.5%, the block's share of the specification's 2%
  (review row RV3-5). The grid needs no Metal5 straps over the cells.
- Antenna protection at the SRAM inputs: an antenna diode beside every SRAM input
  (`flow/sram_diodes.tcl`) and diodes on every net over 90% of the antenna limits in the ECO
  stages. Sign-off's `antenna` check sees an SRAM only through its LEF and cannot see the gates
  inside it, so `scripts/antenna_strict.sh`, the kit's deck with a diode counted only where it
  joins the partial net, stands in for it there. It fails on release 1.0's GDS with 11 gates up
  to a ratio of 253, and passes on both new GDS files (review rows E4 and E8).
- Hand-off views of both databases (`make views`, `scripts/write_views.sh`): GDS, LEF, netlist,
  SPEF at each corner, SDC for each mode, and a Liberty model for each mode and corner, each
  written in a session of its own from an SDC without `set_driving_cell`. The chip top's model
  and abstract are those of the 120 MHz database (`build/views/eco_120mhz`).

Open:
- Decoupling: the closed base holds 3.65 nF of decap cells, half of the 7.4 nF that the cells'
  charge at each clock edge needs for 5% of droop at 120 MHz. The densest squares of logic need
  up to six times what they could hold even if empty, so the chip's decoupling has to supply the
  rest, as the integration notes say (specification, section *Decoupling*; review row E6).
- The closed base's setup margin is +0.114 ns at 115 MHz, against release 1.0's +0.224 ns, on a
  path inside lane 0's mode-conversion datapath (`u_lane_l0_mc.fraction` to
  `u_lane_l0_mc.value`).
- The route stage's own report ends at -0.575 ns on a recovery path from `test_mode` through the
  clk side's reset bypass, which the flow's SDC times because it leaves `test_mode` free for scan
  shift. Sign-off and the closure stage hold `test_mode` at 0 and do not see it; the route
  stage's repair does not mend it.
- The route stage's antenna repair asks for a 10% margin, which `repair_antennas` ignores on
  routed wires (review row E8). The routed base passes the stricter check, so the stage is left
  as it is.
- Mutants: `u_reset_acq`'s `rst_core_n` with its `test_mode` bypass input stuck at 1 survives
  sign-off's `mutants` check in both current runs. No port sequence shows it: in test mode the
  open flag holds `acq_tready` and the pointer while the next edge clears the ready flop. The
  `test=regs` check added for it killed it on the first mend (a3a085f) and does not on the
  current RTL, and no proof was run (*Trevally-TFM design review*, section *Test weaknesses*).
- Mutants: the three interpolator mutants survive sign-off's `mutants` check, because what they
  change is always overwritten before it is used, so no sequence at the ports shows them. Each
  was proved equivalent at the unit with SymbiYosys instead, one of them only for resets that
  span a clock edge, and the unit testbench kills two of them. In the 120 MHz run sign-off proved
  one of them and drew a fusion multiplier mutant in its place, which survived. The case
  `all_gain_bits`, added to the `extremes` run after commit b7842f8, kills it: sign-off's
  `mutants` check run again with it lists the mutant as caught by `test=extremes` (*Trevally-TFM design
  review*, section *Test weaknesses*).
- `model/gen_cases.py` does not repeat bit for bit on this host: four samples of the
  opposed-reflector A-scans differ, and with them two cases. The committed cases are the earlier
  host's.
- The report procedures of `flow/route_repair.tcl` and `flow/eco.tcl` repeat each other, because
  changing the route stage's script would make the base route again.
- Flat timing across a hierarchy does not apply, because the block is flat: there is no
  partition whose views would need to be timed together with a top.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off: only SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`),
Verilator, Icarus Verilog, Yosys, OpenROAD, KLayout and ngspice.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function group (lock, design, bench, coverage, mutants), the reset race test (`tests/unit/reset_race.sh`), the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | flow stages in `build/flow/base` (`RUN=` names another folder, `NUM_CORES=` the threads, 8 by default); `route` includes the repair on the routed wires; `final` writes the GDS. 50 minutes from an empty folder at 8 threads in run `route_race`, 36 of them in the route stage (about 160 on an earlier, slower host) |
| `make closure` | the base's closure stage at sign-off's corners, at `ECO_CORES=14` threads, 27 minutes after `make final` in `closure_race` |
| `make eco` | the 120 MHz ECO rounds in order, from the closed base, 26 minutes for round 1 in `eco_r1_race` |
| `make signoff` | both databases, then `scripts/signoff_all.sh`: sign-off on both configurations (about 45 minutes at six threads each, both at once, in `signoff_closure_race`, most of it the kit's DRC deck; `--release` leaves out the deck's extra rules) and the project's scripts, with one verdict; `SIGNOFF_ARGS=--record` or `SIGNOFF_ARGS=--release` passes on (not both, because a release is held to the record) |
| `make views` | hand-off views of both databases in `build/views`, after `make signoff` |
| `make report-clock` | clock insertion delay and skew at every flop and SRAM clock pin, at the slow, typical and fast corners, one session each; fails on a miss (`CLOCK_DB=` names the database) |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make supply-points` | writes `signoff/supply_points.toml` (generated: the IR supply points) from the closed base's straps |
| `scripts/antenna_strict.sh GDS DIR` | the kit's antenna deck with diodes counted only where they join the partial net, on one GDS; fails on any item |
| `scripts/decap_capacitance.sh` | supply capacitance of the decap cells at 1.08, 1.20 and 1.32 V with the kit's models (ngspice) |
| `scripts/decap_map.tcl`, `scripts/decap_map.py` | placed decap against each square's charge per cycle, from a database and sign-off's `power/instances.tsv` |
| `scripts/fourstate_sim.sh`, `scripts/scan_shift_sim.sh` | four-state start-up simulation of a netlist, shift through every scan chain of a database |
| `signoff run signoff/trevally_tfm.toml`, `signoff run signoff/trevally_tfm_eco.toml` | the full sign-off of the closed base and of the 120 MHz database; `--record` also writes `runs/signoff.csv` (generated by the command: the figures that later runs are held to) |
| `python3 scripts/fit_layer_rc.py DEF SPEF` | fits wire parasitics per layer to a routed DEF and its extraction, for `flow/set_rc.tcl` |
| `tb/run.sh` | the top-level testbench under Verilator, every run of `design.json` |
| `tests/unit/run.sh MODULE` | one unit testbench |
| `tests/unit/reset_race.sh [TRIALS] [SEED]` | the loader's unit testbench with the FIFO as yosys's gate netlist of its RTL, every flop's input delayed by its own random delay up to 8.0 ns, and acquisition resets at random leads before the edge that takes a beat (400 trials by default, about a minute) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` holds everything that is built; nothing in it is committed.
