Sign-off of the closed base, run signoff_closed_base
====================================================

The closed base of *Closed base with the second crossing of row T* (the ``closure`` variant of
run ``base``) went through the whole of ``signoff run`` in one go, with the figures recorded in
``runs/signoff.csv``::

   signoff run signoff/trevally_tfm.toml -j 7 --record --out build/signoff/base

It took 79 minutes of wall time, 71 of them in the kit's DRC deck, beside the first 120 MHz
round and its sign-off. Before the run the pending rows for slack, electrical and the clock
report were removed, since a short run of those checks passed on this database.

Results
-------

::

   SIGNOFF PASS trevally_tfm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_frame_cycles=1.3211e+05 synth_cells=41807 die_area_um2=5.2096e+06 core_area_um2=5.109e+06 cell_area_um2=7.2817e+05 wire_length_um=2.9021e+06 power_mw=156.98 period_ns=8.696 setup_slack_ns=0.22365 hold_slack_ns=0.061739 timed_endpoints=32480 exceptions=18 excepted_endpoints=10215 max_delays_ns=8

=============  ======  ===================================================================
Check          Result  Lines from the report
=============  ======  ===================================================================
lock, design   PASS    2 of 2 and 14 of 14 items
bench          PASS    13 of 13 items; frame_cycles 132,114
coverage       PASS    3 of 3 items
mutants        PASS    2 of 2 items; the three known survivors remain
size           PASS    2 of 2 items
structure      PASS    7 of 7 items
equiv          PASS    6 of 6 items: 69 of 69 outputs and 5,271 of 5,271 registers' next
                       states, clocks and edges proved equal to the synthesized netlist, with
                       the 20 clock gate cells (9 of them copies) proved as enables
rtl            PASS    6 of 6 items: 69 of 69 outputs and 5,688 of 5,688 registers' next
                       states proved equal to the RTL
crossings      PASS    6 of 6 items
gatesim        PASS    18 of 18 items
placement      PASS    3 of 3 items
macros, grid   PASS    11 of 11 and 7 of 7 items
routing        PASS    0 of 41,716 signal nets open, 0 shorts, 0 violations
antenna        PASS    0 nets break an antenna rule
power          PASS    157 mW at the typical corner on the workload run, 100% of pins annotated
ir             PASS    0.135% (1.62 mV) on VDD and 0.127% (1.53 mV) on VSS, static, every
                       TopMetal1 pin shape a supply
lvs            PASS    11 of 11 items; the SRAM macros are black boxes
drc            PASS    3 of 3 items, 862 KLayout rules, 4,275 s; density was not checked
corners        PASS    12 of 12 items
parasitics     PASS    3 of 3 items
clocks         PASS    16 of 16 items
sdc            PASS    23 of 23 items
constrained    PASS    19 of 19 items
exceptions     PASS    3 of 3 items
slack          PASS    39 of 39 items; setup +0.224 ns, hold +0.062 ns
electrical     PASS    19 of 19 items
goals          PASS    frame cycles, and die area 5,209,560 um2 against at most 5,250,000
record         N/A     14 figures written to runs/signoff.csv, not compared
=============  ======  ===================================================================

=========================  ==========================  ==========================
Sign-off                   Routed base (earlier)       Closed base
=========================  ==========================  ==========================
Verdict                    SIGNOFF OPEN, 27 passed     SIGNOFF PASS, 29 passed
Setup, slow                -0.159 ns                   +0.224 ns
Hold                       +0.038 ns                   +0.062 ns
Slew and capacitance       37 and 21 misses            none
Wire length                3.11 m                      2.90 m
Power, typical             156.9 mW                    157.0 mW
=========================  ==========================  ==========================

Not checked
-----------

The DRC deck ran without its density rules, which the chip's fill covers. The IR figure takes
every TopMetal1 pin shape as a supply point, since the chip's supply points are not known here,
and shows little about the drop the chip will see (review row RV3-5). The project's own scripts
on this database are in *Closed base with the second crossing of row T*.
