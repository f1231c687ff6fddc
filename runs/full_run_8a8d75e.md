# Place and route of 8a8d75e: ring RAM output registers and wider estimator regions

Commit 8a8d75e reads each ring RAM through its own output register and picks the addressed word by an
AND-OR (`runs/ooc_estimator.md`, Ring RAM output registers), in place of the 2,592 fabric word
registers of ec58dff. Its netlist was synthesized once on a clean clone and placed and routed with the
release flow (heap placer with `flow/floorplan.py`, router2 with `--tmg-ripup`, the route settings of
`flow/route_settings.py`, one route thread, `scripts/seed_route.py`'s stall rule), first with the
committed floorplan and then with trial floorplans that differ only in their regions. The routes ran
side by side, up to twelve nextpnr processes on the 15 cores.

## Usage

From the placed netlist (`scripts/unit_usage.py`, the same on every placement of the netlist):

| Unit | Logic cells | Flip-flops | Block RAMs | Multipliers |
|---|---:|---:|---:|---:|
| History rings, ring writer, event FIFOs | 3,059 (1,898 at ec58dff) | 3,598 (6,046) | 88 | 0 |
| Block estimators | 24,819 (24,819) | 21,391 (21,391) | 48 | 88 |
| Total | 63,357 (62,216) | 48,728 (51,176) | 185 | 88 |

## Committed floorplan

`make -k full` was started on a clean clone of 8a8d75e and stopped after the routes of seeds 2, 7 and 8
had turned upward; the committed seed's route had not started. Their placements took 554 to 560
thousand units of the placer's wirelength.

| Seed | Lowest overused wires | At iteration | Stopped at iteration | Overused then | Arcs below slack then |
|---|---:|---:|---:|---:|---:|
| 2 | 2,426 | 37 | 70 | 7,078 | 1,095 |
| 7 | 4,336 | 33 | 50 | 6,132 | 265 |
| 8 | 3,252 | 38 | 50 | 4,226 | 129 |

The placed netlists of seeds 2 and 8 were routed again with router2's heatmap tables
(`scripts/congestion_report.py`, window of iterations 20 to 45):

| Columns | Seed 2 share of the overuse | Seed 8 share |
|---|---:|---:|
| correlators, 1 to 48 | 16.1 % | 11.7 % |
| third estimator, 89 to 104 | 54.5 % | 50.3 % |
| fourth estimator, 107 to 124 | 11.5 % | 14.3 % |

| Nets driven by | Seed 2 | Seed 8 |
|---|---:|---:|
| third estimator | 32.5 % | 33.3 % |
| ring 2 | 13.7 % | 12.3 % |
| SDRAM snapshot | 13.7 % | 10.1 % |
| every other unit | under 8 % each | under 10 % each |

So the congestion of release 1.0's stalled seeds, in the third estimator's columns around ring 2
(`doc/floorplan.rst`, Congestion of the stalled seeds), had become the congestion of every seed. The
placed netlist of seed 2 shows why: the placer had packed the third estimator's logic into columns 90
to 95, 99.7 % of their LUTs in rows 54 to 94, while the SDRAM snapshot's control took the rest of the
column (809 logic cells in columns 89 to 104, rows 55 to 90) and the network unit its upper rows
(columns 84 to 114, rows 0 to 36). Columns 72 to 84 of rows 66 to 94, in the second estimator's
region, were 35 to 61 % full. The same columns 90 to 95 held 86.4 % on seed 2 of release 1.0, placed
again from the netlist of f1752d9.

## Wider estimator regions

Each estimator region was allowed to reach left of its block RAM and multiplier sites, into its
neighbour's column, so that the placer can spread an estimator where the neighbour leaves room. Two
trials, seeds 1, 2, 7 and 8 each:

- A: only the third region widened, to columns 79 to 106.
- B: every region widened by eight columns, to 41 to 72, 61 to 88, 79 to 106 and 97 to 124.

| Trial | Seed | Placer wirelength | Lowest overused wires (iteration) | Result |
|---|---|---:|---|---|
| A | 1 | 539,031 | 351 (74) | climbing to 5,485 at iteration 126, stopped by hand |
| A | 7 | 538,852 | 230 (78) | stalled, stopped at iteration 138 by the stall rule |
| B | 1 | 539,106 | 0 (118) | converged; corr 85.73, sys 125.74, sdram 116.28 MHz, every target met |
| B | 2 | 541,603 | 0 (173) | converged; sys 123.92 MHz, below 125 MHz; corr 82.28, sdram 114.09 MHz |
| B | 3 | 534,873 | 3 (114) | stalled, stopped at iteration 183 by the stall rule |
| B | 4 | 549,119 | 0 (105) | converged; corr 81.49 MHz, below 81.84 MHz; sys 125.42, sdram 123.96 MHz |
| B | 5 | 545,314 | 776 (44) | stalled, stopped at iteration 104 by the stall rule |
| B | 6 | 538,134 | 0 (116) | converged; corr 84.05, sys 126.26, sdram 116.96 MHz, every target met |
| B | 7 | 543,258 | 370 (64) | climbing, 11,056 at iteration 123, stopped by hand |
| B | 8 | 545,715 | 472 (77) | climbing, 11,037 at iteration 123, stopped by hand |

Trial A's seeds 2 and 8 were stopped while placing or at their fourteenth iteration, to free cores.
Trial B is now the committed floorplan (`doc/floorplan.rst`, Regions). The placer's wirelength fell
by 2.3 to 3.1 % against the committed floorplan on seeds 2, 7 and 8. Four of its eight seeds
converged and two met every clock, seeds 1 and 6, neither of them a side seed, so the rule that the
committed seed and one of side seeds 2, 7 and 8 meet every clock is not met by trial B.

Seed 2's route converged with no overused wire and no arc below its slack in the router, and still
missed sys in nextpnr's final timing, like the route of README known issue 37. Its worst sys path is
one net of 4.37 ns from the fourth estimator's `negative_result` register into the conditional negation
of the divide's quotient:

```
clk-to-q   0.395  0.395 core.estimators[3].estimator.post.negative_result_TRELLIS_FF_Q
routing    4.365  4.760 -> core.estimators[3].estimator.post.negative_result_LUT4_D_Z_CCU2C_B0_S1
...
routing    0.802  8.070 -> core.estimators[3].estimator.post.delta_TRELLIS_FF_Q_2
```

A heatmap route of trial B's seed 7 (its own route of the same placement, lowest 373 overused wires at
iteration 56) puts 77 % of the overuse of iterations 40 to 80 in columns 79 to 106, and its picture
puts most of it in rows 58 to 95: the nets of the third estimator carry 46.9 % and those of ring 2 17.3 %, the SDRAM snapshot 0.9 %. In
that placement the third estimator's logic sits mostly in rows 42 to 95, below the network unit, which
takes columns 84 to 114 of rows 0 to 40, while the second estimator's logic sits in rows 0 to 70 and
leaves rows 72 to 95 of its columns nearly empty.

