# First routed run of the whole image

The RTL of commit c08ad1e (unchanged since 5c38870) was synthesized with `make synth` of the commit that
adds this record, which now disconnects unread carry outputs after Yosys, and placed and routed with
nextpnr-ecp5 0.11.1 on the LFE5U-85F-8 CABGA381 against the frozen LPF. The release run (seed 4) routes
completely. Its routed timing, hold check, crossing report and bitstream are below. Both clocks with long
paths still miss their targets, so `--timing-allow-fail` is set and the two misses stay listed.

## Cause of the earlier failures

The floorplan of run B6 (`full_run_5c38870.md`) let the correlator region (columns 1 to 56) overlap the
first estimator's column (22 to 59). The placer squeezed both into the overlap. Logic-cell fill per band
of columns, from the placements:

| Columns | B6 (59,707 cells) | Release, seed 4 (58,189 cells) |
|---|---|---|
| 2 to 13 | 65 % | 60 % |
| 14 to 25 | 77 % | 75 % |
| 26 to 37 | 91 % | 69 % |
| 38 to 49 | 99 % | 64 % |
| 50 to 61 | 80 % | 70 % |
| 62 to 73 | 46 % | 75 % |
| 74 to 85 | 71 % | 68 % |
| 86 to 97 | 56 % | 68 % |
| 98 to 109 | 66 % | 68 % |
| 110 to 124 | 65 % | 77 % |

The router2 congestion map of B6 (iteration 4) put nearly all overuse in columns 18 to 60, and the wire
types were spread (H02, V02, H06, V06 most), so the failure was local fill, not a shortage of one wire
type. A wider router bounding box (8 and 16 tiles), a higher history weight and the alternate weights did
not change the outcome on the B6 placement (30,000 and more overused wires after eight iterations).

## Fixes

- The floorplan now gives each estimator a column of 18 to 24 tiles that holds at least 24 multiplier and
  32 block RAM sites, columns 49 to 72, 69 to 88, 87 to 106 and 105 to 124, and the correlator region
  columns 1 to 62, which shares only 49 to 62 with the first estimator. The four columns together take
  every multiplier site from column 49 on, because the estimators need 88 of them.
- nextpnr gives every carry chain whose last carry output is connected a feed-out cell, even when nothing
  reads that output. `flow/trim_carry_outputs.py` disconnects the 759 unread outputs after Yosys, which
  removes 1,518 logic cells (59,707 to 58,189).
- The route runs on the placed netlist without timing-driven routing (below).

## Routing

Runs with the new floorplan, seed by seed. "Untimed" routes ran on a placed netlist with every clock at
nextpnr's default 12 MHz target, so the router saw no critical path. "Timed" routes ran in one nextpnr
job with the clock targets of the LPF. Overused wires:

| Placement | Route | Lowest overuse (iteration) | Last seen (iteration) | Outcome |
|---|---|---|---|---|
| columns 1 to 62 for the correlators, seed 4 | untimed | 0 (105) | 0 | routed in 632 s |
| same, seed 4 | timed | 2 (171) | 136 (264) | stopped |
| same, seed 1 | timed | 973 (25) | 3,061 (43) | stopped |
| same, seed 2 | timed | 841 (27) | 2,712 (50) | stopped |
| same, seed 3 | timed | 428 (39) | 3,111 (70) | stopped |
| same, seed 1 | untimed | 550 (30) | 5,940 (61) | stopped |
| columns 1 to 58, seed 1 | untimed | 1,876 (22) | 2,661 (34) | stopped |
| columns 1 to 58, seed 2 | untimed | 233 (33) | 4,013 (84) | stopped |
| columns 1 to 58, seed 4 | untimed | 756 (29) | 5,501 (56) | stopped |
| columns 1 to 58, seed 4 | untimed, alternate weights | 4,859 (21) | 4,859 (21) | stopped |

Every run fell below 2,000 overused wires within 20 to 30 iterations, a hundred times lower than before,
and then, except for the routed one, climbed again. With timing-driven routing the seed 4 placement came
down to 2 overused wires and then drifted up, so `make pnr` now places with timing and routes the placed
netlist without it (`--no-tmdriv`). `flow/clocks.py` gives that route the clock targets of the clock plan,
because nextpnr derives the PLL output constraints only while packing. The release run was made that way:

```
Info:     iter=155 wires=1263030 overused=0 overuse=0 archfail=0
Info: Router2 time 697.97s
Warning: Max frequency for clock                '$glbnet$clk_corr': 73.74 MHz (FAIL at 81.85 MHz)
Warning: Max frequency for clock                 '$glbnet$clk_sys': 102.51 MHz (FAIL at 125.00 MHz)
```

Placement took 31 minutes and routing 13 minutes, on two threads each. The runs of this record were
started by hand with the options that `make pnr` now uses (placement with `--no-route`, then the route
of the placed netlist), before the Makefile was changed to them.

