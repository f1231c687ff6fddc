# `make -k full` of commit e1ace0d, and the committed seed 4 at 83966c1

`make -k full` ran on a clean clone of commit e1ace0d with an empty build folder from 23:26:53 on this
machine (15 cores). e1ace0d puts a `sync_bit` behind the catch of PLL 1's lock loss in the clock
supervisor and behind the catch of the corr reset for `STATUS` bit 0, takes the frame FIFO's flush
flag from the second of three flops, leaves the write reset out of the sample FIFO words' enable, makes
the crossing check follow every `reset_sync` output to its loads, and registers the bus bridge's raise
assertion at its deciding edge (`doc/clocks.rst`, Resets and Clock crossings). The netlist changed, so
every placement moved.

The run's committed seed, 5, stalled one overused wire short of a route, and `pnr` failed, so the steps
that read the committed route did not run in it. With the other seeds reported, commit 83966c1 takes
seed 4, and `make -k pnr timing hold crossings io-timing pack usage` of a clean clone of 83966c1, using
the same build folder (so synthesis and the side seeds were not redone: their stages' inputs are the
same content), placed and routed seed 4 in `build/pnr` from 01:44:25 to 02:41:51 and passed every
step. Its clocks equal those of seed 4 routed as a survey seed in the make full, to the hundredth of a
MHz. Seed 6 was still routing when seed 4 was taken; its placement, routed again at 066e48b, stalled
(below). The steps that failed or did not finish in the make full ran again on a clean clone of 066e48b,
whose RTL and benches are those of e1ace0d but for the netlist bench's probe fix, and passed (Runs
again at 066e48b).

## Steps

| Step | Result | Figure |
|---|---|---|
| `lint flow-check pins copies` | passed | no lint message, no flow fault, every pin row against the frozen plan, every kept copy counted |
| `test-model` | passed | 7 carry chain equivalence tests, then 155 model and flow script tests passed, 17 skipped, the new reset-load test among them |
| `test-model-all` | passed | 41 passed, none skipped, 282 s |
| `unit` | passed | every unit testbench, each with its spoiled runs failing as expected; the bridge's new case `bridge_reset_around_raise` at three target clock periods |
| `fit` | passed | 63,409 logic cells (75.8 %), 49,110 flip-flops, 185 block RAMs, 88 multipliers, 10 resources fit |
| `mutants` | passed | 17 of the drawn faults caught |
| `tb-full` | passed | 48 of 49 cases bit-exact against the model, `carrier_step_slip` the listed miss, worst latency 366.2 µs against 0.5 ms, 4,999 s |
| `tb-negative` | passed | 31 spoiled inputs, each failing, 1,439 s, and both spoiled four-state runs failing on their signal |
| `tb-capture-full` | passed | 2^24 words, every read-back with 0 words differing, 32.74 MB/s sustained, 81.9 % SDRAM efficiency, 9,198 s |
| `tb-xcheck` | failed: time-out | stopped by its 5,400 s limit at 3.8 ms of the 5.04 ms it simulates, with the load average at 18 on 15 cores; see below |
| `coverage` | failed: time-out | 5,501 of 5,630 lines (97.7 %) over 49 cases against 90 %, but `fe_statistics` stopped at its 9,000 s wall limit at 906.6 ms of its 1 s (it passed in `tb-full`, 91 checks in 4,257 s); run again by hand, see below |
| `netlist-smoke` | failed, and not finished | `access_at_reset` 25 passed, 3 failed: the bench could not map `SETTLE_COUNT` (see below); `smoke` bit-exact on every record up to epoch 23, at 32 ms of its 67 ms, after 2 h 15 min, and still running when this record was written |
| `netlist-spoiled` | not run | it follows `netlist-smoke`, which had not finished; run by hand at aa14685, see below |
| `netlist-equiv` | passed | 113,912 pairs proved, 3,160 of them by SAT, 458 s |
| `shell` | passed | half-cycle path 2.915 ns against 5 ns, latest DQ enable 2.189 ns against 3.0 ns |
| `pnr` (committed seed 5) | failed | stalled: lowest 1 overused wire at iteration 107, none lower in 60 iterations, stopped at iteration 167 |
| `timing hold crossings io-timing pack usage` | not run in the make full | they need the committed route; run at 83966c1 with seed 4 (below) |
| `survey` | not run in the make full | it needs the committed seed's checks; every seed's own results are below |

### Committed seed 4, at 83966c1

