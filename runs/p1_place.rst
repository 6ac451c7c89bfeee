p1: first placement at full size
================================

Run p1 took the RTL of commit d8e21f2 through ORFS synthesis and the
project's floorplan, scan swap, power grid and placement stages (``make
place``, eight threads). It set GUIDE_ROWS and checked the floorplan against
the plan before the clock tree.

Cell count and GUIDE_ROWS
-------------------------

Synthesis gave 24,841 cells at GUIDE_ROWS = 3 (23,011 without the buffers
that ABC leaves, 3,745 flops, eight macros). The same RTL synthesised with
GUIDE_ROWS = 2 and 4 in scratch copies gave 24,452 cells (seven macros) and
25,208 cells (nine macros). At GUIDE_ROWS = 3 placement reached 29,201 cells
and the clock tree and its repair 31,193 (run r1). Scaling the synthesis
difference by the same growth puts GUIDE_ROWS = 2 near 30,700 and 4 near
31,650 placed cells; those two are estimates, not runs. GUIDE_ROWS = 3 is
nearest to 31,000 and stays.

Floorplan
---------

The core is 1955.04 by 2543.94 um (ratio 1.301), sized from 370,660 um2 of
cells and 2,113,338 um2 of macros at 50%. Placement fills it to 51.7% once
scan flops and repair buffers are in. The macros stand in two columns of four,
C0 and C2 on top, C1 and L0 below them, then P0 and L1, then P1 and P2, with
20 um halos. The frame-store stages sit in two placement regions at one and
two thirds of the height.

.. image:: pictures/p1_place.png

The picture shows the logic gathered in the central channel and the west
part of both bands, while the east column holds mostly the registers beside
the macro pins. The channel is the densest part of the die, and the bus
crosses it; congestion was judged at global route in run r1.

Timing
------

From ``build/cup_top/reports/5_place_timing.txt``::

    clk_video  WNS    0.579 ns  TNS      0.000 ns  failing endpoints 0
    clk_fab    WNS    2.384 ns  TNS      0.000 ns  failing endpoints 0
    clk_reg    WNS    6.770 ns  TNS      0.000 ns  failing endpoints 0
       0.579  prv_tvalid    prv_in.in_ready$_DFF_PN0_/D
       0.868  out_tready    out_skid.out_data[7]$_DFFE_PN0P_/D
    29201 cells (3971 buffers), cell area 456140 um2, utilisation 51.7%
    violations: max slew 0, max capacitance 0, max fanout 0

The bar for this stage was clk_video WNS no worse than -0.49 ns; it is met
with 0.58 ns to spare. An earlier placement of the same floorplan had the
macro read paths at the top of the list (0.52 ns), because the registers
beside the DOUT pins had been placed far from them (that placement ran an earlier version of the RTL). Placing each register
that serves one macro pin beside that pin before global placement took them
off the list.

.. list-table::
   :header-rows: 1

   * - worst path
     - before
     - after
   * - macro DOUT to read register
     - +0.523
     - above +1.2
   * - clk_video WNS
     - +0.523
     - +0.579

Not checked in this run
-----------------------

Hold, routing congestion and IR drop were not analysed at placement.
Synthesis merges identical registers, so 191 address and enable registers
each drive the same pin of several macros and cannot stand beside all of
them; they are met with margin but do not follow the plan's rule of one
register beside each pin.
