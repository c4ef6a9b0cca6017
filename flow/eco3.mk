# ECO 3 on release 1.5 (ECO 2's database): the core's units and the register file's crossing flops take
# the core reset two core_clk edges after the AXI slave does (eco/reset_order.patch), so that no AXI
# handshake completes while the units are in reset. The patch applies to a copy of the released RTL
# after ECO 1's and ECO 2's; the bench adds its test (eco/reset_order_tests.patch). The builds in
# $(BUILD), $(ECO1) and $(ECO2) stay as they are; ECO 3 builds in $(ECO3).

ECO3 ?= build/bcfe_eco3
ECO3_RTL = $(ECO3)/rtl
ECO3_RTL_FILES = $(patsubst rtl/%,$(ECO3_RTL)/%,$(ECO1_SOURCES))
# In the order they apply
ECO3_PATCHES ?= $(ECO2_PATCHES) eco/reset_order.patch
ECO3_LOGS = $(ECO3)/logs

ECO3_BENCH = $(ECO3)/tb/bcfe_tb.sv
ECO3_BENCH_PATCHES ?= $(ECO2_BENCH_PATCHES) eco/reset_order_tests.patch

.PHONY: eco3-rtl

# Patched copies of the RTL and the bench
eco3-rtl: $(ECO3_RTL_FILES) $(ECO3_BENCH)
$(ECO3)/rtl.stamp: FORCE
	@$(STAMP) $@ $(ECO1_SOURCES) $(ECO3_PATCHES) -- ECO3_PATCHES="$(ECO3_PATCHES)"
$(ECO3_RTL_FILES) &: $(ECO3)/rtl.stamp
	rm -rf $(ECO3_RTL)
	mkdir -p $(ECO3_RTL)
	cp $(ECO1_SOURCES) $(ECO3_RTL)/
	for patch in $(ECO3_PATCHES); do \
	  patch --no-backup-if-mismatch --forward -d $(ECO3) -p1 < $$patch || exit 1; done

$(ECO3)/tb.stamp: FORCE
	@$(STAMP) $@ tb/bcfe_tb.sv $(ECO3_BENCH_PATCHES) -- ECO3_BENCH_PATCHES="$(ECO3_BENCH_PATCHES)"
$(ECO3_BENCH): $(ECO3)/tb.stamp
	rm -rf $(ECO3)/tb
	mkdir -p $(ECO3)/tb
	cp tb/bcfe_tb.sv $(ECO3)/tb/
	for patch in $(ECO3_BENCH_PATCHES); do \
	  patch --no-backup-if-mismatch --forward -d $(ECO3) -p1 < $$patch || exit 1; done

# Constraints: a copy of the release's, whose modes source the copy, with the reset constraints'
# comment of ECO 2 and then ECO 3
ECO3_SDC_DIR = $(ECO3)/sdc
ECO3_SDC_PATCHES = $(ECO2_SDC_PATCH) eco/reset_order_sdc.patch
ECO3_SDC_FILES = $(patsubst flow/sdc/%,$(ECO3_SDC_DIR)/%,$(SDC))
$(ECO3)/sdc.stamp: FORCE
	@$(STAMP) $@ $(SDC) $(ECO3_SDC_PATCHES)
$(ECO3_SDC_FILES) &: $(ECO3)/sdc.stamp
	rm -rf $(ECO3_SDC_DIR)
	mkdir -p $(ECO3_SDC_DIR)
	cp $(SDC) $(ECO3_SDC_DIR)/
	sed -i 's#flow/sdc/#$(ECO3_SDC_DIR)/#g' $(ECO3_SDC_FILES)
	for patch in $(ECO3_SDC_PATCHES); do \
	  patch --no-backup-if-mismatch --forward -d $(ECO3) -p1 < $$patch || exit 1; done

# The final views' script of ECO 2, each corner's SPEF at its sign-off scale
ECO3_FINAL_TCL = $(ECO3)/flow/final.tcl
$(ECO3)/flow.stamp: FORCE
	@$(STAMP) $@ flow/final.tcl $(ECO2_FLOW_PATCH)
