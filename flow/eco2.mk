# ECO 2 on release 1.4 (ECO 1's database): the AXI slave and the core's reset copies take the resets only
# through synchronizers of both edges (eco/reset_crossing.patch), and an MBIST run ends a pore-model load and marks nothing
# loaded until its exit has ended (eco/model_flag.patch). Both patches apply to a copy of the
# released RTL after ECO 1's; the bench adds the tests of both (eco/reset_tests.patch). The frozen
# build in $(BUILD) and ECO 1's in $(ECO1) stay as they are; ECO 2 builds in $(ECO2).

ECO2 ?= build/bcfe_eco2
ECO2_RTL = $(ECO2)/rtl
ECO2_RTL_FILES = $(patsubst rtl/%,$(ECO2_RTL)/%,$(ECO1_SOURCES))
# In the order they apply
ECO2_PATCHES ?= $(ECO1_PATCH) eco/reset_crossing.patch eco/model_flag.patch
ECO2_LOGS = $(ECO2)/logs

ECO2_BENCH = $(ECO2)/tb/bcfe_tb.sv
ECO2_BENCH_PATCHES ?= $(ECO1_BENCH_PATCH) eco/reset_tests.patch

.PHONY: eco2-rtl

# Patched copies of the RTL and the bench
eco2-rtl: $(ECO2_RTL_FILES) $(ECO2_BENCH)
$(ECO2)/rtl.stamp: FORCE
	@$(STAMP) $@ $(ECO1_SOURCES) $(ECO2_PATCHES) -- ECO2_PATCHES="$(ECO2_PATCHES)"
$(ECO2_RTL_FILES) &: $(ECO2)/rtl.stamp
	rm -rf $(ECO2_RTL)
	mkdir -p $(ECO2_RTL)
	cp $(ECO1_SOURCES) $(ECO2_RTL)/
	for patch in $(ECO2_PATCHES); do \
	  patch --no-backup-if-mismatch --forward -d $(ECO2) -p1 < $$patch || exit 1; done

$(ECO2)/tb.stamp: FORCE
	@$(STAMP) $@ tb/bcfe_tb.sv $(ECO2_BENCH_PATCHES) -- ECO2_BENCH_PATCHES="$(ECO2_BENCH_PATCHES)"
$(ECO2_BENCH): $(ECO2)/tb.stamp
	rm -rf $(ECO2)/tb
	mkdir -p $(ECO2)/tb
	cp tb/bcfe_tb.sv $(ECO2)/tb/
	for patch in $(ECO2_BENCH_PATCHES); do \
	  patch --no-backup-if-mismatch --forward -d $(ECO2) -p1 < $$patch || exit 1; done

# Constraints: a copy of the release's, whose modes source the copy, with the reset constraints'
# comment patched (eco/resets_sdc.patch)
ECO2_SDC_DIR = $(ECO2)/sdc
ECO2_SDC_PATCH = eco/resets_sdc.patch
ECO2_SDC_FILES = $(patsubst flow/sdc/%,$(ECO2_SDC_DIR)/%,$(SDC))
$(ECO2)/sdc.stamp: FORCE
	@$(STAMP) $@ $(SDC) $(ECO2_SDC_PATCH)
$(ECO2_SDC_FILES) &: $(ECO2)/sdc.stamp
	rm -rf $(ECO2_SDC_DIR)
	mkdir -p $(ECO2_SDC_DIR)
	cp $(SDC) $(ECO2_SDC_DIR)/
	sed -i 's#flow/sdc/#$(ECO2_SDC_DIR)/#g' $(ECO2_SDC_FILES)
	patch --no-backup-if-mismatch --forward -d $(ECO2) -p1 < $(ECO2_SDC_PATCH)

# The final views' script with each corner's SPEF at its sign-off scale (eco/handoff_corners.patch)
ECO2_FINAL_TCL = $(ECO2)/flow/final.tcl
ECO2_FLOW_PATCH = eco/handoff_corners.patch
$(ECO2)/flow.stamp: FORCE
	@$(STAMP) $@ flow/final.tcl $(ECO2_FLOW_PATCH)
$(ECO2_FINAL_TCL): $(ECO2)/flow.stamp
	rm -rf $(ECO2)/flow
	mkdir -p $(ECO2)/flow
	cp flow/final.tcl $(ECO2)/flow/
	patch --no-backup-if-mismatch --forward -d $(ECO2) -p1 < $(ECO2_FLOW_PATCH)

# The frozen synthesis script on the patched copy
.PHONY: eco2-synth eco2-route eco2-timing eco2-final
eco2-synth: $(ECO2_RTL_FILES)
	$(ECO2_MAKE) synth
eco2-route: $(ECO2)/10_route.odb
eco2-final: $(ECO2)/9_final.odb

# The change on release 1.4's final database, which it reads and never writes
$(ECO2)/route.stamp: $(ECO1)/9_final.odb FORCE
	@$(STAMP) $@ $< flow/eco2.tcl $(SETUP) -- THREADS=$(THREADS) DROUTE_END_ITERATION=$(DROUTE_END_ITERATION)
$(ECO2)/10_route.odb $(ECO2)/renames.txt &: $(ECO2)/route.stamp
	@mkdir -p $(ECO2_LOGS)
	time BUILD=$(ECO2) ECO2_STEP=route ECO2_INPUT=$(ECO1)/9_final.odb ECO2_OUTPUT=$(ECO2)/10_route.odb $(OPENROAD) flow/eco2.tcl 2>&1 | tee $(ECO2_LOGS)/10_route.log

# Parasitics of the routed change, scaled for each corner
$(ECO2)/extract.stamp: $(ECO2)/10_route.odb FORCE
	@$(STAMP) $@ $< flow/extract.tcl $(SETUP)
