# `make -k full` of release two, commit 9e5ea8f (not a release)

`make -k full` ran on a clean clone of commit 9e5ea8f with an empty build folder, from 00:28 on this
machine (15 cores), with `.ci/run` and a netlist smoke run of a later commit beside it for part of the
time. The committed seed's route converged and missed corr, so the run failed and there is no release
2.0. Python's pytest was missing on the machine when the run started, so `test-model`,
`test-model-all` and the netlist equivalence test of `test-model` failed on the missing module; they
were run again on the same clone after pytest was installed (below). The netlist build stopped on three
testbench macros without a netlist mapping, so `netlist-smoke` and `netlist-spoiled` did not run in
this run.

## Steps

| Step | Result | Figure |
|---|---|---|
| `lint flow-check pins copies` | passed | no lint message, no flow fault, no pin fault |
| `test-model` | failed, then passed but one test | pytest missing; run again on the clone: 153 passed, 17 skipped, and `test_congestion_report_places_overuse_in_regions_and_units` failed because it read the committed floorplan, whose regions 9e5ea8f changed; fixed in 052a5e3, where `make test-model` passes 154 |
| `test-model-all` | failed, then passed | pytest missing; run again on the clone: 41 passed, none skipped, 53 s |
| `unit` | passed | every unit testbench, each with its spoiled runs failing as expected |
| `fit` | passed | 63,357 logic cells (75.7 %), 48,728 flip-flops, 185 block RAMs, 10 resources fit |
| `mutants` | passed | 16 drawn faults run as listed, none failed its expectation |
| `tb-full` | passed | 48 of 49 cases bit-exact against the model, `carrier_step_slip` a listed miss, worst latency 365.8 µs against 0.5 ms, 1,976 s |
| `tb-negative` | passed | 31 spoiled inputs, each failing, and both spoiled four-state runs failing on their signal |
| `tb-capture-full` | passed | 3,718 s |
| `tb-xcheck` | passed | 210 checks, no X or Z after each reset's release |
| `coverage` | passed | 5,482 of 5,600 lines (97.9 %) over 49 cases, against 90 % |
| `netlist-equiv` | passed | 113,479 pairs proved, 3,159 of them by SAT, 186 s |
| `netlist-smoke`, `netlist-spoiled` | failed | `tb/netlist/probes.py` had no mapping for `QUEUE_DROPS`, `SOURCE_REQUEST_FORCE_EN` and `SOURCE_REQUEST_FORCE_VALUE`, which the dropped-record case added; mapped in f1be6d5, after which `make netlist-smoke` passed outside this run (`runs/netlist_smoke.md`) |
| `shell` | passed | half-cycle path 2.915 ns against 5 ns, DQ enables 1.437 to 2.189 ns against 3.0 ns |
| `pnr` (committed seed 1) | failed | converged in 111 iterations, corr 81.44 MHz against 81.84 MHz |
| `timing hold crossings io-timing pack` | not run | they need the committed seed's route |
| `usage` | passed | 63,357 logic cells, 48,728 flip-flops, 185 block RAMs, 88 multipliers |
| `survey` | failed | side seed 2 meets every clock, hold and crossing bound; the committed seed does not |

`coverage` covered 5,482 of 5,600 lines (97.9 %) over the 49 cases, against 90 % (`runs/coverage.md`,
Release two run); its `fe_statistics` case took 5,510 s beside the other jobs. `make -k full` ended at
02:40 with exit code 2.

## Every seed

