# Aniseed pin and bank plan, LFE5U-85F-8 CABGA381

# Clocks
FREQUENCY PORT "fe_clk" 16.368 MHZ;
FREQUENCY PORT "clk_ref" 25 MHZ;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;

# Front ends, bank 6
LOCATE COMP "fe_clk" SITE "H2";
IOBUF PORT "fe_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;

# Antenna 0, from bit 3 down: I sign, I magnitude, Q sign, Q magnitude
LOCATE COMP "fe_data[0]" SITE "J5";
IOBUF PORT "fe_data[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "fe_data[1]" SITE "K3";
IOBUF PORT "fe_data[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "fe_data[2]" SITE "K2";
IOBUF PORT "fe_data[2]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "fe_data[3]" SITE "J1";
IOBUF PORT "fe_data[3]" IO_TYPE=LVCMOS33 PULLMODE=NONE;

# Antenna 1
LOCATE COMP "fe_data[4]" SITE "H1";
IOBUF PORT "fe_data[4]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "fe_data[5]" SITE "K1";
IOBUF PORT "fe_data[5]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "fe_data[6]" SITE "K4";
IOBUF PORT "fe_data[6]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "fe_data[7]" SITE "L4";
IOBUF PORT "fe_data[7]" IO_TYPE=LVCMOS33 PULLMODE=NONE;

# Antenna 2
LOCATE COMP "fe_data[8]" SITE "L5";
IOBUF PORT "fe_data[8]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "fe_data[9]" SITE "M5";
IOBUF PORT "fe_data[9]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "fe_data[10]" SITE "M4";
IOBUF PORT "fe_data[10]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "fe_data[11]" SITE "N5";
IOBUF PORT "fe_data[11]" IO_TYPE=LVCMOS33 PULLMODE=NONE;

# Antenna 3
LOCATE COMP "fe_data[12]" SITE "N4";
IOBUF PORT "fe_data[12]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "fe_data[13]" SITE "P5";
IOBUF PORT "fe_data[13]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "fe_data[14]" SITE "N3";
IOBUF PORT "fe_data[14]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "fe_data[15]" SITE "M3";
IOBUF PORT "fe_data[15]" IO_TYPE=LVCMOS33 PULLMODE=NONE;

# Front-end configuration SPI, bank 6
LOCATE COMP "fe_spi_sck" SITE "L3";
IOBUF PORT "fe_spi_sck" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "fe_spi_mosi" SITE "L2";
IOBUF PORT "fe_spi_mosi" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "fe_spi_cs_n[0]" SITE "N2";
IOBUF PORT "fe_spi_cs_n[0]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "fe_spi_cs_n[1]" SITE "M1";
IOBUF PORT "fe_spi_cs_n[1]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "fe_spi_cs_n[2]" SITE "L1";
IOBUF PORT "fe_spi_cs_n[2]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "fe_spi_cs_n[3]" SITE "N1";
IOBUF PORT "fe_spi_cs_n[3]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;

# Timing and status, bank 7
LOCATE COMP "pps_in" SITE "C4";
IOBUF PORT "pps_in" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "pps_out" SITE "B4";
IOBUF PORT "pps_out" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "board_reset_n" SITE "A3";
IOBUF PORT "board_reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "led[0]" SITE "B3";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[1]" SITE "C3";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[2]" SITE "D3";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;

# Reference oscillator, bank 2 PLL input
LOCATE COMP "clk_ref" SITE "C18";
IOBUF PORT "clk_ref" IO_TYPE=LVCMOS33 PULLMODE=NONE;

# SDRAM byte 0, bank 2
LOCATE COMP "sdram_dq[0]" SITE "E16";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[1]" SITE "F16";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[2]" SITE "D18";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[3]" SITE "E17";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[4]" SITE "E18";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[5]" SITE "F18";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[6]" SITE "F17";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[7]" SITE "G18";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[0]" SITE "G16";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM byte 1, bank 2
LOCATE COMP "sdram_dq[8]" SITE "H16";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[9]" SITE "H18";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[10]" SITE "H17";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[11]" SITE "J17";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[12]" SITE "J16";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[13]" SITE "K16";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[14]" SITE "K17";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[15]" SITE "C20";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[1]" SITE "D19";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM address and command, banks 2 and 3
LOCATE COMP "sdram_a[0]" SITE "E19";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[1]" SITE "E20";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[2]" SITE "F19";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[3]" SITE "F20";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[4]" SITE "G20";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[5]" SITE "G19";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[6]" SITE "H20";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[7]" SITE "J18";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[8]" SITE "K18";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[9]" SITE "K19";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[10]" SITE "K20";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[11]" SITE "M20";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[12]" SITE "M19";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[0]" SITE "L16";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[1]" SITE "L17";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cs_n" SITE "L18";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ras_n" SITE "M18";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cas_n" SITE "N16";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_we_n" SITE "M17";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cke" SITE "N18";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_clk" SITE "P17";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM byte 2, bank 3
LOCATE COMP "sdram_dq[16]" SITE "N17";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[17]" SITE "R16";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[18]" SITE "R17";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[19]" SITE "T16";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[20]" SITE "N19";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[21]" SITE "N20";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[22]" SITE "P19";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[23]" SITE "P18";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[2]" SITE "P20";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM byte 3, bank 3
LOCATE COMP "sdram_dq[24]" SITE "R20";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[25]" SITE "T20";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[26]" SITE "U20";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[27]" SITE "T19";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[28]" SITE "R18";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[29]" SITE "U19";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[30]" SITE "T18";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[31]" SITE "U18";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[3]" SITE "U17";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# RGMII receive, bank 1
LOCATE COMP "rgmii_rxc" SITE "B12";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rx_ctl" SITE "A12";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[0]" SITE "A13";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[1]" SITE "B13";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[2]" SITE "C13";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[3]" SITE "D13";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;

# RGMII transmit, bank 1
# Trellis sets DRIVE only on 3.3 V pins, so the 2.5 V outputs keep the default drive.
LOCATE COMP "rgmii_txc" SITE "E13";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl" SITE "A14";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "C14";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "D14";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "E14";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "A15";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# PHY management, bank 1
LOCATE COMP "phy_mdc" SITE "B15";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_mdio" SITE "C15";
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_reset_n" SITE "D15";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_int_n" SITE "E15";
IOBUF PORT "phy_int_n" IO_TYPE=LVCMOS25 PULLMODE=UP;
