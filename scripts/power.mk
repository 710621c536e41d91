POWER_DIR     ?= build/power
POWER_REPORTS ?= build/power_reports
POWER_CASES   := tests/cases/power

.PHONY: check-power check-power-bad check-power-read-bad power-reports

# IDLE AND HALF-LOAD POWER RATIOS
check-power:
	POWER_DIR=$(POWER_DIR) scripts/power_ratios.sh

# The bad case reuses the copy of the database and the activity of the last check-power run, which is made when
# missing. Its verdict does not matter here, so its failure is ignored. The flow's databases are not prerequisites,
# because make would then run the flow to bring them up to date.
$(POWER_DIR)/full.vcd:
	-POWER_DIR=$(POWER_DIR) scripts/power_ratios.sh

# The case gives the idle load the full-load activity. The check must fail, and on an idle ratio of exactly 100%,
# so a design that fails the idle ratio on its own does not hide a check that ignores the case.
check-power-bad: $(POWER_DIR)/full.vcd
	@if POWER_DIR=$(POWER_DIR) POWER_EDIT=$(POWER_CASES)/idle_running.tcl scripts/power_ratios.sh \
	    > $(POWER_DIR)/bad.log 2>&1; then \
	    echo "power_ratios passed an idle load with full-load activity"; exit 1; \
	fi
	@grep "^FAIL power_ratios: idle load at 100.0% of full load" $(POWER_DIR)/bad.log || \
	    { echo "power_ratios failed, but not on the idle ratio"; tail -n 5 $(POWER_DIR)/bad.log; exit 1; }
	@echo "power_ratios rejected the idle load with full-load activity"

# The case clears the macros' read data after each dump is read. The check must fail, and on the read data.
check-power-read-bad: $(POWER_DIR)/full.vcd
	@if POWER_DIR=$(POWER_DIR) POWER_EDIT=$(POWER_CASES)/read_data_cleared.tcl scripts/power_ratios.sh \
	    > $(POWER_DIR)/read_bad.log 2>&1; then \
	    echo "power_ratios passed macro read data without activity"; exit 1; \
	fi
	@grep "^FAIL power_ratios: full load: 640 read-data pins of 6 macros take no activity" $(POWER_DIR)/read_bad.log || \
	    { echo "power_ratios failed, but not on the read data"; tail -n 5 $(POWER_DIR)/read_bad.log; exit 1; }
	@echo "power_ratios rejected macro read data without activity"

# BREAKDOWN BY GROUP
# The breakdown reads the database copy and the activity of the last check-power run, as check-power-bad does.
power-reports: $(POWER_DIR)/full.vcd
	@for file in stage design.odb full.vcd half.vcd idle.vcd; do \
	    test -s $(POWER_DIR)/$$file || { echo "FAIL power_breakdown: no $(POWER_DIR)/$$file"; exit 1; }; \
	done
	@mkdir -p $(POWER_REPORTS)
	@rm -f $(POWER_REPORTS)/full.rpt $(POWER_REPORTS)/half.rpt $(POWER_REPORTS)/idle.rpt $(POWER_REPORTS)/summary.rpt
	@POWER_DIR=$(POWER_DIR) POWER_REPORTS=$(POWER_REPORTS) POWER_STAGE=$$(cat $(POWER_DIR)/stage) VIEW_CORNER=tt \
	    NUM_THREADS=4 openroad -no_init -no_splash -threads 4 -exit scripts/power_breakdown.tcl \
	    > $(POWER_REPORTS)/breakdown.log 2>&1; \
	grep -q "^power_breakdown: reports in" $(POWER_REPORTS)/breakdown.log || \
	    { grep -E "^(FAIL|Error|\[ERROR)" $(POWER_REPORTS)/breakdown.log || tail -n 5 $(POWER_REPORTS)/breakdown.log; exit 1; }
	@cat $(POWER_REPORTS)/summary.rpt
