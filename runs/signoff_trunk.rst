Sign-off of the routed trunk run
================================

The routed database of *Designed clock trunk and repair on the routed wires* (run route_trunk,
RTL of 93eeed5) went through the whole of ``signoff run`` in one go::

   signoff run signoff/trevally_tfm.toml -D run=base1 -j 6 --out build/signoff_base1

(``base1`` is the build folder of that run.) It took 69 minutes of wall time, most of it in the
kit's DRC deck. The run used the pending list of the first routed base, so that checks which now
pass still fail with "nothing fails under the pending row".

Results
-------

=============  ======  ===================================================================
Check          Result  Lines from the report
=============  ======  ===================================================================
lock, design   PASS    2 of 2 and 14 of 14 items
bench          PASS    13 of 13 items; frame_cycles 132,114
coverage       PASS    3 of 3 items
mutants        PASS    2 of 2 items; the three known survivors remain
size           PASS    synth_cells = 41,807
structure      PASS    7 of 7 items
equiv, rtl     PASS    6 of 6 and 6 of 7 items; rtl's one miss is its pending row
crossings      PASS    6 of 6 items
gatesim        PASS    18 of 18 items
placement      PASS    3 of 3 items
macros, grid   PASS    11 of 11 and 7 of 7 items
routing        PASS    6 of 6 items
antenna        PASS    1 of 2 items; the miss is its pending row
power          PASS    161.6 mW at the typical corner on the workload run
ir             PASS    static, every TopMetal1 pin shape as a supply
lvs            PASS    11 of 11 items; the SRAM macros are black boxes
drc            PASS    3 of 4 items; the miss is its pending row; density was not checked
corners        PASS    12 of 12 items
parasitics     PASS    3 of 3 items
clocks         PASS    16 of 17 items; the miss is its pending row
sdc            PASS    23 of 23 items
constrained    PASS    19 of 19 items
exceptions     PASS    3 of 3 items
slack          OPEN    36 of 39 items
electrical     OPEN    7 of 19 items
record         OPEN    runs/signoff.csv not yet written
=============  ======  ===================================================================

The misses, as the tool printed them::

   fail setup/func/slow_1p08V_125C: -1.5628 ns (at least 0), u_interp.x_pixel[0]$_DFFE_PN0P_/Q to u_interp.tok_ds[23]$_DFFE_PN0P_/D; 58 of 11417 endpoints miss, by 8.723 ns in all
   fail hold/func/fast_1p32V_m40C: -0.064971 ns (at least 0), u_regs.gate_start_ds[6]$_DFFE_PN0P_/Q to u_loader.offset[27]$_DFF_PN0_/D; 2 of 11404 endpoints miss, by 0.09874 ns in all
   fail slew/func/slow_1p08V_125C: 72 pins over; worst _54452_/A2 5.854 ns (at most 2.507), _54449_/Y 5.823 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 51 pins over; worst _54449_/Y 457.2 fF (at most 300), _54468_/Y 410.8 fF (at most 300)
   fail slew/func/fast_1p32V_m40C: 6 pins over; worst u_sbuf_l1_mc.u_mem/A_DIN[7] 0.613 ns (at most 0.38), u_sbuf_l1_ds.u_mem/A_DIN[30] 0.6007 ns (at most 0.38)

Against the first routed base, the removal and output-hold misses, the clock-pin slew and port
skew misses, the 16-load clock buffers, the antenna violations, the rtl miss and the DRC markers
between tables 1 and 2 are gone. The setup, slew and capacitance misses are the detoured nets of
*Designed clock trunk and repair on the routed wires* (D7 in the review table), and the project's
own clock report still fails this run's tree (D8).

The 120 MHz view of this run, with the same constraints at 8.333 ns
(``CLK_PERIOD=8.333 signoff run ... --only slack``)::

   fail setup/func/slow_1p08V_125C: -1.9258 ns (at least 0), u_interp.x_pixel[0]$_DFFE_PN0P_/Q to u_interp.tok_ds[23]$_DFFE_PN0P_/D; 192 of 11417 endpoints miss, by 51.65 ns in all
