// Out-of-context wrapper for the network unit

module net_ooc (
    input  logic       clk_sys,
    input  logic       clk_rx,
    input  logic       clk_corr,
    input  logic       clk_sdram,
    input  logic       reset_pin,

    input  logic [7:0] rgmii_rx_data,
    input  logic [1:0] rgmii_rx_ctl,
    output logic [7:0] rgmii_tx_data,
    output logic [1:0] rgmii_tx_ctl,

    output logic       phy_mdc,
    output logic       phy_mdio_out,
    output logic       phy_mdio_oe,
    input  logic       phy_mdio_in,
    output logic       phy_reset_n,

    input  logic [3:0] record_valid,
    input  logic       record_serial,
    input  logic       status_serial,

    input  logic       corr_serial,
    input  logic       corr_ready,
    output logic       corr_parity,
    input  logic       sdram_serial,
    input  logic       sdram_ready,
    output logic       sdram_parity,
    output logic       sys_parity,

    output logic       link_seen
);

    // Domain resets
    logic rst_sys;
    logic rst_rx;
    logic rst_corr;
    logic rst_sdram;

    reset_sync sys_reset   (.clock(clk_sys),   .reset_in(reset_pin), .reset_out(rst_sys));
    reset_sync rx_reset    (.clock(clk_rx),    .reset_in(reset_pin), .reset_out(rst_rx));
    reset_sync corr_reset  (.clock(clk_corr),  .reset_in(reset_pin), .reset_out(rst_corr));
    reset_sync sdram_reset (.clock(clk_sdram), .reset_in(reset_pin), .reset_out(rst_sdram));

    // Wide inputs from shift registers
    logic [127:0]  record_word;
    logic [3:0]    record_read;
    logic [94:0]   status_bits;
    logic [34:0]   corr_bits;
    logic [34:0]   sdram_bits;

    always_ff @(posedge clk_sys) begin
        record_word <= {record_word[126:0], record_serial};
        status_bits <= {status_bits[93:0], status_serial};
    end

    always_ff @(posedge clk_corr)
        corr_bits <= {corr_bits[33:0], corr_serial};

    always_ff @(posedge clk_sdram)
        sdram_bits <= {sdram_bits[33:0], sdram_serial};

    // Wide outputs folded into one flop per domain
    logic        corr_bus_valid;
    logic        corr_bus_write;
    logic [15:0] corr_bus_address;
    logic [31:0] corr_bus_write_data;
    logic        sdram_bus_valid;
    logic        sdram_bus_write;
    logic [15:0] sdram_bus_address;
    logic [31:0] sdram_bus_write_data;

    always_ff @(posedge clk_corr)
        corr_parity <= ^{corr_bus_valid, corr_bus_write, corr_bus_address, corr_bus_write_data};

    always_ff @(posedge clk_sdram)
        sdram_parity <= ^{sdram_bus_valid, sdram_bus_write, sdram_bus_address, sdram_bus_write_data};

    logic        fe_spi_sck;
    logic        fe_spi_mosi;
    logic [3:0]  fe_spi_cs_n;
    logic        readout_fetch_valid;
    logic [23:0] readout_fetch_address;
    logic [8:0]  readout_fetch_count;
    logic        readout_fetch_half;
    logic [8:0]  readout_buffer_address;

    always_ff @(posedge clk_sys)
        sys_parity <= ^{fe_spi_sck, fe_spi_mosi, fe_spi_cs_n, readout_fetch_valid, readout_fetch_address,
                        readout_fetch_count, readout_fetch_half, readout_buffer_address, record_read};

    net_subsystem unit (
        .clk_sys              (clk_sys),
        .rst_sys              (rst_sys),
        .clk_rx               (clk_rx),
        .rst_rx               (rst_rx),
        .clk_corr             (clk_corr),
        .rst_corr             (rst_corr),
        .clk_sdram            (clk_sdram),
        .rst_sdram            (rst_sdram),
        .rgmii_rx_data        (rgmii_rx_data),
        .rgmii_rx_ctl         (rgmii_rx_ctl),
        .rgmii_tx_data        (rgmii_tx_data),
        .rgmii_tx_ctl         (rgmii_tx_ctl),
        .phy_mdc              (phy_mdc),
        .phy_mdio_out         (phy_mdio_out),
        .phy_mdio_oe          (phy_mdio_oe),
        .phy_mdio_in          (phy_mdio_in),
        .phy_reset_n          (phy_reset_n),
        .fe_spi_sck           (fe_spi_sck),
        .fe_spi_mosi          (fe_spi_mosi),
        .fe_spi_cs_n          (fe_spi_cs_n),
        .record_valid         (record_valid),
        .record_word          (record_word),
        .record_read          (record_read),
        .corr_bus_valid       (corr_bus_valid),
        .corr_bus_write       (corr_bus_write),
        .corr_bus_address     (corr_bus_address),
        .corr_bus_write_data  (corr_bus_write_data),
        .corr_bus_ready       (corr_ready),
        .corr_bus_read_data   (corr_bits[31:0]),
        .corr_bus_status      (corr_bits[34:32]),
        .sdram_bus_valid      (sdram_bus_valid),
        .sdram_bus_write      (sdram_bus_write),
        .sdram_bus_address    (sdram_bus_address),
        .sdram_bus_write_data (sdram_bus_write_data),
        .sdram_bus_ready      (sdram_ready),
        .sdram_bus_read_data  (sdram_bits[31:0]),
        .sdram_bus_status     (sdram_bits[34:32]),
        .readout_fetch_valid    (readout_fetch_valid),
        .readout_fetch_address  (readout_fetch_address),
        .readout_fetch_count    (readout_fetch_count),
        .readout_fetch_half     (readout_fetch_half),
        .readout_fetch_done     (status_bits[59]),
        .readout_fetch_status   (status_bits[62:60]),
        .readout_buffer_address (readout_buffer_address),
        .readout_buffer_data    (status_bits[94:63]),
        .status_word          (status_bits[31:0]),
        .restart_count        (status_bits[47:32]),
        .fault_cause          (status_bits[50:48]),
        .edge_count           (status_bits[58:51]),
        .link_seen            (link_seen)
    );

endmodule
