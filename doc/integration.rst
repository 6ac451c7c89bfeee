Macerata-CUP integration
========================

cup_top is the chroma stage of the broadcast format converter. It is a hard
block of 1975.20 x 2566.62 um on IHP SG13G2 with eight two-port SRAM macros
inside, and it carries the converter's frame-store write bus from its north
neighbour to its south neighbour. These notes give what the chip team needs to
place the block, supply it, time it and test it. The function, ports and
registers are defined in the specification (Macerata-CUP specification) and in
the interface document (Macerata-CUP interface).

Figures come from the run named with each. The figures of the three levels
in the table at the end come from run r11 (release 1.1), whose sign-off is
given in its run record; run r12 (release 1.1.1) rebuilt the same frozen and
ECO stages and its figures are in its own record. Some sections keep figures of run r10 (release
1.0.1, no spare cells), whose placement and clock tree the spare islands
changed only slightly; each names its run. The grid and the scan chains are
described from run r8, and r11 keeps their counts (chains of 402 to 407
flops and 514; the spare flops are in no chain).

Levels and views
----------------

The block is handed over at three levels. cup_top is the frozen design,
revision A, built from the RTL by the flow, with spare islands in its base
layers (run r11). cup_top_eco is the same design after the engineering change
for the rule revision, made on the frozen routed database and signed off as a
level of its own. cup_top_fix is revision B, made on the spares of
cup_top_eco's routed database by changing metal and vias only, so it shares
every base layer with cup_top_eco. All levels keep the module name cup_top,
so the views of each carry that name and the chip instantiates the same
module whichever level it takes. cup_top_fix differs from cup_top_eco at its
ports only in behaviour: CONTROL[3:2] and IDENTITY.

A fourth level, cup_top_s, is revision B built again from synthesis as a
full-layer base in a smaller die (1,709.76 x 2,222.64 um) on the revised
kit. It has cup_top_fix's ports, registers and IDENTITY but its own outline
and pin positions, which its own notes give ("Integration of cup_top_s",
generated from its database, with the table "Pin order of cup_top_s").

``make handoff`` writes the views of each level into a folder of its own,
build/handoff/cup_top for the frozen design, build/handoff/cup_top_eco for
the ECO level, build/handoff/cup_top_fix for revision B and
build/handoff/cup_top_s for the small outline. It then checks each set against the level's database. The logs
of the hand-off and the verdicts of its check stay in the folder run beside
the views.

.. list-table:: Views of each level
   :header-rows: 1

   * - view
     - content
   * - cup_top.gds
     - layout, with the kit's cell and macro layouts merged in
   * - cup_top.lef
     - abstract, with the signal pins on Metal3 and Metal4, the supply pins
       on TopMetal1 only, and an obstruction over the whole block on Metal1
       to Metal5
   * - cup_top.v
     - netlist without fill, antenna diodes and the other cells that have no
       signal output
   * - cup_top.physical.v
     - netlist of every instance, with its supply connections
   * - cup_top.slow.lib, cup_top.typical.lib, cup_top.fast.lib
     - timing models of the three corners, with the insertion delay of each
       clock; VDD and VSS are pg_pins on a voltage map at the corner's
       voltage
   * - cup_top.slow.spef, cup_top.fast.spef
     - the level's extracted parasitics, with the nominal capacitance raised
       and lowered by 12%
   * - cup_top.typical.spef
     - nominal extraction
   * - cup_top.func.sdc, cup_top.shift.sdc
     - the constraints of functional and shift mode, as signed off

The corners are those of the kit's Liberty files. Slow is 1.08 V at 125 °C,
typical 1.20 V at 25 °C, and fast 1.32 V at -40 °C for the cells and -55 °C
for the macros. The timing models are written from the functional constraints
without the neighbours' driving cell and load, since the chip's own netlist
takes their place. At the ECO level the models and the typical extraction use
the revised kit's Liberty and extraction rules. Both constraint files source
the clock-arrival procedures of the sign-off installation
(/opt/signoff/sdc.tcl), so a timing session that reads them needs that file.

