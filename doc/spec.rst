Trevally-TFM specification
==========================

Trevally-TFM is the total-focusing-method imaging engine of the girth-weld inspection ASIC. For
each frame it takes a 16-element full-matrix capture, which is 256 transmit-receive pairs of one
512-sample A-scan each, and forms three images of a 32 x 32-pixel weld zone at 0.5 mm pitch. The
images are direct shear (ds), half-skip off the pipe ID (hs) and shear-to-longitudinal mode
conversion (mc). A pixel of one image is the sum, over all 256 pairs, of the linearly
interpolated RF sample at the pixel's two-leg delay. After the last pair the three sums of each
pixel are scaled by calibration gains, fused into one value, checked for a crack-tip signature
and sent out on a 32-bit stream.

The block is flat, in IHP SG13G2, with 15 SRAM macros and about 38,000 standard cells after
placement. The top module and the sign-off level are both ``trevally_tfm``. The base database is
to close at 115 MHz and the released one at 120 MHz after a timing ECO. Everything seen at the ports and registers
is specified in *Trevally-TFM interface*. This document explains how the block gets there.

Frame computation
-----------------

Pair k has transmitter k / 16 and receiver k mod 16, and the stream delivers the pairs of a
frame in the order k = 0 to 255. Pixel (x, y) has column x and row y, both 0 to 31. Every step
below is bit exact, and the reference model and the RTL must agree bit for bit.

Delay tables
~~~~~~~~~~~~

The leg delays are stored on a 9 x 9 coarse grid in three 256 x 64 tables, read together as one
192-bit word. The word at address 81 leg + 9 gy + gx holds the delays of all 16 elements for one
leg at node (gx, gy), element e in bits 12e+11:12e. Leg 0 is direct shear (S), leg 1 skip shear
(K) and leg 2 direct longitudinal (L). Table 0 holds bits 63:0, table 1 bits 127:64 and table 2
bits 191:128. Words 243 to 255 are not used by the engine. A leg delay is unsigned, in eighths
of a sample.

Node (gx, gy) sits at pixel (4 gx, 4 gy). The mode delays at a node are formed from the three
legs of the pair's transmitter and receiver:

* ds = S[tx] + S[rx]
* hs = K[tx] + S[rx]
* mc = S[tx] + L[rx]

Each is 13 bits, at most 8,190.

Bilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~

Pixel (x, y) lies in cell (x / 4, y / 4) with weights wx = x mod 4 and wy = y mod 4, in
quarters. With D00, D10, D01 and D11 the mode delays at nodes (gx, gy), (gx+1, gy), (gx, gy+1)
and (gx+1, gy+1), the pixel delay is::

   acc = (4-wx)(4-wy) D00 + wx (4-wy) D10 + (4-wx) wy D01 + wx wy D11
   d   = (acc + 8) >> 4

``acc`` is exact in 1/128 sample and fits in 17 bits. ``d`` is rounded half up to eighths of a
sample and fits in 13 bits. For example, pixel (5, 10) has wx = 1 and wy = 2, so acc = 6 D00 + 2
D10 + 6 D01 + 2 D11. With D00 = 1000, D10 = 1010, D01 = 1004 and D11 = 1013 this gives acc =
16,070 and d = 1,004.

Gate and sample interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mode m captures a 256-sample gate of the A-scan, starting at sample G_m (0 to 256, from the
GATE_START register of the mode). The offset into the gate is ``o = d - 8 G_m``, a 14-bit signed
value. When 0 <= o < 2040 the lane takes w = o >> 3 (0 to 254) and f = o & 7 and interpolates::

   s0 = sample[G_m + w]
   s1 = sample[G_m + w + 1]
   v  = s0 + ((f * (s1 - s0)) >>> 3)

where ``>>>`` is an arithmetic shift, which rounds towards minus infinity. Outside that range
the contribution is zero. Because v lies between s0 and s1, it fits in 16 bits. For example,
with G_m = 100 and d = 1,004 the offset is o = 204, w = 25 and f = 4. If sample 125 is 1,000 and sample
126 is -1,001, then v = 1000 + floor(-8004 / 8) = -1.

The loader writes words 0 to 254 of each sample-buffer half and never word 255, which keeps
whatever the macro held at power-up. No lane reads it, because w is at most 254. A lane that took
o = 2040, the first offset above the range, would read that word with f = 0 and add its low half.

Sums and fusion
~~~~~~~~~~~~~~~

The contributions of the 256 pairs are added in a 24-bit signed sum, which cannot overflow
because 256 x 32,768 = 2^23. It is stored in a 32-bit word with bits 31:24 as sign extension.

Fusion scales each mode with its unsigned 4.12 gain (0x1000 is 1.0) and saturates::

   p = sat16((sum * gain) >>> 12)

sat16 clamps to -32,768 to 32,767. The magnitude of -32,768 is taken as 32,768. The fused value
is the scaled value of largest magnitude, and ties go to ds, then hs, then mc. A pixel is a
crack-tip candidate when the scaled ds and mc values both exceed THRESHOLD in magnitude and one
is negative while the other is positive. The column tracker keeps, for each column, whether any
pixel is a candidate and the first and last flagged row, and reports them on the column's last
beat. The output beat format is given in *Trevally-TFM interface*.

Units
-----

