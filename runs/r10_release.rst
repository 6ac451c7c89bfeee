r10: release 1.0.1, one clean make signoff with margins and a build's own base
=============================================================================

Run r10 is one ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 409f230, with build/ a link to an empty folder under /var/cache and
eight threads, on a build machine with 15 cores (AMD EPYC, 48 GB). The make
began at 23:32 and ended at 00:56 (84 minutes). It built the frozen
level from synthesis to GDS, ran ``make checks``, built the revised kit, ran
the ECO, ran ``make eco-checks``, and signed off both levels.

Release 1.0 (19f82db) had failed such a make on a second machine of this
kind: it stopped in ``make eco-checks``, because the change-share goals
divided by run r8's instance count (31,474) and that build's frozen database
had 31,477. Run by hand there, the ECO level then failed the record check on
the share of added cells (24 against r9's 17), and the frozen level signed off
with 41 ps of setup and 26 ps of hold, about half of r9's. Commit 409f230
changes what that build showed: the divisor is read from this build's frozen
database, the level records one total change share, both repair stages aim
beyond zero, and the ECO mends a limit that is still broken after routing.

Routing on different machines
-----------------------------

The second machine's logs of that release check were read against this
machine's build. Both match r9 through placement and global routing (3,965
placement buffers, and setup -0.961 ns with a TNS of -18.249 ns at global
route). This machine's route stage log is line for line the second
machine's, with times and paths aside: the same violation counts
in every detailed-routing iteration (8,440, 1,322, 908, 4, 0 in the first
route), the same two antenna nets (net9672, net11807) rerouted, and
``route: 0 DRC markers, 2 antenna violations``. r9 ended that stage with one
antenna net. r9's route log is not kept (build/ is not committed and that
machine is gone), so the first iteration at which r9 departs could not be
found.

What was ruled out on this machine, each by running the route stage again
from the same clock-tree database:

.. list-table::
   :header-rows: 1

   * - run of the route stage
     - result
   * - as in the make, eight threads
     - the second machine's log, line for line
   * - bound to four CPUs (taskset), still eight threads
     - the same log
   * - the C library's AVX, AVX2 and FMA paths switched off
       (GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX), on four CPUs
     - the same log

The stage scripts hold no time limit and no time-based setting, the thread
count is fixed at eight, nothing reads the machine's core count, and the
router's only seed is the fixed -or_seed of each antenna round. So the cause
lies with the machine that r9 ran on, and which of its properties it was is
not known. r8 and r9, run in two earlier sessions, matched each other
exactly, and the second machine and this one match each other exactly. For a later
comparison, this machine's openroad binary has a sha256 starting 612d115f42d6
and its yosys binary bef4562caf08.

