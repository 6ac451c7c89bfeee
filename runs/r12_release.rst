Run r12: release 1.1.1, one clean make signoff
==============================================

Run r12 is one plain ``make signoff`` of commit 59f3971 on this machine kind
(15 cores, 47 GB, eight threads a stage), from a fresh clone with build/ a
link to an empty folder under /var/cache. It ran for 2 h 06 min 31 s of wall time and
ended with SIGNOFF PASS at all three levels. ``make handoff`` followed on the
same build. A development build came first, in another folder under /var/cache: its
frozen and ECO stages from commit e5ca976, whose inputs of those stages equal
59f3971's, and its fix stage from commit 9f36134, whose fix-stage inputs
equal 59f3971's. The repair stage's figures, the fix stage's mapping table
and its summary were the same in both builds, and a sign-off run of the
development build's fix level passed too (31 checks).

Why release 1.1 failed on a clean build
---------------------------------------

The release check of 1.1 (e5ca976) on another machine of this kind built the
frozen level with setup +0.083 ns and hold +0.075 ns after the repair
stage's second round, against run r11's +0.129 ns and +0.080 ns, and the fix
stage then mapped revision B differently from r11. Three changed nets broke
the antenna rule. The stage joined each to the nearest free spare diode, and
for revb.n28, a NOR2 output on spare_x3_y5 that drives AOI21 gates on
spare_x2_y6 and spare_x3_y6 about 280 um away, that was the diode of
spare_x4_y7, 211.6 um from the gate at fault, because the diode of
spare_x3_y6 had gone to another net. The diode's own wire added to the same
Metal3, and the ratio stayed at 282.26 against 200:

::

    Net: revb.n28
      Pin:   spare_x3_y6_aoi/A2 (sg13g2_a21oi_1)
        Layer: Metal3
          Cumulative area ratio:  282.26
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

The stage printed ``1 antenna violations`` and returned success, so make went
on to the sign-off runs, and cup_top_fix failed its antenna item.

Frozen and ECO levels
---------------------

Both levels' stages are unchanged from release 1.1, and this machine gave the
release check's figures exactly: the repair stage took its second round and
ended at setup +0.082604 ns and hold +0.075114 ns at the stage's own
extraction, in both r12 and the development build.

.. image:: pictures/r12_final.png
   :width: 360

The picture shows cup_top of r12 after the final stage.

.. list-table:: Stage times of r12 (s)
   :header-rows: 1

   * - synthesis
     - placement
     - stitching
     - tree
     - route
     - repair
     - final
     - ECO
     - fix
   * - 31
     - 171
     - 56
     - 93
     - 1,361
     - 1,134
     - 51
     - 1,480
     - 1,429

Fix level
---------

The patch is the same 44 cells (8 sg13g2_dfrbpq_2, 8 mux2, 6 NAND2, 8 NOR2,
9 inverters, 3 AOI21 and 2 OAI21). The mapping now costs each patch net as
the rectilinear spanning tree over its patch pins, with the pins that a hook
net keeps in the base counted as one point, and improves it by single moves,
swaps and moves of an island's whole group. On the first mapping it cut the
estimate from 18,636 um (first choices) to 16,006 um, and attempt 1 added
18.6 mm of wire, where the release check's attempt 1 added 21.2 mm.

Routing with every other net held took three attempts, as in r11 and in the
release check:

.. list-table::
   :header-rows: 1

   * - attempt
     - mapping
     - result
   * - 1
     - 8 islands, spare_x0_y6 beside the register port among them
     - 2 violations beside spare_x0_y6 that name no held signal net, so the
       island is left out; 18,571 um of wire added
   * - 2
     - mapped again without spare_x0_y6 (estimate 18,864 um)
     - 2 violations with the held net _16432_, which covers a spare's pin
   * - 3
     - the same mapping, _16432_ routed again with the changed nets
     - 0 violations, 83 nets routed, 21,878 um of wire added, no other net
       changed

The extraction after attempt 3 showed two slew misses on revb.n19, the NOR2
output of spare_x0_y9 (y = 1,939 um) that runs to spare_x1_y6 (y = 1,395 um),
and clk_reg's slow-corner setup at 0.311 ns against its 9.8765 ns bound on
the holding register. The net now runs through spare_x0_y9_buf, 18.9 um
from its driver (3 nets routed again), after which clk_reg's setup read
3.244 ns. One net broke the antenna rule, and the rule took its second
remedy, since no free diode lay within 30 um of the gate:

::

    round 1  revb.n23   spare_x3_y6_nor/B   Metal3   272.46  routed again from Metal4 up

The route from Metal4 up was 2.5 um shorter than the one it replaced, and the
second round found no net over the ratio. The stage's summary and gate:

::

    worst setup slack 0.100344 ns
    worst hold slack 0.079513 ns
    electrical violations 0
    antenna violations 0
    route violations 0
    base layers: 194262 instances of the start, 0 changed
    pass fix_gate: setup 0.100344, hold 0.079513, electrical 0, antenna 0, route 0, base_layers 0

