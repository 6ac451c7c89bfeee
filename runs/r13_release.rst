Run r13: release 1.2, four levels from one make signoff
=======================================================

Run r13 is one plain ``make signoff`` of commit 08629d8 on this machine kind
(15 cores, 47 GB), from a fresh clone with build/ a link to an empty folder
under /var/cache. Stages held their cores through flow/cores.sh: eight for
cup_top's, the ECO's and the fix stage, six for cup_top_s's, five for each
sign-off run. It ran for 2 h 02 min 42 s of wall time and ended with SIGNOFF PASS at cup_top, PASS at cup_top_eco, PASS at cup_top_fix, PASS at cup_top_s.
``make handoff`` followed on the same build. At 08629d8 it wrote all four
levels' views but its check refused cup_top_s's SDC copies (sdc_func and
sdc_shift), because it compared each byte for byte with the mode's own file
while the copy carries constraints/cup_top_s.sdc after it. Commit d67b10d
compares with both; ``make handoff`` then ran again on the same build in
231 s, no stage was rebuilt, and the check passed 17 items at each of the
four levels and refused the damaged copy.

A development build of cup_top_s came first, in another folder under
/var/cache, at the same inputs as 08629d8 for every stage of that level. Its
sign-off passed (29 checks) and wrote cup_top_s's rows of runs/signoff.csv
with --record, which r13 then held within the record's tolerance.

cup_top_s
---------

.. image:: pictures/r13_s_final.png
   :width: 360

The picture shows cup_top_s after the final stage: the channel filled from
band A to band B beside C1 and P0, the bus alone beside C0 and P1, the
middle gap filled to about x = 1,440 um, and the east half of band B nearly
empty.

The stages gave these figures (their own extraction, revised kit):

.. list-table:: Stages of cup_top_s in r13
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis to power grid
     - 30
     - 24,813 cells from synthesis, 67.02% of the core with the macros
   * - placement
     - 133
     - 46 spare islands, seven of them at the register port
   * - stitching, tree
     - 63, 119
     - nine chains; 484 hold buffers after the tree
   * - route
     - 1,346
     - no global-route overflow, 0 DRC markers
   * - repair
     - 1,000
     - two rounds, the second taken for hold (-0.020 ns at the fast
       corner after the first); 16 clock-slew buffers
   * - second spare pass
     - 461
     - no cell beyond 200 um (184.7 um), so no island added; 57 spare input
       pins under 54 other nets, routed again to 0
   * - final
     - 51
     - GDS, netlist, SPEF

The worst setup path at sign-off runs from the west pin cur_tvalid to
cur_in.head_data[11] (+0.131 ns, slow corner), the leg across the macros
that the plan expected to bind. The worst hold path runs from
linestore.luma_head_is[0] to column_min_stage[19] (+0.060 ns, fast corner).

The project's checks of the level (make checks-s) passed: no banned cell in
any of the 12 databases that the build saved, the floorplan check (25 items,
six bad cases refused), clk_fab insertion 1.405 ns, hold buffers 1.78% of the
cell area, the integration notes equal to the committed ones, the spare
report (9 items: 782 cells in 46 islands, 2.11% of the cell area, reach
184.7 um, at the port 7 NOR2, 7 NAND2 and 14 AOI21 or OAI21 free within
150 um of its buffers), the spare-pin check (0 of 1,288 pins covered), scan
shift through the level's nine chains (403 to 408 flops, and 514) and the
four-state reset check on its netlist.

cup_top_s beside cup_top_fix
----------------------------

