I/O timing budgets
==================

Each external interface is budgeted below at the device pins. Figures marked *assumed* are not taken from
a named part or from a measurement, because the requirements name none of the external parts. Figures
marked *routed* come from the routed SDF of the whole image, and ``make io-timing`` holds them to these
budgets after every place and route of the committed seed (see `Checking the routed image`_). The routed
figures quoted here come from the flow's own run of seed 4 at commit 6acce4a (``make -j6 seeds pack
crossings usage`` on a clean worktree, ``runs/full_run_6acce4a.md``), read by ``scripts/io_timing.py``
(``runs/io_timing_full.md``). nextpnr's SDF gives
every global clock pin a delay of 0 and carries no delay for the PIO buffers, the ODDRX1F outputs or the
delay line, so every clock insertion delay and output delay below stays assumed. Replace every assumed
figure with the data sheet value of the fitted part before you rely on a margin.

Front-end samples
-----------------

The sixteen data pins are captured in the input registers on the rising edge of ``fe_clk``, which also
clocks those registers through the primary clock network.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Sample period
     - 61.1 ns
   * - Front end changes its outputs on the falling edge of its clock, with a clock-to-output delay of at
       most 10 ns (*assumed*)
     - data valid from 40.6 ns before to 30.5 ns after the rising edge, less 10 ns
   * - Board skew between clock and data (*assumed*)
     - ±1 ns
   * - Clock insertion delay, pin to input register (*assumed* at most 5 ns, because the routed SDF gives
       the global clock pins 0)
     - moves the capture edge 0 to 5 ns later
   * - Setup margin at the input register
     - 30.5 - 10 - 1 = 19.5 ns before any insertion delay
   * - Hold margin
     - 30.5 - 5 - 1 = 24.5 ns

The capture has more than 19 ns of margin on each side, so the insertion delay does not matter here.

RGMII receive
-------------

The PHY's internal receive delay is enabled, so each RXC edge arrives in the middle of its data. RXC enters
on B12 (PCLKT1_0) and reaches the IDDRX1F cells of its own bank through a DCC and the primary clock
network, while each data pin drives its IDDRX1F directly. The clock therefore arrives later than the data
by the network's insertion delay, and each of the five data inputs (``rgmii_rxd``, ``rgmii_rx_ctl``) passes
through a DELAYG of 45 taps (``RX_DELAY_TAPS`` in the top level) to move the capture edge back into the
middle of the data window.

The delays inside the device come from the routed SDF of the whole image and from the Trellis timing
database of speed grade 8. The receive path placed and routed alone at the sites of the pin plan
(nextpnr-ecp5 0.11.1, speed 8, seed 1, DEL_VALUE 0 and 64) gave the same SDF figures. The clock's route on
the primary network in that run has the same shape as in a routed run of the whole image: the DCC on the
top edge at column 67, the centre feed down to row 22, the row to the spine at column 77, the spine up to
row 1, and the branch over columns 76 to 80.

.. list-table:: Delays inside the device
   :header-rows: 1

   * - Path
     - Value
     - Source
   * - Pad to PADDI of an LVCMOS25 input, clock and data pins alike
     - 0.826 to 0.876 ns
     - Trellis database (PIO, LVCMOS25), cancels between clock and data
   * - RXC pad to the DCC input, five pips
     - 0.25 ns
     - *routed*, nextpnr's default of 50 ps a pip
   * - DCC output to the IDDRX1F clock pin, six pips
     - 0 ns in the SDF, 0.30 ns as the sum of its pip delays
     - nextpnr, which gives every global clock pin 0
   * - Data pad to PADDI, one pip
     - 0.05 ns
     - *routed*
   * - Delay line output (INDD) to the IDDRX1F input (DI)
     - 0.10 ns
     - *routed*, a default of nextpnr
   * - IDDRX1F setup and hold at DI against CLK
     - 0.305 ns and 0.197 ns
     - Trellis database (IOLOGIC, IDDRX1F). The SDF gives 0.10 ns and 0, and the check takes the larger.
   * - DELAYG step
     - 25 ps, from 20 to 30 ps
     - *assumed*, the SDF gives the delay line no delay

