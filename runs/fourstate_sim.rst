Four-state start-up simulation
==============================

scripts/fourstate_sim.sh (commit 0d8d824) ran in Icarus Verilog 13.0 on the synthesized
netlist of the base run, ``build/flow/base/results/ihp-sg13g2/trevally_tfm/base/1_2_yosys.v``.
That netlist was synthesized from the RTL of commit c9465b8 and has 5,237 flops. The kit's
cell models and the SRAM models (with ``FUNCTIONAL``) stand in for the cells and macros.

The testbench scripts/fourstate/fourstate_tb.v starts every input at X, clocks included. After
10 ns it ties ``test_mode`` and ``scan_en`` low and stops both clocks low, and at 20 ns it
pulls both resets low. With no clock edge yet, only the asynchronous resets have acted, and
``reg_ack``, ``reg_irq``, ``out_tvalid`` and ``acq_tready`` must already read 0. The clocks
then start, and from the fourth ``clk`` edge on all five control outputs (those four and
``out_tlast``) must be 0 or 1 at every falling edge. The resets are released at unrelated
times. ``reg_req`` and ``acq_tvalid`` stay low with their data left at X, and ``out_tready``
is high. The host reads ID and STATUS, writes CTRL and reads it back, and the run ends after
another 300 idle cycles. ``reg_rdata`` is judged only while ``reg_ack`` is high for a read, and
``out_tdata`` only while ``out_tvalid`` is high.

The script gives every flop and latch output a delay of 100 ps in a copy of the cell models
that it writes to build/verif/fourstate. Without it, a flop behind a clock gate sees its edge
a few delta cycles after the free clock and can take data that changed on the same edge.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - Netlist
     - Exit code
     - Verdict
   * - 1_2_yosys.v of the base run
     - 0
     - ``FOURSTATE PASS: no unknown control output in 380 clk cycles after reset``
   * - the same, ``--drop-reset reg_ack``
     - 1
     - ``MISS 40.0 ns: reg_ack is x in reset, clocks stopped``,
       ``FOURSTATE FAIL: 1 misses``
   * - placed and stitched netlist of the base run, ``scan_in`` at X
     - 0
     - ``FOURSTATE PASS: no unknown control output in 380 clk cycles after reset``

For the failing case the script copied the netlist and tied ``RESET_B`` of the flop that drives
``reg_ack`` (``u_regs.reg_ack$_DFFE_PN0P_``) to 1'b1. The option takes any net that exactly one
flop drives, so the demonstration can be repeated on another control flop, for example
``--drop-reset acq_tready``, which fails the same way. The placed netlist was written from
3_place.odb by scripts/scan/write_netlist.tcl.

Not checked
-----------

No frame passes through the block, so ``out_tvalid`` stays low and ``out_tdata`` is never
judged. The run is zero-delay apart from the 100 ps on flop outputs. The netlists after the
clock tree and routing did not exist yet and were not simulated. ``test_mode`` and ``scan_en``
are unknown only for the first 10 ns, since they are straps. Left unknown for the whole run,
``test_mode`` makes ``acq_tready`` unknown once the resets are released, because it selects the
reset synchronizer bypass.
