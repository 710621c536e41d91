DESIGN      := ess_slice
BUILD       := build/$(DESIGN)
NUM_THREADS ?= 8
FLOW_HOME   ?= /opt/orfs/flow

export BUILD_DIR := $(BUILD)
export NUM_THREADS FLOW_HOME

SHELL       := bash
.SHELLFLAGS := -o pipefail -c

YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit

RTL     := $(sort $(wildcard rtl/*.sv))
SETUP   := flow/$(DESIGN)/setup.tcl $(sort $(wildcard flow/lib/*.tcl))
SDC     := constraints/$(DESIGN).func.sdc

.PHONY: all synth floorplan place clock check-floorplan check-floorplan-bad ci route finish views signoff clean FORCE
all: place

# INPUT STAMPS
# A stamp holds the checksums of a stage's inputs and is rewritten only when they change,
# so a touched but unchanged file does not rerun a stage.
define stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL) flow/synth.tcl)

$(BUILD)/floorplan.stamp: FORCE
	$(call stamp,$(SETUP) $(SDC) flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/power.tcl)

$(BUILD)/place.stamp: FORCE
	$(call stamp,$(SETUP) $(SDC) flow/$(DESIGN)/place.tcl)

$(BUILD)/clock.stamp: FORCE
	$(call stamp,$(SETUP) $(SDC) flow/$(DESIGN)/clock.tcl)

# STAGES
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(BUILD)/logs
	$(YOSYS) -c flow/synth.tcl > $(BUILD)/logs/synth.log 2>&1 || { tail -n 20 $(BUILD)/logs/synth.log; exit 1; }
	@grep -v "^Found" $(BUILD)/synth_stat.txt | grep -E "cells$$|Chip area|sequential"

floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(BUILD)/floorplan.stamp
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/$(DESIGN)/floorplan.tcl > $(BUILD)/logs/floorplan.log 2>&1 || { tail -n 20 $(BUILD)/logs/floorplan.log; exit 1; }
	@cat $(BUILD)/reports/floorplan.txt

place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(BUILD)/floorplan.odb $(BUILD)/place.stamp
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/$(DESIGN)/place.tcl > $(BUILD)/logs/place.log 2>&1 || { tail -n 20 $(BUILD)/logs/place.log; exit 1; }
	@head -2 $(BUILD)/reports/place_timing.txt

clock: $(BUILD)/clock.odb
$(BUILD)/clock.odb: $(BUILD)/place.odb $(BUILD)/clock.stamp
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/$(DESIGN)/clock.tcl > $(BUILD)/logs/clock.log 2>&1 || { tail -n 20 $(BUILD)/logs/clock.log; exit 1; }
	@cat $(BUILD)/reports/clock_timing.txt

# CHECKS
check-floorplan: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log | grep -E "^(PASS|FAIL|check_floorplan)"

# The case moves a label pin to the west edge. The check must fail, and on the pin sides.
check-floorplan-bad: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/logs
	@if CHECK_EDIT=tests/cases/floorplan/moved_pin.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/logs/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed the moved pin"; exit 1; \
	fi
	@grep "^FAIL pin_sides" $(BUILD)/logs/check_floorplan_bad.log || \
	    { echo "check_floorplan failed, but not on the moved pin"; tail -n 5 $(BUILD)/logs/check_floorplan_bad.log; exit 1; }
	@echo "check_floorplan rejected the moved pin"

include scripts/checks.mk

# CONTINUOUS INTEGRATION
# Each signoff run has its own folder, since a run empties the folder it writes to.
ci:
	python3 model/ess_model.py --self-test
	python3 model/make_cases.py --check
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci
	$(MAKE) place
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.odb --out build/signoff/early
	$(MAKE) check-floorplan check-floorplan-bad check-xprop check-xprop-bad check-vt check-vt-bad check-gating check-gating-bad

# LATER STAGES
route finish views signoff:
	@echo "make $@: this stage is not part of the flow yet" >&2
	@exit 1

clean:
	rm -rf $(BUILD)

FORCE:
