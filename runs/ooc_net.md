# Network unit, out-of-context synthesis and place and route

`tb/unit/net/ooc/run_ooc.sh` synthesizes `net_subsystem` alone with `synth_ecp5 -nowidelut` and
`-DSYNTHESIS`, as the full flow does, and then places and routes the wrapper `net_ooc` on the
LFE5U-85F-8 CABGA381 with nextpnr-ecp5 (heap placer). The wrapper feeds the 128 record word bits and
the status, target read-data and read-out fetch inputs from shift registers and folds the
target-side bus outputs into one flop per domain, and the front-end SPI and read-out fetch outputs
into one sys flop (`sys_parity`, pin D9), so every path of the unit stays in the netlist. Its 44 pins
are placed on
the top side, the four clocks on PCLK pins with RXC on its own pin B12, because the unit sits under
the RGMII bank. The sys clock is constrained at 167 MHz, a third above its 125 MHz, and rx, corr and
sdram at their own frequencies. nextpnr finishes a failing route, so that the report, the SDF and
the routed netlist are always written, and the script fails when any clock misses its constraint.
Set `SEED` to choose the placer seed and `THREADS` for nextpnr's threads (1 by default).

## Header sum ahead of the frame

The framer used to choose the next frame only when the MAC was idle, and then stream the IPv4 header
through its byte table for 20 clocks to sum it, so 35 idle bytes separated two datagrams and the
read-out stayed about 2 % below the link's rate (`readout_late_host`, design review row DR-26). The
framer now sums the header words in a two-level tree of registered one's complement adds (the three
constant words add up to 0xC511 for UDP and 0xC501 for ICMP). The MAC flags the last six clocks of its
gap (`ending`), in which the framer chooses the next frame, sets it up and sums its header, and the
framer raises the MAC's start in the first idle clock, so frames leave 12 bytes apart. The MAC's idle
flag no longer depends on the start, which the framer now drives from it. The frame contents are
unchanged, and the choice is made six clocks before the end of the gap instead of at its end.

A first version (commit 51164c9) chose the next frame three clocks after the last one was handed over,
in the MAC's frame tail. The measurement queue raises its next request four clocks after a datagram is
done, so a read-out datagram went between every two measurement datagrams, and the top-level case
`transmit_stall` failed with a worst latency of 500.8 µs against 0.5 ms. With the choice in the gap's
last six clocks, the worst latencies are 359.2 µs (`transmit_stall`, 364.6 µs before), 362.6 µs
(`capture_aligned`, 364.9 µs) and 355.6 µs (`aligned_epochs`, 356.3 µs). The network unit tests pass
(94 runs, each test and its bad input), and the late-host case reads at 115.7 MB/s with a shortest gap
of 12 bytes. With the UDP constant word planted one too high (0xC512), the unit tests fail on the first
register response ("register response is malformed"), so the tree's sum is checked through the host
model's header check.

The sys clock out of context, for the first version (working tree on top of commit 1a3adb0) and for the
kept one (working tree on top of commit 51164c9):

| Seed | Before the change (MHz) | First version (MHz) | Kept version (MHz) | Worst sys path, kept version |
|---|---|---|---|---|
| 1 | 163.2 | 168.5 | 160.4 | compare chain into the read-out service's entry enables, 4.56 ns routing |
| 2 | 172.8 | 168.5 | 164.8 | the same path, 4.39 ns routing |
| 3 | 165.2 | 176.6 | 175.4 | receive FIFO block RAM into the head's class flags, 4.08 ns routing |
| 4 | 179.0 | 169.6 | 158.4 | the same path as seed 1, 4.64 ns routing |

```
$glbnet$clk_sys$TRELLIS_IO_IN: 158.4 MHz against 167.0 MHz NOT met
```

The streamed sum limited seed 3 before the change, and it is gone. The first version met 167 MHz on
every seed, but the kept version misses it on seeds 1, 2 and 4, on one path that neither version
touched: from a flip-flop through a carry-chain compare and two LUTs to the clock enables of the
read-out service's entry registers, with 4.4 to 4.6 ns of its 6.1 to 6.3 ns in routing between tiles up
to 15 columns apart. The change moved the placement, not the logic of that path. The path was not
traced to its source lines, because the flattened names do not name its registers.

`net_subsystem` alone maps to 4,261 LUT4, 422 CCU2C, 3,549 flip-flops, 42 TRELLIS_DPR16X4 and 6
DP16KD in the kept version (4,240 LUT4 and 420 CCU2C in the first).

The failing path of seeds 1, 2 and 4 starts at the front-end SPI master's time count: its compares
waited for the count's carry chain, and the decode then drives the master's enables. The master now
compares the present count with each time minus one, which gives the same pins on the same clocks (the
SPI unit testbench passes its 70 checks, and with the last rising edge of SCK planted one clock early it
fails with 14 waveform errors). With that change (working tree on top of commit 0f08de6) the sys clock
reaches 168.7, 155.9, 170.3 and 167.4 MHz on seeds 1 to 4. Seed 2 now misses on another path, from the
receive side's frame-end flag through three LUT levels into the ICMP echo's held header, with 3.62 ns of
its 6.41 ns in routing. Each change of this unit so far has moved the limiting path to another part of
it, and no version has met 167 MHz on every seed twice in a row.

## Capture read-out

The read-out service (`readout_service`, the port 7001 decode in the parser and a fifth source in
the framer) misses the sys constraint on every seed tried. The same sources without the read-out
miss it too, so the unit no longer meets its margin even before the service is added. Both columns
are from `SEED=n tb/unit/net/ooc/run_ooc.sh` on the working tree after commit 33d4f3b, which also
holds the front-end SPI master and the PHY status reads. For the column without the read-out,
`rx_parser`, `tx_framer` and `net_pkg` were taken from 33d4f3b, and the service and its ports were
left out of `net_subsystem` and the wrapper. Seed 4 was not run.

| Seed | sys without read-out | sys with read-out | rx | corr | sdram |
|---|---|---|---|---|---|
| 1 | 161.2 | 158.4 | 228.3 | 225.3 | 235.7 |
| 2 | 163.5 | 146.0 | 229.9 | 269.3 | 276.6 |
| 3 | 159.3 | 150.6 | 218.3 | 250.8 | 256.5 |

The rx, corr and sdram figures are those with the read-out, and every one meets its constraint.
Without the read-out the sys runs are limited by the PHY management's reset and clock enables
(seeds 2 and 3) and by the bus answer into the register service's read data (seed 1). With the
read-out, seed 2 is limited by the same management path, with three quarters of its delay in
routing. Seed 1 is limited by the measurement queue's copy select and the record strobes into the
33-bit carry chain of the drop counter, whose cells carry names of the service's RAM outputs after
flattening. Seed 3 is limited by the parser's byte decode from the receive FIFO output into the
hand-over decision, to which the read-out adds a term, with 2.47 ns of its 6.64 ns in the first
route from the FIFO.

```
Info:   clk-to-q  0.40  0.40 Source phy_reset_n_TRELLIS_FF_Q_CE_...
Info:      setup  0.00  6.85 Source phy_mdio_oe_TRELLIS_FF_Q_DI_...
Info: 1.48 ns logic, 5.37 ns routing
```

A first version of the service failed on seed 1 at 146.1 MHz through its own logic: the request
accept decision, which also let a place or the reply freed in the same clock take the request,
drove the clock enables of 335 request flops across the unit. The service now treats a place or the
reply freed in that clock as held, and keeps the sender's fields of both places and of the waiting
reply in one distributed RAM with a single write port, which left no service path at the top of any
run. Neither the unit with the read-out nor the unit without it reached 167 MHz on these sources.
The next section gives the changes made since and their results.

| Cell (`synth_ecp5 -nowidelut`, flattened) | Without read-out | With read-out | Added |
|---|---|---|---|
| LUT4 | 3,681 | 4,126 | 445 |
| CCU2C | 290 | 319 | 29 |
| TRELLIS_DPR16X4 | 0 | 42 | 42 |
| TRELLIS_FF | 2,689 | 3,020 | 331 |
| nextpnr TRELLIS_COMB, wrapper included | 4,463 | 5,271 | 808 |
| nextpnr TRELLIS_RAMW | 0 | 42 | 42 |

With the hierarchy kept, `readout_service` takes 289 LUT4, 26 CCU2C, 42 TRELLIS_DPR16X4 and 233
flip-flops, the parser grows by 67 LUT4 and 97 flip-flops (the request fields and fault bits), and
the framer by 129 LUT4, 3 CCU2C and 7 flip-flops (the third destination, the length and the held
count of read-out datagrams). With the carry cells and the distributed RAM counted as logic cells,
the unit is now about 5,270 cells against its share of 3,000 LUTs.

## Timing after the read-out

The changes below raise the sys clock on every seed, but two of the four seeds still miss 167 MHz.
Both columns come from `SEED=n tb/unit/net/ooc/run_ooc.sh`. The first is the working tree with the
read-out, front-end SPI master and PHY status reads as described above, and the second is the same
tree with the changes below.

| Seed | sys before | sys after | rx after | corr after | sdram after |
|---|---|---|---|---|---|
| 1 | 158.4 | 163.2 | 241.9 | 271.4 | 290.3 |
| 2 | 146.0 | 172.8 | 229.0 | 222.8 | 217.3 |
| 3 | 150.6 | 165.2 | 232.1 | 245.3 | 233.5 |
| 4 | 156.6 | 179.0 | 232.5 | 233.9 | 245.0 |

Before the changes, seed 2 was limited by the PHY management's enables, seed 1 by the measurement
queue into the read-out's entry RAM, and seeds 3 and 4 by the parser's byte decode from the receive
FIFO's head. In the mapped netlist, 191 register inputs sat behind 6 LUT levels, because ABC maps
every cloud to the depth of the deepest one. The deep clouds were found with
`tb/unit/est/lut_depth.py` on the wrapper's netlist and on a synthesis with the hierarchy kept, and
the routed paths were read from nextpnr's critical path reports.

| Unit | Cause | Change |
|---|---|---|
| PHY management | 21-bit wait compare and the MDC divider compares drive the enables of the 64-bit frame | each compare registered a clock ahead, and the bit-count limits kept as flags stepped with the count |
| Parser | 11-bit position compares and byte compares from the FIFO head into the kind, fail and field enables | one-hot position for bytes 0 to 57 and range flags set a byte ahead, the kind held one-hot, 16- and 32-bit field checks split into flags on the earlier bytes and a check of the last byte |
| Receive FIFO | one copy of the head byte drives every parser load | twenty byte classes (the constants and ranges that the parser checks) decoded as the head is loaded, and a kept copy of the head byte for the compares with the own addresses |
| Measurement queue | drop strobes into the 33-bit carry chain, the pop decision through the selected count into every count | drops added from a registered count, each estimator frees its slot from its own count, the copy end flagged a clock ahead |
| Read-out service | the accept decision drives the address and enable of 42 distributed RAM cells | the RAM written a clock after the decision from registered entry and enable, the last-fetch decision taken when the fetch starts, header fields and length registered |
| Register service | 16-way header byte selection behind the answer decode, session and request compares in the decision clocks | response fields registered, header word picked a clock before its byte, fresh-session compares made in CLASSIFY, operation, count and length compares registered every clock |
| System registers | 19-way read selection after the access | read and write selects decoded from the address every clock and read as an AND-OR |
| Framer | read-out run compare and priority choice into 96 address flops and the payload length | a flag for the full read-out run, requests registered, one-hot choice for the address latch, length taken in SETUP, one-hot field select |

No frame, byte or register value changes, and no clock of them changes either, except in two places
where the specification leaves the latency free. `MEASUREMENT_DROPS` counts a drop one clock after the record
strobe that caused it, so a drop in the last clock before a measurement datagram starts shows in the
next datagram's drops field. Every frame starts one clock later after its request, because the
framer registers the requests. The other early decodes give the same values in the same clocks,
and each is checked against the value it replaces in simulation (table below). The unit tests (46
tests and their bad inputs, 92 runs) passed after every change.

The worst paths after the changes are these, on seeds 1 and 3:

```
Info:   clk-to-q  0.72  0.72 Source unit.receive_fifo.memory.narrow.banks[0].ram.DOB7
Info:      setup  0.00  6.13 Source unit.receive_fifo.head_class_TRELLIS_FF_Q_16.DI
Info: 1.62 ns logic, 4.51 ns routing

Info:   clk-to-q  0.40  0.40 Source unit.framer.state_TRELLIS_FF_Q_DI_TRELLIS_FF_CE_Q_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.05 Source unit.framer.header_byte_LUT4_Z_D_LUT4_Z_C_CCU2C_B1_S1_CCU2C_S1_6_B0_...
Info: 1.97 ns logic, 4.09 ns routing
```

The first runs from the receive FIFO's block RAM through the bank selection and the byte classes
into the head's class flags, with two routes of 1.5 to 1.6 ns across the unit. The second runs from
the framer's state through the header field selection into the header checksum. Three quarters of
each path is routing, and the limiting path moved between the FIFO, the parser, the framer and the
register service from one round of changes to the next. The netlist still has 19 register inputs
behind 6 LUT levels (parser, framer decode, RGMII transmitter), so ABC still maps to 6 levels.

The last rounds, each routed on seeds 1 to 4, were these. The kept sources are the fourth round.

| Round | sys, seeds 1 to 4 (MHz) |
|---|---|
| byte classes in the FIFO, read-out RAM written a clock late, framer length in SETUP | 167.7, 155.1, 176.9, 164.3 |
| adds the system register decode every clock and the framer's header position held one-hot | 157.2, 152.9, 149.7, 160.8 |
| drops the header position, registers the framer's requests | 168.6, 155.6, 163.8, 164.7 |
| compares the fresh session number with a registered number minus one (kept) | 163.2, 172.8, 165.2, 179.0 |
| adds the header position again | 170.0, 172.3, 161.4, 166.8 |
| adds kept copies of the parser's park flag and the FIFO's valid flag | 152.5, 170.0, 159.3, 166.5 |

No round met 167 MHz on every seed, and the spread between rounds is mostly placement.

The changes cost area. `net_subsystem` alone now maps to 4,263 LUT4 (4,115 before), 337 CCU2C
(319), 3,479 flip-flops (3,020) and the same 42 TRELLIS_DPR16X4 and 6 DP16KD. nextpnr counts 5,435
TRELLIS_COMB with the wrapper (5,271 before).

Each new simulation check was seen to fail once. Every fault below was planted in a copy of the
sources, and the named unit test then failed with the message shown.

| Check | Fault planted | Test | Message |
|---|---|---|---|
| PHY reset end | wait compare against RESET_CYCLES - 3 | `mdio` | mdio_master: reset end decode out of step |
| PHY settle end | wait compare one clock earlier | `mdio` | mdio_master: settle end decode out of step |
| MDC divider zero | zero flag taken at HALF_PERIOD - 2 | `mdio` | mdio_master: divider zero decode out of step |
| MDC divider end | end flag taken at HALF_PERIOD - 3 | `mdio` | mdio_master: divider end decode out of step |
| MDIO bit count | release limit one bit early | `mdio` | mdio_master: bit count decode out of step |
| response fields | `tx_length` held at 16 | `registers` | register_service: registered response fields behind the answer |
| fresh session | zero compare inverted | `registers` | register_service: fresh session compares out of step with the sum |
| request checks | header length compared with 20 | `registers` | register_service: request checks behind the request fields |
| read-out header | registered tag held at zero | `readout` | readout_service: registered header fields behind the datagram |
| last fetch | last-fetch flag inverted | `readout` | readout_service: last fetch flag out of step with the remainder |
| request stored a clock late | tag changed in the clock after the request | `readout` | readout_service: request fields changed before they were stored |
| read-out run | full flag one datagram early | `readout_icmp` | tx_framer: read-out run flag out of step with its count |
| last byte | flag compared with the index a byte late | `arp` | tx_framer: last byte flag out of step |
| length held | echo length toggled while requested | `icmp` | tx_framer: source length changed after the choice |
| copy end | end flag a word early | `measurement` | measurement_queue: copy end flag out of step |
| slot release | send source compare inverted | `measurement` | measurement_queue: slot release differs from the pop |
| FIFO head copy | copy loaded from the wrong entry | `two_hosts` | frame_fifo: head copy differs from the head |
| address decode | block bit taken from bit 3 | `registers` | sys_registers: address decode behind the access |

Not done: seeds 1 and 3 miss 167 MHz. `tb/unit/est/ooc_paths.py` stops on these routes with "clock
pin corr_bits_TRELLIS_FF_Q/CLK has a routed delay, which an out-of-context route does not give",
because the wrapper's clocks come in on pins through the global network, so the path tables here
come from nextpnr's reports only. The parser's remaining 6-level clouds were not traced to their
source lines, because the flattened names do not name the registers. The full image was not placed
and routed with these sources.

## Result at the area cut

Every clock met its constraint on seeds 1 to 4 with the sources after the area cut described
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
when a tool is missing or when any of the four clocks is absent from the timing report. Since nextpnr
is allowed to finish a failing route, the script's own check gives the verdict: seed 1 of the sources
after the read-out changes prints `$glbnet$clk_sys$TRELLIS_IO_IN: 163.2 MHz against 167.0 MHz NOT met`
and exits with 1.

The checks added with the area cut fail as follows:

| Check | How to see it fail | Message |
|---|---|---|
| record held until its copy ends | `tb/unit/net/run_tests.sh record_hold` runs the bad input, a record changed three clocks after its strobe | measurement_queue: estimator 1 changed its record before the copy ended |
| response header held while it leaves | replace `if (request_open)` in the parser's hand-over block by `if (kind == KIND_REGISTER)` and run `tb/unit/net/run_tests.sh registers`, whose stray request then rewrites the fields | register_service: response header changed as it left |
| preamble start in line with the first byte | make `out_start` in the framer one clock late (`flush_count == 3'd1`) and run `tb/unit/net/run_tests.sh arp` | rgmii_transmit: frame byte offered outside the data phase |
| one start per frame | make `out_start` last the whole FOLD state and run `tb/unit/net/run_tests.sh arp` | rgmii_transmit: frame started outside idle |
| fetch done only for a started fetch | `tb/unit/net/run_tests.sh readout_stray_done` runs the bad input, a done pulse with no fetch | readout_service: fetch done without a fetch |
| datagram held still while offered | in a copy of the sources, change the service's `if (!tx_request) begin` to `if (!tx_request \|\| reply_full) begin` and run `tb/unit/net/run_tests.sh readout_busy` | readout_service: datagram changed while it was offered |

## Not checked

The read-out runs cover seeds 1 to 3 only, and the read-out's words come from a shift register in
the wrapper, so the timing of the real read-out buffer's output into the service is not measured
here.

The static placer of the full flow did not converge on this wrapper: its block RAM overlap stayed at
16.7 % for more than ten minutes, and the run was stopped, so these runs use the heap placer. Hold
time and the routed delays of the clock-domain crossings are not checked here. The crossings of the
unit are the receive FIFO pointers (Gray code, rx and sys), the FIFO flush and link flags, and in
each bus bridge the request, acknowledge, idle and reset synchronizers, with the master's address
and data and the target's answer sampled only after their synchronized strobe. Their routed delays
belong to the full place and route. The record hold of 40 clocks is checked in simulation only, in
the unit tests and the top-level run with the real estimators, and is not part of the estimator's
written interface.

## Records read through the estimators' readers

In the image the measurement queue selected each 32-bit record word from the four estimators' held
256-bit records with an AND-OR tree, and the 1,024 record nets pulled the unit into the estimator
columns (`runs/full_run_049c7dd.md`). Each estimator now has a record reader in its own column
(`rtl/est/record_reader.sv`, outside this unit), which sends the record as eight registered words when
the queue starts it, and the queue selects one of the four registered words. The wrapper now feeds the
128 reader word bits from a shift register and folds the four read strobes into `sys_parity`.

`net_subsystem` alone now maps to 3,625 LUT4 (4,263 before), 428 CCU2C, 3,526 flip-flops, 42
TRELLIS_DPR16X4 and 6 DP16KD, and nextpnr counts 5,045 TRELLIS_COMB with the wrapper. The reader takes
the word selection into the estimator's column. The RTL of commit 9f0fbf6, seeds 1 to 4, one thread:

| Seed | sys (MHz) | rx (MHz) | corr (MHz) | sdram (MHz) | Worst sys path |
|---|---|---|---|---|---|
| 1 | 172.2 | 213.2 | 252.5 | 247.1 | parser's echo write enable into the ICMP echo's held header, 2.94 ns routing |
| 2 | 170.2 | 208.6 | 251.3 | 273.7 | the same path, 3.17 ns routing |
| 3 | 174.5 | 232.3 | 256.0 | 267.5 | the same path, 3.16 ns routing |
| 4 | 173.3 | 228.7 | 258.9 | 262.6 | framer's header step into the transmitter's output enable, 4.29 ns routing |

Every clock meets its constraint on all four seeds, sys by 3.2 to 7.5 MHz. The unit tests pass (94
runs) through a wrapper that puts four readers in front of the unit (`tb/unit/net/net_unit.sv`). The
bad input of `record_hold` now fails on the reader's check, "record_reader: record changed while it
was read", which replaced the queue's check of the whole held record.

## Front-end SPI reset beside its pins

Commit da19b61 releases the front-end SPI master's reset from a synchronizer of its own, because in a
route of the whole image the sys reset's route to the chip selects beside the front-end pins was a
worst sys path (`runs/full_run_2ef6a78.md`). The unit now maps to 3,624 LUT4, 428 CCU2C and 3,528
flip-flops. On the sources of 4fcbc16, seeds 1 to 4, one thread:

| Seed | sys (MHz) | rx (MHz) | corr (MHz) | sdram (MHz) | Worst sys path |
|---|---|---|---|---|---|
| 1 | 163.8 | 226.0 | 312.6 | 305.5 | ARP pending flag through the receive FIFO's stage flag into the register service's response status, 5.17 ns of route |
| 2 | 172.9 | 218.8 | 212.9 | 248.6 | |
| 3 | 164.8 | 236.4 | 277.9 | 286.0 | framer state through the payload length into the header sum, 4.10 ns of route |
| 4 | 172.7 | 222.6 | 239.4 | 239.9 | |

sys misses 167 MHz on seeds 1 and 3, by 3.2 and 2.2 MHz, on paths of the receive side and the framer
that the one added synchronizer does not touch, so the unit's margin again depends on its placement
(README known issue 4). The worst paths of seeds 2 and 4 were not read.

## Local reset and SPI pin registers

Commit 98c4644 releases the unit's sys reset through a synchronizer of its own, because in routes of
the whole image the supervisor's reset net reached about 2,250 reset inputs of the unit through up to
9.7 ns of route (`runs/full_run_98c4644.md`). The commit after it registers the three front-end SPI
pins once more, so that each pin leaves a register that can sit at the pin. On those sources, seeds 1
to 4, one thread, beside the full-image runs:

| Seed | sys (MHz) | rx (MHz) | corr (MHz) | sdram (MHz) | Worst sys path |
|---|---|---|---|---|---|
| 1 | 174.3 | 233.0 | 237.4 | 244.5 | receive FIFO block RAM output into the FIFO's head class, 1.76 ns of route |
| 2 | 170.9 | 222.7 | 252.0 | 223.1 | receive FIFO block RAM output into the FIFO's head class, 1.86 ns of route |
| 3 | 143.6 | 225.3 | 261.0 | 274.2 | receive FIFO block RAM at column 37, 14 columns from its logic, 2.17 ns of route and five logic levels into the head class |
| 4 | 172.4 | 228.9 | 226.6 | 250.4 | receive FIFO block RAM output into the FIFO's head class, 1.84 ns of route |

sys misses 167 MHz on seed 3, where the placer put the receive FIFO's block RAM far from its logic. The
image binds that block RAM under the receive pins, which this run does not, so the figure says more of
the out-of-context placement than of the unit, but the unit still misses its margin there (README
known issue 4).

## Register slice in front of the parser

Commit 0ad93d8 passes the received bytes from the receive FIFO to the parser through a register slice
(`rtl/common/register_slice.sv`) whose ready is a register, because in routes of the whole image the
parser's ready, which gated the FIFO's read logic and the parser's request registers, set sys on three
of four seeds (`runs/full_run_98c4644.md`). The same script on the sources of 0ad93d8, seeds 1 to 4, one
thread, beside other runs:

| Seed | sys (MHz) | rx (MHz) | corr (MHz) | sdram (MHz) | Worst sys path |
|---|---|---|---|---|---|
| 1 | 172.1 | 231.3 | 213.0 | 259.1 | parser's echo write address |
| 2 | 178.5 | 240.3 | 248.6 | 249.2 | parser's echo write address |
| 3 | 170.6 | 234.9 | 223.7 | 234.5 | framer state |
| 4 | 169.3 | 225.3 | 257.9 | 265.3 | framer state |

Every clock meets its constraint on all four seeds, sys by 2.3 to 11.5 MHz. The unit tests pass (94
checks).

## Registered parser ready and the ICMP checksum adjust

Commit c330954 loads the parser's ready from the next park flag and flush, and commit 8748fb8 gives the
parser's request fields a kept copy of that ready, because in routes of the whole image the park flag
reached the request fields late (`runs/full_run_0ad93d8.md`, `runs/full_run_c330954.md`). The same
script, seeds 1 to 4, one thread, beside other runs:

| Sources | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst sys path |
|---|---|---|---|---|---|
| c330954 | 177.1 MHz | 174.7 MHz | 169.8 MHz | 169.4 MHz | |
| 8748fb8 | 173.6 MHz | 172.7 MHz | 170.8 MHz | 166.8 MHz | seed 4: the parser's ICMP checksum register through the echo's checksum adjust, 4 LUT levels and 30 carry steps, 5.995 ns |
| 6acce4a, the two-clock adjust | 167.3 MHz | 185.8 MHz | 174.0 MHz | 171.6 MHz | |

rx, corr and sdram are met on every seed. At 8748fb8, which later commits do not change in this unit,
seed 4 misses 167 MHz by 0.2 MHz. The adjust adds the request's checksum to a constant and folds the
end-around carry, both in the clock of the hand-over. Splitting it into a sum and a fold, a clock each,
met all four seeds, and the unit tests pass with it (94 checks). Commit 6acce4a takes it in, and the
unit's sources there are those of the last row. The image with the adjust alone met sys on none of
seven converged seeds on two threads (`runs/full_run_879cc15_icmp.md`), and 6acce4a also moves the
spectrum's bank select (`runs/full_run_6acce4a.md`). The worst paths of c330954 and of the split
adjust were not read.

## Nine-word record and the unit's near paths of release 1.0

The measurement queue now copies the nine words of a format version 2 record, twelve clocks a copy, and
the datagram payload grows to 44 bytes. At the same time every network unit path that came within
0.8 ns of the sys period on an untimed route of release 1.0 (the setup listings of
`scripts/setup_paths.py` for seeds 1 to 4 and 6 to 8, described in the run record of the ripup routes of
7acba3a) was registered or shortened. Each group and its fix:

| Launch and capture in the listings | Worst slack, seed | Fix |
|---|---|---|
| SPI master's busy into its own done, busy, shift and MOSI registers, and its start into done | -0.702 ns, 7 | the flags that the registers read are set from the command at once, and the transfer starts a clock later from a copy of the command, so the flags reach no enable of the transfer |
| read-out service's reply flag into the framer's destination MAC, IP and port | -0.604 ns, 6 | the sender's addresses read from the entry RAM are registered in the service |
| register service's state into the session registers | -0.093 ns, 8 | the session compares are registered every clock, and CLASSIFY registers one flag per outcome, so each enable in DECIDE is the state and one flag |
| framer's chosen source into its output byte | -0.044 ns, 6 | the output byte is an AND-OR of one-hot lanes loaded a clock ahead |
| framer's request flags and read-out run flag into the destination registers | 0.211 ns, 4 | the destination is latched in SETUP from a choice registered with the source |
| register service's bus address into the system registers' decode | 0.314 ns, 4 | the register service keeps a copy of the address's word bits, loaded on the same clocks, for the decode alone |
| parser's ready into its position, field and hand-over enables | 0.395 ns, 8 | two more kept copies of the ready, one for the frame walk and one for the hand-over registers |
| capture's read-out buffer RAM into the read-out byte | 0.545 ns, 7 | the buffer is addressed a byte ahead and its word registered before the byte is picked |
| parser slice's byte into a parser register | 0.586 ns, 6 | the hand-over registers take the byte from the FIFO's second copy |
| receive FIFO RAM into the head's byte classes | 0.712 ns, 7 | the classes are decoded from the head copy into the register slice |
| queue's lane select into the ring word | 0.791 ns, 4 | each reader's word goes into a register cleared outside its lane, and the ring word ORs the four |
| unit reset into the read-out service | 0.792 ns, 1 | the parser and the read-out service leave reset from synchronizers of their own |

What is seen at the ports and registers is unchanged, except that a front-end SPI transfer starts and
ends one sys clock later after its command, inside the 17.4 µs that the interface gives. The register
service answers a request in the same number of clocks, and the read-out address now leads its word by
one clock more on the unit's internal buffer port.

`tb/unit/net/run_tests.sh` passed with 106 runs, every test and its bad input. It now drives the queue
from a model of the record readers that gives word k in clock k + 2 after the read strobe and a pattern
of its own in every other clock, and it runs the record tests a second time behind the estimators' own
readers. The new test `record_words` loads all four estimators in one clock, finds the strobes twelve
clocks apart and the fourth record's last word 48 clocks after the record strobe, and fails on its bad
input, a reader that drops the ninth word ("record of estimator 0 differs, last word a5000255, expected
c0c1c2c3"). A queue that copies eight words fails it too. The new test `front_end_spi` checks the word,
the chip select and the refused second command on the pins, and it passes on the SPI master before the
change as well. Each new simulation check was seen to fail once on a spoiled copy of the sources.

Two paths that the image does not list limited the unit out of context on the way, and each was
shortened: the framer's chosen source through the payload length multiplexer and the length adders (the
length is now an AND-OR of one-hot picks registered with the choice), and the PHY management master's
state into the enables of its frame and capture registers (the bit step now tests the divider's end flag
alone, which is only set while the frame shifts). A first version registered the bus address in the
system registers, which needs the address two clocks ahead of valid and failed the SPI testbench of
`tb/unit/units/run_units.sh`, whose master gives it one clock ahead as the register decoder requires.
The address copy in the register service replaced it.

The script of this record, seeds 1 to 4, one thread, before (sources of ce85c65) and after:

| Seed | sys before (MHz) | sys after (MHz) | rx after | corr after | sdram after | Worst sys path after |
|---|---|---|---|---|---|---|
| 1 | 167.2 | 193.1 | 214.0 | 234.2 | 257.8 | framer's chosen source into the frame's length registers, 0.808 ns of slack |
| 2 | 178.3 | 172.9 | 228.1 | 272.7 | 291.6 | slice's byte through five LUTs of the parser's frame checks, 0.205 ns |
| 3 | 173.4 | 176.0 | 229.1 | 280.3 | 274.3 | the same path as seed 2, 0.306 ns |
| 4 | 176.7 | 173.2 | 230.3 | 269.4 | 238.3 | register service's state through four LUTs into the enables of a session register, 0.215 ns |

```
$glbnet$clk_sys$TRELLIS_IO_IN: 172.9 MHz against 167.0 MHz met
```

Every clock meets its constraint on all four seeds, sys by 5.9 to 26.1 MHz. The worst paths are those of
`scripts/setup_paths.py` on each routed SDF with the sys period set to 5.988 ns. The intermediate
versions placed quite differently: the sources without the last two fixes reached 170.9, 151.9, 163.3
and 183.0 MHz, so the margin of a seed says more of its placement than of the change. `net_subsystem`
alone maps to 3,632 LUT4 (3,696 before), 435 CCU2C (428), 3,954 flip-flops (3,673), 42 TRELLIS_DPR16X4
and 6 DP16KD, and nextpnr counts 5,054 TRELLIS_COMB with the wrapper (5,100). The added flip-flops are the
four lane words, the read-out addresses and buffer word, the address copy, and the ready, lane and pick
copies.

Not done: no route of the whole image was made, so the near paths of the image are not checked after the
change. The slice in front of the parser still drives every parser take from one valid flip-flop and
every frame check from one byte register, which limits seeds 2 and 3 here; a kept copy of its valid
belongs to the register slice itself. The top-level testbench was not run.
