# Top-level testbench, snapshot capture and read-out

The capture cases ran on the working tree over commit 33d4f3b that first held the SDRAM snapshot RTL
(`rtl/sdram/`), the read-out service and the PPS unit, built with
`make tb-build BUILD=/var/cache/aniseed-build-d TB_COMPILE_JOBS=4` (Verilator 5.046, one thread) and run
with `tb/top/run_cases.py --jobs 2` beside other jobs. The SDRAM model (`tb/top/sdram_model.cpp`) watches
the core's SDRAM outputs on every sdram clock in every case, checks each command against the figures of
the SDRAM device table and answers READs six clocks after the core issues them. Every stored word is
compared with the sample words that the bench fed, once in the model's memory at the address the
specification maps it to, and once through the read-out service.

| Case | What it shows | Checks passed | Failed | Simulated | Wall |
|---|---|---|---|---|---|
| sdram_model | the model's own checks on command streams written by hand, legal and spoiled | 29 | 0 | 0 | 1 s |
| capture_register | trigger by register, the refused start, trigger and writes, abort, full read-back | 52 | 0 | 1.58 ms | 6 s |
| capture_wrap | 2^10 words written 4.1 times round, read-back across the address wrap, full rate | 40 | 0 | 2.05 ms | 7 s |
| capture_wrap_drift | the same with the sample, reference and receive clocks drifting (`--drift mixed`) | 40 | 0 | 2.05 ms | 7 s |
| capture_pps | PPS trigger on the first edge at or after `CAPTURE_PPS_AFTER` | 38 | 0 | 1.85 ms | 6 s |
| readout_requests | not ready, not stored, bad requests, busy, two hosts, start during a fetch | 55 | 0 | 1.63 ms | 5 s |
| capture_corr_reset | sample clock lost during a capture, the words before it read back | 36 | 0 | 2.81 ms | 8 s |
| capture_board_reset | board reset after a capture: the SDRAM initialized again, registers cleared | 29 | 0 | 1.35 ms | 4 s |
| capture_large | 2^18 words and past the wrap: rate, efficiency, FIFO fill, read-back windows | 40 | 0 | 33.88 ms | 110 s |
| capture_aligned | the aligned-epochs model case with the read-out running throughout | 4587 | 0 | 87.21 ms | 229 s |

```
[capture_aligned] ok   read-out during the case: 1595 requests, 9570 datagrams, 2422805 words compared, 0 differ, ...
[capture_aligned]      worst latency from last epoch to preamble: 364.0 us over 192 records (limit 500.0 us)
[capture_large]   ok   sustained write rate 32.71 MB/s, the stream gives 32.74 MB/s
[capture_large]   ok   SDRAM efficiency 81.9 % (WRITE_CLOCKS 263488 of BUSY_CLOCKS 321754), the budget assumes 70 %
```

In the aligned case the read-out kept two requests of up to 4,096 words in flight from sample 3,810 to
the end, and read 28.2 words per µs against the 28.9 that the link carries in 256-word datagrams. Every
record stayed bit-exact, and the worst latency from last epoch to frame rose from 356.3 µs (the
`aligned_epochs` case on the same tree) to 364.0 µs, less than one read-out datagram (8.85 µs). Register
exchanges took up to 18.9 µs instead of 14.9 µs, so the host script's actions ran up to 14,174 samples
late instead of 179. Every record still matched the model, so no arming of the case came too late.

In `capture_large` the FIFO never held more than 2 words, and `WRITE_CLOCKS` (263,488) counts the
3 masked clocks of the last burst as well as the 263,485 words written, which the test accepts because
the specification does not say which way they count.

## Planted faults

`--inject sdram_refresh` makes the model ignore the auto refreshes for 980 clocks from the fourth after
initialization, and `--inject sdram_active` makes it take the first ACTIVE after initialization as issued
one clock before the next WRITE. Both run on `capture_register`, are listed in `NEGATIVE`, and failed as
expected in a run of `run_cases.py --negative` with every other entry of that list:

```
FAIL sdram: no AUTO REFRESH within 780 clocks (7.8 us) of the one at clock 22729 (sdram clock 23510, 235.093 us)
FAIL sdram: WRITE to bank 0: ACTIVE to WRITE (tRCD) after 1 clocks, at least 2 needed (sdram clock 103642, 1036.413 us)
```

## Full size

`make tb-capture-full` runs `capture_full`, one capture of 2^24 words that wraps, with the checks of
`capture_large`. It arms no channel, so the estimators stay idle, but that hardly speeds it up:
`capture_large` ran at 309 to 461 µs of simulated time per second, depending on the load of the machine,
and the aligned model case at 380 to 420, which gave an estimate of 75 to 111 minutes for the 2.06 s of
the full case. It was run once to the end, from the binary built before the last edits of the other
capture cases, which did not change this one:

| Figure | Value |
|---|---|
| Checks passed, failed | 40, 0 |
| Simulated, wall | 2,060.0 ms, 4,711 s (437 µs per second) |
| Words written, `WRITE_CLOCKS` | 16,845,516 words and 4 masked clocks, 16,845,520 |
| `BUSY_CLOCKS`, efficiency | 20,569,776, 81.9 % |
| Sustained write rate | 32.74 MB/s over 2.058 s |
| `FIFO_HIGH_WATER` | 2 of 512 words, no overflow |
| Longest auto refresh interval | 717 clocks of 780 |
| Stored words against the fed samples | 16,777,216 compared in the model's memory, 0 differ |
| Read-back windows of 4,096 words | oldest, around address 0, around the trigger, newest: 0 differ, 28.3 words per µs |

At commit b673b85, after the framer began to sum each IPv4 header ahead of its frame, the case passed
its 40 checks again in 2,241 s (919 µs of simulated time per second). `WRITE_CLOCKS` was 16,843,288 of
20,567,062 `BUSY_CLOCKS` (81.9 %), the sustained write rate 32.74 MB/s, `FIFO_HIGH_WATER` 2, all
16,777,216 stored words matched the fed samples, and the four read-back windows of 4,096 words matched
at 28.8 to 28.9 words per µs, against 28.3 with the earlier framer.

## Not covered

The blanking trigger, a trigger from two sources on one word, an overflow of the capture FIFO at the
top level (the fill never passed 2 words there, and the overflow is tested in the SDRAM controller's unit
testbench only), an sdram reset during a fetch, a sys reset with read-out requests held, and a bad or busy
request while the reply to another one waits are not tested. An sdram reset alone in mid-capture was
added later as the `reset_sdram_alone` case of the full testbench run. The start during a
fetch is sent right after the read-out request, but the case does not show that the two overlapped in
the sdram domain. Only `capture_wrap` runs with drifting clocks.
