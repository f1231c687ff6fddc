# Pin-plan place and route

The top level with every port, both PLLs, the I/O cells and the reset synchronizers,
but none of the units, was synthesized and placed and routed against
`constraints/aniseed.lpf` with `make lint synth pnr pinplan` (Yosys 0.69 with
read_slang, nextpnr-ecp5 0.11.1, static placer, seed 1). The run decided the pin plan,
and `constraints/pinplan.sha256` was written from it afterwards with
`check_pins.py --freeze` (hash `8c4b2c5703c64905...`).

## Result

Every port was placed on its LPF site. The checker read the placed I/O cells back from
the routed netlist:

```
check_pins: placed design has 103 of 103 ports on their LPF site
check_pins: sides: left 29, right 58, top 16
check_pins: pin and I/O statements match the frozen plan
```

| Resource | Used | Available |
|---|---|---|
| TRELLIS_IO | 103 | 365 |
| IOLOGIC | 49 | 224 |
| SIOLOGIC | 11 | 141 |
| EHXPLLL | 2 | 4 |
| DCCA | 7 | 56 |

nextpnr placed PLL 2 at `X125/Y4/EHXPLL_UR`, next to its input pin C18, and PLL 1 at
`X1/Y4/EHXPLL_UL`. It derived the PLL output constraints from the input frequencies:

```
Info:     Derived frequency constraint of 125.0 MHz for net clk_sys
Info:     Derived frequency constraint of 125.0 MHz for net clk_tx90
Info:     Derived frequency constraint of 100.0 MHz for net clk_sdram
Info:     Derived frequency constraint of 100.0 MHz for net clk_sdram_ck
Info:     Derived frequency constraint of 81.8 MHz for net clk_corr
```

| Clock | Target MHz | Achieved MHz |
|---|---|---|
| sample (`fe_clk`) | 16.368 | 227.69 |
| corr | 81.846 | 1282.05 |
| sys | 125.000 | 315.56 |
| rx (`rgmii_rxc`) | 125.000 | 404.69 |
| sdram | 100.000 | 171.64 |
| ref | 25.000 | 205.93 |

The routed wires show the clock inputs on their intended paths. H2 enters the primary
network through `G_JPCLKT60` and reaches PLL 1 through `JREFCLK0_0`, its input from the
primary clocks. C18 reaches PLL 2 directly through `JREFCLK0_3`. B12 enters the primary
network through `G_JPCLKT10`.

## PLL 2 input

In the first run the oscillator pin drove both PLL 2 and the power-on counter. nextpnr
promoted the whole net to a global and fed the PLL from the global network, although
C18 is the PLL's own input pin. A DCCA in the top level now carries the oscillator to
the ref domain, and the PLL input net keeps only the PLL as its load.

| Run | PLL 2 reference path |
|---|---|
| before | C18, `G_JLRQPCLKCIB0`, global 2, `G_HPBX0200`, `JREFCLK0_0`, PLL |
| after | C18, `JREFCLK0_3`, PLL |

## DRIVE on the 2.5 V bank

The first LPF set DRIVE=8 on the RGMII transmit pins and DRIVE=4 on the PHY control
outputs. nextpnr accepted it and then warned while writing the configuration:

```
Warning: Trellis limitation: DRIVE can only be set on 3V3 IO pins.
```

The setting was removed from every LVCMOS25 pin, and the checker now rejects DRIVE on
any standard other than LVCMOS33. These outputs keep the drive that Trellis encodes
with the LVCMOS25 output type.

## What nextpnr accepts

Each bad plan in `tests/cases` was also given to nextpnr (placement only). Seven of the
nine that break a rule pass nextpnr without an error, so `check_pins.py` is the only
check that catches them.

| Case | nextpnr | check_pins.py |
|---|---|---|
| wrong_bank | placed | fails |
| vccio_clash | placed | fails |
| clock_pin | placed | fails |
| unknown_site | error | fails |
| unparsed | error | fails |
| extra_entry | placed, entry ignored | fails |
| split_phy | placed | fails |
| vref | placed | fails |
| drive_2v5 | placed, warns when writing the configuration | fails |
| swapped | placed | fails on the frozen hash only |

## Not checked

The shell drives the SDRAM command and data outputs with constants, so synthesis folds
their output registers and this run does not show them in the I/O cells. Every
register marked for an I/O cell must be packed there or nextpnr stops, so the full run
checks them. The corr clock has only two loads in the shell and stays on local routing.
tx90 and sdram_ck drive only constant ODDRX1F cells and have no timed path. Hold
timing, the PLL loop filter settings and the 2.5 V drive strength were not examined,
and nothing was tried on hardware.

## Placement

![Placement](pinplan_placement.png)

Green pins are the front ends and status pins, blue the SDRAM and its oscillator,
magenta the PHY, and light grey the unused pins. The red blocks are the PLLs, the
orange squares clock buffers and the dark grey dots fabric cells. nextpnr itself writes
only SVG (`--placed-svg`), so `scripts/draw_placement.py` draws the picture from the
routed netlist. `make pinplan` writes it to `build/pinplan/placement.png`, and the copy
here comes from this run.
