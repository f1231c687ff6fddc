# Predictor bank, out-of-context timing

The predictor bank serves the twelve satellite slots with three shared predictor steps. Each step
owns a ring of four slot states that turns once in each of phases 1 to 4, so every slot takes one
step per sample period. Commands, the load compare and the segment decisions are taken one ring
stage ahead of the step, and the step itself only selects. The bank was synthesized on its own and
placed and routed out of context on the LFE5U-85F-8 CABGA381 at 109 MHz, a third above the corr
clock of 81.84 MHz.

## Commands

Run from the repository root:

```
yosys -p "read_slang $(tr '\n' ' ' < flow/rtl_corr_a.f) --top predictor_bank; \
          synth_ecp5 -top predictor_bank -json build/corr_a/ooc/predictor_bank.json"
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 109 --seed 1 \
    --json build/corr_a/ooc/predictor_bank.json --log build/corr_a/ooc/final_seed1_pnr.log
```

Seeds 2 and 3 were run the same way.

## Result

| Figure | Value |
|---|---|
| Yosys `synth_ecp5` cells | 3,733 LUT4, 381 CCU2C, 533 PFUMX, 94 L6MUX21, 9,846 TRELLIS_FF |
| nextpnr utilization | 4,661 TRELLIS_COMB (5 %), 9,846 TRELLIS_FF (11 %), no block RAM, no multiplier |
| Maximum frequency, seed 1 | 139.88 MHz |
| Maximum frequency, seeds 2 and 3 | 131.27 MHz, 129.47 MHz |

The 4,661 combinational cells count each CCU2C as two, and they stay inside the 4,800 LUTs that the
requirements give the twelve predictors. Most of the flip-flops are the twelve slot states of
697 bits each, of which 274 hold the pending prediction set.

```
Info: Max frequency for clock 'clk_corr': 139.88 MHz (PASS at 109.00 MHz)
Info:   clk-to-q  0.40  0.40 Source group[0].ring_input_LUT4_Z_327_C_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.15 Source code_taps_TRELLIS_FF_Q_6.M
Info: 2.41 ns logic, 4.73 ns routing
```

The critical path of seed 1 starts at a ring stage 3 register, runs through the 32-bit carry chain of
the code NCO and the tap selection of the step, and ends in a code tap output register, 7.15 ns in
all. Routing is two thirds of it, because the placer spreads the three rings over the die when nothing
else competes for the area. Seed 3 ends in the status capture register instead (7.72 ns, 6.30 ns of
it routing).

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
prints the error. To see it fail, change `turn_next` to `sample_phase != 3'd4` in a copy of the tree and
run the `predictor_main` unit test there. The simulation stops while the stream waits for its start,
where the copy turns the ring in phase 0.

```
%Error: predictor_bank.sv:340: Assertion failed in predictor_tb.dut.predictors: predictor_bank: registered enables disagree with phase 0
```

The benefit is measured out of context only, where the seeds already passed with margin. The loads
farther than 40 tiles in the full placement were not counted again.

## Not covered

The run is out of context, so the bank's inputs from the register slave and the sample capture have
no placement constraint, and the figures will move once the bank shares the die with the
correlators. The register slave, the sample capture and the blanking were synthesized but not placed
on their own (474 LUT4, 57 CCU2C, 527 flip-flops and one DP16KD for the register slave). The sample
FIFO crossing is not part of the bank, and its routed delays are read in the full place and route.