The design has five kinds of unit. The SRAMs, clock gates and synchronizers sit behind wrappers,
and all wrappers and units are instantiated in the top ``trevally_tfm``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Instances
     - Role
   * - ``tfm_loader``
     - ``u_loader``
     - input FIFO (``tfm_async_fifo``), framing, sample-buffer writes
   * - ``tfm_delay_interp``
     - ``u_interp``
     - delay tables, node registers, bilinear interpolation, pixel tokens
   * - ``tfm_lane``
     - ``u_lane_l0_ds`` to ``u_lane_l1_mc``
     - sample fetch and interpolation, read-add-write of the sums
   * - ``tfm_fusion``
     - ``u_fusion``
     - gains, fusion, candidate flags, column tracker, output stream
   * - ``tfm_sequencer``, ``tfm_regs``
     - ``u_sequencer``, ``u_regs``
     - slot schedule, RUN and ABORT, BUSY, register port, table access

Sample loader
~~~~~~~~~~~~~

The acquisition stream enters an asynchronous FIFO of 8 entries of 66 bits (data, tlast and
tuser). The write side runs on ``acq_clk`` and the read side on ``clk``, and the pointers cross
in Gray code through two-flop synchronizers. On the clk side a serializer splits each beat into
four samples and the loader consumes at most one sample per cycle.

For each sample i it forms the word {s[i+1], s[i]}. A single 32-bit read then gives both
neighbours of an interpolation. For each mode it writes that word at word address i - G_m when
G_m <= i <= G_m + 254. The write data is the same for all six sample buffers, while address and
enable are per mode. A register stage next to each buffer carries the broadcast, and the
SRAM-input hold buffers go there. Pair k is written into the ping-pong half selected by the
loader's half bit (address bit 8), which toggles only when a pair is completed.

The loader also checks the framing of the stream (see *Trevally-TFM interface*, Acquisition
stream). It tells the sequencer when it consumes sample 0 of a pair (``pair_begin``) and sample
511 (``pair_done``, with ``pair_index`` and ``pair_half``). It can signal ``pair_done`` on time
because the beat holding samples 508 to 511 is already in its serializer when it consumes sample
510.

Delay interpolator
~~~~~~~~~~~~~~~~~~

``tfm_delay_interp`` owns the pins of the three table macros. The 192-bit word is registered at
the macro pins before the element select. The tables give one read per cycle, shared by both
lanes.

Each lane walks its 32 cells in a serpentine, down one cell column and up the next, and spends
16 cycles on the 16 pixels of a cell. Every cell except the pair's first shares an edge with the
cell before it and needs only two new nodes, which is six reads. Both lanes together need 12
reads per 16-cycle cell and 396 per 512-cycle pair. The 24 reads of the first cell of the next
pair go into a second node register set during the current pair (``prefetch_req`` and
``prefetch_ready``), and across a frame boundary only once the next frame has begun.

In each cycle of a slot the interpolator sends each lane one pixel token. It carries the lane
pixel address 32 (x mod 16) + y, the three 13-bit mode delays, the buffer half, and the
first-pair and last-pixel flags. When RUN and BUSY are both clear the interpolator issues no
reads of its own and serves the register port's table reads and writes instead. Read data is
returned two cycles after the request.

Accumulator lanes
~~~~~~~~~~~~~~~~~

There is one ``tfm_lane`` per mode and pixel lane. A lane computes o from the token's delay and
its mode's gate start. If o is in range it reads word 256 half + w of its sample buffer on port
B, otherwise it issues no read but keeps the same timing. The read data goes straight into a
flop at the macro pins, and the interpolation v follows in the next stages.

The sum of the pixel is read from the lane's accumulator bank on port B, v is added, and the
result is written back on port A at the same address. In the first pair of a frame the lane
writes v without reading. No forwarding is needed because a pixel's address comes back only 512
cycles later. The lane raises ``acc_last_write`` in the cycle in which it presents the frame's
last accumulate write at its bank pins.

Port B of each bank also serves fusion. When ``fusion_rd_en`` is high the bank address comes
from ``fusion_rd_addr`` through a multiplexer at the SRAM input. The capture register at the
bank output (``acc_rdata_q``) is loaded in each cycle and feeds fusion, which sees the data of a
read issued in cycle c in cycle c + 2.

Fusion and column tracker
~~~~~~~~~~~~~~~~~~~~~~~~~

After the frame's last accumulate write, fusion reads the 1,024 pixels in column-major order.
Each beat reads the three banks of the lane that owns the column. The 24 x 16 gain multipliers
take two stages. The first reduces the 16 partial-product rows of each mode to two carry-save
rows, and the second adds them, shifts and saturates. The select, the candidate check and the
column tracker follow. Reads are issued against credits for
an eight-entry beat FIFO, which keeps the datapath from stalling, and ``out_tready`` loads only
a two-entry skid buffer at the port. The gains and threshold are copied into flops next to the
multipliers, because the register block sits across the die.

The latency is bounded because the host interface tags each frame with the encoder position at a
fixed offset. The first beat's ``out_tvalid`` rises at most 7 cycles after the clock edge at
which the last accumulate write is performed, provided the previous frame's last beat has been
taken. Fusion starts on ``acc_last_write``, and its clock gate opens in that cycle, one cycle
before the first bank read. An assertion in ``tfm_fusion`` checks the bound.

Sequencer and register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tfm_regs`` serves the four-phase register port and holds the settings. Settings and tables can
only be written while RUN and BUSY are both clear. They cannot change under a frame in flight,
and the datapath uses the setting registers directly. Nothing is latched per frame.

``tfm_sequencer`` issues ``slot_start``, ``load_go`` and ``prefetch_req``, tracks which frames
are being loaded, accumulated and drained, and drives BUSY. A tuser beat is accepted as a new
frame only while RUN is set, and clearing RUN lets the frames in flight finish. ABORT discards
the frames that are being loaded or accumulated and lets a drain in progress finish.

Frame timing
------------

