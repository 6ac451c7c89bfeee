Macerata-CUP specification
==========================

Macerata-CUP (cup_top) is the chroma stage of the broadcast format converter.
It takes each field of an interlaced source, the previous field and the motion
estimator's block vectors, and emits progressive 4:2:2 chroma for the output
mixer at one chroma pair per clock. For every output row it forms two
candidates: an intra-field candidate, interpolated vertically from four
current-field chroma lines, and a compensated candidate, fetched bilinearly
from the previous field at the block's vector. A detector flags blocks whose
chroma is combed by an earlier progressive upsampler, and a luma-guided blend
mixes the two candidates with a weight that follows a first-order recursion
along the row.

The block runs on IHP SG13G2 at 101.25 MHz (clk_video, 9.8765 ns). It holds
its line stores in eight two-port 1024x32 macros
(RM_IHPSG13_2P_1024x32_c2_bm_bist) and also carries the converter's 256-bit
frame-store write bus across the die on clk_fab. Ports, streams, registers and
resets are defined in the interface document; this document defines the
function and the implementation plan. The limits are the specification's, kept
in signoff/cup_top.limits.toml.

Notation
--------

``W`` is pairs per row, ``N`` field lines per field, ``p`` the current field's
parity and ``p' = 1 - p`` the previous field's. ``>>`` is a shift right of a
non-negative value, ``>>>`` an arithmetic shift right (rounding towards minus
infinity), ``floor`` rounds towards minus infinity, and ``clamp(v, a, b)``
limits ``v`` to ``[a, b]``. Chroma components cb and cr are always processed
alike; a formula written once applies to each. A "line" is a chroma line of a
field, a "row" an output row of the progressive frame.

Throughput and raster
---------------------

At 101.25 MHz a 1080p60 row lasts 1,500 clocks, so a field-line period of
3,000 clocks holds the two rows that the block emits for it. A row of 960
pairs takes 960 clocks at one pair per clock, which leaves 540 clocks per row
for blanking and stalls. The block keeps no raster timer and follows its
streams.

Vertical interpolator (intra-field candidate)
---------------------------------------------

Current-field line ``k`` lies at frame row ``2k + p`` for 4:2:2 and at
``4k + 0.5 + 2p`` for 4:2:0 (MPEG-2 interlaced siting). Row ``r`` therefore
lies at line coordinate

- 4:2:2: ``t = (r - p) / 2``, phase ``f`` in {0, 1/2};
- 4:2:0: ``t = (r - 0.5 - 2p) / 4``, phase ``f`` in {1/8, 3/8, 5/8, 7/8}.

With ``b = floor(t)`` and ``f = t - b``, the four taps are lines
``b-1, b, b+1, b+2`` (tap 0 to tap 3), each limited to the field's lines, so
above line 0 and below the last line the edge line repeats. The coefficients
are a Catmull-Rom cubic rounded to sum 64:

.. list-table::
   :header-rows: 1

   * - phase f
     - tap 0
     - tap 1
     - tap 2
     - tap 3
   * - 0
     - 0
     - 64
     - 0
     - 0
   * - 1/8
     - -3
     - 62
     - 6
     - -1
   * - 3/8
     - -5
     - 47
     - 25
     - -3
   * - 1/2
     - -4
     - 36
     - 36
     - -4
   * - 5/8
     - -3
     - 25
     - 47
     - -5
   * - 7/8
     - -1
     - 6
     - 62
     - -3

The phase of row ``r`` follows from its parity and format:

- 4:2:2: ``f = 0`` on own rows, ``f = 1/2`` on missing rows;
- 4:2:0: ``f = (2q + 1) / 8`` with ``q = (r - 1 - 2p) mod 4``.

The intra-field candidate is, for each component, with ``T0 .. T3`` the
10-bit taps and ``c0 .. c3`` the coefficients::

    i = clamp((c0*T0 + c1*T1 + c2*T2 + c3*T3 + 8) >>> 4, 0, 4095)

which is 12 bits with two fraction bits.

Window sequence
~~~~~~~~~~~~~~~

``b`` never grows by more than one from a row to the next. The block keeps
the three upper taps of the window in the current chroma stores and takes the
bottom tap (tap 3) from the cur beat. The stores act as a three-line shift
register ``[S0, S1, S2]`` (tap 0, tap 1, tap 2). After each lead-in line, and
after each row ``r`` with ``b(r+1) = b(r) + 1``, the line just received on cur
is shifted in: ``S0 <- S1``, ``S1 <- S2``, ``S2 <- incoming``. That happens
after row ``r`` when

- 4:2:2: ``(r + 1) mod 2 = p`` (the next row is an own row);
- 4:2:0: ``(r + 1) mod 4 = 1 + 2p``.

No shift follows the last row of a field. Row 0 has ``b = 0`` (4:2:2 top),
``b = -1`` (4:2:2 bottom, 4:2:0 top and bottom), so the stores must hold lines
``b-1 .. b+1`` (limited) before row 0, and three lead-in lines fill them in
every case:

.. list-table:: Lead-in and first window
   :header-rows: 1

   * - format, parity
     - row 0 b, f
     - lead-in lines on cur
     - prv lead-in lines
   * - 4:2:2 top
     - 0, 0
     - 0, 0, 1
     - 2: lines 0, 0
   * - 4:2:2 bottom
     - -1, 1/2
     - 0, 0, 0
     - 3: lines 0, 0, 1
   * - 4:2:0 top
     - -1, 7/8
     - 0, 0, 0
     - 2: lines 0, 0
   * - 4:2:0 bottom
     - -1, 3/8
     - 0, 0, 0
     - 3: lines 0, 0, 1

