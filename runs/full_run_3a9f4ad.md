# `make -k full` of release two, commit 3a9f4ad (not a release)

`make -k full` ran on a clean clone of commit 3a9f4ad with an empty build folder, from 03:41 on this
machine (15 cores), with out-of-context runs of the register slave and the estimator beside it for its
first half hour. `lint` failed on an unused input bit of the new digit-sum function, and the committed
seed 1 stalled, so the run failed and there is no release. Every seed of the survey was routed, so all
eight are reported below. The run was stopped at 05:05, after the last seed's hold and crossing checks,
while the coverage and netlist smoke runs were still going; those, `tb-capture-full` and the steps that
need the committed seed's route did not finish.

Commit 3a9f4ad shortened the paths that limited the routes of 9e5ea8f (`runs/full_run_9e5ea8f.md`):
the corr register slave takes each register class's read value, the PPS write strobes and the ring
position's digit sum in DECODE (`runs/ooc_corr_registers.md`), the divider takes two clocks a step,
and the post-processing increments the divide numerator a clock after inverting it
(`runs/ooc_estimator.md`, Two-clock divider steps). The lint fix, da1ffea, gives the digit sum only
the count bits it reads; its synthesized netlist is byte for byte that of 3a9f4ad, so these placements
are those of da1ffea too.

## Steps

| Step | Result | Figure |
|---|---|---|
| `lint` | failed | `ring_digit_sum` left bits 3:0 of its input unused (fixed in da1ffea) |
| `flow-check pins copies` | passed | no flow fault, every kept copy counted |
| `test-model` | passed | 154 passed, 17 skipped |
| `test-model-all` | passed | 41 passed |
| `unit` | passed | every unit testbench, each with its spoiled runs failing as expected |
| `fit` | passed | 63,377 logic cells (75.8 %), 49,105 flip-flops, 185 block RAMs, 88 multipliers |
| `mutants` | passed | 17 of the drawn faults caught, M23 (the divider's step count) among them |
| `tb-full` | passed | 48 cases bit-exact, `carrier_step_slip` the listed miss, 0 failed, 2,375 s |
| `tb-negative` | passed | 31 spoiled inputs, each failing, and both spoiled four-state runs failing on their signal |
| `tb-xcheck` | passed | 210 checks, no X or Z after each reset's release |
| `netlist-equiv` | passed | 113,873 pairs proved, 3,160 of them by SAT, 208 s |
| `pnr` (committed seed 1) | failed | stalled: lowest 134 overused wires at iteration 76, stopped at 136 |
| `survey` | not run | its prerequisites need the committed seed's route; every seed's own steps ran (below) |
| `coverage`, `netlist-smoke`, `netlist-spoiled`, `tb-capture-full` | stopped | still running when the run was stopped |

## Every seed

From each seed's `report.json`, `hold.md` and `crossings.md`:

| Seed | Role | corr (MHz) | sys (MHz) | rx (MHz) | sdram (MHz) | sample (MHz) | ref (MHz) | Result |
|---|---|---|---|---|---|---|---|---|
| 1 | committed | | | | | | | no route: stalled, lowest 134 overused wires at iteration 76, stopped at 136 |
| 2 | side | 85.54 | 124.19 | 233.64 | 128.75 | 134.19 | 307.60 | converged at iteration 132, sys missed |
| 3 | survey | 87.09 | 125.30 | 196.66 | 122.50 | 122.47 | 326.26 | met; hold and crossings met |
| 4 | survey | 93.33 | 127.57 | 244.98 | 110.16 | 125.03 | 317.26 | met; hold and crossings met |
| 5 | survey | 94.39 | 130.72 | 194.40 | 134.90 | 109.76 | 269.76 | met; hold and crossings met |
| 6 | survey | 93.44 | 126.12 | 216.03 | 118.51 | 123.46 | 322.48 | met; hold and crossings met |
| 7 | side | 96.21 | 128.06 | 207.64 | 136.05 | 129.67 | 306.65 | met; hold and crossings met |
| 8 | side | 87.38 | 131.27 | 207.56 | 111.59 | 118.43 | 283.69 | met; hold and crossings met |

Excerpts of the committed seed's route and of seed 5's nextpnr log:

```
seed_route: FAIL stalled, lowest 134 overused wires at iteration 76, none lower in 60 iterations, stopped at iteration 136
Max frequency for clock               '$glbnet$clk_sdram': 134.90 MHz (PASS at 100.00 MHz)
Max frequency for clock                '$glbnet$clk_corr': 94.39 MHz (PASS at 81.85 MHz)
Max frequency for clock                 '$glbnet$clk_sys': 130.72 MHz (PASS at 125.00 MHz)
```

Every route that finished met hold on 135,292 endpoints and kept its 387 crossing paths within their
bounds. Seven of eight seeds converged, against four of eight for 9e5ea8f, and six met every clock,
against two. On the six that met, sys reached 125.30 to 131.27 MHz and corr 87.09 to 96.21 MHz, against
125.06 to 126.26 and 84.05 to 88.09 MHz on the routes of 9e5ea8f that met. Seeds 4, 5, 7 and 8 reach
the 2 % goal of 127.5 MHz on sys and 83.5 MHz on corr.

With all eight seeds reported, the committed seed is re-picked: seed 5, whose clocks have the most
margin of the seeds that met and are no side seed (sys 130.72 MHz, 4.6 % above 125 MHz, and corr
94.39 MHz). Side seeds 7 and 8 met. The placement picture is `full_run_3a9f4ad.png` (seed 1, the
committed seed of this run).

## Usage

The committed seed's placement (`scripts/unit_usage.py`) takes 63,377 logic cells, 49,105 flip-flops,
185 block RAMs and 88 multipliers. The four estimators take 24,844 logic cells, 48 block RAMs and 88
multipliers, against the limit of 25,639 logic cells (`doc/budgets.rst`, Release two baseline) and
24,819 at 9e5ea8f.

## Not met or not run

- The committed seed stalled and `lint` failed, so `make full` failed and release 2.0 is not made by
  this run.
- Coverage, the netlist smoke test and its spoiled netlist, and the full-size capture did not finish.
- `timing`, `hold`, `crossings`, `io-timing` and `pack` of the committed seed did not run.
- Whether a second route of the same placements gives the same outcomes is not known (README known
  issue 37).
