B_DIR     := revision_b
B_SOURCE  := build/$(DESIGN)_b_source
B_BUILD   := build/$(DESIGN)_b
B_SIGNOFF := signoff/$(DESIGN)_b.toml
B_FLOW_DIR := flow/$(DESIGN)_b
# The router's result depends on the thread count, so revision B is built on 8 whatever the run's count.
B_THREADS := 8
B_FLOW    := BUILD=$(B_BUILD) SYNTH_SOURCE=$(B_SOURCE) SYNTH_PERIOD_PS=941 NUM_THREADS=$(B_THREADS) \
             FLOW_SETTINGS=$(B_FLOW_DIR)/settings.tcl PLACE_STEPS=$(B_FLOW_DIR)/spares.tcl \
             CLOCK_STEPS=$(B_FLOW_DIR)/macro_gates.tcl GROUTE_STEPS=$(B_FLOW_DIR)/scan_hold.tcl
B_SPARES  := $(B_DIR)/spare_map.csv

.PHONY: revision-b-source revision-b-spare-map revision-b-spare-map-bad revision-b-place-checks revision-b-checks \
        signoff-revision-b

# SOURCES
# Revision B's function is the error-stop database's, so its sources are the error-stop ECO's patched copy with
# revision B's own modules in place of the released ones.

