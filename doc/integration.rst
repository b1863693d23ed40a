Trevally-TFM integration notes
==============================

Trevally-TFM is delivered as one flat hard block, ``trevally_tfm``, placed between the
acquisition front end and the host interface. It contains its 15 SRAM macros, a power grid up to
TopMetal1 and the clock trees. The core is 2,775.36 x 1,840.86 um, with a margin of 10.08 um
on the west and east sides and 11.34 um on the north and south, so the die is 2,795.52 x
1,863.54 um (3:2 within 0.01%). The flow sizes the core from the synthesized netlist of the
frozen RTL, and the LEF view (``make views``) gives the exact outline. Ports, registers and stream formats are specified in *Trevally-TFM interface*.

Two databases are to be released. The base closes at 115 MHz, and the 120 MHz database is derived from
it by timing ECO rounds that keep its pins, outline and power grid. The chip floorplan therefore
does not change between them.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - full layout of the block, SRAMs included
   * - LEF abstract
     - outline, pins, and obstructions on Metal1 to TopMetal1
   * - Liberty timing model
     - one per corner (slow 1.08 V 125 C, typical 1.2 V 25 C, fast 1.32 V -40 C)
   * - Netlist
     - Verilog of the routed block, scan chains stitched
   * - SPEF
     - parasitics of the routed block, per corner
   * - SDC
     - one file per mode, func and scan_shift

The views are built by make from a clean checkout and the installed tools, and they are never
committed. ``make final`` builds the GDS, the routed netlist and the SPEF of the base, and
``make views`` copies them with the SDC, the LEF abstract and a Liberty timing model per corner
into ``build/views/base``. Each Liberty model is written in a session of its own, because with
several corners loaded the fast model took the slow corner's clock-to-output. The models still
count the SDC's sg13g2_buf_2 port driver into their arcs. Figures that rest on the SRAM abstract
and Liberty models are estimates. Note that
the SRAM fast models are characterized at -55 C while the standard cells' fast corner is -40 C,
and the fast corner uses them as they are.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Side
     - Ports
     - Layer and position
   * - north
     - ``reg_*``, ``clk``, ``rst_n``
     - Metal4, in the ds/hs column gap, ``clk`` in its middle
   * - west
     - ``acq_*``, ``acq_clk``, ``acq_rst_n``
     - Metal3, centred on the table row
   * - east
     - ``out_*``
     - Metal3, centred on the table row
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - Metal4, in the ds/hs column gap

Signals use Metal1 to Metal5 inside the block, and the abstract blocks those layers over it. The
supply pins are the vertical TopMetal1 straps, 2.2 um wide at a 75.6 um pitch across the whole
block, with a VDD and a VSS strap in each pitch. Inside the block the Metal1 rails go straight up
to these straps, and Metal5 is used for supply only over the SRAMs. The block puts nothing on TopMetal2. The chip's
TopMetal2 grid runs over the block and connects down to the TopMetal1 straps.

Clocks
------

``clk`` runs at 115 MHz in the base and 120 MHz in the release. ``acq_clk`` runs at 50 MHz and
is asynchronous to ``clk``, and all crossings between them are inside the block. In scan shift
both run at 20 MHz.

The ``clk`` tree must keep the insertion delay from the ``clk`` pin at most 3.0 ns at every flop
and SRAM clock pin, with skew within 0.6 ns. This lets the host interface, which sits on the same
chip tree, balance to the block. The Liberty views include the insertion delay in their port
timing (``make views``, one corner a session).

The block's port timing assumes an input and output delay outside it of 9.0 ns on the
acquisition stream, 50% of the ``clk`` period on the register port and 40% on the output stream.
The scan ports have a budget of 20% of the 50 ns shift period in scan shift only. In functional
operation ``scan_in`` is assumed static and ``scan_out`` is only bounded inside the block.
Inputs are assumed to be driven like sg13g2_buf_2, and outputs to see 20 fF. The chip must meet
its side of these budgets.

Resets
------

``rst_n`` and ``acq_rst_n`` are asynchronous and active low, and each is synchronized inside the
block. They need no order between them. ``clk`` must run while ``rst_n`` is low, and each reset
should be held low for at least 4 cycles of its clock. The core leaves reset at most 5 ``clk``
edges after ``rst_n`` rises. A core reset keeps the delay tables, and the host needs to reload
only the registers.

Scan
----

``test_mode`` and ``scan_en`` are both held high during scan shift and both low in functional
operation. There are nine chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 shift on
``clk`` and chain 8 on ``acq_clk``, so the tester must clock both pins. On the placed base the
longest chain has 586 flops, which sets the shift length. While ``test_mode`` is
high the reset ports reach the flops directly, and ``rst_n`` and ``acq_rst_n`` must be held high
during the shift. The clock gates open while ``scan_en`` is high. The chain order is in the delivered
netlist.

Power
-----

The block's static IR drop is held to 2% of the supply on each rail, 24 mV at 1.2 V, measured
from its TopMetal1 pins. The specification shares the IR-drop limit out between the levels of
the hierarchy, because their drops add. The chip grid's drop to those pins therefore comes on
top, and the chip budget must leave room for the block's 2%. At the typical corner the block
draws about 150 to 200 mW, most of it in the SRAMs, which is 125 to 170 mA per rail. These are
estimates until the power analysis of the routed block.

Frame tagging
-------------

The host interface tags each frame with the encoder position at a fixed offset. The first output
beat of a frame leaves at most 7 ``clk`` cycles after the frame's last accumulate write,
provided the host has taken the previous frame's last beat. A frame takes at most 132,200
``clk`` cycles in sustained streaming with ``out_tready`` held high.
