Trevally-TFM interface
======================

Trevally-TFM is seen from outside through four interfaces. The acquisition stream brings the
A-scans of each frame on ``acq_clk``. The register port configures the engine, loads the delay
tables and reports status on ``clk``. The output stream sends the fused image on ``clk``. The
test ports are static in functional operation. This document gives everything a testbench needs
to check the block from its ports.

Ports
-----

The module is ``trevally_tfm`` with the parameter ``PIXEL_LANES`` (default 2). The ports appear
in the module header in the order of this table.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 8 45

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Description
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``reg_req``, ``reg_we``
     - in
     - 1 each
     - ``clk``
     - north
     - request and write enable
   * - ``reg_addr``
     - in
     - 16
     - ``clk``
     - north
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk``
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk``
     - north
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk``
     - north
     - read data, valid while ``reg_ack`` is high
   * - ``reg_irq``
     - out
     - 1
     - ``clk``
     - north
     - interrupt, level
   * - ``acq_clk``
     - in
     - 1
     -
     - west
     - acquisition clock, asynchronous to ``clk``
   * - ``acq_rst_n``
     - in
     - 1
     - async
     - west
     - acquisition reset, active low
   * - ``acq_tdata``
     - in
     - 64
     - ``acq_clk``
     - west
     - four samples
   * - ``acq_tvalid``, ``acq_tlast``, ``acq_tuser``
     - in
     - 1 each
     - ``acq_clk``
     - west
     - beat valid, last beat of an A-scan, first beat of a frame
   * - ``acq_tready``
     - out
     - 1
     - ``acq_clk``
     - west
     - beat ready
   * - ``out_tdata``
     - out
     - 32
     - ``clk``
     - east
     - one fused pixel per beat
   * - ``out_tvalid``, ``out_tlast``
     - out
     - 1 each
     - ``clk``
     - east
     - beat valid, last beat of a frame
   * - ``out_tready``
     - in
     - 1
     - ``clk``
     - east
     - beat ready
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - south
     - both 1 in scan shift, both 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     - see text
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - see text
     - south
     - scan chain outputs

Scan chains 0 to 7 shift on ``clk`` and chain 8 on ``acq_clk``. In functional operation
``scan_in`` must be held static (the functional constraints assume 0), and ``scan_out`` follows
the last flop of each chain and carries nothing of use.

Register port
-------------

Handshake
~~~~~~~~~

The register port uses a four-phase handshake on ``clk``.

#. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds all of
   them stable until it sees ``reg_ack`` high.
#. The block performs the access once and raises ``reg_ack`` at most 8 cycles after
   ``reg_req`` rises, table reads included. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high.
#. The host drops ``reg_req``. ``reg_ack`` stays high until the block has seen ``reg_req``
   low, and is low from the second cycle after the one in which ``reg_req`` falls.
#. The host may raise the next request only after it has seen ``reg_ack`` low.

There is no combinational path from a ``reg_*`` input to any output. The example below shows a
read of STATUS followed by a write at the fastest pace for one possible acknowledge latency of
two cycles. A testbench should not rely on that latency, only on the bound of 8 cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 7 7 7 7 7 7 7 7

   * - Cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - ``reg_req``
     - 1
     - 1
     - 1
     - 0
     - 0
     - 0
     - 1
     - 1
     - 1
     - 0
   * - ``reg_we``
     - 0
     - 0
     - 0
     - x
     - x
     - x
     - 1
     - 1
     - 1
     - x
   * - ``reg_addr``
     - 008
     - 008
     - 008
     - x
     - x
     - x
     - 004
     - 004
     - 004
     - x
   * - ``reg_ack``
     - 0
     - 0
     - 1
     - 1
     - 1
     - 0
     - 0
     - 0
     - 1
     - 1
   * - ``reg_rdata``
     - x
     - x
     - STATUS
     - STATUS
     - STATUS
     - x
     - x
     - x
     - x
     - x

In this example the host samples ``reg_ack`` high at the edge ending cycle 2 and drops
``reg_req`` in cycle 3. The block registers the low request at the edge ending cycle 3, so
``reg_ack`` is low in cycle 5, and the host starts the write in cycle 6.

