Release 1.0, run release_1_0
============================

A release is one ``make signoff`` in a fresh clone with an empty build folder. It builds the
base from the RTL, its closure stage and the 120 MHz round, then runs sign-off on both
configurations with ``--release`` and the project's own scripts on both databases. Sign-off then
also holds every figure to ``runs/signoff.csv``, which the full runs *Sign-off of the closed
base* and *Sign-off of the 120 MHz database* wrote, and allows nothing to be open::

   git clone REPOSITORY release && cd release
   ln -s EMPTY_FOLDER build
   make signoff SIGNOFF_ARGS=--release

Release run
-----------

The release ran in a clone of commit 95a28d1 with an empty build folder, at 8 threads for the
flow and 4 for each sign-off run. It took 2 hours 57 minutes:

=======================================  ======================
Step                                     Done, minutes from start
=======================================  ======================
synthesis, floorplan and placement       14
clock tree, global and detailed routing  78
closure stage (``closure``)              110
round 1 (``eco_r1``)                     128
sign-off of both and the scripts         177
=======================================  ======================

::

   SIGNOFF PASS trevally_tfm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  base: signoff run
   SIGNOFF PASS trevally_tfm_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  eco: signoff run
   12 passed, 0 failed
   MAKE SIGNOFF PASS

The routed DEF and netlist of the base and of the closed base are the same, byte for byte, as
those of the first attempt, and so are those of round 1. Both sign-off runs printed the same
figures as in the first attempt.

Sign-off
--------

Both configurations ran with ``--release``. Apart from the checks that the command lists as not
applicable, every check passed, and ``record`` held each figure to the first full runs (16
figures of the base and 17 of the 120 MHz database, all within the tool's bands and in fact
equal):

::

   figures: bench_frame_cycles=1.3211e+05 synth_cells=41807 die_area_um2=5.2096e+06 core_area_um2=5.109e+06 cell_area_um2=7.2817e+05 wire_length_um=2.9021e+06 power_mw=156.98 period_ns=8.696 setup_slack_ns=0.22365 hold_slack_ns=0.061739 timed_endpoints=32480 exceptions=18 excepted_endpoints=10215 max_delays_ns=8
   figures: bench_frame_cycles=1.3211e+05 synth_cells=41807 die_area_um2=5.2096e+06 core_area_um2=5.109e+06 cell_area_um2=7.2835e+05 wire_length_um=2.9021e+06 power_mw=163.71 period_ns=8.333 setup_slack_ns=0.028341 hold_slack_ns=0.08125 timed_endpoints=32480 exceptions=18 excepted_endpoints=10215 max_delays_ns=8 cells_added_or_moved=11

=======================  ===============================  ===============================
Item                     Closed base, 115 MHz             120 MHz database
=======================  ===============================  ===============================
Setup, worst             +0.224 ns, ``u_loader`` FIFO to  +0.028 ns, ``u_loader`` FIFO to
                         ``u_sequencer.slot_count[4]``    ``u_sequencer.slot_count[4]``
Hold, worst              +0.062 ns                        +0.081 ns
Power, typical           157.0 mW                         163.7 mW (workload at 8.334 ns)
Static IR, VDD and VSS   0.135% and 0.127%                0.141% and 0.133%
Routing                  0 of 41,716 nets open, 0 shorts  0 of 41,724 nets open, 0 shorts
DRC                      590 rules of the kit's main      the same
                         deck, no marker
equiv, rtl               69 of 69 outputs, 5,271 and      the same
                         5,688 registers, 4,590 macro
                         inputs proved equal
frozen                   not applicable                   logic, ports, pins, outline,
                                                          TopVia1 and TopMetal1: 0 changes
Goals                    frame cycles, die area           and period 8.333 ns, 11 of at
                                                          most 1,241 cells added or moved
Mutants                  28 of 30 and 19 of 20 caught     the same
=======================  ===============================  ===============================

The ``equiv``, ``rtl`` and ``frozen`` lines of the 120 MHz database are the equivalence results of
round 1 in this release.

The project's scripts, as ``scripts/signoff_all.sh`` printed them::

   PASS  floorplan and scan targets on the placed database
   PASS  base: scan shift through every chain
   PASS  base: four-state start-up
   PASS  base: clock insertion and skew at every corner
   PASS  base: floorplan and scan targets on the routed database
   PASS  eco: scan shift through every chain
   PASS  eco: four-state start-up
   PASS  eco: clock insertion and skew at every corner
   PASS  eco: floorplan and scan targets on the routed database
   PASS  eco: SRAM placement, grid and change count against the base

Their own lines: clk insertion 2.136 to 2.529 ns with 0.393 ns of skew at slow on the base
(2.135 to 2.528 ns on the 120 MHz database), 0.299 ns at typical and 0.251 ns at fast; all 9
chains shift after exactly their length; no unknown control output in 380 cycles after reset;
``PASS  instances: 8 added and 3 moved of 41386 in the start, at most 1241 (3%)``.

What the release did not check
-------------------------------

* A release of over 10,000 cells leaves out the kit's extra DRC rules. They ran in the first
  full runs, on the layouts of commit 1f37df0 (862 rules with them), and found nothing. Density
  was not checked in either.
* The SRAM macros are black boxes for DRC and LVS, as the kit's.
* The IR figures take every TopMetal1 pin shape as a supply (review row RV3-5).
* The three mutants in the interpolator survive as before (*Trevally-TFM design review*,
  section *Test weaknesses*).
* The stricter antenna probe was not run on these GDS files. It read the layouts of commit
  1f37df0, whose figures these match, and its 11 items are taken to stand (*Stricter antenna
  probe of both GDS files*).
* Power leaves out glitches, because the activity comes from a run without cell delays.

First attempt
-------------

The first attempt ran in a clone of commit 5d3ddc4 with ``SIGNOFF_ARGS="--release --record"``.
It built every stage from the empty folder in 2 hours 8 minutes at 8 threads (placement done after
14 minutes, detailed routing after 85, the closure stage after 111 and round 1 after 128). The
project's scripts passed, but sign-off refused both runs at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   FAIL  base: signoff run (log: build/signoff_all/signoff_base.log)
   FAIL  eco: signoff run (log: build/signoff_all/signoff_eco.log)
   10 passed, 2 failed
   MAKE SIGNOFF FAIL

A release compares its figures with the record and cannot also write it, so ``SIGNOFF_ARGS``
now takes one of the two, as the README and ``DEVELOPERS.md`` say. ``make signoff
SIGNOFF_ARGS=--release`` was then run again in the same folder. It found every stage up to date,
ran only ``scripts/signoff_all.sh`` and gave ``MAKE SIGNOFF PASS`` after 39 minutes, with the
same results as the table below. Because that pass took two invocations of make, it does not
count as the release, and the run above was made from an empty folder again.

The views of both databases were then built by ``make views`` in that clone, in 9.5 minutes,
and its own agreement check passed on both (``VIEWS CHECK PASS``). They were not built again
in the release run's clone.
