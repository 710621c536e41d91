FAST_DIR     := fast
FAST_SOURCE  := build/$(DESIGN)_fast_source
FAST_BUILD   := build/$(DESIGN)_fast
FAST_SIGNOFF := signoff/$(DESIGN)_fast.toml
# The grade was closed on 8 threads, and the router's result depends on the count, so a release run on
# another count still builds the grade on 8.
FAST_THREADS := 8
FAST_FLOW    := BUILD=$(FAST_BUILD) SYNTH_SOURCE=$(FAST_SOURCE) SYNTH_PERIOD_PS=889 NUM_THREADS=$(FAST_THREADS) \
                SDC=constraints/$(DESIGN)_fast.func.sdc FLOW_SETTINGS=flow/$(DESIGN)_fast/settings.tcl

.PHONY: fast-source

# SOURCES
# The grade's function is release 1.2's, so its sources are the ECO's patched copy, with the grade's own
# modules in place of the released ones.
$(FAST_SOURCE)/source.stamp: $(ECO_SOURCE)/source.stamp FORCE
	$(call stamp,$(ECO_SOURCE)/source.stamp $(sort $(wildcard $(FAST_DIR)/rtl/*.sv)))

$(FAST_SOURCE)/rtl/ess_slice.sv: $(FAST_SOURCE)/source.stamp $(ECO_SOURCE)/synth/synth.v
	rm -rf $(FAST_SOURCE)/rtl $(FAST_SOURCE)/tb
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(FAST_SOURCE)/
	$(if $(wildcard $(FAST_DIR)/rtl/*.sv),cp $(wildcard $(FAST_DIR)/rtl/*.sv) $(FAST_SOURCE)/rtl/)
	@touch $@

fast-source: $(FAST_SOURCE)/rtl/ess_slice.sv

# STAGES
# make fast-STAGE runs the flow's STAGE for the grade in its own folder.
fast-%: fast-source
	$(MAKE) --no-print-directory $(FAST_FLOW) $*

# LANE LEVEL
# A testbench of the lane alone checks the one-hot levels and the select by hierarchical reference, which the
# bench must not use.
.PHONY: check-lane-level check-lane-level-bad

check-lane-level: fast-source
	CHECK_DIR=$(CHECK_DIR)/lane_level scripts/check_lane_level.sh $(FAST_SOURCE)

# The case inverts bit 1 of the constant that group 19 of the load decode compares with, so a level of 68 to
# 71 loads two group bits and one of 76 to 79 none. The check must fail, and on the one-hot.
check-lane-level-bad: fast-source
	@rm -rf $(CHECK_DIR)/lane_level_bad
	@mkdir -p $(CHECK_DIR)/lane_level_bad
	@cp -r $(FAST_SOURCE)/rtl $(CHECK_DIR)/lane_level_bad/
	@patch -s -p1 -d $(CHECK_DIR)/lane_level_bad < tests/cases/lane_level/load_group_decode.patch
	@if CHECK_DIR=$(CHECK_DIR)/lane_level_bad/sim scripts/check_lane_level.sh $(CHECK_DIR)/lane_level_bad \
	    > $(CHECK_DIR)/lane_level_bad/check.log 2>&1; then \
	    echo "check_lane_level passed a load decode with group 19 on group 17"; exit 1; \
	fi
	@grep -m 3 -E "^FAIL check_lane_level: state_group_hot .* (is not the decode|bits set)" \
	    $(CHECK_DIR)/lane_level_bad/check.log || \
	    { echo "check_lane_level failed, but not on the one-hot group"; tail -n 5 $(CHECK_DIR)/lane_level_bad/check.log; exit 1; }
	@echo "check_lane_level rejected the load decode mutant"

# SIGN-OFF OF THE GRADE
# The project's checks on the grade's database, each with its own folder, and the power ratios at its period.
FAST_CHECKS = \
	scripts/check_vt_share.py $(FAST_BUILD)/final.v || status=1; \
	scripts/check_gated_flops.py $(FAST_BUILD)/final.v || status=1; \
	CHECK_DIR=$(FAST_BUILD)/checks/xprop scripts/check_xprop.sh $(FAST_SOURCE) || status=1; \
	CHECK_DIR=$(FAST_BUILD)/checks/lane_level scripts/check_lane_level.sh $(FAST_SOURCE) || status=1; \
	$(MAKE) --no-print-directory $(FAST_FLOW) CHECK_DIR=$(FAST_BUILD)/checks SCAN_STAGE=final \
	    POWER_DIR=$(FAST_BUILD)/power POWER_REPORTS=$(FAST_BUILD)/power_reports POWER_PERIOD_NS=0.88888 \
	    -k check-floorplan check-scan check-clock check-power power-reports || status=1

.PHONY: signoff-fast
signoff-fast: fast-views
	@status=0; \
	signoff run $(FAST_SIGNOFF) --out build/signoff/$(DESIGN)_fast $(SIGNOFF_ARGS) || status=1; \
	$(FAST_CHECKS); \
	exit $$status
