Sign-off of the 120 MHz database, run signoff_eco_r1
====================================================

The database of *120 MHz ECO round 1* (variant ``eco_r1`` of run ``base``) went through the whole
of ``signoff run`` under its own configuration, with clk at 8.333 ns, the bench and the power
workload at that period, and the closed base as the ``[frozen]`` start::

   signoff run signoff/trevally_tfm_eco.toml -j 7 --record --out build/signoff/eco

It took 83 minutes of wall time, 74 of them in the kit's DRC deck.

::

   SIGNOFF PASS trevally_tfm_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: bench_frame_cycles=1.3211e+05 synth_cells=41807 die_area_um2=5.2096e+06 core_area_um2=5.109e+06 cell_area_um2=7.2835e+05 wire_length_um=2.9021e+06 power_mw=163.71 period_ns=8.333 setup_slack_ns=0.028341 hold_slack_ns=0.08125 timed_endpoints=32480 exceptions=18 excepted_endpoints=10215 max_delays_ns=8 cells_added_or_moved=11

Equivalence of the round, as the tool printed it. These lines and ``eco/round1.tcl`` are the
round's equivalence results:

==========  ======  ===================================================================
Check       Result  Items
==========  ======  ===================================================================
equiv       PASS    69 of 69 outputs, 5,271 of 5,271 registers' next states, clocks,
                    resets and sets, and 4,590 of 4,590 macro inputs proved equal to the
                    synthesized netlist
rtl         PASS    69 of 69 outputs, 5,688 of 5,688 registers' next states and 4,590 of
                    4,590 macro inputs proved equal to the RTL
frozen      PASS    logic, ports, pins, outline, TopVia1 and TopMetal1: 0 changes each
==========  ======  ===================================================================

Every other check passed too: slack (setup +0.028 ns, hold +0.081 ns), electrical, clocks,
routing, antenna, DRC (862 rules, density not checked), LVS, power (163.7 mW at the typical
corner with the workload at 8.334 ns), static IR (0.141% on VDD and 0.133% on VSS, every
TopMetal1 pin shape a supply) and the goals (period 8.333 ns, 11 of at most 1,241 cells added or
moved, die area, frame cycles). The project's scripts on this database are in *120 MHz ECO
round 1*.