$(ECO3_FINAL_TCL): $(ECO3)/flow.stamp
	rm -rf $(ECO3)/flow
	mkdir -p $(ECO3)/flow
	cp flow/final.tcl $(ECO3)/flow/
	patch --no-backup-if-mismatch --forward -d $(ECO3) -p1 < $(ECO2_FLOW_PATCH)

# The frozen synthesis script on the patched copy
.PHONY: eco3-synth eco3-route eco3-timing eco3-final
eco3-synth: $(ECO3_RTL_FILES)
	$(ECO3_MAKE) synth
eco3-route: $(ECO3)/10_route.odb
eco3-final: $(ECO3)/9_final.odb

# The change on release 1.5's final database, which it reads and never writes
$(ECO3)/route.stamp: $(ECO2)/9_final.odb FORCE
	@$(STAMP) $@ $< flow/eco3.tcl $(SETUP) -- THREADS=$(THREADS) DROUTE_END_ITERATION=$(DROUTE_END_ITERATION)
$(ECO3)/10_route.odb $(ECO3)/renames.txt &: $(ECO3)/route.stamp
	@mkdir -p $(ECO3_LOGS)
	time BUILD=$(ECO3) ECO3_STEP=route ECO3_INPUT=$(ECO2)/9_final.odb ECO3_OUTPUT=$(ECO3)/10_route.odb $(OPENROAD) flow/eco3.tcl 2>&1 | tee $(ECO3_LOGS)/10_route.log

# The chain list takes ECO 2's renames and ECO 3's at once
$(ECO3)/chain_renames.txt: $(ECO2)/renames.txt $(ECO3)/renames.txt
	cat $^ > $@

# Parasitics of the routed change, scaled for each corner
$(ECO3)/extract.stamp: $(ECO3)/10_route.odb FORCE
	@$(STAMP) $@ $< flow/extract.tcl $(SETUP)
$(ECO3)/10_route.spef: $(ECO3)/extract.stamp
	time BUILD=$(ECO3) EXTRACT_INPUT=$(ECO3)/10_route.odb EXTRACT_OUTPUT=$@ $(OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO3_LOGS)/10_extract.log
$(ECO3)/scale.stamp: $(ECO3)/extract.stamp FORCE
	@$(STAMP) $@ $< flow/spef_corner.py -- EXTRACTION_SCALE_slow=$(EXTRACTION_SCALE_slow) EXTRACTION_SCALE_fast=$(EXTRACTION_SCALE_fast)
$(ECO3)/10_route_%.spef: $(ECO3)/scale.stamp $(ECO3)/10_route.spef
	$(PYTHON) flow/spef_corner.py $(ECO3)/10_route.spef $@ --scale $(EXTRACTION_SCALE_$*)

# Every mode at both corners; the final stage waits for all of them
ECO3_PINS = eco3_*/X _172674_/X _161981_/Y
ECO3_TIMING = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(ECO3)/reports/eco3_timing_$(mode)_$(corner).txt))
eco3-timing: $(ECO3_TIMING)
$(ECO3)/timing.stamp: $(ECO3)/scale.stamp $(ECO3_SDC_FILES) FORCE
	@$(STAMP) $@ $< flow/eco_timing.tcl flow/liberty.tcl $(ECO3_SDC_FILES) $(SETUP) -- ECO3_PINS="$(ECO3_PINS)"
define ECO3_TIMING_RULE
$(ECO3)/reports/eco3_timing_$(1)_$(2).txt: $(ECO3)/timing.stamp $(ECO3)/10_route_$(2).spef
	@mkdir -p $$(@D)
	time BUILD=$(ECO3) SDC_DIR=$(ECO3_SDC_DIR) ECO_MODE=$(1) ECO_CORNER=$(2) ECO_INPUT=$(ECO3)/10_route.odb \
	  ECO_SPEF=$(ECO3)/10_route_$(2).spef ECO_PINS="$(ECO3_PINS)" ECO_REPORT=$$@.partial \
	  $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(ECO3_LOGS)/10_timing_$(1)_$(2).log
	@$(UNMATCHED) $(ECO3_LOGS)/10_timing_$(1)_$(2).log
	mv $$@.partial $$@
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call ECO3_TIMING_RULE,$(mode),$(corner)))))

