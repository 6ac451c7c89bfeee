include flow/config.mk

BUILD = $(BUILD_DIR)
# every stage holds NUM_CORES of the machine's cores while it runs
STAGE = flow/cores.sh $(NUM_CORES) flow/stage.sh
OPENROAD = openroad -no_init -no_splash -exit
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(BUILD)/orfs
ORFS_RESULTS = $(BUILD)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base
ORFS_REPORTS = $(BUILD)/orfs/reports/$(PLATFORM)/$(DESIGN_NAME)/base
FLOW_COMMON = flow/config.mk flow/common.tcl flow/stage.sh $(LEVEL_INPUTS)

# the database that the final stage starts from: cup_top_s places its second
# pass of spare islands after repair
ifeq ($(LEVEL),cup_top_s)
FINAL_START = $(BUILD)/9_spares.odb
FINAL_AFTER = spares_late
else
FINAL_START = $(BUILD)/9_repair.odb
FINAL_AFTER = repair
endif

.PHONY: all synth floorplan scan pdn place stitch cts route repair spares_late final clean
.PHONY: do-synth

all: final

synth:
	@$(STAGE) 1_synth $(BUILD)/1_synth.v \
	  $(VERILOG_FILES) $(SDC_FILE) $(DESIGN_JSON) flow/synth_keep.tcl $(FLOW_COMMON) \
	  -- $(MAKE) --no-print-directory do-synth

do-synth:
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_synth.sdc $(BUILD)/1_synth.sdc
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/reports/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v

floorplan: synth
	@$(STAGE) 2_floorplan $(BUILD)/2_floorplan.odb \
	  $(BUILD)/1_synth.v $(SDC_FILE) flow/floorplan.tcl $(FLOW_COMMON) \
	  -- $(OPENROAD) flow/floorplan.tcl

scan: floorplan
	@$(STAGE) 3_scan $(BUILD)/3_scan.odb \
	  $(BUILD)/2_floorplan.odb $(SDC_FILE) flow/scan.tcl $(FLOW_COMMON) \
	  -- $(OPENROAD) flow/scan.tcl

pdn: scan
	@$(STAGE) 4_pdn $(BUILD)/4_pdn.odb \
	  $(BUILD)/3_scan.odb $(SDC_FILE) flow/pdn.tcl $(FLOW_COMMON) \
	  -- $(OPENROAD) flow/pdn.tcl

place: pdn
	@$(STAGE) 5_place $(BUILD)/5_place.odb \
	  $(BUILD)/4_pdn.odb $(SDC_FILE) flow/place.tcl flow/spares.tcl flow/spare_island.tcl $(FLOW_COMMON) \
	  -- $(OPENROAD) flow/place.tcl

clean:
	rm -rf $(BUILD)

# the trial of a floorplan: the placed design routed globally, with density
# by region, overflow by layer, placed paths and a picture
.PHONY: trial
trial: place
	@$(STAGE) 5_trial $(BUILD)/5_trial.odb \
	  $(BUILD)/5_place.odb flow/trial.tcl flow/picture.py $(FLOW_COMMON) \
	  -- $(OPENROAD) flow/trial.tcl

stitch: place
	@$(STAGE) 6_stitch $(BUILD)/6_stitch.odb \
	  $(BUILD)/5_place.odb $(SDC_FILE) flow/stitch.tcl $(FLOW_COMMON) \
	  -- $(OPENROAD) flow/stitch.tcl

cts: stitch
	@$(STAGE) 7_cts $(BUILD)/7_cts.odb \
	  $(BUILD)/6_stitch.odb $(SDC_FILE) flow/cts.tcl $(FLOW_COMMON) \
	  -- $(OPENROAD) flow/cts.tcl

route: cts
	@$(STAGE) 8_route $(BUILD)/8_route.odb \
	  $(BUILD)/7_cts.odb $(SDC_FILE) flow/route.tcl flow/route_rest.tcl flow/route_resume.tcl $(FLOW_COMMON) \
	  -- $(OPENROAD) flow/route.tcl

repair: route
	@$(STAGE) 9_repair $(BUILD)/9_repair.odb \
	  $(BUILD)/8_route.odb $(SDC_FILE) flow/repair.tcl flow/extract.tcl flow/extract_apart.tcl $(FLOW_COMMON) \
	  -- $(OPENROAD) flow/repair.tcl

