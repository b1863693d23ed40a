Both databases rebuilt with the FIFO's push closed on acquisition clock edges
=============================================================================

An acquisition reset could meet the ``acq_clk`` edge of a push and leave the FIFO pointer
announcing an entry that kept the beat of eight pushes earlier, so that the loader set
FRAMING_ERROR beside ACQ_RESET (review row E9). The mend (commits a3a085f and e5de2ea) writes
the entry under a ready flop that only ``acq_clk`` edges change, cleared by the acquisition
side's ``rst_core_n``, and steps the pointer, held in Gray code alone, only on the port's
handshake, which the open flag closes at once (*Trevally-TFM specification*, section *Resets*).
Both databases were then built again from an empty build folder, with the flow unchanged:
``make eco`` (``NUM_CORES=8``, ``ECO_CORES=14``) at commit e5de2ea, and sign-off of both at
commit 1df4b25, whose changes after e5de2ea touch only tests, CI and the crossing table.
Runs ``route_race``, ``closure_race`` and ``eco_r1_race``.

Reset race test
---------------

``tests/unit/reset_race.sh`` runs the loader's unit testbench with the FIFO as yosys's gate
netlist of its RTL. Every flop of that netlist delays its D input by a delay of its own, drawn
again at each trial up to 8.0 ns, the bound of the crossings and below the ``clk`` period, and in
each trial ``acq_rst_n`` falls at a random lead of 0.05 to 8.0 ns before the ``acq_clk`` edge that
takes beat 8 of a frame's first A-scan, whose entry holds beat 0 with tuser set. Each trial
expects ACQ_RESET alone, and every popped word must be one that the source offered. With 400
trials and seed 1, on the RTL of commit d756c62 (the testbench's connection of the new FIFO port
taken out, run ``reset_race_before``) and on the mended RTL (run ``reset_race_after``):

.. code-block:: text

   d756c62  FAIL at 1233210000: FIFO pop of 0a467212c9e391b26 with no accepted beat
            FAIL at 1235558000: reset race trial 64, lead 0.912 ns: frame_start 1 frame_abort 1 framing_error 1 acq_reset 1, expected 1 1 0 1
            ...
            FAIL at 1474655000: reset race trial 228, lead 3.213 ns: frame_start 1 frame_abort 1 framing_error 1 acq_reset 1, expected 1 1 0 1
            ...
            reset race: 400 trials, leads of 0.05 to 8.0 ns, 8 errors
            UNIT FAIL: 8 errors
   mended   reset race: 400 trials, leads of 0.05 to 8.0 ns, 0 errors
            UNIT PASS

Seven of the 400 trials failed before the mend: two set FRAMING_ERROR and six popped a word
that the source never offered, one of them doing both. The test now runs in CI.

First layout: a path from test_mode to acq_tready
-------------------------------------------------

The first mend (a3a085f) gated ``acq_tready`` and the pointer's step with the FIFO's write-side
reset, the output of the acquisition reset synchronizer's bypass mux. Its global route (run
``route_race_first``, stopped in detailed routing) showed a path that the flow's SDC times
because it leaves ``test_mode`` free for scan shift, and that no repair can meet:

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: acq_tready (output port clocked by acq_clk)
      4.064 ^ input external delay
      ...
      6.190 ^ acq_tready (out)
      8.000   max_delay
     -9.000   output external delay
     -7.190   slack (VIOLATED)

Commit e5de2ea gates both with the open flag instead, which the same reset clears at once and
which is set only while the FIFO is open, so that ``acq_tready`` is timed from ``acq_clk`` flops
alone. Sign-off never saw the path, since it holds ``test_mode`` at 0 in func.

Layout
------

``make eco`` built the base, closed it and ran round 1 at 120 MHz in 103 minutes: 50 for the base,
27 for the closure stage and 26 for round 1 (against 56, 39 and 14 in *Closed base and 120 MHz
round with antenna limits at 90% in the ECO rounds*). The base placed 1,377 SRAM diodes and
101,164 ``decap_8`` and 3,827 ``decap_4`` at global route, with +0.345 ns of setup and +0.083 ns
of hold there, and no overflow.

The route stage's own report read +0.328 ns of setup as routed and -0.575 ns after its repair.
The worst path after the repair is a recovery path from ``test_mode`` through the clk side's
reset bypass mux into the flops under ``rst_core_n``, which the flow's SDC times because it
leaves ``test_mode`` free, and which sign-off does not time (``test_mode`` is held at 0 in func,
and in scan_shift the path starts at ``rst_n``, which is held high). The closure stage holds
``test_mode`` and ``scan_en`` at 0 as sign-off does, and started from -0.084 ns on sign-off's
extraction:

