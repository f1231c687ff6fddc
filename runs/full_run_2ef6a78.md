# Place and route with the long corr-to-estimator paths registered

Commit 2ef6a78 registers the paths that limited the first converged routes of the image
(`runs/full_run_9f0fbf6.md`): a reset synchronizer in each estimator's column, a register on each
ring's writes in its own column with the event push held for the same clock, and a fabric register
after each event FIFO's block RAM, whose four block RAMs the floorplan now binds at the right of the
correlator region. The netlist (`make synth`) was placed on seeds 1 to 4 with the committed floorplan
and routed with the flow's settings, as `make seed-N` does, from a scratch folder (nextpnr-ecp5 0.11.1,
heap placer and router2 without timing, two threads each). The SDRAM bus decode of commit 7f3d581 is
not in this netlist.

## Results

Every placement routed, in 108 to 146 iterations.

| Seed | Placer wirelength | Iterations | corr | sys | sdram | rx | sample | ref |
|---|---|---|---|---|---|---|---|---|
| 1 | 560,654 | 117 | 85.70 MHz | 111.07 MHz | 118.69 MHz | 191.31 MHz | 132.61 MHz | 317.16 MHz |
| 2 | 559,613 | 108 | 85.44 MHz | 100.79 MHz | 101.35 MHz | 216.50 MHz | 141.68 MHz | 316.66 MHz |
| 3 | 556,993 | 146 | 83.19 MHz | 89.35 MHz | 114.36 MHz | 207.99 MHz | 123.02 MHz | 305.06 MHz |
| 4 | 558,145 | 138 | 79.08 MHz | 104.32 MHz | 110.79 MHz | 217.91 MHz | 123.89 MHz | 304.88 MHz |

Against commit 9f0fbf6 (seeds 1 and 4: corr 82.01 and 73.93 MHz, sys 91.18 and 86.15 MHz), corr now
meets 81.84 MHz on seeds 1 to 3 and sys rose by 13 to 20 MHz on the same seeds. sys still misses
125 MHz on every seed.

The placement picture is `full_run_2ef6a78.png` (seed 1, colours as in `full_run_bdc5e7a.md`).

## Where sys still fails

nextpnr reports only the worst path of each clock, so the routed SDF of each seed was also read with
the propagation of `scripts/hold_check.py` at the slow corner, for the same-clock setup slack of every
flip-flop input (a 0.1 ns setup was assumed, the SDF's own setup figures were not read, and the script
was not committed). Failing sys endpoints per seed: 114 (seed 1, worst -1.10 ns), 318 (seed 2, -2.02
ns), 101 (seed 3, -3.29 ns) and 222 (seed 4, -1.69 ns). No corr endpoint failed on seeds 1 to 3, and
one on seed 4. Almost all failing sys endpoints are inside the estimators, and they fall in a few groups:

| Start | End | Seeds |
|---|---|---|
| spectrum power register | the strictly-greatest compare into the best power, tap and bin | 1 to 4 |
| loader remaining-epoch count | loader phase step | 1 to 4 |
| loader context take and metadata request | feed phase, phase step and ring position | 1, 2, 4 |
| feed drain flag | feed phase step and ring position | 4 |
| estimator's event ready | event FIFO's fetch (in the correlator region) | 1, 2 |
| sys reset synchronizer | front-end SPI chip selects, beside the pins on the far side | 2 |
| estimator's reset synchronizer | post-processing's divide operands | 2 |
| supervisor's corr reset flag | estimator's local copy | 2 |

From nextpnr's critical path of seed 3, the worst path starts at the loader's remaining count in row
29 of the third estimator's column and ends at its phase step in row 87, with 6.93 ns of route:

```
clk-to-q 0.40  core.estimators[2].estimator.loader.remaining_TRELLIS_FF_Q_1
route 6.93  core.estimators[2].estimator.loader.remaining[1]  [98, 29]->[97, 78]
```

The estimator columns are 20 tiles wide and the whole height of the die, and each estimator's block
RAMs, multipliers and ring RAMs sit in every block RAM and multiplier row of its column, so its parts
stretch over up to 80 rows. Out of context the same estimator reaches 169.6 to 189.3 MHz
(`runs/ooc_estimator.md`).

## Not done

No bitstream, hold check or crossing report was made from these routes, because sys misses.