$(ECO2)/10_route.spef: $(ECO2)/extract.stamp
	time BUILD=$(ECO2) EXTRACT_INPUT=$(ECO2)/10_route.odb EXTRACT_OUTPUT=$@ $(OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO2_LOGS)/10_extract.log
$(ECO2)/scale.stamp: $(ECO2)/extract.stamp FORCE
	@$(STAMP) $@ $< flow/spef_corner.py -- EXTRACTION_SCALE_slow=$(EXTRACTION_SCALE_slow) EXTRACTION_SCALE_fast=$(EXTRACTION_SCALE_fast)
$(ECO2)/10_route_%.spef: $(ECO2)/scale.stamp $(ECO2)/10_route.spef
	$(PYTHON) flow/spef_corner.py $(ECO2)/10_route.spef $@ --scale $(EXTRACTION_SCALE_$*)

# Every mode at both corners; the final stage waits for all of them
ECO2_TIMING = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(ECO2)/reports/eco2_timing_$(mode)_$(corner).txt))
eco2-timing: $(ECO2_TIMING)
$(ECO2)/timing.stamp: $(ECO2)/scale.stamp $(ECO2_SDC_FILES) FORCE
	@$(STAMP) $@ $< flow/eco2_timing.tcl flow/liberty.tcl $(ECO2_SDC_FILES) $(SETUP)
define ECO2_TIMING_RULE
$(ECO2)/reports/eco2_timing_$(1)_$(2).txt: $(ECO2)/timing.stamp $(ECO2)/10_route_$(2).spef
	@mkdir -p $$(@D)
	time BUILD=$(ECO2) SDC_DIR=$(ECO2_SDC_DIR) ECO2_MODE=$(1) ECO2_CORNER=$(2) ECO2_INPUT=$(ECO2)/10_route.odb \
	  ECO2_SPEF=$(ECO2)/10_route_$(2).spef ECO2_REPORT=$$@.partial $(OPENROAD) flow/eco2_timing.tcl 2>&1 | tee $(ECO2_LOGS)/10_timing_$(1)_$(2).log
	@$(UNMATCHED) $(ECO2_LOGS)/10_timing_$(1)_$(2).log
	mv $$@.partial $$@
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call ECO2_TIMING_RULE,$(mode),$(corner)))))

# Fill, antenna check, final database and its netlists and LEF
$(ECO2)/final.stamp: $(ECO2)/10_route.odb $(ECO2_TIMING) FORCE
	@$(STAMP) $@ $< $(ECO2_TIMING) flow/eco2.tcl $(SETUP)
$(ECO2)/9_final.odb: $(ECO2)/final.stamp
	time BUILD=$(ECO2) ECO2_STEP=final ECO2_INPUT=$(ECO2)/10_route.odb $(OPENROAD) flow/eco2.tcl 2>&1 | tee $(ECO2_LOGS)/9_final.log

# Hand-off views and final checks of the ECO: the rules of the frozen build, on the ECO's build folder,
# with its constraints and its views' script
ECO2_MAKE = $(MAKE) BUILD=$(ECO2) RELEASE_BUILD=$(RELEASE_BUILD) FINAL_BY_ECO=1 RTL_FILES="$(ECO2_RTL_FILES)" \
  SDC_DIR=$(ECO2_SDC_DIR) FINAL_TCL=$(ECO2_FINAL_TCL) \
  VIEWS_STAMP_EXTRA="flow/spef_corner.py -- EXTRACTION_SCALE_slow=$(EXTRACTION_SCALE_slow) EXTRACTION_SCALE_fast=$(EXTRACTION_SCALE_fast)" \
  SCAN_RENAMES=$(ECO2)/renames.txt FOUR_STATE=build/fourstate_eco2 FOUR_STATE_FLAGS=--errors-after-release FOUR_STATE_DESIGN=eco/bcfe_eco2.json FINAL_TARGETS_LOG=$(ECO2_LOGS)/9_final.log \
  FLOORPLAN_SELFTEST_DB=$(RELEASE_BUILD)/5_place.odb
# The hand-off brings the patched bench too, which the sign-off command's bench, gatesim, coverage,
# power and ir checks run
.PHONY: eco2-handoff eco2-final-checks eco2-timing-selftest
eco2-handoff: $(ECO2)/9_final.odb $(ECO2_SDC_FILES) $(ECO2_FINAL_TCL) $(RELEASE_BUILD)/handoff/scan_chains.txt \
  $(RELEASE_BUILD)/handoff/scan_codec.txt eco2-synth $(ECO2_BENCH)
	$(ECO2_MAKE) handoff
eco2-final-checks:
	$(ECO2_MAKE) final-checks
	$(MAKE) eco2-timing-selftest

# The timing check must fail on the routed ECO with three times its extracted capacitance
eco2-timing-selftest: $(ECO2)/10_route.spef $(ECO2_SDC_FILES)
	$(PYTHON) flow/spef_corner.py $(ECO2)/10_route.spef $(ECO2)/selftest_slow.spef --scale 3
	status=0; BUILD=$(ECO2) SDC_DIR=$(ECO2_SDC_DIR) ECO2_MODE=func ECO2_CORNER=slow ECO2_INPUT=$(ECO2)/10_route.odb \
	  ECO2_SPEF=$(ECO2)/selftest_slow.spef ECO2_REPORT=$(ECO2)/reports/eco2_timing_selftest.txt \
	  $(OPENROAD) flow/eco2_timing.tcl > $(ECO2_LOGS)/10_timing_selftest.log 2>&1 || status=$$?; \
	  test $$status -ne 0
	grep -E '^Error: .*func at slow: setup -[0-9.]+ ns' $(ECO2_LOGS)/10_timing_selftest.log
