// Network unit

module net_subsystem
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

    // Measurement records, read word by word through each estimator's record reader
    input  logic [3:0]        record_valid,
    input  logic [4*32-1:0]   record_word,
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

    localparam int SOURCE_MEASUREMENT = 0;
    localparam int SOURCE_REGISTER    = 1;
    localparam int SOURCE_ICMP        = 2;
    localparam int SOURCE_ARP         = 3;
    localparam int SOURCE_READOUT     = 4;

    // ------------------------------------------------------------------
    // Receive path
    // ------------------------------------------------------------------

    logic       fifo_reset_rx;
    logic       read_flush;
    logic       read_flush_next;
    logic       write_valid;
    logic [7:0] write_data;
    logic       write_last;
    logic       write_good;
    logic       link_seen_rx;
    logic       fifo_valid;
    logic [7:0] fifo_data;
    logic [7:0] fifo_check;
    logic [net_pkg::BYTE_CLASSES-1:0] fifo_class;
    logic       fifo_last;
    logic       fifo_ready;
    logic       frame_valid;
    logic [7:0] frame_data;
    logic [7:0] frame_check;
    logic [BYTE_CLASSES-1:0] frame_class;
    logic       frame_last;
    logic       frame_ready;

    rgmii_receive receive (
        .clk_rx        (clk_rx),
        .rst_rx        (fifo_reset_rx),
        .rgmii_rx_data (rgmii_rx_data),
        .rgmii_rx_ctl  (rgmii_rx_ctl),
        .write_valid   (write_valid),
        .write_data    (write_data),
        .write_last    (write_last),
        .write_good    (write_good),
        .link_seen     (link_seen_rx)
    );

    // Release the sys reset from a synchronizer of this unit's own
    // The supervisor's reset net reached about 2,250 reset inputs here and crossed the die to them
    // through 9.7 ns of route in the image, so only this synchronizer sees that net. The unit leaves
    // reset two clocks after the supervisor's release, long before the PHY reset ends.
    logic net_reset;

    reset_sync net_reset_sync (
        .clock     (clk_sys),
        .reset_in  (rst_sys),
        .reset_out (net_reset)
    );

    // Release the parser and the read-out service from synchronizers of their own
    // The reset net of this unit reached their registers through up to 0.8 ns too much route in the
    // image. Every synchronizer of the unit takes the same synchronous release, so all leave reset on
    // the same clock.
    logic parser_reset;
    logic readout_reset;

    reset_sync parser_reset_sync (
        .clock     (clk_sys),
        .reset_in  (rst_sys),
        .reset_out (parser_reset)
    );

    reset_sync readout_reset_sync (
        .clock     (clk_sys),
        .reset_in  (rst_sys),
        .reset_out (readout_reset)
    );

    frame_fifo receive_fifo (
        .clk_rx         (clk_rx),
        .rst_rx         (rst_rx),
        .clk_sys        (clk_sys),
        .rst_sys        (net_reset),
        .write_valid    (write_valid),
        .write_data     (write_data),
        .write_last     (write_last),
        .write_good     (write_good),
        .read_valid     (fifo_valid),
        .read_data      (fifo_data),
        .read_check     (fifo_check),
        .read_class     (fifo_class),
        .read_last      (fifo_last),
        .read_ready     (fifo_ready),
        .fifo_reset_rx  (fifo_reset_rx),
        .read_flush     (read_flush),
        .read_flush_next(read_flush_next)
    );

    // Pass the bytes to the parser through a register slice
    // The parser's ready gated the FIFO's read logic and its own request registers, and the two
    // sides lay far enough apart that the route between them set the sys clock of whole-image routes
    // (runs/full_run_98c4644.md). The slice drops its bytes on a flush, as the parser refuses them.
    register_slice #(
        .WIDTH (17 + net_pkg::BYTE_CLASSES)
    ) parser_slice (
        .clock      (clk_sys),
        .reset      (net_reset),
        .flush      (read_flush),
        .flush_next (read_flush_next),
        .in_valid   (fifo_valid),
        .in_ready   (fifo_ready),
        .in_data    ({fifo_data, fifo_check, fifo_class, fifo_last}),
        .out_valid  (frame_valid),
        .out_ready  (frame_ready),
        .out_data   ({frame_data, frame_check, frame_class, frame_last})
    );

    sync_bit link_seen_sync (
        .clock    (clk_sys),
        .reset    (net_reset),
        .data_in  (link_seen_rx),
        .data_out (link_seen)
    );

    // ------------------------------------------------------------------
    // Parser and services
    // ------------------------------------------------------------------

    logic [47:0] own_mac;
    logic [31:0] own_ip;
    logic [31:0] stream_ip;
    logic [47:0] stream_mac;
    logic [15:0] stream_port;
    logic        stream_enable;

    logic        reply_busy;
    logic [47:0] reply_mac;
    logic [31:0] reply_ip;
    logic [15:0] reply_port;
    logic        arp_valid;
    logic        arp_pending;

    logic        echo_write;
    logic [10:0] echo_address;
    logic [7:0]  echo_data;
    logic        echo_valid;
    logic [10:0] echo_length;
    logic [15:0] echo_checksum;
    logic        echo_pending;

    logic        request_write;
    logic [4:0]  request_word;
    logic [31:0] request_data;
    logic        request_valid;
    logic [10:0] request_length;
    logic [7:0]  request_operation;
    logic [7:0]  request_count;
    logic [31:0] request_session;
    logic [31:0] request_sequence;
    logic [31:0] request_address;
    logic        request_busy;

    logic        readout_valid;
    logic        readout_bad;
    logic [47:0] readout_mac;
    logic [31:0] readout_ip;
    logic [15:0] readout_port;
    logic [7:0]  readout_operation;
    logic [31:0] readout_tag;
    logic [31:0] readout_address;
    logic [12:0] readout_count;

    rx_parser parser (
        .clk_sys           (clk_sys),
        .rst_sys           (parser_reset),
        .flush             (read_flush),
        .flush_next        (read_flush_next),
        .own_mac           (own_mac),
        .own_ip            (own_ip),
        .in_valid          (frame_valid),
        .in_data           (frame_data),
        .in_check          (frame_check),
        .in_class          (frame_class),
        .in_last           (frame_last),
        .in_ready          (frame_ready),
        .reply_busy        (reply_busy),
        .reply_mac         (reply_mac),
        .reply_ip          (reply_ip),
        .reply_port        (reply_port),
        .arp_valid         (arp_valid),
        .echo_write        (echo_write),
        .echo_address      (echo_address),
        .echo_data         (echo_data),
        .echo_valid        (echo_valid),
        .echo_length       (echo_length),
        .echo_checksum     (echo_checksum),
        .request_write     (request_write),
        .request_word      (request_word),
        .request_data      (request_data),
        .request_valid     (request_valid),
        .request_length    (request_length),
        .request_operation (request_operation),
        .request_count     (request_count),
        .request_session   (request_session),
        .request_sequence  (request_sequence),
        .request_address   (request_address),
        .readout_valid     (readout_valid),
        .readout_bad       (readout_bad),
        .readout_mac       (readout_mac),
        .readout_ip        (readout_ip),
        .readout_port      (readout_port),
        .readout_operation (readout_operation),
        .readout_tag       (readout_tag),
        .readout_address   (readout_address),
        .readout_count     (readout_count)
    );

    assign reply_busy = arp_pending | echo_pending | request_busy;

    // Transmit sources by priority: measurement, register, read-out, ICMP, ARP
    logic [4:0]  source_request;
    logic [4:0]  source_done;
    logic [39:0] source_byte;
    logic [10:0] payload_address;
    logic [4:0]  payload_active;

    // Hold one ARP reply until it has been sent
    always_ff @(posedge clk_sys or posedge net_reset) begin
        if (net_reset)
            arp_pending <= 1'b0;
        else if (arp_valid)
            arp_pending <= 1'b1;
        else if (source_done[SOURCE_ARP])
            arp_pending <= 1'b0;
    end

    assign source_request[SOURCE_ARP]     = arp_pending;
    assign source_byte[SOURCE_ARP*8 +: 8] = 8'd0;

    logic [10:0] echo_tx_length;

    icmp_echo echo (
        .clk_sys         (clk_sys),
        .rst_sys         (net_reset),
        .echo_write      (echo_write),
        .echo_address    (echo_address),
        .echo_data       (echo_data),
        .echo_valid      (echo_valid),
        .echo_length     (echo_length),
        .echo_checksum   (echo_checksum),
        .tx_request      (echo_pending),
        .tx_length       (echo_tx_length),
        .tx_done         (source_done[SOURCE_ICMP]),
        .payload_address (payload_address),
        .payload_byte    (source_byte[SOURCE_ICMP*8 +: 8])
    );

    assign source_request[SOURCE_ICMP] = echo_pending;

    // ------------------------------------------------------------------
    // Register service and bus
    // ------------------------------------------------------------------

    logic        bus_valid;
    logic        bus_write;
    logic [31:0] bus_address;
    logic [11:2] decode_address;
    logic [31:0] bus_write_data;
    logic        bus_ready;
    logic [31:0] bus_read_data;
    logic [2:0]  bus_status;

    logic [10:0] service_tx_length;

    register_service service (
        .clk_sys           (clk_sys),
        .rst_sys           (net_reset),
        .request_write     (request_write),
        .request_word      (request_word),
        .request_data      (request_data),
        .request_valid     (request_valid),
        .reply_ip          (reply_ip),
        .reply_port        (reply_port),
        .request_length    (request_length),
        .request_operation (request_operation),
        .request_count     (request_count),
        .request_session   (request_session),
        .request_sequence  (request_sequence),
        .request_address   (request_address),
        .request_busy      (request_busy),
        .bus_valid         (bus_valid),
        .bus_write         (bus_write),
        .bus_address       (bus_address),
        .decode_address    (decode_address),
        .bus_write_data    (bus_write_data),
        .bus_ready         (bus_ready),
        .bus_read_data     (bus_read_data),
        .bus_status        (bus_status),
        .tx_request        (source_request[SOURCE_REGISTER]),
        .tx_length         (service_tx_length),
        .tx_done           (source_done[SOURCE_REGISTER]),
        .payload_address   (payload_address),
        .payload_active    (payload_active[SOURCE_REGISTER]),
        .payload_byte      (source_byte[SOURCE_REGISTER*8 +: 8])
    );

    logic        sys_valid;
    logic        sys_ready;
    logic [31:0] sys_read_data;
    logic [2:0]  sys_status;
    logic        corr_valid;
    logic        corr_ready;
    logic [31:0] corr_read_data;
    logic [2:0]  corr_status;
    logic        sdram_valid;
    logic        sdram_ready;
    logic [31:0] sdram_read_data;
    logic [2:0]  sdram_status;
    logic        slave_write;
    logic [15:0] slave_address;
    logic [31:0] slave_write_data;

    register_decode decode (
        .clk_sys          (clk_sys),
        .rst_sys          (net_reset),
        .bus_valid        (bus_valid),
        .bus_write        (bus_write),
        .bus_address      (bus_address),
        .bus_write_data   (bus_write_data),
        .bus_ready        (bus_ready),
        .bus_read_data    (bus_read_data),
        .bus_status       (bus_status),
        .sys_valid        (sys_valid),
        .sys_ready        (sys_ready),
        .sys_read_data    (sys_read_data),
        .sys_status       (sys_status),
        .corr_valid       (corr_valid),
        .corr_ready       (corr_ready),
        .corr_read_data   (corr_read_data),
        .corr_status      (corr_status),
        .sdram_valid      (sdram_valid),
        .sdram_ready      (sdram_ready),
        .sdram_read_data  (sdram_read_data),
        .sdram_status     (sdram_status),
        .slave_write      (slave_write),
        .slave_address    (slave_address),
        .slave_write_data (slave_write_data)
    );

    logic [31:0] measurement_drops;
    logic [31:0] measurement_frames;
    logic [31:0] fe_spi_data;
    logic        fe_spi_start;
    logic [1:0]  fe_spi_select;
    logic        fe_spi_busy;
    logic        fe_spi_done;
    logic [1:0]  fe_spi_last_select;
    logic [3:0]  phy_status;
    logic [31:0] phy_identifier;

    sys_registers registers (
        .clk_sys            (clk_sys),
        .rst_sys            (net_reset),
        .bus_valid          (sys_valid),
        .bus_write          (slave_write),
        .bus_address        (decode_address),
        .bus_write_data     (slave_write_data),
        .bus_ready          (sys_ready),
        .bus_read_data      (sys_read_data),
        .bus_status         (sys_status),
        .status_word        (status_word),
        .restart_count      (restart_count),
        .fault_cause        (fault_cause),
        .edge_count         (edge_count),
        .measurement_drops  (measurement_drops),
        .measurement_frames (measurement_frames),
        .phy_status         (phy_status),
        .phy_identifier     (phy_identifier),
        .own_mac            (own_mac),
        .own_ip             (own_ip),
        .stream_ip          (stream_ip),
        .stream_mac         (stream_mac),
        .stream_port        (stream_port),
        .stream_enable      (stream_enable),
        .fe_spi_data        (fe_spi_data),
        .fe_spi_start       (fe_spi_start),
        .fe_spi_select      (fe_spi_select),
        .fe_spi_busy        (fe_spi_busy),
        .fe_spi_done        (fe_spi_done),
        .fe_spi_last_select (fe_spi_last_select)
    );

    // Release the SPI master's reset beside its pins
    // The master's outputs sit at the front-end pins on the far side of the die from the reset
    // synchronizer, and its reset is also logic there. Host commands come long after the two clocks of
    // the later release.
    logic spi_reset;

    reset_sync spi_reset_sync (
        .clock     (clk_sys),
        .reset_in  (rst_sys),
        .reset_out (spi_reset)
    );

    fe_spi_master front_end_spi (
        .clk_sys      (clk_sys),
        .rst_sys      (spi_reset),
        .start        (fe_spi_start),
        .start_data   (fe_spi_data),
        .start_select (fe_spi_select),
        .busy         (fe_spi_busy),
        .done         (fe_spi_done),
        .last_select  (fe_spi_last_select),
        .fe_spi_sck   (fe_spi_sck),
        .fe_spi_mosi  (fe_spi_mosi),
        .fe_spi_cs_n  (fe_spi_cs_n)
    );

    bus_bridge #(
        .ADDRESS_BITS (16)
    ) corr_bridge (
        .clk_sys           (clk_sys),
        .rst_sys           (net_reset),
        .bus_valid         (corr_valid),
        .bus_write         (slave_write),
        .bus_address       (slave_address),
        .bus_write_data    (slave_write_data),
        .bus_ready         (corr_ready),
        .bus_read_data     (corr_read_data),
        .bus_status        (corr_status),
        .clk_target        (clk_corr),
        .rst_target        (rst_corr),
        .target_valid      (corr_bus_valid),
        .target_write      (corr_bus_write),
        .target_address    (corr_bus_address),
        .target_write_data (corr_bus_write_data),
        .target_ready      (corr_bus_ready),
        .target_read_data  (corr_bus_read_data),
        .target_status     (corr_bus_status)
    );

    bus_bridge #(
        .ADDRESS_BITS (16)
    ) sdram_bridge (
        .clk_sys           (clk_sys),
        .rst_sys           (net_reset),
        .bus_valid         (sdram_valid),
        .bus_write         (slave_write),
        .bus_address       (slave_address),
        .bus_write_data    (slave_write_data),
        .bus_ready         (sdram_ready),
        .bus_read_data     (sdram_read_data),
        .bus_status        (sdram_status),
        .clk_target        (clk_sdram),
        .rst_target        (rst_sdram),
        .target_valid      (sdram_bus_valid),
        .target_write      (sdram_bus_write),
        .target_address    (sdram_bus_address),
        .target_write_data (sdram_bus_write_data),
        .target_ready      (sdram_bus_ready),
        .target_read_data  (sdram_bus_read_data),
        .target_status     (sdram_bus_status)
    );

    // ------------------------------------------------------------------
    // Measurement stream
    // ------------------------------------------------------------------

    measurement_queue queue (
        .clk_sys            (clk_sys),
        .rst_sys            (net_reset),
        .record_valid       (record_valid),
        .record_word        (record_word),
        .record_read        (record_read),
        .stream_enable      (stream_enable),
        .measurement_drops  (measurement_drops),
        .measurement_frames (measurement_frames),
        .tx_request         (source_request[SOURCE_MEASUREMENT]),
        .tx_done            (source_done[SOURCE_MEASUREMENT]),
        .payload_address    (payload_address),
        .payload_active     (payload_active[SOURCE_MEASUREMENT]),
        .payload_byte       (source_byte[SOURCE_MEASUREMENT*8 +: 8])
    );

    // ------------------------------------------------------------------
    // Capture read-out
    // ------------------------------------------------------------------

    logic [47:0] readout_tx_mac;
    logic [31:0] readout_tx_ip;
    logic [15:0] readout_tx_port;
    logic [10:0] readout_tx_length;

    readout_service readout (
        .clk_sys           (clk_sys),
        .rst_sys           (readout_reset),
        .request_valid     (readout_valid),
        .request_bad       (readout_bad),
        .request_mac       (readout_mac),
        .request_ip        (readout_ip),
        .request_port      (readout_port),
        .request_operation (readout_operation),
        .request_tag       (readout_tag),
        .request_address   (readout_address),
        .request_count     (readout_count),
        .fetch_valid       (readout_fetch_valid),
        .fetch_address     (readout_fetch_address),
        .fetch_count       (readout_fetch_count),
        .fetch_half        (readout_fetch_half),
        .fetch_done        (readout_fetch_done),
        .fetch_status      (readout_fetch_status),
        .buffer_address    (readout_buffer_address),
        .buffer_data       (readout_buffer_data),
        .tx_request        (source_request[SOURCE_READOUT]),
        .tx_length         (readout_tx_length),
        .tx_mac            (readout_tx_mac),
        .tx_ip             (readout_tx_ip),
        .tx_port           (readout_tx_port),
        .tx_done           (source_done[SOURCE_READOUT]),
        .payload_address   (payload_address),
        .payload_byte      (source_byte[SOURCE_READOUT*8 +: 8])
    );

    // ------------------------------------------------------------------
    // Transmit path
    // ------------------------------------------------------------------

    logic       mac_idle;
    logic       mac_ending;
    logic       tx_start;
    logic       tx_valid;
    logic [7:0] tx_data;
    logic       tx_last;

    tx_framer framer (
        .clk_sys         (clk_sys),
        .rst_sys         (net_reset),
        .own_mac         (own_mac),
        .own_ip          (own_ip),
        .source_request  (source_request),
        .source_done     (source_done),
        .source_byte     (source_byte),
        .payload_address (payload_address),
        .payload_active  (payload_active),
        .reply_mac       (reply_mac),
        .reply_ip        (reply_ip),
        .reply_port      (reply_port),
        .register_length (service_tx_length),
        .echo_length     (echo_tx_length),
        .readout_mac     (readout_tx_mac),
        .readout_ip      (readout_tx_ip),
        .readout_port    (readout_tx_port),
        .readout_length  (readout_tx_length),
        .stream_mac      (stream_mac),
        .stream_ip       (stream_ip),
        .stream_port     (stream_port),
        .mac_idle        (mac_idle),
        .mac_ending      (mac_ending),
        .out_start       (tx_start),
        .out_valid       (tx_valid),
        .out_data        (tx_data),
        .out_last        (tx_last)
    );

    rgmii_transmit transmit (
        .clk_sys       (clk_sys),
        .rst_sys       (net_reset),
        .in_start      (tx_start),
        .in_valid      (tx_valid),
        .in_data       (tx_data),
        .in_last       (tx_last),
        .idle          (mac_idle),
        .ending        (mac_ending),
        .rgmii_tx_data (rgmii_tx_data),
        .rgmii_tx_ctl  (rgmii_tx_ctl)
    );

    // ------------------------------------------------------------------
    // PHY management
    // ------------------------------------------------------------------

    mdio_master #(
        .RESET_CYCLES  (PHY_RESET_CYCLES),
        .SETTLE_CYCLES (PHY_SETTLE_CYCLES),
        .PHY_ADDRESS   (MDIO_PHY_ADDRESS),
        .WRITE_COUNT   (MDIO_WRITE_COUNT),
        .TABLE_SIZE    (8),
        .WRITE_TABLE   (MDIO_WRITE_TABLE)
    ) management (
        .clk_sys        (clk_sys),
        .rst_sys        (net_reset),
        .phy_reset_n    (phy_reset_n),
        .phy_mdc        (phy_mdc),
        .phy_mdio_out   (phy_mdio_out),
        .phy_mdio_oe    (phy_mdio_oe),
        .phy_mdio_in    (phy_mdio_in),
        .phy_status     (phy_status),
        .phy_identifier (phy_identifier)
    );

endmodule