Each level is rebuilt from a clean checkout as below.

.. list-table:: Building each level
   :header-rows: 1

   * - level
     - commands
     - result
   * - cup_top
     - ``make final``, then ``make handoff``
     - build/cup_top/final, then build/handoff/cup_top
   * - cup_top_eco
     - ``make eco-kit``, ``make eco``, then ``make handoff``
     - build/eco_kit, build/cup_top_eco/final, then
       build/handoff/cup_top_eco

``make final`` runs the flow stage by stage from synthesis to the GDS, and
``make signoff`` adds the project's checks and the whole sign-off of the
frozen level. ``make eco-kit`` builds the revised kit from the installed one.
``make eco`` starts from the frozen routed database,
build/cup_top/final/cup_top.odb, and applies the change with the revised kit.
The ECO level is signed off with ``signoff run signoff/cup_top_eco.toml``.

Outline, pins and layers
------------------------

The die is 1975.20 x 2566.62 um with its origin at the south-west corner. The
core is 1955.04 x 2543.94 um and runs from (10.08, 11.34) to
(1965.12, 2555.28). Both boxes are fixed in the flow's settings since the RTL
freeze, so no rebuild moves them.

The pins of each interface sit together on one edge, beside the part of the
block that uses them. The signal pins on the west and east edges are on
Metal3 at a pitch of 0.84 um, and those on the north and south edges on
Metal4 at a pitch of 1.92 um.

.. list-table:: Pin sides by interface, positions in um
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span along the edge
   * - cur_*
     - west, upper band
     - Metal3
     - y 1889.58 to 1934.94
   * - prv_*, vec_*
     - west, lower band
     - Metal3
     - y 669.06 to 709.38
   * - reg_*, clk_*, rst_*, scan_en, scan_mode, scan_in
     - west, middle gap
     - Metal3
     - y 1277.22 to 1353.66
   * - out_* (out_tready included), scan_out
     - east, middle gap
     - Metal3
     - y 1259.58 to 1289.82
   * - fsw_in
     - north, central channel
     - Metal4
     - x 743.04 to 1232.64, bit 0 westmost
   * - fsw_out
     - south, central channel
     - Metal4
     - x 743.04 to 1232.64, bit 0 westmost

The position, layer and bit of every pin are listed in "Pin order of cup_top",
which the flow generates from the final database and a check holds to the
layout.

The block uses Metal1 to Metal5 inside. Signals are routed on Metal2 to
Metal5 and clocks on Metal4 and Metal5. Metal1 holds the cell rails, and
Metal5 also carries supply stripes. TopMetal1 holds only the supply stripes,
which are the block's supply pins. TopMetal2 is empty over the whole block and
is left to the chip.

Supply pins and grid
--------------------

The block has one supply pair, VDD and VSS, in one voltage domain. The macros'
VDD!, VDDARRAY! and VSS! pins are joined to VDD and VSS inside the block, so
the chip supplies no separate array voltage.

.. list-table:: Supply grid
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of each net
     - role
   * - TopMetal1
     - vertical
     - 2.2 um
     - 75.6 um, VDD and VSS 37.8 um apart
     - the block's supply pins, over the full die height
   * - Metal5
     - horizontal
     - 1.8 um
     - 37.8 um, VDD and VSS 18.9 um apart
     - across the whole core and over the macros' Metal4 supply pins
   * - Metal1
     - horizontal
     - 0.44 um
     - one rail a row
     - cell rails

In run r8 each net has 26 TopMetal1 stripes. The first VSS stripe is centred
at x = 28.98 um and the first VDD stripe at x = 66.78 um. The Metal5 stripes
and the rails are joined to TopMetal1 by vias, and each macro's Metal4 supply
pins are joined to the Metal5 stripes that cross them. The chip connects its
grid to the TopMetal1 stripes from TopMetal2.

