# Line coverage of the top-level testbench

The requirements' sign-off asks that the top-level testbench cover 90 % of the RTL's lines. `make coverage`
measures this with Verilator's line coverage. It builds a second binary of the testbench with
`--coverage-line` into `build/tb_cov/`, leaving the `tb-build` binary as it is, runs every case of `tb-full`
with it, eight side by side, and merges the data of the cases with `verilator_coverage --write`.
`scripts/coverage_report.py` then writes the tables (`build/tb_cov/coverage.md`) and every missed line with its
text (`build/tb_cov/uncovered.txt`). It fails on a missing or truncated case file, a line it cannot parse, a
merge that is not the sum of the case files, no measured line, and a total under 90 %.

A source line counts when a Verilator line or branch point names it. Those are the statements of always
blocks and functions, case arms and if and else bodies, while continuous assignments and instances carry no
point. A line is covered when any instance executes it in any case. Verilator merges the instances of a module
in a generate loop into one point, so the four estimators, for example, are not told apart.

## Run

The run used commit d67a32e, exported with `git archive` into `build/tb_cov/tree`, with `flow/coverage.mk`, its
`include` line and the guarded lines of `tb/top/main.cpp` laid over it, because the working tree held other
changes. It ran the steps of the target one by one (Verilator 5.046, one thread per case, beside other jobs):

```
make coverage-build BUILD=$PWD/build/tb_cov/d67a32e
ANISEED_COVERAGE_DIR=$PWD/build/tb_cov/d67a32e/tb_cov/data python3 tb/top/run_cases.py \
    --binary build/tb_cov/d67a32e/tb_cov/obj/Vaniseed_core --cases build/tb_cov/d67a32e/tb_cov/cases \
    --logs build/tb_cov/d67a32e/tb_cov/logs --wall-limit 9000 --jobs 8 --quiet fe_statistics smoke ... epoch_wrap_top
verilator_coverage --write build/tb_cov/d67a32e/tb_cov/merged.dat build/tb_cov/d67a32e/tb_cov/data/*.dat
python3 scripts/coverage_report.py build/tb_cov/d67a32e/tb_cov/merged.dat --data build/tb_cov/d67a32e/tb_cov/data \
    --cases fe_statistics smoke ... epoch_wrap_top --sources build/tb_cov/d67a32e/tb_cov/rtl_files.f \
    --lists flow/rtl*.f --commit d67a32e --markdown ... --uncovered ...
```

The build took 29 minutes, almost all of it the C++ compile on eight jobs. All 35 cases passed with the check
counts of `tb-full`, in 4,664 s of wall time that the statistics case alone sets. The other cases ran at 213 to
348 µs of simulated time per second, about a third of the speed that `runs/tb_full.md` gives for the plain
binary, and were done after 23 minutes. The merge and the report took under a second. Up to commit 844e17c
the RTL changed only by a simulation check inside `ifndef SYNTHESIS` in `corr_subsystem.sv` and a
package-qualified constant in one port connection of `register_service.sv`, so the synthesizable lines
measured here are those of 844e17c.

```
coverage: 35 case files agree with the merge
coverage: 263 simulation-only lines excluded
Total: 5,036 of 5,202 lines covered (96.8 %) in 60 files over 35 cases at commit d67a32e, target 90 % met
```

## Result

The total is 96.8 % against the target of 90 %.

| Unit | Files | Lines | Covered | Missed | Coverage |
|---|---|---|---|---|---|
| Front-end capture and blanking | 2 | 137 | 133 | 4 | 97.1 % |
| Front-end statistics | 1 | 100 | 100 | 0 | 100.0 % |
| Satellite predictors | 3 | 298 | 285 | 13 | 95.6 % |
| Corr registers | 1 | 309 | 266 | 43 | 86.1 % |
| Correlator engines | 3 | 273 | 264 | 9 | 96.7 % |
| History rings and event FIFOs | 3 | 166 | 164 | 2 | 98.8 % |
| Corr subsystem | 1 | 5 | 5 | 0 | 100.0 % |
| Block estimators | 11 | 889 | 876 | 13 | 98.5 % |
| FFT | 8 | 547 | 543 | 4 | 99.3 % |
| Network unit | 15 | 1,615 | 1,561 | 54 | 96.7 % |
| SPI master | 1 | 39 | 39 | 0 | 100.0 % |
| SDRAM snapshot | 5 | 666 | 642 | 24 | 96.4 % |
| PPS unit | 1 | 67 | 67 | 0 | 100.0 % |
| Clock supervisor | 1 | 53 | 53 | 0 | 100.0 % |
| Core top level | 1 | 4 | 4 | 0 | 100.0 % |
| Common cells | 3 | 34 | 34 | 0 | 100.0 % |

