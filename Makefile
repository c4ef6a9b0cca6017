# bcfe implementation flow
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include flow/settings.mk

THREADS ?= 4
BUILD ?= build/bcfe
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON ?= python3
SIGNOFF ?= signoff

export THREADS BUILD RTL_FILES PLATFORM_DIR NUM_PE CORE_PERIOD_NS MACROS
export CORE_WIDTH_UM CORE_HEIGHT_UM ASPECT_RATIO CORE_MARGIN_UM MACRO_HALO_UM COLUMN_GAP_UM WEST_GAP_UM EVENT_EAST_MARGIN_UM PIN_CHANNEL_UM GAP_MOUTH_UM
export TRACK_PITCH_X_UM TRACK_PITCH_Y_UM MIN_ROUTING_LAYER MAX_ROUTING_LAYER SUPPLY_LAYERS
export STRIPE_WIDTH_UM STRIPE_PITCH_UM STRAP_WIDTH_UM STRAP_PITCH_UM SRAM_STRAP_WIDTH_UM RAIL_VIA_COLUMNS SUPPLY_TAPS_PER_EDGE PLACE_DENSITY

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
ODB_PYTHON = openroad -no_splash -python
STAMP = $(PYTHON) scripts/stamp.py
LOGS = $(BUILD)/logs
SETUP = flow/setup.tcl flow/settings.mk
SDC = $(sort $(wildcard flow/sdc/*.sdc))

# A constraint that names nothing shows only as a warning: fail the stage on it.
UNMATCHED = ! grep -E '^\[WARNING STA-[0-9]+\].*(not found|matches nothing)' 

.PHONY: all synth floorplan scan pdn global place early check-floorplan check-floorplan-selftest ci ci-function ci-flow ci-eco1 ci-eco2 ci-eco3 clean FORCE
all: groute

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
global: $(BUILD)/5_1_global.odb
place: $(BUILD)/5_place.odb

# Stamps change only when the content of a stage's inputs does
$(BUILD)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl flow/settings.mk -- NUM_PE=$(NUM_PE) RTL_FILES="$(RTL_FILES)"
$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl flow/floorplan.py flow/pins.py $(SETUP)
$(BUILD)/scan.stamp: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/scan.tcl $(SETUP)
$(BUILD)/pdn.stamp: $(BUILD)/3_scan.odb FORCE
	@$(STAMP) $@ $< flow/pdn.tcl $(SETUP)
$(BUILD)/global.stamp: $(BUILD)/4_pdn.odb FORCE
	@$(STAMP) $@ $< flow/global.tcl $(SDC) $(SETUP) -- THREADS=$(THREADS)
$(BUILD)/place.stamp: $(BUILD)/5_2_stitch.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl $(SDC) $(SETUP) -- THREADS=$(THREADS)

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(LOGS)
	@test -n "$(RTL_FILES)" || { echo "no RTL files"; exit 1; }
	time yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	@tail -n 30 $(BUILD)/synth_logic.rpt

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	@mkdir -p $(LOGS)
	time $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_netlist.log
	time $(ODB_PYTHON) flow/floorplan.py 2>&1 | tee $(LOGS)/2_2_floorplan.log
	time $(ODB_PYTHON) flow/pins.py 2>&1 | tee $(LOGS)/2_3_pins.log

$(BUILD)/3_scan.odb: $(BUILD)/scan.stamp
	time $(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/3_scan.log

$(BUILD)/4_pdn.odb: $(BUILD)/pdn.stamp
	time $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/4_pdn.log

$(BUILD)/5_1_global.odb: $(BUILD)/global.stamp
	time $(OPENROAD) flow/global.tcl 2>&1 | tee $(LOGS)/5_1_global.log
	@$(UNMATCHED) $(LOGS)/5_1_global.log

$(BUILD)/5_place.odb: $(BUILD)/place.stamp
	time PLACE_INPUT=$(BUILD)/5_2_stitch.odb $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/5_place.log
	@$(UNMATCHED) $(LOGS)/5_place.log

include flow/scan.mk
include flow/route.mk
include flow/checks.mk
include flow/finish.mk
include flow/eco1.mk
include flow/eco2.mk
include flow/eco3.mk

# Constraints and taps on the placed database, in every mode
early: $(BUILD)/5_place.odb
	$(SIGNOFF) run signoff/bcfe.toml -j $(THREADS) --early $<

check-floorplan: $(BUILD)/5_place.odb
	$(ODB_PYTHON) scripts/check_floorplan.py $<

# The check must reject a database with one macro turned or moved, by its verdict and not by a crash
FLOORPLAN_SELFTEST_DB ?= $(BUILD)/5_place.odb
check-floorplan-selftest: $(FLOORPLAN_SELFTEST_DB)
	status=0; $(ODB_PYTHON) scripts/check_floorplan.py --rotate u_tb1 $< || status=$$?; test $$status -eq 1
	status=0; $(ODB_PYTHON) scripts/check_floorplan.py --move u_pm2 $< || status=$$?; test $$status -eq 1
	status=0; $(ODB_PYTHON) scripts/check_floorplan.py --widen $< || status=$$?; test $$status -eq 1

# CI: the bench and its mutants beside the flow through placement, then the checks on the
# placed database. The two halves share the machine, so each gets its own thread count.
CI_FUNCTION_THREADS ?= 6
ci:
	$(MAKE) -j5 ci-function ci-flow ci-eco1 ci-eco2 ci-eco3
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-selftest
	$(MAKE) check-scan
	$(MAKE) check-scan-selftest
	$(MAKE) check-targets
	$(MAKE) check-targets-selftest
	$(MAKE) four-state
	$(MAKE) four-state-selftest

ci-function:
	$(SIGNOFF) run signoff/bcfe.toml -j $(CI_FUNCTION_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-ci-function

ci-flow:
	$(MAKE) place

# The hand-off's RTL, the release's with ECO 1's patch (flow/eco1.mk), through the bench
ci-eco1: eco1-rtl
	$(SIGNOFF) run signoff/bcfe_eco1.toml -j 2 --only lock,design,bench --out build/signoff-ci-eco1

# ECO 2's RTL, release 1.4's with ECO 2's patches (flow/eco2.mk), through its bench; its design names the constraint copy
ci-eco2: eco2-rtl $(ECO2_SDC_FILES)
	$(SIGNOFF) run signoff/bcfe_eco2.toml -j 2 --only lock,design,bench --out build/signoff-ci-eco2
# ECO 3's RTL, release 1.5's with ECO 3's patch (flow/eco3.mk), through its bench
ci-eco3: eco3-rtl $(ECO3_SDC_FILES)
	$(SIGNOFF) run signoff/bcfe_eco3.toml -j 2 --only lock,design,bench --out build/signoff-ci-eco3

# Whole sign-off of the hand-off, release 1.6: ECO 3 (flow/eco3.mk) on ECO 2's database (flow/eco2.mk),
# which is ECO 2 on ECO 1's (flow/eco1.mk) on release 1.3's. The release's stages, the three ECOs, ECO
# 3's hand-off views and its patched copies of the RTL and bench, the sign-off command on ECO 3's
# configuration, and our own checks on ECO 3's final database and netlist. The own checks run whatever
# the verdict, and the target fails if the command or any of them fails. signoff-eco2, signoff-eco1
# and signoff-release do the same for releases 1.5, 1.4 and 1.3.
FINAL_DB = $(BUILD)/9_final.odb
# the log whose area report the target check holds against the final database
FINAL_TARGETS_LOG ?= $(LOGS)/8_skew.log
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run's figures (a whole run only)
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-eco2 signoff-eco1 signoff-release final-checks
signoff:
	$(MAKE) eco3-handoff
	status=0; $(SIGNOFF) run signoff/bcfe_eco3.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=$$?; \
	  $(MAKE) eco3-final-checks || status=1; exit $$status
# Release 1.5, ECO 2 on release 1.4, the same way
signoff-eco2:
	$(MAKE) eco2-handoff
	status=0; $(SIGNOFF) run signoff/bcfe_eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=$$?; \
	  $(MAKE) eco2-final-checks || status=1; exit $$status

# Release 1.4, ECO 1 on release 1.3, the same way
signoff-eco1:
	$(MAKE) eco1-handoff
	status=0; $(SIGNOFF) run signoff/bcfe_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=$$?; \
	  $(MAKE) eco1-final-checks || status=1; exit $$status

# Release 1.3 was held to an abstract check tolerance of 0.120 ns, since its xnor clock inverter left
# TDO hold 0.056 ns apart at the slow corner
signoff-release:
	$(MAKE) handoff
	status=0; $(SIGNOFF) run signoff/bcfe.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=$$?; \
	  ABSTRACT_TOLERANCE_NS=0.120 $(MAKE) final-checks || status=1; exit $$status

final-checks: $(FINAL_DB)
	$(ODB_PYTHON) scripts/check_floorplan.py $(FINAL_DB)
	$(MAKE) check-floorplan-selftest
	$(ODB_PYTHON) scripts/check_scan.py $(FINAL_DB) --chains $(SCAN_CHAINS) --codec $(SCAN_CODEC)
	! $(ODB_PYTHON) scripts/check_scan.py $(FINAL_DB) --chains $(SCAN_CHAINS) --codec $(SCAN_CODEC) --drop-lockup
	time $(PYTHON) scripts/scan_shift_sim.py $(FINAL_DB) --chains $(SCAN_CHAINS) --codec $(SCAN_CODEC) --work $(SCAN_SIM)-final
	! $(PYTHON) scripts/scan_shift_sim.py $(FINAL_DB) --chains $(SCAN_CHAINS) --codec $(SCAN_CODEC) --work $(SCAN_SIM)-final-selftest --swap 0
	$(MAKE) four-state four-state-selftest FOUR_STATE_NETLISTS="$(BUILD)/1_synth.v $(FOUR_STATE)/9_final.v"
	$(MAKE) check-targets check-targets-selftest TARGETS_DB=$(FINAL_DB) TARGETS_LOG="$(FINAL_TARGETS_LOG)"
	$(MAKE) check-abstract check-abstract-selftest

clean:
	rm -rf $(BUILD)
