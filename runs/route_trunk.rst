Designed clock trunk and repair on the routed wires, run route_trunk
=====================================================================

This run rebuilt the base from the RTL of 93eeed5 with the flow of commit ebda94b plus
``flow/route_repair.tcl``: synthesis, floorplan and placement with ``make place``, then the clock
tree, global route, detailed route and GDS with ORFS's own stage targets at 8 threads (the
stamps of ``make`` were not yet in place for those stages). It was the first run with

* tables 1 and 2 2.4 um apart (``flow/floorplan.tcl``),
* the designed clock trunk (``flow/clock_trunk.tcl``) and the balance of whole trees
  (``flow/clock_balance.tcl``),
* repair on the extracted routed wires, a second routing of the changed nets and antenna repair
  after detailed routing (``flow/route_repair.tcl``).

It still used the platform's wire parasitics for every estimate. Its database is the one that
``runs/signoff_trunk.rst`` signs off.

Clock tree
----------

``flow/clock_trunk.tcl`` found the bands and channels from the placed macros::

   Clock trunk: bands ch0 231.1-382.3, cl 602.1-873.2, cu 992.0-1262.5, ch1 1482.3-1636.2
   Clock trunk: channels W x 74.6, g1 x 973.7, g2 x 1759.5, E x 2691.8
   Clock trunk: gate u_interp.u_clock_gate.u_cell in g1, 1355 sinks in cl 1275, cu 80
   Clock trunk: gate u_lane_l0_mc.u_clock_gate.u_cell in g2, 213 sinks in ch0 124, cl 89
   Clock trunk: gate u_loader.u_clock_gate.u_cell in g1, 572 sinks in cl 237, cu 335
   Clock trunk: 199 buffers, 81 leaf nets

The tool built 81 trees below the leaf drivers, two to seven levels deep. With placement
parasitics the balance step then reported::

   Clock balance: split 18 clock nets of more than 8 loads
   Clock balance: clk latency 1.387 to 2.983 ns from the tree builder
   Clock balance: 342 buffers ahead of early trees
   Clock balance: clk latency 2.672 to 2.983 ns at 4747 sinks

Timing repair after the tree ended at +0.303 ns setup and +0.100 ns hold (1,337 hold buffers).

Global and detailed route
-------------------------

Global route left no overflow and, after its own repair (245 buffers in 204 nets, 14 cells
resized), read +0.303 ns setup and -0.242 ns hold on its estimates. Detailed routing ended
clean. Extracted, the routed wires read far worse::

   Route repair: as routed
   worst slack max -2.110
   worst slack min -0.438
   tns max -19.578

The worst path ends at ``u_interp.tok_ds[23]``, just north of row T, and is driven from the
interpolator just south of it. Its last net, on an sg13g2_xnor2_1, carries 0.419 pF and takes
3.9 ns::

     1    0.419    5.344    3.886   12.023 ^ _54449_/Y (sg13g2_xnor2_1)

The two pins are 197 um apart, at x 876 um, but table 0 lies between them. Global route had
already sent the net round through the west strip, 780 um to the west and back on Metal5, and
the detailed router followed its guide. Global route's estimate of that wire was 0.176 pF, less
than half of the extracted 0.405 pF, so its repair saw no need to buffer the net.

``scripts/fit_layer_rc.py`` then fitted wire parasitics per layer to this extraction (2,445 nets of
200 um or more). The kit's extraction rules give about 0.44 ohm/um on every layer and
0.12 to 0.18 fF/um, where the platform's estimates take 2.5 ohm/um and 0.17 fF/um on Metal2 and
0.68 ohm/um and 0.086 fF/um on Metal5. Long detoured nets on Metal5 were therefore estimated far
too light, and clock wires far too slow.

Repair on the routed wires
--------------------------

``flow/route_repair.tcl`` resized 55 cells and put 44 buffers on 169 nets for slew and
capacitance, resized 27 more for setup, added 288 hold buffers, and routed the 801 nets of the
403 changed cells again. Antenna repair took three rounds (25 nets, then 1, then none). Setup
repair could only resize: its rebuffering fails on extracted parasitics (RSZ-0075), and the
detoured net above kept its sg13g2_xnor2_1. The flow's final report, on its own extraction::

   worst slack max -0.92
   tns max -54.24

The whole detailed-route step, with the repair and its three further passes of the router,
took 65.6 minutes.

Clock insertion and skew
------------------------

``make report-clock`` (``scripts/clock_report.tcl``) on the extracted routed database::

   clk       4720 flops  27 SRAM pins  insertion 2.443 to 3.536 ns  skew 1.093 ns   (slow)
   clk       4720 flops  27 SRAM pins  insertion 1.605 to 2.502 ns  skew 0.897 ns   (typical)
   clk       4720 flops  27 SRAM pins  insertion 1.116 to 1.889 ns  skew 0.773 ns   (fast)
   acq_clk    551 flops   0 SRAM pins  insertion 0.966 to 1.219 ns  skew 0.252 ns   (slow)
   Clock report: FAIL at slow

Most clk sinks lie between 2.4 and 2.9 ns at the slow corner. The 555 sinks above 3.1 ns are the
loader's gated tree. Its clock gate drove more than eight leaves, and the fanout split put the
new buffer at the centre of its leaves, which lay on row T. Its wires to the leaves in both
bands then detoured round the table row::

     5    0.519    0.132    0.561   10.705 ^ clk_split14651/X (sg13g2_buf_16)
     1    0.016    0.055    0.507   11.212 ^ clk_tree_pad14960/X (sg13g2_buf_16)

Changes for the next run
------------------------

* Wire parasitics fitted to the extraction (``flow/set_rc.tcl``, read by every stage through
  LAYER_PARASITICS_FILE), so that placement, the clock balance and global route's repair see
  detoured nets and clock wires as they will be extracted.
* The fanout split puts its buffers beside the driver, in the trunk's channel.
* Before its own repair, ``flow/route_repair.tcl`` puts a buf_8 at the driver of each routed net
  of more than 0.25 pF on a logic cell, a flop or a buffer smaller than buf_4.