spares_late: repair
	@$(STAGE) 9_spares $(BUILD)/9_spares.odb \
	  $(BUILD)/9_repair.odb $(SDC_FILE) flow/spares_late.tcl flow/spares_clear.tcl flow/spare_island.tcl \
	  flow/extract.tcl flow/extract_apart.tcl scripts/spares.tcl scripts/spare_pins.tcl scripts/wire_boxes.tcl $(FLOW_COMMON) \
	  -- $(OPENROAD) flow/spares_late.tcl

final: $(FINAL_AFTER)
	@FINAL_START=$(FINAL_START) $(STAGE) 10_final $(BUILD)/final/$(DESIGN_NAME).gds \
	  $(FINAL_START) $(SDC_FILE) flow/finish.tcl flow/extract.tcl flow/stream.py flow/picture.py $(FLOW_COMMON) \
	  -- $(OPENROAD) flow/finish.tcl

# the project's own checks, and the whole sign-off
.PHONY: checks signoff

checks: final
	scripts/xcheck/run.sh
	scripts/xcheck/run.sh --netlist $(BUILD)/1_synth.v
	scripts/xcheck/run.sh --layout $(BUILD)/final/$(DESIGN_NAME).v
	scripts/xcheck/run.sh --bad
	scripts/scan/run.sh --db $(BUILD)/final/$(DESIGN_NAME).odb
	scripts/scan/run.sh --db $(BUILD)/6_stitch.odb --bad
	CHECK_DESIGN=$(BUILD)/final/$(DESIGN_NAME).odb $(OPENROAD) scripts/targets.tcl
	CHECK_DESIGN=$(BUILD)/final/$(DESIGN_NAME).odb BAD_DB=$(BUILD)/targets_bad.odb $(OPENROAD) tests/cases/targets_delay_cell.tcl
	! CHECK_DESIGN=$(BUILD)/targets_bad.odb $(OPENROAD) scripts/targets.tcl
	CHECK_DESIGN=$(BUILD)/5_place.odb CHECK_FLOORPLAN=$(BUILD)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DESIGN=$(BUILD)/5_place.odb BAD_DEF=$(BUILD)/outline_moved.def $(OPENROAD) tests/cases/floorplan_outline_moved.tcl
	! CHECK_DESIGN=$(BUILD)/outline_moved.def CHECK_FLOORPLAN=$(BUILD)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/outline_moved.log
	grep '^FAIL outline: ' $(BUILD)/outline_moved.log
	CHECK_DESIGN=$(BUILD)/5_place.odb BAD_DEF=$(BUILD)/plain_flop.def $(OPENROAD) tests/cases/floorplan_plain_flop.tcl
	! CHECK_DESIGN=$(BUILD)/plain_flop.def CHECK_FLOORPLAN=$(BUILD)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/plain_flop.log
	grep '^FAIL scan_flops: 1 flops other than .*plain_flop' $(BUILD)/plain_flop.log
	CHECK_DESIGN=$(BUILD)/5_place.odb BAD_DEF=$(BUILD)/pin_moved.def $(OPENROAD) tests/cases/floorplan_pin_moved.tcl
	! CHECK_DESIGN=$(BUILD)/pin_moved.def $(OPENROAD) scripts/check_pin_table.tcl > $(BUILD)/pin_table_moved.log
	grep '^FAIL pin_table: 1 row differs, first cur_tvalid' $(BUILD)/pin_table_moved.log
	tests/cases/eco_kit_bad/run.sh
	! CHECK_DESIGN=$(BUILD)/final/$(DESIGN_NAME).odb $(OPENROAD) scripts/check_banned.tcl > $(BUILD)/banned_frozen.log
	CHECK_DESIGN=$(BUILD)/final/$(DESIGN_NAME).odb SPARE_TABLE=$(BUILD)/spares.rst $(OPENROAD) scripts/spares.tcl
	CHECK_DESIGN=$(BUILD)/final/$(DESIGN_NAME).odb BAD_DB=$(BUILD)/spares_bad.odb $(OPENROAD) tests/cases/spares_bad.tcl
	! CHECK_DESIGN=$(BUILD)/spares_bad.odb $(OPENROAD) scripts/spares.tcl > $(BUILD)/spares_bad.log
	grep '^FAIL islands: [0-9]* islands, 4 missing a spare type' $(BUILD)/spares_bad.log
	grep -E '^(FAIL|OPEN) distance: ' $(BUILD)/spares_bad.log
	grep '^FAIL banned_cells: ' $(BUILD)/banned_frozen.log

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a passing run, which
# later runs are compared with; commit the file after such a run
SIGNOFF_FLAGS =

