# Out-of-context timing of block_estimator

The block estimator was synthesized with Yosys (`synth_ecp5`), together with the FFT, CORDIC and
divider cores, and placed and routed with
`nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 167` for seeds 1, 2 and 3.
You repeat a run with `tb/unit/est/ooc_estimator.sh` (set `SEED` and `BUILD` to change the seed and
the build folder). The script fails when the netlist holds more than 24 MULT18X18D or 10 DP16KD, when
a report is missing, or when the routed clock stays below 167 MHz.

## Result

The block misses 167 MHz in every seed. The worst path lies inside the cores, either in the
`twiddle_128` table lookup of the FFT or in the shift-and-add step of one CORDIC iteration, and
every path of the estimator's own logic is faster.

| Seed | Routed clock | Worst path |
|------|--------------|------------|
| 1 | 148.7 MHz | FFT, `twiddle_128` table lookup into its register (`fft_twiddle.sv`, line 27) |
| 2 | 157.9 MHz | `cordic_vector` iteration, x register through the shift and adder to `y_negative` |
| 3 | 153.1 MHz | FFT, `twiddle_128` table lookup into its register |

```
Info:   clk-to-q  0.40  0.40 Source fft.butterfly_32.memory_line.write_enable_TRELLIS_FF_CE.Q
Info:      setup  0.00  6.72 Source fft.twiddle_128.table_register_TRELLIS_FF_Q_1.DI
Info: 2.12 ns logic, 4.60 ns routing
```

The cores changed while these runs were made, and the figures above belong to their state at the
last run. An earlier state of `cordic_vector` gave 150.8, 151.5 and 154.7 MHz, each time on its
iteration path.

To see the estimator's own paths, the same runs were repeated with a diagnostic CORDIC that registers
the shifted operands and takes two clocks per iteration. It is not part of the project and serves
only to take the core's path out of the report. The estimator then meets 167 MHz in every seed.

| Seed | Routed clock | Worst path |
|------|--------------|------------|
| 1 | 182.8 MHz | peak search, 36-bit power compare to the enable of the peak registers |
| 2 | 180.3 MHz | FFT, `twiddle_128` table register |
| 3 | 181.0 MHz | FFT, `twiddle_128` table register |

| Resource | Block with cores | Estimator without the FFT | Note |
|----------|------------------|---------------------------|------|
| LUT4 | 4534 | 2708 | Yosys cells |
| CCU2C | 1399 | 514 | |
| TRELLIS_DPR16X4 | 122 | 59 | first-pass metadata store, frequency history |
| TRELLIS_FF | 5720 | 2530 | |
| TRELLIS_COMB (nextpnr) | 8642 | | |
| DP16KD | 10 | 7 | seven spectrum store banks |
| MULT18X18D | 22 | 6 | four for the wipe, two for the power |

The middle column comes from a synthesis with `fft512` as a black box and still holds the CORDIC
(380 LUT4, 38 CCU2C) and the divider (104 LUT4, 24 CCU2C).

## Causes and fixes

The first full run failed in the feed. The comparison of the frame position against 19 and 39 chose
the wipe phase step in front of the 32-bit phase adder. The step is now a register loaded one point
ahead, and the hold, window and last-point flags of the feed are registers as well. The loader lost
its combinational frequency history lookup in the same way, with one cycle to read the history and
one to compare the segment numbers.

Before the first full run, the multipliers of the wipe and of the power moved from an inferred `*`
to the cores' registered `fft_multiplier`, because Yosys leaves every register of an inferred
MULT18X18D bypassed.

The spectrum store was inferred as block RAM. Yosys then added a registered bypass around each bank
to reproduce read-before-write, which put a select after the 4.3 ns clock-to-output of the RAM. The
capture reads only in the gap between channels, when nothing is written, so the bypass is not
needed. Each bank is now a DP16KD with its output register enabled (0.7 ns clock-to-output), with
the port hookup that Yosys itself uses for a 512 x 36 pseudo-dual-port RAM. The behavioural branch
keeps the same two-cycle read for simulation. The read addresses of the banks are registers.

The second metadata pass first stored the 60 words in block RAM, which Yosys chose on its own and
which put a 36-bit compare after the RAM's output. The store is now distributed RAM and the compare
has its own register stage.

| Step (seed 1) | CORDIC | Routed clock | Worst path |
|---------------|--------|--------------|------------|
| First full run | core | 133.7 MHz | feed, phase step select into the phase adder |
| Feed and loader flags registered | core | 138.5 MHz | `cordic_vector` iteration |
| Same | diagnostic | 161.5 MHz | spectrum store, read bypass after the RAM |
| Spectrum store without the bypass | diagnostic | 152.5 MHz | loader, history lookup and compare |
| History lookup in two cycles | diagnostic | 164.9 MHz | feed hold into the context release |
| Hold and release registered | diagnostic | 176.9 MHz | spectrum store clock-to-output |
| Second metadata pass, first words in block RAM | diagnostic | 124.1 MHz | loader, compare after the RAM |
| First words in distributed RAM, compare registered | diagnostic | 168.3 MHz | spectrum store clock-to-output |
| DP16KD with output register | diagnostic | 179.9 MHz | spectrum read address select |
| Read address and pop fan-out registered | diagnostic | 181.6 MHz | interpolation denominator |
| Ring port registers reset, cores updated | diagnostic | 182.8 MHz | peak power compare |
| Same | core | 148.7 MHz | FFT `twiddle_128` table |

## Latency of twelve channels

The unit testbench case `twelve` sends twelve events at once after two segments of history and
measures the time from the first event to the last record. The figure follows from the state
machines as below, and the simulation gives each milestone to the cycle.

| Step | Cycles | Cycle reached |
|------|--------|---------------|
| Pop, 60 metadata reads one per clock, last word back 6 cycles after its read | 68 | first tap read at 68 |
| 12 channels of 7 x 512 points, an 11-cycle capture gap after each of the first 11 | 12 x 3,584 + 11 x 11 | last tap block ends at 43,196 |
| 511 flush points, 10 cycles feed to FFT, 48 through the FFT, 14 of power and capture | 583 | last capture at 43,779 |
| Interpolation divide, three CORDIC runs, code divide, phase correction | 79 | last record at 43,858 |

The next channel's metadata and the second pass of the current one are read during the 452 zero
points of tap block 6, so channels follow each other without a gap apart from the capture gap. The
total of 43,858 cycles (350.9 µs at 125 MHz) is 542 cycles under the aim of 12 x 3,700 = 44,400.
A single channel takes 4,313 cycles from its event to its record.

## Not checked

The run is out of context, without the ring RAMs, the event FIFO and the rest of the image, so it
holds no input or output delays and no congestion from other units. The DP16KD hookup of the
spectrum store is checked only against the Yosys mapping of an inferred RAM and through the routed
netlist, and simulation runs the behavioural branch. The diagnostic CORDIC was placed and routed but
never simulated.
