# Clock crossing cases

Each case is a routed netlist in nextpnr's JSON form with the SDF that nextpnr would write for it, and is
run as

```
python3 scripts/crossing_paths.py tests/cases/crossings/all_pass.sdf tests/cases/crossings/all_pass.json
```

## Design

All three cases hold the same small design. A launching clock (`clk_corr` in two cases, `clk_tx90` in the
third) enters on its own `TRELLIS_IO` and is buffered by a DCCA onto `$glbnet$clk_corr` (or
`$glbnet$clk_tx90`). `clk_sys` is buffered onto `$glbnet$clk_sys` in the same way. Three flops run on the
launching clock and feed five flops on `$glbnet$clk_sys`:

| Launching flop | Path | Capture pin | Kind |
|---|---|---|---|
| `fifo_data_reg` | through `data_lut` (A to F) | `read_data_reg/DI` | bounded path |
| `request_reg` | direct | `handshake_sync.chain_TRELLIS_FF_Q/M` | first stage of a `sync_bit` |
| `reset_request_reg` | direct | `reset_catch.chain_TRELLIS_FF_Q/LSR` | `reset_sync` set |
| `reset_request_reg` | direct | `reset_catch.reset_out_TRELLIS_FF_Q/LSR` | `reset_sync` set |

The synchronizer flops carry the `src` attribute of `rtl/common/sync_bit.sv` or `rtl/common/reset_sync.sv`,
as Yosys writes it, and the `reset_sync` flops are set asynchronously (`SRMODE` `ASYNC`). The first
`sync_bit` stage drives the `M` pin of its second stage, and the first `reset_sync` stage drives the `M` pin
of `reset_catch.reset_out_TRELLIS_FF_Q`, so both same-clock paths are not crossings. The primary input
`din$tr_io` also reaches `read_data_reg/DI` through `data_lut` (B to F), and `read_data_reg/Q` leaves on
`dout$tr_io`.

The clock arrival is 0.100/0.110/0.120 ns at the launching flops and 0.050/0.060/0.070 ns at the
capturing flops, so the reported delay adds 0.120 ns and takes off 0.050 ns. Clock-to-output is 0.395 ns
(max) at every flop.

## Cases

The cases differ only in the launching clock and in the wire from `data_lut/F` to `read_data_reg/DI`.
All values are in ns.

| Quantity | `all_pass` | `over_bound` | `undocumented` |
|---|---:|---:|---:|
| Launching domain | corr | corr | tx90 |
| Wire `data_lut/F` to `read_data_reg/DI` (max) | 3.100 | 5.000 | 3.100 |
| Delay at `read_data_reg/DI` (bounded, bound 8.000) | 6.273 | 8.173 | 6.273 |
| Delay at `handshake_sync.chain_TRELLIS_FF_Q/M` | 1.965 | 1.965 | 1.965 |
| Delay at `reset_catch.chain_TRELLIS_FF_Q/LSR` | 8.489 | 8.489 | 8.489 |
| Delay at `reset_catch.reset_out_TRELLIS_FF_Q/LSR` | 8.365 | 8.365 | 8.365 |
| Exit code | 0 | 1 | 1 |

In every case the run reports 4 crossing endpoint paths in one domain pair, 3 of them synchronizer inputs,
one path from a primary input (`read_data_reg/DI`, 3.763 ns in `all_pass` and `undocumented`, 5.663 ns in
`over_bound`) and one path to a primary output (`dout$tr_io/I`, 1.545 ns, from sys). Note that the
`reset_sync` input at 8.489 ns is over the 8 ns bound in every case and must never fail a run.

The key lines of each run are:

| Case | Lines |
|---|---|
| `all_pass` | `corr -> sys 4 endpoints, 3 synchronizer inputs, worst bounded 6.273 ns of 8.000 ns, worst synchronizer input 8.489 ns: ok` and `result: PASS` |
| `over_bound` | `8.173 ns  OVER, bound 8.000 ns  fifo_data_reg -> read_data_reg/DI`, the pair line ending in `: OVER` and `result: FAIL` with `1 bounded paths at or over the bound` |
| `undocumented` | `tx90 -> sys is not a documented crossing`, the pair line ending in `: UNDOCUMENTED` and `result: FAIL` with `1 undocumented pairs` |

The pair lines are printed with padding, so match them with whitespace collapsed.

## Runs that cannot complete

These variants of `all_pass` must exit with 2 and print a line starting with `crossing_paths: error:` on
standard error:

| Variant | Error |
|---|---|
| SDF path that does not exist | `No such file or directory` |
| SDF cut after its first 3000 characters | `ends inside DELAYFILE CELL DELAY` |
| `(IOPATH A F` changed to `(IOPATH A Z` | `cell 'data_lut' has no port Z` |
| `clk_corr` replaced by `clk_other` in both files | `clock net '$glbnet$clk_other' belongs to no known clock domain` |
| `clk_corr` replaced by `clk_sys_copy` in both files | `no clock crossing found` |

## Reset synchronizer outputs

`tests/test_flow_scripts.py` adds cells to `all_pass` in a temporary folder to test the check of
`reset_sync` outputs; no file of this folder holds these variants.

| Variant | Added on `$glbnet$clk_sys` | Result |
|---|---|---|
| read as data | `state_lut` (A from `reset_caught`, B from `state_reg/Q`) into `state_reg/DI` | exit 1, `DATA  reset_catch.reset_out_TRELLIS_FF_Q -> state_reg/DI through 1 LUTs` |
| synchronized | `reset_caught` into the `M` pin of a two-flop `sync_bit`, and into `LSR` and `CE` of `held_reg`, set asynchronously | exit 0, one synchronizer first stage, one asynchronous set or reset, one data or enable pin of a flop that the same reset holds |
| synchronized, `held_reg` reset synchronously | as above with `SRMODE` `LSR_OVER_CE` | exit 1, `held_reg/LSR` and `held_reg/CE` read as data |
