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

Every clock meets its constraint on seeds 1 to 4 with the sources after the area cut described
below.

| Seed | sys (167 MHz) | rx (125 MHz) | corr (81.84 MHz) | sdram (100 MHz) |
|---|---|---|---|---|
| 1 | 183.7 | 202.8 | 251.6 | 263.5 |
| 2 | 169.6 | 223.2 | 298.0 | 260.5 |
| 3 | 179.3 | 219.3 | 255.6 | 268.2 |
| 4 | 173.2 | 231.9 | 250.9 | 283.0 |

Before the cut the same runs gave 168.6, 174.0, 169.0 and 174.8 MHz on sys. The critical path of
seed 2 runs inside the parser, from its hand-over logic into the sender's IP address register, and
three quarters of it is routing:

```
Info:   clk-to-q  0.40  0.40 Source unit.parser.handover_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_...
Info:      setup  0.00  5.89 Source unit.parser.source_ip_TRELLIS_FF_Q_19.DI
Info: 1.48 ns logic, 4.42 ns routing
```

## Resources

`synth_ecp5 -nowidelut` of `net_subsystem` alone, flattened:

| Cell | Before the cut | After the cut |
|---|---|---|
| LUT4 | 3,570 | 3,383 |
| CCU2C (two LUTs each) | 445 | 274 |
| LUT4 + 2 x CCU2C | 4,460 | 3,931 |
| TRELLIS_FF | 3,978 | 2,459 |
| DP16KD | 6 | 6 |

The unit's share in the resource table is 3,000 LUTs and 6 block RAMs. The block RAMs fit and the
flip-flops are under the 2,500 aimed at, but the LUTs are not: with the carry cells counted as two
LUTs each, the unit uses 3,931, 31 % over its share. The same synthesis with the hierarchy kept
(`read_slang --keep-hierarchy` and `synth_ecp5 -noflatten`) shows where they go:

| Module | LUT4 before | LUT4 after | CCU2C before | CCU2C after | FF before | FF after | DP16KD |
|---|---|---|---|---|---|---|---|
| measurement_queue | 1,018 | 910 | 41 | 33 | 1,238 | 230 | 1 |
| register_service | 619 | 586 | 97 | 58 | 616 | 371 | 2 |
| tx_framer | 559 | 546 | 67 | 52 | 377 | 356 | |
| rx_parser | 397 | 398 | 146 | 61 | 629 | 599 | |
| sys_registers | 246 | 242 | | | 252 | 220 | |
| rgmii_transmit | 205 | 198 | 11 | 3 | 138 | 53 | |
| frame_fifo with its RAM | 178 | 180 | 34 | 28 | 202 | 202 | 2 |
| bus_bridge, two | 114 | 114 | | | 372 | 274 | |
| rgmii_receive | 103 | 109 | 16 | 6 | 79 | 79 | |
| register_decode | 87 | 55 | | | 4 | 4 | |
| icmp_echo | 65 | 53 | 22 | 22 | 58 | 42 | 1 |
| mdio_master | 20 | 20 | 11 | 11 | 24 | 24 | |

## Area cut

The bytes of every frame and the behaviour of every register are unchanged. The changes are these:

- The measurement queue copies each record straight from the estimator's output into the ring,
  one 32-bit word per clock under a one-hot lane select, instead of through a 256-bit staging
  register per estimator. This removes 1,024 flops. The estimator must hold its record for
  40 clocks after the strobe (four copies of nine clocks), and it holds it until its next capture.
  A simulation check in the queue fails when a record changes before its copy ends.
- Compares against constants are written bit by bit (`at_least` and `at_most` in `net_pkg`),
  because Yosys maps every ordered compare to a carry chain of two LUTs a bit. The parser lost 61
  carry cells this way.
- The register service picks each response header byte from the fields instead of loading a
  128-bit shift register, counts clocks and opens in one counter, drives the bus write data from
  the request RAM's output register and no longer registers the fresh session number. The parser
  takes the request header fields only from a frame that has passed its park point, so they hold
  still while the response before it leaves. A simulation check in the service fails when the
  response header changes while it is sent.
