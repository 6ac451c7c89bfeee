Run r11: spare cells, both levels on the new base, and revision B on metal
===========================================================================

Run r11 builds release 1.1 on this machine kind (15 cores, eight threads):
cup_top with spare islands in its base layers, cup_top_eco on that base, and
revision B taken onto the spares of cup_top_eco's routed database as the
level cup_top_fix. It was built in a fresh copy of the repository, with
build/ a link to an empty folder under /var/cache. It was not one ``make
signoff``. The frozen level was built by ``make eco-checks`` from the
working tree of that morning, and its repair stage was then changed and the
build resumed from that stage (see below); the stages before it were found
unchanged. The copy was then brought to later commits, whose inputs of every
frozen and ECO stage are the same, and ``make fix``, ``make eco-checks``,
``make -o checks -o eco-checks fix-checks`` and ``signoff run`` of each
level with ``--record`` followed in the same build folder. The fix stage ran
three times as its script changed (five routing attempts, a spare buf_4 for
slew, buffers ahead of diodes); the figures below come from its last run.
At the end every file of the copy outside doc/, runs/ and the README equalled
the release commit's. A single clean ``make signoff`` of the release commit
was not run in this session.

Spare islands
-------------

The first trial build (s1) placed the islands right after global placement.
The frame-store bus's port buffers, which buffer_ports adds after that, then
sat up to 505 um from an island, because the islands had been placed from
their unlegalised positions over the macros. The islands are now placed on
the legal placement, once the port and repair buffers are in it, and the
legaliser runs again for them. Two further trials (placement to clock tree
only) compared a reach of 180 um with one of 170 um that also counted the
macros' clock pins: both left clock-tree buffers 257.4 um away, and the
second cost 2.85% of the area, so 180 um stays.

.. list-table:: Spares of run r11 (scripts/spares.tcl, frozen level)
   :header-rows: 1

   * - figure
     - value
   * - islands
     - 58, three of them on clk_reg (spare_x0_y6, spare_x1_y5, spare_x1_y6)
   * - spare cells
     - 986, of which 116 flops (110 on the clk_video tree, 6 on clk_reg,
       6 to 21 buffers below the port)
   * - area
     - 14,207 um2, 2.64% of 538,124 um2 of standard cells (limit 1 to 3%)
   * - largest distance to an island with a free flop, mux2 and NAND2
     - 291.7 um (hold buffer hold13838); 33 of 32,663 cells beyond the
       200 um target, so the item is pending

Frozen level
------------

The repair stage's first pass ended, after rerouting the repaired nets, with
setup at -0.015 ns and one antenna violation on the scan enable net net14583
(read -0.054 ns by the final stage). Extra diode and reroute rounds did not
clear the antenna: in the trial build s1 a diode was inserted four times on
the same net and the ratio stayed at 299.5 against 200, because each diode
joined above Metal2. The repair stage now takes a second round on the
extracted result when setup is below half the 0.08 ns margin or an antenna
is left: each antenna gate gets a buf_16 ahead of it, setup and hold are
repaired again, and only what changed is routed again. It also gained an
electrical round, as the ECO has, which s1 needed for one 316 fF driver.

.. list-table:: Frozen level, repair stage, slow corner setup and fast corner hold
   :header-rows: 1

   * - step
     - setup
     - hold
     - antenna
   * - routed, before repair
     - -0.729
     - +0.026
     - (repaired by two buffers)
   * - after the first pass
     - -0.015
     - +0.073
     - 1
   * - after the second round (6 cells added, 13 nets routed)
     - +0.129
     - +0.080
     - 0

Stage times: synthesis 32 s, placement 256 s, stitching 61 s, tree 104 s,
routing 1,315 s, repair 1,473 s (with the second round), final 42 s, ECO
663 s.

ECO level
---------

