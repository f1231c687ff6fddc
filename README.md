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

`.ci/run` installs what is missing and calls it. It lints the RTL, checks the flow settings and the pin
plan, runs the model's tests, the unit testbenches and the short top-level testbench run, synthesizes the
whole design, places and routes it, packs the bitstream, checks the routed clock crossings, and runs the
planted faults.

The full-size runs, outside CI, are

```
make full
```

which runs every top-level case, every unit testbench, place and route on four seeds side by side, the
crossing report of each, and the placement picture. `make model` runs the Murphi protocol model (it
installs the Debian package `rumur` when missing). Build products go to `build/`, and every stage is
redone when the content of its inputs changes.

You need Yosys with read_slang built in, nextpnr-ecp5 with the static placer, ecppack and the Trellis
database, Verilator 5, Icarus Verilog 12 or later, and Python 3.11 with NumPy and pytest.

## Status

The figures below come from the run records in `runs/`, each of which names its commit.

Met:
- The bit-exact model reaches 0.179 Hz, 2.05 degrees and 0.286 samples RMS at 45 dB-Hz, within 5 % of the
  Cramer-Rao bound, with under 0.01 dB of fixed-point power loss (`runs/accuracy.md`).
- The top-level testbench passes all 13 cases bit-exactly against the model at commit 2359b44, with a
  worst latency of 356.6 µs from last epoch to frame against 0.5 ms (`runs/tb_full.md`).
- The register session rule passes its Murphi model, and the old replay rule fails it (`runs/murphi.md`).
- The pin plan places every port on its site and is frozen (`runs/pinplan.md`).
- Out of context every unit meets its one-third margin: the correlator engine at 118.6 to 129.6 MHz and
  the predictor bank at 127 to 141 MHz against 109 MHz, the block estimator at 174.4 to 186.7 MHz and the
  network unit at 168.6 to 174.8 MHz against 167 MHz (`runs/ooc_*.md`).
- Nine planted faults are caught, three of them in constraints or flow settings (`runs/mutants.md`).

Open: the whole image does not complete place and route. It synthesizes to 32,900 LUT4, 8,353 carry
cells, 1,485 distributed RAMs, 58,907 flip-flops, 145 block RAMs and 88 multipliers, 77 % of the
device's logic cells. On seeds 2 to 4 the placer estimates 57.2 to 70.8 MHz for corr and 74.0 to
77.2 MHz for sys, and the router does not converge (`runs/full_run.md`).

## Known issues

1. The whole image does not finish place and route: router2's overuse grows instead of falling, router1
   had most of its 315,286 arcs left after 25 minutes, and the static placer stays in strict legalisation
   with seed 1. CI runs it under
   a 90-minute limit, and `tests/known_misses.tsv` lists the unfinished run, so CI reports it, the bitstream
   and the routed crossing check as missed instead of failing. No bitstream of the whole image has been
   packed.
2. Timing is not closed on the full device. The placer estimates corr at 57.2 to 70.8 MHz against
   81.84 MHz and sys at 74.0 to 77.2 MHz against 125 MHz, so `--timing-allow-fail` is set, and `tests/known_misses.tsv`
   lists both clocks, which `scripts/timing_check.py` holds to that list. The units meet their targets out
   of context, so the loss comes from the routes between units across a nearly full device.
3. The design uses more of the device than the requirements' estimate: about 64,400 logic cells against
   55,000 LUTs, and 58,900 flip-flops. The estimators (8,600 logic cells each against 6,000) and the
   flip-flops of the correlator accumulators (14,000) are the largest excess.
4. CI takes about 100 minutes, mostly the 90-minute place and route limit, against its 20-minute aim.
5. The SDRAM snapshot controller and the capture read-out are not built. The SDRAM pins idle with CKE low
   and CS_n high, accesses to 0x20000 to 0x2FFFF get bus error, and requests to UDP port 7001 are dropped.
   The I/O timing budget shows that read data must be captured on the shifted SDRAM clock, which the I/O
   shell does not do yet.
6. The front-end configuration SPI master and the PPS unit are not built. Their outputs idle and `pps_in`
   is not used.
7. The RGMII receive path fails hold by 1.5 ns on assumed figures (`doc/io_timing.rst`). No input delay
   is built.
8. The PHY part is not named in the requirements, so the MDIO start-up table is empty and the PHY's
   receive delay must come from its straps.
9. No top-level test crosses the epoch-count wrap, because the image has no way to preset the count. The
   wrap is tested in the model's unit tests and in the predictor side's unit testbench through a
   testbench-only parameter. The segment-number wrap of an update's start segment is not tested.
10. The code rate range check of the corr registers has no RTL test: the predictor side's unit harness
    turns it off to run short epochs, and the top-level cases use nominal rates.
11. The corr register slave resets the shadow sets on a corr reset, where the architecture kept stored
    predictions. After a restart the host writes the predictions again.
12. The 36-bit ring and spectrum RAMs rely on nextpnr's mapping of a 36-bit DP16KD to the
    pseudo-dual-port mode. The bit order of that mode is not checked on hardware.
13. The PLL loop filter settings are the values of the Trellis PLL calculator, not derived for these
    dividers, and no lock has been seen on hardware.
14. No simulation of the synthesized netlist is run, and the line coverage of the testbench is not
    measured.
15. Records after a corr restart whose windows reach ring epochs of the earlier run are compared only in
    their identity, timestamp and flag fields, because the model starts from an empty ring.
16. The drifting-clock cases exercise the crossings only: their data is identical to the cases without
    drift.
17. `.ci/run` installs Debian's packages for a missing tool, but Debian's Yosys lacks read_slang, so CI
    needs a machine that has the tools this one has.
18. The planted fault M2 is equivalent (`runs/mutants.md`), shown by argument; its induction proof did not
    finish.
