Trevally-TFM design review
==========================

The plan was reviewed against the specification before design work began, and the fixed plan was
reviewed a second time. Each finding was shown with a concrete failing case. The table gives the
failing case, its severity, the fix now in the design and the test or run that covers it. Rows
R1 to R8 come from the first review and RV2-1 to RV2-5 from the second. Rows D1 to D5 are faults
found while the specification was written, and D6 to D8 faults that the layout runs showed.
Rows C1 to C5 come from reading the routed base, RV3-1 to RV3-6 from the review of the changed
floorplan and clock plan, which was given only the requirements and the changed sections of the
specification, E1 to E3 from the closure stage and the 120 MHz ECO, E4 from a probe of both
GDS files, E5 from the release, E6 from the supply work after it, E7 from the full sign-off
of the closed base with the decap cells, E8 from the stricter antenna check of the closed
base after it and E9 from a probe of the acquisition reset.

Bench runs are named by their ``test=`` argument to the top-level testbench, which has ten runs:
``workload``, ``regs``, ``settings``, ``core_reset``, ``acq_reset``, ``framing``,
``backpressure``, ``backpressure_held``, ``extremes``, and ``extremes`` again from a random
start (``+verilator+rand+reset+2``, every memory, flop and bench variable at a random value
before the reset). Unit tests are in ``tests/unit/``.
Runs are cited by the title of their record in ``runs/``. "Open" means that nothing covers the
row yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Frames run back to back with GATE_START_DS = 100, and pairs 0 and 1 of frame n + 1 are
       loaded during frame n. RUN is cleared, frame n ends, BUSY falls and GATE_START_DS = 140
       is accepted. The lanes then read pairs 0 and 1 with o = d - 8 x 140 from words loaded at
       100. Each ds contribution is then 40 samples early and nothing reports it.
     - high
     - A frame begins at its tuser beat, which is accepted only while RUN is set. BUSY lasts
       until the last output handshake of the last frame in flight, and settings and table
       writes are rejected while RUN or BUSY is set. Nothing can change under a loaded frame.
     - ``test=settings``
   * - R2
     - The stream stops after pair 100. The frame never ends, clearing RUN does not help, all
       settings write is rejected and only ``rst_n`` recovers. A fresh tuser arriving instead
       was dropped with the rest of its frame.
     - medium
     - CTRL.ABORT discards the frames that are loading or accumulating. A tuser in mid-frame
       aborts the old frame and starts a new one. Only a tlast error drops beats until the next
       tuser.
     - ``test=framing``, ``tfm_loader_tb.sv``
   * - R3
     - With a one-cycle acknowledge and a registered request, read R1 is registered at edge 1,
       acknowledged at edge 2 and still on the pins at edge 3, so it is served again and
       acknowledged at edge 4. That acknowledge retires the next request R2 with R1's data.
     - medium
     - Four-phase handshake. ``reg_ack`` stays high until ``reg_req`` is seen low, and a new
       request starts only after ``reg_ack`` has fallen.
     - ``test=regs``, ``tfm_regs_tb.sv``
   * - R4
     - The FIFO is full with write pointer 11 and read pointer 3. ``rst_n`` pulses and clears
       the read pointer while the write side keeps 11. The read side then sees more beats than
       the FIFO holds and replays stale entries out of order.
     - medium
     - The write side is held in reset by either reset, and the read side clears its pointer in
       the reset handshake. Both pointers are zero before the next beat.
     - ``test=core_reset``, ``test=acq_reset``, ``tfm_loader_tb.sv``
   * - R5
     - A core of 2,834 x 1,889 um at 53% and 3:2. Row T with both column gaps needs
       3 x 784.48 + 2 x 100 = 2,553 um, but only 2,256 um lie between the 250 um and 325 um
       strips.
     - high
     - Table 0 ends at the ds/hs gap and tables 1 and 2 stand east of it, 2.4 um apart (row
       D6). On the built core this leaves 126.7 um and 192.6 um of the strips beside row T.
     - ``scripts/check_floorplan.tcl`` (``make check-floorplan``) on the placed base, and its
       failing demonstration in *Floorplan check on a flipped macro*
   * - R6
     - An H-tree rooted at the core centre starts on table 1, and its second-level drops at
       x of about 708 and 2,125 um fall over macro columns, where Metal2 and Metal4 are blocked
       and TopMetal1 is the grid.
     - medium
     - Root in the ds/hs gap beside row T, spines in the bands and channels, vertical wires
       only in the gaps and strips, taps balanced by delay (``flow/clock_trunk.tcl``,
       ``flow/clock_balance.tcl``).
     - Open. ``make report-clock`` (``scripts/clock_report.tcl``) on the routed base of
       *Routed base with fitted wire parasitics* fails: 2.222 to 3.041 ns, skew 0.819 ns at the
       slow corner, skew 0.742 ns at typical and 0.670 ns at fast. The late sinks are gated trees
       whose wires cross row T in the ds/hs gap, which the router detoured.
   * - R7
     - About 3,700 tie cells on tied macro pins and 900 to 1,700 hold cells come on top of the
       25,000 to 32,000 logic cells, and the estimate left them out.
     - medium
     - The budget counts ties and hold cells apart, and ties may be shared up to the fanout
       limit.
     - *Synthesis at one and two pixel lanes* (ties and buffers counted apart), and *Routed
       base with fitted wire parasitics*: 1,028 shared ties, 1,290 hold buffers after the tree
       and 241 after routing, counted apart from the logic.
   * - R8
     - Both lanes walked their cell columns top to bottom. The first cell of each column needs
       24 table reads in 16 cycles, which stalls about 8 cycles four times a pair, so a frame
       takes about 140,300 cycles against 132,200.
     - high
     - Serpentine cell order, in which each cell but the pair's first needs 12 reads for both lanes
       (396 per pair). The next pair's first cell is prefetched into a second node set. The
       ping-pong hand-over is scheduled from the pair counter.
     - ``tfm_delay_interp_tb.sv`` (fails above 512 read slots per pair), ``test=workload``
       (``frame_cycles``)
   * - RV2-1
     - ``acq_rst_n`` falls shortly before a ``clk`` edge at which the loader takes a beat. The
       plan's clk-side synchronizer cleared the read pointer and the loader's registers
       asynchronously, off any timed path, so the pointer could go metastable and the
       SRAM-facing registers could change inside the macros' hold window.
     - high
     - ``acq_rst_n`` reaches no clk-side flop. It resets only the write side, and the clk side
       clears its read pointer synchronously in the reset handshake.
     - ``test=acq_reset``, ``tfm_loader_tb.sv``
   * - RV2-2
     - ``rst_n`` falls 0.2 ns after the edge at which a table word is written. The address flops
       clear within the macro's hold time, so the write can land partly in word 0. The tables
       survive the reset and the damage stays unnoticed.
     - high
     - Every flop that drives an SRAM pin is reset by ``rst_core_n``, which asserts on a clock
       edge, so its reset is an ordinary timed path.
     - ``test=core_reset`` (tables read back after the reset), and sign-off's recovery and
       removal checks, which pass on the routed base (*Sign-off of the routed base*).
   * - RV2-3
     - The host writes slices 0 to 4, then ``rst_n`` pulses while its slice-5 write is on the
       pins. The reset clears the staged slices, the request is served after the release and
       commits slice 5 with 160 zero bits to word 0.
     - medium
     - A slice-5 write commits only if slices 0 to 4 have each been written since the last
       commit or core reset. Otherwise it is rejected and sets WRITE_REJECTED.
     - ``test=core_reset``, ``tfm_regs_tb.sv``
   * - RV2-4
     - RUN is set and the stream is idle. BUSY is low and the plan accepts settings. A
       GATE_START_DS write and a tuser beat arrive in the same cycle, and the frame latches the
       old or the new gate by a one-cycle race. A table write in the same window is not latched
       at all and changes the nodes under the frame.
     - medium
     - Settings and table writes are rejected while RUN or BUSY is set, and nothing is latched
       per frame.
     - ``test=settings``, ``tfm_regs_tb.sv``
   * - RV2-5
     - RUN is cleared while a frame is loading, and a tuser arrives in mid-frame. One plan rule
       takes it as beat 0 of a new frame, another forbids new frames without RUN, and neither
       says what happens to the loading frame.
     - medium
     - The tuser beat always aborts the loading frame and sets FRAMING_ERROR. It starts a new
       frame only if RUN is set, and otherwise waits at the FIFO head.
     - ``test=framing``, ``tfm_loader_tb.sv``
   * - D1
     - The FIFO holds no beat, both pointers are at 5 and ``acq_rst_n`` falls just before a
       ``clk`` edge. If the write pointer were cleared together with the open flag, the two
       would cross in separate synchronizers and the pointer's could resolve one edge earlier.
       The read side would then see a mix of 5 and 0 (Gray 0110, which is 4), so the FIFO would
       look full of beats while the flag still looked open, and it would take a stale beat. A
       stale tuser starts a frame, and a stale tlast can complete one, which an abort then no
       longer touches.
     - medium
     - The write pointer has no reset. The write side clears it on ``acq_clk`` once it sees
       ``clear_ack`` and opens two edges later, and the read side takes no beat while it sees
       the write side closed.
     - ``tfm_loader_tb.sv`` checks that ``acq_tready`` stays low until the clk side has
       acknowledged. ``tests/unit/reset_race.sh`` runs the FIFO as a gate netlist with a delay
       of its own on every flop's input, up to the 8.0 ns bound of the crossings, so that the
       pointer and the flag reach ``clk`` in either order after an acquisition reset.
   * - D2
     - The plan sets ACQ_RESET whenever the clk side sees the write side closed while the core
       is out of reset. After ``rst_n`` alone the write side was reset too, and the clk side sees
       it closed as soon as it leaves reset and sets ACQ_RESET, although no acquisition reset
       happened.
     - low
     - ACQ_RESET is set only by a fall of the synchronized open flag. After a core reset the
       read side starts with the flag low and sees no fall.
     - ``test=core_reset``, which must check STATUS after the reset without masking ACQ_RESET
   * - D3
     - The plan balances all nine chains within 10%, but chain 8 can hold only the
       ``acq_clk`` flops. Had the clk side reached 8,000 flops, chains 0 to 7 would carry 1,000
       each and chain 8 (about 560) would be 44% shorter.
     - low
     - None needed as built. The base has 4,720 clk flops, so chains 0 to 7 carry 590 and
       chain 8 carries 550 (run route_race). The check requires the shortest of all nine chains to have at
       least 90% of the longest.
     - ``scripts/check_floorplan.tcl``, and *Scan shift simulation*
       (``scripts/scan_shift_sim.sh``), which shifts every chain
   * - D4
     - The sink holds ``out_tready`` low for a whole frame. The last two beats of frame N wait
       in the skid buffer when frame N + 1's last accumulate write is performed, so its first
       beat cannot reach the port within 7 cycles.
     - low
     - The bound applies once the previous frame's last beat has been taken. The assertion in
       ``tfm_fusion`` passes while an older beat waits at the port and cannot misfire.
     - ``tfm_fusion_tb.sv``, ``test=backpressure``, ``test=backpressure_held``
   * - D5
     - If the placer keeps the table staging register and the read-slice select with the
       register decode above row T, 192 write bits, 192 read bits and about 50 token bits cross
       row T. The ds/hs gap has about 416 vertical tracks on Metal2 and Metal4.
     - low
     - The staging register and the read-slice select are placed south of row T, so that one
       32-bit slice crosses each way.
     - The trunk's log on the placed base: all 192 sinks of the staging register's clock gate
       lie in the centre band below row T (``Clock trunk: gate u_regs.u_staging_gate.u_cell in
       band, 192 sinks in cl 192``).
   * - D6
     - Tables 1 and 2 abutted as the plan drew them. Their edge shapes then stood 0.12 um apart
       on Metal1 and their NWells 1.66 um apart, and the kit's DRC deck flagged 101 M1.b and 2
       NW.b1 markers at x = 1,808 um on the first routed base.
     - medium
     - Table 2 stood 2.4 um east of table 1, more than NW.b1's 1.8 um. It now stands 100 um east
       of it (C1).
     - ``scripts/check_floorplan.tcl`` (the gap between tables 1 and 2), and sign-off's ``drc``
       on the routed base.
   * - D7
     - The platform's wire parasitics take 2.5 ohm/um on Metal2 and 0.086 fF/um on Metal5,
       where the kit's extraction gives about 0.44 ohm/um and 0.18 fF/um. A net that global
       route sent round table 0 through the west strip on Metal5 was estimated at 0.176 pF and
       extracted at 0.405 pF. Repair left it on an sg13g2_xnor2_1, which then took 3.9 ns.
     - high
     - Wire parasitics fitted to the extraction (``scripts/fit_layer_rc.py``,
       ``flow/set_rc.tcl``) for every estimate, and repair on the extracted routed wires
       (``flow/route_repair.tcl``).
     - *Designed clock trunk and repair on the routed wires* (the miss), *Routed base with
       fitted wire parasitics* (after the fix).
   * - D8
     - The loader's clock gate drove more than eight leaves. The fanout split put its new
       buffer at the centre of those leaves, which was on row T, and its wires to both bands
       detoured round the tables. The loader's 555 sinks then lay above 3.1 ns.
     - medium
     - Split buffers stand beside their driver, in the trunk's channel.
     - ``make report-clock`` in *Routed base with fitted wire parasitics*.
   * - C1
     - On the routed base of *Routed base with fitted wire parasitics*, 304 sinks behind the
       interpolator's and the loader's clock gates arrived late, up to 3.041 ns against 3.0 ns,
       with 0.819 ns of skew at the slow corner. Their gated nets crossed row T in the ds/hs gap,
       which was full, and the router detoured them. 362 global routes crossed row T in the west
       strip and 205 in the east strip.
     - high
     - Table 2 stands 100 um east of table 1, which gives row T a fourth crossing. Each clock
       gate with sinks in more than one band gets a copy in each further band, so only enables
       cross the macro rows. Sign-off's ``equiv`` and ``rtl`` pass on the first database with the
       copies (the clock tree stage of the new base).
     - *Closed base with the second crossing of row T*: 229 routes cross between tables 1 and 2
       and 296 in the west strip, and the routed clk insertion is 2.141 to 2.525 ns with 0.384 ns
       of skew at slow (``make report-clock``).
   * - C2
     - The flow's last report read +0.28 ns on the kit's nominal extraction, and sign-off -0.159
       ns at maximum RC. The flow's repair after routing never saw sign-off's corners.
     - high
     - The closure stage (``flow/eco.tcl`` with ``flow/signoff_repair.tcl``) reads sign-off's own
       SPEF files of the routed base at the slow and the fast corner and repairs on them. make
       runs it after ``make final``.
     - *ECO stage at sign-off's corners, trial on the earlier base*: sign-off read +0.128 ns where
       the stage estimated +0.140 ns.
   * - C3
     - Table 2's read-data pins drove up to 93 fF against the macro's 64 fF, about 600 um of
       wire to the capture registers in the centre band.
     - medium
     - A buf_4 at each of the 192 read-data pins, in the first row below the pin keep-out, held
       there through global placement (``flow/table_read.tcl``). The table read path has 1.92 ns
       at 8.333 ns on the placed base.
     - *Closed base with the second crossing of row T* (sign-off's ``electrical``).
   * - C4
     - The worst path of the earlier base, ``u_lane_l0_mc`` fraction to value, lost its time on
       weak drivers of 105 to 164 fF nets. The fraction registers sit in the centre band below
       row T, beside the sample buffer's read pins, and the arithmetic in ch0 beside the
       accumulator's pins, so the path crosses row C by the floorplan's design.
     - medium
     - No RTL change. On the new placement the path has 2.57 ns at 8.696 ns with ideal clocks,
       and sizing the drivers on sign-off's parasitics (C2) gives the time back. Grouping the
       lane's stages by band was left as the next step if the routed path still missed.
     - *Closed base with the second crossing of row T*.
   * - C5
     - The specification asks for one command that builds every level from a clean checkout
       and signs it off, and there was none.
     - medium
     - ``make signoff`` builds the base, its closure stage and the 120 MHz ECO rounds, then runs
       ``scripts/signoff_all.sh``: sign-off on both configurations and the project's scan
       shift, four-state, clock and floorplan scripts, and the frozen-layout script on the ECO.
     - *Release 1.0*: one ``make signoff`` from an empty folder, both configurations pass.
   * - RV3-1
     - Review of the changed floorplan: the west strip beside row T (126.7 um) gives about 316
       usable tracks on Metal2 and Metal4 at the router's shares, against 362 routes that
       crossed there on the earlier base, and the new crossing lies 1,670 um east of it.
     - high
     - None in the floorplan. The earlier count included routes pushed out of the full ds/hs
       gap, and the new gap takes the crossings of the mc column.
     - *Closed base with the second crossing of row T*: 296 routes cross in the west strip,
       global route has no overflow, and the router and sign-off's ``routing`` pass.
   * - RV3-2
     - The east strip beside row T shrinks from 192.6 to 94.9 um, about 236 usable tracks.
     - low
     - None needed: 75 routes cross there on the new base, against 205 before.
     - *Closed base with the second crossing of row T*
   * - RV3-3
     - Clock insertion worked through by hand for the farthest sink (2,700 um from the ds/hs
       gap): 2.36 to 2.61 ns at slow with copied gates, 2.53 to 2.79 ns without. Copies move the
       common point back to the root and add about 0.1 ns of OCV pessimism to a lane's paths
       between its two bands.
     - low
     - None needed. The pessimism is inside sign-off's slack.
     - ``make report-clock`` on the routed base (2.141 to 2.525 ns, skew 0.384 ns at slow) and
       sign-off's ``slack``.
   * - RV3-4
     - The table read budget used the smallest load of the Liberty table and left out the
       read-data buffer. The path has about 2.0 ns at 8.333 ns, not 2.3 ns. Without the buffer
       the pin would break its 64 fF limit.
     - low
     - The budget in the specification is corrected and the buffer kept.
     - ``make report-placed`` (1.92 ns at 8.333 ns on the placed base)
   * - RV3-5
     - Sign-off's IR figure feeds every TopMetal1 pin shape along its whole length. A 1,845 um
       TopMetal1 strap fed from one end alone drops 30 to 40 mV at 125 to 170 mA, over the
       24 mV limit.
     - medium
     - The integration notes ask the chip to cross every TopMetal1 strap with TopMetal2 at most
       every 500 um, and give the block 0.5% of the 2% and the chip 1.5%. Sign-off feeds both
       databases at those crossings, placed at the worst offset, and bounds ``ir_drop_pct`` at
       0.5%.
     - *Static IR drop at the chip's TopMetal2 crossings* (0.312% on release 1.0's closed base)
       and sign-off's ``ir`` and ``goals`` on both databases (run ``signoff_closure_decap``).
   * - RV3-6
     - The specification gave 11 clock gates in one place and the copies in another, and sized
       the rows from a core of an earlier netlist.
     - low
     - The specification says where the copies are made and gives the built core.
     - Text only.
   * - E1
     - Repair on a routed database with repair_design split the fanout of long nets and placed
       buf_1 buffers on their Steiner trees. The router took those nets round the macro rows,
       and sign-off read -1.358 ns and up to 400 fF on the new buffers.
     - high
     - The ECO stages keep routed nets on their routes. A net within 10% of its slew or
       capacitance limit gets an x8 driver or a buf_8 beside its driver
       (``flow/drivers.tcl``), and setup is repaired by sizing and pin swaps alone.
     - *Closed base with the second crossing of row T* (three attempts), *120 MHz ECO round 1*
   * - E2
     - The floorplan check stopped with ``Invalid method`` on a routed database, because the
       database's wires give no shape list in Tcl, so its signal-layer item never ran there.
     - medium
     - Signal wires are read from the DEF that the flow writes beside the database, and the
       check fails when that DEF is missing.
     - *Closed base with the second crossing of row T* (fails on a DEF with one wire moved to
       TopMetal1)
   * - E3
     - The 53% utilization target holds the placed design, and a routed database always reads
       about two points more (55.1%), so the check failed on every routed database.
     - low
     - On a routed database (``TFM_CHECK_ROUTED=1``) the check reports the figure, and
       ``make signoff`` judges the target on the placed database.
     - ``scripts/signoff_all.sh`` in *Release 1.0* (53.0% placed).
   * - E4
     - A copy of the kit's antenna deck that counts a diode only where it joins the partial net
       at that level finds 11 gates inside the 2P SRAMs, at inputs such as ``A_CLK`` of
       ``u_sbuf_l1_hs`` and ``B_ADDR[2]`` of ``u_acc_l0_mc``, with cumulative ratios of 201 to
       253 against 200, in both databases. Sign-off's ``antenna`` check and the router read the
       LEF's antenna areas and pass them.
     - medium
     - An ``sg13g2_antennanp`` beside every driven SRAM input and one for each tie net, placed
       before global routing (``flow/sram_diodes.tcl``). ``scripts/antenna_strict.sh`` runs the
       stricter deck on each GDS in ``make signoff``.
     - *Stricter antenna check of release 1.0's GDS* (fails there, as it should) and the same check
       on the new routed and closed bases, with no item (*Routed base with decap cells and SRAM
       input diodes*, *Closed base and 120 MHz round with decap cells and SRAM input diodes*).
   * - E5
     - The first release attempt passed ``--release`` and ``--record`` together. Sign-off
       refused both runs (``CI and releases compare figures with the record``) after every
       stage had been built from the empty folder.
     - low
     - ``SIGNOFF_ARGS`` takes one of the two. A release is held to the record that the first
       full runs wrote, and the README and ``DEVELOPERS.md`` say so.
     - *Release 1.0* (the first attempt and the release run).
   * - E6
     - The block had no decap cells. At 120 MHz its cells draw 0.45 nC a cycle, most of it within
       2 ns of the clock edge, and only the cells' own capacitance held the rails between the
       chip's supply points. For 5% of droop the cells need 7.4 nF.
     - medium
     - Decap cells in the free sites after global routing (``flow/decap.tcl``), with room kept
       free for the repairs. The densest squares need up to six times what they could hold, so
       the rest has to come from the chip's decoupling, as the integration notes say.
     - Partly open: *Routed base with decap cells and SRAM input diodes* (3.66 nF placed, half of
       the need) and ``scripts/decap_map.py`` on the closed base (run ``closure_decap``).
   * - E7
     - The closed base with the SRAM input diodes failed sign-off's ``electrical`` check. The
       tables' ``A_ADDR[3]`` net, under its limit when the closure stage started, read 0.613 ns
       against the SRAM's 0.5952 ns after the stage's routing, because the stage's 10% margin
       applied only to the standard cells' limits. Four diodes that the stage's antenna rounds
       added after its repair took a fanout net from below 270 fF to 307 fF against 300 fF.
     - high
     - Each ECO stage gives every SRAM input from 90% of its own limit a buf_4 beside its pin,
       because at the far pin of a long address net the wire's RC sets the slew and a stronger
       driver does not mend it (a trial read 0.70 ns behind a buf_8; ``flow/drivers.tcl``).
       After each pass of the router the stage extracts the routed result as sign-off does, with
       sign-off's capacitance unit for each corner, strengthens the drivers of nets within 5% of
       a limit, repairs antennas, and routes both in one pass. Decap cells that overlap a new or
       resized cell give way before it is legalized (``flow/eco_check.tcl``).
     - *Closed base and 120 MHz round with antenna limits at 90% in the ECO rounds*: sign-off's
       ``electrical`` check passes on both databases (19 of 19 items each), in full
       ``signoff run --record`` runs.
   * - E8
     - The closed base of run ``closure_check`` failed the stricter antenna check at one gate,
       the ``B`` input of an ``sg13g2_nand2b_1`` on ``gate_start_hs[5]``, at a cumulative ratio
       of 200.1 against 200 from Metal4 up, while ``check_antennas`` passed it (199.6 when the
       stage ran again). The stage's antenna repair was given a 30% margin, but
       ``repair_antennas`` applies its ``-ratio_margin`` only to global routes: on the routed
       database it found the same nets as ``check_antennas``. The route stage's repair at a 10%
       margin (``flow/route_repair.tcl``) has the same weakness; the routed base passes the
       stricter check, so that stage is left as it is. The antenna repair's own legalization
       also moved 718 placed cells for 313 diodes in a probe on the global-routed base, which on
       a routed database would leave their wires behind. Round 1 at 120 MHz ended at +0.015 ns
       of setup, under release 1.0's +0.028 ns, after a repair to a margin of 0.05 ns.
     - medium
     - After every pass of the router each ECO stage lowers every layer's antenna limits to 90%
       in the session's technology, gives each net over them a diode (never a jumper) with
       every cell but the decap cells locked, and sets the limits back; at 90% the checker
       named 20 nets of the closed base, that gate's net among them, and in the probe no placed
       cell moved. The stage also sizes cells on the extracted wires wherever setup is under
       its target. Round 1 repairs to 0.15 ns and sets a target of 0.05 ns
       (``flow/eco_check.tcl``, ``eco/round1.tcl``).
     - *Closed base and 120 MHz round with antenna limits at 90% in the ECO rounds*: the trial
       with the margin alone failed the stricter check at the same gate, and with the limits at
       90% the check gives no item on either GDS. Round 1 ends at +0.184 ns of setup, and both
       databases give SIGNOFF PASS.
   * - E9
     - A frame loads, each FIFO entry holds the beat of eight pushes earlier, and ``acq_rst_n``
       falls just before the ``acq_clk`` edge that takes beat 8, whose entry holds beat 0 with
       tuser set. The reset cleared the ready flop at once, and the flop cleared the push that
       qualified both the entry's write and the pointer's step. At that edge each flop could
       take its old or new input, so the pointer could step while the entry kept tuser, and
       with the open flag's crossing the slower the read side took the entry before it saw the
       flag fall. FRAMING_ERROR was then set beside ACQ_RESET, for a fault that never happened.
     - medium
     - The entry is written under a ready flop that only ``acq_clk`` edges change, cleared by
       the acquisition side's ``rst_core_n``, and the pointer steps, one Gray bit, only on the
       port's handshake, which the reset closes at once. Fullness counts every written entry
       (*Trevally-TFM specification*, section *Resets*).
     - ``tests/unit/reset_race.sh``: 400 trials of ``tfm_loader_tb.sv`` with the FIFO as a gate
       netlist whose every flop has a random input delay up to 8.0 ns, each with a reset at a
       random lead of 0.05 to 8.0 ns before that edge, expecting ACQ_RESET alone. On the RTL
       before the fix (seed 1) 7 trials failed: two set FRAMING_ERROR and six popped a word
       that the source never offered, one of them doing both. With the fix none fail.

