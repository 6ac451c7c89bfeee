# The second file is written by make (eco/frozen_base.tcl, in make eco-checks)
# from the frozen database of this build: it sets frozen_instances.
include = ["signoff/cup_top.limits.toml", "build/cup_top_eco/frozen_base.toml"]
design = "design.json"
patience = 4

# The frozen level's tables are repeated here, because including
# signoff/cup_top.toml would set vars.build twice, which signoff refuses.
[vars]
build = "build/cup_top_eco"
frozen = "build/cup_top"
kit = "build/eco_kit"

[files]
synth = "$frozen/1_synth.v"
odb = "$build/final/cup_top.odb"
gds = "$build/final/cup_top.gds"

# Placement is left out. Of the 3,727 drive-1 flops of run r3's database, 246
# have no free site on the side that keeps their pins, so their twins move one site or
# are legalised elsewhere. The goal cells_moved below records how many start
# cells moved. Fill has no pins, so the frozen check passes it by.
[frozen]
start = "$frozen/final/cup_top.odb"
keep = ["logic", "pins", "pin_order", "outline"]

# the rule revision's kit, as eco/revise_kit.py writes it
[[corner]]
name = "slow_1p08V_125C"
lib = ["$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
rcx = "$kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = ["$kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
rcx = "$kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
rcx = "$kit/IHP_rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/cup_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cup_top.shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["regs.config_request*", "regs.status_answer*"]
reason = "configuration request and status answer toggles, clk_reg to clk_video, each into a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["regs.config_answer*", "regs.status_request*", "regs.video_up*"]
reason = "configuration answer and status request toggles and the video-domain up flag, clk_video to clk_reg, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["regs.config_hold*"]
reason = "configuration holding register and its clear bit, without reset and loaded from a file that changes only on clk_reg edges: still while a request that the video side can take is in flight (the clear bit returns to 0 only while the video side is in reset); the video side takes them only where the synchronised request changes (config_take), the settings through a clock gate, the clear bit into its copy and the status events"

[[crossing]]
scheme = "qualified"
from = ["regs.status_hold*"]
reason = "status holding register, without reset, loaded only while the video side is up and from a status that changes only on clk_video edges: still while its request is in flight and through a video reset; the register side loads it when the synchronised request changes"

[[crossing]]
scheme = "reset"
from = ["rst_video_n", "rst_fab_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released by a two-flop synchroniser of its own domain, which also gives a copy asserted and released on clock edges for the state that a crossing copies"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into nine chains at layout; scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word-addressed, so address bits 1:0 are ignored, and no register field lies above bit 25 of the write data"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain passes from one clock domain to the next; they are transparent only in shift and hold no functional state"

# The specification bounds the share of instances that the ECO changes, one
# figure: added, removed, resized and moved instances over the instances of the
# frozen database as sign-off's frozen check counts them (cells and macros,
# fill and antenna diodes left out). frozen_instances comes from the frozen
# database of this build, not from a recorded run, and eco/check_base.tcl
# (make eco-checks) fails unless this goal divides by it and it equals that
# database's count.
#
# Only this total share is recorded (a goal with a value is a recorded
# figure). The four counts are listed as figures without a bound and are not
# recorded: the resizes and moves follow from the banned flops and repeat from
# build to build, but the added cells are a few tens of repair buffers, whose
# number differs between two correct builds by more than the record's 2% (17
# in one, 24 in another), while the total share differs by less than 0.2%.
[[goal]]
figure = "cells_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / $frozen_instances"
max = 25

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"
