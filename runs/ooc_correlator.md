# Correlator engine, out-of-context timing

One correlator engine (five slots, its dump FIFO and its block RAM) was synthesized with Yosys 0.69
`synth_ecp5` at default options and placed and routed alone with nextpnr-ecp5 0.11.1
(`--out-of-context --85k --package CABGA381 --speed 8 --freq 109`). The target is 109 MHz, a third
above the 81.84 MHz correlator clock. You repeat the run with `tb/unit/corr_b/ooc_correlator.sh`
(`SEED` and `FREQUENCY` override the seed and the target), which fails when the clock misses.

## Result

The engine meets 109 MHz on seeds 1 to 3.

| Figure | Value |
|---|---|
| LUT4 | 1,075 |
| CCU2C | 180 (360 LUTs, 280 of them the fourteen 20-bit accumulators) |
| LUT4 with carry cells counted as two | 1,435 (budget 1,700 per engine) |
| TRELLIS_COMB after packing | 1,529 |
| TRELLIS_FF | 3,852 |
| DP16KD | 1 (the dump FIFO, 512 x 36 pseudo-dual-port) |
| MULT18X18D | 0 |
| Fmax, seeds 1, 2, 3 | 120.7, 121.2, 118.6 MHz |

```
Info: Max frequency for clock 'clk_corr': 120.74 MHz (PASS at 109.00 MHz)
```

The critical path (8.28 ns, 3.58 ns of logic and 4.70 ns of routing) runs from the dump FIFO's fill
count through its add-11 and subtract-1 update to the room and empty flags. The accumulate loop
itself (a register, one 20-bit carry chain, a register) is not among the worst paths.

Most of the flip-flops are architectural: 1,400 in the rotating accumulators (5 slots x 14 x 20 bits),
1,505 in the rotating dump words (35 x 43 bits) and 540 in the five held dump headers.

## First run and its fix

The first place and route missed the target.

```
ERROR: Max frequency for clock 'clk_corr': 102.85 MHz (FAIL at 109.00 MHz)
```

The carrier wipe was written as `I*cos + Q*sin` on 3-bit signed values, and Yosys mapped the
products to a MULT18X18D. The path went from the carrier index register through two LUTs, the
multiplier (3.07 ns) and two carry chains (the sum and its negation) into the wiped-sample register,
9.72 ns in all. The wipe now builds each product from the sample's sign and magnitude bits and the
carrier table's sign and doubling bits, so no multiplier is inferred, and the negated sum is formed
from the same terms in parallel rather than by negating the sum.

| | Before | After |
|---|---|---|
| Fmax, seed 1 | 102.85 MHz | 120.74 MHz |
| MULT18X18D | 1 | 0 |
| Worst path | wipe through the multiplier, 9.72 ns | dump FIFO fill level, 8.28 ns |

## Resource figures along the way

An earlier version held each slot's dump in static registers and selected the FIFO word with a
multiplexer over slots and words. Yosys mapped that multiplexer to 2,530 LUT4s for the engine. The
dump words now rotate with the accumulators, so the drain reads one fixed place, and the five held
headers are selected by an AND-OR over registered one-hot selects.

| Version | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|
| Static dump registers, multiplexer drain | 2,530 | 175 | 3,881 |
| Rotating dump words, AND-OR header select | 1,069 | 181 | 3,852 |
| Wipe without multipliers (this run) | 1,075 | 180 | 3,852 |

With `synth_ecp5 -nowidelut` a 15-way AND-OR of 36 bits maps to 396 LUT4s instead of 720, and the
first version of the engine took 1,457 LUT4s instead of 2,530. The default wide-LUT mapping spends
four LUT4s on each 4:1 multiplexer.

A synthesis of the whole correlator subsystem then showed two MULT18X18D cells, from the ring
writer's multiplications of the engine number by 5 and of the antenna by 12. Those are now shifts and
adds, and the script fails when an engine contains a multiplier (shown with an engine file whose wipe
multiplies, `ENGINE_SOURCE=...`). It also fails when the clock misses, as at `FREQUENCY=135`.

Synthesized alone with the same options, the other correlator-side units give these figures, none
with a multiplier.

| Unit | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| Correlator array, ten engines | 10,369 | 1,750 | 0 | 38,213 | 10 |
| Ring writer | 380 | 30 | 27 | 716 | 0 |
| History rings | 1,152 | 0 | 0 | 864 | 72 |
| Event FIFO, each of four | 22 | 6 | 33 | 175 | 0 |

## Ring RAM inference

A behavioral 512 x 36 RAM written on one clock and read on another, with a synchronous clear on its
read register, is mapped by Yosys 0.69 to one DP16KD cell with both data widths 36 and
`RESETMODE SYNC`. nextpnr-ecp5 writes that cell as the pseudo-dual-port mode, so every ring RAM
takes exactly one block RAM and the rings are inferred rather than instantiated.

```
enum: EBR1.MODE PDPW16KD
enum: EBR1.PDPW16KD.DATA_WIDTH_R 36
```

`tb/unit/corr_b/check_ring_rams.py` synthesizes the history rings and requires 72 such cells, each
36 bits wide on both ports with separate write and read clocks. With `--bad` it runs the same check on
a 512 x 36 RAM with two write ports, which Yosys splits into two 18-bit DP16KD cells, and the check
rejects it.

## Not checked

The engine was placed alone, with its ports unconstrained and unplaced, so the routes from the
predictor bus and to the ring writer in the full design are not covered. The crossing paths of the
ring RAMs and the event FIFOs are left to the full place and route. The DP16KD-to-PDPW16KD conversion
was read from the bitstream configuration of a one-RAM design, not from the full design.