Slots
~~~~~

The lanes process one pair in a slot of 512 cycles. Cycle n is the cycle between clock edges n
and n + 1, and a request presented at SRAM pins in cycle n is sampled at edge n + 1. Slot j
starts with ``slot_start`` in cycle F_j. The schedule uses two constants, T_RD = 12 and T_WR =
12, and three rules.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Rule
   * - Lane read
     - Each lane presents the sample-buffer read of the slot's pixel p (0 to 511) in cycle
       F_j + T_RD + p, whether or not the read is issued.
   * - Loader write
     - ``load_go`` for pair j + 1 is issued in cycle F_j, or at once when no slot is active and
       none is pending. The loader consumes sample 0 in that cycle or later, at most one sample
       per cycle, and presents the write of word w T_WR cycles after the cycle in which it
       consumed sample G_m + w + 1.
   * - Slot start
     - Slot j + 1 starts no earlier than the cycle after ``pair_done`` of pair j + 1, and no
       earlier than F_j + 512. It also waits for ``prefetch_ready``.

Pair j + 1 is written into the half that pair j - 1 was read from. Two properties follow, and
the bench checks them with gate starts 0 and 256.

*Writes land after the last read of the pair two earlier.* The last read of pair j - 1 is
presented in cycle F_(j-1) + 12 + 511, which is at most F_j + 11. The first write of pair j + 1
needs sample 1 at least, consumed no earlier than F_j + 1, and is presented no earlier than F_j
+ 13. A write one cycle after the read, in F_j + 12, would already be safe. The relation
therefore holds with one cycle to spare.

*Writes land before the first read of their own slot.* The last sample any mode uses is sample
G_m + 255, at most 511, and the loader consumes sample 511 in the cycle of ``pair_done``. The
last write is therefore presented no later than ``pair_done`` + 12. Slot j + 1 starts no earlier
than ``pair_done`` + 1, and its first read is presented no earlier than ``pair_done`` + 13. That
is enough, because the macro returns data written at one edge to a read at the next. Because
T_WR = T_RD, the relation holds for any gate start and stream rate.

With ds at G = 0 and hs at G = 256 both bounds are reached in the same pair, one at the start of
the load and one at the end. This is why the hand-over is scheduled from the pair counter and
not through handshake flags, which would add a registered cycle on one side or the other.

An abort does not stop the slot in progress. It runs to its end with its sums discarded, and the
next frame's first slot starts no earlier than 512 cycles after it. Its first-pair writes then
overwrite all the discarded sums. A write of the next frame may land in the half that the
discarded slot still reads, which is harmless because those reads feed only discarded sums. BUSY
stays set until the discarded slot has ended. A table access must not meet a running slot, even
a discarded one, because the interpolator gives the register port priority over its slot reads.

Zero bubble
~~~~~~~~~~~

In sustained streaming the FIFO always holds the next beat. The stream delivers four samples per
20 ns and the loader takes four per 33.3 ns at 120 MHz. A full FIFO holds 32 samples, which
lasts 32 cycles, while a newly written beat becomes visible on the clk side after about one
acq_clk cycle and three clk cycles (about 45 ns, six cycles). The loader therefore consumes
samples 0 to 511 of pair j + 1 in cycles F_j to F_j + 511 and raises ``pair_done`` in F_j + 511.
Slot j + 1 starts in F_j + 512, which is the earliest the 512-cycle rule allows.

The prefetch of the next pair's first cell is requested at ``pair_begin`` in cycle F_j. The 24
reads fit into the 4 free table slots of each 16-cycle cell and are done after about six cells
(96 cycles), well before the slot ends. A pair boundary therefore costs no cycle.

Frame boundary and period
~~~~~~~~~~~~~~~~~~~~~~~~~

Slot 0 of frame N + 1 starts only after fusion has issued its last bank read of frame N
(``fusion_reads_done``). The accumulate reads and fusion share port B of the banks, and pair 0
of the new frame overwrites the sums. Nothing else waits, because the loader loads pair 0 of
frame N + 1 during slot 255 of frame N.

The frame period, from one frame's first output beat to the next, is then::

   131,072 accumulate cycles + 1,024 drain cycles + fill <= 132,200

which leaves 104 cycles for the fill. The fill is T_RD, the lane's read-add-write latency, the
start of fusion and the hand-over to the next slot, which is expected to be about 20 cycles. At
120 MHz a frame takes 1.10 ms, about 900 frames/s. The workload run measures the period and
reports it as ``frame_cycles``, which the sign-off goal holds to 132,200 with ``out_tready``
high.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - Instances
     - Macro
     - Contents
   * - ``u_sbuf_l0_ds`` to ``u_sbuf_l1_mc`` (6)
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - sample buffers, word w of half h at 256 h + w holds {s[G+w+1], s[G+w]}
   * - ``u_acc_l0_ds`` to ``u_acc_l1_mc`` (6)
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - sums of one mode and lane at 32 (x mod 16) + y
   * - ``u_table_0`` to ``u_table_2`` (3)
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 64-bit slices of the 192-bit delay word

The 2P macro is 685.49 x 219.77 um and the 1P table 784.48 x 118.78 um. Both have all their
signal pins on one long edge, on Metal2, and their supply pins (VDD!, VDDARRAY! and VSS!) as
vertical Metal4 stripes. The periphery VDD! stubs are only 39 to 47 um tall. Metal1 to Metal4
are blocked over the macros.

