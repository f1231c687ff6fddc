# Correlator engine, out-of-context timing

One correlator engine (five slots, its dump FIFO and its block RAM) was synthesized with Yosys 0.69
`synth_ecp5` at default options and placed and routed alone with nextpnr-ecp5 0.11.1
(`--out-of-context --85k --package CABGA381 --speed 8 --freq 109`). The target is 109 MHz, a third
above the 81.84 MHz correlator clock. You repeat the run with `tb/unit/corr_b/ooc_correlator.sh`
(`SEED` and `FREQUENCY` override the seed and the target), which fails when the clock misses.

## Result

The engine keeps its three header columns in block RAM (next section) and meets 109 MHz on seeds 1 to 3.

| Figure | Value |
|---|---|
| LUT4 | 504 |
| CCU2C | 180 (360 LUTs, 280 of them the fourteen 20-bit adders) |
| TRELLIS_DPR16X4 | 140 (70 for the sums, 70 for the held tap words) |
| LUT4 of every kind, as nextpnr counts them before packing | 1,704 (budget 1,700 per engine) |
| TRELLIS_COMB after packing | 1,798 |
| TRELLIS_FF | 523 |
| DP16KD | 4 (the dump FIFO, 512 x 36 pseudo-dual-port, and the three header columns) |
| MULT18X18D | 0 |
| Fmax, seeds 1, 2, 3 | 125.8, 124.3, 120.7 MHz |

```
ooc_correlator: clk_corr achieved 120.7 MHz, constraint 109.0 MHz
```

The critical path (8.28 ns on seed 3, 4.86 ns of it routing) still runs through the dump FIFO's fill
count, its add-11 and subtract-1 update and a compare into the FIFO's fill state.

## Header columns in block RAM

The three header columns of 36 bits took 27 distributed RAMs per engine, 270 in the image, which is
about 1,900 logic cells of the correlator region, where the routes of the whole image were most
congested. They are now three block RAMs per engine. The correlator region holds 80 block RAM sites
left of the first estimator's column, and the image used 11 of them before. A block RAM registers its
read address, so each header column is read from the registered address that the distributed RAM
column used, and its word comes out one clock later, beside the picked tap word. The second emit stage
takes it there instead of the first stage's OR of ten columns, which is now an OR of the seven tap
columns. The dump record and the drain timing do not change, and all eight cases of the correlator-side
testbench pass.

| Engine, out of context | Header in distributed RAM (commit bc8962f, placed again) | Header in block RAM |
|---|---|---|
| LUT4, CCU2C | 488, 175 | 504, 180 |
| TRELLIS_DPR16X4, DP16KD | 167, 1 | 140, 4 |
| TRELLIS_FF | 523 | 523 |
| TRELLIS_COMB after packing | 1,930 | 1,798 |
| Fmax, seeds 1, 2, 3 | 134.5, 134.0, 129.1 MHz | 125.8, 124.3, 120.7 MHz |

