Sign-off of the routed base
===========================

The routed base of *Routed base with fitted wire parasitics* (run route_fitted_rc, commit
26963ff, RTL of 93eeed5) went through the whole of ``signoff run`` in one go, with the figures
recorded in ``runs/signoff.csv``::

   signoff run signoff/trevally_tfm.toml -j 8 --record --out build/signoff_release

It took 73 minutes of wall time, most of it in the kit's DRC deck. Before the run the pending
list was brought to this base: the rows for antenna, clocks, rtl, drc and record, which pass on
*Sign-off of the routed trunk run*, were removed, and the slack and electrical rows give this
base's figures from a short run of those two checks (``--only slack,electrical,clocks``).

Results
-------

::

   SIGNOFF OPEN trevally_tfm (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_frame_cycles=1.3211e+05 synth_cells=41807 die_area_um2=5.2096e+06 core_area_um2=5.109e+06 cell_area_um2=7.2827e+05 wire_length_um=3.1113e+06 power_mw=156.94 period_ns=8.696 setup_slack_ns=-0.15932 hold_slack_ns=0.038367 timed_endpoints=32462 exceptions=18 excepted_endpoints=10211 max_delays_ns=8

=============  ======  ===================================================================
Check          Result  Lines from the report
=============  ======  ===================================================================
lock, design   PASS    2 of 2 and 14 of 14 items
bench          PASS    13 of 13 items; frame_cycles 132,114
coverage       PASS    3 of 3 items
mutants        PASS    2 of 2 items; the three known survivors remain
size           PASS    2 of 2 items
structure      PASS    7 of 7 items
equiv, rtl     PASS    6 of 6 and 6 of 6 items, with scan_en = 0 and test_mode = 0
crossings      PASS    6 of 6 items
gatesim        PASS    18 of 18 items
placement      PASS    3 of 3 items
macros, grid   PASS    11 of 11 and 7 of 7 items
routing        PASS    6 of 6 items
antenna        PASS    1 of 1 item
power          PASS    156.9 mW at the typical corner on the workload run
ir             PASS    0.16% (1.9 mV) on VDD, static, every TopMetal1 pin shape a supply
lvs            PASS    11 of 11 items; the SRAM macros are black boxes
drc            PASS    3 of 3 items, 3,960 s; density was not checked
corners        PASS    12 of 12 items
parasitics     PASS    3 of 3 items
clocks         PASS    16 of 16 items
sdc            PASS    23 of 23 items
constrained    PASS    19 of 19 items
exceptions     PASS    3 of 3 items
slack          OPEN    38 of 39 items; pending
electrical     OPEN    9 of 19 items; pending
record         N/A     14 figures written to runs/signoff.csv, not compared
=============  ======  ===================================================================

The misses, as the tool printed them (the pending reason that it appends is left off)::

   fail setup/func/slow_1p08V_125C: -0.15932 ns (at least 0), u_lane_l0_mc.fraction[10]$_DFF_PN0_/Q to u_lane_l0_mc.value[15]$_DFF_PN0_/D; 4 of 11417 endpoints miss, by 0.5319 ns in all
   fail slew/func/slow_1p08V_125C: 37 pins over; worst _49824_/B1 3.762 ns (at most 2.507), _49823_/Y 3.753 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 21 pins over; worst u_table_2.u_mem/A_DOUT[21] 93.24 fF (at most 64), u_table_2.u_mem/A_DOUT[44] 90.77 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 1 pins over; worst u_sbuf_l1_mc.u_mem/A_DIN[23] 0.5407 ns (at most 0.476)
   fail capacitance/func/fast_1p32V_m40C: 6 pins over; worst u_table_2.u_mem/A_DOUT[21] 74.21 fF (at most 64), u_table_2.u_mem/A_DOUT[44] 72.59 fF (at most 64)

The same slew and capacitance misses repeat in scan_shift, whose netlist and wires are the same.
Hold, recovery, removal, output hold and pulse width are met at every corner in both modes.

Diagnosis
---------

The flow's own final report reads +0.28 ns on the kit's nominal extraction; sign-off takes the
maximum RC at the slow corner (1.12 times the capacitance), and the worst path, in lane 0 of the
mc column, loses its time on three weak drivers of routed nets (an sg13g2_xnor2_1 on 164 fF and
two sg13g2_buf_1 on 105 and 126 fF, as *The routed base at 120 MHz* shows at 8.333 ns). The
capacitance misses are all on table 2's read-data outputs, whose Liberty allows 64 fF; 93 fF is
about 600 um of wire at the fitted 0.15 fF/um, and none of the repair steps buffered a macro's
output pin. Both kinds are what an ECO stage on the routed database should clear: upsizing and
buffering the drivers, and a buffer beside each of table 2's read pins if the read paths have
the time for it, which this run did not measure.

The project's own clock report fails this base too (*Routed base with fitted wire
parasitics*); sign-off's ``clocks`` check, which judges clock-pin slew and port skew, passes.