## Trials not kept

Network unit regions, on trial B's regions, seeds 1, 2, 7 and 8, to give the third estimator the top of
its column back:

- C: the network unit's logic held in columns 61 to 96, rows 1 to 40. The placer's wirelength rose to
  593,141 to 602,029 (10 % above trial B) and the routes stood at 19,549 to 24,389 overused wires at
  iterations 13 to 16, where trial B's same seeds had 4,260 to 5,119 at iteration 16. Stopped by hand.
- D: the network unit's logic held in a strip along the RGMII pins, columns 61 to 114, rows 1 to 24.
  Wirelength 561,598 to 569,035 (4 % above), lowest 4,895 to 9,075 overused wires by iterations 23 to
  33, where trial B's same seeds had 2,226 to 2,830 at iteration 21 and 537 to 1,175 at iteration 33.
  Stopped by hand.

Rings by pairs, on trial B's regions, all eight seeds: each pair of ring RAMs takes its selected word
into a register of its own (one LUT and one flip-flop a bit), and the ring's register takes the OR of
the nine pairs, with the same five-clock read. Out of context the rings take 1,836 LUT4 and 2,116
flip-flops against 2,268 and 1,540, and reach 302.6 MHz sys on seed 1; the correlator side testbench
passes and fails on the select taken a clock early.

| Seed | Placer wirelength | Lowest overused wires (iteration) | Result |
|---|---:|---|---|
| 1 | 549,499 | 10 (124) | stalled, stopped at iteration 185 by the stall rule |
| 2 | 540,789 | 0 (119) | converged; corr 89.36, sys 128.01, sdram 117.16 MHz, every target met |
| 3 | 548,850 | 210 (76) | stalled, stopped at iteration 136 by the stall rule |
| 4 | 553,502 | 770 (53) | climbing, 6,810 at iteration 95, stopped by hand |
| 5 | 552,343 | 250 (72) | climbing, 5,980 at iteration 127, stopped by hand |
| 6 | 544,378 | 462 (49) | climbing, 6,672 at iteration 100, stopped by hand |
| 7 | 539,740 | 0 (111) | converged; sys 123.11 MHz, below 125 MHz; corr 85.06, sdram 121.36 MHz |
| 8 | 548,621 | 88 (98) | climbing, 3,739 at iteration 154, stopped by hand |

Two of eight converged and one met every clock, against four and two with trial B's rings, so the
pairs were not kept. Seed 7's worst sys path is the divider's 40-bit carry chain and a 2.23 ns net into
its quotient register (8.12 ns in all).

## Not run

No route of the committed floorplan finished, and none of the trial routes were checked for hold,
crossings or I/O timing. No bitstream was packed. No picture is kept here: trial B's placement of seed
1 is byte for byte the committed seed's placement of `runs/full_run_9e5ea8f.md`, whose picture is
`full_run_9e5ea8f.png`.
