# Aniseed heading receiver image

Aniseed is the FPGA image of a four-antenna GPS heading receiver on a Lattice LFE5U-85F, speed grade 8,
in the CABGA381 package. Four front ends deliver 2-bit I and Q at 16.368 MS/s. Twelve host-predicted
satellites per antenna are correlated at 81.84 MHz in 48 channels of seven taps, and four block estimators
at 125 MHz turn every 20 ms segment of 60 epochs into carrier phase, residual frequency and code delay,
which leave over RGMII as UDP datagrams. The host steers every channel with predictions over the same
link, so the image holds no processor. The RTL is SystemVerilog, built with Yosys (read_slang),
nextpnr-ecp5 and ecppack.

## Documents

| Document | Content |
|---|---|
| `doc/datapath.rst` | every data format and arithmetic step, which the model and the RTL share |
| `doc/interface.rst` | ports, register map, UDP services and the outcome of colliding requests |
| `doc/register_protocol.rst` | the model-checked session and replay rule |
| `doc/clocks.rst` | both PLLs, every clock, the reset plan, the sample clock monitors and every crossing |
| `doc/pins.rst` | the frozen pin and bank plan |
| `doc/budgets.rst` | latency, ring deadline, FIFO depths, bandwidth and resources, derived once |
| `doc/design_review.rst` | the review findings, their fixes and the tests that cover them |
| `doc/model.rst` | the bit-exact model and its test cases |
| `runs/` | run records: out-of-context timing per unit, full runs, accuracy, the protocol model |

## Layout

| Folder | Content |
|---|---|
| `rtl/` | the image: `top/` (I/O shell, core, supervisor), `corr/`, `est/`, `net/`, `common/` |
| `constraints/` | the LPF, the port plan and the frozen pin-plan hash |
| `flow/` | file lists, the synthesis script, lint waivers, testbench rules |
| `model/` | the bit-exact model in Python and NumPy, and the case generator |
| `proto/` | the Murphi model of the register protocol |
| `tb/` | the top-level testbench (`tb/top/`) and the unit testbenches (`tb/unit/`) |
| `tests/` | model tests, case definitions (`tests/cases/`), the planted-fault table |
| `scripts/` | pin, flow and crossing checks, the planted-fault runner, table generators |

## Building and testing

The test command is

```
make ci
```

`.ci/run` installs what is missing and calls it. It lints the RTL, checks the flow settings, the pin
plan and the kept register copies, runs the model's tests, the unit testbenches and the short top-level
testbench run, synthesizes the whole design, packs it for the LFE5U-85F CABGA381 with
`nextpnr-ecp5 --pack-only` and checks that every resource fits (`scripts/fit_check.py`), and runs the
planted faults. It took 10 minutes 39 seconds on a clean clone of commit ad24686 on this machine.

Place and route of the whole image takes over an hour, so it runs with the full-size steps, outside CI:

```
make full
```

which runs every top-level case, every unit testbench, the release place and route (seed 4) with the
bitstream, the routed clocks, the crossing report, the per-unit cell counts and the placement picture,
and seeds 1 to 3 side by side with the same reports. The placer is nextpnr's heap placer with the
floorplan of `flow/floorplan.py` (a column per estimator and a region for the correlators), and the
router is router2 with its alternate weights, on two threads. `make model` runs
the Murphi protocol model (it installs the Debian package `rumur` when missing). Build products go to
`build/`, and every stage is redone when the content of its inputs changes.

You need Yosys with read_slang built in, nextpnr-ecp5 0.11 or later, ecppack and the Trellis
database, Verilator 5, Icarus Verilog 12 or later, and Python 3.11 with NumPy and pytest.

## Status

The figures below come from the run records in `runs/`, each of which names its commit. This page was
last brought up to date at the commit that adds `runs/full_run_5c38870.md`.

Met:
- The bit-exact model reaches 0.179 Hz, 2.05 degrees and 0.286 samples RMS at 45 dB-Hz, within 5 % of the
  Cramer-Rao bound, with under 0.01 dB of fixed-point power loss (`runs/accuracy.md`).
- The top-level testbench passes all 13 cases bit-exactly against the model at commit 5c38870, with a
  worst latency of 356.3 µs from last epoch to frame against 0.5 ms (`runs/tb_full.md`).
- The register session rule passes its Murphi model, and the old replay rule fails it (`runs/murphi.md`).
- The pin plan places every port on its site and is frozen (`runs/pinplan.md`).
- Out of context every unit meets its one-third margin: the correlator engine at 130.1 to 131.3 MHz and
  the predictor bank at 129.5 to 139.9 MHz against 109 MHz, the block estimator at 187.3 to 190.8 MHz,
  the FFT at 195.5 to 195.7 MHz and the network unit's sys clock at 169.6 to 183.7 MHz against 167 MHz
  (`runs/ooc_*.md`).
- Nine planted faults are caught, three of them in constraints or flow settings (`runs/mutants.md`).
- CI took 10 minutes 39 seconds on a clean clone of commit ad24686.

