# Out-of-context timing of fft512

The 512-point FFT was synthesized on its own with Yosys (`synth_ecp5`) and placed and routed with
`nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 167` for seeds 1, 2 and 3.
The run is repeated with `tb/unit/fft/ooc_fft.sh` (set `SEED` and `BUILD` to change the seed and the
build folder). The script fails unless the netlist holds exactly 16 MULT18X18D and at most 3 DP16KD
and the routed clock reaches 167 MHz. `tb/unit/fft/check_ooc.py --freq 250` on the same results shows
the check failing.

## L = 128 twiddle table in block RAM

These runs used the working tree on top of commit dc56437, seeds 1 and 2 side by side.

The L = 128 table moved from LUT logic into block RAM to take logic cells out of the whole image, whose
route does not converge. `scripts/gen_fft_twiddles.py` writes it in the form of the L = 512 table, a
read port registered in the block RAM and once more in the fabric, so the word still follows its
address by two clock edges and every word is unchanged. The twiddle keeps its latency, and the FFT
still delivers on the 48th edge.

| | Before | After |
|---|---|---|
| LUT4 | 1,148 | 863 |
| CCU2C | 680 | 680 |
| TRELLIS_FF | 1,997 | 1,893 |
| TRELLIS_COMB placed | 3,014 | 2,729 |
| DP16KD | 2 | 3 |
| MULT18X18D | 16 | 16 |
| Routed clock, seed 1 | 195.5 MHz | 194.3 MHz |
| Routed clock, seed 2 | 195.7 MHz | 194.6 MHz |

```
Info:   clk-to-q  4.26  4.26 Source store.0.0.DOB3
Info:      setup  0.00  5.15 Source replay_word_TRELLIS_FF_Q_21.M
Info: 4.26 ns logic, 0.88 ns routing
```

The worst path of both seeds is still the point store's clock-to-output into the replay register.
The FFT, CORDIC and divider testbenches pass in Verilator (48,894 FFT outputs without a mismatch), and
the mutation `fft-table-entry`, now one word of the block RAM table, fails the FFT run both in the
comparison with the generator and in 48 outputs. Seed 3 was not run. The routed figures before the
change are those of the result below, and the synthesis of commit dc56437 gives the same cell counts.

## Result

| Seed | Routed clock | Worst path | Slack at 167 MHz |
|------|--------------|------------|------------------|
| 1 | 195.5 MHz | point store block RAM to the replay register | 0.88 ns |
| 2 | 195.7 MHz | the same | 0.88 ns |
| 3 | 195.7 MHz | L = 512 twiddle table block RAM to its output register | 0.88 ns |

| Resource | Used | Note |
|----------|------|------|
| MULT18X18D | 16 | four per twiddle multiplier, input and output registers in the block |
| DP16KD | 2 | point store, L = 512 twiddle table |
| TRELLIS_COMB | 3014 | 1148 LUT4, 680 CCU2C and the distributed RAM slices |
| TRELLIS_RAMW | 36 | 32-, 16- and 8-word delay lines (36 TRELLIS_DPR16X4) |
| TRELLIS_FF | 1997 | |

The worst path is the same kind in every seed, the clock-to-output delay of a block RAM without its
output register followed by one route into a fabric register:

```
Info:   clk-to-q  4.26  4.26 Source store.0.0.DOB11
Info:      setup  0.00  5.11 Source replay_word_TRELLIS_FF_Q_14.M
Info: 4.26 ns logic, 0.85 ns routing
```

Both block RAMs are read from a position counter without a read-ahead, so either could take the
block RAM output register if the slack is ever needed. The inferred memories do not use it.

## Zero-only butterflies pruned

Inputs 60 to 511 of every frame are zero, so the butterflies of stage pair 1 and the first
butterfly of stage pair 2 only ever pair a value with zero. The 256-, 128- and 64-word delay lines
are replaced by a block RAM that keeps the first 64 points of two frames, quartered, and replays
them eight times through the L = 512 twiddle, which also takes the third halving. A replay is
triggered by the input on which the butterflies would have delivered it, so every output leaves on
the same clock edge as before. The L = 512 table holds only the 256 exponents that a replay reaches.

Three further changes keep the results and the timing at the ports:

- Each twiddle counts the valid flag two clocks upstream, so its table word is ready when the sample
  arrives, and the two alignment registers go. The output register takes the rounded value
  directly, because the symmetric clamp never acts. Every replayed value is at most 32,768 per
  part, and no later butterfly or twiddle increases the magnitude by more than its rounding. A
  simulation check stops on any result outside the symmetric range. The twiddle latency drops
  from 7 to 4 clocks, and the replay read moves 10 clocks later to keep the total of 48.
- The 8-word delay line moves from registers into distributed RAM.
- The butterflies lose the next-position register, which only served the block RAM read-ahead.

| Resource | Before | After |
|----------|--------|-------|
| TRELLIS_COMB | 4325 | 3014 |
| TRELLIS_FF | 3293 | 1997 |
| TRELLIS_RAMW | 63 | 36 |
| DP16KD | 3 | 2 |
| MULT18X18D | 16 | 16 |
| Routed clock, seeds 1, 2, 3 | 195.7, 195.1, 195.7 MHz | 195.5, 195.7, 195.7 MHz |

