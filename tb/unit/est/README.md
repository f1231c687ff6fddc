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

Records are 36 bytes (format version 2). The model keeps a frequency history and a slip entry for every
satellite slot, and the script clears both wherever the RTL clears them: at the corr reset of a case and
at its sys reset. A record that the script marks invalid (a window rewritten between the two metadata
passes) leaves its slip entry invalid.

Every channel gets one event per segment. A case gives the number of segments with `segments` (3 when
left out), so that with 5 segments the last two records of a channel are tested against the stored
ones. The first two segments are read from a ring that already holds their windows, every further
segment is written and sent in a phase of its own, and the last one goes to every channel back to
back. A channel's `phase_jumps` add a carrier phase step, in cycles, from an epoch on, indexed like
`impair` from the oldest epoch of the last window.

| Case | What it covers |
|------|----------------|
| `edge_taps_cn0` | six channels back to back, peaks on tap 0 and tap 6 at C/N0 from about 30 to 66 dB-Hz, so a channel reads only its own peak tap sum |
| `slip` | five segments: a clean channel, half-cycle and quarter-cycle phase steps, F updates of about 50 Hz, an epoch count across its wrap, noise only, and an arming change inside the window |
| `slip_reset` | five segments with a corr reset before the last, whose records are continuity lost |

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

## Record reader

`run_est.py` also runs `tb_record_reader.sv` in Icarus. It reads eight records of random words back to
back, each read started in clock 0, and checks word k on `read_word` in clock k + 2 with the next read
started in clock 10. `run_est.py --inject reader_word --expect-fail` runs it on a copy of the reader that
sends its words in the wrong order, and `run_est.py --inject reader_restart --expect-fail` starts a read
in clock 9, which the reader's own check refuses.

## Hold checks

Three values are read in place instead of being copied, so the RTL holds them and checks the hold in
simulation. The checks sit in `ifndef SYNTHESIS` blocks of the RTL and stop the simulation with
`$fatal`. Verilator needs `--assert` for them, which `run_est.py` gives.

| Check | Module | Value | Checked at the clock edges |
|-------|--------|-------|----------------------------|
| denominator hold | `divider` | `denominator` | from the edge after the start edge to the edge that raises done |
| capture hold | `estimator_post` | the eight capture outputs of the spectrum store | from the edge after the capture strobe to the record strobe |
| record hold | `estimator_post` | `record_data` | the 48 edges after the record strobe |
| record spacing | `estimator_post` | `record_valid` | no second strobe within those 48 edges |

The divider copies its numerator at the start edge, so only the denominator is checked. The
measurement queue checks the same record again while it copies it, but only for as long as that copy
takes in a given run, which is 10 clocks when no other estimator is waiting.

The post-processing reads the capture outputs at the following edges, counted from the edge at which
the capture strobe is high. They were measured in the `tone` case and are the same for every channel
whose peak is on taps 1 to 5. The CORDIC shifts its operands one bit a clock, so iteration i takes
i + 2 clocks and a vector 137. With a peak on tap 0 or 6 only the first vector runs and the record
strobe comes at +151.

| Edge | Read |
|------|------|
| +1 | peak tap sum, peak power and power difference, copied into the carrier-to-noise estimate, and the slot's slip entry |
| +1 | peak bin word, into the CORDIC operand register |
| +2 | power difference, copied into the numerator |
| +3 to +37 | peak power and power total, through the denominator register that the divider reads from +4 to +38 |
| +41 to about +131 | carrier-to-noise estimate, on its own copies |
| +140 and +279 | early and late bin words, into the CORDIC operand register (peak taps 1 to 5 only) |
| +421 to +455 | code divide, on the CORDIC magnitudes and not on the store |
| +461 | peak bin, into the carrier phase |
| +466 | record strobe, three clocks after the slip test has its last operand |

The peak tap sum is read only at +1, and the store keeps it until the end of the next channel's tap 0,
more than 500 clocks later.

The peak power, peak tap and peak bin also go straight into the record, and the record hold covers
them from there. The store changes them at step 0 of the next channel's capture.

The record itself does not stay until the next record. It changes when the next channel's window
context is loaded at the end of that channel's second metadata pass, 2,184 clocks after the strobe
when channels follow each other without a gap (the shortest in every case), and again at the next
capture. The 48 clocks that the queue needs are therefore met with a wide margin.

## Planted faults

Every check must be seen to fail once. `run_est.py --inject NAME --expect-fail` plants a fault and
succeeds only if the named check stops every case that it runs.

| NAME | Fault, forced for one clock by `+disturb=NAME` | Check that must fire |
|------|-----------------------------------------------|----------------------|
| `denominator` | denominator bit 0 inverted 9 steps before the first divide is done | denominator hold |
| `capture` | late bin word bit 0 inverted during the first interpolation divide | capture hold |
| `record_change` | restart count field changed 46 clocks after the first record | record hold |
| `record_strobe` | record strobe repeated 20 clocks after the first record | record spacing |
| `quality_start` | carrier-to-noise start held a clock more, while the estimate runs | `estimator_quality` start check |
| `step_outside` | wipe step registers loaded while a channel streams | `estimator_loader` step check |

```
for fault in denominator capture record_change record_strobe quality_start step_outside; do
    python3 tb/unit/est/run_est.py --inject $fault --expect-fail tone edge_tap || echo "$fault missed"
done
```

Three options build the simulator from a copy of one RTL file with one line changed, and succeed only
if a record differs from the model's:

| NAME | Change | Case that catches it |
|------|--------|----------------------|
| `hold` | the FFT flush cut to 30 inputs | any |
| `tap_sum` | every tap's sum kept as the peak tap's, so the record reads the last tap's sum | `edge_taps_cn0` |
| `slip_clear` | the corr reset no longer clears the slip entries | `slip_reset` |

The options `record`, `ring`, `budget` and `gap` plant the older faults in the record compare, the ring
data, the cycle budget and the capture gap.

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
