// Heading receiver core

module aniseed_core #(
    parameter int POWER_ON_CYCLES = 262144
) (
    input  logic        clk_sample,
    input  logic        clk_corr,
    input  logic        clk_sys,
    input  logic        clk_rx,
    input  logic        clk_sdram,
    input  logic        clk_ref,
    input  logic        pll_corr_locked,
    input  logic        pll_sys_locked,
    output logic        pll_corr_reset,
    output logic        pll_sys_reset,
    input  logic        board_reset_n,
    input  logic [15:0] fe_sample,
    output logic        fe_spi_sck,
    output logic        fe_spi_mosi,
    output logic [3:0]  fe_spi_cs_n,
    input  logic        pps_in,
    output logic        pps_out,
    output logic [2:0]  led,
    input  logic [7:0]  rgmii_rx_data,
    input  logic [1:0]  rgmii_rx_ctl,
    output logic [7:0]  rgmii_tx_data,
    output logic [1:0]  rgmii_tx_ctl,
    output logic        phy_mdc,
    output logic        phy_mdio_out,
    output logic        phy_mdio_oe,
    input  logic        phy_mdio_in,
    output logic        phy_reset_n,
    input  logic        phy_int_n,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    output logic [31:0] sdram_dq_out,
    output logic        sdram_dq_oe,
    input  logic [31:0] sdram_dq_in
);

    // Clocks and resets
    logic        rst_sys;
    logic        rst_rx;
    logic        rst_sdram;
    logic        rst_corr;
    logic        rst_sample;
    logic        corr_reset_sys;
    logic        pll_corr_locked_sys;
    logic        sample_in_range;
    logic        corr_edge_fault;
    logic [15:0] restart_count;
    logic [2:0]  fault_cause;
    logic [7:0]  edge_count;

    clock_supervisor #(
        .POWER_ON_CYCLES (POWER_ON_CYCLES)
    ) supervisor (
        .clk_ref             (clk_ref),
        .clk_sys             (clk_sys),
        .clk_rx              (clk_rx),
        .clk_sdram           (clk_sdram),
        .clk_corr            (clk_corr),
        .clk_sample          (clk_sample),
        .board_reset_n       (board_reset_n),
        .pll_sys_locked      (pll_sys_locked),
        .pll_corr_locked     (pll_corr_locked),
        .corr_edge_fault     (corr_edge_fault),
        .pll_sys_reset       (pll_sys_reset),
        .pll_corr_reset      (pll_corr_reset),
        .rst_sys             (rst_sys),
        .rst_rx              (rst_rx),
        .rst_sdram           (rst_sdram),
        .rst_corr            (rst_corr),
        .rst_sample          (rst_sample),
        .corr_reset_sys      (corr_reset_sys),
        .pll_corr_locked_sys (pll_corr_locked_sys),
        .sample_in_range     (sample_in_range),
        .restart_count       (restart_count),
        .fault_cause         (fault_cause),
        .edge_count          (edge_count)
    );

    // Correlator domain
    logic                corr_bus_valid;
    logic                corr_bus_write;
    logic [15:0]         corr_bus_address;
    logic [31:0]         corr_bus_write_data;
    logic                corr_bus_ready;
    logic [31:0]         corr_bus_read_data;
    logic [2:0]          corr_bus_status;
    logic                corr_running;
    logic                sample_toggle_unused;
    logic [3:0]          event_valid;
    logic [3:0]          event_ready;
    logic [4*131-1:0]    event_data;
    logic [4*5-1:0]      ring_read_ram;
    logic [4*9-1:0]      ring_read_address;
    logic [4*36-1:0]     ring_read_data;
    logic                capture_valid;
    logic [15:0]         capture_sample;
    logic                capture_pps;
    logic                capture_blank;
    logic [47:0]         capture_count;

    corr_subsystem corr (
        .clk_sample          (clk_sample),
        .rst_sample          (rst_sample),
        .fe_sample           (fe_sample),
        .clk_corr            (clk_corr),
        .rst_corr            (rst_corr),
        .clk_sys             (clk_sys),
        .rst_sys             (rst_sys),
        .corr_bus_valid      (corr_bus_valid),
        .corr_bus_write      (corr_bus_write),
        .corr_bus_address    (corr_bus_address),
        .corr_bus_write_data (corr_bus_write_data),
        .corr_bus_ready      (corr_bus_ready),
        .corr_bus_read_data  (corr_bus_read_data),
        .corr_bus_status     (corr_bus_status),
        .corr_edge_fault     (corr_edge_fault),
        .sample_toggle       (sample_toggle_unused),
        .corr_running        (corr_running),
        .event_valid         (event_valid),
        .event_ready         (event_ready),
        .event_data          (event_data),
        .ring_read_ram       (ring_read_ram),
        .ring_read_address   (ring_read_address),
        .ring_read_data      (ring_read_data),
        .pps_in              (pps_in),
        .pps_out             (pps_out),
        .capture_valid       (capture_valid),
        .capture_sample      (capture_sample),
        /* verilator lint_off PINCONNECTEMPTY */
        .capture_first       (),
        /* verilator lint_on PINCONNECTEMPTY */
        .capture_pps         (capture_pps),
        .capture_blank       (capture_blank),
        .capture_count       (capture_count)
    );

    // Block estimators, each with the reader that sends its record to the measurement queue
    logic [3:0]       record_valid;
    logic [4*288-1:0] record_data;
    logic [3:0]       record_read;
    logic [4*32-1:0]  record_word;

    for (genvar antenna = 0; antenna < 4; antenna++) begin : estimators
        block_estimator #(.ANTENNA(antenna)) estimator (
            .clk_sys           (clk_sys),
            .rst_sys           (rst_sys),
            .corr_reset_sys    (corr_reset_sys),
            .event_valid       (event_valid[antenna]),
            .event_ready       (event_ready[antenna]),
            .event_data        (event_data[antenna*131 +: 131]),
            .ring_read_ram     (ring_read_ram[antenna*5 +: 5]),
            .ring_read_address (ring_read_address[antenna*9 +: 9]),
            .ring_read_data    (ring_read_data[antenna*36 +: 36]),
            .restart_count     (restart_count),
            .record_valid      (record_valid[antenna]),
            .record_data       (record_data[antenna*288 +: 288])
        );

        record_reader reader (
            .clk_sys     (clk_sys),
            .rst_sys     (rst_sys),
            .record_data (record_data[antenna*288 +: 288]),
            .read_start  (record_read[antenna]),
            .read_word   (record_word[antenna*32 +: 32])
        );
    end

    // SDRAM snapshot capture and read-out fetch
    logic        sdram_bus_valid;
    logic        sdram_bus_write;
    logic [15:0] sdram_bus_address;
    logic [31:0] sdram_bus_write_data;
    logic        sdram_bus_ready;
    logic [31:0] sdram_bus_read_data;
    logic [2:0]  sdram_bus_status;
    logic        capture_running;
    logic        readout_fetch_valid;
    logic [23:0] readout_fetch_address;
    logic [8:0]  readout_fetch_count;
    logic        readout_fetch_half;
    logic        readout_fetch_done;
    logic [2:0]  readout_fetch_status;
    logic [8:0]  readout_buffer_address;
    logic [31:0] readout_buffer_data;

    sdram_snapshot snapshot (
        .clk_corr               (clk_corr),
        .rst_corr               (rst_corr),
        .capture_valid          (capture_valid),
        .capture_sample         (capture_sample),
        .capture_count          (capture_count),
        .capture_pps            (capture_pps),
        .capture_blank          (capture_blank),
        .clk_sdram              (clk_sdram),
        .rst_sdram              (rst_sdram),
        .sdram_bus_valid        (sdram_bus_valid),
        .sdram_bus_write        (sdram_bus_write),
        .sdram_bus_address      (sdram_bus_address),
        .sdram_bus_write_data   (sdram_bus_write_data),
        .sdram_bus_ready        (sdram_bus_ready),
        .sdram_bus_read_data    (sdram_bus_read_data),
        .sdram_bus_status       (sdram_bus_status),
        .capture_running        (capture_running),
        .sdram_cke              (sdram_cke),
        .sdram_cs_n             (sdram_cs_n),
        .sdram_ras_n            (sdram_ras_n),
        .sdram_cas_n            (sdram_cas_n),
        .sdram_we_n             (sdram_we_n),
        .sdram_ba               (sdram_ba),
        .sdram_a                (sdram_a),
        .sdram_dqm              (sdram_dqm),
        .sdram_dq_out           (sdram_dq_out),
        .sdram_dq_oe            (sdram_dq_oe),
        .sdram_dq_in            (sdram_dq_in),
        .clk_sys                (clk_sys),
        .rst_sys                (rst_sys),
        .readout_fetch_valid    (readout_fetch_valid),
        .readout_fetch_address  (readout_fetch_address),
        .readout_fetch_count    (readout_fetch_count),
        .readout_fetch_half     (readout_fetch_half),
        .readout_fetch_done     (readout_fetch_done),
        .readout_fetch_status   (readout_fetch_status),
        .readout_buffer_address (readout_buffer_address),
        .readout_buffer_data    (readout_buffer_data)
    );

    // Report corr running once the corr bridge accepts accesses
    // The corr reset is caught at once and synchronized by two flops that reset to "in reset", as in
    // the bridge. The status bit drops in the clock in which the bridge sees the reset, and rises three
    // clocks after the synchronizer's release, one clock after the bridge's idle flag at the earliest.
    logic       corr_reset_caught;
    logic       corr_reset_seen;
    logic [2:0] corr_release_delay;
    logic       corr_running_sys;

    reset_sync corr_status_catch (
        .clock     (clk_sys),
        .reset_in  (rst_corr),
        .reset_out (corr_reset_caught)
    );

    sync_bit #(.RESET_VALUE(1'b1)) corr_status_sync (
        .clock    (clk_sys),
        .reset    (rst_sys),
        .data_in  (corr_reset_caught),
        .data_out (corr_reset_seen)
    );

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys)
            corr_release_delay <= '0;
        else
            corr_release_delay <= {corr_release_delay[1:0], ~corr_reset_seen};
    end

    assign corr_running_sys = corr_release_delay[2] & ~corr_reset_seen;

    // Network, registers and measurement stream
    logic        link_seen;
    logic [31:0] status_word;

    assign status_word = {28'd0, link_seen, sample_in_range, pll_corr_locked_sys, corr_running_sys};

    net_subsystem net (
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
        .corr_bus_ready       (corr_bus_ready),
        .corr_bus_read_data   (corr_bus_read_data),
        .corr_bus_status      (corr_bus_status),
        .sdram_bus_valid      (sdram_bus_valid),
        .sdram_bus_write      (sdram_bus_write),
        .sdram_bus_address    (sdram_bus_address),
        .sdram_bus_write_data (sdram_bus_write_data),
        .sdram_bus_ready      (sdram_bus_ready),
        .sdram_bus_read_data  (sdram_bus_read_data),
        .sdram_bus_status     (sdram_bus_status),
        .readout_fetch_valid    (readout_fetch_valid),
        .readout_fetch_address  (readout_fetch_address),
        .readout_fetch_count    (readout_fetch_count),
        .readout_fetch_half     (readout_fetch_half),
        .readout_fetch_done     (readout_fetch_done),
        .readout_fetch_status   (readout_fetch_status),
        .readout_buffer_address (readout_buffer_address),
        .readout_buffer_data    (readout_buffer_data),
        .status_word          (status_word),
        .restart_count        (restart_count),
        .fault_cause          (fault_cause),
        .edge_count           (edge_count),
        .link_seen            (link_seen)
    );

    // Unused inputs
    // The PHY interrupt is not used, so its input ends here.
    logic unused_inputs;

    assign unused_inputs = ^{phy_int_n, sample_toggle_unused};

    // Status lights
    assign led = {capture_running, link_seen, corr_running};

endmodule
