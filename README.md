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
planted faults. It took 8 minutes 53 seconds on a clean clone of commit bea19f0 on this machine.

Place and route of the whole image takes about 45 minutes a seed, so it runs with the full-size steps,
outside CI:

```
make full
```

which runs every top-level case, every unit testbench, the release place and route (seed 4) with the
bitstream, the routed clocks, the hold check, the crossing report, the per-unit cell counts and the
placement picture, and seeds 1 to 3 side by side with the same reports. The placer is nextpnr's heap
placer with the floorplan of `flow/floorplan.py` (a column per estimator and a region for the
correlators). The placed netlist is then routed by router2 without timing-driven routing, with the clock
targets of `flow/clocks.py`, on two threads. nextpnr reports no hold analysis for this device, so
`scripts/hold_check.py` checks hold and `scripts/crossing_paths.py` every clock crossing path in the
routed SDF. `make model` runs the Murphi protocol model (it installs the Debian package `rumur` when
missing). Build products go to `build/`, and every stage is redone when the content of its inputs
changes.

You need Yosys with read_slang built in, nextpnr-ecp5 0.11 or later, ecppack and the Trellis
database, Verilator 5, Icarus Verilog 12 or later, and Python 3.11 with NumPy and pytest.

## Status

The figures below come from the run records in `runs/`, each of which names its commit. This page was
last brought up to date at the commit after bea19f0.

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
- CI took 8 minutes 53 seconds on a clean clone of commit bea19f0.
- The whole image places and routes on the LFE5U-85F-8 with the release seed from `make pnr`, and the
  bitstream packs (`runs/full_run_c08ad1e.md`). Hold is met on every clock in the routed SDF (worst
  0.258 ns, without clock skew), and every crossing path is documented and within its bound.

Open: the routed image reaches corr at 73.74 MHz against 81.84 MHz and sys at 102.51 MHz against
125 MHz, with the RTL of commit c08ad1e, 58,189 logic cells (70 %), 36,706 flip-flops (44 %), 141 block
RAMs and 88 multipliers (`runs/full_run_c08ad1e.md`).

## Known issues

1. Timing is not closed on the full device. The routed release run reaches corr at 73.74 MHz against
   81.84 MHz and sys at 102.51 MHz against 125 MHz (`runs/full_run_c08ad1e.md`), so
   `--timing-allow-fail` is set, and `tests/known_misses.tsv` lists both clocks, which
   `scripts/timing_check.py` holds to that list. The worst corr path is the stream-running flag, which
   crosses the die to the predictor bank, and the worst sys path the estimator's phasor ROM in LUTs.
   Every unit meets its target out of context.
2. The route is not timing driven, and it finishes only for some placements. With timing-driven routing
   router2 brought seed 4 down to 2 overused wires and then drifted up, and seeds 1 to 3 climbed back
   from 400 to 1,000 to about 3,000. The placed netlist is therefore routed with `--no-tmdriv`. Only
   seed 4 has been shown to route that way: untimed routes of five other placements of the same netlist
   climbed again after falling below 2,000 overused wires (`runs/full_run_c08ad1e.md`), and so did all
   eight placements of a netlist with the estimator's phasor and L = 128 twiddle tables in block RAM,
   which was 3,180 logic cells smaller (`runs/full_run_4a94dad.md`). That change was reverted, and any
   change that moves the placement can lose the routed seed. Router2 also routes the same placed
   netlist differently from run to run: four of five routes of the release placement finished, with
   corr between 73.74 and 76.15 MHz, and one stalled at about 20 overused wires. Seeds 1 to 3 of the
   release flow have not been run with it.
3. The design uses more of the device than the requirements' estimate: 58,189 logic cells against
   55,000 LUTs at commit c08ad1e (`runs/full_run_c08ad1e.md`). A distributed RAM of 16 by 4 bits takes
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
   51). Their effect on the routed delays has not been measured.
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
21. The hold check and the crossing report read nextpnr's SDF, which gives every global clock pin a
    delay of zero, so neither includes clock skew. The hold margin of 0.258 ns is what is left for it.
    The SDF does not describe the distributed RAM path from write clock to read data or the input
    capture of the I/O cells, so neither check covers them. It also times the read-side reset of the
    pseudo-dual-port ring RAMs against the write clock, which shows up as sys to corr crossing paths.
22. `scripts/crossing_report.py`, which judged only nextpnr's worst path per pair of clocks, is no longer
    run by the Makefile. `scripts/crossing_paths.py` imports its table of periods and documented
    crossings, and its own test still runs. `scripts/hold_check.py` and `scripts/crossing_paths.py`
    repeat the same few lines that turn an exception into exit code 2.
23. Unread carry outputs are disconnected after Yosys (`flow/trim_carry_outputs.py`), so the netlist that
    nextpnr reads is not the one Yosys wrote. The change touches only outputs that drive nothing.
