Closed base and 120 MHz round with decap cells and SRAM input diodes
====================================================================

The closure stage and round 1 of the 120 MHz ECO ran unchanged on the new routed base (*Routed
base with decap cells and SRAM input diodes*), with ``make eco`` at ``NUM_CORES=8``. The ECO
stage now deletes only the plain fillers, so the decap cells stay where the base put them (the
closed base holds the base's 101,309 ``decap_8`` and 3,848 ``decap_4``). Runs ``closure_decap``
and ``eco_r1_decap``.

.. image:: closure_decap.png

.. code-block:: text

   closure   ECO: start, clk 8.696000 ns           worst slack max -0.136   tns max -1.503
             ECO: after the edits, with changed nets estimated   worst slack max 0.139
             ECO: 148 cells added, 17 moved, 1 resized in place
   eco_r1    ECO: start, clk 8.333000 ns           worst slack max -0.240   tns max -3.673
             ECO: after the edits, with changed nets estimated   worst slack max 0.086
             ECO: 0 cells added, 6 moved, 4 resized in place

The detailed router took about three times as long in each stage as in release 1.0, by the
elapsed times in the stage logs, because its passes over the whole block are slower with the
decap cells in. The closure stage ran from 00:48 to 01:56 and the round from 01:56 to 02:27.

The project's scripts on the closed base all passed: scan shift through the nine chains (846
cycles), the four-state start-up, the floorplan check on the routed database, the clock report
(clk 2.089 to 2.474 ns at slow, skew 0.386 ns) and ``scripts/antenna_strict.sh`` on its GDS (no
item). The antenna check on the 120 MHz database's GDS passed too (no item, run ``antenna_eco_r1_decap``); the other project scripts were not run on it.

Sign-off of the 120 MHz database was run only in part, with ``--only slack,electrical,frozen,goals``
(run ``signoff_eco_r1_decap_partial``), because the full run did not fit in the session. Its
goals check stopped on the figures that such a run does not measure (frame cycles, die area and
IR drop), which is expected of a partial run and is not a pass.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
         pass setup/func/slow_1p08V_125C: 0.079244 ns (at least 0), u_loader.u_fifo.read_bin[0]$_DFFE_PN0P_/Q to u_sequencer.slot_count[4]$_DFFE_PN0P_/D
         pass hold/func/fast_1p32V_m40C: 0.080021 ns (at least 0), u_loader.sbuf_l0_ds_wdata[18]$_DFFE_PN0P_/Q to u_sbuf_l0_ds.u_mem/A_DIN[18]
         pass cells_added_or_moved: 6 (at most 1241)

The closed base had a full ``signoff run --record`` at six threads, which took 77 minutes (run
``signoff_closure_decap``). It wrote the base's rows of ``runs/signoff.csv`` again.

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 297 s
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_table_1.u_mem/A_ADDR[3] 0.613 ns (at most 0.5952), u_table_0.u_mem/A_ADDR[3] 0.5996 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout15659/X 307.1 fF (at most 300)
   PASS  slack        39 of 39 items passed, 338 s
   PASS  ir           2 of 2 items passed, 3529 s
   PASS  drc          3 of 3 items passed, 4618 s
   SIGNOFF FAIL trevally_tfm (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Closed base, sign-off
     - Release 1.0
     - ``signoff_closure_decap``
   * - Setup, hold
     - +0.224 ns, +0.062 ns
     - +0.123 ns, +0.080 ns
   * - Power, typical corner
     - 157.0 mW
     - 157.2 mW
   * - Static IR drop on VDD at the crossings
     - 0.312% (``ir_north``)
     - 0.296% (3.55 mV)
   * - Electrical
     - no miss
     - 4 items over, in both modes
   * - Cell area, utilization
     - 728,173 um2, 55.1%
     - 735,939 um2, 55.3%

The A_ADDR[3] net of the tables carries two of the SRAM input diodes, and the net of
``fanout15659`` (a ``buf_1``) four diodes that the closure stage's antenna rounds added after its
repair, so no repair saw their load. The misses stand in ``signoff/pending``. The base lost 0.10 ns
of setup against release 1.0, while the 120 MHz round gained 0.05 ns. DRC ran with the kit's extra
rules and without density.
