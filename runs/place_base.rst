Floorplan and placement of the base at 8.696 ns
===============================================

This run took the two-lane netlist of commit 13effd2 through floorplan with shared tie cells,
scan replacement, power grid, timing-driven global placement, chain stitching, repair,
detailed placement and a setup repair with 0.4 ns of margin (``make place RUN=base``,
8 threads). Global placement took 6 minutes, repair and detailed placement 3.5 minutes
together. Timing comes from ``make report-placed`` at the slow corner with placement
parasitics, ideal clocks, 5% OCV derates and 0.25 ns setup uncertainty, on the scan netlist
with its 11 clock gates and nine stitched chains. The same database is then timed again with
clk at 8.333 ns. The table below also keeps the runs that led here.

Floorplan
---------

The core was sized from the netlist, as flow/core_area.tcl and flow/floorplan.tcl print it::

   Core sizing: macros 2087343 um2, cells 503630 um2 with 5237 flops, 626018 um2 placed estimate
   Core sizing: core 2780.64 x 1844.64 um (5.129 mm2, 52.9% utilization), die 2800.80 x 1867.32 um (1.4999:1)
   Floorplan: strips 228.0 west and 295.6 east, 129.1 and 197.9 beside row T
   Floorplan: ch0 151.2, centre 271.1 below and 270.6 above row T, ch1 153.9 um
   Floorplan: 1027 tie cells

The placement growth in that estimate is 8%, measured on the previous run, where the first estimate of 10%
left the placed design at 52.7%. After placement the 37,683 cells take
624,562 um2 and the floorplan check reads 52.9% utilization. ``make check-floorplan`` passes
every item, including nine complete chains of 551 to 586 flops, none of which ends on a
synchronizer's first stage.

.. image:: place_base.png

Results
-------

==============================================  ==========  ==========  ==========  ==========
Run                                             WNS 8.696   TNS 8.696   WNS 8.333   TNS 8.333
==============================================  ==========  ==========  ==========  ==========
ae22304+, chains open                           +0.552      0.000       +0.189      0.000
13effd2, chains open                            +0.678      0.000       +0.315      0.000
13effd2, chains stitched                        +0.254      0.000       -0.109      -1.711
13effd2, stitched, setup repair                 +0.426      0.000       +0.063      0.000
13effd2, shared ties, 8% growth (this run)      +0.636      0.000       +0.273      0.000
==============================================  ==========  ==========  ==========  ==========

Setup slack is in ns at the slow corner. Hold against ideal clocks is -0.653 ns in this run,
and the trial global route leaves no overflow. Both periods meet the placed target of -0.43 ns.

