# Network unit, out-of-context synthesis and place and route

`tb/unit/net/ooc/run_ooc.sh` synthesizes `net_subsystem` alone with `synth_ecp5 -nowidelut` and
`-DSYNTHESIS`, as the full flow does, and then places and routes the wrapper `net_ooc` on the
LFE5U-85F-8 CABGA381 with nextpnr-ecp5 (heap placer). The wrapper feeds the 1,024 record bits and
the status and target read-data inputs from shift registers and folds the target-side bus outputs
into one flop per domain, so every path of the unit stays in the netlist. Its 43 pins are placed on
the top side, the four clocks on PCLK pins with RXC on its own pin B12, because the unit sits under
the RGMII bank. The sys clock is constrained at 167 MHz, a third above its 125 MHz, and rx, corr and
sdram at their own frequencies. The script fails when any clock misses its constraint. Set `SEED`
to choose the placer seed.

## Result

Every clock meets its constraint on all four seeds that were run.

| Seed | sys (167 MHz) | rx (125 MHz) | corr (81.84 MHz) | sdram (100 MHz) |
|---|---|---|---|---|
| 1 | 168.6 | 212.9 | 287.6 | 258.7 |
| 2 | 174.0 | 204.5 | 275.1 | 264.7 |
| 3 | 169.0 | 211.6 | 266.7 | 283.8 |
| 4 | 174.8 | 206.5 | 266.0 | 279.4 |

The critical path of seed 1 runs from the head of the receive FIFO through the parser's byte
compares into the echo write strobe, and three quarters of it is routing:

```
Info:   clk-to-q  0.40  0.40 Source unit.receive_fifo.buffer[0]_TRELLIS_FF_Q_7.Q
Info:      logic  0.18  1.91 Source unit.parser.word_offset_CCU2C_S1_COUT_CCU2C_CIN_COUT_...
Info:      logic  0.18  3.79 Source unit.parser.kind_TRELLIS_FF_Q_DI_LUT4_Z_1_B_LUT4_Z_...
Info:      logic  0.18  5.34 Source unit.parser.echo_write_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_...
Info:      setup  0.00  5.93 Sink unit.parser.echo_write_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_...
Info: 1.48 ns logic, 4.45 ns routing
```

## Resources

`synth_ecp5 -nowidelut` of `net_subsystem` alone, flattened:

| Cell | Count |
|---|---|
| LUT4 | 3,570 |
| CCU2C (two LUTs each) | 445 |
| TRELLIS_FF | 3,978 |
| DP16KD | 6 |

The unit's share in the resource table is 3,000 LUTs and 6 block RAMs. The block RAMs fit, and the
LUTs do not: 3,570 LUT4 alone are 19 % over, and with the carry cells counted as two LUTs each the
unit uses 4,460. The same synthesis with the hierarchy kept shows where they go:

| Module | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|
| measurement_queue | 1,018 | 41 | 1,238 | 1 |
| register_service | 619 | 97 | 616 | 2 |
| tx_framer | 559 | 67 | 377 | |
| rx_parser | 397 | 146 | 629 | |
| sys_registers | 246 | | 252 | |
| rgmii_transmit | 205 | 11 | 138 | |
| frame_fifo with its RAM | 178 | 34 | 202 | 2 |
| bus_bridge, two | 114 | | 372 | |
| rgmii_receive | 103 | 16 | 79 | |
| register_decode | 87 | | 4 | |
| icmp_echo | 65 | 22 | 58 | 1 |
| mdio_master | 20 | 11 | 24 | |

The measurement queue is the largest part. Each estimator hands over a 256-bit record in one clock,
so each record is held in a staging register and copied into the ring RAM one 32-bit word per clock.
The copy needs a 256-to-32 selection per estimator, which Yosys maps at about six LUT4 per bit
without wide multiplexers, about 870 LUT4 for the four estimators. A record interface of eight
32-bit words, or a record held stable until the next one, would remove most of that selection.

## Timing closure

The first run reached 107.8 MHz on sys. Each step below removed the path that limited the run
before it, and the unit tests passed after every step. The first run used the static placer and
every run before the last step let nextpnr place the pins, so the early figures are not exactly
comparable with the final ones.

| Step | sys, seed 1 | Path that limited the run before the step |
|---|---|---|
| first run | 107.8 MHz | FIFO output in LUT RAM into the parser's IPv4 checksum, two carry chains per byte |
| FIFO output from flops, checksum summed plainly and folded a clock later | 123.9 MHz | register service comparing 32-bit fields and adding L + 1 in the decision clock (rx at 124.0 MHz, FIFO full flag through the Gray conversion and a subtract) |
| service compares registered in a classification clock, L + 1 and the session sum kept in registers, registered full flag | 131.7 MHz | framer position decode and field multiplexer in one clock |
| framer decode registered a clock early | 150.4 MHz | session-number adder and its zero and repeat check |
| parser length checks as flags set a byte ahead, parser parked by a registered flag, a fail bit per check, hand-over one clock after the last byte, bus answer and system register read registered, address decode a clock early, bridge hold fields following the bus | 172.7 MHz, 163.9 MHz on seed 2 | block RAM clock-to-output of 4.26 ns into a fabric flop |
| block RAMs through `net_ram` with their output registers, ring write registered, pins on the top side | 175.1 to 177.9 MHz on seeds 1 to 4 | block RAM clock-to-output of 4.26 ns into a fabric flop |
| final sources, with the unused RAM outputs tied to named wires for lint | 168.6 to 174.8 MHz on seeds 1 to 4 | routing, the paths differ from seed to seed |

The block RAM step needs the primitive, because the Yosys ECP5 RAM mapping has no output-register
option. `net_ram` instantiates DP16KD under `SYNTHESIS` and keeps a behavioural model with the same
two-clock read latency for simulation, as the spectrum store does.

## Check seen to fail

With `SYS_MHZ=250 tb/unit/net/ooc/run_ooc.sh` the same netlist reaches 168.6 MHz on sys against
250 MHz, nextpnr reports the failure and the script exits with 1. The script also fails when a tool
is missing or when any of the four clocks is absent from the timing report.

## Not checked

The static placer of the full flow did not converge on this wrapper: its block RAM overlap stayed at
16.7 % for more than ten minutes, and the run was stopped, so these runs use the heap placer. Hold
time and the routed delays of the clock-domain crossings are not checked here. The crossings of the
unit are the receive FIFO pointers (Gray code, rx and sys), the FIFO flush and link flags, and in
each bus bridge the request, acknowledge, idle and reset synchronizers, with the held address, data
and answer sampled only after their synchronized strobe. Their routed delays belong to the full
place and route.
