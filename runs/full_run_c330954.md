# Place and route of commit c330954

Commit c330954 answers the worst paths of the routes of 0ad93d8 (`runs/full_run_0ad93d8.md`). The
CORDIC loads its operands from a kept copy of its start, the spectrum marks the steps that take the
captured word a clock ahead, the statistics choose their distributed RAM address a clock ahead, the
parser's ready is a flip-flop of the next park flag and flush, and the loader compares each segment
a byte pair a clock and gives the event slice its own kept ready. The netlist of `make synth` was
placed with the committed floorplan on seeds 1 to 6, side by side, with the commands of `make seed-N`
from a scratch folder, and each route was checked with the flow's reports.

## Results

| Seed | Placer wirelength | Route | corr | sys | sdram | Hold | Crossings |
|---|---|---|---|---|---|---|---|
| 1 | 515,180 | converged, 147 iterations | 93.92 MHz | 115.47 MHz | 100.40 MHz | met | pass, worst 6.83 ns |
| 2 | 512,813 | converged, 110 iterations | 76.66 MHz | 119.90 MHz | 105.25 MHz | met | pass, worst 5.78 ns |
| 3 | 510,571 | converged, 181 iterations | 81.99 MHz | 122.43 MHz | 99.30 MHz | met | pass, worst 6.47 ns |
| 4 | 516,801 | converged, 104 iterations | 81.75 MHz | 125.09 MHz | 111.58 MHz | met | pass, worst 5.72 ns |
| 5 | 513,726 | converged, 93 iterations | 84.70 MHz | 118.75 MHz | 96.57 MHz | met | pass, worst 7.42 ns |
| 6 | 514,803 | converged, 177 iterations | 82.12 MHz | 115.37 MHz | 92.15 MHz | met | pass, worst 5.60 ns |

Every route converged, against three of four at 0ad93d8. rx, sample and ref are met on every seed.
Hold is met on all 124,840 endpoints of every route (worst 0.058 ns on corr, with 0.2 ns of skew
subtracted), and every crossing path is within its bound (15 domain pairs, 459 paths). On the
committed seed, 4, sys meets 125 MHz for the first time and sdram meets 100 MHz, while corr misses
81.84 MHz by 0.01 ns. corr is met on seeds 1, 3, 5 and 6.

```
timing: corr         81.75 MHz against   81.840 MHz  MISSED, listed
timing: sdram       111.58 MHz against  100.000 MHz  met, remove its listed miss
timing: sys         125.09 MHz against  125.000 MHz  met, remove its listed miss
```

## What limits the clocks

The nextpnr report holds one path per clock, so the register groups behind it were listed from each
routed SDF with the timing graph of `scripts/hold_check.py` (latest arrival, setup time left out).

| Clock | Worst paths on the six routes |
|---|---|
| corr | predictor group's slot control through the step logic into the status words (12.23 ns on seed 4); the statistics' interval compare from the blanking's phase copy (13.04 ns on seed 2); the ring writer's header RAM and timestamp subtraction (12.20 ns on seed 3); the corr register slave's read multiplexer (12.18 ns on seed 6) |
| sys | history ring block RAM into its group register, 1 LUT after the RAM's 4.4 ns output (8.66 ns on seed 1); the loader's stored scaled frequency into the step subtraction (8.34 ns on seed 2); the spectrum's tap into the bank write enables (8.22 ns on seed 5); the event slice's ready into its data registers (8.67 ns on seed 6); the parser's ready into the request fields (8.13 ns); the snapshot read-out into the network read-out service (8.58 ns on seed 1) |
| sdram | the snapshot's size into the post-trigger fit compare (10.85 ns on seed 6); the register index into the access decode and read-back (9.96 ns on seed 1); the stored-word count into the fetch range compare (10.07 ns on seed 3) |

Commit 8748fb8 answers the predictor status, statistics, ring writer, loader, spectrum, parser and
snapshot size paths and the snapshot's access decode. The corr register slave's read multiplexer,
the history rings, the event slice, the read-out service, the snapshot's read-back selection and the
fetch range compare are left as they are.

The placement picture is `full_run_c330954.png` (seed 4).

## Not done

`make full` itself was not run and no bitstream was packed. The top-level testbench was not run at
c330954; its unit testbenches were.
