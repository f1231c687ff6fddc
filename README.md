# Aniseed heading receiver image

Aniseed is the FPGA image of a four-antenna GPS heading receiver on a Lattice LFE5U-85F, speed grade 8,
in the CABGA381 package. Four front ends deliver 2-bit I and Q at 16.368 MS/s. Twelve host-predicted
satellites per antenna are correlated at 81.84 MHz in 48 channels of seven taps, and four block estimators
at 125 MHz turn every 20 ms segment of 60 epochs into carrier phase, residual frequency and code delay,
which leave over RGMII as UDP datagrams. The host steers every channel with predictions over the same
link, so the image holds no processor. The RTL is SystemVerilog, built with Yosys (read_slang),
nextpnr-ecp5 and ecppack.

## Documents

| Document | Content |
|---|---|
| `doc/datapath.rst` | every data format and arithmetic step, which the model and the RTL share |
| `doc/interface.rst` | ports, register map, UDP services and the outcome of colliding requests |
| `doc/register_protocol.rst` | the model-checked session and replay rule |
| `doc/clocks.rst` | both PLLs, every clock, the reset plan, the sample clock monitors and every crossing |
| `doc/pins.rst` | the frozen pin and bank plan |
| `doc/floorplan.rst` | the placer's regions, the block RAM and multiplier bindings, the place and route settings and the choice of seeds |
| `doc/io_timing.rst` | the timing budget of every external interface, the assumed figures and the routed checks |
| `doc/budgets.rst` | latency, ring deadline, FIFO depths, bandwidth and resources, derived once |
| `doc/design_review.rst` | the review findings, their fixes and the tests that cover them |
| `doc/model.rst` | the bit-exact model, its scene events and its test cases |
| `runs/` | run records: out-of-context timing per unit, full runs, accuracy, the protocol model |

## Hand-off

The image is handed over with these documents, which describe it without the RTL:

| Document | What it gives you |
|---|---|
| `doc/pins.rst` | the pin and bank plan: every port with its ball, bank, VCCIO, I/O standard, direction, drive, slew and termination |
| `doc/clocks.rst` | the clock and reset plan: both PLLs, every clock and what it drives, each domain reset with its synchronizer and order, and every crossing with its bound |
| `doc/floorplan.rst` | the floorplan: regions and bindings with their reasons, the committed placement picture, the place and route settings, and how the committed seed is re-picked |
| `doc/interface.rst` | what is seen at the ports and registers, fully enough to write a testbench from, with the outcome wherever requests meet |
| `doc/io_timing.rst` | the timing budget of each external interface, with its assumed figures marked |
| `runs/release_1_0.md` | the release run of release 1.0, `make full` from a clean checkout, with each step's figure and its commit |
| `runs/full_run_e1ace0d.md` | the last `make full` of release two from a clean checkout, with each step's figure, and the committed seed picked again after it |

## Layout

| Folder | Content |
|---|---|
| `rtl/` | the image: `top/` (I/O shell, core, supervisor), `corr/`, `est/`, `net/`, `common/` |
| `constraints/` | the LPF, the port plan and the frozen pin-plan hash |
| `flow/` | file lists, the synthesis script, lint waivers, testbench rules |
| `model/` | the bit-exact model in Python and NumPy, and the case generator |
| `proto/` | the Murphi model of the register protocol |
| `tb/` | the top-level testbench (`tb/top/`), the unit testbenches (`tb/unit/`) and the I/O shell run (`tb/shell/`) |
| `tests/` | model tests, case definitions (`tests/cases/`), the planted-fault table |
| `scripts/` | pin, flow and crossing checks, the planted-fault runner, table generators |

## Building and testing

The test command is

```
make ci
```

`.ci/run` installs what is missing and calls it. It lints the RTL, checks the flow settings, the pin
plan and the kept register copies, runs the model's tests, the unit testbenches and the short top-level
testbench run, synthesizes the whole design, packs it for the LFE5U-85F CABGA381 with
`nextpnr-ecp5 --pack-only` and checks that every resource fits (`scripts/fit_check.py`), and runs the
planted faults. It took 593 s on a clean clone of commit b57214f and 736 s on one of fc0381e, with no
other job on the machine, 638 s on a clean clone of aa14685 beside the place and route and netlist runs
of e1ace0d, 411 s on a clean clone of c24b8c2 beside that commit's `make full`, and 1,456 s on a clean
clone of e1ace0d while its `make full` kept the machine loaded.

Place and route of the whole image takes about 11 minutes of placement and 10 to 25 minutes of routing a
seed, so it runs with the full-size steps, outside CI:

```
make full
```

which runs, side by side (`make -j8`):

| Step | Target | What it checks |
|---|---|---|
| lint, flow settings, pins, copies, model | `lint flow-check pins copies test-model` | as in CI |
| whole-case model tests | `test-model-all` | the six case generator tests that CI skips (`MODEL_ALL_CASES=1`), failing on a skip |
| unit testbenches, fit, planted faults | `unit fit mutants` | as in CI |
| top-level testbench | `tb-full tb-negative` | every case bit-exact against the model, each check failing on its spoiled input |
| full-size capture | `tb-capture-full` | 2^24 words stored, wrapped and read back |
| line coverage | `coverage` | Verilator line coverage of the RTL over every case of `tb-full`, against 90 % |
| four-state run | `tb-xcheck` | Icarus from power-up through a register session to the first measurement datagram, no X or Z on a control output or handshake after its reset's release |
| netlist smoke test | `netlist-smoke` | the `smoke` and `access_at_reset` cases on the netlist that nextpnr reads, with Yosys's ECP5 cell models |
| spoiled netlist | `netlist-spoiled` | beside the smoke test, the smoke case on a copy of the netlist with one LUT inverted, which must fail on a record |
| netlist equivalence | `netlist-equiv` | the netlist that nextpnr reads against the one Yosys wrote, with Yosys's equivalence commands |
| I/O shell | `shell` | the I/O shell placed and routed alone around a core stand-in with the real snapshot unit |
| release place and route | `pack usage timing hold crossings io-timing` | the committed seed, 4: bitstream, cells per unit and placement picture, clocks, hold, crossings (with the loads of every reset synchronizer) and the I/O paths on the routed SDF |
| seeds | `survey` | seeds 2, 7 and 8 (the side seeds) and 1, 3, 5 and 6, each routed and checked the same way; the committed seed and at least one side seed must meet every clock, hold and crossing bound |

