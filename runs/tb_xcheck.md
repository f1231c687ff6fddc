# Four-state run of the core

`make tb-xcheck` runs `aniseed_core` under Icarus Verilog 13.0 in four states, from power-up through the
lock of PLL 2, the release of the sys, rx and sdram resets, the lock of PLL 1, the release of the corr and
sample resets, a register session over the RGMII receive pins that arms the four satellites of the model
case `smoke`, and the first measurement datagrams on the RGMII transmit bus. Probes in the bench
(`tb/top/xcheck/`) sample every control output of the core and every valid, ready and enable signal at
the boundaries of the core's units on each rising edge of the signal's own clock, from the release of its
domain's reset to the end of the run, and fail on any X or Z bit. A data bus is sampled only on the edges
where its valid or enable is 1.

## Stimulus and sequence

`tb/top/xcheck/stimulus.py` generates the model case `smoke` into the run's folder, keeps the host actions
before the first segment end (69 actions, 54 writes and 15 reads with their expected values) and the
sample words up to 1 ms past it, and writes them as hex files that the bench loads with `$readmemh`. The
bench presents each file word before the sample clock edge on which the sample FIFO writes, as the
Verilator bench does, and compares every word that corr takes with the file.

The bench's host (`xcheck_host.sv`) frames each register request as the Verilator harness does, keeps one
request in flight with retries, and checks the preamble, FCS and headers of every frame the image sends.
It opens a session, reads `ID` and `VERSION`, waits for the sample stream, and then sends one front-end
SPI word, enables the PPS output (period 4,092 samples, width 1,023) and starts a capture, so that the
SPI, PPS and SDRAM write pins change state during the run. None of the three feeds the measurement path.
It then executes the model's host actions at their sample counts, which configure the stream and arm
slots 0 to 3, waits for a measurement datagram from UDP port 7002 with a 40-byte payload and magic
0x4D53, reads back `MEASUREMENT_FRAMES`, `MEASUREMENT_DROPS`, `PHY_STATUS`, `CAPTURE_STATUS` and
`PPS_OUT_CONTROL`, and ends 16 µs later. The measurement record is not compared with the model here,
since the Verilator case `smoke` does that. The run stops at 8 ms of simulated time if it has not ended by then.

## Differences from the image

| Item | Image | This run |
|---|---|---|
| `POWER_ON_CYCLES` of `aniseed_core` | 262,144 | 64, as in the Verilator bench |
| `PHY_RESET_CYCLES` of `net_subsystem` (defparam) | 1,250,000 (10 ms) | 2,000 |
| `PHY_SETTLE_CYCLES` of `net_subsystem` (defparam) | 625,000 (5 ms) | 1,000 |

The PHY values let the MDIO start-up run within the 5 ms of the run. The clocks are ideal and have no
drift. PLL 2 locks 3 µs and PLL 1 locks 5 µs after their reset inputs fall. No PHY answers on MDIO
(`phy_mdio_in` is 1), `pps_in` and `sdram_dq_in` are 0, and `phy_int_n` is 1.

## Signals checked

Estimator rows stand for k = 0 to 3, one probe per k. The resets are checked from the first edge of their
clock, `pll_sys_reset` from the release of the board reset synchronizer on the oscillator clock, and every
other signal from the release of the reset of the domain named.

| Boundary | Domain | Checked on every edge | Checked while the qualifier is 1 |
|---|---|---|---|
| core outputs | ref | `pll_sys_reset` | |
| core outputs | sys | `pll_corr_reset`, `rgmii_tx_ctl`, `phy_reset_n`, `phy_mdc`, `phy_mdio_oe`, `fe_spi_sck`, `fe_spi_cs_n`, `led[1]` | `rgmii_tx_data` (`rgmii_tx_ctl[0]`), `phy_mdio_out` (`phy_mdio_oe`), `fe_spi_mosi` (a bit of `fe_spi_cs_n` low) |
| core outputs | corr | `pps_out`, `led[0]` | |
| core outputs | sdram | `led[2]`, `sdram_cke`, `sdram_cs_n`, `sdram_ras_n`, `sdram_cas_n`, `sdram_we_n`, `sdram_ba`, `sdram_a`, `sdram_dqm`, `sdram_dq_oe` | `sdram_dq_out` (`sdram_dq_oe`) |
| supervisor to the domains | own clock | `rst_sys`, `rst_rx`, `rst_sdram`, `rst_corr`, `rst_sample` | |
| supervisor to the estimators, net and status | sys | `corr_reset_sys`, `pll_corr_locked_sys`, `sample_in_range`, `restart_count`, `fault_cause`, `edge_count` | |
| corr to supervisor | corr | `corr_edge_fault` | |
| corr to supervisor | sample | `sample_toggle` | |
| net to corr registers | corr | `corr_bus_valid`, `corr_bus_ready` | `corr_bus_write`, `corr_bus_address` (`corr_bus_valid`), `corr_bus_write_data` (`corr_bus_valid` and `corr_bus_write`), `corr_bus_status`, `corr_bus_read_data` (`corr_bus_ready`) |
| net to snapshot registers | sdram | `sdram_bus_valid`, `sdram_bus_ready` | `sdram_bus_write`, `sdram_bus_address` (`sdram_bus_valid`), `sdram_bus_write_data` (`sdram_bus_valid` and `sdram_bus_write`), `sdram_bus_status`, `sdram_bus_read_data` (`sdram_bus_ready`) |
| corr to estimator k | sys | `event_valid[k]`, `event_ready[k]` | `event_data[k]` (`event_valid[k]`) |
| estimator k to rings | sys | `ring_read_ram[k]`, `ring_read_address[k]` | |
| estimator k to net | sys | `record_valid[k]` | `record_data[k]` (`record_valid[k]`) |
| net to record reader k | sys | `record_read[k]` | |
| corr to snapshot | corr | `capture_valid` | `capture_sample`, `capture_pps`, `capture_blank`, `capture_count` (`capture_valid`) |
| net to snapshot read-out | sys | `readout_fetch_valid`, `readout_fetch_done`, `readout_buffer_address` | |
| units to the core's status | corr, sdram, sys | `corr_running` (corr), `capture_running` (sdram), `link_seen`, `corr_reset_seen`, `corr_running_sys`, `status_word` (sys) | |
| front end to sample FIFO | sample | `fifo_write` | |
| receive MAC to frame FIFO (in `net`) | rx | `write_valid`, `link_seen_rx` | `write_data`, `write_last` (`write_valid`), `write_good` (`write_valid` and `write_last`) |

That is 104 probes. A probe whose qualifier never rises, or whose domain never leaves reset, fails as never
checked.

## Run

`make tb-xcheck` ran on the working tree over commit 4916fc0, whose RTL it uses unchanged, on one core
beside other jobs (load average about 4). It took 1,534 s of wall time for 5.035 ms of simulated time,
about 3.3 µs per second. It ended with 208 checks passed and 1 failed, so the target failed, on the
implicit wire of the finding below. No RTL assertion printed an error.

| Event | Simulated time |
|---|---|
| PLL 2 locked, sys, sdram and rx resets released | 5.602, 5.611, 5.613 and 5.615 µs |
| session opened, `ID` and `VERSION` read | after the rx release, before PLL 1 locks |
| PLL 1 locked | 18.803 µs |
| corr and sample resets released | 1,018.842 and 1,018.976 µs |
| sample stream running | 1,019.299 µs |
| SPI word on `fe_spi_mosi`, first SDRAM write data on `sdram_dq_out` | from 1,022.563 and 1,055.503 µs |
| first segment ends (sample 64,667) | 4,970.460 µs |
| first measurement datagram starts on `rgmii_tx_data` | 5,007.227 µs, 36.8 µs later |
| four datagrams sent (slot 2 on antennas 0 to 3), counters read back | 5,007 to 5,035 µs |

