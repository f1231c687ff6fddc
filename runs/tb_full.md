# Top-level testbench, every case

`make tb-full` ran on the tree of commit 5c38870 (Verilator 5.046, one thread per case, eight cases side
by side) while place and route jobs shared the machine. Every case compares each measurement record bit
for bit with the model, reads the ring RAMs against the model's ring words, checks every register
expectation of its host script and every transmitted frame, and times each record from its last epoch to
the first preamble byte of its datagram.

| Case | Design review | Checks passed | Failed | Simulated | Wall |
|---|---|---|---|---|---|
| smoke |  | 1244 | 0 | 67.15 ms | 168 s |
| smoke_drift |  | 1244 | 0 | 67.15 ms | 175 s |
| arming_cold | DR-2, DR-4 | 4573 | 0 | 87.15 ms | 236 s |
| arming_cold_drift | DR-4 | 4573 | 0 | 87.15 ms | 227 s |
| aligned_epochs | DR-6 | 4569 | 0 | 87.15 ms | 236 s |
| bit_signs | DR-5 | 5065 | 0 | 87.15 ms | 232 s |
| noise_blank | DR-8 | 4635 | 0 | 87.15 ms | 228 s |
| late_update | DR-12, DR-13 | 2738 | 0 | 87.15 ms | 218 s |
| duplicated_request | DR-9, DR-14 | 28 | 0 | 1.07 ms | 2 s |
| restarted_host | DR-9, DR-14 | 30 | 0 | 1.06 ms | 2 s |
| access_at_reset | DR-3 | 28 | 0 | 3.20 ms | 7 s |
| clock_glitch | DR-1 | 5058 | 0 | 160.54 ms | 452 s |
| clock_loss_pending | DR-2 | 1418 | 0 | 107.76 ms | 322 s |

```
13 cases passed, 0 failed in 628 s
[aligned_epochs]      worst latency from last epoch to preamble: 356.3 us over 192 records (limit 500.0 us)
[arming_cold_drift]      worst latency from last epoch to preamble: 40.0 us over 192 records (limit 500.0 us)
```

The aligned case, where all 48 channels end their segments on the same sample, gives the worst latency,
356.3 µs against the specification's 0.5 ms. Every other case stays near 40 µs, the time of one channel.

Not run here: the epoch-count wrap at top level (no way to preset the count), the SDRAM capture (not
built), and the synthesized netlist. The drifting-clock cases carry the same data as the cases without
drift, so they exercise the clock crossings only.

## Earlier runs

At commit 2359b44 the same 13 cases passed in 431 s with a worst latency of 356.6 µs (aligned_epochs).
Between the two runs the FFT's zero-only butterflies were pruned, the correlator sums moved into
distributed RAM, the measurement queue took records straight from the estimators, and the predictor
ring enables and the engine's RAM addresses were registered in copies.