Every check and recorded figure has to hold whichever way the routing falls.
The base count is now each build's own, the record keeps the total change
share (12.7% on r9's build, 12.8% here), which moves by a few hundredths of
a percent where the added cells move by tens, and the margins below cover
the slack that moved by up to 47 ps.

Margins
-------

The worst setup path at sign-off is the input vec_tvalid into
vec_in.head_data[16], which crosses the middle gap through three corner
buffers (detour_buffer_16, _66 and _173); the worst hold paths run from
linestore.b_din into store 4's B_DIN pins at the fast corner. The margins are
derived in the specification (section Closure margins). Tried on this
machine's build of the same route stage, one repair stage after the other:

.. list-table::
   :header-rows: 1

   * - repair margins (setup, hold)
     - repair stage, after reroute (setup, hold)
     - sign-off ``--only parasitics,slack`` (setup, hold)
   * - 0, 0.05 ns (release 1.0, the second machine's reports; this
       machine's route stage is the same)
     - +0.063, +0.026
     - +0.041, +0.026
   * - 0.05, 0.08 ns
     - +0.060, +0.063
     - +0.038, +0.063
   * - 0.08, 0.08 ns (r10)
     - +0.153, +0.061
     - +0.131, +0.061

At 0.05 ns the repair met its margin on its own extraction (+0.052 ns on
linestore.a_addr[47]), but the input path stayed 22 ps lower at sign-off,
which is why the margin covers that offset as well as the spread.

The ECO then found one capacitance miss after routing: wire13194, an
sg13g2_buf_1 that repair_design had added and judged by wire load, drove
0.31 pF (limit 0.30) to detour_buffer_63. The ECO's new round put an
sg13g2_buf_4 beside it and routed the two nets again; the level then had no
slew or capacitance miss.

From the flow's reports::

    place: 29055 cells (3965 buffers), cell area 455355 um2, macro area 2113338 um2, core 4973504 um2, utilisation 51.6%
    route: 0 DRC markers, 2 antenna violations
    repair: 92 cells added, 12 resized, 104 moved or new, 197 nets routed again
    repair: setup 0.153212 ns, hold 0.060634 ns, 0 electrical, 0 DRC markers, 0 antenna violations
    final: 32317 cells, 513931 um2 without fill; 1210 hold buffers, 8782 um2, 1.71% of the cell area (limit 8%)
    electrical round: 1 buffers, 2 nets routed again
    eco: setup 0.13843 ns, hold 0.071499 ns, 0 electrical, 0 DRC markers, 0 antenna violations, 11.81% of instances changed

Stage times: synthesis 34 s, placement 280 s, stitching 66 s, clock trees
81 s, routing 889 s, repair 308 s, final 42 s, ECO 783 s. A CI rehearsal ran
beside the make for its first minutes.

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
     - 16 passed on the final netlist
   * - scan shift, nine chains
     - 402 to 407 flops, and 514; the swapped copy fails on chain 3
     - the same
   * - clk_fab insertion, slow corner, extracted (at most 2.7 ns)
     - 1.432 ns
     - 1.468 ns (revised kit)
   * - hold buffers (under 8% of cell area)
     - 1,210, 1.71%
     - 1,247, 1.74%
   * - delay cells, banned cells
     - no delay cell; 3,731 drive-1 flops, which the banned-cell check fails
     - none of 194,709 instances
   * - floorplan and pin-order table
     - 21 passed
     - 21 passed
   * - change-share base (eco/check_base.tcl)
     -
     - 31,536 instances in the frozen database, and frozen_instances = 31,536;
       the wrong count and the written-in divisor both fail

Sign-off
--------

The frozen level's run took about 23 minutes (DRC 19 of them) and ended::

    SIGNOFF PASS cup_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO level's run took about 23 minutes (DRC 20) and ended::

    SIGNOFF PASS cup_top_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - cup_top r9
     - cup_top r10
     - cup_top_eco r9
     - cup_top_eco r10
   * - setup, slow corner (ns)
     - +0.088
     - +0.131
     - +0.078
     - +0.113
   * - hold, fast corner (ns)
     - +0.047
     - +0.061
     - +0.055
     - +0.071
   * - slew, capacitance and fanout pins over the limits
     - 0
     - 0 (worst 285.8 fF against 300)
     - 0
     - 0
   * - clock-pin slew, typical corner (ps, limit 150)
     - 98.9
     - 98.0
     - 102.0
     - 102.5
   * - power, workload at the typical corner (mW)
     - 72.54
     - 72.57
     - 73.82
     - 73.85
   * - static IR drop, worse rail (limit 3%)
     - 0.302%
     - 0.304%
     - 0.324%
     - 0.326%
   * - cell area (um2)
     - 513,357
     - 513,931
     - 520,448
     - 521,275
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
   * - frozen logic, pins, pin order, outline
     -
     -
     - 0 changes each
     - 0 changes each
   * - added, removed, resized, moved (sign-off's counts)
     -
     -
     - 17, 0, 3,733, 254
     - 44, 0, 3,733, 256
   * - cells_changed_pct (base)
     -
     -
     - 12.72% (31,474)
     - 12.79% (31,536)

r9's ECO share is computed here from its counts and base; r9 recorded the
three shares of release 1.0 instead. Both runs note that density was not
checked and that the SRAM macros are black boxes to DRC and LVS; the rtl
check compares with scan_en and scan_mode low, and 10 of its 14,102 compare
points rest on random simulation rather than a proof. With ``--record`` the
run rewrote runs/signoff.csv: the frozen level's figures moved within the
record's tolerance, and at the ECO level cells_changed_pct replaced
cells_added_pct, cells_removed_pct and cells_resized_pct.

.. image:: pictures/r10_final.png
   :width: 240

.. image:: pictures/r10_eco_final.png
   :width: 240

The frozen level is on the left and the ECO level on the right (cells
without fill, macros grey, the bus stage regions outlined).

Hand-off views
--------------

In the same checkout after the make, ``make handoff`` wrote and checked both
levels' views (GDS, LEF abstract, Liberty models at three corners, each
written in a session of its own with VDD and VSS as pg_pins, both netlists,
SPEF per corner and SDC per mode). The check passed all 17 items on each
level, and the damaged copy of the frozen level's views failed on all five
of its faults (lef_pins, lef_obstructions, liberty_typical, clock_to_output,
netlist_logical).

Release commit
--------------

The record of this run and the renewed runs/signoff.csv are commit 39e9b5e,
release 1.0.1. In r10's checkout pulled to that commit, a plain ``make
signoff`` (01:11 to 02:00) found every stage unchanged, passed ``make checks``
and ``make eco-checks`` again, and compared both levels with the new record::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cup_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cup_top_eco: 31 passed; not applicable: rebuilt, levels, faults

A CI rehearsal on a clean clone of 39e9b5e with an empty HOME passed 12 steps
and failed none.