```
ok   measurement datagram at 5007.227 us, 36.767 us after the first segment end, record 011a000e00000202...
ok   read MEASUREMENT_FRAMES: 2, ok (4 datagrams seen)
ok   65727 samples read by corr match the file, 0 do not
ok   transmit frames: 99, 0 with framing errors, 0 not asked for
ok   register client: 95 requests, 0 retries, 0 unanswered, 62 writes, 32 reads, host actions up to 587 samples late
ok   core outputs: phy_mdio_out never X or Z while phy_mdio_oe, 446752 sys edges from 29.643 us
ok   core outputs: sdram_dq_out never X or Z while sdram_dq_oe, 32568 sdram edges from 1055.503 us
ok   corr > estimator 2: event_data[2] never X or Z while event_valid[2], 1 sys edges from 4972.099 us
ok   estimator 0 > net: record_data[0] never X or Z while record_valid[0], 1 sys edges from 5007.115 us
FAIL Icarus declares no implicit wire in the sources (1 declared)
208 passed, 1 failed
```

`MEASUREMENT_FRAMES` is read while the last two datagrams still wait, which go out ahead of the response.
Two earlier runs on 509bae7 and 4916fc0, before the datagram wait was shortened and its failure message
reworded, passed the same 208 checks and failed the same one, in 1,773 s and 1,500 s.

The probes cost about 13 % of the wall time while corr is held in reset and little once it runs. A copy
of the bench without them reached 1,100 µs in 301 s against 340 s, and both then simulated 100 µs in 29
to 30 s, run side by side.

## Finding: an implicit wire in the register service

Icarus declares an implicit 1-bit wire `STATUS_OK` in `register_service`, because line 140 uses the
wildcard-imported `net_pkg::STATUS_OK` inside a port connection expression
(`.write_enable (state == RESULT && result_status == STATUS_OK && !stored_write)`). Every other use of
`STATUS_OK` in that module then reads this undriven wire instead of the package's 3'd0, so the reset value
of `answer_status`, the status of an open and the stored-response write enable are Z or X. Synthesis
(read_slang) and Verilator take the package constant, so the image and the Verilator cases are not
affected. `iverilog -Wimplicit` reports it:

```
/work/main/rtl/net/register_service.sv:140: warning: implicit definition of wire 'STATUS_OK'.
```

Before the fix below, a run of the same bench with `+stop_us=300` and no tie of the wire showed it on
the outputs:

| Signal | First seen | What |
|---|---|---|
| `rgmii_tx_data` bit 0 while `rgmii_tx_ctl[0]` | 7.403 µs | Z in the status byte of the response to the open, on 2 of 144 sys edges, one in each of the two responses |
| `register_service` assertions | 6.923 µs | `response header changed as it left` and `registered response fields behind the answer`, on every clock of each response, 292 lines |
| transmit frame 1 | 6.979 µs | its FCS is computed over the Z byte, the host drops it and retries the open after 200 µs |

The session never opens, so no arming follows. The recipe compiles with `-Wimplicit` and fails the run on
every implicit wire. Writing `net_pkg::STATUS_OK` in that port connection, or moving the
compare out of the port list, removes the wire.

The port connection now names `net_pkg::STATUS_OK`. Synthesis of the changed source gave a netlist
identical to the byte to that of 6acce4a, so the placement and routes are unchanged, and the Icarus
compile reports no implicit wire. `make tb-xcheck BUILD=build/xcheck_final` then ran on the working tree
with the fix, without any tie of the wire, in 33 minutes 30 seconds of wall time on one core beside other
jobs (load average 6 to 10), and ended with 209 passed, 0 failed, and no RTL assertion message.

```
ok   rgmii receive > net: link_seen (rx) never X or Z, 628384 rx edges from 5.623 us
209 passed, 0 failed
```

## Release two, commit 9e5ea8f

`make -k full` of 9e5ea8f ran the same bench on release two (record format version 2, the slip store
and the ring RAMs read through their output registers) from a clean clone, and it ended with 210
passed, 0 failed; its two spoiled runs of `make tb-negative` failed on their signals as in the table
below (`runs/full_run_9e5ea8f.md`).

```
ok   rgmii receive > net: link_seen (rx) never X or Z, 628721 rx edges from 5.623 us
210 passed, 0 failed
```

## Release two, commit c24b8c2

The `make full` of c24b8c2 (`runs/full_run_c24b8c2.md`) ran the same bench from a clean clone and ended
with 210 passed, 0 failed, and both spoiled runs of `make tb-negative` failed on their signals.

