Floorplan and placement of the base at 8.696 ns
===============================================

This run took the two-lane netlist of commit 13effd2 through floorplan, scan replacement,
power grid and timing-driven placement (``make place RUN=base``, 4 threads). Global placement
took 5 minutes, repair and detailed placement one minute each. Timing comes from
``make report-placed`` at the slow corner with placement parasitics, ideal clocks, 5% OCV
derates and 0.25 ns setup uncertainty, on the scan netlist with its 11 clock gates. The same
database is then timed again with clk at 8.333 ns. An earlier run on the working tree of
ae22304 (``RUN=lanes2``, 8 threads) gave nearly the same figures and is kept in the table.

Floorplan
---------

The core was sized from the netlist, as flow/core_area.tcl and flow/floorplan.tcl print it::

   Core sizing: macros 2087343 um2, cells 503630 um2 with 5237 flops, 637611 um2 placed estimate
   Core sizing: core 2786.40 x 1848.42 um (5.150 mm2, 52.9% utilization), die 2806.56 x 1871.10 um (1.5000:1)
   Floorplan: strips 230.4 west and 299.0 east, 131.5 and 201.3 beside row T
   Floorplan: ch0 155.0, centre 271.1 below and 270.6 above row T, ch1 153.9 um

After placement the 40,871 cells take 647,541 um2, 1.6% over the estimate, and the floorplan
check reads 53.1% utilization. ``make check-floorplan`` passes every item. The chains are not
stitched yet, so their count was skipped.

.. image:: place_base.png

Results
-------

=================================  ==============  ==============  ==============
Figure                             13effd2         13effd2         ae22304+
                                   clk 8.696 ns    clk 8.333 ns    clk 8.696 ns
=================================  ==============  ==============  ==============
Setup WNS, slow corner (ns)        +0.678          +0.315          +0.552
Setup TNS (ns)                     0.000           0.000           0.000
Hold WNS, ideal clocks (ns)        -0.706          -0.706          -0.710
Standard cells                     40,871          40,871          41,118
Utilization                        53.1%           53.1%           53.2%
Trial global route overflow        0               0               0
=================================  ==============  ==============  ==============

Both periods meet the placed target of -0.43 ns with margin. The worst path at both periods
is inside tfm_delay_interp::

   Startpoint: u_interp.tag_word[7]$_DFFE_PN0P_
   Endpoint: u_interp.prefetch[219]$_DFFE_PN0P_
        8    0.106    0.672    0.753    0.753 ^ u_interp.tag_word[7]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
        7    0.028    0.122    0.417    1.169 ^ place16967/X (sg13g2_buf_2)
        8    0.042    0.272    0.321    1.491 ^ place16966/X (sg13g2_buf_1)
        7    0.037    0.243    0.358    1.849 ^ place16965/X (sg13g2_buf_1)
        8    0.039    0.257    0.360    2.209 ^ place16964/X (sg13g2_buf_1)
        8    0.030    0.200    0.319    2.527 ^ place16963/X (sg13g2_buf_1)
        7    0.027    0.178    0.283    2.811 ^ place16962/X (sg13g2_buf_1)
   ...
        8    0.161    0.138    0.271    6.829 ^ place14633/X (sg13g2_buf_8)
        8    0.067    0.219    0.377    7.207 ^ place14630/X (sg13g2_buf_2)
                                        7.384   data arrival time
                                        0.678   slack (MET)

The logic between the registers is about 4 ns, so the RTL is not the limit. Timing-driven
global placement fixed the fanout of the tag bit with a chain of six buffers, which costs
2.06 ns, and the next eight paths start at the same bit. Timing repair after the clock tree
should rebuild that chain as a tree, so no RTL change is asked for.

The SRAM reads keep their margin, with the capture flop at the pins::

   7.013    7.013 ^ u_sbuf_l0_ds.u_mem/B_DOUT[30] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   0.021    7.034 ^ u_lane_l0_ds.sample_word[30]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
            1.045   slack (MET)        0.682 at 8.333 ns
   5.449    5.449 ^ u_table_2.u_mem/A_DOUT[62] (RM_IHPSG13_1P_256x64_c2_bm_bist)
            1.873   slack (MET)        1.510 at 8.333 ns

The hold misses are the SRAM input hold times against ideal clocks, for example
``u_lane_l1_hs.acc_a_wdata[22]`` to ``u_acc_l1_hs.u_mem`` and ``u_regs.cfg_table_wdata[49]``
to ``u_table_0.u_mem``, both at -0.288 ns at the fast corner, and -0.706 ns at the slow one.
They are for hold repair after the clock tree.

Congestion
----------

A trial global route of the placed database (flow/fastroute.tcl settings) needed 18 extra
iterations and then left no overflow::

   Metal2          276516         67097           24.27%             0 /  0 /  0
   Metal3          488745        137674           28.17%             0 /  0 /  0
   Metal4          680603         52582            7.73%             0 /  0 /  0
   Metal5          875537        107504           12.28%             0 /  0 /  0

The picture shows where the room is. The logic gathers in the two centre bands and in thin
strips along the pin edges of rows A and D, and the column gaps and both channels are still
mostly free, which is the room that the 120 MHz ECO needs.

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

The scan chains are not stitched, so the 5,237 scan inputs are open and check_setup counts
them as unconstrained endpoints. One SRAM address pin (``u_acc_l1_ds.u_mem/B_ADDR[4]``) is
0.11 ns over its 0.595 ns slew limit. Clock tree, routing and sign-off were not run. The 11
input ports without a delay are the two reset ports, which have a bound instead, and the nine
scan inputs, which are static in functional mode. ``signoff run --early`` on the ae22304+
database passed lock, sdc, constrained and exceptions.
