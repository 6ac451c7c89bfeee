Macerata-CUP interface
======================

cup_top takes the converter's current field, previous field and motion vectors
on three AXI4-Stream inputs in clk_video and sends progressive 4:2:2 chroma on
one AXI4-Stream output. A request/acknowledge register port in clk_reg
configures it. The converter's frame-store write bus passes through on clk_fab.
All three clocks are mutually asynchronous.

Every input is driven by an sg13g2_buf_2 and every output drives 10 fF. Every
tready and every output of the block comes straight from a register.

Ports
-----

The side, position, layer and bit order of every port in the layout are
listed in the generated document Pin order of cup_top, which the floorplan
check holds equal to the built database.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - clk_video
     - in
     -
     - video clock, 101.25 MHz (9.8765 ns)
   * - clk_fab
     - in
     -
     - frame-store bus clock, 133 MHz (7.5187 ns)
   * - clk_reg
     - in
     -
     - register port clock, 50 MHz (20 ns)
   * - rst_video_n, rst_fab_n, rst_reg_n
     - in
     - own domain
     - active-low resets, asserted asynchronously, released through a
       two-flop synchroniser of their own domain
   * - cur_tdata[47:0]
     - in
     - clk_video
     - {motion[7:0], cr[9:0], cb[9:0], y1[9:0], y0[9:0]}
   * - cur_tuser[3:0]
     - in
     - clk_video
     - {field[1:0], bottom, first}
   * - cur_tvalid, cur_tlast
     - in
     - clk_video
     - valid, last beat of a line
   * - cur_tready
     - out
     - clk_video
     - ready
   * - prv_tdata[19:0]
     - in
     - clk_video
     - {cr[9:0], cb[9:0]}
   * - prv_tuser[3:0]
     - in
     - clk_video
     - {field[1:0], bottom, first}
   * - prv_tvalid, prv_tlast, prv_tready
     - in, in, out
     - clk_video
     - handshake and last beat of a line
   * - vec_tdata[15:0]
     - in
     - clk_video
     - {mv_y[5:0], mv_x[9:0]}
   * - vec_tuser[2:0]
     - in
     - clk_video
     - {field[1:0], first}
   * - vec_tvalid, vec_tlast, vec_tready
     - in, in, out
     - clk_video
     - handshake and last vector of a row
   * - out_tdata[23:0]
     - out
     - clk_video
     - {cr[11:0], cb[11:0]}, unsigned with two fraction bits
   * - out_tuser
     - out
     - clk_video
     - first pair of a field (row 0, pair 0)
   * - out_tvalid, out_tlast
     - out
     - clk_video
     - valid, last pair of a row
   * - out_tready
     - in
     - clk_video
     - ready; it feeds only the two-entry output skid buffer
   * - reg_req, reg_we
     - in
     - clk_reg
     - request and write enable
   * - reg_addr[7:0]
     - in
     - clk_reg
     - byte address; bits 1:0 are ignored
   * - reg_wdata[31:0]
     - in
     - clk_reg
     - write data
   * - reg_ack
     - out
     - clk_reg
     - one-cycle acknowledge
   * - reg_rdata[31:0]
     - out
     - clk_reg
     - read data, valid while reg_ack is high, otherwise zero
   * - fsw_in[255:0]
     - in
     - clk_fab
     - frame-store write bus from the north neighbour
   * - fsw_out[255:0]
     - out
     - clk_fab
     - the same bus to the south neighbour, two clk_fab cycles later
   * - scan_en
     - in
     - shift
     - scan shift enable
   * - scan_mode
     - in
     - static
     - test mode: bypasses the reset synchronisers and enables every clock gate
   * - scan_in[8:0], scan_out[8:0]
     - in, out
     - shift
     - chains 0 to 7 (clk_video and clk_reg flops), chain 8 (clk_fab flops)

scan_out is tied low in the RTL and driven by the chains after scan insertion.
In functional use scan_en and scan_mode are held low.

Picture and formats
-------------------

