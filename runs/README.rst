Runs
====

One row per run that decided something. Slack is in ns at the slow corner
(setup) and the worse of both corners (hold), with the project's SDC, 5% OCV
and the specification's uncertainties; TNS is clk_video's. Overflow is the
global router's, DRC the detailed router's own count. Area is standard-cell
area without macros. Figures before sign-off extraction come from the flow's
own parasitics estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - p1
     - d8e21f2
     - placement (5_place)
     - +0.579
     - 0
     - not run
     - not run
     - not run
     - 456,140
     - p1_place.rst
   * - r1
     - d8e21f2 (netlist older than the frozen RTL)
     - final and sign-off
     - -1.591
     - -48.5
     - -0.048
     - 0
     - 0
     - 508,992
     - r1_route.rst
   * - r2
     - 5216f7f (frozen netlist)
     - final and sign-off (timing, logic, layout)
     - -1.537
     - -1.54
     - -0.057
     - 0
     - 0
     - 507,364
     - r2_route.rst
   * - r3
     - b2077c3 (RTL 686f845)
     - final and one whole sign-off run
     - +0.140
     - 0
     - +0.058
     - 0
     - 0
     - 510,677
     - r3_route.rst
   * - r5
     - d8f9a47 (RTL 686f845), returned to r3's flow in dc2a8ed
     - final, no sign-off run
     - +0.380
     - 0
     - -0.016
     - 0
     - 0
     - 521,729
     - r5_fill.rst
   * - r6
     - fe2e8d8 with r5's placement and a register-file region, not committed
     - placement (5_place), three attempts
     - -9.034
     - -1433
     - not run
     - not run
     - not run
     - 457,652
     - r6_region.rst
   * - r8
     - 3d45ff0 (RTL 686f845), clean clone
     - final, checks and one whole sign-off run, SIGNOFF PASS
     - +0.088
     - 0
     - +0.047
     - 0
     - 0
     - 513,357
     - r8_signoff.rst
   * - e1
     - fce1937, on r8's database in r8's checkout
     - rule-revision ECO and its sign-off, SIGNOFF PASS at cup_top_eco
     - +0.078
     - 0
     - +0.055
     - 0
     - 0
     - 520,448
     - e1_eco.rst
   * - r9
     - bec5928, clean clone
     - both levels from one make signoff, SIGNOFF PASS at cup_top and at
       cup_top_eco; a repeat of r8 and e1
     - +0.088 and +0.078
     - 0
     - +0.047 and +0.055
     - 0
     - 0
     - 513,357 and 520,448
     - r9_release.rst
   * - r10
     - 409f230, clean clone
     - release 1.0.1: both levels from one make signoff, SIGNOFF PASS at
       cup_top and at cup_top_eco, with repair margins and the ECO base read
       from the build
     - +0.131 and +0.113
     - 0
     - +0.061 and +0.071
     - 0
     - 0
     - 513,931 and 521,275
     - r10_release.rst
   * - s1
     - working tree before d608f83 (islands placed before port buffering)
     - trial build to cup_top_eco, fix stage tried on it; sign-off items
       only: one antenna and one capacitance miss at the frozen level
     - +0.234 (repair stage)
     - 0
     - +0.073
     - 0
     - 0
     - 531,939
     - r11_release.rst
   * - r11
     - b118b75 for the frozen and ECO stages, 4ef48b6 for the fix level
     - release 1.1: three levels with spare islands; see its record for how
       the build was run
     - +0.129, +0.210 and +0.188
     - 0
     - +0.080, +0.081 and +0.051
     - 0
     - 0
     - 538,124, 545,149 and 545,149
     - r11_release.rst
   * - r12
     - 59f3971
     - release 1.1.1: one clean make signoff, three levels, then make
       handoff
     - +0.083, +0.122 and +0.118
     - 0
     - +0.075, +0.081 and +0.080
     - 0
     - 0
     - 537,986, 545,113 and 545,113
     - r12_release.rst
   * - t1
     - edb6790
     - trial of cup_top_s's outline: placement and global route of revision
       B on the revised kit; density at most 52.1% a region, outline frozen
     - -0.444 (global routes, after repair_design)
     - -1.36
     - not judged (ideal clocks)
     - 0
     - not run
     - 474,250
     - t1_trial.rst
   * - t2
     - 2d2f1a0
     - cup_top_s's spare stage and final stage on a copy of its repaired
       database; no island needed, spare pins under other nets 57 to 0
     - +0.138
     - 0
     - +0.074
     - not run
     - 0
     - 534,664
     - t2_spares.rst
   * - r13
     - 08629d8, clean clone
     - release 1.2: one clean make signoff of four levels in 2 h 02 min 42 s,
       SIGNOFF PASS at cup_top, cup_top_eco, cup_top_fix and cup_top_s, then
       make handoff
     - +0.162, +0.171, +0.167 and +0.131
     - 0
     - +0.082, +0.078, +0.079 and +0.060
     - 0
     - 0
     - 538,485, 545,470, 545,470 and 534,705
     - r13_release.rst
   * - r14
     - 01e196a, clean clone
     - cup_top's route stage: GRT-0116 at the incremental global route after
       the first repair pass; stopped with cup_top_s in its route stage
     - -1.210 (global route, before repair)
     - -18.0
     - -0.202 (global route, before repair)
     - 0 at the first global route
     - not run
     - not measured
     - r16_release.rst
   * - r15
     - c09767a, clean clone
     - cup_top's route stage: EST-0104 after the full global route in the
       same session; cup_top_s to SIGNOFF PASS (29 checks)
     - +0.094 (cup_top_s)
     - 0
     - +0.011 (cup_top_s)
     - 0
     - 0
     - 541,061 (cup_top_s)
     - r16_release.rst
   * - r16
     - c4fc973 (cup_top), d457253 (ECO and fix), in r15's build folder
     - SIGNOFF PASS at cup_top (29 checks) and cup_top_eco (30 checks);
       cup_top_fix not built (fix stage failed in its third attempt)
     - +0.374 and +0.227
     - 0
     - +0.070 and +0.059
     - 0
     - 0
     - 539,200 and 546,312
     - r16_release.rst
   * - r17
     - dd142f7 (fix stage) on r16's cup_top_eco (d457253), in r16's build
       folder
     - cup_top_fix on the mended RTL: fix stage routed in its second
       attempt, SIGNOFF PASS (30 checks)
     - +0.221
     - 0
     - +0.059
     - not run (held routing)
     - 0
     - 546,312
     - r17_fix.rst
   * - r18
     - 5621087, clean clone (stages from dd142f7 and 326f9f3 in the same
       checkout, same inputs)
     - release 1.3: make signoff without --record, SIGNOFF PASS at all four
       levels, record passed at each; the fix stage failed twice before on
       its own scripts
     - +0.345, +0.133, +0.111 and +0.094
     - 0
     - +0.070, +0.062, +0.062 and +0.011
     - 0
     - 0
     - 539,214, 546,281, 546,281 and 541,061
     - r18_release.rst
   * - r19
     - ecfdfd2, clean clone
     - one uninterrupted make signoff without --record: cup_top, cup_top_eco
       and cup_top_s SIGNOFF PASS, cup_top_fix SIGNOFF PASS (31 checks); final
       databases byte for byte r18's
     - as r18
     - 0
     - as r18
     - 0
     - 0
     - as r18
     - r18_release.rst
   * - r20
     - 607cbcc to bdf9924, clean clone moved forward (stages with unchanged
       inputs taken from the same checkout)
     - release 1.4: all four levels laid out again from the mended reset
       crossings and signed off with --record, SIGNOFF PASS at each; faults of
       scan stitching, the fix stage's mapping and antenna remedies and
       cup_top_s's route gate mended on the way
     - +0.180, +0.013, +0.018 and +0.047
     - 0
     - +0.068, +0.075, +0.076 and +0.053
     - 0
     - 0
     - 544,687, 552,042, 552,042 and 543,331
     - r20_release.rst
   * - r21
     - 1abbc18, clean clone, empty folder, one make signoff
     - release 1.4 built again: cup_top and cup_top_s SIGNOFF PASS, cup_top_eco
       SIGNOFF FAIL (one macro pin over its slew limit), cup_top_fix not signed
       off (the fix stage stopped on an escaped name); cup_top's tree differed
       from r20's through the macros' handle order
     - +0.212, +0.045, not run and +0.047
     - 0
     - +0.071, +0.078, not run and +0.053
     - 0
     - 0
     - 544,687, 552,057, not run and 543,331
     - r21_release.rst
   * - r22
     - fbd5716, clean clone, empty folder, one make signoff
     - release 1.4.1: the three flow faults of r21 mended; new layouts at all
       four levels, SIGNOFF PASS at each with the record compared; make handoff passed (17 items at each level)
     - +0.176, +0.058, +0.045 and +0.025
     - 0
     - +0.068, +0.073, +0.074 and +0.063
     - 0
     - 0
     - 544,687, 552,035, 552,035 and 543,398
     - r22_release.rst
