# Detailed routing, final database, GDS and hand-off views

# antennas and detailed routing
ANTENNA_ITERATIONS ?= 5
ANTENNA_RATIO_MARGIN ?= 30
ANTENNA_ROUTE_ROUNDS ?= 2
DROUTE_END_ITERATION ?= 64

# views
DESIGN ?= bcfe
SDC_DIR ?= flow/sdc
MODES ?= func shift capture mbist jtag
CORNERS ?= slow fast
HANDOFF = $(BUILD)/handoff
# An ECO names its own copy of the views' script, and what else its views depend on
FINAL_TCL ?= flow/final.tcl
VIEWS_STAMP_EXTRA ?=
PYTHON_EXE ?= python3

# timing ECO on the routed database
# The reroute after the repair took back 0.4 to 0.6 ns on the buffered-pin runs of cde6438
ECO_SETUP_MARGIN_NS ?= 0.15
ECO_SETUP_PASSES ?= 20
# percent of the slew and capacitance limits kept free by the ECO's electrical repair
ECO_ELECTRICAL_MARGIN ?= 10
# The rerouted nets brought 66 new antenna violations on one run, and each round clears about half
ECO_ANTENNA_ROUNDS ?= 4
# The repair step buffers the clock gate of a port register later than the mean clock arrival of its
# clock's registers by more than this, at the slow corner on the extracted routes (sign-off's bound is
# 0.5 ns without derates; the ECO's arrivals carry the 5% late derate)
ECO_PORT_ARRIVAL_NS ?= 0.3
# and only a gate whose output slew is over this
ECO_GATE_SLEW_NS ?= 0.4

export ANTENNA_ITERATIONS ANTENNA_RATIO_MARGIN ANTENNA_ROUTE_ROUNDS DROUTE_END_ITERATION SDC_DIR ECO_SETUP_MARGIN_NS ECO_SETUP_PASSES ECO_ANTENNA_ROUNDS ECO_ELECTRICAL_MARGIN
export ECO_PORT_ARRIVAL_NS ECO_GATE_SLEW_NS

.PHONY: droute eco skew final views gds handoff check-abstract check-abstract-selftest
droute: $(BUILD)/8_droute.odb
eco: $(BUILD)/8_eco.odb
skew: $(BUILD)/8_skew.odb
final: $(BUILD)/9_final.odb
gds: $(BUILD)/9_final.gds

# Hand-off set, all in $(HANDOFF). The text views are also committed under handoff/, and sign-off
# compares the two ([[rebuilt]]).
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(DESIGN),.gds .v _pg.v .lef) \
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef $(HANDOFF)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc) \
  $(HANDOFF)/pin_order.txt $(SCAN_CHAINS) $(SCAN_CODEC)
views: $(filter %.lib %.sdc,$(HANDOFF_VIEWS))
handoff: $(HANDOFF_VIEWS)
	ls -l $^

$(BUILD)/droute.stamp: $(BUILD)/7_groute.odb FORCE
	@$(STAMP) $@ $< flow/droute.tcl $(SETUP) -- THREADS=$(THREADS) ANTENNA_ITERATIONS=$(ANTENNA_ITERATIONS) \
	  ANTENNA_RATIO_MARGIN=$(ANTENNA_RATIO_MARGIN) ANTENNA_ROUTE_ROUNDS=$(ANTENNA_ROUTE_ROUNDS) DROUTE_END_ITERATION=$(DROUTE_END_ITERATION)
# The ECO repairs on the detailed routes, then moves capture clocks on the routes of its own changes
ECO_STAMP_INPUTS = flow/eco.tcl flow/liberty.tcl flow/spef_corner.py $(SDC) $(SETUP) -- THREADS=$(THREADS) ECO_SETUP_MARGIN_NS=$(ECO_SETUP_MARGIN_NS) \
  ECO_SETUP_PASSES=$(ECO_SETUP_PASSES) ECO_ELECTRICAL_MARGIN=$(ECO_ELECTRICAL_MARGIN) HOLD_MARGIN_NS=$(HOLD_MARGIN_NS) DROUTE_END_ITERATION=$(DROUTE_END_ITERATION) \
  ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ANTENNA_RATIO_MARGIN=$(ANTENNA_RATIO_MARGIN) \
  EXTRACTION_SCALE_slow=$(EXTRACTION_SCALE_slow) EXTRACTION_SCALE_fast=$(EXTRACTION_SCALE_fast) \
  ECO_PORT_ARRIVAL_NS=$(ECO_PORT_ARRIVAL_NS) ECO_GATE_SLEW_NS=$(ECO_GATE_SLEW_NS)
