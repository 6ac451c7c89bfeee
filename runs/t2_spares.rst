t2: spare islands of cup_top_s
==============================

Run t2 ran the spare stage of cup_top_s (``spares_late``, commit 2d2f1a0)
at four threads on a copy of the level's routed and repaired database, then
the final stage, and then the spare checks of ``make spares-s`` on the final
database. The repaired database was built before commit 2c61923, which
groups the repair stage's clock-slew buffers. The same stage was run on a
copy of cup_top's routed database, whose islands of the first pass leave
cells beyond the reach, to exercise the second pass.

Islands
-------

Placement put 46 islands of 782 cells in cup_top_s. Seven of them are the
register port's islands (spare_x0_y5 to spare_x0_y5g), whose NOR2, NAND2,
AOI21 and OAI21 lie 1.9 to 49.3 um from the nearest port buffer. The three
islands nearest the register file are among those seven, so seven islands
are on clk_reg. The other 39 cover the rest at 180 um.

.. code-block:: text

   pass area: 11267 um2 of spares, 2.11% of 534664 um2 standard-cell area with them (1 to 3), ...
   pass distance: 184.7 um from _25777_ to island spare_x1_y6, 0 cells beyond 200 um (at most 200), ...
   pass port: free within 150 um of the 35 buffers on 43 pins of the register port: 7 sg13g2_nor2_1
     (at least 7), 7 sg13g2_nand2_1 (at least 5), 14 sg13g2_a21oi_1|sg13g2_o21ai_1 (at least 3)

No cell of the repaired cup_top_s was beyond 200 um, so the second pass
added no island there. On cup_top it added three, for 33 cells beyond the
reach in the channel, mostly hold buffers:

.. list-table::
   :header-rows: 1

   * - figure
     - cup_top_s
     - cup_top
   * - islands of the first pass
     - 46 (7 at the register port)
     - 58
   * - islands of the second pass
     - 0
     - 3 (for 29, 3 and 1 cells)
   * - worst reach before and after
     - 184.7 um, 184.7 um
     - 291.7 um, 188.8 um
   * - spare pins under another net: repaired, islands routed, after
     - 57, 57, 0
     - 50, 51, 0
   * - nets routed again round the obstructions
     - 54
     - 48
   * - setup WNS before and after (clk_video, slow)
     - +0.139, +0.138 ns
     - +0.083, +0.083 ns
   * - hold WNS before and after (clk_video, fast)
     - +0.074, +0.074 ns
     - +0.075, +0.075 ns
   * - slew or capacitance violations, router and antenna violations
     - 0
     - 0
   * - stage time, four threads
     - 10 min 18 s
     - 19 min 44 s

The new leaves of cup_top tap tree nets 190 to 278 um from their islands,
since the channel holds no clk_video sink; the 13 clock pins on the new
leaves and the tapped nets read at most 0.054 ns of slew. The final stage of
cup_top_s then reported +0.138 ns setup and +0.074 ns hold from its own
extraction.

Spare pins
----------

The first pin round added the obstructions in the session that had routed
the islands and left 46 of 51 pins covered on cup_top: the router had read
the design at its first route and never saw the obstructions. The round then
moved to a session of its own. There, obstructions that only left the own
net's shapes open shorted 108 times against tie nets that were themselves
over another spare pin and had lost their wires, so windows were taken from
the wires before any was removed. That run on cup_top_s left one pin
covered: the obstruction over spare_x4_y7_ff1/CLK had come within spacing of
clknet_leaf_216, the router moved it and the pin's own clock net, and
clknet_leaf_216 took the window. With every obstruction one spacing clear of
all shapes left in place, the round ends at 0 on both designs.

On the final database of cup_top_s the spare report passed its nine items,
the pin check passed, and each bad case failed as it must:

.. code-block:: text

   FAIL distance: 335.2 um from release_buffer.entry\[303\]$_DFF_PN0_ to island spare_x3_y4, 3908 cells beyond 200 um ...
   FAIL port: ... 0 sg13g2_nor2_1 (at least 7), 7 sg13g2_nand2_1 (at least 5), ...
   FAIL spare_pins: 1 of 1288 input pins of 782 spare cells under another net's wire, 1 nets over them, ...
   the check refuses _00000_ over spare_x6_y2_nor/A and accepts the tie's own wire over spare_x6_y2_nand/A

Not checked
-----------

The stage was run by its command under the level's settings, not through
make and its stamps, and at four threads where the level builds at six. The
second pass was not exercised on cup_top_s, whose repaired database needed
no island. Sign-off was not run on this build.
