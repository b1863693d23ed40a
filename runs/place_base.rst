Floorplan and placement of the base at 8.696 ns
===============================================

This run took the two-lane netlist of the synthesis record through floorplan, scan
replacement, power grid and timing-driven placement (``make place RUN=lanes2``, 8 threads).
Global placement took 6 minutes, repair and detailed placement 2.5 minutes together. Timing
comes from ``make report-placed`` at the slow corner with placement parasitics, ideal clocks,
5% OCV derates and 0.25 ns setup uncertainty, on the scan netlist with its 11 clock gates.
The same database is then timed again with clk at 8.333 ns.

Floorplan
---------

The core was sized from the netlist, as flow/core_area.tcl prints it::

   Core sizing: macros 2087343 um2, cells 496512 um2 with 5205 flops, 629270 um2 placed estimate
   Core sizing: core 2780.64 x 1844.64 um (5.129 mm2, 53.0% utilization), die 2800.80 x 1867.32 um (1.4999:1)
   Floorplan: strips 228.0 west and 295.6 east, 129.1 and 197.9 beside row T
   Floorplan: ch0 151.2, centre 271.1 below and 270.6 above row T, ch1 153.9 um

After placement the cells take 640,385 um2, 1.8% over the estimate, and the floorplan check
reads 53.2% utilization. ``make check-floorplan`` passes every item. The chains are not
stitched yet, so their count was skipped.

.. image:: place_base.png

Results
-------

=================================  ==============  ==============
Figure                             clk 8.696 ns    clk 8.333 ns
=================================  ==============  ==============
Setup WNS, slow corner (ns)        +0.552          +0.189
Setup TNS (ns)                     0.000           0.000
Hold WNS, ideal clocks (ns)        -0.710          -0.710
Standard cells                     41,118          41,118
Utilization                        53.2%           53.2%
Trial global route overflow        0               0
=================================  ==============  ==============

Both periods meet the placed target of -0.43 ns with margin. The worst path at both periods
is inside tfm_delay_interp::

   Startpoint: u_interp.tag_word[7]$_DFFE_PN0P_
   Endpoint: u_interp.staging[87]$_DFFE_PN0P_
        8    0.087    0.555    0.678    0.678 ^ u_interp.tag_word[7]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
        7    0.033    0.222    0.437    1.115 ^ place16625/X (sg13g2_buf_1)
        7    0.046    0.297    0.379    1.494 ^ place16624/X (sg13g2_buf_1)
        6    0.023    0.159    0.305    1.799 ^ place16622/X (sg13g2_buf_1)
        6    0.026    0.174    0.266    2.065 ^ place16621/X (sg13g2_buf_1)
        7    0.027    0.181    0.279    2.343 ^ place16620/X (sg13g2_buf_1)
   ...
        3    0.074    0.966    0.787    6.284 ^ _60679_/Y (sg13g2_xnor2_1)
                                        7.527   data arrival time
                                        0.552   slack (MET)

The path is not long in the RTL. Timing-driven global placement fixed the fanout of the tag
bit with a chain of five sg13g2_buf_1, which costs 1.67 ns, and one slow xnor2_1 drives three
loads with a 0.97 ns slew. Timing repair after the clock tree should rebuild both, so no RTL
change is asked for.

The SRAM reads keep their margin, with the capture flop at the pins::

   6.986    6.986 ^ u_sbuf_l1_hs.u_mem/B_DOUT[28] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   0.013    6.999 ^ u_lane_l1_hs.sample_word[28]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
            1.081   slack (MET)        0.718 at 8.333 ns
   5.436    5.436 ^ u_table_2.u_mem/A_DOUT[58] (RM_IHPSG13_1P_256x64_c2_bm_bist)
            1.894   slack (MET)

The hold misses are the SRAM input hold times against ideal clocks, for example
``u_lane_l0_hs.acc_a_wdata[18]`` to ``u_acc_l0_hs.u_mem`` at -0.289 ns at the fast corner and
-0.710 ns at the slow one. They are for hold repair after the clock tree.

Congestion
----------

A trial global route of the placed database (flow/fastroute.tcl settings) needed 15 extra
iterations and then left no overflow::

   Metal2          279767         68674           24.55%             0 /  0 /  0
   Metal3          487662        133333           27.34%             0 /  0 /  0
   Metal4          691896         48966            7.08%             0 /  0 /  0
   Metal5          874110        105557           12.08%             0 /  0 /  0

The picture shows where the room is. The logic gathers in the two centre bands and in thin strips along the
pin edges of rows A and D, and the column gaps and both channels are still mostly free, which
is the room that the 120 MHz ECO needs.

Power grid
----------

We first gave the core grid horizontal Metal5 straps over the cells as well. On this floorplan
pdngen then reported the Metal1 rails between them as 208 unconnected channels and stopped::

   [WARNING PDN-0178] Remaining channel (10.0800, 14.9000) - (235.6800, 30.4600) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The rails now go straight to the TopMetal1 straps, and Metal5 is used only over the SRAMs,
where it crosses their Metal4 supply pins. check_power_grid finds every shape of VDD and VSS
connected on the placed database.

Not checked
-----------

The scan chains are not stitched, so the 5,205 scan inputs are open and check_setup counts
them as unconstrained endpoints. Two SRAM input pins exceed their 0.595 ns slew limit by
0.01 ns. Clock tree, routing and sign-off were not run. The 11 input ports without a delay
are the reset ports, which have a bound instead, and the nine scan inputs, which are static
in functional mode.