| File | Unit | Lines | Covered | Missed | Coverage |
|---|---|---|---|---|---|
| `common/register_slice.sv` | Common cells | 25 | 25 | 0 | 100.0 % |
| `common/reset_sync.sv` | Common cells | 5 | 5 | 0 | 100.0 % |
| `common/sync_bit.sv` | Common cells | 4 | 4 | 0 | 100.0 % |
| `corr/blanking.sv` | Front-end capture and blanking | 13 | 13 | 0 | 100.0 % |
| `corr/ca_code.sv` | Satellite predictors | 35 | 29 | 6 | 82.9 % |
| `corr/corr_registers.sv` | Corr registers | 309 | 266 | 43 | 86.1 % |
| `corr/corr_subsystem.sv` | Corr subsystem | 5 | 5 | 0 | 100.0 % |
| `corr/correlator_array.sv` | Correlator engines | 19 | 19 | 0 | 100.0 % |
| `corr/correlator_engine.sv` | Correlator engines | 225 | 218 | 7 | 96.9 % |
| `corr/dump_fifo.sv` | Correlator engines | 29 | 27 | 2 | 93.1 % |
| `corr/event_fifo.sv` | History rings and event FIFOs | 54 | 52 | 2 | 96.3 % |
| `corr/fe_statistics.sv` | Front-end statistics | 100 | 100 | 0 | 100.0 % |
| `corr/history_rings.sv` | History rings and event FIFOs | 30 | 30 | 0 | 100.0 % |
| `corr/pps_unit.sv` | PPS unit | 67 | 67 | 0 | 100.0 % |
| `corr/predictor.sv` | Satellite predictors | 172 | 165 | 7 | 95.9 % |
| `corr/predictor_bank.sv` | Satellite predictors | 91 | 91 | 0 | 100.0 % |
| `corr/ring_writer.sv` | History rings and event FIFOs | 82 | 82 | 0 | 100.0 % |
| `corr/sample_capture.sv` | Front-end capture and blanking | 124 | 120 | 4 | 96.8 % |
| `est/block_estimator.sv` | Block estimators | 7 | 7 | 0 | 100.0 % |
| `est/cordic_vector.sv` | Block estimators | 73 | 73 | 0 | 100.0 % |
| `est/divider.sv` | Block estimators | 27 | 27 | 0 | 100.0 % |
| `est/estimator_feed.sv` | Block estimators | 114 | 112 | 2 | 98.2 % |
| `est/estimator_loader.sv` | Block estimators | 211 | 206 | 5 | 97.6 % |
| `est/estimator_phasor_table.sv` | Block estimators | 151 | 148 | 3 | 98.0 % |
| `est/estimator_post.sv` | Block estimators | 132 | 129 | 3 | 97.7 % |
| `est/estimator_spectrum.sv` | Block estimators | 129 | 129 | 0 | 100.0 % |
| `est/estimator_spectrum_bank.sv` | Block estimators | 0 | 0 | 0 | all excluded |
| `est/estimator_wipe.sv` | Block estimators | 32 | 32 | 0 | 100.0 % |
| `est/fft512.sv` | FFT | 55 | 55 | 0 | 100.0 % |
| `est/fft_butterfly.sv` | FFT | 45 | 45 | 0 | 100.0 % |
| `est/fft_multiplier.sv` | FFT | 0 | 0 | 0 | all excluded |
| `est/fft_twiddle.sv` | FFT | 17 | 17 | 0 | 100.0 % |
| `est/fft_twiddle_rom_128.sv` | FFT | 134 | 133 | 1 | 99.3 % |
| `est/fft_twiddle_rom_32.sv` | FFT | 20 | 19 | 1 | 95.0 % |
| `est/fft_twiddle_rom_512.sv` | FFT | 262 | 261 | 1 | 99.6 % |
| `est/fft_twiddle_rom_8.sv` | FFT | 14 | 13 | 1 | 92.9 % |
| `est/record_reader.sv` | Block estimators | 13 | 13 | 0 | 100.0 % |
| `net/bus_bridge.sv` | Network unit | 85 | 84 | 1 | 98.8 % |
| `net/fe_spi_master.sv` | SPI master | 39 | 39 | 0 | 100.0 % |
| `net/frame_fifo.sv` | Network unit | 97 | 95 | 2 | 97.9 % |
| `net/icmp_echo.sv` | Network unit | 26 | 26 | 0 | 100.0 % |
| `net/mdio_master.sv` | Network unit | 109 | 104 | 5 | 95.4 % |
| `net/measurement_queue.sv` | Network unit | 127 | 127 | 0 | 100.0 % |
| `net/net_ram.sv` | Network unit | 0 | 0 | 0 | all excluded |
| `net/net_subsystem.sv` | Network unit | 7 | 7 | 0 | 100.0 % |
| `net/readout_service.sv` | Network unit | 141 | 141 | 0 | 100.0 % |
| `net/register_decode.sv` | Network unit | 22 | 22 | 0 | 100.0 % |
| `net/register_service.sv` | Network unit | 182 | 179 | 3 | 98.4 % |
| `net/rgmii_receive.sv` | Network unit | 74 | 57 | 17 | 77.0 % |
| `net/rgmii_transmit.sv` | Network unit | 61 | 60 | 1 | 98.4 % |
| `net/rx_parser.sv` | Network unit | 359 | 345 | 14 | 96.1 % |
| `net/sys_registers.sv` | Network unit | 103 | 93 | 10 | 90.3 % |
| `net/tx_framer.sv` | Network unit | 222 | 221 | 1 | 99.5 % |
| `sdram/capture_control.sv` | SDRAM snapshot | 238 | 227 | 11 | 95.4 % |
| `sdram/capture_fifo.sv` | SDRAM snapshot | 32 | 32 | 0 | 100.0 % |
| `sdram/capture_packer.sv` | SDRAM snapshot | 59 | 53 | 6 | 89.8 % |
| `sdram/readout_port.sv` | SDRAM snapshot | 71 | 70 | 1 | 98.6 % |
| `sdram/sdram_engine.sv` | SDRAM snapshot | 266 | 260 | 6 | 97.7 % |
| `top/aniseed_core.sv` | Core top level | 4 | 4 | 0 | 100.0 % |
| `top/clock_supervisor.sv` | Clock supervisor | 53 | 53 | 0 | 100.0 % |