# Each level's sign-off starts once that level and its checks are built, so
# cup_top's runs while the ECO and fix stages build, beside cup_top_s's
# stages. Stages and sign-off runs hold their cores through flow/cores.sh, so
# the jobs that make starts side by side never ask for more threads than the
# machine has. With -k a level that fails does not stop the others; the
# verdicts of all four are printed at the end, and make fails unless each is
# PASS. Recording runs take turns, since each rewrites runs/signoff.csv. A
# sign-off run of cup_top_s used 4.8 cores on average (90 min of CPU in 19 min).
SIGNOFF_CORES = 5
SIGNOFF_RUN = $(if $(findstring --record,$(SIGNOFF_FLAGS)),flock build/.record) flow/cores.sh $(SIGNOFF_CORES) signoff run
LEVELS = cup_top cup_top_eco cup_top_fix cup_top_s

.PHONY: signoff-top signoff-eco signoff-s
signoff:
	@rm -f $(foreach level,$(LEVELS),build/signoff/$(level)/report.json)
	@$(MAKE) --no-print-directory -k -j8 -Otarget signoff-top signoff-eco signoff-fix signoff-s; \
	  status=$$?; scripts/verdicts.sh $(LEVELS) || status=1; exit $$status

signoff-top: checks
	$(SIGNOFF_RUN) signoff/$(DESIGN_NAME).toml $(SIGNOFF_FLAGS)

signoff-eco: eco-checks
	$(SIGNOFF_RUN) signoff/$(DESIGN_NAME)_eco.toml $(SIGNOFF_FLAGS)

# hand-off views of each level, none of them committed
.PHONY: handoff
HANDOFF_DIR = $(PROJECT_DIR)/build/handoff

handoff: final eco fix final-s
	flow/handoff.sh $(BUILD)/final $(HANDOFF_DIR)/$(DESIGN_NAME)
	flow/handoff.sh $(ECO_BUILD)/final $(HANDOFF_DIR)/cup_top_eco $(ECO_KIT)
	flow/handoff.sh $(FIX_BUILD)/final $(HANDOFF_DIR)/cup_top_fix $(ECO_KIT)
	$(LEVEL_S) handoff-level-s
	rm -rf $(PROJECT_DIR)/build/handoff_damaged
	tests/cases/handoff_damaged.sh $(BUILD)/final $(HANDOFF_DIR)/$(DESIGN_NAME) $(PROJECT_DIR)/build/handoff_damaged

# cup_top_s's views, under its own settings: the revised kit and its extra
# constraints, which the level's SDC copies carry
.PHONY: handoff-level-s
handoff-level-s:
	$(if $(filter cup_top_s,$(LEVEL)),,$(error handoff-level-s runs with LEVEL=cup_top_s))
	flow/handoff.sh $(BUILD)/final $(HANDOFF_DIR)/cup_top_s

# the rule revision: a revised kit built from the installed one, and the
# ECO level cup_top_eco on the frozen routed database
.PHONY: eco-kit eco eco-checks
ECO_BUILD = $(PROJECT_DIR)/build/cup_top_eco
ECO_KIT = $(PROJECT_DIR)/build/eco_kit
ECO_ENV = BUILD_DIR=$(ECO_BUILD) ECO_KIT=$(ECO_KIT)

eco-kit:
	$(or $(PYTHON_EXE),python3) eco/revise_kit.py $(ECO_KIT)

eco: final eco-kit
	@$(ECO_ENV) ECO_START=$(BUILD)/final/$(DESIGN_NAME).odb $(STAGE) 11_eco $(ECO_BUILD)/final/$(DESIGN_NAME).gds \
	  $(BUILD)/final/$(DESIGN_NAME).odb $(ECO_KIT)/manifest.txt eco/eco.tcl eco/kit.tcl \
	  $(SDC_FILE) flow/extract.tcl flow/extract_apart.tcl flow/stream.py $(FLOW_COMMON) \
	  -- $(OPENROAD) eco/eco.tcl