The Trellis database holds no delay class for the global network, and the 50 ps that nextpnr gives each of
its pips is a default, not a fitted value. The insertion delay of the clock against the data is therefore
bounded rather than read. Its lower end is nextpnr's own figure from the routed SDF, 0.25 - 0.05 - 0.10 =
0.10 ns with the network counted as zero, the same on all five data pins. Its upper end adds the routed
path (44 rows and 13 columns from the DCC to the I/O logic) as if it were general routing at the slowest
span-6 wire delays of the database, 0.234 ns per six rows and 0.200 ns per six columns: 0.10 + 1.72 +
0.43 = 2.25 ns. A dedicated clock network is faster than general routing over the same distance, so the
value is taken to lie between 0.10 and 2.25 ns, and the budget below is centred on the middle of that
range, 1.18 ns. An earlier version of this budget left out the 0.10 ns from INDD to DI and was centred on
1.28 ns.

Neither nextpnr nor the Trellis database times the delay cell. The routed SDF is the same for DEL_VALUE 0
and 64, and no ECP5 document at hand gives the step, so 25 ps is *assumed*. nextpnr writes
only the 7-bit DEL_VALUE of the cell (0 to 127) and ignores DEL_MODE: a run with ``SCLK_CENTERED`` or
``SCLK_ZEROHOLD`` and no DEL_VALUE left the delay at 0. The mode therefore stays ``USER_DEFINED``, and the
tap count is chosen here. The best setting for an insertion delay *X* is *X* - (0.305 - 0.197) / 2, which
is 1.12 ns, or 45 taps, at *X* = 1.18 ns, and the image has 45 taps (``RX_DELAY_TAPS``). Release 1.0 kept
49, the best setting for an earlier centre of 1.28 ns, because a new tap count changes the netlist, and
release two took 45 with its new netlist. The step of 25 ps stays an assumption.

.. list-table:: Budget at the IDDRX1F
   :header-rows: 1

   * - Item
     - Value
   * - Half period at 125 MHz DDR
     - 4.0 ns
   * - Data valid before and after each RXC edge at the PHY pins (RGMII with delay at the source,
       *assumed* 1.2 ns each side as the minimum of a typical PHY)
     - 1.2 ns setup, 1.2 ns hold
   * - Board skew (*assumed*)
     - ±0.2 ns
   * - Clock insertion delay against the data pin, *X* (0.10 ns *routed*, the global network *assumed*)
     - 0.10 to 2.25 ns, 1.18 ns at the middle
   * - Data delay in the DELAYG, *D* = 45 taps
     - 1.125 ns at 25 ps a tap, 0.90 to 1.35 ns over the step's range
   * - Setup margin, 1.2 - 0.2 + *X* - *D* - 0.305
     - 0.75 ns at *X* = 1.18 ns
   * - Hold margin, 1.2 - 0.2 - *X* + *D* - 0.197
     - 0.75 ns at *X* = 1.18 ns

Setup holds while *X* is at least *D* - 0.695 ns and hold while *X* is at most *D* + 0.803 ns, so the window
is 1.50 ns wide. With 25 ps taps both margins are positive for *X* from 0.43 to 1.93 ns, and for any step
from 20 to 30 ps they are positive for *X* from 0.66 to 1.70 ns. The bound on *X* is 2.15 ns wide, wider
than the window, so no fixed setting covers all of it: at *X* = 0.10 ns setup fails by 0.33 ns, and at
2.25 ns hold fails by 0.32 ns. In terms of the global network alone, both margins are positive for a
network delay of 0.33 to 1.83 ns out of the bound of 0 to 2.15 ns. The receive timing is therefore closed
only for the middle of the range. Once the insertion delay and the tap step are known from the data sheet
or a measurement, set ``RX_DELAY_TAPS`` to (*X* - 0.054 ns) divided by the step.

RGMII transmit
--------------

TXD and TX_CTL leave ODDRX1F cells on the sys clock, and TXC leaves an ODDRX1F on the tx90 clock, 2 ns
later, so each TXC edge sits in the middle of its data. The PHY's transmit delay must be off.