The placer is nextpnr's heap placer with the floorplan of `flow/floorplan.py` (`doc/floorplan.rst`). The
placed netlist is then routed by router2, timing driven and with its timing-driven ripup
(`--tmg-ripup`), which routes every arc that misses its slack again until none does, with the clock
targets of `flow/clocks.py`, and with a bounding-box margin of eight tiles and a slower growth of the
present congestion weight that `flow/route_settings.py` writes into the placed netlist, on one thread.
`scripts/seed_route.py` stops a route whose overuse has set no new low for 60 iterations, where at an
overuse of 0 a new lowest count of arcs below their slack also counts as a new low.
`scripts/setup_paths.py` lists the setup slack of every endpoint of a routed SDF, grouped by launching
and capturing register. nextpnr reports no hold analysis for this device, so `scripts/hold_check.py` checks hold,
with the skew of each clock that `flow/clock_skew.py` sums from the pips of its routed global network,
`scripts/crossing_paths.py` every clock crossing path in the routed SDF, and `scripts/io_timing.py` the
half-cycle SDRAM read capture, the DQ output enables and the RGMII paths. `make model` runs the Murphi
protocol model (it installs the Debian package `rumur` when missing). Build products go to `build/`,
and every stage is redone when the content of its inputs changes. nextpnr runs without
`--timing-allow-fail`, so the route of the committed seed fails when it misses a clock target. Another
seed's route may stop on a missed target or a stall, and `scripts/seed_summary.py` reports it in
`build/survey.md` (`make seeds` routes the side seeds only, into `build/seeds.md`). The side seeds 2, 7
and 8 were chosen from eight seeds of commit 6acce4a routed on two threads (`runs/full_run_6acce4a.md`).
`make -k full` still runs every other step and report when one fails.

You need Yosys with read_slang built in, nextpnr-ecp5 0.11 or later, ecppack and the Trellis
database, Verilator 5, Icarus Verilog 12 or later, and Python 3.11 with NumPy and pytest.

## Status