| Step | Result | Figure |
|---|---|---|
| `pnr` | passed | converged in 91 iterations, every clock met |
| `timing` | passed | corr 89.30, sdram 113.80, sys 130.21, sample 173.67, rx 205.89, ref 282.17 MHz |
| `hold` | passed | 135,302 endpoints, worst 0.058 ns on corr and sys with 0.2 ns of skew subtracted (above the 0.084 ns that the routed global networks give) |
| `crossings` | passed | 15 domain pairs, 387 crossing paths within their bounds, worst bounded 5.203 ns of 8 ns (register service request buffer into the SDRAM bridge's write data), 0 `reset_sync` output pins read as data |
| `io-timing` | passed | half-cycle read path 2.229 ns against 5 ns, latest DQ enable 2.874 ns against 3.0 ns (0.126 ns of margin, `sdram_dq[10]`), RGMII receive window 0.745 ns of setup and 0.753 ns of hold at 45 taps, closing only for a network delay outside 0.330 to 1.828 ns |
| `pack` | passed | bitstream of 1,802,996 bytes |
| `usage` | passed | 63,409 logic cells; the four estimators 24,854 logic cells, 48 block RAMs and 88 multipliers, against the release-two limit of 25,639 logic cells |

The committed seed keeps 4.2 % on sys and 9.1 % on corr, against the goal of 2 % (127.5 and 83.5
MHz). The placement picture is `full_run_e1ace0d.png`.

## Every seed

Routed on one thread in the make full (seed 5 in `build/pnr` and again in `build/seed5` by
`make seed-5` on the same clone, which gave the same trace to the iteration):

| Seed | Role | corr (MHz) | sys (MHz) | sdram (MHz) | rx (MHz) | sample (MHz) | ref (MHz) | Hold, crossings | Result |
|---|---|---|---|---|---|---|---|---|---|
| 1 | survey | 89.17 | 126.79 | 104.03 | 215.05 | 178.86 | 291.89 | pass, pass | met, converged in 114 iterations |
| 2 | side | 95.57 | 136.63 | 113.33 | 200.32 | 165.45 | 285.31 | pass, pass | met, 93 iterations |
| 3 | survey | 90.33 | 124.60 | 118.40 | 219.30 | 167.98 | 291.04 | pass, pass | missed sys, 98 iterations |
| 4 | committed at 83966c1 | 89.30 | 130.21 | 113.80 | 205.89 | 173.67 | 282.17 | pass, pass | met, 91 iterations |
| 5 | committed at e1ace0d | | | | | | | | no route: lowest 1 overused wire at iteration 107, stopped at 167 |
| 6 | survey | | | | | | | | no route: lowest 2,227 overused wires at iteration 40, stopped at 100 (still routing at iteration 98 when seed 4 was taken; routed again at 066e48b) |
| 7 | side | 91.72 | 126.81 | 110.10 | 213.68 | 178.06 | 307.50 | pass, pass | met, 142 iterations |
| 8 | side | | | | | | | | no route: lowest 464 overused wires at iteration 52, stopped at 112 |

Four of eight seeds meet every clock, hold and crossing bound (1, 2, 4 and 7), and five converge,
against the goal of five; seeds 5, 6 and 8 stall. The committed seed and side seeds 2 and 7 meet every bound. Every converged
route passes the new check of the `reset_sync` loads with 0 pins read as data. Seed 4 has the most
margin of the seeds that met and are no side seed.

## The reset-load check before and after the mend

The crossing check of e1ace0d was run by hand on a `make pnr` of a clean clone of 2d22eb2, the commit
before the mend, whose netlist is that of c24b8c2 (committed seed 5, converged, corr 94.39 and sys
130.72 MHz, the route of `runs/full_run_c24b8c2.md` again):

```
reset_sync flops: 116, their outputs reach 10549 pins
       1 EHXPLLL reset pin
   10287 asynchronous set or reset
       7 data or enable pin of a flop that the same reset holds
      59 next reset_sync stage
       5 synchronizer first stage
reset_sync outputs read as data: 190
result: FAIL, 15 domain pairs, 387 crossing endpoint paths, 76 synchronizer inputs, 0 bounded paths at
or over the bound, 0 undocumented pairs, 190 reset_sync output pins read as data, 89.2 s
```

The 190 pins, grouped by the catch they come from:

| `reset_sync` output | Pins | Loads |
|---|---:|---|
| `core.supervisor.corr_lock_sync` (PLL 1 lock) | 60 | `corr_state`, `corr_hold` and `settle_count` logic, `restart_count` (16), `fault_cause` (4), `corr_reset_sys`, the edge fault's logic, register read data bit 1 |
| `core.corr_status_sync` (corr reset) | 1 | register read data bit 0 (`STATUS` bit 0) |
| `core.corr.capture.write_reset_sync` (sample FIFO write side) | 128 | enables of the 128 word flops, which take no reset |
| `core.supervisor.rx_reset_sync` (rx reset) | 1 | `read_flush_next` of the frame FIFO, the first flop of the flush synchronizer, read by the parser |

On every converged route of e1ace0d the same check finds 0 such pins.

## The four-state run

`tb-xcheck` stopped at its limit of 5,400 s of wall time after 3.8 ms of simulated time, where the run
of c24b8c2 took 1,534 s for all 5.035 ms beside fewer jobs. Run again by hand on the same clone with a
limit of 10,800 s (`make tb-xcheck XCHECK_DIR=build/tb/xcheck_rerun XCHECK_LIMIT=10800`), beside the
rest of the make full, it passed 210 checks with no X or Z after each reset's release, in 6,326 s.

## Coverage

`fe_statistics` simulates a whole second and ran at 101 µs per second in the coverage run, where it ran
at 243 µs per second in `tb-full`, so it reached the 9,000 s wall limit at 906.6 ms. The line figure
above counts its partial run. It was run again alone on the same clone with the same coverage binary,
writing its counts over the partial ones (the make full's counts are kept in
`build/tb_cov/data_make_full`), and was ended unfinished with the machine's other runs. `make coverage`
of 066e48b passed (below).

## The netlist smoke test

The netlist bench traces the supervisor's settle counter through the flip-flops of the block at a fixed
source line, `clock_supervisor.sv:163`. e1ace0d moved that block to line 173, so in the make full the
`access_at_reset` case on the netlist printed `FAIL SETTLE_COUNT is not mapped in the netlist build`,
could not aim its read at the corr release ("corr is not settling in time", "a read reached the corr
bridge in the first sys cycle after the corr reset ended") and ended 25 passed, 3 failed. Commit aa14685
takes the block's line from the RTL (`tb/netlist/probes.py`); on the netlist of e1ace0d it then maps all
17 bits. The same netlist, synthesized in the make full, was built again with the probes of aa14685 on a
clean clone of aa14685 (`make netlist-smoke NETLIST_CASES=access_at_reset`, from 03:09, the netlist
verilated in 734 s): the case was ended unfinished with the machine's other runs, and the netlist smoke
test of 066e48b passed (below).

`netlist-negative` (the step that `netlist-spoiled` runs) was started by hand on that clone at 03:31:
the LUT of `core.estimators[0].estimator.post.cordic.x_addend` was inverted and the spoiled netlist
verilated in 743 s. Its smoke case started at 04:10 and was ended before its first record with the
machine's other runs; the spoiled netlist of 066e48b fails (below).

## Runs again at 066e48b

Commits 83966c1 to 066e48b change the committed seed, the netlist bench's probe of the settle counter
and documents only, so the synthesized netlist is that of e1ace0d. A clean clone of 066e48b was given a
build folder holding the make full's synthesis (its stages' inputs have the same content, so it was not
redone) and seed 6's placement. Seed 6, the netlist smoke test, coverage and the first four-state run
started side by side at 04:52 and 04:53; the second four-state run started at 06:32, the spoiled netlist
at 07:18 and the survey check after seed 6 ended:

| Step | Command | Result | Figure |
|---|---|---|---|
| seed 6 | `make seed-6` | stalled | the make full's trace again, iteration by iteration to 98; lowest 2,227 overused wires at iteration 40, stopped at 100 after 10,691 s |
| netlist smoke | `make -k netlist-smoke netlist-spoiled NETLIST_COMPILE_JOBS=6`, the make stopped by hand once both cases ran, so that its spoiled step would not start after them; the cases ran to their end | passed | `access_at_reset` 28 passed, 0 failed (23.09 ms in 4,671 s); `smoke` 1,245 passed, 0 failed (77.64 ms in 10,579 s, 7.3 µs per second): 56 records required, 60 received, all bit-exact, worst latency 42.3 µs, 1,024 of 1,024 ring epochs bit-exact |
| spoiled netlist | the steps of `make netlist-negative` by hand, with 4 model threads | failed, as the step expects | LUT `core.estimators[0].estimator.post.cordic.x_addend_TRELLIS_FF_Q_DI_LUT4_Z` inverted (INIT 606f to 9f90); `smoke` 1,231 passed, 14 failed, the first being `FAIL record channel 2 epoch 1 arming 1: phase baa4 (expected dd54), code ratio 18 (expected 1011)`, 5,457 s at 14.2 µs per second |
| coverage | `make coverage COV_JOBS=6` | passed | 5,512 of 5,630 lines (97.9 %); `fe_statistics` 91 checks in 8,565 s of its 9,000 s limit |
| four-state run | `make tb-xcheck` | failed: time-out | stopped by its 5,400 s limit at 4.3 ms |
| four-state run | `make tb-xcheck XCHECK_LIMIT=10800` | passed | 210 checks, no X or Z after each reset's release, 4,411 s |
| survey | `scripts/seed_summary.py` with the arguments of `make survey`, by hand, on the committed seed's results of 83966c1, the seeds of the make full and seed 6 above | passed | "4 of 8 seeds meet every clock, hold and crossing bound"; "passed, the committed seed and side seed(s) 2 7 meet every clock and hold" |

`access_at_reset` counts 28 checks, as its RTL run in `tb-full` of e1ace0d does; the run of c24b8c2
counted 29. The bench mapped the settle counter and aimed its read at the corr release on the first
attempt: "the read reached the bridge 0.0 ns after it saw the corr reset end". The load average was 4 to
21 while these ran. Each netlist and coverage figure comes from this run.

At this load the machine ran the simulations two to three times slower than the runs of the earlier
records: the netlist smoke case at 7.3 µs per second against 17.5 at c24b8c2, and the four-state run in
4,411 s against 1,534 s at 4916fc0. Builds of c24b8c2 and 066e48b of the four-state run, side by side,
kept the same pace, so the RTL did not slow it. With the make full's wall limits, `fe_statistics` in `coverage` kept 435 s
and the four-state run failed even at this lower load. So the flow now gives the four-state run 10,800 s,
the coverage cases 14,400 s, the `tb-full` cases 9,000 s and the netlist cases 21,600 s. It also runs the
spoiled netlist beside the smoke test, in a case folder of its own, where one after the other they would
take about six hours. These limits and the new order have not yet run inside a `make full`.

## The read-out port's raise check at 7143bef

Commit 7143bef registers the read-out port's raise condition at the deciding edge for its simulation
check and adds a unit bench that sweeps an sdram reset alone across the raise of a fetch. The check sits
outside synthesis. `make synth unit-sdram` ran on a clean clone of 7143bef with an empty build folder
from 10:47 (7 min 46 s). Its synthesis wrote `aniseed_top.yosys.json`, the netlist that nextpnr reads
(`aniseed_top.json`, sha256 4dac2802...22e2) and `utilization.txt` byte for byte as the make full of
e1ace0d did (compared with `cmp`), so the route of seed 4 at 83966c1 and every sign-off figure of this
record stand for 7143bef. The top-level RTL runs of this record ran with the old check, which fired in
none of them. At 7143bef only the unit testbenches and CI's short top-level run have run with the new
one.

| Run | Result | Figure |
|---|---|---|
| `make unit-sdram` | passed | the new bench passes 1,558 checks over 129 placements of a 60 ns sdram reset in 0.5 ns steps, in about 1 s. Each cut fetch ends with not ready at the clock that presents it, or at most 23.75 ns after a reset that comes later, and the fetch presented at the first clock that sees the release ends with ok at most 332.75 ns after the release |
| the new bench on the port of e1ace0d, by hand | failed, as expected | the old check fires on 16 of the 129 placements, those whose synchronized reset and idle flag change at the raising edge: "readout_port: request raised while the sdram side is not idle"; the bench's own 1,558 checks pass |
| spoiled ports in `run_unit.sh` | failed, as the script expects | a raise without the idle flag fires the new check; a fetch taken during the sdram reset fails "placement 0, cut fetch: no done 20 clocks after the fetch was presented" |

What the new bench leaves unchecked is known issue 43 of the README.

## Not met or not run

- The make full exited with failures: the committed seed 5 stalled (re-picked above), `tb-xcheck` and
  `coverage` stopped at wall limits under load, the netlist smoke test failed on its access-at-reset
  case through a stale probe of the bench (fixed in aa14685), and its smoke case and the spoiled
  netlist did not finish. Each of these passed when run again at 066e48b on the same netlist, so the
  sign-off of this netlist rests on three runs: the make full of e1ace0d, the committed-seed steps of
  83966c1 and the runs of 066e48b. No single `make full` has passed on it. Release 2.0 is not made.
- Seed 4 was taken with seed 6 still routing: it had 11,797 overused wires at iteration 88 against its
  lowest of 2,227 at iteration 40. Its route again at 066e48b stalled, so with all eight reported the
  pick stands.
- Seeds 3 (sys 124.60 MHz) and 8 (stalled) and the old committed seed 5 do not meet; four of eight
  seeds meet every bound where six did on the netlist of c24b8c2.
- The DQ output enable keeps 0.126 ns of its 3.0 ns budget on seed 4, where seed 5 of c24b8c2 kept
  0.494 ns.
- The spoiled runs of `tb-negative` and the four-state spoils were not run again at 066e48b; they
  passed in the make full of e1ace0d.
- `make pinplan` and `make model` are not part of `make full` and were not run. No bitstream was loaded
  into a device.