The worst path of this run, at both periods, runs from the FIFO read pointer in tfm_loader
through the loader's sample logic into the slot counter of tfm_sequencer::

   Startpoint: u_loader.u_fifo.read_bin[0]$_DFFE_PN0P_
   Endpoint: u_sequencer.slot_count[7]$_DFFE_PN0P_
        8    0.048    0.311    0.510    0.510 ^ u_loader.u_fifo.read_bin[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
        6    0.051    0.502    0.570    1.081 v _44481_/Y (sg13g2_nand2_1)
   ...
        6    0.038    0.199    0.217    6.452 v _44707_/Y (sg13g2_inv_1)
        8    0.036    0.193    0.309    6.761 v place10463/X (sg13g2_buf_1)
        5    0.020    0.115    0.241    7.003 v place10462/X (sg13g2_buf_1)
        6    0.027    0.148    0.241    7.244 v place10461/X (sg13g2_buf_1)
        1    0.005    0.166    0.194    7.438 ^ _52325_/Y (sg13g2_nor3_1)
                                        7.438   data arrival time
                                        0.636   slack (MET)       0.273 at 8.333 ns

Unlike the others, this path is long in the RTL. After the flop come 26 cells, 21 of them
logic worth 5.5 ns, because the read pointer feeds the loader's sample selection and the
sequencer's slot counter in the same cycle. It meets both periods now, but the
clock tree will take some of the 0.27 ns at 8.333 ns, so it goes to the owners of tfm_loader
and tfm_sequencer as the first path to register if the tree eats the margin.

The earlier runs were limited by a tag bit of the interpolator instead::

   Startpoint: u_interp.tag_word[7]$_DFFE_PN0P_
   Endpoint: u_interp.prefetch[258]$_DFFE_PN0P_
        2    0.086    0.547    0.670    0.670 ^ u_interp.tag_word[7]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
        8    0.070    0.234    0.451    1.121 ^ fanout18938/X (sg13g2_buf_2)
        7    0.028    0.108    0.278    1.399 ^ place16967/X (sg13g2_buf_2)
        8    0.043    0.278    0.320    1.719 ^ place16966/X (sg13g2_buf_1)
        7    0.037    0.243    0.361    2.079 ^ place16965/X (sg13g2_buf_1)
        8    0.038    0.246    0.352    2.431 ^ place16964/X (sg13g2_buf_1)
        8    0.030    0.198    0.314    2.745 ^ place16963/X (sg13g2_buf_1)
        7    0.028    0.189    0.290    3.035 ^ place16962/X (sg13g2_buf_1)
   ...
        1    0.007    0.129    0.191    7.634 v _62623_/Y (sg13g2_a21oi_1)
                                        0.426   slack (MET)       0.063 at 8.333 ns

There the logic between the registers is about 4 ns, so the RTL was not the limit. Timing-driven
global placement fixes the fanout of the tag bit with a chain of six single buffers, because
each buffer takes eight loads including the next buffer. Stitching then hung a scan input on
the bit, repair put one more buffer (fanout18938) ahead of the chain, and the 8.333 ns view fell
to -0.109 ns. The setup repair after detailed placement (flow/place_repair.tcl) upsized that
buffer and stopped once every path had 0.4 ns. Removing all placement buffers and repairing
afresh made things worse in a side trial (-0.141 ns at 8.696 ns), so the chains stay. With
shared ties the interpolator placed a little tighter, and its worst path now has 0.645 ns.

Stitching also gave the scan ports paths in functional mode, and ``signoff run --early`` on
the stitched database then failed two items::

   fail input_delay/func: 9 inputs have no set_input_delay: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 4 more
   fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns (the SDC has [0, 1.739] ns as written at slow_1p08V_125C)

The limits give the scan ports a budget in scan shift only. The functional SDC now holds
scan_in by case analysis, as it holds scan_en and test_mode, and bounds each scan_out by
set_max_delay in place of the 20% output delay it had. After that the early run on this run's
database passes lock, sdc, constrained and exceptions. The flow still times scan_in, scan_en and test_mode like
scan ports, so that repair builds the scan_en tree and constrains the first flop of each chain.

The SRAM reads keep their margin, with the capture flop at the pins::

   u_sbuf_l0_hs.u_mem/B_DOUT[18] to u_lane_l0_hs   1.055 ns, 0.692 ns at 8.333 ns
   u_table_2.u_mem/A_DOUT[63] to u_interp           2.025 ns, 1.662 ns at 8.333 ns

The hold misses are the SRAM input hold times against ideal clocks, for example
``u_lane_l1_hs.acc_a_wdata[22]`` to ``u_acc_l1_hs.u_mem`` and ``u_regs.cfg_table_wdata[49]``
to ``u_table_0.u_mem``, both at -0.288 ns at the fast corner in the unstitched run, and
-0.653 ns at the slow one in this run.
They are for hold repair after the clock tree.

Congestion
----------

A trial global route of the placed database (flow/fastroute.tcl settings) needed 21 extra
iterations and then left no overflow::

   Metal2          279767         64740           23.14%             0 /  0 /  0
   Metal3          487662        146758           30.09%             0 /  0 /  0
   Metal4          691896         56153            8.12%             0 /  0 /  0
   Metal5          874110        133992           15.33%             0 /  0 /  0

The picture shows where the room is. The logic gathers in the two centre bands and in thin
strips along the pin edges of rows A and D, and the column gaps and both channels are still
mostly free, which is the room that the 120 MHz ECO needs.

Power grid
----------

The first core grid had horizontal Metal5 straps over the cells as well. On this floorplan
pdngen then reported the Metal1 rails between them as 208 unconnected channels and stopped::

   [WARNING PDN-0178] Remaining channel (10.0800, 14.9000) - (235.6800, 30.4600) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The rails now go straight to the TopMetal1 straps, and Metal5 is used only over the SRAMs,
where it crosses their Metal4 supply pins. check_power_grid finds every shape of VDD and VSS
connected on the placed database.

Not checked
-----------

One SRAM address pin (``u_sbuf_l1_ds.u_mem/B_ADDR[0]``) is at its 0.595 ns slew limit. The
chains were traced by the floorplan check but not shifted in simulation. Clock tree, hold
repair, routing and the full sign-off run were not done.
