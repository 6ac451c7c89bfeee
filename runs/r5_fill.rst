r5: dead middle-gap sides filled before placement
=================================================

Run r5 builds cup_top with the flow of commit d8f9a47 (RTL of 686f845,
``make final BUILD_DIR=build/r5``, eight threads), to find out whether the
18 electrical misses of r3 go away when the placer cannot use the sides of
the middle gap. No macro pin faces those two areas, so r3 had put stream and
fetch logic there with loads in band B, and the router took those nets round
macro P0. r5 fills both areas with fixed fill cells before global placement,
except a 100 um strip along the core edge, and takes the fill out before
routing. The repair stage of r5 runs a second round when the first leaves a
miss. There was no time for a sign-off run of r5, and its flow was returned to
r3's in commit dc2a8ed.

.. list-table::
   :header-rows: 1

   * - clk_video
     - r3
     - r5
   * - setup WNS, slow, routed and extracted before repair (ns)
     - -0.896
     - +0.352
   * - hold WNS, slow and fast, before repair (ns)
     - +0.016, -0.039
     - -0.338, -0.064
   * - slew and capacitance misses before repair
     - 50
     - 20
   * - after repair: setup, hold fast (ns)
     - +0.140, +0.056
     - +0.380, -0.016 (1 endpoint)
   * - after repair: slew and capacitance misses
     - 18
     - 4
   * - clock pins given a buffer for slew
     - 4 nets
     - 31 nets
   * - hold buffers, share of cell area
     - 1,108, 1.57%
     - 1,916, 2.67%

From the flow's reports::

    place: dead gap 110.080 1134.910 715.570 1431.520, 12089 fill cells
    route: clk_video  slow        0.069       0.000     0.105      0.000
    round 2: 39 cells added, 1 resized, 40 moved or new, 72 nets routed again
    final: 33045 cells, 521729 um2 without fill; 1916 hold buffers, 13906 um2,
    2.67% of the cell area (limit 8%)

The detours are gone, and setup gains 1.25 ns before repair. The register
file, though, moves from the west strip into the centre, away from the clock
gates of its holding registers: the clock of regs.status_hold arrives 1.25 ns
after that of regs.status, which feeds it, so hold misses by 0.34 ns at the
slow corner before repair, and the gated branches of the register file and the
settings copy break the clock-pin slew bar on 26 nets, which get buffers of
their own. One hold endpoint and four electrical pins remain. A next attempt
would keep the fill and also place the register file's clock gates beside
their registers.

Two placement problems of this run are fixed in its flow: a placement
blockage in place of the fill made the global placer diverge (GPL-0305,
since it took the blockage from the free area of the bus-stage regions), and
the legaliser needed a reach of 600 by 400 um to move cells out of the fill.

.. image:: pictures/r5_final.png
   :width: 240
