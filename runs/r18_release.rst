Run r18: release 1.3, four levels from one checkout
===================================================

Run r18 builds all four levels of the mended RTL in one fresh clone, with
build/ a link to an empty folder under /var/cache, on this machine kind (15
cores, 47 GB), with plain ``make signoff`` (no --record, so the record check
compared each level with runs/signoff.csv: r16's rows for cup_top and
cup_top_eco, r15's for cup_top_s, r17's for cup_top_fix). The fix stage
failed twice on faults of its own scripts, each mended by a commit that
changes only a fix-stage script and the specification's text; the clone was
moved to each such commit and ``make signoff`` started again in it, so
every stage whose inputs had not changed was taken from the same checkout.

.. list-table:: The three invocations
   :header-rows: 1

   * - commit
     - started
     - what it built or found
   * - dd142f7
     - 16:38
     - every stage of cup_top, the ECO, cup_top_s to its spare pass, and
       revision B's synthesis; the fix stage stopped in its second attempt
       (below). Stopped at 18:02, with cup_top's and cup_top_eco's sign-off
       runs waiting for cores.
   * - 326f9f3
     - 17:58
     - stages up to the ECO and cup_top_s's repair unchanged; cup_top_s's
       spare pass and final stage again (the stop had cut the spare pass);
       the fix stage routed in its third attempt and stopped in its antenna
       round (below). SIGNOFF PASS at cup_top (30 checks) and cup_top_s (30
       checks), record passed; stopped at 18:41 in cup_top_eco's sign-off.
   * - 5621087
     - 18:41
     - every stage unchanged but the fix stage (1,481 s); the four sign-off
       runs. Ended at 19:30 (2,950 s), make's exit 0, SIGNOFF PASS at all
       four levels.

So the verdicts below are of one ``make signoff`` of commit 5621087, whose
stages other than the fix stage were built at dd142f7 and 326f9f3 in the
same checkout from the same inputs (flow/stage.sh compares the inputs'
contents and the command line). From 16:38 to 19:30 the build took 2 h
52 min of wall time, the two stops and the work that they repeated
included.

The fix stage's two faults
--------------------------

- At dd142f7: attempt 1 mapped as in r17 and ended with 16 violations
  (four held signal nets, three spare pins under held clock leaf wires);
  attempt 2 on the new mapping ended with 2 violations between revb.n23 and
  the held net stage\[339\]. The router's report names the net with its
  escapes, eco/fix_avoid.tcl read the line as a Tcl list, which drops them,
  and the net was then not found in the database. Commit 326f9f3 splits the
  line on blanks; on the same report the script releases stage\[339\]. The
  rule before dd142f7 skipped such names without a word.
- At 326f9f3: attempt 3 routed with 0 violations (92 nets, 19,925.6 um of
  wire added), but two nets were over the antenna ratio. revb.n15 was over
  it on Metal3 and Metal4 at spare_x2_y5_aoi/B1, so the second remedy
  raised it to start on Metal5, the top routing layer, and the router
  refused a range of one layer (ODB-0137). Commit 5621087 raises a net only
  where two layers or more lie above its fault, and lets a gate take its
  own island's diode or buffer beyond the 30 um reach (specification,
  section Metal-only change for revision B). On the routed database of
  326f9f3 the round then took spare_x2_y5_diode (38.5 um away); a held
  route of both nets, run by hand from the stage's scripts before the
  commit, left 0 antenna and 0 router violations.

At 5621087 the stage ran as above: attempts 1 to 3 (794 s, 329 s and 70 s
of routing), then antenna round 1 (revb.n18 onto spare_x1_y6_diode at
16.6 um, revb.n15 onto spare_x2_y5_diode at 38.5 um, 67.1 um of wire) and
round 2 with none left. Its gate read setup +0.111 ns and hold +0.062 ns,
with no violation of any kind and no base-layer change.

Stages
------

.. list-table:: Stage times (s), eight threads (six for cup_top_s)
   :header-rows: 1

   * - stage
     - cup_top
     - cup_top_s
   * - synthesis
     - 22
     - 24
   * - placement
     - 145
     - 124
   * - scan stitching
     - 48
     - 48
   * - tree
     - 104
     - 83
   * - route
     - 1,451
     - 3,888
   * - repair
     - 645
     - 525
   * - spare pass
     - not run
     - 537
   * - final
     - 41
     - 43

The ECO took 459 s, and the fix stage 1,481 s at 5621087. cup_top's route
stage met the failed incremental route again and went on in a new session;
cup_top_s's incremental routes passed. cup_top_s came out with the same
sign-off figures as r15 to the last digit given.

cup_top's route stage, read from its log and databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the first global route, clk_video's fast-corner hold read -0.202 ns
(TNS -4.770 ns) against +0.05 ns after the tree stage's repair on placement
parasitics. The first pass's hold repair (margin 0.1 ns, 364 endpoints
below it) ran 560 iterations and ended at -0.081 ns (RSZ-0064). Its last
line reports 6 buffers, but the database saved at the failed incremental
route holds 758 more cells named hold* than the tree stage's: 367 of them
in front of pins of store[3] and store[4], 166 in front of scan inputs and
123 in front of data inputs. The log's worst endpoint stays at
linestore.row_read's scan input for about 480 iterations while the others
are mended. The records of r14 to r16 read this as a chase; it is the
repair of 364 endpoints. Why hold drops so far from the tree's parasitics
to global route's, and whether these buffers bring the overflow of the
incremental route, was not examined.