On the new base the rule-revision ECO resized 3,734 flops, added 35 cells
(12 in sign-off's count, which leaves antenna diodes out), removed none and
moved 302 start cells. Sign-off's share is 12.33% of the frozen database's
32,842 instances (limit 25%). After the change and extraction the stage read
setup +0.194 ns and hold +0.081 ns, with no electrical, DRC or antenna miss.
No spare cell changed, because every spare type is allowed by the rule
revision.

Fix level
---------

Revision B's patch (eco/revb/patch.sv) synthesised onto the spare types
gives 44 cells: 8 sg13g2_dfrbpq_2, 8 mux2, 6 NAND2, 8 NOR2, 9 inverters, 3
AOI21 and 2 OAI21. They were mapped onto 8 islands (spare_x1_y5, x1_y6,
x1_y9, x2_y5, x2_y6, x3_y5, x3_y6, x3_y7); the register file and holding
stages sit on the clk_reg flops of spare_x1_y5 and spare_x1_y6, the pending
and active copies on clk_video flops of spare_x2_y5 and spare_x2_y6. The
mapping table is build/cup_top_fix/reports/spare_map.txt. The change touches
92 nets, 44 of them new; the longest is the tap of reg_addr[2], 1,001 um
half-perimeter.

Routing with every other net held took three attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - islands
     - result
   * - 1
     - as mapped first, with spare_x0_y6 beside the register port
     - 2 violations beside spare_x0_y6 that name no held signal net, so the
       island is left out
   * - 2
     - mapped again without spare_x0_y6
     - 2 shorts on Metal2 between the new net revb.n09 and the held net
       _18122_, which covers a spare's pin
   * - 3
     - the same mapping, _18122_ routed again with the changed nets
     - 0 violations, 93 nets routed, 22.5 mm of wire, no other net changed

The extraction then showed two slew misses of 60 to 70 ps on the net that a
spare NOR2 of spare_x1_y9 drives to spare_x1_y6, about 600 um: that net now
runs through spare_x1_y9_buf (3 nets routed again). Three nets broke the
antenna rule (revb.buffer_0, the read data's old D net _00042_ and the reg_ack
tap net13193); each took the nearest free spare diode, 10 to 94 um away (3
nets routed again). No clock net and no supply net was routed again, and the
one held signal net that was, _18122_, is listed in
build/cup_top_fix/reports/fix_released_nets.txt. The stage's own extraction
on the revised kit read setup +0.167 ns, hold +0.051 ns at the fast corner,
no electrical or antenna miss, and all 194,255 instances of the start, fill
included, unchanged.

Spares used: 48 of 986 (the 44 patch cells, one buf_4 and three diodes).

.. image:: pictures/r11_fix_final.png
   :width: 360

The picture shows the fix level with fill left out: islands in green, the
spares that revision B uses in red.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, hold
     - power, IR drop
     - other figures
   * - cup_top
     - SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt, levels,
       faults, record (figures recorded)
     - +0.129 ns, +0.080 ns
     - 76.68 mW, 0.328%
     - worst capacitance 282.5 fF, clock slew 95.2 ps, 538,120 um2
   * - cup_top_eco
     - SIGNOFF PASS, 30 passed; not applicable: rebuilt, levels, faults,
       record (figures recorded)
     - +0.210 ns, +0.081 ns
     - 78.00 mW, 0.351%
     - frozen logic, pins, pin order and outline unchanged; cells_changed_pct
       12.33; 545,149 um2
   * - cup_top_fix
     - SIGNOFF PASS, 30 passed; not applicable: rebuilt, levels, faults,
       record (figures recorded)
     - +0.188 ns, +0.051 ns
     - 78.04 mW, 0.351%
     - frozen base layers, pins, pin order and outline unchanged (0 cells
       added, removed, resized or moved); nets_rerouted 95; equiv against
       revision B's synthesis and rtl against its RTL pass

The first run of cup_top_fix's sign-off stopped on a race: ``make
fix-checks`` rewrote build/revb while it read the RTL. The second listed the
holding register's crossing under names that the mapping had not yet fixed
and failed crossings; the configuration now names spare_x1_y5_ff0 and
spare_x1_y6_ff0, and the third run passed. The first sign-off of cup_top
passed too, but its record was lost when the copy was set to a new commit
while it ran, so cup_top was signed off once more with ``--record``.

Checks of the project on r11: make checks and make eco-checks pass but for
the spare reach, which is pending; make fix-checks passes (spare report with
52 of 58 islands still complete, no banned cell, scan shift through the nine
chains, four-state reset on revision B's RTL and netlist, clk_fab insertion
1.531 ns, hold buffers 1.85%, floorplan and pin-order table, and the held-net
router's bad case). make handoff was not run on r11.