.. list-table:: Sign-off figures of r13
   :header-rows: 1

   * - figure
     - cup_top_fix
     - cup_top_s
   * - die (um)
     - 1975.20 x 2566.62
     - 1709.76 x 2222.64
   * - die area (um2)
     - 5,069,588
     - 3,800,181
   * - core (um)
     - 1955.04 x 2543.94
     - 1689.60 x 2199.96
   * - utilisation, cells and macros over the core
     - 53.5%
     - 71.2%
   * - standard-cell area (um2)
     - 545,470
     - 534,705
   * - placed cells
     - 33,687
     - 33,178
   * - wire length (um)
     - 2,549,491
     - 2,371,324
   * - power (mW)
     - 78.08
     - 76.20
   * - setup slack, slow corner (ns)
     - +0.167
     - +0.131
   * - hold slack, fast corner (ns)
     - +0.079
     - +0.060
   * - static IR drop, worse rail
     - 0.351% (4.21 mV)
     - 0.648% (7.77 mV)
   * - clk_fab clock arrival, slow corner (ns)
     - 1.372
     - 1.226
   * - DRC time at sign-off (s)
     - 1344
     - 962
   * - worst setup path
     - prv_tvalid to prv_in.in_ready
     - cur_tvalid to cur_in.head_data[11]
   * - worst hold path
     - regs.status_hold[41] to regs.status[4]
     - linestore.luma_head_is[0] to column_min_stage[19]
   * - clk_fab insertion, project's check (ns)
     - 1.526
     - 1.405
   * - hold buffers, share of cell area
     - 1.86% (1,398)
     - 1.78% (1,314)
   * - spare islands, area share
     - 58, 2.60%, revision B's patch on some of them
     - 46, 2.11%
   * - spare reach, worst cell
     - 291.7 um, 33 cells beyond 200 um (pending)
     - 184.7 um, none beyond 200 um
   * - spare input pins under another net
     - not checked at this level
     - 0 of 1,288
   * - stage times (s)
     - fix 1,217 (on cup_top_eco: ECO 886)
     - synthesis to power grid 30, placement 133, stitching 63, tree 119,
       route 1,346, repair 1,000, spare pass 461, final 51

Other levels
------------

cup_top's stages are unchanged in function from release 1.1.1, and its
placement and stitching databases equal the development build's, but its
clock-tree database already differs in content and the repair stage ended at
setup +0.188 ns and hold +0.081 ns in its own extraction, against +0.083 and
+0.075 ns in r12 on the same machine kind. cup_top_s's routed database also
differed from its development build's (setup +0.142 ns against +0.119 ns
after the spare stage). Both builds ran with the same thread counts; r13 ran
its stages side by side with others. Whether machine load changes detailed
routing here was not tested. The records hold at every level.

.. list-table:: Released levels in r13 against their records
   :header-rows: 1

   * - level
     - setup (ns)
     - hold (ns)
     - power (mW)
     - IR drop
     - verdict
   * - cup_top
     - +0.162 (recorded +0.129)
     - +0.082 (+0.080)
     - 76.72 (76.68)
     - 0.328%
     - SIGNOFF PASS, 30 checks, record passed
   * - cup_top_eco
     - +0.171
     - +0.078
     - 78.05
     - 0.351%
     - SIGNOFF PASS, 31 checks, record passed
   * - cup_top_fix
     - +0.167
     - +0.079
     - 78.08
     - 0.351%
     - SIGNOFF PASS, 31 checks, record passed

The ECO stage took 886 s and the fix stage 1,217 s. The fix stage's own
summary read setup +0.163 ns and hold +0.079 ns, no antenna, electrical or
route violation, and 0 of 194,223 base instances changed. Peak memory of the
whole run was 5.3 GB.

What failed or went unchecked
-----------------------------

- The hand-off check of 08629d8 failed cup_top_s's SDC copies, as above.

- The second spare pass added no island in cup_top_s, so its island path
  (a new island, its ties and a new leaf of the clk_video tree) ran only on a
  copy of cup_top's database (run t2).
- The cause of the difference between two builds of the same inputs on this
  machine is not found.
- flow/cores.sh bounds the stages and sign-off runs that make starts; it
  sizes a sign-off run at five cores from one measurement, and the tools
  inside a sign-off run are not bound by it.
