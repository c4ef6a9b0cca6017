# Scan stitching after global placement, and its checks

# The stitch writes its hand-off files into the build, and sign-off compares them with the copies
# committed under handoff/ ([[rebuilt]])
SCAN_CHAINS = $(BUILD)/handoff/scan_chains.txt
SCAN_CODEC = $(BUILD)/handoff/scan_codec.txt
SCAN_SIM = $(BUILD)/scan_sim

.PHONY: stitch scan-sim check-scan scan-sim-selftest check-scan-selftest
stitch: $(BUILD)/5_2_stitch.odb

$(BUILD)/sram_pins.stamp: $(BUILD)/5_1_global.odb FORCE
	@$(STAMP) $@ $< flow/sram_pins.tcl $(SETUP)
$(BUILD)/stitch.stamp: $(BUILD)/5_1_sram.odb FORCE
	@$(STAMP) $@ $< flow/scan_stitch.py

$(BUILD)/5_1_sram.odb: $(BUILD)/sram_pins.stamp
	time $(OPENROAD) flow/sram_pins.tcl 2>&1 | tee $(LOGS)/5_1_sram.log

# An ECO's build takes the chain order and codec of the build it changes (flow/eco1.mk)
ifndef FINAL_BY_ECO
$(BUILD)/5_2_stitch.odb $(SCAN_CHAINS) $(SCAN_CODEC) &: $(BUILD)/stitch.stamp
	time $(ODB_PYTHON) flow/scan_stitch.py $(BUILD)/5_1_sram.odb $(BUILD)/5_2_stitch.odb --chains $(SCAN_CHAINS) --codec $(SCAN_CODEC) 2>&1 | tee $(LOGS)/5_2_stitch.log
endif

check-scan: $(BUILD)/5_2_stitch.odb
	$(ODB_PYTHON) scripts/check_scan.py $< --chains $(SCAN_CHAINS) --codec $(SCAN_CODEC)

# The check must reject the same database with one lockup latch bypassed
check-scan-selftest: $(BUILD)/5_2_stitch.odb
	! $(ODB_PYTHON) scripts/check_scan.py $< --chains $(SCAN_CHAINS) --codec $(SCAN_CODEC) --drop-lockup

scan-sim: $(BUILD)/5_2_stitch.odb
	time $(PYTHON) scripts/scan_shift_sim.py $< --chains $(SCAN_CHAINS) --codec $(SCAN_CODEC) --work $(SCAN_SIM)

# The simulation must reject a chain order with two neighbouring flops swapped
scan-sim-selftest: $(BUILD)/5_2_stitch.odb
	! $(PYTHON) scripts/scan_shift_sim.py $< --chains $(SCAN_CHAINS) --codec $(SCAN_CODEC) --work $(SCAN_SIM)-selftest --swap 0