$(BUILD)/eco.stamp: $(BUILD)/8_droute.odb FORCE
	@$(STAMP) $@ $< $(ECO_STAMP_INPUTS)
$(BUILD)/skew.stamp: $(BUILD)/8_eco.odb FORCE
	@$(STAMP) $@ $< $(ECO_STAMP_INPUTS)
# A build whose final database an ECO script writes (FINAL_BY_ECO, flow/eco1.mk) has no final stage here
ifndef FINAL_BY_ECO
$(BUILD)/final.stamp: $(BUILD)/8_skew.odb FORCE
	@$(STAMP) $@ $< flow/final.tcl flow/liberty.tcl $(SETUP)
endif

# Committed scripts that the rules below name, by content, so that the file dates of a new checkout
# alone redo nothing
$(BUILD)/extract_script.stamp: FORCE
	@$(STAMP) $@ flow/extract.tcl
$(BUILD)/spef_corner.stamp: FORCE
	@$(STAMP) $@ flow/spef_corner.py
$(BUILD)/views.stamp: FORCE
	@$(STAMP) $@ $(FINAL_TCL) flow/liberty.tcl $(wildcard $(SDC_DIR)/*.sdc) $(VIEWS_STAMP_EXTRA)
$(BUILD)/pin_order.stamp: FORCE
	@$(STAMP) $@ flow/pin_order.py
$(BUILD)/gds.stamp: FORCE
	@$(STAMP) $@ flow/gds.py

$(BUILD)/8_droute.odb: $(BUILD)/droute.stamp
	time $(OPENROAD) flow/droute.tcl 2>&1 | tee $(LOGS)/8_droute.log

$(BUILD)/8_droute.spef: $(BUILD)/8_droute.odb $(BUILD)/extract_script.stamp
	time EXTRACT_INPUT=$< EXTRACT_OUTPUT=$@ $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/8_extract.log
$(BUILD)/8_eco.spef: $(BUILD)/8_eco.odb $(BUILD)/extract_script.stamp
	time EXTRACT_INPUT=$< EXTRACT_OUTPUT=$@ $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/8_eco_extract.log

# The kit's extraction rules are nominal only, and sign-off times the slow corner with 1.12 times
# their capacitance and the fast corner with 0.88. The ECO repairs against the same.
EXTRACTION_SCALE_slow = 1.12
EXTRACTION_SCALE_fast = 0.88
$(BUILD)/8_droute_%.spef: $(BUILD)/8_droute.spef $(BUILD)/spef_corner.stamp
	$(PYTHON) flow/spef_corner.py $< $@ --scale $(EXTRACTION_SCALE_$*)
$(BUILD)/8_eco_%.spef: $(BUILD)/8_eco.spef $(BUILD)/spef_corner.stamp
	$(PYTHON) flow/spef_corner.py $< $@ --scale $(EXTRACTION_SCALE_$*)

ECO_RUN = EXTRACTION_SCALE_SLOW=$(EXTRACTION_SCALE_slow) EXTRACTION_SCALE_FAST=$(EXTRACTION_SCALE_fast) $(OPENROAD) flow/eco.tcl
$(BUILD)/8_eco.odb: $(BUILD)/eco.stamp $(BUILD)/8_droute_slow.spef $(BUILD)/8_droute_fast.spef
	time ECO_STEP=repair ECO_INPUT=$(BUILD)/8_droute.odb ECO_OUTPUT=$@ ECO_SPEF_SLOW=$(BUILD)/8_droute_slow.spef ECO_SPEF_FAST=$(BUILD)/8_droute_fast.spef \
	  $(ECO_RUN) 2>&1 | tee $(LOGS)/8_eco.log
	@$(UNMATCHED) $(LOGS)/8_eco.log
$(BUILD)/8_skew.odb: $(BUILD)/skew.stamp $(BUILD)/8_eco_slow.spef $(BUILD)/8_eco_fast.spef
	time ECO_STEP=skew ECO_INPUT=$(BUILD)/8_eco.odb ECO_OUTPUT=$@ ECO_SPEF_SLOW=$(BUILD)/8_eco_slow.spef ECO_SPEF_FAST=$(BUILD)/8_eco_fast.spef \
	  $(ECO_RUN) 2>&1 | tee $(LOGS)/8_skew.log
	@$(UNMATCHED) $(LOGS)/8_skew.log

ifndef FINAL_BY_ECO
$(BUILD)/9_final.odb: $(BUILD)/final.stamp
	time FINAL_STEP=database $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/9_final.log
endif
$(BUILD)/9_final.def $(BUILD)/9_final.v $(BUILD)/9_final_pg.v $(HANDOFF)/$(DESIGN).lef: $(BUILD)/9_final.odb

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/9_final.gds
	cp $< $@
$(HANDOFF)/$(DESIGN).v: $(BUILD)/9_final.v
	cp $< $@
$(HANDOFF)/$(DESIGN)_pg.v: $(BUILD)/9_final_pg.v
	cp $< $@

# Parasitics, timing report and port slack, one corner a session
$(HANDOFF)/$(DESIGN)_%.spef $(BUILD)/reports/ports_%.txt: $(BUILD)/9_final.odb $(BUILD)/views.stamp
	time FINAL_STEP=corner FINAL_CORNER=$* EXTRACTION_SCALE=$(EXTRACTION_SCALE_$*) $(OPENROAD) $(FINAL_TCL) 2>&1 | tee $(LOGS)/9_final_$*.log
	@$(UNMATCHED) $(LOGS)/9_final_$*.log

# Liberty view and clock trees of one corner, in a session of its own
$(HANDOFF)/$(DESIGN)_%.lib $(BUILD)/reports/clocks_%.txt: $(HANDOFF)/$(DESIGN)_%.spef $(BUILD)/views.stamp
	time FINAL_STEP=liberty FINAL_CORNER=$* $(OPENROAD) $(FINAL_TCL) 2>&1 | tee $(LOGS)/9_liberty_$*.log
	@$(UNMATCHED) $(LOGS)/9_liberty_$*.log

$(HANDOFF)/pin_order.txt: $(BUILD)/9_final.odb $(BUILD)/pin_order.stamp
	$(ODB_PYTHON) flow/pin_order.py $< $@

# Constraints of one mode, written against the final tree with the slow corner's parasitics
$(HANDOFF)/$(DESIGN)_%.sdc: $(HANDOFF)/$(DESIGN)_slow.spef $(BUILD)/views.stamp
	time FINAL_STEP=mode FINAL_MODE=$* $(OPENROAD) $(FINAL_TCL) 2>&1 | tee $(LOGS)/9_sdc_$*.log
	@$(UNMATCHED) $(LOGS)/9_sdc_$*.log

# The final database is named as well: the DEF is written by its recipe, and on a build whose final
# database was remade, make had kept the older GDS (sign-off's LVS then found 12,698 shapes missing)
$(BUILD)/9_final.gds: $(BUILD)/9_final.odb $(BUILD)/9_final.def $(BUILD)/gds.stamp
	time $(PYTHON_EXE) flow/gds.py --def $(BUILD)/9_final.def --gds $@ 2>&1 | tee $(LOGS)/9_gds.log

# Abstract check: the LEF and Liberty views in a one-instance top, against the block's own port slack
ABSTRACT_WORK = $(BUILD)/abstract_check
ABSTRACT_INPUTS = $(HANDOFF)/$(DESIGN).lef $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(addprefix $(BUILD)/reports/,ports_$(corner).txt clocks_$(corner).txt))
CHECK_ABSTRACT = ABSTRACT_LEF=$(HANDOFF)/$(DESIGN).lef ABSTRACT_WORK=$(ABSTRACT_WORK) $(OPENROAD) scripts/check_abstract.tcl

check-abstract: $(ABSTRACT_INPUTS) scripts/check_abstract.tcl tests/cases/bcfe_chip.v
	@mkdir -p $(ABSTRACT_WORK)
	status=0; for corner in $(CORNERS); do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_LIB=$(HANDOFF)/$(DESIGN)_$$corner.lib \
	  ABSTRACT_PORTS=$(BUILD)/reports/ports_$$corner.txt ABSTRACT_CLOCKS=$(BUILD)/reports/clocks_$$corner.txt \
	    $(CHECK_ABSTRACT) 2>&1 | tee $(ABSTRACT_WORK)/$$corner.log || status=1; \
	done; exit $$status

# The check must reject a copy of the slow view with the clock-to-output tables of raw_out_valid
# half as long again, by its verdict and not by a crash
check-abstract-selftest: $(ABSTRACT_INPUTS) scripts/check_abstract.tcl tests/cases/bcfe_chip.v
	@mkdir -p $(ABSTRACT_WORK)
	status=0; ABSTRACT_CORNER=slow ABSTRACT_LIB=$(HANDOFF)/$(DESIGN)_slow.lib \
	  ABSTRACT_PORTS=$(BUILD)/reports/ports_slow.txt ABSTRACT_CLOCKS=$(BUILD)/reports/clocks_slow.txt \
	  ABSTRACT_SCALE="raw_out_valid core_clk 1.5" $(CHECK_ABSTRACT) > $(ABSTRACT_WORK)/selftest.log 2>&1 || status=$$?; \
	  test $$status -eq 1
	grep -q '^FAIL raw_out setup' $(ABSTRACT_WORK)/selftest.log
