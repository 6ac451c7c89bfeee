t1: trial of the small outline
==============================

Run t1 placed and globally routed the revision B netlist in the outline of
cup_top_s before that outline was frozen (``make trial-s`` at commit edb6790,
six threads). Synthesis, floorplan, scan swap, power grid and placement are
the block's stages under the settings of cup_top_s: the revised kit's
Liberty and RC, scan flops (sg13g2_sdfrbpq_2), the RTL's clock gates, the
spare islands of the first pass, 5% OCV and the specification's uncertainty.
The trial stage (flow/trial.tcl) then routes globally as the route stage does,
reports density by region, overflow by layer and the slow-corner paths, and
draws the picture. The same trial of cup_top's placement (same commit, eight
threads) is given beside it for comparison.

.. image:: pictures/t1_trial.png
   :width: 600

Outline and floorplan
---------------------

The die is 1,709.76 by 2,222.64 um (3,800,181 um2, 3,562 sites by 588 rows),
the core 1,689.60 by 2,199.96 um. At the floorplan the cells (377,912 um2 after
buffer removal) and macros (2,113,338 um2) fill 67.02% of the core. Placement
brings the cells to 474,250 um2 (29,717 cells with 3,884 buffers, 69.6%). The
macro rows leave 658.48 um, set as band A 193.16 um, middle gap 272.35 um and
band B 192.97 um (BAND_HEIGHTS of 195, 270 and 193.48 um, on rows). The
channel is 278.62 um between the halos, and the bus crosses it at 0.96 um
from x 732.48 um. Each bus stage region is 244.8 by 139.86 um (37 rows).

Density and congestion
----------------------

Density is the cell area whose centre lies in a region over the row area of
that region. The bands and the middle gap span the core's width between the
halos of the macro rows; the channel parts lie between the two columns' halos,
beside each macro row.

.. list-table::
   :header-rows: 1

   * - region
     - cup_top_s cells (um2)
     - cup_top_s density
     - cup_top density
   * - band A
     - 80,554
     - 32.1%
     - 14.0%
   * - middle gap
     - 168,955
     - 43.9%
     - 29.5%
   * - band B
     - 85,424
     - 34.1%
     - 13.6%
   * - channel beside C0
     - 7,856
     - 7.3%
     - 1.4%
   * - channel beside C1
     - 55,873
     - 52.1%
     - 42.3%
   * - channel beside P0
     - 55,931
     - 52.1%
     - 19.4%
   * - channel beside P1
     - 4,042
     - 3.8%
     - 1.3%

The placer filled the channel beside C1 and P0 to its target density of 0.60
in bins and left the channel beside C0 and P1 to the bus. No region is above
the 60% bar.

Global routing ended with no overflow on any layer after its extra
iterations (reports/trial_grt.txt):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          150030         66668           44.44%             0 /  0 /  0
   Metal3          258099         80779           31.30%             0 /  0 /  0
   Metal4          367933        111949           30.43%             0 /  0 /  0
   Metal5          452874         31756            7.01%             0 /  0 /  0

cup_top's trial used 39.6%, 17.6%, 13.7% and 3.8% of the same layers.

Placed timing
-------------

With the global routes' parasitics and ideal clocks, clk_video's worst setup
slack was -2.703 ns (TNS -84.1 ns). The worst paths ran through a few nets
that placement had judged short and that the global routes made long, each
driven by a drive-1 gate (a 0.264 pF load on place9750, 2.9 ns of slew at
field_ctrl.status_set[3]). The electrical repair that the clock-tree stage
starts with (repair_design at the flow's 20% margins) buffered 11 nets, after
which the worst slack was -0.444 ns (TNS -1.36 ns), 4.5% of the period:

.. code-block:: text

   detect.stage_frame[11]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)    9.23    9.67   -0.44 (VIOLATED)
   detect.stage_frame[10]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)    9.22    9.65   -0.43 (VIOLATED)
   detect.stage_frame[12]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)    9.18    9.58   -0.40 (VIOLATED)
   detect.stage_frame[9]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)     9.20    9.29   -0.09 (VIOLATED)
   linestore.b_addr[38]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)      9.19    9.13    0.06 (MET)

The five worst paths start at vinterp.out_tap2[3] and end at the detector's
frame-wise residual (detect.stage_frame), which is logic depth rather than
a long leg from a west pin. cup_top's own trial read -1.578 ns
before and -0.533 ns (5.4% of the period) after the same repair. A scratch
session that went on with repair_timing on the same global routes reached
+0.060 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - cup_top_s
     - cup_top
   * - worst region density
     - 52.1%
     - 42.3%
   * - overflow, Metal2 to Metal5
     - 0
     - 0
   * - setup WNS, global routes
     - -2.703 ns
     - -1.578 ns
   * - setup WNS after repair_design
     - -0.444 ns
     - -0.533 ns
   * - hold WNS, ideal clocks
     - -0.647 ns
     - -0.607 ns

Decision
--------

The trial met the three bars (no overflow on Metal2 to Metal4, no region
above 60%, placed timing within 5% of the period once repaired), so the
outline and band heights were frozen as flow/cup_top_s.mk sets them. The
clock-tree stage of the same build then reported +0.505 ns setup and
+0.050 ns hold at the slow corner after its repair, with 1.279 ns of clk_fab
insertion. Hold at this point is before the tree and is not judged.

Not checked here: timing after detailed routing, the spare islands of the
second pass and the register port's islands, which came later.