The cur beat of row ``r`` carries line ``b(r) + 2`` limited to the last line,
so a line is repeated on every row whose window ends on it: two rows for
4:2:2 and four for 4:2:0. The block computes only from what it receives: the
taps of row ``r`` are ``S0, S1, S2`` and the incoming beat, whatever lines
the converter sent. The converter's line choice above (with the edge line
repeated) makes them equal to the limited taps. The lead-in lines of 4:2:0
and of a 4:2:2 bottom field are three copies of line 0 because lines ``-2``
and ``-1`` are limited to line 0.

Compensated fetch (previous-field candidate)
--------------------------------------------

Previous-field line ``j`` lies at frame row ``2j + p'`` (4:2:2) or
``4j + 0.5 + 2p'`` (4:2:0). For pair ``x`` of row ``r`` and its block's
vector ``(mv_x, mv_y)``, the compensated position is horizontal pair
coordinate ``x + mv_x / 8`` (chroma pairs are co-sited with y0) and vertical
frame row ``r + mv_y / 4``. In sixteenths of a previous-field line:

- 4:2:2: ``T = 8r + 2*mv_y - 8p'``
- 4:2:0: ``T = 4r + mv_y - 2 - 8p'``

and ``j0 = T >>> 4``, ``fy = T mod 16``, ``j1 = j0`` when ``fy = 0`` and
``j0 + 1`` otherwise. Horizontally ``ix = x + (mv_x >>> 3)``,
``fx = mv_x mod 8``, ``a0 = clamp(ix, 0, W-1)`` and
``a1 = clamp(ix + 1, 0, W-1)``. With ``P[j][a]`` the 10-bit stored chroma of
line ``j`` at pair ``a``::

    h0 = (8 - fx)*P[j0][a0] + fx*P[j0][a1]
    h1 = (8 - fx)*P[j1][a0] + fx*P[j1][a1]
    m  = ((16 - fy)*h0 + fy*h1 + 16) >> 5

which is 12 bits with two fraction bits (at most 4092).

A vector is in reach when ``-4 <= mv_y <= 4`` (one frame line either way).
Out of reach, the compensated candidate is invalid for the block's eight pairs.

Previous-field stores
~~~~~~~~~~~~~~~~~~~~~

The three previous chroma stores act as a shift register ``[Q0, Q1, Q2]``
with Q2 the newest line, whose index is ``J``. The ``2 + p`` lead-in lines
are lines ``-1, 0`` for a top field and ``-1, 0, 1`` for a bottom field, so
``J = p`` after them. They arrive with the last ``2 + p`` cur lead-in lines,
beat for beat. A row that takes a prv line writes
it during the row into the store that holds ``J - 2``, and afterwards
``J <- J + 1``. Line ``j`` is read from Q2, Q1 or Q0 for ``J - j`` equal to 0, 1
or 2.

Own rows take a prv line: every own row for 4:2:2, and for 4:2:0 the own row
of each period ``n`` with ``n mod 2 = p``. For every vector in reach, the
lines that a row needs are among ``J - 2 .. J``, and a row that takes a line
never reads the store being written. Per period:

.. list-table:: Previous-field lines needed (vectors in reach)
   :header-rows: 1

   * - case
     - row
     - J during row
     - lines read
     - line written
   * - 4:2:2 top
     - own 2n
     - n
     - n-1, n
     - n+1
   * - 4:2:2 top
     - missing 2n+1
     - n+1
     - n-1 .. n+1
     -
   * - 4:2:2 bottom
     - missing 2n
     - n+1
     - n-1 .. n+1
     -
   * - 4:2:2 bottom
     - own 2n+1
     - n+1
     - n, n+1
     - n+2
   * - 4:2:0 top
     - own 4m
     - m
     - m-1, m
     - m+1
   * - 4:2:0 top
     - 4m+1 .. 4m+3
     - m+1
     - m-1 .. m+1
     -
   * - 4:2:0 bottom
     - 4m .. 4m+2
     - m+1
     - m-1 .. m+1
     -
   * - 4:2:0 bottom
     - own 4m+3
     - m+1
     - m, m+1
     - m+2

Line indices below 0 hold line 0 (the lead-in copies), and lines past the
field's end repeat its last line on prv.

Detector
--------

The detector works on blocks of 8 pairs (16 luma samples) of a missing row,
with the two current-field lines around it, taps 1 and 2 (``B1``, ``B2``),
against the row's compensated candidate ``m``. For block ``k`` (pairs
``8k .. 8k+7``), summed over its pairs and both components::

    RM = sum( abs(m - 2*(B1 + B2)) )          frame-wise residual
    RF = sum( 2*abs(B1 - B2) )                field-wise residual
    flag = valid && (RM > RF + THRESHOLD)

``valid`` is the block's compensated validity. A flagged block counts in
FLAGGED. The flag of block ``k`` is used for the pairs of block ``k`` in its
own missing row and kept for block ``k`` of the next own row. The own rows
before a field's first missing row (row 0 of a top field) use no flag. All
flags clear at a field start.

Blend
-----

Guide window
~~~~~~~~~~~~

For pair ``x`` of row ``r`` the guide window holds the luma of rows
``r - G + 1 .. r`` at pairs ``x - 2 .. x + 1`` (limited to ``0 .. W-1``),
both samples y0 and y1 of each pair, ``G = GUIDE_ROWS`` (3). Rows above row 0
are left out. ``R`` is the largest minus the smallest sample in the window.
Row ``r``'s own luma comes from its cur beats; rows ``r-1 .. r-G+1`` come from
the luma stores.

Target and weight
~~~~~~~~~~~~~~~~~

