Runs r14 to r16: the register-crossing mend at four levels
==========================================================

The RTL change of commit 61619f9 (rtl/cup_regs.sv: an acknowledged
CONTROL.clear survives a register reset, and neither reset changes a holding
register under a transfer) and the constraint of its new synchroniser
(01e196a) were laid out at all four levels. Three runs on this machine kind
(15 cores, 47 GB), each started from a fresh clone with build/ a link to an
empty folder under /var/cache, with ``SIGNOFF_FLAGS=--record``, since the
RTL changed.

The failing test
----------------

The clear test at the end of test=reset_other (Macerata-CUP testbench,
section Clear test), run with Verilator on the RTL before 61619f9 and the
bench of 61619f9, revision A (revision B, as eco/revb/rtl.patch applies it,
fails on the same reads with the same values, 80 ns later)::

    BENCH FAIL at 36885.173 ns: read of 14 gave 00000054, expected 00000000
    BENCH FAIL at 36945.173 ns: read of 18 gave 00000005, expected 00000000
    status at clear, then a register reset 0.0 ns after reg_ack: ...
    BENCH FAIL at 40765.173 ns: read of 14 gave 00000059, expected 00000000
    BENCH FAIL at 40825.173 ns: read of 18 gave 00000006, expected 00000000
    status at clear, then a register reset 3.0 ns after reg_ack: ...
    BENCH FAIL at 68105.173 ns: read of 14 gave 00000007, expected 00000000
    BENCH FAIL at 68165.173 ns: read of 18 gave 00000001, expected 00000000
    status at clear, then a register reset 0.0 ns after reg_ack, behind a transfer: ...
    BENCH FAIL: 6 errors

From 61619f9 on, all twelve runs pass in both revisions. sign-off's bench,
coverage and mutant checks passed on both revisions (29 of 30 and 20 of 20
mutants caught, the survivor as before: blend.fit_motion_target's reset),
the hand-made mutants gave 11 mutants, 7 killed and 4 equivalent, and
``signoff run --early`` passed on the placed database of 01e196a.

r14: cup_top's route stage stops
--------------------------------

Commit 01e196a, a plain ``make signoff SIGNOFF_FLAGS=--record``, started
11:32. cup_top's route stage stopped at 12:03 with GRT-0116 at the
incremental global route after the first repair pass, so cup_top,
cup_top_eco and cup_top_fix were not built; the run was stopped at 12:47,
with cup_top_s in its route stage.

- The first global route had no overflow (16.44% usage). The hold repair of
  the first pass then spent 560 iterations: about 350 on
  linestore.row_read's scan input (-0.158 ns throughout) and the rest on
  B_DIN pins of linestore.store[6] (-0.081 ns left), and the cell count grew
  from 32,061 to 32,815.
- A control build of commit 9c8a1e8 (the RTL before the mend, r13's inputs)
  on this machine, to the same point: its first-pass hold repair also chased
  store[6]'s B_DIN pins, for 590 iterations and 121 buffers (-0.289 ns left
  in the pass's own estimate), its incremental route passed, and after both
  passes the global-route timing read setup +0.008 ns and hold +0.100 ns.
  The chase is the flow's, not the mend's; only the failed incremental
  route is new.
- On r14's database at the failed reroute, a full ``global_route`` passed
  with no overflow on any layer (16.55% usage).

r15: the full global route in the same session
----------------------------------------------

Commit c09767a catches the failed incremental route and routes the whole
design globally again in the same session. A plain ``make signoff
SIGNOFF_FLAGS=--record``, started 12:47. Its stages up to the tree were
byte for byte r14's at both levels (the databases' checksums agree). The
fallback ran and routed with no overflow, but the second repair pass then
stopped with EST-0104 (inconsistent parasitics state): the failed route had
left the estimator's changed nets unresolved. cup_top, cup_top_eco and
cup_top_fix were again not built. cup_top_s, whose incremental routes both
passed, went on in r15 to sign-off.

r16: the new session
--------------------

Commit ddb7127 splits the route stage (flow/route.tcl up to its first global
route, flow/route_rest.tcl from the repair passes on) and, where an
incremental route stops, saves the database and goes on in a new OpenROAD
session (flow/route_resume.tcl). On r14's saved database that session first
stopped with EST-0104 as well, because its estimate before the antenna
repair recorded the repair's changes; c4fc973 leaves the estimate out there.
The session then repaired the second pass (30 setup endpoints, 26 hold
buffers), its incremental route passed, and the global-route timing read
setup +0.016 ns and hold +0.092 ns before detailed routing.

Run r16 began as ``make signoff-top signoff-eco signoff-fix
SIGNOFF_FLAGS=--record`` of c4fc973 in r15's checkout and build folder,
started 13:36 while r15 finished cup_top_s. Without -j that make ran one
target at a time, so it was stopped during cup_top's sign-off and the
levels went on as below. cup_top's stages from synthesis to the tree found their
inputs unchanged and were taken from r15; every later stage of cup_top, the
ECO and the fix stage were built in r16. cup_top_s was not built again at
c4fc973: its route stage would run the same commands, since the commits
after c09767a change only what follows a failed incremental route, which its
build did not meet.

cup_top's route stage in r16
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: pictures/r16_final.png
   :width: 360

The picture shows cup_top after the final stage: the logic in the channel
and in the west half of the two middle bands, the two bus stages (green) in
the channel, and the east half of the bands nearly empty, as in earlier
builds.

The first pass stopped at its incremental route as in r14, 21 minutes in;
the new session routed the whole design again with no overflow, took up the
first pass's antenna repair (239 violations to 0) and ran the second pass,
whose incremental route passed. The stage's global-route timing (its own
estimate):

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
   * - first global route, before repair
     - -1.210
     - -0.202
   * - after the second pass, in the new session
     - +0.016
     - +0.092

