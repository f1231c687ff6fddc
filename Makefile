# Aniseed build flow

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

BUILD ?= build
SEED  ?= 1
TOP   := aniseed_top
LPF   := constraints/aniseed.lpf

RTL_LISTS := flow/rtl.f flow/rtl_corr_a.f flow/rtl_corr_b.f flow/rtl_est_cores.f flow/rtl_est.f flow/rtl_net.f
RTL_FILES := $(shell cat $(RTL_LISTS))
ECP5_LIB   = $(shell yosys-config --datdir)/ecp5
STAGE     := python3 scripts/stage.py --stamp-dir $(BUILD)/stamps

SYNTH_JSON := $(BUILD)/synth/$(TOP).json
PNR_DIR    := $(BUILD)/pnr
PNR_CONFIG := $(PNR_DIR)/$(TOP).config
PNR_ROUTED := $(PNR_DIR)/$(TOP).routed.json
PNR_REPORT := $(PNR_DIR)/report.json
BITSTREAM  := $(BUILD)/pack/$(TOP).bit

.PHONY: ci lint synth pnr pack pins pinplan model clean

# Continuous integration
ci: lint pins pack

# Lint
lint:
	$(STAGE) lint --inputs $(RTL_LISTS) flow/lint.vlt $(RTL_FILES) --tool "verilator --version" -- \
	    verilator --lint-only -Wall -DSYNTHESIS flow/lint.vlt -v $(ECP5_LIB)/cells_bb.v \
	        $(addprefix -f ,$(RTL_LISTS)) --top-module $(TOP)

# Synthesis
synth:
	$(STAGE) synth --inputs flow/synth.tcl $(RTL_LISTS) $(RTL_FILES) --outputs $(SYNTH_JSON) \
	    --tool "yosys -V" -- \
	    env SYNTH_OUT=$(BUILD)/synth RTL_LISTS="$(RTL_LISTS)" yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl

# Place and route
pnr: synth
	$(STAGE) pnr --inputs $(SYNTH_JSON) $(LPF) --outputs $(PNR_CONFIG) $(PNR_ROUTED) $(PNR_REPORT) \
	    --tool "nextpnr-ecp5 --version" -- \
	    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf $(LPF) --json $(SYNTH_JSON) \
	        --textcfg $(PNR_CONFIG) --write $(PNR_ROUTED) --report $(PNR_REPORT) \
	        --placer static --seed $(SEED) -q -l $(PNR_DIR)/nextpnr.log
	python3 scripts/pnr_report.py $(PNR_REPORT)

# Bitstream
pack: pnr
	$(STAGE) pack --inputs $(PNR_CONFIG) --outputs $(BITSTREAM) --tool "ecppack --version" -- \
	    ecppack --compress --input $(PNR_CONFIG) --bit $(BITSTREAM)

# Pin plan check
pins: synth
	python3 scripts/check_pins.py --netlist $(SYNTH_JSON) --frozen constraints/pinplan.sha256 --doc doc/pins.rst
	python3 -m pytest -q tests/test_check_pins.py

# Pin-plan place and route
pinplan: pnr
	python3 scripts/check_pins.py --netlist $(SYNTH_JSON) --frozen constraints/pinplan.sha256 --placed $(PNR_ROUTED)
	python3 scripts/draw_placement.py $(PNR_ROUTED) $(BUILD)/pinplan/placement.png

# Full-size runs, outside CI

# Protocol model, outside CI
model:
	command -v rumur >/dev/null || { apt-get update && DEBIAN_FRONTEND=noninteractive apt-get install -y rumur; }
	bash proto/run.sh

clean:
	rm -rf $(BUILD)/stamps $(BUILD)/synth $(BUILD)/pnr $(BUILD)/pack $(BUILD)/pinplan
