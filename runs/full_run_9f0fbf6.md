# Place and route with the record readers and every unit's block RAMs bound

The netlist of commit 9f0fbf6 (the record readers beside the estimators, `make synth`: 59,473 logic
cells, 40,690 flip-flops, 1,777 distributed RAMs, 185 block RAMs) was placed with three floorplans and
routed with the flow's settings. Each run used nextpnr-ecp5 0.11.1, the heap placer on two threads and
router2 without timing on two threads, started from a scratch folder with the flow's commands (the
place and route commands of `make seed-N`, with the floorplan file swapped). The floorplan kept is B,
now in `flow/floorplan.py`.

## What the base placement showed

The seed 4 placement of the same netlist with the floorplan of commit 15793e6 (the one of
`runs/full_run_049c7dd.md`) had every block RAM that the floorplan did not bind in the correlator
region, columns 4 to 46:

- all six of the network unit's (receive FIFO, ICMP echo buffer, register request and response
  buffers, measurement ring), 25 to 100 columns from the network unit's logic and the RGMII pins at
  columns 71 to 107 of the top edge;
- both of the SDRAM snapshot's (read-out buffer and capture FIFO), at column 46, with the snapshot's
  logic at columns 96 to 125 beside the SDRAM pins;
- each engine's three header columns and dump FIFO scattered over the four block RAM rows, up to 40
  rows from the engine's logic (engine 6: logic centred at column 47, row 65, header columns in row 22).

The estimator columns hold 30 bound block RAMs each, so the placer found free sites only in the
correlator region. The engines sat in the lower half of that region, where rows 60 to 83 of columns 12
to 59 had 994 to 1,026 logic cells in each square of 12 by 12 tiles (about 87 % of the sites), against
350 to 744 in much of the upper half.

## Floorplans

| Floorplan | Block RAMs bound |
|---|---|
| 15793e6 | rings and estimators in their columns |
| A | as 15793e6, and the network unit's six in row 22 under the RGMII pins (columns 69 to 75 and 87 to 89), the snapshot's two in row 46 at columns 118 and 120 beside the SDRAM command pins. The second and third estimators give up four and two sites of row 22 and take the free pairs of row 46, the second also the first estimator's pair |
| B | as A, and each engine's four block RAMs side by side in one of the correlator region's 20 groups of four sites (five per row), in a checkerboard of two or three engines per row, in the order in which the engines read the rotating header ring |
| C | as A, and each engine's four block RAMs side by side in the group nearest the centre of its logic in the 15793e6 placement (six engines in rows 70 and 82, four in row 46) |

## Results

| Floorplan | Seed | Placer wirelength | corr, placer | sys, placer | Route | corr | sys | sdram |
|---|---|---|---|---|---|---|---|---|
| 15793e6 | 4 | 605,208 | 76.16 MHz | 81.87 MHz | not run with this netlist | | | |
| A | 4 | 653,079 | | | 21,022 overused wires at iteration 17, stopped | | | |
| A | 1 | 611,483 | 85.44 MHz | 78.03 MHz | 9,708 at iteration 29, stopped | | | |
| B | 4 | 545,509 | 83.70 MHz | 80.03 MHz | converged, iteration 128 | 73.93 MHz | 86.15 MHz | 110.41 MHz |
| B | 1 | 548,224 | 82.00 MHz | 82.07 MHz | converged, iteration 178 | 82.01 MHz | 91.18 MHz | 99.04 MHz |
| C | 4 | 548,861 | 79.67 MHz | 77.35 MHz | lowest 5 at iteration 189, 364 at iteration 371 | | | |
| C | 1 | 552,112 | 76.38 MHz | 78.09 MHz | converged, iteration 124 | 75.22 MHz | 84.34 MHz | 102.90 MHz |

The corr and sys figures are nextpnr's routed figures from the untimed route. On every converged route rx
(218.9 to 224.6 MHz), fe_clk (139.1 to 161.4 MHz) and ref (293.8 to 333.4 MHz) met their targets. The
A4 placement estimate was not read. These are the first routes of the image with every unit in that
converged: three of the four placements with the engines' block RAMs bound, each in 8 to 9 minutes of
routing, against none of the earlier 36 placements. Binding the engines' block RAMs cut the placer's
wirelength by about 10 %, and the routes fell below the best earlier lowest point (7,514 overused wires)
by iteration 14. The network and snapshot bindings alone (A) did not: the A4 placement put 2,800 of the
network unit's logic cells in the correlator region's free upper left, far from its block RAMs.

Overused wires by iteration, first twenty:

```
B1: 92083 69139 51404 38837 30666 24502 19856 16333 13692 11760 9986 8797 8024 7286 6349 5657 5104 4690 4120 3639
B4: 91830 69475 51245 38876 30026 24084 19333 15982 13802 11607 10288 9195 8153 7172 6237 5303 4858 4181 3686 3289
C1: 92198 69639 51460 39187 30991 24794 20214 16961 14026 12324 10808 9354 8397 7654 6940 6159 5443 4979 4389 3989
C4: 91481 68973 51242 39236 30875 24624 19980 16793 14413 12382 11055 9591 8503 7629 6948 6214 5612 5103 4858 4187
A1: 95362 74379 56451 45016 36179 30902 26444 23233 20632 18912 17366 16280 15373 14566 13899 13444 13133 12475 11900 11854
```

Logic cells per square of 12 by 12 tiles in the B4 placement (compare the table of
`runs/full_run_049c7dd.md`), now at most 991:

```
      x   0 x  12 x  24 x  36 x  48 x  60 x  72 x  84 x  96 x 108 x 120
y  0:   676   801   829   771   814   633   597   697   729   784   290
y 12:   572   722   610   634   964   673   839   831   640   646   326
y 24:   752   917   508   708   913   806   735   786   819   804   277
y 36:   805   757   517   590   979   936   616   787   931   852   284
y 48:   460   563   442   541   626   961   583   606   893   626   260
y 60:   818   796   555   472   634   965   688   676   941   600   296
y 72:   779   819   828   795   906   885   754   707   991   545   306
y 84:   623   625   613   667   649   479   571   527   711   338   196
```

The network unit sits under its pins (columns 60 to 95, rows 0 to 35) in the B placements, and the
snapshot beside the SDRAM pins (columns 96 to 119, rows 24 to 47).

The placement picture is `full_run_9f0fbf6.png` (B1, colours as in `full_run_bdc5e7a.md`).

## What limits the routed clocks

From the critical paths of nextpnr's reports:

| Route | Clock | Worst path |
|---|---|---|
| B1 | sys | event FIFO 3's block RAM at column 37, row 46 (unbound, in the correlator region), 4.10 ns clock to output, then 5.92 ns of route to estimator 3's loader at column 113 |
| B4, C1 | sys | `core.rst_sys` from the reset synchronizer at the top (column 81 or 73) through 8.6 to 9.0 ns of route into a LUT of estimator 2's post-processing, which uses the reset as logic |
| B4 | corr | the ring writer's write data at column 61, row 79, 12.95 ns of route to ring 3's RAM 16 at column 111, row 46 |
| B1 | corr | the sample count into the corr registers' PPS compare chain, 3.40 ns of route, met |
| C1 | corr | the corr registers' request data into the start position add, 4.99 ns of route between tiles ten rows apart |
| B1, B4, C1 | sdram | the SDRAM bus bridge's target-side address and data into the snapshot controller, 3.1 to 3.7 ns routes between tiles two to seven columns apart, 7.8 to 8.8 ns of routing in all |

The block RAMs of the four event FIFOs (sixteen) and the corr registers' shadow store are still
unbound and land in the correlator region.

## Not done

No bitstream, hold check or crossing report was made from these routes, because the clocks miss. The
C4 route was stopped by hand after 371 iterations (lowest 5 overused wires at iteration 189).