eco-checks: eco checks
	CHECK_DESIGN=$(ECO_BUILD)/final/$(DESIGN_NAME).odb $(OPENROAD) scripts/check_banned.tcl
	CHECK_DESIGN=$(ECO_BUILD)/final/$(DESIGN_NAME).odb $(OPENROAD) scripts/spares.tcl
	CHECK_FROZEN=$(BUILD)/final/$(DESIGN_NAME).odb BASE_FILE=$(ECO_BUILD)/frozen_base.toml $(OPENROAD) eco/frozen_base.tcl
	CHECK_FROZEN=$(BUILD)/final/$(DESIGN_NAME).odb CHECK_CONFIG=signoff/$(DESIGN_NAME)_eco.toml $(OPENROAD) eco/check_base.tcl
	sed 's|^\(frozen_instances = \)"[0-9]*"|\1"1"|' $(ECO_BUILD)/frozen_base.toml > $(ECO_BUILD)/frozen_base_bad.toml
	sed 's|build/cup_top_eco/frozen_base.toml|$(ECO_BUILD)/frozen_base_bad.toml|' signoff/$(DESIGN_NAME)_eco.toml > $(ECO_BUILD)/change_base_bad.toml
	! CHECK_FROZEN=$(BUILD)/final/$(DESIGN_NAME).odb CHECK_CONFIG=$(ECO_BUILD)/change_base_bad.toml $(OPENROAD) eco/check_base.tcl > $(ECO_BUILD)/change_base_bad.log
	grep '^FAIL change_base: .*/frozen_base_bad.toml gives frozen_instances = 1$$' $(ECO_BUILD)/change_base_bad.log
	sed 's|^\(value = "100 \* (cells_added.*) / \)$$frozen_instances"|\131474"|' signoff/$(DESIGN_NAME)_eco.toml > $(ECO_BUILD)/change_written_bad.toml
	! CHECK_FROZEN=$(BUILD)/final/$(DESIGN_NAME).odb CHECK_CONFIG=$(ECO_BUILD)/change_written_bad.toml $(OPENROAD) eco/check_base.tcl > $(ECO_BUILD)/change_written_bad.log
	grep '^FAIL change_base: goal cells_changed_pct divides by a written-in number' $(ECO_BUILD)/change_written_bad.log
	scripts/scan/run.sh --db $(ECO_BUILD)/final/$(DESIGN_NAME).odb
	scripts/xcheck/run.sh --layout $(ECO_BUILD)/final/$(DESIGN_NAME).v
	$(ECO_ENV) CHECK_DESIGN=$(ECO_BUILD)/final/$(DESIGN_NAME).odb $(OPENROAD) eco/targets.tcl
	CHECK_DESIGN=$(ECO_BUILD)/final/$(DESIGN_NAME).odb CHECK_FLOORPLAN=$(BUILD)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl

# revision B: a patched copy of the RTL, model, bench and specification under
# build/revb, its synthesis, and the metal-only level cup_top_fix on the
# routed database of cup_top_eco
include eco/revb/revb.mk

.PHONY: revb-synth fix fix-checks signoff-fix
FIX_BUILD = $(PROJECT_DIR)/build/cup_top_fix
FIX_ENV = BUILD_DIR=$(FIX_BUILD) ECO_KIT=$(ECO_KIT) FIX_START=$(ECO_BUILD)/final/$(DESIGN_NAME).odb

revb-synth: revb
	$(MAKE) --no-print-directory synth BUILD_DIR=$(FIX_BUILD) DESIGN_JSON=$(PROJECT_DIR)/eco/revb/design.json

fix: eco revb-synth
	@$(FIX_ENV) $(STAGE) 12_fix $(FIX_BUILD)/final/$(DESIGN_NAME).gds \
	  $(ECO_BUILD)/final/$(DESIGN_NAME).odb $(FIX_BUILD)/1_synth.v $(ECO_KIT)/manifest.txt \
	  eco/fix.sh eco/fix_map.tcl eco/fix_avoid.tcl eco/fix_antennas.tcl eco/fix_gate.tcl eco/fix_buffers.tcl eco/route_held.tcl \
	  eco/fix_finish.tcl eco/fix_picture.py eco/kit.tcl eco/revb/patch.sv eco/revb/patch_synth.tcl \
	  eco/revb/cup_top_fix.sdc $(SDC_FILE) flow/extract.tcl flow/extract_apart.tcl flow/stream.py $(FLOW_COMMON) \
	  -- eco/fix.sh

