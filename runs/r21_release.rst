Run r21: release 1.4 from an empty folder, which did not repeat r20
=====================================================================

Run r21 is one plain ``make signoff`` of commit 1abbc18 (release 1.4's RTL
and flow, with the reset documents and tests of that commit) in a fresh clone,
/work/rel21, with build/ a link to an empty folder under /var/cache, on this
machine kind (15 cores, 47 GB), without --record, so that the record check
compared each level with runs/signoff.csv (r20's rows). It started at 05:27:59
and ended at 07:30:45 (7,366 s), make's exit 2.

.. list-table:: Verdicts
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - cup_top
     - SIGNOFF PASS, 30 checks passed, record passed
     - setup +0.212 ns, hold +0.071 ns, 77.66 mW, IR drop 0.351%
   * - cup_top_eco
     - SIGNOFF FAIL, 30 checks passed, electrical failed
     - setup +0.045 ns, hold +0.078 ns, 79.06 mW, IR drop 0.376%
   * - cup_top_fix
     - not signed off: the fix stage stopped (below)
     -
   * - cup_top_s
     - SIGNOFF PASS, 30 checks passed, record passed
     - the final database is byte for byte r20's (md5 de4c167c...)

What differed from r20
----------------------

Every stage of cup_top up to 6_stitch.odb gave r20's output byte for byte
(1_synth.v 4e6a929d..., 6_stitch.odb aad40365...). 7_cts.odb did not
(e8c89796... against adddf8ec...), with the same script and inputs. The
tree log lists the macros of one side in another order: r20 made the leaf
buffers of store[0] before store[1], r21 of store[1] before store[0]. In
flow/cts.tcl each side's macros were sorted with ``lsort -unique`` on their
database handles. A handle's text follows the object's address, which
differs from run to run, so the order in which the leaf buffers were created,
and every stage after the tree, could change. Commit fbd5716 sorts them by
name.

The ECO on r21's cup_top ended its electrical round with one violation left,
linestore.store[6].macro.macro/B_DIN[9] at 0.6265 ns of slew against the
macro's own limit of 0.5952 ns (slow corner; the cells allow more). Its
electrical round had put an sg13g2_buf_4 beside the net's driver (net14446,
electrical_5), which left the long wire to the macro pin in place. The stage
wrote "1 electrical" in its summary and went on, and sign-off failed the
level on that pin (electrical, slew at the slow corner in both modes). Commit
fbd5716 puts the buffer for a macro input over its limit beside the macro,
where it takes only the macro pins over the limit.

The fix stage routed the patch in its second attempt (eight violations in
the first, four held signal nets released) and then read three electrical
and seven antenna violations. eco/fix_buffers.tcl stopped at "no instance
linestore.store[6].macro.macro": the timing report prints the name without
the database's escapes. Commit fbd5716 looks the name up with the escapes, as
the flow's own drivers_over does.

What was not done
-----------------

- cup_top_fix was not signed off in r21, and make handoff was not run.
- Whether the handle order also explains the routing differences between
  build machines that the README lists was not examined.
