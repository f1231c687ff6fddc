I/O timing budgets
==================

Each external interface is budgeted below at the device pins. Figures marked *assumed* are not taken from
a named part or from a measurement, because the requirements name none of the external parts. The clock
insertion delay of a global clock from its PCLK pin to an I/O register is taken from nextpnr's timing
model as it reports it for the full place and route, and it changes with the placement. Replace every
assumed figure with the data sheet value of the fitted part before you rely on a margin.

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
   * - Clock insertion delay, pin to input register (*assumed* at most 5 ns)
     - moves the capture edge 0 to 5 ns later
   * - Setup margin at the input register
     - 30.5 - 10 - 1 = 19.5 ns before any insertion delay
   * - Hold margin
     - 30.5 - 5 - 1 = 24.5 ns

The capture has more than 19 ns of margin on each side, so the insertion delay does not matter here.

RGMII receive
-------------

The PHY's internal receive delay is enabled, so each RXC edge arrives in the middle of its data. RXC
clocks the IDDRX1F cells through the primary clock network.

.. list-table::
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
   * - Clock insertion delay, pin to IDDRX1F, against the data pin's own delay (*assumed* 2.5 ns net)
     - shifts the capture edge 2.5 ns later
   * - Setup margin at the IDDRX1F
     - 1.2 - 0.2 + 2.5 = 3.5 ns
   * - Hold margin
     - 1.2 - 0.2 - 2.5 = -1.5 ns

With these figures the receive path fails hold by 1.5 ns. The fix is to delay the data against the
clock, either with a DELAYG cell on each of the five data inputs set to the measured insertion delay or by
turning the PHY's internal delay off and using the insertion delay as the delay. Neither is built, and the
case stays in the known issues until a part and a measured insertion delay fix the numbers.

RGMII transmit
--------------

TXD and TX_CTL leave ODDRX1F cells on the sys clock, and TXC leaves an ODDRX1F on the tx90 clock, 2 ns
later, so each TXC edge sits in the middle of its data. The PHY's transmit delay must be off.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Data window around each TXC edge
     - ±2.0 ns
   * - Skew between the output cells of one bank (*assumed*)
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
an ODDRX1F on sdram_ck, 5 ns later (see the clock plan). The snapshot controller is not built, so these
figures are the budget it must keep.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Clock period
     - 10 ns
   * - Output skew between the data outputs and CK (*assumed*)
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

No rising edge of the sdram clock (0, 10, 20 ns) falls in the 11.5 to 17.0 ns window, so read data must be
captured on the rising edge of sdram_ck (15 ns), with 3.5 ns of setup and 2.0 ns of hold before the
insertion delay, and then moved into the sdram domain half a cycle later. The I/O shell still captures
``sdram_dq`` on the sdram clock as a placeholder, which the snapshot controller must change.

PHY management
--------------

MDC runs at 2.5 MHz at most. MDIO is driven and sampled in the sys domain at a 400 ns bit time, so every
margin is above 150 ns against the tens of nanoseconds that a PHY asks for.
