# Place and route of commit 8748fb8

Commit 8748fb8 answers the worst paths of the six routes of c330954 (`runs/full_run_c330954.md`) with a
register ahead of each compare or enable. The netlist of `make synth` was placed with the committed
floorplan on seeds 1 to 6 side by side, with the commands of `make seed-N` from a scratch folder.

## Results

| Seed | Placer wirelength | Route | corr | sys | sdram | Hold | Crossings |
|---|---|---|---|---|---|---|---|
| 1 | 520,052 | converged, 90 iterations | 92.99 MHz | 100.11 MHz | 130.55 MHz | met | pass, worst 5.86 ns |
| 2 | 520,024 | lowest 19 overused wires at iteration 117, 6,156 at 281, stopped | | | | | |
| 3 | 519,135 | lowest 236 at iteration 67, 6,181 at 131, stopped | | | | | |
| 4 | 514,288 | converged, 177 iterations | 90.47 MHz | 108.64 MHz | 98.09 MHz | met | pass, worst 5.89 ns |
| 5 | 517,345 | converged, 125 iterations | 86.25 MHz | 108.61 MHz | 108.64 MHz | met | pass, worst 5.96 ns |
| 6 | 523,062 | converged, 109 iterations | 90.17 MHz | 103.89 MHz | 117.73 MHz | met | pass, worst 6.06 ns |

corr meets 81.84 MHz on every converged route, with 4.4 to 11.2 MHz to spare, against four of six at
c330954: the predictor status, statistics and ring writer paths no longer limit it. Hold is met on all
125,812 endpoints of each converged route (worst 0.058 ns), and every crossing path is within its
bound. Seeds 2 and 3 stalled, and the placer's wirelength rose by about 1 % over c330954.

sys fell to 100.1 to 108.6 MHz. On every route its worst path is the new CORDIC operand register:
the register was loaded from the next CORDIC step, so the step's logic (capture strobe, CORDIC done,
edge-tap decode of the peak tap) came in front of the 36-bit bin selection, six LUT levels and 9.1 to
10.0 ns. The spectrum's bank write enables, decoded from the tag in the same clock as the tag queue's
read, took five LUT levels (8.46 ns on seeds 1 and 6), the loader's history step reached the
first-pass block RAM's read address through 8.3 ns of route on seed 6, and an estimator's ring read
address reached the farthest ring RAM through 9.0 ns of route on seed 4.

| Clock | Worst paths |
|---|---|
| corr | the corr register slave's read multiplexer (11.05 to 11.59 ns); the statistics' read-back (10.8 to 11.1 ns) |
| sys | CORDIC operand register (9.1 to 10.0 ns, all seeds); ring read address (9.03 ns); loader history step into the first-pass read address (9.37 ns); spectrum bank write enables (8.46 ns); spectrum power compares (8.1 to 8.5 ns); history ring RAM into its group register (8.48 ns) |
| sdram | the snapshot's start request into the fetch flag (10.20 ns on seed 4); the register index into the read-back (8.4 to 9.2 ns) |

Commit 879cc15 starts each CORDIC vector a clock after its step, so the operand loads from the
registered step, gives each ring group its own copy of the read address, carries the one-hot bank
select in the spectrum's tags and restarts the loader's count from a kept copy of the history step.

The placement picture is `full_run_8748fb8.png` (seed 4).

## Not done

The routes of seeds 2 and 3 were stopped once the routes of 879cc15 were started. `make full` was not
run, no bitstream was packed, and the top-level testbench was not run at 8748fb8.
