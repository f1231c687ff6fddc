# Front-end units, out-of-context timing

The front-end statistics (`fe_statistics`) and the PPS unit (`pps_unit`) run on the corr clock, and
the front-end SPI master (`fe_spi_master`) runs on sys. Each unit was synthesized alone with
`synth_ecp5 -nowidelut` and `-DSYNTHESIS`, as the full flow does, and placed and routed out of context
on the LFE5U-85F-8 CABGA381 with nextpnr-ecp5 0.11.1 (Yosys 0.69). The targets are a third above the
clocks: 109 MHz for corr (81.84 MHz) and 167 MHz for sys (125 MHz). Every figure below comes from the
working tree after commit 186c61a, and no unit source was changed for this run.

## Commands

Run from the repository root, one unit at a time. The script places seeds 1 to 3 side by side with
one thread each.

```
sh tb/unit/units/ooc/ooc_frontend.sh fe_statistics
sh tb/unit/units/ooc/ooc_frontend.sh pps_unit
sh tb/unit/units/ooc/ooc_frontend.sh fe_spi_master
```

`SEEDS`, `FREQUENCY`, `BUILD` and `SOURCE` (another file of the unit) override the defaults. The
script fails when the synthesis report has no LUT4 or TRELLIS_FF count or its cell types do not add up
to its cell total, when a seed leaves no nextpnr log or no timing report, when the report does not
name the unit's clock, and when any clock stays below the target.

## Registered shells

Out of context, nextpnr times no path that starts or ends at a port. A first run placed the units
bare, so the paths from their inputs were not timed, among them the statistics path from the sample
phase through the word select into the distributed RAM address. The script therefore places each
unit inside a shell (`tb/unit/units/ooc/frontend_ooc.sv`) that registers every input and every output
in the unit's clock. In the image every one of these inputs is a register output, except the PPS
pin, which the shell leaves to the unit's own synchronizer, and the statistics' `pps_stamp`, which
the PPS unit forms with one LUT. The cell counts are taken from a synthesis of the unit alone, without
the shell.

| Unit | Bare unit, seeds 1, 2, 3 (MHz) | In the shell, seeds 1, 2, 3 (MHz) |
|---|---|---|
| `fe_statistics` | 157.88, 154.32, 148.88 | 131.15, 134.03, 137.74 |
| `pps_unit` | 146.56, 162.84, 148.92 | 161.16, 156.74, 148.72 |
| `fe_spi_master` | 242.95, 230.15, 226.71 | 225.17, 247.77, 234.41 |

The statistics lose about 20 MHz in the shell, because their worst path now starts at the phase
input. The worst paths of the other two units end where they did bare, and their figures move with
the placement.

## Result

Every unit meets its target on all three seeds, so no RTL was changed.

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Lowest seed above target |
|---|---|---|---|---|---|---|
| `fe_statistics` | clk_corr | 109 MHz | 131.15 MHz | 134.03 MHz | 137.74 MHz | 20 % |
| `pps_unit` | clk_corr | 109 MHz | 161.16 MHz | 156.74 MHz | 148.72 MHz | 36 % |
| `fe_spi_master` | clk_sys | 167 MHz | 225.17 MHz | 247.77 MHz | 234.41 MHz | 35 % |

| Unit | Worst path, seeds 1, 2, 3 | Routing | Path |
|---|---|---|---|
| `fe_statistics` | 7.63, 7.46, 7.26 ns | 5.61 to 5.97 ns | sample phase, word select, bank address, RAM read, read select into `read_data` |
| `pps_unit` | 6.21, 6.38, 6.72 ns | 3.67 to 3.97 ns | running flag, `armed` or `out_start` through the 49-bit subtractor and zero compare into `pulse_due` |
| `fe_spi_master` | 4.44, 4.04, 4.27 ns | 2.51 to 2.87 ns | `elapsed` through its increment and end compares into the chip-select, `done` and `busy` enables |

The statistics path runs through the bank address multiplexer, which gives each bank either the
running word or the register read index, and on through the bank's read port into the read select, so
the phase reaches `read_data` in the static analysis. The path meets the target as timed, and no
exception is set on it. Routing is three quarters of it.

