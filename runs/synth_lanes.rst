Synthesis at one and two pixel lanes
====================================

trevally_tfm was synthesized with the ORFS configuration in flow/config.mk at
``PIXEL_LANES`` = 2 and 1 (``make synth RUN=lanes2`` and ``RUN=lanes1``), with ABC's area
script mapping for 8.333 ns at the slow corner. The first netlists were built from the working
tree at commit ae22304, which then held uncommitted edits of tfm_loader and tfm_fusion (marked
ae22304+ below). Once the loader was complete, two lanes were synthesized again from a clean export
of commit 13effd2 (``RUN=base``). The counts come from ``make cells``
(scripts/count_cells.py).

Results
-------

================================================  ==========  ==========  ==========
Figure                                            2 lanes     2 lanes     1 lane
                                                  13effd2     ae22304+    ae22304+
================================================  ==========  ==========  ==========
Logic cells (flops and clock gates included)      32,017      32,285      25,448
Flops                                             5,237       5,205       4,099
Clock gates (sg13g2_slgcp_1)                      11          11          8
Tied pins                                         4,240       4,241       3,473
ABC buffers, removed in the floorplan step        9,110       9,619       2,134
Macros                                            15          15          12
Cell area without buffers and ties (um2)          503,630     496,502     389,262
================================================  ==========  ==========  ==========

The eleven clock gates at two lanes are the ones in the RTL (loader, interpolator, six lanes,
fusion datapath, column tracker and the table staging register), so synthesis keeps them all.
Every flop maps to sg13g2_dfrbpq_1, because sg13g2_dfrbp_1 is on the don't-use list, and
each one later becomes sg13g2_sdfrbpq_1.

The yosys statistics for two lanes::

   Chip area for module '\trevally_tfm': 2667547.282200
     of which used for sequential elements: 254986.704000 (9.56%)

Choice
------

The design keeps two lanes. One lane saves about 6,800 logic cells and three macros, but a pair then
takes 1,024 cycles and a frame about 263,000, which misses the specification's limit of
132,200 cycles per frame by a factor of two. At two lanes the logic is at the top of the
planned 25,000 to 32,000 cells.

With the stock tie repair, every tied pin got its own tie, 4,240 in all against the 3,700
that the plan counted. flow/floorplan.tcl now shares each tie among up to eight neighbouring
pins of one instance, which leaves 1,027 tie cells at two lanes.

Not checked
-----------

The netlists were not simulated here, and the one-lane netlist was not placed.
