Routed base with fitted wire parasitics, run route_fitted_rc
============================================================

This is the routed base that the README's figures come from. It was built from an empty folder
by ``make final RUN=base NUM_CORES=8`` at commit 26963ff (RTL of 93eeed5), every stage by make:
synthesis, floorplan, placement, the designed clock trunk, global route, detailed route with the
repair on the routed wires, fill and GDS. Against *Designed clock trunk and repair on the
routed wires* it adds the wire parasitics fitted to the kit's extraction (``flow/set_rc.tcl``),
the fanout-split buffers beside their driver, and a buf_8 at the driver of long routed nets.

.. image:: route_fitted_rc.png

Floorplan and placement
-----------------------

::

   Core sizing: core 2775.36 x 1840.86 um (5.109 mm2, 53.1% utilization), die 2795.52 x 1863.54 um (1.5001:1)
   Floorplan: strips 225.6 west and 292.8 east, 126.7 and 192.6 beside row T
   Floorplan: 1028 tie cells

The floorplan check on the placed database passes every item (``PASS  utilization 53.0% of the
core, macros included (53 +- 2)``, nine chains of 551 to 590 flops). Global placement took 8.5
minutes.

Clock tree
----------

The trunk had 192 buffers and 81 leaf nets. With the fitted parasitics the balance step read::

   Clock balance: split 15 clock nets of more than 8 loads
   Clock balance: clk latency 1.370 to 2.441 ns from the tree builder
   Clock balance: 143 buffers ahead of early trees
   Clock balance: clk latency 2.112 to 2.441 ns at 4747 sinks

Repair after the tree put in 1,290 hold buffers and ended at +0.704 ns setup and +0.099 ns hold
on placement parasitics. The step took 5.2 minutes.

Global route
------------

No overflow (19.0% of the resources used). With the fitted parasitics its repair now saw the
detoured nets: 248 slew and 114 capacitance misses, fixed with 360 buffers on 306 nets and 74
resized cells, against 157 and 62 on the trunk run. It ended at +0.304 ns setup and -0.489 ns
hold (hold is left to the repair after routing), in 23.7 minutes.

Detailed route and repair on the routed wires
----------------------------------------------

Detailed routing ended clean. Extracted, the routed base now read close to the estimate::

   Route repair: as routed
   worst slack max -0.791
   worst slack min -0.581
   tns max -2.105
   Route repair: a buf_8 at the driver of 93 long routed nets

against -2.110 ns and a TNS of -19.578 ns on the trunk run. Repair resized 13 cells and put 10
buffers on 105 nets for slew, capacitance and fanout, resized one for setup and added 241 hold
buffers. The 663 nets of 358 changed cells were routed again, and antenna repair took three
rounds (46 nets, then 1, then none)::

   Route repair: after repair
   worst slack max 0.277
   worst slack min 0.049
   tns max 0.000

The whole detailed-route step took 55.8 minutes. The flow's final report reads ``worst slack
max 0.28`` and ``tns max 0.00``, with 1,361 clock buffers, 287 clock inverters, 6,350 repair
buffers, 373 antenna diodes and 55% of the core in cells and macros.

Clock insertion and skew
------------------------

``scripts/clock_report.tcl`` on the extracted routed database, one corner a session::

   clk       4720 flops  27 SRAM pins  insertion 2.222 to 3.041 ns  skew 0.819 ns   (slow)
   clk       4720 flops  27 SRAM pins  insertion 1.432 to 2.174 ns  skew 0.742 ns   (typical)
   clk       4720 flops  27 SRAM pins  insertion 0.993 to 1.663 ns  skew 0.670 ns   (fast)
   acq_clk    551 flops   0 SRAM pins  insertion 0.950 to 1.199 ns  skew 0.248 ns   (slow)
   FAIL: clk insertion delay 3.041 ns at u_interp.tok_hs[18]$_DFFE_PN0P_/CLK is over 3.000 ns
   FAIL: clk skew 0.819 ns is over 0.600 ns

4,443 of the 4,747 clk sinks lie between 2.2 and 2.7 ns at the slow corner. The 304 later ones
are the interpolator's and the loader's trees on the far side of row T from their clock gates.
Both gates stand in the ds/hs gap, and the wire from each gate's driver across row T to the
repeater on the other side arrived with a slew of 0.98 ns and 0.58 ns, where every other trunk
wire arrives within 0.2 ns. The router took those wires round, because the ds/hs gap beside
row T is full: the same crossing that the detoured data net of the trunk run could not use.
The SRAM clock pins lie between 2.22 and 2.74 ns.

How full that crossing is shows in the global routes: 877 nets have guides in the west strip
beside row T (126.7 um wide, against the ds/hs gap's 100 um), the loader's own among them. A trial global route
from this run's clock tree (``make -C $FLOW_HOME ... do-5_1_grt`` with a PRE_GLOBAL_ROUTE_TCL
that sets Metal2's adjustment to 0.15 instead of 0.65 in the nine column gaps beside the macro
rows) still had 870 such nets, and the interpolator's gate net kept a guide of 3,557 um
against 3,881 um; the total guide length fell by 1.2%. The router's settings are therefore not
the lever. What row T lacks is a second crossing: tables 1 and 2 stand 2.4 um apart, and a gap
of about 100 um between them needs the strips beside row T narrowed to about 110 um each,
which is a floorplan change for the next run.

Other checks of this database
-----------------------------

* ``scripts/scan_shift_sim.sh`` on 6_final.odb: ``SCAN PASS: all 9 chains shift their pattern
  after exactly their length (846 cycles)``.
* ``scripts/fourstate_sim.sh`` on 6_final.v: ``FOURSTATE PASS: no unknown control output in 380
  clk cycles after reset``.
* ``scripts/check_floorplan.tcl`` fails, as it should, on the placed database of the first routed
  base, whose tables 1 and 2 abut: ``MISS  table 2 stands 2.4 um east of table 1``,
  ``FLOORPLAN CHECK FAILED: 1 misses``. On this run's placed database it passes every item.
* ``scripts/check_floorplan.tcl`` on 6_final.odb passes every item but utilization, which the
  specification sets for the placed design: ``MISS  utilization 55.1% of the core, macros
  included (53 +- 2)``. The clock tree, hold buffers, repair buffers and diodes add the 2.1%.

The sign-off of this database is in *Sign-off of the routed base*.
