# Place and route of 879cc15 with a two-clock ICMP checksum adjust

Out of context at 879cc15 the network unit misses its one-third margin on seed 4 (166.8 MHz against
167 MHz, `runs/ooc_net.md`), on the ICMP echo's checksum adjust, where two end-around carry chains
follow the parser's checksum register in one clock. The adjust was split into a sum and a carry fold,
a clock each, with an assertion at the hand-over, and the unit met 167.3, 185.8, 174.0 and 171.6 MHz on
seeds 1 to 4 out of context. The image with this change was synthesized and placed and routed on seeds
1 to 8 side by side, with the commands of `make seed-N` from a scratch folder, to see whether it kept
the closure of 879cc15.

| Seed | Placer wirelength | Route | corr | sys | sdram |
|---|---|---|---|---|---|
| 1 | 521,533 | converged, 168 iterations | 89.37 MHz | 116.85 MHz | 115.43 MHz |
| 2 | 515,409 | converged, 187 iterations | 80.46 MHz | 124.55 MHz | 127.18 MHz |
| 3 | 521,413 | converged, 110 iterations | 86.02 MHz | 124.19 MHz | 105.37 MHz |
| 4 | 529,549 | lowest 292 overused wires at iteration 63, 4,267 at 121, stopped | | | |
| 5 | 522,570 | converged, 150 iterations | 85.65 MHz | 113.28 MHz | 111.17 MHz |
| 6 | 519,143 | converged, 97 iterations | 79.96 MHz | 110.06 MHz | 130.72 MHz |
| 7 | 522,228 | converged, 242 iterations | 87.54 MHz | 106.04 MHz | 105.90 MHz |
| 8 | 519,493 | converged, 144 iterations | 93.01 MHz | 119.36 MHz | 121.18 MHz |

Hold and every crossing path are met on the seven converged routes. No route meets sys, and seeds 2
and 3 miss it by 0.03 and 0.05 ns. On four of the seven routes the worst sys path is the spectrum's
bank select, decoded from the feed's frame choice in the clock that registers the tag (8.03 to 9.31
ns). Commit 6acce4a keeps the two-clock adjust and decodes the select from the registered tag
(`runs/full_run_6acce4a.md`). These routes ran on two threads, so each is a single draw
(`runs/full_run_879cc15.md`).

The placement picture is `full_run_879cc15_icmp.png` (seed 2).

## Not done

No top-level testbench ran on this netlist alone; it ran at 6acce4a, which holds the same adjust. The
network unit's testbench passed with it (94 checks).
