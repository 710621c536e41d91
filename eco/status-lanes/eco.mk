ECO_DIR       := eco/status-lanes
ECO_SOURCE    := build/$(DESIGN)_status_source
ECO_BUILD     := build/$(DESIGN)_status
RELEASE_BUILD := build/$(DESIGN)
ECO_PATCHES   := $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch
ECO_SIGNOFF   := signoff/$(DESIGN)_status.toml

.PHONY: eco-status-source eco-status signoff-status

# PATCHED SOURCES
# The released RTL and bench are never edited. Their copy takes the ECO's patches and is synthesized
# with the released script, for the equivalence proof and the bench.
$(ECO_SOURCE)/source.stamp: FORCE
	$(call stamp,$(RTL) tb/ess_slice_tb.sv tb/README.rst $(ECO_PATCHES) flow/synth.tcl)

$(ECO_SOURCE)/synth/synth.v: $(ECO_SOURCE)/source.stamp
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	cp -r rtl tb $(ECO_SOURCE)/
	patch -s -p1 -d $(ECO_SOURCE) < $(ECO_DIR)/rtl.patch
	patch -s -p1 -d $(ECO_SOURCE) < $(ECO_DIR)/tb.patch
	@mkdir -p $(ECO_SOURCE)/synth
	cd $(ECO_SOURCE) && BUILD_DIR=$(CURDIR)/$(ECO_SOURCE)/synth $(YOSYS) -c $(CURDIR)/flow/synth.tcl \
	    > synth/synth.log 2>&1 || { tail -n 20 synth/synth.log; exit 1; }

eco-status-source: $(ECO_SOURCE)/synth/synth.v

# ECO ON THE RELEASED DATABASE
# The edit adds the new cells to the final database of release 1.1 and routes their nets with every
# other wire held. The router's rounds follow (eco_rounds), and the final stage, the GDS and the views
# then run in the ECO's own folder.
ECO_TCL := $(addprefix $(ECO_DIR)/,procs.tcl edit.tcl result.tcl) $(ECO_ROUND_TCL)

$(ECO_BUILD)/eco_status.stamp: FORCE
	$(call stamp,$(SETUP) $(SDC) $(ECO_TCL))

$(ECO_BUILD)/eco_status.odb: $(RELEASE_BUILD)/final.odb $(ECO_BUILD)/eco_status.stamp
	@mkdir -p $(ECO_BUILD)/logs
	@rm -f $(ECO_BUILD)/eco_status_[0-9]*.odb $(ECO_BUILD)/eco_status_routed.odb $(ECO_BUILD)/eco_status.odb
	ECO_START=$(RELEASE_BUILD)/final.odb BUILD_DIR=$(ECO_BUILD) $(OPENROAD) $(ECO_DIR)/edit.tcl \
	    > $(ECO_BUILD)/logs/eco_status_edit.log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/eco_status_edit.log; exit 1; }
	@grep -E "^eco:" $(ECO_BUILD)/logs/eco_status_edit.log
	$(call eco_rounds,eco_status,$(ECO_BUILD),$(RELEASE_BUILD)/final.odb)
	ECO_DB=$(ECO_BUILD)/eco_status_routed.odb BUILD_DIR=$(ECO_BUILD) $(OPENROAD) $(ECO_DIR)/result.tcl \
	    > $(ECO_BUILD)/logs/eco_status.log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/eco_status.log; exit 1; }
	@grep -E "^eco:" $(ECO_BUILD)/logs/eco_status.log

eco-status: $(ECO_BUILD)/eco_status.odb $(ECO_SOURCE)/synth/synth.v
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) FINISH_FROM=eco_status views

# SIGN-OFF OF THE ECO
# The same checks as the release, on the ECO's database and the patched sources. The chains and the
# clock tree are those of the release, so the scan check reads the release's chain file.
ECO_CHECKS = \
	scripts/check_vt_share.py $(ECO_BUILD)/final.v || status=1; \
	scripts/check_gated_flops.py $(ECO_BUILD)/final.v || status=1; \
	CHECK_DIR=$(ECO_BUILD)/checks/xprop scripts/check_xprop.sh $(ECO_SOURCE) || status=1; \
	BUILD_DIR=$(ECO_BUILD) SCAN_STAGE=final SCAN_CHAINS=$(RELEASE_BUILD)/scan_chains_clock.txt \
	    CHECK_DIR=$(ECO_BUILD)/checks/scan scripts/check_scan.sh || status=1; \
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) BUILD_DIR=$(ECO_BUILD) CHECK_DIR=$(ECO_BUILD)/checks \
	    POWER_DIR=$(ECO_BUILD)/power POWER_REPORTS=$(ECO_BUILD)/power_reports -k check-clock check-power power-reports || status=1

signoff-status: eco-status
	@status=0; \
	signoff run $(ECO_SIGNOFF) --out build/signoff/$(DESIGN)_status $(SIGNOFF_ARGS) || status=1; \
	$(ECO_CHECKS); \
	exit $$status
