BUILD     ?= build/ess_slice
CHECK_DIR := build/checks
CASES     := tests/cases/checks

.PHONY: check-xprop check-xprop-bad check-vt check-vt-bad check-gating check-gating-bad

# UNKNOWN OUTPUTS AFTER RESET
check-xprop:
	scripts/check_xprop.sh

# The case removes the reset of label_valid from a copy of the RTL. The check must fail, and on label_valid.
check-xprop-bad:
	@rm -rf $(CHECK_DIR)/xprop_bad
	@mkdir -p $(CHECK_DIR)/xprop_bad
	@cp -r rtl $(CHECK_DIR)/xprop_bad/
	@patch -s -p1 -d $(CHECK_DIR)/xprop_bad < $(CASES)/label_valid_no_reset.patch
	@if CHECK_DIR=$(CHECK_DIR)/xprop_bad/sim scripts/check_xprop.sh $(CHECK_DIR)/xprop_bad \
	    > $(CHECK_DIR)/xprop_bad/check.log 2>&1; then \
	    echo "check_xprop passed label_valid without reset"; exit 1; \
	fi
	@grep -m 3 "^FAIL check_xprop: label_valid" $(CHECK_DIR)/xprop_bad/check.log || \
	    { echo "check_xprop failed, but not on label_valid"; tail -n 5 $(CHECK_DIR)/xprop_bad/check.log; exit 1; }

# THRESHOLD VOLTAGE SHARE
check-vt: $(BUILD)/synth.v
	scripts/check_vt_share.py

check-vt-bad:
	@mkdir -p $(CHECK_DIR)
	@if scripts/check_vt_share.py $(CASES)/slvt_heavy.v > $(CHECK_DIR)/vt_bad.log 2>&1; then \
	    echo "check_vt_share passed a netlist with 71% SLVT"; exit 1; \
	fi
	@grep "^FAIL check_vt_share: SLVT" $(CHECK_DIR)/vt_bad.log || \
	    { echo "check_vt_share failed, but not on the SLVT share"; cat $(CHECK_DIR)/vt_bad.log; exit 1; }

# CLOCK GATING
check-gating: $(BUILD)/synth.v
	scripts/check_gated_flops.py

check-gating-bad:
	@mkdir -p $(CHECK_DIR)
	@if scripts/check_gated_flops.py $(CASES)/ungated_flops.v > $(CHECK_DIR)/gating_bad.log 2>&1; then \
	    echo "check_gated_flops passed a netlist with 6 of 8 flops ungated"; exit 1; \
	fi
	@grep "^FAIL check_gated_flops: 25.0%" $(CHECK_DIR)/gating_bad.log || \
	    { echo "check_gated_flops failed, but not on the gated share"; cat $(CHECK_DIR)/gating_bad.log; exit 1; }

# SCAN SHIFT
.PHONY: check-scan check-scan-bad check-floorplan-scan-bad

check-scan: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/logs
	BUILD_DIR=$(BUILD) CHECK_DIR=$(BUILD)/checks/scan scripts/check_scan.sh 2>&1 | tee $(BUILD)/logs/check_scan.log

# The case swaps the scan inputs of flop 100 of chain 2 and flop 300 of chain 5, which sends 448 flops
# to scan_out[5] and 848 to scan_out[2]. The check must fail, and on those two outputs.
check-scan-bad: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/logs
	@if BUILD_DIR=$(BUILD) CHECK_DIR=$(BUILD)/checks/scan_bad CHECK_EDIT=tests/cases/scan/swapped_si.tcl \
	    scripts/check_scan.sh > $(BUILD)/logs/check_scan_bad.log 2>&1; then \
	    echo "check_scan passed two swapped scan inputs"; exit 1; \
	fi
	@grep -m 1 "^FAIL check_scan: scan_out\[2\] of" $(BUILD)/logs/check_scan_bad.log && \
	    grep -m 1 "^FAIL check_scan: scan_out\[5\] of" $(BUILD)/logs/check_scan_bad.log || \
	    { echo "check_scan failed, but not on scan_out[2] and scan_out[5]"; tail -n 5 $(BUILD)/logs/check_scan_bad.log; exit 1; }
	@echo "check_scan rejected the swapped scan inputs"

# The case removes the lockup latches and joins their flops directly. check_floorplan must fail on the lockups.
check-floorplan-scan-bad: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/logs
	@if CHECK_EDIT=tests/cases/floorplan/lockup_removed.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/logs/check_floorplan_scan_bad.log 2>&1; then \
	    echo "check_floorplan passed chains without lockup latches"; exit 1; \
	fi
	@grep "^FAIL scan_lockups" $(BUILD)/logs/check_floorplan_scan_bad.log || \
	    { echo "check_floorplan failed, but not on the lockup latches"; tail -n 5 $(BUILD)/logs/check_floorplan_scan_bad.log; exit 1; }
	@echo "check_floorplan rejected the chains without lockup latches"

# CLOCK TREE
# Each corner is read in a session of its own.
.PHONY: check-clock check-clock-bad
check-clock:
	@mkdir -p $(CHECK_DIR)
	@status=0; for corner in ss ff; do \
	    VIEW_CORNER=$$corner openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl \
	        > $(CHECK_DIR)/clock_$$corner.log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL|check_clock_tree)|rror" $(CHECK_DIR)/clock_$$corner.log; \
	done; exit $$status

# The case gives the AXI clock 60 ps of extra source latency. The check must fail, and on the balance.
check-clock-bad:
	@mkdir -p $(CHECK_DIR)
	@if VIEW_CORNER=ss CHECK_EDIT=$(CASES)/axi_late.tcl openroad -no_init -no_splash -exit \
	    scripts/check_clock_tree.tcl > $(CHECK_DIR)/clock_bad.log 2>&1; then \
	    echo "check_clock_tree passed a late AXI clock"; exit 1; \
	fi
	@grep "^FAIL balance_ss" $(CHECK_DIR)/clock_bad.log || \
	    { echo "check_clock_tree failed, but not on the balance"; tail -n 5 $(CHECK_DIR)/clock_bad.log; exit 1; }
	@echo "check_clock_tree rejected the late AXI clock"
