# Top-level testbench, every case

## Release two, commit e1ace0d

The `make -k full` of e1ace0d (`runs/full_run_e1ace0d.md`) ran `make tb-full` and `make tb-negative` on a
clean clone of e1ace0d, which synchronizes PLL 1's lock loss and the corr running status behind their
reset catches. All 49 cases ran bit for bit against the model of format version 2, with the same outcome
as at c24b8c2:

```
[carrier_step_slip] FAIL check slip_on_half_cycle_step: record channel 0 epoch 79 flags 0001 (valid), under mask 0300 0000, expected 0100
48 cases passed, 1 listed misses, 0 failed in 4999 s
31 cases passed, 0 listed misses, 0 failed in 1439 s
```

The worst latency from the last epoch to the preamble is 366.2 µs, in `transmit_stall`, against 0.5 ms.
The wall times are about twice those of c24b8c2 because eight place and route runs shared the machine.
The commits after e1ace0d up to 066e48b change no RTL and no file of the top-level testbench.

## Release two, commit c24b8c2

The `make full` of c24b8c2 (`runs/full_run_c24b8c2.md`) ran `make tb-full` and `make tb-negative` on a
clean clone of c24b8c2, whose register slave reads in DECODE and whose divider takes two clocks a step.
All 49 cases ran bit for bit against the model of format version 2, with the same outcome as the tree of
the section below:

```
[carrier_step_slip] FAIL check slip_on_half_cycle_step: record channel 0 epoch 79 flags 0001 (valid), under mask 0300 0000, expected 0100
48 cases passed, 1 listed misses, 0 failed in 2562 s
31 cases passed, 0 listed misses, 0 failed in 586 s
```

The worst latency from the last epoch to the preamble is 365.8 µs, in `transmit_stall`, against 0.5 ms.
The second line is `make tb-negative`: all 31 spoils failed with their own messages.

## Release two, working tree of 2b54508

`make tb-full` and `make tb-negative` (eight cases side by side, Verilator 5.046, one thread per case) ran on
the working tree whose content was committed as 2b54508, on a machine loaded by place and route. Every
case compares every record of format version 2 bit for bit with the model. The twelve cases of release two
also check the record properties of their definition (`checks.txt`): flag bits, peak tap, C/N0 against
each record's effective figure, and the slip flag on a record of every channel whose host unwrap the
event broke.

| Case | What it shows | Design review | Checks passed | Failed | Simulated | Wall |
|---|---|---|---|---|---|---|
| clock_missing_edge | one missing sample clock edge mid-segment: corr reset, Ethernet answering, tracking resumed | DR-1 | 5,062 | 0 | 160.54 ms | 567 s |
| update_offsets | update sets that change F by +20, +50 and -50 Hz mid-track: no slip, continuity kept, C/N0 against the effective figure | R2-1 | 2,380 | 0 | 127.15 ms | 466 s |
| back_to_back_taps | back-to-back channels at 38 to 50 dB-Hz peaking on taps 0 and 6 | R2-3 | 2,413 | 0 | 87.15 ms | 326 s |
| bit_sign_slip | a wrong predicted bit sign breaks the unwrap and sets the slip flag | R2-4 | 1,332 | 0 | 147.15 ms | 540 s |
| carrier_step_slip | a half-cycle carrier step must set the slip flag (listed miss) | R2-4 | 1,326 | 1 | 147.15 ms | 530 s |
| rearm_continuity | a re-arming 20 epochs on: continuity lost |  | 804 | 0 | 87.15 ms | 331 s |
| continuity_corr_reset | a corr reset alone, then a run 20 epochs on with the same arming number: continuity lost |  | 180 | 0 | 100.88 ms | 361 s |
| continuity_sys_reset | the same after a sys reset |  | 184 | 0 | 100.89 ms | 353 s |
| drop_continuity | four records dropped on full queues, the next ones continue the dropped ones |  | 2,410 | 0 | 87.67 ms | 272 s |
| continuity_wrap | continuity and no slip across the epoch-count wrap |  | 991 | 0 | 107.15 ms | 282 s |
| arming_wrap | an arming just past the 48-bit sample count wrap is not late |  | 939 | 0 | 67.15 ms | 191 s |
| pps_width_period | a PPS width or period write that would keep the output high is refused |  | 34 | 0 | 1.52 ms | 5 s |

