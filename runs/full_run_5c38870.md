# Full place and route after the area and fan-out work

The whole image was synthesized with `make synth` (Yosys 0.69, read_slang, `synth_ecp5 -nowidelut`) from
the trees of commit 54c4812 (run set A) and commit 5c38870 (run set B), and placed and routed with
nextpnr-ecp5 0.11.1 on the LFE5U-85F-8 CABGA381 against the frozen LPF, several configurations side by
side, each with `--timing-allow-fail` so that a timing miss would not hide the routed figures. No run
finished routing, so this record holds the packed utilization, the placement, the placer's timing
estimates and the router's behaviour. There is no routed timing, hold figure, routed crossing report or
bitstream. A netlist of commit bb275fe, the first with the correlator sums in distributed RAM, gave the
diagnostic placement and congestion map quoted below. The first record, at commit 2359b44, is in
`full_run.md`.

## Utilization

`make fit` (nextpnr `--pack-only`) on the netlist of commit 5c38870, against the same figures at 2359b44:

| Resource | 2359b44 | 5c38870 | Available | Share at 5c38870 |
|---|---|---|---|---|
| TRELLIS_COMB | 62,283 | 59,707 | 83,640 | 71.4 % |
| TRELLIS_FF | 58,891 | 36,706 | 83,640 | 43.9 % |
| TRELLIS_RAMW | 1,485 | 2,077 | 10,455 | 19.9 % |
| DP16KD | 145 | 141 | 208 | 67.8 % |
| MULT18X18D | 88 | 88 | 156 | 56.4 % |

The flip-flops fell by 22,000 (correlator sums and the FFT's delay lines into RAM, the network unit's
staging registers gone). The logic cells fell by 2,600 only, because each TRELLIS_DPR16X4 takes six of
them (four RAM LUTs and the two LUTs of its write-port slice), and the correlator sums added 700 of those.
A version of the predictor bank with its sets in distributed RAM cut 5,300 flip-flops but added 1,400
logic cells, and was not taken, because logic cells are the fuller resource.

## Resources per unit against the requirements' estimates

Placed cells at commit 5c38870 (`scripts/unit_usage.py` on the placement of run B3; packing comes before
placement, so the counts are the same in every run of set B), grouped by the units of the requirements'
resource table. Logic cells count carry halves and the
six cells of each distributed RAM. The estimates are the requirements' and are neither padded nor cut.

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
| Other (top level, I/O cells, packer cells) | 3,929 | | 253 | 0 | 0 | | 0 | |
| Total | 59,707 | 55,000 | 36,706 | 2,077 | 141 | 136 | 88 | 96 |

The packer's own cells (3,929, mostly carry cells that nextpnr creates while packing chains) are not
attributed to a unit. The rings row holds 16 event FIFO block RAMs and 72 ring RAMs. The estimators fell
from 31,750 logic cells at bb275fe to 25,912, and the network unit from 3,755 to 3,147.

## Placement

Without a floorplan the heap placer spread every estimator over the right three quarters of the die:
at commit bb275fe, seed 3, the cells of each estimator had a standard deviation of 22 to 27 tiles in x
and in y, and the four estimators were interleaved. `flow/floorplan.py` now keeps each estimator and its
18 ring RAMs in one of four overlapping columns. Columns of 22 to 27 tiles without overlap failed to
legalise twice:

```
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

With the overlapping columns the estimators stay within 6 to 12 tiles (standard deviation) in x, and the
placed wire length at the end of annealing fell from 671,869 to 563,148 (run set A, seeds 2 and 4) and from
714,652 to 612,175 and 614,631 (run set B). The
placer then pushed the predictor bank into the free tiles of every column, from x 2 to 124 (standard
deviation 31.5 tiles), which is the likely reason why its corr estimate fell (table below). A second
region that keeps the predictors, correlators, capture and corr registers in columns 1 to 56 (run B6)
gives the best estimates so far, corr at 74.74 MHz and sys at 80.24 MHz, and `flow/floorplan.py` now
holds both regions.

![Placement of run B6](full_run_5c38870.png)

The picture comes from a placement-only run (`--no-route`) of the release configuration, B6, which
places exactly as B6 (same wire length, 570,528). Each tile takes the colour of the unit with most cells
in it: estimators 0 to 3 in orange, red, purple and blue (with their ring RAMs), correlator engines in
dark green, predictors in light green, the rest of the corr side in teal and the network unit in grey.
The correlator region on the left is nearly full, which fits the router's behaviour in B6 below.

## Timing estimates and routing

Router2 ran on two threads. The overused wires are given per router iteration.

| Run | Netlist | Placer | corr estimate | sys estimate | Overused wires by iteration |
|---|---|---|---|---|---|
| A1 | 54c4812 | heap, no floorplan, seed 2 | 57.84 MHz | 80.65 MHz | 82,835, 56,513, 43,387, 37,787, 35,751 (stopped) |
| A2 | 54c4812 | heap, estimator columns, seed 4 | 40.56 MHz | 71.28 MHz | 77,709, 47,970, 31,676, 23,396, 18,774, 16,024, 14,172, 13,359, 12,479, 11,923, 11,582, 11,232, 11,617, 11,996, 12,249 (stopped) |
| A3 | 54c4812 | heap, only block RAMs and multipliers in columns, seed 1 | 55.33 MHz | 83.93 MHz | 78,251, 48,810, 33,791, 25,261, 21,724, 19,472, 17,743, 16,853, 16,334, 16,069, 16,239 (stopped) |
| B1 | 5c38870 | heap, no floorplan, seed 2 | 62.98 MHz | 79.06 MHz | 88,739, 60,766, 46,732, 41,093, 39,039 (stopped) |
| B2 | 5c38870 | heap, estimator columns, seed 1 | 52.94 MHz | 72.56 MHz | 83,340, 53,880, 38,631, 30,555, 26,491, 24,444, 24,117, 23,931 |
| B3 | 5c38870 | heap, estimator columns, seed 4 | 44.72 MHz | 78.57 MHz | 85,266, 55,830, 40,548, 33,118, 30,011, 28,363 (stopped) |
| B4 | 5c38870 | as B3, router2 alternate weights | 44.72 MHz | 78.57 MHz | 50,167, 41,517, 36,794, 34,038, 31,921, 30,038, 29,009, 28,120, 27,968, 27,015, 26,758, 26,187, 26,035, 25,394, 24,930, 24,914, 24,773, 23,910, 24,208, 24,227, 24,037, 23,936, 23,895, 23,901, 23,314, 23,558, 23,830 |
| B5 | 5c38870 | as B3, heap density 0.8, seed 5 | 55.49 MHz | 72.98 MHz | 82,451, 53,429, 36,822, 29,071, 25,202, 23,470, 22,926, 23,269, 24,086 (stopped) |
| B6 | 5c38870 | heap, estimator columns and correlator region, seed 4 | 74.74 MHz | 80.24 MHz | 83,594, 54,959, 40,294, 33,171, 29,825, 28,800, 28,919, 30,052, 31,423, 33,068, 34,868, 36,222, 38,500, 40,636, 42,663 |
| B7 | 5c38870 | as B2, without timing-driven placement and routing | 35.55 MHz | 66.85 MHz | 92,261, 57,956, 42,674, 35,549, 32,570, 32,234 (stopped) |
| B8 | 5c38870 | as B6, router2 alternate weights | 74.74 MHz | 80.24 MHz | 51,441, 42,277, 38,087, 34,699, 32,105, 30,947, 29,577, 28,994, 27,819, 27,294, 26,537, 25,514, 25,279, 25,493, 25,191, 25,022, 24,553, 24,604, 24,287, 24,211, 24,132, 24,155, 23,800, 23,733, 23,632 |
| B9 | 5c38870 | as B6, seed 1 | 73.43 MHz | 78.19 MHz | 84,649, 54,384, 39,373, 32,030, 29,223, 28,400, 28,394, 29,461, 31,336, 33,022, 34,821 |
| B10 | 5c38870 | as B6, correlator region widened to columns 1 to 66 | 66.72 MHz | 80.25 MHz | 84,680, 55,177, 39,861, 33,547 (still routing) |

Placer estimate and router iterations of B6, and of B8 on the same placement (nextpnr log):

```
Info: Max frequency for clock                 '$glbnet$clk_sys': 80.24 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_corr': 74.74 MHz (FAIL at 81.85 MHz)
Info:     iter=1 wires=1189395 overused=83594 overuse=100932 archfail=NA      (B6)
Info:     iter=6 wires=1283503 overused=28800 overuse=29912 archfail=NA       (B6)
Info:     iter=15 wires=1348143 overused=42663 overuse=44609 archfail=NA      (B6)
Info:     iter=1 wires=1220060 overused=51441 overuse=56230 archfail=NA       (B8)
Info:     iter=34 wires=1263191 overused=23397 overuse=23932 archfail=NA      (B8)
```

Every run falls quickly through the first five iterations and then stalls between 11,000 and 40,000
overused wires. Where a run went on, the overuse grew again, from iteration 13 in A2 (as at 2359b44) and
from iteration 7 in B6 and B9, whose correlator region is nearly full. With router2's alternate weights
the same placements did not turn back but levelled off between 23,300 and 24,700 overused wires from
iteration 18 to 27 (B4 and B8), so `make full` now routes with them. At four to five minutes an
iteration, neither shows a way to finish. Router1 on seed 3 of set A still had 266,350 of its
arcs queued after 28 minutes and was stopped. The router2 congestion map of a heap placement of
commit bb275fe (seed 1, `--router2-heatmap`, iteration 9) shows the overuse spread over 25,636 nets, 14,084 of them overused
twice or more, rather than a few hot nets. By net group the largest shares were the correlator engines
(19,200), the FFTs (10,568), the ring RAMs' read and write nets (9,365), the estimators' feed (5,430) and
spectrum store (5,217).

The placer's estimates stay far below the targets of 81.84 MHz (corr) and 125 MHz (sys) in every run,
although every unit meets its target with a third to spare out of context. The loss comes from routes
between distant cells of one unit: in the placement of commit bb275fe without a floorplan, 10,302 connections
inside the correlator engines were longer than 40 tiles, most of them the slot address of the
distributed RAMs (218 loads per bit), and the predictor bank's ring enable drove 2,898 loads farther than
40 tiles away. Run set B carries the fix for both (address and enable copies, at most 20 and 237 loads).
With the estimator columns alone its estimates did not improve, and the predictor bank spread further;
with the correlator region as well (B6) they did.

## Cause and next steps

The design packs to 71 % of the logic cells, and the distributed RAMs of the correlators and the dense
estimator columns leave router2 with widespread, not local, congestion. The correlator region of
run B6 brings corr within 9 % of its target in the placer's estimate, but it packs the corr side so
tightly that router2's overuse grows again from iteration 7, and none of the runs shows router2
converging. The next steps are to find a correlator region that keeps the corr estimate of B6 without its
congestion (B10, widened to column 66, had only begun routing), to cut logic cells further (the network unit's record select, the estimator's own logic, the correlators' dump
columns), to find the congested tiles from router2's congestion map of a floorplanned run, and to try
the reset nets on the global network, since rst_corr was the single most congested net (394).

## Not done

No run finished routing, so there is no routed timing, no hold figure, no routed crossing report (design
review finding DR-10) and no bitstream of the whole image. B4, B8, B9 and B10 were still routing when
this record was written, and their last iterations are the ones given. Widening the correlator region
(B10) lowered the corr estimate from 74.74 to 66.72 MHz; its router trajectory is too short to judge. The
per-unit counts and the long-connection figures come from placement-only runs and from reading the placed
netlists, not from routed delays.
