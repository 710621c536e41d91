STOP_START        := build/stop_start
STOP_START_PASSES := a_01 a_10 a6_11 a7_11 $(foreach lead,3 4 5 6,b_01_$(lead) b_10_$(lead) b6_11_$(lead) b7_11_$(lead))
STOP_START_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/macros/*.v $(B_DIR)/rtl/*.sv)) $(STOP_PATCHES)

.PHONY: check-stop-start check-stop-start-released check-stop-start-unmended

# SOURCES
# Every copy is made with cp and patch alone, so the checks need no synthesis. Revision B's copy is made as
# revision-b-source makes it, the released one is the error-stop ECO's copy, and the unmended one, the bad
# input of the check, is that copy without the start decision's mend (eco/error-stop/stop_start.patch).
define stop_start_bench
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 --top-module ess_slice_tb -Mdir $(1)/obj \
	    $(1)/rtl/*.sv $(1)/tb/macros/*.v $(1)/tb/cell_models.sv $(1)/tb/ess_slice_tb.sv > $(1)/build.log 2>&1 || \
	    { grep -m 10 "%Error" $(1)/build.log; tail -n 5 $(1)/build.log; exit 1; }
endef

$(STOP_START)/revision_b.stamp $(STOP_START)/released.stamp $(STOP_START)/unmended.stamp: FORCE
	$(call stamp,$(STOP_START_INPUTS))

$(STOP_START)/revision_b/obj/Vess_slice_tb: $(STOP_START)/revision_b.stamp
	rm -rf $(STOP_START)/revision_b
	mkdir -p $(STOP_START)/revision_b
	cp -r rtl tb $(STOP_START)/revision_b/
	for patch in $(STOP_PATCHES); do patch -s -p1 -d $(STOP_START)/revision_b < $$patch || exit 1; done
	$(if $(wildcard $(B_DIR)/rtl/*.sv),cp $(wildcard $(B_DIR)/rtl/*.sv) $(STOP_START)/revision_b/rtl/)
	$(call stop_start_bench,$(STOP_START)/revision_b)

$(STOP_START)/released/obj/Vess_slice_tb: $(STOP_START)/released.stamp
	rm -rf $(STOP_START)/released
	mkdir -p $(STOP_START)/released
	cp -r rtl tb $(STOP_START)/released/
	for patch in $(STOP_PATCHES); do patch -s -p1 -d $(STOP_START)/released < $$patch || exit 1; done
	$(call stop_start_bench,$(STOP_START)/released)

$(STOP_START)/unmended/obj/Vess_slice_tb: $(STOP_START)/unmended.stamp
	rm -rf $(STOP_START)/unmended
	mkdir -p $(STOP_START)/unmended
	cp -r rtl tb $(STOP_START)/unmended/
	for patch in $(filter-out $(STOP_MEND),$(STOP_PATCHES)); do patch -s -p1 -d $(STOP_START)/unmended < $$patch || exit 1; done
	$(call stop_start_bench,$(STOP_START)/unmended)

# RUN ON A COPY
# Every pass must stop the engine after group 0, and the bench must have run exactly the passes listed above.
define stop_start_run
	@log=$(STOP_START)/$(1)/stop_start.log; \
	timeout 120 $(STOP_START)/$(1)/obj/Vess_slice_tb +test=stop_start +period_ns=0.941 > $$log 2>&1; status=$$?; \
	grep -E "^(stop_start: |BENCH (PASS|FAIL))" $$log; \
	if [ $$status -ne 0 ] || grep -q "^BENCH FAIL" $$log || ! grep -qx "BENCH PASS" $$log || \
	    ! grep -qx "stop_start: $(words $(STOP_START_PASSES)) passes" $$log; then \
	    tail -n 5 $$log; echo "$@: FAIL on $(2) (exit status $$status, $$log)"; exit 1; \
	fi; \
	echo "$@: PASS, $(words $(STOP_START_PASSES)) passes on $(2)"
endef

# REVISION B
check-stop-start: $(STOP_START)/revision_b/obj/Vess_slice_tb
	$(call stop_start_run,revision_b,revision B's sources)

# ERROR-STOP DATABASE
check-stop-start-released: $(STOP_START)/released/obj/Vess_slice_tb
	$(call stop_start_run,released,the error-stop sources)

# BAD INPUT
# Without the mend the start goes ahead, so each pass run alone must fail on the group that follows. That group
# starts back to back after a report in cycle 255 (passes a), and 4 cycles after its back-to-back slot after a
# report in cycle 259 (passes b).
check-stop-start-unmended: $(STOP_START)/unmended/obj/Vess_slice_tb
	@status=0; \
	for pass in $(STOP_START_PASSES); do \
	    log=$(STOP_START)/unmended/$$pass.log; \
	    timeout 60 $< +test=stop_start +stop_pass=$$pass +period_ns=0.941 > $$log 2>&1; \
	    case $$pass in a*) report=255; late=0;; *) report=259; late=4;; esac; \
	    case $$pass in *_11*) figures="512 label words and BLOCK_COUNT \+ 16 where 1, 256 and \+ 8";; \
	                   *) figures="256 label words and BLOCK_COUNT \+ 8 where 1, 128 and \+ 4";; esac; \
	    expected="^BENCH FAIL stop_start: $$pass: error reported in group cycle $$report, then 2 groups, $$figures"; \
	    expected="$$expected are expected \(group 1 started $$late cycles after its back-to-back slot\)"; \
	    if grep -q "^BENCH PASS" $$log; then \
	        echo "check-stop-start-unmended: pass $$pass passes without the mend"; status=1; \
	    elif grep -E "$$expected" $$log; then \
	        :; \
	    else \
	        tail -n 5 $$log; echo "check-stop-start-unmended: pass $$pass did not fail as expected ($$log)"; status=1; \
	    fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-stop-start-unmended: FAIL"; exit 1; fi; \
	echo "check-stop-start-unmended: PASS, every pass fails on the error-stop sources without the mend"
