# Clock supervisor unit testbench

SUPERVISOR_BUILD   ?= build/review/supervisor
SUPERVISOR_BENCH   := $(SUPERVISOR_BUILD)/supervisor_tb.vvp
SUPERVISOR_SOURCES := rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/top/clock_supervisor.sv \
                      tb/unit/supervisor/supervisor_tb.sv
SUPERVISOR_PASSED  := '^[0-9]+ passed, 0 failed$$'
SUPERVISOR_FAILED  := '^[0-9]+ passed, [1-9][0-9]* failed$$'

.PHONY: unit-supervisor unit-supervisor-negative

# Compile with Icarus
$(SUPERVISOR_BENCH): $(SUPERVISOR_SOURCES)
	mkdir -p $(SUPERVISOR_BUILD)
	iverilog -g2012 -Wall -Wno-timescale -o $@ -s supervisor_tb $(SUPERVISOR_SOURCES)

# Run every case, then require the closing line to show no failure
unit-supervisor: $(SUPERVISOR_BENCH)
	vvp -n $(SUPERVISOR_BENCH) | tee $(SUPERVISOR_BUILD)/run.log
	tail -n 1 $(SUPERVISOR_BUILD)/run.log | grep -Eq $(SUPERVISOR_PASSED)

# Spoil one expected value at a time, and require more failures than the clean run shows
unit-supervisor-negative: $(SUPERVISOR_BENCH)
	vvp -n $(SUPERVISOR_BENCH) > $(SUPERVISOR_BUILD)/negative_clean.log || true
	tail -n 1 $(SUPERVISOR_BUILD)/negative_clean.log | grep -Eq '^[0-9]+ passed, [0-9]+ failed$$'
	clean=$$(tail -n 1 $(SUPERVISOR_BUILD)/negative_clean.log | sed -E 's/.* ([0-9]+) failed$$/\1/'); \
	echo "supervisor: clean run has $$clean failed"; \
	grep FAIL $(SUPERVISOR_BUILD)/negative_clean.log > $(SUPERVISOR_BUILD)/negative_clean.fail || true; \
	for spoil in restart settle; do \
	    log=$(SUPERVISOR_BUILD)/negative_$$spoil.log; \
	    echo "supervisor: run with spoiled expectation $$spoil"; \
	    if vvp -n $(SUPERVISOR_BENCH) +spoil=$$spoil > $$log; then \
	        echo "supervisor: spoiled $$spoil exited 0"; exit 1; \
	    fi; \
	    tail -n 1 $$log | grep -Eq $(SUPERVISOR_FAILED) || exit 1; \
	    count=$$(tail -n 1 $$log | sed -E 's/.* ([0-9]+) failed$$/\1/'); \
	    grep FAIL $$log | grep -Fxv -f $(SUPERVISOR_BUILD)/negative_clean.fail || true; \
	    echo "supervisor: spoiled $$spoil has $$count failed"; \
	    [ $$count -gt $$clean ] || exit 1; \
	done
	@echo "supervisor: every spoiled expectation failed"
