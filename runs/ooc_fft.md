# Out-of-context timing of fft512

The 512-point FFT was synthesized on its own with Yosys (`synth_ecp5`) and placed and routed with
`nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 167` for seeds 1, 2 and 3.
The run is repeated with `tb/unit/fft/ooc_fft.sh` (set `SEED` and `BUILD` to change the seed and the
build folder). The script fails unless the netlist holds exactly 16 MULT18X18D and at most 3 DP16KD
and the routed clock reaches 167 MHz. `tb/unit/fft/check_ooc.py --freq 250` on the same results shows
the check failing.

## Result

| Seed | Routed clock | Worst path | Slack at 167 MHz |
|------|--------------|------------|------------------|
| 1 | 195.7 MHz | 128-word delay line block RAM to the head register | 0.88 ns |
| 2 | 195.1 MHz | L = 512 twiddle table block RAM to its output register | 0.86 ns |
| 3 | 195.7 MHz | the same | 0.88 ns |

| Resource | Used | Note |
|----------|------|------|
| MULT18X18D | 16 | four per twiddle multiplier, input and output registers in the block |
| DP16KD | 3 | 256-word and 128-word delay lines, L = 512 twiddle table |
| TRELLIS_COMB | 4325 | 1811 LUT4, 885 CCU2C and the distributed RAM slices |
| TRELLIS_RAMW | 63 | 64-, 32- and 16-word delay lines (63 TRELLIS_DPR16X4) |
| TRELLIS_FF | 3293 | |

The worst path is the same kind in every seed, the clock-to-output delay of a block RAM without its
output register followed by one route into a fabric register:

```
Info:   clk-to-q  4.26  4.26 Source butterfly_128.memory_line.block.line.0.0.DOB16
Info:      setup  0.00  5.11 Source butterfly_128.head_re_TRELLIS_FF_Q_16.M
Info: 4.26 ns logic, 0.85 ns routing
```

The delay line cannot use the block RAM output register, because the core stalls on any clock and
the head is read one sample ahead. A stall between the read and the output register would need a
second read-ahead that depends on a valid input not yet seen.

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
