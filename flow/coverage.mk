# Line coverage of the top-level testbench

COV_DIR    := $(BUILD)/tb_cov
COV_OBJ    := $(COV_DIR)/obj
COV_BINARY := $(COV_OBJ)/Vaniseed_core
COV_DATA   := $(COV_DIR)/data
COV_JOBS   ?= 8

# The requirements' target for the top-level testbench
COV_TARGET := 90

# Instrumented cases run slower than tb-full, the statistics case most of all. On the machine of the
# e1ace0d runs it took 8,565 s beside other jobs and did not end in 9,000 s under a load average of 18
# (runs/coverage.md).
COV_LIMIT  ?= 14400

# Start the statistics case first, because it alone takes most of the wall time
COV_CASES  := $(filter fe_statistics,$(TB_FULL_CASES)) $(filter-out fe_statistics,$(TB_FULL_CASES))

.PHONY: coverage coverage-build

# Verilate aniseed_core as tb-build does, with line coverage
# Keep the flags equal to those of tb-build, so that the measured model is the one that tb-full checks.
coverage-build:
	mkdir -p $(COV_OBJ)
	python3 tb/top/file_list.py --out $(COV_DIR)/rtl_files.f --exclude aniseed_top.sv
	verilator --cc --exe -O3 --x-assign fast --x-initial fast --assert --threads 1 --coverage-line \
	    -Wno-fatal -Wno-lint -Wno-style -Wwarn-PINMISSING --top-module aniseed_core -GPOWER_ON_CYCLES=64 \
	    --Mdir $(COV_OBJ) -CFLAGS "-O2 -std=c++17 -I$(abspath $(COV_OBJ))" \
	    tb/top/top.vlt -f $(COV_DIR)/rtl_files.f $(abspath $(wildcard tb/top/*.cpp)) \
	    > $(COV_DIR)/verilator.log 2>&1 || { cat $(COV_DIR)/verilator.log; exit 1; }
	python3 tb/top/signals.py --header $(COV_OBJ)/Vaniseed_core___024root.h --sources $(COV_DIR)/rtl_files.f \
	    --out $(COV_OBJ)/signals.h
	$(MAKE) -s -C $(COV_OBJ) -f Vaniseed_core.mk -j $(COV_JOBS) OPT_FAST=-O2 > $(COV_DIR)/compile.log 2>&1 \
	    || { tail -40 $(COV_DIR)/compile.log; exit 1; }
	@echo "coverage: built $(COV_BINARY)"

# Run every tb-full case, merge and report
# A failing case still leaves its data, so the report is written before the run's result is returned.
coverage: coverage-build
	rm -rf $(COV_DATA)
	mkdir -p $(COV_DATA)
	commit=$$(git rev-parse --short HEAD); \
	git diff --quiet HEAD -- rtl || commit="$$commit with RTL changes"; \
	status=0; \
	ANISEED_COVERAGE_DIR=$(abspath $(COV_DATA)) python3 tb/top/run_cases.py --binary $(COV_BINARY) \
	    --cases $(COV_DIR)/cases --logs $(COV_DIR)/logs --wall-limit $(COV_LIMIT) --jobs $(COV_JOBS) --quiet \
	    $(COV_CASES) || status=$$?; \
	verilator_coverage --write $(COV_DIR)/merged.dat $(COV_DATA)/*.dat \
	    > $(COV_DIR)/merge.log 2>&1 || { cat $(COV_DIR)/merge.log; exit 1; }; \
	python3 scripts/coverage_report.py $(COV_DIR)/merged.dat --data $(COV_DATA) --cases $(COV_CASES) \
	    --sources $(COV_DIR)/rtl_files.f --lists $(RTL_LISTS) --commit "$$commit" --target $(COV_TARGET) \
	    --markdown $(COV_DIR)/coverage.md --uncovered $(COV_DIR)/uncovered.txt || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL coverage run"; fi; \
	exit $$status
