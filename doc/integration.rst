Trevally-TFM integration notes
==============================

Trevally-TFM is delivered as one flat hard block, ``trevally_tfm``, placed between the
acquisition front end and the host interface. It contains its 15 SRAM macros, its clock trees
and a power grid up to TopMetal1. The die is 2,795.52 x 1,863.54 um and the core 2,775.36 x
1,840.86 um, with a margin of 10.08 um on the west and east sides and 11.34 um on the north and
south. Ports, registers and stream formats are specified in *Trevally-TFM interface*.

Two databases are released. The base closes at 115 MHz and is released as it stands. The 120 MHz
database is derived from the routed base by timing ECO rounds that keep its pins, outline and
power grid, so the chip floorplan and supply connection do not change between them. Clock
insertion and port timing do change, and each database comes with its own views.

Unless a figure names another run, the figures below are those of the closed base of run
closure_race and of its sign-off, run signoff_closure_race, which gave SIGNOFF PASS (*Both
databases rebuilt with the FIFO's push closed on acquisition clock edges*).

Views
-----

``make views`` writes the views of each database into a folder of its own under
``build/views``, and ``scripts/write_views.sh`` does the same for any one routed database. The
views are never committed. Each folder also holds ``manifest.txt``, which names the database
(with its checksum), the sign-off run whose extraction the views carry, and the mode and corner
of every file.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - View
     - File
     - Mode
     - Corner
   * - GDS
     - ``trevally_tfm.gds``, the whole layout with the SRAMs
     - all
     - all
   * - LEF abstract
     - ``trevally_tfm.lef``
     - all
     - all
   * - Netlist
     - ``trevally_tfm.v``, the routed netlist with the scan chains stitched
     - all
     - all
   * - SPEF
     - ``trevally_tfm_slow_1p08V_125C.spef``
     - all
     - slow, maximum RC
   * - SPEF
     - ``trevally_tfm_typ_1p20V_25C.spef``
     - all
     - typical
   * - SPEF
     - ``trevally_tfm_fast_1p32V_m40C.spef``
     - all
     - fast, minimum RC
   * - SDC
     - ``trevally_tfm_func.sdc``, ``trevally_tfm_scan_shift.sdc``
     - one each
     - all
   * - Liberty
     - ``trevally_tfm_func_slow_1p08V_125C.lib``, ``trevally_tfm_scan_shift_slow_1p08V_125C.lib``
     - one each
     - slow, 1.08 V, 125 C
   * - Liberty
     - ``trevally_tfm_func_typ_1p20V_25C.lib``, ``trevally_tfm_scan_shift_typ_1p20V_25C.lib``
     - one each
     - typical, 1.2 V, 25 C
   * - Liberty
     - ``trevally_tfm_func_fast_1p32V_m40C.lib``, ``trevally_tfm_scan_shift_fast_1p32V_m40C.lib``
     - one each
     - fast, 1.32 V, -40 C (SRAMs at -55 C)

The SPEF files are sign-off's own extraction of exactly that database, with the kit's OpenRCX
rules. The views take it, and do not extract again, so that the chip times the block on the
parasitics it was signed off with. The script refuses a sign-off folder whose run read another
database. The three files come from one extraction. Their capacitance unit (the ``*C_UNIT``
line) is 1.12 pF at the slow corner, 1 pF at typical and 0.88 pF at fast, and the resistance is
the same in all three.

The SDC files are the block's constraints for each mode as signed off, with the test pins held
by case analysis, written out in full by OpenSTA so that they need nothing else. They keep the
sg13g2_buf_2 driver and the 20 fF load at every port.

Each Liberty model is written by ``write_timing_model`` in an OpenROAD session of its own, with
only its corner's cell and SRAM Liberty and its corner's SPEF loaded. With several corners in
one session the fast model took the slow corner's clock-to-output. The models are written from
the mode's SDC with ``set_driving_cell`` and ``set_load`` taken out, because the tool counts an
input driver into every arc. Their arcs therefore hold neither the port drivers nor the port
loads, and the chip's own drivers and loads take their place. Note also these points:

* ``write_timing_model`` sets the SDC's derates aside, so the arcs carry no OCV. The chip applies
  its own derate to them (the block was signed off with 5% early and late).
* A clock-to-output arc is the latest path to that output at its corner, and the fast model is
  the one for hold at the chip. On ``out_tvalid`` the earliest and latest paths are equal
  without OCV. An output fed by paths of different length would read late for hold by their
  difference.
* The clock pins carry the block's insertion delay as minimum and maximum clock tree paths, and
  the clock-to-output arcs include it. The chip must be timed with propagated clocks. With an
  ideal clock OpenSTA takes the clock tree path back out of the arc, and ``out_tvalid`` then
  reads about 0.8 ns at the slow corner instead of 3.45 ns (run closed_base).
* Figures at the fast corner rest on the kit's fast SRAM Liberty, which is characterized at
  -55 C, against -40 C for the standard cells. The kit has no SRAM model at -40 C.

Each model is read back in OpenSTA with the SDC's 20 fF load, and its clock-to-output on
``out_tvalid`` must agree with the routed database at the same corner within 1% or 10 ps. The
views of closure_race, with the extraction of signoff_closure_race, gave these figures in func
mode (scan_shift agrees to 0.1 ps, and the 120 MHz database's views, of eco_r1_race with the
extraction of signoff_eco_r1_race, to 0.1 ps as well; both folders pass the check):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner, edge
     - Model read back
     - Database, no OCV
     - Database, 5% OCV
   * - slow, rise
     - 3.5399 ns
     - 3.5405 ns
     - 3.7175 ns
   * - slow, fall
     - 3.4104 ns
     - 3.4109 ns
     - 3.5815 ns
   * - typical, rise
     - 2.2161 ns
     - 2.2169 ns
     - 2.3277 ns
   * - typical, fall
     - 2.1220 ns
     - 2.1227 ns
     - 2.2289 ns
   * - fast (SRAMs at -55 C), rise
     - 1.4818 ns
     - 1.4824 ns
     - 1.5566 ns
   * - fast (SRAMs at -55 C), fall
     - 1.4362 ns
     - 1.4368 ns
     - 1.5087 ns

The check fails, as it should, on the models that the flow's own abstract step writes from its
final SDC. Those keep that SDC's port driver and load, and they came out 0.16 to 0.18 ns late at
every corner.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Side
     - Ports
     - Layer and position
   * - north
     - ``clk``, ``rst_n``, ``reg_*``
     - Metal4, x = 923 to 1,005 um, in the ds/hs column gap
   * - west
     - ``acq_clk``, ``acq_rst_n``, ``acq_*``
     - Metal3, y = 885 to 972 um, beside the table row
   * - east
     - ``out_*``
     - Metal3, y = 907 to 950 um, beside the table row
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - Metal4, x = 953 to 989 um, in the ds/hs column gap

Signals use Metal1 to Metal5 inside the block. The abstract obstructs Metal1 to TopMetal1 over
the whole block apart from the pins, and the block has nothing on TopMetal2, which belongs to the
chip.

Supply connection
-----------------

The block's VDD and VSS pins are its vertical TopMetal1 straps, 37 for each net, 2.2 um wide and
1,841.7 um long (y = 11.12 to 1,852.83 um), at a pitch of 75.6 um. The first VSS strap is at
x = 22.58 um and the first VDD strap at x = 60.38 um. The SRAMs' VDD! and VDDARRAY! are both on
VDD. Inside the block the Metal1 rails go straight up to these straps, and Metal5 carries supply
only over the SRAMs.

The chip joins the straps from TopMetal2. Each TopMetal1 strap must be crossed by a TopMetal2
strap of its own net at least every 500 um, with a TopVia2 array at every crossing. In OpenROAD
this is a macro grid with ``add_pdn_connect`` between TopMetal1 and TopMetal2. A connection at the
block's edges alone is not enough, as the figures below show.

The specification's limit of 2% static drop per rail is shared out between the levels, because
their drops add. The block takes 0.5% (6 mV) from the TopMetal2 crossings down to its cells. The
chip's pads, its grid and the TopVia2 arrays must stay within the other 1.5% (18 mV) at every
crossing. Sign-off feeds the block at three crossings on each strap, 500 um apart, with the north
end of every strap a full pitch from its nearest crossing, which is the worst offset that the
500 um rule allows. Both databases are held to 0.5% there, and the closed base reads
0.31% (3.67 mV) on VDD and the 120 MHz database 0.32% (3.83 mV) (runs
``signoff_closure_race`` and ``signoff_eco_r1_race``).

The drop along a strap depends on how often TopMetal2 crosses it. The block draws 136 mA per rail
at 120 MHz, about 3.7 mA per strap if the current is spread evenly, which it is not over the
SRAMs, so these are estimates. TopMetal1 has 0.021 ohm per square, which gives 9.5 mohm per um of
strap and 17.6 ohm over its length.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - TopMetal2 connection to each strap
     - Drop along the strap
   * - at one end only
     - 32 mV (2.7%), over the whole budget
   * - at both ends
     - 8.1 mV (0.67%)
   * - at least every 500 um
     - 2.4 mV (0.20%) with an end left 500 um out
   * - at least every 200 um
     - 0.4 mV (0.03%) with an end left 200 um out

Decoupling
----------

The block holds 3.65 nF of decap cells in its free sites (runs ``route_decap`` and
``closure_race``), about half of
the 7.4 nF that its cells' charge at each clock edge needs for 5% of droop at 120 MHz. The
SRAMs' 0.69 nC a cycle is not counted in that. The chip's own decoupling, near the block's
TopMetal2 crossings, has to supply the rest within the 8.333 ns cycle.

Clocks
------

``clk`` runs at 115 MHz (8.696 ns) in the base and at 120 MHz (8.333 ns) in the ECO database.
``acq_clk`` runs at 50 MHz (20 ns) and is asynchronous to ``clk``, and every crossing between them
is inside the block. In scan shift both run at 20 MHz (50 ns).

The host interface sits on the same chip tree as ``clk``, so the chip's tree must balance the
host's registers with the block's. The block's port budgets count from the mean clock arrival at
its registers, so the host's launch and capture clocks should arrive at about that mean. The
specification caps the insertion delay at 3.0 ns at every flop and SRAM clock pin, with skew
within 0.6 ns, and both databases meet both at every corner.

These are the figures of ``make report-clock``, which uses the flow's extraction, the
sg13g2_buf_2 port driver and 5% OCV. The sinks' range is of the late arrivals, and the mean is
over every sink of the midpoint between its early and late arrival. The Liberty views carry the
same tree as minimum and maximum clock tree paths on the clock pins.

.. list-table:: Clock insertion from the clock pin, closed base (run closure_race)
   :header-rows: 1
   :widths: 22 26 14 24 14

   * - Corner
     - ``clk`` sinks
     - ``clk`` mean
     - ``acq_clk`` sinks
     - ``acq_clk`` mean
   * - slow
     - 2.237 to 2.628 ns
     - 2.277 ns
     - 0.964 to 1.178 ns
     - 1.068 ns
   * - typical
     - 1.458 to 1.748 ns
     - 1.497 ns
     - 0.629 to 0.772 ns
     - 0.696 ns
   * - fast (SRAMs at -55 C)
     - 1.006 to 1.237 ns
     - 1.047 ns
     - 0.437 to 0.540 ns
     - 0.483 ns

The ECO rounds may resize clock buffers within the 3.0 ns cap. The 120 MHz database differs
from the base by at most 1 ps:

.. list-table:: Clock insertion from the clock pin, 120 MHz database (run eco_r1_race)
   :header-rows: 1
   :widths: 22 26 14 24 14

   * - Corner
     - ``clk`` sinks
     - ``clk`` mean
     - ``acq_clk`` sinks
     - ``acq_clk`` mean
   * - slow
     - 2.237 to 2.628 ns
     - 2.277 ns
     - 0.964 to 1.178 ns
     - 1.068 ns
   * - typical
     - 1.457 to 1.748 ns
     - 1.497 ns
     - 0.629 to 0.772 ns
     - 0.697 ns
   * - fast (SRAMs at -55 C)
     - 1.006 to 1.237 ns
     - 1.047 ns
     - 0.437 to 0.540 ns
     - 0.483 ns

Port budgets
------------

The budgets below are the time outside the block, from the mean clock arrival at the block's
registers. The minimum delays are 0 in every case, so an input must hold until that mean arrival
and an output changes no earlier than it.

.. list-table::
   :header-rows: 1
   :widths: 38 12 12 38

   * - Ports
     - Mode
     - Clock
     - Input or output delay, maximum
   * - ``acq_tdata``, ``acq_tvalid``, ``acq_tlast``, ``acq_tuser`` (in)
     - func
     - ``acq_clk``
     - 9.0 ns
   * - ``acq_tready`` (out)
     - func
     - ``acq_clk``
     - 9.0 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` (in)
     - func
     - ``clk``
     - 50% of the period (4.348 ns at 115 MHz, 4.167 ns at 120 MHz)
   * - ``reg_ack``, ``reg_rdata``, ``reg_irq`` (out)
     - func
     - ``clk``
     - 50% of the period
   * - ``out_tready`` (in)
     - func
     - ``clk``
     - 40% of the period (3.478 ns at 115 MHz, 3.333 ns at 120 MHz)
   * - ``out_tdata``, ``out_tvalid``, ``out_tlast`` (out)
     - func
     - ``clk``
     - 40% of the period
   * - every data and scan port
     - scan_shift
     - ``clk``, or ``acq_clk`` for the ``acq_*`` ports and chain 8
     - 10 ns (20% of 50 ns)

For example, in the base a ``reg_wdata`` bit must be valid at the pin 4.348 ns after the mean
clock arrival at the block's registers, to which the SDC refers the budget at every corner.

The reset ports have no budget. Their paths inside the block are bounded to 8.0 ns, without
clock latency and without a hold check, in both modes. In func mode ``scan_in`` must be held
static, and ``scan_out`` is bounded to 8.0 ns from the last flop of its chain. The budgets were
signed off with an sg13g2_buf_2 driving every input, clocks included, and 20 fF on every output.

Resets
------

``rst_n`` and ``acq_rst_n`` are asynchronous and active low, and each is released through a
two-flop synchronizer in its own domain, so the chip may release them at any time and in any
order. Each must be held low for at least 4 cycles of its own clock, and ``clk`` must run while
``rst_n`` is low. The core leaves reset at most 5 rising edges of ``clk`` after ``rst_n`` rises.
``acq_tready`` rises within 16 ``acq_clk`` cycles after the later of the two resets rises,
provided both clocks run. ``acq_clk`` may stop while ``acq_rst_n`` is held low from power-up, if
it runs for the last 4 cycles before ``acq_rst_n`` rises, and between frames, from the handshake
of a frame's last beat until the next tuser beat is offered.

While the core is in reset, ``reg_ack``, ``reg_irq``, ``out_tvalid`` and ``acq_tready`` are low.
A core reset keeps the delay tables, so the host needs to reload only the registers. It cuts a
drain without ``out_tlast``, and the stream has no start-of-frame mark, so the output stream's
consumer must be reset with ``rst_n`` or must drop the partial frame. What each
reset does alone is specified in *Trevally-TFM interface*, section Resets.

Scan and test pins
------------------

``test_mode`` and ``scan_en`` are both held high during scan shift and both low in functional
operation. Every flop is a scan flop in one of nine chains, ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 7 shift on ``clk`` and chain 8 (the 550 ``acq_clk`` flops) on ``acq_clk``, so the
tester must clock both pins. The chains hold 550 to 590 flops (closure_race), and the longest
sets the shift length. The chain order is in the delivered netlist.

While ``test_mode`` is high the reset ports reach the flops directly, so ``rst_n`` and
``acq_rst_n`` must be held high through the shift. The clock gates are open while ``scan_en`` is
high. Only shift is constrained among the test modes, and no capture mode is timed.

Frame tagging
-------------

The host interface tags each frame with the encoder position at a fixed offset. The first output
beat of a frame leaves at most 7 ``clk`` cycles after the frame's last accumulate write,
provided the host has taken the previous frame's last beat. A frame takes at most 132,200
``clk`` cycles at ``PIXEL_LANES`` = 2, and at most 263,272 at ``PIXEL_LANES`` = 1, in sustained
streaming with ``out_tready`` held high.
