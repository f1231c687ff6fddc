# Aniseed build flow

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

BUILD ?= build

# Committed seed of the release place and route
# The side seeds 2, 7 and 8 were chosen from eight routes of 6acce4a on two threads
# (runs/full_run_6acce4a.md). Release 1.0 took seed 1, whose clocks had the most margin of the seeds that
# met and are no side seed (runs/full_run_7acba3a_ripup.md). In the make full of release two's netlist
# of 3a9f4ad, with all eight seeds reported, seed 1 stalled, seed 2 missed sys, and seeds 3 to 8 met every
# clock, hold and crossing bound (runs/full_run_3a9f4ad.md), so release two took seed 5. The supervisor's
# lock and status synchronizers of e1ace0d changed the netlist. In its make full seed 5 stalled at one
# overused wire, seeds 6 and 8 stalled, seed 3 missed sys, and seeds 1, 2, 4 and 7 met every clock, hold
# and crossing bound (runs/full_run_e1ace0d.md). Seed 6 ended after seed 4 was taken, when its placement
# was routed again at 066e48b, and the stall does not change the pick. Seed 4 has the most margin of the
# seeds that met and are no side seed: sys 130.21 MHz and corr 89.30 MHz.
SEED  ?= 4
TOP   := aniseed_top
LPF   := constraints/aniseed.lpf

RTL_LISTS := flow/rtl.f flow/rtl_corr_a.f flow/rtl_corr_b.f flow/rtl_est_cores.f flow/rtl_est.f flow/rtl_net.f flow/rtl_sdram.f
RTL_FILES := $(shell cat $(RTL_LISTS))
ECP5_LIB   = $(shell yosys-config --datdir)/ecp5
STAGE     := python3 scripts/stage.py --stamp-dir $(BUILD)/stamps

SYNTH_JSON := $(BUILD)/synth/$(TOP).json
PNR_DIR    := $(BUILD)/pnr
PNR_CONFIG := $(PNR_DIR)/$(TOP).config
PNR_ROUTED := $(PNR_DIR)/$(TOP).routed.json
PNR_REPORT := $(PNR_DIR)/report.json
PNR_SDF    := $(PNR_DIR)/$(TOP).sdf
BITSTREAM  := $(BUILD)/pack/$(TOP).bit

.PHONY: ci ci-steps full full-steps lint synth place pnr pack pins pinplan shell model clean flow-check fit copies test-model unit \
        unit-fft unit-est unit-corr-a unit-corr-b unit-net unit-units unit-sdram unit-slice crossings mutants timing usage hold \
        seeds survey test-model-all io-timing netlist-spoiled

# Lint
lint:
	$(STAGE) lint --inputs $(RTL_LISTS) flow/lint.vlt $(RTL_FILES) --tool "verilator --version" -- \
	    verilator --lint-only -Wall -DSYNTHESIS flow/lint.vlt -v $(ECP5_LIB)/cells_bb.v \
	        $(addprefix -f ,$(RTL_LISTS)) --top-module $(TOP)

# Synthesis
# nextpnr gives every carry chain whose last carry output is connected a feed-out cell, even
# when nothing reads that output, so the unread outputs are disconnected after Yosys. It also puts
# a feed-in cell in front of every chain with a constant carry input, so a chain with a constant 0
# carry input and a free last half moves up by one half behind a half that makes the 0 itself. The
# corr reset then goes on a global line, because nextpnr promotes only clocks and the reset's 12,000
# flip-flop loads were the most congested net of the general routing.
SYNTH_RAW := $(BUILD)/synth/$(TOP).yosys.json
SYNTH_TRIMMED := $(BUILD)/synth/$(TOP).trimmed.json
SYNTH_FOLDED := $(BUILD)/synth/$(TOP).folded.json

synth:
	$(STAGE) synth --inputs flow/synth.tcl $(RTL_LISTS) $(RTL_FILES) --outputs $(SYNTH_RAW) \
	    --tool "yosys -V" -- \
	    env SYNTH_OUT=$(BUILD)/synth RTL_LISTS="$(RTL_LISTS)" yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	$(STAGE) trim --inputs $(SYNTH_RAW) flow/trim_carry_outputs.py flow/netlist_json.py --outputs $(SYNTH_TRIMMED) -- \
	    python3 flow/trim_carry_outputs.py $(SYNTH_RAW) $(SYNTH_TRIMMED)
	$(STAGE) fold --inputs $(SYNTH_TRIMMED) flow/fold_carry_inputs.py flow/netlist_json.py --outputs $(SYNTH_FOLDED) -- \
	    python3 flow/fold_carry_inputs.py $(SYNTH_TRIMMED) $(SYNTH_FOLDED)
	$(STAGE) global --inputs $(SYNTH_FOLDED) flow/global_resets.py flow/netlist_json.py --outputs $(SYNTH_JSON) -- \
	    python3 flow/global_resets.py $(SYNTH_FOLDED) $(SYNTH_JSON)

