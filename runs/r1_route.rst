r1: first routed pass
=====================

Run r1 took a placed database through scan stitching, the clock trees,
routing and the final stage, and then through every check of ``signoff
run``. It is the first full pass, and it is not clean. The sign-off's
equivalence checks showed that the stitched database came from a placement
of an RTL state older than the frozen RTL (commit 944f8c8): the stitching
stage had been run by hand before the last placement and was not redone, so
registers of the settings crossing still carry the reset that the frozen RTL
removed. The figures below are therefore those of a netlist close to, but not
equal to, the frozen one. Run r2 repeats the stages after placement on the
frozen netlist.

Scan and clock trees
--------------------

Stitching gave nine chains: 403 and 404 flops in chains 0 to 7 (clk_video and
clk_reg flops, with lockup latches where a chain changes clock) and 514 in
chain 8 (the 512 bus flops and the two flops of the clk_fab reset
synchroniser). The scan shift simulation passes on every chain.

The macro clock pins were disconnected before the tree and hung on an upper
level afterwards. From ``7_cts_clocks.txt``::

    clk_fab insertion delay 1.437 ns at the slow corner (limit 2.7)
    linestore.store\[0\].macro.macro    21      0.842      0.379
    linestore.store\[3\].macro.macro    82      0.886      0.360

The macros lead their pin registers by 0.80 to 0.89 ns at the slow corner,
inside the plan's 0.6 to 0.9 ns, and by 0.32 to 0.38 ns at the fast corner.

Routing
-------

Global routing met timing after repair (clk_video +0.019 ns setup, +0.051 ns
hold at the fast corner). Detailed routing ended with no router marker in
35 minutes on eight threads. One antenna violation remained after two rounds
of diodes, on the scan input of a bus flop (``fabric_pipe.fsw_out[119]``,
Metal2 ratio 733 against 200).

Final timing
------------

With parasitics from the flow's extraction (``9_final_timing.txt``)::

    clock      corner  setup WNS   setup TNS  hold WNS   hold TNS
    clk_video  slow       -0.994      -2.541     0.073      0.000
    clk_video  fast        2.957       0.000    -0.063     -0.249
    clk_fab    slow        2.062       0.000     0.286      0.000
    clk_reg    slow        6.935       0.000     0.329      0.000
    31698 cells, 508992 um2 without fill; 776 hold buffers, 5632 um2,
    1.11% of the cell area (limit 8%)

.. list-table::
   :header-rows: 1

   * - clk_video, slow corner
     - placed (p1)
     - clock tree
     - global route
     - routed and extracted
   * - setup WNS (ns)
     - +0.579
     - +0.122
     - +0.019
     - -0.994
   * - hold WNS, fast (ns)
     - not run
     - +0.050
     - +0.051
     - -0.063

The electrical report of the final database also shows slew violations up
to 4.3 ns against 2.51 ns on a few nets and fanout up to 17 against 8, which
the repair after global routing did not leave behind. Their cause has not
been traced; the steps after that repair (antenna diodes at 591 macro pins
and the rerouted nets) are the first suspects.

.. image:: pictures/r1_final.png
   :width: 240

Sign-off
--------

The whole set of checks ran as six ``signoff run --only GROUP`` runs side by
side on copies of the final files (``-D build=build/r1``), with these
verdicts:

.. list-table::
   :header-rows: 1

   * - group
     - passed
     - failed or open
   * - function
     - design, bench (12 runs), coverage, gatesim, mutants
     -
   * - logic
     - size, crossings
     - structure (8 lockup latches were not yet listed under allow; they are
       now), equiv and rtl (older netlist, above)
   * - timing
     - sdc, constrained, exceptions, corners, parasitics
     - slack (setup -1.591 ns, hold -0.048 ns), electrical (31 slew and 25
       capacitance pins), clocks (clock-pin slew 487 ps at the typical corner
       on 6 pins)
   * - layout
     - placement, macros, grid, routing, power (73.0 mW), ir (0.34% on VSS,
       0.30% on VDD)
     - antenna (one net)
   * - decks
     - drc (no marker from the main and the extra rules, 54 minutes; density
       not checked), lvs (25 minutes; the macros are the kit's black boxes)
     -

The worst setup path at sign-off runs from vec_tvalid to the registered ready
of the vector input, and the flow's own report (-0.994 ns) and sign-off's
(-1.591 ns) differ because sign-off extracts with its own rules and derates
both early and late. The input paths of the stream readies cross the die from
the west pins to the field control in the channel; they were the worst paths
at placement already (+0.579 ns) and lost the most in routing.

Not checked in this run: the density rules, and the recording of the figures
in runs/signoff.csv, which waits for a run on the frozen netlist.