``g`` is the guide chroma, the current-field tap nearer to the row scaled to
12 bits: ``4*T1`` for phases 0 to 1/2, ``4*T2`` above. For each pair::

    fi = abs(i_cb - g_cb) + abs(i_cr - g_cr)
    fm = abs(m_cb - g_cb) + abs(m_cr - g_cr)
    tm = 128 - min(128, (motion * MOTION_WEIGHT) >> 6)
    t  = 0                  if not valid or flag
         tm >> 1            if fm > fi + 4*R
         tm                 otherwise

The weight ``w`` (0 to 128) is 0 before pair 0 of every row, and pair 0
already takes one step. It follows, pair by pair::

    w = clamp(w + ((t - w) >>> BLEND_SHIFT), 0, 128)     if valid
    w = 0                                                 if not valid

and each pair is mixed with the weight just computed::

    out = (i*(128 - w) + m*w + 64) >> 7

The subtract, shift, add and clamp form one register loop that closes in one
clock. With ``t`` and ``w`` both in 0 to 128 the new weight always lies between
them, so the clamp never acts and the RTL leaves it out. ``valid`` is false for every pair of a block whose vector is out of
reach and for every pair of a field whose compensated candidate is disabled
(interface document, Field start and stream alignment).

Line stores
-----------

.. list-table::
   :header-rows: 1

   * - group
     - macros
     - word
     - port A
     - port B
   * - current chroma
     - C0, C1, C2
     - {cr, cb} in bits 19:0
     - read at the pair (taps 0 to 2)
     - write of the incoming line into S0's macro, at the address read two
       clocks earlier, on rows followed by a shift and on lead-in lines
   * - previous chroma
     - P0, P1, P2
     - {cr, cb} in bits 19:0
     - compensated read at ``a0``
     - compensated read at ``a1``, or write of the incoming line into Q0's
       macro on rows that take one
   * - luma
     - L0 .. L(G-2)
     - {y1, y0} in bits 19:0
     - read at the pair
     - write of row ``r`` into the oldest, two clocks behind its read

Each port's address, data and enables come straight from registers, and each
DOUT bit goes straight into a register, with no logic between. Pins that
always carry the same value share one register: the port A address and enable
of the five stores read on every row, the port B address and data of each
write group, and a write port's MEN and WEN. No port reads
and writes one address in one clock: a write trails the read of its address
by two clocks on the other port, and a store being written is not read. MEN
is low while a port is idle. Unused mask bits and every BIST input are tied
off, and A_DLY and B_DLY are tied high.

Pipeline and latency
--------------------

The video datapath is one pipeline in two parts. The front accepts one cur
beat (with its vector at a block's first pair and its prv beat on rows that
take one) per clock, reads the stores, and computes the intra and compensated
candidates, the detector sums and the guide statistics. The back applies the
flag, computes the target, runs the weight recursion and mixes. Between them a
release buffer holds the pairs of a block until they are complete.

A pair ``x`` of block ``k`` is released to the back once the front has
finished pair ``min(max(x + 1, 8k + 7), W - 1)``, in order, one per clock. Its
last input is then the cur beat of that pair (or its vector). Bubbles from
input gaps flow through the pipeline with valid bits: a gap delays only the
pairs that wait for the missing beat, and completed pairs still leave.

With every stream offered and out_tready high, each pair leaves exactly
``L = 19`` clocks after its cur beat was accepted (LATENCY in cup_pkg), so the
converter delays its luma by the same 19 clocks. The count is eight clocks of
front (input register, store address, store read, read register, two
arithmetic stages, detector residual and block sum), seven clocks of waiting
for the block's last pair, and four clocks of back (target, recursion, mix,
output register). The time from a site's last input to its output is then 12
clocks for the first pair of a block and 19 for the last pair of a row, within
the limit of 20.

A field starts only when no pair of the previous field remains ahead of the
output buffer, which costs about 20 clocks in the blanking and keeps the
settings and the detector flags fixed under every pair in flight. The release
buffer is an in-order queue of eight entries, the largest occupancy that the
release rule allows.

A low out_tready holds the whole video pipeline with one enable. The output
skid buffer has two entries and a registered ready, and each input stage is a
registered-ready skid buffer of its own, so the input readies fall one clock
after the pipeline holds. The blend weight holds during a hold.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - clk_video
     - 9.8765 ns
     - everything but the bus stages and the register file
   * - clk_fab
     - 7.5187 ns
     - the 512 flops of the two bus stages and their reset synchroniser
   * - clk_reg
     - 20 ns
     - the register file and its side of both crossings

The three clocks are asynchronous. Only these signals cross:

.. list-table::
   :header-rows: 1

   * - from, to
     - signal
     - scheme
   * - reg to video
     - configuration request toggle
     - two-flop synchroniser; the holding register is qualified by it
   * - video to reg
     - configuration answer toggle, status request toggle
     - two-flop synchroniser (the answer's without reset); status holding is
       qualified by the request
   * - reg to video
     - status answer toggle
     - two-flop synchroniser without reset
   * - video to reg
     - video-domain up flag
     - one two-flop synchroniser without reset, which the configuration
       request and the clear bit both read

Each reset asserts asynchronously and is released through a two-flop
synchroniser of its own domain, which scan_mode bypasses. A second two-flop
synchroniser without reset, on the same reset input, gives a copy (srst) that
asserts on the second clock edge after the reset (the third if its first
stage resolves late) and releases within one edge of the first, both on clock
edges. The state
that a holding register copies takes only this copy: the register file,
config_request and config_dirty on the register side, and STATUS, FLAGGED,
FIELDS, the status request and the up flag on the video side. A reset then
never changes that state inside the capture window of a load edge, and the
request that it returns to 0 leaves a holding register unchanged, so a far
side that takes the change takes a copy sent before. The status events reach
the counters through two flops without reset, so a disturbance at the
reset's assertion comes after the last copy that srst lets through. A
register request is decided by one flop (taken), which is low while
rst_reg_n is asserted, and the file and the clear bit take it on the next
edge. The minimum reset lengths and the effect of each reset alone are in the
interface document.
Clock gates (cup_clock_gate, sg13g2_slgcp_1) gate the register banks that
load rarely (the video side's pending and active settings and both holding
registers) and the line stores. The macros and the registers beside their
pins run on a clock gated by the pipeline advance, because a macro's read
data can hold through a stall only if the macro is not clocked.

Cell budget
-----------

The counts below are measured by module, from a synthesis with the hierarchy
kept (GUIDE_ROWS = 3, ABC buffers included). The flat synthesis that the flow
uses merges a little across modules and gives 24,841 cells. Placement adds port and repair buffers and tie
cells (29,055 placed cells), the clock trees bring 31,193, and hold and
electrical repair after routing 32,052 (run r3).

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - cells after synthesis
   * - line-store control
     - cup_linestore, cup_sram_2p (x8)
     - 1,869
   * - detector
     - cup_detect
     - 2,035
   * - compensated fetch
     - cup_mcfetch
     - 2,955
   * - vertical interpolator
     - cup_vinterp
     - 3,228
   * - blend
     - cup_blend
     - 4,999
   * - release buffer
     - cup_release
     - 5,555
   * - streams and output
     - cup_stream_in (x3), cup_skid
     - 1,414
   * - register port and settings
     - cup_regs, cup_field_ctrl
     - 1,941
   * - frame-store bus
     - cup_fabric_pipe
     - 512
   * - glue
     - cup_top, cup_reset_sync, store clock gate
     - 1,085
   * - total
     -
     - 25,593

The plan had 30,100 cells, with 9,000 for the blend and the release buffer
together, 5,500 for the interpolator and 5,000 for the compensated fetch.
They came out at 10,554, 3,228 and 2,955.

GUIDE_ROWS in cup_pkg (2 to 4) sets the guide window height and the number of
luma stores (``G - 1``). It stays at 3, because the specification fixes eight
macros (three current, three previous and two luma stores), which only
GUIDE_ROWS = 3 gives. Measured at 2 and 4, synthesis gives 24,452 and 25,208
cells, so the guide window moves the cell count by about 1.5% a row and the
macro count by one.

Floorplan
---------

The outline is 1.3 times taller than wide at 50% utilisation, counting cells
and macros over the core. It was derived once from the frozen netlist, whose
cells take 369,994 um2 once the synthesis buffers are removed and whose eight
macros of 685.49 x 385.37 um take 2,113,338 um2. Over 50% that gives a core of
4,966,665 um2, or 1954.61 x 2541.00 um at the aspect ratio, which rounds up to
whole sites (0.48 um) and rows (3.78 um) as 1955.04 x 2543.94 um. A margin of
10 um, rounded the same way to 10.08 and 11.34 um, gives a die of
1975.20 x 2566.62 um. The flow's settings hold these two boxes, so no later
netlist moves them, and the floorplan stage reports the utilisation that a
netlist gives in them (49.93% for the frozen one). The macros sit in two columns of four, flush with
the west and east core edges, with their pin edges facing the horizontal band
that uses them. The upper band holds the current chroma stores and one luma
store with the interpolator and detector, the lower band the previous chroma
stores and the other luma store with the compensated fetch. The blend, the
register file and the output buffer sit in the middle gap. The frame-store bus
crosses in a central channel on Metal2 and Metal4, with its first stage at two
thirds and its second at one third of the core height, so each of the three
segments is about 900 um. Metal5 runs horizontally and carries the power
grid, so the bus stays in the channel.

Pins: cur at the upper band on the west, prv and vec at the lower band on the
west, registers, clocks, resets and scan inputs at the middle gap on the west,
out and scan_out at the middle gap on the east. fsw_in on the north and
fsw_out on the south share x positions, bit 0 westmost.

Power grid: Metal1 rails, horizontal Metal5 stripes over the whole core that
also cross each macro's Metal4 supply pins, and vertical TopMetal1 stripes
that are the block's supply pins. TopMetal2 stays empty.

Clock plan
~~~~~~~~~~

Each clock enters at the middle of the west edge and has trees of its own
below the port and below each clock gate, built by the tree builder with
clusters of at most eight sinks, since the library's fanout limit is 8.

.. list-table::
   :header-rows: 1

   * - clock
     - tree
     - sinks
   * - clk_video
     - port tree, the datapath registers
     - 2,368
   * - clk_video
     - linestore.store_gate, the store registers and the macro branch
     - 481 and 16 macro clock pins
   * - clk_video
     - regs.gate_pending, regs.gate_status_hold, field_ctrl.settings_gate
     - 49, 70 and 49
   * - clk_reg
     - port tree, and regs.gate_config_hold
     - 163 and 50
   * - clk_fab
     - trunk of five sg13g2_buf_16 and one tap per bus stage
     - 514

Macro read data arrives 7.41 to 7.55 ns after the macro clock at the slow
corner, and the macro inputs need up to 1.03 ns of hold. The macro clock pins
are therefore taken off the store gate's net before the tree is built and
hung on a branch of their own: a buffer for each macro column, one for each
half column and a leaf beside each macro. The store registers' tree is then
lengthened until the macros lead the registers beside them by 0.6 to 0.9 ns.
In run r3 the leads were 0.83 to 0.90 ns at the slow corner.

The other trees of clk_video are lengthened to meet the store registers
0.15 ns late. A read register launches the macro data into the datapath, which
gains those 0.15 ns, and the paths from the datapath into the store write
registers lose them, which they can spare. In run r3 the store registers'
mean arrival was 2.53 ns after the tree was built (slow corner, placement
parasitics), and the other trees' 2.65 to 2.70 ns. The two trees of clk_reg
are lengthened to meet at the later one.

The clk_fab trunk is built by script before the other trees: repeaters about
every 400 um from the pin east along the middle gap to the channel, then
north and south to a tap two rows outside each bus stage. Each tap then gets
a tree of its own, and the reset synchroniser of clk_fab takes the nearer tap.
The wide spacing keeps its insertion delay under 2.7 ns (1.506 ns extracted in
run r3).

Scan
----

Every flop is an sg13g2_sdfrbpq. The chains are stitched by placement after
global placement: chains 0 to 7 hold the clk_video and clk_reg flops, about
403 each, with a lockup latch (sg13g2_dllrq_1, clocked by the launching flop's
clock) wherever a chain passes from one clock to the other, and chain 8 holds
the 512 bus flops and the two flops of the clk_fab reset synchroniser (514).
The first stage of a synchroniser is placed in its chain directly ahead of
its second stage, whose scan input then shares the functional net, so that
the first stage feeds nothing else. A scan hop longer than 300 um gets a
buffer every 250 um, to keep its wire within the antenna rule.

In shift mode scan_mode and scan_en are high, the three resets are held
released, and all three clocks run at 25 MHz in phase. A chain of ``L`` flops
then shows scan_in at scan_out ``L`` cycles later, since a lockup latch adds
no cycle.

Closure margins
---------------

The repair stages of both levels mend setup and hold beyond zero, because a
routed database is not the same on every build machine. Two builds of one
commit at the same eight threads (run r9, and a release check of 1.0 on a
second machine) matched through global routing and then routed differently.
At sign-off the frozen level's worst setup slack was +0.088 ns in one and
+0.041 ns in the other, a spread of 47 ps, and its worst hold slack +0.047 ns
and +0.026 ns, a spread of 21 ps.

The worst setup path is the input vec_tvalid into vec_in, whose wires cross
the middle gap through three corner buffers. Sign-off reads it 22 to 24 ps
below the repair stage's own extraction, in every build so far. The frozen
repair therefore aims at a setup margin of 0.08 ns, which covers that offset
and the spread between builds (24 + 47 = 71 ps). The ECO repairs setup to
0.2 ns, since rerouting the output nets of the flop twins costs more: in run
r16 its repair read +0.102 ns at linestore.a_addr[33] and its extraction
after the reroute -0.033 ns, a step of 135 ps.

The worst hold paths run from the store-4 write-data registers
(linestore.b_din) into the SRAM's B_DIN pins at the fast corner. Sign-off
reads hold as the repair stage does, but rerouting the repaired nets took up
to 24 ps of the repaired slack. Both repair stages aim at a hold margin of
0.08 ns, so that the worst build keeps more than the 21 ps spread after that
loss.

The SDC's clock uncertainty and derates are the specification's and are not
changed for these margins. With them, run r10 signed off the frozen level at
+0.131 ns of setup and +0.061 ns of hold, and the ECO level at +0.113 ns and
+0.071 ns.

Engineering change for the rule revision
----------------------------------------

The rule revision bans, by name, the cells whose layouts fail its tightened
gate-to-contact rule. These are the drive-1 flip-flops sg13g2_dfrbp_1,
sg13g2_dfrbpq_1, sg13g2_sdfrbp_1, sg13g2_sdfrbpq_1 and sg13g2_sdfbbp_1, and
the delay cells sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1 and
sg13g2_dlygate4sd3_1. The lockup latch sg13g2_dllrq_1 and the clock gate
sg13g2_slgcp_1 are not flip-flops and stay allowed. The revision also raises
the capacitance of Metal2 to Metal5 by 8%, to ground, fringe and coupling
alike, while resistance and the other layers stay as they were.

The frozen design is prepared for it. Placement keeps one free site on the
right of every flop, so that most drive-2 forms (one site wider) fit in place;
a flop mirrored in x, or one whose site a later repair took, moves one site or
is legalised nearby (254 start cells moved in run e1). sdfbbp_1 is never
used, and macro input hold comes from the early macro clock rather than from
delay cells. The change is made by ECO on the frozen routed database and
signed off as its own level, cup_top_eco. It starts from a revised kit built
by script from the installed one. In its Liberty for the slow, typical and
fast corners the banned cells are marked dont_use rather than removed, so the
frozen instances can still be read and timed but no tool can add a new one.
Its layer RC for the flow and its extraction rules for sign-off carry the
Metal2 to Metal5 capacitance times 1.08. The SRAM views are those of the kit.
The ECO leaves no banned instance, moves no macro, pin or outline, and
changes under 25% of the frozen design's instances. That share is one figure:
the instances added, removed, resized and moved, over the instances of the
frozen database that the same build produced (cells and macros, with fill and
antenna diodes left out).

Spare cells
-----------

The base layers carry spare cells, so that a later change of function can be
made on metal only. They sit in islands named ``spare_x<column>_y<row>``,
after the square of a 200 um grid that holds the island's anchor (a second
island in the same square takes the suffix ``b``). Each island holds:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - use
   * - sg13g2_dfrbpq_2
     - 2
     - a two-bit register, with reset or without
   * - sg13g2_mux2_1
     - 2
     - the enable of each register
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_xnor2_1, sg13g2_a21oi_1,
       sg13g2_o21ai_1
     - 1 each
     - next-state and decode logic
   * - sg13g2_inv_1
     - 2
     - polarity
   * - sg13g2_buf_4
     - 1
     - a long new net, or delay for a hold repair
   * - sg13g2_antennanp
     - 1
     - a diode for a new net that breaks the antenna rule
   * - sg13g2_tielo, sg13g2_tiehi
     - 3 and 1
     - inputs at rest, at most eight loads a tie