The wrappers ``tfm_sram_2p_512x32`` and ``tfm_sram_1p_256x64`` instantiate the macro as
``u_mem``. In the 2P wrapper port A only writes and port B only reads. A_REN and B_WEN are
therefore tied low and B_DIN to zero. The BIST inputs are tied off, A_DLY and B_DLY are tied
high, and the bit masks are tied to all ones. None of these pins carries timing. The read data
of port B is valid in the cycle after ``b_en`` and is held until the next read.

Resets
------

``rst_n`` and ``acq_rst_n`` are asynchronous and active low. Each domain has a
``tfm_reset_sync`` with two outputs.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Output
     - Assertion
     - Release
     - Used by
   * - ``rst_out_n``
     - at once, asynchronously
     - two edges after the input rises
     - ``reg_ack``, ``reg_irq``, ``out_tvalid``, ``acq_tready``, ``write_open``
   * - ``rst_core_n``
     - two edges after ``rst_out_n``
     - two edges after ``rst_out_n``
     - flops that drive an SRAM pin, all engine state, and the FIFO's ready flop and its
       synchronized read pointer on the acquisition side

``rst_core_n`` is ``rst_out_n`` delayed by two flops without reset. It therefore asserts
synchronously to the clock. The SRAM-facing logic uses it because an asynchronous
assertion can clear an address, data or enable flop a fraction of a nanosecond after an edge,
inside the macro's input hold window (about 0.35 to 0.46 ns at the fast corner for ordinary
slews). A write in flight could then land on a mix of the old and new address. Because the
tables and sums are kept across a core reset, such a corrupted word would not be noticed. With
the synchronous assertion the reset is an ordinary timed path. The port-facing flops use
``rst_out_n`` so that no port accepts a transfer while the logic behind it is in reset. Note
that ``clk`` must run while ``rst_n`` is low for ``rst_core_n`` to assert.

On the acquisition side ``rst_out_n`` clears ``write_open`` at once, which closes
``acq_tready``, and ``rst_core_n`` clears the FIFO's ready flop and its synchronized copy of the
read pointer. ``acq_tready`` is the ready flop gated by ``write_open``. The FIFO writes the entry
at its write pointer whenever the ready flop is set and ``acq_tvalid`` is high, and steps the
pointer only on the port's handshake, which ``write_open`` gates at once. The entry's write therefore depends only on flops that change on ``acq_clk``
edges, so at the edge that an acquisition reset meets, all its flops take the same decision.
The pointer is held in Gray code alone and a step flips one bit, so at that edge it either keeps
its value or takes the next one. In both cases an entry that it announces was written whole, and
it never announces a beat offered after that edge. Fullness counts every written entry as
announced, so an entry written but not announced never lets a later write reach an unread
entry. At that edge the reset can catch only the pointer's flipping bit, the ready flop, whose
two values both leave unread entries alone, and the synchronizers' first stages. The read side,
whose pointer and ``clear_ack`` cross into ``acq_clk``, is cleared by the clk side's
``rst_core_n``, which asserts on a ``clk`` edge, so they change only on ``clk`` edges. Of the
flops that the other domain reads, only the write pointer is written under a qualifier that a
reset clears between edges, and only in the one bit that a step flips.

``u_reset_clk`` is fed by ``rst_n``. ``u_reset_acq`` runs on ``acq_clk`` and is fed by
``acq_rst_n & rst_n``, which holds the FIFO write side in reset under either reset. The clk side
is not cleared asynchronously by ``acq_rst_n``. Instead the two sides agree through a handshake.

#. The reset clears the write side's open flag (``write_open``) at once, which closes
   ``acq_tready``. The flag is synchronized to ``clk``.
#. While the read side sees the flag low it takes no beat, holds its read pointer at zero and
   raises ``clear_ack``. A fall of the synchronized flag is reported to the loader
   (``write_reset``), which aborts the frame being loaded and sets STATUS.ACQ_RESET.
#. ``clear_ack`` is synchronized to ``acq_clk``. Once out of reset, the write side counts the
   edges at which it sees ``clear_ack``. It clears its write pointer at the second such edge and
   sets ``write_open`` two edges after that. ``acq_tready`` follows one edge later.
#. The read side sees the flag high and drops ``clear_ack``.

Both pointers are zero before any beat is written. The write pointer has no reset, and only
this handshake clears it. Clearing it with the reset would change several Gray bits at once, and
because the pointer and the open flag cross in separate synchronizers, the read side could see
part of that jump one edge before it sees the flag fall and take a stale beat. Cleared on
``acq_clk`` two edges before the flag opens, the zeroed pointer has settled in the ``clk`` domain
before the open flag can be seen there. After a core reset the read side starts with the flag low. It sees no fall and does
not set ACQ_RESET. The handshake also runs after a core reset, which resets the write side
through ``u_reset_acq``. A core reset clears all registers and all frames in flight and keeps
the SRAM contents, tables included. In scan_shift ``test_mode`` bypasses both synchronizers, so
the reset ports reach the flops directly.

Clocks and constraints
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 36

   * - Clock
     - func
     - scan_shift
     - Domain
   * - ``clk``
     - 8.696 ns (115 MHz) in the base, 8.333 ns (120 MHz) after the ECO
     - 50 ns
     - core, register port, output stream
   * - ``acq_clk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 50 ns
     - FIFO write side

