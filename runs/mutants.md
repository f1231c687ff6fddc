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
| M6 | I/O shell | bump PLL 2's CLKOS3 divider | flow check | caught |
| M7 | CORDIC | bump an angle table entry | CORDIC unit test | caught |
| M8 | divider | invert the subtract condition | divider unit test | caught |
| M9 | clock supervisor | swap && and || in the window range test | supervisor testbench | caught |
| M10 | LPF | move an SDRAM mask pin to the next row | flow and pin checks | caught |
| M11 | Makefile | change nextpnr's speed grade | flow check | caught |

```
mutate: 9 passed, 0 failed
```

M2 is equivalent: the divider reloads `steps_left` on every start before `busy` lets it be read, so its
reset value never reaches an output. An induction proof with Yosys `sat -tempinduct` over 40 steps did not
finish within ten minutes, so the equivalence rests on that argument, and the row stays listed.
