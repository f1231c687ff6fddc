Clocks and resets
=================

Three clocks enter the device. The master front end's sample clock feeds PLL 1, which
makes the correlator clock at five times the sample rate. The 25 MHz oscillator feeds
PLL 2, which makes the estimator and Ethernet clock, its 90 degree copy for the RGMII
transmit clock, and two SDRAM clocks. The PHY's receive clock runs the RGMII receive
registers. The top level ``aniseed_top`` holds both PLLs, the clock buffers and one
reset synchronizer per domain.

Clock table
-----------

========  ==========  ====================================  ==================================
Clock     Frequency   Source                                Used by
========  ==========  ====================================  ==================================
sample    16.368 MHz  ``fe_clk`` pin H2 (PCLKT6_0)          front-end input registers,
                                                            sample FIFO write
corr      81.84 MHz   PLL 1 CLKOP                           predictors, correlators, ring
                                                            write, capture FIFO write, PPS
sys       125 MHz     PLL 2 CLKOP                           estimators, ring read, MAC, UDP,
                                                            registers, supervisor
tx90      125 MHz     PLL 2 CLKOS, 90 degrees after sys     RGMII TXC forwarding only
rx        125 MHz     ``rgmii_rxc`` pin B12 (PCLKT1_0)      RGMII receive, frame FIFO write
sdram     100 MHz     PLL 2 CLKOS2                          SDRAM controller, capture FIFO
                                                            read, SDRAM pin registers
sdram_ck  100 MHz     PLL 2 CLKOS3, 180 degrees after       SDRAM CK forwarding only
                      sdram
ref       25 MHz      ``clk_ref`` pin C18 (URC_GPLL0T_IN)   PLL 2 input, power-on counter,
                      through a DCCA                        board reset synchronizer
========  ==========  ====================================  ==================================

Each of the eight clocks takes one primary clock network, 8 of the 16 that the device
offers. Every pair of domains is asynchronous, and nothing in the top level crosses
between them except through ``reset_sync`` and ``sync_bit``.

The LPF constrains the three input clocks (16.368, 25 and 125 MHz), and nextpnr derives
the PLL outputs from the divider settings. In the pin-plan run it reported 81.8 MHz for
corr, 125.0 MHz for sys and tx90, and 100.0 MHz for sdram and sdram_ck.

PLL 1
-----

PLL 1 is an EHXPLLL fed by the sample clock. The pad of H2 drives a primary clock
directly, and the PLL takes its reference from that primary clock. The feedback comes
from CLKOP.

=============  =======  ==============================================
Parameter      Value    Result
=============  =======  ==============================================
CLKI_DIV       1        PFD at 16.368 / 1 = 16.368 MHz
CLKFB_DIV      5        CLKOP at 16.368 x 5 = 81.84 MHz
CLKOP_DIV      6        VCO at 81.84 x 6 = 491.04 MHz
CLKOP_CPHASE   5        zero phase (DIV - 1)
FEEDBK_PATH    CLKOP    feedback from the corr output
PLLRST_ENA     ENABLED  reset input in use
=============  =======  ==============================================

The PFD stays inside the 3.125 to 400 MHz range of the PLL, and the VCO inside 400 to
800 MHz. Because the loop multiplies the sample clock, corr is exactly five times the
sample rate, and a corr cycle lasts 12.22 ns.

PLL 2
-----

PLL 2 is an EHXPLLL fed through the dedicated input of the upper right PLL. The
feedback comes from CLKOP.

