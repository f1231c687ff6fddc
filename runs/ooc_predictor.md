# Predictor bank, out-of-context timing

The predictor bank serves the twelve satellite slots with three shared predictor steps. Each step
owns a ring of four slot states that turns once in each of phases 1 to 4, so every slot takes one
step per sample period. Commands, the load compare and the segment decisions are taken one ring
stage ahead of the step, and the step itself only selects. The bank was synthesized on its own and
placed and routed out of context on the LFE5U-85F-8 CABGA381 at 109 MHz, a third above the corr
clock of 81.84 MHz.

## Commands

The figures below come from the working tree after commit 186c61a. Run from the repository root:

```
yosys -p "read_slang $(tr '\n' ' ' < flow/rtl_corr_a.f) -G STREAM_COPIES=3 --top predictor_bank; \
          synth_ecp5 -top predictor_bank -json build/corr_a/ooc/predictor_bank.json"
for seed in 1 2 3; do
    nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 109 --seed $seed --threads 1 \
        --json build/corr_a/ooc/predictor_bank.json --log build/corr_a/ooc/final_seed${seed}_pnr.log &
done
wait
```

`-G STREAM_COPIES=3` builds the bank as the image does, with its own copy of the stream phase and
running flag for each group. The three seeds run side by side on one thread each.

## Result

| Figure | Value |
|---|---|
| Yosys `synth_ecp5` cells | 3,718 LUT4, 405 CCU2C, 585 PFUMX, 55 L6MUX21, 9,894 TRELLIS_FF |
| nextpnr utilization | 4,698 TRELLIS_COMB (5 %), 9,894 TRELLIS_FF (11 %), no block RAM, no multiplier |
| Maximum frequency, seed 1 | 127.65 MHz |
| Maximum frequency, seeds 2 and 3 | 128.63 MHz, 126.20 MHz |

The 4,698 combinational cells count each CCU2C as two, and they stay inside the 4,800 LUTs that the
requirements give the twelve predictors. Most of the flip-flops are the twelve slot states of
697 bits each, of which 274 hold the pending prediction set.

```
Info: Max frequency for clock 'clk_corr': 127.65 MHz (PASS at 109.00 MHz)
Info:   clk-to-q  0.40  0.40 Source group[1].ring_input_LUT4_Z_11_D_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.83 Source status_ack_epoch_TRELLIS_FF_Q_2.M
Info: 1.49 ns logic, 6.35 ns routing
```

On seeds 1 and 3 the critical path runs from a register of a predictor group through five LUT levels
of the group's step, the group's status word and the status select into a status capture register
(7.83 and 7.92 ns). On seed 2 it runs from a ring stage 3 register through a carry chain and the
step's selects into the ring stage 0 input (7.77 ns). Routing is 5.64 to 6.44 ns of it, because the
placer spreads the three rings over the die when nothing else competes for the area. The code NCO
path of the previous runs (7.48 to 8.12 ns) is no longer the worst on any seed.

## How it got there

Twelve separate predictors were written first. Each held its own pending set, load multiplexers and
adders, and the bank came to 10,622 combinational cells, more than twice the budget. Its worst path,
from a slot's segment counter through the late-update compare into the commit result, reached only
77.95 MHz.

Sharing one step among four slots removed the per-slot multiplexers, but the first ring version took
commands inside the step. The command then drove the 274-bit set intake, and the segment compares
ran on the freshly taken set, so the path from the command flag to the acknowledge registers took
10.46 ns. Moving the command intake, the L compare and the K compares one ring stage ahead brought it
to 110.57 MHz. Deciding the segment start and the update application in that stage too, so that the
step only selects, gave 129.84 MHz.

The per-slot copies of every status register cost 770 LUTs of read multiplexer in the register slave.
The bank now captures the status of the one slot being read as its step passes, which drops 807
flip-flops and the multiplexer, and keeps only a pending flag per slot.

| Version | TRELLIS_COMB | TRELLIS_FF | Maximum frequency |
|---|---|---|---|
| Twelve separate predictors | 10,622 | 9,696 | 77.95 MHz, fails |
| Shared steps, commands taken in the step | 4,231 | 10,597 | 95.63 MHz, fails |
| Commands and compares one stage ahead | 4,571 | 10,599 | 110.57 MHz |
| Segment start and update decision ahead too | 4,626 | 10,602 | 129.84 MHz |
| Status captured per read | 4,596 | 9,795 | 140.81 MHz |
| Ring enables registered and copied | 4,661 | 9,846 | 139.88 MHz |
| Stream control copied per group, load count registered | 4,530 | 9,894 | 133.69 MHz |
| Data-path resets removed | 4,698 | 9,894 | 127.65 MHz |