Every cell is allowed by the rule revision, so the engineering change of that
revision leaves the islands as they are. Islands are placed in the placement
stage, after global placement, on the legal placement with the port and
repair buffers in it, and the legaliser then runs again. The first island
goes to the cell nearest the centre of all logic, and each further one to the
cell that is farthest from every island so far, until no cell is more than
180 um from an island's anchor. An anchor is always a placed logic cell, so no
island falls in a macro keep-out, and cells of the bus stage regions count for
the distance but never anchor an island. The legaliser then packs the island,
three rows high, into the free sites round its anchor. The 180 um leave room
for the island's own width within the target of 200 um from any cell to an
island with a free flop, mux2 and NAND2. Cells that the clock tree and the
repairs add later are not seen by that rule, and a few of them lie beyond the
target (run r11: 33 cells, worst 291.7 um).

Gate inputs are held low and flop resets high by the island's ties, outputs
are open, and the gates and ties are dont_touch. The flops keep D tied but
take their clock before clock-tree synthesis, from clk_video or, for the
three islands nearest the register file, from clk_reg, so that the tree
builder balances them as sinks and a metal-only change never adds a sink to a
built tree. They are not dont_touch, because the tree builder must connect
them. The spare flops are not scan flops and are left out of the chains. The
project's own checks that count flops or scan cells exempt ``spare_*`` by
name.

