# Place and route with the engines' dump headers in block RAM

Commit c0f16a1 moves each correlator engine's three header columns from 27 distributed RAMs to three
block RAMs (`runs/ooc_correlator.md`, section "Header columns in block RAM"). Its netlist packs to
60,929 logic cells (72.8 %) and 181 block RAMs, against 62,191 and 151 at commit 66e9344. It was placed
and routed with nextpnr-ecp5 0.11.1 and the flow's settings (heap placer with the floorplan, router2
without timing, two threads each), several placements side by side, started from a scratch folder with
the flow's commands rather than `make seed-N`. Three floorplans and two router settings were tried.
No route converged.

| Run | Seed | corr, placer estimate | sys, placer estimate | Lowest overuse (iteration) | Last seen (iteration) |
|---|---|---|---|---|---|
| Ring RAMs in read-group rows (not kept) | 4 | 71.78 MHz | 105.05 MHz | 29,235 (8) | 29,235 (8) |
| same | 1 | 72.10 MHz | 88.63 MHz | 24,904 (7) | 24,904 (7) |
| same | 2 | 71.12 MHz | 98.36 MHz | 24,419 (7) | 24,419 (7) |
| same | 3 | 67.57 MHz | 99.24 MHz | 28,659 (7) | 28,659 (7) |
| Committed floorplan | 4 | 74.96 MHz | 94.77 MHz | 18,391 (10) | 20,841 (13) |
| same | 2 | 77.51 MHz | 97.65 MHz | 10,855 (14) | 14,532 (19) |
| Engines split between the region's halves (not kept) | 4 | 63.28 MHz | 93.68 MHz | 12,337 (12) | 21,363 (20) |
| same | 2 | 67.44 MHz | 89.11 MHz | 16,048 (10) | 17,164 (14) |
| same | 1 | 60.93 MHz | 99.44 MHz | 17,747 (7) | 17,747 (7) |
| same | 3 | 72.33 MHz | 85.30 MHz | 19,743 (6) | 19,743 (6) |

At the same iteration the routes of the committed floorplan match those of commit 66e9344 (seed 2:
13,139 overused wires at iteration 9 against 13,826 at iteration 9 of 66e9344's seed 4), so the 1,262
logic cells that left the engines did not by themselves bring the route closer to converging.

## Ring RAMs in read-group rows

Each ring's read multiplexer ORs its RAMs in groups of four and registers each group. In the congestion
map of commit 66e9344 the RAMs' outputs into that OR were the most overused nets (12 % of the overuse at
iteration 10), and the placer had put the four RAMs of a group in up to three block RAM rows. A
floorplan bound each group to four side-by-side block RAM sites of one row, groups 0 to 3 in rows 22, 46,
70 and 82 of the middle four block RAM columns of the estimator's column. The placer kept the sites, and
its estimates rose, but every route fell more slowly than any earlier one, and all four were stopped.

The congestion map of the seed 4 placement (a second route with `--router2-heatmap`) against that of
commit 66e9344 at iteration 6, as the sum of each net's overuse:

| Nets of | 66e9344 | Ring RAMs in read-group rows |
|---|---|---|
| Estimator FFT | 4,267 | 10,596 |
| Estimator spectrum | 1,963 | 6,128 |
| Other estimator nets | 3,288 | 8,811 |
| Estimator wipe | 1,973 | 3,337 |
| Ring RAM outputs into the read OR | 4,712 | 3,941 |
| Ring writer's data and address | 1,628 | 3,131 |
| Correlator engines | 9,271 | 9,671 |
| All nets | 40,240 | 63,670 |

The read OR's nets fell by 16 %, but the rings took the middle block RAM sites of every row, so the
estimator's own twelve block RAMs moved to the edges of its column, away from the FFT and spectrum
logic, and the estimators' nets nearly tripled. Left to the placer, the ring RAMs sit mostly in rows 70
and 82 and the estimator's own in rows 22 and 46. The binding was not kept, and neither was a register
of the ring write port per read group that was written for it.

## Engines split between the halves of the correlator region

In the seed 2 placement of the committed floorplan the engines sat in rows 36 to 94 of the correlator
region, with 3,576 to 3,973 of their logic cells in each band of twelve rows from row 48 down (columns 0
to 62), while the predictor bank held rows 0 to 47 with its 9,900 flip-flops. Engines 0 to 4 were held in
rows 1 to 47 and engines 5 to 9 in rows 48 to 94. The routes were no better (lowest 12,337 and 16,048 on
seeds 4 and 2, against 18,391 and 10,855), and the corr estimate fell by 10 to 12 MHz on those seeds,
because the predictor bank's outputs then reach engines in both halves. The split was not kept.

## Router settings

router2 reads its bounding-box margin, history weight and other factors from the design's settings,
which nextpnr keeps in the placed netlist and reads back with it. Two routes of the seed 2 placement of
the committed floorplan were run with one factor changed each. A second route with the flow settings
followed the first within 3 % at every iteration, so the differences below are the factors' effect.

| Seed 2 placement, route | Overused wires per iteration |
|---|---|
| Flow settings | 97,590 59,646 38,830 28,542 22,264 18,593 16,083 14,303 13,139 12,239 11,558 11,387 11,165 10,855 11,194 |
| Bounding-box margin 8 tiles instead of 3 | 99,214 59,670 38,635 27,641 21,527 17,692 15,001 13,210 11,837 10,915 10,304 9,743 9,316 9,202 9,453 |
| History weight 3 instead of 1 | 97,488 60,812 41,536 31,653 25,834 23,178 21,498 20,405 19,326 18,755 18,600 |

With the wider margin a net may detour three times as far around a congested square, and the route fell
about 10 % lower at every iteration from the seventh on, and then turned upward at iteration 15 as the
others do. Both experiments were stopped by hand at iterations 15 and 11, when the plain routes were
stopped. The heavier history weight fell more slowly from the third iteration on.

## Where the overuse is

The congestion map of the committed floorplan, seed 2, at iteration 9 (27,178, against 28,042 for
66e9344's seed 4 at iteration 9): the engines' share fell from 6,830 to 4,733, the ring RAM outputs stayed
at 4,331, and the rest is spread as before. Summed over squares of eight tiles, one square held far more
than any other: columns 104 to 111 and rows 80 to 87, with 1,653 (the next largest held 757, beside it).
The SDRAM snapshot controller, which the floorplan leaves free, sat there, in columns 104 to 119 and rows
72 to 87 (1,198 of its 2,318 logic cells), on top of the last estimator and its ring RAMs. The SDRAM
pins are all on the right edge, the command and address pins in rows 35 to 53 and the data pins in rows
11 to 92.

## Not done

No route converged, so no routed figures, hold, crossings or bitstream exist for commit c0f16a1. The
placements with the ring RAMs bound and with the engines split were made from uncommitted floorplans,
which are not kept in the tree.