The SDC clocks carry their port names in both modes. Setup uncertainty is 0.25 ns and hold
uncertainty 0.05 ns in both modes, with 5% OCV on cells and nets. Setup is checked at the slow
corner (1.08 V, 125 C) and hold at the slow and fast corners. At sign-off in func mode ``test_mode``, ``scan_en`` and
``scan_in`` are held at 0 by case analysis, and in scan_shift ``test_mode`` and ``scan_en`` are
held at 1. The flow leaves the three free in func mode and gives them a 20% input delay, so that
repair builds the ``scan_en`` tree and the first flop of each chain has a timed scan input.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Ports
     - Mode
     - Input and output delay
   * - ``acq_*``
     - func
     - 9.0 ns of ``acq_clk``
   * - ``reg_*``
     - func
     - 50% of the ``clk`` period
   * - ``out_*``
     - func
     - 40% of the ``clk`` period
   * - ``scan_out``
     - func
     - none, ``set_max_delay 8.0`` from the chain's last flop
   * - every port
     - scan_shift
     - 20% of 50 ns

Every port is driven by sg13g2_buf_2 and loaded with 20 fF, clocks included. Input and output
delays are taken from the mean clock arrival, which puts the insertion delay inside the port
budget.

The specification gives the scan ports a budget only in scan_shift. In func mode ``scan_out`` is
still driven by the last flop of each chain, so that path exists, but only the tester reads the
port and only while shifting. It therefore has no output delay in func mode and is bounded by
``set_max_delay 8.0`` and ``-ignore_clock_latency`` instead, which leaves no func-mode path
unconstrained without inventing a budget. ``scan_in`` needs no bound, because the tester holds it
outside a shift and with ``scan_en`` low no flop reads it.

``rst_n`` and ``acq_rst_n`` are asserted without a clock and released through the reset
synchronizers. They get a bound of ``set_max_delay 8.0`` with ``-ignore_clock_latency`` in place
of an input budget, and no hold check, in both modes.

The clock crossings are the Gray pointers, the FIFO data and the reset handshake flags
(``write_open`` and ``clear_ack``). Each is bounded by ``set_max_delay 8.0`` with
``-ignore_clock_latency``, and its hold check is cut. The bound is below one clk period at 120
MHz. The pointer bits then arrive within one sampling period of each other, and the FIFO data
has settled before the pointer that announces it has passed its synchronizer.

The 120 MHz ECO rounds work on the routed base. They may resize cells, add buffers and move
cells, with at most 3% of instances added or moved, and clock buffers may be resized within the
insertion cap. Logic, flops, SRAM placement, pins, outline and power grid stay as frozen. The
RTL is therefore pipelined for 8.333 ns from the start, and the placed base is also reported at
8.333 ns to show that the ECO can close.

Each round is a script in ``eco/`` that ``flow/eco.tcl`` runs on the previous round's database,
the first on the closed base. The stage reads sign-off's own extraction of its start database at
the slow and the fast corner and times it in sign-off's functional mode with clk at 8.333 ns.
It legalizes only new and resized cells, routes only their nets again, repairs antennas and
fills. make keeps each round's database in a flow variant of its own (``eco_r1``, ``eco_r2``
and so on), so a failed round restarts from the last good one.

For the 3% limit an instance is a placed standard cell or SRAM that carries logic. Fillers,
taps and antenna diodes are not counted, because every round removes and inserts the fill again
and its antenna repair adds diodes. An instance is added when its name is not in the closed
base, and moved when its name is there and its origin or orientation differs. A resized cell
keeps its name and origin, so it counts as neither, and neither does a removed cell. The count
is taken between the closed base and the last round's database, so it covers all rounds
together. ``scripts/check_frozen.tcl`` makes it, together with the SRAM placement and the power
grid below TopMetal1, and sign-off's ``frozen`` check holds the logic, ports, pins, outline and
the TopMetal1 grid.

Clock tree
----------

All SRAM clock pins are on the ``clk`` tree. That is 27 pins, because each 2P macro has A_CLK
and B_CLK. Insertion delay must be at most 3.0 ns at each flop and SRAM clock pin, and skew
within 0.6 ns, so that the tree balances with the host interface on the same chip tree.

Over the macros Metal1 to Metal4 are blocked and TopMetal1 carries the grid. Vertical wires of
any kind therefore run only in the column gaps and the strips, while Metal5 can cross the macros
horizontally. An H-tree from the core centre would start on table 1 and drop onto macro columns,
so the root stands in the ds/hs gap beside row T, horizontal spines run in the bands and
channels, vertical wires stay in the column gaps and strips, and the taps are balanced by delay.
Below the taps a buffer drives at most 8 sinks, which is Liberty's fanout limit. Each SRAM clock
pin is balanced with the flops that capture its read data. The ``acq_clk`` tree serves only 550
flops, which are the FIFO write side with its synchronizers and ``u_reset_acq``.

``flow/clock_trunk.tcl`` builds the trunk ahead of the tree builder, from the placed macros:

* a buf_16 at the ``clk`` pin, repeaters down the ds/hs gap and the root beside row T;
* a spine buffer for each of the four bands (ch0, the centre bands below and above row T, ch1)
  in the ds/hs gap, with repeaters every 500 um;
* along each band, a tap at the centre of each zone's sinks (six zones across the core), which
  drives that zone's clock gates and a leaf driver for its other sinks;
* each clock gate stands in the band of most of its sinks, and a gate whose sinks lie in more
  than one band gets a copy in each further band, on the same clock, enable and test enable;
  a buf_16 beside each gate or copy drives a leaf driver for each zone of its sinks in that band.
* ``acq_clk`` gets its own pin buffer on the west edge and taps in the west strip.

A gated clock therefore never crosses a macro row. Only the enable does, as data, and each copy
takes its clock from its own band's tap. The copies are made by the flow ahead of the tree
builder, so the RTL and the synthesized netlist keep 11 gates. Which gates get a copy follows
from placement. On the base nine do: the interpolator's, the loader's and the table staging
register's on both sides of row T, and the lanes' on both sides of row B or row C, so the routed
netlist has 20 gate cells. The equivalence check proves a copied gate as an enable, like any
other.

