# Place and route of the release-two netlist of ec58dff

The netlist of ec58dff holds release two: the C/N0 estimate and slip test in each estimator, the ring
word registers, the event path loaded in parts, the feed's kept enable pairs, the non-restoring divider,
the network unit's registered near paths and 45 receive delay taps. `make seed-1` to `make seed-8` placed
and routed it with the release flow (router2, `--tmg-ripup`, `--pre-route flow/clocks.py`) on one
machine that also ran the top-level testbench and CI, so every stage took two to three times its usual
time. Seeds 1 to 4 were also placed with a trial region in `flow/floorplan.py` that keeps the snapshot
control (`core.snapshot.*`) in columns 106 to 124 and rows 14 to 66, beside the SDRAM pins, because the
congestion of the stalled seeds of release 1.0 sat where the placer put that logic (Congestion of the
stalled seeds in `doc/floorplan.rst`). The trial region was not committed.

## Usage

From the placed netlist of seed 4 (`scripts/unit_usage.py`):

| Unit | Logic cells | Flip-flops | Block RAMs | Multipliers |
|---|---:|---:|---:|---:|
| Block estimators | 24,819 (23,308 at release 1.0) | 21,391 (18,155) | 48 | 88 |
| History rings, ring writer, event FIFOs | 1,898 (1,899) | 6,046 (3,438) | 88 | 0 |
| RGMII MAC, UDP, register bus | 4,800 (4,866) | 3,968 (3,687) | 6 | 0 |
| Total | 62,216 (60,627) | 51,176 (45,049) | 185 | 88 |

The estimators stay under the limit of 25,639 logic cells (`doc/budgets.rst`, Release two baseline). The
image gains 6,127 flip-flops, 2,592 of them the ring word registers beside the ring RAMs and 3,236 in the
estimators, nearly all in the estimator columns.

## Routes

No route converged before the runs ended with the session, after 34 to 78 iterations of the flow's
routes. Every route reached its lowest overuse early and then climbed, with hundreds to thousands of
arcs below their slack:

| Seed | Floorplan | Lowest overused wires | At iteration | Last iteration | Overused then | Arcs below slack then |
|---|---|---:|---:|---:|---:|---:|
| 1 | release | 3,901 | 37 | 62 | 10,895 | 1,217 |
| 2 | release | 4,997 | 35 | 64 | 13,001 | 2,208 |
| 3 | release | 6,094 | 25 | 57 | 14,332 | 1,779 |
| 4 | release | 5,762 | 27 | 57 | 13,033 | 2,030 |
| 5 | release | 2,325 | 45 | 78 | 8,792 | 1,568 |
| 6 | release | 6,040 | 31 | 47 | 9,807 | 613 |
| 7 | release | 4,645 | 27 | 53 | 9,749 | 699 |
| 8 | release | 10,608 | 23 | 34 | 13,069 | 523 |
| 1 | snapshot region | 10,580 | 25 | 31 | 11,899 | 272 |
| 2 | snapshot region | 8,386 | 27 | 38 | 10,729 | 299 |
| 3 | snapshot region | 4,352 | 32 | 50 | 7,616 | 604 |
| 4 | snapshot region | 9,277 | 27 | 42 | 12,974 | 685 |

The converged route of release 1.0's seed 2 had 168 overused wires at iteration 46 and no arc below its
slack in any iteration. The routes of ec58dff use 1.42 to 1.47 million wires against 1.31 million.

The placed netlists of seeds 5 and 1 were also routed without timing (`--no-tmdriv`, no ripup), to
separate the congestion from the ripup. Seed 5 came down to 2,592 overused wires at iteration 49 and
seed 1 to 4,224 at iteration 37, where release 1.0's seed 5 had 129 at iteration 50:

```
ec58dff seed 5, untimed:  iter=20 overused=4843  iter=30 overused=2995  iter=40 overused=2649  iter=50 overused=2706
f1752d9 seed 5, ripup:    iter=20 overused=2446  iter=30 overused=738   iter=40 overused=289   iter=50 overused=129
```

So the netlist is congested before any timing ripup, and the ripup makes it worse. The snapshot region
gave no lower overuse on any of its four seeds. The likely cause is the flip-flops added in the estimator
columns, the ring word registers first, which sit in the block that was already congested. Using each
ring RAM's own output register instead would take them out of the fabric, but the read of a RAM that is
not addressed relies on the output reset, and no model at hand shows how that reset acts with the output
register on, so it was not done.

## Not run

No route finished, so the clocks, hold, crossings, I/O timing, bitstream, coverage and the netlist smoke
test of release two have no figures. The placement picture `full_run_ec58dff.png` is that of seed 5.