A field has ``N`` field lines (540 for 1080i) and the block emits ``2N`` output
rows of ``W`` chroma pairs (960), numbered ``r = 0 .. 2N-1`` in frame order.
``W`` and ``N`` come from the GEOMETRY register. A field's parity ``p`` is its
``bottom`` bit (0 top, 1 bottom). Row ``r`` is an own row when ``r mod 2 = p``
and a missing row otherwise, so a top field emits own row ``2n`` and then
missing row ``2n+1`` in field-line period ``n``, and a bottom field emits
missing row ``2n`` and then own row ``2n+1``.

The source format is a field property selected by CONTROL.format: 4:2:2 (each
field holds ``N`` chroma lines, upsampled progressively upstream) or 4:2:0
(each field holds ``N/2`` chroma lines, MPEG-2 interlaced siting).

Streams
-------

Every stream carries whole lines. The block counts beats against GEOMETRY and
uses ``first`` and ``tlast`` only to check the framing, except that a field
always opens on a beat with ``first`` set.

Current field (cur)
  One field is ``3 + 2N`` lines of ``W`` beats. The first three are lead-in
  lines, which carry chroma only and fill the current chroma stores. Each of
  the following ``2N`` lines belongs to output row ``r`` and carries, for pair
  ``x``, the deinterlaced luma y0 and y1 of that pair, the deinterlacer's
  motion level, and the chroma of the current-field line that is the bottom tap
  of row ``r``'s interpolation window. Which line that is, and what the
  lead-in lines hold, is given in the plan (Vertical interpolator). ``first``
  is set on the first beat of the first lead-in line, ``bottom`` gives the
  field's parity on every beat, and ``tlast`` is set on beat ``W-1`` of every
  line.