## Registered ring enables

In a full-device placement the ring enable was the longest net of the bank. It was a LUT decode of
`sample_phase != 0` driving the enables of 8,199 ring flip-flops, so every path that started at a ring
register waited for the decode and a route across the die. The enable is now registered one clock
ahead and copied per ring stage and per third of a stage, so each copy drives at most 237 loads and
feeds the flip-flop enables with no LUT in between.

The next phase is known one clock ahead only while the stream runs. Phase 1 of the first period
follows the first FIFO read, which depends on the fill seen in that clock, and the bank has no view
of it. The ring therefore stands still until `sample_running` is set, one sample period later than
before. Every slot is idle in that period because the corr and sample resets assert together, so no
sample output changes. A command or status read waiting at the start is served one sample period
later. The per-slot step enables and the phase-4 output enable are registered the same way, one
copy per group.

Yosys merges identical flip-flops, so the copies carry `(* keep *)` on their `always_ff` blocks. The
attribute on the declaration alone does not stop the merge: a first synthesis with it left all 8,199
enables on one copy. The fan-out was counted in the `synth_ecp5` JSON netlist by following the CE pin
of every TRELLIS_FF back to its driver.

| Enable | Before | After |
|---|---|---|
| Ring stages | 1 LUT4, 8,207 loads (8,199 CE) | 36 TRELLIS_FF, 216 to 237 loads each |
| Slot step (`stepping`) | 4 LUT4, 48 loads each | 12 TRELLIS_FF, 15 loads each |
| Phase-4 output registers | 1 LUT4, 156 CE loads | 3 TRELLIS_FF, 52 CE loads each |
| Dump hold registers | 12 LUT4, 91 CE loads each | unchanged, the enable includes the step's dump flag |

| Figure | Before | After |
|---|---|---|
| LUT4 | 3,668 | 3,733 |
| CCU2C | 381 | 381 |
| TRELLIS_FF | 9,795 | 9,846 |
| TRELLIS_COMB | 4,596 | 4,661 |
| Maximum frequency, seeds 1, 2, 3 | 140.81, 136.93, 126.98 MHz | 139.88, 131.27, 129.47 MHz |

The 51 added flip-flops are the enable copies. Their own decode takes only a few LUTs, so most of
the 65 added LUT4 come from elsewhere. Synthesis of the same design with one copy per stage gave 3,797 LUT4,
and with the step enables left as decodes 3,768, so the difference moves with the netlist structure
and was not traced further. Seed 1 of the earlier version was placed again with the same tools and gave
140.81 MHz, and seeds 2 and 3 were not repeated.

A simulation check in the bank compares the registered enable with `sample_running` and the phase on
every clock. Under Verilator it stops the run when the prediction is wrong, and under Icarus it only
prints the error. To see it fail, change `turn_next` to `sample_phase[0] != 3'd4` in a copy of the tree
and run the `predictor_main` unit test there. The simulation stops while the stream waits for its start,
where the copy turns the ring in phase 0. This was repeated on the working tree after commit 33d4f3b.

```
%Error: predictor_bank.sv:346: Assertion failed in predictor_tb.dut.predictors: predictor_bank: registered enables disagree with phase 0
```

The benefit is measured out of context only, where the seeds already passed with margin. The loads
farther than 40 tiles in the full placement were not counted again.

## Stream control copies

The routed image of commit c08ad1e missed the corr clock (73.74 MHz against 81.84 MHz) on a path from
`sample_running`, one flip-flop of the sample capture near the front-end pins with 245 loads. Its route
to the bank took 6.38 ns, and five LUT levels of a predictor group followed before the ring register,
13.56 ns in all. Yosys had also merged the phase decodes of an engine with those of the bank, so one
decode net spanned the correlator region.

Two changes remove the stream control from that path.