The specification limits the static IR drop of the block to 3% on each rail.
The sign-off of run r10 measured 0.304% on the worse rail, with the block fed
over its TopMetal1 pins and drawing 72.57 mW, the power of the bench run
test=workload at the typical corner. That figure is the share of this level
alone, from the TopMetal1 pins to the cells. The chip's own drop from its pads
to those pins adds to it.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - frequency
     - setup uncertainty
     - sinks
     - pin, west edge
   * - clk_video
     - 9.8765 ns
     - 101.25 MHz
     - 0.2963 ns
     - 3,017 flops and 16 macro clock pins
     - y 1341.90
   * - clk_fab
     - 7.5187 ns
     - 133 MHz
     - 0.2256 ns
     - 514 flops
     - y 1340.22
   * - clk_reg
     - 20 ns
     - 50 MHz
     - 0.6 ns
     - 213 flops
     - y 1341.06

The three clocks are mutually asynchronous. Only the crossings of the
interface document (sections Configuration crossing and Status crossing) pass
between clk_reg and clk_video. Their toggles and the video-domain up flag each
enter a two-flop synchroniser, and each holding register is loaded only after
its toggle has passed. Nothing crosses to or from clk_fab. The setup
uncertainty is 3% of each period and the hold uncertainty 50 ps, with 5%
on-chip variation on cells and nets.

All three clocks enter at the middle gap of the west edge. Each drives trees of
its own below the port and below each clock gate. The clk_fab trunk is a chain
of sg13g2_buf_16 repeaters about every 400 um, east along the middle gap to
the central channel and then north and south to a tap beside each bus stage.
The specification (section Clock plan) describes the trees.

.. list-table:: Clock arrival at the registers, run r10, routed and extracted
   :header-rows: 1

   * - clock
     - registers
     - latest, mean (slow)
     - latest, spread (slow)
     - earliest, mean (fast)
     - earliest, spread (fast)
   * - clk_video
     - 3,017
     - 2.616 ns
     - 0.742 ns
     - 1.031 ns
     - 0.426 ns
   * - clk_fab
     - 514
     - 1.359 ns
     - 0.131 ns
     - 0.553 ns
     - 0.070 ns
   * - clk_reg
     - 213
     - 1.044 ns
     - 0.139 ns
     - 0.397 ns
     - 0.059 ns

The table comes from the final stage of run r10, whose slow corner takes the
nominal capacitance 12% higher and whose fast corner 12% lower. The
specification limits the insertion delay of clk_fab to 2.7 ns, so that the
neighbours can balance the frame-store bus. The insertion-delay check of run
r10 (scripts/targets.tcl on the database extracted at each corner) read
1.432 ns at the latest of the 514 clk_fab flops. The budgets of fsw_in and
fsw_out count from the clk_fab arrival at the block's bus flops in the table
above.

Port budgets
------------

The budgets are the specification's. Each counts from the mean arrival of its
interface's clock at the block's registers, midway between the earliest and
the latest, at each corner. The maximum input delay is the time that the
neighbour's path takes before the port, and the maximum output delay the time
that its path takes after the port. The minimum delays are 0 ns, so the block
meets hold on its side with no delay on the neighbour's side, and each
neighbour meets hold on its own side. In both modes every input is driven by
an sg13g2_buf_2 and every output drives 10 fF.

