First sign-off of the routed base
=================================

The routed database of ``route_base.rst`` (netlist synthesized from the RTL of 13effd2, routed
at 8.696 ns) went through ``signoff run`` for the first time. The checks ran as four groups
side by side, each with its own output folder::

   signoff run signoff/trevally_tfm.toml -D run=route --only layout -j 4
   signoff run signoff/trevally_tfm.toml -D run=route --only timing -j 4
   signoff run signoff/trevally_tfm.toml -D run=route --only size,equiv,rtl,structure,crossings,gatesim -j 4
   signoff run signoff/trevally_tfm.toml -D run=route --only decks -j 4

The point of this pass was to see every class of miss once. The RTL-side checks (lock, design,
bench, coverage, mutants) pass in CI and were not repeated here.

Results
-------

===========  ======  =====================================================================
Check        Result  Lines from the report
===========  ======  =====================================================================
placement    PASS    3 of 3 items passed; utilisation 54.6%, 41,095 placed cells
macros       PASS    11 of 11 items passed
grid         PASS    7 of 7 items passed
routing      PASS    6 of 6 items passed
antenna      FAIL    14 nets break an antenna rule: net13114 on Metal3 at _65665_/A1 (ratio 220.52, at most 200.00) and 13 more
power        PASS    153.7 mW at the typical corner on the workload run, 94.9 mW of it in the macros
ir           PASS    0.149% (1.8 mV), fed over every TopMetal1 strap
size         PASS    synth_cells = 41,129
structure    PASS    7 of 7 items passed
equiv        PASS    6 of 6 items passed, compared with scan_en = 0 and test_mode = 0
crossings    PASS    6 of 6 items passed
rtl          FAIL    79 of 5486 registers' next states differ from the RTL: u_fusion.skid_beat[0] and 78 more
gatesim      PASS    18 of 18 items passed
corners      PASS    12 of 12 items passed
parasitics   PASS    3 of 3 items passed
sdc          PASS    23 of 23 items passed
constrained  PASS    19 of 19 items passed
exceptions   PASS    3 of 3 items passed
slack        FAIL    setup -2.581 ns, hold -1.096 ns, removal -0.113 ns, output hold -0.057 ns
clocks       FAIL    port skew 0.504 ns (at most 0.5); clock-pin slew 749.7 ps at typical (at most 150)
electrical   FAIL    slew on 323 pins, capacitance on 109 pins, fanout 16 on 3 clock buffers
lvs          PASS    11 of 11 items passed, 1404 s; the SRAM macros are black boxes
===========  ======  =====================================================================

The timing lines, as the tool printed them::

   fail setup/func/slow_1p08V_125C: -2.581 ns (at least 0), u_regs.gate_start_ds[0]$_DFFE_PN0P_/Q to u_lane_l1_ds.sample_ok[0]$_DFF_PN0_/D; 55 of 11351 endpoints miss, by 25.8 ns in all
   fail hold/func/fast_1p32V_m40C: -1.0392 ns (at least 0), u_regs.cfg_table_we$_DFF_PN0_/Q to u_table_1.u_mem/A_REN; 400 of 11337 endpoints miss, by 103.5 ns in all
   fail removal/func/fast_1p32V_m40C: -0.1125 ns (at least 0), u_reset_clk.core_q[1]$_DFF_P_/Q to u_interp.tok_hs[19]$_DFFE_PN0P_/RESET_B; 3 of 4696 endpoints miss
   fail output_hold/func/fast_1p32V_m40C: -0.057032 ns (at least 0), u_fusion.out_beat[7]$_DFFE_PN0P_/Q to out_tdata[7]; 16 of 67 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 109 pins over; worst place13234/X 602.4 fF (at most 300), _47477_/Y 574.2 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_acq_clk/X 16 (at most 8), clkbuf_1_0_0_u_interp.gated_clk/X 16 (at most 8)

Diagnosis
---------

The setup and electrical misses are one class. Metal1 to Metal4 are blocked over the macros,
so a net with pins on both sides of a macro row detours through a column gap or a strip.
Placement and the repair after it estimated those nets straight, and the weak drivers that
repair left on them (an inv_1 driving 0.38 pF on the worst path) cannot drive the routed
length. The worst path runs from the gate-start register in tfm_regs, above row T, to the
lane-1 ds lane in channel 1. Repair on extracted parasitics (buffering and sizing) is the fix,
and it fits the ECO rules.

The hold misses sit on the table inputs that tfm_regs drives for register-port table access.
Hold was repaired once after the tree and not again after routing, and the routed clock tree
reaches u_table_1 late (its A_CLK slew is 1.36 ns at typical). The removal misses are three
interpolator flops whose reset, asserted synchronously from u_reset_clk, reaches them before
their late clock.

The rtl miss is not a logic fault. The routed netlist was synthesized from 13effd2, and the
fusion unit was rewritten with carry-save rows afterwards. equiv, which compares the routed
netlist with its own synthesized netlist, passes. A rebuild from the current RTL removes it.

The drop of 0.149% is fed over every TopMetal1 strap, which the sign-off notes warn shows
little. The chip's real supply points are not known here.

Not finished
------------

The kit's DRC deck had not finished when this record was written. LVS passed, with the SRAM
macros taken as black boxes.
The clock-tree figures of the project's own report are in ``route_base.rst``.
