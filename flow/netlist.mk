# Smoke test on the synthesized netlist

NETLIST_DIR     := $(BUILD)/netlist
NETLIST_OBJ     := $(NETLIST_DIR)/obj
NETLIST_BINARY  := $(NETLIST_OBJ)/Vaniseed_core
NETLIST_CASES   ?= smoke access_at_reset
NETLIST_JOBS    ?= 2
NETLIST_COMPILE_JOBS ?= 4
NETLIST_THREADS ?= 1
# The smoke case simulated its 77.6 ms at 17.5 to 20.8 us per second before, and at 7.3 us per second
# at 066e48b on a slower machine shared with other runs, where a load average of 18 gave about 4 us per
# second (runs/netlist_smoke.md)
NETLIST_LIMIT   ?= 21600
NETLIST_STAGE   := python3 scripts/stage.py --stamp-dir $(NETLIST_DIR)/stamps
NETLIST_SOURCES := tb/netlist/build.sh tb/netlist/netlist.vlt tb/netlist/bench_cells.sv tb/netlist/netlist_core.sv \
                   tb/netlist/probes.py tb/netlist/unmapped.cpp tb/top/signals.py $(wildcard tb/top/*.cpp tb/top/*.h)
NETLIST_TOOLS   := --tool "yosys -V" --tool "verilator --version" --tool "c++ --version"
NETLIST_RUN     := python3 tb/top/run_cases.py --wall-limit $(NETLIST_LIMIT)

.PHONY: netlist-verilog netlist-build netlist-smoke netlist-negative

# Write the netlist that nextpnr reads as Verilog, and the wrapper's probes of its nets
# The trimmed carry outputs are tied to x, which Verilator refuses on an output port, so they are left open.
netlist-verilog: synth
	mkdir -p $(NETLIST_DIR)
	yosys -q -p "read_json $(SYNTH_JSON); write_verilog -noattr $(NETLIST_DIR)/aniseed_top.yosys.v"
	sed -E "s/\.(COUT|S0|S1)\(1'hx\)/.\1()/" $(NETLIST_DIR)/aniseed_top.yosys.v > $(NETLIST_DIR)/aniseed_top.v
	python3 tb/netlist/probes.py wrapper --netlist $(SYNTH_JSON) --out $(NETLIST_DIR)/netlist_probes.svh \
	    --map $(NETLIST_DIR)/probes.json

# Verilate and compile the harness around the netlist
netlist-build: netlist-verilog
	$(NETLIST_STAGE) build --inputs $(NETLIST_DIR)/aniseed_top.v $(NETLIST_DIR)/netlist_probes.svh \
	    $(NETLIST_DIR)/probes.json $(NETLIST_SOURCES) --outputs $(NETLIST_BINARY) $(NETLIST_TOOLS) -- \
	    bash tb/netlist/build.sh $(abspath $(NETLIST_DIR)/aniseed_top.v) $(abspath $(NETLIST_DIR)) $(NETLIST_OBJ) \
	        $(NETLIST_COMPILE_JOBS) -O2 $(NETLIST_THREADS)

# Smoke case and the access at reset case, bit-exact against the model
netlist-smoke: netlist-build
	$(NETLIST_RUN) --cases $(NETLIST_DIR)/cases --binary $(NETLIST_BINARY) --logs $(NETLIST_DIR)/logs \
	    --jobs $(NETLIST_JOBS) $(NETLIST_CASES)

# A copy of the netlist with one LUT inverted must fail the smoke case on its records
# The LUT is the first of the CORDIC's x addend in estimator 0. The serial CORDIC of release two has no
# z addend LUT, which the spoil took before, and spoil_lut.py fails when no LUT matches the prefix.
NETLIST_SPOIL      ?= core.estimators[0].estimator.post.cordic.x_addend
NETLIST_SPOILED    := $(NETLIST_DIR)/spoiled
NETLIST_SPOIL_TEXT := FAIL record channel

netlist-negative: netlist-verilog
	mkdir -p $(NETLIST_SPOILED)
	python3 tb/netlist/spoil_lut.py --prefix "$(NETLIST_SPOIL)" $(NETLIST_DIR)/aniseed_top.v $(NETLIST_SPOILED)/aniseed_top.v
	bash tb/netlist/build.sh $(abspath $(NETLIST_SPOILED)/aniseed_top.v) $(abspath $(NETLIST_DIR)) $(NETLIST_SPOILED)/obj \
	    $(NETLIST_COMPILE_JOBS) -O2 $(NETLIST_THREADS)
	$(NETLIST_RUN) --cases $(NETLIST_SPOILED)/cases --binary $(NETLIST_SPOILED)/obj/Vaniseed_core \
	    --logs $(NETLIST_SPOILED)/logs --jobs 1 smoke \
	    && { echo "FAIL the smoke case passed on the spoiled netlist"; exit 1; } || true
	grep "^$(NETLIST_SPOIL_TEXT)" $(NETLIST_SPOILED)/logs/smoke.log | head -3
	@echo "netlist: the smoke case fails on the spoiled netlist as expected"