=============  =======  ===============================================
Parameter      Value    Result
=============  =======  ===============================================
CLKI_DIV       1        PFD at 25 / 1 = 25 MHz
CLKFB_DIV      5        CLKOP at 25 x 5 = 125 MHz
CLKOP_DIV      4        VCO at 125 x 4 = 500 MHz, 2 ns per VCO cycle
CLKOP_CPHASE   3        sys at zero phase
CLKOS_DIV      4        tx90 at 500 / 4 = 125 MHz
CLKOS_CPHASE   4        one VCO cycle after sys, 2 ns or 90 degrees
CLKOS2_DIV     5        sdram at 500 / 5 = 100 MHz
CLKOS2_CPHASE  4        sdram at zero phase
CLKOS3_DIV     5        sdram_ck at 100 MHz
CLKOS3_CPHASE  6        two VCO cycles after sdram
CLKOS3_FPHASE  4        plus half a VCO cycle, 5 ns or 180 degrees in all
FEEDBK_PATH    CLKOP    feedback from the sys output
PLLRST_ENA     ENABLED  reset input in use
=============  =======  ===============================================

CPHASE counts whole VCO cycles and FPHASE eighths of a cycle. A CPHASE of DIV - 1 is
zero phase, so only the difference to that value shifts an output.

The phase of tx90 places every TXC edge 2 ns after the data edges that the ODDRX1F
cells launch on sys, in the middle of each 4 ns half-cycle. The PHY's own transmit
clock delay must therefore stay disabled.

The phase of sdram_ck places the rising CK edge at the SDRAM 5 ns after the command,
address and write data change. The forwarded clock and the data leave through the
same kind of output cell, so their output delays largely cancel and you keep about
5 ns of setup and 5 ns of hold, less board and pin skew. A 100 MHz SDR SDRAM typically
asks for 1.5 ns of setup and 0.8 ns of hold (assumed figures, no part is fixed yet).
Read data is launched on the same shifted edge, so the snapshot controller's timing
budget must add the 5 ns when it chooses the capture edge. CLKOS3 is used instead of
an inverted ODDRX1F on sdram so that FPHASE can move CK in 250 ps steps without
touching the data path.

Loop filter settings
~~~~~~~~~~~~~~~~~~~~

nextpnr writes the PLL loop filter fields from cell attributes and sets any missing one
to zero. Both PLLs therefore carry ``ICP_CURRENT = 12``, ``LPF_RESISTOR = 8``,
``MFG_ENABLE_FILTEROPAMP = 1`` and ``MFG_GMCREF_SEL = 2``, the values that the Trellis
PLL calculator writes for every configuration. They were not derived for these divider
settings, and no lock has been observed on hardware.

Resets
------

============  ========================================  =====================================
Domain        Reset asserted by                         Released
============  ========================================  =====================================
ref           nothing, power-on counter starts from     after 2^18 ref cycles, 10.5 ms after
              its configuration value                   configuration
PLL 2         power-on counter running, or              synchronously to ref
              ``board_reset_n`` low
sys           PLL 2 reset or PLL 2 out of lock          two sys edges after lock
rx            PLL 2 reset or PLL 2 out of lock          two rx edges after lock
sdram         PLL 2 reset or PLL 2 out of lock          two sdram edges after lock
PLL 1         PLL 2 reset (the supervisor adds its      with PLL 2 reset
              restart request)
corr          PLL 1 reset or PLL 1 out of lock          two corr edges after lock
sample        PLL 1 reset or PLL 1 out of lock          two sample edges after lock
============  ========================================  =====================================

Every domain reset comes from its own ``reset_sync``, which asserts at once and releases
after two clean edges of the domain clock. A domain whose clock is not running when its
reset ends stays in reset until the clock starts. The PHY reset (``phy_reset_n``)
follows the sys reset, so the PHY is held for at least the 10.5 ms of the power-on
delay.

Use ``reset_sync`` for any further reset and ``sync_bit`` for any single control bit
that crosses between domains. Both take an active-high asynchronous reset. ``sync_bit``
has two stages and a selectable reset value.

Shell drive
-----------

Until the units are instantiated, the top level drives every output to a safe level.
The SDRAM sees CKE low and CS_n high with DQ released, the SPI chip selects are high,
the PPS output and the RGMII transmit pins are low, and MDIO is released. ``led[0]`` is
lit while corr runs and ``led[1]`` while sys runs. A parity tree over every input pin
drives ``led[2]`` so that place and route keeps each input cell. The units replace
these drives as they arrive.
