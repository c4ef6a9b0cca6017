# Release 1.5 as a new run: the release's stages from synthesis to the hand-off views on release 1.4's
# RTL with ECO 2's patches (flow/eco2.mk makes the copies), in a build folder of its own. The views
# take ECO 2's constraint copy and the views' script that writes each corner's SPEF at its sign-off
# scale.

R15 ?= build/bcfe_r15
R15_MAKE = $(MAKE) BUILD=$(R15) RTL_FILES="$(ECO2_RTL_FILES)" \
  SDC_DIR=$(ECO2_SDC_DIR) FINAL_TCL=$(ECO2_FINAL_TCL) \
  VIEWS_STAMP_EXTRA="flow/spef_corner.py -- EXTRACTION_SCALE_slow=$(EXTRACTION_SCALE_slow) EXTRACTION_SCALE_fast=$(EXTRACTION_SCALE_fast)" \
  FOUR_STATE=build/fourstate_r15 FOUR_STATE_DESIGN=eco/bcfe_eco2.json FLOORPLAN_SELFTEST_DB=$(R15)/5_place.odb
.PHONY: r15-handoff r15-place r15-final-checks
r15-place: $(ECO2_RTL_FILES)
	$(R15_MAKE) place
r15-handoff: $(ECO2_RTL_FILES) $(ECO2_SDC_FILES) $(ECO2_FINAL_TCL)
	$(R15_MAKE) handoff
r15-final-checks:
	$(R15_MAKE) final-checks
