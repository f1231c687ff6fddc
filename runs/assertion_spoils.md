# Assertion spoils of c330954

Commit c330954 registers the CORDIC operand load, the spectrum's step marks, the statistics' step word, the parser's ready and the loader's event ready. Each register has a simulation assertion against the decode it replaces. This run checks that each assertion fires when the register and the decode disagree.

Every copy was made with `rsync` from the repository and then compared with `diff -r` against `git archive c330954`. Apart from its spoiled line and an untracked `.pytest_cache` folder, each copy equals the commit. Every testbench used was also run once on the unmodified copy `base`. All runs were limited to three cores. The estimator runs used `--jobs 1` and were run three at a time, and the network runs were pinned with `taskset -c 0-2`.

## Unmodified copy

| Testbench command (in `base`) | Result |
|-------------------------------|--------|
| `python3 tb/unit/est/run_est.py --jobs 1 tone` | pass, 3 records match, no assertion message |
| `taskset -c 0-2 bash tb/unit/net/run_tests.sh` | pass, 94 passed, 0 failed. The assertion messages in its logs come only from the planted bad inputs |
| `bash tb/unit/units/run_units.sh /var/cache/spoil_helper/base/b` | pass, 761, 831, 831 and 70 checks, no `ERROR:` line |

## Spoils

| Assertion | Spoiled line, before and after | Testbench command | Result | Message seen |
|-----------|-------------------------------|-------------------|--------|--------------|
| `cordic_vector` load against start | `estimator_post.sv:124` `.load (cordic_load),` to `.load (capture_valid),` | `python3 tb/unit/est/run_est.py --jobs 1 tone` | FAIL, exit 1, 0 of 3 records | `[34052000] %Error: cordic_vector.sv:112: Assertion failed in tb_block_estimator.dut.post.cordic: cordic_vector: load differs from start` |
| `estimator_post` kept `cordic_load` | `estimator_post.sv:154` `cordic_load <= cordic_start_next;` to `cordic_load <= capture_valid;` | same | FAIL, exit 1, 0 of 3 records | `[34324000] %Error: cordic_vector.sv:112: Assertion failed in tb_block_estimator.dut.post.cordic: cordic_vector: load differs from start` |
| `estimator_spectrum` step marks | `estimator_spectrum.sv:299` `take_late <= ... capture_step == 4'd7;` to `... capture_step == 4'd8;` | same | FAIL, exit 1, 0 of 3 records | `[34036000] %Error: estimator_spectrum.sv:312: Assertion failed in tb_block_estimator.dut.spectrum: estimator_spectrum: a step mark differs from the capture step` |
| `estimator_loader` flags with `accept_ready == event_ready` | `estimator_loader.sv:533` `accept_ready <= state_next == FREE;` to `accept_ready <= state == FREE;` | same | FAIL, exit 1, 0 of 3 records | `[164000] %Error: estimator_loader.sv:548: Assertion failed in tb_block_estimator.dut.loader: estimator_loader: state flags out of step with the state` |
| `rx_parser` registered ready | `rx_parser.sv:182` `in_ready <= !parked_next && !flush_next;` to `in_ready <= !parked && !flush_next;` | `taskset -c 0-2 bash tb/unit/net/run_tests.sh` | FAIL, exit 1, 71 passed, 23 failed | `[1504000] %Error: rx_parser.sv:195: Assertion failed in TOP.net_unit.net.parser: rx_parser: registered ready differs from the park flag and flush` (arp) |
| `fe_statistics` step word | `fe_statistics.sv:157` `step_word <= BLANKED_WORD;` to `step_word <= PULSE_WORD;` | `bash tb/unit/units/run_units.sh /var/cache/spoil_helper/statistics/b` | FAIL, exit 141, 732 passed, 29 failed | `ERROR: rtl/corr/fe_statistics.sv:168: fe_statistics: the registered step word differs from the phase's word` (4,108 lines) |

