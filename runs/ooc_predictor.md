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
| Yosys `synth_ecp5` cells | 3,668 LUT4, 381 CCU2C, 483 PFUMX, 77 L6MUX21, 9,795 TRELLIS_FF |
| nextpnr utilization | 4,596 TRELLIS_COMB (5 %), 9,795 TRELLIS_FF (11 %), no block RAM, no multiplier |
| Maximum frequency, seed 1 | 140.81 MHz |
| Maximum frequency, seeds 2 and 3 | 136.93 MHz, 126.98 MHz |

The 4,596 combinational cells count each CCU2C as two, and they stay inside the 4,800 LUTs that the
requirements give the twelve predictors. Most of the flip-flops are the twelve slot states of
697 bits each, of which 274 hold the pending prediction set.

```
Info: Max frequency for clock 'clk_corr': 140.81 MHz (PASS at 109.00 MHz)
Info:   clk-to-q  0.40  0.40 Source group[1].stepped_LUT4_Z_171_B_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  7.10 Source status_set_TRELLIS_FF_Q_2.M
Info: 1.42 ns logic, 5.68 ns routing
```

The critical path of seed 1 starts at a ring stage 3 register, passes through the step's commit
result and ends in the status capture register, 7.10 ns in all. Routing is 80 % of it, because the
placer spreads the three rings over the die when nothing else competes for the area.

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

## Not covered

The run is out of context, so the bank's inputs from the register slave and the sample capture have
no placement constraint, and the figures will move once the bank shares the die with the
correlators. The register slave, the sample capture and the blanking were synthesized but not placed
on their own (474 LUT4, 57 CCU2C, 527 flip-flops and one DP16KD for the register slave). The sample
FIFO crossing is not part of the bank, and its routed delays are read in the full place and route.
