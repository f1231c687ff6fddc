# Place and route of commits 718995d, e53f4b6 and 0ad93d8

These three commits follow `runs/full_run_98c4644.md` and answer the worst paths of its routes. Commit
718995d registers the spectrum's selected word (with a capture gap of 12 clocks), splits the early power
compare into two registered compares, gives each CORDIC shifter a copy of its iteration, gives each
record reader its own reset synchronizer, registers the front-end SPI pins once more, and forms the
corr register slave's read data from a one-hot select registered in its decode clock. Commit e53f4b6
takes the read select back out, and commit 0ad93d8 passes the received bytes to the network parser
through a register slice. Each netlist (`make synth`) was placed with the committed floorplan of
3e4d791 from a scratch folder, with the commands of `make seed-N`, and routed with the flow's settings.
The flow's reports of commit 031e79d were run on every converged route.

## Results

| Commit, seed | Placer wirelength | Outcome | corr | sys | sdram |
|---|---|---|---|---|---|
| 718995d, 1 | 514,711 | lowest 29 overused wires at iteration 135, 4,219 at 274, stopped | | | |
| 718995d, 2 | 511,299 | lowest 13 at iteration 169, 2,902 at 296, stopped | | | |
| 718995d, 3 | 516,558 | converged, 101 iterations | 80.50 MHz | 104.36 MHz | 111.50 MHz |
| 718995d, 4 | 514,269 | lowest 35 at iteration 137, 3,943 at 247, stopped | | | |
| e53f4b6, 1 | 518,996 | converged, 151 iterations | 79.85 MHz | 112.64 MHz | 106.35 MHz |
| e53f4b6, 2 | 520,452 | converged, 140 iterations | 80.83 MHz | 95.95 MHz | 105.35 MHz |
| e53f4b6, 4 | 512,467 | converged, 119 iterations | 79.87 MHz | 118.92 MHz | 127.76 MHz |
| 0ad93d8, 1 | 512,053 | converged, 96 iterations | 77.30 MHz | 113.11 MHz | 108.80 MHz |
| 0ad93d8, 2 | 514,038 | converged, 123 iterations | 80.36 MHz | 117.95 MHz | 104.98 MHz |
| 0ad93d8, 3 | 513,896 | lowest 382 at iteration 66, 6,699 at 129, stopped | | | |
| 0ad93d8, 4 | 515,575 | converged, 200 iterations | 80.21 MHz | 119.63 MHz | 94.48 MHz |

Seed 3 of e53f4b6 was not placed. rx, sample and ref are met on every converged route. Hold is met on
every clock of the three converged routes of 0ad93d8 (worst 0.058 ns on corr with 0.2 ns of skew
subtracted, 124,637 endpoints), and the crossing check passes on them (15 domain pairs, 459 crossing
endpoint paths, worst bounded path 5.81 to 6.62 ns of 8 ns).

```
timing: corr         80.21 MHz against   81.840 MHz  MISSED, listed
timing: sdram        94.48 MHz against  100.000 MHz  MISSED, listed
timing: sys         119.63 MHz against  125.000 MHz  MISSED, listed
```

With the read select, three of four routes came within 13 to 35 overused wires and then climbed; the
same netlist without it converged on all three seeds tried. The select was the only change near the
corr register slave, the square where a bound shadow store had stopped routes before
(`runs/full_run_4fcbc16.md`), so it is taken as the cause, but this was not shown by a congestion map.
The register slice of 0ad93d8 then converged on three of four seeds; seed 3 climbed from iteration 66.

## What limits the clocks

sys on the committed seed went from 114.51 MHz (`runs/full_run_98c4644.md`) to 118.92 and 119.63 MHz,
and the misses are now short and spread over the image:

| Route | Clock | Worst paths |
|---|---|---|
| 0ad93d8, 4 | sys | loader's previous-segment compare, 0.46 ns short; spectrum capture step into the late bin, 0.36 ns; parser's reply flag into its request registers, 0.15 ns |
| 0ad93d8, 1 | sys | the CORDIC's start into its operand registers, 0.94 ns short; loader's event ready into the event slice, 0.31 ns |
| 0ad93d8, 2 | sys | parser's reply flag into its request registers, 0.58 ns short; spectrum's power into the early compare, 0.23 ns |
| e53f4b6, 2 | sys | a CORDIC path of the third estimator, 2.52 ns short, not read further |
| all | corr | the capture's sample word copy into the front-end statistics (0.3 to 0.4 ns short), and on seed 1 of 0ad93d8 also the ring writer's bus engine through its header RAM into the timestamp (worst of the two 0.82 ns) |
| 0ad93d8, 4 | sdram | snapshot controller, 0.68 ns short |

The receive FIFO's flush no longer sets sys, but the parser's own reply flag still reaches its request
registers late on two seeds. corr misses on every converged route of these commits by 0.2 to 0.7 ns,
where the netlist of 98c4644 met it on two of four seeds with no change to the corr logic since, so
the corr figures are mostly placement.

The placement picture is `full_run_0ad93d8.png` (seed 4).

## Checks at 0ad93d8

The unit testbenches, `make tb-full`, `make tb-negative` and `make tb-xcheck` were run at 0ad93d8 and
their results are in the README. The estimator out of context reached 182.4 to 192.3 MHz on the sources
of 718995d (`runs/ooc_estimator.md`), which 0ad93d8 does not change, and the network unit meets 167 MHz
on all four seeds at 0ad93d8 (`runs/ooc_net.md`).

## Not done

`make full` itself was not run, and no bitstream was packed. Seeds 5 and 6 of 0ad93d8 were placed for
a further count of converging routes; their outcome is not in this record.
