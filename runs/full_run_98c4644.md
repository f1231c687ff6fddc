# Place and route of commit 98c4644, seeds 1 to 4, and two floorplans

Commit 98c4644 registers the paths that limited sys and corr in `runs/full_run_4fcbc16.md`. In the
estimators, the event slice's ready is a flip-flop, the loader takes the feed's metadata words a clock
late and registers its first-pass store's write, its event ready and context flags leave registers,
the feed reads data without the loader's flags and flags its step ranges ahead, the wipe clamp passes
a register, and the spectrum compares the power a clock ahead. The corr register slave decodes each
request in a clock of its own, and the capture keeps copies of the sample count and word for the
register slave and the statistics. The network unit releases the sys reset through its own
synchronizer. Its netlist (`make synth`) was placed with two floorplans from a scratch folder, with the
commands of `make seed-N`, and routed with the flow's settings. The flow's reports of commit 031e79d
(`timing_check.py`, `crossing_paths.py`, `flow/clock_skew.py`, `hold_check.py` with the skew file)
were run on every converged route.

Floorplan A is the committed one, with the loader's first-pass store moved to row 46. Floorplan B also
binds each estimator's block RAMs and multipliers in the order of its pipeline down its column: the
wipe and the L = 512 twiddle in multiplier row 58, the L = 128 and L = 32 twiddles in row 34, the L = 8
twiddle and the spectrum's squares in row 10, the loader's store, the phasor table, the transform's
store and its two twiddle tables in block RAM row 46, and the seven spectrum banks in row 22.

## Results

| Floorplan, seed | Placer wirelength | Iterations | corr | sys | sdram | Hold | Crossings |
|---|---|---|---|---|---|---|---|
| B, 1 | 515,632 | 99 | 75.36 MHz | 120.70 MHz | 113.90 MHz | met | pass |
| B, 2 | 517,015 | 108 | 82.73 MHz | 122.64 MHz | 115.59 MHz | met | pass |
| B, 3 | 514,567 | 193 | 83.36 MHz | 94.31 MHz | 92.84 MHz | met | pass |
| B, 4 | 516,462 | 136 | 78.07 MHz | 114.51 MHz | 100.29 MHz | met | pass |
| A, 3 | 555,283 | 149 | 83.38 MHz | 88.40 MHz | 106.29 MHz | met | pass |
| A, 4 | 561,637 | | | | | | |

Every route of floorplan B converged. The route of A on seed 4 reached 126 overused wires at iteration
103 and climbed to 1,119 by iteration 155, when it was stopped. rx, sample and ref were met on every
converged route (179.57 MHz or more on rx). Hold is met on every clock of every converged route, worst
0.058 ns on corr with 0.2 ns of skew subtracted, and the crossing check passes on all of them (15
domain pairs, 459 crossing endpoint paths, worst bounded path 5.38 to 6.00 ns of 8 ns).

Against `runs/full_run_4fcbc16.md` (corr 76.42 to 80.51 MHz, sys 100.42 to 109.02 MHz), sys rose by up
to 20 MHz, and corr is met on two of four seeds of floorplan B. Binding the multipliers cut the
placer's wirelength by 7 to 8 %. On seeds 1 and 2 of B the worst sys paths inside the estimator
columns are now 0.36 ns short (a ring RAM into its read group, seed 1) and 0.01 ns short (the CORDIC's
start, seed 2), and the network unit sets sys. Floorplan B goes into the flow.

## What limits the clocks

| Route | Clock | Worst paths |
|---|---|---|
| B 1, 2, 3, A 3 | sys | network unit: the receive FIFO's flush and the parser's reply flag through the parser's ready and valid into its request registers, 0.2 to 2.5 ns short |
| B 2, 4 | sys | network unit: the front-end SPI master's state into its MOSI pin register, 0.3 to 0.8 ns short |
| B 3 | sys | loader's event ready into the event slice's 262 hold registers of the first estimator, 2.7 ns short |
| B 3, 4 | sys | spectrum: select into the neighbour load, power into the early compare, CORDIC iteration into its shifters, 0.1 to 0.7 ns short |
| B 1, 3 | sys | a ring RAM into its read group's register, 0.3 to 0.4 ns short, and the fourth event slice's ready into its event FIFO, 0.3 ns short (B 1) |
| A 3 | sys | the supervisor's reset into the record readers and the third estimator's synchronizers, up to 3.1 ns short |
| B 1 | corr | corr register slave: request address into the read data multiplexer, 1.15 ns short |
| B 4 | corr | ring writer: its bus engine in the second estimator's column through the header RAM into the timestamp, 0.7 ns short |
| B 3 | sdram | snapshot controller, 0.87 ns short |

```
timing: corr         82.73 MHz against   81.840 MHz  met, remove its listed miss
timing: sdram       115.59 MHz against  100.000 MHz  met, remove its listed miss
timing: sys         122.64 MHz against  125.000 MHz  MISSED, listed
```

The placement picture is `full_run_98c4644.png` (floorplan B, seed 2).

## An earlier netlist of the same changes

A netlist without the network unit's synchronizer, the loader's registered event ready, the early power
compare and the register slave's decode clock was placed on seeds 1 to 4 with floorplan A and on seeds 1
and 2 with floorplan B, both with the corr registers' shadow store bound at column 44 of row 22 (engine 8
and the second event FIFO moved one group left to make room). Two of four routes of A and one of two of
B converged:

| Floorplan, seed | Placer wirelength | Outcome | corr | sys | sdram |
|---|---|---|---|---|---|
| A, 1 | 560,243 | converged, 137 iterations | 75.66 MHz | 100.21 MHz | 110.86 MHz |
| A, 2 | 553,867 | lowest 622 overused wires at iteration 49, stopped | | | |
| A, 3 | 568,918 | converged, 217 iterations | 82.46 MHz | 114.85 MHz | 91.95 MHz |
| A, 4 | 562,107 | lowest 581 at iteration 69, stopped | | | |
| B, 1 | 509,798 | converged, 132 iterations | 80.33 MHz | 94.66 MHz | 101.44 MHz |
| B, 2 | 511,424 | lowest 222 at iteration 48, stopped | | | |

The sys misses of these routes came from the supervisor's reset net, 2,394 loads of which 2,243 in the
network unit, routed for 9.7 ns to the third estimator's synchronizers (A 1), from the network unit's
parser (B 1), and from the spectrum's capture (A 3). corr was limited inside the register slave, from
the request registers through seven logic levels into the bus status. The shadow-store binding failed
to converge on half the placements again, as in `runs/full_run_4fcbc16.md`, and is not kept. The
three causes were answered in commit 98c4644.

## Not done

`make full` itself was not run, and no bitstream was packed. The out-of-context estimator reached
181.4, 179.0 and 179.1 MHz on seeds 1 to 3 at this commit (`tb/unit/est/ooc_estimator.sh`, 167 MHz
target). The network unit was not run out of context again.
