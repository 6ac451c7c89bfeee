r8: detour buffers, clean build and sign-off pass
=================================================

Run r8 is one ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 3d45ff0, with build/ a link to an empty folder under /var/cache and
eight threads. It rebuilt every stage from synthesis to GDS, ran the
project's own checks (``make checks``) and then the whole ``signoff run
signoff/cup_top.toml``. The RTL is that of commit 686f845, and placement and
the clock trees come out exactly as in run r3, since their scripts did not
change.

The fix of this run is at routing. The sides of the middle gap next to the
macro columns face no macro pin, and the only way from there to the band
below or above a macro is through the channel, because no layer below Metal5
crosses a macro and Metal5 runs across. The placer and the resizer estimate
such a net straight over the macro, so in r3 the router took 181 of them
round macro P0 and 18 pins ended over the slew and capacitance limits. Before
global routing, each net with pins on both sides of such a macro now gets an
sg13g2_buf_4 at the macro's channel corner, which drives the pins on the far
side from its driver. The outline is now fixed in the settings, and the fast
corner's SPEF of the flow is at 0.88 of nominal (it was 0.786).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - clk_video
     - r3
     - r8
   * - setup WNS at global route, before and after repair (ns)
     - -1.680, +0.090
     - -0.961, +0.032
   * - setup TNS at global route before repair (ns)
     - -129.7
     - -18.2
   * - setup WNS routed and extracted, before and after repair (ns)
     - -0.896, +0.140
     - -1.326, +0.112
   * - hold WNS fast, before and after repair (ns)
     - -0.039, +0.056
     - +0.009, +0.047
   * - slew and capacitance misses, before and after repair
     - 50, 18
     - 2, 0
   * - cells, cell area (um2), hold buffers
     - 32,052, 510,677, 1,108 (1.57%)
     - 32,255, 513,357, 1,151 (1.63%)

From the flow's reports::

    place: 29055 cells (3965 buffers), cell area 455355 um2, macro area 2113338 um2, core 4973504 um2, utilisation 51.6%
    route: 181 buffers at the channel corners of the dead gaps
    route: 0 DRC markers, 1 antenna violations
    repair: 30 cells added, 11 resized, 41 moved or new, 84 nets routed again
    final: 32255 cells, 513357 um2 without fill; 1151 hold buffers, 8353 um2, 1.63% of the cell area (limit 8%)

Stage times: synthesis 48 s, placement 571 s, stitching 124 s, clock trees
212 s, routing 2,401 s, repair 940 s, final 75 s.

Before repair the worst path ran from field_ctrl.pair[2] to the linestore's
read address through cells on both sides of macro P0: the a22oi_1 _25048_ in
band B drove 0.23 pF to the corner buffer, with a slew of 2.96 ns. The corner
buffers cut the far side of each net but leave the wire on the driver's side,
which can still be long for a weak driver. The repair stage added 30 cells and
resized 11, and its extraction then found no slew or capacitance miss and
setup met by 0.112 ns.

A first attempt at this run, r7, routed r3's clock-tree database with the same
change. Its global-route figures are those of r8 to the digit, but it was lost
at the end of detailed routing, because the route script was edited while it
ran (STA-0341, incomplete command at end of file). It is not counted.

.. image:: pictures/r8_final.png
   :width: 240

Project checks
--------------

``make checks`` passed every item before sign-off started: the four-state
reset check (17 items, on the RTL and on the synthesised netlist) and its bad
case, the scan shift through all nine chains (402 to 407 flops, and 514) and
the swapped-input bad case failing on chain 3, scripts/targets.tcl (clk_fab
insertion 1.432 ns at the latest of 514 flops, limit 2.7; 1,151 hold buffers,
1.63% of the cell area, limit 8%; no delay cell) and its delay-cell bad case,
the floorplan check (21 items, among them the outline and the pin-order
table) and its moved-outline and moved-pin bad cases, and the revised-kit and
banned-cell bad cases.

Sign-off
--------

The whole ``signoff run signoff/cup_top.toml --record`` took about 54 minutes (DRC
46 of them), and the whole make 124 minutes. Its verdict::

    SIGNOFF PASS cup_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r3
     - r8
   * - setup, slow corner (ns)
     - +0.140
     - +0.088 (vec_tvalid to vec_in.head_data[16])
   * - hold, fast corner (ns)
     - +0.058
     - +0.047
   * - slew and capacitance pins over the limits
     - 4 and 14
     - 0 and 0 (worst 280.5 fF against 300)
   * - clock-pin slew, typical corner (ps)
     - 93
     - 98.9 (limit 150)
   * - power, workload at the typical corner (mW)
     - 72.5
     - 72.54
   * - static IR drop, VDD and VSS
     - 0.30%
     - 0.302% and 0.302% (limit 3%)
   * - DRC markers, LVS
     - 0, pass
     - 0, pass

The DRC check notes that density was not checked and that the SRAM macros
are black boxes to it; LVS takes them as black boxes too. The rtl check
compares with scan_en and scan_mode low, and 10 of its 14,102 compare points
rest on 20,000 random cycles rather than a proof. The figures are recorded in
runs/signoff.csv, which later runs are compared with.
