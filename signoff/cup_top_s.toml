# The small-outline derivative: revision B's function on the revised kit, a
# full-layer base built from synthesis by the block's stages (LEVEL=cup_top_s).
# The design file names revision B's patched copy under build/revb, which
# make revb writes.
include = "signoff/cup_top_s.limits.toml"
design = "eco/revb/design.json"
patience = 4

[vars]
build = "build/cup_top_s"
kit = "build/eco_kit"

[files]
synth = "$build/1_synth.v"
odb = "$build/final/cup_top.odb"
gds = "$build/final/cup_top.gds"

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
sdc = ["constraints/cup_top.func.sdc", "constraints/cup_top_s.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cup_top.shift.sdc", "constraints/cup_top_s.sdc"]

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
from = ["regs.hold_mode*"]
reason = "DETECT_MODE's holding register, loaded with the configuration from a file_mode that changes only on clk_reg edges, and still while its request is in flight; the video side's pending copy loads it when the synchronised request (config_take) enables it"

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