The corner-mixing trap of the sign-off tool's closing notes (a divided
clock gets the slow corner's latency at the fast one when both corners are
loaded) was checked on cup_top's tree database of r15 with placement
parasitics: the hold slacks of the six worst B_DIN pins of store[6] and of
linestore.row_read's scan input were the same, to the digit, with both
corners loaded as the flow does and with the fast corner alone. cup_top
has no generated clock. The check was not repeated on global-route
parasitics.

Sign-off figures
----------------

.. image:: pictures/r18_final.png
   :width: 360

cup_top after the final stage, as in r16.

.. image:: pictures/r18_fix_final.png
   :width: 360

cup_top_fix: the spares in use (red) at the same places as in r17.

.. list-table:: Sign-off of r18 (commit 5621087)
   :header-rows: 1

   * - figure
     - cup_top
     - cup_top_eco
     - cup_top_fix
     - cup_top_s
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 30 checks
   * - record check
     - passed (18 items)
     - passed
     - passed
     - passed
   * - setup slack, slow corner (ns)
     - +0.345
     - +0.133
     - +0.111
     - +0.094
   * - hold slack, worst corner (ns)
     - +0.070 (fast)
     - +0.062 (fast)
     - +0.062 (fast)
     - +0.011 (typical)
   * - power (mW)
     - 76.94
     - 78.33
     - 78.36
     - 76.81
   * - static IR drop, worse rail
     - 0.337% (4.04 mV)
     - 0.360% (4.32 mV)
     - 0.360% (4.32 mV)
     - 0.680% (8.15 mV)
   * - standard-cell area (um2)
     - 539,214
     - 546,281
     - 546,281
     - 541,061
   * - placed cells
     - 33,619
     - 33,664
     - 33,664
     - 33,886
   * - wire length (um)
     - 2,554,176
     - 2,568,319
     - 2,584,672
     - 2,422,156
   * - DRC time at sign-off (s)
     - 1,165
     - 1,190
     - 1,164
     - 895

Worst paths at sign-off:

- cup_top: setup field_ctrl.pair[2] to linestore.b_enable[2]; hold
  cur_tdata[28] to cur_in.spare_data[28].
- cup_top_eco and cup_top_fix: setup field_ctrl.pair[2] to
  linestore.b_addr[38]; hold linestore.chroma_write_data[2] to B_DIN[2] of
  store[0].
- cup_top_s: setup field_ctrl.pair[1] to linestore.a_addr[27]; hold
  linestore.luma_write_data[18] to B_DIN[18] of store[6].

The ECO changed 12.33% of the frozen instances by sign-off's count (3,731
resized, 21 added, 293 moved; the stage's own count, 11.23%, leaves the
moved cells out and counts 45 added); its own extraction read setup
+0.133 ns where its repair aimed at 0.2 ns. cup_top_fix changed
no instance of cup_top_eco (added, removed, resized and moved 0).

cup_top_eco's setup slack is 0.094 ns below r16's recorded +0.227 ns, and
cup_top_fix's 0.110 ns below r17's +0.221 ns; the record holds a slack
within 2% of the period (0.198 ns), so both pass. The two ECO builds
started from cup_top databases that differ (sign-off setup +0.374 ns in
r16, +0.345 ns here); where the rest of the difference comes from was not
examined.

Hand-off
--------

``make handoff`` ran on this build after the sign-off, at 5621087, in 200 s;
no stage was rebuilt. Its check passed 17 items at each of the four levels
and refused the damaged copy (among its faults, a fast view with the slow
view's clock-to-output delays, which the check's clock_to_output item
names). Each level's timing views are written one corner to an OpenROAD
session (flow/handoff_model.tcl).

CI
--

The CI script (.ci/run) on ecfdfd2, the commit that records r18, in a fresh
clone under ``env -i`` with an empty HOME and only PATH, PDK_ROOT,
FLOW_HOME, PYTHON_EXE, PDK and LANG set, and with core slots of its own
(CORE_SLOT_DIR) beside run r19: 25 of 25 steps passed. A first attempt
with PATH and HOME alone stopped at the steps that read the kit ("PDK_ROOT
is not set") and was not counted.

Run r19: the same content, uninterrupted
----------------------------------------

One plain ``make signoff`` of ecfdfd2 (5621087's scripts, with the records
of r18) in another fresh clone with build/ a link to an empty folder,
started at 19:42 and run without a stop. It ended at 21:53 (2 h 10 min 33 s, make's exit 0): cup_top SIGNOFF PASS (30 checks), cup_top_eco
SIGNOFF PASS (31), cup_top_s SIGNOFF PASS (30), cup_top_fix SIGNOFF PASS (31 checks), the
record check passed at each, with the same figures as r18. The final
databases of all four levels (the .odb files) are byte for byte r18's;
the fix stage met the same three attempts and the same antenna round. Its
stages took about as long as r18's (cup_top's route 1,378 s against 1,451
s, cup_top_s's 3,798 s against 3,888 s, the ECO 458 s against 459 s, the
fix stage 1,302 s against 1,481 s). make
handoff was not run on this build.

What failed or went unchecked
-----------------------------

- The fix stage failed twice in this run on faults of its own scripts
  (above); the verdicts are of the third make at 5621087. Run r19 repeats
  the build without a stop (above).
- cup_top_s's sign-off hold is +0.011 ns, at store[6]'s B_DIN pins, below
  the 0.08 ns its repair stage aims for.
- cup_top_eco's sign-off setup (+0.133 ns) is below the ECO's repair
  target of 0.2 ns.
- The new route session has run on cup_top alone (r16 and r18).
- The cause of the hold drop between the tree and the first global route,
  and of the incremental route's overflow, is not found.