```
Info: Max frequency for clock 'clk_corr': 131.15 MHz (PASS at 109.00 MHz)
ooc_frontend: fe_statistics seed 1 worst path 7.63 ns (1.66 ns logic, 5.97 ns routing)
Info: Max frequency for clock 'clk_corr': 148.72 MHz (PASS at 109.00 MHz)
ooc_frontend: pps_unit seed 3 worst path 6.72 ns (2.75 ns logic, 3.97 ns routing)
Info: Max frequency for clock 'clk_sys': 225.17 MHz (PASS at 167.00 MHz)
ooc_frontend: fe_spi_master seed 1 worst path 4.44 ns (1.57 ns logic, 2.87 ns routing)
```

## Cells

Each unit alone, flattened, with `synth_ecp5 -nowidelut`. "LUTs" counts each CCU2C as two LUT4, as
the requirements' resource table does, and nextpnr's figure adds four RAM LUTs and two write-port LUTs
for each TRELLIS_DPR16X4.

| Unit | LUT4 | CCU2C | LUTs | TRELLIS_DPR16X4 | LUTs, nextpnr | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|---|
| `fe_statistics` | 1,008 | 92 | 1,192 | 48 | 1,480 | 438 | 0 |
| `pps_unit` | 447 | 145 | 737 | 0 | 737 | 190 | 0 |
| `fe_spi_master` | 59 | 6 | 71 | 0 | 71 | 53 | 0 |

The requirements' rows are checked against the units that `scripts/unit_usage.py` counts in them.
The sample capture, the blanking and the clock supervisor were synthesized alone in the same way,
with their default parameters as the image instantiates them, but not placed.

| Requirements' row | Budget | Units | LUTs | Result |
|---|---|---|---|---|
| Front-end capture, blanking, statistics | 2,400 LUTs, 4 block RAMs | capture 255, blanking 268, statistics 1,480 | 2,003 | fits, no block RAM |
| PPS, clock and reset supervisor | 600 LUTs | PPS unit 737, clock supervisor 169 | 906 | 51 % over |
| RGMII MAC, UDP, register bus | 3,000 LUTs | SPI master, part of the row | 71 | the rest of the row is not counted here |

The PPS unit alone is 137 LUTs over the whole row. Eight carry chains take 290 of its LUTs: the 49-bit
subtractor against the sample count, the 48-bit start lead, the 48-bit next count, the 32-bit period
counter and its window compare, the 32-bit width load and countdown, and the 16-bit edge count. The
447 LUT4 were not broken down further, and no reduction has been tried.

## Failing checks

The script was run once against a target that the SPI master cannot meet, and once with a seed that
nextpnr rejects, so that no log and no report are written. Both runs exit with status 1.

```
$ FREQUENCY=260 SEEDS=1 sh tb/unit/units/ooc/ooc_frontend.sh fe_spi_master
ooc_frontend: fe_spi_master below 260 MHz on seed 1 clk_sys
$ SEEDS="1 x" sh tb/unit/units/ooc/ooc_frontend.sh fe_spi_master
ooc_frontend: seed x gave no place and route log
```

The unit testbench (`bash tb/unit/units/run_units.sh --negative`) passes on the same tree, and every
spoiled expectation fails in it.

## Not checked

The units were placed alone, so their routes to the registers, the sample capture and the pins in
the image are not covered. The PPS input and output and the SPI pins have no I/O timing here, and
their crossing and output constraints are left to the full place and route. The shell's input
registers stand in for the real sources, which lie farther away in the image. The
`pps_stamp` input in particular is one LUT after two flip-flops of the PPS unit there, and the
cross-unit path from the PPS synchronizer to the statistics' capture flags is untimed here. The
sample capture, blanking and clock supervisor counts come from synthesis only.

## Registered step word and last-sample flag

Commit c330954 chooses the statistics' distributed RAM address a clock ahead, and commit 8748fb8 keeps a
flag of the interval's last sample with the count, because in the image the sample word and the interval
compare set corr (`runs/full_run_0ad93d8.md`, `runs/full_run_c330954.md`). The script for
`fe_statistics`, seeds 1 to 3, beside other runs, met 109 MHz on every seed: 151.58, 154.18 and 148.88
MHz at c330954, and 148.15, 141.58 and 141.76 MHz at 8748fb8. The worst path at 8748fb8 runs from the
shell's register of the read word into the read data, with 5.09 to 5.41 ns of routing. Later commits do
not change the unit.