Register map
~~~~~~~~~~~~

``reg_addr`` is a byte address and all registers are 32 bits wide. ``reg_addr[1:0]`` is ignored
and bits 15:2 are fully decoded. Unused bits read 0 and writes to them are ignored. A read of
any other address returns 0, and a write to one is acknowledged and has no effect. A write to
ID or to an unused address sets no status bit.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x54464D02
     - 0x54464D00 + ``PIXEL_LANES`` ("TFM" and the lane count)
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - run control and interrupt enables, see below
   * - 0x008
     - STATUS
     - RO, W1C
     - 0x00000000
     - state, events and frame count, see below
   * - 0x010
     - GATE_START_DS
     - RW
     - 0
     - [8:0] gate start of direct shear in samples, 0 to 256
   * - 0x014
     - GATE_START_HS
     - RW
     - 0
     - [8:0] gate start of half-skip
   * - 0x018
     - GATE_START_MC
     - RW
     - 0
     - [8:0] gate start of mode conversion
   * - 0x020
     - GAIN_DS
     - RW
     - 0x1000
     - [15:0] unsigned 4.12 gain of direct shear
   * - 0x024
     - GAIN_HS
     - RW
     - 0x1000
     - [15:0] gain of half-skip
   * - 0x028
     - GAIN_MC
     - RW
     - 0x1000
     - [15:0] gain of mode conversion
   * - 0x02C
     - THRESHOLD
     - RW
     - 0xFFFF
     - [15:0] unsigned magnitude threshold of the candidate check
   * - 0x030
     - TABLE_ADDR
     - RW
     - 0
     - [7:0] table word address
   * - 0x040 + 4j
     - TABLE_DATA0 to TABLE_DATA5
     - RW
     - (table)
     - slice j = bits 32j+31:32j of the 192-bit table word, j = 0 to 5

.. list-table:: CTRL
   :header-rows: 1
   :widths: 10 24 10 56

   * - Bit
     - Field
     - Reset
     - Meaning
   * - 0
     - RUN
     - 0
     - a tuser beat is accepted as a new frame only while RUN is set
   * - 1
     - ABORT
     - 0
     - writing 1 aborts, see Frame control, and the bit always reads 0
   * - 8
     - IE_FRAME_DONE
     - 0
     - interrupt enable of STATUS bit 1
   * - 9
     - IE_FRAMING_ERROR
     - 0
     - interrupt enable of STATUS bit 2
   * - 10
     - IE_ACQ_RESET
     - 0
     - interrupt enable of STATUS bit 3
   * - 11
     - IE_WRITE_REJECTED
     - 0
     - interrupt enable of STATUS bit 4

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 24 10 56

   * - Bit
     - Field
     - Access
     - Meaning
   * - 0
     - BUSY
     - RO
     - a frame is being loaded, accumulated or drained
   * - 1
     - FRAME_DONE
     - W1C
     - a frame has been sent completely
   * - 2
     - FRAMING_ERROR
     - W1C
     - the acquisition stream broke a framing rule
   * - 3
     - ACQ_RESET
     - W1C
     - an acquisition reset was seen while the core was running
   * - 4
     - WRITE_REJECTED
     - W1C
     - a setting or table-slice write was acknowledged but not performed
   * - 31:16
     - FRAME_COUNT
     - RO
     - frames sent completely since the core reset, wrapping

The W1C bits are sticky. Writing 1 clears a bit and writing 0 leaves it. ``reg_irq`` is
registered from STATUS bits 1 to 4 and their enables in CTRL bits 8 to 11, so it follows them
one cycle later: it is high in each cycle after one in which any of those bits is set together
with its enable.

Settings and tables
~~~~~~~~~~~~~~~~~~~

The settings are GATE_START, GAIN and THRESHOLD. The engine uses them directly and latches
nothing per frame. They may therefore only change while no frame can be in flight.