Detailed routing then ended with 0 DRC markers and 0 antenna violations;
the stage took 1,702 s. The repair stage (728 s) ended at setup +0.374 ns and
hold +0.073 ns in its own extraction.

The ECO in r16
~~~~~~~~~~~~~~

The ECO stage of c4fc973 stopped within a minute: one driver of the frozen
level (_30216_, slew 2.504 ns against its limit of 2.507 ns) was within 10%
of its limit, and the buffer that the ECO gives such a driver was to be
named electrical_0, the name of one of the frozen level's own repair
buffers, so the database returned no instance. Commit da96676 numbers the
ECO's buffers after the frozen level's; on the same frozen database the
step then passed. The ECO at da96676 then stopped at its legality check: the
bus-stage flop fabric_pipe.first_stage[248] stood at its region's east edge,
and its drive-2 twin grew east past the region in place. Commit 34ac7b7 keeps
a region's member inside its region and other cells out of exclusive
regions in the twins' fit test; the legalisation then passed. That ECO ran
to the end in 596 s but read setup -0.033 ns (TNS -0.082 ns) in its own
extraction, where its repair had read +0.102 ns at linestore.a_addr[33]; the
frozen design itself read -0.032 ns on the revised kit before any change.
Its sign-off and the fix stage built on it were stopped. Commit d457253
repairs the ECO's setup to 0.2 ns instead of 0.1 ns (specification, section
Closure margins). The ECO and fix stages and their checks ran again at
d457253 (``make -k -j8 -o revb -o eco-kit -o checks eco-checks fix-checks``,
so that build/revb and build/eco_kit were not written again under
cup_top_s's sign-off run, and cup_top's checks, already passed at
c4fc973, not repeated). r16's sign-off runs of cup_top (at c4fc973) and
cup_top_eco (at d457253) each ran from a clone of its commit with build/
linked to the same build folder, so that each --record wrote its own copy
of runs/signoff.csv; their rows, and cup_top_s's from r15, were merged into
the repository's file. cup_top_fix's rows were older ones (r11's, as
run r17 found when it renewed them).

cup_top_s in r15
~~~~~~~~~~~~~~~~

.. image:: pictures/r15_s_final.png
   :width: 360

The picture shows cup_top_s after the final stage: the channel filled from
band A to band B, the middle gap filled to about four fifths of its width,
and the east halves of bands A and B nearly empty.

Its stages took 27 s (synthesis), 155 s (placement), 62 s (stitching), 94 s
(tree), 4,195 s (route: both incremental routes passed; the first pass's
hold repair ran as long as cup_top's), 572 s (repair: setup +0.095 ns and
hold +0.013 ns after its second round, in its own extraction), 548 s (spare
pass: no island added, 73 spare input pins under 68 other nets, routed again
to 0) and 43 s (final). The project's checks of the level (make checks-s)
passed: no banned cell in any saved database, the floorplan check (25
items), the integration notes equal to the committed ones, clk_fab insertion
1.445 ns, hold buffers 2.33% of the cell area (1,725), the spare report
(48 islands, 2.17% of the cell area, reach 178.8 um, at the port 7 NOR2, 7
NAND2 and 14 AOI21 or OAI21), the spare-pin check (0 of 1,344 pins covered),
scan shift through the nine chains and the four-state reset check on the
final netlist.