The estimator and parser runs stop at the first failed assertion (Verilator `$stop`), so there the message is the cause of the failure and not a data mismatch. The two CORDIC spoils fire 272 ns (34 clocks) apart. The port spoil fires at the capture strobe, a clock ahead of the first CORDIC start, and the register spoil fires at the early bin's start, because `capture_valid` and `cordic_start_next` differ only from the second start of a capture onwards. The loader fires at 164 ns, about 20 clocks into the run, in the first clock where the next state leaves FREE while the state is still FREE. That clock was inferred from the spoil and not traced in a waveform. In the parser copy all 23 failed good-input runs stop on the parser's message. The six read-out tests that pass (`readout`, `readout_bad_request`, `readout_busy`, `readout_status`, `readout_reset`, `readout_stray_done`) park no frame, so the spoiled ready never differs from the decode there. The bus bridge tests do not contain the parser.

## Findings and what was not checked

The CORDIC assertion cannot be reached from its own testbench. `tb_cordic_vector.sv` connects `.load(start)`, so no change to `cordic_vector.sv` can make the two inputs differ there, and `python3 tb/unit/fft/run_unit.py cordic` was not run. Note also that `run_unit.py` builds with Verilator without `--assert`, so by default the assertions in `cordic_vector.sv` are not compiled into that testbench at all. This was read from the script and not run.

`run_units.sh` fails on the spoiled statistics copy, but with exit 141 and without its own closing message. The line `grep '^ERROR:' "$log" | head -5` runs under `set -o pipefail`, and with 4,108 `ERROR:` lines `grep` is killed by SIGPIPE once `head` exits, so `set -e` ends the script before `units: corr_units_tb: an assertion of the design failed` is printed and before the remaining benches run. The failure still counts, and `grep -m 5 '^ERROR:' "$log"` would avoid it. The statistics spoil also gives 29 data mismatches, so this bench does not show the assertion failing on its own.

No testbench passed on a spoil, and every assertion fired at least once.

After this run, `run_units.sh` takes the first five `ERROR:` lines with `grep -m 5`, so it prints its own
message, and `run_unit.py` builds its Verilator testbenches with `--assert`. The run of 8748fb8 below
showed that Verilator 5.046 checks immediate assertions without `--assert` as well, so the note above
on `run_unit.py` does not hold on that version, and the flag only makes the check explicit.

## Assertion spoils of 8748fb8

Commit 8748fb8 adds a register ahead of several compares and enables. The registers are the ring writer's held count and its upper bits less one, the statistics' last-sample flag and their own phase copy, the predictor bank's status capture from the first ring stage, the spectrum's bank write enables and early and late selects, the CORDIC operand, the parser's field ready, and the snapshot's start command and size mask. Each has a simulation assertion against the logic it replaces. This run checks that each assertion fires when the register and that logic disagree.

Every copy was made with `rsync` from the repository and then compared with `diff -r` against `git archive 8748fb8`. Apart from its spoiled line, each copy equals the commit. The only other difference is an untracked `.pytest_cache` folder. Every testbench used was also run once on the unmodified copy `base`. Every run was started with `taskset -c 0-2`, and the estimator runs used `--jobs 1`. Where an assertion checks more than one new register, each register was spoiled in its own copy. The statistics flag was also spoiled a second way to show its assertion failing the bench with no data mismatch.

### Unmodified copy

| Testbench command (in `base`) | Result |
|-------------------------------|--------|
| `python3 tb/unit/corr_b/run_corr_b.py` | pass, 8 of 8 cases, no assertion message |
| `bash tb/unit/units/run_units.sh scratch/base/b` | pass, 761, 831, 831 and 70 checks, no `ERROR:` line |
| `python3 tb/unit/corr_a/run_tests.py` | pass, `13 tests, 0 failed` with their bad inputs. The only `ERROR:` line is the planted one in the bad input of `predictor_four_state` (`sample_capture: a copy of the count or the word differs from the original`) |
| `python3 tb/unit/est/run_est.py --jobs 1 tone` | pass, 3 records match, no assertion message |
| `bash tb/unit/net/run_tests.sh` | pass, 94 passed, 0 failed. Assertion messages appear only in six bad-input logs, and none is from `rx_parser` |
| `BUILD=scratch/base/b bash tb/unit/sdram/run_unit.sh` | pass, 615 and 560 checks, both bad inputs caught. The 525 `ERROR:` lines of `changed.log` are the planted `bus request changed before it was answered` |

