Design review
=============

The plan was reviewed before design work by reading it against the
requirements, and a second reading added the cases from R10 on. Each row gives
the failing case, its severity, the fix now in the specification (or the
reason for none) and the bench run or flow run that covers it. Bench runs are
named by their plusargs (``test=NAME``). A row whose cover is a run not made yet
is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - The first rows of a field read stores that still hold the previous
       field, and the bottom rows ask for lines past the field's end.
     - high
     - Three cur lead-in lines and ``2 + p`` prv lead-in lines fill the stores
       before row 0 (plan, Window sequence and Previous-field stores); the
       converter repeats the edge line below the last line; guide rows above
       row 0 are left out.
     - test=workload, test=format420 (stores hold another field's lines when
       a field starts)
   * - R2
     - 4:2:0 loses a tap on three rows of every four, because three stores
       cannot hold four lines when the bottom tap arrives on one row only.
     - high
     - cur carries the bottom-tap line on every row whose window ends on it,
       and the line is shifted into the oldest store after the last of them.
     - test=format420 (vertical impulse over every phase)
   * - R3
     - In a top field the flag of a block cannot be formed in the own row,
       which comes first, because its frame-wise residual needs the missing
       row's compensated candidate.
     - medium
     - Flags are formed in the missing row, used there once the block is
       complete, and kept for the next own row; row 0 of a top field has no
       flag.
     - test=combed (both parities), test=workload (latency figure)
   * - R4
     - With no parity on the ports, a lone video reset or a dropped field
       leaves the wrong parity and the vectors one row ahead for ever.
     - high
     - tuser carries parity and field start on cur and prv and field start on
       vec; streams restart at a common field start after a reset; equal
       parities set a sticky error.
     - test=reset_video, test=malformed
   * - R5
     - A lone video reset after an even number of register writes leaves the
       video side on reset defaults, because the request toggle and its copy
       both read 0.
     - medium
     - The register side sees the video reset through a synchronised flag and
       sends the settings once more when it ends.
     - test=reset_video (two writes, then a lone video reset)
   * - R6
     - Macros clocked no earlier than their pin registers worsen the macro
       input hold (up to 1.03 ns at the slow corner on about 340 pins) and the
       1.2 ns read path.
     - medium
     - The macro clock pins are taken from an upper level of the clk_video
       tree, 0.6 to 0.9 ns ahead of their pin registers.
     - runs r1 to r8, final timing report (macros lead their pin registers
       by 0.72 to 0.89 ns slow and 0.26 to 0.37 ns fast in r8) and sign-off
       hold at both corners (+0.047 ns in r8)
   * - R7
     - Delay cells on the macro inputs, replaced by up to five buffers each in
       the rule-revision ECO, push the ECO's changed instances to 21 to 23%
       before any repair, against the 25% limit.
     - medium
     - Fix R6, one free site beside every flop, setup margin for the higher
       capacitance, no delay cell in the frozen design (DONT_USE in synthesis
       and repair), and a delay-cell count in the flow's checks.
     - floorplan check and scripts/targets.tcl (no delay cell in r1 to r8);
       the ECO run is not made yet
   * - R8
     - The clk_fab insertion limit of 2.7 ns fails with repeaters every
       100 um over the 2.2 mm to the bus flops.
     - medium
     - The clk_fab trunk is built by script with wide repeater spacing, its pin
       at the middle of the west edge and the stages at one and two thirds of
       the height.
     - scripts/targets.tcl and the clock tree report (clk_fab insertion
       1.437 ns in r1; 1.432 ns extracted in r8)
   * - R9
     - After a change of source format the previous field is sited in the old
       format for a whole field.
     - medium
     - The first field after a format change has the compensated candidate
       disabled.
     - test=format_switch
   * - R10
     - A video reset during the lead-in lines drops cur and prv to the next
       field while vec already stands at the current field's start, so every
       later field takes the vectors of the field before.
     - high
     - A two-bit field number in tuser on all three streams; at a field start
       the streams behind are discarded to their next field start until all
       three numbers match.
     - test=reset_video (reset during lead-in)
   * - R11
     - After a format change prv carries the old number of lines, so rows wait
       for prv lines that never come, or take the next field's.
     - high
     - In a field with the compensated candidate disabled, prv is not waited
       on and its beats are discarded up to its next field start.
     - test=format_switch
   * - R12
     - The register port hangs on the second write when no video runs or the
       video domain is held in reset, because writes waited for a field start.
     - high
     - Writes complete in the register file at once; a holding register and a
       toggle carry the settings to pending registers on the video side, which
       apply between fields.
     - test=registers
   * - R13
     - A field that starts just after a lone video reset runs on the reset
       defaults, because the reloaded settings arrive a few clocks later.
     - medium
     - After a video reset the input readies stay low until the settings have
       arrived.
     - test=reset_video (reset ending at a field start)
   * - R14
     - A fixed 18-clock latency cannot hold when cur pauses inside a detector
       block: the result would depend on input timing, or completed pairs would
       exceed 20 clocks and a field's last pairs would wait for the next
       field.
     - high
     - Valid bits carry bubbles; a release buffer holds only pairs whose block
       or guide window is incomplete; latency is counted from a site's last
       input.
     - test=stalls
   * - R15
     - An out-of-reach vector still mixes invalid compensated chroma, because
       the recursion decays from the previous block's weight.
     - high
     - Pairs of an out-of-reach block use weight zero and the weight is
       cleared, so the next block starts from zero.
     - test=reach
   * - R16
     - The planned 18 clocks leave four clocks of back end after a block wait
       of seven and an eight-clock front, one short.
     - low
     - The gapless latency is 19 clocks; the last pair of a row then has 19
       clocks from its last input, within 20.
     - test=workload (latency figure)

