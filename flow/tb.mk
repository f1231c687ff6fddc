# Top-level testbench

BUILD      ?= build
TB_DIR     := $(BUILD)/tb
TB_OBJ     := $(TB_DIR)/obj
TB_BINARY  := $(TB_OBJ)/Vaniseed_core
TB_THREADS ?= 1
TB_JOBS    ?= 8
TB_EXTRA   ?=
TB_EXCLUDE ?=
TB_LIMIT   ?= 1800
TB_COMPILE_JOBS ?= 15
TB_RUN     := python3 tb/top/run_cases.py --binary $(TB_BINARY) --cases $(TB_DIR)/cases --logs $(TB_DIR)/logs \
              --wall-limit $(TB_LIMIT)

TB_SMOKE_CASES := smoke duplicated_request restarted_host access_at_reset sdram_model capture_register capture_wrap \
                  capture_pps readout_requests readout_late_host capture_corr_reset fe_spi pps reset_rx_alone \
                  reset_sdram_alone bad_frames corr_register_rules pps_width_period
TB_FULL_CASES  := smoke smoke_drift arming_cold arming_cold_drift aligned_epochs bit_signs noise_blank \
                  late_update duplicated_request restarted_host access_at_reset clock_glitch clock_loss_pending \
                  sdram_model capture_register capture_wrap capture_wrap_drift capture_pps readout_requests \
                  readout_late_host capture_corr_reset capture_board_reset capture_large capture_aligned fe_statistics \
                  fe_spi pps reset_corr_alone reset_sys_alone reset_rx_alone reset_sdram_alone reset_board bad_frames \
                  transmit_stall epoch_wrap_top corr_register_rules slot_commit_timing clock_missing_edge \
                  update_offsets back_to_back_taps bit_sign_slip carrier_step_slip rearm_continuity \
                  continuity_corr_reset continuity_sys_reset drop_continuity continuity_wrap arming_wrap \
                  pps_width_period

# The statistics case simulates a whole second: about 40 minutes before, and 4,257 s in the make full of
# e1ace0d on a slower machine shared with place and route (runs/tb_full.md)
TB_FULL_LIMIT ?= 9000

.PHONY: tb-build tb-smoke tb-full tb-negative tb-xcheck tb-capture-full