### Spoils

| Assertion | Spoiled line, before and after | Testbench command | Result | Message seen |
|-----------|-------------------------------|-------------------|--------|--------------|
| `ring_writer` upper bits less one | `ring_writer.sv:163` `count_high_less <= sample_count[47:14] - 34'd1;` to `count_high_less <= sample_count[47:14];` | `python3 tb/unit/corr_b/run_corr_b.py` | FAIL, exit 1, 8 of 8 cases fail | `[18330] %Error: ring_writer.sv:176: Assertion failed in tb_correlator_side.writer: ring_writer: the count's upper bits less one differ from the held count` (every case) |
| `fe_statistics` last-sample flag | `fe_statistics.sv:79` `last_sample <= samples_left == 24'd2;` to `last_sample <= samples_left == 24'd3;` | `bash tb/unit/units/run_units.sh scratch/statistics/b` | FAIL, exit 1, 644 passed, 117 failed | `ERROR: rtl/corr/fe_statistics.sv:88: fe_statistics: the last-sample flag differs from the count` (75 lines) |
| `fe_statistics` last-sample flag, at reset | `fe_statistics.sv:65` `last_sample <= 1'b0;` to `last_sample <= 1'b1;` | `bash tb/unit/units/run_units.sh scratch/statistics_reset/b` | FAIL, exit 1, 761 passed, 0 failed | same message (2 lines) |
| `sample_capture` copies, `statistics_phase` | `sample_capture.sv:211` `statistics_phase <= phase_next;` to `statistics_phase <= sample_phase;` | `python3 tb/unit/corr_a/run_tests.py` | FAIL, exit 1, 23 of 26 runs fail | `[653770] %Error: sample_capture.sv:283: Assertion failed in capture_tb.capture: sample_capture: a copy differs from phase 1, running 0` (`capture_exact`) |
| `sample_capture` copies, `statistics_running` | `sample_capture.sv:212` `statistics_running <= running_next;` to `statistics_running <= sample_running;` | same | FAIL, exit 1, 23 of 26 runs fail | `[702650] %Error: sample_capture.sv:283: Assertion failed in capture_tb.capture: sample_capture: a copy differs from phase 0, running 1` (`capture_exact`) |
| `predictor_bank` ring stage status | `predictor_bank.sv:146` `assign first_control = ring_control[0];` to `assign first_control = ring_control[1];` | same | FAIL, exit 1, 9 of 26 runs fail | `[3207750] %Error: predictor_bank.sv:411: Assertion failed in registers_tb.dut.predictors: predictor_bank: the ring stage's status differs from the stepped slot's` (`registers`) |
| `estimator_spectrum` bank write enables | `estimator_spectrum.sv:102` `write_bank[tap] <= ... && tag_now[2:0] == 3'(tap);` to `... == 3'(tap + 1);` | `python3 tb/unit/est/run_est.py --jobs 1 tone` | FAIL, exit 1, 0 of 3 records | `[5268000] %Error: estimator_spectrum.sv:111: Assertion failed in tb_block_estimator.dut.spectrum.unnamedblk2: estimator_spectrum: bank 0 write enable differs from the tap` |
| `estimator_spectrum` step marks, `select_early` | `estimator_spectrum.sv:288` `select_early <= ... && capture_step == 4'd4;` to `... == 4'd3;` | same | FAIL, exit 1, 0 of 3 records | `[34004000] %Error: estimator_spectrum.sv:342: Assertion failed in tb_block_estimator.dut.spectrum: estimator_spectrum: a step mark differs from the capture step` |
| `estimator_spectrum` step marks, `select_late` | `estimator_spectrum.sv:289` `select_late <= ... && capture_step == 4'd5;` to `... == 4'd6;` | same | FAIL, exit 1, 0 of 3 records | `[34020000] %Error: estimator_spectrum.sv:342: ...: estimator_spectrum: a step mark differs from the capture step` |
| `estimator_post` CORDIC operand | `estimator_post.sv:120` `case (cordic_step_next)` to `case (cordic_step)` | same | FAIL, exit 1, 0 of 3 records | `[34324000] %Error: estimator_post.sv:192: Assertion failed in tb_block_estimator.dut.post: estimator_post: the CORDIC operand differs from the step's bin` |
| `rx_parser` ready with `field_ready == in_ready` | `rx_parser.sv:197` `field_ready <= !parked_next && !flush_next;` to `field_ready <= !parked && !flush_next;` | `bash tb/unit/net/run_tests.sh` | FAIL, exit 1, 71 passed, 23 failed | `[1504000] %Error: rx_parser.sv:210: Assertion failed in TOP.net_unit.net.parser: rx_parser: registered ready differs from the park flag and flush` (`arp`) |
| `capture_control` start command | `capture_control.sv:401` `sdram_bus_write_data == 32'd1;` to `sdram_bus_write_data == 32'd2;` | `BUILD=scratch/start_command/b bash tb/unit/sdram/run_unit.sh` | FAIL, exit 1, 613 passed, 2 failed | `ERROR: .../rtl/sdram/capture_control.sv:443: capture_control: a decoded command or the size mask differs from its source` (78,513 lines) |
| `capture_control` size mask | `capture_control.sv:516` `config_mask <= address_mask_of(sdram_bus_write_data[4:0]);` to `config_mask <= address_mask_of(config_size);` | `BUILD=scratch/size_mask/b bash tb/unit/sdram/run_unit.sh` | FAIL, exit 1, 1220 passed, 41 failed | same message (203,131 lines) |

