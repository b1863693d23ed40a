Scan shift simulation
=====================

The nine scan chains are stitched by location after global placement (flow/scan_stitch.tcl).
They were checked on the placed database of the base run,
``build/flow/base/results/ihp-sg13g2/trevally_tfm/base/3_place.odb``, whose netlist comes from the
RTL of commit c9465b8 and whose chains were stitched by the script of commit a6a70fd. The
check is scripts/scan_shift_sim.sh (commit 59ff18e).

scripts/scan/write_netlist.tcl reads the database in OpenROAD, follows each chain from
``scan_in[i]`` through the SCD and Q pins of its flops, passing through buffers, to
``scan_out[i]``, and writes the lengths and the netlist (37,698 instances with the macros and
ties). It fails on a fork, a loop or a chain that does not reach its own ``scan_out``. Icarus
Verilog 13.0 then simulates the netlist with the kit's cell and SRAM models, with
``test_mode`` and ``scan_en`` high, both resets high and both clocks at 50 ns. Each chain is fed
its own pseudo-random stream, and ``scan_out[i]`` must show that stream delayed by exactly the
traced length, from the first bit that has passed the whole chain to the end of the run
(longest chain plus 256 shifts, 842 in all). Flop and latch outputs get a delay of 100 ps in a
copy of the cell models, as in the four-state simulation, so that flops behind a clock gate take
the old data.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Input
     - Exit code
     - Lines
   * - 3_place.odb of the base run
     - 0
     - ``chain 0: 585 flops, pattern out after exactly 585 shifts`` and likewise for chains 1 to 7
       (585 or 586) and chain 8 (551), ``SCAN PASS: all 9 chains shift their pattern after
       exactly their length (842 cycles)``
   * - the same, ``--swap``
     - 1
     - ``chain 2: 586 flops expected, pattern of chain 5 out after 586 shifts``,
       ``chain 5: 586 flops expected, pattern of chain 2 out after 586 shifts``,
       ``SCAN FAIL: 2 of 9 chains broken or misordered``

The traced lengths agree with the flow's own log (``Scan: chain 0 has 585 flops`` and so on).
With ``--swap`` the Tcl script first traces the chains, then trades the SCD connections of the
101st flop of chains 2 and 5 (``u_interp.tok_pixel[3]`` and ``u_interp.corner[54]``) in memory
and writes that netlist, so the database is untouched. The two chains keep their lengths, and
only their own streams tell them apart. The run takes about 50 s, most of it in Icarus.

Not checked
-----------

The simulation is zero-delay, so it says nothing about hold on the shift paths, which is for
static timing in the scan_shift mode. The capture cycle and the routed netlist after the clock
tree were not simulated. On the placed database of an earlier run, with the same chain lengths,
the shift also passed with the unchanged cell models, so the output delay has not yet been
needed on a netlist without a clock tree.
