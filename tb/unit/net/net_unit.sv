// Network unit with the record readers that sit beside the estimators in the image
// The unit testbench drives held 288-bit records here, as the estimators do in the image, and watches
// the read strobes. The ports are those of net_subsystem with the held records in place of the reader
// words, and the implicit port connection below fails to build if the two lists drift apart.

module net_unit
    import net_pkg::*;
#(
    parameter int                PHY_RESET_CYCLES  = 1_250_000,
    parameter int                PHY_SETTLE_CYCLES = 625_000,
    // PHY start-up writes as {register, value}: 1000BASE-T full duplex only, no 10/100 abilities,
    // then auto-negotiation restarted. RX delay on, TX delay off and the address come from straps.
    parameter logic [4:0]        MDIO_PHY_ADDRESS  = 5'd1,
    parameter int                MDIO_WRITE_COUNT  = 3,
    parameter logic [8*21-1:0]   MDIO_WRITE_TABLE  = {105'd0, 21'h00_1340, 21'h04_0001, 21'h09_0200}
) (
    input  logic              clk_sys,
    input  logic              rst_sys,
    input  logic              clk_rx,
    input  logic              rst_rx,
    input  logic              clk_corr,
    input  logic              rst_corr,
    input  logic              clk_sdram,
    input  logic              rst_sdram,

    // RGMII
    input  logic [7:0]        rgmii_rx_data,
    input  logic [1:0]        rgmii_rx_ctl,
    output logic [7:0]        rgmii_tx_data,
    output logic [1:0]        rgmii_tx_ctl,

    // PHY management
    output logic              phy_mdc,
    output logic              phy_mdio_out,
    output logic              phy_mdio_oe,
    input  logic              phy_mdio_in,
    output logic              phy_reset_n,

    // Front-end configuration
    output logic              fe_spi_sck,
    output logic              fe_spi_mosi,
    output logic [3:0]        fe_spi_cs_n,

    // Measurement records, as the estimators hold them
    input  logic [3:0]        record_valid,
    input  logic [4*288-1:0]  record_data,
    output logic [3:0]        record_read,

    // Correlator register bus
    output logic              corr_bus_valid,
    output logic              corr_bus_write,
    output logic [15:0]       corr_bus_address,
    output logic [31:0]       corr_bus_write_data,
    input  logic              corr_bus_ready,
    input  logic [31:0]       corr_bus_read_data,
    input  logic [2:0]        corr_bus_status,

    // SDRAM register bus
    output logic              sdram_bus_valid,
    output logic              sdram_bus_write,
    output logic [15:0]       sdram_bus_address,
    output logic [31:0]       sdram_bus_write_data,
    input  logic              sdram_bus_ready,
    input  logic [31:0]       sdram_bus_read_data,
    input  logic [2:0]        sdram_bus_status,

    // Capture read-out fetches
    output logic              readout_fetch_valid,
    output logic [23:0]       readout_fetch_address,
    output logic [8:0]        readout_fetch_count,
    output logic              readout_fetch_half,
    input  logic              readout_fetch_done,
    input  logic [2:0]        readout_fetch_status,
    output logic [8:0]        readout_buffer_address,
    input  logic [31:0]       readout_buffer_data,

    // Status
    input  logic [31:0]       status_word,
    input  logic [15:0]       restart_count,
    input  logic [2:0]        fault_cause,
    input  logic [7:0]        edge_count,
    output logic              link_seen
);

    // The image's record readers between the estimators' held records and the queue
    logic [4*32-1:0] record_word;

    for (genvar estimator = 0; estimator < 4; estimator++) begin : readers
        record_reader reader (
            .clk_sys     (clk_sys),
            .rst_sys     (rst_sys),
            .record_data (record_data[estimator*288 +: 288]),
            .read_start  (record_read[estimator]),
            .read_word   (record_word[estimator*32 +: 32])
        );
    end

    net_subsystem #(
        .PHY_RESET_CYCLES  (PHY_RESET_CYCLES),
        .PHY_SETTLE_CYCLES (PHY_SETTLE_CYCLES),
        .MDIO_PHY_ADDRESS  (MDIO_PHY_ADDRESS),
        .MDIO_WRITE_COUNT  (MDIO_WRITE_COUNT),
        .MDIO_WRITE_TABLE  (MDIO_WRITE_TABLE)
    ) net (.*);

endmodule