.. list-table:: Budgets in functional mode
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay, min and max
     - output delay, min and max
   * - current field and vectors
     - cur_*, vec_*
     - clk_video
     - 0, 4.0 ns
     - 0, 4.0 ns
   * - previous field
     - prv_*
     - clk_video
     - 0, 4.5 ns
     - 0, 4.5 ns
   * - output stream
     - out_*
     - clk_video
     - 0, 4.9 ns
     - 0, 4.9 ns
   * - register port
     - reg_*
     - clk_reg
     - 0, 9.0 ns
     - 0, 9.0 ns
   * - frame-store bus
     - fsw_in, fsw_out
     - clk_fab
     - 0, 3.4 ns
     - 0, 3.4 ns
   * - scan, chains 0 to 7
     - scan_en, scan_mode, scan_in[7:0], scan_out[7:0]
     - clk_video
     - 0, 30% of the period (2.963 ns)
     - 0, 30% of the period (2.963 ns)
   * - scan, chain 8
     - scan_in[8], scan_out[8]
     - clk_fab
     - 0, 30% of the period (2.256 ns)
     - 0, 30% of the period (2.256 ns)

The resets are asynchronous and have no budget against a clock. The path from
each reset port to its synchroniser is bounded to 7.5187 ns, and its removal
is not checked at the port because the synchroniser takes the release.

In shift mode every port has 30% of the 40 ns shift clock, 12.0 ns, for its
input and its output delay alike, against the clock of its interface.
scan_mode and scan_en are then high and the three resets are held released.

Frame-store bus channel
-----------------------

The 256-bit bus enters on fsw_in at the north edge and leaves on fsw_out at
the south edge. fsw_out[i] is fsw_in[i] two clk_fab cycles later, through two
pipeline stages of plain flops with no logic between them, so the bit order is
straight. Pins of the same bit share one x position, at a pitch of 1.92 um from
x = 743.04 um, bit 0 westmost. rst_fab_n clears both stages, and fsw_out then
reads zero until new data has passed both.

The bus crosses in the central channel between the two macro columns, on
Metal2 and Metal4. Metal5 carries the supply stripes across the core, so the
bus stays in the channel. The first stage stands at two thirds of the core
height and the second at one third, each in a fenced region across the bus
span, which makes each of the three segments about 900 um long.

.. list-table:: Bus stages
   :header-rows: 1

   * - stage
     - flops
     - region (um)
   * - first, from fsw_in
     - 256
     - (743.04, 1670.76) to (1232.64, 1742.58)
   * - second, to fsw_out
     - 256
     - (743.04, 824.04) to (1232.64, 895.86)

The macros sit flush with the west and east core edges, four in each column,
each 685.49 x 385.37 um. The west column covers x = 10.08 to 695.57 um and the
east column x = 1279.63 to 1965.12 um. Each macro has a halo of 20 um on every
side in which no cell is placed, so the channel between the halos runs from
x = 715.57 to 1259.63 um and is 544.06 um wide.

.. list-table:: Macros
   :header-rows: 1

   * - store
     - instance
     - origin (um)
     - orientation
   * - C0
     - linestore.store[0].macro.macro
     - (10.08, 2169.91)
     - R0
   * - C1
     - linestore.store[1].macro.macro
     - (10.08, 1451.52)
     - MX
   * - P0
     - linestore.store[3].macro.macro
     - (10.08, 729.54)
     - R0
   * - P1
     - linestore.store[4].macro.macro
     - (10.08, 11.34)
     - MX
   * - C2
     - linestore.store[2].macro.macro
     - (1279.63, 2169.91)
     - R0
   * - L0
     - linestore.store[6].macro.macro
     - (1279.63, 1451.52)
     - MX
   * - L1
     - linestore.store[7].macro.macro
     - (1279.63, 729.54)
     - R0
   * - P2
     - linestore.store[5].macro.macro
     - (1279.63, 11.34)
     - MX

The neighbours own the bus timing outside the block. The north neighbour's
path into fsw_in and the south neighbour's path out of fsw_out each get
3.4 ns of the clk_fab period, counted from the mean clk_fab arrival at the
block's bus flops. The neighbours balance their own clk_fab arrival to that
figure.

Scan chains and test mode
-------------------------

