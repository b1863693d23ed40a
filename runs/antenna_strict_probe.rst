Stricter antenna probe of both GDS files
========================================

Sign-off's ``antenna`` check and the router's own check read the antenna areas that the LEF
files give, and the kit's antenna deck takes a net as protected when any diode is on it, even
one that only a higher metal joins. Neither sees a gate whose partial net, while the lower metals
are made, reaches no diffusion. This probe ran a copy of the kit's antenna deck in which a diode
counts only where it joins the partial net at that level, on the GDS of the closed base and of
the 120 MHz database (the ``closure`` and ``eco_r1`` variants of run ``base``, built from commit
1f37df0 and rebuilt unchanged by later commits). It is a probe, not part of ``make signoff``:
nothing in the project runs it, and its result is listed as open. The copy of the deck is made
in a build folder, never committed::

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=GDS -rd topcell=trevally_tfm -rd report=antenna.lyrdb

Each run took 19 minutes on one thread. Both GDS files gave the same 96 items, which are 11 gates
inside the 2P SRAM macros, each found on several layers of its cumulative ratio (rule Ant.b,
at most 200). The SRAM pin named for each gate is the input pin nearest to it; the probe gives
the gate's position only.

=======================  ======================  ===================  ==================
SRAM                     Gate at (um)            Nearest input pin    Highest ratio
=======================  ======================  ===================  ==================
``u_sbuf_l1_hs.u_mem``   1,378.5 / 1,294.9       ``A_CLK``            253.2
``u_acc_l0_mc.u_mem``    2,124.4 / 178.2         ``B_ADDR[2]``        242.5
``u_sbuf_l1_mc.u_mem``   1,836.6 / 1,269.9       ``A_BIST_DIN[1]``    218.0
``u_sbuf_l0_hs.u_mem``   1,378.5 / 570.4         ``A_CLK``            217.5
``u_sbuf_l1_hs.u_mem``   1,392.2 / 1,307.6       ``A_ADDR[6]``        215.0
``u_sbuf_l0_mc.u_mem``   2,445.5 / 587.0         ``A_DIN[29]``        210.9
``u_sbuf_l0_hs.u_mem``   1,365.7 / 549.2         ``A_ADDR[5]``        210.6
``u_sbuf_l0_hs.u_mem``   1,624.4 / 587.0         ``A_DIN[27]``        209.3
``u_sbuf_l0_mc.u_mem``   2,410.2 / 587.0         ``A_DIN[27]``        204.8
``u_sbuf_l0_hs.u_mem``   1,571.3 / 587.0         ``A_DIN[24]``        201.9
``u_sbuf_l1_hs.u_mem``   1,536.0 / 1,269.9       ``A_DIN[22]``        201.0
=======================  ======================  ===================  ==================

The deck measures a gate area of 0.180 um2 where the SRAM's LEF gives 0.201 um2 for these pins,
so its ratios read about 12% higher than the router's for the same metal. Two gates stand above
220, up to which the sign-off tool's notes on closing (section ihp-sg13g2) let such items stand;
nine lie between 200 and 220.

Not done: no diode was added. The fix that the probe points to is an antenna diode
(``sg13g2_antennanp``) beside each of these SRAM inputs, joined on Metal2 next to the pin, in both
databases; it changes routed nets of the frozen base and of the 120 MHz database, so it needs a
routed ECO step in each and a fresh sign-off of both. The probe was not run on any other layout,
and it was not seen to fail on a made-up bad input: its only result is this one.
