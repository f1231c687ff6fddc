# Place and route of commit 6acce4a

Commit 6acce4a takes the ICMP echo's checksum adjust over two clocks, which gives the network unit its
one-third margin out of context on all four seeds (`runs/ooc_net.md`), decodes the spectrum's bank
select from the registered tag instead of behind the feed's frame choice (the worst sys path of four
routes in `runs/full_run_879cc15_icmp.md`), and routes on one thread. The netlist of `make synth` was
placed with the committed floorplan on seeds 1 to 8 side by side, with the commands of `make seed-N`
from a scratch folder, and routed first on two threads as the flow then did.

## Routes on two threads

| Seed | Placer wirelength | Route | corr | sys | sdram |
|---|---|---|---|---|---|
| 1 | 524,401 | converged, 108 iterations | 83.23 MHz | 96.34 MHz | 125.44 MHz |
| 2 | 512,791 | converged, 154 iterations | 87.82 MHz | 127.16 MHz | 115.66 MHz |
| 3 | 515,926 | converged, 163 iterations | 79.90 MHz | 114.43 MHz | 116.70 MHz |
| 4 | 524,660 | converged, 100 iterations | 87.98 MHz | 128.78 MHz | 112.73 MHz |
| 5 | 526,417 | lowest 449 overused wires at iteration 54, 4,166 at 116, stopped | | | |
| 6 | 524,197 | converged, 142 iterations | 70.83 MHz | 116.02 MHz | 120.06 MHz |
| 7 | 520,858 | converged, 115 iterations | 81.99 MHz | 118.51 MHz | 109.78 MHz |
| 8 | 519,068 | converged, 97 iterations | 90.76 MHz | 125.72 MHz | 126.86 MHz |

Hold and every crossing path are met on the seven converged routes. Seeds 2, 4 and 8 meet every
clock. Since a route on two threads differs from run to run (`runs/full_run_879cc15.md`), these are
single draws.

## Routes on one thread

The placed netlists of seeds 4, 2, 7 and 8 were routed again on one thread, with the flow's other
settings, and seed 4 twice, side by side. The two routes of seed 4 are identical to the byte, so a route
on one thread repeats.

| Seed | Route | corr | sys | sdram | rx | sample | ref | Hold | Crossings |
|---|---|---|---|---|---|---|---|---|---|
| 4 | converged, 155 iterations | 85.86 MHz | 125.63 MHz | 106.27 MHz | 215.52 MHz | 154.46 MHz | 280.03 MHz | met | pass, worst 5.86 ns |
| 2 | converged, 197 iterations | 92.72 MHz | 119.19 MHz | 79.58 MHz | 207.25 MHz | 144.30 MHz | 305.44 MHz | met | pass, worst 5.66 ns |
| 7 | converged, 145 iterations | 88.11 MHz | 130.58 MHz | 130.63 MHz | 200.64 MHz | 142.21 MHz | 333.22 MHz | met | pass, worst 6.22 ns |
| 8 | converged, 82 iterations | 87.32 MHz | 125.60 MHz | 109.42 MHz | 209.51 MHz | 134.14 MHz | 307.31 MHz | met | pass, worst 5.89 ns |

Seeds 4, 7 and 8 meet every clock of the plan, with hold met on all 126,521 endpoints (worst 0.058 ns
on corr, with 0.2 ns of skew subtracted) and every crossing path within its bound (15 domain pairs, 459
paths). Seed 2 misses sys and sdram. The flow takes seed 4 as the committed seed and 2, 7 and 8 as the
side seeds. Each route on one thread took 8 to 9 minutes beside four others, no longer than on two
threads. At seed 4 the image takes 60,656 logic cells, 45,044 flip-flops, 185 block RAMs and 88
multipliers.

```
seed 4, one thread
timing: corr         85.86 MHz against   81.840 MHz  met
timing: sdram       106.27 MHz against  100.000 MHz  met
timing: sys         125.63 MHz against  125.000 MHz  met
```

## What limits the clocks

On the committed seed, sys is limited by estimator 2's local reset synchronizer into the
post-processing's ratio registers, corr by the predictor bank's upcoming slot into a ring stage (11.65 ns
before setup against 12.22 ns), and sdram by the snapshot's start request into its fetch flag (9.41 ns
against 10 ns). On seed 2 the snapshot's register index into its read-back takes 12.57 ns against the
10 ns of sdram, and the event slice's valid into its own enable sets sys.

## The flow's own run

`make -j6 seeds pack crossings usage` then ran on a clean worktree of 6acce4a with an empty build folder,
so with the committed seed 4 and side seeds 2, 7 and 8, routed on one thread. The netlist was byte for
byte the one above and every placement had the same wirelength, but the routes differed from the ones
above, because the placed netlists of the scratch runs carried the `--timing-allow-fail` setting and
those of the flow do not. The flow's figures are these:

| Seed | Role | Route | corr | sys | sdram | rx | sample | ref | Hold | Crossings |
|---|---|---|---|---|---|---|---|---|---|---|
| 4 | committed | converged, 100 iterations | 86.10 MHz | 127.39 MHz | 104.89 MHz | 225.53 MHz | 157.68 MHz | 290.61 MHz | met | pass, worst 5.98 ns |
| 2 | side | converged, 143 iterations | 93.27 MHz | 122.76 MHz | 110.71 MHz | 233.21 MHz | 138.89 MHz | 291.04 MHz | met | pass, worst 6.05 ns |
| 7 | side | converged, 85 iterations | 89.33 MHz | 128.32 MHz | 125.90 MHz | 193.16 MHz | 145.07 MHz | 333.22 MHz | met | pass, worst 6.14 ns |
| 8 | side | converged, 88 iterations | 84.25 MHz | 122.68 MHz | 119.39 MHz | 210.00 MHz | 131.79 MHz | 317.46 MHz | met | pass, worst 5.82 ns |

```
seeds: committed seed 4: corr 86.10, sys 127.39, rx 225.53, sdram 104.89, sample 157.68, ref 290.61 MHz, met
seeds: side seed 7: corr 89.33, sys 128.32, rx 193.16, sdram 125.90, sample 145.07, ref 333.22 MHz, met
seeds: passed, the committed seed and side seed(s) 7 meet every clock and hold
```

The committed seed and side seed 7 meet every clock and hold (126,521 endpoints, worst 0.058 ns), and
every crossing path is within its bound on all four. The route of the committed seed ended without an
error, so nextpnr found every target met, and the bitstream was packed. Side seeds 2 and 8 miss sys by
0.15 and 0.15 ns. That a route on one thread repeats rests on the two identical routes of one placed
netlist above; the flow's own run was made once.

The placement picture is `full_run_6acce4a.png` (seed 4).

## Not done

No bitstream of the committed seed was checked on hardware. Seeds 1, 3, 5 and 6 were not routed on one
thread.
