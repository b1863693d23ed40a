Both databases signed off again with the bench's random-start run
==================================================================

The top-level testbench gained a tenth run, ``extremes`` from a random start
(``+verilator+rand+reset+2``), and a power-up that starts in test mode so that both resets reach
every flop before the first clock edge (commit a5b6452; *Trevally-TFM design review*, section
*Test weaknesses*). The RTL, the constraints and the flow are those of commit 1ce5220. Both
databases were built again by ``make eco`` (``NUM_CORES=8``, ``ECO_CORES=14``) from an empty
build folder, started at commit 1ce5220, and sign-off ran on them at commit 9f68de8, without
``--record``, so that its ``record`` check holds the figures to ``runs/signoff.csv`` as written
by the runs of *Both databases rebuilt with the FIFO's push closed on acquisition clock edges*.
Runs ``function_random_start``, ``signoff_closure_random_start`` and
``signoff_eco_r1_random_start``.

Bench
-----

Sign-off's function group at commit a5b6452 (``signoff run signoff/trevally_tfm.toml --only
lock,design,bench,coverage,mutants -j 6``, run ``function_random_start``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 51 s
   PASS  coverage     3 of 3 items passed, 52 s
   PASS  mutants      2 of 2 items passed, 365 s

The ten runs took 24.8 s of processor time together in this ``bench`` check, and 26.4 s in that
of ``signoff_closure_random_start``, against sign-off's bound of 40 s. The lane's range check mutated to ``offset <= 14'sd2040`` (``rtl/tfm_lane.sv``)
was built into a copy of the tree and run with ``tb/run.sh``:

.. code-block:: text

   mutant, nine runs from zeros               all pass
   mutant, extremes from a random start       BENCH FAIL 9 errors in run extremes, at each seed 1 to 14
                                              frame 0 (gate_edges) beat 7 (x 0, y 7): expected 0000013c got 00000f42 (seed 1)
   RTL, extremes from a random start          BENCH PASS at each seed 1 to 28

Layout
------

``make eco`` took 125 minutes for the base, 55 for the closure stage and 37 for round 1 on this
host, against 50, 27 and 26 in the earlier build, with the same thread counts. The closure
stage and round 1 printed the same figures as that build:

.. code-block:: text

   closure  ECO round 4: 0 nets over the antenna rules, 0 diodes added at 90% of the limits,
                         0 drivers strengthened, setup 0.114 ns against 0.000 ns, 0 cells changed
            ECO: 318 cells added, 19 moved, 13 resized in place
   eco_r1   ECO round 2: 0 nets over the antenna rules, 0 diodes added at 90% of the limits,
                         0 drivers strengthened, setup 0.129 ns against 0.050 ns, 0 cells changed
            ECO: 2 cells added, 1 moved, 5 resized in place

The picture of the 120 MHz database, written again by ``scripts/layout_image.tcl`` and reduced
to eight colours, has no pixel that differs from ``eco_r1_race.png`` (ImageMagick's ``compare
-metric AE`` gives 0), so that picture stands for this build.

.. image:: eco_r1_race.png

Sign-off
--------

.. code-block:: text

   signoff_closure_random_start
   PASS  bench        14 of 14 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   figures: bench_frame_cycles=1.3211e+05 synth_cells=41957 die_area_um2=5.2096e+06
            core_area_um2=5.109e+06 cell_area_um2=7.4086e+05 wire_length_um=2.9259e+06
            power_mw=158.06 period_ns=8.696 setup_slack_ns=0.11372 hold_slack_ns=0.080678
            timed_endpoints=32480 exceptions=18 excepted_endpoints=10227 max_delays_ns=8
   SIGNOFF PASS trevally_tfm: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   signoff_eco_r1_random_start
   PASS  bench        14 of 14 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   figures: bench_frame_cycles=1.3211e+05 synth_cells=41957 die_area_um2=5.2096e+06
            core_area_um2=5.109e+06 cell_area_um2=7.4091e+05 wire_length_um=2.9258e+06
            power_mw=164.82 period_ns=8.333 setup_slack_ns=0.1292 hold_slack_ns=0.080685
            timed_endpoints=32480 exceptions=18 excepted_endpoints=10227 max_delays_ns=8
            cells_added_or_moved=2
   SIGNOFF PASS trevally_tfm_eco: 31 passed; not applicable: rebuilt, levels, faults

``gatesim`` ran each of the ten runs on the synthesized and on the routed netlist from three
random starts and from all ones; sign-off's own start arguments come after the run's
``+verilator+rand+reset+2``. IR drop: 3.67 mV (0.31%) on VDD and 3.21 mV (0.27%) on VSS on
the closed base, 3.83 mV (0.32%) and 3.35 mV (0.28%) on the 120 MHz database. DRC ran without the density rules.

Mutants: in both runs 28 of 30 over all modules are caught, with one more proved equivalent
(``u_interp.tag_data`` without reset), and 18 of 20 in control logic. The survivors are the
three interpolator mutants of the review's table (``tag_word[10]`` in ``kept_rx``,
``tag_valid`` without reset, ``slot_start`` in ``pending_half``) and ``u_reset_acq``'s
``rst_core_n`` with its ``test_mode`` bypass input stuck at 1. The range-check mutant of
``offset <= 14'sd2040`` was not among the 50 drawn; one of the same line, bit 2 of the constant
2040 inverted, was, and ``test=extremes`` catches it.

Not run again for this record: the project's scripts (scan shift, four-state start-up, clock
report, floorplan and frozen-layout checks, the stricter antenna check), since they do not read
the bench and the stage figures above repeat the earlier build; ``make views``.