| Seed | Role | corr (MHz) | sys (MHz) | rx (MHz) | sdram (MHz) | sample (MHz) | ref (MHz) | Result |
|---|---|---|---|---|---|---|---|---|
| 1 | committed | 81.44 | 125.96 | 216.64 | 120.31 | 136.97 | 308.45 | converged at iteration 111, corr missed |
| 2 | side | 84.25 | 125.30 | 205.21 | 116.27 | 135.15 | 331.35 | met; hold met on 134,494 endpoints, 387 crossing paths within their bounds |
| 3 | survey | 86.28 | 124.98 | 225.28 | 124.16 | 119.25 | 350.51 | converged at iteration 170, sys missed by 0.02 MHz |
| 4 | survey | 88.09 | 125.06 | 211.77 | 117.92 | 126.47 | 302.02 | met; hold and crossings met |
| 5 | survey | | | | | | | no route: lowest 961 overused wires at iteration 55, stopped at 115 |
| 6 | survey | | | | | | | no route: overuse 0 from iteration 216 with arcs still below their slack, stopped at 279 by the stall rule |
| 7 | side | | | | | | | no route: lowest 261 overused wires at iteration 64, stopped at 124 |
| 8 | side | | | | | | | no route: lowest 485 overused wires at iteration 52, stopped at 112 |

The placed netlists, and the netlists that `flow/route_settings.py` gave the router, are byte for
byte those of the hand routes of `runs/full_run_8a8d75e.md` (trial B, compared for seed 1; the
placer's wirelength agrees to the unit on every seed), but every route departed from the hand route of its placement in the first
iteration, and four outcomes changed: seed 1 met every clock by hand and missed corr here, seed 2
missed sys by hand and met here, seed 4 missed corr by hand and met here, and seed 6 converged by hand
and was stopped here. The router's options differed only in file paths, and the machine's load
differed; which of them, if either, moved the route is not established (README known issue 37).

Seed 6 reached overuse 0 at iteration 216 and kept 46 arcs below their slack in every iteration from
200 to 279, so it had stalled on timing. `scripts/seed_route.py` counts only the overused wires, so it
would stop in the same way a route that was still lowering those arcs at overuse 0.

The committed seed's worst corr path is the corr registers' read data, with one net of 4.39 ns sent
around congestion:

```
clk-to-q   0.395   0.395 core.corr.registers.stats_word_TRELLIS_FF_Q
...
routing    4.386   7.178 -> core.corr.registers.pps_stamp_phase_..._LUT4_D_
...
routing    0.118  12.279 -> core.corr.registers.corr_bus_read_data_TRELLIS_FF_Q_14
```

## Release 1.0 against this run

| Figure | Release 1.0 (f1752d9) | Release two (9e5ea8f) |
|---|---|---|
| Committed seed 1 | corr 85.00, sys 126.02, sdram 122.44 MHz, met | corr 81.44, sys 125.96, sdram 120.31 MHz, corr missed |
| Side seeds 2, 7, 8 | 2 and 7 met, 8 stalled | 2 met, 7 and 8 stalled |
| Seeds meeting every clock | 5 of 8 (1, 2, 3, 5, 7) | 2 of 8 (2, 4) |
| Estimators | 23,308 logic cells, 48 block RAMs, 88 multipliers | 24,819 logic cells (limit 25,639), 48, 88 |
| Image | 60,627 logic cells, 45,049 flip-flops, 185 block RAMs | 63,357 logic cells, 48,728 flip-flops, 185 block RAMs |
| Worst latency, last epoch to frame | 364.6 µs | 365.8 µs |
| Top-level cases | 37 of 37 | 48 of 49, one listed miss |
| Line coverage | 97.6 % (37 cases) | 97.9 % (49 cases) |
| Run time | 1 h 48 min, every step passed | 2 h 12 min, failed; see above |

The placement picture is `full_run_9e5ea8f.png` (committed seed 1).

## Not met or not run

- The committed seed missed corr, so `make full` failed and release 2.0 is not made.
- The netlist smoke test and its spoiled netlist did not run in this run, because of the missing mappings;
  the smoke test passed afterwards on f1be6d5's tree, the spoiled netlist was not run.
- `timing`, `hold`, `crossings`, `io-timing` and `pack` of the committed seed did not run, so there is no
  bitstream of release two.
- `make pinplan` and `make model` are not part of `make full` and were not run.
