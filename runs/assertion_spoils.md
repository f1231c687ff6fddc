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
message, and `run_unit.py` builds its Verilator testbenches with `--assert`, so the CORDIC's
assertions are compiled into `tb_cordic_vector`.