The 37 cases of release 1.0 pass as well, bit-exactly on format version 2, with the same check counts
as before. In all, 48 cases passed and `carrier_step_slip` missed, in 2,693 s:

```
[carrier_step_slip] FAIL check slip_on_half_cycle_step: record channel 0 epoch 79 flags 0001 (valid), under mask 0300 0000, expected 0100
48 cases passed, 1 listed misses, 0 failed in 2693 s
```

The half-cycle step of slot 0 at 72 ms breaks the unwrap of channel 0 by one cycle on the record of
segment 3, and no record of segments 3 to 6 of that channel is flagged, because their phase residuals
(-6,568, -11,195 and 8,880) stay under 12,288 and their steps under 147,456. The model gives the same
records bit for bit, so the miss is the slip test's, not the RTL's. It stays listed in
`tests/known_misses.tsv`. `make tb-negative` saw all 31 spoils fail with their own messages, the new
ones among them (a wrong C/N0 byte, a wrong residual, each of flag bits 8 to 10, the check kinds, a
restart that keeps continuity, the queue stall turned off, the missing edge turned off, the PPS width
written while enabled). The four-state run was not repeated on the final tree.

## Release 1.0

`make tb-full TB_JOBS=12` and then `make tb-negative tb-xcheck TB_JOBS=12` ran on a clean worktree of
commit afb09aa (Verilator 5.046, one thread per case, twelve cases side by side). Each case
compares every measurement record bit for bit with the model, reads the ring RAMs against the model's ring
words, checks every register expectation of its host script and every transmitted frame, and times each
record from its last epoch to the first preamble byte of its datagram. The capture cases also check every
SDRAM command against the SDRAM model and every stored word against the fed samples.