* While RUN or BUSY is set, a write to a setting or to TABLE_DATA0 to TABLE_DATA5 is
  acknowledged, not performed, and sets WRITE_REJECTED. A rejected slice write changes neither
  the staged slices nor the record of written slices. A read of TABLE_DATA0 to TABLE_DATA5 then
  returns 0 without a status change.
* A GATE_START write whose bits 8:0 exceed 256 is not performed and sets WRITE_REJECTED. Bits
  31:9 are ignored.
* Writes to CTRL, STATUS and TABLE_ADDR are always performed.

The delay tables are written one 192-bit word at a time through six 32-bit slices. A write of
slice 0 to 4 stages the slice. A write of slice 5 commits {slice 5, staged slices 4 to 0} to the
word at TABLE_ADDR, and TABLE_ADDR then increments by one, wrapping from 255 to 0. Slices 0 to 4
may be written in any order and more than once, and the last value counts. A slice-5 write
commits only if slices 0 to 4 have each been written since the last commit or core reset.
Otherwise it is acknowledged, nothing is committed, the staged slices are kept and
WRITE_REJECTED is set. A commit clears the record of written slices.

A read of slice j returns bits 32j+31:32j of the word stored at TABLE_ADDR. It is a real table
read, it does not return the staged slices and it does not change TABLE_ADDR. The word layout is
given in *Trevally-TFM specification*, Delay tables.

Frame control
-------------

Normal operation
~~~~~~~~~~~~~~~~

After a core reset the host writes the tables (TABLE_ADDR = 0, then six slices for each of the
words 0 to 242) and the settings, then sets RUN. Frames then follow back to back as the stream
delivers them. To change settings the host clears RUN, waits until BUSY reads 0, writes the new
values and sets RUN again.

A frame begins when the engine accepts its tuser beat, which it does only while RUN is set. BUSY
is set in the cycle after that and stays set while any frame is being loaded, accumulated or
drained. It falls at most 4 cycles after the last output handshake of the last frame in flight,
or at the end of an abort. With the handshake of beat 1023 of a frame, FRAME_DONE is set and
FRAME_COUNT increments, both at most 4 cycles later.

A frame goes through these phases, and two frames can overlap at the boundary.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Phase
     - Meaning
   * - loading
     - its tuser beat has been accepted and fewer than 256 A-scans are loaded. The pairs loaded
       so far are accumulated meanwhile.
   * - accumulating
     - all 256 A-scans are loaded and pairs are still being accumulated
   * - draining
     - from the frame's last accumulate write until the output stream has sent its 1,024 beats,
       including any wait for the previous frame's last beat to be taken
   * - idle
     - BUSY is low

Frame N + 1 loads its first A-scan while frame N accumulates its last pair, and it accumulates
while the last beats of frame N leave.

RUN and ABORT
~~~~~~~~~~~~~

Clearing RUN stops new frames and lets the frames in flight finish, including one that is still
loading. Setting RUN lets the next tuser beat start a frame. ABORT discards the frames that are
loading or accumulating, lets a drain in progress finish, and leaves RUN as written in the same
CTRL write (0x3 aborts and keeps running, 0x2 aborts and stops). The engine then drops beats
until the next tuser. A discarded frame produces no output beat, no FRAME_DONE and no
FRAME_COUNT step.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Phase
     - RUN cleared
     - RUN set
     - ABORT
   * - idle
     - no frame starts
     - the next tuser beat starts a frame
     - no effect
   * - loading
     - the frame finishes and is sent
     - no effect
     - frame discarded, BUSY falls within 600 cycles of ``reg_ack`` (1,112 at ``PIXEL_LANES`` =
       1) unless a drain is in progress
   * - accumulating
     - the frame finishes and is sent
     - no effect
     - frame discarded, as for loading
   * - draining
     - the drain finishes
     - no effect
     - the drain finishes, an overlapping next frame is discarded

When a tuser beat reaches the engine in the same cycle as a change of RUN or an abort, the order
is free. The frame either starts or is discarded as a whole, and is never sent in part. An ABORT
that meets a frame's last accumulate write may likewise find the frame accumulating or draining,
so the frame is either sent whole or discarded whole.

