# Out-of-context timing of block_estimator

The block estimator is synthesized with Yosys, together with the FFT, CORDIC and divider cores, with the
flow's settings (`-DSYNTHESIS`, `synth_ecp5 -nowidelut`), and placed and routed with
`nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 167` for seeds 1, 2 and 3.
You repeat a run with `tb/unit/est/ooc_estimator.sh` (set `SEED` and `BUILD` to change the seed and
the build folder). The script fails when the netlist holds more than 24 MULT18X18D or 12 DP16KD, when
a report is missing, or when the routed clock stays below 167 MHz. It also writes the routed netlist
and the SDF, from which `tb/unit/est/ooc_paths.py` lists the worst register groups. The sections after
the first two were run with `synth_ecp5` without `-nowidelut`.

## First-pass metadata store in block RAM

These runs used the working tree on top of commit c0f16a1, seeds 1 to 3, beside other runs.

The loader kept the 60 metadata words of the first pass in three distributed RAMs of 64 by 12 bits, 36
cells of 16 by 4 bits, and read them back for the second-pass compare and for each epoch's bit sign
during the tap blocks. The store is now one block RAM of 64 by 36 bits, read from the next window
index. A first version compared the block RAM's output in the clock that it settled and missed
167 MHz on seed 1 (141.30 MHz):

```
Info:   clk-to-q  4.26  4.26 Source loader.first_words.0.0.DOB15
Info:    routing  1.15  5.42 Net loader.stored_word[33] (24,22) -> (24,14)
```

The kept version registers the stored and the returning word first and compares them a clock later,
and the context is handed over a clock later to match. The bit signs have a store of their own, 64 by
1 bit in distributed RAM read from a registered index as before, because the feed takes each sign in
the clock after it gives the index. All twelve cases of `tb/unit/est/run_est.py` pass bit-exactly, and
the planted record change is still caught.

| | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD | TRELLIS_COMB placed |
|---|---|---|---|---|---|---|
| Before (commit 66e9344) | 2,793 | 1,153 | 3,823 | 95 | 11 | 6,155 |
| After | 2,698 | 1,153 | 3,885 | 63 | 12 | 5,868 |

| Seed | After | Worst path after |
|------|-------|------------------|
| 1 | 189.3 MHz | L = 512 twiddle block RAM into its fabric register |
| 2 | 180.2 MHz | wipe multiplier into the imaginary sum |
| 3 | 169.6 MHz | older-segment distributed RAM into the history compare |

The figures before are those of the section below, not run again.

## Phasor and L = 128 twiddle tables in block RAM

These runs used the working tree on top of commit dc56437, seeds 1 to 3 side by side with one thread
each, and the same seeds on commit dc56437 itself for the figures before the change.

### Cause

The whole image packs to 65,578 logic cells (78.4 %) at commit dc56437, and no placement of it has
finished routing, so every logic cell that can leave the fabric helps. The wipe's phasor table and the
FFT's L = 128 twiddle table took 834 LUT4 and 419 flip-flops of each estimator as LUT ROMs. Commit
4a94dad had already moved both into block RAM, and it was reverted only because that image did not
route. "Routing experiments on the netlist of commit 33d4f3b", section "Where the failing routes are
congested", places that congestion on the correlator side.

### Fix

`scripts/gen_fft_twiddles.py` writes the L = 128 table as a block RAM ROM in the same form as the
L = 512 table. The read port is registered and its output is registered once more in the fabric, so the
word still follows its address by two clock edges.

The phasor table keeps the row and column address of the three-clock LUT table, so the wipe and the
fold in front of the table are unchanged. `scripts/gen_phasor_table.py` writes a 256-word ROM at
address {row, column}, whose words above column 8 are zero, and spends the three clocks as follows:

| Clock | Register |
|-------|----------|
| 1 | block RAM read port, addressed from the wipe's row and column registers |
| 2 | fabric register straight after the block RAM output |
| 3 | fabric register, the cosine and sine as before |

The block RAM has 4.26 ns from clock to output without its output register, so no logic is placed
between it and the first fabric register. Yosys does not use the output register of an inferred
block RAM. Every table word and every wipe output is on the same clock as before.

| | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD | TRELLIS_COMB placed |
|---|---|---|---|---|---|---|
| Before | 3,627 | 1,153 | 4,242 | 95 | 9 | 6,989 |
| After | 2,793 | 1,153 | 3,823 | 95 | 11 | 6,155 |

The L = 128 table gives 285 of the LUT4 and 104 of the flip-flops ("Out-of-context timing of fft512",
section "L = 128 twiddle table in block RAM"), and the phasor table the rest. The phasor table now takes 66 flip-flops, because two of its 68 output bits are constant.

### Result

| Seed | Before | Worst path before | After | Worst path after |
|------|--------|-------------------|-------|------------------|
| 1 | 186.7 MHz | spectrum store output into the late bin word | 183.7 MHz | first-pass compare, 48 loads |
| 2 | 179.8 MHz | L = 512 twiddle block RAM into its fabric register | 171.5 MHz | older-segment distributed RAM into the history compare |
| 3 | 177.9 MHz | first-pass compare | 179.6 MHz | L = 512 twiddle block RAM into its fabric register |

