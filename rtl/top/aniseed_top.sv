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
    logic clk_sdram_ck;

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

    // Power-on delay, ref domain
    // The counter starts from its configuration value because nothing resets it.
    // 2^18 cycles hold PLL 2, and with it the PHY reset, for 10.5 ms.
    localparam int POWER_ON_BITS = $clog2(POWER_ON_CYCLES + 1);

    logic                     power_on_done  = 1'b0;
    logic [POWER_ON_BITS-1:0] power_on_count = '0;
    logic                     board_reset_ref;
    logic                     sys_pll_reset;
    logic                     corr_pll_reset;

    always_ff @(posedge clk_ref_global) begin
        if (power_on_count == POWER_ON_BITS'(POWER_ON_CYCLES))
            power_on_done <= 1'b1;
        else
            power_on_count <= power_on_count + 1'b1;
    end

    reset_sync board_reset_sync (
        .clock     (clk_ref_global),
        .reset_in  (~board_reset_n),
        .reset_out (board_reset_ref)
    );

    assign sys_pll_reset = ~power_on_done | board_reset_ref;

    // Supervisor restart request is ORed in here once the supervisor is instantiated
    assign corr_pll_reset = sys_pll_reset;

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

    // PLL 2, sys, tx90, sdram and sdram_ck from the oscillator
    // CPHASE counts 2 ns VCO cycles from DIV - 1 and FPHASE eighths of a cycle.
    // tx90 lags sys by one cycle (90 degrees). sdram_ck lags sdram by 2.5 cycles
    // (5 ns, 180 degrees) so that the SDRAM samples commands and write data in the
    // middle of their 10 ns window.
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
        .CLKOS3_ENABLE   ("ENABLED"),
        .CLKOS3_DIV      (5),
        .CLKOS3_CPHASE   (6),
        .CLKOS3_FPHASE   (4),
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
        .CLKOS3       (clk_sdram_ck),
        .LOCK         (sys_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // Domain resets
    logic sys_pll_down;
    logic corr_pll_down;
    logic reset_sys;
    logic reset_rx;
    logic reset_sdram;
    logic reset_corr;
    logic reset_sample;

    assign sys_pll_down = sys_pll_reset | ~sys_lock;

    // Supervisor corr hold is ORed in here once the supervisor is instantiated
    assign corr_pll_down = corr_pll_reset | ~corr_lock;

    reset_sync sys_reset_sync (
        .clock     (clk_sys),
        .reset_in  (sys_pll_down),
        .reset_out (reset_sys)
    );

    reset_sync rx_reset_sync (
        .clock     (rgmii_rxc),
        .reset_in  (sys_pll_down),
        .reset_out (reset_rx)
    );

    reset_sync sdram_reset_sync (
        .clock     (clk_sdram),
        .reset_in  (sys_pll_down),
        .reset_out (reset_sdram)
    );

    reset_sync corr_reset_sync (
        .clock     (clk_corr),
        .reset_in  (corr_pll_down),
        .reset_out (reset_corr)
    );

    reset_sync sample_reset_sync (
        .clock     (fe_clk),
        .reset_in  (corr_pll_down),
        .reset_out (reset_sample)
    );

    // Front-end capture, sample domain
    (* syn_useioff *) logic [15:0] fe_sample;

    always_ff @(posedge fe_clk) begin
        fe_sample <= fe_data;
    end

    // Idle drive until the front-end configuration master is instantiated
    assign fe_spi_sck  = 1'b0;
    assign fe_spi_mosi = 1'b0;
    assign fe_spi_cs_n = 4'b1111;

    // Idle drive until the PPS unit is instantiated
    assign pps_out = 1'b0;

    // RGMII transmit, sys domain
    logic [4:0] tx_rise;
    logic [4:0] tx_fall;
    logic [4:0] tx_pins;

    // Idle drive until the MAC is instantiated
    assign tx_rise = 5'b00000;
    assign tx_fall = 5'b00000;

    // Send the rising-edge nibble on D0 and the falling-edge nibble on D1
    for (genvar lane = 0; lane < 5; lane++) begin : rgmii_tx
        ODDRX1F tx_ddr (
            .SCLK (clk_sys),
            .RST  (reset_sys),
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
    logic [4:0] rx_pins;
    logic [4:0] rx_rise;
    logic [4:0] rx_fall;

    assign rx_pins = {rgmii_rx_ctl, rgmii_rxd};

    for (genvar lane = 0; lane < 5; lane++) begin : rgmii_rx
        IDDRX1F rx_ddr (
            .D    (rx_pins[lane]),
            .SCLK (rgmii_rxc),
            .RST  (reset_rx),
            .Q0   (rx_rise[lane]),
            .Q1   (rx_fall[lane])
        );
    end

    // PHY management
    logic mdio_out;
    logic mdio_release;
    logic mdio_in;
    logic phy_reset_hold;

    // Idle drive until the MAC is instantiated
    assign mdio_out     = 1'b0;
    assign mdio_release = 1'b1;
    assign phy_mdc      = 1'b0;

    assign phy_mdio = mdio_release ? 1'bz : mdio_out;
    assign mdio_in  = phy_mdio;

    // Release the PHY once the sys domain runs
    always_ff @(posedge clk_sys or posedge reset_sys) begin
        if (reset_sys)
            phy_reset_hold <= 1'b1;
        else
            phy_reset_hold <= 1'b0;
    end

    assign phy_reset_n = ~phy_reset_hold;

    // SDRAM pins, sdram domain
    // Command bits in pin order: cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm
    localparam int                COMMAND_BITS = 24;
    localparam [COMMAND_BITS-1:0] COMMAND_IDLE = {1'b0, 1'b1, 3'b000, 2'b00, 13'd0, 4'b0000};

    logic [COMMAND_BITS-1:0] command_next;
    logic [31:0]             dq_out;
    logic [31:0]             dq_release;

    (* syn_useioff *) logic [COMMAND_BITS-1:0] command_pins;
    (* syn_useioff *) logic [31:0]             dq_pins;
    (* syn_useioff *) logic [31:0]             dq_sample;

    // Idle drive until the snapshot controller is instantiated
    assign command_next = COMMAND_IDLE;
    assign dq_out       = 32'd0;
    assign dq_release   = '1;

    // Register every SDRAM output in its output cell
    always_ff @(posedge clk_sdram or posedge reset_sdram) begin
        if (reset_sdram) begin
            command_pins <= COMMAND_IDLE;
            dq_pins      <= 32'd0;
        end else begin
            command_pins <= command_next;
            dq_pins      <= dq_out;
        end
    end

    assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
            sdram_ba, sdram_a, sdram_dqm} = command_pins;

    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : sdram_data
        assign sdram_dq[bit_index] = dq_release[bit_index] ? 1'bz : dq_pins[bit_index];
    end

    // Capture read data in the input cells
    always_ff @(posedge clk_sdram) begin
        dq_sample <= sdram_dq;
    end

    // Forward the SDRAM clock from the shifted output
    ODDRX1F sdram_clk_ddr (
        .SCLK (clk_sdram_ck),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (sdram_clk)
    );

    // Pin-plan probe
    // Every input pin reaches led[2] through a parity tree so that the pin-plan place
    // and route keeps each input cell. The units replace the probe as they arrive.
    logic sample_parity;
    logic rx_parity;
    logic sdram_parity;
    logic sample_parity_sys;
    logic rx_parity_sys;
    logic sdram_parity_sys;
    logic pps_sys;
    logic phy_int_sys;
    logic mdio_sys;
    logic probe_led;

    // Fold each domain's inputs
    always_ff @(posedge fe_clk or posedge reset_sample) begin
        if (reset_sample)
            sample_parity <= 1'b0;
        else
            sample_parity <= ^fe_sample;
    end

    always_ff @(posedge rgmii_rxc or posedge reset_rx) begin
        if (reset_rx)
            rx_parity <= 1'b0;
        else
            rx_parity <= ^{rx_rise, rx_fall};
    end

    always_ff @(posedge clk_sdram or posedge reset_sdram) begin
        if (reset_sdram)
            sdram_parity <= 1'b0;
        else
            sdram_parity <= ^dq_sample;
    end

    // Bring the folds and the slow inputs into sys
    sync_bit sample_parity_sync (.clock(clk_sys), .reset(reset_sys), .data_in(sample_parity), .data_out(sample_parity_sys));
    sync_bit rx_parity_sync     (.clock(clk_sys), .reset(reset_sys), .data_in(rx_parity),     .data_out(rx_parity_sys));
    sync_bit sdram_parity_sync  (.clock(clk_sys), .reset(reset_sys), .data_in(sdram_parity),  .data_out(sdram_parity_sys));
    sync_bit pps_sync           (.clock(clk_sys), .reset(reset_sys), .data_in(pps_in),        .data_out(pps_sys));
    sync_bit phy_int_sync       (.clock(clk_sys), .reset(reset_sys), .data_in(phy_int_n),     .data_out(phy_int_sys));
    sync_bit mdio_sync          (.clock(clk_sys), .reset(reset_sys), .data_in(mdio_in),       .data_out(mdio_sys));

    always_ff @(posedge clk_sys or posedge reset_sys) begin
        if (reset_sys)
            probe_led <= 1'b0;
        else
            probe_led <= sample_parity_sys ^ rx_parity_sys ^ sdram_parity_sys ^ pps_sys ^ phy_int_sys ^ mdio_sys;
    end

    // Status LEDs
    assign led[0] = ~reset_corr;
    assign led[1] = ~reset_sys;
    assign led[2] = probe_led;

endmodule