The three files marked all excluded hold only the simulation models of their primitives. Four sources carry no
point at all: the two packages, the blackbox declaration of the DP16KD primitive, and `sdram_snapshot.sv`,
which holds only instances and assignments.

## Excluded lines

Only lines that synthesis never reads are left out. Verilator puts no point on an assertion or a `$error`
line itself, only on the always block and the `if` around it, so those lines are excluded as checker logic.

| Kind | Reason | Lines |
|---|---|---|
| checker logic inside `ifndef SYNTHESIS` | the simulation checks and the state they keep, which synthesis does not read | 248 |
| `else` branch of `ifdef SYNTHESIS` | the RAM and multiplier models of `net_ram.sv`, `estimator_spectrum_bank.sv` and `fft_multiplier.sv`, whose primitives synthesis instantiates instead | 15 |
| assertion or `$display`, `$error`, `$fatal`, inside or outside a guard | no point of their own | 0 |

The I/O shell `aniseed_top.sv` is outside the testbench, which drives `aniseed_core`. Its five always blocks
hold about 13 lines of pin registers. Counted as missed, they would bring the total to 96.6 %.

## Missed lines

| Kind of missed line | Lines |
|---|---|
| reachable by a new top-level case | 117 |
| reachable only with the sdram clock stopped for over 62 µs during a capture, or at one sys clock in 2^32 | 10 |
| reached by no legal input: default arms of state machines and fully decoded tables, sticky data path faults | 27 |
| no input found: the clamp of the early-late ratio, which needs one magnitude to be exactly zero | 1 |
| executed, but never counted by Verilator | 11 |

No case reads a slot's shadow register back, cancels or disarms a slot, or has a slot access refused for a
pending commit or a bad set. No case drops a sample clock edge on its own: `clock_glitch` drops its edge 50
samples after the extra one, when the corr reset from the extra edge already holds the edge monitor, so the
missing-edge check has not run. No frame has a bad preamble, RX_ER or more than 1,519 bytes, and no frame
fails the EtherType, ARP field, ARP target, IPv4 header, length, fragment, protocol or ICMP type checks. No
epoch saturates, and PRNs 13, 16, 24, 25, 28 and 30 are never armed.

Verilator 5.046 never counts a case arm or an `if` body that is a `return` statement. A module of one such
function, built with `--coverage-line` and clocked 16 times, reported 0 for every arm and 16 for the block
around them. The seven return arms of `shadow_default` and `shadow_mask` in `corr_registers.sv` and four in
`mdio_master.sv` are counted as missed for that reason. Counted as covered, they would bring the total to
97.0 %.

The four twiddle ROMs and the phasor table are case tables of one line per word, 581 lines of which 574 are
covered. Without them the total is 96.6 % (4,462 of 4,621).

## Checks of the report

`test_coverage_report_fails_on_bad_data_and_a_shortfall` in `tests/test_flow_scripts.py`, which
`make test-model` runs, feeds the script a small source and made-up data. It requires a failure with the
script's own message for a truncated case file, a case file with a point too few, a missing case file, an
unparsed line, a merge that is not the sum, files without points and a total of 33.3 %. With each of the
truncation, point-count, sum and target checks taken out of the script in turn, the test failed. On the real
data, a copy of `fe_spi.dat` cut after 300,000 bytes failed the script:

```
FAIL coverage: build/tb_cov/scratch/bad/fe_spi.dat ends inside a line, so it is truncated
```

`make coverage BUILD=build/tb_cov/mk TB_FULL_CASES="fe_spi sdram_model pps capture_register"` ran the target
itself end to end on the working tree over commit 4916fc0, in 29 minutes of build and 26 s of cases. It merged
the four cases, wrote the tables and failed on the shortfall, as it must:

```
Total: 3,574 of 5,202 lines covered (68.7 %) in 60 files over 4 cases at commit 4916fc0, target 90 % MISSED
FAIL coverage: 68.7 % is under the target of 90 %
```

## Not run

The figures of this record come from the steps above, run one by one, and not from one `make coverage` over
all 35 cases. Like `tb-build`, the coverage build is redone in full when a source of the testbench changes,
so plan about 30 minutes of build and 80 minutes of cases on eight cores.

The unit testbenches were not measured. Only line coverage was taken, so a covered `if` line says nothing
about the conditions that reached it, and there is no toggle or expression coverage. The sticky data path
faults (the dump overrun and the dump and event FIFO overflows) are synthesizable lines that nothing in the
image reads, and they are counted.

## Release run

`make coverage` ran in the release run of commit f1752d9 (`runs/release_1_0.md`), over all 37 cases of
`tb-full`, with the same exclusions:

```
Total: 5,092 of 5,216 lines covered (97.6 %) in 60 files over 37 cases at commit f1752d9, target 90 % met
```

## Release two, commit 066e48b

The `make -k full` of e1ace0d (`runs/full_run_e1ace0d.md`) stopped `fe_statistics` at its wall limit of
9,000 s, at 906.6 ms of its 1 s, under a load average of 18. `make coverage COV_JOBS=6` then ran on a
clean clone of 066e48b, whose RTL and top-level testbench are those of e1ace0d, beside the netlist runs,
the four-state run and one place and route (load average 4 to 21). Every case passed but the listed
miss, and `fe_statistics` took 8,565 s of its 9,000 s, at 118 µs of simulated time per second:

```
fe_statistics                 pass        91       0       1006.77    8565    118
48 cases passed, 1 listed misses, 0 failed in 8565 s
coverage: 326 simulation-only lines excluded
Total: 5,512 of 5,630 lines covered (97.9 %) in 62 files over 49 cases at commit 066e48b, target 90 % met
```

The unit table is that of c24b8c2 below, line for line: the synchronizers of e1ace0d are instances,
which carry no line. Two simulation-only lines more than at c24b8c2 are excluded; which ones was not
listed. With
435 s left at that load, `flow/coverage.mk` now gives the cases 14,400 s.

## Release two run

`make coverage` ran in the `make -k full` of commit c24b8c2 (`runs/full_run_c24b8c2.md`), over all 49
cases of `tb-full`, from a clean clone, with 324 simulation-only lines excluded. The corr register slave
gained 21 lines and the estimators 9 with the DECODE-stage reads and the divider's two-clock steps of
3a9f4ad, all covered but the 8 corr register lines and 15 estimator lines missed as before. The missed
lines were not classified again as above, which describes the run of d67a32e. The run of 9e5ea8f gave
5,482 of 5,600 lines (97.9 %).

```
Total: 5,512 of 5,630 lines covered (97.9 %) in 62 files over 49 cases at commit c24b8c2, target 90 % met
```

| Unit | Files | Lines | Covered | Missed | Coverage |
|---|---|---|---|---|---|
| Front-end capture and blanking | 2 | 137 | 135 | 2 | 98.5 % |
| Front-end statistics | 1 | 100 | 100 | 0 | 100.0 % |
| Satellite predictors | 3 | 298 | 298 | 0 | 100.0 % |
| Corr registers | 1 | 331 | 323 | 8 | 97.6 % |
| Correlator engines | 3 | 273 | 264 | 9 | 96.7 % |
| History rings and event FIFOs | 3 | 172 | 170 | 2 | 98.8 % |
| Corr subsystem | 1 | 5 | 5 | 0 | 100.0 % |
| Block estimators | 13 | 1,230 | 1,215 | 15 | 98.8 % |
| FFT | 8 | 547 | 543 | 4 | 99.3 % |
| Network unit | 15 | 1,649 | 1,595 | 54 | 96.7 % |
| SPI master | 1 | 53 | 53 | 0 | 100.0 % |
| SDRAM snapshot | 5 | 666 | 642 | 24 | 96.4 % |
| PPS unit | 1 | 67 | 67 | 0 | 100.0 % |
| Clock supervisor | 1 | 53 | 53 | 0 | 100.0 % |
| Core top level | 1 | 4 | 4 | 0 | 100.0 % |
| Common cells | 3 | 45 | 45 | 0 | 100.0 % |