# Place and route
# The committed seed must meet every clock target, so nextpnr stops with an error when it misses one.
PNR_TIME_LIMIT    ?= 10800
# nextpnr 0.11 limits the heap legaliser's tries per cell to the square of the cell count over a
# divisor, computed in a 32-bit int. Above about 92,700 cells the square overflows and the limit
# falls to 10,000 tries, which stopped the placement of a 64,799-cell netlist. A divisor of 0
# removes the limit, as the overflowing square used to do by chance below that size.
PNR_PLACEMENT     := --placer heap --placer-heap-cell-placement-timeout 0 --pre-place flow/floorplan.py

# Route timing driven, and rip up every arc that misses its slack
# Untimed routes of the placements of 7acba3a missed sys on every seed through single nets of 2 to 5 ns
# that the router had sent around congestion, and the same placements routed with --tmg-ripup met every
# clock on all seven that converged (runs/full_run_7acba3a_ripup.md). router2 then goes on until no arc
# misses its slack, so a route that converges meets every target. flow/clocks.py gives the route its
# clock targets.
PNR_PLACED        := $(PNR_DIR)/$(TOP).placed.json
PNR_TO_ROUTE      := $(PNR_DIR)/$(TOP).route.json
PNR_ROUTING       := --router router2 --tmg-ripup --pre-route flow/clocks.py
PNR_THREADS       ?= 2

# Route on one thread
# router2 on two threads gave a different route on each run of one placement, with sys between 121.55
# and 128.29 MHz on four runs (runs/full_run_879cc15.md). On one thread routes of one placed netlist were
# identical in some pairs and differed in others, and router2 still ran two busy threads
# (runs/release_run_74cfe00.md), so one thread narrows the spread but does not remove it.
ROUTE_THREADS     ?= 1

# A place and route that does not finish passes only while tests/known_misses.tsv lists it, and the
# steps that need its results then report themselves missed.
LISTED := python3 scripts/listed_step.py

place: synth
	mkdir -p $(PNR_DIR)
	$(LISTED) pnr -- $(STAGE) place --inputs $(SYNTH_JSON) $(LPF) flow/floorplan.py --outputs $(PNR_PLACED) \
	    --tool "nextpnr-ecp5 --version" -- \
	    timeout $(PNR_TIME_LIMIT) nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf $(LPF) --json $(SYNTH_JSON) \
	        --write $(PNR_PLACED) $(PNR_PLACEMENT) --router router2 --no-route \
	        --threads $(PNR_THREADS) --seed $(SEED) -q -l $(PNR_DIR)/place.log

# router2's bounding-box margin and congestion weight growth have no command-line option, so
# flow/route_settings.py writes them into the settings that the placed netlist carries. A stalled route
# of router2 went on past 130 iterations with its overuse growing, so scripts/seed_route.py stops a route
# whose overuse has set no new low for 60 iterations, which fails the committed seed. At an overuse of 0
# a new lowest count of arcs below their slack is a new low too.
pnr: place
	$(LISTED) pnr --requires $(PNR_PLACED) -- $(STAGE) settings --inputs $(PNR_PLACED) flow/route_settings.py \
	    --outputs $(PNR_TO_ROUTE) -- python3 flow/route_settings.py $(PNR_PLACED) $(PNR_TO_ROUTE)
	$(LISTED) pnr --requires $(PNR_TO_ROUTE) -- $(STAGE) route --inputs $(PNR_TO_ROUTE) $(LPF) flow/clocks.py \
	    --outputs $(PNR_CONFIG) $(PNR_ROUTED) $(PNR_REPORT) $(PNR_SDF) --tool "nextpnr-ecp5 --version" -- \
	    python3 scripts/seed_route.py --committed --log $(PNR_DIR)/nextpnr.log --report $(PNR_REPORT) -- \
	    timeout $(PNR_TIME_LIMIT) nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf $(LPF) --json $(PNR_TO_ROUTE) \
	        --no-place --textcfg $(PNR_CONFIG) --write $(PNR_ROUTED) --report $(PNR_REPORT) --sdf $(PNR_SDF) \
	        $(PNR_ROUTING) --threads $(ROUTE_THREADS) -q -l $(PNR_DIR)/nextpnr.log
	$(LISTED) pnr --requires $(PNR_REPORT) -- python3 scripts/pnr_report.py $(PNR_REPORT)