| Case | What it shows | Design review | Checks passed | Failed | Simulated | Wall |
|---|---|---|---|---|---|---|
| smoke | two satellites, one antenna, bit-exact records |  | 1,245 | 0 | 67.15 ms | 105 s |
| smoke_drift | the same with drifting clocks |  | 1,245 | 0 | 67.15 ms | 102 s |
| arming_cold | 48 channels armed from cold | DR-2, DR-4 | 4,574 | 0 | 87.15 ms | 136 s |
| arming_cold_drift | the same with drifting clocks | DR-4 | 4,574 | 0 | 87.15 ms | 139 s |
| aligned_epochs | 48 channels ending their segments on one sample | DR-6 | 4,570 | 0 | 87.15 ms | 138 s |
| bit_signs | bit sign wipe-off | DR-5 | 5,066 | 0 | 87.15 ms | 148 s |
| noise_blank | blanking pulses in the samples | DR-8 | 4,636 | 0 | 87.15 ms | 136 s |
| late_update | late and refused commits | DR-12, DR-13 | 2,739 | 0 | 87.15 ms | 132 s |
| duplicated_request | register request sent twice | DR-9, DR-14 | 29 | 0 | 1.07 ms | 2 s |
| restarted_host | host restarted with a new session | DR-9, DR-14 | 31 | 0 | 1.06 ms | 2 s |
| access_at_reset | register access in the first cycle after a reset | DR-3 | 29 | 0 | 3.20 ms | 7 s |
| clock_glitch | one extra sample clock edge | DR-1 | 5,059 | 0 | 160.54 ms | 213 s |
| clock_loss_pending | sample clock lost with commits pending | DR-2 | 1,419 | 0 | 107.76 ms | 149 s |
| sdram_model | the SDRAM model on legal and spoiled command streams |  | 29 | 0 | 0.00 ms | 1 s |
| capture_register | capture triggered by register, refused start, abort, read-back |  | 52 | 0 | 1.58 ms | 4 s |
| capture_wrap | buffer wrap, read-back across the wrap, size written after the stop | DR-25, DR-26 | 46 | 0 | 2.09 ms | 4 s |
| capture_wrap_drift | the same with drifting clocks | DR-25 | 46 | 0 | 2.09 ms | 4 s |
| capture_pps | capture triggered by a chosen PPS |  | 38 | 0 | 1.84 ms | 4 s |
| readout_requests | read-out statuses, two hosts, start during a fetch | DR-26 | 55 | 0 | 1.62 ms | 3 s |
| readout_late_host | read-out of 30,018 words with a host 50 µs late, at the link rate | DR-26 | 32 | 0 | 5.79 ms | 11 s |
| capture_corr_reset | sample clock lost during a capture | DR-33 | 36 | 0 | 2.81 ms | 5 s |
| capture_board_reset | board reset after a capture |  | 29 | 0 | 1.35 ms | 3 s |
| capture_large | 2^18 words: rate, efficiency, FIFO fill |  | 40 | 0 | 33.86 ms | 59 s |
| capture_aligned | aligned epochs with the read-out at full rate |  | 4,587 | 0 | 87.22 ms | 125 s |
| fe_statistics | statistics over whole intervals with blanking pulses | DR-29 | 91 | 0 | 1006.77 ms | 1122 s |
| fe_spi | SPI words against the target model |  | 65 | 0 | 0.18 ms | 0 s |
| pps | PPS stamp, missing pulse, output, register rules | DR-28, DR-29, DR-31, DR-32 | 133 | 0 | 6.72 ms | 9 s |
| reset_corr_alone | corr reset alone in mid-traffic | DR-33 | 333 | 0 | 62.10 ms | 73 s |
| reset_sys_alone | sys reset alone in mid-traffic |  | 310 | 0 | 57.98 ms | 70 s |
| reset_rx_alone | rx reset alone in mid-traffic |  | 208 | 0 | 49.59 ms | 57 s |
| reset_sdram_alone | sdram reset alone in mid-capture | DR-22 | 231 | 0 | 49.59 ms | 58 s |
| reset_board | board reset in mid-traffic |  | 308 | 0 | 57.96 ms | 68 s |
| bad_frames | CRC error, runt, oversize, wrong addresses, frame cut by RXC loss |  | 210 | 0 | 49.59 ms | 55 s |
| transmit_stall | measurement queue under read-out load |  | 594 | 0 | 87.62 ms | 97 s |
| epoch_wrap_top | epoch count and segment number wraps | DR-15, DR-21 | 2,904 | 0 | 107.15 ms | 126 s |

```
35 cases passed, 0 failed in 1202 s
[aligned_epochs]      worst latency from last epoch to preamble: 355.6 us over 192 records (limit 500.0 us)
[capture_aligned]      worst latency from last epoch to preamble: 362.6 us over 192 records (limit 500.0 us)
[transmit_stall]      worst latency from last epoch to preamble: 359.2 us over 192 records (limit 500.0 us)
```

The worst latency from last epoch to frame is 362.6 µs against the specification's 0.5 ms, in the aligned
case with the read-out running at full rate. Every case without aligned segments stays at 40.0 µs or
less. The late-host case reads its 30,018 words at 115.7 MB/s, the link's rate for its datagrams.

## Spoiled inputs and the four-state run

`make tb-negative` runs each check of the list in `tb/top/run_cases.py` once on a spoiled input, and each
entry must fail. All 19 failed as expected (115 s):

