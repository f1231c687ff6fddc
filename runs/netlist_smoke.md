# Smoke test on the synthesized netlist

`make netlist-smoke` simulates the netlist that nextpnr reads, `build/synth/aniseed_top.json` as the
carry trim, the carry fold and the global reset step of `make synth` leave it. Yosys writes it as Verilog
(`read_json`, `write_verilog -noattr`), and `tb/netlist/netlist_core.sv` holds it in a module with the
ports of `aniseed_core`, so the top-level harness of `tb/top` drives it unchanged apart from two blocks
under `ANISEED_NETLIST`. Verilator 5.046 builds the harness with `tb/netlist/build.sh`, and
`tb/top/run_cases.py` runs the `smoke` and `access_at_reset` cases. The smoke case compares every
measurement record, every ring epoch and every register read with the model, bit for bit, as in the RTL
build.

The netlist is the synthesis of the RTL of commit d67a32e (its synth stamp matches those sources). The
RTL has since changed only inside `ifndef SYNTHESIS`, which still makes `make synth` run again, so the
runs below used `make -o synth` to keep the shared synthesis. The harness, wrapper and scripts are those
of commit 74cfe00.

## Release two, netlist of e1ace0d, commit 066e48b

The make full of e1ace0d (`runs/full_run_e1ace0d.md`) built its netlist bench with a probe that looked
for the supervisor's settle counter at a fixed source line, which e1ace0d had moved, so `access_at_reset`
failed 3 of its 28 checks, and its smoke case and spoiled netlist did not finish. Commit aa14685 takes the
line from the RTL. A clean clone of 066e48b, with the make full's synthesis in its build folder (same
input content, so not redone), ran `make -k netlist-smoke netlist-spoiled NETLIST_COMPILE_JOBS=6` from
04:52, and the make was stopped by hand once both cases ran, so that its spoiled step would not start
after them; the cases ran to their end. The netlist verilated in 768 s and compiled in 1,208 s, and both
cases passed.

```
[access_at_reset]      settle count ends at 124999; bridge release 0.064 us after it; request reaches the bridge 1.256 us after it is queued
[access_at_reset]      attempt 1: the read reached the bridge 0.0 ns after it saw the corr reset end, ok
[access_at_reset] tb_top: 23090.5 us simulated in 4670.8 s, 4.9 us per second, 12108749 evaluations
[access_at_reset] 28 passed, 0 failed
[smoke]      worst latency from last epoch to preamble: 42.3 us over 56 records (limit 500.0 us)
[smoke] ok   ring: 1024 of 1024 model epochs found, 1024 bit-exact, 0 never found
[smoke] tb_top: 77636.5 us simulated in 10579.1 s, 7.3 us per second, 40729955 evaluations
[smoke] 1245 passed, 0 failed
2 cases passed, 0 listed misses, 0 failed in 10585 s
```

Every record of the smoke case (56 required, 60 received) was bit-exact against the model. The RTL run
of `access_at_reset` counts the same 28 checks at e1ace0d.

The steps of `make netlist-negative` ran by hand on the same netlist, with the spoiled netlist built on 6
jobs and 4 model threads into a folder of its own, beside the smoke test:

```
spoil: core.estimators[0].estimator.post.cordic.x_addend_TRELLIS_FF_Q_DI_LUT4_Z INIT 606f -> 9f90 (candidate 0 of 41)
[smoke] FAIL record channel 2 epoch 1 arming 1: phase baa4 (expected dd54), code ratio 18 (expected 1011)
[smoke] FAIL record channel 1 epoch 2 arming 1: phase ca80 (expected e5a2)
[smoke] FAIL record channel 0 epoch 3 arming 1: phase 8d7b (expected b32b), code ratio fff4 (expected 44f)
[smoke] tb_top: 77636.5 us simulated in 5457.1 s, 14.2 us per second, 40729955 evaluations
[smoke] 1231 passed, 14 failed
```

The spoiled netlist fails 14 checks of the smoke case on estimator 0's records, as many as on the
netlist of c24b8c2, with the same first three lines, so the step's `grep "^FAIL record channel"` finds its lines. The four model threads ran about
1.4 times as fast as one while the load was comparable (11.8 against 8.3 µs per second over the same half
hour); the flow keeps one. Since these runs the flow gives the netlist cases 21,600 s of wall time and
runs the spoiled netlist beside the smoke test (`flow/netlist.mk`); that order has not run in a `make full`.

## Release two, commit c24b8c2

`make netlist-smoke` ran in the `make -k full` of c24b8c2 (`runs/full_run_c24b8c2.md`), from a clean
clone, on the netlist that nextpnr reads for the committed seed. It holds 49,209 TRELLIS_FF, 33,516 LUT4,
8,538 CCU2C, 1,853 TRELLIS_DPR16X4, 185 DP16KD, 88 MULT18X18D, 33 $_TBUF_, 7 ODDRX1F, 5 IDDRX1F, 5
DELAYG, 2 EHXPLLL and 2 DCCA, with record format version 2, the ring RAMs as DP16KD instances read
through their output registers (simulated only here, with the bench's DP16KD model in its `OUTREG`
mode), the register slave's DECODE-stage reads and the divider's two-clock steps. Both cases passed:

```
[access_at_reset] 29 passed, 0 failed
[smoke] tb_top: 77636.4 us simulated in 4433.2 s, 17.5 us per second, 40729925 evaluations
[smoke] 1245 passed, 0 failed
2 cases passed, 0 listed misses, 0 failed in 4435 s
```

Every record of the smoke case (56 required, 60 received) was bit-exact against the model, worst latency
42.3 us, and every ring scan found the model's 1,024 epochs bit-exact.

`make netlist-negative` (the step `netlist-spoiled` of `make full`) could not run in that run: its LUT,
the first under `core.estimators[0].estimator.post.cordic.z_addend`, no longer exists since release two
made the CORDIC serial, and `tb/netlist/spoil_lut.py` stopped:

```
spoil: 0 LUTs under core.estimators[0].estimator.post.cordic.z_addend, none at index 0
```

The target is now the first LUT of the CORDIC's x addend in estimator 0 (`flow/netlist.mk`). The same
steps as `make netlist-negative` ran by hand on the netlist of that run with the new target, compiled
with 8 jobs where the flow gives 4:

```
spoil: core.estimators[0].estimator.post.cordic.x_addend_TRELLIS_FF_Q_DI_LUT4_Z INIT 606f -> 9f90 (candidate 0 of 41)
[smoke] FAIL record channel 2 epoch 1 arming 1: phase baa4 (expected dd54), code ratio 18 (expected 1011)
[smoke] FAIL record channel 1 epoch 2 arming 1: phase ca80 (expected e5a2)
[smoke] FAIL record channel 0 epoch 3 arming 1: phase 8d7b (expected b32b), code ratio fff4 (expected 44f)
0 cases passed, 0 listed misses, 1 failed in 4145 s
```

The spoiled netlist fails the smoke case on the records of estimator 0, the three above being the first
of them, as the step expects: the smoke case ended with 1,231 checks passed and 14 failed, and
`grep "^FAIL record channel"` finds these lines in its log.

The sections below describe the netlist of d67a32e unless they name another.

## Release two, tree of f1be6d5

`make netlist-smoke` ran on the working tree of commit f1be6d5, whose RTL is that of 9e5ea8f, after the
probes of the dropped-record case were mapped, and passed both cases (smoke 1,245 checks in 4,245.7 s,
access at reset 29). The spoiled netlist was not run on it.

## Cell models

| Cell | Count | Model |
|---|---|---|
| TRELLIS_FF | 45,148 | Yosys `cells_sim.v` |
| LUT4 | 32,051 | Yosys `cells_sim.v` |
| CCU2C | 8,164 | Yosys `cells_sim.v` (`ccu2c_sim.vh`) |
| TRELLIS_DPR16X4 | 1,785 | Yosys `cells_sim.v` |
| DP16KD | 185 | bench model |
| MULT18X18D | 88 | bench model |
| $_TBUF_ | 33 | Yosys `simcells.v` |
| ODDRX1F | 7 | bench model |
| IDDRX1F | 5 | bench model |
| DELAYG | 5 | bench model, no delay |
| EHXPLLL | 2 | bench stand-in that passes the bench's clocks and lock inputs |
| DCCA | 2 | bench model |

The Yosys models are read where Yosys 0.69 installs them (`yosys-config --datdir`). Its `cells_sim.v`
declares DP16KD with its parameters but no behaviour, like `cells_bb.v`, so the block RAM needs a bench
model as well. The bench models are in `tb/netlist/bench_cells.sv`. Each covers only the configurations
that this netlist uses and stops the elaboration on any other: DP16KD in 9-bit true dual-port mode and in
the 36-bit pseudo-dual-port hookup of Yosys, MULT18X18D with input and output registers on clock 0, and
the two PLL configurations of the image. These seven cell types are checked only against the bench's own
models, never against a vendor or Yosys model.

## Pins and core ports

The I/O shell adds registers between the pins and the core, which the core's ports do not have. The
wrapper and the harness take them into account as follows.

| Interface | Netlist build |
|---|---|
| Front-end data | The shell registers the pins once more, so the bench presents each sample word one sample edge before the FIFO write that takes it. |
| RGMII transmit | The wrapper rebuilds each byte from the ODDRX1F pins, 2 sys clocks (16 ns) after the core sent it. |
| RGMII receive | The wrapper drives each byte onto the DDR pins, and the core takes it 3 rx clocks (24 ns) after the driver set it. |
| SDRAM | Commands, data and the DQ enables reach the model one sdram clock after the core's outputs, and read data passes the falling-edge capture and the read register, so the SDRAM model's latency from READ to the core is 3 clocks instead of 6. |
| DQ and MDIO | The image's tristate buffers share the pins with the bench, which drives them while the image does not. All 32 DQ enable registers take one input on one clock, which `tb/netlist/probes.py` checks, so the first stands for the bus. |
| PLLs | The stand-in passes the bench's corr, sys and sdram clocks and its lock inputs on, and the wrapper reads the PLL resets on the core's nets. tx90 carries the sys clock, and nothing reads the forwarded TXC. |

## Internal signals

The harness reads internal signals of the core (sample count, FIFO write, resets, bridge state, ring
RAM contents). `tb/netlist/probes.py` maps each of the macros of `tb/top/signals.py` to a netlist net,
checks that every bit of it is driven, and writes the probes of the wrapper and the `signals.h` of the
netlist build. The ring checks read the 72 ring DP16KD stores of the bench model. The supervisor's
settle counter keeps no name after synthesis, so the script finds its 17 flip-flops through the carry
chain that adds them.

A macro without a net calls a stand-in that fails the case on its first use, with the reason below.
None of them is read by the two cases of this run.

| Macro | Reason |
|---|---|
| RST_SYS, RST_RX, RST_SDRAM force enable and value | the netlist build forces no reset net |
| QUEUE_PENDING | the measurement queue's pending count keeps no net name |
| SAMPLE_FIFO_WRITE_POINTER, SAMPLE_FIFO_READ_POINTER | bits 0 to 2 keep their name only on undriven wires |
| FRAME_WRITE_POINTER | bit 12 keeps its name only on an undriven wire |

The reset cases read these macros, so they cannot run on the netlist. `reset_rx_alone` stops at once
with `FAIL QUEUE_PENDING is not mapped in the netlist build (...)`.

## Results

The first run of `access_at_reset` failed two checks:

```
[access_at_reset]      settle count ends at 124999; bridge release -11502.008 us after it; request reaches the bridge 1.258 us after it is queued
[access_at_reset] FAIL attempt 1: corr is not settling in time to aim a read at its release
[access_at_reset] FAIL a read reached the corr bridge in the first sys cycle after the corr reset ended
```

The probe of the corr bridge's `target_in_reset` read a wire that nothing drives. Yosys keeps the
name of `reset_chain[1]` on a dangling wire after it maps the flip-flop, so the probe read 0 from the
start and the case never saw the bridge leave reset. The script now refuses any net with an undriven
bit, and takes the bridges' `target_in_reset` from the flip-flop that `reset_chain[0]` feeds. The same
check found the three unmapped FIFO pointers of the table above, which only the reset cases read.

| Case | Run | Result | Passed | Failed | Simulated | Wall | Speed |
|---|---|---|---|---|---|---|---|
| smoke | RTL, `make tb-smoke`, 6acce4a | pass | 1,245 | 0 | 67.15 ms | 87 s | 772 µs/s |
| smoke | netlist, before the fix | pass | 1,245 | 0 | 77.64 ms | 4,256 s | 18.2 µs/s |
| access_at_reset | netlist, before the fix | FAIL | 25 | 2 | 23.06 ms | 1,287 s | 17.9 µs/s |
| smoke | netlist, after the fix | not finished | | | | | |
| access_at_reset | netlist, after the fix, release run of 74cfe00 | pass | 29 | 0 | | | |

The netlist's smoke case matched all 56 records (8 of them valid) and all 1,024 ring epochs bit for bit,
every one of the 1,080,288 samples that corr read, every register read of the case and all 163 frames.
The worst latency from last epoch to preamble was 39.5 µs, where the RTL build gives 39.4 µs, because
the transmit path of the wrapper is 16 ns longer. The netlist's power-on count is the image's own, 262,144
ref clocks (10.5 ms), where the RTL build uses 64, so the case simulates 10.5 ms more.

## Spoiled netlist

`make netlist-negative` inverts one LUT of a copy of the netlist (`tb/netlist/spoil_lut.py`), builds it
and runs the smoke case, which must fail on a record:

```
spoil: core.estimators[0].estimator.post.cordic.z_addend_TRELLIS_FF_Q_DI_LUT4_Z INIT e1f0 -> 1e0f (candidate 0 of 14)
[smoke] FAIL record channel 2 epoch 1 arming 1: phase 554 (expected dd54)
```

The spoil above was run once, before the probe fix. The fix changes only which nets the probes read, not
the netlist or its records, and `make netlist-negative` was not run again after it.

The smoke case after the fix and the timing columns of `access_at_reset` were in the build folder of the
release run of 74cfe00, whose machine was shut down before the smoke case ended, and are not kept.

## Build and speed

Verilator turns 193 MB of Verilog (the netlist is 67 MB) into 199 MB of C++ in 146 files, in 260 to
310 s and 4.8 GB. The C++ took 128 s at `-O1` on 4 jobs and 566 to 878 s at `-O2` on 3 or 4 jobs, with
the machine shared. The speeds below come from 60 s runs of the same case start, each beside other jobs.

| C++ level | Model threads | Speed |
|---|---|---|
| -O1 | 1 | 15.4 µs/s |
| -O2 | 1 | 19.7 µs/s |
| -O2 | 3 | 29.7 µs/s |

The flow builds at `-O2` with one model thread and runs the two cases side by side
(`NETLIST_THREADS`, `NETLIST_JOBS`), so it takes 2 cores while they run.

## Not run or not checked

- Every other top-level case. The reset cases need the unmapped signals above.
- The seven bench-modelled cell types, which are checked against nothing but this bench. In particular
  the DP16KD model reads the old word when one clock edge reads and writes one address, which the device
  leaves undefined, and nothing checks how nextpnr maps the 36-bit DP16KD to the pseudo-dual-port mode.
- Timing. The run is cycle-based with ideal clocks, so no routed delay, clock skew or crossing window
  is simulated, and DELAYG delays nothing.
- Inputs tied to x, such as those of the carry halves that the fold leaves free, simulate as 0
  (`--x-assign fast`), as in the RTL build.
- The receive path of `access_at_reset` reaches the core 3 rx clocks after the first cycle after the
  resets end, so its open request no longer tests that cycle at the core's port.
- The routed netlist, whose packing is nextpnr's own.

## Release run

`make netlist-smoke` ran in the release run of commit f1752d9 (`runs/release_1_0.md`), after the probe fix:

| Case | Result | Passed | Failed | Simulated | Wall | Speed |
|---|---|---|---|---|---|---|
| smoke | pass | 1,245 | 0 | 77.64 ms | 3,737 s | 20.8 µs/s |
| access_at_reset | pass | 29 | 0 | 24.16 ms | 1,212 s | 19.9 µs/s |

The smoke case matched every record, ring epoch, sample and register read bit for bit, with a worst
latency of 39.5 µs. `make netlist-negative` was not run on this commit.