The tool then builds a tree below each leaf driver only, none wider than about 460 um.
``flow/clock_balance.tcl`` splits any clock net of more than 8 loads among buffers beside its
driver, delays early trees as a whole with buf_16 ahead of their leaf drivers, and pads single
early leaves last. The routed figures are in the run records; other figures in this document
that involve clock timing use ideal clocks.

Clock gating and scan
---------------------

Clock gates sit behind ``tfm_clock_gate``, which instantiates sg13g2_slgcp_1 with ``scan_en`` as
its test enable. There are 11 of them, one each on the loader's clk-side datapath, the
interpolator, the six lanes, fusion's datapath, the column tracker and the table staging register
in ``tfm_regs``. Synthesis keeps all 11. Each unit computes its enable from its activity, and
the flops that decide an enable stay on the free clock. Fusion's gate saves the most, because fusion runs for only about 1,024 of 132,000 cycles.

Every flop is a scan flop, sg13g2_sdfrbpq_1. Flops without a functional reset have RESET_B tied
high. There are nine chains. Chains 0 to 7 shift on ``clk`` and chain 8 on ``acq_clk``, and no
chain crosses a clock. The chains are stitched after global placement. The ``clk`` flops are
sorted by x into eight strips of equal count, and each chain runs up the west half of its strip
and back down the east half, so both its ends lie near the south edge and the scan ports. Chain 8
holds all 550 ``acq_clk`` flops (528 of them are the FIFO storage). On the placed base (run
route_race) chains 0 to 7 have 590 flops each and chain 8 has 550.

The chains are balanced when the shortest of all nine has at least 90% of the flops of the
longest (550 against 590 on the base). No chain ends on the first stage of a synchronizer,
because the last flop drives the ``scan_out`` port and its load would slow the resolution of a
metastable stage. The stitcher moves such a flop to the start of its chain. In the RTL
``scan_out`` is tied to 0 until the flow stitches the chains.

Floorplan
---------

Size
~~~~

The macro area is 12 x 685.49 x 219.77 + 3 x 784.48 x 118.78 um2, which is 2.087 mm2. The plan
assumed about 0.75 mm2 of cells after placement, which at 53% utilization, macros included, and
a 3:2 outline gives a core of about 2,834 x 1,889 um.

The flow sizes the core from the synthesized netlist instead (``flow/core_area.tcl``). It takes
the cell area without ABC's buffers, which are removed later, swaps every flop for its scan
twin and adds 8% for port buffers, shared ties and repair. That growth was measured on an
earlier placement. The die margin is 10.08 um across and 11.34 um upward, a whole number of
tracks and of rows, and the core is solved so that the die, not the core, is 3:2. On the base
netlist the flow prints::

   Core sizing: macros 2087343 um2, cells 500439 um2 with 5271 flops, 623104 um2 placed estimate
   Core sizing: core 2775.36 x 1840.86 um (5.109 mm2, 53.1% utilization), die 2795.52 x 1863.54 um (1.5001:1)

After placement the base has 37,740 cells (the 192 read-data buffers included) and 53.0%
utilization. The built outline is the one above, and the rest of this section uses its figures.

Rows
~~~~

Twelve 2P macros form four rows in three mode columns (ds, hs, mc from west to east), and the
three tables form row T across the middle. Every pin edge faces a band of logic.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Row or band
     - Contents
     - Pins
   * - north edge
     - ``reg_*``, ``clk``, ``rst_n``
     - in the ds/hs gap
   * - row A
     - accumulators of lane 1, ds, hs, mc
     - face south (R0)
   * - ch1
     - lane-1 accumulate logic, about 150 um
     -
   * - row B
     - sample buffers of lane 1
     - face south (R0)
   * - upper centre
     - lane-1 sample fetch, register decode, sequencer
     -
   * - row T
     - table 0, gap, table 1, gap, table 2
     - face south (R0)
   * - lower centre
     - interpolator, lane-0 sample fetch
     -
   * - row C
     - sample buffers of lane 0
     - face north (MX)
   * - ch0
     - lane-0 accumulate logic, about 150 um
     -
   * - row D
     - accumulators of lane 0
     - face north (MX)
   * - south edge
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in the ds/hs gap
   * - west strip
     - loader, about 230 um
     - ``acq_*``, ``acq_clk``, ``acq_rst_n``
   * - east strip
     - fusion, about 300 um
     - ``out_*``

No unit is fenced to its band. The table shows where the data flow draws each unit, and the
placer decides the rest.

Rows A and D sit on the core edges. The macros take 4 x 219.77 + 118.78 = 998 um of the 1,841 um
height, and of the 842 um left each channel gets 18% and each centre band 32%, snapped to rows.
On the base this gives 151.2 um for ch0, 157.7 um for ch1, and 267.3 um and 266.8 um for the
centre bands below and above row T. The centre bands get more because they hold the sample fetch of both lanes, the
interpolator, the register decode and the sequencer, and because the lower one has pin edges on
both sides.

