# Congestion of the stalled seeds of release 1.0

Seeds 4, 6 and 8 of the release netlist of f1752d9 stalled in the release run (run record "Release 1.0,
commit f1752d9"). Their placed netlists, and seed 1's for comparison, were routed again from a scratch
folder with the flow's route command and `--router2-heatmap PREFIX`, four side by side on one thread
each, under `timeout 1500`. `scripts/congestion_report.py` then read each route's heatmaps, log and
placed netlist.

## The netlists

The routed inputs are the release's. Every stage stamp of the release build folder (synth, trim, fold,
global, place, settings and route for seed 1, and place and settings for seeds 4, 6 and 8) was computed
again from a `git archive` of f1752d9, the installed tools and the files now in the build folder, and
each came out equal to its stamp. `flow/route_settings.py` run again on each placed netlist wrote a
file identical to its `aniseed_top.route.json`. That file is the route's input, the placed netlist
with the router settings, and holds only the source wires of each net (2.0 MB of routing text against
62.5 MB in seed 1's routed netlist), so the routes of seeds 4, 6 and 8 left no result to read.

## The routes

| Seed | Release route | Heatmap route, first run | Second run |
|---|---|---|---|
| 1 | converged, 91 iterations | converged, 120 iterations, 629 s in all, corr 93.19, sys 126.95, sdram 122.20 MHz | identical |
| 4 | lowest 125 at iteration 95, stopped at 155 | lowest 66 at iteration 107, 4,707 at 180, stopped at 1,500 s | identical to iteration 179 |
| 6 | lowest 384 at iteration 62, stopped at 122 | converged, 203 iterations, 807 s in all, sys 123.59 MHz against 125 | identical |
| 8 | lowest 486 at iteration 65, stopped at 125 | lowest 406 at iteration 59, 4,686 at 123, stopped at 1,500 s | identical to iteration 122 |

The heatmap routes are not the release routes. Seed 4's first iteration gave these lines:

```
release run                       iter=1 wires=1243859 overused=91814 overuse=109091 tmgfail=17
heatmap route                     iter=1 wires=1243660 overused=91335 overuse=108878 tmgfail=0
release command, scratch paths    iter=1 wires=1243896 overused=91760 overuse=109194 tmgfail=15  (twice)
release command, release paths    iter=1 wires=1243859 overused=91814 overuse=109091 tmgfail=17
```

So a route of one placed netlist repeated here only with the same command line, file paths included. A
heatmap route with the option's setting moved into the netlist in place of an unused placer setting,
keeping the file length and the release's paths, still departed in the first iteration (1,243,834
wires).

Seed 6's route converged with no overused wire and `tmgfail=0`, and nextpnr then stopped on sys:

```
ERROR: Max frequency for clock                 '$glbnet$clk_sys': 123.59 MHz (FAIL at 125.00 MHz)
Info:    routing  2.56  2.96 Net core.estimators[3].estimator.post.divide.remainder[4] (115,21) -> (116,19)
```

It also set no new lowest overuse for 71 iterations before it converged, which the flow's stall rule of
60 iterations would have stopped.

## Where the routes stay congested

Every heatmap agreed exactly with the router's line of its iteration (wire count, overused wires and
overuse). The report of seed 4, window 40 to 120 (`congestion_f1752d9_seed4.png`):

```
congestion_report: seed 4: stopped at iteration 180 with 4707 overused wires, lowest 66 overused wires at iteration 107, window 40 to 120
| Region | Columns | iteration 20 | iteration 40 | iteration 60 | iteration 80 | iteration 107 | iteration 180 | window share (%) |
| estimator2 | 89 to 104 | 809 | 202 | 130 | 91 | 57 | 2928 | 73.5 |
| Driving unit | iteration 20 | iteration 40 | iteration 60 | iteration 80 | iteration 107 | iteration 180 | window share (%) |
| ring 2 | 516 | 158 | 127 | 81 | 59 | 1756 | 31.9 |
| SDRAM snapshot | 431 | 146 | 81 | 51 | 18 | 1883 | 23.1 |
```