Other checks
------------

Two project scripts check the netlists beyond the rows above. *Four-state start-up
simulation* (``scripts/fourstate_sim.sh``) shows that no control output is unknown after reset,
on the synthesized, the placed and the routed netlist. *Scan shift simulation*
(``scripts/scan_shift_sim.sh``) shifts a pattern through all nine chains. Both pass on the routed
base (*Routed base with fitted wire parasitics*).

Test weaknesses
---------------

Sign-off's ``mutants`` check passes, with 28 of 30 mutants caught and one proved equivalent,
and 19 of 20 caught in control logic. It leaves three survivors, all in the interpolator. A search was
made for a sequence at the block's ports that lets any of them change an output, around core
reset, acquisition reset, CTRL.ABORT, mid-frame tuser and tlast errors, table reads and writes
and back-pressure, at any phase against ``slot_start``, and found none. Each changes only a
value that is overwritten before it is used, so the top-level testbench has no run that kills
them. Instead each was proved with SymbiYosys on the interpolator against a mutated copy of it,
under the rules that its neighbours keep where the proof needs them. These proof files were run
from a scratch folder and are not kept in the repository.

In the 120 MHz database's full run (*Closed base and 120 MHz round with antenna limits at 90%
in the ECO rounds*) sign-off's own proof settled the first of the three in the table below as
equivalent, and the mutant drawn in its place survived: in ``rtl/tfm_fusion.sv``,
``gain[row] & sum[23]`` stuck at 0 for bit 4 of the direct-shear gain, in the sign row of the
gain multiplier. It adds 2^27 to the direct-shear product wherever that gain has bit 4 set and
the sum is negative, and no case set that bit (the direct-shear gains were 0x100, 0x180, 0 and
0x1000). Most sign rows of the three multipliers were never shown at the output. The case
``all_gain_bits`` (gains of 0xFFFF in every mode, threshold 16000, on the reflector A-scans) now
ends the ``extremes`` run, and ``model/gen_cases.py`` asserts that a wrong sign term in any of
the 48 rows changes at least 9 beats of its image. Built with sign-off's mutated netlist of that
run, ``extremes`` fails with this mutant on (186 beats wrong) and passes with none, and
sign-off's ``mutants`` check of the 120 MHz configuration, run again with the case (commit
c75fe9e, ``--only mutants``), lists it as caught by ``test=extremes``, leaving the two
interpolator survivors below. Sign-off's ``gatesim`` check of the closed base, run again with the case (``--only gatesim``),
passes all 18 items.

