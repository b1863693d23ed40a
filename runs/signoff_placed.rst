Sign-off checks on the placed netlist
=====================================

Before any clock tree or routing existed, the sign-off checks that need only a netlist ran on
the placed, scan-stitched database of a clean checkout (commit 76103f3, RTL as of 93eeed5),
built by ``make ci`` in its own folder. The command was::

   signoff run signoff/trevally_tfm.toml -D run=ci -D stage=3_place \
     --only size,equiv,rtl,gatesim,crossings,structure -j 4

split over two runs. The first try of ``crossings`` and ``structure`` failed, and the
configuration was fixed before the second.

First try
---------

::

   FAIL  structure    4 of 6 items passed, 15 s
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": out_tdata[30], out_tdata[31]
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1]
   FAIL  crossings    5 of 6 items passed, 28 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry: u_loader.u_fifo.read_bin[3] (clk) to
           u_loader.u_fifo.u_sync_read_gray.meta[3] (acq_clk), u_loader.u_fifo.write_bin[3] (acq_clk) to ...

Both structural items are the beat format and the register map: bits 31:30 of a beat are zero,
and the port ignores the byte offset inside a 32-bit register. They are now listed under
``[[allow]]`` with those reasons. Synthesis merges the top bit of each Gray pointer with the top
bit of its binary count, which is the same value, so the synchronizer entry names the binary bit
as well.

Second try
----------

=========  ======  ==================================================================
Check      Result  Lines from the report
=========  ======  ==================================================================
structure  PASS    7 of 7 items passed; constant outputs listed: 2; unread inputs listed: 2
crossings  PASS    6 of 6 items passed; mode scan_shift only shifts scan chains, and was not searched
size       PASS    2 of 2 items passed; synth_cells = 41,807
equiv      PASS    6 of 6 items passed; compared only with scan_en = 0, test_mode = 0
rtl        PASS    6 of 6 items passed, 254 s
gatesim    PASS    18 of 18 items passed, 523 s
=========  ======  ==================================================================

Not checked here
----------------

These results are for the placed netlist, not the final one. The clock tree, routing and the
layout, timing, power and deck checks had not been run, and gatesim has to be repeated on the
routed netlist. The crossings entry for the reset ports in scan_shift is taken on its reason and
not verified by the tool.
