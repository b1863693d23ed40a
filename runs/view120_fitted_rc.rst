The routed base at 120 MHz, run view120_fitted_rc
=================================================

The routed base of *Routed base with fitted wire parasitics* was timed at 8.333 ns with the same
constraints otherwise, by sign-off's own timing on its own extraction::

   CLK_PERIOD=8.333 signoff run signoff/trevally_tfm.toml --only slack -j 3 --out build/signoff_view120

The functional SDC takes its period from CLK_PERIOD. The tool's lines::

   fail setup/func/slow_1p08V_125C: -0.52232 ns (at least 0), u_lane_l0_mc.fraction[10]$_DFF_PN0_/Q to u_lane_l0_mc.value[15]$_DFF_PN0_/D; 57 of 11417 endpoints miss, by 6.306 ns in all
   figures: period_ns=8.333 setup_slack_ns=-0.52232 hold_slack_ns=0.038367

Hold is met at every corner and in both modes, and only setup at the slow corner misses.

Where the misses are
--------------------

The 57 endpoints, grouped by the units of their worst path's start and end (from
``report_checks -group_path_count 300 -endpoint_path_count 1`` on sign-off's slow-corner SPEF,
with the functional mode's case analysis):

=====================================  =========
Start and end                          Endpoints
=====================================  =========
u_interp to u_interp                   35
u_loader to u_sequencer                14
u_lane_l0_mc to u_lane_l0_mc           4
u_regs to u_regs                       3
u_lane_l0_ds to u_lane_l0_ds           1
=====================================  =========

The worst path loses its time on three weak drivers of long nets in lane 0 of the mc column,
whose logic spans ch0 and the centre band across row C::

     2  164.4823    1.5491    1.2278    6.1138 v _68098_/Y (sg13g2_xnor2_1)
     5  105.3851    0.6683    0.7055    3.9814 ^ place11704/X (sg13g2_buf_1)
     2  126.2586    0.7995    0.6494    9.4400 ^ place9571/X (sg13g2_buf_1)

(cap in fF, slew and delay in ns). An xnor2_2 or a buf_4 on each of them would give back well
over the 0.52 ns that the path misses.

What the ECO rounds will need
-----------------------------

The worst paths of the 57 failing endpoints pass through 371 instances other than clock buffers.
Even if every one of them were resized or buffered, that is 0.9% of the 41,859 cells other than
fillers, against the limit of 3% of instances added or moved. The expected kinds of change are
upsizing the weak drivers of routed nets, buffers on the longest of them, and a few moves near
the interpolator's token registers; no logic, flop, SRAM, pin or grid change is needed. Two
effects are left for the rounds themselves to settle: the 0.82 ns of clock skew at the slow corner
(*Routed base with fitted wire parasitics*), which sits inside these slacks, and the misses at the
115 MHz base that the same kind of repair has to clear first (*Sign-off of the routed base*).
