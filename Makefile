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

# The speed grade runs the same stages in its own folder with its own sources, period, constraints and
# settings (fast/fast.mk).
SYNTH_SOURCE    ?=
SYNTH_PERIOD_PS ?= 941
FLOW_SETTINGS   ?=
export SYNTH_PERIOD_PS FLOW_SETTINGS

RTL     := $(sort $(wildcard $(if $(SYNTH_SOURCE),$(SYNTH_SOURCE)/)rtl/*.sv))
SETUP   := flow/$(DESIGN)/setup.tcl $(FLOW_SETTINGS) $(sort $(wildcard flow/lib/*.tcl))
SDC     := constraints/$(DESIGN).func.sdc

.PHONY: all synth floorplan place clock groute route eco finish check-floorplan check-floorplan-bad check-floorplan-outline-bad ci signoff signoff-1.5 clean FORCE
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
	@mkdir -p $(@D)
	@{ md5sum $(RTL) flow/synth.tcl; echo "period $(SYNTH_PERIOD_PS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/floorplan.stamp: FORCE
	$(call stamp,$(SETUP) $(SDC) flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/power.tcl flow/$(DESIGN)/scan.tcl)

$(BUILD)/place.stamp: FORCE
	$(call stamp,$(SETUP) $(SDC) flow/$(DESIGN)/place.tcl flow/$(DESIGN)/scan.tcl$(if $(PLACE_STEPS), $(PLACE_STEPS)))

$(BUILD)/clock.stamp: FORCE
	$(call stamp,$(SETUP) $(SDC) flow/$(DESIGN)/clock.tcl$(if $(CLOCK_STEPS), $(CLOCK_STEPS)))

$(BUILD)/groute.stamp: FORCE
	$(call stamp,$(SETUP) $(SDC) flow/$(DESIGN)/groute.tcl$(if $(GROUTE_STEPS), $(GROUTE_STEPS)))

$(BUILD)/route.stamp: FORCE
	$(call stamp,$(SETUP) $(SDC) flow/$(DESIGN)/route.tcl)

$(BUILD)/eco.stamp: FORCE
	$(call stamp,$(SETUP) $(SDC) flow/$(DESIGN)/eco.tcl flow/$(DESIGN)/eco_drive.tcl $(ECO_ROUND_TCL) $(ECO_SCRIPT))

# The final stage also records which database it starts from.
$(BUILD)/final.stamp: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(SETUP) $(SDC) flow/$(DESIGN)/finish.tcl flow/lib/stream_gds.py; echo "start $(FINISH_FROM)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STAGE STEPS
# A configuration may add scripts of its own after a stage's script, each reading and rewriting the stage's
# database (revision_b/revision_b.mk). Release 1.1 and the grade add none.
PLACE_STEPS  ?=
CLOCK_STEPS  ?=
GROUTE_STEPS ?=

define stage_steps
$(foreach step,$(2),FLOW_STAGE=$(1) $(OPENROAD) $(step) > $(BUILD)/logs/$(1)_$(basename $(notdir $(step))).log 2>&1 || \
    { tail -n 20 $(BUILD)/logs/$(1)_$(basename $(notdir $(step))).log; rm -f $(BUILD)/$(1).odb; exit 1; };)
endef

# STAGES
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(BUILD)/logs
	cd $(or $(SYNTH_SOURCE),.) && BUILD_DIR=$(CURDIR)/$(BUILD) $(YOSYS) -c $(CURDIR)/flow/synth.tcl \
	    > $(CURDIR)/$(BUILD)/logs/synth.log 2>&1 || { tail -n 20 $(CURDIR)/$(BUILD)/logs/synth.log; exit 1; }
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
	$(call stage_steps,place,$(PLACE_STEPS))
	@head -2 $(BUILD)/reports/place_timing.txt

clock: $(BUILD)/clock.odb
$(BUILD)/clock.odb: $(BUILD)/place.odb $(BUILD)/clock.stamp
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/$(DESIGN)/clock.tcl > $(BUILD)/logs/clock.log 2>&1 || { tail -n 20 $(BUILD)/logs/clock.log; exit 1; }
	$(call stage_steps,clock,$(CLOCK_STEPS))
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

# The case grows the die past the outline fixed at RTL freeze. The check must fail, and on the outline.
check-floorplan-outline-bad: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/logs
	@if CHECK_EDIT=tests/cases/floorplan/grown_die.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/logs/check_floorplan_outline_bad.log 2>&1; then \
	    echo "check_floorplan passed a grown die"; exit 1; \
	fi
	@grep "^FAIL outline" $(BUILD)/logs/check_floorplan_outline_bad.log || \
	    { echo "check_floorplan failed, but not on the outline"; tail -n 5 $(BUILD)/logs/check_floorplan_outline_bad.log; exit 1; }
	@echo "check_floorplan rejected the grown die"

ECO_ROUND_TCL := flow/$(DESIGN)/eco_check.tcl flow/$(DESIGN)/eco_reroute.tcl

include scripts/checks.mk
include scripts/power.mk
include eco/status-lanes/eco.mk
include eco/spares/eco.mk
include eco/error-stop/eco.mk
include fast/fast.mk
include revision_b/revision_b.mk
include eco/error-stop/stop_start.mk

# CONTINUOUS INTEGRATION
# Each signoff run has its own folder, since a run empties the folder it writes to.
# The spare base's run adds design to its lock check: where the checkout lies away from the shared lock the
# lock is not applicable, and a run that judges nothing fails.
ci:
	python3 model/ess_model.py --self-test
	python3 model/make_cases.py --check
	python3 model/make_stop_start_cases.py --check
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci
	$(MAKE) eco-status-source
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci_status
	$(MAKE) eco-stop-source
	signoff run $(STOP_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci_stop
	signoff run $(SPARES_SIGNOFF) --only lock,design --out build/signoff/ci_spares
	$(MAKE) fast-source
	$(MAKE) check-lane-level check-lane-level-bad
	signoff run $(FAST_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci_fast
	$(MAKE) place
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.odb --out build/signoff/early
	$(MAKE) check-floorplan check-floorplan-bad check-floorplan-outline-bad check-floorplan-scan-bad check-scan check-scan-bad
	$(MAKE) check-xprop check-xprop-bad check-vt check-vt-bad check-gating check-gating-bad
	$(MAKE) revision-b-source
	signoff run $(B_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci_b
	$(MAKE) revision-b-place
	signoff run $(B_SIGNOFF) --early $(B_BUILD)/place.odb --out build/signoff/early_b
	$(MAKE) revision-b-place-checks revision-b-spare-map-bad
	$(MAKE) check-stop-start check-stop-start-released check-stop-start-unmended

groute: $(BUILD)/groute.odb
$(BUILD)/groute.odb: $(BUILD)/clock.odb $(BUILD)/groute.stamp
	$(OPENROAD) flow/$(DESIGN)/groute.tcl > $(BUILD)/logs/groute.log 2>&1 || { tail -n 20 $(BUILD)/logs/groute.log; exit 1; }
	$(call stage_steps,groute,$(GROUTE_STEPS))
	@head -4 $(BUILD)/reports/groute_timing.txt

route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(BUILD)/groute.odb $(BUILD)/route.stamp
	$(OPENROAD) flow/$(DESIGN)/route.tcl > $(BUILD)/logs/route.log 2>&1 || { tail -n 20 $(BUILD)/logs/route.log; exit 1; }
	@grep -E "Number of violations|Total wire length" $(BUILD)/logs/route.log | tail -n 2

# The GDS takes each cell's layout from the platform. The fakeram macros have an abstract only,
# so they stay empty cells in the stream.
PLATFORM  := $(FLOW_HOME)/platforms/asap7
CELL_GDS  := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds,$(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds,$(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds
LEFS      := $(PLATFORM)/lef/asap7_tech_1x_201209.lef,$(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef,$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef,$(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef,$(PLATFORM)/lef/fakeram_256x128.lef,$(PLATFORM)/lef/fakeram_256x64.lef

# ROUTER ROUNDS OF AN ECO
# $(1) names the ECO, $(2) is its build folder and $(3) the database it started from. The router's checker
# runs over the region of the change on the start and on each round, in a session of its own, and a round
# that left a new marker is routed again, for up to four rounds. The last round is copied to
# $(2)/$(1)_routed.odb. $(4) may name the ECO's own check script.
define eco_rounds
	ECO_NAME=$(1) ECO_DB=$(3) ECO_MARKERS=$(2)/$(1)_check_start.txt BUILD_DIR=$(2) \
	    $(OPENROAD) $(or $(4),flow/$(DESIGN)/eco_check.tcl) > $(2)/logs/$(1)_check_start.log 2>&1 || \
	    { tail -n 20 $(2)/logs/$(1)_check_start.log; exit 1; }
	@round=1; while :; do \
	    ECO_NAME=$(1) ECO_DB=$(2)/$(1)_$$round.odb ECO_MARKERS=$(2)/$(1)_check_$$round.txt BUILD_DIR=$(2) \
	        $(OPENROAD) $(or $(4),flow/$(DESIGN)/eco_check.tcl) > $(2)/logs/$(1)_check_$$round.log 2>&1 || \
	        { tail -n 20 $(2)/logs/$(1)_check_$$round.log; exit 1; }; \
	    grep -E "^eco:" $(2)/logs/$(1)_check_$$round.log; \
	    ECO_NAME=$(1) ECO_ROUND=$$round BUILD_DIR=$(2) $(OPENROAD) flow/$(DESIGN)/eco_reroute.tcl \
	        > $(2)/logs/$(1)_reroute_$$round.log 2>&1 || { tail -n 20 $(2)/logs/$(1)_reroute_$$round.log; exit 1; }; \
	    grep -E "^eco:" $(2)/logs/$(1)_reroute_$$round.log; \
	    test -f $(2)/$(1)_$$((round + 1)).odb || break; \
	    round=$$((round + 1)); \
	    if [ $$round -gt 4 ]; then echo "eco: new checker markers after four rounds"; exit 1; fi; \
	done; \
	cp $(2)/$(1)_$$round.odb $(2)/$(1)_routed.odb
endef

# The ECO stage repairs the routed database against its own extraction. The drive repair buffers the nets
# over a slew or capacitance limit, places the new cells on fill and routes only their nets, with every
# other wire held, in the rounds above. The stage then swaps threshold-voltage flavours, which keeps every
# wire. ECO_SCRIPT may name a script of edits that runs before the swaps.
eco: $(BUILD)/eco.odb
$(BUILD)/eco.odb: $(BUILD)/route.odb $(BUILD)/eco.stamp
	@mkdir -p $(BUILD)/logs
	@rm -f $(BUILD)/eco_drive_*.odb
	$(OPENROAD) flow/$(DESIGN)/eco_drive.tcl > $(BUILD)/logs/eco_drive.log 2>&1 || { tail -n 20 $(BUILD)/logs/eco_drive.log; exit 1; }
	@grep -E "^eco:" $(BUILD)/logs/eco_drive.log
	@if [ -f $(BUILD)/eco_drive_1.odb ]; then $(MAKE) --no-print-directory eco-drive-rounds; fi
	$(OPENROAD) flow/$(DESIGN)/eco.tcl > $(BUILD)/logs/eco.log 2>&1 || { tail -n 20 $(BUILD)/logs/eco.log; exit 1; }
	@grep -E "^eco:" $(BUILD)/logs/eco.log | tail -n 1
	@head -4 $(BUILD)/reports/eco_timing.txt

.PHONY: eco-drive-rounds
eco-drive-rounds:
	$(call eco_rounds,eco_drive,$(BUILD),$(BUILD)/eco_drive_start.odb)

FINISH_FROM ?= eco
export FINISH_FROM

finish: $(BUILD)/final.gds
$(BUILD)/final.odb: $(BUILD)/$(FINISH_FROM).odb $(BUILD)/final.stamp
	$(OPENROAD) flow/$(DESIGN)/finish.tcl > $(BUILD)/logs/finish.log 2>&1 || { tail -n 20 $(BUILD)/logs/finish.log; exit 1; }
	@head -4 $(BUILD)/reports/final_timing.txt

$(BUILD)/final.gds: $(BUILD)/final.odb
	klayout -zz -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd lefs=$(LEFS) -rd def_file=$(BUILD)/final.def \
	    -rd gds_files=$(CELL_GDS) -rd design=$(DESIGN) -rd allow_empty='fakeram_.*' -rd out_file=$@ \
	    -r flow/lib/stream_gds.py > $(BUILD)/logs/stream_gds.log 2>&1 || { tail -n 20 $(BUILD)/logs/stream_gds.log; exit 1; }
	@tail -n 1 $(BUILD)/logs/stream_gds.log

include scripts/views.mk

# SIGN-OFF
# Release 2.0's databases are revision B (revision_b/revision_b.mk) and the speed grade (fast/fast.mk). Both
# frozen checks start from release 1.1's floorplan database, which make floorplan builds in a few minutes.
# A detailed route takes up to 25 GB and one sign-off 21 GB, on a machine of 47 GB, so:
# - both flows to global route side by side,
# - revision B's route alone, then the grade's route beside revision B's last stages and views,
# - the sign-off command and the project's checks on each database, in two lanes.
# Every part runs even when one fails, and the target fails if any did. A run with --record writes
# runs/signoff.csv from both lanes, so record runs are made one configuration at a time instead.
OWN_CHECKS := check-floorplan check-xprop check-vt check-gating check-scan check-power check-clock power-reports

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv. A release run passes SIGNOFF_ARGS=--release,
# which applies the release bars and compares the figures with runs/signoff.csv; the two do not go together.
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := build/signoff/logs

signoff:
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) --no-print-directory floorplan || status=1; \
	$(MAKE) --no-print-directory fast-groute > $(SIGNOFF_LOGS)/fast_groute.log 2>&1 & side=$$!; \
	$(MAKE) --no-print-directory revision-b-groute || status=1; \
	wait $$side || status=1; \
	cat $(SIGNOFF_LOGS)/fast_groute.log; \
	$(MAKE) --no-print-directory revision-b-route || status=1; \
	$(MAKE) --no-print-directory $(FAST_FLOW) views > $(SIGNOFF_LOGS)/fast_views.log 2>&1 & side=$$!; \
	$(MAKE) --no-print-directory $(B_FLOW) VIEW_SPARES=$(B_SPARES) views || status=1; \
	wait $$side || status=1; \
	cat $(SIGNOFF_LOGS)/fast_views.log; \
	$(MAKE) --no-print-directory -k signoff-lane-fast > $(SIGNOFF_LOGS)/lane_fast.log 2>&1 & side=$$!; \
	$(MAKE) --no-print-directory -k signoff-lane-revision-b || status=1; \
	wait $$side || status=1; \
	cat $(SIGNOFF_LOGS)/lane_fast.log; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check of revision B or the speed grade failed"; fi; \
	exit $$status

.PHONY: signoff-lane-revision-b signoff-lane-fast
signoff-lane-revision-b:
	@status=0; \
	signoff run $(B_SIGNOFF) --out build/signoff/$(DESIGN)_b $(SIGNOFF_ARGS) || status=1; \
	$(B_CHECKS); \
	exit $$status

signoff-lane-fast:
	@status=0; \
	signoff run $(FAST_SIGNOFF) --out build/signoff/$(DESIGN)_fast $(SIGNOFF_ARGS) || status=1; \
	$(FAST_CHECKS); \
	exit $$status

# RELEASE 1.5 AND THE MENDED ERROR-STOP DATABASE
# Release 1.1's final design, the status-lanes ECO on it, the spare base on the ECO and the metal-only ECO
# on the spare base (eco/), built and judged as release 1.5 made them, with the metal-only ECO's start
# decision mended (eco/error-stop/stop_start.patch):
# - release 1.1's route alone,
# - the rest of release 1.1, the status-lanes ECO and the patched sources,
# - the spare base and the metal-only ECO alone (its router rounds take 35 GB),
# - the sign-off command and the project's checks on each database, in two lanes.
signoff-1.5:
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) --no-print-directory route || status=1; \
	$(MAKE) --no-print-directory views eco-status eco-stop-source || status=1; \
	$(MAKE) --no-print-directory eco-stop || status=1; \
	$(MAKE) --no-print-directory -k signoff-lane-status > $(SIGNOFF_LOGS)/lane_status.log 2>&1 & side=$$!; \
	$(MAKE) --no-print-directory -k signoff-lane-release || status=1; \
	wait $$side || status=1; \
	cat $(SIGNOFF_LOGS)/lane_status.log; \
	if [ $$status -ne 0 ]; then echo "make signoff-1.5: a check of release 1.1, an ECO or the spare base failed"; fi; \
	exit $$status

# The lanes of release 1.5's sign-off, on databases that are already built.
.PHONY: signoff-lane-release signoff-lane-status
signoff-lane-release:
	@status=0; \
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) SCAN_STAGE=final || status=1; \
	signoff run $(SPARES_SIGNOFF) --out build/signoff/$(DESIGN)_spares $(SIGNOFF_ARGS) || status=1; \
	$(SPARES_CHECKS); \
	exit $$status

signoff-lane-status:
	@status=0; \
	signoff run $(ECO_SIGNOFF) --out build/signoff/$(DESIGN)_status $(SIGNOFF_ARGS) || status=1; \
	$(ECO_CHECKS); \
	signoff run $(STOP_SIGNOFF) --out build/signoff/$(DESIGN)_error_stop $(SIGNOFF_ARGS) || status=1; \
	$(STOP_CHECKS); \
	exit $$status

clean:
	rm -rf $(BUILD)

FORCE:
