# First full place and route of the whole image

The whole image was synthesized from a clean export of commit 2359b44 with `make synth` (Yosys 0.69,
read_slang, `synth_ecp5 -nowidelut`, 438 s) and placed and routed with nextpnr-ecp5 0.11.1 on the
LFE5U-85F-8 CABGA381 against the frozen LPF, with `--placer static --timing-allow-fail`, several seeds
and both routers side by side. No run finished routing, so this record holds the utilization, the
placer's timing estimates and the router's behaviour, not routed figures. The allow-fail option was set in
every run so that a timing miss would not hide the routed results, and it is listed in the README.

## Utilization

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4, carry and distributed RAM halves) | 62,283 | 83,640 | 74 % |
| TRELLIS_FF | 58,891 | 83,640 | 70 % |
| TRELLIS_RAMW | 1,485 | 10,455 | 14 % |
| DP16KD | 145 | 208 | 69 % |
| MULT18X18D | 88 | 156 | 56 % |
| EHXPLLL | 2 | 4 | |
| TRELLIS_IO | 103 | 365 | |

Only 25,819 of the flip-flops pair with a LUT in packing, so about 33,000 stand alone and crowd the slices
with their control sets.

## Resources per unit against the requirements' estimates

Each unit was synthesized alone with the same options. LUTs count a carry cell as two; distributed RAM
cells are given apart.

| Unit | LUTs | Estimate | Flip-flops | DPR16X4 | Block RAMs | Estimate | Multipliers | Estimate |
|---|---|---|---|---|---|---|---|---|
| Predictor bank (12 satellites) | 4,365 | 4,800 | 9,795 | 0 | 0 | 0 | 0 | 0 |
| Correlator array (10 engines) | 9,267 | 17,000 | 19,072 | 970 | 10 | 10 | 0 | 0 |
| Capture, blanking, corr registers, ring writer, rings, event FIFOs | 2,678 | 3,600 | 2,695 | 27 | 89 | 76 | 0 | 0 |
| Block estimators (4) | 28,936 | 24,000 | 23,576 | 488 | 40 | 40 | 88 | 96 |
| Network unit | 4,445 | 3,000 | 3,978 | 0 | 6 | 6 | 0 | 0 |
| Supervisor | 169 | 600 | 110 | 0 | 0 | 0 | 0 | 0 |
| SDRAM snapshot | not built | 2,000 | | | | 4 | | |

The capture row's estimate adds the requirements' front-end capture (2,400) and history rings (1,200)
rows; its block RAMs are the 72 rings, 16 event FIFO RAMs and the corr registers' shadow sets. The
estimators are the largest excess: the FFT alone takes about 4,300 logic cells of each.

## Placement

| Run | Placer result | corr estimate | sys estimate | Router |
|---|---|---|---|---|
| seed 1 | stays in "Strict legalising 68206 cells" for over 25 minutes, stopped | | | |
| seed 2 | placed, SA 951 s | 70.81 MHz | 74.09 MHz | router2 diverges, router1 stopped |
| seed 3 | placed, SA 849 s | 57.43 MHz | 77.17 MHz | router2 diverges |
| seed 4 | placed, SA 843 s | 57.24 MHz | 73.99 MHz | router2 diverges |

```
Info: Max frequency for clock                 '$glbnet$clk_sys': 74.09 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_corr': 70.81 MHz (FAIL at 81.85 MHz)
```

An earlier netlist, in which the event FIFOs sat in distributed RAM, placed with seed 2 at 64.83 MHz for
corr and 93.68 MHz for sys, and the heap placer failed on it:

```
ERROR: Unable to find legal placement for cell 'core.corr.capture.read_reset_TRELLIS_FF_Q' of type
'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

## Routing

Router2 brings the overused wires down to about 8,000 and then loses ground, so it does not converge
(seed 3):

```
Info:     iter=1 wires=1323542 overused=88424 overuse=108398 archfail=NA
Info:     iter=8 wires=1423923 overused=11043 overuse=11163 archfail=NA
Info:     iter=13 wires=1442743 overused=7947 overuse=8024 archfail=NA
Info:     iter=21 wires=1469675 overused=11055 overuse=11193 archfail=NA
Info:     iter=25 wires=1485489 overused=15530 overuse=15777 archfail=NA
```

Router1 with seed 2 still had 243,329 of its 315,286 arcs queued after 25 minutes and was stopped.

## Cause

Every unit meets its target out of context with a third to spare, so the misses come from the whole
device: 74 % of the logic cells and 70 % of the flip-flops are used, and the widest buses cross the die.
The predictor bus fans 1,272 signals out to ten engines, the ring writer drives 72 ring RAMs spread over
the die and each estimator reads 18 of them through an OR tree, and four 256-bit records converge on the
network unit. The next steps, in order: cut the flip-flops (the accumulators into distributed RAM, about
14,000 fewer), cut the estimators' logic toward the 24,000-LUT estimate, keep each estimator with its 18
ring RAMs and 24 multipliers in one region as the architecture plans, and pipeline the predictor bus and
the ring read trees across the die.

## Not done

No run finished routing, so there is no routed timing, no hold figure, no routed crossing report (design
review finding DR-10) and no bitstream of the whole image. The placement picture below comes from the
placed netlist of seed 2.

![Placement of seed 2](full_run_placement.png)

The picture marks every tile that holds a placed logic cell, which is nearly every tile of the device.