Spare figures (scripts/spares.tcl) are given in the integration notes with
the island table.

Metal-only change for revision B
--------------------------------

Revision B adds CONTROL[3:2] DETECT_MODE and a new IDENTITY. It is taken onto
the spares of the routed database of cup_top_eco as its own level,
cup_top_fix. Its RTL, model, testbench and specification are patches in
eco/revb, applied by make to a copy under build/revb, so that rtl/ and tb/
stay revision A.

The change reaches the existing logic at a few points only:

.. list-table::
   :header-rows: 1

   * - point
     - in the base
     - change
   * - register port
     - reg_req, reg_we, reg_ack and reg_addr[7:2] after their buffers, and
       the outputs of regs.taken, regs.taken_we, regs.taken_addr[7:2] and
       regs.taken_data[3:2]
     - new loads (decode of CONTROL and IDENTITY for reads, of CONTROL for
       the write one edge later)
   * - holding and pending copies
     - the enables of the clock gates regs.gate_config_hold and
       regs.gate_pending
     - new loads (enable of each spare register)
   * - active copy
     - the enable of the clock gate field_ctrl.settings_gate
     - new load
   * - resets
     - rst_video_n: a reset net of its tree near each spare flop, with at
       most seven loads; srst of the register side: the net of its tree with
       the fewest loads
     - new load
   * - the detector's flag
     - net detect.read_flag, kept by synthesis for this purpose
     - its driver moves to a new net, and the patch drives the old net
   * - read data
     - the D pins of regs.reg_rdata[3:0]
     - each D pin moves to a new net driven by the patch

The read data needs only a correction of revision A's next state, because
revision A reads 0 at CONTROL[3:2] and IDENTITY bit 1 and 1 at IDENTITY bit
0. With ``read_x`` a read access that decodes register ``x``, the new D of
reg_rdata[0] is the old D and not read_identity, bit 1 the old D or
read_identity, and bits 3:2 the old D or read_control and DETECT_MODE. The
blend's flag becomes ``mode == 2 | (mode != 1 & flag)``.

The patch is synthesised onto the spare types alone, and each of its cells
is mapped onto a free spare of its type: the register file and holding
stages onto clk_reg spare flops, the pending and active stages onto
clk_video ones. Each cell first takes the free spare nearest to the pins
that it joins, and cells then move to free spares, swap spares, or move as a
whole island's group to another island while that shortens the patch's
estimated wire. A net is estimated as the rectilinear spanning tree over its
patch pins, with the pins that the net keeps in the base counting as one
point already joined, so that a patch pin costs its distance to the nearest
of them. The mapping table lists each patch net with its estimate. The
chosen spares' inputs leave their tie nets and their dont_touch is cleared. The nets whose connections changed are then routed
with every other net held as it was (eco/route_held.tcl), and the result is
extracted and timed on the revised kit. No instance is added, removed,
resized or moved, fill included, which the level's frozen check holds (base
layers, pins, pin order and outline).

The base was routed without regard to the spares, so a held wire can cover
the pin of a chosen spare and leave the router a short. The stage reads each
violation with the nets in it: a held signal net in it is routed again with
the changed ones in every later attempt; where a held clock or supply net
blocks a chosen spare's pin, the patch is mapped again without that spare
alone, and where a violation lies at no spare pin, without the islands in use
beside it. It gives up after five attempts, or sooner when a violation names
nothing new to release or leave out. A held clock or supply net is never
routed again. Repairs use spares only, and only the nets that they touch are
routed again. A changed net that breaks a slew or capacitance limit is driven
through the nearest free spare buf_4.

A changed net that breaks the antenna rule is read gate by gate, with the
layer and cumulative ratio at fault, and takes the first of these remedies
that applies:

1. a free spare diode within 30 um of each gate at fault, or else the diode
   of the gate's own island, or for a gate of the base (which has no island)
   the nearest free diode, joins the net;
2. where two routing layers or more lie above the highest layer at fault,
   the net is routed again with its bottom layer one above it, so that below
   that layer the gate sees only its via stack (a layer range of its own for
   that net, every other net held);
3. for a net already raised, or with fewer layers above, a free spare buf_4
   within 30 um of the gate, or else that of its own island, takes the gates
   at fault and those within 30 um of it onto a net of its own. Where that buffer's island has no free
   diode left, the nearest buf_4 of an island whose diode is free takes the
   gates instead, so that the next round can give the buffer's input that
   diode.

Each round of remedies is followed by a route and a new antenna check, for
three rounds at most. The reach of 30 um keeps a diode's own wire short; a
diode further away adds its wire to the same layer at fault. An island's own
diode and buffer serve its cells at any distance, since they are there for
them and an island's cells lie up to 72 um from its diode (run r18); the
next round's check judges the result, also for a base gate's diode at any
distance.

The stage ends with its own gate on the extracted result: worst setup and
hold slack at or above zero, and no slew or capacitance violation, antenna
violation, router violation or base-layer change. A violation, or a figure
that the summary lacks, stops make at the stage.

The eight new flops are not in a scan chain, so scan does not test them or
the logic in front of them. That loss of coverage is stated in revision B's
specification.

Small-outline derivative cup_top_s
----------------------------------

cup_top_s is revision B built again as a full-layer base in a smaller die,
for the converter's cost-down board. It is a level of its own, made by the
block's stages from synthesis to the GDS with ``LEVEL=cup_top_s``, whose
settings are in flow/cup_top_s.mk and whose build folder is build/cup_top_s.
Its source is the revision B copy of the RTL that make writes under
build/revb, so it has the ports, registers, function and IDENTITY of
cup_top_fix. cup_top, cup_top_eco and cup_top_fix are built from the same
checkout as before. The limits are cup_top's with a die area goal of
3,802,000 um2 (signoff/cup_top_s.limits.toml).

Outline
~~~~~~~

The die of cup_top_s takes at most three quarters of cup_top's die of
5,069,600 um2, which is 3,802,200 um2, and the specification's limit rounds
that down to 3,802,000 um2. At cup_top's aspect ratio of 1.3 the widest die
within the limit is 1,710.15 um, or 3,562 whole sites of 0.48 um
(1,709.76 um). 1.3 times that width is 2,222.69 um, and the nearest whole
number of rows of 3.78 um is 588 (2,222.64 um). The die is therefore
1,709.76 x 2,222.64 um, or 3,800,181 um2. cup_top's margin of 21 sites and
3 rows (10.08 and 11.34 um) leaves a core of 1,689.60 x 2,199.96 um,
3,520 sites by 582 rows, from (10.08, 11.34) to (1699.68, 2211.30).

Revision B's netlist takes 377,912 um2 of cells once the synthesis buffers are
removed, and the eight macros take 2,113,338 um2 as in cup_top. Over the core
that gives a starting utilisation of 67.02% of cells and macros, as the
floorplan stage's log reports it. Both boxes are fixed in the level's
settings, and the floorplan check holds the utilisation at the floorplan to
60 to 75% and the die area to the limit.

Floorplan
~~~~~~~~~

The macros keep cup_top's slots and orientations in two columns of four,
flush with the core's west and east edges at x = 10.08 and 1014.19 um. That
leaves 318.62 um between the columns and 278.62 um between their 20 um halos,
against 544 um between the halos in cup_top. Turned macros would need
2,742 um of height (four macro widths) in a core of 2,199.96 um, so this
outline has no wider channel.

The bus crosses on every second Metal4 track, a pitch of 0.96 um, which is the
widest whole-track pitch at which 256 bits fit between the halos. The bits
span 244.8 um from x = 732.48 um, centred on the channel. Each stage region
spans the bus and is sized for the 256 flops (sg13g2_sdfrbpq_2) at half fill,
which gives 37 rows. The regions stand at about two thirds and one third of
the core height:

.. list-table:: Bus stage regions of cup_top_s
   :header-rows: 1

   * - stage
     - flops
     - region (um)
     - size (um)
   * - first, from fsw_in
     - 256
     - (732.48, 1409.94) to (977.28, 1549.80)
     - 244.8 x 139.86
   * - second, to fsw_out
     - 256
     - (732.48, 672.84) to (977.28, 812.70)
     - 244.8 x 139.86

The channel then holds the bus, its two stage regions and the wires between
the bands and the middle gap, and little else. The logic that cup_top placed
in the channel between its stages, the densest area of that die, goes to the
middle gap and the bands, whose east halves cup_top left nearly empty.

The four macro rows leave 658.48 um of height for band A, the middle gap and
band B. That height is not split equally. BAND_HEIGHTS in the level's
settings gives the three heights, chosen from the density by region of a
trial placement, and the floorplan puts the two inner macro rows on the
nearest row of sites. The middle gap is the largest, because it takes
cup_blend, the release buffer and cup_regs.

.. list-table:: Heights between the macro rows
   :header-rows: 1

   * - part
     - BAND_HEIGHTS (um)
     - on whole rows (um)
     - contents
   * - band A
     - 195
     - 193.16
     - current-field and luma readers, cup_vinterp, cup_detect
   * - middle gap
     - 270
     - 272.35
     - cup_blend, the release buffer, cup_regs, the output skid
   * - band B
     - 193.48
     - 192.97
     - previous-field readers, cup_mcfetch

Pins
~~~~