Every flop is a scan flop, stitched at layout into nine chains. Chains 0 to 7
hold the clk_video and clk_reg flops and chain 8 holds the 512 bus flops and
the two flops of the clk_fab reset synchroniser. A lockup latch
(sg13g2_dllrq_1, clocked by the launching flop's clock) stands wherever a
chain passes from one clock to the other, and it adds no cycle.

.. list-table:: Scan chains, run r8
   :header-rows: 1

   * - chain
     - flops
     - clocks
     - lockup latches
   * - 0
     - 402
     - clk_video
     - 0
   * - 1
     - 403
     - clk_video
     - 0
   * - 2
     - 406
     - clk_video 359, clk_reg 47
     - 2
   * - 3
     - 403
     - clk_video 318, clk_reg 85
     - 2
   * - 4
     - 407
     - clk_video 326, clk_reg 81
     - 2
   * - 5
     - 403
     - clk_video
     - 0
   * - 6
     - 403
     - clk_video
     - 0
   * - 7
     - 403
     - clk_video
     - 0
   * - 8
     - 514
     - clk_fab
     - 0

scan_mode selects test mode. It bypasses the three reset synchronisers and
enables every clock gate. scan_en selects the scan input of every flop. To
shift, the tester holds scan_mode and scan_en high and the three resets
released, and runs all three clocks at 25 MHz in phase. A chain of L flops
then shows scan_in at scan_out L cycles later. In functional use scan_mode and
scan_en are held low. The sign-off times the functional mode and the shift
mode.

``scripts/scan/run.sh`` verifies the chains on a database. It writes a netlist
of the layout, simulates it with the kit's cell and macro models in shift mode
at 25 MHz, and shifts one pseudo-random pattern into all nine chains at once.
A chain passes when its scan_out shows the pattern after exactly its length in
flops. With ``--bad`` it swaps two scan inputs in a copy and requires exactly
that chain to fail. ``make checks`` runs the check on the final database and
the bad case on the stitched one. In run r8 every chain passed, and the
swapped copy failed on chain 3 alone.

Reset rules
-----------

Each domain has an active-low reset of its own. Each reset asserts
asynchronously and is released through a two-flop synchroniser of its own
domain, which scan_mode bypasses. The resets may overlap in any order.
clk_reg must run while rst_reg_n or rst_video_n is asserted, and clk_video
while rst_video_n is asserted, since the state that the crossings copy takes
each reset on clock edges of its own domain. The interface document (section Resets) gives the full rules, and its section
Where requests meet gives the cases where a reset meets a transfer.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - a reset of this domain alone
   * - rst_video_n
     - 100 ns
     - clears the datapath, the stores' control, the status and the
       video-side settings. The stream readies and out_tvalid fall at once
       and stay low until the register side has sent the settings again, and
       the streams restart at the next common field start. The register port
       carries on.
   * - rst_reg_n
     - 100 ns
     - drops reg_ack at once and returns the register file to its reset
       values on the third clk_reg edge after the assertion (the fourth if its
       synchroniser resolves late); until then a transfer of the earlier
       values can still start. The reset values reach the video side once the
       reset ends, and video runs on its settings until then. The first
       request after the release is sampled on the third clk_reg edge.
   * - rst_fab_n
     - 30 ns
     - clears both bus stages, so fsw_out reads zero until new data has
       passed both. Nothing else is touched.

The lengths cover two cycles of the slowest clock that must see the reset and
the two synchroniser stages, with margin.

Rule-revision ECO
-----------------

The rule revision bans the cells whose layouts fail its tightened
gate-to-contact rule. These are the drive-1 flip-flops sg13g2_dfrbp_1,
sg13g2_dfrbpq_1, sg13g2_sdfrbp_1, sg13g2_sdfrbpq_1 and sg13g2_sdfbbp_1, and
the delay cells sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1 and
sg13g2_dlygate4sd3_1. It also raises the capacitance of Metal2 to Metal5 by 8%,
to ground, fringe and coupling alike, while resistance and the other layers
stay as they were. The revised kit marks the banned cells dont_use and carries
the higher capacitance in its layer RC and its extraction rules.

cup_top_eco replaces every banned instance of the frozen design with allowed
cells and repairs what then misses, on the frozen routed database. It keeps
the outline, the pins and their order, the macros and their places, and the
ports of cup_top, so the chip needs no change of floorplan or netlist
connections to take it. Its timing models, parasitics and GDS differ from the
frozen level's. cup_top_eco is signed off as its own level against the
revised kit. In run r11 the change resized 3,734 flops to their drive-2
twins, added 35 cells and moved 302 (11.2% of the frozen database's
instances changed), and left every spare cell as it was.

Spare cells and metal-only changes
----------------------------------

Both levels carry the same spare islands in their base layers (see the
specification, section Spare cells). A later change of function can be made
on metal and vias alone by connecting spares, as revision B is in
cup_top_fix. Such a change proceeds as follows:

1. The new RTL is synthesised, and the new registers and their next-state
   logic are written as a patch whose inputs are nets of the routed design
   (ports after their input buffers, register outputs, clock-gate enables,
   nets that synthesis keeps for the purpose).
2. The patch is synthesised onto the spare types alone (eco/revb/patch_synth.tcl)
   and each cell is placed on a free spare of its type, flops on the clock
   of their register, by the shortest estimated wire of the patch's nets
   (eco/fix_map.tcl). Spare flops already sit on the clk_video or clk_reg
   tree, so no sink is added to a built tree.
3. The changed nets are routed with every other net held (eco/route_held.tcl),
   and antenna misses are mended by the rule of the specification (a near
   spare diode, a route from a higher layer, or a near spare buffer).
4. The result is extracted and timed on the kit of the level, passes the
   stage's own gate, and is signed off with a [frozen] table that keeps the
   base layers. Where the configuration names spare cells, make writes the
   names from the built database.

The islands, as scripts/spares.tcl reports them on the frozen level of the
release run, are listed below. Free counts are those before revision B; the
spares that revision B uses are listed in the run record.

.. include:: spare_islands.rst

Figures for integration
-----------------------

.. list-table:: Figures of the frozen level
   :header-rows: 1

   * - figure
     - value
     - limit
     - run
   * - die, core
     - 1975.20 x 2566.62 um, 1955.04 x 2543.94 um
     - fixed at the RTL freeze
     - r8
   * - clk_video setup, slow corner
     - +0.129 ns at sign-off
     - 0
     - r11
   * - hold, fast corner
     - +0.080 ns at sign-off
     - 0
     - r11
   * - clk_fab and clk_reg setup, slow corner
     - +2.007 ns and +6.717 ns, routed and extracted
     - 0
     - r11
   * - clk_fab insertion delay
     - 1.483 ns (scripts/targets.tcl, extracted at each corner)
     - 2.7 ns
     - r11
   * - clk_fab arrival at the bus flops
     - 1.359 ns mean latest (slow), 0.553 ns mean earliest (fast)
     -
     - r10
   * - static IR drop
     - 0.328% on the worse rail (VSS), this level's share
     - 3% on each rail
     - r11
   * - power
     - 76.68 mW, bench run test=workload at the typical corner, spare
       flops clocked
     -
     - r11
   * - slew and capacitance
     - 0 pins over the slew limit (worst 0.487 ns, at a macro input) and 0
       over the capacitance limit (worst 282.5 fF)
     - 2.51 ns (0.595 ns at the macro inputs) and 300 fF at the slow corner
     - r11
   * - cells
     - 33,649, with 538,124 um2 of cell area without fill, of which 986
       spare cells and 14,207 um2
     -
     - r11
   * - scan chains
     - nine, eight of 402 to 407 flops and one of 514
     -
     - r8