Overused wires in columns 89 to 104, the third estimator's own columns, against the whole die:

| Seed | Iteration 20 | 40 | 60 | 80 | 100 | 120 |
|---|---|---|---|---|---|---|
| 1 | 481 of 2,209 | 44 of 218 | 7 of 46 | 1 of 9 | 1 of 3 | converged |
| 4 | 809 of 2,288 | 202 of 342 | 130 of 176 | 91 of 117 | 65 of 77 | 93 of 114 |
| 6 | 986 of 2,550 | 306 of 475 | 89 of 127 | 59 of 75 | 18 of 26 | 10 of 12 |
| 8 | 1,053 of 2,675 | 451 of 689 | 326 of 427 | 515 of 660 | 1,234 of 1,632 | 2,531 of 3,986 |

Rows 64 to 94 of those columns, around ring 2's block RAMs, hold 95 % (seed 4, iterations 60 to 130),
98 % (seed 6, 90 to 200) and 96 % (seed 8, 40 to 80) of their overuse. Seed 1 is congested there at
first, with two thirds of those columns' overuse in rows 64 to 94 over iterations 20 to 60, and
clears them by iteration 80. The correlator region and the first estimator column fall to at most seven overused
wires by iteration 80 on every seed.

Share of the overuse of iterations 40 to 120 by the unit of the net's driving cell:

| Seed | ring 2 | estimator 2 | SDRAM snapshot | network unit | capture, statistics, corr registers, PPS |
|---|---|---|---|---|---|
| 1 | 12.5 % | 2.1 % | 8.7 % | 4.8 % | 25.0 % |
| 4 | 31.9 % | 23.8 % | 23.1 % | 4.7 % | 4.2 % |
| 6 | 24.5 % | 18.6 % | 28.2 % | 7.2 % | 1.6 % |
| 8 | 23.2 % | 32.8 % | 26.9 % | 4.0 % | 0.6 % |

The nets with the most overuse on seed 4 are ring 2's block RAM outputs into their group registers,
its write address and data, the post-processing divider and loader of estimator 2, and the snapshot
control's fetch and command logic. The placer puts 1,179 (seed 4), 1,469 (seed 6) and 1,465 (seed 8)
of the snapshot control's 2,071 logic cells into columns 89 to 104 from row 60 on, and 1,094 on seed 1.
The LUTs placed in columns 89 to 104, rows 64 to 94, are 2,994, 3,035 and 3,018 on the stalled seeds
and 2,741, 2,862, 3,070, 2,903 and 2,917 on seeds 1, 2, 3, 5 and 7, so neither count separates the
stalled placements from the converged ones. Only general routing wires were overused in any iteration
of the four routes (`H00` to `H06`, `V00` to `V06` and `NONE`).

## What the figures argue for

A region that keeps the snapshot control and the SDRAM bridge out of rows 64 to 94 of columns 89 to 104,
and a new trial of router2's congestion weight growth and bounding-box margin under the timing-driven
ripup. Neither was made, and the floorplan and route settings are unchanged.

## Pictures

`congestion_f1752d9_seed1.png`, `_seed4.png`, `_seed6.png` and `_seed8.png` show each tile's overuse
summed over iterations 40 to 120 on one log scale, from pale yellow to dark purple at 1,000 and above,
with the five regions outlined in grey between rows 1 and 94.

## Not done

- The release routes themselves were not mapped, because no heatmap route repeated them.
- Only one heatmap route per seed was made, run twice, so how often each placement stalls is not known.
- The routed heatmap route of seed 1 was not checked for hold or crossings.
- The row split of columns 89 to 104, the top nets and the cell and LUT counts per block were taken
  from the same heatmaps and placed netlists by hand, outside `scripts/congestion_report.py`.
- router2 writes use by wire type only, not by tile, so the most used wires are given per type and
  not per region.