# Placed cells per unit and the placement picture
# Both read the placed netlist, so they are made even when the route does not finish.
usage: place
	$(LISTED) pnr --requires $(PNR_PLACED) -- python3 scripts/unit_usage.py $(PNR_PLACED) --markdown $(PNR_DIR)/units.md
	$(LISTED) pnr --requires $(PNR_PLACED) -- python3 scripts/draw_placement.py $(PNR_PLACED) $(PNR_DIR)/placement.png

# Routed clocks against the clock plan
timing: pnr
	$(LISTED) pnr --requires $(PNR_REPORT) -- python3 scripts/timing_check.py $(PNR_REPORT) --markdown $(PNR_DIR)/clocks.md

# Hold of every clock from the routed delays
# nextpnr reports setup only for this device, so the routed SDF is checked for hold. Its global clock
# pins carry no delay, so each clock's skew is summed from the pips of its routed global network.
CLOCK_SKEW_RUN := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf $(LPF) -q --run flow/clock_skew.py --json

hold: pnr
	$(LISTED) pnr --requires $(PNR_ROUTED) -- env CLOCK_SKEW_OUT=$(PNR_DIR)/clock_skew.txt \
	    $(CLOCK_SKEW_RUN) $(PNR_ROUTED)
	$(LISTED) pnr --requires $(PNR_DIR)/clock_skew.txt -- python3 scripts/hold_check.py $(PNR_SDF) $(PNR_ROUTED) \
	    --skew-file $(PNR_DIR)/clock_skew.txt --markdown $(PNR_DIR)/hold.md

# Bitstream
pack: pnr
	$(LISTED) pnr --requires $(PNR_CONFIG) -- $(STAGE) pack --inputs $(PNR_CONFIG) --outputs $(BITSTREAM) \
	    --tool "ecppack --version" -- ecppack --compress --input $(PNR_CONFIG) --bit $(BITSTREAM)

# Packed utilization, without placement
FIT_DIR := $(BUILD)/fit

fit: synth
	mkdir -p $(FIT_DIR)
	$(STAGE) fit --inputs $(SYNTH_JSON) $(LPF) --outputs $(FIT_DIR)/report.json --tool "nextpnr-ecp5 --version" -- \
	    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf $(LPF) --json $(SYNTH_JSON) --pack-only \
	        --report $(FIT_DIR)/report.json -q -l $(FIT_DIR)/nextpnr.log
	python3 scripts/fit_check.py $(FIT_DIR)/report.json --markdown $(FIT_DIR)/utilization.md

# Register copies that bound fan-out
copies: synth
	python3 scripts/check_copies.py $(SYNTH_JSON)

# Pin plan check
pins: synth
	python3 scripts/check_pins.py --netlist $(SYNTH_JSON) --frozen constraints/pinplan.sha256 --doc doc/pins.rst
	python3 -m pytest -q --assert=plain tests/test_check_pins.py

# I/O shell alone, placed and routed around a core stand-in with the real snapshot unit
shell:
	BUILD=$(BUILD)/shell bash tb/shell/run_shell.sh

# Pin-plan place and route
pinplan: pnr
	python3 scripts/check_pins.py --netlist $(SYNTH_JSON) --frozen constraints/pinplan.sha256 --placed $(PNR_ROUTED)
	python3 scripts/draw_placement.py $(PNR_ROUTED) $(BUILD)/pinplan/placement.png

# Flow settings against the clock plan
flow-check:
	python3 scripts/check_flow.py

# Model tests
test-model:
	python3 -m pytest -q --assert=plain tests/model tests/test_flow_scripts.py tests/test_io_timing.py tests/test_congestion_report.py

# The model tests that generate every whole case, at a release
test-model-all:
	mkdir -p $(BUILD)
	MODEL_ALL_CASES=1 python3 -m pytest -q --assert=plain -rs tests/model/test_cases.py | tee $(BUILD)/model_all.log
	@if grep -q "skipped" $(BUILD)/model_all.log; then echo "FAIL a whole-case model test was skipped"; exit 1; fi

# Unit testbenches
include tb/unit/supervisor/unit.mk

unit-fft:
	python3 tb/unit/fft/run_unit.py