`make pnr usage timing hold crossings pack` on a clean checkout of commit d97cbf5, with the fix to
`scripts/pnr_report.py` of the commit that adds this paragraph, gave the same placement, cell for cell.
Router2 does not route the same placed netlist the same way twice, so the routed figures differ a
little. Five routes of this placement:

| Route | Iterations to zero overuse | corr | sys |
|---|---|---|---|
| release run above (by hand) | 155 | 73.74 MHz | 102.51 MHz |
| `make pnr` on d97cbf5 | 160 | 74.52 MHz | 100.66 MHz |
| same inputs as `make pnr`, one thread | 84 | 76.15 MHz | 99.28 MHz |
| same inputs as `make pnr`, two threads | 84 | 76.15 MHz | 99.28 MHz |
| same inputs as the release run | not reached, 20 to 26 overused wires at iteration 188 (stopped) | | |

The `make pnr` run also met hold on every clock (worst 0.258 ns), passed the crossing check (worst
bounded path 5.886 ns against 8 ns) and packed its bitstream.

## Routed results of the release run

![Placement of the release run](full_run_c08ad1e.png)

Estimators 0 to 3 are orange, red, purple and blue (with their ring RAMs), the correlator engines dark
green, the predictors light green, the rest of the corr side teal and the network unit grey.

| Clock | Target | Achieved | Result |
|---|---|---|---|
| corr | 81.84 MHz | 73.74 MHz | missed, listed |
| sys | 125 MHz | 102.51 MHz | missed, listed |
| sdram | 100 MHz | 409.00 MHz | met |
| sample | 16.368 MHz | 215.70 MHz | met |
| rx | 125 MHz | 163.96 MHz | met |
| ref | 25 MHz | 298.69 MHz | met |

The tx90 and sdram_ck clocks drive only output registers fed by constants, so nextpnr reports no path on
them.

The worst corr path starts at the stream-running flag, one flip-flop near the front-end pins that also
drives an LED and 244 other loads. Its route to the predictor bank takes 6.38 ns, and the path then goes
through five LUT levels of a predictor group to its ring register, 13.56 ns in all (placer estimate for the same
placement 79.18 MHz). The worst sys path is the estimator's phasor ROM, eleven LUT levels from its
address register to the cosine register.

Hold, from the routed SDF (`scripts/hold_check.py`): 128,213 same-clock endpoints, none below zero, worst
slack 0.258 ns on corr and on sys (distributed RAM write addresses). The SDF gives every global clock pin
a delay of zero, so these slacks contain no clock skew.

Crossings, from the routed SDF (`scripts/crossing_paths.py`): 298 crossing endpoint paths in 13 pairs of
domains, every pair documented, 35 of them synchronizer inputs, no bounded path at or over its bound.
The largest bounded path is 6.688 ns against 8 ns (sys to corr, the read-side reset of a ring RAM), and
the largest synchronizer input 8.529 ns (the corr reset request). nextpnr's own report would have failed
three pairs on reset synchronizer inputs (8.49, 10.45 and 8.62 ns).

The bitstream packs with `ecppack --compress` in 3.8 s (1,605,650 bytes). It is not committed.

Resources per unit, from `scripts/unit_usage.py` on the routed netlist:

| Unit | Logic cells | Estimate (LUTs) | Flip-flops | Distributed RAM | Block RAMs | Estimate | Multipliers | Estimate |
|---|---|---|---|---|---|---|---|---|
| Front-end capture, blanking, statistics | 418 | 2,400 | 380 | 0 | 0 | 4 | 0 | 0 |
| Satellite predictors and corr registers | 5,615 | 4,800 | 10,037 | 0 | 1 | 0 | 0 | 0 |
| Seven-tap correlator engines | 18,428 | 17,000 | 6,387 | 1,670 | 10 | 10 | 0 | 0 |
| History rings, ring writer, event FIFOs | 2,118 | 1,200 | 1,933 | 27 | 88 | 72 | 0 | 0 |
| Block estimators | 25,912 | 24,000 | 15,511 | 380 | 36 | 40 | 88 | 96 |
| RGMII MAC, UDP, register bus | 3,147 | 3,000 | 2,124 | 0 | 6 | 6 | 0 | 0 |
| SDRAM snapshot controller | not built | 2,000 | not built | not built | not built | 4 | not built | 0 |
| PPS, clock and reset supervisor | 140 | 600 | 81 | 0 | 0 | 0 | 0 | 0 |
| Other (top level, I/O cells, packer cells) | 2,411 | | 253 | 0 | 0 | | 0 | |
| Total | 58,189 | 55,000 | 36,706 | 2,077 | 141 | 136 | 88 | 96 |

## Not done

Seeds 1 to 3 were not routed with the two-step flow on this netlist, so the release rule of one further
seed is not shown here. The static placer again did not leave strict legalisation within 30 minutes. No
run tried resets on the global network. The hold check cannot see clock skew, the distributed RAM path
from write clock to read data, or input capture in the I/O cells, because the SDF does not describe them.