```
Info:   clk-to-q  0.40  0.40 Source loader.older_segment.0.1_RAD_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  5.83 Source loader.before_newest_TRELLIS_FF_Q.DI
Info: 1.48 ns logic, 4.36 ns routing
Info: Max frequency for clock 'clk_sys': 171.50 MHz (PASS at 167.00 MHz)
```

Every seed meets 167 MHz. Seed 2 keeps only 0.16 ns of slack on a loader path that this change does
not touch, with 4.36 ns of its 5.83 ns in routing. The new block RAM paths arrive at 5.12, 5.15 and
5.13 ns (phasor table) and 5.08, 5.23 and 5.07 ns (L = 128 table) in seeds 1 to 3, from
`ooc_paths.py` without the setup time, and none of them is the worst path of a seed.

The unit testbench gives every record of its 12 cases bit-exactly, and twelve channels still take
43,906 cycles. `tb_phasor.sv` passes at every row and column and at all 1,024 indices with both bit
signs, in Icarus and Verilator. With the cosine of entry 43 lowered by one
(`run_est.py --inject phasor_word --expect-fail`) it fails with 17 errors, one in the table check and
16 in the wipe check, in both simulators.

### Block RAM and multiplier sites

`flow/floorplan.py` places each estimator and its 18 ring RAMs in one column region. The sites in each
region were counted by a script that nextpnr ran before packing a one-register design, and the cells
that each region must hold were counted in the synthesized image by their hierarchy names.

| Region | Columns | DP16KD sites | DP16KD needed | MULT18X18D sites | MULT18X18D needed |
|--------|---------|--------------|---------------|------------------|-------------------|
| estimator 0 | 49 to 72 | 40 | 29 | 30 | 22 |
| estimator 1 | 69 to 88 | 36 | 29 | 30 | 22 |
| estimator 2 | 87 to 106 | 36 | 29 | 30 | 22 |
| estimator 3 | 105 to 124 | 32 | 29 | 24 | 22 |
| correlators | 1 to 62 | 108 | 11 | 81 | 0 |

Neighbouring regions share sites: 8 DP16KD and 6 MULT18X18D between estimators 0 and 1, 4 and 6
between estimators 1 and 2 and between 2 and 3, and 28 and 21 between the correlators and estimator 0.
The block RAMs still fit all regions at once. Estimator 0 takes the 4 sites that are its alone and 25
of those it shares with the correlators, estimator 1 its 24 and 5 shared with estimator 0, and
estimators 2 and 3 their 28 each and one shared site each. The multipliers fit in the same way as
before, with estimator 3 taking 4 of the 6 sites that it shares with estimator 2. No region was widened. The other 24 block RAMs of the image are not constrained.

### Not checked

The whole image was only synthesized and packed, not placed or routed, so whether it now routes is not
known. The top-level testbench ran its 15 CI cases on commit dc56437 with this change, and all passed
with every measurement record bit-exact. The full set of cases was not run.

## Phasor table in three clocks, and two address copies

These runs used the working tree after commit 33d4f3b, seeds 1 to 3 side by side with one thread each.

### Cause

In the routed whole image the worst sys path was the phasor table, eleven LUT levels from its address
register to its output register. Out of context the same table took five levels, because Yosys maps
every LUT cloud only as shallow as the longest path of the whole netlist requires and then trades depth
for area. The ABC run of the whole image reports `Del = 5606.00` against `Del = 2711.00` for the
estimator alone, and the deepest path of the mapped whole image, ten LUT levels and a carry, is in the
network unit's parser. With a delay target (`abc9 -D 2700` in place of the flow's call) ABC still
reports 5,606 ps and maps the same netlist. The depth of a function between two registers is
therefore bounded only by how few inputs it has. The table was an 8-input function per output bit.

### Fix

The wipe now folds the phase index straight from the feed's phase register, without the copy register
it had in front of the fold. Offsets from 128 up read entry 256-m at row ~m[6:3] and column 8-m[2:0], and
column 8 of each row repeats the first entry of the next row, so the fold needs no carry. The bit sign is
registered before it meets the quadrant, because it comes straight from the loader's distributed RAM.
`scripts/gen_phasor_table.py` writes the table over three clocks:

| Clock | Registers | Inputs per bit |
|-------|-----------|----------------|
| 1 | the row's nine words and the one-hot column | 4 |
| 2 | one word for each of three groups of three columns | 6 |
| 3 | the OR of the three group words | 3 |

The cosine register is still loaded five clocks after the point stage and the output comes nine clocks
after it. Every word is unchanged.

| Netlist | LUT levels into the table before | After |
|---------|----------------------------------|-------|
| table alone, `synth_ecp5 -nowidelut` | 6 | 2 |
| table beside a 512-bit adder (ABC at 11,711 ps) | 9 | 3 |
| whole image, `flow/synth.tcl` | 10 | 3 |