# Fill, antenna check, final database and its netlists and LEF
$(ECO3)/final.stamp: $(ECO3)/10_route.odb $(ECO3_TIMING) FORCE
	@$(STAMP) $@ $< $(ECO3_TIMING) flow/eco3.tcl $(SETUP)
$(ECO3)/9_final.odb: $(ECO3)/final.stamp
	time BUILD=$(ECO3) ECO3_STEP=final ECO3_INPUT=$(ECO3)/10_route.odb $(OPENROAD) flow/eco3.tcl 2>&1 | tee $(ECO3_LOGS)/9_final.log

# Hand-off views and final checks of the ECO: the rules of the frozen build, on the ECO's build folder,
# with its constraints and its views' script
ECO3_MAKE = $(MAKE) BUILD=$(ECO3) RELEASE_BUILD=$(RELEASE_BUILD) FINAL_BY_ECO=1 RTL_FILES="$(ECO3_RTL_FILES)" \
  SDC_DIR=$(ECO3_SDC_DIR) FINAL_TCL=$(ECO3_FINAL_TCL) \
  VIEWS_STAMP_EXTRA="flow/spef_corner.py -- EXTRACTION_SCALE_slow=$(EXTRACTION_SCALE_slow) EXTRACTION_SCALE_fast=$(EXTRACTION_SCALE_fast)" \
  SCAN_RENAMES=$(ECO3)/chain_renames.txt FOUR_STATE=build/fourstate_eco3 FOUR_STATE_FLAGS=--errors-after-release FOUR_STATE_DESIGN=eco/bcfe_eco3.json FINAL_TARGETS_LOG=$(ECO3_LOGS)/9_final.log \
  FLOORPLAN_SELFTEST_DB=$(RELEASE_BUILD)/5_place.odb
# The hand-off brings the patched bench too, which the sign-off command's bench, gatesim, coverage,
# power and ir checks run
.PHONY: eco3-handoff eco3-final-checks eco3-timing-selftest
eco3-handoff: $(ECO3)/9_final.odb $(ECO3)/chain_renames.txt $(ECO3_SDC_FILES) $(ECO3_FINAL_TCL) \
  $(RELEASE_BUILD)/handoff/scan_chains.txt $(RELEASE_BUILD)/handoff/scan_codec.txt eco3-synth $(ECO3_BENCH)
	$(ECO3_MAKE) handoff
eco3-final-checks:
	$(ECO3_MAKE) final-checks
	$(MAKE) eco3-timing-selftest

# The timing check must fail on the routed ECO with three times its extracted capacitance
eco3-timing-selftest: $(ECO3)/10_route.spef $(ECO3_SDC_FILES)
	$(PYTHON) flow/spef_corner.py $(ECO3)/10_route.spef $(ECO3)/selftest_slow.spef --scale 3
	status=0; BUILD=$(ECO3) SDC_DIR=$(ECO3_SDC_DIR) ECO_MODE=func ECO_CORNER=slow ECO_INPUT=$(ECO3)/10_route.odb \
	  ECO_SPEF=$(ECO3)/selftest_slow.spef ECO_PINS="$(ECO3_PINS)" ECO_REPORT=$(ECO3)/reports/eco3_timing_selftest.txt \
	  $(OPENROAD) flow/eco_timing.tcl > $(ECO3_LOGS)/10_timing_selftest.log 2>&1 || status=$$?; \
	  test $$status -ne 0
	grep -E '^Error: .*func at slow: setup -[0-9.]+ ns' $(ECO3_LOGS)/10_timing_selftest.log