unit-est:
	python3 tb/unit/est/run_est.py

unit-corr-a:
	python3 tb/unit/corr_a/run_tests.py

unit-corr-b:
	python3 tb/unit/corr_b/run_corr_b.py

unit-net:
	bash tb/unit/net/run_tests.sh

unit-units:
	bash tb/unit/units/run_units.sh --negative $(BUILD)

unit-sdram:
	BUILD=$(BUILD) bash tb/unit/sdram/run_unit.sh

unit-slice:
	bash tb/unit/slice/run_slice.sh $(BUILD)

unit: unit-supervisor unit-fft unit-est unit-corr-a unit-corr-b unit-net unit-units unit-sdram unit-slice

# Top-level testbench
include flow/tb.mk
include flow/netlist.mk
include flow/equiv.mk
include flow/coverage.mk

# Routed clock crossings
# nextpnr's report keeps only the worst path of each pair of clocks, often a reset synchronizer input,
# so every crossing path is taken from the routed SDF instead.
crossings: pnr
	$(LISTED) pnr --requires $(PNR_SDF) -- python3 scripts/crossing_paths.py $(PNR_SDF) $(PNR_ROUTED) \
	    --markdown $(PNR_DIR)/crossings.md

# Routed I/O paths against the I/O timing budgets
# The routed image's SDF checks the half-cycle SDRAM read capture, the DQ output enables and the RGMII
# paths that it describes, which nextpnr's own report times against the wrong edge or not at all.
io-timing: pnr
	$(LISTED) pnr --requires $(PNR_SDF) $(PNR_ROUTED) -- python3 scripts/io_timing.py $(PNR_SDF) $(PNR_ROUTED) \
	    --markdown $(PNR_DIR)/io_timing.md

# Planted faults, each must be caught
mutants: synth
	ANISEED_NETLIST=$(abspath $(SYNTH_JSON)) python3 scripts/mutate.py run

# Continuous integration, independent steps side by side
ci:
	$(MAKE) -j8 --output-sync=target ci-steps

# Place and route of the whole image takes over an hour, so it runs with the full-size steps.
ci-steps: lint flow-check pins copies test-model unit tb-smoke fit mutants

# Full-size runs, outside CI
# Side seeds, placed and routed beside the committed seed and reported the same way
SEEDS ?= 2 7 8

full:
	$(MAKE) -j8 --output-sync=target full-steps

# The longest steps come first, so that make starts them before the short ones
full-steps: netlist-smoke netlist-spoiled coverage survey tb-xcheck lint flow-check pins copies test-model test-model-all \
            unit fit tb-full tb-negative mutants shell pack usage timing hold crossings io-timing netlist-equiv

# Run the spoiled netlist beside the smoke test
# Each writes the model's smoke case into a folder of its own, and each netlist build takes about 5 GB.
# One after the other they would take about six hours on the machine of the e1ace0d runs, where the smoke
# test alone took 2.9 hours (runs/netlist_smoke.md).
netlist-spoiled: netlist-negative

# The committed seed and at least one side seed must meet every clock, hold and crossing bound
# A side seed's route may stop on a missed clock target, which seed_route.py accepts and its report shows.
SEED_RESULTS = $(BUILD)/seed$(1)/report.json $(BUILD)/seed$(1)/hold.md $(BUILD)/seed$(1)/crossings.md \
    $(BUILD)/seed$(1)/nextpnr.log
SEED_SUMMARY = python3 scripts/seed_summary.py --committed $(SEED) $(PNR_REPORT) $(PNR_DIR)/hold.md $(PNR_DIR)/crossings.md \
    $(foreach seed,$(SEEDS),--side $(seed) $(call SEED_RESULTS,$(seed)))

seeds: timing hold crossings $(addprefix side-seed-,$(SEEDS))
	$(SEED_SUMMARY) --markdown $(BUILD)/seeds.md

# Every seed from one to eight at a release
SURVEY_SEEDS ?= $(filter-out $(SEED) $(SEEDS),1 2 3 4 5 6 7 8)

survey: timing hold crossings $(addprefix side-seed-,$(SEEDS) $(SURVEY_SEEDS))
	$(SEED_SUMMARY) $(foreach seed,$(SURVEY_SEEDS),--survey $(seed) $(call SEED_RESULTS,$(seed))) \
	    --markdown $(BUILD)/survey.md

# A seed other than the committed one never fails the run by itself
# Its route may stop, and the seed table then gives the reason from its log.
side-seed-%: synth
	-$(MAKE) --no-print-directory seed-$*