Across, the three mode columns take 3 x 685.49 um and two 100 um gaps, 2,256 um in all. The
remaining 519 um of the 2,775 um width is split 250:325 between the strips, because fusion in the
east needs more room than the loader in the west. That gives 225.6 um west and 292.8 um east.
The tables are 2,353 um long together, and row T cannot keep both column gaps and the full
strips. It would need 2,553 um and only 2,256 um lie between the strips. Table 0 therefore ends at
the ds/hs gap and table 1 starts at the hs column, and table 2 stands 100 um east of table 1. This
leaves 126.7 um of the west strip and 94.9 um of the east strip beside row T, and row T can be
crossed in the west strip, the ds/hs gap, the gap between tables 1 and 2 (under the west end of
the mc column) and the east strip. An earlier floorplan had tables 1 and 2 only 2.4 um apart and
192.6 um of the east strip beside row T. Its routed base showed the ds/hs gap full and 362 global
routes crossing row T in the west strip, against 205 in the east strip, and the clock and data
nets that detoured round row T carried the clock skew and most slew misses (*Routed base with
fitted wire parasitics*). The gap between tables 1 and 2 is more than the kit's NWell spacing
(NW.b1, 1.8 um), whose breach at an abutment was found by the DRC deck.

Every macro has a 10 um keep-out on its pin edge, which leaves the router room to reach the
pins, and 5 um on the other edges. Beside the 2P rows the column gaps carry all vertical wires
between the bands. Placement there is held to 30% density, which leaves room mainly for
repeaters.

The north pins (register port, ``clk`` and ``rst_n``) and the south pins (test ports) are on
Metal4 in the ds/hs gap, with ``clk`` in the middle of the gap. The acquisition pins on the west
edge and the output pins on the east edge are on Metal3, centred on row T.

Data flow across the rows
~~~~~~~~~~~~~~~~~~~~~~~~~

From the west pins the loader reaches both sample-buffer write ports along the centre bands.
Interpolated samples, about 26 signals per lane and mode, cross the sample-buffer rows through
the column gaps into ch0 and ch1, and the sums run east along the channels to fusion. Lane 1's
pixel tokens (about 50 signals) and the table traffic cross row T in the ds/hs gap.

That gap holds about 200 vertical tracks on each of Metal2 and Metal4. The table staging
register and the read-slice select have to sit south of row T, near the table pins, so that only
one 32-bit slice crosses in each direction. Carrying the full 192-bit word both ways would need
about 440 tracks with the tokens, more than the gap has. The flow does not fence the two; on the
routed base all 192 staging flops lie in the centre band below row T. The gap between tables 1
and 2 takes the crossings of the mc column and of lane 0's sums on their way to fusion, which
the east strip carried before.

Each table read-data pin drives a buf_4 placed right below the pin, in the first row outside the
keep-out (``flow/table_read.tcl``). The pin then sees only a few um of wire. The read word is
captured in the interpolator and the staging register up to about 600 um away, which is 90 fF of
wire against the macro's 64 fF limit on A_DOUT. The buffers are held in place through global
placement and then released to detailed placement and repair.

Power grid
----------

The grid has Metal1 rails along the cell rows and vertical TopMetal1 straps over the whole core.
The TopMetal1 straps are 2.2 um wide at a 75.6 um pitch and are also the block's VDD and VSS
pins. The rails connect straight up to TopMetal1 through via stacks where the straps cross them.
Over each SRAM, horizontal Metal5 straps 2.2 um wide at a 36 um pitch cross the macro's Metal4
supply pins and connect them to TopMetal1. The pitch makes sure a strap crosses every supply pin,
including the periphery VDD! stubs. VDD! and VDDARRAY! both go to VDD.

This differs from the plan, which also had horizontal Metal5 straps over the cells. With those
straps pdngen reported the Metal1 rails between them as 208 unconnected channels and stopped with
PDN-0179 (unable to repair all channels), so they were dropped. The placed base has every VDD and
VSS shape connected. The cost is a longer path from a rail to the pins. Signals stay on Metal1 to Metal5 and nothing of the
block is on TopMetal2, which belongs to the chip.

Static IR drop must stay within 2% of the supply on each rail, which is 24 mV at 1.2 V, and
that limit covers the chip's drop and the block's together, because they add. The block gets
0.5% (6 mV), counted from the chip's TopMetal2 crossings down to the cells, and leave 1.5%
(18 mV) to the chip for its pads, its TopMetal2 grid and the TopVia2 arrays. The chip's share is
the larger one because its current travels millimetres of TopMetal2 from the pads, while inside
the block it travels at most 500 um of TopMetal1 from a crossing and the via stacks below.

