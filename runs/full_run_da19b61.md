# Place and route with register slices in the event path and a reset synchronizer per estimator part

The netlist of commit da19b61 (`make synth`) adds, against `runs/full_run_2ef6a78.md`, the SDRAM bus
decode of commit 7f3d581, a register slice in each estimator's column and one more per antenna in the
core between the event FIFO and the column, a reset synchronizer for each of the five parts of every
estimator, two registers on the corr reset flag into each estimator and a reset synchronizer for the
front-end SPI master. It was placed on seeds 1 to 4 with the committed floorplan and routed with the
flow's settings, from a scratch folder as `make seed-N` does. A second floorplan, which put each
estimator's loader and feed block RAMs in row 46 and its transform block RAMs in row 22, was placed on
the same four seeds and stopped during refinement, because its wirelength was 4 to 8 % above the
committed floorplan's at the same point (585,923 to 604,306 against 560,761 to 567,182).

| Seed | Iterations | Outcome | corr | sys | sdram |
|---|---|---|---|---|---|
| 1 | 218 | converged | 75.17 MHz | 112.57 MHz | 98.39 MHz |
| 2 | 318 | lowest 2 overused wires at iteration 194, 524 at iteration 318, stopped | | | |
| 3 | 168 | converged | 73.74 MHz | 95.31 MHz | 121.40 MHz |
| 4 | 410 | lowest 2 at iteration 190, 53 at iteration 410, stopped | | | |

Against commit 2ef6a78, the routes took longer (168 to 410 iterations against 108 to 146, and two did
not finish), corr fell by 8 to 10 MHz on seeds 1 and 3, and sys rose by 1.5 and 6 MHz on the same seeds.
The core's four slices (about 560 logic cells) sat in columns 48 to 83 over the height of the die.

On both converged routes the worst corr path starts at the capture's sample count, near column 60,
and runs through 3.9 to 4.7 ns of route into the corr registers' check that a PPS output start lies
ahead of the count (a 48-bit subtraction), and from there through five LUTs into the register bus
status:

```
clk-to-q 0.40  core.corr.capture.sample_count_TRELLIS_FF_Q_12
route 4.69  core.corr.sample_count[12]  [60, 33]->[37, 31]
...
setup    0.00  core.corr.registers.corr_bus_status_TRELLIS_FF_Q_2
```

The worst sdram path of seed 1 runs inside the snapshot controller, from its configured size through
the stored-word count into its initialized flag, with 3.00 ns of route between tiles three columns
apart in the last estimator's column.

The slice in the core was taken out again for the next round, and the estimator keeps its own slice.

The placement picture is `full_run_da19b61.png` (seed 1).

## Not done

No bitstream, hold check or crossing report, because corr and sys miss. Seeds 2 and 4 were stopped by
hand.
