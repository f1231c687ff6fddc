# Place and route with the estimator tables in block RAM, and sums in registers

Two changes were tried against the routing failure of `full_run_bdc5e7a.md`, whose congestion map put
the overuse in the correlator engines' distributed RAM. The first put each engine's sums in a ring of
registers instead of distributed RAM. It was placed and partly routed, made the route worse, and was
not kept. The second is commit 66e9344, which puts the estimator's phasor and L = 128 twiddle tables in
block RAM again. Its netlist was placed and routed on seeds 4, 2, 1 and 3 with the flow's settings
(`make seed-N`, nextpnr-ecp5 0.11.1, heap placer with the floorplan, router2 without timing), and no
route converged.

| | dc56437 | Sums in registers, on dc56437 | 66e9344 |
|---|---|---|---|
| TRELLIS_COMB | 65,578 (78.4 %) | 61,358 (73 %), 57,975 with the tables | 62,191 (74 %) |
| TRELLIS_FF | 41,927 | 55,741 (67 %), 54,065 with the tables | 40,251 (48 %) |
| TRELLIS_DPR16X4 | 2,175 | 1,475 | 2,175 |
| DP16KD | 143 | 143, 151 with the tables | 151 |

## Sums in a ring of registers

Each tap of an engine kept its five slots' sums in a ring of five 40-bit registers: the adder wrote the
first stage, the last stage fed the adder, and a kept copy of the clear flag reset the last stage
synchronously in the clock before a restarting sample. The ring turns every clock, so a slot's sums
reach the adder again five clocks later. A simulation assertion followed a slot tag around a second
ring. The engine testbench passed all eight cases and the four-state case, and the phase-restart bad
input failed on the new assertion. The 15 CI top-level cases passed with the ring and the tables.

| Engine out of context | Sums in RAM | Sums in registers |
|---|---|---|
| TRELLIS_COMB after packing | 1,930 | 1,523 |
| TRELLIS_FF | 523 | 1,894 |
| TRELLIS_DPR16X4 | 167 | 97 |
| Fmax, seeds 1, 2, 3 | 134.5, 134.0, 129.1 MHz | 119.9, 118.1, 120.3 MHz |

In the whole image the ring traded 700 distributed RAMs (4,220 logic cells) for 13,814 flip-flops, and
the correlator region (columns 1 to 62) then had to hold about 31,800 flip-flops on 41,480 sites. Seed 3
stopped after 25 minutes of placement:

```
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

Seeds 1, 2 and 4 were still placing after 75 minutes, with no log line after the start of the analytic
placer, and were stopped. With the correlator
region widened to columns 1 to 72 (and the tables in block RAM), seeds 2 and 4 legalised, but the
predictor bank moved into columns 48 to 71 beside estimator 0, the band of columns 60 to 71 was filled
to 97 to 100 % (7,724 and 8,032 logic cells), and the corr estimate fell to 64.9 and 64.1 MHz (seeds 4 and 2). The route fell more
slowly than any earlier one and was stopped:

| Route, overused wires per iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|
| Sums in registers, seed 2 | 106,161 | 70,003 | 51,653 | 43,287 | 39,196 | 37,678 | 37,757 |
| 66e9344, seed 2 | 99,383 | 60,001 | 38,582 | 27,965 | 22,153 | 18,349 | 16,351 |

So the ring moves the corr side's density from LUTs to flip-flops without lowering it. An earlier ring
of this engine (`ooc_correlator.md`, section "Sums in distributed RAM") failed to legalise in the same
way. The sums stay in distributed RAM.

## Estimator tables in block RAM (66e9344)

| Seed | corr, placer estimate | sys, placer estimate | Lowest overuse (iteration) | Last seen (iteration) |
|---|---|---|---|---|
| 4 | 70.19 MHz | 91.12 MHz | 12,755 (11) | 15,593 (15) |
| 2 | 61.38 MHz | 90.57 MHz | 13,183 (10) | 17,407 (16) |
| 1 | 65.62 MHz | 84.41 MHz | 15,880 (10) | 17,012 (12) |
| 3 | 67.83 MHz | 78.30 MHz | 14,878 (11) | 16,922 (14) |

```
99569 61070 39744 28961 22572 18845 16468 15018 13826 13528 12755 12921 13344 14221 15593
```

The tables took 3,387 logic cells out of the estimator columns, but the routes stopped falling at a
higher overuse than those of bdc5e7a (8,224 and 4,065 for seeds 4 and 2). Every route was stopped by
hand once it had climbed for a few iterations. Seeds 1 and 3 were placed and routed later, beside the
top-level testbench runs. The placements differ in the correlator region, which the tables do not touch, so one
pair of seeds cannot say whether the tables made things worse. They do not make the route converge.

## Where the overuse is

The placement of seed 4 was routed once more with `--router2-heatmap`, and followed the same path
(12,966 overused wires at iteration 10). Its congestion map at iteration 10, summed by the nets' units:

| Nets of | Share of the overuse |
|---|---|
| Estimators (wipe sine and cosine, FFT data, spectrum words, metadata word) | 26.8 % |
| Correlator engines and the header ring | 24.9 % |
| History rings: block RAM outputs into the read OR tree, and the ring writer's bus | 19.6 % |
| SDRAM snapshot | 7.4 % |
| Predictor bank | 7.0 % |
| Other corr units | 5.4 % |
| Event and record data crossing to sys | 5.1 % |
| Network unit, constants and the rest | 3.7 % |

The overuse spreads over columns 24 to 119 and rows 12 to 95, most of it in columns 48 to 59 and rows
60 to 83. The nets with the most overused wires were the rings' block RAM outputs (3,367 at iteration
9), the ring writer's data into the rings (1,065), the predictor groups' state rings (1,033) and the
engines' new sums into the RAM columns (894). At the lowest point of bdc5e7a's seed 2 (iteration 19),
half of the overuse was on the engines' nets; here, at iteration 10, a quarter is, and the rings and
estimators take nearly half. The image is congested as a whole at this fill, not in one unit.

Logic cells per band of twelve columns in the seed 4 placement of 66e9344, against about 7,970 sites:

```
x  0- 11:  3996  x 12- 23:  5854  x 24- 35:  6498  x 36- 47:  6943  x 48- 59:  6075  x 60- 71:  6363
x 72- 83:  5557  x 84- 95:  6095  x 96-107:  5978  x108-119:  6630  x120-131:  2202
```

## Per unit

From `scripts/unit_usage.py` on the placed netlist of seed 4:

| Unit | Logic cells | Estimate (LUTs) | Flip-flops | Distributed RAM | Block RAMs | Estimate | Multipliers | Estimate |
|---|---|---|---|---|---|---|---|---|
| Front-end capture, blanking, statistics | 1,971 | 2,400 | 947 | 48 | 0 | 4 | 0 | 0 |
| Satellite predictors and corr registers | 5,719 | 4,800 | 10,695 | 0 | 1 | 0 | 0 | 0 |
| Seven-tap correlator engines | 19,449 | 17,000 | 6,266 | 1,670 | 10 | 10 | 0 | 0 |
| History rings, ring writer, event FIFOs | 1,837 | 1,200 | 1,784 | 27 | 88 | 72 | 0 | 0 |
| Block estimators | 22,782 | 24,000 | 15,327 | 380 | 44 | 40 | 88 | 96 |
| RGMII MAC, UDP, register bus | 5,226 | 3,000 | 3,493 | 42 | 6 | 6 | 0 | 0 |
| SDRAM snapshot controller | 2,350 | 2,000 | 1,402 | 8 | 2 | 4 | 0 | 0 |
| PPS, clock and reset supervisor | 910 | 600 | 300 | 0 | 0 | 0 | 0 | 0 |
| Other (top level, I/O cells, packer cells) | 1,947 | | 37 | 0 | 0 | | 0 | |
| Total | 62,191 | 55,000 | 40,251 | 2,175 | 151 | 136 | 88 | 96 |

The "Other" row holds the 971 carry feed-in cells that nextpnr adds (1,942 logic cells).

## What follows from these runs

The only routes that converged were of netlists near 58,000 logic cells, 4,000 fewer than now. The
runs name these candidates, none of them tried here:

- The dump headers. Every engine keeps each slot's header in three distributed RAM columns (270 RAMs)
  fed by a header ring of 1,092 registers, although the four channels of a satellite share one header.
  A header store per satellite beside the ring writer would replace both and shorten a record from 11
  to 8 words. It needs two entries per satellite, because a re-armed channel can dump again 49 samples
  after its last dump while the ring writer may still hold records of all 48 channels (384 words, 77
  samples at one word per clock).
- The carry feed-in cells. nextpnr adds a CCU2C in front of every carry chain whose carry input is a
  constant, 971 of them (1,942 logic cells), and they hang on the die-wide constant nets. Of the 831
  chains with a constant carry input in the synthesized netlist, 262 leave the last half of their last
  CCU2C unused, so a chain that makes its own carry in its first half would save 262 CCU2C (524 logic
  cells), not all of the feed-in cells.
- The history rings' read OR tree, whose groups of four block RAMs are not placed together, and the ring
  writer's bus, which reaches all 18 block RAMs of each ring from one register.
- The network unit, at 5,226 logic cells against its estimate of 3,000.

## Not done

No route converged, so no routed figures, hold, crossings or bitstream exist for 66e9344. The placement picture is `full_run_66e9344.png` (seed 4, colours as in
`full_run_bdc5e7a.md`).