The worst hold path at sign-off runs from linestore.luma_write_data[18] to
B_DIN[18] of linestore.store[6] (+0.011 ns at the typical corner, +0.015 ns
at the fast one), the macro pins whose hold the route stage's first pass
chased; the worst setup path runs from field_ctrl.pair[1] to
linestore.a_addr[27] (+0.094 ns, slow corner).

Sign-off figures
----------------

.. list-table:: Sign-off of the four levels
   :header-rows: 1

   * - figure
     - cup_top (r16)
     - cup_top_eco (r16)
     - cup_top_fix (r16)
     - cup_top_s (r15)
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - not built (fix stage failed)
     - SIGNOFF PASS, 29 checks
   * - setup slack, slow corner (ns)
     - +0.374
     - +0.227
     - not measured
     - +0.094
   * - hold slack, worst corner (ns)
     - +0.070
     - +0.059
     - not measured
     - +0.011
   * - power (mW)
     - 76.94
     - 78.29
     - not measured
     - 76.81
   * - static IR drop, worse rail
     - 0.337% (4.04 mV)
     - 0.360% (4.32 mV)
     - not measured
     - 0.680% (8.15 mV)
   * - standard-cell area (um2)
     - 539,200
     - 546,312
     - not measured
     - 541,061
   * - placed cells
     - 33,612
     - 33,666
     - not measured
     - 33,886
   * - wire length (um)
     - 2,554,385
     - 2,568,857
     - not measured
     - 2,422,156
   * - DRC time at sign-off (s)
     - 1,283
     - 1,309
     - not measured
     - 979

cup_top's project checks (make checks, before its sign-off) passed: clk_fab
insertion 1.480 ns, hold buffers 1.51% of the cell area (1,118), the spare
report (61 islands, 2.77% of the cell area; reach 208.6 um, 5 cells beyond
200 um, on the pending row as before), scan shift through nine chains,
four-state reset, the floorplan and pin-order checks with their bad cases.

The ECO stage at d457253 took 661 s and read setup +0.227 ns and hold
+0.059 ns in its own extraction, with 11.26% of the frozen instances changed
(3,733 resized, 54 added, 293 start cells moved), no electrical, router
or antenna violation.
The fix stage at d457253 did not finish. It mapped revision B's 44 patch
cells onto spares of eight islands (spare_x0_y6, spare_x0_y9, spare_x1_y3,
spare_x1_y5, spare_x1_y6, spare_x2_y5, spare_x2_y6, spare_x3_y6; 91 nets to
route, 44 new, the longest 892.1 um half-perimeter). The first routing
attempt ended with 16 router violations, four held signal nets to release
and six held clock or supply nets in them; the second, with those four
nets released, with 6 violations, all beside held clock or supply nets at
the islands spare_x2_y5 and spare_x2_y6, and one net over the antenna
ratio. The third attempt maps the patch again without the islands left out
by then, and found no free clk_reg spare flop (sg13g2_dfrbpq_2) for patch
cell _70_; three islands (spare_x0_y6, spare_x1_y5, spare_x1_y6) carry two
each. The stage stopped there after about 22 minutes, so cup_top_fix
has no database, no project checks and no sign-off run in this release.
Why the held clock and supply wires beside these two islands block the
router on this base, when r13's did not, was not examined.

CI (.ci/run under env -i with an empty HOME) passed 25 of 25 steps on
82dca52, on c4fc973 and on c5bdc22, the commit that records these runs.

What failed or went unchecked
-----------------------------

- cup_top_fix was not built on the mended RTL: the fix stage failed in its
  third attempt (above), and the level has no verdict in this release.
- No single clean ``make signoff`` of one commit signed off the levels.
  cup_top_s's verdict is r15's at c09767a, cup_top's r16's at c4fc973 with
  its stages up to the tree taken from r15, and cup_top_eco's r16's at
  d457253. The commits after c09767a change only the
  route stage after a failed incremental route (not met by cup_top_s) and
  the ECO script (not part of cup_top or cup_top_s).
- The cause of the first pass's hold chase in the route stage is not found
  (cup_top and cup_top_s in these runs, and the control build of 9c8a1e8).
- The new route session has run on cup_top alone, in r16 and on r14's saved
  database; no other level has met a failed incremental route.
- cup_top_s's hold at sign-off is +0.011 ns, below the 0.08 ns that its
  repair stage aims for: the stage's second round left +0.013 ns in its own
  extraction, on store[6]'s B_DIN pins.
- make handoff was not run on these builds.
- The record check compared nothing in these runs, since each wrote its
  figures with --record.
