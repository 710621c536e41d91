SPARES_DIR     := eco/spares
SPARES_BUILD   := build/$(DESIGN)_spares
SPARES_SIGNOFF := signoff/$(DESIGN)_spares.toml
SPARES_TCL     := $(addprefix $(SPARES_DIR)/,procs.tcl edit.tcl check.tcl result.tcl) $(ECO_ROUND_TCL)

.PHONY: eco-spares spare-map signoff-spares

# SPARE BASE
# The spares go on fill of the status-lanes ECO's final database, and their tie nets are routed with every
# other wire held, in the router's rounds (eco_rounds) with the checker over each group's box.
$(SPARES_BUILD)/eco_spares.stamp: FORCE
	$(call stamp,$(SETUP) $(SDC) $(SPARES_TCL))

$(SPARES_BUILD)/eco_spares.odb: $(ECO_BUILD)/final.odb $(SPARES_BUILD)/eco_spares.stamp
	@mkdir -p $(SPARES_BUILD)/logs
	@rm -f $(SPARES_BUILD)/eco_spares_[0-9]*.odb $(SPARES_BUILD)/eco_spares_routed.odb $(SPARES_BUILD)/eco_spares.odb
	ECO_START=$(ECO_BUILD)/final.odb BUILD_DIR=$(SPARES_BUILD) $(OPENROAD) $(SPARES_DIR)/edit.tcl \
	    > $(SPARES_BUILD)/logs/eco_spares_edit.log 2>&1 || { tail -n 20 $(SPARES_BUILD)/logs/eco_spares_edit.log; exit 1; }
	@grep -E "^eco:" $(SPARES_BUILD)/logs/eco_spares_edit.log
	$(call eco_rounds,eco_spares,$(SPARES_BUILD),$(ECO_BUILD)/final.odb,$(SPARES_DIR)/check.tcl)
	ECO_DB=$(SPARES_BUILD)/eco_spares_routed.odb BUILD_DIR=$(SPARES_BUILD) $(OPENROAD) $(SPARES_DIR)/result.tcl \
	    > $(SPARES_BUILD)/logs/eco_spares.log 2>&1 || { tail -n 20 $(SPARES_BUILD)/logs/eco_spares.log; exit 1; }
	@grep -E "^eco:" $(SPARES_BUILD)/logs/eco_spares.log

# The views' readback lists the spare flops from the committed map, which is checked against the database
# first.
eco-spares: eco-status
	$(MAKE) --no-print-directory $(SPARES_BUILD)/eco_spares.odb
	$(MAKE) --no-print-directory BUILD=$(SPARES_BUILD) FINISH_FROM=eco_spares finish
	$(MAKE) --no-print-directory spare-map
	$(MAKE) --no-print-directory BUILD=$(SPARES_BUILD) FINISH_FROM=eco_spares VIEW_SPARES=$(SPARES_DIR)/spare_map.csv views

# SPARE MAP
# The committed map must equal the one written from the database.
spare-map: $(SPARES_BUILD)/final.odb
	MAP_DB=$< MAP_FILE=$(SPARES_BUILD)/spare_map.csv MAP_REPORT=$(SPARES_BUILD)/reports/spare_distance.txt \
	    BUILD_DIR=$(SPARES_BUILD) $(OPENROAD) $(SPARES_DIR)/spare_map.tcl > $(SPARES_BUILD)/logs/spare_map.log 2>&1 || \
	    { tail -n 20 $(SPARES_BUILD)/logs/spare_map.log; exit 1; }
	@cat $(SPARES_BUILD)/reports/spare_distance.txt
	@cmp $(SPARES_BUILD)/spare_map.csv $(SPARES_DIR)/spare_map.csv || \
	    { echo "spare-map: $(SPARES_DIR)/spare_map.csv differs from the database's map"; exit 1; }

# SIGN-OFF OF THE SPARE BASE
# The checks of the status-lanes ECO, whose function and chains the base keeps. The spare flops are listed
# by name in the gated-flop and scan checks.
SPARES_CHECKS = \
	scripts/check_vt_share.py $(SPARES_BUILD)/final.v || status=1; \
	GATED_SPARES=$(SPARES_DIR)/spare_map.csv scripts/check_gated_flops.py $(SPARES_BUILD)/final.v || status=1; \
	CHECK_DIR=$(SPARES_BUILD)/checks/xprop scripts/check_xprop.sh $(ECO_SOURCE) || status=1; \
	BUILD_DIR=$(SPARES_BUILD) SCAN_STAGE=final SCAN_CHAINS=$(RELEASE_BUILD)/scan_chains_clock.txt \
	    SCAN_SPARES=$(SPARES_DIR)/spare_map.csv CHECK_DIR=$(SPARES_BUILD)/checks/scan scripts/check_scan.sh || status=1; \
	$(MAKE) --no-print-directory BUILD=$(SPARES_BUILD) BUILD_DIR=$(SPARES_BUILD) CHECK_DIR=$(SPARES_BUILD)/checks \
	    POWER_DIR=$(SPARES_BUILD)/power POWER_REPORTS=$(SPARES_BUILD)/power_reports -k check-clock check-power power-reports || status=1; \
	$(MAKE) --no-print-directory spare-map || status=1

signoff-spares: eco-spares
	@status=0; \
	signoff run $(SPARES_SIGNOFF) --out build/signoff/$(DESIGN)_spares $(SIGNOFF_ARGS) || status=1; \
	$(SPARES_CHECKS); \
	exit $$status

# PICTURE
# The spare base's layout with the spare gates in red and the spare flops in green.
.PHONY: spare-picture
spare-picture: $(SPARES_BUILD)/final.odb
	klayout -zz -rd def_path=$(SPARES_BUILD)/final.def -rd lefs=$(LEFS) -rd spare_map=$(SPARES_DIR)/spare_map.csv \
	    -rd picture=$(SPARES_BUILD)/reports/spares_layout.png -r $(SPARES_DIR)/picture.py

# The project's checks alone, on the built database.
.PHONY: checks-spares
checks-spares:
	@status=0; $(SPARES_CHECKS); exit $$status
