Closed base with the second crossing of row T, run closed_base
==============================================================

This is the base that the README's 115 MHz figures come from. ``make closure RUN=base
NUM_CORES=8`` built it from an empty folder, every stage by make: synthesis, floorplan,
placement, the clock trunk, global route, detailed route with the repair on the routed wires,
fill and GDS (``make final``, about 100 minutes), and then the closure stage at sign-off's
corners (``flow/eco.tcl`` with ``flow/signoff_repair.tcl``, about 40 minutes). Against
*Routed base with fitted wire parasitics* it changes three things, each judged at the stage
where it shows:

* Table 2 stands 100 um east of table 1, which gives row T a crossing between them.
* Each clock gate whose sinks lie in more than one band gets a copy in each further band.
* Each table read-data pin drives a buf_4 right below the pin.

.. image:: closed_base.png

Floorplan and placement
-----------------------

::

   Floorplan: strips 225.6 west and 292.8 east, 126.7 and 94.9 beside row T
   Floorplan: u_table_2       1906.08   869.40 R0
   Table read buffers: 192
   [INFO RSZ-0026] Removed 0 buffers.

The read-data buffers are held through global placement, and the timing-driven placer's buffer
removal leaves all 192. The floorplan check passes every item on the placed database
(``PASS  table 1/2 gap 100.16 um (100)``, ``PASS  utilization 53.0% of the core``). With ideal
clocks the placed base has +0.962 ns at 8.696 ns and +0.599 ns at 8.333 ns, and the table read
path has 1.92 ns at 8.333 ns (``make report-placed``)::

   0.304    5.728 ^ table_read_2_57186/X (sg13g2_buf_4)
   1.921   slack (MET)

Clock tree
----------

Nine of the 11 clock gates got a copy, so the tree has 20 gate cells::

   Clock trunk: gate u_interp.u_clock_gate.u_cell in cl at 971.3, 1311 sinks
   Clock trunk: gate u_interp.u_clock_gate.u_cell_cu in cu at 971.3, 44 sinks
   Clock trunk: gate u_loader.u_clock_gate.u_cell_cl in cl at 971.3, 284 sinks
   Clock trunk: gate u_loader.u_clock_gate.u_cell in cu at 971.3, 288 sinks
   Clock trunk: 180 buffers, 81 leaf nets

Sign-off's ``equiv`` and ``rtl`` checks pass on the clock tree stage's database, the first with
the copies (``signoff run --only equiv,rtl -D stage=4_cts``: ``PASS  equiv  6 of 6``,
``PASS  rtl  6 of 6``).

Global route
------------

Global route has no overflow. The routes that cross row T at its middle, counted from the
route guides in 50 um bins:

====================================  ===============  ============
Crossing                              Earlier base     This base
====================================  ===============  ============
West strip (126.7 um)                 362              296
ds/hs gap (100 um)                    239              267
Between tables 1 and 2 (100 um)       none             229
East strip (192.6, now 94.9 um)       205              75
Wire length                           3.95 m           3.70 m
====================================  ===============  ============

The flow read +0.357 ns setup and +0.057 ns hold there, and the clock report on the global
routes gave clk insertion 2.116 to 2.521 ns with 0.405 ns of skew at slow.

Routing and the clock
---------------------

Detailed routing with its repair took 64 minutes. The flow read +0.340 ns as routed and +0.174
ns after its repair, on the nominal extraction. The antenna loop after it took three passes
(54, 4 and 0 violations). The project's clock report on the routed base (``make
report-clock``)::

   clk       4720 flops  27 SRAM pins  insertion 2.141 to 2.525 ns  skew 0.384 ns   (slow)
   clk       4720 flops  27 SRAM pins  insertion 1.397 to 1.694 ns  skew 0.297 ns   (typical)
   clk       4720 flops  27 SRAM pins  insertion 0.959 to 1.210 ns  skew 0.251 ns   (fast)
   acq_clk    551 flops   0 SRAM pins  insertion 0.990 to 1.190 ns  skew 0.200 ns   (slow)

=================================  ================  ==========
Slow corner                        Earlier base      This base
=================================  ================  ==========
clk insertion, latest sink         3.041 ns          2.525 ns
clk skew                           0.819 ns          0.384 ns
=================================  ================  ==========

Closure at sign-off's corners
-----------------------------

On sign-off's extraction the routed base read -0.105 ns on one endpoint in the functional mode.
The closure stage took three attempts, each on the same routed base:

===========================================  ==========  ========  ==================================
Closure edits                                Setup, ns   Hold, ns  Electrical misses (sign-off)
===========================================  ==========  ========  ==================================
repair_design, then repair_timing            -1.358      +0.076    44 slew, 9 capacitance
drivers over their limits, sizing            +0.099      +0.064    1 capacitance (303 fF against 300)
the same with 10% margin on the limits       +0.224      +0.062    none
===========================================  ==========  ========  ==================================

In the first attempt repair_design split the fanout of long nets and placed buf_1 buffers on
their Steiner trees, and the router then took those nets round the macro rows. Sign-off read
up to 400 fF on them, and a path through three of them lost 1.36 ns::

     3  301.7454    1.9012    1.4285    7.3429 ^ fanout15654/X (sg13g2_buf_1)
     8  399.7906    2.5166    2.1212    9.4641 ^ fanout15677/X (sg13g2_buf_1)

The closure stage therefore keeps every routed net on its route. A net over its slew or
capacitance limit gets a stronger driver, a buffer or inverter sized to x8 or a buf_8 beside any
other driver (``flow/drivers.tcl``), and setup is repaired by sizing alone. The second attempt
met timing and left one net at 303 fF. No edit touched that net (an inv_1 driving five gates
across the centre band below row T). Its wire alone carried 270 fF at the start, just under the
limit with its pins, and the wires routed beside it added the rest. The third attempt therefore
takes every net within 10% of a standard cell's limit too.

The third attempt, which is the released closure stage::

   Drivers: 142 nets over their limits, 23 drivers sized to x8, 46 given a buf_8
   [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 24 hold buffers.
   Incremental route: 99 cells changed, 196 nets to route again
   [INFO ANT-0002] Found 21 net violations.
   [INFO ANT-0002] Found 0 net violations.
   ECO: 145 cells added, 15 moved, 14 resized in place

Of the 142 nets, 73 already had an x8 or x16 driver or were driven by a tie or an SRAM, and were
left as they were. The stage's own estimate after its edits was +0.098 ns, and sign-off then
read +0.224 ns, because the estimate still carries the long wire on the short net between a
driver and its new buf_8 until that net is routed again. Sign-off's slack, electrical and
clocks checks on the closed base (``signoff run --only slack,electrical,clocks``)::

   figures: period_ns=8.696 setup_slack_ns=0.22365 hold_slack_ns=0.061739
   PASS  clocks       16 of 16 items passed

Slack and electrical failed only on the pending rows that no longer had anything under them,
which were then removed. The full sign-off of this database is in *Sign-off of the closed base*.

=====================================  ====================  ====================
Sign-off, slow corner                  Earlier base          Closed base
=====================================  ====================  ====================
Setup                                  -0.159 ns             +0.224 ns
Hold                                   +0.038 ns             +0.062 ns
Slew misses                            37 (worst 3.76 ns)    0
Capacitance misses                     21 (93 fF on A_DOUT)  0
=====================================  ====================  ====================

Project scripts on the closed base
----------------------------------

* ``make report-clock`` on the closed base: clk 2.136 to 2.529 ns with 0.393 ns of skew at slow,
  1.397 to 1.696 ns (0.299 ns) at typical and 0.961 to 1.212 ns (0.251 ns) at fast; acq_clk
  within 0.2 ns. ``Clock report: PASS`` at every corner.
* ``scripts/scan_shift_sim.sh`` on its 6_final.odb: ``SCAN PASS: all 9 chains shift their
  pattern after exactly their length (846 cycles)``.
* ``scripts/fourstate_sim.sh`` on its 6_final.v: ``FOURSTATE PASS: no unknown control output in
  380 clk cycles after reset``.
* ``scripts/check_floorplan.tcl`` passes every item on the placed database. On the routed one
  (``TFM_CHECK_ROUTED=1``) it passes every item and reports the utilization, 55.1%, which the
  specification sets for the placed design. Its signal-layer item now reads the DEF that the flow
  writes beside the database, because the database's wires give no shape list in Tcl (the earlier
  version stopped with ``Invalid method`` on a routed database). With one ``ROUTED Metal2`` of
  the DEF changed to TopMetal1 it fails: ``MISS  1 signal wire shapes above Metal5``,
  ``FLOORPLAN CHECK FAILED: 1 misses``.

The 120 MHz view of this database is the start of the ECO rounds and is in their records.
