r2: stages after placement on the frozen netlist
================================================

Run r2 repeats scan stitching, the clock trees, routing and the final stage
of run r1 on the placed database of the frozen netlist (the placement of run
p1, RTL at 944f8c8), with the flow scripts of commit 5216f7f, in
build/next/ (``make final BUILD_DIR=...``, eight threads). Run r1 had been
stitched from an older placement; r2 removes that cause.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - clk_video
     - clock tree
     - global route, repaired
     - routed and extracted (flow)
   * - setup WNS, slow (ns)
     - +0.324
     - +0.072
     - -0.927
   * - hold WNS, fast (ns)
     - +0.050
     - +0.100
     - -0.083

From the flow's reports::

    clk_fab insertion delay 1.431 ns at the slow corner (limit 2.7)
    linestore.store\[7\].macro.macro    21      0.806      0.353
    route: 0 DRC markers, 1 antenna violations
    final: 31696 cells, 507364 um2 without fill; 678 hold buffers, 4921 um2,
    0.97% of the cell area (limit 8%)

Detailed routing took 48 minutes, with another route running beside it. The
same antenna net as in r1 (the scan input of a bus flop at the far end of a
long fsw_out wire) survived two rounds of diodes and two rip-up reroutes.

Cause of the setup loss after routing
-------------------------------------

Between global and detailed routing clk_video loses about 1 ns, on the same
kind of path in r1 and r2: the stream inputs (vec_tvalid and prv_tvalid) and
the registered readies behind them. Their nets run from the west pins of band
B to the field control in the middle gap around a macro, and the detailed
router detours them far more than the global router assumed, which gives
slews up to about 4 ns against 2.51. The fixes to try next, in order: keep the
input stage of each stream beside its pins (a placement region, as for the bus
stages), limit wire length in repair before global routing, and repair once
more on extracted parasitics after detailed routing.

.. image:: pictures/r2_final.png
   :width: 240

Sign-off
--------

The timing, logic and layout groups ran on r2's files
(``signoff run signoff/cup_top.toml -D build=build/next --only GROUP``); the
function, decks and power checks were not repeated on r2 for lack of time,
and their last verdicts are r1's.

.. list-table::
   :header-rows: 1

   * - check
     - r1
     - r2
   * - setup, slow corner
     - -1.591 ns, 117 endpoints
     - -1.537 ns, 2 endpoints
   * - hold, fast corner
     - -0.048 ns, 8 endpoints
     - -0.057 ns, 21 endpoints (scan inputs)
   * - removal, shift mode
     - passed
     - -0.038 ns on rst_video_n, 2 endpoints
   * - slew and capacitance
     - 31 and 25 pins
     - 9 and 14 pins
   * - equiv
     - failed (older netlist)
     - passed
   * - structure, size, placement, grid
     - passed, with the lockup latches not yet allowed
     - passed
   * - crossings
     - passed
     - one synchroniser first stage also feeds a lockup latch
   * - rtl
     - failed
     - 1,056 registers and 146 macro inputs differ; cause not found
   * - antenna
     - one net
     - the same net

The project's own checks on r2's final database: the scan shift simulation
passes on all nine chains (403 to 514 flops), and scripts/targets.tcl gives
clk_fab insertion 1.43 ns, hold buffers 0.97% of cell area and no delay cell.

The crossing fault comes from the stitching: the scan path leaves the first
stage of regs.sync_config_request for a lockup latch, which the crossing rule
forbids. The stitch stage checks only that no chain ends on a first stage; it
must also keep first stages from driving anything but their second stage.
The rtl miss is not understood: equivalence with the synthesised netlist
passes, and the gate simulation of all twelve bench runs passed on r1's
netlists, so the next step is to read the check's points file
(``build/signoff_r2/logic/rtl/points.txt``) for the first differing register.
