# Block estimator unit tests

The block estimator is simulated with Verilator against the bit-exact model. `run_est.py` writes the
stimulus of every case in `tests/cases/estimator_unit.json`, runs `tb_block_estimator.sv` and compares each
record with the model's record field by field. You run every case with

```
python3 tb/unit/est/run_est.py
```

or name cases on the command line (`tone edge_tap`). Each case prints its records as they are compared,
the shortest record hold it saw, and its result. The simulator is built in `build/est/unit`, which you
change with `--build`, with eight Verilator jobs, which you change with `--jobs`.

## Phasor table and wipe

Before the cases, `run_est.py` runs `tb_phasor.sv` in Icarus. It checks the phasor table and the wipe
against the rounded cosine and sine that the testbench computes itself, and it runs in Verilator as well.

| Part | Stimulus | Expected |
|------|----------|----------|
| table | every row 0 to 15 and column 0 to 15, one a clock | entry 8 x row + column for columns 0 to 8, zero above, on the third clock edge |
| wipe | every index 0 to 1023 with both bit signs, 2,048 points, index 357 x point modulo 1024 | `out_re` = g c[i] and `out_im` = -g s[i] for the ring word x = 65536, y = 0, 9 clocks after the point stage |

The scrambled order makes neighbouring points differ in fold, swap and signs, so a flag that reaches the
unfold a clock early or late is caught. `run_est.py --inject phasor --expect-fail` flips bit 0 of one
compared output, and `run_est.py --inject phasor_word --expect-fail` runs the testbench on a copy of the
table whose word at row 5, column 3 (entry 43) has its cosine one lower. Each succeeds only if the
testbench then fails.

## Hold checks

Three values are read in place instead of being copied, so the RTL holds them and checks the hold in
simulation. The checks sit in `ifndef SYNTHESIS` blocks of the RTL and stop the simulation with
`$fatal`. Verilator needs `--assert` for them, which `run_est.py` gives.

| Check | Module | Value | Checked at the clock edges |
|-------|--------|-------|----------------------------|
| denominator hold | `divider` | `denominator` | from the edge after the start edge to the edge that raises done |
| capture hold | `estimator_post` | the eight capture outputs of the spectrum store | from the edge after the capture strobe to the record strobe |
| record hold | `estimator_post` | `record_data` | the 40 edges after the record strobe |
| record spacing | `estimator_post` | `record_valid` | no second strobe within those 40 edges |

The divider copies its numerator at the start edge, so only the denominator is checked. The
measurement queue checks the same record again while it copies it, but only for as long as that copy
takes in a given run, which is 9 clocks when no other estimator is waiting.

The post-processing reads the capture outputs at the following edges, counted from the edge at which
the capture strobe is high. They were measured in the `twelve` case and are the same for every channel.
Since each CORDIC start waits a clock for its operand register, the reads from the early bin on come
one clock later per vector than in that measurement, and the record strobe, at +130, was measured
again in the `tone` case.

| Edge | Read |
|------|------|
| +1 | peak bin word, into the CORDIC operand register |
| +2 | power difference, copied into the numerator |
| +2 to +19 | peak power and power total, through the denominator register that the divider reads from +3 to +20 |
| +35 and +69 | early and late bin words, into the CORDIC operand register (peak taps 1 to 5 only) |
| +105 to +122 | code divide, on the CORDIC magnitudes and not on the store |
| +127 | peak bin, into the carrier phase |
| +130 | record strobe |

The peak power, peak tap and peak bin also go straight into the record, and the record hold covers
them from there. The store changes them at step 0 of the next channel's capture.

The record itself does not stay until the next record. It changes when the next channel's window
context is loaded at the end of that channel's second metadata pass, 2,503 clocks after the strobe
when channels follow each other without a gap (the shortest in every case), and again at the next
capture. The 40 clocks that the queue needs are therefore met with a wide margin.

## Planted faults

Every check must be seen to fail once. `run_est.py --inject NAME --expect-fail` plants a fault and
succeeds only if the named check stops every case that it runs.

| NAME | Fault, forced for one clock by `+disturb=NAME` | Check that must fire |
|------|-----------------------------------------------|----------------------|
| `denominator` | denominator bit 0 inverted 9 steps before the first divide is done | denominator hold |
| `capture` | late bin word bit 0 inverted during the first interpolation divide | capture hold |
| `record_change` | restart count field changed 20 clocks after the first record | record hold |
| `record_strobe` | record strobe repeated 20 clocks after the first record | record spacing |

```
for fault in denominator capture record_change record_strobe; do
    python3 tb/unit/est/run_est.py --inject $fault --expect-fail tone edge_tap || echo "$fault missed"
done
```

The options `record`, `ring`, `budget`, `gap` and `hold` plant the older faults in the record compare,
the ring data, the cycle budget, the capture gap and the FFT flush.

The unit testbench runs in Verilator only, because Icarus cannot compare strings in a `case`. The
denominator hold is also shown in Icarus with a small testbench of the divider alone, which checks eight
quotients and changes the denominator in the fourth divide when `+disturb` is given:

```
iverilog -g2012 -s tb_divider_hold -o build/divider_hold.vvp rtl/est/divider.sv tb/unit/est/tb_divider_hold.sv
vvp -n build/divider_hold.vvp              # 8 divides, 0 errors
vvp -n build/divider_hold.vvp +disturb     # the denominator hold stops the run
```

## Timing

`ooc_estimator.sh` synthesizes the block with the flow's settings (`-DSYNTHESIS`, `synth_ecp5 -nowidelut`)
and places and routes it out of context. Set `SEED` and `BUILD` for the seed and the build folder. Besides
nextpnr's report it writes the routed netlist and the SDF, which two scripts read:

| Script | Reads | Gives |
|--------|-------|-------|
| `lut_depth.py` | a netlist from `synth_ecp5` | the LUT levels in front of every register, worst first, with `--match` to pick endpoints and `--limit` to fail above a depth |
| `ooc_paths.py` | the routed SDF and netlist | the latest-arriving register groups with their LUT levels, carry steps and largest fan-out |

```
python3 tb/unit/est/lut_depth.py $BUILD/block_estimator.json --top block_estimator --match phasor_table --limit 5
python3 tb/unit/est/ooc_paths.py $BUILD/block_estimator.sdf $BUILD/block_estimator.routed.json --groups 6
```

`lut_depth.py` counts a LUT4, a distributed RAM read and the LUT half of a carry cell as one level each.
`ooc_paths.py` takes every clock pin at 0 ns, because the SDF of an out-of-context route gives the clock
no delay, and leaves out setup times.
