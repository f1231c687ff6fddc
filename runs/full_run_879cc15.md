# Place and route of commit 879cc15

Commit 879cc15 answers the routes of 8748fb8 (`runs/full_run_8748fb8.md`): each CORDIC vector starts a
clock after its step, so the operand register loads from the registered step, each history ring group
of four RAMs takes its own copy of the read address a clock later, the spectrum's tags carry the
one-hot bank select, and the loader restarts its count from a kept copy of the history step. The
netlist of `make synth` was placed with the committed floorplan on seeds 1 to 6 side by side, with the
commands of `make seed-N` from a scratch folder, and each converged route was checked with the flow's
reports.

## Results

| Seed | Placer wirelength | Route | corr | sys | sdram | Hold | Crossings |
|---|---|---|---|---|---|---|---|
| 1 | 523,390 | converged, 171 iterations | 83.22 MHz | 126.23 MHz | 112.03 MHz | met | pass, worst 6.00 ns |
| 2 | 514,466 | converged, 144 iterations | 91.92 MHz | 124.63 MHz | 135.72 MHz | met | pass, worst 5.87 ns |
| 3 | 516,824 | converged, 111 iterations | 80.78 MHz | 101.29 MHz | 111.45 MHz | met | pass, worst 6.25 ns |
| 4 | 519,007 | converged, 105 iterations | 82.82 MHz | 121.33 MHz | 116.59 MHz | met | pass, worst 5.63 ns |
| 5 | 526,396 | lowest 313 overused wires at iteration 67, 3,312 at 124, stopped | | | | | |
| 6 | 515,157 | converged, 125 iterations | 89.19 MHz | 128.29 MHz | 117.40 MHz | met | pass, worst 6.78 ns |

Seeds 1 and 6 meet every clock of the plan, corr, sys and sdram included, with hold met on all 126,516
endpoints (worst 0.058 ns on corr, with 0.2 ns of skew subtracted) and every crossing path within its
bound (15 domain pairs, 459 paths). They are the first routes of the whole image to do so. sys misses
by 0.02 ns on seed 2 and by 0.24 ns on seed 4, and seed 3 misses corr and sys. rx, sample and ref are
met on every route. At seed 6 the image takes 60,656 logic cells, 45,039 flip-flops, 185 block RAMs and
88 multipliers.

```
seed 6
timing: corr         89.19 MHz against   81.840 MHz  met, remove its listed miss
timing: sdram       117.40 MHz against  100.000 MHz  met, remove its listed miss
timing: sys         128.29 MHz against  125.000 MHz  met, remove its listed miss
```

## Repeated routes of one placement

`make seeds` on a clean worktree of commit a618021, whose netlist is byte for byte that of 879cc15,
placed seeds 6, 1, 2 and 3 again with the same wirelength to the unit (515,157, 523,390, 514,466 and
516,824), but the routes differed: seed 6 converged in 117 iterations instead of 125 and reached sys at
123.93 MHz instead of 128.29 MHz, and seeds 1 to 3 reached sys at 123.09, 110.34 and 114.76 MHz, with
corr and sdram missed on seed 3. The placed netlist of seed 6 from the first run was then routed twice
more, side by side, on two threads as the flow did: 107 and 129 iterations, sys 121.55 and 124.15 MHz,
corr 84.30 and 87.72 MHz. The only setting that differed, `--timing-allow-fail`, was present in one of
the two and absent in the other. router2 on two threads therefore gives a different route on each run
of the same placement, and sys moves by up to 6.7 MHz between runs. The figures of the table above, and
of every earlier record of the whole image, are single runs of this kind.

## What limits the clocks

| Clock | Worst paths |
|---|---|
| corr | the corr register slave's read multiplexer (11.2 to 12.1 ns); the statistics' bank enables from their phase copy (11.0 to 12.4 ns, 12.38 ns on seed 3) |
| sys | on seed 3, estimator 2's local reset synchronizer into the post-processing's ratio and phase registers (9.59 ns); on seed 4, the register service's request valid into its status (8.24 ns); on seed 2, the feed's drain flag into the loader's context flags (8.02 ns); the event FIFO's block RAM output and the event slice's ready (7.92 ns on seed 1) |
| sdram | the snapshot's register index into the read-back and its start request into the fetch flag (8.5 to 9.0 ns) |

Seed 5 stalled, so five of six routes converged, against four of six at 8748fb8 and six of six at
c330954.

The placement picture is `full_run_879cc15.png` (seed 6).

## Not done

`make full` itself was not run and no bitstream was packed.
