VIEWS       := $(BUILD)/views
VIEW_INPUTS := $(BUILD)/final.odb flow/$(DESIGN)/views.tcl $(SETUP)
VIEW_FILES  := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v _pg.v .spef .func.sdc .shift.sdc _ss.lib _ff.lib)
VIEW_CASES  := tests/cases/views

# A spare map, when given, names the spare flops whose clock pins the readback finds tied.
VIEW_SPARES ?=
export VIEW_SPARES

.PHONY: views check-views check-views-bad

# HAND-OFF VIEWS
# Every view comes from the final database of the run, and each is read back before the target passes.
views: $(VIEW_FILES)
	@$(MAKE) --no-print-directory check-views

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).spef: $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final.spef $@

# The functional session also writes the abstract and both netlists.
$(VIEWS)/$(DESIGN).func.sdc $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v &: \
		$(VIEW_INPUTS) $(SDC)
	@mkdir -p $(BUILD)/logs
	VIEW_MODE=func $(OPENROAD) flow/$(DESIGN)/views.tcl > $(BUILD)/logs/views_func.log 2>&1 || \
	    { tail -n 20 $(BUILD)/logs/views_func.log; exit 1; }

$(VIEWS)/$(DESIGN).shift.sdc: $(VIEW_INPUTS) constraints/$(DESIGN).shift.sdc
	@mkdir -p $(BUILD)/logs
	VIEW_MODE=shift $(OPENROAD) flow/$(DESIGN)/views.tcl > $(BUILD)/logs/views_shift.log 2>&1 || \
	    { tail -n 20 $(BUILD)/logs/views_shift.log; exit 1; }

# Each corner's timing model is written in a session of its own, so the fast view never takes slow delays.
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN).func.sdc $(VIEW_INPUTS)
	@mkdir -p $(BUILD)/logs
	VIEW_CORNER=$* $(OPENROAD) flow/$(DESIGN)/views.tcl > $(BUILD)/logs/views_$*.log 2>&1 || \
	    { tail -n 20 $(BUILD)/logs/views_$*.log; exit 1; }

# READBACK
# The views are read as they are, so a missing one fails here and is not made.
check-views:
	@mkdir -p $(BUILD)/logs
	BUILD_DIR=$(BUILD) CHECK_DIR=$(BUILD)/checks/views scripts/check_views.sh $(VIEWS) 2>&1 | tee $(BUILD)/logs/check_views.log

# The case drops the fast model, cuts the slow one off halfway and puts in the flow's functional constraints,
# which source the sign-off tool's procedures. The check must fail, and on all three.
check-views-bad:
	@mkdir -p $(BUILD)/logs
	@$(VIEW_CASES)/broken_views.sh $(VIEWS) $(BUILD)/checks/views_bad/views
	@if BUILD_DIR=$(BUILD) CHECK_DIR=$(BUILD)/checks/views_bad/work scripts/check_views.sh $(BUILD)/checks/views_bad/views \
	    > $(BUILD)/logs/check_views_bad.log 2>&1; then \
	    echo "check_views passed the broken views"; exit 1; \
	fi
	@grep -E "^FAIL view_files: .*ess_slice_ff\.lib" $(BUILD)/logs/check_views_bad.log && \
	    grep -E "^FAIL model_ss: .* does not read" $(BUILD)/logs/check_views_bad.log && \
	    grep -E "^FAIL sdc_alone_func: " $(BUILD)/logs/check_views_bad.log || \
	    { echo "check_views failed, but not on all three faults"; tail -n 5 $(BUILD)/logs/check_views_bad.log; exit 1; }
	@echo "check_views rejected the broken views"
