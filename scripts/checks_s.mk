# checks of cup_top_s with their bad cases, included by the Makefile
.PHONY: banned-s floorplan-s floorplan-check-s integration-s integration-notes-s

# banned cells on every database that the level saves
banned-s: final-s
	scripts/check_banned_build.sh $(S_BUILD)
	rm -rf $(S_BUILD)/banned_bad
	tests/cases/banned_build_bad.sh $(S_BUILD)/2_floorplan.odb $(S_BUILD)/banned_bad

# floorplan and pin order of the placed design, under the level's settings,
# after the whole level is built, so that no two makes build its stages at once
floorplan-s: final-s
	$(LEVEL_S) floorplan-check-s

floorplan-check-s:
	$(if $(filter cup_top_s,$(LEVEL)),,$(error floorplan-check-s runs with LEVEL=cup_top_s))
	CHECK_DESIGN=$(BUILD)/5_place.odb CHECK_FLOORPLAN=$(BUILD)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	rm -rf $(BUILD)/floorplan_bad
	tests/cases/floorplan_s_bad.sh $(BUILD) $(BUILD)/floorplan_bad

# spare islands on the final database: the report with its port and reach
# items and no pending row, the pin check, and their bad cases
.PHONY: spares-s spare-checks-s
spares-s: final-s
	$(LEVEL_S) spare-checks-s

spare-checks-s:
	$(if $(filter cup_top_s,$(LEVEL)),,$(error spare-checks-s runs with LEVEL=cup_top_s))
	CHECK_DESIGN=$(BUILD)/final/$(DESIGN_NAME).odb SPARE_TABLE=$(BUILD)/spares.rst $(OPENROAD) scripts/spares.tcl
	CHECK_DESIGN=$(BUILD)/final/$(DESIGN_NAME).odb $(OPENROAD) scripts/spare_pins.tcl
	CHECK_DESIGN=$(BUILD)/final/$(DESIGN_NAME).odb BAD_DB=$(BUILD)/spares_bad.odb $(OPENROAD) tests/cases/spares_bad.tcl
	! CHECK_DESIGN=$(BUILD)/spares_bad.odb $(OPENROAD) scripts/spares.tcl > $(BUILD)/spares_bad.log
	grep '^FAIL distance: ' $(BUILD)/spares_bad.log
	CHECK_DESIGN=$(BUILD)/final/$(DESIGN_NAME).odb BAD_DB=$(BUILD)/spares_port_bad.odb $(OPENROAD) tests/cases/spares_port_bad.tcl
	! CHECK_DESIGN=$(BUILD)/spares_port_bad.odb $(OPENROAD) scripts/spares.tcl > $(BUILD)/spares_port_bad.log
	grep '^FAIL port: .* 0 sg13g2_nor2_1 ' $(BUILD)/spares_port_bad.log
	rm -rf $(BUILD)/spare_pins_bad
	tests/cases/spare_pins_bad.sh $(BUILD)/final/$(DESIGN_NAME).odb $(BUILD)/spare_pins_bad

# every check of cup_top_s on its final database, then its sign-off
.PHONY: checks-s signoff-s targets-s
checks-s: banned-s floorplan-s targets-s integration-s spares-s
	scripts/xcheck/run.sh --design eco/revb/design.json --layout $(S_BUILD)/final/$(DESIGN_NAME).v
	scripts/scan/run.sh --db $(S_BUILD)/final/$(DESIGN_NAME).odb --chains $(S_BUILD)/reports/scan_chains.txt
	scripts/scan/run.sh --db $(S_BUILD)/6_stitch.odb --chains $(S_BUILD)/reports/scan_chains.txt --bad

targets-s: final-s
	$(LEVEL_S) targets-check-s

targets-check-s:
	$(if $(filter cup_top_s,$(LEVEL)),,$(error targets-check-s runs with LEVEL=cup_top_s))
	CHECK_DESIGN=$(BUILD)/final/$(DESIGN_NAME).odb $(OPENROAD) scripts/targets.tcl

signoff-s: checks-s
	$(SIGNOFF_RUN) signoff/cup_top_s.toml $(SIGNOFF_FLAGS)

# Integration notes from the level's final database, or INTEGRATION_DB. The
# committed doc/integration_s.rst must equal what the build writes, below its
# first line, which names the database; INTEGRATION_NOTES=doc/integration_s.rst
# rewrites it.
INTEGRATION_DB = $(BUILD)/final/$(DESIGN_NAME).odb
INTEGRATION_NOTES = $(BUILD)/integration_s.rst

integration-s: final-s
	$(LEVEL_S) integration-notes-s

integration-notes-s:
	$(if $(filter cup_top_s,$(LEVEL)),,$(error integration-notes-s runs with LEVEL=cup_top_s))
	CHECK_DESIGN=$(INTEGRATION_DB) INTEGRATION_NOTES=$(INTEGRATION_NOTES) $(OPENROAD) scripts/integration_s.tcl
	tail -n +2 $(INTEGRATION_NOTES) > $(BUILD)/integration_s.body
	tail -n +2 doc/integration_s.rst | diff -u - $(BUILD)/integration_s.body
	rm -rf $(BUILD)/integration_bad
	tests/cases/integration_s_bad.sh $(INTEGRATION_DB) $(BUILD)/integration_bad
