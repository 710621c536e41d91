FAST_DIR     := fast
FAST_SOURCE  := build/$(DESIGN)_fast_source
FAST_BUILD   := build/$(DESIGN)_fast
FAST_SIGNOFF := signoff/$(DESIGN)_fast.toml
FAST_FLOW    := BUILD=$(FAST_BUILD) SYNTH_SOURCE=$(FAST_SOURCE) SYNTH_PERIOD_PS=889 \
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

# SIGN-OFF OF THE GRADE
# The project's checks on the grade's database, each with its own folder, and the power ratios at its period.
FAST_CHECKS = \
	scripts/check_vt_share.py $(FAST_BUILD)/final.v || status=1; \
	scripts/check_gated_flops.py $(FAST_BUILD)/final.v || status=1; \
	CHECK_DIR=$(FAST_BUILD)/checks/xprop scripts/check_xprop.sh $(FAST_SOURCE) || status=1; \
	$(MAKE) --no-print-directory $(FAST_FLOW) CHECK_DIR=$(FAST_BUILD)/checks SCAN_STAGE=final \
	    POWER_DIR=$(FAST_BUILD)/power POWER_REPORTS=$(FAST_BUILD)/power_reports POWER_PERIOD_NS=0.88888 \
	    -k check-floorplan check-scan check-clock check-power power-reports || status=1

.PHONY: signoff-fast
signoff-fast: fast-views
	@status=0; \
	signoff run $(FAST_SIGNOFF) --out build/signoff/$(DESIGN)_fast $(SIGNOFF_ARGS) || status=1; \
	$(FAST_CHECKS); \
	exit $$status