$(B_SOURCE)/source.stamp: $(STOP_SOURCE)/source.stamp FORCE
	$(call stamp,$(STOP_SOURCE)/source.stamp $(sort $(wildcard $(B_DIR)/rtl/*.sv)))

$(B_SOURCE)/rtl/ess_slice.sv: $(B_SOURCE)/source.stamp $(STOP_SOURCE)/synth/synth.v
	rm -rf $(B_SOURCE)/rtl $(B_SOURCE)/tb
	cp -r $(STOP_SOURCE)/rtl $(STOP_SOURCE)/tb $(B_SOURCE)/
	$(if $(wildcard $(B_DIR)/rtl/*.sv),cp $(wildcard $(B_DIR)/rtl/*.sv) $(B_SOURCE)/rtl/)
	@touch $@

revision-b-source: $(B_SOURCE)/rtl/ess_slice.sv

# STAGES
# make revision-b-STAGE runs the flow's STAGE for revision B in its own folder.
revision-b-%: revision-b-source
	$(MAKE) --no-print-directory $(B_FLOW) $*

# SPARE MAP
# The spares are fixed at placement, so the map written from any later database must equal the committed
# one. MAP_EDIT may name a case that changes the database before the check.
B_MAP_STAGE ?= final
revision-b-spare-map:
	@mkdir -p $(B_BUILD)/logs $(B_BUILD)/reports
	MAP_DB=$(B_BUILD)/$(B_MAP_STAGE).odb MAP_FILE=$(B_BUILD)/spare_map_$(B_MAP_STAGE).csv \
	    MAP_REPORT=$(B_BUILD)/reports/spare_distance_$(B_MAP_STAGE).txt \
	    BUILD_DIR=$(B_BUILD) FLOW_SETTINGS=$(B_FLOW_DIR)/settings.tcl $(OPENROAD) $(B_FLOW_DIR)/spare_map.tcl \
	    > $(B_BUILD)/logs/spare_map_$(B_MAP_STAGE).log 2>&1; status=$$?; \
	    grep -E "^(FAIL|PASS)" $(B_BUILD)/logs/spare_map_$(B_MAP_STAGE).log || tail -n 20 $(B_BUILD)/logs/spare_map_$(B_MAP_STAGE).log; \
	    exit $$status
	@cmp $(B_BUILD)/spare_map_$(B_MAP_STAGE).csv $(B_SPARES) || \
	    { echo "revision-b-spare-map: $(B_SPARES) differs from the map of $(B_BUILD)/$(B_MAP_STAGE).odb"; exit 1; }

# The case moves group 00 by 60 um. The check must fail, and on the distance.
revision-b-spare-map-bad:
	@mkdir -p $(B_BUILD)/logs $(B_BUILD)/reports
	@if MAP_EDIT=tests/cases/spares/moved_group.tcl MAP_DB=$(B_BUILD)/place.odb MAP_FILE=$(B_BUILD)/spare_map_bad.csv \
	    MAP_REPORT=$(B_BUILD)/reports/spare_distance_bad.txt BUILD_DIR=$(B_BUILD) FLOW_SETTINGS=$(B_FLOW_DIR)/settings.tcl \
	    $(OPENROAD) $(B_FLOW_DIR)/spare_map.tcl > $(B_BUILD)/logs/spare_map_bad.log 2>&1; then \
	    echo "spare_map passed a group moved by 60 um"; exit 1; \
	fi
	@grep -m 2 -E "^FAIL spare_map: .* um from the nearest spare gate" $(B_BUILD)/logs/spare_map_bad.log || \
	    { echo "spare_map failed, but not on the distance"; tail -n 5 $(B_BUILD)/logs/spare_map_bad.log; exit 1; }
	@echo "spare_map rejected the moved group"

# CHECKS AT PLACEMENT
revision-b-place-checks:
	@status=0; \
	$(MAKE) --no-print-directory $(B_FLOW) CHECK_DIR=$(B_BUILD)/checks SCAN_SPARES=$(B_SPARES) \
	    CHECK_EDIT=$(B_FLOW_DIR)/leave_out_spares.tcl CHECK_SPARES=$(B_SPARES) check-floorplan check-scan || status=1; \
	$(MAKE) --no-print-directory B_MAP_STAGE=place revision-b-spare-map || status=1; \
	exit $$status

# SIGN-OFF OF REVISION B
# The spare flops are left out of the floorplan check's scan count through its edit hook, and listed by
# name in the gated-flop and scan checks.
B_CHECKS = \
	scripts/check_vt_share.py $(B_BUILD)/final.v || status=1; \
	GATED_SPARES=$(B_SPARES) scripts/check_gated_flops.py $(B_BUILD)/final.v || status=1; \
	CHECK_DIR=$(B_BUILD)/checks/xprop scripts/check_xprop.sh $(B_SOURCE) || status=1; \
	$(MAKE) --no-print-directory $(B_FLOW) CHECK_DIR=$(B_BUILD)/checks SCAN_STAGE=final SCAN_SPARES=$(B_SPARES) \
	    CHECK_EDIT=$(B_FLOW_DIR)/leave_out_spares.tcl CHECK_SPARES=$(B_SPARES) \
	    POWER_DIR=$(B_BUILD)/power POWER_REPORTS=$(B_BUILD)/power_reports \
	    -k check-floorplan check-scan check-clock check-power check-power-read-bad power-reports || status=1; \
	$(MAKE) --no-print-directory revision-b-spare-map || status=1; \
	$(MAKE) --no-print-directory check-stop-start || status=1

revision-b-checks:
	@status=0; $(B_CHECKS); exit $$status

signoff-revision-b: revision-b-source
	$(MAKE) --no-print-directory $(B_FLOW) VIEW_SPARES=$(B_SPARES) views
	@status=0; \
	signoff run $(B_SIGNOFF) --out build/signoff/$(DESIGN)_b $(SIGNOFF_ARGS) || status=1; \
	$(B_CHECKS); \
	exit $$status

# PICTURE
# The final layout with the spare gates in red and the spare flops in green.
.PHONY: revision-b-picture
revision-b-picture: $(B_BUILD)/final.odb
	klayout -zz -rd def_path=$(B_BUILD)/final.def -rd lefs=$(LEFS) -rd spare_map=$(B_SPARES) \
	    -rd picture=$(B_BUILD)/reports/revision_b_layout.png -r $(SPARES_DIR)/picture.py