fix-checks: fix eco-checks
	rm -rf $(FIX_BUILD)/route_held_bad
	tests/cases/route_held_bad.sh $(ECO_BUILD)/final/$(DESIGN_NAME).odb $(FIX_BUILD)/route_held_bad
	CHECK_DESIGN=$(FIX_BUILD)/final/$(DESIGN_NAME).odb $(OPENROAD) scripts/spares.tcl
	CHECK_DESIGN=$(FIX_BUILD)/final/$(DESIGN_NAME).odb $(OPENROAD) scripts/check_banned.tcl
	scripts/scan/run.sh --db $(FIX_BUILD)/final/$(DESIGN_NAME).odb
	scripts/xcheck/run.sh --design eco/revb/design.json
	scripts/xcheck/run.sh --layout $(FIX_BUILD)/final/$(DESIGN_NAME).v
	$(FIX_ENV) CHECK_DESIGN=$(FIX_BUILD)/final/$(DESIGN_NAME).odb $(OPENROAD) eco/targets.tcl
	CHECK_DESIGN=$(FIX_BUILD)/final/$(DESIGN_NAME).odb CHECK_FLOORPLAN=$(BUILD)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	tests/cases/fix_gate_bad.sh
	CHECK_DESIGN=$(FIX_BUILD)/final/$(DESIGN_NAME).odb CROSSING_FILE=$(FIX_BUILD)/fix_crossing.toml $(OPENROAD) eco/fix_crossing.tcl
	CHECK_DESIGN=$(FIX_BUILD)/final/$(DESIGN_NAME).odb CHECK_CONFIG=signoff/$(DESIGN_NAME)_fix.toml $(OPENROAD) eco/fix_crossing.tcl
	sed 's|"\$$hold_mode_0", "\$$hold_mode_1"|"spare_x1_y5_ff0", "spare_x1_y6_ff0"|' signoff/$(DESIGN_NAME)_fix.toml > $(FIX_BUILD)/crossing_written_bad.toml
	! CHECK_DESIGN=$(FIX_BUILD)/final/$(DESIGN_NAME).odb CHECK_CONFIG=$(FIX_BUILD)/crossing_written_bad.toml $(OPENROAD) eco/fix_crossing.tcl > $(FIX_BUILD)/crossing_written_bad.log
	grep '^FAIL fix_crossing: .* names spare cells in a crossing' $(FIX_BUILD)/crossing_written_bad.log
	sed 's|^\(hold_mode_0 = \)".*"|\1"spare_x0_y0_ff0"|' $(FIX_BUILD)/fix_crossing.toml > $(FIX_BUILD)/fix_crossing_bad.toml
	sed 's|build/cup_top_fix/fix_crossing.toml|$(FIX_BUILD)/fix_crossing_bad.toml|' signoff/$(DESIGN_NAME)_fix.toml > $(FIX_BUILD)/crossing_wrong_bad.toml
	! CHECK_DESIGN=$(FIX_BUILD)/final/$(DESIGN_NAME).odb CHECK_CONFIG=$(FIX_BUILD)/crossing_wrong_bad.toml $(OPENROAD) eco/fix_crossing.tcl > $(FIX_BUILD)/crossing_wrong_bad.log
	grep '^FAIL fix_crossing: .* gives hold_mode_0 = spare_x0_y0_ff0, but ' $(FIX_BUILD)/crossing_wrong_bad.log

signoff-fix: fix-checks
	$(SIGNOFF_RUN) signoff/$(DESIGN_NAME)_fix.toml $(SIGNOFF_FLAGS)

# the small-outline derivative cup_top_s: revision B on the revised kit, a
# full-layer base built by the block's stages with LEVEL=cup_top_s (settings
# in flow/cup_top_s.mk), in build/cup_top_s
.PHONY: place-s trial-s final-s
S_BUILD = $(PROJECT_DIR)/build/cup_top_s
LEVEL_S = $(MAKE) --no-print-directory LEVEL=cup_top_s

place-s: revb eco-kit
	$(LEVEL_S) place

trial-s: revb eco-kit
	$(LEVEL_S) trial

final-s: revb eco-kit
	$(LEVEL_S) final

include scripts/checks_s.mk