The 2 ns lag is read from the routed PLL's settings: tx90 is one VCO cycle of 2 ns behind sys (CLKOS_CPHASE
4 against CLKOP_CPHASE 3, both outputs divided by 4 from a VCO of 500 MHz). In the routed SDF, TXC and every
data output reach their pads 0.25 ns after the PLL output (0.15 ns to the DCC, 0 on the global network and
0.10 ns from the ODDRX1F to the pad), so the SDF shows no skew between them. It holds no delay for the
ODDRX1F outputs or the PIO buffers, which is why the skew between the output cells stays assumed. The
registers that feed the ten ODDRX1F inputs reach them within 1.87 ns, with 0.2 ns of clock skew, against
the 8 ns of sys (*routed*).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Data window around each TXC edge
     - ±2.0 ns
   * - Skew between the output cells of one bank (*assumed*, the SDF gives each output the same 0.25 ns
       and no output delay)
     - ±0.4 ns
   * - Board skew (*assumed*)
     - ±0.2 ns
   * - PHY setup and hold at its pins (*assumed* 1.0 ns and 0.8 ns)
     -
   * - Setup margin
     - 2.0 - 0.6 - 1.0 = 0.4 ns
   * - Hold margin
     - 2.0 - 0.6 - 0.8 = 0.6 ns

SDR SDRAM
---------

The command, address, mask and write data pins leave output registers on the sdram clock, and CK leaves
an ODDRX1F on the same clock half a cycle, 5 ns, later (see the clock plan). Each data pin's output
enable comes from a register of its own beside the pin, and it must reach the pin's tristate input within
3.0 ns of the sdram edge, so that the first word of a write burst is driven 1.5 ns of setup and 0.5 ns of
board skew before CK rises. Read data are captured in the
input registers of the I/O cells on the falling edge of the sdram clock, which is the instant of the
rising CK edge, and a fabric register takes them on the next rising edge of the sdram clock.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Clock period
     - 10 ns
   * - Output skew between the data outputs and CK (*assumed*, the SDF holds no delay for the output
       registers of the I/O cells or for the PIO buffers)
     - ±1.0 ns
   * - Board skew (*assumed*)
     - ±0.5 ns
   * - SDRAM input setup and hold (*assumed* 1.5 ns and 0.8 ns)
     -
   * - Write and command setup margin
     - 5.0 - 1.5 - 1.5 = 2.0 ns
   * - Write and command hold margin
     - 5.0 - 1.5 - 0.8 = 2.7 ns
   * - Read data valid after a CK edge at the SDRAM, access time and output hold (*assumed* 6.0 ns
       and 2.5 ns at CAS latency 3)
     - valid from 6.0 ns after one CK edge to 2.5 ns after the next
   * - Read data valid at the device pins, counted from the sdram clock edge that launched CK
     - 5.0 + 6.0 + 0.5 = 11.5 ns to 5.0 + 10.0 + 2.5 - 0.5 = 17.0 ns
   * - Read capture on the falling edge, 15 ns after that sdram clock edge
     - 3.5 ns of setup and 2.0 ns of hold, before the insertion delays

No rising edge of the sdram clock (0, 10, 20 ns) falls in the 11.5 to 17.0 ns window, which is why the
input registers take the data on the falling edge. The transfer into the fabric register is a
half-cycle path of 5 ns inside the sdram clock. nextpnr 0.11 times every I/O register on the rising edge
whatever its clock inversion, so its report holds this path to 10 ns, and ``make io-timing`` holds it to
5 ns from the routed SDF instead. The routed image forwards CK from an ODDRX1F on the sdram clock with D0
at 0 and D1 at 1, so CK rises on the falling edge, and the check confirms this in the routed netlist.

Read latency
  Take the clock on which the controller's command output shows a READ as sdram edge 0. The output
  register of the I/O shell takes the READ at edge 1 (10 ns), and the SDRAM samples it at the CK edge of
  15 ns. With CAS latency 3 the first word is valid at the device pins from 11.5 ns after edge 3 to
  17.0 ns after it, 41.5 to 47.0 ns. The falling edge at 45 ns captures it in the input register, the
  rising edge at 50 ns moves it into the fabric register, and the controller takes it at edge 6. The
  controller therefore takes a READ's first word six sdram clocks after it issued the READ, and the
  following seven words on the seven clocks after that.