Previous field (prv)
  The chroma lines of the previous field, which has the opposite parity, in
  order: ``2 + p`` lead-in lines, then one line in each own row that takes one
  (every own row for 4:2:2; the own rows of periods ``n`` with
  ``n mod 2 = p`` for 4:2:0). That is ``N + 2 + p`` lines for 4:2:2 and
  ``N/2 + 2 + p`` for 4:2:0. ``field`` carries the number of the output field
  that the lines serve (the current field's number), and ``bottom`` carries the
  parity of the field that the lines come from.

Vectors (vec)
  One vector per block of 8 pairs of every output row, ``W/8`` per row, taken
  before the block's first pair. mv_x is in quarter luma samples and mv_y in
  quarter frame lines, both two's complement. ``first`` marks a field's first
  vector and ``tlast`` the last vector of a row.

Output (out)
  ``2N`` rows of ``W`` pairs per field, in row order, with no gap inside a row
  while the inputs are offered and out_tready is high. Lead-in lines produce no
  output.

Field start and stream alignment
--------------------------------

``field`` on cur, prv and vec is a two-bit count of output fields kept by the
converter. A field starts when the head of each of the three streams is a beat
with ``first`` set and all three carry the same ``field`` number. While they
differ, each of prv and vec is compared with cur by ``d = (field - cur
field) mod 4``. With ``d = 1`` cur is behind and is discarded up to its next
``first`` beat; with ``d = 2`` or ``3`` that stream is behind and is discarded
up to its next ``first`` beat. Each comparison acts as soon as both of its
heads are first beats, whatever the other stream holds, and cur is discarded
when either comparison finds it behind. The comparison repeats until all
three match.
Any beat that arrives between fields without
``first`` is discarded. A discard that follows no reset sets STATUS.field_sync.

After a video reset every stream is discarded up to its next ``first`` beat in
this way, so all three restart on the same field whatever point of the field
the reset hit, lead-in lines included.

The previous-field candidate is disabled for a whole field (zero mixing weight
and no detector flag) when any of these holds, and prv is then not waited on:
its beats are accepted and discarded up to its next ``first`` beat.

- the field is the first after a video reset;
- CONTROL.format differs from the format of the previous field;
- the prv parity equals the cur parity (this also sets STATUS.parity).

A field that is disabled by a video reset or a format change starts when cur
and vec match, without comparing prv, and its parity is not checked.

Framing checks
--------------

The block frames every stream by count. A ``tlast`` missing at the count or
set elsewhere, or ``first`` set inside a field, sets the stream's sticky
STATUS bit, and the beat is used as counted. Errors never stop the output or
change its length.

Register port
-------------

A request is presented by raising reg_req with reg_we, reg_addr and
reg_wdata held stable. The block samples a request on a clk_reg edge where
reg_req is high and reg_ack is low, and answers with reg_ack high for exactly
the next cycle, with reg_rdata for a read. The requester drops reg_req or
starts its next request in the cycle after reg_ack. Every access completes in
one cycle after it is sampled, whether or not video runs or the video domain is
in reset. Reads of an unmapped address return zero, and writes there are
ignored. reg_ack stays low while rst_reg_n is asserted and until its
synchroniser releases, and no request is sampled in that time. clk_reg may
stop between accesses, but must run while rst_reg_n or rst_video_n is
asserted, since the register side must see each of these resets; video runs
on its settings, and transfers and status copies complete when clk_reg runs
again.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CONTROL
     - RW
     - 0x0000_0001
     - [0] enable, [1] format (0 4:2:2, 1 4:2:0), [8] clear (write 1 to clear
       STATUS, FLAGGED and FIELDS; reads 0; a write also writes enable and
       format)
   * - 0x04
     - GEOMETRY
     - RW
     - 0x021C_03C0
     - [9:0] pairs per row W (8 to 960, multiple of 8), [25:16] field lines N
       (4 to 540, even)
   * - 0x08
     - THRESHOLD
     - RW
     - 0x0000_0100
     - [15:0] detector threshold
   * - 0x0C
     - BLEND
     - RW
     - 0x0000_4003
     - [2:0] BLEND_SHIFT, [15:8] motion weight
   * - 0x10
     - STATUS
     - RO
     - 0
     - sticky: [0] parity, [1] cur framing, [2] prv framing, [3] vec framing,
       [4] field_sync
   * - 0x14
     - FLAGGED
     - RO
     - 0
     - [31:0] detector blocks flagged, wrapping
   * - 0x18
     - FIELDS
     - RO
     - 0
     - [31:0] fields completed, wrapping
   * - 0x1C
     - IDENTITY
     - RO
     - 0x4355_5001
     - [31:0] block identity and version

Bits that the map does not list are not stored and read as zero. Writes to
RO registers are ignored, and reg_rdata is zero in the acknowledge cycle of a
write. After rst_reg_n is released, the first request is sampled on the
third clk_reg edge. Geometry values outside their range are
stored as written and give undefined pictures, though the block still keeps
its framing by count.

While CONTROL.enable is low each input closes as soon as its own part of the
running field has passed the port, so no beat of a later field is taken. The
running field completes. The one exception is prv in a field whose
compensated candidate is disabled: its end is known only from the next
``first`` beat, so up to two beats of the next field can enter the prv skid
buffer.

Configuration crossing
----------------------

A write lands in the register file on the clk_reg edge after the one that
samples it. The register side then copies
the RW registers into a holding register and toggles a request, whenever the
previous transfer has been answered and a write to an RW register, a
register-domain reset or a video-domain reset has happened since the last
copy. It sends only while it sees the video domain up through a synchronised
flag. While the video domain is down the request returns to 0, which
withdraws any transfer in flight, and after the video domain comes back up
the register side sends the latest values. The video side raises its
settings-valid flag, and with it the input readies, only on a transfer copied
after that. The video side
synchronises the toggle, copies the holding register into its pending
settings and returns the toggle. The holding register never changes while a
transfer is in flight. Pending settings become active between fields (at a
field start, or while no field is in progress). A field therefore always runs
on one consistent set of settings, and the last values written reach the video
side within a few clocks of both domains.

With no transfer in flight, the copy and the toggle happen on the second
clk_reg edge after the one that samples the write, and the pending settings change on the
third clk_video edge after the toggle (two synchroniser stages and the copy).
When the block is idle and the first beats of all three inputs are accepted on
one clk_video edge, the field starts on the next clk_video edge (an accepted
beat goes straight into the stream head) and runs on the settings that were
pending before that edge. A field that waits for prv after a disabled field
starts one edge later, since prv's first beat first ends the disabled field's
discard. A change that lands on the start edge itself waits for the next
field.

Status crossing
---------------

The video side copies STATUS, FLAGGED and FIELDS into a holding register and
toggles a request whenever the previous copy was answered and the video
domain is up. The register side synchronises it, takes the copy and answers.
A read returns the last copy taken, which is at most six clk_reg and six
clk_video cycles old. CONTROL.clear is carried by the configuration crossing
as a change of one bit that no register reset touches, so each clear write
clears the video-side status and counters exactly once, also when a register
reset follows its acknowledge, and a register reset clears nothing on the
video side. The clear acts two clk_video edges after the edge that takes the
transfer, not at a field start, and STATUS, FLAGGED and FIELDS count their
events two clk_video edges late as well. STATUS, FLAGGED and FIELDS read zero after
a register reset until the next copy arrives. FIELDS counts a field when its
last pair leaves; cut or discarded fields do not count. STATUS.field_sync is
not set by the prv discard of a disabled field, nor by discards before the
first field start after a video reset. The holding registers of both
crossings have no reset, so neither reset changes one under a transfer, and
through a video reset the status holding register keeps the last copy made
before it. What they copy (the register file, STATUS, FLAGGED, FIELDS and the
requests) is reset on a clock edge of its own domain, the third after the
reset asserts (the fourth if the synchroniser resolves late), so a reset never
changes it inside the capture window of the edge that loads a holding
register. A register request that meets the
assertion of rst_reg_n is taken whole or not at all.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - reset
     - minimum length
     - what a reset of this domain alone does
   * - rst_video_n
     - 100 ns
     - clears the datapath, the stores' control, status and the video-side
       settings. cur, prv and vec readies and out_tvalid fall at once and stay
       low until the register side has sent the settings again; the streams
       then restart at the next common field start. A row in progress at out
       is cut short. The register port carries on; the register side sees the
       reset through a synchronised flag and sends the settings once it ends.
   * - rst_reg_n
     - 100 ns
     - drops reg_ack and reg_rdata at once, returns the register file to its
       reset values on the third clk_reg edge after the assertion (the fourth
       if its synchroniser resolves late), and sends the reset values to the
       video side once the reset ends. Until the file is reset, a transfer of
       its earlier values can still start. Video keeps running on its settings
       until the reset values arrive, and applies them between fields. Status
       read back restarts from the next copy.
   * - rst_fab_n
     - 30 ns
     - clears both bus stages; fsw_out reads zero until new data has passed
       both. Nothing else is touched.

The lengths cover two cycles of the slowest clock that must see the reset
(clk_reg at 20 ns for rst_video_n and rst_reg_n, clk_fab at 7.5 ns for
rst_fab_n) plus the two synchroniser stages, with margin. clk_video must run
while rst_video_n is asserted. Resets may overlap in any order.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - register write while a transfer is in flight
     - the write completes in the register file; its value goes in
       the next transfer
   * - two writes to one register before a transfer starts
     - the second value wins; the first may never reach the video side
   * - register write during a video reset
     - completes at once; the video side receives the latest values after
       the reset
   * - video reset asserted while a transfer is in flight
     - the transfer is withdrawn; once the video domain is up again the
       register side sends the latest values, and the readies wait for them
   * - register read of STATUS while the video domain is in reset
     - returns the last copy taken before the reset
   * - register reset asserted while the register side is about to send
     - a transfer copied on the first or second clk_reg edge after the
       assertion carries the file's earlier values whole, and the video side
       may take it and raise the readies while rst_reg_n is still asserted;
       the reset values follow once the reset ends
   * - register reset after a clear write is sampled
     - if reg_ack was given, the clear acts exactly once; if the reset
       removed the acknowledge, the clear may or may not act
   * - field start while new pending settings arrive
     - the settings that were pending on the clock of the field start are
       used for the whole field; later ones wait for the next field
   * - framing error in mid-row
     - sets the sticky bit; the row completes by count
   * - vector beyond reach (abs(mv_y) > 4)
     - zero mixing weight for each pair of the block, the blend weight is
       cleared, and the block raises no detector flag
   * - vector pointing outside the row horizontally
     - the fetch clamps to pair 0 or W-1; the candidate stays valid
   * - prv, cur or vec stalls inside a line
     - the pipeline waits; completed pairs still leave; results do not depend
       on input timing
   * - out_tready low
     - the whole video pipeline holds one clock later, even with the output
       buffer empty, and the input readies fall one clock after that, so at
       most two beats per input are taken after out_tready falls; no field
       starts and no beat is discarded during a hold