The LUT levels come from `tb/unit/est/lut_depth.py` on the Yosys netlist, and Yosys `ltp` on the table
alone with its flip-flops removed gives the same (length 6 before, 2 after). The whole-image rows are syntheses of commit 33d4f3b with
and without the three estimator files of this change, so the other units' changes in the working tree
are not in them. `lut_depth.py --limit 5` fails on the old table (`FAIL, 6 LUT levels against at most
5`).

### Next paths

The worst paths of the three seeds before the change were all the loader's comparison of the second
metadata pass with the first, six LUT levels from the store's registered read index, which drove 144
loads per bit. The next ones were the spectrum store's running maximum (five levels, 48 clock enables),
the CORDIC operand shift (five levels, 63 loads), the wipe sums (carry chains), the loader's history
lookup (five levels from the slot register, 88 loads), the `twiddle_128` offset register (five levels
and a carry, 51 loads) and the phasor table (five levels, 141 loads).

Two of them had a net of more than 64 loads, and both now read from copies kept by `(* keep *)`:

- The first-pass store is three stores of 12 bits, each with its own read index (48 loads a bit). Yosys
  folds a plain address register into the read port of a distributed RAM and then shares one register
  between ports with the same address, which undid the copies in the first try. The copies therefore
  reset asynchronously, which Yosys does not fold.
- The history reads its segments, newest values and older values from three copies of the slot. Their
  read addresses drive 32, 28 and 28 loads.

No path of the estimator has more than six LUT levels out of context, so the others are unchanged.

### Result

| Seed | Before | Worst path before | After | Worst path after |
|------|--------|-------------------|-------|------------------|
| 1 | 176.7 MHz | first-pass compare | 182.4 MHz | first-pass compare, 48 loads |
| 2 | 183.3 MHz | first-pass compare | 178.2 MHz | spectrum maximum into the best-bin enables |
| 3 | 180.3 MHz | first-pass compare | 169.9 MHz | first-pass compare, 48 loads |

```
Info:   clk-to-q  0.40  0.40 Source loader.first_pass[1].read_index_TRELLIS_FF_Q.Q
Info:    routing  1.00  1.39 Net loader.first_pass[1].read_index[2] (23,12) -> (23,11)
Info:      setup  0.00  5.89 Source loader.group_differs_TRELLIS_FF_Q_2.DI
Info: 1.48 ns logic, 4.41 ns routing
Info: Max frequency for clock 'clk_sys': 169.92 MHz (PASS at 167.00 MHz)
```

Every seed keeps the margin, but seed 3 has only 0.2 ns of slack on the first-pass compare, with 4.41 ns
of its 5.89 ns in routing. Seeds 1 and 2 moved in opposite directions on a netlist that changed little
on that path, so the figures are mostly placement. The phasor table is in none of the six worst register
groups of any seed.

| Resource | Before | After |
|----------|--------|-------|
| LUT4 | 3,591 | 3,637 |
| CCU2C | 1,157 | 1,153 |
| TRELLIS_FF | 3,880 | 4,241 |
| TRELLIS_DPR16X4 | 95 | 95 |
| TRELLIS_COMB (nextpnr) | 6,965 | 6,999 |

The table alone went from 424 LUT4 and 33 flip-flops to 459 LUT4 and 381 flip-flops. In the whole-image
synthesis the four estimators add 193 LUT4 and 1,444 flip-flops (29,623 LUT4, 38,166 TRELLIS_FF).

The unit testbench gives every record bit-exactly and twelve channels still take 43,906 cycles.
`tb/unit/est/tb_phasor.sv` checks the table at every row and column and the wipe at all 1,024 indices
with both bit signs, in Icarus and Verilator, and the wipe of commit 33d4f3b passes the same wipe check.
A first version that applied the quadrant and sign flags one clock late failed it at 2,047 of 2,048
points.

### Not checked

The whole image was not placed and routed. In the whole-image synthesis the estimator still has paths
of seven LUT levels (the spectrum store's tag push and the CORDIC operand shift) and of six (the
first-pass compare, the wipe clamp and the `twiddle_128` offset), which are five or six out of context.
They come from the same depth-for-area trade and are not changed here.

## Area of the estimator's own logic

The estimator without the FFT took 2,581 LUT4, 506 CCU2C and 2,601 TRELLIS_FF, about 3,600 logic cells
against a share of 2,600. The flip-flops went mostly to copies of values that another submodule already
held, and to history lookups that ran in parallel although they have many clocks to spare. The
following changes remove them without changing any record bit or cycle count:

- The post-processing uses the spectrum store's captured words, powers, peak tap and peak bin in
  place. They change only at the next channel's capture, thousands of clocks after the record.
- The spectrum store forms `Pp - Pm` and `Pp + Pm` at capture step 8 instead of keeping both
  neighbour powers. The post-processing keeps one denominator register for both divides, and the
  divider reads it directly instead of copying it, so it must hold from start to done.