| Entry | Checks passed | Failed |
|---|---|---|
| record | 1244 | 1 |
| ring | 1244 | 1 |
| expect | 1244 | 1 |
| latency | 1189 | 56 |
| frame | 1244 | 2 |
| alignment | 164 | 1081 |
| missing | 0 | 1 |
| sdram_refresh | 51 | 1 |
| sdram_active | 51 | 1 |
| statistics | 16 | 4 |
| spi_word | 64 | 1 |
| pps_stamp | 116 | 17 |
| pps_pulse | 124 | 9 |
| stats_minimum | 131 | 2 |
| capture_size | 45 | 1 |
| late_host | 30 | 2 |
| port_reset | 207 | 36 |
| bad_frame | 203 | 8 |
| no_force | 210 | 16 |

The four-state run of the core under Icarus (`make tb-xcheck`) passed its 24 checks, and its spoiled run
failed on `phy_reset_n`, as expected. It ends before the corr reset is released.

## Again with the block RAM headers and first-pass store

`make tb-full TB_JOBS=6` and then `make tb-xcheck` ran again on the working tree after commit 049c7dd, whose
RTL is that of commit f30e9e8: the engines' dump headers and the estimator loader's first-pass store in
block RAM. All 35 cases passed with the check counts of the table above, the worst latency was again
362.6 µs (capture_aligned), and the four-state run passed its 24 checks. The spoiled inputs
(`make tb-negative`) were not run again.

## Again at commit 4fcbc16

