# Place and route with the estimator's first-pass store in block RAM and folded carry inputs

Two changes followed the runs of commit c0f16a1 (`runs/full_run_c0f16a1.md`). Commit f30e9e8 moves the
estimator loader's first-pass metadata store from 36 distributed RAMs to one block RAM per estimator
(`runs/ooc_estimator.md`), and commit 049c7dd folds the constant 0 carry input of 231 carry chains into
the chains, which removes their feed-in cells. The netlist packs to 59,296 logic cells (70.9 %),
40,569 flip-flops, 1,777 distributed RAMs and 185 block RAMs. Each run used nextpnr-ecp5 0.11.1 with
the heap placer and two threads, and router2 without timing on two threads, started from a scratch
folder with the flow's commands. No route converged.

| Round | Netlist | Floorplan and route | Seeds | Lowest overuse, best seed (iteration) |
|---|---|---|---|---|
| 1 | f30e9e8 | snapshot region, router margin 8 | 1 to 6 | 29,402 (6), seed 3, stopped early |
| 2 | 049c7dd | block RAMs bound to their columns, router margin 8 | 1 to 6 | 10,166 (12), seed 4 |
| 2, routed again | 049c7dd | as round 2, congestion step 0.5 (the flow's settings) | 1 to 6 | 7,514 (34), seed 4 |

## Round 1: snapshot region

The congestion map of commit c0f16a1 had its densest square under the SDRAM snapshot controller, which
sat on the last estimator (`runs/full_run_c0f16a1.md`, section "Where the overuse is"). This round held
the controller's logic in columns 112 to 125 and rows 20 to 70 beside its command and address pins, and
routed with the bounding-box margin of 8 tiles. Every route was far behind those of commit c0f16a1 at
the same iteration (29,402 to 36,347 overused wires at iterations 5 and 6, against 18,593 to 25,471), and
all six were stopped.

The placements showed a second fault. The regions of `flow/floorplan.py` hold logic cells, but nextpnr
placed the block RAMs wherever it found a free site. With a twelfth block RAM per estimator, 5 to 10 of
the estimators' and rings' 120 block RAMs lay more than five columns outside their own estimator's
column on seeds 1, 2, 3 and 6, against 2 of 116 on both placements of commit c0f16a1. In the seed 3
placement the first estimator's L = 512 twiddle table sat in column 17, all seven of its spectrum banks
in columns 35 to 46 and six of ring 0's RAMs in columns 42 to 46, inside the correlator region, the
table more than 30 columns from its logic. Seeds 4 and 5 had one such block RAM each and routed as
badly, so the snapshot region is the likelier cause of the round's failure. The region was not kept, and the block
RAMs are now bound to their columns (round 2), but the round does not separate the two causes.

| Seed | corr, placer estimate | sys, placer estimate | Overused wires per iteration |
|---|---|---|---|
| 1 | 79.78 MHz | 91.54 MHz | 104,992 67,442 48,975 40,049 36,347 33,997 |
| 2 | 77.85 MHz | 88.14 MHz | 103,632 66,286 47,758 38,763 35,242 |
| 3 | 61.38 MHz | 86.63 MHz | 103,555 64,531 46,208 36,568 31,767 29,402 |
| 4 | 77.48 MHz | 75.17 MHz | 103,625 66,109 46,699 37,630 33,384 |
| 5 | 79.38 MHz | 86.01 MHz | 103,967 66,198 47,431 38,673 34,731 |
| 6 | 79.00 MHz | 93.67 MHz | 103,485 66,083 47,118 37,336 32,859 30,715 |

## Round 2: block RAMs bound to their columns

`flow/floorplan.py` now binds every ring RAM and every estimator block RAM to a site of its own
estimator's column: the ring RAMs to rows 70 and 82, each read group of four side by side, and RAMs 16
and 17 to row 46, and the estimator's twelve to rows 22 and 46. These are the rows where the placer put
them in the placements of commits 66e9344 and c0f16a1, when the columns had room (58 of the 72 ring RAMs
in rows 70 and 82, and 39 of the 44 estimator block RAMs in rows 22 and 46, seed 4 of 66e9344). Two
sites of row 46 in each column stay free for other units. An earlier binding that put the ring RAMs in
all four rows pushed the estimators' own block RAMs to the edges of their columns and was worse
(`runs/full_run_c0f16a1.md`). The route takes the margin of 8 tiles from `flow/route_settings.py`.

| Seed | corr, placer estimate | sys, placer estimate | sdram, placer estimate | Lowest overuse (iteration) | Last seen (iteration) |
|---|---|---|---|---|---|
| 4 | 76.16 MHz | 81.87 MHz | 128.72 MHz | 10,166 (12) | 12,901 (18) |
| 6 | 69.17 MHz | 96.65 MHz | 112.87 MHz | 10,737 (12) | 14,475 (18) |
| 1 | 66.71 MHz | 77.54 MHz | 130.80 MHz | 11,058 (12) | 15,093 (18) |
| 3 | 67.86 MHz | 91.64 MHz | 124.73 MHz | 12,963 (11) | 20,324 (19) |
| 2 | 72.82 MHz | 90.11 MHz | 118.69 MHz | 15,344 (9) | 17,840 (14) |
| 5 | 67.26 MHz | 93.47 MHz | 131.87 MHz | 15,732 (10) | 22,088 (16) |

Seed 4, every iteration:

```
95717 55100 35523 25471 19658 16419 14324 12613 11605 11125 10598 10166 10324 10487 10768 11314 11990 12901
```

Over the first six iterations the routes fell about as fast as the better route of commit c0f16a1 or
faster (16,419 to 19,720 overused wires at iteration 6, against 18,593 and 22,593), and three of the six
reached a lowest point between 10,166 and 11,058. All of them then climbed, as every earlier route of the whole image has
done, and all were stopped by hand.

Logic cells per square of twelve columns and twelve rows in the seed 4 placement, against 1,152 sites
in a square without block RAM or multiplier rows:

```
      x   0 x  12 x  24 x  36 x  48 x  60 x  72 x  84 x  96 x 108 x 120
y  0:   225   424   350   603   767   839   556   536   745   698   241
y 12:   358   559   744   970   769  1007   623   654   886   655   313
y 24:   611   618   557   508   760  1038   611   596   817   786   319
y 36:   799   738   422   405   501  1021   569   671   750   844   267
y 48:   821   980   741   484   605   744   740   778   771   822   330
y 60:   796   985  1026  1004   898   559   810   786   754   738   379
y 72:   754   965  1004   994   997   581   851   730   707   757   252
y 84:   377   669   721   683   722   510   581   574   658   692   236
```

## Where the overuse is

The seed 4 placement of round 2 was routed once more with `--router2-heatmap` and followed the same path
(10,483 overused wires at iteration 12). Its congestion map at iteration 12, as the sum of each net's
overuse by unit:

| Nets of | Share |
|---|---|
| Correlator engines | 36 % |
| Network unit | 12 % |
| History rings' block RAM outputs into the read OR | 8 % |
| Estimators (FFT, wipe, spectrum and the rest) | 14 % |
| Ring writer's data and address | 6 % |
| Predictor bank | 6 % |
| Event data crossing to sys | 5 % |
| SDRAM snapshot | 3 % |
| Estimator records into the measurement queue | 2 % |
| Other | 10 % |

Against the map of commit c0f16a1 (`runs/full_run_c0f16a1.md`), the estimators, the ring RAM outputs and
the snapshot controller lost most of their share, and the overuse now lies in rows 56 to 87 of columns
24 to 95: the lower half of the correlator region, where the engines' distributed RAM sits, and the
lower parts of the first two estimator columns. The network unit, which the floorplan leaves free, sat in
columns 72 to 119 and rows 48 to 95 (4,301 of its 5,398 logic cells), far from the PHY pins in row 0,
because the measurement queue selects each 32-bit record word from the four estimators' 256-bit records
(1,024 nets) with an AND-OR tree. A queue that takes one registered word per clock from each estimator
would cut those nets to 128 and free the unit to move, but the top rows of the estimator columns are
about 63 % full, so where it would go was not worked out.

## Growth of the present congestion weight

On every route of round 2 the total wire use grew by about 4,000 to 5,000 wires an iteration, also
after the overuse had turned upward (seed 4: 1,328,456 wires at iteration 12, 1,355,663 at iteration
18). router2 raises the weight of present congestion by a fixed step each iteration (2 by default), so
the nets take ever longer detours, and the detours make new overuse elsewhere. The seed 4 placement was
routed again with the step lowered, everything else as in round 2:

| Seed 4 placement, step | Lowest overuse (iteration) | Last seen (iteration) |
|---|---|---|
| 2 (round 2) | 10,166 (12) | 12,901 (18) |
| 1 | 8,820 (21) | 9,830 (25) |
| 0.5 | 7,514 (34) | 8,707 (42) |

```
step 0.5: 95160 74436 56565 44914 36494 30448 26056 22598 19602 17440 15938 14421 13257 12281 11753
          11055 10850 10493 9919 9398 9094 8931 8453 8100 8140 8180 8158 7794 7893 7781 7968 7814 7619
          7514 7564 8242 8397 8351 8404 8598 8546 8707
```

A lower step starts more slowly, turns later and reaches a lower point, and then climbs as well. The
step of 0.5 is now in `flow/route_settings.py`, and the other five placements of round 2 were routed
again with it, so that all six have the flow's final settings:

| Seed | Lowest overuse (iteration) | Last seen (iteration) |
|---|---|---|
| 4 | 7,514 (34) | 8,707 (42) |
| 6 | 8,301 (26) | 10,239 (44) |
| 1 | 8,897 (32) | 9,138 (35) |
| 3 | 9,346 (29) | 10,174 (37) |
| 2 | 12,777 (25) | 12,806 (26) |
| 5 | 13,216 (26) | 13,295 (29) |

Every placement reached a lower point than with the default step, and none converged. All six were
stopped by hand. The alternate router2 weights, whose step is 0, were still
falling slowly after 32 iterations on a placement of commit bdc5e7a (`runs/full_run_bdc5e7a.md`).

## Per unit

From `scripts/unit_usage.py` on the seed 4 placement of round 2:

| Unit | Logic cells | Estimate (LUTs) | Flip-flops | Distributed RAM | Block RAMs | Estimate | Multipliers | Estimate |
|---|---|---|---|---|---|---|---|---|
| Front-end capture, blanking, statistics | 1,971 | 2,400 | 947 | 48 | 0 | 4 | 0 | 0 |
| Satellite predictors and corr registers | 5,719 | 4,800 | 10,695 | 0 | 1 | 0 | 0 | 0 |
| Seven-tap correlator engines | 17,987 | 17,000 | 6,266 | 1,400 | 40 | 10 | 0 | 0 |
| History rings, ring writer, event FIFOs | 1,837 | 1,200 | 1,784 | 27 | 88 | 72 | 0 | 0 |
| Block estimators | 21,611 | 24,000 | 15,575 | 252 | 48 | 40 | 88 | 96 |
| RGMII MAC, UDP, register bus | 5,398 | 3,000 | 3,563 | 42 | 6 | 6 | 0 | 0 |
| SDRAM snapshot controller | 2,350 | 2,000 | 1,402 | 8 | 2 | 4 | 0 | 0 |
| PPS, clock and reset supervisor | 910 | 600 | 300 | 0 | 0 | 0 | 0 | 0 |
| Other (top level, I/O cells, packer cells) | 1,513 | | 37 | 0 | 0 | | 0 | |
| Total | 59,296 | 55,000 | 40,569 | 1,777 | 185 | 136 | 88 | 96 |

The "Other" row holds 754 carry feed-in and feed-out cells (1,508 logic cells), 985 before the fold.

The placement picture is `full_run_049c7dd.png` (seed 4 of round 2, colours as in
`full_run_bdc5e7a.md`).

## Not done

No route converged, so no routed figures, hold, crossings or bitstream exist for these commits. The
netlist of round 2 was made by running the fold and the corr reset steps by hand on the synthesis of
commit f30e9e8, which is what `make synth` does at commit 049c7dd. The floorplan and route settings of
round 2 are those of commit 15793e6, whose floorplan differs from the one that ran only in two
comments.
