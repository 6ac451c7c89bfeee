export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = cup_top
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export BUILD_DIR = $(PROJECT_DIR)/build/$(DESIGN_NAME)

# runs must repeat exactly, so the thread count is fixed
export NUM_CORES = 8

# sources
# revision B's synthesis names its own design file
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell $(or $(PYTHON_EXE),python3) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_DIR)/constraints/cup_top.func.sdc

# kit views
SRAM_NAME = RM_IHPSG13_2P_1024x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

export CORNERS = slow fast
# extraction rules and wire RC of the kit, nominal capacitance
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export SET_RC_FILE = $(PLATFORM_DIR)/setRC.tcl
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# synthesis maps against the slow corner, where setup is signed off
export LIB_FILES = $(SLOW_LIB_FILES)

# never in the frozen design: the rule revision bans the delay cells, and
# sdfbbp_1 has no drive-2 twin; dfrbp_1 is kept out so every flop has Q only
export DONT_USE_CELLS += sg13g2_sdfbbp_1 \
                         sg13g2_dlygate4sd1_1 \
                         sg13g2_dlygate4sd2_1 \
                         sg13g2_dlygate4sd3_1 \
                         sg13g2_dfrbp_1

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9876
export REMOVE_ABC_BUFFERS = 1
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_keep.tcl

# floorplan
export PLACE_SITE = CoreSite
export CORE_UTILIZATION = 50
export CORE_ASPECT_RATIO = 1.3
# outline fixed at RTL freeze: 50% of the frozen netlist's cells and macros,
# 1.3 times taller than wide, 10 um margin, on whole sites and rows
export DIE_AREA = 0 0 1975.20 2566.62
export CORE_AREA = 10.08 11.34 1965.12 2555.28
export MACRO_HALO = 20
export MACRO_WEST = C0 C1 P0 P1
export MACRO_EAST = C2 L0 L1 P2
export MACRO_ORIENT = R0 MX R0 MX
export BUS_STAGE_HEIGHTS = 0.667 0.333
export BUS_STAGE_FILL = 0.5

# pins by interface; pattern lists, matched against port names
export PINS_WEST_UPPER = cur_*
export PINS_WEST_LOWER = prv_* vec_*
export PINS_WEST_MIDDLE = reg_* clk_* rst_* scan_en scan_mode scan_in*
export PINS_EAST_MIDDLE = out_* scan_out*
export PINS_NORTH = fsw_in*
export PINS_SOUTH = fsw_out*
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal4

# routing layers for signals and clocks, and the share of each layer that
# global routing keeps free; crowding Metal2 slows detailed routing most
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# scan
export SCAN_FLOP = sg13g2_sdfrbpq_1
export SCAN_ENABLE_PORT = scan_en
export TEST_CONTROL_PORTS = scan_en scan_mode

# power grid
export GRID_RAIL_WIDTH = 0.44
export GRID_METAL5_WIDTH = 1.8
export GRID_METAL5_PITCH = 37.8
export GRID_TOPMETAL1_WIDTH = 2.2
export GRID_TOPMETAL1_PITCH = 75.6

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export FLOP_PADDING_SITES = 1
export REPAIR_SLEW_MARGIN = 20
export REPAIR_CAP_MARGIN = 20

# spare islands: no cell further than SPARE_REACH um from an island's
# anchor, named on a grid of SPARE_PITCH um; the islands nearest the clk_reg
# registers clock their flops from clk_reg
export SPARE_PITCH = 200
export SPARE_REACH = 180
export SPARE_REG_ISLANDS = 3

# Another level of the same flow: LEVEL=cup_top_s reads the settings of the
# small-outline derivative after these, and its own build folder
LEVEL ?= cup_top
ifeq ($(LEVEL),cup_top_s)
include $(PROJECT_DIR)/flow/cup_top_s.mk
else ifneq ($(LEVEL),cup_top)
$(error LEVEL is $(LEVEL); the flow builds cup_top and cup_top_s)
endif