- The seven banks of the spectrum store share one read address. Only the peak tap's K+1 and K-1
  reads were different, and the other banks' words of those steps are never selected.
- The frequency history keeps F * 16368 (bits 31:4) instead of F, so each wipe step is one
  difference. The history is read again in each lookup step instead of being copied into entry
  registers, and is written only after the steps.
- The 60 bit signs of the window are read from the first-pass metadata store, which is now indexed
  by window index, instead of a 60-bit shift register and a 64-way select. The verify compare reads
  the same store from a registered index and compares in six groups of six bits.
- The phase correction uses 59 * K modulo 512 and 59 * delta instead of the full 39-bit slope.

| Submodule | COMB before | FF before | DPR16X4 before | COMB after | FF after | DPR16X4 after |
|-----------|-------------|-----------|----------------|------------|----------|---------------|
| loader | 807 | 713 | 58 | 836 | 422 | 58 |
| post-processing | 638 | 778 | 0 | 611 | 405 | 0 |
| spectrum store | 625 | 506 | 1 | 518 | 490 | 1 |
| wipe | 398 | 168 | 0 | 398 | 168 | 0 |
| CORDIC | 401 | 125 | 0 | 401 | 125 | 0 |
| feed | 320 | 185 | 0 | 260 | 184 | 0 |
| phasor table | 293 | 33 | 0 | 293 | 33 | 0 |
| divider | 152 | 107 | 0 | 153 | 67 | 0 |
| Estimator, flattened | 3,593 | 2,601 | 59 | 3,247 | 1,883 | 59 |

COMB is LUT4 + 2 x CCU2C from `synth_ecp5`, with `fft512` as a black box. The submodule rows come
from a synthesis with `-noflatten`, and ABC packs the loader's store read differently there, so
they add up to more than the flattened row. The unit testbench gives every record bit-exactly, and
twelve channels still take 43,906 cycles.

| Seed | Routed clock | Worst path |
|------|--------------|------------|
| 1 | 187.5 MHz | power difference into the divider numerator, through its negation |
| 2 | 190.8 MHz | FFT delay-line block RAM clock-to-output into its replay register |
| 3 | 187.3 MHz | wipe multiplier output into the sum of the imaginary part |

The three seeds share one netlist. They took the FFT as it stood in the working tree, which another
change prunes at the same time (9 DP16KD). The whole block placed 6,862 TRELLIS_COMB and 3,880
TRELLIS_FF.

The first try read the first-pass store through a select of its index and compared all 36 bits in
the same clock. Seed 2 then reached only 162.1 MHz on that path, with 4.57 ns of routing. The read
index is now a register loaded with the next index.

The estimator stays above the aim of 2,600 COMB and 1,800 TRELLIS_FF. The largest remaining items
are the phasor table (293 LUT4 for 129 words of 33 bits, and treating word 128 apart to leave seven
address bits saved only 8), the wipe and CORDIC arithmetic, and the loader's first-pass store and
frequency history.

## Timing result before the area changes

The block meets 167 MHz in every seed, with at least 0.25 ns of slack. The worst paths now lie in
the estimator's own arithmetic and no longer in the cores.

| Seed | Routed clock | Worst path |
|------|--------------|------------|
| 1 | 177.1 MHz | post-processing, magnitude of the power difference into the divider numerator |
| 2 | 174.4 MHz | loader, segment compare into the enable of the frequency history register |
| 3 | 186.7 MHz | loader, the same compare |

```
Info:   clk-to-q  0.40  0.40 Source loader.segment_previous_TRELLIS_FF_Q_14.Q
Info:      setup  0.00  5.73 Source loader.previous_frequency_TRELLIS_FF_Q_26.CE
Info: 1.31 ns logic, 4.43 ns routing
```

| Resource | Block with cores | Estimator without the FFT | Note |
|----------|------------------|---------------------------|------|
| LUT4 | 4427 | 2581 | Yosys cells |
| CCU2C | 1391 | 506 | |
| TRELLIS_DPR16X4 | 122 | 59 | first-pass metadata store, frequency history |
| TRELLIS_FF | 5894 | 2601 | |
| TRELLIS_COMB (nextpnr) | 8515 | | |
| DP16KD | 10 | 7 | seven spectrum store banks |
| MULT18X18D | 22 | 6 | four for the wipe, two for the power |

The middle column comes from a synthesis with `fft512` as a black box (`--blackboxed-module fft512`)
and still holds the CORDIC and the divider. The CORDIC alone takes 345 LUT4, 30 CCU2C and 125
TRELLIS_FF and routes at 241.8 MHz out of context (seed 1).

## Twiddle table and CORDIC

Before this change the block reached 148.7, 157.9 and 153.1 MHz. In seeds 1 and 3 the worst path
was the lookup of the whole L = 128 twiddle table, a 7-input function for each of the 36 bits that
Yosys built eight logic levels deep between the frame position and the first table register:

```
Info:   clk-to-q  0.40  0.40 Source fft.butterfly_32.memory_line.write_enable_TRELLIS_FF_CE.Q
Info:      setup  0.00  6.72 Source fft.twiddle_128.table_register_TRELLIS_FF_Q_1.DI
Info: 2.12 ns logic, 4.60 ns routing
```

The table already had two registers behind it, and the second was a plain copy. The lookup is now
split over the two. The first clock looks up the offset `m` in quarters 1, 2 and 3 at once (32
entries, one 5-input function per bit), and the second picks the quarter, where quarter 0 is the
constant `e = 0` word. The twiddle keeps its latency, so the FFT still delivers on the 48th edge.
The same structure serves the L = 32 and L = 8 tables, and the L = 512 table stays in block RAM.
`scripts/gen_fft_twiddles.py` writes all four modules, and every table value is unchanged.

In seed 2 the worst path was one CORDIC iteration, the x register through the 15-way shift, the
conditional inversion and the 21-bit adder:

```
Info:   clk-to-q  0.40  0.40 Source post.cordic.x_TRELLIS_FF_Q_7.Q
Info:      setup  0.00  6.33 Source post.cordic.y_negative_TRELLIS_FF_Q.DI
Info: 2.51 ns logic, 3.82 ns routing
```

Every iteration now takes two clocks. The first registers the shifted and inverted operands, the
carry and the angle step, and the second adds them. The start loads the scaled input into the same
operand registers, so the adders have no select in front of them. `done` now comes on the 32nd edge
after start instead of the 16th. The post-processing waits for `done`, so only its length changes.
The results are bit-exact against the reference in both simulators.

With both fixes seed 3 still failed, now in the estimator's control logic, where four logic levels
sat between long routes. Three changes cleared it without changing any result or cycle count:

- The spectrum store registers the frame tag push, because the tag is read a whole frame later.
- The feed grants the ring port to the metadata whenever no data frame is inside its window, a
  function of three registers, instead of whenever no data read is issued. A data window is never
  held, so both grant the same cycles. The testbench reports an error if a window point is ever
  held, and `run_est.py --inject hold` shows that check failing with the flush cut to 30 inputs.
  The ring position and wipe phase reload from the context in every cycle outside such a window,
  instead of on the frame choice.
- The capture selects the spectrum word with a one-hot register, so the word is an AND-OR of the
  block RAM outputs, and the neighbour load flag is a register.

| Step | Seed 1 | Seed 2 | Seed 3 | Worst path |
|------|--------|--------|--------|------------|
| Before | 148.7 MHz | 157.9 MHz | 153.1 MHz | `twiddle_128` lookup, CORDIC iteration |
| Table split over two clocks, CORDIC two clocks per iteration | 182.7 MHz | 184.1 MHz | 160.2 MHz | feed frame choice into the tag queue write enable |
| Tag push registered | | | 163.0 MHz | feed data read into the loader's metadata position enable |
| Ring port grant from registers, one-hot capture select | 185.1 MHz | 182.4 MHz | 187.8 MHz | wipe adder, spectrum read, `twiddle_128` first stage |
| Table offset as its own signal (final) | 177.1 MHz | 174.4 MHz | 186.7 MHz | divider numerator, loader history compare |

The last step only names the table offset so that Icarus accepts the lookup without a warning. It
moved the netlist by 10 LUT4, and the seeds moved by up to 8 MHz, which is placement noise. Seeds 4,
5 and 6 of the step before it gave 178.5, 184.9 and 181.4 MHz.

## Earlier causes and fixes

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

The diagnostic CORDIC registered the shifted operands and took two clocks per iteration. It was
never simulated and is not part of the project. It served only to take the core's path out of the
report while the estimator's own paths were worked on.

## Latency of twelve channels

The unit testbench case `twelve` sends twelve events at once after two segments of history and
measures the time from the first event to the last record. The figure follows from the state
machines as below, and the simulation gives each milestone to the cycle.

| Step | Cycles | Cycle reached |
|------|--------|---------------|
| Pop, 60 metadata reads one per clock, last word back 6 cycles after its read | 68 | first tap read at 68 |
| 12 channels of 7 x 512 points, an 11-cycle capture gap after each of the first 11 | 12 x 3,584 + 11 x 11 | last tap block ends at 43,196 |
| 511 flush points, 10 cycles feed to FFT, 48 through the FFT, 14 of power and capture | 583 | last capture at 43,779 |
| Interpolation divide, three CORDIC runs, code divide, phase correction | 127 | last record at 43,906 |

The next channel's metadata and the second pass of the current one are read during the 452 zero
points of tap block 6, so channels follow each other without a gap apart from the capture gap. The
total of 43,906 cycles (351.2 µs at 125 MHz) is 494 cycles under the aim of 12 x 3,700 = 44,400.
A single channel takes 4,361 cycles from its event to its record. The two-clock CORDIC iteration
added 48 cycles to both figures, 16 for each of the three CORDIC runs.

## Not checked