The Verilator runs stop at the first failed assertion, so there the message is the cause of the failure. In the ring writer copy seven cases stop on the message at the same time. The overflow case runs with an error limit of 100, prints the message 100 times and then reports that its overflow assertion did not fire. The operand spoil fires at 34,324 ns, the time at which the register spoil of `cordic_load` fired in the run of c330954, at the early bin's load. The peak load cannot show the spoil, because DONE and PEAK both choose the peak bin. This was inferred from the two times and not traced in a waveform. In the parser copy all 23 failed good-input runs stop on the parser's message. The six read-out tests and the 18 bus bridge runs pass, as they did for the spoil of `in_ready` in c330954.

In `run_tests.py` of `corr_a`, a bad-input run whose simulator exits with an error counts as not caught, so each spoiled copy also lists failed negatives. The capture spoils fail every run except `ca_code`, its bad input and the bad input of `predictor_four_state`. The predictor spoil fails `registers`, `code_rate`, `predictor_main` and `predictor_wrap` with their bad inputs, and `predictor_four_state` under Icarus. The capture cases pass there because `capture_tb` contains no predictor bank. The Icarus half of `code_rate` did not run in either copy, because the Verilator half raised first.

The start command spoil first fires in the initialization step, at the testbench's first write of the start command. The spoiled register misses that write for the four clocks that the request is held. The two failed checks are `the start follows the fetch` and an overflow status. The size mask spoil first fires after the accepted write of size 10 to `CAPTURE_CONFIG`, since the mask still holds size 24. The wrong mask then lets a start through in the register test (`write of 00000001 to 0004 answers 0, expected 5`) and fails the command capture.

### Findings and what was not checked

Every assertion fired at least once, and no testbench passed on a spoil. Each spoil was reached from the testbench named for it.

The first statistics spoil also gives 117 data mismatches, so by itself it does not show the assertion failing the bench. The reset spoil does. Its flag disagrees with the count only in the first clock after each reset, the testbench's own checks all pass (761 passed, 0 failed), and `run_units.sh` fails on the two `ERROR:` lines with `units: corr_units_tb: an assertion of the design failed`. The script now ends with its own message and exit 1, not with the exit 141 seen in the run of c330954. Because `run_units.sh`, `run_unit.sh` and `run_tests.sh` of `sdram` stop at the first failed bench, the runs from preset sample counts, `spi_tb`, and the wrap and bad-input runs of the snapshot did not run on the spoiled copies.

