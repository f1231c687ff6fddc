// Aniseed top level

module aniseed_top #(
    parameter int POWER_ON_CYCLES = 262144
) (
    // Front ends
    input  logic        fe_clk,
    input  logic [15:0] fe_data,
    output logic        fe_spi_sck,
    output logic        fe_spi_mosi,
    output logic [3:0]  fe_spi_cs_n,

    // Timing and status
    input  logic        pps_in,
    output logic        pps_out,
    input  logic        board_reset_n,
    output logic [2:0]  led,

    // SDRAM and its reference oscillator
    input  logic        clk_ref,
    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq,

    // Ethernet PHY
    output logic        rgmii_txc,
    output logic        rgmii_tx_ctl,
    output logic [3:0]  rgmii_txd,
    input  logic        rgmii_rxc,
    input  logic        rgmii_rx_ctl,
    input  logic [3:0]  rgmii_rxd,
    output logic        phy_mdc,
    inout  wire         phy_mdio,
    output logic        phy_reset_n,
    input  logic        phy_int_n
);

    // Clock nets
    logic clk_ref_global;
    logic clk_corr;
    logic clk_sys;
    logic clk_tx90;
    logic clk_sdram;

    logic corr_lock;
    logic sys_lock;

    // Reference oscillator
    // The oscillator reaches the ref domain through its own global buffer so that
    // PLL 2 keeps the dedicated path from its input pin. Without the buffer nextpnr
    // feeds the PLL from the global network as well.
    DCCA ref_buffer (
        .CLKI (clk_ref),
        .CE   (1'b1),
        .CLKO (clk_ref_global)
    );

    // PLL resets from the supervisor
    logic sys_pll_reset;
    logic corr_pll_reset;

    // PLL 1, corr clock from the sample clock
    // Loop filter settings are not derived by the toolchain and default to zero in
    // nextpnr, so they are set to the values used by the Trellis PLL calculator.
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV        (1),
        .CLKFB_DIV       (5),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (6),
        .CLKOP_CPHASE    (5),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("DISABLED"),
        .CLKOS2_ENABLE   ("DISABLED"),
        .CLKOS3_ENABLE   ("DISABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .PLLRST_ENA      ("ENABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED")
    ) corr_pll (
        .CLKI         (fe_clk),
        .CLKFB        (clk_corr),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (corr_pll_reset),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_corr),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (corr_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // PLL 2, sys, tx90 and sdram from the oscillator
    // CPHASE counts 2 ns VCO cycles from DIV - 1 and FPHASE eighths of a cycle.
    // tx90 lags sys by one cycle (90 degrees).
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV        (1),
        .CLKFB_DIV       (5),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (4),
        .CLKOP_CPHASE    (3),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (4),
        .CLKOS_CPHASE    (4),
        .CLKOS_FPHASE    (0),
        .CLKOS2_ENABLE   ("ENABLED"),
        .CLKOS2_DIV      (5),
        .CLKOS2_CPHASE   (4),
        .CLKOS2_FPHASE   (0),
        .CLKOS3_ENABLE   ("DISABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .PLLRST_ENA      ("ENABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED")
    ) sys_pll (
        .CLKI         (clk_ref),
        .CLKFB        (clk_sys),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (sys_pll_reset),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_sys),
        .CLKOS        (clk_tx90),
        .CLKOS2       (clk_sdram),
        .CLKOS3       (),
        .LOCK         (sys_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // Front-end capture, sample domain
    (* syn_useioff *) logic [15:0] fe_sample;

    always_ff @(posedge fe_clk) begin
        fe_sample <= fe_data;
    end

    // RGMII transmit, sys domain
    logic [7:0] tx_data;
    logic [1:0] tx_ctl;
    logic [4:0] tx_rise;
    logic [4:0] tx_fall;
    logic [4:0] tx_pins;

    assign tx_rise = {tx_ctl[0], tx_data[3:0]};
    assign tx_fall = {tx_ctl[1], tx_data[7:4]};

    // Send the rising-edge nibble on D0 and the falling-edge nibble on D1
    for (genvar lane = 0; lane < 5; lane++) begin : rgmii_tx
        ODDRX1F tx_ddr (
            .SCLK (clk_sys),
            .RST  (1'b0),
            .D0   (tx_rise[lane]),
            .D1   (tx_fall[lane]),
            .Q    (tx_pins[lane])
        );
    end

    assign rgmii_txd    = tx_pins[3:0];
    assign rgmii_tx_ctl = tx_pins[4];

    // Forward TXC from the 90 degree clock
    ODDRX1F txc_ddr (
        .SCLK (clk_tx90),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (rgmii_txc)
    );

    // RGMII receive, rx domain
    // IDDRX1F presents the rising-edge bit on Q0 and the following falling-edge bit on
    // Q1 at the same SCLK edge, so one cycle's pair is one byte.
    // RXC reaches the IDDRX1F cells through the primary clock network, which the data pins
    // do not see, so each data pin is delayed by a fixed DELAYG to keep the capture edge in
    // the middle of its window. The tap count is derived in the I/O timing budget. nextpnr
    // ignores DEL_MODE and sets only DEL_VALUE, so the mode stays USER_DEFINED.
    localparam int RX_DELAY_TAPS = 45;

    logic [4:0] rx_pins;
    logic [4:0] rx_delayed;
    logic [4:0] rx_rise;
    logic [4:0] rx_fall;

    assign rx_pins = {rgmii_rx_ctl, rgmii_rxd};

    for (genvar lane = 0; lane < 5; lane++) begin : rgmii_rx
        DELAYG #(
            .DEL_MODE  ("USER_DEFINED"),
            .DEL_VALUE (RX_DELAY_TAPS)
        ) rx_delay (
            .A (rx_pins[lane]),
            .Z (rx_delayed[lane])
        );

        IDDRX1F rx_ddr (
            .D    (rx_delayed[lane]),
            .SCLK (rgmii_rxc),
            .RST  (1'b0),
            .Q0   (rx_rise[lane]),
            .Q1   (rx_fall[lane])
        );
    end

    // PHY management
    logic mdio_out;
    logic mdio_drive;

    assign phy_mdio = mdio_drive ? mdio_out : 1'bz;

    // SDRAM pins, sdram domain
    // Command bits in pin order: cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm
    localparam int COMMAND_BITS = 24;

    logic                    sdram_cke_core;
    logic                    sdram_cs_n_core;
    logic                    sdram_ras_n_core;
    logic                    sdram_cas_n_core;
    logic                    sdram_we_n_core;
    logic [1:0]              sdram_ba_core;
    logic [12:0]             sdram_a_core;
    logic [3:0]              sdram_dqm_core;
    logic [31:0]             dq_out;
    logic                    dq_drive;

    (* syn_useioff *) logic [COMMAND_BITS-1:0] command_pins;
    (* syn_useioff *) logic [31:0]             dq_pins;
    (* syn_useioff *) logic [31:0]             dq_sample;
    logic [31:0]                               dq_read;

    // Register every SDRAM output in its output cell
    // The four byte masks always carry the same value, and Yosys would merge their registers into
    // one that nextpnr cannot place in four output cells, so the block is kept.
    (* keep *)
    always_ff @(posedge clk_sdram) begin
        command_pins <= {sdram_cke_core, sdram_cs_n_core, sdram_ras_n_core, sdram_cas_n_core,
                         sdram_we_n_core, sdram_ba_core, sdram_a_core, sdram_dqm_core};
        dq_pins      <= dq_out;
    end

    assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
            sdram_ba, sdram_a, sdram_dqm} = command_pins;

    // Give each data pin an enable register of its own
    // One shared enable register reached the far pins 5.3 ns after the sdram edge, after CK rises for
    // the first write word. The copies stay in the fabric beside their pins, because nextpnr 0.11
    // cannot pack a tristate register into an I/O cell that holds the output register, and keep stops
    // Yosys from merging them.
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : sdram_data
        logic drive_pin;

        (* keep *)
        always_ff @(posedge clk_sdram)
            drive_pin <= dq_drive;

        assign sdram_dq[bit_index] = drive_pin ? dq_pins[bit_index] : 1'bz;
    end

    // Capture read data in the input cells on the falling edge
    // The falling edge of sdram is the rising CK edge, which is the middle of the read data
    // window at the pins. The half-cycle path into dq_read stays inside the sdram clock, so
    // nextpnr times it. The controller takes the word six clocks after its READ.
    always_ff @(negedge clk_sdram) begin
        dq_sample <= sdram_dq;
    end

    always_ff @(posedge clk_sdram) begin
        dq_read <= dq_sample;
    end

    // Forward the SDRAM clock half a cycle after sdram
    // The cell sends D0 in the first half of each sdram cycle, so CK rises on the falling edge,
    // 5 ns after the commands and write data change. A PLL output of its own would take a
    // global line that the corr reset needs.
    ODDRX1F sdram_clk_ddr (
        .SCLK (clk_sdram),
        .RST  (1'b0),
        .D0   (1'b0),
        .D1   (1'b1),
        .Q    (sdram_clk)
    );

    // Core
    aniseed_core #(
        .POWER_ON_CYCLES (POWER_ON_CYCLES)
    ) core (
        .clk_sample      (fe_clk),
        .clk_corr        (clk_corr),
        .clk_sys         (clk_sys),
        .clk_rx          (rgmii_rxc),
        .clk_sdram       (clk_sdram),
        .clk_ref         (clk_ref_global),
        .pll_corr_locked (corr_lock),
        .pll_sys_locked  (sys_lock),
        .pll_corr_reset  (corr_pll_reset),
        .pll_sys_reset   (sys_pll_reset),
        .board_reset_n   (board_reset_n),
        .fe_sample       (fe_sample),
        .fe_spi_sck      (fe_spi_sck),
        .fe_spi_mosi     (fe_spi_mosi),
        .fe_spi_cs_n     (fe_spi_cs_n),
        .pps_in          (pps_in),
        .pps_out         (pps_out),
        .led             (led),
        .rgmii_rx_data   ({rx_fall[3:0], rx_rise[3:0]}),
        .rgmii_rx_ctl    ({rx_fall[4], rx_rise[4]}),
        .rgmii_tx_data   (tx_data),
        .rgmii_tx_ctl    (tx_ctl),
        .phy_mdc         (phy_mdc),
        .phy_mdio_out    (mdio_out),
        .phy_mdio_oe     (mdio_drive),
        .phy_mdio_in     (phy_mdio),
        .phy_reset_n     (phy_reset_n),
        .phy_int_n       (phy_int_n),
        .sdram_cke       (sdram_cke_core),
        .sdram_cs_n      (sdram_cs_n_core),
        .sdram_ras_n     (sdram_ras_n_core),
        .sdram_cas_n     (sdram_cas_n_core),
        .sdram_we_n      (sdram_we_n_core),
        .sdram_ba        (sdram_ba_core),
        .sdram_a         (sdram_a_core),
        .sdram_dqm       (sdram_dqm_core),
        .sdram_dq_out    (dq_out),
        .sdram_dq_oe     (dq_drive),
        .sdram_dq_in     (dq_read)
    );

endmodule
