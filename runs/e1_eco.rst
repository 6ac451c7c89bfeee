e1: rule-revision ECO on run r8's database
==========================================

Run e1 takes the frozen design of run r8 through the rule revision as the
level cup_top_eco. It ran in the same clean clone as r8, pulled to commit
fce1937: ``make eco`` found every frozen stage unchanged, built the revised
kit (``make eco-kit``) and ran eco/eco.tcl on build/cup_top/final/cup_top.odb
with eight threads in 26 minutes. ``make eco-checks`` and ``signoff run
signoff/cup_top_eco.toml --record`` followed.

The stage removes the fill, swaps every banned flop for its drive-2 twin,
times the design on the revised Liberty with parasitics extracted under the
revised rules, repairs what misses with allowed cells only, routes the nets
that changed and refills. The twin is one site wider than the drive-1 flop,
and the placement kept one free site on the right of each flop. A flop whose
free site lies on the other side, or whose neighbour was moved there by a
later repair, moves one site or is legalised nearby. The design had no delay
cell.

.. list-table::
   :header-rows: 1

   * - clk_video, revised kit, extracted
     - frozen design
     - drive-2 twins, before repair
     - after the change
   * - setup WNS, slow (ns)
     - -0.267
     - -0.133
     - +0.100
   * - setup TNS, slow (ns)
     - -1.880
     - -0.804
     - 0
   * - hold WNS, fast (ns)
     - +0.045
     - +0.011
     - +0.055
   * - slew and capacitance misses
     - 1
     - 1
     - 0

From the stage's report::

    swapped to an allowed twin, in place: 3479
    swapped to an allowed twin, moved one site: 127
    swapped to an allowed twin, legalised: 125
    144 cells new, moved or resized after the swap, 2821 nets routed again
    router DRC markers 0
    antenna violations 0
    change against the 32263 instances of the frozen design (limit 25% changed)
    added        48   0.15%
    removed       0   0.00%
    resized    3733  11.57%
    changed    3781  11.72%
    start cells moved: 254

The 8% more capacitance on Metal2 to Metal5 costs the frozen design 0.36 ns
of setup at the slow corner (+0.088 ns at r8's sign-off, -0.267 ns on the
revised kit), and the drive-2 flops win part of it back. Three nets over the
capacitance limit got a buffer of their own, and timing repair closed setup.

Project checks
--------------

``make eco-checks`` passed every item on the ECO's database: no banned
instance among 194,617 (the frozen database, with 3,731 sg13g2_sdfrbpq_1,
fails the same check), scan shift through all nine chains (402 to 407 flops,
and 514), the four-state reset check on the ECO's netlist (16 items, scan_out
left to the scan simulation), clk_fab insertion 1.464 ns at the latest of 514
flops on the revised kit (limit 2.7), 1,163 hold buffers at 1.62% of the cell
area (limit 8%), no delay cell, and the floorplan check with the pin-order
table (21 items).

.. image:: pictures/e1_final.png
   :width: 240

Sign-off
--------

``signoff run signoff/cup_top_eco.toml --record`` took 43 minutes, nearly all of
them in DRC and ended::

    SIGNOFF PASS cup_top_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - cup_top (r8)
     - cup_top_eco (e1)
   * - setup, slow corner (ns)
     - +0.088
     - +0.078
   * - hold, fast corner (ns)
     - +0.047
     - +0.055
   * - slew and capacitance pins over the limits
     - 0
     - 0 (worst 278.6 fF against 300)
   * - clock-pin slew, typical corner (ps)
     - 98.9
     - 102.0 (limit 150)
   * - power, workload at the typical corner (mW)
     - 72.54
     - 73.82
   * - static IR drop, worst rail
     - 0.302%
     - 0.324% (limit 3%)
   * - wire capacitance, slow corner (pF)
     - not recorded
     - 451.5
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - frozen logic, pins, pin order, outline
     -
     - 0 changes each
   * - cells added, removed, resized (of 31,474)
     -
     - 17 (0.05%), 0, 3,733 (11.86%); 254 start cells moved, 3,086 nets
       rerouted

The frozen check counts 17 cells added where the stage counts 48. The stage
counts antenna diodes, which the frozen check leaves out: its base of 31,474
is the stage's 32,263 less r8's 789 diodes. Placement is not
frozen, because 254 start cells moved (the twins that had no free site on
their right, and cells that legalisation moved for them); the floorplan check
holds the macros, pins and outline instead. As for r8, DRC did not check
density and took the SRAM macros as black boxes.