The testbenches of `corr_a` and `corr_b` are built with Verilator without `--assert`, and the assertions of `ring_writer` and `predictor_bank` still fired there. A one-module test with Verilator 5.046 gave the same result, so immediate assertions are compiled with or without `--assert` on this version. The note in the run of c330954 that `tb_cordic_vector` lacked the CORDIC's assertions without `--assert` was read from the script and does not hold for immediate assertions on this Verilator.

The loader's registered scaled frequencies in `estimator_loader.sv` have no assertion in this commit and were not spoiled.

## Assertion spoil of 879cc15

Commit 879cc15 adds one assertion, that the loader's kept restart of its count equals the history step.
A copy of the commit with `count_restart <= accept;` changed to `count_restart <= history_step;` in
`estimator_loader.sv` failed `python3 tb/unit/est/run_est.py --jobs 1 tone` with exit 1 and 0 of 3
records, on `[164000] %Error: estimator_loader.sv:166: Assertion failed in
tb_block_estimator.dut.loader: estimator_loader: the count's restart differs from the history step`.
The ring's address copies have no assertion of their own; the estimator and correlator testbenches
read the rings with the new latency of four clocks, and a latency of three or five fails the
correlator testbench's read-back (`run_corr_b.py`, bad inputs `read_early` and `read_late`).

## Assertion spoil of 6acce4a

Commit 6acce4a adds one assertion, that the ICMP echo's two-clock checksum adjust equals the one-clock
sum at the hand-over. A copy of the commit with the constant `17'h0F7FF` changed to `17'h0F7FE` in
`icmp_echo.sv` failed `bash tb/unit/net/run_tests.sh` with 90 passed and 4 failed (`icmp`,
`cut_frame`, `measurement` and `readout_icmp`). The `icmp` and `cut_frame` runs stopped on
`icmp_echo: the adjusted checksum is not that of the request`; the messages of the other two were not
read.

## Order of ring writes and events

`corr_subsystem.sv` now checks in simulation that every event enters its event FIFO on a later corr
clock than the ring RAM write of each of the eight words of the epoch that it announces, and that each
of those writes came after the channel's previous event. It reads the RAM write enables and address
of each ring's column and the FIFO's held push, so the one-clock delays of both take part. The
unmodified sources passed `smoke`, `reset_corr_alone` and `aligned_epochs` of the top-level testbench
(`tb/top/run_cases.py` on a binary of `make tb-build`) with no message of the check, and
`epoch_wrap_top` with an earlier form of the check that indexed three-dimensional arrays, which
Icarus does not accept. A copy of `ring_writer.sv` whose event push and event data skip their one-clock delay
(`event_push[ring] <= notice_delayed && notice_delayed_antenna == 2'(ring);` to
`event_push[ring] <= notice_valid && notice_antenna == 2'(ring);`, and `event_data <=
notice_delayed_data;` to `event_data <= notice_data;`), built with `TB_EXCLUDE=ring_writer.sv` and
`TB_EXTRA` set to the copy, stopped the `smoke` case at 4,971.66 µs with

```
%Error: corr_subsystem.sv:442: Assertion failed in TOP.aniseed_core.corr...: corr_subsystem: event of
antenna 0 satellite 2 announces epoch 1 before its word 7 has landed in the ring
```

and 110 passed, 61 failed. The event then enters the FIFO on the clock of its epoch's last RAM write.
The check stands for the whole window by its last epoch, because a channel writes its words in order.

## Slip test settle check

`estimator_slip` recomputes its continuity, residual and slip flag from its held inputs in the clock that
writes the entry, because its residual, step and split compares run free and are right only once their
inputs have held. With the post-processing's settle wait cut from two clocks to none in a copy of
`estimator_post.sv`, the unit case `slip` stops on it:

```
%Error: estimator_slip.sv:199: Assertion failed in tb_block_estimator.dut.post.slip_state: estimator_slip: slip test 1 1 a519 differs from its held inputs (1 0 0007)
0 of 1 cases pass
```

With the wait restored, all 15 cases of `tb/unit/est/run_est.py` pass.
