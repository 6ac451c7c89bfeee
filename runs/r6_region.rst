r6: register-file region over r5's dead-gap fill
================================================

Run r6 tried the next step named in the record of run r5: keep r5's fill over
the sides of the middle gap and hold the register file together beside its
west pins. The flow was that of commit fe2e8d8 with r5's placement changes
(d8f9a47) and, in flow/place.tcl, a region of 293 x 297 um at the west end of
the middle gap for the 511 registers and clock gates of regs and the settings
copy of field_ctrl, found by name and by the settings gate's clock net. The
fill began where the region ended. None of it was committed. Each attempt ran
from the floorplan to placement (``make place BUILD_DIR=build/r6``, eight
threads) and stopped there.

.. list-table::
   :header-rows: 1

   * - attempt
     - result at placement
   * - region kept through legalisation, timing-driven placement as in r3
     - the placer's second timing-driven pass stopped in its rebuffering,
       ``[CRITICAL RSZ-2008] buffering pin _25925_/X: wire step options empty``
   * - the same without timing-driven placement
     - ``[ERROR DPL-0036] Detailed placement failed`` on 198 instances, port
       and fanout buffers that the legaliser would not place inside a region
       they are not members of
   * - timing-driven passes kept virtual, region removed after global
       placement
     - placed, clk_video setup -9.034 ns (TNS -1433 ns, 1,148 endpoints),
       29,130 cells with 4,040 buffers

In the last attempt the registers stayed in the region, but the logic between
them, which synthesis leaves without module names and which therefore could
not join the region, spread along the whole west edge. The worst path, from
regs.config_answer through the carry chain of the 64-bit status counter to
regs.status[63], runs through cells at y = 427, 1296, 2079 and 1961 um, with
nets of 0.15 pF and slews up to 1.9 ns. The global placer of this OpenROAD
version places a region's members on a bin grid of their own, and the cause
is likely that the rest of the core is then placed without their density;
that was not examined further.

No route was run. The flow went back to r3's placement, and the detours of r3
were taken up at routing instead, by buffers at the channel corners of the
dead gaps (run r7).

.. image:: pictures/r6_place.png
   :width: 240
