# Place and route with the held spectrum power and the loader's early step ranges

Commit 2475e6d takes out the core's event slice of commit da19b61 (`runs/full_run_da19b61.md`), keeps the
slice in each estimator's column, holds the spectrum power a clock before the peak search and flags the
loader's step ranges a clock ahead. Its netlist (`make synth`, 2475e6d and 031e79d share it) was placed
on seeds 1 to 4 with the committed floorplan and routed with the flow's settings from a scratch folder,
as `make seed-N` does. The flow's reports were then run on each route: `scripts/timing_check.py`,
`scripts/crossing_paths.py`, `flow/clock_skew.py` and `scripts/hold_check.py` with the skew file, as
the Makefile of commit 031e79d runs them.

## Results

| Seed | Placer wirelength | Iterations | corr | sys | sdram | rx | sample | ref |
|---|---|---|---|---|---|---|---|---|
| 1 | 563,046 | 191 | 73.53 MHz | 102.09 MHz | 119.88 MHz | 215.84 MHz | 120.16 MHz | 294.90 MHz |
| 2 | 561,839 | 269 | 80.83 MHz | 100.32 MHz | 85.27 MHz | 219.54 MHz | 119.35 MHz | 324.25 MHz |
| 3 | 560,329 | 222 | 70.49 MHz | 101.00 MHz | 112.25 MHz | 210.70 MHz | 132.94 MHz | 339.33 MHz |
| 4 | 555,731 | 129 | 81.44 MHz | 104.57 MHz | 125.77 MHz | 217.49 MHz | 111.23 MHz | 287.77 MHz |

Every route converged. sys lies between 100.3 and 104.6 MHz on all four seeds (89.4 to 111.1 MHz at
2ef6a78), and corr misses on every seed (met on seeds 1 to 3 at 2ef6a78). `timing_check.py` passes
seeds 1, 3 and 4 with the listed corr and sys misses and fails seed 2 on sdram.

Hold is met on every clock of every seed, 123,492 endpoints each. The pips of each routed global
network gave a skew of 0.084 ns for corr, sys, sdram and rx and 0.200 ns for fe_clk on all four routes.
With those figures subtracted the worst slack was 0.159 to 0.174 ns on corr, sys and fe_clk. The hold
check now takes a pip figure only where it exceeds the stated 0.2 ns, because the pips leave out the
global wires' delay. Run again that way on the same routes it passes with a worst slack of 0.058 ns on
corr and sys. The crossing
check passes on every seed: 15 domain pairs, 459 crossing endpoint paths, 76 synchronizer inputs and
no bounded path at or over its bound (worst sys to sdram, 4.58 to 6.56 ns of 8 ns).

The placement picture is `full_run_2475e6d.png` (seed 4).

## What limits the clocks

| Seed | Clock | Worst path |
|---|---|---|
| 1 | corr | capture's sample count into the corr registers' check that a PPS output start lies ahead of the count, 4.17 ns of route, then the register bus status |
| 2 | corr | corr registers' statistics word select, 3.24 and 2.96 ns of route within the registers |
| 3 | corr | predictor bank's slot decode into a predictor's command, 12.53 ns of route in all |
| 2 | sdram | snapshot controller's register index into its fetch logic, 7.65 ns of route between tiles two rows apart |
| 1, 3 | sdram | snapshot controller's and command engine's control, 7.0 to 7.3 ns of route |

The sdram paths lie in columns 100 to 121 and rows 30 to 57, where the snapshot controller shares the
third and fourth estimator columns near their block RAM rows. The corr misses are spread over several
units of the correlator region, each with long routes between the capture or the predictor bank and
the corr registers.

## Not done

No bitstream was packed. The estimator's out-of-context run of this netlist missed 167 MHz on one seed
(166.4 MHz), which commit 4fcbc16 addressed.