Acquisition stream
------------------

Beats
~~~~~

The stream is AXI4-Stream on ``acq_clk``. A beat is transferred at a rising edge with
``acq_tvalid`` and ``acq_tready`` both high. Beat b of an A-scan (b = 0 to 127) carries samples
4b to 4b + 3, each a 16-bit two's complement value.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Contents
   * - ``acq_tdata[15:0]``
     - sample 4b
   * - ``acq_tdata[31:16]``
     - sample 4b + 1
   * - ``acq_tdata[47:32]``
     - sample 4b + 2
   * - ``acq_tdata[63:48]``
     - sample 4b + 3
   * - ``acq_tlast``
     - 1 on beat 127 of each A-scan
   * - ``acq_tuser``
     - 1 on beat 0 of pair 0 of a frame

A frame is 256 A-scans of 128 beats, pair k (transmitter k / 16, receiver k mod 16) in the order
k = 0 to 255. ``acq_tready`` can be low at any time, for example when the input FIFO is full
because the engine is not yet ready for the next A-scan or a tuser beat waits for RUN. In
sustained streaming the engine takes the tuser beat of the next frame while the previous frame
accumulates its last pair.

Framing rules
~~~~~~~~~~~~~

The engine checks each beat against these rules. "Aborts" below means the frame that is loading
is discarded, with its accumulation. A frame whose 256 A-scans are all loaded is never touched
by the stream.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Beat
     - Outcome
   * - tuser, no frame loading, RUN set
     - accepted as beat 0 of pair 0 of a new frame
   * - tuser, no frame loading, RUN clear
     - waits at the FIFO head until RUN is set, and ``acq_tready`` falls once the FIFO is full
   * - no tuser, no frame loading
     - discarded without status, for example the beats after an error or after a frame
   * - tuser inside a loading frame
     - aborts the frame and sets FRAMING_ERROR, then is treated as a tuser with no frame
       loading
   * - beat 127 without tlast
     - aborts the frame, sets FRAMING_ERROR, the beat is discarded and so are the following beats
       up to the next tuser
   * - tlast on a beat other than 127
     - the same as beat 127 without tlast

A beat with both tuser and tlast is beat 0 with tlast and ends as a tlast error. It starts a
frame (if RUN is set), sets FRAMING_ERROR, aborts that frame at once and is discarded.

Output stream
-------------

The stream is AXI4-Stream on ``clk``. A frame is 1,024 beats, one per pixel, in column-major
order, so beat 32x + y carries pixel column x, row y. ``out_tlast`` is 1 on beat 1023.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Contents
   * - 15:0
     - fused value, signed
   * - 17:16
     - winning mode (0 direct shear, 1 half-skip, 2 mode conversion)
   * - 18
     - the pixel is a crack-tip candidate
   * - 19
     - the column has a candidate (beat y = 31 only)
   * - 24:20
     - first flagged row of the column (beat y = 31 only)
   * - 29:25
     - last flagged row of the column (beat y = 31 only)
   * - 31:30
     - 0

Bits 29:19 are 0 on beats with y < 31 and on the last beat of a column without a candidate. The
values follow the arithmetic in *Trevally-TFM specification*, Frame computation.

Once ``out_tvalid`` is high it stays high, with ``out_tdata`` and ``out_tlast`` stable, until
the beat is taken. ``out_tready`` may be low at any time and for any length. No beat is lost or
repeated. Backpressure holds the drain, and the next frame's accumulation cannot start before
the drain has read its last pixel. A long stall therefore stops the loader after the next
frame's first A-scan, fills the input FIFO and lowers ``acq_tready``. The frame period then
grows by the stall.

With ``out_tready`` high and the stream supplying beats as fast as ``acq_tready`` allows, a
frame takes at most 132,200 ``clk`` cycles from one frame's first output beat to the next at
``PIXEL_LANES`` = 2, and at most 263,272 at ``PIXEL_LANES`` = 1. The
first beat of a frame appears at most 7 cycles after the frame's last accumulate write, provided
the previous frame's last beat has been taken. That bound is internal and is checked by an
assertion.

