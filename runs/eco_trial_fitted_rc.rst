ECO stage at sign-off's corners, trial on the earlier base, run eco_trial_fitted_rc
===================================================================================

The routed base of *Routed base with fitted wire parasitics* missed setup by 0.159 ns in
sign-off while the flow's last report read +0.28 ns. The flow's repair after routing reads a
nominal extraction, and sign-off reads the same extraction with 12% more capacitance at the slow
corner and 12% less at the fast one (the ``*C_UNIT`` lines of its SPEF files are 1.12 and 0.88
pF). The new ECO stage (``flow/eco.tcl``) therefore reads sign-off's own SPEF files of the start
database, at the slow and the fast corner, and repairs on them. Its edits for the base are
``flow/signoff_repair.tcl``: repair_design, then setup with a 0.1 ns margin, then hold with
0.08 ns. Only new and resized cells are legalized, only their nets are routed again, and the
stage repairs antennas and fills again.

This trial ran the stage by hand on that earlier base (its ``6_final.odb`` and the SPEF files of
``signoff run --only parasitics``), and then the flow's final report and GDS steps, and
sign-off's slack and electrical checks on the result::

   signoff run signoff/trevally_tfm.toml --only slack,electrical -D run=base_old -D variant=closure_test

Timing
------

The stage reads exactly sign-off's figures at its start, and sign-off's result lies within 12 ps
of the stage's own estimate::

   ECO: start, clk 8.696000 ns
   worst slack max -0.159
   worst slack min 0.038
   tns max -0.532
   ECO: after the edits, with changed nets estimated
   worst slack max 0.140
   worst slack min 0.080
   ECO: 85 cells added, 2 moved, 3 resized in place
   figures: period_ns=8.696 setup_slack_ns=0.12797 hold_slack_ns=0.068107

==========================  ===============  ==============  ============
                            Sign-off before  Stage estimate  Sign-off after
==========================  ===============  ==============  ============
Setup, ns                   -0.159           +0.140          +0.128
Hold, ns                    +0.038           +0.080          +0.068
==========================  ===============  ==============  ============

Routing took one incremental pass for 117 nets and two more for antennas (7, then 1, then 0
violations), about 35 minutes at 4 threads.

Electrical
----------

The electrical check got worse::

   fail capacitance/func/typ_1p20V_25C: 20 pins over; worst fanout16063/X 409.5 fF (at most 300)
   fail slew/scan_shift/slow_1p08V_125C: 50 pins over; worst _49824_/B1 3.786 ns (at most 2.507)

repair_design split the fanout of the long-net buffers of the routed base and buffered the
detoured nets along their Steiner trees. It sized the new buffers for wires that then detoured
round the macro rows once routed, up to 409 fF against 300 fF. The nets that missed slew before
missed it again. Repair on estimated wires cannot see a detour, so the cure is in the floorplan
(a second crossing of row T, *Closed base with the second crossing of row T*), and any repair
that remains must size drivers against the routed wires.
