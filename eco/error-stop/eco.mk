STOP_DIR     := eco/error-stop
STOP_SOURCE  := build/$(DESIGN)_error_stop_source
STOP_MEND    := $(STOP_DIR)/stop_start.patch
STOP_PATCHES := $(ECO_PATCHES) $(STOP_DIR)/rtl.patch $(STOP_MEND) $(STOP_DIR)/tb.patch $(STOP_DIR)/stop_start_tb.patch
STOP_SIGNOFF := signoff/$(DESIGN)_error_stop.toml

.PHONY: eco-stop-source

# PATCHED SOURCES
# The status-lanes patches go first, since the field is added to release 1.2's function. rtl.patch adds the
# field and the stop, stop_start.patch has the column fetch's start decision read run together with the report
# of its own cycle, and the two bench patches add the field's cases and the directed run stop_start.
$(STOP_SOURCE)/source.stamp: FORCE
	$(call stamp,$(RTL) tb/ess_slice_tb.sv tb/README.rst $(STOP_PATCHES) flow/synth.tcl)

$(STOP_SOURCE)/synth/synth.v: $(STOP_SOURCE)/source.stamp
	rm -rf $(STOP_SOURCE)/rtl $(STOP_SOURCE)/tb
	cp -r rtl tb $(STOP_SOURCE)/
	for patch in $(STOP_PATCHES); do \
	    if [ -s $$patch ]; then patch -s -p1 -d $(STOP_SOURCE) < $$patch || exit 1; fi; \
	done
	@mkdir -p $(STOP_SOURCE)/synth
	cd $(STOP_SOURCE) && BUILD_DIR=$(CURDIR)/$(STOP_SOURCE)/synth $(YOSYS) -c $(CURDIR)/flow/synth.tcl \
	    > synth/synth.log 2>&1 || { tail -n 20 synth/synth.log; exit 1; }

eco-stop-source: $(STOP_SOURCE)/synth/synth.v

# METAL-ONLY EDIT OF THE SPARE BASE
# The edit reconnects spares only. Its nets are routed with every other wire held, in the router's rounds
# with the checker over each rerouted net's box, and the final stage, the GDS and the views then run in
# the ECO's own folder.
STOP_BUILD := build/$(DESIGN)_error_stop
STOP_TCL   := $(ECO_DIR)/procs.tcl $(addprefix $(STOP_DIR)/,edit.tcl result.tcl) $(SPARES_DIR)/check.tcl $(ECO_ROUND_TCL)

.PHONY: eco-stop

$(STOP_BUILD)/eco_stop.stamp: FORCE
	$(call stamp,$(SETUP) $(SDC) $(STOP_TCL) $(RELEASE_BUILD)/scan_chains_clock.txt)

$(STOP_BUILD)/eco_stop.odb: $(SPARES_BUILD)/final.odb $(STOP_BUILD)/eco_stop.stamp
	@mkdir -p $(STOP_BUILD)/logs
	@rm -f $(STOP_BUILD)/eco_stop_[0-9]*.odb $(STOP_BUILD)/eco_stop_routed.odb $(STOP_BUILD)/eco_stop.odb
	ECO_START=$(SPARES_BUILD)/final.odb BUILD_DIR=$(STOP_BUILD) $(OPENROAD) $(STOP_DIR)/edit.tcl \
	    > $(STOP_BUILD)/logs/eco_stop_edit.log 2>&1 || { tail -n 20 $(STOP_BUILD)/logs/eco_stop_edit.log; exit 1; }
	@grep -E "^eco:" $(STOP_BUILD)/logs/eco_stop_edit.log
	$(call eco_rounds,eco_stop,$(STOP_BUILD),$(SPARES_BUILD)/final.odb,$(SPARES_DIR)/check.tcl)
	ECO_DB=$(STOP_BUILD)/eco_stop_routed.odb ECO_CHAINS_START=$(RELEASE_BUILD)/scan_chains_clock.txt BUILD_DIR=$(STOP_BUILD) \
	    $(OPENROAD) $(STOP_DIR)/result.tcl > $(STOP_BUILD)/logs/eco_stop.log 2>&1 || \
	    { tail -n 20 $(STOP_BUILD)/logs/eco_stop.log; exit 1; }
	@grep -E "^eco:" $(STOP_BUILD)/logs/eco_stop.log

eco-stop: eco-spares eco-stop-source
	$(MAKE) --no-print-directory $(STOP_BUILD)/eco_stop.odb
	$(MAKE) --no-print-directory BUILD=$(STOP_BUILD) FINISH_FROM=eco_stop VIEW_SPARES=$(SPARES_DIR)/spare_map.csv views

# SIGN-OFF OF THE METAL-ONLY ECO
# The scan check reads the ECO's own chain list, in which the field's flop follows cfg_run, and the directed run
# stop_start judges the patched sources.
.PHONY: signoff-stop
STOP_CHECKS = \
	scripts/check_vt_share.py $(STOP_BUILD)/final.v || status=1; \
	GATED_SPARES=$(SPARES_DIR)/spare_map.csv scripts/check_gated_flops.py $(STOP_BUILD)/final.v || status=1; \
	CHECK_DIR=$(STOP_BUILD)/checks/xprop scripts/check_xprop.sh $(STOP_SOURCE) || status=1; \
	BUILD_DIR=$(STOP_BUILD) SCAN_STAGE=final SCAN_CHAINS=$(STOP_BUILD)/scan_chains_clock.txt \
	    SCAN_SPARES=$(SPARES_DIR)/spare_map.csv CHECK_DIR=$(STOP_BUILD)/checks/scan scripts/check_scan.sh || status=1; \
	$(MAKE) --no-print-directory BUILD=$(STOP_BUILD) BUILD_DIR=$(STOP_BUILD) CHECK_DIR=$(STOP_BUILD)/checks \
	    POWER_DIR=$(STOP_BUILD)/power POWER_REPORTS=$(STOP_BUILD)/power_reports -k check-clock check-power power-reports || status=1; \
	$(MAKE) --no-print-directory check-stop-start-released || status=1

signoff-stop: eco-stop
	@status=0; \
	signoff run $(STOP_SIGNOFF) --out build/signoff/$(DESIGN)_error_stop $(SIGNOFF_ARGS) || status=1; \
	$(STOP_CHECKS); \
	exit $$status

# The project's checks alone, on the built database.
.PHONY: checks-stop
checks-stop:
	@status=0; $(STOP_CHECKS); exit $$status
