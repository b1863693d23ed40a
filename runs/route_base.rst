Clock tree, routing and GDS of the base at 8.696 ns
===================================================

This run took the placed base of ``place_base.rst`` (the two-lane netlist of commit 13effd2,
37,683 placed cells) through the clock tree, global route, antenna
repair, detailed route, fill and GDS with ``make cts grt route final RUN=route`` at 8 threads.
Timing is at the slow corner with 5% OCV and 0.25 ns setup uncertainty, and hold at the fast
corner, both from the flow's own sessions with the SDC read again against the built tree.
Insertion delay and skew come from ``scripts/clock_report.tcl``, one corner a session.

Clock tree
----------

The first tree was the tool's own, with CTS_CLUSTER_SIZE 8, a cluster diameter of 60 um and
CTS_BUF_DISTANCE 150. It met timing after repair, but the clock report failed it at the slow
corner::

   clk       4713 flops  27 SRAM pins  insertion 3.019 to 3.758 ns  skew 0.739 ns
   FAIL: clk insertion delay 3.758 ns at u_acc_l0_mc.u_mem/A_CLK is over 3.000 ns
   FAIL: clk skew 0.739 ns is over 0.600 ns

Three things made it late. The paths of the ungated registers were 11 to 12 buffers deep,
because a buffer every 150 um across a 2.8 mm core gives many wire stages. The tree builder
then padded the SRAM pins and the ungated registers with chains of up to ten sg13g2_buf_16
(133 delay buffers) to match its slowest gated branch, and overshot by up to 0.3 ns. And the
SDC drives clk from sg13g2_buf_2, so the port pin saw the whole 0.9 mm wire to the root in
the core's middle, which cost 0.5 ns and a 0.75 ns edge.

The tool's tree stayed below the clock gates, and the rest was fixed in ``flow/clock_balance.tcl``,
which runs in the tree step's hook ahead of timing repair:

* CTS_BUF_DISTANCE 400 and a cluster diameter of 100 um, which cut the paths to four or five
  levels,
* a buf_16 at the clk pin and a repeater halfway to the root,
* delay-chain buffers removed wherever every sink below stays within 0.45 ns of the latest
  one (21 of 116),
* a buf_16 ahead of each leaf whose sinks are more than 0.45 ns early (147 leaves).

Trial trees in a scratch session on the placed database, all measured by the clock report at
the slow corner with placement parasitics:

=====================================================  ==============  =========
Tree                                                   Insertion (ns)  Skew (ns)
=====================================================  ==============  =========
Distance 150, diameter 60 (first run)                  3.019 to 3.758  0.739
Distance 400, diameter 100                             2.594 to 3.246  0.652
Same, buffer at the clk pin                            2.300 to 2.944  0.644
Same, diameter 50 or 200, or distance 600              2.25 to 3.03    0.70 to 0.77
Distance 400, pin buffer, trim and pad (this run)      2.546 to 2.995  0.448
=====================================================  ==============  =========

The latest sinks are now flops of the interpolator, whose gated tree holds 1,387 sinks
under four levels. Nothing in the trim reaches them, so the slow corner keeps only a few
picoseconds below the 3.0 ns limit. The SRAM clock pins stay on the tool's macro tree and
land between 2.6 and 2.9 ns, inside the flops' range. The designed trunk with its root beside
row T and drops in the column gaps is not built, so the tree is the tool's own apart from the
root buffers and the trim.

Hold repair after the tree added 1,675 hold buffers (1,982 on the first tree), and the tree
step ended at +0.279 ns setup and +0.091 ns hold with placement parasitics.

Global route
------------

The first global route left no overflow, but timing on its parasitics was far off::

   worst slack max -3.436
   worst slack min -1.034
   tns max -70.210

The worst paths ran through nets such as the output of ``_45683_`` (sg13g2_nor2_1, 0.44 pF,
5.6 ns slew) in tfm_regs' table write logic, with 461 slew and capacitance misses in all.
Metal1 to Metal4 are blocked over the macros and Metal5 runs only across them, so a net whose
pins lie above and below a macro row must detour to a column gap or a strip. Placement
estimated those nets straight across. Global route then repaired on its own parasitics
(SKIP_INCREMENTAL_REPAIR 0), which sized 34 cells and put 240 buffers on 202 nets, and setup
came back to +0.176 ns.

The hold pass of that repair stopped the run after about 20 minutes::

   [ERROR DRT-9419] Inst hold15911 not found in insts_set_
   [WARNING EST-0165] Exception during parasitic update: DRT-9419.
   Error: global_route.tcl, 121 DRT-9419

Hold is therefore repaired after the tree only, and global route gets a hold margin of -10 ns
so that it leaves hold alone. Antenna repair in ``flow/grt_antenna.tcl`` (ratio margin 30%)
then put in 183 diodes and 123 jumpers and left no violation. The final global route:

=========  ========  =========  =========
Layer      Resource  Demand     Usage
=========  ========  =========  =========
Metal2     279,767   71,874     25.7%
Metal3     487,662   162,973    33.4%
Metal4     691,896   59,363     8.6%
Metal5     874,110   148,895    17.0%
=========  ========  =========  =========

The hold miss of -1.034 ns at the fast corner is a clock problem, not a data one. The capture
clock at ``u_interp.tok_hs[19]`` arrives at 2.915 ns against 1.165 ns at its launching flop
in tfm_lane, because clock nets cross the macro rows just as the data nets do and nothing
repairs clock nets after the tree.

Detailed route and GDS
----------------------

Detailed route took 17.6 minutes on 8 threads and ended clean after seven iterations
(12,978 violations after the first pass, 1,885 after the second, none after the seventh). It
used Metal2 to Metal5 only, 3.16 m of wire and 294,406 vias, and left TopMetal1 and TopMetal2
to the grid. The check after it still finds antenna violations, because the loop after
detailed routing is switched off::

   [INFO ANT-0002] Found 14 net violations.
   [INFO ANT-0001] Found 16 pin violations.

Fill uses sg13g2_fill_1 to fill_8 without decap cells, and the final area is 2,802,075 um2
(55%), with 1,240 clock buffers, 6,550 repair buffers and 183 antenna diodes.

.. image:: route_base.png

Results
-------

Setup is at the slow corner and hold at the fast one, with propagated clocks. The routed rows
use the flow's own extraction (6_final.spef).

=======================================  =======  =======  ========  ========  =====
Stage                                    WNS      TNS      Hold WNS  Overflow  DRC
=======================================  =======  =======  ========  ========  =====
Tree, tool's own, after repair           +0.304   0.000    +0.100
Tree, balanced, after repair             +0.279   0.000    +0.091
Global route, no repair                  -3.436   -70.210  -1.034    0
Global route, repaired (this run)        +0.176   0.000    -1.034    0
Routed, 8.696 ns                         -1.779   -9.169   -1.197              0
Routed, 8.333 ns                         -2.142   -27.985  -1.197              0
=======================================  =======  =======  ========  ========  =====

At 8.696 ns, 27 setup endpoints and 477 hold endpoints fail. The worst setup path runs from
``u_regs.gate_start_ds[0]`` to ``u_lane_l1_ds.sample_ok[0]``, and most of its 9.4 ns is in
three long routed nets on weak drivers::

     3    0.382    2.401    1.847    5.116 ^ _67915_/Y (sg13g2_inv_1)
     1    0.311    1.525    1.162    7.312 v _67930_/Y (sg13g2_nand2_2)
     1    0.194    2.471    1.961   10.710 ^ _67958_/Y (sg13g2_xnor2_1)

These are nets that the detailed router took around a macro row. The hold misses are on the
inputs of u_table_1 (A_REN at -1.197 ns, A_ADDR[7] at -1.150 ns), whose clock pin is late on
the routed tree. At 8.333 ns, 78 endpoints fail, and the worst path of each touches 298
instances in all. That is well under the 3% of the 41,110 cells other than fillers (1,233) that an ECO
round may add or move, and the fix is of the kind allowed: buffering and upsizing the drivers
of the detoured nets, done by a repair on extracted parasitics.

Insertion delay and skew of clk on the routed database (``make report-clock RUN=route``):

======  ==============  =========  ==============
Corner  Insertion (ns)  Skew (ns)  SRAM pins (ns)
======  ==============  =========  ==============
slow    2.206 to 3.832  1.626      2.340 to 3.402
typ     1.463 to 2.834  1.371
fast    1.023 to 2.234  1.212      1.083 to 1.977
======  ==============  =========  ==============

The same tree read 2.546 to 2.995 ns and 0.448 ns with placement parasitics, where the script
passes. With ``TFM_SKEW_LIMIT=0.4`` it fails as it should::

   FAIL: clk skew 0.448 ns is over 0.400 ns
   Clock report: FAIL at slow

On the routed database the latest sink is ``u_interp.tok_pixel[6]`` and the earliest ones are
in tfm_fusion. The clock nets detour around the macro rows like the data nets, so the tree
built against placement estimates falls apart once routed. The designed trunk, with its root
in the ds/hs gap beside row T and its drops in the column gaps and strips, is what should
cure this.

Not checked
-----------

The routed database misses setup at both periods, hold, the insertion limit at the slow
corner and the skew limit at every corner, and has 14 antenna nets. Nothing here was run
through sign-off, LVS or the kit's DRC deck, and the IR drop analysis of the final report was
switched off. The netlist is that of the placed base, which predates the RTL change to
tfm_fusion's carry-save tree.
