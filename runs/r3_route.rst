r3: whole pass with repair on extracted parasitics
==================================================

Run r3 builds cup_top from synthesis to GDS with the flow of commit b2077c3
(RTL of commit 686f845, ``make final``, eight threads) and is the first to go
through one whole ``signoff run signoff/cup_top.toml``. It differs from r2 in
four ways: the linestore holds one register for each set of macro pins that
always agree, a synchroniser's first stage is stitched just ahead of its
second stage, a new stage repairs the routed database on extracted
parasitics, and shift mode holds the resets released.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - clk_video
     - placed
     - clock tree
     - global route, before and after repair
     - routed and extracted, before and after repair
   * - setup WNS, slow (ns)
     - +0.764
     - +0.035
     - -1.680, +0.090
     - -0.896, +0.140
   * - hold WNS, fast (ns)
     - not run
     - +0.050
     - -0.126, +0.096
     - -0.039, +0.056
   * - slew and capacitance misses
     - 0
     - 0
     - not counted
     - 50, 18

From the flow's reports::

    place: 29055 cells (3965 buffers), cell area 455355 um2, utilisation 51.6%
    clk_fab insertion delay 1.435 ns at the slow corner (limit 2.7)
    stitch: 8 first stages each go just ahead of their second stage
    stitch: 43 buffers on long scan hops
    route: 0 DRC markers, 1 antenna violations
    round 1: 78 cells added, 18 resized, 96 moved or new, 181 nets routed again
    repair: setup 0.140052 ns, hold 0.0556 ns, 18 electrical, 0 DRC markers, 0 antenna violations
    final: 32052 cells, 510677 um2 without fill; 1108 hold buffers, 8041 um2,
    1.57% of the cell area (limit 8%)

The routing stage took 40 minutes and the repair 14. The repair's extraction
gives the same figures as sign-off's: on r2's database it read -1.526 ns of
setup, -0.055 ns of hold, 9 slew and 14 capacitance misses, against sign-off's
-1.537 ns, -0.057 ns, 9 and 14.

Repair after routing
--------------------

Extraction of the routed database showed the same kind of path as r2: logic of
the stream inputs and of the compensated fetch that the placer had put in the
west part of the middle gap, with its loads in band B below macro P0, so that
each net runs round the macro (about 1,300 um for 480 um of height). The
repair stage upsized and buffered those drivers, gave four clock pins over the
slew bar a buffer of their own and the one gate on a long Metal2 piece a
buffer with six times its gate area, and rerouted the 181 nets that changed.
The 18 misses left are on the same detoured nets, where a buffer placed on the
straight line lands over the macro. Extraction reorders the wires of some nets
into non-orthogonal segments that the router refuses (DRT-1010), so the
repair extracts in a session of its own.

.. image:: pictures/r3_final.png
   :width: 240

Sign-off
--------

One whole ``signoff run signoff/cup_top.toml --record`` ran on r3's files
(build/cup_top, 59 minutes, DRC 44 of them). Its verdict was SIGNOFF FAIL: 23
checks passed, electrical stayed open, and six failed. Five of the six failed
only on pending rows that r3 had cleared (setup, hold, removal, clock slew,
the antenna net, the synchroniser stitching, the rtl check and the missing
record), which the check reports until the row is removed. The sixth is
crossings: with the resets held released in shift mode, the configuration's
shift-mode entry for the resets matched no crossing. The entry was removed,
and crossings then passed on r3's files (``--only crossings``).

.. list-table::
   :header-rows: 1

   * - check
     - r2
     - r3
   * - setup, slow corner
     - -1.537 ns, 2 endpoints
     - +0.140 ns
   * - hold, fast corner
     - -0.057 ns, 21 endpoints
     - +0.058 ns
   * - removal, shift mode
     - -0.038 ns
     - not timed (resets held in shift); +0.216 ns in func at the fast corner
   * - slew and capacitance
     - 9 and 14 pins
     - 4 and 14 pins (worst 3.75 ns, 352 fF)
   * - clock-pin slew, typical corner
     - 372 ps on 7 pins
     - 93 ps, no pin over 150
   * - antenna
     - one net
     - no net
   * - crossings
     - a scan path out of a first stage
     - synchronisers pass; shift-mode reset entry unmatched (fixed after)
   * - rtl, equiv
     - rtl fails, equiv passes
     - both pass (10 of 14,102 rtl points on random runs)
   * - gatesim, drc, lvs, power, ir
     - r1's verdicts
     - pass; 72.5 mW, 0.30% drop on each rail, no DRC marker

From the run's log::

    PASS  drc          3 of 3 items passed, 2652 s
    PASS  lvs          10 of 10 items passed, 814 s
    OPEN  electrical   13 of 19 items passed, 172 s
            fail capacitance/func/slow_1p08V_125C: 14 pins over; worst place8929/X 352.1 fF (at most 300)
    SIGNOFF FAIL cup_top (not signed off): 23 passed; failed: rtl, crossings, antenna, slack, clocks, record; open: electrical

The figures of this run are in runs/signoff.csv. Left open: the 18 electrical
misses (signoff/pending). Not signed off.