- The capture loads the phase and the running flag together with a copy for each predictor group,
  each correlator engine, the blanking, the register slave and the status output. Every copy loads
  the same next state as the original in the same clock. The bank takes one copy per group, from
  which each group decodes its own ring turn, step enables, phase-4 output enable and load count.
- The count that the look-ahead compares with L was a multiplexer after two registered sums, selected
  by the phase and the running flag, so the decode sat in front of the 48-bit compare. Each group now
  registers `sample_count + 2` after phase 3 and `sample_count + 1` otherwise. The ring turns only in
  phases 1 to 4, in which the count stands still and phase 4 follows phase 3, so every value that a
  ring stage loads is the same as before. In the other clocks the register holds a value that no stage
  loads.

The LUT levels were counted in a `synth_ecp5 -nowidelut` netlist of the bank, as the full flow
synthesizes it, by following every bit of an input port forward through LUT4 and carry cells to a
flip-flop input, with a carry chain counted as one level. The counting script was a one-off and is
not in the tree. Before and after were synthesized and placed with the commands above, commit 33d4f3b
with its single `sample_phase` and `sample_running` ports.

| Figure | Commit 33d4f3b | Working tree after 33d4f3b |
|---|---|---|
| LUT4 | 3,733 | 3,550 |
| CCU2C | 381 | 405 |
| PFUMX, L6MUX21 | 533, 94 | 429, 56 |
| TRELLIS_FF | 9,846 | 9,894 |
| TRELLIS_COMB | 4,661 | 4,530 |
| LUT levels after `sample_running`, `-nowidelut` | 6 | 2 (turn decode, step enable) |
| LUT levels after `sample_phase`, `-nowidelut` | 7 | 3 (decode, increment, carry) |
| Maximum frequency, seeds 1, 2, 3 | 139.88, 131.27, 129.47 MHz | 133.69, 127.63, 123.14 MHz |

In a synthesis of the whole image from the same tree (`make synth`, 33,568 LUT4 and 41,242
TRELLIS_FF with the units that other work has added since commit 33d4f3b), the original running flag
drives 49 cell inputs, against 245 loads in the routed image of commit c08ad1e. The busiest copy is
the blanking's running flag with 174, because the blanking's 16-sample windows and the front-end
statistics and PPS units read it. Each engine's phase copy drives 7 to 36.

The 48 added flip-flops are three 48-bit count registers in place of the two shared sums. The
maximum frequency is 3 to 6 % lower on every seed, on the same code NCO path as before, which the
change does not touch. The placement moved, and three seeds do not show whether the loss is
systematic. The copies' own effect cannot be seen out of context, because the bank's inputs are not
placed and their routes are not timed. It has to be measured in a place and route of the whole image,
which was not run.

The copies and the originals are written in `always_ff` blocks with `(* keep *)`, each copy as its
own variable. A first synthesis of the whole image wrote the three running flags of the predictor
groups as one 3-bit vector, and Yosys kept only one of its bits, although the block was kept, so 50
of the 52 flip-flops remained. Flattening also names a flip-flop after a net that it drives, and 10
of the copies for the bank were named inside `core.corr.predictors`. `scripts/check_copies.py`
therefore counts kept flip-flops by the source file of their block. On the netlist of that first
synthesis it stops with:

```
check_copies: rtl/corr/sample_capture.sv 50 kept flip-flops, expected 52: FAIL
```

A simulation check in the capture compares every copy with the original on every clock outside
reset, and a check in the bank compares each group's count with `sample_count + 1` or `+ 2` on every
turn. To see the first fail, load the phase copy of engine 0 from `sample_phase` instead of
`phase_next` (a delayed register rather than a duplicate) in a copy of the tree and run the
`capture_exact` unit test. To see the second fail, register `+ 2` after phase 4 instead of phase 3 and
run `predictor_main`.

```
%Error: sample_capture.sv:250: Assertion failed in capture_tb.capture: sample_capture: a copy differs from phase 1, running 0
%Error: predictor_bank.sv:349: Assertion failed in predictor_tb.dut.predictors.unnamedblk1: predictor_bank: group 0 compares count 1 in phase 4 of sample 0
```

The predictor side unit tests (`tb/unit/corr_a/run_tests.py`) pass all 13 tests with their bad inputs
on the working tree after commit 33d4f3b. Their testbenches build the bank with one shared copy, so the
three-copy build of the image is simulated only in the top-level testbench.

## Data-path resets, the working tree after commit 186c61a