Spare cells and the metal-only change
-------------------------------------

The plan for release 1.1 was read once more, for its spare cells and the
metal-only change of revision B. The rows keep the numbers of that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 10
     - DETECT_MODE written in mid-field takes effect inside the field,
       because three flop stages are not enough and the pending copy loads
       whenever a transfer lands. Only the active copy loads at a field
       start.
     - high
     - Two flops at each of four stages: register file, holding register,
       pending copy, and the active copy that loads between fields.
     - revision B, test=combed (each mode written in mid-field, checked
       from the next field start, no change before it); test=registers (a
       CONTROL write whose transfer lands on each clock from four before to
       three after a field start, and a field started inside a register
       reset), with the hand-made mutants of tests/mutants
   * - 11
     - Spare flops with their clocks tied off are unclocked endpoints, and
       hooking one to a built tree later breaks a full leaf's fanout of 8 or
       the hold margin.
     - high
     - Spare flop clocks join the clk_video or clk_reg net before clock-tree
       synthesis, D stays tied, and a register's enable is a spare mux2.
     - CI's placed check and spares item; the spare report's clocks item;
       cup_top_fix's clocks, electrical and slack items (run r11)
   * - 12
     - The router moves neighbours and clock wires on a metal-only route,
       and no diode or buffer can be added afterwards.
     - medium
     - The changed nets are routed with every other net held, and each
       island carries an antenna diode and a buf_4. An antenna miss takes a
       diode within 30 um of the gate, else a route of that net from one
       layer above the layer at fault, else a buffer beside the gate.
     - eco/route_held.tcl's comparison and its bad case; cup_top_fix's
       frozen (base layers), antenna and slack items and its nets_rerouted
       figure (run r12)
   * - 13
     - The base's own checks count spare flops as flops outside the scan
       family, and the ECO's change share divides by a count copied from an
       earlier run.
     - medium
     - Spares are named ``spare_*`` and exempted by name. The divisor is read
       from the frozen database that the same build produced.
     - the floorplan check and its plain-flop bad case (CI and make checks);
       make eco-checks with its wrong-divisor bad cases
   * - 14
     - Revision B edits rtl/ and tb/, the source that cup_top and
       cup_top_eco are signed off against.
     - medium
     - rtl/ and tb/ stay revision A. Revision B is a patch in eco/revb,
       applied by make to a copy under build/revb, with its own design file.
     - the rtl item of all three levels in one clean make signoff (run r12)
   * - 15
     - The fix stage ends with a violation of its own (an antenna miss in
       the release check of 1.1) and make goes on to sign-off.
     - medium
     - The stage's gate (eco/fix_gate.tcl) fails on negative slack, a slew,
       capacitance, antenna or router violation, a base-layer change, or a
       figure missing from its summary.
     - tests/cases/fix_gate_bad.sh (CI and make fix-checks); run r12
   * - 16
     - The fix level's configuration names the spare flops that one build's
       mapping chose, which another correct build can choose differently.
     - medium
     - make writes the names from the build's database
       (eco/fix_crossing.tcl) into a file that the configuration includes,
       and checks the configuration against the database.
     - make fix-checks with its two bad cases; cup_top_fix's crossings item
       (run r12)

