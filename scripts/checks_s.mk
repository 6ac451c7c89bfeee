# checks of cup_top_s with their bad cases, included by the Makefile
.PHONY: banned-s

# banned cells on every database that the level saves
banned-s: final-s
	scripts/check_banned_build.sh $(S_BUILD)
	rm -rf $(S_BUILD)/banned_bad
	tests/cases/banned_build_bad.sh $(S_BUILD)/2_floorplan.odb $(S_BUILD)/banned_bad
