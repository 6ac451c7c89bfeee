r9: both levels from one clean make signoff
===========================================

Run r9 is one ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit bec5928, with build/ a link to an empty folder under /var/cache and
eight threads. In one make it built the frozen level from synthesis to GDS,
ran the project's own checks (``make checks``), built the revised kit, ran the
rule-revision ECO on the frozen routed database (``make eco``), ran the
project's checks on the ECO (``make eco-checks``), and then signed off both
levels: ``signoff run signoff/cup_top.toml --record`` and ``signoff run
signoff/cup_top_eco.toml --record``. The whole make took 184 minutes (15:28 to 18:33).

No flow change was tried in this run. Its purpose is the hand-off condition
that one ``make signoff`` from a clean checkout builds and signs off both
levels; until now the frozen level (run r8 at 3d45ff0) and the ECO (run e1 at
fce1937) had been two steps in one checkout.

Repeatability
-------------

The frozen stages' scripts did not change between 3d45ff0 and bec5928, and
the ECO stage's script did not change after fce1937. r9 repeated r8 and e1
exactly: the final netlists of both levels are byte for byte those of r8 and
e1, the DEF files differ only in their date lines, the GDS files only in the
time stamps of their structures, and the flow's reports and the layout
pictures are the same. The figures below are therefore r8's and e1's, now
made by one make.

From the flow's reports::

    place: 29055 cells (3965 buffers), cell area 455355 um2, macro area 2113338 um2, core 4973504 um2, utilisation 51.6%
    route: 181 buffers at the channel corners of the dead gaps
    route: 0 DRC markers, 1 antenna violations
    final: 32255 cells, 513357 um2 without fill; 1151 hold buffers, 8353 um2, 1.63% of the cell area (limit 8%)
    eco: setup 0.099993 ns, hold 0.054901 ns, 0 electrical, 0 DRC markers, 0 antenna violations, 11.72% of instances changed

The ECO stage's own share (11.72%) counts against 32,263 instances, fill
left out but antenna diodes in; sign-off's frozen check counts 31,474
(antenna diodes left out too), and the goals use that count.

Stage times: synthesis 54 s, placement 411 s, stitching 126 s, clock trees
203 s, routing 2,342 s, repair 900 s, final 88 s, ECO 1,518 s.

Project checks
--------------

``make checks`` on the frozen level and ``make eco-checks`` on the ECO passed
every item, and each bad case failed as it must:

.. list-table::
   :header-rows: 1

   * - check
     - cup_top
     - cup_top_eco
   * - four-state reset (scripts/xcheck)
     - 17 passed, RTL and netlist
     - 16 passed on the final netlist (scan_out left to the scan simulation)
   * - scan shift, nine chains
     - 402 to 407 flops, and 514
     - the same
   * - clk_fab insertion, slow corner, extracted (at most 2.7 ns)
     - 1.432 ns
     - 1.464 ns (revised kit)
   * - hold buffers (under 8% of cell area)
     - 1,151, 1.63%
     - 1,163, 1.62%
   * - delay cells, banned cells
     - no delay cell; 3,731 drive-1 flops, which the banned-cell check fails
     - none of 194,617 instances
   * - floorplan and pin-order table
     - 21 passed
     - 21 passed

Sign-off
--------

The frozen level's run took 42 minutes and ended::

    SIGNOFF PASS cup_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO level's run took 41 minutes and ended::

    SIGNOFF PASS cup_top_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - cup_top
     - cup_top_eco
   * - setup, slow corner (ns)
     - +0.088
     - +0.078
   * - hold, fast corner (ns)
     - +0.047
     - +0.055
   * - slew and capacitance pins over the limits
     - 0 (worst 280.5 fF against 300)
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
   * - cell area (um2)
     - 513,357
     - 520,448
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - frozen logic, pins, pin order, outline
     -
     - 0 changes each
   * - cells added, removed, resized (of 31,474)
     -
     - 17 (0.05%), 0 (0%), 3,733 (11.86%); 254 start cells moved

DRC took 42 and 40 minutes of the two runs. Both runs note that density was
not checked and that the SRAM macros are black boxes to DRC and LVS; the rtl check compares with scan_en and scan_mode
low, and 10 of its 14,102 compare points rest on 20,000 random cycles rather
than a proof. With ``--record`` the run wrote runs/signoff.csv for both
levels; it equals the file recorded by r8 and e1 (no line differs).

.. image:: pictures/r8_final.png
   :width: 240

.. image:: pictures/e1_final.png
   :width: 240

The pictures of r9 (the frozen level left, the ECO right) are byte for byte
those of r8 and e1, so they are not committed again.

Hand-off views and the release commit
-------------------------------------

After r9, the same checkout was pulled to commit 19f82db, the commit that
records r9 and names release 1.0. Between bec5928 and 19f82db the hand-off's
timing models gained VDD and VSS as pg_pins, ``make eco-checks`` gained the
base-count check of the change-share goals, and documents changed. There,
``make eco-checks`` found every stage, the ECO included, unchanged, and passed
every check again, the new one included (31,474 instances, and its bad case
failed). ``make handoff`` wrote and checked both levels' views: GDS, LEF
abstract, Liberty models at three corners with VDD and VSS as pg_pins, both
netlists, SPEF per corner and SDC per mode. The check passed all 17 items on
each level, and the damaged copy of the frozen level's views failed on all
five of its faults.
