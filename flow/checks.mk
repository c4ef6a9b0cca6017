# Reset and target checks of our own, beside sign-off

FOUR_STATE ?= build/fourstate
FOUR_STATE_DESIGN ?= design.json
FOUR_STATE_NETLISTS ?= $(BUILD)/1_synth.v
# e.g. --errors-after-release (scripts/four_state_reset.sh)
FOUR_STATE_FLAGS ?=
TARGETS_DB ?= $(BUILD)/5_place.odb
TARGETS_LOG ?= $(LOGS)/5_place.log
CHECK_TARGETS = timeout 900 $(ODB_PYTHON) scripts/check_targets.py

.PHONY: four-state four-state-selftest check-targets check-targets-selftest

# RTL first, then each netlist
four-state: $(FOUR_STATE_NETLISTS)
	time scripts/four_state_reset.sh $(FOUR_STATE_FLAGS) --design $(FOUR_STATE_DESIGN) --work $(FOUR_STATE)/rtl
	for netlist in $(FOUR_STATE_NETLISTS); do \
	  time scripts/four_state_reset.sh $(FOUR_STATE_FLAGS) --design $(FOUR_STATE_DESIGN) --work $(FOUR_STATE)/$$(basename $$netlist .v) $$netlist; \
	done

# A stage's netlist for the simulation, e.g. make four-state FOUR_STATE_NETLISTS=build/fourstate/9_final.v
$(FOUR_STATE)/%.v: $(BUILD)/%.odb
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $@.tcl
	$(OPENROAD) $@.tcl > $@.log 2>&1
	@test -s $@

# The simulation must reject the RTL with the reset of res_last removed. res_last holds
# its value while no result moves, so an unknown stays visible. The reset of evt_valid
# would not do here, since evt_ready at 1 clears it on the first edge.
four-state-selftest:
	status=0; scripts/four_state_reset.sh $(FOUR_STATE_FLAGS) --design $(FOUR_STATE_DESIGN) --work $(FOUR_STATE)/selftest --drop-reset res_last || status=$$?; test $$status -eq 1
	grep -q '^UNKNOWN res_last' $(FOUR_STATE)/selftest/sim.log
ifneq ($(FOUR_STATE_FLAGS),)
# With the flags, an assertion that fails after the release must still fail the check: the event
# queue's read select left without its reset breaks its one-hot assertion
	status=0; scripts/four_state_reset.sh $(FOUR_STATE_FLAGS) --design $(FOUR_STATE_DESIGN) --work $(FOUR_STATE)/selftest-errors --drop-reset read_select > $(FOUR_STATE)/selftest-errors.log 2>&1 || status=$$?; \
	  cat $(FOUR_STATE)/selftest-errors.log; test $$status -eq 1
	grep -q '^ERROR: .*read select out of step' $(FOUR_STATE)/selftest-errors.log
endif

check-targets: $(TARGETS_DB)
	$(CHECK_TARGETS) $< --max-utilization $(MAX_UTILIZATION) --log $(TARGETS_LOG)

# The check must reject a utilization limit below the design's, a lost supply tap and a
# signal wire on TopMetal1, each by its verdict
check-targets-selftest: $(TARGETS_DB)
	status=0; $(CHECK_TARGETS) $< --max-utilization 45 || status=$$?; test $$status -eq 1
	status=0; $(CHECK_TARGETS) $< --max-utilization $(MAX_UTILIZATION) --drop-supply-pin VSS || status=$$?; test $$status -eq 1
	status=0; $(CHECK_TARGETS) $< --max-utilization $(MAX_UTILIZATION) --add-wire TopMetal1 || status=$$?; test $$status -eq 1
