# `make -k full` of release two, commit c24b8c2 (not a release)

`make -k full` ran on a clean clone of commit c24b8c2 with an empty build folder, from 05:04:14 to
07:27:46 on this machine (15 cores), 2 hours 24 minutes, and exited with code 2. CI of the same commit ran
beside it for 7 minutes. Every step passed but `netlist-spoiled`, which could not run: its LUT to
invert, the first under `core.estimators[0].estimator.post.cordic.z_addend`, no longer exists since
release two made the CORDIC serial, and `tb/netlist/spoil_lut.py` stopped on that. So the run failed and
release 2.0 is not made. The commit keeps the netlist of 3a9f4ad byte for byte and takes seed 5
as the committed seed, picked with all eight seeds of the `make full` of 3a9f4ad reported
(`runs/full_run_3a9f4ad.md`).

Release two adds a carrier-to-noise estimate and a cycle-slip flag to every record, in record format
version 2 (README, Record format version 2), on the pins and clock targets of release 1.0.

## Steps

| Step | Result | Figure |
|---|---|---|
| `lint flow-check pins copies` | passed | no lint message, no flow fault, every pin row against the frozen plan, every kept copy counted |
| `test-model` | passed | the netlist equivalence tests, then 154 model and flow script tests passed, 17 skipped |
| `test-model-all` | passed | 41 passed, none skipped, 70 s |
| `unit` | passed | every unit testbench, each with its spoiled runs failing as expected; 15 estimator cases |
| `fit` | passed | 63,377 logic cells (75.8 %), 49,105 flip-flops, 185 block RAMs, 88 multipliers, 10 resources fit |
| `mutants` | passed | 17 of the drawn faults caught, M23 (the divider's step count) among them (`runs/mutants.md`) |
| `tb-full` | passed | 48 of 49 cases bit-exact against the model, `carrier_step_slip` the listed miss, worst latency 365.8 µs against 0.5 ms, 2,562 s |
| `tb-negative` | passed | 31 spoiled inputs, each failing, and both spoiled four-state runs failing on their signal |
| `tb-capture-full` | passed | 2^24 words, 0 differ, 32.74 MB/s sustained, 81.9 % SDRAM efficiency, 4,581 s |
| `tb-xcheck` | passed | 210 checks, no X or Z after each reset's release |
| `coverage` | passed | 5,512 of 5,630 lines (97.9 %) over 49 cases, against 90 % (`runs/coverage.md`), 5,956 s |
| `netlist-smoke` | passed | `smoke` 1,245 checks bit-exact, 77.64 ms in 4,433 s; `access_at_reset` 29 checks, 24.16 ms in 1,515 s (`runs/netlist_smoke.md`) |
| `netlist-spoiled` | failed | `spoil: 0 LUTs under core.estimators[0].estimator.post.cordic.z_addend, none at index 0`; the target is moved to the CORDIC's x addend in a269932, and that spoil's run on this netlist by hand is in `runs/netlist_smoke.md` |
| `netlist-equiv` | passed | 113,873 pairs proved, 3,160 of them by SAT, 216 s |
| `shell` | passed | half-cycle path 2.915 ns against 5 ns, latest DQ enable 2.189 ns against 3.0 ns |
| `pnr` (committed seed 5) | passed | converged in 105 iterations, every clock met |
| `timing hold crossings` | passed | every clock, hold on 135,292 endpoints, 387 crossing paths within their bounds |
| `io-timing` | passed | half-cycle read path 2.223 ns against 5 ns, latest DQ enable 2.506 ns against 3.0 ns, RGMII receive window 0.745 ns of setup and 0.753 ns of hold at 45 taps |
| `pack` | passed | bitstream of 1,796,551 bytes |
| `usage` | passed | 63,377 logic cells, 49,105 flip-flops, 185 block RAMs, 88 multipliers |
| `survey` | passed | the committed seed and side seeds 7 and 8 meet every clock, hold and crossing bound, 6 of 8 seeds in all |

## Committed seed

`build/pnr/clocks.md`:

| Clock | Target (MHz) | Achieved (MHz) | Margin |
|---|---|---|---|
| corr | 81.840 | 94.39 | 15.3 % |
| sdram | 100.000 | 134.90 | 34.9 % |
| sys | 125.000 | 130.72 | 4.6 % |
| sample | 16.368 | 109.76 | |
| rx | 125.000 | 194.40 | 55.5 % |
| ref | 25.000 | 269.76 | |

The goal of 2 % of margin on the committed seed (127.5 MHz on sys, 83.5 MHz on corr) is met. Hold is
met on every clock, worst 0.058 ns on corr and sys with 0.2 ns of skew subtracted (above the 0.084 ns
that the routed global networks give). The worst bounded crossing path takes 4.501 ns of its 8 ns bound,
from the register service into the SDRAM bridge's write data. The RGMII paths that the SDF describes
are met: the fabric into the ODDRX1F cells with 5.717 ns of slack, and the receive window with 0.745 ns
of setup and 0.753 ns of hold at the 45 taps of the receive delay, on the assumed figures of
`doc/io_timing.rst`; the window closes for a global network delay of 0.330 to 1.828 ns.

The placement picture is `full_run_c24b8c2.png`.

## Every seed

`build/survey.md`:

| Seed | Role | corr (MHz) | sys (MHz) | rx (MHz) | sdram (MHz) | sample (MHz) | ref (MHz) | Result |
|---|---|---|---|---|---|---|---|---|
| 1 | survey | | | | | | | no route: stopped at iteration 136, lowest 134 overused wires at iteration 76 |
| 2 | side | 85.54 | 124.19 | 233.64 | 128.75 | 134.19 | 307.60 | missed: sys |
| 3 | survey | 87.09 | 125.30 | 196.66 | 122.50 | 122.47 | 326.26 | met |
| 4 | survey | 93.33 | 127.57 | 244.98 | 110.16 | 125.03 | 317.26 | met |
| 5 | committed | 94.39 | 130.72 | 194.40 | 134.90 | 109.76 | 269.76 | met |
| 6 | survey | 93.44 | 126.12 | 216.03 | 118.51 | 123.46 | 322.48 | met |
| 7 | side | 96.21 | 128.06 | 207.64 | 136.05 | 129.67 | 306.65 | met |
| 8 | side | 87.38 | 131.27 | 207.56 | 111.59 | 118.43 | 283.69 | met |

Seven of eight seeds converge, against the goal of five, and every converged route meets hold on
135,292 endpoints and its 387 crossing paths within their bounds. Every figure of every seed, the
stall of seed 1 included, is that of the `make full` of 3a9f4ad: the placed and routed netlists of the
seven converged seeds are byte for byte the same in both runs, and seed 5's route is the same whether
it ran as a survey seed or as the committed seed.

## Release 1.0 against release two

| Figure | Release 1.0 (f1752d9) | Release two (c24b8c2) |
|---|---|---|
| Committed seed | 1: corr 85.00, sys 126.02, sdram 122.44 MHz | 5: corr 94.39, sys 130.72, sdram 134.90 MHz |
| Side seeds 2, 7, 8 | 2 and 7 met, 8 stalled | 7 and 8 met, 2 missed sys (124.19 MHz) |
| Seed 1 | committed, met | stalled |
| Seed 2 | corr 87.17, sys 125.19 MHz | corr 85.54, sys 124.19 MHz |
| Seed 3 | corr 85.70, sys 128.53 MHz | corr 87.09, sys 125.30 MHz |
| Seed 4 | stalled | corr 93.33, sys 127.57 MHz |
| Seed 5 | corr 83.42, sys 128.68 MHz | corr 94.39, sys 130.72 MHz |
| Seed 6 | stalled | corr 93.44, sys 126.12 MHz |
| Seed 7 | corr 85.70, sys 128.24 MHz | corr 96.21, sys 128.06 MHz |
| Seed 8 | stalled | corr 87.38, sys 131.27 MHz |
| Seeds converged, meeting every clock | 5 of 8, 5 of 8 | 7 of 8, 6 of 8 |
| Estimators | 23,308 logic cells, 48 block RAMs, 88 multipliers | 24,844 logic cells (+6.6 %, limit 25,639), 48, 88 |
| Image | 60,627 logic cells, 45,049 flip-flops, 185 block RAMs | 63,377 logic cells, 49,105 flip-flops, 185 block RAMs |
| Worst latency, last epoch to frame | 364.6 µs | 365.8 µs |
| Top-level cases | 37 of 37 | 48 of 49, `carrier_step_slip` a listed miss |
| Line coverage | 97.6 % (5,092 of 5,216 lines, 37 cases) | 97.9 % (5,512 of 5,630 lines, 49 cases) |
| CI | about 7 minutes beside the release run | 411 s (6.9 minutes) beside this run |
| `make full` | 1 h 48 min, every step passed | 2 h 24 min, failed on `netlist-spoiled` |

## Not met or not run

- `netlist-spoiled` failed on its missing spoil target, so `make full` failed and release 2.0 is not
  made. Release 2.0 needs a `make full` of the commit that moves the target.

- `carrier_step_slip` stays a listed miss: a half-cycle carrier step breaks one channel's unwrap and
  none of its records is flagged (README known issue 35).
- sys keeps 4.6 % on the committed seed, but seeds 3 and 6 converge at 125.30 and 126.12 MHz and seed 2
  converges and misses, so the margin depends on the seed (README known issues 1 and 37).
- Seed 1 stalls; where it is congested was not mapped (README known issue 2).
- `make pinplan` and `make model` are not part of `make full` and were not run.
- No bitstream was loaded into a device.