The run is out of context, without the ring RAMs, the event FIFO and the rest of the image, so it
holds no input or output delays and no congestion from other units. The DP16KD hookup of the
spectrum store is checked only against the Yosys mapping of an inferred RAM and through the routed
netlist, and simulation runs the behavioural branch. The slack of 0.25 ns in seed 2 leaves little
room for the congestion of the full image.

## Reset synchronizers, event slice and registered compares

Commits da19b61 to 4fcbc16 give each of the estimator's five parts a reset synchronizer of its own, put
a register slice in front of the loader's event input, hold the spectrum power a clock before the peak
search, flag the loader's step ranges a clock ahead and register the stored history segments before
their compares. The same script, seeds 1 to 3, one thread, side by side with other runs:

| Sources | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|
| 2475e6d | 185.1 MHz | 176.8 MHz | 166.4 MHz | seed 3: segment history read and its 16-bit compare into the previous-segment flag, 6.01 ns |
| 4fcbc16 | 180.5 MHz | 178.0 MHz | 175.0 MHz | seed 1: first-pass store's block RAM output (4.10 ns) into its output register; seed 3: a spectrum bank's output across the unit, 2.46 ns of route |

At 4fcbc16 the estimator maps to 2,843 LUT4, 4,240 flip-flops, 12 DP16KD and 22 MULT18X18D. The
estimator unit cases pass at each commit.

## Registered hand-overs and capture word

Commit 98c4644 registers the loader's inputs from the feed, its first-pass write, its event ready and
context flags, the feed's step ranges and clamp flag, and the spectrum's power compare a clock ahead.
The commit after it also registers the spectrum's selected word (one more clock of capture gap), splits
the early power compare into two registered compares and gives each CORDIC shifter its own copy of the
iteration. The same script, seeds 1 to 3, one thread, beside the full-image runs:

| Sources | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|
| 98c4644 | 181.4 MHz | 179.0 MHz | 179.1 MHz | seeds 1 and 2: loader's count through its next value into the step range flags; seed 3: a block RAM output into its register |
| after 98c4644 | 182.4 MHz | 192.3 MHz | 183.8 MHz | seed 1: a block RAM output into its register; seed 2: the wipe's sum into its clamp flag; seed 3: a wipe multiplier's output across the unit, 2.12 ns of route |

After 98c4644 the estimator maps to 2,897 LUT4, 4,338 flip-flops, 12 DP16KD and 22 MULT18X18D. The twelve
estimator unit cases pass at both, and with the capture gap of the later sources they pass with a gap
of eleven clocks and fail with ten.

## Operand, marks and ring hold

Commits c330954 and 8748fb8 register the CORDIC's operand load, the spectrum's take marks and bank
write enables, the loader's segment match and stored scaled frequencies, and commit 879cc15 starts each
CORDIC vector a clock after its step and holds the feed's point stage a clock for the ring's address
registers. The same script, seeds 1 to 3, one thread, beside the full-image runs:

| Sources | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|
| c330954 | 182.7 MHz | 183.9 MHz | 189.8 MHz | seeds 1 and 2: the loader's count, or the feed's stream done, into the first step range flag; seed 3: a block RAM output into its register |
| 8748fb8 | 184.9 MHz | 176.5 MHz | 178.1 MHz | seed 1: a twiddle block RAM output into its register; seeds 2 and 3: the spectrum's capture step through the next CORDIC step into the operand register, six LUT levels |
| 879cc15 | 180.5 MHz | 183.8 MHz | 171.2 MHz | seed 1: a twiddle block RAM output into its register; seed 2: the feed's metadata valid into the event slice, five LUT levels; seed 3: a wipe multiplier into its sum |
| 6acce4a | 189.0 MHz | 178.0 MHz | 185.5 MHz | seed 1: the loader's count into the first step range flag; seed 2: a twiddle block RAM output into its register; seed 3: a wipe multiplier into its sum |

At 879cc15 the estimator maps to 2,894 LUT4 and 4,498 flip-flops, and at 6acce4a, whose spectrum decodes
the bank select from the registered tag, to 2,899 LUT4 and 4,491 flip-flops, with 12 DP16KD and 22
MULT18X18D. The twelve estimator unit cases pass at each of the four commits.

## Ring word register, enable copies and non-restoring divider

These runs used the working tree on top of commit ce85c65, seeds 1 to 3 side by side, against the same
seeds of ce85c65 itself.

### Cause

