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