The integration notes ask for a TopMetal2 crossing on every strap at least every 500 um and leave
the chip's offset free. Sign-off therefore feeds each net at three crossings on each strap,
500 um apart, placed so that the north end of every strap lies a full pitch from its nearest
crossing. That is the worst offset, and of the two strap ends the north one gave the larger drop
(*Static IR drop at the chip's TopMetal2 crossings*). ``make supply-points`` writes the points
from the closed base's straps, and both sign-off configurations hold ``ir_drop_pct`` to 0.5%.
With these points release 1.0's closed base had 0.312% (3.75 mV) on VDD, at a clock buffer of the
trunk in the last 500 um of strap. The grid therefore stays as it is, without Metal5 straps over
the cells.

Decoupling
~~~~~~~~~~

At 120 MHz the workload run draws 163.7 mW at the typical corner, 136 mA on each rail, which is
1.14 nC in every 8.333 ns cycle. The SRAMs take 0.69 nC of it and the standard cells 0.45 nC.
Most of the cells' charge goes to the clock tree and the flops (31.4 and 25.5 of their 64.8 mW),
so it is drawn within about 2 ns of each clock edge. The chip's supply cannot follow a step that
fast through the package, and the charge comes from capacitance on the die. The budget allows a droop of
5% (60 mV) at the cells on top of the static drop. Together with the 2% of static drop and a
supply held within 3% at the pads, the cells then stay above the slow corner's 1.08 V. The cells'
charge alone then needs 0.45 nC / 60 mV = 7.4 nF.

The charge is drawn where the clock tree's buffers and the flops are densest: along the trunk and
its leaf buffers, in the loader beside the west strip and in the lanes' read-add-write logic in
the centre bands. Counted in squares of one strap pitch (75.6 um) by ``scripts/decap_map.py``
with the closed base's own power figures, the ten densest squares need 60 to 100 pF, while a
square filled with ``sg13g2_decap_8`` would hold 16 pF (2.8 fF per um2). They hold 1 to 3 pF,
and only 29% of the squares, with 3.5% of the need, hold what they need (run
``closure_decap``). The need
therefore cannot be met where it arises, and the decap serves these squares from the free sites
around them, over the Metal1 rails and the TopMetal1 straps. The SRAMs draw their charge inside the
macros, whose own capacitance their views do not give. The rows beside each macro reach its
Metal4 supply pins through the Metal5 straps over it.

``flow/decap.tcl`` places ``sg13g2_decap_8`` (35.5 fF at 1.2 V) and ``sg13g2_decap_4``
(17.9 fF), as measured by ``scripts/decap_capacitance.sh`` with the kit's models, in the free sites
after global routing and before detailed routing. Decap cells placed after routing broke the kit's
Metal1 rules, and placed before the global-route repair they cost that repair 0.23 ns of setup
(0.140 against 0.372 ns).
Every stretch of free sites keeps four sites free at each end, for larger sizes of the cells
beside it, and 14 sites after every six ``decap_8``, room for a ``buf_8`` of the later repairs and
the 120 MHz rounds. The column gaps' partial blockages stay free for repeaters. This keeps
32% of the free area free. The closed base holds 100,950 ``decap_8`` and 3,791 ``decap_4``, 3.65 nF in all (run
``closure_race``),
which is half of the cells' need. The chip's own decoupling has to supply the rest within
the cycle, and the integration notes say so.

SRAM input diodes
~~~~~~~~~~~~~~~~~

The router and sign-off's antenna check see an SRAM's input gates only through the LEF, and the
kit's antenna deck takes a gate as protected by any diode on its net, even one that only a higher
metal joins. A gate inside a macro whose partial net reaches no diffusion on the lower metals is
therefore seen by neither. A stricter copy of the deck found 11 such gates in release 1.0's 2P
SRAMs, with cumulative ratios up to 253 against 200 (*Stricter antenna probe of both GDS files*).

``flow/sram_diodes.tcl`` puts an ``sg13g2_antennanp`` beside every driven SRAM input before
global routing, in the nearest free site outside the pin keep-out, and one beside the middle of
the pins of each tie net. That makes 1,377 diodes, most of them 10 to 25 um from their pins and
none more than 70 um. The router then joins each diode on Metal2 close to the pin.
``scripts/antenna_strict.sh`` runs the stricter deck on a GDS and fails on any item, and
``make signoff`` runs it on both databases.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Budget and derivation
   * - 2P read to flop
     - Clock-to-output is 6.56 to 6.62 ns at the slow corner, about 6.9 ns with OCV. At 8.333 ns
       less 0.25 ns uncertainty and about 0.35 ns for a scan flop's setup, about 0.8 ns is left,
       so the capturing flop sits at the pins with no logic before it. The worst such path of
       the placed base has 0.69 ns at 8.333 ns with ideal clocks.
   * - Table read to flop
     - Clock-to-output is 5.15 ns into the smallest load of the Liberty table, 5.4 ns with OCV,
       and the read-data buffer adds about 0.3 ns. That leaves about 2.0 ns at 8.333 ns. The
       placed base has 1.92 ns at 8.333 ns with ideal clocks.
   * - SRAM input hold
     - About 0.35 to 0.46 ns at the fast corner and 0.85 to 1.1 ns at the slow corner on address
       and data. Each 2P macro has 54 driven inputs and each table 75, about 870 pins with one or
       two delay cells each. The kit's fast SRAM models are characterized at -55 C, against -40 C
       for the standard cells, and they are used as they are.
   * - Cells
     - The plan allowed 25,000 to 32,000 logic cells at two lanes. Synthesis gives 32,017,
       flops and the 11 clock gates included. The tied pins of the macros and flop resets share
       1,028 tie cells, up to eight pins of one instance on each. After placement the base has
       37,740 cells, and the closed base 41,957 cells other than fillers. The 900 to 1,700 hold cells come with hold repair
       after the clock tree.
   * - Frame
     - 131,072 accumulate and 1,024 drain cycles leave 104 cycles of fill under 132,200.
   * - Static IR drop
     - 24 mV (2%) per rail, of which 6 mV (0.5%) from the chip's TopMetal2 crossings to the
       cells is the block's and 18 mV (1.5%) the chip's.
   * - Decoupling
     - 7.4 nF for the cells' 0.45 nC a cycle at 120 MHz with 5% of droop. 3.65 nF placed (run
       closure_race).

Pixel lanes
-----------

``PIXEL_LANES`` sizes the design and may be 1 or 2. At 2, lane 0 owns columns 0 to 15 and lane 1
columns 16 to 31, and each lane does one pixel per cycle. At 1, one lane per mode owns all 1,024
pixels at address 32 x + y, the slot is 1,024 cycles and a frame takes at most 263,272 cycles
(256 x 1,024 + 1,024 + 104). The
sample buffers are then ``u_sbuf_l0_*`` only, and each mode's sums are split over ``u_acc_l0_*``
(address bit 9 clear) and ``u_acc_l1_*`` (bit 9 set). The schedule relations above hold with
1,024 in place of 512. ``PIXEL_LANES`` = 1 is synthesized for the cell count only. The
floorplan, sign-off and the top-level testbench are for ``PIXEL_LANES`` = 2.
