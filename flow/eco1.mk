# ECO 1 on the released database: the TAP's clock inverter becomes an inverter and a mux
# (eco/clock_invert.patch), and the bench's tap test checks the TAP in test mode
# (eco/tap_test_mode.patch). The frozen build in $(BUILD) stays as it is; the ECO builds in $(ECO1).

ECO1 ?= build/bcfe_eco1
RELEASE_BUILD ?= $(BUILD)
ECO1_SOURCES = $(sort $(wildcard rtl/*.sv))
ECO1_RTL = $(ECO1)/rtl
ECO1_RTL_FILES = $(patsubst rtl/%,$(ECO1_RTL)/%,$(ECO1_SOURCES))
ECO1_PATCH = eco/clock_invert.patch
ECO1_LOGS = $(ECO1)/logs

ECO1_BENCH = $(ECO1)/tb/bcfe_tb.sv
ECO1_BENCH_PATCH = eco/tap_test_mode.patch

.PHONY: eco1-rtl eco1-synth

# Patched copies of the RTL and the bench
eco1-rtl: $(ECO1_RTL_FILES) $(ECO1_BENCH)
$(ECO1)/rtl.stamp: FORCE
	@$(STAMP) $@ $(ECO1_SOURCES) $(ECO1_PATCH)
$(ECO1_RTL_FILES) &: $(ECO1)/rtl.stamp
	rm -rf $(ECO1_RTL)
	mkdir -p $(ECO1_RTL)
	cp $(ECO1_SOURCES) $(ECO1_RTL)/
	patch --no-backup-if-mismatch --forward -d $(ECO1) -p1 < $(ECO1_PATCH)

$(ECO1)/tb.stamp: FORCE
	@$(STAMP) $@ tb/bcfe_tb.sv $(ECO1_BENCH_PATCH)
$(ECO1_BENCH): $(ECO1)/tb.stamp
	rm -rf $(ECO1)/tb
	mkdir -p $(ECO1)/tb
	cp tb/bcfe_tb.sv $(ECO1)/tb/
	patch --no-backup-if-mismatch --forward -d $(ECO1) -p1 < $(ECO1_BENCH_PATCH)

# The frozen synthesis script on the patched copy
eco1-synth: $(ECO1_RTL_FILES)
	$(ECO1_MAKE) synth

.PHONY: eco1-route eco1-timing eco1-final
eco1-route: $(ECO1)/10_route.odb
eco1-final: $(ECO1)/9_final.odb

# The change on the released final database, which it reads and never writes
$(ECO1)/route.stamp: $(RELEASE_BUILD)/9_final.odb FORCE
	@$(STAMP) $@ $< flow/eco1.tcl $(SETUP) -- THREADS=$(THREADS) DROUTE_END_ITERATION=$(DROUTE_END_ITERATION)
$(ECO1)/10_route.odb: $(ECO1)/route.stamp
	@mkdir -p $(ECO1_LOGS)
	time BUILD=$(ECO1) ECO1_STEP=route ECO1_INPUT=$(RELEASE_BUILD)/9_final.odb ECO1_OUTPUT=$@ $(OPENROAD) flow/eco1.tcl 2>&1 | tee $(ECO1_LOGS)/10_route.log

# Parasitics of the routed change, scaled for each corner as the frozen ECO's are
$(ECO1)/extract.stamp: $(ECO1)/10_route.odb FORCE
	@$(STAMP) $@ $< flow/extract.tcl $(SETUP)
$(ECO1)/10_route.spef: $(ECO1)/extract.stamp
	time BUILD=$(ECO1) EXTRACT_INPUT=$(ECO1)/10_route.odb EXTRACT_OUTPUT=$@ $(OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO1_LOGS)/10_extract.log
$(ECO1)/scale.stamp: $(ECO1)/extract.stamp FORCE
	@$(STAMP) $@ $< flow/spef_corner.py -- EXTRACTION_SCALE_slow=$(EXTRACTION_SCALE_slow) EXTRACTION_SCALE_fast=$(EXTRACTION_SCALE_fast)
$(ECO1)/10_route_%.spef: $(ECO1)/scale.stamp $(ECO1)/10_route.spef
	$(PYTHON) flow/spef_corner.py $(ECO1)/10_route.spef $@ --scale $(EXTRACTION_SCALE_$*)

# Every mode at both corners; the final stage waits for all of them
ECO1_TIMING = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(ECO1)/reports/eco1_timing_$(mode)_$(corner).txt))
eco1-timing: $(ECO1_TIMING)
$(ECO1)/timing.stamp: $(ECO1)/scale.stamp FORCE
	@$(STAMP) $@ $< flow/eco1_timing.tcl flow/liberty.tcl $(SDC) $(SETUP)
define ECO1_TIMING_RULE
$(ECO1)/reports/eco1_timing_$(1)_$(2).txt: $(ECO1)/timing.stamp $(ECO1)/10_route_$(2).spef
	@mkdir -p $$(@D)
	time BUILD=$(ECO1) ECO1_MODE=$(1) ECO1_CORNER=$(2) ECO1_INPUT=$(ECO1)/10_route.odb ECO1_SPEF=$(ECO1)/10_route_$(2).spef \
	  ECO1_REPORT=$$@.partial $(OPENROAD) flow/eco1_timing.tcl 2>&1 | tee $(ECO1_LOGS)/10_timing_$(1)_$(2).log
	@$(UNMATCHED) $(ECO1_LOGS)/10_timing_$(1)_$(2).log
	mv $$@.partial $$@
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call ECO1_TIMING_RULE,$(mode),$(corner)))))

# Fill, antenna check, final database and its netlists and LEF
$(ECO1)/final.stamp: $(ECO1)/10_route.odb $(ECO1_TIMING) FORCE
	@$(STAMP) $@ $< $(ECO1_TIMING) flow/eco1.tcl $(SETUP)
$(ECO1)/9_final.odb: $(ECO1)/final.stamp
	time BUILD=$(ECO1) ECO1_STEP=final ECO1_INPUT=$(ECO1)/10_route.odb $(OPENROAD) flow/eco1.tcl 2>&1 | tee $(ECO1_LOGS)/9_final.log

# Hand-off views and final checks of the ECO: the rules of the frozen build, on the ECO's build folder
ECO1_MAKE = $(MAKE) BUILD=$(ECO1) RELEASE_BUILD=$(RELEASE_BUILD) FINAL_BY_ECO=1 RTL_FILES="$(ECO1_RTL_FILES)" \
  FOUR_STATE=build/fourstate_eco1 FOUR_STATE_DESIGN=eco/bcfe_eco1.json FINAL_TARGETS_LOG=$(ECO1_LOGS)/9_final.log \
  FLOORPLAN_SELFTEST_DB=$(RELEASE_BUILD)/5_place.odb
# The hand-off brings the patched bench too, which the sign-off command's bench, gatesim, coverage,
# power and ir checks run
.PHONY: eco1-handoff eco1-final-checks
eco1-handoff: $(RELEASE_BUILD)/9_final.odb $(RELEASE_BUILD)/handoff/scan_chains.txt $(RELEASE_BUILD)/handoff/scan_codec.txt eco1-synth \
  $(ECO1_BENCH)
	$(ECO1_MAKE) handoff
eco1-final-checks:
	$(ECO1_MAKE) final-checks
	$(MAKE) eco1-timing-selftest

# The timing check must fail on the routed ECO with three times its extracted capacitance
.PHONY: eco1-timing-selftest
eco1-timing-selftest: $(ECO1)/10_route.spef
	$(PYTHON) flow/spef_corner.py $(ECO1)/10_route.spef $(ECO1)/selftest_slow.spef --scale 3
	status=0; BUILD=$(ECO1) ECO1_MODE=func ECO1_CORNER=slow ECO1_INPUT=$(ECO1)/10_route.odb ECO1_SPEF=$(ECO1)/selftest_slow.spef \
	  ECO1_REPORT=$(ECO1)/reports/eco1_timing_selftest.txt $(OPENROAD) flow/eco1_timing.tcl > $(ECO1_LOGS)/10_timing_selftest.log 2>&1 || status=$$?; \
	  test $$status -ne 0
	grep -E '^Error: .*func at slow: setup -[0-9.]+ ns' $(ECO1_LOGS)/10_timing_selftest.log

ifdef FINAL_BY_ECO
$(SCAN_CODEC): $(HANDOFF)/%: $(RELEASE_BUILD)/handoff/%
	@mkdir -p $(@D)
	cp $< $@
# An ECO that renames registers gives their old and new names in SCAN_RENAMES
$(SCAN_CHAINS): $(RELEASE_BUILD)/handoff/scan_chains.txt $(SCAN_RENAMES)
	@mkdir -p $(@D)
	$(if $(SCAN_RENAMES),$(PYTHON) flow/rename_chains.py $< $(SCAN_RENAMES) $@,cp $< $@)
endif