- The framer raises a start strobe in its first FOLD clock, eight clocks ahead of its first byte,
  and the MAC sends the preamble on it. This replaces the MAC's 80-flop delay line. Every frame
  starts eight byte times earlier than before, with the same bytes and the same minimum gap.
- The bus bridges sample the master's address and data themselves, because the master holds an
  access until ready, which the bridge already checks. Every target drives its read data only in
  its ready clock, so the decoder ORs them.
- Smaller items: the system registers are written from the bus, the datagram sequence number is
  the low half of the frame count, the IPv4 length is kept in 11 bits, the header checksum is read
  from the sum, and the transmit and echo counters and pipelines are cut to their ranges.

Two paths failed on the way, and each was taken out before the next round:

| Round | sys, seed 1 | sys, seed 2 | Failing path and fix |
|---|---|---|---|
| first version of the cut | 164.4 MHz | 181.3 MHz | the parser's fail bits and byte decode into the enable of the request fields, fixed by a registered flag set at the park point |
| second | 170.3 MHz | 163.0 MHz | ring RAM output through the 11-bit address decode into the payload byte, fixed by picking the header byte of the queue and the service a clock ahead of the RAM lane select |
| third | 176.1 MHz | 169.5 MHz | none, 173.6 and 179.1 MHz on seeds 3 and 4 |
| final | 183.7 MHz | 169.6 MHz | none, see the result above |

The largest item left is the record selection in the queue: an AND-OR of 32 words of 32 bits costs
672 LUT4 and cannot be made smaller while the four records arrive 256 bits wide. A record interface
that hands over eight 32-bit words on eight clocks would remove it and bring the unit to about
3,260 LUTs. In the full image the constant bits of the record (35 of 256) fold away after
flattening, so the unit comes out somewhat smaller there than here. The rest is spread over the
header byte selections of the framer and the service, the system register read multiplexer, the
two CRC-32 networks and the parser's byte compares.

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

With `SYS_MHZ=250 tb/unit/net/ooc/run_ooc.sh` the netlist after the area cut reaches 183.7 MHz on
sys against 250 MHz, nextpnr reports the failure and the script exits with 1. The script also fails
when a tool is missing or when any of the four clocks is absent from the timing report.

The checks added with the area cut fail as follows:

| Check | How to see it fail | Message |
|---|---|---|
| record held until its copy ends | `tb/unit/net/run_tests.sh record_hold` runs the bad input, a record changed three clocks after its strobe | measurement_queue: estimator 1 changed its record before the copy ended |
| response header held while it leaves | replace `if (request_open)` in the parser's hand-over block by `if (kind == KIND_REGISTER)` and run `tb/unit/net/run_tests.sh registers`, whose stray request then rewrites the fields | register_service: response header changed as it left |
| preamble start in line with the first byte | make `out_start` in the framer one clock late (`flush_count == 3'd1`) and run `tb/unit/net/run_tests.sh arp` | rgmii_transmit: frame byte offered outside the data phase |
| one start per frame | make `out_start` last the whole FOLD state and run `tb/unit/net/run_tests.sh arp` | rgmii_transmit: frame started outside idle |

## Not checked

The static placer of the full flow did not converge on this wrapper: its block RAM overlap stayed at
16.7 % for more than ten minutes, and the run was stopped, so these runs use the heap placer. Hold
time and the routed delays of the clock-domain crossings are not checked here. The crossings of the
unit are the receive FIFO pointers (Gray code, rx and sys), the FIFO flush and link flags, and in
each bus bridge the request, acknowledge, idle and reset synchronizers, with the master's address
and data and the target's answer sampled only after their synchronized strobe. Their routed delays
belong to the full place and route. The record hold of 40 clocks is checked in simulation only, in
the unit tests and the top-level run with the real estimators, and is not part of the estimator's
written interface.
