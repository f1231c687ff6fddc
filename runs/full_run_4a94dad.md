# Estimator tables in block RAM: smaller, but not routed

Commit 4a94dad moved the wipe's phasor ROM and the FFT's L = 128 twiddle ROM from LUT logic into block
RAM, because in the routed run of `full_run_c08ad1e.md` the phasor lookup was the worst sys path and the
two tables took about 600 logic cells per estimator. The change was reverted in the next commit,
because none of eight placements of its netlist finished routing, and the release flow must route from
the committed files.

## The change

Both generators wrote block-RAM ROMs with the same words and latencies. The block RAM's 4.26 ns
clock-to-output left too little of the period for the wipe's unfold, so the wipe folded its table
address one clock earlier and registered the table output. The unit testbenches passed, the FFT's
planted table fault was caught with its new text, and all 13 top-level cases passed bit-exactly with
the worst latency unchanged at 356.3 µs.

| | c08ad1e | 4a94dad |
|---|---|---|
| TRELLIS_COMB (packed) | 58,189 | 55,009 |
| TRELLIS_FF | 36,706 | 36,258 |
| DP16KD | 141 | 149 |

Out of context (`tb/unit/est/ooc_estimator.sh`, 167 MHz target) the block estimator took 2,893 LUT4
instead of 3,488 and 11 DP16KD instead of 9, and reached 179.0, 182.2, 161.9, 183.5 and 181.5 MHz in
seeds 1 to 5. Seed 3 failed in the loader's compare after its older-segment distributed RAM, a path the
change did not touch. The FFT reached 194.3 and 194.6 MHz (seeds 1 and 2) with 3 DP16KD.

## Place and route

Every placement used the release floorplan and was routed by router2 without timing-driven routing,
as `make pnr` does. Overused wires:

| Placement | Route setting | Lowest (iteration) | Last seen (iteration) |
|---|---|---|---|
| seed 4 | release | 4,807 (15) | 6,160 (24) |
| seed 1 | release | 3,696 (16) | 3,696 (16), stopped while falling |
| seed 2 | release | 2,703 (19) | 6,784 (32) |
| seed 3 | release | 1,098 (24) | 4,336 (44) |
| seed 5 | release | 396 (41) | 3,116 (69) |
| seed 6 | release | 2,096 (21) | 6,065 (37) |
| seed 4, placer density 0.8 | release | 4,440 (16) | 4,888 (21) |
| seed 4 | bounding box margin 8 | 3,461 (17) | 10,325 (33) |
| seed 4 | margin 16, history weight 2 | 3,469 (17) | 5,980 (25) |
| seed 3 | bounding box margin 8 | 1,098 (21) | 9,359 (51) |

Placer estimate and router iterations of the release seed (4):

```
Info: Max frequency for clock                 '$glbnet$clk_sys': 86.25 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_corr': 74.74 MHz (FAIL at 81.85 MHz)
Info:     iter=1 wires=1128975 overused=84439 overuse=100077 archfail=NA
Info:     iter=15 wires=1232784 overused=4807 overuse=4847 archfail=NA
Info:     iter=24 wires=1252492 overused=6160 overuse=6217 archfail=NA
```

![Placement of the release seed](full_run_4a94dad.png)

The picture uses the colours of `full_run_c08ad1e.md` and is drawn from the placed netlist, because no
route finished. The seed 5 placement with a placer density of 0.8 came out the same as without it. The placements
filled their columns no more than that of `full_run_c08ad1e.md` (at most 75 % in any band of twelve
columns, against 77 %) and had no more full tiles (4,097 to 4,320 against 4,414), so the difference is
not visible in the fill. With
the netlist of c08ad1e only one of six untimed routes finished as well. Routing with this floorplan
therefore succeeds for some placements and not for others, and a change that moves every placement
can lose the routed seed.

## Not done

No placement of this netlist was routed with timing-driven routing. The router's congestion map was
not written for these runs, so where the remaining overuse lay is not known.