```
ok   rgmii receive > net: link_seen (rx) never X or Z, 628738 rx edges from 5.623 us
210 passed, 0 failed
```

## Release two, commits e1ace0d and 066e48b

In the `make -k full` of e1ace0d (`runs/full_run_e1ace0d.md`) the run stopped at its wall limit of
5,400 s at 3.8 ms of its 5.04 ms, with the load average at 18 on 15 cores, and it passed 210 checks in
6,326 s when run again by hand with a limit of 10,800 s. At 066e48b, whose RTL and bench are those of
e1ace0d, `make tb-xcheck` on a clean clone stopped at the same limit at 4.3 ms beside the netlist, coverage
and place and route runs (load average 6 to 21), and `make tb-xcheck XCHECK_LIMIT=10800` passed, in
4,411 s:

```
ok   rgmii receive > net: link_seen (rx) never X or Z, 628740 rx edges from 5.623 us
210 passed, 0 failed
```

This machine simulates the run at 0.8 to 1.1 µs per second, against 3.3 µs per second in the run of
4916fc0 above, so `flow/tb.mk` now gives it 10,800 s. Builds of c24b8c2 and 066e48b, run side by side
with `+stop_us=1100`, kept the same pace (200 µs in about 6 minutes each, stopped there by hand), so the
RTL changes between them did not slow the run. The spoiled runs of `make tb-negative` were last run in
the make full of e1ace0d, where both failed on their signals.

## Negative runs

| Spoil | How it was run | Result |
|---|---|---|
| `phy_reset_n` forced to X for 100 ns at 20 µs (`XCHECK_FORCE_X`) | line of `make tb-negative`, `+stop_us=40` | `FAIL core outputs: phy_reset_n X or Z on 13 of 4298 sys edges, first at 20.003 us` |
| `event_fifo.sv` without the reset of `event_valid`, a copy in the build folder | line of `make tb-negative`, `+stop_us=40` | `FAIL corr > estimator 0: event_valid[0] X or Z on 4298 of 4298 sys edges, first at 5.619 us`, the same for estimators 1 to 3 |
| `pps_unit.sv` without the reset of `pps_out`, a copy in the build folder | `make tb-xcheck XCHECK_DIR=<folder> TB_EXCLUDE=pps_unit.sv TB_EXTRA=<copy> XCHECK_ARGS=+stop_us=1100`, once, 263 s | `FAIL core outputs: pps_out X or Z on 6641 of 6641 corr edges, first at 1018.854 us`, the first corr edge after the corr release |
| `STREAM_CONTROL` written as 0x00001B62 (stream disabled) in the host actions | the compiled bench run on an edited copy of the stimulus, once, 2,011 s | `FAIL no measurement datagram by sample 80981, 996.822 us after the first segment end` |

`make tb-negative` makes the `event_fifo.sv` copy with `sed` and fails if the removal does not take
exactly one line. Its two four-state lines were run through a makefile that includes `flow/tb.mk` and
skips `tb-build` and the Verilator negatives, with `TB_DIR` in a private folder, and passed in 27 s. The
Verilator part of `make tb-negative` was not run. Each negative run stops early and fails many other
checks as well, so the recipe looks for the one line that the spoil must cause.

## Not checked

- Data buses with no valid at the boundary: `ring_read_data` (rings to estimators, four clocks after its
  address), `record_word` (readers to net), `readout_buffer_data`. The read-out fetch fields
  (`readout_fetch_address`, `_count`, `_half`, `_status`) are not probed, because this run requests no
  read-out, so their qualifiers never rise. `capture_first` is unconnected in the core.
- An X that stays inside a unit and never reaches a probe is not seen. Only the receive MAC's write port and
  the sample FIFO's write enable are probed inside a unit.
- Only the first segment of slot 2 is processed, so each estimator produces one record, and its event and
  record data are checked on a single edge each. The read-out service, ICMP, ARP, a PPS input edge, the
  blanking, a corr restart and every reset of one domain alone are not exercised.
- The MDIO start-up runs with no PHY answering, so `PHY_STATUS` reads 1 and `PHY_ID` 0.
- The probes sample on rising edges of their own clock, so an X that comes and goes between two edges is
  not seen.
