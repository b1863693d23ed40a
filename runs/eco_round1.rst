120 MHz ECO round 1, run eco_r1
===============================

Round 1 ran on the closed base of *Closed base with the second crossing of row T*, with clk at
8.333 ns (``make eco RUN=base NUM_CORES=8``, which runs ``eco/round1.tcl`` through
``flow/eco.tcl`` into the flow variant ``eco_r1``). It took about 20 minutes, and no antenna repair
was needed.

Where the misses were
---------------------

The closed base at 8.333 ns, on sign-off's extraction in the functional mode, from the
stage's own start report and a grouping of the failing endpoints by the units of their worst
path::

   ECO: start, clk 8.333000 ns
   worst slack max -0.139
   tns max -1.997

==================================  =========  ==========
Start and end                       Endpoints  Worst, ns
==================================  =========  ==========
u_loader to u_sequencer             9          -0.139
u_interp to u_interp                14         -0.100
==================================  =========  ==========

The routed base before its closure had 48 failing endpoints at this period, down to -0.468 ns,
and 39 of them in the interpolator. There the worst path lost 1.9 ns on an sg13g2_xnor2_1 that
drove 192 fF across row T to the token register of the copied gate's band. The closure stage's
stronger drivers already took most of that back. What remains is the loader's FIFO occupancy
into the sequencer's slot count, a path of 23 gates with no single weak driver::

     8    0.044    0.583    0.580    3.872 ^ _37558_/Y (sg13g2_nor2_1)
     1    0.028    0.420    0.472    7.634 v _37723_/Y (sg13g2_nand3_1)
     3    0.016    0.409    0.469    8.103 ^ _37724_/Y (sg13g2_nor3_1)
                                    -0.139   slack (VIOLATED)

Edits
-----

The round gives nets over their limits (with the 10% margin) stronger drivers and repairs setup
by sizing and pin swaps alone, with a 0.05 ns margin, then hold with 0.08 ns::

   Drivers: 98 nets over their limits, 0 drivers sized to x8, 4 given a buf_8
   [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 4 instances.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   ECO: after the edits, with changed nets estimated
   worst slack max 0.046
   Incremental route: 14 cells changed, 29 nets to route again
   ECO: 8 cells added, 3 moved, 3 resized in place

Sign-off at 120 MHz
-------------------

``signoff run signoff/trevally_tfm_eco.toml --only slack,electrical,clocks,frozen,goals``::

   PASS  frozen       6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=8.333 setup_slack_ns=0.028341 hold_slack_ns=0.08125 cells_added_or_moved=11

The goals item failed in that partial run only because the bench and the layout figures that
two goals read were not measured in it. The full sign-off of this database, with ``equiv``,
``rtl`` and ``frozen``, is in *Sign-off of the 120 MHz database*.

==========================  ===================  ===============
Sign-off, slow corner       Closed base, 8.333   Round 1
==========================  ===================  ===============
Setup                       -0.139 ns (stage)    +0.028 ns
Hold                        +0.062 ns            +0.081 ns
Cells added or moved        0                    11 of 41,386
==========================  ===================  ===============

Project scripts on the round's database
---------------------------------------

* ``scripts/check_frozen.tcl`` against the closed base: every SRAM in place, every grid shape on
  every layer unchanged, ``PASS  instances: 8 added and 3 moved of 41386 in the start, at most
  1241 (3%)``, ``FROZEN PASS``.
* ``make report-clock``: clk 2.135 to 2.528 ns with 0.393 ns of skew at slow, 1.397 to 1.696 ns
  (0.299 ns) at typical, 0.960 to 1.212 ns (0.252 ns) at fast. ``Clock report: PASS`` at every
  corner. The round resized no clock buffer.
* ``scripts/scan_shift_sim.sh``: ``SCAN PASS: all 9 chains shift their pattern after exactly
  their length (846 cycles)``.
* ``scripts/fourstate_sim.sh``: ``FOURSTATE PASS: no unknown control output in 380 clk cycles
  after reset``.
* ``scripts/check_floorplan.tcl`` on the routed database: ``FLOORPLAN CHECK PASSED``.

The setup margin of 0.028 ns is small. A second round was not needed for sign-off, and none was
run.

The routed database after the round (``scripts/layout_image.tcl``):

.. image:: eco_r1.png