.. code-block:: text

   closure  ECO: start, clk 8.696 ns                       worst slack max -0.084  min 0.036
            Drivers: 157 nets over their limits, 29 drivers sized to x8, 62 given a buf_8;
                     57 SRAM inputs from 0.536 ns given a buf_4 at the pin
            ECO: after the edits, with changed nets estimated  worst slack max 0.137
            ECO round 1: 25 nets over the antenna rules, 150 diodes added at 90% of the limits,
                         7 drivers strengthened, setup 0.116 ns against 0.000 ns, 9 cells changed
            ECO round 2: 3 nets over the antenna rules, 11 diodes added at 90% of the limits,
                         0 drivers strengthened, setup 0.115 ns against 0.000 ns, 0 cells changed
            ECO round 3: 1 nets over the antenna rules, 8 diodes added at 90% of the limits,
                         0 drivers strengthened, setup 0.114 ns against 0.000 ns, 0 cells changed
            ECO round 4: 0 nets over the antenna rules, 0 diodes added at 90% of the limits,
                         0 drivers strengthened, setup 0.114 ns against 0.000 ns, 0 cells changed
            ECO: 318 cells added, 19 moved, 13 resized in place
   eco_r1   ECO: start, clk 8.333 ns                       worst slack max -0.249  min 0.081
            Drivers: 97 nets over their limits, 0 drivers sized to x8, 1 given a buf_8
            RSZ: 6 instances sized up
            ECO: after the edits, with changed nets estimated  worst slack max 0.157
            ECO round 1: 1 nets over the antenna rules, 1 diodes added at 90% of the limits,
                         0 drivers strengthened, setup 0.129 ns against 0.050 ns, 0 cells changed
            ECO round 2: 0 nets over the antenna rules, 0 diodes added at 90% of the limits,
                         0 drivers strengthened, setup 0.129 ns against 0.050 ns, 0 cells changed
            ECO: 2 cells added, 1 moved, 5 resized in place

The closed base holds 1,994 antenna diodes and 100,950 ``decap_8`` and 3,791 ``decap_4``
(3.65 nF at 35.5 and 17.9 fF), the 120 MHz database 1,995 diodes and 100,944 and 3,790. The
acquisition clock reaches 550 flops (551 before), and the nine scan chains hold 550 to 590
flops.

.. image:: closure_race.png

.. image:: eco_r1_race.png

Checks
------

``scripts/signoff_all.sh`` ran a full ``signoff run --record`` of each database at six threads
at commit 1df4b25 (runs ``signoff_closure_race`` and ``signoff_eco_r1_race``), which wrote
``runs/signoff.csv`` again, and the project's scripts on both:

.. code-block:: text

   PASS  floorplan and scan targets on the placed database
   PASS  base: scan shift through every chain
   PASS  base: four-state start-up
   PASS  base: clock insertion and skew at every corner
   PASS  base: floorplan and scan targets on the routed database
   PASS  eco: scan shift through every chain
   PASS  eco: four-state start-up
   PASS  eco: clock insertion and skew at every corner
   PASS  eco: floorplan and scan targets on the routed database
   PASS  eco: SRAM placement, grid and change count against the base
   PASS  base: stricter antenna check of the GDS
   PASS  eco: stricter antenna check of the GDS
   SIGNOFF PASS trevally_tfm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trevally_tfm_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   14 passed, 0 failed
   MAKE SIGNOFF PASS

An earlier full run of the closed base at commit c543e09 failed ``crossings``: three write
pointer flops that synthesis now names after the synchronizer's input net
(``u_loader.u_fifo.u_sync_write_gray.d``) were not in the crossing table. Commit 1df4b25 lists
that name, and both runs above pass ``crossings`` (6 of 6 items). The first run of the 120 MHz
database was stopped with it, and one more was stopped after the testbench file changed while it
ran (commit ff12449, a change of structure only).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sign-off
     - Release 1.1
     - Closed base (``signoff_closure_race``)
     - 120 MHz (``signoff_eco_r1_race``)
   * - Setup, worst
     - +0.069 ns, +0.184 ns at 120 MHz
     - +0.114 ns, ``u_lane_l0_mc.fraction[10]`` to ``u_lane_l0_mc.value[15]``
     - +0.129 ns, ``u_interp.tag_word[7]`` to ``u_interp.prefetch[245]``
   * - Hold, worst
     - +0.080 ns, +0.074 ns at 120 MHz
     - +0.081 ns, ``u_lane_l0_hs.fraction[0]`` to the scan input of ``u_interp.x_top[60]``
       (fast)
     - +0.081 ns, the same path
   * - Power, typical corner
     - 157.2 mW, 163.9 mW at 120 MHz
     - 158.1 mW
     - 164.8 mW
   * - Static IR drop at the TopMetal2 crossings
     - 0.296% on VDD, 0.309% at 120 MHz
     - 0.306% (3.67 mV) on VDD, 0.268% (3.21 mV) on VSS
     - 0.319% (3.83 mV) on VDD, 0.279% (3.35 mV) on VSS
   * - Clock insertion and skew, slow
     - 2.091 to 2.479 ns, 0.389 ns
     - 2.237 to 2.628 ns, 0.390 ns
     - the same
   * - ECO change
     - 3 added and 5 moved of 41,443
     -
     - 1 added and 1 moved of 41,699 (``scripts/check_frozen.tcl``), 6 resized; 2 by sign-off's
       count
   * - Mutants
     - not in its record
     - 29 of 30 (2 more proved equivalent), control 18 of 20
     - the same

The stricter antenna check found no item on either GDS (runs ``antenna_closure_race`` and
``antenna_eco_r1_race``), and ``signoff/pending`` stays empty.

Mutants
-------

Both runs leave three survivors. Two are the interpolator mutants of the review's table. The
third is new: ``u_reset_acq``'s ``rst_core_n`` with ``rst_n_in`` stuck at 1 in its
``test_mode`` bypass. Before the mend that output drove nothing. With the first mend
(a3a085f) ``test=regs``, which now pulses ``acq_rst_n`` between two edges with ``test_mode``
high and expects ``acq_tready`` low after it, killed it (sign-off's ``--only bench,mutants``).
With the open flag gating ``acq_tready`` (e5de2ea) the uncleared ready flop is cleared by the
next edge while the open flag holds ``acq_tready`` and the pointer, so no port sequence shows it
(*Trevally-TFM design review*, section *Test weaknesses*).