The runs of the rebuilt databases (*Both databases rebuilt with the FIFO's push closed on
acquisition clock edges*) catch 29 of 30 mutants, with two more proved equivalent, and 18 of 20
in control logic. Beside the two interpolator survivors below, a new one survives in both:
``u_reset_acq``'s ``rst_core_n`` with ``rst_n_in`` stuck at 1 in its ``test_mode`` bypass, which
the FIFO mend gave a load (the ready flop and the write side's copy of the read pointer). In test
mode it leaves those flops uncleared by an ``acq_rst_n`` pulse. The pulse clears the open flag
at once, which holds ``acq_tready`` and the pointer's step low, and the next ``acq_clk`` edge
clears the ready flop, whose input is the open flag; the copy of the read pointer is followed
again before the write side reopens. No port sequence was found that shows it. ``test=regs``
now pulses ``acq_rst_n`` between two edges with ``test_mode`` high and expects ``acq_tready``
low; that killed the mutant under the first mend (commit a3a085f), which gated ``acq_tready``
with the reset itself, and does not under the current RTL. No proof of it was run, so it stays
open.

A mutant of the lane's range check, ``offset <= 14'sd2040`` in place of ``offset < 14'sd2040``
in ``rtl/tfm_lane.sv``, passes the nine runs that start from zeros. At o = 2040 it reads
word 255 of the sample-buffer half, which the loader never writes, and adds the low half of it
with f = 0 (specification, section *Gate and sample interpolation*). The case ``gate_edges``
has 36, 1 and 102 pixel-pair contributions at o = 2040 in ds, hs and mc (counted with the
reference model), but the other nine runs start with every memory at zero, where the mutant adds 0.
No port sequence writes that word, so only the macros' power-up contents can show it, and at
power-up they are arbitrary. The tenth run, ``extremes`` from a random start, shows it: built
with the mutant, it fails at each of simulator seeds 1 to 14 with 9 wrong beats in the
``gate_edges`` frame, and without it, it passes at seeds 1 to 28. The lane's unit testbench
(``tests/unit/tfm_lane_tb.sv``, not in CI), which drives delays at o = 2040 and feeds the read
port data of its own, fails with the mutant (2,021 errors) and passes without it.

The bench starts with ``test_mode`` high, whose bypass takes both reset ports straight to the
flops, drops both resets 1 ns in, before either clock's first edge, and lowers ``test_mode``
once both synchronizers have taken two edges with the reset low. A simulator clears a flop only
on the falling edge of its reset, and the last stages of the reset synchronizers, which have no
reset, can start either way. Started low, ``rst_core_n`` never falls, and a flop on a clock gate
that stays off through the reset keeps its start value; started high, the first ``clk`` edge
acts before the reset. In the block a reset held low clears the flops as a level, so neither is
a fault of the block. With ``test_mode`` low at power-up the random-start run fails on the RTL
without any mutant at 2 of 14 seeds: at seed 4 fusion's latency assertion fires at the first
``clk`` edge, and at seed 10 the column tracker's beat counter keeps its start value of 446 and
``out_tlast`` comes at beat 577.

``model/gen_cases.py`` does not repeat bit for bit on every host. Run again on the current one,
it changes four samples of the opposed-reflector A-scans, which come from a conjugate-gradient
solve, and with them the cases ``all_flagged`` and ``none_flagged``. The committed cases are
those of the earlier host.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Mutant
     - Why no port sequence shows it
     - What was run
   * - ``u_interp`` ``tag_word[10]`` stuck at 0 in the leg-0 compare of ``kept_rx``
     - The mutant also loads ``kept_rx`` on a leg-2 read. ``kept_rx`` is read only by a leg-1
       read, and in both read streams every leg-1 read lands directly after a leg-0 read of the
       same stream, which loads the same value in both versions.
     - That leg order, proved for every input sequence of the unit (PDR, unbounded). A miter of
       the unit against the mutant, with the clock gate taken as a clock enable and the leg
       order assumed, proved by k-induction at depth 2. A product of the unit with the mutant's
       ``kept_rx``, with the clock-gate cell modelled as the kit's latch and a free
       asynchronous reset, proved by PDR. The mutant is equivalent at the unit's ports too, so
       no unit test can kill it.
   * - ``u_interp.tag_valid`` without reset
     - The reset synchronizer holds ``rst_core_n`` low for at least two edges, so at most one
       stale bit is left. It writes zeros into registers that hold zero and reloads
       ``table_word``, which the register port reads only after its own table read has loaded
       it again.
     - A miter that compares ``cfg_table_rdata`` only where ``tfm_regs`` samples it, with the
       clock gate taken as a clock enable, proved by k-induction at depth 2. It assumes two
       properties of the unit, both proved by PDR: the leg order above, and that staging node 0
       of lane 0 is written after a reset before the pixel walk uses it. Without the masking
       the miter fails, as it should. The proof covers resets that span a clock edge. A reset
       pulse that falls between two edges reaches the unit only through the ``test_mode``
       bypass, and that case was not proved. The unit testbench kills this mutant with a
       two-edge reset in mid-slot.
   * - ``slot_start`` inverted in ``u_interp.pending_half``
     - The sequencer changes ``slot_half`` only on the edge that raises ``slot_start`` and
       starts slots at least 512 cycles apart. ``pending_half`` is read seven cycles after
       ``slot_start``, when both versions hold the same value.
     - Both rules, proved on ``tfm_sequencer`` for every input sequence (PDR, unbounded). A
       product of the unit with the mutant's ``pending_half`` under those rules, with the
       clock-gate latch and a free asynchronous reset, proved by PDR. Without the rules it
       fails, as it should. The unit testbench kills this mutant, because it changes
       ``slot_half`` in the cycle after ``slot_start``.
