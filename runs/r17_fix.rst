Run r17: cup_top_fix on the mended RTL
======================================

cup_top_fix, revision B on the spares of cup_top_eco with metal and vias
only, built on r16's cup_top_eco (commit d457253, runs/r16_release.rst) by
the fix stage of commit dd142f7, and signed off. The other three levels were
not built again in this run.

Where it started
----------------

In r16 the fix stage stopped in its third attempt: after two routing
attempts it had left out five whole islands (spare_x0_y6, spare_x0_y9,
spare_x1_y5, spare_x2_y5, spare_x2_y6), two of them among the three that
carry clk_reg spare flops, and the new mapping found no free clk_reg flop
for patch cell _70_. Read again from r16's saved attempt 2 (its database
and router report), the six violations that remained were three pairs of
Metal2 shorts, each at the output pin of one chosen spare under a held clock
leaf wire:

.. list-table::
   :header-rows: 1

   * - spare (pin)
     - patch net
     - held clock net
   * - spare_x2_y5_inv1 (Y)
     - revb.n12
     - clknet_leaf_54_clk_video_regs
   * - spare_x2_y6_mux0 (X)
     - revb.n05
     - clknet_3_5__leaf_regs.gate_pending.gated_clk
   * - spare_x2_y6_nand (Y)
     - revb.n26
     - clknet_3_5_0_field_ctrl.settings_clk

The old rule left out every spare of each island in use within 5 um of a
violation, in every attempt, also beside violations whose held signal nets
were then routed again; and a new mapping emptied the list of held nets to
route again.

The change (dd142f7)
--------------------

eco/fix_avoid.tcl reads each violation with its nets. A held signal net in
it is routed again with the changed nets in every later attempt, also after
a new mapping. Where a violation has no such net, the spares in use whose
pins on its changed nets lie within 0.5 um of it are left out one by one;
only where no such pin lies at it are the islands beside it left out, as
before. eco/fix.sh maps again when the list of spares left out grew, routes
again when only the held nets grew, and stops when a violation names nothing
new. Run on r16's saved attempt 2, the script leaves out spare_x2_y5_inv1,
spare_x2_y6_mux0 and spare_x2_y6_nand and no island.

The fix stage
-------------

``make -o eco -o revb-synth fix`` in r16's checkout (moved to dd142f7) and
build folder, so that cup_top_eco (r16, d457253) and revision B's synthesis
were taken as built; the stage's own inputs changed, so it ran in full. It
took 1,000 s at eight threads.

- Attempt 1: the same mapping as r16 (44 patch cells on eight islands, 91
  nets, estimate 16,400 um) ended with 16 violations: four held signal nets
  (net13730, _03123_, _16463_, net12551) and the three spare pins above.
  The three spares were left out and the four nets kept for routing again.
- Attempt 2: the new mapping (estimate 17,048 um; spare_x3_y4 in place of
  spare_x1_y3; 92 nets, 44 new, the longest revb.n19 at 882.8 um
  half-perimeter) routed with the four held nets in 82 s: 0 violations,
  19,891.9 um of wire, no net outside the list changed.
- Antennas: two nets over the ratio on Metal3. revb.n18 (208.64 at
  spare_x1_y6_nand/A) took the spare diode spare_x1_y6_diode, 16.6 um away;
  revb.n15 (220.05 at spare_x2_y5_aoi/B1) was routed again from Metal4 up.
  The next round found none.
- The stage's gate: setup +0.221 ns, hold +0.059 ns in its own extraction on
  the revised kit, 0 electrical, antenna, router or base-layer violations
  (194,290 instances of the start, none changed).

The patch's flops: regs.file_mode[0], regs.file_mode[1], regs.hold_mode[0]
and regs.hold_mode[1] on clk_reg spares of spare_x0_y6 and spare_x1_y6;
regs.config_detect_mode[0..1] and field_ctrl.detect_mode[0..1] on clk_video
spares of spare_x2_y5, spare_x2_y6 and spare_x3_y4. The whole mapping is the
stage's report spare_map.txt (not committed; ``make fix`` writes it).

.. image:: pictures/r17_fix_final.png
   :width: 360

The picture shows the fix level: the spares in use (red) in the west half of
the middle band, at the port and in the channel, the other islands green.

Checks and sign-off
-------------------

``make -o fix -o eco-checks fix-checks`` passed: the held-route bad case,
spare report, banned cells, scan shift, revision B's four-state reset on
the design and the layout netlist, targets, the floorplan check, the fix
gate's bad case, and the crossing names written from the database
(hold_mode_0 and hold_mode_1 on spare flops of spare_x1_y6 and spare_x0_y6)
with both of their bad cases failing as they must. The eco-checks of r16
were not run again.

``make -o fix-checks signoff-fix SIGNOFF_FLAGS=--record``, with the sign-off
run's cores taken from a slot folder of its own, since run r18 held the
machine's slots: SIGNOFF PASS cup_top_fix, 30 checks passed; not applicable:
rebuilt, levels, faults and record (figures written with --record).

.. list-table::
   :header-rows: 1

   * - figure
     - cup_top_fix (r17)
     - cup_top_fix (r13, before the mend)
   * - setup slack, slow corner (ns)
     - +0.221
     - +0.167
   * - hold slack, worst corner (ns)
     - +0.059 (fast)
     - +0.079 (fast)
   * - power (mW)
     - 78.31
     - 78.08
   * - static IR drop, worse rail
     - 0.360% (4.32 mV)
     - 0.351% (4.21 mV)
   * - standard-cell area (um2)
     - 546,312
     - 545,470
   * - placed cells
     - 33,666
     - 33,687
   * - wire length (um)
     - 2,585,141
     - 2,549,491
   * - DRC time at sign-off (s)
     - 1,314
     - 1,344

The r13 column is that run's record (runs/r13_release.rst). The rows that
runs/signoff.csv held for cup_top_fix until this run were r11's.

cells_added, cells_removed, cells_resized and cells_moved against
cup_top_eco are 0, as the metal-only rule asks.

What is left
------------

- The spares' pins are still not kept free of clock wires by the base flow;
  the stage now steers round them a spare at a time.
- The new rule was met once here (three spares, one remapping); a violation
  away from any spare pin still leaves out whole islands.
- The eco-checks and cup_top's checks were taken from r16, not run again.