Open: the whole image does not complete place and route. At commit 5c38870 it packs to 59,707 logic
cells (71 %), 36,706 flip-flops (44 %), 141 block RAMs and 88 multipliers. With the release floorplan
the placer estimates corr at 74.7 MHz and sys at 80.2 MHz, and in every configuration router2 stalls at
11,000 to 40,000 overused wires (`runs/full_run_5c38870.md`).

## Known issues

1. The whole image does not finish place and route. Router2 falls to between 11,000 and 40,000 overused
   wires within ten iterations and then stalls or grows, router1 keeps most of its arcs queued, and the
   congestion is spread over about 25,000 nets rather than a few (`runs/full_run_5c38870.md`).
   `make full` runs it under a three-hour limit, and `tests/known_misses.tsv` lists the unfinished run,
   so `make full` reports it, the bitstream, the routed clocks, the per-unit counts and the routed
   crossing check as missed instead of failing. No bitstream of the whole image has been packed, and the
   routed crossing report of design review finding DR-10 has not been made.
2. Timing is not closed on the full device. With the release floorplan the placer estimates corr at
   74.7 MHz against 81.84 MHz and sys at 80.2 MHz against 125 MHz (run B6 of
   `runs/full_run_5c38870.md`; 35.6 to 73.4 MHz and 66.9 to 83.9 MHz in the other configurations), so `--timing-allow-fail` is set, and `tests/known_misses.tsv`
   lists both clocks, which `scripts/timing_check.py` holds to that list. Every unit meets its target
   out of context, so the loss comes from routes between distant cells of a unit on a nearly full
   device.
3. The design uses more of the device than the requirements' estimate: 59,707 logic cells against
   55,000 LUTs at commit 5c38870 (`runs/full_run_5c38870.md`). A distributed RAM of 16 by 4 bits takes
   six logic cells, and the correlators hold 1,670 of them. Out of context the network unit takes 3,931
   LUTs against 3,000 (`runs/ooc_net.md`), and the estimator's own logic, without the FFT, 3,247 logic
   cells against an aim of 2,600 (`runs/ooc_estimator.md`).
4. The FFT computes only frames whose inputs 60 to 511 are zero, as the estimator always gives it. A
   nonzero input there stops the simulation, but in hardware it would give wrong bins without a flag.
   The twiddle multipliers no longer clamp, because no product of such a frame reaches the clamp. That
   bound is argued by hand and checked in simulation, not proved, and the planted asymmetric-clamp fault
   of the FFT reference can no longer be shown failing with such frames.
5. The register copies that bound the fan-out in the correlator engines and the predictor bank are kept
   by `(* keep *)` on their `always_ff` blocks, and `scripts/check_copies.py` counts them in CI (1,150 and
   51). Whether they shorten the routes on the full device is not shown, because no run has finished.
6. The predictor ring stands still in the first sample period after the stream starts, so a commit or
   status read waiting then is taken one sample later. A reset of the sample side alone would shift the
   ring's turns; the clock supervisor never resets it alone.
7. The SDRAM snapshot controller and the capture read-out are not built. The SDRAM pins idle with CKE low
   and CS_n high, accesses to 0x20000 to 0x2FFFF get bus error, and requests to UDP port 7001 are dropped.
   The I/O timing budget shows that read data must be captured on the shifted SDRAM clock, which the I/O
   shell does not do yet.
8. The front-end configuration SPI master and the PPS unit are not built. Their outputs idle and `pps_in`
   is not used.
9. The RGMII receive path fails hold by 1.5 ns on assumed figures (`doc/io_timing.rst`). No input delay
   is built.
10. The PHY part is not named in the requirements, so the MDIO start-up table is empty and the PHY's
    receive delay must come from its straps.
11. No top-level test crosses the epoch-count wrap, because the image has no way to preset the count. The
    wrap is tested in the model's unit tests and in the predictor side's unit testbench through a
    testbench-only parameter. The segment-number wrap of an update's start segment is not tested.
12. The corr register slave resets the shadow sets on a corr reset, where the architecture kept stored
    predictions. After a restart the host writes the predictions again.
13. The 36-bit ring and spectrum RAMs rely on nextpnr's mapping of a 36-bit DP16KD to the
    pseudo-dual-port mode. The bit order of that mode is not checked on hardware.
14. The PLL loop filter settings are the values of the Trellis PLL calculator, not derived for these
    dividers, and no lock has been seen on hardware.
15. No simulation of the synthesized netlist is run, and the line coverage of the testbench is not
    measured. The estimator's unit testbench does not run under Icarus, so its hold checks have fired
    only in Verilator.
16. Records after a corr restart whose windows reach ring epochs of the earlier run are compared only in
    their identity, timestamp and flag fields, because the model starts from an empty ring.
17. The drifting-clock cases exercise the crossings only: their data is identical to the cases without
    drift.
18. `.ci/run` installs Debian's packages for a missing tool, but Debian's Yosys lacks read_slang, so CI
    needs a machine that has the tools this one has.
19. The planted fault M2 is equivalent (`runs/mutants.md`), shown by argument; its induction proof did not
    finish.
20. Six model tests that generate a whole case are skipped unless `MODEL_ALL_CASES=1` is set, to keep CI
    short. CI generates only the cases of the short top-level run, and `make full` generates every case
    for the top-level testbench, but without the checks of those model tests.