`make tb-full TB_JOBS=3`, `make tb-negative TB_JOBS=6` and `make tb-xcheck` ran on the RTL of commit
4fcbc16 (the record readers, the register slice in each estimator, the reset synchronizers, the SDRAM
bus decode and the estimator's registered compares), side by side with place and route runs. All 35
cases passed with the check counts of the table above in 1,843 s. The worst latencies were 363.2 µs
(capture_aligned), 360.0 µs (transmit_stall) and 355.7 µs (aligned_epochs). All 19 spoiled inputs
failed as expected, and the spoiled four-state run failed on `phy_reset_n`. The four-state run first
failed on the loader's new check of its step range flags, which compared the count before it was ever
loaded; the check now waits for a known count, and the four-state run then passed its 24 checks. That
change is inside the simulation checks only.

## Again at commits 0ad93d8 and 879cc15

`make tb-full`, `make tb-negative` and `make tb-xcheck` ran on clean worktrees of commit 0ad93d8 and of
commit 879cc15 (the registered hand-overs of the closing rounds and a ring read of four clocks), side by
side with place and route runs. All 35 cases passed at each, in 1,572 s and 1,568 s, with the check
counts of the table above. The worst latencies were 364.6 µs (transmit_stall), 359.5 µs
(capture_aligned) and 355.8 µs (aligned_epochs) at both commits. At 0ad93d8 all 19 spoiled inputs
failed as expected and the four-state run passed its 24 checks. At 879cc15 the four-state run did not
compile under Icarus, which refused a conditional between two enumeration constants in the estimator's
CORDIC step without a cast; commit a618021 adds the cast, which synthesizes to the same netlist, and
at a618021 the four-state run passed its 24 checks, all 19 spoiled inputs failed as expected and the
spoiled four-state run failed on `phy_reset_n`. The estimator's unit cases pass with a capture gap of
eleven and fail with ten at a618021, as before. The top-level cases were not run again at a618021,
whose RTL differs from that of 879cc15 only by the cast.

## Again at commit 6acce4a

`make tb-full`, `make tb-negative` and `make tb-xcheck` ran on a worktree holding the RTL of commit
6acce4a (the two-clock ICMP checksum adjust and the spectrum's bank select from the registered tag),
beside place and route runs. All 35 cases passed in 1,431 s with the check counts of the table above,
with the same worst latencies as at 879cc15 (364.6 µs in transmit_stall). All 19 spoiled inputs failed as
expected, the four-state run passed its 24 checks, and the spoiled four-state run failed on
`phy_reset_n`.

## Full size

The full-size capture (`make tb-capture-full`, case `capture_full`) ran on a clean worktree of commit
b673b85, after the framer and SPI changes, and passed its 40 checks in 2,241 s for 2,060 ms simulated:
16,777,216 stored words compared in the SDRAM model with 0 differences, a sustained write rate of
32.74 MB/s, an SDRAM efficiency of 81.9 %, at most 2 words in the capture FIFO, and four read-back windows
of 4,096 words without a difference, read at 28.8 to 28.9 words per µs, the link's rate for 256-word
datagrams (`runs/tb_capture.md`).

## Not run

The synthesized netlist is not simulated. The drifting-clock cases carry the same data as the cases
without drift, so they exercise the clock crossings only. The PPS compares across the 48-bit wrap, the
latched high halves of the PPS counts and a capture FIFO overflow at the top level are not tested
(`doc/design_review.rst`).

## Earlier runs

At commit 51164c9 the first version of the framer's header sum ahead of the frame failed one case of
35: `transmit_stall` reached 500.8 µs of latency against 0.5 ms, because the framer chose the next frame
before the measurement queue could raise its next request (`runs/ooc_net.md`). At commit 66e9344
(estimator tables in block RAM) the 34 cases of that time passed in 1,282 s. At commit
785e406 they passed in 1,116 s with a worst latency of 364.9 µs. At commit 81295f6 the same 34 cases passed in 1,199 s with the same figures, before the engine's copy
assertion. At commit bdc5e7a they passed in 1,590 s within `make -k full`, before `capture_wrap` and
`pps` gained the checks of DR-25 and DR-29. At commit 5c38870 the 13 cases of that time passed with a
worst latency of 356.3 µs.

## Release 1.0, commit 74cfe00

`make -k full` ran on a clean clone of commit 74cfe00 with an empty build folder (runs/release_run_74cfe00.md).
Its `tb-full` step ran the 37 cases eight side by side, beside the rest of the release run, so the wall
times are about three times those of a quiet machine. Every case passed:

| Case | What it shows | Design review | Checks passed | Failed | Simulated | Wall |
|---|---|---|---|---|---|---|
| smoke | two satellites, one antenna, bit-exact records |  | 1,245 | 0 | 67.15 ms | 289 s |
| smoke_drift | the same with drifting clocks |  | 1,245 | 0 | 67.15 ms | 301 s |
| arming_cold | 48 channels armed from cold | DR-2, DR-4 | 4,574 | 0 | 87.15 ms | 345 s |
| arming_cold_drift | the same with drifting clocks | DR-4 | 4,574 | 0 | 87.15 ms | 348 s |
| aligned_epochs | 48 channels ending their segments on one sample | DR-6 | 4,570 | 0 | 87.15 ms | 351 s |
| bit_signs | bit sign wipe-off | DR-5 | 5,066 | 0 | 87.15 ms | 346 s |
| noise_blank | blanking pulses in the samples | DR-8 | 4,636 | 0 | 87.15 ms | 346 s |
| late_update | late and refused commits | DR-12, DR-13 | 2,739 | 0 | 87.15 ms | 344 s |
| duplicated_request | register request sent twice | DR-9, DR-14 | 29 | 0 | 1.07 ms | 3 s |
| restarted_host | host restarted with a new session | DR-9, DR-14 | 31 | 0 | 1.06 ms | 3 s |
| access_at_reset | register access in the first cycle after a reset | DR-3 | 29 | 0 | 3.20 ms | 8 s |
| clock_glitch | one extra sample clock edge | DR-1 | 5,059 | 0 | 160.54 ms | 364 s |
| clock_loss_pending | sample clock lost with commits pending | DR-2 | 1,419 | 0 | 107.76 ms | 256 s |
| sdram_model | the SDRAM model on legal and spoiled command streams |  | 29 | 0 | 0.00 ms | 1 s |
| capture_register | capture triggered by register, refused start, abort, read-back |  | 52 | 0 | 1.58 ms | 3 s |
| capture_wrap | buffer wrap, read-back across the wrap, size written after the stop | DR-25, DR-26 | 46 | 0 | 2.09 ms | 4 s |
| capture_wrap_drift | the same with drifting clocks | DR-25 | 46 | 0 | 2.09 ms | 5 s |
| capture_pps | capture triggered by a chosen PPS |  | 38 | 0 | 1.85 ms | 4 s |
| readout_requests | read-out statuses, two hosts, start during a fetch | DR-26 | 55 | 0 | 1.62 ms | 2 s |
| readout_late_host | read-out of 30,018 words with a host 50 µs late, at the link rate | DR-26 | 32 | 0 | 5.79 ms | 17 s |
| capture_corr_reset | sample clock lost during a capture | DR-33 | 36 | 0 | 2.81 ms | 5 s |
| capture_board_reset | board reset after a capture |  | 29 | 0 | 1.35 ms | 3 s |
| capture_large | 2^18 words: rate, efficiency, FIFO fill |  | 40 | 0 | 33.86 ms | 76 s |
| capture_aligned | aligned epochs with the read-out at full rate |  | 4,587 | 0 | 87.22 ms | 226 s |
| fe_statistics | statistics over whole intervals with blanking pulses | DR-29 | 91 | 0 | 1006.77 ms | 1662 s |
| fe_spi | SPI words against the target model |  | 65 | 0 | 0.18 ms | 0 s |
| pps | PPS stamp, missing pulse, output, register rules | DR-28, DR-29, DR-31, DR-32 | 133 | 0 | 6.73 ms | 15 s |
| reset_corr_alone | corr reset alone in mid-traffic | DR-33 | 333 | 0 | 62.10 ms | 169 s |
| reset_sys_alone | sys reset alone in mid-traffic |  | 310 | 0 | 57.98 ms | 155 s |
| reset_rx_alone | rx reset alone in mid-traffic |  | 208 | 0 | 49.59 ms | 125 s |
| reset_sdram_alone | sdram reset alone in mid-capture | DR-22 | 231 | 0 | 49.59 ms | 136 s |
| reset_board | board reset in mid-traffic |  | 308 | 0 | 57.96 ms | 152 s |
| bad_frames | CRC error, runt, oversize, wrong addresses, frame cut by RXC loss |  | 210 | 0 | 49.59 ms | 125 s |
| transmit_stall | measurement queue under read-out load |  | 594 | 0 | 87.62 ms | 194 s |
| epoch_wrap_top | epoch count and segment number wraps | DR-15, DR-21 | 2,904 | 0 | 107.15 ms | 209 s |
| corr_register_rules | corr register map, reset values, refused and bad-address accesses, refused and late commits | DR-13 | 271 | 0 | 1.71 ms | 3 s |
| slot_commit_timing | armings and updates across the epoch and segment wraps, the update 2^15 segments away, disarm, corr restart | DR-12, DR-21 | 114 | 0 | 39.97 ms | 83 s |

```
37 cases passed, 0 failed in 2013 s
[capture_aligned]      worst latency from last epoch to preamble: 359.5 us over 192 records (limit 500.0 us)
[transmit_stall]      worst latency from last epoch to preamble: 364.6 us over 192 records (limit 500.0 us)
```

The worst latency from last epoch to frame is 364.6 µs against the specification's 0.5 ms. The
`tb-negative` step ran its 21 spoiled inputs, the two of the new register cases among them, and each
failed as expected (21 entries in 394 s; `register_rules` 262 failed checks, `commit_rules` 104). The
four-state run of the same step failed on the forced `phy_reset_n` and on the event FIFO copy without
the reset of `event_valid`, and the four-state run itself (`tb-xcheck`) passed its 209 checks
(runs/tb_xcheck.md).
