# Settings of cup_top_s, the small-outline derivative of revision B, read by
# flow/config.mk after its own when LEVEL=cup_top_s. The stages are the
# block's; what differs is set here.

export BUILD_DIR = $(PROJECT_DIR)/build/cup_top_s

# Six threads a stage, so that this level builds beside cup_top's eight-thread
# stages on fifteen cores; runs repeat exactly only at one thread count
export NUM_CORES = 6

# revision B's function: the patched copy of the RTL that make revb writes
DESIGN_JSON = $(PROJECT_DIR)/eco/revb/design.json

# DETECT_MODE's holding register crosses to clk_video, in both modes
export SDC_EXTRA = $(PROJECT_DIR)/constraints/cup_top_s.sdc

# The revised kit from synthesis on (eco/revise_kit.py writes it under
# build/eco_kit): its Liberty, with the banned cells marked dont_use, and its
# extraction rules and wire RC, with Metal2 to Metal5 capacitance times 1.08.
# The banned cells are kept out of every step here too.
ECO_KIT ?= $(PROJECT_DIR)/build/eco_kit
export ECO_KIT
export SLOW_LIB_FILES = $(ECO_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(ECO_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(ECO_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
export RCX_RULES = $(ECO_KIT)/IHP_rcx_patterns.rules
export SET_RC_FILE = $(ECO_KIT)/setRC.tcl
export DONT_USE_CELLS += sg13g2_dfrbpq_1 sg13g2_sdfrbp_1 sg13g2_sdfrbpq_1
export SCAN_FLOP = sg13g2_sdfrbpq_2

# Outline: at most three quarters of cup_top's die (3,802,000 um2), 1.3 times
# taller than wide, on whole sites (0.48 um) and rows (3.78 um): 3,562 sites
# by 588 rows, 1,709.76 x 2,222.64 um = 3,800,181 um2, with cup_top's margin
# of 21 sites and 3 rows around a core of 1,689.60 x 2,199.96 um.
export DIE_AREA = 0 0 1709.76 2222.64
export CORE_AREA = 10.08 11.34 1699.68 2211.30

# The macro rows leave 658.48 um of height: band A, the middle gap and band
# B, from the trial placement (runs/), the middle gap the largest
export BAND_HEIGHTS = 195 270 193.48

# Global routing keeps 55% of Metal2 and 10% of Metal4 free, against 65% and
# 15% in cup_top: the channel carries the bus on every second Metal4 track and
# every net between the bands and the middle gap, and with the stock shares
# the cells after the tree left 23 overflows there, below the first bus stage
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.55 Metal3 0.5 Metal4 0.1 Metal5 0.15

# The repair stage's clock-slew buffers serve loads within 100 um of each
# other; one buffer for a leaf that reaches from band B to band A left three
# clock pins at 231 ps (typical corner) in the first build of this level
export CLOCK_SLEW_GROUP = 100

# No ECO follows this base, so flops take no spare site for a drive-2 swap
export FLOP_PADDING_SITES = 0

# files that the level's stages read beyond the block's
LEVEL_INPUTS = $(PROJECT_DIR)/flow/cup_top_s.mk $(SDC_EXTRA) $(ECO_KIT)/manifest.txt

# Spare islands at the register port hold the decode that revision B needed
# there, clocked from clk_reg: at least these gates within SPARE_PORT_REACH um
# of the buffers of the port's pins. The reach target of 200 um holds here,
# so no row of signoff/pending excuses the spare report.
export SPARE_PORT = reg_req reg_we reg_ack reg_addr* reg_wdata*
export SPARE_PORT_CELLS = sg13g2_nor2_1 7 sg13g2_nand2_1 5 sg13g2_a21oi_1|sg13g2_o21ai_1 3
export SPARE_PORT_REACH = 150
export SPARE_READ_PENDING = 0