The untimed routes of the release netlist (the netlist of 7acba3a in "Timing-driven routes with ripup of
the placements of 7acba3a") were listed endpoint by endpoint with `scripts/setup_paths.py` on seeds 1 to 4
and 6 to 8 (seed 5 stalled). The groups of this change that came within 0.8 ns of the sys period were
these:

| Group | Seeds | Worst slack | Path |
|---|---|---:|---|
| ring block RAM into its group register | all seven | -0.334 ns (seed 1) | 4.26 ns clock-to-output, a detoured net of 3.6 to 3.8 ns, the group OR |
| feed's window flags into the ring position and phase enables | 1, 4 | -0.043 ns (seed 4, 18 endpoints) | one LUT and a net of 71 loads |
| divider | 1, 3, 6, 7, 8 | 0.058 ns (seed 1) | denominator and remainder through the 43-bit borrow, then 41 selects |
| event slice and event FIFO enables | 1, 2, 6, 7 | 0.172 ns (seed 7, 28 endpoints) | the slice's ready or valid into 131 enables |

The slice's skid enable paths of the same listings (down to -0.287 ns) were already removed at f1752d9.

```
seed 4, ring 0
   4.263 ns  +4.263  core.corr.rings.rings[0].rams[0].storage.0.0/DOB8
   7.996 ns  +3.733  core.corr.rings.rings[0].group_or_LUT4_Z_25/D
   8.294 ns  +0.118  core.corr.rings.rings[0].group_data_TRELLIS_FF_Q_30/DI
```

### Fix

- Each ring RAM's word passes a plain register beside its RAM, so the net from the RAM carries no
  logic, and the group OR reads these registers. A word reaches the estimator five sys clocks after its
  address instead of four. The DP16KD output register was not used. The RAMs that are not addressed are
  zeroed by the output reset, and with the output register that is right only if the reset clears the
  output register alone. No model at hand says so, and the netlist bench's model clears the latch with
  it, under which a read after a read of another RAM returns zero.
- The feed holds its point stage two clocks for the wipe instead of one, and its metadata valid comes a
  clock later. The ring position, phase and phase step registers take their enable and select from five
  kept pairs of window and move flags, loaded from the next frame state. The window's last point and the
  last flush input are flagged a clock ahead, so the compares of the position and the flush count are
  not in front of the copies.
- The divider steps are non-restoring. The sign of the last trial is a register in front of the adder,
  so the adder's result goes straight into the remainder, and a zero denominator holds the quotient at
  zero through its register's reset. The quotient is the same for every numerator below four times the
  denominator, which the post-processing never leaves.
- The register slice and the event FIFO's output register are loaded in parts of at most 33 bits, each
  part after the first under kept copies of the two valid flags. A slice of 33 bits or fewer, such as
  the network unit's, is unchanged.

### Result

| Run | Seed 1 | Seed 2 | Seed 3 | Worst path after |
|---|---|---|---|---|
| estimator, ce85c65 | 186.8 MHz | 180.5 MHz | 179.2 MHz | |
| estimator, after | 187.2 MHz | 186.8 MHz | 180.2 MHz | twiddle block RAM or transform store into its register (5.34 to 5.55 ns) |
| rings, ce85c65 | 168.7 MHz | 168.8 MHz | 167.9 MHz | block RAM through the group OR (5.92 to 5.96 ns) |
| rings, after | 187.5 MHz | 187.2 MHz | 184.8 MHz | block RAM into its word register (5.33 to 5.41 ns) |

The rings were timed with `tb/unit/corr_b/ooc_rings.sh`, which synthesizes `history_rings` alone, binds
its 72 RAMs to the sites and column regions of the image's floorplan, and places and routes it out of
context with sys at 167 MHz and corr at 81.84 MHz (set `SEED`, `BUILD`, `FREQUENCY` or `RINGS_SOURCE`).
The figure before is of the ring file of ce85c65 through the same script. The worst path after is the
RAM's clock-to-output and one net:

```
ooc_rings:   clk-to-q   4.263 ns   4.263 ns  rings[3].rams[5].storage.0.0 -> rings[3].rams[5].storage.0.0
ooc_rings:   routing    1.069 ns   5.332 ns  rings[3].rams[5].storage.0.0 -> rings[3].ram_held_TRELLIS_FF_Q_240
```

The word registers to the group registers arrive by 3.27 ns at most (seed 1). In the image the net to
the word register may take 3.7 ns before it misses sys, against 3.6 to 3.8 ns for the detoured nets of
the listings, which went to LUTs that sat between four RAMs.

Out of context the divider's worst endpoint arrives at 4.80, 4.85 and 4.90 ns, against 5.00, 5.00 and
5.58 ns before, and the largest fan-out on its paths is now the sign register (40 loads) in front of the
adder instead of the borrow after it. The feed's enable and select nets drive at most 16 loads. Their
copies are loaded through five LUT levels of the frame choice, up to 5.20 ns (seed 2), where the old
enables arrived by 3.8 ns out of context, so the change trades the long net for a deeper cone of short
ones.

| Resources | ce85c65 | After |
|---|---:|---:|
| estimator LUT4 | 2,893 | 2,898 |
| estimator TRELLIS_FF | 4,492 | 4,525 |
| rings TRELLIS_FF | 1,396 | 3,988 |
| image TRELLIS_COMB (`make fit`) | 60,627 | 60,669 |
| image TRELLIS_FF (`make fit`) | 45,049 | 47,791 |

The rings' LUT4 stay at 1,107. The twelve estimator cases pass bit-exactly and take 43,928 cycles for
twelve channels back to back, two more than before. The correlator side testbench reads the rings five
clocks after the address and rejects reads taken four and six clocks after it. The register slice's
testbench runs at 16 and 131 bits, and every spoiled expectation fails at both widths. Each new check
was seen to fail once on a spoiled copy of the RTL: the feed's window copies with the flush term left out
of the move flag (the `tone` case stops on the copy check), the event FIFO's part flags without the
clear of the valid copy (the correlator side's `random` case stops on the part check), and the slice's
part flags loaded from the flag instead of its next value (13,833 failed checks at 131 bits).

### Not checked

The image was synthesized and fitted, not placed or routed, so the slack of these paths in a route is
not known. The event FIFO is in neither out-of-context run. Three groups of the listings were left as
they are: the sys reset into the event FIFOs' read reset synchronizers (0.69 and 0.79 ns on seeds 2 and
4), the FIFO's block RAM into its output register (0.598 ns on seed 3), and two feed outputs into the
loader's registers (0.669 and 0.763 ns on seed 7).

## Ring RAM output registers, commit 8a8d75e

The 2,592 word registers of the rings sat in the estimator columns, where the routes of ec58dff stayed
congested (`runs/full_run_ec58dff.md`). Each ring RAM is now a DP16KD instance read on every sys clock
through its own output register (`REGMODE_B` `OUTREG`), with its output reset tied off. The RAM select
of each group's address register follows the word through two registers, and the group registers take
an AND-OR of the selected words, so the read still takes five sys clocks and no RAM output reset is
relied on. `tb/unit/corr_b/ooc_rings.sh` on the same floorplan as before:

| Run | Seed 1 | Seed 2 | Seed 3 | Worst sys path |
|---|---|---|---|---|
| rings, 2716d95 (word registers) | 187.5 MHz | 187.2 MHz | 184.8 MHz | block RAM into its word register (5.33 to 5.41 ns) |
| rings, 8a8d75e (output registers) | 279.7 MHz | 299.9 MHz | 287.4 MHz | output register through the two LUTs of the AND-OR into the group register (3.34 to 3.58 ns) |

The output register's clock-to-output is 0.72 to 0.74 ns against 4.26 ns for the output latch. The
rings take 2,268 LUT4 and 1,540 flip-flops against 1,107 and 3,988: the AND-OR needs about 16 LUTs a
bit of a ring where the OR of zeroed words needed 7, and 2,448 flip-flops leave the fabric. The
synthesized image holds 48,728 flip-flops against 51,176 and 63,357 logic cells against 62,216 (placed
seed 1 of 8a8d75e, `scripts/unit_usage.py`).

`tb/unit/corr_b/check_ring_rams.py` still finds 72 RAMs of 36 bits with their own read and write clocks,
and the correlator side testbench passes every case. With the AND-OR taking the select one clock early,
that testbench fails eight of its cases on ring words, so it sees the select's alignment. The testbench
simulates the RTL's own model of the RAM, not the instance: the instance's hookup is simulated only by
the netlist smoke test with the bench's DP16KD model.

## Two-clock divider steps and the numerator increment, commit 3a9f4ad

The routes of 9e5ea8f ended sys on the estimator post-processing: the state decode, the select and
the 40-bit increment of the divide numerator (up to 38 logic levels, 7.94 to 8.00 ns on seeds 1 and 3
of its `make full`) and the divider's 42-bit step from its sign into the quotient (8.00 ns on seed 4,
8.12 ns on a hand route of seed 7), each with one net of 2.2 to 2.7 ns. The divider now takes two clocks
a step, the low 21 bits with a registered carry and then the high 21 bits, and the numerator is inverted
in one state and incremented in the next. `tb/unit/est/ooc_estimator.sh`, seeds 1 to 3, on a5742b2 and
on 3a9f4ad, with `make -k full` of 3a9f4ad running beside them:

| Run | Seed 1 | Seed 2 | Seed 3 | Divider sign into the quotient (seed 1) | Numerator into its register (seed 1) |
|---|---|---|---|---|---|
| estimator, a5742b2 | 186.6 MHz | 180.5 MHz | 189.3 MHz | 4.937 ns, 30 carry steps | 5.038 ns, 28 carry steps |
| estimator, 3a9f4ad | 184.7 MHz | 195.7 MHz | 187.9 MHz | 4.730 ns, 17 carry steps | not among the 400 latest groups |

The path delays come from `tb/unit/est/ooc_paths.py --groups 400` on the routed SDF. Out of context
the estimator stays limited by block RAM, multiplier and loader paths of 5.1 to 5.4 ns, so the clock
figures move by seed and not by the change; the change shortens the divide paths that the full image's
detours pushed past 8 ns. The divider unit test (561 divisions against the reference, done on the 35th
edge), the divider hold testbench and all 15 estimator cases pass, the latter with twelve channels back to
back in 44,276 cycles against 44,256 before. The drawn fault M23 (the step count of the divider) is
caught by the divider unit test.