The pins keep cup_top's edges and bit order, but their positions come from
cup_top_s's own floorplan and are not scaled from cup_top. Each group on the
west and east edges lies between the halos of the macros beside it:

.. list-table:: Pin groups of cup_top_s
   :header-rows: 1

   * - ports
     - edge
     - span
   * - cur_*
     - west
     - within band A
   * - prv_*, vec_*
     - west
     - within band B
   * - reg_*, clk_*, rst_*, scan_en, scan_mode, scan_in
     - west
     - within the middle gap
   * - out_* (out_tready included), scan_out
     - east
     - within the middle gap
   * - fsw_in
     - north
     - over the channel at the bus pitch, bit 0 westmost
   * - fsw_out
     - south
     - at the x position of the same bit of fsw_in

The table "Pin order of cup_top_s" is generated from the level's database,
and the floorplan check holds the layout to it.

Crossings
~~~~~~~~~

Revision B adds DETECT_MODE's holding register, regs.hold_mode, on clk_reg.
It crosses to clk_video as the configuration's holding register regs.config_hold
does. It is loaded with the configuration and stays still while its request
is in flight, and the video side loads its pending copy only when the
synchronised request enables it. cup_top_s builds the register from the RTL,
so its constraints name it directly in both modes, as regs.config_hold is
named: one clk_video period with clock latency ignored, and no hold check
(constraints/cup_top_s.sdc). The sign-off configuration lists it as a
qualified crossing by its register name. The spare-flop names of cup_top_fix
do not apply.

Kit
~~~

The revised kit of the rule revision (section Engineering change for the rule
revision) applies from synthesis on. The banned drive-1 flops and delay cells
are dont_use in its Liberty and in the level's settings, so synthesis, scan
insertion, clock-tree synthesis and every repair leave them out, and the scan
flop is sg13g2_sdfrbpq_2. Extraction and the flow's parasitics estimates
carry the 8% higher capacitance of Metal2 to Metal5. Flops get no free site
beside them, because no ECO level follows this base.

Spare cells
~~~~~~~~~~~

cup_top_s carries spare islands of the kind given in section Spare cells,
placed in two passes. The first pass places them after global placement, as
in cup_top. The second runs after the repair stage and puts an island beside
every cell that is more than 200 um from a free flop, mux2 and NAND2. The
flops of those islands are clocked from a new leaf of the nearest clock tree,
and the design is timed again before the final stage.

The islands beside the register port hold at least seven NOR2, five NAND2
and three AOI21 or OAI21 within 150 um of the port's taps, for a decode of the
port like revision B's (section Metal-only change for revision B). Islands keep their
ties and clocks, and no other net is routed over a spare's input pin, so that
a later metal-only change reaches every pin without moving a held net. On the
final database no cell may be more than 200 um from a free flop, mux2 and
NAND2, and the spare report fails above that. The number of islands and the
worst distance are taken from the release run, not set here.

The port islands are placed first. Each island holds one NOR2, one NAND2 and
one each of AOI21 and OAI21, so the minimum takes seven islands. They are
anchored on the logic cells nearest the port's buffers (the input buffers of
reg_req, reg_we, reg_addr and reg_wdata and the output buffer of reg_ack), at
least 30 um apart, and their flops take clk_reg. The reach pass then counts
them as placed islands. The level's settings give the port
(``SPARE_PORT``), the minimum (``SPARE_PORT_CELLS``) and the reach
(``SPARE_PORT_REACH``), and the spare report counts the free gates within
that reach of the nearest buffer.

The second pass is a stage of its own (``spares_late``), which writes
9_spares.odb for the final stage. The spare report lists the cells of the
repaired database that are more than 200 um from a free flop, mux2 and NAND2.
The farthest of them is taken first, its island is anchored on the nearest
logic cell outside the bus stage regions, and every listed cell within 180 um
of that anchor is covered by it. The next island goes to the farthest cell
left. Each island's flops take clk_video from a new sg13g2_buf_8, placed
beside the nearest pin of the clk_video tree and fed from that pin's net. The tree is followed
from the port through buffers only, so a leaf never sits behind a clock gate,
and the new buffer drives the wire to the island, so the tree gains one
buffer input. Fill is removed, every cell in place is locked while the new
cells are legalised, and only the new nets and the tree nets that feed a new
buffer are routed again.

No wire or via of another net may overlap a spare's input pin on the pin's
layer or the routing layer above it (scripts/spare_pins.tcl). The pin's own
tie or clock net may. The base is routed without regard to the spares, so the
stage then takes the wires off every net over a spare pin and routes them
again round obstructions over all spare input pins on the layer above the
pin. Each obstruction stays one spacing clear of every shape left in place,
the pin's own net included, so that the own net keeps its landing and no
remaining wire breaks a rule against the obstruction. The obstructions are
removed after that route. Note that the router keeps the design that it read
first for every later route in a session and does not see obstructions added
since, so this route runs in a session of its own.

The stage ends with a gate on its extracted result at both corners. It fails,
and keeps its result as 9_spares_routed.odb, on a negative setup or hold
slack, a slew or capacitance violation, a clock-pin slew over 0.14 ns at the
slow corner on a new leaf or a tree net feeding one, a router or antenna
violation, a spare pin under another net, or any spare report item that is
not passed.

Integration
~~~~~~~~~~~

For the converter, cup_top_s is revision B. It has the ports, registers,
function and IDENTITY value of cup_top_fix and keeps the module name cup_top.
The outline, the pin positions along each edge and the supply grid's stripe
count follow the smaller die, and the timing models, parasitics and power are
those of the new layout. No metal-only change level follows cup_top_s. Its
integration notes are generated from its database.
