# Planted faults

`scripts/mutate.py draw` picks a line of each eligible file in turn from a fixed seed and applies the first
operator of its fixed list that fits. `scripts/mutate.py run` copies the tree for every row, plants the
fault and runs the row's check, which must fail. Rows M1 to M6 were committed before their first run.
Rows M7 to M11 were drawn after M2 proved equivalent and M5's line was rewritten, and they ran once before
the commit that added them; the draw does not depend on any run.

| Row | File | Operator | Check | Result |
|---|---|---|---|---|
| M1 | CORDIC | bump a constant | CORDIC unit test | caught |
| M2 | divider | bump the reset value of its step counter | divider unit test | equivalent, see below |
| M3 | clock supervisor | bump the window counter's step | supervisor testbench | caught |
| M4 | LPF | change an SDRAM pin's I/O standard | flow and pin checks | caught |
| M5 | Makefile | change nextpnr's speed grade | flow check | line gone (the nextpnr line gained a time limit) |
| M6 | I/O shell | bump PLL 2's CLKOS3 divider | flow check | caught, then line gone (CLKOS3 is no longer used) |
| M7 | CORDIC | bump an angle table entry | CORDIC unit test | caught |
| M8 | divider | invert the subtract condition | divider unit test | caught, then line gone (the divider became non-restoring) |
| M9 | clock supervisor | swap && and || in the window range test | supervisor testbench | caught |
| M10 | LPF | move an SDRAM mask pin to the next row | flow and pin checks | caught |
| M11 | Makefile | change nextpnr's speed grade | flow check | caught |
| M12 | SDRAM engine | flip a wait-count compare of the initialization | snapshot unit testbench | equivalent, see below |
| M13 | capture control | count BUSY_CLOCKS down | snapshot unit testbench | missed at first, caught after the testbench change below |
| M14 | PPS unit | swap && and \|\| in the pulse decision | front-end unit testbenches | caught |
| M15 | statistics | bump the blanked-count word's index | front-end unit testbenches | caught |
| M16 | SPI master | swap && and \|\| in the MOSI update | front-end unit testbenches | caught, then line gone (the SPI pins were registered) |
| M17 | read-out service | bump the header length in a simulation check of the registered header | network unit testbench | caught (by the check itself) |
| M18 | I/O shell | bump PLL 2's CLKOS2 divider | flow check | caught |
| M19 | SDRAM engine | flip the write data compare | snapshot unit testbench | caught |
| M20 | SPI master | invert a condition | front-end unit testbenches | caught |
| M21 | divider | invert a condition | divider unit test | caught |
| M22 | SPI master | invert a condition | front-end unit testbenches | caught |
| M23 | divider | bump a constant | divider unit test | caught |

```
mutate: 9 passed, 0 failed
```

M2 is equivalent: the divider reloads `steps_left` on every start before `busy` lets it be read, so its
reset value never reaches an output. An induction proof with Yosys `sat -tempinduct` over 40 steps did not
finish within ten minutes, so the equivalence rests on that argument, and the row stays listed.

## Rows over the new units

Rows M12 to M17 were drawn over the SDRAM engine, the capture control, the PPS unit, the statistics, the
SPI master and the read-out service (`scripts/mutate.py draw --files ...`, one row a file, fixed seed), and
M18 over the I/O shell's PLL settings to replace M6, whose line left with the sdram_ck output. The table
was committed before their first run (`mutate: 5 passed, 2 failed`). M13 made BUSY_CLOCKS count down; the
snapshot unit testbench never read the efficiency counters, so it now checks WRITE_CLOCKS against the
SDRAM stub's WRITE commands and BUSY_CLOCKS against WRITE_CLOCKS, and M13 is caught. M12 ends the SDRAM
initialization one clock early: LOAD MODE REGISTER goes out in the clock where INIT_MODE's count is zero,
the fault leaves INIT_WAIT after one clock instead of two, and the first command after it still comes
three clocks after LOAD MODE REGISTER, above tMRD's two, which the stub checks. The initialized flag has no
cycle in the specification, so M12 is listed as equivalent by that argument, not proved, and M19 was drawn
over the same file.

```
M14: caught (exit 1)
M15: caught (exit 1)
M16: caught (exit 1)
M17: caught (exit 1)
M18: caught (exit 1)
M13: caught (exit 1)
M19: caught (exit 1)
```

## Row M20

M16's line left the SPI master when its pins were registered, so `scripts/mutate.py draw --count 1 --files
rtl/net/fe_spi_master.sv` drew M20 over the same file. Unlike the earlier rows, M20 was run once before the
table holding it was committed: `mutate.py run` ran every row on the working tree after commit 74cfe00:

```
M20: rtl/net/fe_spi_master.sv:47 invert_condition: running 'bash tb/unit/units/run_units.sh build'
M20: caught (exit 1)
mutate: 15 passed, 0 failed
```

Fourteen of M1 to M19 are caught, M2 and M12 are equivalent, and the lines of M5, M6 and M16 are gone.

## Rows M21 and M22

Release two rewrote the divider as a non-restoring one, which took M8's line, and moved the SPI master's
start decision, which took M16's. `scripts/mutate.py draw --count 1 --files rtl/est/divider.sv` drew M21 and
the same draw over `rtl/net/fe_spi_master.sv` drew M22. The draw first gave that file's M20 line again,
because it knew a drawn line only by its recorded number, and M20's line had moved down by one. The draw
now also counts a drawn line's content as taken, and the repeated row was discarded before any run. Both
rows ran once on the working tree before the table holding them was committed:

```
M21: caught (exit 1)
M22: caught (exit 1)
mutate: 2 passed, 0 failed
```

M1 and M7 over the CORDIC still find their lines after its shifter became serial. The lines of M5, M6, M8
and M16 are gone.

## Row M23

Commit 3a9f4ad gave the divider two clocks a step, which took M2's line (the reset value of its step
counter); M21's line is still found. `scripts/mutate.py draw --count 1 --files rtl/est/divider.sv` drew
M23, the clock count loaded by a start, and it ran once on the working tree before the table holding it
was committed:

```
M23: rtl/est/divider.sv:44 bump_constant: running 'python3 tb/unit/fft/run_unit.py divider'
M23: caught (exit 1)
mutate: 1 passed, 0 failed
```

The `make full` runs of 3a9f4ad, c24b8c2 and e1ace0d ran the table with 17 faults caught
(`mutate: 17 passed, 0 failed` in the run of e1ace0d).
