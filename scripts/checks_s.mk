# checks of cup_top_s with their bad cases, included by the Makefile
.PHONY: banned-s floorplan-s floorplan-check-s

# banned cells on every database that the level saves
banned-s: final-s
	scripts/check_banned_build.sh $(S_BUILD)
	rm -rf $(S_BUILD)/banned_bad
	tests/cases/banned_build_bad.sh $(S_BUILD)/2_floorplan.odb $(S_BUILD)/banned_bad

# floorplan and pin order of the placed design, under the level's settings
floorplan-s: place-s
	$(LEVEL_S) floorplan-check-s

floorplan-check-s:
	$(if $(filter cup_top_s,$(LEVEL)),,$(error floorplan-check-s runs with LEVEL=cup_top_s))
	CHECK_DESIGN=$(BUILD)/5_place.odb CHECK_FLOORPLAN=$(BUILD)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	rm -rf $(BUILD)/floorplan_bad
	tests/cases/floorplan_s_bad.sh $(BUILD) $(BUILD)/floorplan_bad
