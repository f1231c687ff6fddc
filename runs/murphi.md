# Register session model run

The session and replay rule of the register service was checked with rumur v2025.02.02-1
(Debian package `rumur`, generated with `--pack-state off` and a 256 MB initial state set),
verifiers built with `cc -O2 -mcx16` (GCC 12.4.0) and run on 15 threads, one thread for the
configurations that must fail so that the breadth-first search returns the shortest trace.
The whole set ran with `proto/run.sh` in 3 min 47 s wall while other jobs kept the load
average between 16 and 26 on the 15 cores, and every run stayed under the five-minute limit.
The largest run took 101 s. With packed states it took 106 to 153 s under the same kind of
load.

The first version of the model kept every host step separate (take a response, then send
the next request) and let a host pick any body for each request. With two hosts and three
slots it passed 12.9 million states without finishing in five minutes. Sending the next
request in the slot that the response frees and taking bodies from a fixed script (write 1,
read, write 0) brought the same configuration down to 3.1 million states. The rule never
compares bodies, and the old rule is hit hardest when a restarted host repeats its bodies,
so the script loses no failure that the model is built to find. Rumur's liveness pass over
3.1 million states still ran past the limit, so progress is checked in two smaller
configurations instead.

## Results

| Configuration | Hosts | Requests | Slots | Expected | Result | States | Rules fired | Verifier time |
|---|---|---|---|---|---|---|---|---|
| session | 2 | 2 | 3 | pass | pass | 3,093,666 | 23,564,189 | 101 s |
| session_progress | 2 | 3 | 2 | pass, with progress | pass | 301,008 | 1,485,378 | 17 s |
| single_host | 1 | 3 | 3 | pass, with progress | pass | 242,591 | 1,710,477 | 18 s |
| old_rule_duplicate | 2 | 2 | 3 | fail | request executed at most once | 580 | 1,955 | 0 s |
| old_rule_restart | 1 | 1 | 3 | fail | acknowledged request executed exactly once | 967 | 3,959 | 0 s |
| old_rule_reset | 1 | 1 | 3 | fail | request executed at most once | 148 | 446 | 0 s |
| session_reuse | 2 | 2 | 3 | fail | request executed at most once | 6,061 | 23,790 | 1 s |
| open_ok_without_nonce | 2 | 2 | 3 | fail | acknowledged request executed exactly once | 3,287 | 11,825 | 0 s |
| host_without_reopen | 2 | 3 | 2 | fail | every host can finish (liveness) | 38,187 | 187,386 | 10 s |
| write_across_sessions | 2 | 2 | 3 | fail | request executed at most once | 25,221 | 104,191 | 3 s |

Every cover statement was hit in the three passing configurations. From the `session` run:

```
PASS: session, 3093666 states, 23564189 rules fired in 101s
    cover "retry answered from the stored reply" hit 79592 times
    cover "stale request refused for its sequence number" hit 11909 times
    cover "outstanding request refused for its session" hit 655614 times
    cover "OPEN replaces an open session" hit 543849 times
```

## Counterexamples

The old rule (match on source, port, sequence number and body, no sessions) fails three
times. In `old_rule_duplicate` a host sends request 1 twice, the first copy runs, request 2
replaces the stored entry, and the late copy of request 1 runs again (8 steps). In
`old_rule_restart` a host restarts after sending request 1, the old request 1 runs, and the
restarted host's request 1 with the same body is answered from the stored entry without
running (9 steps). In `old_rule_reset` a retry that arrives after a reset finds the entry
empty and runs a second time (7 steps).

With session numbers that may repeat after a reset (`session_reuse`), a late open of the
same host is given the number the host still holds, and the host's retry of an executed
request runs again (9 steps). Without the nonce in the response to an open (`open_ok_without_nonce`), a
restarted host takes a duplicated response to its earlier open and then accepts the response
to its earlier request as the answer to a request that never ran (8 steps). A host that
retries after bad session instead of opening again (`host_without_reopen`) can be left with
a session that is no longer current and never finishes. `write_across_sessions` shows the
limit the specification states: a write whose response was late and whose retry was refused
after a reset runs again when the host sends it in a new session.

The nonce in the response to an open and the session and sequence numbers in every response were decided
from these runs and are written into the specification with the directed tests.

## Checks seen to fail

| Bad input | How it was made | Script result |
|---|---|---|
| replay branch of the session rule removed | `MODEL_FILE` pointing at a copy with `elsif net[i].seq = entry.last` replaced by `elsif false` | `session` FAIL, "outstanding request never refused as out of sequence" within a few thousand states (1,844 to 5,148 over three runs, the count depends on the threads), exit 1 |
| old rule replaced by the session rule | copy with `old_rule(i);` replaced by `session_rule(i);` | `old_rule_restart` FAIL, did not fail with the expected property (only unhit covers), exit 1 |
| rumur missing | `PATH` without rumur | FAIL: rumur not found, exit 1 |
| time-out | `MODEL_TIME_LIMIT=5 proto/run.sh session` | FAIL: session ran past 5 s, exit 1 |
| no start-over after finishing | copy with the `Done` start removed, one host, no restarts or resets, run by hand with rumur | deadlock after 127 states |

## Not checked

Progress is not checked in the `session` configuration, because the liveness pass does not
finish within five minutes there. More than two hosts, more than three requests, more than
three slots, the register bus and its clock-domain bridges, and the pipeline inside the
image were not modelled. The image is assumed to compare and update the entry for one
request before it compares the next.