# One place and route per seed, side by side
seed-%: synth
	mkdir -p $(BUILD)/seed$*
	$(LISTED) pnr -- $(STAGE) place$* --inputs $(SYNTH_JSON) $(LPF) flow/floorplan.py \
	    --outputs $(BUILD)/seed$*/$(TOP).placed.json --tool "nextpnr-ecp5 --version" -- \
	    timeout $(PNR_TIME_LIMIT) nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf $(LPF) --json $(SYNTH_JSON) \
	        --write $(BUILD)/seed$*/$(TOP).placed.json $(PNR_PLACEMENT) --router router2 \
	        --no-route --threads $(PNR_THREADS) --seed $* -q -l $(BUILD)/seed$*/place.log
	$(LISTED) pnr --requires $(BUILD)/seed$*/$(TOP).placed.json -- \
	    python3 scripts/unit_usage.py $(BUILD)/seed$*/$(TOP).placed.json --markdown $(BUILD)/seed$*/units.md
	$(LISTED) pnr --requires $(BUILD)/seed$*/$(TOP).placed.json -- \
	    python3 scripts/draw_placement.py $(BUILD)/seed$*/$(TOP).placed.json $(BUILD)/seed$*/placement.png
	$(LISTED) pnr --requires $(BUILD)/seed$*/$(TOP).placed.json -- $(STAGE) settings$* \
	    --inputs $(BUILD)/seed$*/$(TOP).placed.json flow/route_settings.py --outputs $(BUILD)/seed$*/$(TOP).route.json -- \
	    python3 flow/route_settings.py $(BUILD)/seed$*/$(TOP).placed.json $(BUILD)/seed$*/$(TOP).route.json
	$(LISTED) pnr --requires $(BUILD)/seed$*/$(TOP).route.json -- $(STAGE) seed$* \
	    --inputs $(BUILD)/seed$*/$(TOP).route.json $(LPF) flow/clocks.py --outputs $(BUILD)/seed$*/report.json \
	    --tool "nextpnr-ecp5 --version" -- \
	    python3 scripts/seed_route.py --log $(BUILD)/seed$*/nextpnr.log --report $(BUILD)/seed$*/report.json -- \
	    timeout $(PNR_TIME_LIMIT) nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf $(LPF) \
	        --json $(BUILD)/seed$*/$(TOP).route.json --no-place --textcfg $(BUILD)/seed$*/$(TOP).config \
	        --write $(BUILD)/seed$*/$(TOP).routed.json --report $(BUILD)/seed$*/report.json \
	        --sdf $(BUILD)/seed$*/$(TOP).sdf $(PNR_ROUTING) --threads $(ROUTE_THREADS) \
	        -q -l $(BUILD)/seed$*/nextpnr.log
	$(LISTED) pnr --requires $(BUILD)/seed$*/report.json -- python3 scripts/pnr_report.py $(BUILD)/seed$*/report.json
	$(LISTED) pnr --requires $(BUILD)/seed$*/report.json -- \
	    python3 scripts/timing_check.py $(BUILD)/seed$*/report.json --side-seed --markdown $(BUILD)/seed$*/clocks.md
	$(LISTED) pnr --requires $(BUILD)/seed$*/$(TOP).sdf -- \
	    python3 scripts/crossing_paths.py $(BUILD)/seed$*/$(TOP).sdf $(BUILD)/seed$*/$(TOP).routed.json \
	    --markdown $(BUILD)/seed$*/crossings.md
	$(LISTED) pnr --requires $(BUILD)/seed$*/$(TOP).sdf -- \
	    env CLOCK_SKEW_OUT=$(BUILD)/seed$*/clock_skew.txt $(CLOCK_SKEW_RUN) $(BUILD)/seed$*/$(TOP).routed.json
	$(LISTED) pnr --requires $(BUILD)/seed$*/clock_skew.txt -- \
	    python3 scripts/hold_check.py $(BUILD)/seed$*/$(TOP).sdf $(BUILD)/seed$*/$(TOP).routed.json \
	    --skew-file $(BUILD)/seed$*/clock_skew.txt --markdown $(BUILD)/seed$*/hold.md

# Protocol model, outside CI
model:
	command -v rumur >/dev/null || { apt-get update && DEBIAN_FRONTEND=noninteractive apt-get install -y rumur; }
	bash proto/run.sh

clean:
	rm -rf $(BUILD)/stamps $(BUILD)/synth $(BUILD)/pnr $(BUILD)/pack $(BUILD)/pinplan