Small-outline derivative
------------------------

The plan for release 1.2 was read once, before design work, for the
small-outline derivative cup_top_s. Rows 15 and 16 belong to the fix stage,
so these rows start at 17.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 17
     - The plan gave a channel of about 300 um and kept wider arrangements in
       reserve. Between the halos the channel is 278.62 um, and at a bus pitch
       of 0.96 um the stage regions take 244.8 um of it. The logic that
       cup_top placed between its stages, the densest area of its die, no
       longer fits there. Both macro columns already touch the core edges,
       and turned macros need 2,742 um of height.
     - high
     - The channel holds the bus, its stage regions and wires passing
       through, and its logic moves to the middle gap and the bands. The
       outline is frozen only after a trial placement and global route of
       the revision B netlist with no overflow on Metal2 to Metal4 and a
       density of at most about 60% in each region.
     - the trial placement and global route, with density by region and
       overflow by layer in the record of run t1; the channel
       and bus_pitch items of the floorplan check of cup_top_s
       (scripts/check_floorplan.tcl) with the bad cases of
       tests/cases/floorplan_s_bad.sh
   * - 18
     - The plan's bands of 160 um do not fit an equal split of the 658.48 um
       that the macro rows leave (about 219.5 um each), and with equal gaps
       the middle gap and the channel beside it would be placed at about 74%
       density.
     - medium
     - BAND_HEIGHTS in flow/cup_top_s.mk sets band A, the middle gap and
       band B, chosen from the trial's density by region, with the middle
       gap the largest.
     - the trial's density by region (run t1); the bands item of
       the floorplan check, with the bad case of swapped heights
   * - 19
     - Revision B's regs.hold_mode crosses from clk_reg to clk_video, but
       only the fix level's own constraints bound it. Built from the RTL,
       cup_top_s would time it as a synchronous path, with a window of
       0.24 ns against 0.296 ns of uncertainty, and the crossing would be
       listed nowhere.
     - high
     - constraints/cup_top_s.sdc bounds regs.hold_mode by name in both
       modes, as regs.config_hold is bounded, and signoff/cup_top_s.toml
       lists it as a qualified crossing by its register name.
     - the sign-off of cup_top_s with --early on its placed database in
       CI; the timing and crossings checks of its full sign-off run (run
       r13)
   * - 20
     - Pins scaled from cup_top land beside macros. Bus bits 0 to 31 and 224
       to 255 fall over C0 and C2, about 40 cur pins beside C1 and every prv
       and vec pin beside P0, at a pitch of 1.66 um that is off the track
       grid.
     - medium
     - Pins are placed from cup_top_s's own floorplan (flow/floorplan.tcl),
       each west and east group within its band and fsw at 0.96 um centred
       on the channel. The pin-order table (Pin order of cup_top_s) and the
       integration notes are generated from the level's database.
     - the pins_* items of the floorplan check, with the bad case
       pin_beside_macro; the pin-order comparison against the generated
       table
   * - 21
     - Islands placed at placement with a reach of 180 um left 33 cells of
       cup_top beyond 200 um (worst 291.7 um in run r11), so the same
       method fails the derivative's reach target. "Spare inputs free of
       base routes" can be read as leaving the inputs floating.
     - medium
     - A second island pass after repair covers every cell beyond 200 um,
       with its flops on a new leaf of the nearest tree and timing redone.
       Islands keep their ties and clocks, and no other net is routed over a
       spare's input pin.
     - the spare report on cup_top_s's final database, which fails above
       200 um and below the port's gate counts, and the spare-pin check,
       each with its bad cases (make checks-s, run r13); the island path of
       the second pass ran on a copy of cup_top's database (run t2)