Figures to take from the routed design
  The capture edge moves with the difference between the insertion delay of the sdram clock to the 32
  input registers and the delay of each ``sdram_dq`` pad to its input register. That difference must lie
  between -3.5 ns and +2.0 ns for the assumed figures above. The routed SDF of the whole image gives
  0.15 ns from CLKOS2 of PLL 2 to the DCC, 0 on the global network to every IOLOGIC clock pin and 0.05 ns
  from each pad to its IOLOGIC, all nextpnr defaults, and no delay for the PIO buffers. The difference
  therefore cannot be read from it and stays *assumed*. The SDF has no arc or check from PADDI into the
  input flip-flop, so neither the hold check nor the crossing report covers these input registers.

  The falling-to-rising path into the fabric register must meet 5 ns, and every output enable 3.0 ns.
  ``make io-timing`` adds 0.2 ns of clock skew to both, because the SDF gives the clock pins of the I/O
  cells and of the fabric registers 0.

  .. list-table::
     :header-rows: 1

     * - Path
       - I/O shell, seed 1
       - Whole image, seed 4 (*routed*)
       - Limit
     * - Half-cycle read path, worst of 32
       - 2.64 ns
       - 2.32 ns, 2.52 ns with the skew
       - 5.0 ns
     * - Hold of the half-cycle path, least slack
       - not checked
       - 5.69 ns with the skew
       - 0
     * - DQ output enable at the PIO, latest of 32
       - 2.23 ns
       - 2.38 ns, 2.58 ns with the skew
       - 3.0 ns

  The I/O shell is placed and routed around a core stand-in that holds the real snapshot unit
  (``tb/shell/run_shell.sh``, recorded in the run records), without the skew. The enable figures end at
  the PIO's T input, because the SDF holds no delay from T to a driven pad.

Checking the routed image
-------------------------

``make io-timing`` runs ``scripts/io_timing.py`` on ``build/pnr/aniseed_top.sdf`` and
``build/pnr/aniseed_top.routed.json`` of the committed seed and writes ``build/pnr/io_timing.md``. It
shares its SDF reader and the read capture and enable checks with ``tb/shell/check_shell.py``. It exits
with 1 when a path misses its budget and with 2 when an input is missing or cannot be read, and a missing
route fails the target unless the place and route is a listed miss.

.. list-table:: Checks of ``make io-timing``
   :header-rows: 1

   * - Check
     - Rule
   * - SDRAM read capture
     - each of the 32 falling-edge input registers feeds a rising-edge sdram register within 5 ns, with
       positive hold slack
   * - DQ output enables
     - each T input of the 32 DQ pads is reached from a register within 3.0 ns
   * - SDRAM CK
     - an ODDRX1F on the sdram clock with D0 at 0 and D1 at 1
   * - RGMII transmit
     - tx90 lags sys by 2.0 ns in the routed PLL, TXC leaves an ODDRX1F on tx90 with D0 at 1 and D1 at 0,
       the TXC edge at the pins leaves both PHY margins positive, and every ODDRX1F input is reached within
       8 ns
   * - RGMII receive
     - each of the five inputs is captured in its IDDRX1F on the rx clock through its own delay line of
       ``RX_DELAY_TAPS`` taps, and both margins are positive at the middle of the assumed network delay

Every delay of the SDF is taken at its maximum, and at its minimum for the hold slack. The check does not cover what the SDF leaves out: the
insertion delay of every global network, the PIO buffers, the ODDRX1F outputs, the delay line, setup and
hold at the DQ input flip-flops, and the IDDRX1F outputs into the fabric, which nextpnr times within the
rx clock.

PHY management
--------------

MDC is clk_sys divided by 64, 1.95 MHz, with 256 ns in each half. The image changes MDIO one clock after
MDC falls, so the PHY sees each bit settled for about 250 ns on either side of its rising edge, against the
tens of nanoseconds that a PHY asks for. In a read the PHY drives MDIO 0 to 300 ns after a rising edge
(clause 22). The image takes MDIO through a two-flop synchronizer and uses the value at the end of MDC low,
which left the pin about 495 ns after the previous rising edge and 16 ns before the next, so every bit is
read at least 190 ns after the latest time the PHY may change it.