# Verilate aniseed_core with the C++ harness
tb-build:
	mkdir -p $(TB_OBJ)
	python3 tb/top/file_list.py --out $(TB_DIR)/rtl_files.f --exclude aniseed_top.sv \
	    $(addprefix --exclude ,$(TB_EXCLUDE)) $(addprefix --extra ,$(TB_EXTRA))
	verilator --cc --exe -O3 --x-assign fast --x-initial fast --assert --threads $(TB_THREADS) \
	    -Wno-fatal -Wno-lint -Wno-style -Wwarn-PINMISSING --top-module aniseed_core -GPOWER_ON_CYCLES=64 \
	    --Mdir $(TB_OBJ) -CFLAGS "-O2 -std=c++17 -I$(abspath $(TB_OBJ))" \
	    tb/top/top.vlt -f $(TB_DIR)/rtl_files.f $(abspath $(wildcard tb/top/*.cpp)) \
	    > $(TB_DIR)/verilator.log 2>&1 || { cat $(TB_DIR)/verilator.log; exit 1; }
	grep -A1 "%Warning" $(TB_DIR)/verilator.log | sed 's/^/tb: /' || true
	python3 tb/top/signals.py --header $(TB_OBJ)/Vaniseed_core___024root.h --sources $(TB_DIR)/rtl_files.f \
	    --out $(TB_OBJ)/signals.h
	$(MAKE) -s -C $(TB_OBJ) -f Vaniseed_core.mk -j $(TB_COMPILE_JOBS) OPT_FAST=-O2 > $(TB_DIR)/compile.log 2>&1 \
	    || { tail -40 $(TB_DIR)/compile.log; exit 1; }
	@echo "tb: built $(TB_BINARY)"

# Short run for continuous integration
tb-smoke: tb-build
	$(TB_RUN) --jobs $(TB_JOBS) $(TB_SMOKE_CASES)

# Every case, for a release
tb-full: tb-build
	$(TB_RUN) --jobs $(TB_JOBS) --wall-limit $(TB_FULL_LIMIT) $(TB_FULL_CASES)

# Each check fails once on a spoiled input
# The four-state run must fail on an output forced unknown and on an event FIFO whose valid flag has lost
# its reset, both seen within the first 40 us.
XCHECK_SPOIL := $(TB_DIR)/xcheck_spoil

tb-negative: tb-build
	$(TB_RUN) --jobs $(TB_JOBS) --negative
	mkdir -p $(TB_DIR) $(XCHECK_SPOIL)/rtl
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) tb-xcheck XCHECK_DIR=$(TB_DIR)/xcheck_force XCHECK_DEFINES=-DXCHECK_FORCE_X \
	    XCHECK_ARGS=+stop_us=40 > $(TB_DIR)/xcheck_force.log 2>&1 \
	    && { echo "FAIL the four-state check passed with an unknown output"; exit 1; } \
	    || grep "^FAIL core outputs: phy_reset_n X or Z" $(TB_DIR)/xcheck_force/run.log
	sed "/^            event_valid       <= 1'b0;$$/d" rtl/corr/event_fifo.sv > $(XCHECK_SPOIL)/rtl/event_fifo.sv
	test "$$(diff rtl/corr/event_fifo.sv $(XCHECK_SPOIL)/rtl/event_fifo.sv | grep -c '^<')" = 1 \
	    || { echo "FAIL the reset of event_valid in event_fifo.sv is no longer one line to remove"; exit 1; }
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) tb-xcheck XCHECK_DIR=$(XCHECK_SPOIL) TB_EXCLUDE=event_fifo.sv \
	    TB_EXTRA=$(XCHECK_SPOIL)/rtl/event_fifo.sv XCHECK_ARGS=+stop_us=40 > $(XCHECK_SPOIL).log 2>&1 \
	    && { echo "FAIL the four-state check passed with event_valid left without reset"; exit 1; } \
	    || grep "^FAIL corr > estimator 0: event_valid\[0\] X or Z" $(XCHECK_SPOIL)/run.log

# Four-state run of the core under Icarus, through a register session to the first measurement datagram
# Icarus takes a wildcard-imported package constant in a port connection expression for an implicit
# 1-bit wire, which floats in the run while synthesis and Verilator take the constant, so the run fails
# on every implicit wire that the compile reports. Icarus simulated the run's 5.04 ms in 1,534 s in
# the run of 4916fc0, and in 6,326 s and 4,411 s in the runs of e1ace0d and 066e48b on a slower machine
# that other jobs shared (runs/tb_xcheck.md), so the wall limit is 10,800 s.
XCHECK_DIR     ?= $(TB_DIR)/xcheck
XCHECK_DEFINES ?=
XCHECK_ARGS    ?=
XCHECK_LIMIT   ?= 10800
XCHECK_SOURCES := tb/top/xcheck/xcheck_probe.sv tb/top/xcheck/xcheck_host.sv tb/top/xcheck/tb_xcheck.sv
XCHECK_COMPILE  = iverilog -g2012 -Wimplicit -o $(XCHECK_DIR)/tb_xcheck.vvp -s tb_xcheck -DXCHECK_POWER_ON=64 \
                  $(XCHECK_DEFINES) -c $(XCHECK_DIR)/rtl_files.f $(XCHECK_SOURCES)

tb-xcheck:
	mkdir -p $(XCHECK_DIR)
	rm -f $(XCHECK_DIR)/run.log
	python3 tb/top/xcheck/stimulus.py --out $(XCHECK_DIR)
	python3 tb/top/file_list.py --out $(XCHECK_DIR)/rtl_files.f --exclude aniseed_top.sv \
	    $(addprefix --exclude ,$(TB_EXCLUDE)) $(addprefix --extra ,$(TB_EXTRA))
	$(XCHECK_COMPILE) > $(XCHECK_DIR)/compile.log 2>&1 || { cat $(XCHECK_DIR)/compile.log; exit 1; }
	grep "implicit definition" $(XCHECK_DIR)/compile.log | sed 's/^/xcheck: /' > $(XCHECK_DIR)/implicit.log || true
	cat $(XCHECK_DIR)/implicit.log
	timeout $(XCHECK_LIMIT) vvp -n $(XCHECK_DIR)/tb_xcheck.vvp +stimulus=$(XCHECK_DIR) \
	    +implicit_nets=$$(grep -c . $(XCHECK_DIR)/implicit.log) $(XCHECK_ARGS) | tee $(XCHECK_DIR)/run.log
	grep -q "^[0-9]* passed, 0 failed$$" $(XCHECK_DIR)/run.log
	@# Icarus prints an RTL $$error and goes on with exit code 0, so its lines fail the run here
	@if grep "^ERROR" $(XCHECK_DIR)/run.log; then echo "FAIL simulation errors in the four-state run"; exit 1; fi

# Full-size capture of 2^24 words, outside CI (over an hour of simulation)
TB_CAPTURE_LIMIT ?= 14400

tb-capture-full: tb-build
	$(TB_RUN) --jobs 1 --wall-limit $(TB_CAPTURE_LIMIT) capture_full

full-steps: tb-capture-full
