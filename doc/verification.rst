Macerata-CUP testbench
======================

cup_top is verified by one self-checking testbench (tb/cup_tb.sv). It drives
the three input streams, out_tready, the register port and the frame-store
bus from their own clocks, and checks every output pair, every register read
and every bus cycle against the reference model (tb/cup_model_pkg.sv), which
is written from the specification and the interface document. Revision B's
testbench is the same bench with the patch in eco/revb. Sign-off builds it
with Verilator and runs it once for each of the twelve runs in the design
file.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it drives
   * - test=workload
     - two 960-pair fields with the output never stalled; gives the
       throughput, row period and latency figures and the activity for power
   * - test=format420
     - 4:2:0 fields whose impulse content shows every interpolator
       coefficient
   * - test=combed
     - a moving colour edge combed upstream, so that the detector flags some
       blocks (revision B also writes DETECT_MODE inside each field)
   * - test=stalls
     - input gaps, output stalls and cur pauses inside a detector block
   * - test=reach
     - vectors up to and beyond the fetch's reach, then a format change
   * - test=format_switch
     - format changes between fields, with prv still in the old format
   * - test=registers
     - every register bit, back-to-back accesses, settings written inside a
       field, CONTROL.enable low, writes during a video reset, clear, and the
       configuration crossing test below
   * - test=reset_video
     - video resets in mid-field, in the lead-in and at a field start
   * - test=reset_other
     - register and bus resets in mid-traffic, an access in the first cycle
       after a register reset, and the clear test below
   * - test=reset_min
     - each reset at its minimum length from random points of traffic,
       resets swept across a transfer, and the reset overlap test below
   * - test=malformed
     - parity, framing and field-number faults
   * - test=seeded +seed=11
     - twelve fields of random settings, gaps and stalls

Configuration crossing test
---------------------------

The test closes test=registers and uses fields of 16 pairs and 4 lines. It
plans each field from the crossing timing of the interface document (section
Configuration crossing): the pending settings change on the third clk_video
edge after the second clk_reg edge that follows the write's sampling edge, and a
field whose three first beats are accepted on one edge starts on the next
clk_video edge, or one edge later when it waits for prv after a disabled
field, on the settings pending before its start edge. In the sweep below each
field for ``k`` of 1 or less follows a field disabled by a format change, so
it starts two edges after its first beats; the fields for ``k`` of 2 to 4
start one edge after them and take the write either way.

In the sweep, a CONTROL write that inverts CONTROL.format is posted just after
a clk_reg edge, so that it is sampled on the next one. The field's first beats
are released so that the field starts ``k`` clocks after the pending change,
for ``k`` from -3 to 4, one clock per step. The model gives the field the new
CONTROL for ``k`` of 1 or more and the old one otherwise, and every pair of the
field is checked against it. A write or an acceptance that misses its planned
edge fails the run, and so does a sweep in which other than four of the eight
fields run on the new CONTROL. A field on the new settings follows each step,
so that the next step's old format is that of the field before it. In
revision B each write also changes DETECT_MODE (always between mode 2 and
another), and each field that runs on the old mode must have pairs that the
new mode would change.

In two rounds, CONTROL is written, a register reset of 300 ns starts 7 ns
after a clk_reg edge, and a field starts 150 ns into it. That field must run
on the settings sent before the reset, because the reset values are sent only
once the reset ends. GEOMETRY alone is then written, and the next field must
run on the reset values of CONTROL, THRESHOLD and BLEND. The second round
comes three transfers after the first round's reset, so the configuration
request is high when its reset pulls it low, and the video side takes the
holding register again during the reset. Revision B writes DETECT_MODE 2 before
each round and checks that mode 0 would change pairs of both fields. Last, a
lone video reset is followed by two fields that must run on the register
file's values.

Clear test
----------

