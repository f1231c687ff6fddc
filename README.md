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

The figures below come from the runs named in `runs/`, at the commit that added them.

Met:
- The bit-exact model reaches 0.179 Hz, 2.05 degrees and 0.286 samples RMS at 45 dB-Hz, within 5 % of the
  Cramer-Rao bound, with under 0.01 dB of fixed-point power loss (`runs/accuracy.md`).
- The top-level testbench passes all 13 cases bit-exactly against the model, with a worst latency of
  356.5 µs from last epoch to frame against 0.5 ms (aligned epochs case).
- The register session rule passes its Murphi model, and the old replay rule fails it (`runs/murphi.md`).
- The pin plan places every port on its site and is frozen (`runs/pinplan.md`).
- Out of context: the correlator engine at 128.3 to 129.6 MHz against 109 MHz, the predictor bank at
  127 to 141 MHz against 109 MHz, the FFT at 194.6 to 195.7 MHz against 167 MHz.

## Known issues

1. The SDRAM snapshot controller and the capture read-out are not built. The SDRAM pins idle with CKE low
   and CS_n high, accesses to 0x20000 to 0x2FFFF get bus error, and requests to UDP port 7001 are dropped.
2. The front-end configuration SPI master and the PPS unit are not built. Their outputs idle and `pps_in`
   is not used.
3. The PHY part is not named in the requirements, so the MDIO start-up table is empty, and the PHY's
   receive delay must come from its straps.
4. The block estimator misses its out-of-context target of 167 MHz (148.7 to 157.9 MHz) on the FFT's
   128-entry twiddle table and on the CORDIC iteration.
5. No top-level test crosses the epoch-count wrap, because the image has no way to preset the count. The
   wrap is tested in the model's unit tests and in the predictor side's unit testbench through a
   testbench-only parameter.
6. The corr register slave refuses a write to a read-only register, which the interface specification
   does not state, and resets the shadow sets on a corr reset, where the architecture kept stored
   predictions. After a restart the host writes the predictions again.
7. The 36-bit ring and spectrum RAMs rely on nextpnr's mapping of a 36-bit DP16KD to the pseudo-dual-port
   mode. The bitstream's bit order in that mode is not checked on hardware.
8. The PLL loop filter settings are the values of the Trellis PLL calculator, not derived for these
   dividers, and no lock has been seen on hardware.
9. No simulation of the synthesized netlist is run, the line coverage of the testbench is not measured,
   and the external interfaces have no written I/O timing budget yet.
10. Records after a corr restart whose windows reach ring epochs of the earlier run are compared only in
    their identity, timestamp and flag fields, because the model starts from an empty ring.
11. The drifting-clock cases exercise the crossings only: their data is identical to the cases without
    drift.
12. `.ci/run` installs Debian's packages for a missing tool, but Debian's Yosys lacks read_slang, so CI
    needs a machine that has the tools this one has.
13. The planted fault M2 (the divider's counter reset value) is equivalent: the counter is loaded on
    every start before it is read.
