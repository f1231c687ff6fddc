# SDRAM snapshot unit, out-of-context synthesis and place and route

`tb/unit/sdram/ooc_sdram.sh` synthesizes `sdram_snapshot` alone with `synth_ecp5 -nowidelut` and
`-DSYNTHESIS`, as the full flow does, and places and routes it on the LFE5U-85F-8 CABGA381 with
`nextpnr-ecp5 --out-of-context --freq 133 --threads 1`, seeds 1 to 3. Out of context nextpnr inserts no
I/O buffers and no global clocks, so the three clocks run on general routing, and 133 MHz, a third above
the sdram clock's 100 MHz, applies to corr and sys as well. The script fails when a clock misses it.
The I/O shell's read capture registers are not in the unit and are not timed here.

## Result

The sources as they stand, with the capture FIFO's pointer conversion and entry registered (see below):

| Seed | sdram | corr | sys |
|---|---|---|---|
| 1 | 139.6 | 162.7 | 446.4 |
| 2 | 144.2 | 157.7 | 396.5 |
| 3 | 145.9 | 157.1 | 465.5 |

Every clock meets 133 MHz on all three seeds. The worst sdram path of seed 2 runs inside the command
engine, from its write-ready logic into a clock enable, and three quarters of it is routing:

```
Info:   clk-to-q  0.40  0.40 Source engine.write_ready_LUT4_Z_D_LUT4_D_C_LUT4_C_Z_LUT4_D_Z_LUT4_C_Z_TRELLIS_FF
Info:      setup  0.00  6.94 Source engine.write_ready_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_LUT4_D_Z_LUT4_D_1_Z
Info: 1.65 ns logic, 5.28 ns routing
```

## Cause and fix

Earlier versions of the sources missed the sdram target on seed 1, each on a different path, and
each fix moved the worst path on:

| Version | sdram, seed 1 | Worst path |
|---|---|---|
| first | 93.0 MHz | `CAPTURE_SIZE` through the start check into the clock enables of every register a start clears |
| start taken one clock later, buffer mask latched at the start | 113.5 MHz | synchronized FIFO write pointer through the Gray decode and the fill subtraction into the FIFO read |
| decoded pointers and fill registered | 108.6 MHz | the FIFO RAM's 4.26 ns clock-to-output into the 48-bit count compare |
| entry registered once more in the fabric | 139.6 MHz | the command engine's write-ready logic, 5.51 ns of routing |

Each fix adds one sdram clock of latency to a path where nothing waits on it: a start is answered and
then taken a clock later, and the FIFO's entries and its empty flag are a clock older. The unit
testbench (`tb/unit/sdram/run_unit.sh`) passed with 610 checks after the last change.

## Resources

`synth_ecp5 -nowidelut` of `sdram_snapshot` alone, flattened, and the packed cells of the seed 2 run:

| Cell | Count |
|---|---|
| LUT4 | 1,686 |
| CCU2C (two LUTs each) | 290 |
| LUT4 + 2 x CCU2C | 2,266 |
| TRELLIS_FF | 1,331 |
| TRELLIS_DPR16X4 (staging buffer, 16 x 32) | 8 |
| DP16KD (capture FIFO, read-out buffer) | 2 |
| Packed logic cells (TRELLIS_COMB) | 2,416 |
| Packed flip-flops | 1,368 |

The requirements give the SDRAM snapshot controller 2,000 LUTs and 4 block RAMs. The block RAMs fit,
but the LUTs are 13 % over. With the hierarchy kept, the capture control and its registers take about
two thirds of them (the 48-bit sample counts, the PPS compare and the register read multiplexer) and
the command engine one third. No reduction has been tried.

## Not checked

Timing in the full image, where the unit sits beside the right banks with global clocks, has not been
run. The falling-to-rising read path of the I/O shell and the input capture margins are not timed
out of context.

## Registered bus decode

Commit 7f3d581 decodes the SDRAM register bus request into registers a clock before the controller
takes the access. The script was run again on the sources of 4fcbc16, seeds 1 to 3 at 133 MHz: sdram
145.9, 144.3 and 145.1 MHz, sys 349.9, 395.4 and 346.3 MHz and corr 170.6, 148.7 and 159.8 MHz, every
clock met. The unit maps to 1,683 LUT4, 304 CCU2C, 1,381 flip-flops, 8 TRELLIS_DPR16X4 and 2 DP16KD.

## Start command and size mask

Commit 8748fb8 decodes the start command with the request and keeps the mask of the configured size
beside it, because in the routes of c330954 the register index reached the access decode and the size
reached the post-trigger fit compare late (`runs/full_run_c330954.md`). The script on the sources of
8748fb8, seeds 1 to 3 at 133 MHz, beside other runs: sdram 149.2, 149.5 and 145.3 MHz, corr 166.3, 160.4
and 171.9 MHz and sys 368.1, 344.5 and 384.0 MHz, every clock met. Later commits do not change the unit.