The test closes test=reset_other and uses fields of 16 pairs and 4 lines. In
each of nine steps one field is counted, CONTROL is written with clear, and
once reg_ack is seen a register reset of 100 ns starts 0, 3, 8, 14, 22, 31,
43 or 60 ns later, from the acknowledging edge to past the video side's take
of the transfer. In the ninth step a THRESHOLD write goes first, so that the
clear waits behind a transfer in flight, and the reset starts at once. After
each reset the settings are written again without clear, and STATUS, FLAGGED
and FIELDS must read the values that the model clears on the sampled write.
On the RTL before commit 61619f9 the test fails in both revisions, after the
resets at 0 and 3 ns and behind the transfer; from that commit on it passes.

Reset overlap test
------------------

The test closes test=reset_min and uses fields of 16 pairs and 4 lines in
4:2:0 with THRESHOLD and BLEND away from their reset values. In two steps a
field runs, a 100 ns video reset cuts it once its inputs are all in (first
step) or comes between fields (second step), and the next field is offered at
once. rst_reg_n is then asserted for 100 ns, half a clk_reg period after the
first clk_reg edge that follows the third clk_video edge after the video
reset's release. By the interface document (sections Configuration crossing
and Resets) the register side then sees the video domain up on the first
clk_reg edge after the assertion and copies the file on the second, before
the file is reset on the third, so a transfer of the written settings leaves
inside the register reset. The run fails unless all three readies rise and
the offered field starts before rst_reg_n is released, and that field is
checked pair by pair against the written settings. GEOMETRY alone is written
after the release, and the next field must run on the reset values of
CONTROL, THRESHOLD and BLEND.

In Verilator runs of the RTL (seeds 1, 2 and 3 in revision A, 1 and 4 in
revision B, outside CI) the readies rose and the field was taken 70.1 to
78.7 ns after the assertion, and every run passed. On a copy of revision A
with tests/cases/crossing_bad/reva.patch applied (cup_regs before commit
725a157), the same run failed with "the readies did not rise inside the
register reset", since that file is reset at the assertion. That run was
made once by hand and is not in CI.

Clocks during a reset
---------------------

The interface document requires clk_reg to run while rst_reg_n or
rst_video_n is asserted, and clk_video while rst_video_n is asserted, since
what the crossings copy takes each reset only on edges of its own clock. No
test stops a clock inside a reset. A reset while its clock is stopped does
not reach that state: a register reset with clk_reg stopped leaves CONTROL and
the other settings as written and sends no reset values, and a video reset
with clk_video stopped leaves FIELDS as it was and the readies low until the
next register write, since the up flag never falls. Release 1.3 reset the
same state at the assertion and served both cases; release 1.4 does not.

Reset crossing tests
--------------------

These tests cover a reset that meets a request or the load of a holding
register. The first closes test=reset_other. A CONTROL write with clear is
presented 1 ns after a clk_reg edge, rst_reg_n is asserted half a period
later for 100, 110 or 120 ns, and the request is held through one to four
edges of the reset and then dropped without an acknowledge. After the release
the settings are written again without clear, and STATUS, FLAGGED and FIELDS
must keep the values they had, since nothing was sampled. The run also fails
if the bench's port model samples the request.

The other three need a metastable outcome that a zero-delay simulation cannot
give. The top tests/crossing/cup_crossing.sv instantiates the bench, reaches
into dut and acts when a test asks for it. Sign-off's bench may not reach
into dut, so these tests (test=late_up, test=hold_settings and
test=hold_status) are not among the design file's runs, and without the top
each fails on its first scenario check.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - test
     - what the top forces, and the check
   * - late_up
     - after a 100 ns video reset, the up flag's synchroniser output
       (video_seen) is set back to 0 just after the edge where it rises, so it
       resolves one edge late; a CONTROL write with clear is sampled on that
       edge, clk_reg stops after the acknowledge while three fields run, and
       FIELDS must then read 0
   * - hold_settings
     - rst_reg_n is asserted 2 ps before a clk_reg edge that loads the
       settings hold with the request high; each even bit of the hold (and of
       revision B's hold_mode) takes the source's value 1 ps after the
       assertion and each odd bit its value before it, so a source that the
       reset does not change gives no mix; a field that starts 150 ns into the
       300 ns reset must run on the written settings
   * - hold_status
     - rst_video_n is asserted the same way before a clk_video edge that loads
       the status hold with the request high, and the hold takes the same mix
       of STATUS, FLAGGED and FIELDS; reads during the reset must return the
       values read before it

The top also judges every reset that is still asserted on its third clock
edge, the one at start-up among them. The register file must keep its value at
the assertion of rst_reg_n and through the second clk_reg edge after it
(a write taken before the assertion lands on the first), and hold its reset
values after the third. STATUS, FLAGGED and FIELDS must keep their value at the
assertion of rst_video_n, must not read all zero after the second clk_video
edge when they did not before and no clear was taken on the three edges
before the assertion, and must read zero after the third. Synchronisers do
not resolve late in this simulation, so the fourth edge that the interface
document allows is not exercised. A case whose log has no judged reset of
either domain fails.

tests/crossing/run.sh builds the top with Verilator for both revisions and
runs the four cases (test=reset_other for the first). With ``--bad`` it first
applies tests/cases/crossing_bad, which returns cup_regs to its form before
commit 725a157, and every case must fail. It also builds revision A with
tests/cases/crossing_bad/early.patch, a clocked reset of one flop, which
resets the file and the status on the second edge: held_request,
hold_settings and hold_status must then fail on the top's reset check, and
late_up passes, since its only register reset is the one at start-up, from
values that the simulator sets at random, and its video reset meets a status
of zero. CI runs both. With every bit of the mix given its value before the edge, the
unmended cup_regs passes test=hold_settings and test=hold_status, so their
failures there come from the forced outcome alone (its file and STATUS change
at the assertion, the mended ones do not). The top does not model a clock
gate's latch caught by an enable that falls at a reset.

.. list-table:: Results of tests/crossing/run.sh
   :header-rows: 1
   :widths: 20 50 30

   * - case
     - before the mend (--bad), both revisions
     - after it
   * - held_request
     - FLAGGED read 0, expected 0x15, and FIELDS 0, expected 3, in all 12
       steps
     - passes
   * - late_up
     - FLAGGED read 0x0d and FIELDS 3, expected 0
     - passes
   * - hold_settings
     - the field that started inside the register reset did not finish
       (a mixed geometry of about 640 pairs)
     - passes
   * - hold_status
     - FIELDS read 2, expected 3, and FLAGGED 8, expected 0x0d, during the
       video reset
     - passes

In the --bad runs the top's reset check fails as well: the register file
changes at the assertion of rst_reg_n in held_request and hold_settings, and
STATUS, FLAGGED and FIELDS at the assertion of rst_video_n in hold_status.
With early.patch, the file changes on the second clk_reg edge of a register
reset (held_request, hold_settings) and the status reads zero after the
second clk_video edge of the video reset (hold_status).

Hand-made mutants
-----------------

tests/mutants/run.sh applies each patch of tests/mutants/reva to a copy of
rtl/ and each of tests/mutants/revb to a copy of revision B's RTL, builds the
bench with Verilator with the options of sign-off's bench (C++ at -O0, to
save build time), and runs the twelve runs of the design file. A mutant is
killed when a run fails. The script fails unless both unchanged benches pass
and every mutant is killed or stated equivalent in its patch, which the next
section must prove. With ``--bad`` it runs tests/cases/mutants_bad instead, a
patch that changes only a comment, and must fail. CI runs both.

.. list-table:: Results, both revisions, with the crossing test
   :header-rows: 1
   :widths: 10 50 40

   * - revision
     - mutant
     - result
   * - A
     - regs.gate_pending always enabled
     - killed by test=registers, swept field at ``k = -1``
   * - A
     - regs.gate_config_hold always enabled
     - killed by test=registers, field started inside the register reset
       (runs on the reset geometry, so the run stops on its watchdog)
   * - A
     - field_ctrl.settings_gate always enabled
     - killed by test=format_switch
   * - A
     - regs.pending without reset
     - equivalent
   * - A
     - field_ctrl active settings without reset
     - equivalent
   * - B
     - regs.pending_mode enable stuck high
     - killed by test=registers, swept field at ``k = -1``
   * - B
     - regs.hold_mode enable stuck high
     - killed by test=registers, field started inside the register reset
   * - B
     - field_ctrl.detect_mode enable stuck high
     - killed by test=combed
   * - B
     - regs.file_mode without reset
     - killed by test=registers, field after the register reset
   * - B
     - regs.pending_mode without reset
     - equivalent
   * - B
     - field_ctrl.detect_mode without reset
     - equivalent

The script reported 11 mutants, 7 killed and 4 equivalent, with both
unchanged benches passing, on the RTL of commit 607cbcc with the reset
crossing tests in the bench. Its bad case
failed there with the comment-only mutant as a survivor.

The same script on the bench as it was before the crossing test leaves
three mutants alive that are not equivalent:

.. list-table:: Survivors before and after the crossing test
   :header-rows: 1
   :widths: 10 50 20 20

   * - revision
     - mutant
     - before
     - after
   * - A
     - regs.gate_pending always enabled
     - survived
     - killed
   * - B
     - regs.pending_mode enable stuck high
     - survived
     - killed
   * - B
     - regs.hold_mode enable stuck high
     - survived
     - killed

The forced pending enable moves the pending change two clocks earlier, so it
shows only in fields that start one or two clocks after the true change
(``k`` of -1 and 0). The forced holding enable cannot show through writes,
because a second write reaches the holding register two clk_reg cycles after
the copy, later than the video side's take. It shows in a register reset,
where it loads the reset values into the holding register and a take during
the reset passes them on early.

With the test, sign-off's own mutant check catches 29 of 30 drawn mutants and
20 of 20 in control logic in each revision. Its one survivor is a missing
reset of blend.fit_motion_target.

Equivalent mutants
------------------

The four missing resets change no output. The proofs below are by hand and
are not checked by a tool.

regs.pending_mode without reset (revision B), regs.pending without reset (revision A)
  The pending copy loads only on an edge with config_take. config_valid is
  cleared by the same reset and is set only on an edge with config_take, on
  which the pending copy is loaded from the holding register, in both
  designs alike. While config_valid is high, the two designs' pending copies
  are therefore equal. config_valid gates stream_allow, so no beat is
  accepted before it rises, and it gates go, so no field starts before it
  rises. Until then the pending copy reaches only the active copy, which
  follows it while the block is idle. Every video-side register that the
  active copy feeds is a pipeline stage loaded with a low valid flag while
  the block is idle, or a state that loads only on a take, a valid stage or
  a field start. On the start edge the active copy loads the (equal) pending
  copy, and it holds while the field runs and while any of its pairs is in
  flight (settings_load is low), so every valid pair sees equal settings.
field_ctrl.detect_mode without reset (revision B), field_ctrl active settings without reset (revision A)
  After rst_n is released, field_active and in_flight are zero, so
  settings_load is high and the first clk_video edge loads the active copy
  from the pending copy, equal in both designs. The copies differ only from
  the assertion of rst_n up to that edge. Every register that reads the
  active copy is held in reset by the same rst_n until then. On that edge
  the pipeline stages load with low valid flags, because every stage is empty
  after a reset, and each is loaded again on the next edge with adv before a
  valid pair reaches it. In the blend, target_weight is read by the weight
  recursion only when target_valid is high, and FLAGGED counts the
  detector's own flag, not the mode.