Spares used: 45 of 986 (the 44 patch cells and one buf_4); no diode.
nets_rerouted: 93. make fix-checks wrote
``hold_mode_0 = "spare_x1_y5_ff0"`` and ``hold_mode_1 = "spare_x1_y6_ff0"``
into build/cup_top_fix/fix_crossing.toml and passed the configuration
against the database; both bad cases failed as they must.

The mapping still spreads the patch. The register-port decode needs seven
NOR2, five NAND2 and three AOI21 or OAI21 beside the port taps, and the
islands near the port are few, because the west macros leave only the
channel between them. Measured from the tap of reg_addr[2] (the input buffer
at x = 12 um, y = 1,256 um), the nearest islands are spare_x0_y6 at 156 um,
spare_x1_y5 at 356 um, spare_x1_y6 at 481 um, spare_x2_y5 at 554 um and
spare_x2_y6 at 622 um, each with one NOR2 and one NAND2, and spare_x0_y6 is
left out after the first attempt. Decode cells therefore sit on spare_x0_y9,
spare_x3_y6 and spare_x3_y7, and the longest estimated patch net is
revb.write_control (909 um). The cost now weighs each net's length, but it
cannot create spares where none are.

.. image:: pictures/r12_fix_final.png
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
     - SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, levels,
       faults; record 18 of 18 within tolerance
     - +0.083 ns, +0.075 ns
     - 76.69 mW, 0.329%
     - 537,986 um2, clock slew 95.2 ps; DRC 1,402 s
   * - cup_top_eco
     - SIGNOFF PASS, 31 passed; not applicable: rebuilt, levels, faults;
       record 19 of 19 within tolerance
     - +0.122 ns, +0.081 ns
     - 78.01 mW, 0.351%
     - cells_changed_pct 12.331 of 32,844 (3,734 resized, 16 added, none
       removed, 300 moved); 545,113 um2; DRC 1,520 s
   * - cup_top_fix
     - SIGNOFF PASS, 31 passed; not applicable: rebuilt, levels, faults;
       record 18 of 18 within tolerance
     - +0.118 ns, +0.080 ns
     - 78.05 mW, 0.351%
     - frozen base layers, pins, pin order and outline: 0 changes;
       nets_rerouted 93; equiv and rtl 319 of 319 outputs equal; antenna 0
       nets; crossings 8 of 8; DRC 1,398 s

No figure moved beyond the record's tolerance, so runs/signoff.csv was not
rewritten. The three sign-off runs overlapped: cup_top's ran while the ECO
stage built, and cup_top_eco's while the fix stage built. cup_top_fix's
sign-off began at 1 h 44 min and the whole run ended at 2 h 06 min 31 s
(time(1) gave a peak resident set of 5.0 GB).

Beside the release check of 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r11 (1.1)
     - release check of 1.1
     - r12 (1.1.1)
   * - cup_top setup, hold (ns)
     - +0.129, +0.080
     - +0.083, +0.075
     - +0.083, +0.075
   * - cup_top_eco setup, hold (ns)
     - +0.210, +0.081
     - +0.122, +0.081
     - +0.122, +0.081
   * - cup_top_eco cells_changed_pct
     - 12.33
     - 12.331
     - 12.331
   * - cup_top_fix setup, hold (ns)
     - +0.188, +0.051
     - +0.112, +0.079
     - +0.118, +0.080
   * - cup_top_fix nets_rerouted
     - 95
     - 95
     - 93
   * - cup_top_fix antenna
     - pass
     - fail (revb.n28, 282.26)
     - pass
   * - wall time of the whole build and sign-off
     - not one run
     - 5 h 00 min
     - 2 h 06 min 31 s

Checks of the project in r12: make checks, eco-checks and fix-checks
pass, with every bad case failing as it must, but for the spare reach, which
stays pending (291.7 um, 33 cells beyond 200 um, as in r11). The fix level's
spare report keeps 52 of 58 islands complete; scan shift passes on all nine
chains; clk_fab insertion reads 1.478, 1.511 and 1.519 ns and hold buffers
1.87%, 1.86% and 1.86% at the three levels. ``make handoff`` on the r12 build
is given below.

``make handoff`` then ran on the same build in 181 s and wrote the views of
all three levels, cup_top_fix's included, which release 1.1 had not done.
The hand-off check passed on each level (GDS, both SDCs, SPEF at three
corners, abstract with 745 pins, Liberty at three corners with clock to
output ordered fast, typical, slow, and both netlists; for cup_top_fix
32,860 logical and 194,262 physical instances), and refused the damaged
copy, naming each of its five faults:

::

    pass netlist_logical: cup_top.v: 32860 instances, as the database without sg13g2_antennanp sg13g2_fill_1 ...
    pass netlist_physical: cup_top.physical.v: 194262 instances, as the database holds
    the hand-off check refuses the damaged hand-off

CI (.ci/run, with an empty HOME under env -i) on 59f3971 passed its 19
steps; the commit that records this run changes only doc/, runs/ and the
README.