Out of context the engine saves 132 logic cells. In the whole image, mapped by module, the change takes
270 distributed RAMs out and adds 158 LUT4 and 30 block RAMs: 60,929 logic cells and 181 block RAMs
after packing (`make fit`, with the framer's header sum of commit afb09aa), against 62,191 and 151 at
commit 66e9344. The lower Fmax is the same FIFO path with 0.3 to 0.4 ns more routing.

## Data-path resets, the working tree after commit 186c61a

The engine's RAM address copies, the drain slot and word offset, and the drain pipeline's word, kind
and offset registers no longer take the corr reset. The write enables and valid flags that guard them
keep it. The engine was placed with `tb/unit/corr_b/ooc_correlator.sh`, seeds 1 to 3 side by side
(the script gives nextpnr no thread count), and the engine of commit 186c61a was placed again the same
way from a copy given as `ENGINE_SOURCE`. The before figures match the earlier runs of that engine on
every seed.

| Engine, out of context | Commit 186c61a | Working tree after 186c61a |
|---|---|---|
| LUT4 | 510 | 488 |
| CCU2C, TRELLIS_DPR16X4, DP16KD | 175, 167, 1 | 175, 167, 1 |
| TRELLIS_FF | 517 | 523 |
| TRELLIS_FF on `rst_corr` | 210 | 100 |
| LUT4 of every kind (nextpnr) | 1,862 | 1,840 |
| TRELLIS_COMB after packing | 1,952 | 1,930 |
| Fmax, seeds 1, 2, 3 (MHz) | 130.1, 130.8, 131.3 | 134.5, 134.0, 129.1 |
| Worst path, seeds 1, 2, 3 | 7.69, 7.65, 7.62 ns | 7.44, 7.46, 7.75 ns |

On every seed, before and after, the worst path is the dump FIFO's fill count through its update
(`fifo.count_next`) into the fill state, with 4.14 to 4.56 ns of routing after the change. The change
does not touch that path, and its gain of 0.25 and 0.19 ns on seeds 1 and 2 and loss of 0.13 ns on seed 3
come from the placement. The flip-flops on `rst_corr` were counted by the LSR connection of every TRELLIS_FF in
the `synth_ecp5` JSON netlist. The six added flip-flops were not traced.

```
ooc_correlator: clk_corr achieved 134.5 MHz, constraint 109.0 MHz
ooc_correlator: clk_corr achieved 134.0 MHz, constraint 109.0 MHz
ooc_correlator: clk_corr achieved 129.1 MHz, constraint 109.0 MHz
```

The script synthesizes with `synth_ecp5` at default options, as all earlier runs of this record did.
The full flow uses `-nowidelut`, so both engines were also synthesized with that option and placed
with the script's nextpnr options and `--threads 1`, seeds 1 to 3 side by side.

| Engine, `-nowidelut` | Commit 186c61a | Working tree after 186c61a |
|---|---|---|
| LUT4 | 500 | 484 |
| CCU2C, TRELLIS_DPR16X4, TRELLIS_FF | 175, 167, 517 | 175, 167, 523 |
| TRELLIS_COMB after packing | 1,942 | 1,926 |
| Fmax, seeds 1, 2, 3 (MHz) | 125.63, 126.79, 127.36 | 123.47, 124.89, 118.09 |
| Worst path, seeds 1, 2, 3 | 7.96, 7.89, 7.85 ns | 8.10, 8.01, 8.47 ns |

The worst path is the same fill count path on all six runs. Seed 3 of the working tree loses 9 MHz on
it, with 4.95 ns of routing against 4.45 ns before, and every seed still meets 109 MHz.

```
Info: Max frequency for clock 'clk_corr': 118.09 MHz (PASS at 109.00 MHz)
Info: 3.52 ns logic, 4.95 ns routing
```

The unit testbench of the correlator side was not run for this record.

## Phase copies per engine

In the routed image of commit c08ad1e the engines and the predictor bank read one sample phase
register, and Yosys merged the phase decodes of an engine with those of the bank, so one decode net
spanned the correlator region. The sample capture now gives each engine its own copy of the phase,
loaded from the same next state as the original (see the predictor bank's run record for the copies
and their simulation check). The correlator array takes them through its `PHASE_COPIES` parameter
(10 in the image, 1 in the correlator side testbench, which drives a single phase). Each place of the
header ring loads on the phase of the engine that reads the place, and places 2 and 7, which no engine
reads, on the phase of the place they shift into. The engine itself is unchanged.

The array was synthesized alone with `synth_ecp5` at default options and placed and routed out of
context on seed 1 with one thread, before and after. The fan-out counts every cell input on a net of
the `synth_ecp5` netlist.

```
yosys -p "read_slang -D SYNTHESIS rtl/corr/dump_fifo.sv rtl/corr/correlator_engine.sv \
          rtl/corr/correlator_array.sv -G PHASE_COPIES=10 --top correlator_array" \
      -p "synth_ecp5 -top correlator_array -json correlator_array.json" -p stat
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 109 --seed 1 --threads 1 \
    --json correlator_array.json --report report_seed1.json --log pnr_seed1.log
```

| Correlator array | Commit 33d4f3b | Working tree after 33d4f3b |
|---|---|---|
| LUT4 | 5,927 | 6,026 |
| PFUMX | 221 | 250 |
| CCU2C, TRELLIS_DPR16X4, DP16KD | 1,750, 1,670, 10 | 1,750, 1,670, 10 |
| TRELLIS_FF | 6,239 | 6,276 |
| TRELLIS_COMB after packing | 20,329 | 20,428 |
| Loads of each phase input bit | 41 to 46 | 8 to 36 per copy |
| Largest phase decode net | 1,251 loads | 196 loads |
| Fmax, seed 1 | 112.56 MHz | 112.87 MHz |

```
Info: Max frequency for clock 'clk_corr': 112.87 MHz (PASS at 109.00 MHz)
Info: 3.48 ns logic, 5.38 ns routing
```

The 37 added flip-flops and 99 added LUT4 are registers and decodes that Yosys had shared between
engines while they read the same phase. The worst path of the array is the dump FIFO fill count of
one engine both times (8.88 and 8.86 ns). Seeds 2 and 3 of the array were not run. The unit testbench
(`tb/unit/corr_b/run_corr_b.py`) passes all eight cases on the working tree, with a single phase copy.

## Address copies for the distributed RAM

A tile holds one TRELLIS_DPR16X4, so in a placement of the whole image the 167 cells of an engine
spread over up to 80 tiles. Their address registers then drove long nets with many loads. Every bit of
`add_slot` reached the read and write addresses of the 70 sums cells and the write addresses of the 70
tap column cells, which put the accumulate loop (address register, RAM read, 20-bit adder, RAM write)
on one heavily loaded route. In that placement up to about 4,300 loads of `add_slot` (engine 9) and
1,150 of `drain_slot` lay more than 40 tiles from their register, and loads of `input_slot` lay up to
95 tiles away.

Each tap now has its own sums RAM of ten cells (the I and Q sums of the tap), with its own copy of the
slot, the clear flag and the write enable. Each of the ten dump columns has its own write slot, write
enable and 4-bit read address. Every copy loads from the same source in the same clock as the register
it stands in for, so the timing of the engine does not change by a cycle. Two column inputs were LUT
outputs and are now registers:

| Column input | Before | After |
|---|---|---|
| Read address bit 3 | inverted word select | registered from the next word select |
| Tap column write enable | dump flag and the slot's pending bit | registered from the next pending bits |

Yosys merges flip-flops that have the same inputs (`opt_merge`). A `(* keep *)` on the variable does
not stop that, because read_slang puts it on the wire and not on the flip-flop. A test module with four
copies of a 3-bit register kept 3 TRELLIS_FF with the attribute on the variable and 12 with it on the
`always_ff` block, which read_slang passes to the flip-flop cells. The engine therefore writes every
copy in an `always_ff` block with `(* keep *)`. In the engine netlist 115 TRELLIS_FF carry the
attribute, which is exactly the number of copied bits (7 x 5 for the sums, 10 x 8 for the columns).
You count them with the command below, which prints `115 objects.`

```
yosys -p "read_slang -D SYNTHESIS rtl/corr/dump_fifo.sv rtl/corr/correlator_engine.sv --top correlator_engine" \
      -p "synth_ecp5 -top correlator_engine" -p "select -count t:TRELLIS_FF a:keep %i"
```

The fan-out below is the number of cell inputs on each net of the `synth_ecp5` netlist that reaches
an address or write-enable pin of a TRELLIS_DPR16X4. Yosys still merges the original `add_slot`,
`drain_slot` and tap column write enable, which carry no attribute, with one of their copies, and that
copy also drives the engine's own control logic.

| Address net, largest fan-out | Before | After |
|---|---|---|
| Sums slot (`add_slot`, then one copy per tap) | 218 | 20 |
| Drain slot (`drain_slot`, then one copy per column) | 102 | 16 |
| Tap column write enable | 75 (LUT output) | 15 |
| Sums write enable, clear flag | 70, 70 | 10, 10 |
| Header column write slot | 29 | 11 |
| Any column read address bit 3 | 10 (LUT output) | 10 |

| Engine, out of context | Before | After |
|---|---|---|
| LUT4 | 499 | 510 |
| CCU2C | 180 | 175 |
| TRELLIS_DPR16X4 | 167 | 167 |
| TRELLIS_FF | 414 | 517 |
| LUT4 of every kind (nextpnr) | 1,861 | 1,862 |
| TRELLIS_COMB after packing | 1,955 | 1,952 |
| Fmax, seeds 1, 2, 3 (MHz) | 122.5, 125.8, 124.6 | 130.1, 130.8, 131.3 |
| Critical path, seed 1 | 8.16 ns | 7.69 ns |

The five CCU2C that are gone belong to the dump FIFO's add-11 update, which ABC mapped to LUTs this
time. The critical path stays in the dump FIFO on all three seeds (7.69, 7.65 and 7.62 ns). The before
figures were placed again from the previous engine and match the earlier run on every seed.

The correlator array, synthesized alone with `synth_ecp5` at default options, goes from 5,155 to 6,239
TRELLIS_FF and from 5,851 to 5,927 LUT4, with 1,750 CCU2C, 1,670 TRELLIS_DPR16X4 and 10 DP16KD both
times. The script now fails above 540 flip-flops instead of 500.

The unit testbench passes all eight cases and the four-state case under Icarus, and `--show-failures`
rejects all thirteen bad inputs. The phase restart is now caught on the copies of tap 0, which address
the RAM that is written, and prints the same message.

## Sums in distributed RAM

The whole image packed to 58,571 TRELLIS_FF (70 %) and 64,430 TRELLIS_COMB (77 %), and nextpnr could
not legalise the placement. Only 25,819 flip-flops paired with a LUT. The rotating accumulators took
1,400 flip-flops in every engine, 14,000 in all, and only one stage in five was fed by the adders.

Each engine now keeps the fourteen 20-bit sums of its five slots in distributed RAM, one 280-bit word
per slot in 70 TRELLIS_DPR16X4. In the clock in which a slot's contribution is ready, the slot's word is
read asynchronously, the contribution is added and the result is written back at the clock edge. A
sample that neither accumulates nor clears writes nothing, so the RAM rests while the sample phase
rests at 0.

A slot comes back every five clocks, so its word is never read in the clock after its write. That
matters because nextpnr does not time the write-through path of a TRELLIS_DPR16X4. A probe design that
writes one and registers its output from a fixed address reports only the paths into the write port
(875.7 MHz). A simulation check in the engine therefore reports any write to a slot less than five
clocks after the previous one. The bad input `phase_restart` restarts the sample phase at 0 once after
phase 2 (`+phase_restart=5000`), and the check fires.

```
correlator_engine: slot 0 sums read 3 clocks after their write
```

A clearing sample reads its slot from addresses 8 to 15, which are never written and hold zero from
configuration, so the new sum is the contribution itself and the adder needs no clear gate. In the
netlist all 70 sums cells have INITVAL 0, write address bit 3 tied to 0 and read address bit 3 driven by
the clear flag. A gate in front of the adder costs one LUT4 per sum bit. The engine built that way, with the tap columns written
from the value read in the dump clock, took 771 LUT4 instead of 499.

Because the clearing read returns zero, the tap columns take the new sums whenever the slot is served,
not the old sums in the dump clock. When the slot dumps, its record is already in the columns, and the
copy stops from the dump until the record has drained. A dump whose slot was still pending one sample
earlier would leave older sums in the record, so the engine flags that case as a dump overrun as well.
On a copy of the engine that keeps only the new condition, the drain-time bad input (epochs of 10
samples) still raises the overrun, two clocks after the old condition would. You repeat that with
`run_corr_b.py --engine COPY --bad short_epoch --build DIR`, where the copy's overrun test reads
`if (add_dump && !tap_current[add_slot])`.

| Engine, out of context | Rotating accumulators | Sums in RAM, clear gate | Sums in RAM, zero word on clear |
|---|---|---|---|
| LUT4 | 491 | 771 | 499 |
| CCU2C | 180 | 180 | 180 |
| TRELLIS_DPR16X4 | 97 | 167 | 167 |
| TRELLIS_FF | 1,803 | 409 | 414 |
| LUT4 of every kind (nextpnr) | 1,433 | 2,133 | 1,861 |
| TRELLIS_COMB after packing | 1,527 | 2,227 | 1,955 |
| Fmax, seeds 1, 2, 3 (MHz) | 128.3, 129.6, 129.0 | 120.2 (seed 1 only) | 122.5, 125.8, 124.6 |

The rotating version was placed again on seed 1 only (128.3 MHz). Its other two figures are those of
the previous run.

| Correlator array, `synth_ecp5` | Rotating accumulators | Sums in RAM, clear gate | Sums in RAM, zero word on clear |
|---|---|---|---|
| TRELLIS_FF | 19,072 | 5,105 | 5,155 |
| LUT4 | 5,767 | 8,570 | 5,851 |
| CCU2C | 1,750 | 1,750 | 1,750 |
| TRELLIS_DPR16X4 | 970 | 1,670 | 1,670 |
| DP16KD | 10 | 10 | 10 |

With `-nowidelut` the array takes 5,859 LUT4 and the same other figures.

The whole image was synthesized with the full flow (`synth_ecp5 -nowidelut`) from one tree, once with
each engine, and packed by nextpnr. The sums trade 13,967 flip-flops for 700 TRELLIS_DPR16X4, whose
four RAM LUTs and two write-port LUTs make up most of the 4,238 added combinational cells.

| Whole image, packed | Rotating accumulators | Sums in RAM |
|---|---|---|
| TRELLIS_FF | 58,891 (70 %) | 44,924 (53 %) |
| TRELLIS_COMB | 62,283 (74 %) | 66,521 (79 %) |
| TRELLIS_RAMW, one per TRELLIS_DPR16X4 | 1,485 | 2,185 |
| Flip-flops paired with a LUT | 26,179 | 23,389 |

nextpnr's line for RAM LUTs (8,740 of 10,455, 83 %) sets four LUTs per cell against the number of
logic tiles. A tile holds at most one TRELLIS_DPR16X4, and TRELLIS_RAMW stands at 20 %.

```
Info:      Total DFFs:     44940/83640    53%
Info: 	        TRELLIS_COMB:   66521/  83640    79%
Info: 	        TRELLIS_RAMW:    2185/  10455    20%
```

With the sums in RAM the heap placer (`--placer heap --seed 1`) legalises the whole image. The log of
an earlier heap run with the rotating accumulators ends with an error on a flip-flop of the sample
capture. Placement took 885 s of analytic placement and
1,154 s of annealing. The estimate after placement misses two clocks, which the routed design must
settle.

```
Info: Max frequency for clock                 '$glbnet$clk_sys': 73.59 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_corr': 60.63 MHz (FAIL at 81.85 MHz)
```

The router (router1) was stopped by the run's 90-minute limit after 3,317 s with 171,560 of 316,369
arcs remaining. Whether the image routes, and at what speed, is left to the full place and route.

```
Info:     531000 |   119099     411700 |  314   686 |    171560|      10.71    3316.63|
```

The static placer of the flow (`--placer static --seed 1`) still does not legalise. It was stopped
after 56 minutes in the strict legalisation of 57,760 cells. The log of an earlier run
with the rotating accumulators ends in the same step over 69,062 cells.

The script now fails when the engine holds other than 167 TRELLIS_DPR16X4 or more than 500
flip-flops. Run on a copy of the rotating engine given as `ENGINE_SOURCE`, it stops with:

```
ooc_correlator: 97 TRELLIS_DPR16X4, exactly 167 expected
```

The unit testbench (`tb/unit/corr_b/run_corr_b.py`) passes all eight cases, among them the case in
which all 48 channels dump on one sample, and the four-state case under Icarus. `--show-failures`
rejects all thirteen bad inputs, the new phase restart among them, which counts only when the check's
message is printed. `--bad NAME` runs one bad input and `--engine FILE` builds the testbench with
another engine source.

## Held dumps in distributed RAM

The whole image synthesized to 77,553 TRELLIS_FF of the device's 83,640, and the ten engines held
38,213 of them. Each engine spent 1,505 flip-flops on its rotating dump words (35 x 43 bits) and 540
on its five held dump headers.

The engine now holds each dump in ten columns of distributed RAM, 16 words deep and indexed by slot:
three 36-bit header columns and seven 40-bit tap columns (the I and Q sums of one tap, before
saturation). In that run a tap column was written from stage 3 of the accumulator pipeline in the
clock in which the slot dumped, so every slot of an engine could still dump on the same sample (Design
review, DR-6). The tap columns now take the sums as the section above describes.
Yosys infers each column as TRELLIS_DPR16X4 cells with a synchronous write and an asynchronous read.

The drain reads one record word per clock in the order the ring writer expects: three header words,
seven taps and the saturation flag. A one-hot word select points the column being read at the slot's
address and every other column at addresses 8 to 15. Those are never written and hold zero from
configuration, so an OR of the ten columns selects the word and no read multiplexer is needed. An
engine now drains a dump of all five slots in 12 samples. The minimum epoch after an arming is 49
samples.

Writing the header into a slot-indexed RAM needs the slot's fields at one write port, and a five-way
multiplexer of the 91 per-satellite header bits cost 298 LUT4 per engine. The correlator array
therefore keeps a header ring of twelve places of 91 bits. It loads every satellite's header at the
end of phase 0 and turns one place per clock, so place 5e mod 12 holds the header of engine e's slot
p one clock after phase p. Each engine writes its header from its own fixed place one clock after the
slot's phase. Against the version with the multiplexer, the array then takes 1,558 fewer LUT4 and
1,106 more flip-flops (1,092 for the ring and 14 for the sample count that goes with it).

| Engine, out of context | Rotating dump words | Columns, header multiplexer | Columns, header ring |
|---|---|---|---|
| LUT4 | 1,075 | 786 | 491 |
| CCU2C | 180 | 175 | 180 |
| TRELLIS_DPR16X4 | 0 | 97 | 97 |
| LUT4 of every kind (nextpnr) | 1,435 | 1,718 | 1,433 |
| TRELLIS_COMB after packing | 1,529 | 1,808 | 1,527 |
| TRELLIS_FF | 3,852 | 1,803 | 1,803 |
| Fmax, seeds 1, 2, 3 (MHz) | 120.7, 121.2, 118.6 | 121.2, 128.0, 123.6 | 128.3, 129.6, 129.0 |

The correlator array, synthesized alone with `synth_ecp5` at default options, gives these totals.

| Correlator array | Before | After |
|---|---|---|
| TRELLIS_FF | 38,213 | 19,072 |
| LUT4 | 10,369 | 5,767 |
| CCU2C | 1,750 | 1,750 |
| TRELLIS_DPR16X4 | 0 | 970 |
| DP16KD | 10 | 10 |

```
yosys -p "read_slang -D SYNTHESIS rtl/corr/dump_fifo.sv rtl/corr/correlator_engine.sv \
          rtl/corr/correlator_array.sv --top correlator_array" -p "synth_ecp5 -top correlator_array" -p stat
```

With `-nowidelut`, as the full flow synthesizes, the array took 10,402 LUT4 before and takes the same
5,767 after. The version with the header multiplexer took 7,325 LUT4 and 17,966 flip-flops with either
option.

A synthesis of the whole image with the full flow, from the tree of this run, packs to 58,854
flip-flops (70 %) and 60,805 LUT4 of every kind (72 %). Distributed RAM takes 7,012 of the device's
10,455 RAM-capable LUTs, 3,880 of them in the engines' dump columns.

```
Info:     Total LUT4s:     60805/83640    72%
Info:           RAM LUTs:   7012/10455    67%
Info:      Total DFFs:     58854/83640    70%
```

The ready event FIFO of each antenna now holds 32 events with a sticky overflow flag (Design review,
DR-17). Its storage grows from 33 to 66 TRELLIS_DPR16X4 and its read side gains a two-way multiplexer
of the 131-bit event, 164 LUT4 against 22 before.

The script now also fails when the engine holds other than 97 TRELLIS_DPR16X4 or more than 2,000
flip-flops. Run on a copy of the previous engine given as `ENGINE_SOURCE`, it stops with:

```
ooc_correlator: 0 TRELLIS_DPR16X4, exactly 97 expected
```

The unit testbench of the correlator side (`tb/unit/corr_b/run_corr_b.py`) passes all nine cases,
including the case in which all 48 channels dump on one sample, and the four-state case under
Icarus. A new case holds antenna 0's consumer while two bursts of twelve events arrive and requires
all 24 to wait in the FIFO and arrive intact. Built with the 16-entry FIFO it fails with a push to a
full FIFO. `--show-failures` rejects all twelve bad inputs, among them a hold across three bursts (36
events, three of them lost and the overflow flag set). The shortened epochs of the drain-time bad
input are now 10 samples instead of 30, because the faster drain keeps up with 30.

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
next version rotated the dump words with the accumulators, so the drain read one fixed place, and
selected the five held headers by an AND-OR over registered one-hot selects. The dump columns of the
section above replaced both.

| Version | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|
| Static dump registers, multiplexer drain | 2,530 | 175 | 3,881 |
| Rotating dump words, AND-OR header select | 1,069 | 181 | 3,852 |
| Wipe without multipliers | 1,075 | 180 | 3,852 |
| Dump columns in distributed RAM, header ring | 491 | 180 | 1,803 |
| Sums in distributed RAM | 499 | 180 | 414 |
| Address copies for the distributed RAM (this run) | 510 | 175 | 517 |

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
| Correlator array, ten engines | 5,851 | 1,750 | 1,670 | 5,155 | 10 |
| Ring writer | 380 | 30 | 27 | 716 | 0 |
| History rings | 1,152 | 0 | 0 | 864 | 72 |
| Event FIFO, each of four | 164 | 6 | 66 | 183 | 0 |

The ring writer and history rings were not changed and their figures were not rerun.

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
predictor bus and to the ring writer in the full design are not covered. The header ring was
synthesized with the array but not placed, so its routes to the ten engines are also left to the
full place and route. The zero contents of the unused column addresses were seen as INITVAL 0 on all
97 TRELLIS_DPR16X4 in the netlist, not in a bitstream. The crossing paths of the ring RAMs and the
event FIFOs are left to the full place and route. The DP16KD-to-PDPW16KD conversion was read from the
bitstream configuration of a one-RAM design, not from the full design.

The address copies were placed only out of context, where the engine's cells lie close together.
Whether they shorten the routes in a placement of the whole image, and what the 1,084 added flip-flops
of the array do to its packing, is left to the full place and route.

The zero word that a clearing sample reads rests on the INITVAL of the sums cells, which was read in
the netlist and not in a bitstream. The engine netlist was not simulated. A gate-level build of the
correlator-side testbench with the ECP5 cell models produced no events for the rotating engine either,
so that harness and not the design is at fault, and it was set aside. The write-through path of
TRELLIS_DPR16X4 is untimed in nextpnr, and only the simulation check keeps the design off it. The
engine is above its LUT budget of 1,700 when RAM and write-port LUTs are counted.