Release 1.0 is commit f1752d9 (`runs/release_1_0.md`). Release two is in main but not released. It adds
a C/N0 estimate and a cycle-slip flag to every record, in record format version 2 (below), on the pins
and clock targets of release 1.0. Commit e1ace0d synchronizes PLL 1's lock loss and the corr running
status behind their reset catches and checks the loads of every reset synchronizer on the route, which
changed the netlist. `make -k full` of e1ace0d ran on a clean clone with an empty build folder
(`runs/full_run_e1ace0d.md`): its committed seed 5 stalled one overused wire short of a route, so
83966c1 takes seed 4, whose committed-seed steps (place and route, clocks, hold, crossings, I/O timing,
bitstream, usage) pass at 83966c1. The make full's four-state run and one coverage case stopped at wall
limits under load, its netlist smoke test failed through a stale probe of the netlist bench (fixed in
aa14685) and did not finish, and its spoiled netlist and seed survey did not run. On a clean clone of
066e48b, whose netlist is that of e1ace0d, coverage and the netlist smoke test passed, the four-state
run passed with the longer wall limit of b29139e after timing out at the old one, the spoiled netlist's
steps, run by hand with four model threads, failed the smoke case as they must, the survey check, run
by hand, passed, and seed 6, still routing when seed 4 was taken, stalled. So every step of the
sign-off has passed on this netlist, across three runs, two of the steps by hand, and not in one
`make full`. Commit 7143bef changes only a simulation check of the read-out port and adds its unit
bench, and its synthesized netlists are byte for byte those of e1ace0d, so the route of seed 4 and the
sign-off stand for it (`runs/full_run_e1ace0d.md`, The read-out port's raise check at 7143bef). The
figures below come from the make full of e1ace0d unless an item names another commit or record; figures
of release 1.0 name it.

### Record format version 2

Release two sends 36-byte records with format version 2 in byte 0 (`doc/datapath.rst`, Record). Bytes 0
to 31 keep every version 1 field in place. Bytes 32 and 33 carry the C/N0 estimate (unsigned, 2^-8
dB-Hz), and bytes 34 and 35 the phase residual of the slip test (signed, 2^-16 cycle). The measurement
datagram grows to 44 bytes of payload and its frame to 90 bytes. Three flag bits are new, and a host
that builds continuous carrier phase must act on them:

| Flag bit | Name | What the host does |
|---|---|---|
| 8 | slip | Do not trust the unwrap of the residual phase from the last record of the channel. Start a new phase arc, or repair the cycle count from other data. |
| 9 | continuity lost | The record does not follow the last one (first record after an arming or re-arming, after a corr or sys reset, or after an invalid record), and no slip test was made. Start a new phase arc. |
| 10 | C/N0 range | The C/N0 estimate sits at its floor (0) or ceiling (65,535) and carries no value. |

A host that misses a record of a channel (a gap in the frame sequence number, a step of
`MEASUREMENT_DROPS` or a lost datagram) must treat that channel's next record as continuity lost,
whatever its flags say, because the estimator tested it against the record that the host did not get.
The estimate is the C/N0 that the peak tap sees, so it includes the losses of the 2-bit quantizer, the
carrier table and the tap offset, and reads 1.2 to 2.2 dB below the input C/N0 from 30 to 55 dB-Hz
(`runs/accuracy.md`).

Met:
- The bit-exact model reaches 0.179 Hz, 2.05 degrees and 0.286 samples RMS at 45 dB-Hz, within 5 % of the
  Cramer-Rao bound, with under 0.01 dB of fixed-point power loss (`runs/accuracy.md`).
- The bit-exact model's C/N0 estimate lies within ±0.21 dB of the effective C/N0 with an RMS of 0.65 to
  0.81 dB from 35 to 50 dB-Hz on clean streams, and on streams with F updates of up to 50 Hz from 35 to
  45 dB-Hz (`runs/accuracy.md`, at 1cba09d). The 50 dB-Hz figure with updates misses (known issue 34).
- The slip flag raises no false flag on 6,660 clean records and 3,552 records of streams with F updates
  at 30, 35 and 45 dB-Hz, and flags 600 of the 611 events that broke the host's unwrap: 167 of 178
  half-cycle steps, 234 of 234 wrong bit signs and 199 of 199 frequency jumps of 50 Hz (`runs/accuracy.md`).
- Every clock, hold and crossing bound on the committed seed, 4, and on side seeds 2 and 7: corr 89.30,
  95.57 and 91.72 MHz against 81.84 MHz, sys 130.21, 136.63 and 126.81 MHz against 125 MHz, sdram
  113.80, 113.33 and 110.10 MHz against 100 MHz, hold met on 135,302 endpoints (worst 0.058 ns) and 387
  crossing paths within their bounds, with no reset synchronizer output read as data. The committed
  seed keeps 4.2 % on sys and 9.1 % on corr, against the goal of 2 %. Five of eight seeds converge,
  against the goal of five, and four meet every clock.
- The top-level testbench passes 48 of its 49 cases bit-exactly against the model of format version 2,
  with a worst latency of 366.2 µs from last epoch to frame against 0.5 ms while the capture read-out
  runs at full rate, and lists `carrier_step_slip` as a miss (known issue 35). Each of its 31 checks
  fails on its spoiled input (`runs/tb_full.md` for c24b8c2, `runs/full_run_e1ace0d.md` for e1ace0d).
- The four estimators take 24,854 logic cells, 48 block RAMs and 88 multipliers on the committed seed's
  placement of 83966c1, against 23,308, 48 and 88 at release 1.0 and the limit of 25,639 logic cells (`doc/budgets.rst`,
  Release two baseline).
- The full-size capture of 2^24 words wraps and reads back without a difference, at 32.74 MB/s sustained,
  81.9 % SDRAM efficiency against the 70 % of the budget.
- The capture read-out reaches the link's rate, 115.7 MB/s, with a host that sends each next request
  50 µs late (`readout_late_host`, design review row DR-26).
- The 49 top-level cases cover 97.9 % of the RTL's lines (5,512 of 5,630) at 066e48b against the 90 % of
  the sign-off, with the exclusions of `runs/coverage.md`.
- The smoke case passes bit-exactly on the synthesized netlist that nextpnr reads, simulated with Yosys's
  ECP5 cell models and the bench's models of the other cells (1,245 checks), and so does the
  access-at-reset case (28 checks), at 066e48b. With one LUT of estimator 0's CORDIC inverted, the smoke
  case fails on 14 of estimator 0's record checks (`runs/netlist_smoke.md`).
- The netlist that nextpnr reads is proved equivalent to the one Yosys wrote (113,912 pairs).
- The four-state run under Icarus goes from power-up through a register session to the first measurement
  datagrams with no X or Z on any of its probes after each one's reset release, 210 checks
  (`runs/tb_xcheck.md`), in 4,411 s at 066e48b.
- The SDRAM half-cycle read capture and the DQ output enables meet their budgets on the routed SDF of the
  committed seed, 2.229 ns against 5 ns and 2.874 ns against 3.0 ns, and the RGMII receive window at 45
  taps keeps 0.745 ns of setup and 0.753 ns of hold on the assumed figures (known issue 10).
- The register session rule passes its Murphi model, and the old replay rule fails it (`runs/murphi.md`).
- The pin plan places every port on its site and is frozen (`runs/pinplan.md`). Every unit of the
  requirements' table is built, and the image uses the whole pin plan. The pin, clock, floorplan and
  interface documents of the hand-off are written.
- Out of context every unit meets its one-third margin: the block estimator 184.7 to 195.7 MHz against
  167 MHz and the corr register slave 126.7 to 133.2 MHz against 109 MHz at commit 3a9f4ad
  (`runs/ooc_estimator.md`, `runs/ooc_corr_registers.md`), the network unit 172.9 to 193.1 MHz on seeds
  1 to 4 in release two (`runs/ooc_net.md`), the FFT 194.3 to 194.6 MHz against 167 MHz, the predictor
  bank 133.3 to 139.7 MHz, the front-end statistics 141.6 to 148.2 MHz and the SDRAM snapshot 145.3 to
  149.5 MHz at commit 8748fb8, the correlator engine 120.7 to 125.8 MHz and the PPS unit 149 to 161 MHz
  against 109 MHz, and the SPI master 225 to 248 MHz against 167 MHz (`runs/ooc_*.md`).
- The I/O shell routes around a core stand-in with the real snapshot unit (`runs/io_shell.md`).
- Every simulation assertion added since commit c330954 fails on a spoiled copy (`runs/assertion_spoils.md`).
- Twenty-three planted faults are drawn; the `make full` of e1ace0d catches 17, two are equivalent and four lost
  their line to later changes (`runs/mutants.md`).
- Every output of a reset synchronizer reaches only asynchronous set and reset pins, PLL 1's reset,
  two-flop synchronizers and the data or enable pins of flops that the same output resets, on every
  converged route of e1ace0d; the same check fails on 190 pins of the
  route of the commit before (`runs/full_run_e1ace0d.md`, known issue 41).
- CI passed in 593 s on a clean clone of commit b57214f, whose synthesized netlist is that of the runs
  above, with no other job on the machine.

Open:
- Release 2.0 is not made. No single `make full` has passed on the netlist of e1ace0d: its steps passed
  across the make full of e1ace0d, the committed-seed steps of 83966c1 and the runs again of 066e48b
  (`runs/full_run_e1ace0d.md`). The longer wall limits and the spoiled netlist beside the smoke test
  (known issue 42) have not run inside a `make full`.
- Timing margin on the full device depends on the seed (known issues 1 and 37): seeds 1 and 7 converge
  at 126.79 and 126.81 MHz on sys, and seed 3 converges and misses sys at 124.60 MHz.
- Route convergence (known issue 2). Seeds 5, 6 and 8 stall, side seed 8 among them.
- The slip flag misses the half-cycle step of `carrier_step_slip` (known issue 35), and the C/N0
  estimate misses its RMS target at 50 dB-Hz with updates (known issue 34).
- Resources: 63,409 logic cells (75.8 %), 49,110 flip-flops, 185 block RAMs and 88 multipliers,
  against the requirements' estimate of 55,000 LUTs and 136 block RAMs (known issue 3).

## Known issues

1. Release two meets every clock with margin on its committed seed, 4: sys 130.21 MHz and corr 89.30 MHz
   against 125 and 81.84 MHz, and side seeds 2 and 7 reach sys 136.63 and 126.81 MHz and corr 95.57 and
   91.72 MHz (`runs/full_run_e1ace0d.md`). The margin is the placement's and the route's, not a bound:
   router2's timing-driven ripup (`--tmg-ripup`) routes every arc that misses its slack again until
   none does, so a route that converges near the target ends just inside it, as seeds 1 and 7 do (sys
   126.79 and 126.81 MHz), and seed 3 converged and missed sys at 124.60 MHz (known issue 37). On the
   netlist of c24b8c2, before the synchronizers of e1ace0d, seed 5 reached sys 130.72 MHz and six of
   eight seeds met (`runs/full_run_c24b8c2.md`). Release
   1.0 kept 0.01 to 0.23 ns of sys slack on its converged seeds (`runs/release_1_0.md`). The paths that
   ended the routes of 9e5ea8f were shortened in 3a9f4ad (the corr register slave's read,
   start and PPS write paths, the divider's step and the numerator increment,
   `runs/ooc_corr_registers.md`, `runs/ooc_estimator.md`); the untimed routes of release 1.0 missed
   sys through single nets of 2 to 5 ns sent around congestion (`runs/full_run_7acba3a_ripup.md`), and
   the paths of known issue 38 were left as they were. A netlist change can still turn a converged seed
   into a stall rather than a miss. The rounds of registered paths that led here:
   `runs/full_run_2ef6a78.md`, `runs/full_run_da19b61.md`, `runs/full_run_2475e6d.md`,
   `runs/full_run_4fcbc16.md`, `runs/full_run_98c4644.md`, `runs/full_run_0ad93d8.md`,
   `runs/full_run_c330954.md`, `runs/full_run_8748fb8.md`, `runs/full_run_879cc15.md`,
   `runs/full_run_879cc15_icmp.md`, `runs/full_run_9e5ea8f.md`, `runs/full_run_3a9f4ad.md`.
2. Release two at e1ace0d: five of eight seeds converge; seed 5 stalls one overused wire short (lowest 1
   at iteration 107, stopped at 167), seed 8 stalls (lowest 464 at iteration 52, stopped at 112), and
   seed 6 stalls (lowest 2,227 at iteration 40, stopped at 100; it ended after seed 4 was taken, when
   its placement was routed again at 066e48b) (`runs/full_run_e1ace0d.md`). On the netlist of c24b8c2
   seven of eight converged and seed 1 stalled (`runs/full_run_c24b8c2.md`). Where the stalled seeds are congested was not mapped. With
   the netlist of 9e5ea8f four of eight converged, seed 6 was stopped at overuse 0 (known issue 37) and
   seeds 5, 7 and 8 stalled (`runs/full_run_8a8d75e.md`, `runs/full_run_9e5ea8f.md`), in the third
   estimator's lower rows, below the network unit. Release 1.0: with the ripup, five of eight seeds
   converged and seeds 4, 6 and 8 stalled, where one of eight had stalled for 7acba3a. Without it, the
   route converged on seven of eight seeds of 74cfe00 on one thread and of 6acce4a on two threads, five
   of six of 879cc15, four of six of 8748fb8, six of six of c330954 and three of four of 0ad93d8. Seed 5
   stalled on every route of the two netlists before release 1.0 and converges at c24b8c2.
   `scripts/seed_route.py` stops a route 60 iterations after its lowest overuse. The routes that stall
   come within 19 to 449 overused wires between iterations 54 and 117 and then climb. Before the
   floorplan bound every engine's four block RAMs side by side, in a checkerboard over the correlator
   region, and the network unit's and snapshot's block RAMs beside their pins, no route of the image with
   every unit in had converged (`runs/full_run_9f0fbf6.md`). A one-hot read select in the corr register
   slave stopped three of four routes of 718995d, and binding the corr registers' shadow store beside the
   registers stopped half the routes of two netlists (`runs/full_run_0ad93d8.md`,
   `runs/full_run_4fcbc16.md`). Router2 heatmaps of other routes of the same placements put the stall in
   the third estimator's columns around ring 2, where the unbound snapshot control is placed
   (`runs/congestion_f1752d9.md`). The
   route settings of `flow/route_settings.py` (bounding-box margin 8, present congestion step 0.5) were
   chosen before the bindings and were not tried again since.
3. The design uses more of the device than the requirements' estimate, and release two more again:
   63,409 logic cells and 49,110 flip-flops at e1ace0d (`runs/full_run_e1ace0d.md`), 63,377 and 49,105 at
   c24b8c2 (`runs/full_run_c24b8c2.md`), against 63,357 and
   48,728 at 9e5ea8f before the register slave's DECODE-stage values and the divider's two-clock steps
   (`runs/full_run_9e5ea8f.md`), the ring read's AND-OR taking 1,161 LUTs more and 2,448 flip-flops fewer
   than the word registers of ec58dff (62,216 and 51,176, `runs/full_run_ec58dff.md`).
   At release 1.0 it took 60,125 logic cells against
   55,000 LUTs and 185 block RAMs against 136 at commit 4fcbc16. Per unit, from the seed 4 placement
   (`runs/full_run_4fcbc16.md`), the network unit takes 4,783 logic cells against 3,000, the predictors
   and corr registers 5,719 against 4,800, the engines 17,987 against 17,000 with 40 block RAMs against
   10, the history rings with the ring writer and event FIFOs 1,857 against 1,200, the SDRAM snapshot
   2,367 against 2,000, and the PPS unit with the clock supervisor 910 against 600. The estimators take
   23,015 against 24,000, with 48 block RAMs against 40, and now hold the record readers and a register
   slice for their events. Block RAMs stand in for logic cells wherever a memory allows it: a distributed
   RAM of 16 by 4 bits takes six logic cells, and the image still holds 1,777 of them, 1,400 in the
   engines' sums and tap columns, which every clock reads and writes at full width. nextpnr adds 754
   carry feed-in and feed-out cells (1,508 logic cells). Out of context the PPS unit alone takes 737 LUTs
   (`runs/ooc_frontend.md`), because its 48-bit stamps and compares are wider than the estimate assumed.
4. Out of context the network unit's sys clock reaches 193.1, 172.9, 176.0 and 173.2 MHz on seeds 1 to 4
   against 167 MHz after release two registered its near paths, where it reached 167.2 to 178.3 MHz
   before. Intermediate versions swung by up to 15 MHz a seed, and each change of the unit has moved its
   limiting path, so its margin depends on placement (`runs/ooc_net.md`).
5. The FFT computes only frames whose inputs 60 to 511 are zero, as the estimator always gives it. A
   nonzero input there stops the simulation, but in hardware it would give wrong bins without a flag.
   The twiddle multipliers no longer clamp, because no product of such a frame reaches the clamp. That
   bound is argued by hand and checked in simulation, not proved, and the planted asymmetric-clamp fault
   of the FFT reference can no longer be shown failing with such frames.
6. The register copies that bound the fan-out in the correlator engines, the predictor bank and the
   sample capture are kept by `(* keep *)`, and `scripts/check_copies.py` counts them in CI (1,150, 51
   and 120), with the post-processing's start and capture strobe copies and the history rings' address
   copies (16 and 280). Release two made the CORDIC's shifter serial, which took its iteration copies. Simulation assertions check every clock that each copy of the sample phase and running flag
   equals its original, that each engine's address and enable copies of its RAM columns equal those of
   the first column, and that the predictor bank's registered enables follow the phase. The engines'
   read-address copies differ by column by design and are covered only by the bit-exact cases. The
   copies' effect on the routed delays has not been measured.
7. The predictor ring stands still in the first sample period after the stream starts, so a commit or
   status read waiting then is taken one sample later. A reset of the sample side alone would shift the
   ring's turns; the clock supervisor never resets it alone.
8. The read-out service answers a request whose later datagram would start at or past the end of the
   buffer with not stored, so the host splits reads at the end of the buffer. Bad request and busy share
   one waiting reply, and a request that needs one while it waits is dropped without an answer. ICMP
   echo and ARP replies wait behind up to 16 read-out datagrams, about 142 µs, and both bounds are
   tested in the network unit's testbench.
9. Design-review rows left without a full test (`doc/design_review.rst`). The PPS compares across the 48-bit wrap
   (DR-30) and the latched high halves of the PPS counts (DR-31) are tested in unit testbenches with a
   preset sample count. The top level can now preset it in simulation (`+sample_count_start`, which only
   the `arming_wrap` case uses), but no top-level case runs the PPS across the wrap. A capture FIFO
   overflow is tested in the SDRAM controller's unit testbench only. A single missing sample clock edge
   (DR-1) now has its own top-level case, `clock_missing_edge`, beside `clock_glitch`, which adds one. The late rule of an update set exactly 2^15 segments away
   follows the RTL's sign-bit compare, which the top-level case `slot_commit_timing` now checks.
10. The RGMII receive data pass a DELAYG of 45 taps, which centres the receive window at the middle of the
    assumed insertion delay (0.75 ns of setup and of hold there). No ECP5 document at hand gives the tap
    step, so 25 ps is assumed, and the capture window of `doc/io_timing.rst` (positive margins for an
    insertion delay of 0.43 to 1.93 ns) rests on it and on assumed PHY and board figures. The routed SDF of the whole image, like that of the I/O
    shell, gives every global clock pin and every pad a delay of zero or a fixed default of nextpnr
    (`runs/io_timing_full.md`), so the clock insertion delay of RXC and of the sdram clock cannot be
    taken from the tool, and the read capture window of the SDRAM rests on the same assumed figures.
    Release 1.0 keeps 49 taps. Release two takes 45, and on the routed SDF of seed 4 of 83966c1 the window keeps
    0.745 ns of setup and 0.753 ns of hold, centred to 8 ps on the same assumed figures
    (`runs/full_run_e1ace0d.md`). On that route the DQ output enables keep only 0.126 ns of their 3.0 ns
    budget (`sdram_dq[10]`), where seed 5 of c24b8c2 kept 0.494 ns.
11. The PHY part is not named, so the MDIO start-up reads and writes only clause 22 registers, and the
    image assumes the PHY's straps of `doc/interface.rst`: address 1, the PHY's receive delay on and its
    transmit delay off. A PHY strapped otherwise fails the receive or transmit timing.
12. The front-end part is not named, so the SPI mode, word length and clock rate are assumed
    (`doc/interface.rst`). The SPI target model of the testbench checks the waveform against those
    assumed figures only.
13. The corr register slave resets the shadow sets on a corr reset, where the architecture kept stored
    predictions. After a restart the host writes the predictions again.
14. The 36-bit ring and spectrum RAMs rely on nextpnr's mapping of a 36-bit DP16KD to the
    pseudo-dual-port mode. The bit order of that mode is not checked on hardware.
15. The PLL loop filter settings are the values of the Trellis PLL calculator, not derived for these
    dividers, and no lock has been seen on hardware.
16. The smoke test on the synthesized netlist (`make netlist-smoke`) runs the `smoke` and
    `access_at_reset` cases only. Yosys installs no simulation model for DP16KD, MULT18X18D, EHXPLLL,
    DCCA, IDDRX1F, ODDRX1F and DELAYG, so the bench models them (`tb/netlist/bench_cells.sv`), and these
    seven cell types are checked against nothing but the bench. The reset cases read signals that keep
    no net name after synthesis and do not run on the netlist (`runs/netlist_smoke.md`). Line coverage
    (`make coverage`) counts a line covered when any instance runs it, counts no condition or toggle,
    never counts a case arm or `if` body that is only a `return` on Verilator 5.046 (11 lines), and
    counts the engines' and event FIFOs' unread overflow flags, which no legal input sets
    (`runs/coverage.md`). The estimator's unit testbench does not run under Icarus, so its hold checks
    have fired only in Verilator.
17. Records after a corr restart whose windows reach ring epochs of the earlier run are compared only in
    their identity, timestamp and flag fields, because the model starts from an empty ring.
18. The drifting-clock cases exercise the crossings only: their data is identical to the cases without
    drift.
19. `.ci/run` installs Debian's packages for a missing tool, but Debian's Yosys lacks read_slang, so CI
    needs a machine that has the tools this one has.
20. The planted faults M2 and M12 are equivalent (`runs/mutants.md`), shown by argument. M2's induction
    proof did not finish.
21. Six model tests that generate a whole case run in `make full` only (`make test-model-all`), not in
    CI, which generates only the cases of the short top-level run.
22. nextpnr's timing and SDF give every global clock pin a delay of zero. `flow/clock_skew.py` sums the
    device data's pip delays along each routed global network from every clock pin back to its buffer,
    and the hold check subtracts that spread where it exceeds the stated 0.2 ns, and 0.2 ns otherwise.
    nextpnr's model of this device holds no delay for the global network's wires, so the pip figures
    (0.084 ns for the PLL clocks and rx, 0.200 ns for fe_clk on every route so far) are not the data
    sheet's skew, and the stated 0.2 ns is an assumption, not a bound from device data. The SDF does not describe the
    distributed RAM path from write clock to read data or the input capture of the I/O cells, so neither
    check covers them. It also times the read-side reset of the pseudo-dual-port ring RAMs against the
    write clock, which shows up as sys to corr crossing paths.
23. The capture FIFO's Gray pointers cross between corr and sdram through a `sync_bit` per bit, so
    `scripts/crossing_paths.py` lists them as synchronizer inputs and bounds neither their delay nor
    the skew between their bits. The corr reset's release travels on a global line, which nextpnr models
    with no wire delay, so no check bounds it against the corr period either (`doc/clocks.rst`).
24. The netlist that nextpnr reads is not the one Yosys wrote: unread carry outputs are disconnected
    (`flow/trim_carry_outputs.py`), carry chains with a constant 0 carry input and a free last half move
    up by one half behind a half whose LUT is 0 (`flow/fold_carry_inputs.py`), and a DCCA is put in front
    of the corr reset's flip-flop inputs (`flow/global_resets.py`). `make netlist-equiv` proves the
    netlist that nextpnr reads equivalent to the one Yosys wrote with Yosys's equivalence commands, with
    LUT4 and CCU2C from Yosys's own models and the DCCA taken as an AND of its clock and enable
    (`runs/netlist_equiv.md`). The proof pairs cells and nets by name, so it trusts Yosys's CCU2C model and
    says nothing of nextpnr's packing or of hardware. The fold relies on a half whose LUT is 0 passing on
    a carry of 0 whatever its slice's carry input is, as nextpnr's own feed-in cells do. Each module is mapped by Yosys on its own and the netlist is flattened
    afterwards, so cell names follow the hierarchy of the RTL, where the flat synthesis of earlier records
    named cells after the nets they drive.
25. The front-end statistics case simulates a whole second at the top level and takes 17 to 40 minutes,
    depending on the load of the machine, so it runs in `make full` only. The first statistics interval after a corr reset is the reset value
    of `STATS_INTERVAL`, one second, until the host writes another.
26. Each ring registers its writes in its own column a clock after the ring writer sends them, and each
    event FIFO holds its push for the same clock, so an event still follows the last ring write of the
    epochs that it announces. A simulation assertion in `corr_subsystem` checks that order on every event
    for the last epoch of its window, which stands for the window because a channel writes in order
    (`runs/assertion_spoils.md`). It is not a proof over every input.
27. The spectrum's peak search compares registered copies of the power and its capture registers the
    selected word, so the capture after each channel needs twelve idle cycles of the feed's capture gap
    of thirteen, one to spare. The estimator's unit cases pass with a gap of twelve and fail with eleven
    (`tb/unit/est/run_est.py --capture-gap`), where the testbench's record compare reports it.
28. `flow/clock_skew.py` runs inside nextpnr on a routed netlist, so no CI test runs it. Its output format
    and the hold check's reading of it are tested (`tests/test_flow_scripts.py`), and it was run on the
    routes of commits 2ef6a78, 2475e6d and 4fcbc16.
29. The floorplan leaves the corr registers' shadow store unbound, and the placer puts it away from the
    registers (column 28 against their 37 in the one recorded case). Binding it beside them, with an event FIFO or an engine moved to make
    room, met corr on both converged seeds of commit 4fcbc16 and on one of three converged routes of an
    earlier netlist of 98c4644, but stopped half the routes from converging on both, so it was not kept
    (`runs/full_run_4fcbc16.md`, `runs/full_run_98c4644.md`).
30. Behaviours of the RTL that `doc/interface.rst` states as they are, and that a later change may want
    otherwise: a PPS start that takes over within a width of the pulse before it, or an enable whose
    start comes while a pulse is still high after a disable, joins the two pulses into one; `led` bit 1
    and `STATUS` bit 3 latch the first good frame and are no link indicator (`PHY_STATUS` bit 1 is);
    `SET_STATUS` result code 0 is never read; a register datagram shorter than 16 bytes of payload or with
    a wrong magic gets no response; an ICMP echo request's checksum is not checked; after 2^32 - 1
    executed requests in one session a retry of request 0 gets bad sequence; a frame already on the pins
    when the rx reset is released is received if the release falls in its preamble. Only the first of
    them is covered by a directed test. Release two made the 256-sample arming rule wrap-safe (an arming
    is pending when `(L - n) mod 2^48` lies in 256 to 2^47 - 1, tested by `arming_wrap` and the corr
    register unit tests), and refuses a `PPS_OUT_WIDTH` or `PPS_OUT_PERIOD` write that would keep `pps_out`
    high while it runs (`pps_width_period`).
31. The nine 2.5 V output and bidirectional pins carry no DRIVE in the LPF, and the device database gives
    no strength for their default, so their drive must be measured on the board (`doc/pins.rst`).
32. The bench of the four-state run (`make tb-xcheck`) shortens the PHY reset and settle counts by
    `defparam` and starts from a power-on count of 64, probes 104 signals at rising edges only, and runs
    one segment with no read-out, ICMP, ARP, PPS input, blanking or reset of one domain alone
    (`runs/tb_xcheck.md`). The ring read data, the record words and the read-out buffer data have no
    valid of their own and are not probed.
33. Release two's closure rests on a committed seed re-picked from the routes of one netlist. Two
    changes made release two's netlist routable (`runs/full_run_8a8d75e.md`): the ring RAMs read through
    their own output registers, and estimator regions eight columns wider. With them the `make full` of
    9e5ea8f met every bound on side seed 2 only, and its committed seed 1 missed corr at 81.44 MHz through
    the corr register slave's read data (`runs/full_run_9e5ea8f.md`). Commit 3a9f4ad shortened that path
    and the estimator's divide paths, and its `make full` routed all eight seeds: seeds 3 to 8 met every
    clock, hold and crossing bound, seed 2 missed sys and the committed seed 1 stalled
    (`runs/full_run_3a9f4ad.md`). With all eight reported, seed 5 became the committed seed, and the
    `make full` of c24b8c2 routed the same placements to the same routes (`runs/full_run_c24b8c2.md`).
    The synchronizers of e1ace0d changed the netlist, and seed 5 then stalled one overused wire short;
    seed 4 was taken with seven of eight seeds reported and seed 6 still routing (it stalled, as its route
    again at 066e48b showed), and its committed-seed steps pass at 83966c1 (`runs/full_run_e1ace0d.md`).
    Any change of the netlist moves every placement, so the committed seed may have to be picked again
    (`doc/floorplan.rst`, Re-picking the seed).
34. The C/N0 estimate misses its target on streams with update sets at 50 dB-Hz: a bias of -0.57 dB and
    an RMS of 1.03 dB against the effective figure, where the target is at most 1 dB RMS. The loss grows
    with C/N0 (-0.53 dB clean and -1.05 dB with updates at 55 dB-Hz, which is only reported) and is
    larger on streams below 600 Hz of Doppler, and its cause is not established. When F changes between
    two segments of a window, the wipe leaves a phase step of half an epoch times the change (0.025
    cycle at 50 Hz), which an unrecorded trial showed to be a small part of it (`runs/accuracy.md`).
35. The slip flag misses some events. The top-level case `carrier_step_slip` is a listed miss: a half-cycle
    step breaks one channel's unwrap and none of its four records is flagged (`runs/tb_full.md`). Over the
    model's streams 600 of the 611 events that broke the unwrap are flagged, but only 570 of the 895
    records with an unwrap error, because the flag often lands on the record after the broken one, and
    25 Hz frequency jumps, which break no unwrap, raise flags on 163 to 183 intact records per level.
    The thresholds were chosen from the model's synthetic streams, which have no front-end filter.
36. A corr reset that begins after a channel's slip entry has been read and before its record is written
    lets that record report continuity. It writes its entry invalid, so the next record is continuity
    lost, but the model does not cover the case.
37. A converged route can still miss a clock: a heatmap route of seed 6 of release 1.0 converged with no
    overused wire and no arc below its slack in the router and missed sys by 0.09 ns in nextpnr's final
    timing, and so did routes of release two (seeds 2 and 4 by hand, at sys 123.92 and corr 81.49 MHz,
    and seeds 1 and 3 of the `make full` of 9e5ea8f). The same route went 71 iterations without a new low before it converged, so
    `scripts/seed_route.py`'s stall rule of 60 iterations would have stopped it (`doc/floorplan.rst`).
    The rule counts only overused wires: it stopped seed 6 of the `make full` of 9e5ea8f at iteration
    279, 63 iterations after its overuse had reached 0, while the same 46 arcs stayed below their slack
    in every one of those iterations, so that route had stalled on timing, but the rule would have stopped
    a route that was still lowering those arcs at overuse 0 in the same way; after that run a new lowest
    count of those arcs at overuse 0 counts as progress (`tests/test_flow_scripts.py`); the runs of
    3a9f4ad and c24b8c2 ran with that rule and stopped no route at overuse 0. Routes of `make full`
    repeat: the two runs of the same netlist, 3a9f4ad and c24b8c2, gave byte-identical placed and routed
    netlists on all seven seeds that converged and the same iteration trace on the stalled one, seed 5
    among them, which the first run routed as a survey seed in `build/seed5` and the second as the
    committed seed in `build/pnr`. At e1ace0d seed 5 gave the same stall trace in both folders, and
    seed 4 the same clocks as a survey seed and as the committed seed.
    Routes made by hand did not repeat those of `make full`: the placed netlist of seed 1 and the netlist
    given to its router were byte for byte the same in the hand routes of `runs/full_run_8a8d75e.md` and
    in the `make full` of 9e5ea8f, with options that differ only in file paths, yet every route departed
    from its pair in the first iteration and four of eight outcomes differed. The cause is not
    established; the machine's load and the file names differed, and router2 keeps a second thread busy
    on one thread. So a seed's outcome is shown to repeat only under `make`.
38. Near paths of the untimed routes of release 1.0 that release two left as they were: the sys reset into
    the event FIFOs' read reset synchronizers (0.69 and 0.79 ns of slack on seeds 2 and 4), an event FIFO's
    block RAM into its output register (0.598 ns), two feed outputs into loader registers (0.669 and 0.763
    ns), the loader's own enable of 185 loads, and the network unit's register slice, whose single valid
    and byte flip-flops feed every parser take. The converged routes of e1ace0d meet every clock with
    them as they are; their slack on those routes was not listed.
39. The top-level case of a sys reset alone cannot tell a slip store that the sys reset fails to clear
    from one that the corr reset clears, because the image holds corr in reset after a sys reset. The
    dropped-record case fills the queues by forcing an internal request signal of the network unit.

40. Each ring RAM is a DP16KD instance read through its output register (`rtl/corr/history_rings.sv`),
    so the RTL simulations (unit testbenches, `tb-full`, coverage) run the file's own model of the RAM
    and not the instance, whose port hookup only the netlist smoke test simulates, with the bench's
    DP16KD model. The bench model is the only model of the output register's timing. The smoke test
    passed on the netlist of e1ace0d, run at 066e48b (`runs/netlist_smoke.md`). The spoiled-netlist step
    has not yet passed inside a `make full`: at c24b8c2 its LUT, in the CORDIC's z addend, no longer
    existed after the serial CORDIC, and its target is now the CORDIC's x addend (`flow/netlist.mk`); in
    the make full of e1ace0d it did not run, because the smoke test before it had not finished. Its steps
    run by hand on the netlists of c24b8c2 and of e1ace0d (at 066e48b) fail the smoke case on estimator
    0's records, as the step expects (`runs/netlist_smoke.md`). The netlist bench finds the
    supervisor's settle counter by the source line of its block, which it takes from the RTL since
    aa14685; before that a fixed line number went stale when e1ace0d moved the block, and the
    access-at-reset case failed on the netlist. The 512 x 36 hookup of Yosys's pseudo-dual-port mode is
    written out three times, in the rings, the spectrum banks and the network unit's RAMs.
41. The crossing check follows every `reset_sync` flop's output to its loads in the routed netlist
    (`doc/clocks.rst`, Resets), but it finds those flops and the `sync_bit` flops by the source file
    that Yosys writes into each cell, so a reset catch written out by hand would not be checked. It
    takes any flop whose output drives only data pins of flops on its own clock as a synchronizer's
    first stage, without a figure for the resolution time, and it accepts a data or enable pin of a flop
    that the same output resets asynchronously. The check runs on the routes of `make full`; CI runs only
    its flow-script test on small hand-made netlists. On the route of seed 5 of 2d22eb2, before the
    supervisor's and the status's synchronizers were added, it fails on 190 pins.
42. The machine of the e1ace0d and 066e48b runs simulates two to five times slower than those of the
    earlier records, depending on its load: the netlist smoke case ran at 7.3 µs per second at a load
    average of 4 to 21 and at about 4 µs per second at 18, against 17.5 to 20.8 before, and the
    four-state run and one coverage case ran past their wall limits in the make full of e1ace0d. The flow's
    wall limits were raised to the measured times with room to spare (four-state run 10,800 s,
    `tb-full` 9,000 s, coverage 14,400 s, netlist cases 21,600 s), and the spoiled netlist now runs
    beside the smoke test instead of after it, where the two would take about six hours one after the
    other (`runs/full_run_e1ace0d.md`). Neither change has run inside a `make full`, and on this machine
    a `make full` may still take most of a working session, its netlist steps about three hours at a
    moderate load.
43. The unit bench of the read-out port (`tb/unit/sdram/readout_port_tb.sv`) sweeps an sdram reset alone
    across the raise of a fetch with ideal clocks at a fixed ratio of 4 to 5 and one reset length of
    60 ns, and places no reset edge on a clock edge, so a metastable sample is not simulated. Only one of
    its 129 placements cuts a fetch that the sdram side has already started; a reset in the middle of a
    fetch is the snapshot bench's case "sdram reset during a fetch".