The FFT testbench drives frames with points 0 to 59 only, and it matches the reference bit for bit
in Verilator and Icarus. `fft512` stops the simulation on a nonzero input past 59, and
`tb/unit/fft/run_unit.py fft --nonzero-tail` shows that check failing. The mutations
`fft-store-collision` and `fft-twiddle-range` show the store collision check and the twiddle range
check failing. A fault in the twiddle clamp of the reference can no longer change a result, so its
pytest case now requires the run to pass with no clamp in the reference.

## Causes and fixes

The first version inferred the multipliers from `*` with fabric registers on both sides. Yosys maps
them to MULT18X18D with every internal register bypassed, and the block alone takes 3.07 ns, so the
path from the operand register through the block into the product register failed in every seed:

```
Info:   clk-to-q  0.40  0.40 Source twiddle_512.twiddle_word_TRELLIS_FF_Q_30.Q
Info:    routing  1.41  1.81 Net twiddle_512.cosine[12] (32,17) -> (35,10)
Info:      logic  3.07  4.88 Source twiddle_512.factor_im_MULT18X18D_A9_1.P29
Info:    routing  1.15  6.03 Net twiddle_512.factor_im_MULT18X18D_A9_1_P9[29] (35,10) -> (29,11)
```

A second fabric register after the products did not help, because the block still sits between two
routes. The multipliers are therefore instantiated as MULT18X18D with their own input and output
registers in `fft_multiplier`, which keeps the behavioural `*` for simulation. Yosys does not pack
fabric registers into the ECP5 multiplier, so inference cannot reach the same result.

The next limit was the single-clock feedback of the register delay lines (8, 4, 2 and 1 words). Its
path ran through the operand swap of the -j rotation, a 20-bit adder, the halving clamp and two
selects. A register now prepares the operand, its -j rotation and 1 - c ahead of the adders, so the
feedback holds only one adder and one select.

The block RAM read port then carried a select after its output. Because the RTL reads old data when
both ports meet on one address, Yosys built a registered bypass around each block RAM (a copy of the
write data, an address compare and a select after the read port) to reproduce that. The delay lines
never read and write one address on the same edge (the write trails the read by one to three words),
so the memories carry `no_rw_check`, and a simulation check in `fft_butterfly` stops the testbench
if the two addresses ever meet. The distributed delay lines read at the current position, which took
the read-ahead select out of their address path.

Finally the symmetric clamp of the twiddle outputs was first written as two comparisons, which Yosys
built as carry chains driving the register reset input. Bit tests replaced them.

| Step | Seed 1 | Seed 2 | Seed 3 | Worst path |
|------|--------|--------|--------|------------|
| Inferred multipliers | 165.9 MHz | | | fabric register through MULT18X18D |
| Inferred, extra product register | 162.5 MHz | 162.1 MHz | 156.7 MHz | the same |
| MULT18X18D with its registers | 161.5 MHz | 169.5 MHz | | register delay line feedback |
| Operand prepared ahead | 180.5 MHz | 183.2 MHz | 179.3 MHz | block RAM read with collision bypass |
| `no_rw_check`, registered next position | 189.3 MHz | 177.9 MHz | 195.7 MHz | distributed RAM read-ahead select |
| Distributed read at position | 194.4 MHz | 194.6 MHz | 195.1 MHz | block RAM clock to output |
| Symmetric clamps, compared | 188.5 MHz | 195.7 MHz | 190.7 MHz | twiddle clamp comparison |
| Symmetric clamps, bit tests | 195.4 MHz | 195.7 MHz | 194.6 MHz | block RAM clock to output |
| Fabric tables looked up over two clocks | 195.7 MHz | 195.1 MHz | 195.7 MHz | block RAM clock to output |
| L = 128 table in block RAM | 194.3 MHz | 194.6 MHz | | block RAM clock to output |

On its own the FFT never showed the L = 128 table lookup as its worst path, but inside the estimator
it failed 167 MHz in two of three seeds (148.7 and 153.1 MHz). The lookup had the whole table
between the frame position and the first table register, while the second register only copied
the first. Each fabric table now looks up the offset in quarters 1 to 3 on the first clock and picks
the quarter on the second, so the twiddle latency and every table value stay as they were. The
paths are given in "Out-of-context timing of block_estimator", section "Twiddle table and CORDIC".

## Not checked

The run is out of context, so it holds no input or output delays and no congestion from the rest of
the estimator. The MULT18X18D configuration is checked only through the netlist cell parameters and
the routed timing. Simulation runs the behavioural branch of `fft_multiplier`, not the primitive.
The CORDIC (241.8 MHz with two clocks per iteration, 164.4 MHz before with one) and the divider
(225.4 MHz) were placed once out of context for information. They run at 125 MHz in the estimator.
The bound that keeps every twiddle result inside the symmetric range without its clamp is argued
above and checked in simulation, not proved formally. Hardware given a nonzero input past 59 gives
wrong bins without any indication, because only simulation checks that input.