The data fields of the ring slot states, the dump and status capture registers and the carrier and
tap outputs no longer take the corr reset. The slot control bits (armed, warming, running, pending)
keep it, and the group stream-control copies stay as above. The bank was synthesized and placed
again with the commands at the top of this record, seeds 1 to 3 side by side on one thread each. The
before figures are those of the previous section, from the working tree after commit 33d4f3b, and
were not placed again.

| Figure | Working tree after 33d4f3b | Working tree after 186c61a |
|---|---|---|
| LUT4 | 3,550 | 3,718 |
| CCU2C | 405 | 405 |
| PFUMX, L6MUX21 | 429, 56 | 585, 55 |
| TRELLIS_FF | 9,894 | 9,894 |
| TRELLIS_FF on `rst_corr` | not counted | 1,151 (57 on a synchronous clear, 8,686 with no reset) |
| TRELLIS_COMB | 4,530 | 4,698 |
| Maximum frequency, seeds 1, 2, 3 | 133.69, 127.63, 123.14 MHz | 127.65, 128.63, 126.20 MHz |
| Worst path, seeds 1, 2, 3 | 7.48, 7.84, 8.12 ns | 7.83, 7.77, 7.92 ns |

| Seed | Worst path before | Worst path after |
|---|---|---|
| 1 | ring stage 3, code NCO carry, tap select into a code tap output | group step into the status capture (`status_ack_epoch`) |
| 2 | the same code NCO path | ring stage 3 through a carry chain and the step selects into ring stage 0 |
| 3 | the same code NCO path | group step into the status capture (`status_set`) |

Every seed meets 109 MHz, and the lowest seed rises from 123.14 to 126.20 MHz, while seed 1 falls by
6 MHz. The spread of three seeds is as large as the change, so the run shows no systematic gain or
loss in timing. The reset nets themselves are not timed out of context, because the reset is a port.

The 168 added LUT4 and 156 added PFUMX were not traced to their source. The 4,698 combinational cells
stay inside the 4,800 LUTs of the twelve predictors with 102 to spare. The flip-flops on `rst_corr` were counted
in the `synth_ecp5` JSON netlist by the LSR connection of every TRELLIS_FF.

The full flow synthesizes with `synth_ecp5 -nowidelut`. With that option the bank takes 3,729 LUT4,
405 CCU2C, no wide multiplexers and the same 9,894 TRELLIS_FF, and it places at 129.57, 129.15 and
128.80 MHz on seeds 1 to 3 (4,709 TRELLIS_COMB). Its worst paths end in a code tap output register on
seeds 1 and 3 (7.72 and 7.76 ns) and in the status capture on seed 2 (7.74 ns), with 5.42 to 6.24 ns
of routing.

```
Info: Max frequency for clock 'clk_corr': 129.57 MHz (PASS at 109.00 MHz)
Info: Max frequency for clock 'clk_corr': 129.15 MHz (PASS at 109.00 MHz)
Info: Max frequency for clock 'clk_corr': 128.80 MHz (PASS at 109.00 MHz)
```

The unit tests of the predictor side were not run for this record.

## Not covered

The run is out of context, so the bank's inputs from the register slave and the sample capture have
no placement constraint, and the figures will move once the bank shares the die with the
correlators. The register slave, the sample capture and the blanking were synthesized but not placed
on their own (474 LUT4, 57 CCU2C, 527 flip-flops and one DP16KD for the register slave). The sample
FIFO crossing is not part of the bank, and its routed delays are read in the full place and route.

The copies move the long route in front of their registers. The next state of the phase, a few LUT
levels behind the FIFO pointers, now drives fifteen copy registers spread over the correlator region,
and the next state of the running flag seven. Those routes were not timed.

## Status capture from the first ring stage

Commit 8748fb8 takes a slot's status a clock after its step from the first ring stage, instead of from
the step's output, because in the routes of c330954 the step's logic into the status words set corr on
the committed seed (`runs/full_run_c330954.md`). The commands above on the sources of 8748fb8, seeds 1
to 3, one thread each, beside other runs, routed corr at 139.66, 133.33 and 134.95 MHz against
109 MHz. On seed 2 the worst path runs from a slot's control through the code-tap staging, with
6.03 ns of its 7.50 ns in routing. Later commits do not change the bank.
