# Clock tree and global routing stages

export CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER_UM CTS_LEAF_REACH_UM CTS_BUF_DISTANCE_UM SRAM_CLOCK_LEAD_NS SRAM_CLOCK_REACH_UM
export AXI_BALANCE_CELL AXI_BALANCE_STEP_NS HOLD_MARGIN_NS CTS_SETUP_PASSES
export ROUTE_ADJUSTMENT_METAL2 ROUTE_ADJUSTMENT_METAL3 ROUTE_ADJUSTMENT_UPPER ROUTE_ITERATIONS

.PHONY: cts groute
cts: $(BUILD)/6_cts.odb
groute: $(BUILD)/7_groute.odb

$(BUILD)/cts.stamp: $(BUILD)/5_place.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/liberty.tcl $(SDC) $(SETUP) -- THREADS=$(THREADS)
$(BUILD)/groute.stamp: $(BUILD)/6_cts.odb FORCE
	@$(STAMP) $@ $< flow/groute.tcl $(SDC) $(SETUP) -- THREADS=$(THREADS)

$(BUILD)/6_cts.odb: $(BUILD)/cts.stamp
	time CTS_INPUT=$(BUILD)/5_place.odb $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/6_cts.log
	@$(UNMATCHED) $(LOGS)/6_cts.log

$(BUILD)/7_groute.odb: $(BUILD)/groute.stamp
	time $(OPENROAD) flow/groute.tcl 2>&1 | tee $(LOGS)/7_groute.log