Resets
------

Both resets are asynchronous and active low. While the core is in reset ``reg_ack``,
``reg_irq``, ``out_tvalid`` and ``acq_tready`` are low. ``acq_tready`` is also low while
``acq_rst_n`` is low, and it stays low after either reset until the two halves of the input FIFO
have agreed that both are empty. It rises within 16 ``acq_clk`` cycles after the later reset
rises, and then follows the FIFO's fill level as usual, provided both clocks run and each reset
was held low for at least 4 cycles of its own clock. ``acq_clk`` may stop while ``acq_rst_n`` is
held low from power-up, if it runs for the last 4 cycles before ``acq_rst_n`` rises, and between
frames, from the handshake of a frame's last beat until the next tuser beat is offered.
``acq_tready`` rises after a reset only once ``acq_clk`` runs.

The core leaves reset at most 5 rising edges of ``clk`` after ``rst_n`` rises. A core reset
clears the registers to their reset values (RUN included), the frames in flight, the staged
table slices and the record of written slices. It keeps the table contents and all other SRAM
contents. An acquisition reset that begins while the core is in reset does not set ACQ_RESET,
and a core reset alone never does. After a core reset, ACQ_RESET stays clear until ``acq_rst_n``
falls again while the core is out of reset.

.. list-table:: Core reset (``rst_n`` alone)
   :header-rows: 1
   :widths: 24 76

   * - At assertion
     - Outcome
   * - idle
     - registers return to their reset values
   * - loading or accumulating
     - the frames in flight are lost and produce no more beats
   * - draining
     - ``out_tvalid`` falls at once and the rest of the frame is lost, without ``out_tlast``
   * - register request pending
     - ``reg_ack`` falls at once. A request still held when the core leaves reset is served
       then, once, and its ``reg_ack`` rises at most 8 cycles after the core leaves reset.
   * - after release
     - a request raised in the first cycle after ``rst_n`` rises is served once, and its
       ``reg_ack`` rises at most 8 cycles after the core leaves reset. The engine
       is outside a frame with RUN clear. The stream's beats are discarded until a tuser beat,
       which waits for RUN.

A slice-5 write held across a core reset is served after the release and is rejected, because
the reset cleared the record of written slices.

.. list-table:: Acquisition reset (``acq_rst_n`` alone)
   :header-rows: 1
   :widths: 24 76

   * - At assertion
     - Outcome
   * - idle
     - the input FIFO is cleared and ACQ_RESET is set
   * - loading
     - the loading frame is aborted, without FRAMING_ERROR, and ACQ_RESET is set
   * - accumulating
     - the frame continues and is sent, and ACQ_RESET is set
   * - draining
     - the drain continues, and ACQ_RESET is set
   * - register port
     - not affected, during the reset or after it. ACQ_RESET is set at most 6 ``clk`` cycles
       after ``acq_rst_n`` falls.
   * - after release
     - the engine is outside a frame and discards beats until the next tuser beat

Beats that were in the FIFO when ``acq_rst_n`` fell are lost. The fall reaches the clk side
through the FIFO's open flag and its synchronizer, at most 5 ``clk`` cycles after it (ACQ_RESET
is set one cycle later). A frame whose last beat was taken before ``acq_rst_n`` fell is sent
whole if its loading ends before then, and is otherwise discarded whole. Any other frame whose
loading overlapped the reset is discarded as a whole.

Other meeting points
--------------------

The cases above give the outcome where a request meets a frame, a reset or the stream. These are
the remaining ones.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - W1C write and a new event on the same STATUS bit in the same cycle
     - the event wins and the bit stays set
   * - STATUS read in the cycle of an event
     - the order is free, the read returns the bit before or after the event, and the event is
       never lost
   * - events on several STATUS bits in one cycle
     - all of them are set
   * - table access and a frame start
     - cannot meet, because a frame starts only while RUN is set and RUN changes only by a
       register write
   * - TABLE_ADDR write between slice writes
     - performed, and the commit goes to the word at TABLE_ADDR as it is at the slice-5 write
