Run r22: release 1.4.1, one make signoff from an empty folder
=============================================================

Run r22 is one plain ``make signoff`` of commit fbd5716 in a fresh clone,
/work/rel22, with build/ a link to an empty folder under /var/cache, on this
machine kind (15 cores, 47 GB), without --record, so that the record check
compared each level with runs/signoff.csv (r20's rows). fbd5716 is release
1.4's RTL with three flow changes that run r21 called for
(runs/r21_release.rst): the clock tree sorts the macros by name, an
electrical buffer for a macro input over its limit goes beside the macro,
and the fix stage reads the report's names with the database's escapes. The
RTL is r20's, so the tree and every stage after it give new layouts at all
four levels (cup_top's 7_cts.odb 1b931ad3..., cup_top_s's 03922ac1...). The
run started at 07:33:35 and was not stopped.

.. list-table:: Verdicts
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ns)
     - power, IR drop
     - final database (md5)
   * - cup_top
     - SIGNOFF PASS, 30 checks passed, record passed
     - +0.176 / +0.068
     - 77.64 mW, 0.349%
     - a9e8b321...
   * - cup_top_eco
     - SIGNOFF PASS, 31 checks passed, record passed; 12.34% of the frozen
       instances changed
     - +0.058 / +0.073
     - 79.05 mW, 0.374%
     - 8dfe2d6d...
   * - cup_top_fix
     - SIGNOFF PASS, 31 checks passed, record passed
     - +0.045 / +0.074
     - 79.10 mW, 0.374%
     - 4675bdab...
   * - cup_top_s
     - SIGNOFF PASS, 30 checks passed, record passed
     - +0.025 / +0.063
     - 76.86 mW, 0.680%
     - 4820f234...

The run ended at 10:06:16 (9,161 s, 2 h 32 min 41 s), make's exit 0. The
worst setup path of cup_top_eco is again vec_tvalid to vec_in.in_ready
(+0.058 ns; +0.013 ns in r20). Standard-cell area: 544,687, 552,035, 552,035
and 543,398 um2; wire length 2.565, 2.576, 2.609 and 2.451 m.

.. image:: pictures/r22_final.png
   :width: 300

cup_top's final layout (flow/picture.py, written by the final stage).

.. image:: pictures/r22_fix_final.png
   :width: 300

cup_top_fix's layout (eco/fix_picture.py).

Stages
------

- cup_top: synthesis to the stitched scan chains gave r20's databases byte
  for byte; the tree made the macros' leaf buffers in name order (store[0],
  [1], [3], [4], then [2], [6], [5], [7]); route 1,761 s, repair 566 s.
- cup_top_eco: 524 s. Before its repair the ECO put an sg13g2_buf_4 beside
  linestore.store[6].macro.macro for net14208 (one macro pin over its slew
  limit) and three beside their drivers; its own extraction then read no
  electrical violation, setup +0.156 ns and hold +0.073 ns, and 11.38% of
  the frozen instances changed in its count.
- cup_top_s: route 5,027 s (the stage waited for cores behind cup_top's
  route), repair 1,142 s, spare pass 466 s.
- cup_top_fix: 1,937 s. 66 patch cells on spares of 15 islands, 137 nets
  to route (68 new, the longest net13273 at 1,037.0 um half-perimeter).
  Attempt 1 ended with 10 violations, and five held signal nets were
  released (net12171, net733, net10942, _16097_, _01956_); attempt 2
  routed with 0 violations and read two electrical violations (one net)
  and five antenna violations. fix_buffers put revb.n041 behind spare_x1_y10_buf (279.9 um
  from its driver); the antenna round routed the five nets again, and the
  second round found none. The stage gate read setup +0.145 ns and hold
  +0.074 ns, no electrical, antenna, route or base-layer fault.

CI
--

A rehearsal of .ci/run on fbd5716 in another fresh clone (env -i, an empty
HOME, the machine's kit variables and core slots of its own), run beside
r22's first stages: 27 steps passed, 0 failed. The commits after fbd5716
change only the records, the README and doc/spare_islands.rst's header.

What was not done
-----------------

- r22 differs from r20 at every level from the tree on, so release 1.4's
  figures (r20) were not repeated by any later flow; they remain r20's
  record.
- cup_top_eco's setup (+0.058 ns) is below the ECO's 0.2 ns aim, and
  cup_top_s's hold (+0.063 ns) below its repair stage's 0.08 ns aim; its
  setup is +0.025 ns.
- The ECO and repair stages still go on when violations are left after
  their electrical round; sign-off catches them.
- The runs/signoff.csv rows stay r20's; r22's figures lay within the record
  check's tolerance at all four levels, so nothing was written with
  --record.
- make handoff ran on this build after the run (211 s, no stage rebuilt): 17
  items passed at each of the four levels, and the damaged copy was refused.
  It is listed here, not above, because it came after make signoff ended.
