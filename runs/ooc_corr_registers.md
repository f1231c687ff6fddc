# Correlator register slave, out-of-context timing

`corr_registers` is synthesized alone with `synth_ecp5 -nowidelut` and placed and routed out of context
at 109 MHz, a third above the corr clock of 81.84 MHz, by `tb/unit/corr_a/ooc_registers.sh` (set `SEED`,
`BUILD`, or `SOURCE` for another copy of the module). The script fails on a missing report and on a clock
below 109 MHz. It was seen to fail (exit 1) on a spoiled copy that takes the start position as a plain
remainder modulo 80 in EXECUTE: 25.9 MHz, 95 logic levels.

## Read values and strobes in DECODE, commit 3a9f4ad

On the routes of 9e5ea8f the worst corr path of five of eight sampled routes ran from the request address
through the register slave's read multiplexer into the bus read data (11.35 to 12.28 ns with 8 to 10
logic levels; the committed seed of its `make full` missed corr there with one net of 4.39 ns). Other
routes ended on the start register's ring position (11.59 ns, 15 levels) and on the PPS start's write
enable (5.88 ns of route). The slave now takes each register class's read value, the PPS write strobes
and the hexadecimal digit sum of the ring position in DECODE, and EXECUTE ORs five registered values.
Seeds 1 to 3, with `make -k full` of 3a9f4ad running beside them:

| Source | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|
| a5742b2 | 114.2 MHz | 115.6 MHz | 109.7 MHz | request data into the start position, 8.65 to 9.12 ns, 13 to 15 logic levels |
| 3a9f4ad | 133.2 MHz | 131.8 MHz | 126.7 MHz | shadow block RAM into the status ready or bus read data, 7.51 to 7.89 ns, 3 to 4 logic levels |

The correlator-side register tests (`tb/unit/corr_a/run_tests.py`, 14 tests with their spoiled runs)
and the front-end statistics and PPS unit tests (`tb/unit/units/run_units.sh`), which read both halves
of the 48-bit counts across a carry into bit 32, pass on 3a9f4ad. The slave out of context has no
neighbours, so these figures say nothing of the detours that congestion forces in the full image.
