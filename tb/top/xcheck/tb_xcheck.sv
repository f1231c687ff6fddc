// Four-state run of the core

`timescale 1ns / 1ps

`ifndef XCHECK_POWER_ON
`define XCHECK_POWER_ON 64
`endif

// Probe a signal on its own clock from its domain's reset release, or while a qualifier holds
`define PROBE(name, boundary, signal, domain, probed) \
    xcheck_probe #(.BOUNDARY(boundary), .SIGNAL(signal), .DOMAIN(`"domain`"), .ORDER(`__LINE__)) name ( \
        .clock(clk_``domain), .armed(domain``_released), .qualifier(1'b1), .value(PROBE_BITS'(probed)));

`define PROBE_WHILE(name, boundary, signal, domain, probed, qualifier_text, qualifier_value) \
    xcheck_probe #(.BOUNDARY(boundary), .SIGNAL(signal), .DOMAIN(`"domain`"), .QUALIFIER(qualifier_text), \
                   .QUALIFIED(1), .ORDER(`__LINE__)) name ( \
        .clock(clk_``domain), .armed(domain``_released), .qualifier(qualifier_value), .value(PROBE_BITS'(probed)));

// Probe a reset output from the first edge of its clock
`define PROBE_RESET(name, signal, domain, probed) \
    xcheck_probe #(.BOUNDARY("supervisor > domains"), .SIGNAL(signal), .DOMAIN(`"domain`"), .ORDER(`__LINE__)) name ( \
        .clock(clk_``domain), .armed(1'b1), .qualifier(1'b1), .value(PROBE_BITS'(probed)));

module tb_xcheck;

    // Measurement record of format version 2, the widest signal probed
    localparam int RECORD_BITS = 288;
    localparam int PROBE_BITS = RECORD_BITS;

    logic        clk_sample = 1'b0;
    logic        clk_corr = 1'b0;
    logic        clk_ref = 1'b0;
    logic        clk_sys = 1'b0;
    logic        clk_sdram = 1'b0;
    logic        clk_rx = 1'b0;
    logic        pll_corr_locked = 1'b0;
    logic        pll_sys_locked = 1'b0;
    logic        pll_corr_reset;
    logic        pll_sys_reset;
    logic        board_reset_n = 1'b1;
    logic [15:0] fe_sample = 16'h0000;
    logic        fe_spi_sck;
    logic        fe_spi_mosi;
    logic [3:0]  fe_spi_cs_n;
    logic        pps_out;
    logic [2:0]  led;
    logic [7:0]  rgmii_rx_data;
    logic [1:0]  rgmii_rx_ctl;
    logic [7:0]  rgmii_tx_data;
    logic [1:0]  rgmii_tx_ctl;
    logic        phy_mdc;
    logic        phy_mdio_out;
    logic        phy_mdio_oe;
    logic        phy_reset_n;
    logic        sdram_cke;
    logic        sdram_cs_n;
    logic        sdram_ras_n;
    logic        sdram_cas_n;
    logic        sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [3:0]  sdram_dqm;
    logic [31:0] sdram_dq_out;
    logic        sdram_dq_oe;

    aniseed_core #(.POWER_ON_CYCLES(`XCHECK_POWER_ON)) dut (
        .clk_sample      (clk_sample),
        .clk_corr        (clk_corr),
        .clk_sys         (clk_sys),
        .clk_rx          (clk_rx),
        .clk_sdram       (clk_sdram),
        .clk_ref         (clk_ref),
        .pll_corr_locked (pll_corr_locked),
        .pll_sys_locked  (pll_sys_locked),
        .pll_corr_reset  (pll_corr_reset),
        .pll_sys_reset   (pll_sys_reset),
        .board_reset_n   (board_reset_n),
        .fe_sample       (fe_sample),
        .fe_spi_sck      (fe_spi_sck),
        .fe_spi_mosi     (fe_spi_mosi),
        .fe_spi_cs_n     (fe_spi_cs_n),
        .pps_in          (1'b0),
        .pps_out         (pps_out),
        .led             (led),
        .rgmii_rx_data   (rgmii_rx_data),
        .rgmii_rx_ctl    (rgmii_rx_ctl),
        .rgmii_tx_data   (rgmii_tx_data),
        .rgmii_tx_ctl    (rgmii_tx_ctl),
        .phy_mdc         (phy_mdc),
        .phy_mdio_out    (phy_mdio_out),
        .phy_mdio_oe     (phy_mdio_oe),
        .phy_mdio_in     (1'b1),
        .phy_reset_n     (phy_reset_n),
        .phy_int_n       (1'b1),
        .sdram_cke       (sdram_cke),
        .sdram_cs_n      (sdram_cs_n),
        .sdram_ras_n     (sdram_ras_n),
        .sdram_cas_n     (sdram_cas_n),
        .sdram_we_n      (sdram_we_n),
        .sdram_ba        (sdram_ba),
        .sdram_a         (sdram_a),
        .sdram_dqm       (sdram_dqm),
        .sdram_dq_out    (sdram_dq_out),
        .sdram_dq_oe     (sdram_dq_oe),
        .sdram_dq_in     (32'h0000_0000)
    );

    // Shorten the PHY reset and settle times from 10 ms and 5 ms so that the MDIO start-up runs in this run
    // The image keeps the defaults. Only the two counters' end values differ.
    defparam dut.net.PHY_RESET_CYCLES  = 2000;
    defparam dut.net.PHY_SETTLE_CYCLES = 1000;

    xcheck_host host (
        .clk_rx        (clk_rx),
        .clk_sys       (clk_sys),
        .rgmii_rx_data (rgmii_rx_data),
        .rgmii_rx_ctl  (rgmii_rx_ctl),
        .rgmii_tx_data (rgmii_tx_data),
        .rgmii_tx_ctl  (rgmii_tx_ctl)
    );

    // ------------------------------------------------------------------
    // Clocks and PLLs
    // ------------------------------------------------------------------

    // Sample clock and corr at exactly five times it
    initial begin
        #11.0;
        forever begin
            clk_sample = 1'b1;
            #0.7 clk_corr = 1'b1;
            #6.110 clk_corr = 1'b0;
            #6.110 clk_corr = 1'b1;
            #6.110 clk_corr = 1'b0;
            #6.110 clk_corr = 1'b1;
            #6.110 clk_corr = 1'b0;
            clk_sample = 1'b0;
            #6.110 clk_corr = 1'b1;
            #6.110 clk_corr = 1'b0;
            #6.110 clk_corr = 1'b1;
            #6.110 clk_corr = 1'b0;
            #5.410;
        end
    end

    // Oscillator, sys at five times and sdram at four times it
    initial begin
        #2.0;
        forever begin
            clk_ref = 1'b1;
            fork
                repeat (5) begin
                    #0.9 clk_sys = 1'b1;
                    #4.0 clk_sys = 1'b0;
                    #3.1;
                end
                repeat (4) begin
                    #1.3 clk_sdram = 1'b1;
                    #5.0 clk_sdram = 1'b0;
                    #3.7;
                end
                #20.0 clk_ref = 1'b0;
            join
        end
    end

    always #4.0015 clk_rx = ~clk_rx;

    // PLL lock a few microseconds after each PLL reset ends
    always @(pll_sys_reset) begin
        pll_sys_locked = 1'b0;
        if (pll_sys_reset === 1'b0) begin
            #3000;
            if (pll_sys_reset === 1'b0)
                pll_sys_locked = 1'b1;
        end
    end

    always @(pll_corr_reset) begin
        pll_corr_locked = 1'b0;
        if (pll_corr_reset === 1'b0) begin
            #5000;
            if (pll_corr_reset === 1'b0)
                pll_corr_locked = 1'b1;
        end
    end

    realtime sys_lock_time;
    realtime corr_lock_time;
    bit      sys_locked_seen = 1'b0;
    bit      corr_locked_seen = 1'b0;

    always @(posedge pll_sys_locked)
        if (!sys_locked_seen) begin
            sys_locked_seen = 1'b1;
            sys_lock_time = $realtime;
            $display("     PLL 2 locked at %0.3f us", $realtime / 1000.0);
        end

    always @(posedge pll_corr_locked)
        if (!corr_locked_seen) begin
            corr_locked_seen = 1'b1;
            corr_lock_time = $realtime;
            $display("     PLL 1 locked at %0.3f us", $realtime / 1000.0);
        end

    // ------------------------------------------------------------------
    // Domain resets
    // ------------------------------------------------------------------

    bit      ref_released = 1'b0;
    bit      sys_released = 1'b0;
    bit      rx_released = 1'b0;
    bit      sdram_released = 1'b0;
    bit      corr_released = 1'b0;
    bit      sample_released = 1'b0;
    realtime ref_release_time;
    realtime sys_release_time;
    realtime rx_release_time;
    realtime sdram_release_time;
    realtime corr_release_time;
    realtime sample_release_time;
    int      reasserted = 0;

    always @(negedge dut.supervisor.board_reset_ref)
        if (!ref_released) begin
            ref_released = 1'b1;
            ref_release_time = $realtime;
        end

    always @(negedge dut.rst_sys)
        if (!sys_released) begin
            sys_released = 1'b1;
            sys_release_time = $realtime;
            $display("     sys reset released at %0.3f us", $realtime / 1000.0);
        end

    always @(negedge dut.rst_rx)
        if (!rx_released) begin
            rx_released = 1'b1;
            rx_release_time = $realtime;
            $display("     rx reset released at %0.3f us", $realtime / 1000.0);
        end

    always @(negedge dut.rst_sdram)
        if (!sdram_released) begin
            sdram_released = 1'b1;
            sdram_release_time = $realtime;
            $display("     sdram reset released at %0.3f us", $realtime / 1000.0);
        end

    always @(negedge dut.rst_corr)
        if (!corr_released) begin
            corr_released = 1'b1;
            corr_release_time = $realtime;
            $display("     corr reset released at %0.3f us", $realtime / 1000.0);
        end

    always @(negedge dut.rst_sample)
        if (!sample_released) begin
            sample_released = 1'b1;
            sample_release_time = $realtime;
            $display("     sample reset released at %0.3f us", $realtime / 1000.0);
        end

    // Count every reset that asserts again after its release, none of which this run asks for
    always @(posedge dut.supervisor.board_reset_ref) if (ref_released) reasserted++;
    always @(posedge dut.rst_sys) if (sys_released) reasserted++;
    always @(posedge dut.rst_rx) if (rx_released) reasserted++;
    always @(posedge dut.rst_sdram) if (sdram_released) reasserted++;
    always @(posedge dut.rst_corr) if (corr_released) reasserted++;
    always @(posedge dut.rst_sample) if (sample_released) reasserted++;

    // ------------------------------------------------------------------
    // Stimulus files
    // ------------------------------------------------------------------

    localparam int SAMPLE_LIMIT = 1 << 18;
    localparam int ACTION_LIMIT = 1024;

    string       stimulus;
    logic [31:0] plan [0:2];
    logic [15:0] samples [0:SAMPLE_LIMIT-1];
    logic [127:0] actions [0:ACTION_LIMIT-1];
    int          action_count = 0;
    int          sample_words = 0;
    int          first_segment_end = 0;
    bit          stimulus_read = 1'b0;

    // Reduce with XOR because Icarus gives $isunknown of a variable array word as 1
    function automatic bit unknown(input logic [127:0] value);
        return ^value === 1'bx;
    endfunction

    task automatic read_stimulus();
        if (!$value$plusargs("stimulus=%s", stimulus))
            stimulus = "";
        plan[0] = 32'hX;
        plan[1] = 32'hX;
        plan[2] = 32'hX;
        if (stimulus == "")
            return;
        $readmemh({stimulus, "/plan.hex"}, plan);
        if (unknown(plan[0]) || unknown(plan[1]) || unknown(plan[2]) || plan[0] > ACTION_LIMIT
                || plan[0] == 0 || plan[1] > SAMPLE_LIMIT || plan[2] >= plan[1])
            return;
        action_count = plan[0];
        sample_words = plan[1];
        first_segment_end = plan[2];
        $readmemh({stimulus, "/samples.hex"}, samples, 0, sample_words - 1);
        $readmemh({stimulus, "/host.hex"}, actions, 0, action_count - 1);
        stimulus_read = !unknown(samples[sample_words - 1]) && !unknown(actions[action_count - 1]);
    endtask

    // Present the next file word ahead of each sample clock edge on which the sample FIFO writes
    int  feed_index = 0;
    int  beyond_file = 0;

    always @(negedge clk_sample) begin
        if (dut.corr.capture.write_reset !== 1'b0) begin
            feed_index = 0;
        end else if (dut.corr.capture.fifo_write === 1'b1) begin
            if (feed_index < sample_words) begin
                fe_sample = samples[feed_index];
            end else begin
                fe_sample = 16'h0000;
                beyond_file++;
            end
            feed_index++;
        end
    end

    // Compare the word that corr takes with the file
    longint      aligned_samples = 0;
    longint      misaligned_samples = 0;
    logic [47:0] last_count = '0;
    bit          last_running = 1'b0;

    always @(posedge clk_corr) begin
        if (dut.corr.capture.sample_running === 1'b1
                && (!last_running || dut.corr.capture.sample_count != last_count)
                && dut.corr.capture.sample_count < sample_words) begin
            if (dut.corr.capture.sample_word === samples[dut.corr.capture.sample_count])
                aligned_samples++;
            else begin
                if (misaligned_samples < 5)
                    $display("FAIL alignment: sample %0d reads %h, the file holds %h", dut.corr.capture.sample_count,
                             dut.corr.capture.sample_word, samples[dut.corr.capture.sample_count]);
                misaligned_samples++;
            end
        end
        last_running = dut.corr.capture.sample_running === 1'b1;
        last_count = dut.corr.capture.sample_count;
    end

    // Note when the first segment ends
    realtime segment_end_time;
    bit      segment_ended = 1'b0;

    always @(posedge clk_corr)
        if (!segment_ended && sample_words > 0 && dut.corr.capture.sample_running === 1'b1
                && dut.corr.capture.sample_count >= first_segment_end) begin
            segment_ended = 1'b1;
            segment_end_time = $realtime;
            $display("     first segment ends with sample %0d at %0.3f us", first_segment_end, $realtime / 1000.0);
        end

    // ------------------------------------------------------------------
    // Probes
    // ------------------------------------------------------------------

    event report;
    int   passed = 0;
    int   failed = 0;

    // Core outputs
    `PROBE(out_pll_sys_reset, "core outputs", "pll_sys_reset", ref, dut.pll_sys_reset)
    `PROBE(out_pll_corr_reset, "core outputs", "pll_corr_reset", sys, dut.pll_corr_reset)
    `PROBE(out_rgmii_tx_ctl, "core outputs", "rgmii_tx_ctl", sys, dut.rgmii_tx_ctl)
    `PROBE_WHILE(out_rgmii_tx_data, "core outputs", "rgmii_tx_data", sys, dut.rgmii_tx_data,
                 "rgmii_tx_ctl[0]", dut.rgmii_tx_ctl[0])
    `PROBE(out_phy_reset_n, "core outputs", "phy_reset_n", sys, dut.phy_reset_n)
    `PROBE(out_phy_mdc, "core outputs", "phy_mdc", sys, dut.phy_mdc)
    `PROBE(out_phy_mdio_oe, "core outputs", "phy_mdio_oe", sys, dut.phy_mdio_oe)
    `PROBE_WHILE(out_phy_mdio_out, "core outputs", "phy_mdio_out", sys, dut.phy_mdio_out,
                 "phy_mdio_oe", dut.phy_mdio_oe)
    `PROBE(out_fe_spi_sck, "core outputs", "fe_spi_sck", sys, dut.fe_spi_sck)
    `PROBE(out_fe_spi_cs_n, "core outputs", "fe_spi_cs_n", sys, dut.fe_spi_cs_n)
    `PROBE_WHILE(out_fe_spi_mosi, "core outputs", "fe_spi_mosi", sys, dut.fe_spi_mosi,
                 "a bit of fe_spi_cs_n is low", ~&dut.fe_spi_cs_n)
    `PROBE(out_pps_out, "core outputs", "pps_out", corr, dut.pps_out)
    `PROBE(out_led_0, "core outputs", "led[0] (corr running)", corr, dut.led[0])
    `PROBE(out_led_1, "core outputs", "led[1] (link seen)", sys, dut.led[1])
    `PROBE(out_led_2, "core outputs", "led[2] (capture running)", sdram, dut.led[2])
    `PROBE(out_sdram_cke, "core outputs", "sdram_cke", sdram, dut.sdram_cke)
    `PROBE(out_sdram_cs_n, "core outputs", "sdram_cs_n", sdram, dut.sdram_cs_n)
    `PROBE(out_sdram_ras_n, "core outputs", "sdram_ras_n", sdram, dut.sdram_ras_n)
    `PROBE(out_sdram_cas_n, "core outputs", "sdram_cas_n", sdram, dut.sdram_cas_n)
    `PROBE(out_sdram_we_n, "core outputs", "sdram_we_n", sdram, dut.sdram_we_n)
    `PROBE(out_sdram_ba, "core outputs", "sdram_ba", sdram, dut.sdram_ba)
    `PROBE(out_sdram_a, "core outputs", "sdram_a", sdram, dut.sdram_a)
    `PROBE(out_sdram_dqm, "core outputs", "sdram_dqm", sdram, dut.sdram_dqm)
    `PROBE(out_sdram_dq_oe, "core outputs", "sdram_dq_oe", sdram, dut.sdram_dq_oe)
    `PROBE_WHILE(out_sdram_dq_out, "core outputs", "sdram_dq_out", sdram, dut.sdram_dq_out,
                 "sdram_dq_oe", dut.sdram_dq_oe)

    // Supervisor
    `PROBE_RESET(reset_sys, "rst_sys", sys, dut.rst_sys)
    `PROBE_RESET(reset_rx, "rst_rx", rx, dut.rst_rx)
    `PROBE_RESET(reset_sdram, "rst_sdram", sdram, dut.rst_sdram)
    `PROBE_RESET(reset_corr, "rst_corr", corr, dut.rst_corr)
    `PROBE_RESET(reset_sample, "rst_sample", sample, dut.rst_sample)
    `PROBE(supervisor_corr_reset_sys, "supervisor > estimators", "corr_reset_sys", sys, dut.corr_reset_sys)
    `PROBE(supervisor_locked, "supervisor > status", "pll_corr_locked_sys", sys, dut.pll_corr_locked_sys)
    `PROBE(supervisor_in_range, "supervisor > status", "sample_in_range", sys, dut.sample_in_range)
    `PROBE(supervisor_restarts, "supervisor > net", "restart_count", sys, dut.restart_count)
    `PROBE(supervisor_cause, "supervisor > net", "fault_cause", sys, dut.fault_cause)
    `PROBE(supervisor_edges, "supervisor > net", "edge_count", sys, dut.edge_count)
    `PROBE(corr_edge_fault, "corr > supervisor", "corr_edge_fault", corr, dut.corr_edge_fault)

    // Correlator register bus
    `PROBE(corr_bus_valid, "net > corr registers", "corr_bus_valid", corr, dut.corr_bus_valid)
    `PROBE(corr_bus_ready, "net > corr registers", "corr_bus_ready", corr, dut.corr_bus_ready)
    `PROBE_WHILE(corr_bus_write, "net > corr registers", "corr_bus_write", corr, dut.corr_bus_write,
                 "corr_bus_valid", dut.corr_bus_valid)
    `PROBE_WHILE(corr_bus_address, "net > corr registers", "corr_bus_address", corr, dut.corr_bus_address,
                 "corr_bus_valid", dut.corr_bus_valid)
    `PROBE_WHILE(corr_bus_write_data, "net > corr registers", "corr_bus_write_data", corr, dut.corr_bus_write_data,
                 "corr_bus_valid and corr_bus_write", dut.corr_bus_valid & dut.corr_bus_write)
    `PROBE_WHILE(corr_bus_status, "net > corr registers", "corr_bus_status", corr, dut.corr_bus_status,
                 "corr_bus_ready", dut.corr_bus_ready)
    `PROBE_WHILE(corr_bus_read_data, "net > corr registers", "corr_bus_read_data", corr, dut.corr_bus_read_data,
                 "corr_bus_ready", dut.corr_bus_ready)

    // SDRAM register bus
    `PROBE(sdram_bus_valid, "net > snapshot registers", "sdram_bus_valid", sdram, dut.sdram_bus_valid)
    `PROBE(sdram_bus_ready, "net > snapshot registers", "sdram_bus_ready", sdram, dut.sdram_bus_ready)
    `PROBE_WHILE(sdram_bus_write, "net > snapshot registers", "sdram_bus_write", sdram, dut.sdram_bus_write,
                 "sdram_bus_valid", dut.sdram_bus_valid)
    `PROBE_WHILE(sdram_bus_address, "net > snapshot registers", "sdram_bus_address", sdram, dut.sdram_bus_address,
                 "sdram_bus_valid", dut.sdram_bus_valid)
    `PROBE_WHILE(sdram_bus_write_data, "net > snapshot registers", "sdram_bus_write_data", sdram,
                 dut.sdram_bus_write_data, "sdram_bus_valid and sdram_bus_write",
                 dut.sdram_bus_valid & dut.sdram_bus_write)
    `PROBE_WHILE(sdram_bus_status, "net > snapshot registers", "sdram_bus_status", sdram, dut.sdram_bus_status,
                 "sdram_bus_ready", dut.sdram_bus_ready)
    `PROBE_WHILE(sdram_bus_read_data, "net > snapshot registers", "sdram_bus_read_data", sdram,
                 dut.sdram_bus_read_data, "sdram_bus_ready", dut.sdram_bus_ready)

    // Ready events, ring reads and records of each estimator
    `PROBE(event_valid_0, "corr > estimator 0", "event_valid[0]", sys, dut.event_valid[0])
    `PROBE(event_ready_0, "corr > estimator 0", "event_ready[0]", sys, dut.event_ready[0])
    `PROBE_WHILE(event_data_0, "corr > estimator 0", "event_data[0]", sys, dut.event_data[130:0],
                 "event_valid[0]", dut.event_valid[0])
    `PROBE(event_valid_1, "corr > estimator 1", "event_valid[1]", sys, dut.event_valid[1])
    `PROBE(event_ready_1, "corr > estimator 1", "event_ready[1]", sys, dut.event_ready[1])
    `PROBE_WHILE(event_data_1, "corr > estimator 1", "event_data[1]", sys, dut.event_data[261:131],
                 "event_valid[1]", dut.event_valid[1])
    `PROBE(event_valid_2, "corr > estimator 2", "event_valid[2]", sys, dut.event_valid[2])
    `PROBE(event_ready_2, "corr > estimator 2", "event_ready[2]", sys, dut.event_ready[2])
    `PROBE_WHILE(event_data_2, "corr > estimator 2", "event_data[2]", sys, dut.event_data[392:262],
                 "event_valid[2]", dut.event_valid[2])
    `PROBE(event_valid_3, "corr > estimator 3", "event_valid[3]", sys, dut.event_valid[3])
    `PROBE(event_ready_3, "corr > estimator 3", "event_ready[3]", sys, dut.event_ready[3])
    `PROBE_WHILE(event_data_3, "corr > estimator 3", "event_data[3]", sys, dut.event_data[523:393],
                 "event_valid[3]", dut.event_valid[3])

    `PROBE(ring_ram_0, "estimator 0 > rings", "ring_read_ram[0]", sys, dut.ring_read_ram[4:0])
    `PROBE(ring_address_0, "estimator 0 > rings", "ring_read_address[0]", sys, dut.ring_read_address[8:0])
    `PROBE(ring_ram_1, "estimator 1 > rings", "ring_read_ram[1]", sys, dut.ring_read_ram[9:5])
    `PROBE(ring_address_1, "estimator 1 > rings", "ring_read_address[1]", sys, dut.ring_read_address[17:9])
    `PROBE(ring_ram_2, "estimator 2 > rings", "ring_read_ram[2]", sys, dut.ring_read_ram[14:10])
    `PROBE(ring_address_2, "estimator 2 > rings", "ring_read_address[2]", sys, dut.ring_read_address[26:18])
    `PROBE(ring_ram_3, "estimator 3 > rings", "ring_read_ram[3]", sys, dut.ring_read_ram[19:15])
    `PROBE(ring_address_3, "estimator 3 > rings", "ring_read_address[3]", sys, dut.ring_read_address[35:27])

    `PROBE(record_valid_0, "estimator 0 > net", "record_valid[0]", sys, dut.record_valid[0])
    `PROBE_WHILE(record_data_0, "estimator 0 > net", "record_data[0]", sys,
                 dut.record_data[0*RECORD_BITS +: RECORD_BITS], "record_valid[0]", dut.record_valid[0])
    `PROBE(record_read_0, "net > record reader 0", "record_read[0]", sys, dut.record_read[0])
    `PROBE(record_valid_1, "estimator 1 > net", "record_valid[1]", sys, dut.record_valid[1])
    `PROBE_WHILE(record_data_1, "estimator 1 > net", "record_data[1]", sys,
                 dut.record_data[1*RECORD_BITS +: RECORD_BITS], "record_valid[1]", dut.record_valid[1])
    `PROBE(record_read_1, "net > record reader 1", "record_read[1]", sys, dut.record_read[1])
    `PROBE(record_valid_2, "estimator 2 > net", "record_valid[2]", sys, dut.record_valid[2])
    `PROBE_WHILE(record_data_2, "estimator 2 > net", "record_data[2]", sys,
                 dut.record_data[2*RECORD_BITS +: RECORD_BITS], "record_valid[2]", dut.record_valid[2])
    `PROBE(record_read_2, "net > record reader 2", "record_read[2]", sys, dut.record_read[2])
    `PROBE(record_valid_3, "estimator 3 > net", "record_valid[3]", sys, dut.record_valid[3])
    `PROBE_WHILE(record_data_3, "estimator 3 > net", "record_data[3]", sys,
                 dut.record_data[3*RECORD_BITS +: RECORD_BITS], "record_valid[3]", dut.record_valid[3])
    `PROBE(record_read_3, "net > record reader 3", "record_read[3]", sys, dut.record_read[3])

    // Capture stream into the snapshot
    `PROBE(capture_valid, "corr > snapshot", "capture_valid", corr, dut.capture_valid)
    `PROBE_WHILE(capture_sample, "corr > snapshot", "capture_sample", corr, dut.capture_sample,
                 "capture_valid", dut.capture_valid)
    `PROBE_WHILE(capture_pps, "corr > snapshot", "capture_pps", corr, dut.capture_pps,
                 "capture_valid", dut.capture_valid)
    `PROBE_WHILE(capture_blank, "corr > snapshot", "capture_blank", corr, dut.capture_blank,
                 "capture_valid", dut.capture_valid)
    `PROBE_WHILE(capture_count, "corr > snapshot", "capture_count", corr, dut.capture_count,
                 "capture_valid", dut.capture_valid)

    // Read-out fetches, which this run does not request
    `PROBE(fetch_valid, "net > snapshot read-out", "readout_fetch_valid", sys, dut.readout_fetch_valid)
    `PROBE(fetch_done, "net > snapshot read-out", "readout_fetch_done", sys, dut.readout_fetch_done)
    `PROBE(fetch_buffer_address, "net > snapshot read-out", "readout_buffer_address", sys,
           dut.readout_buffer_address)

    // Status into the core
    `PROBE(status_corr_running, "corr > core", "corr_running", corr, dut.corr_running)
    `PROBE(status_capture_running, "snapshot > core", "capture_running", sdram, dut.capture_running)
    `PROBE(status_link_seen, "net > core", "link_seen", sys, dut.link_seen)
    `PROBE(status_corr_reset_seen, "core", "corr_reset_seen", sys, dut.corr_reset_seen)
    `PROBE(status_corr_running_sys, "core > net", "corr_running_sys", sys, dut.corr_running_sys)
    `PROBE(status_word, "core > net", "status_word", sys, dut.status_word)

    // Sample domain, front end into the sample FIFO
    `PROBE(sample_fifo_write, "front end > sample FIFO", "fifo_write", sample, dut.corr.capture.fifo_write)
    `PROBE(sample_toggle, "corr > supervisor", "sample_toggle", sample, dut.sample_toggle_unused)

    // Rx domain, receive MAC into the frame FIFO
    `PROBE(receive_valid, "rgmii receive > frame FIFO", "write_valid", rx, dut.net.write_valid)
    `PROBE_WHILE(receive_data, "rgmii receive > frame FIFO", "write_data", rx, dut.net.write_data,
                 "write_valid", dut.net.write_valid)
    `PROBE_WHILE(receive_last, "rgmii receive > frame FIFO", "write_last", rx, dut.net.write_last,
                 "write_valid", dut.net.write_valid)
    `PROBE_WHILE(receive_good, "rgmii receive > frame FIFO", "write_good", rx, dut.net.write_good,
                 "write_valid and write_last", dut.net.write_valid & dut.net.write_last)
    `PROBE(receive_link, "rgmii receive > net", "link_seen (rx)", rx, dut.net.link_seen_rx)

    // Force one output unknown for a while to show that the check fails
`ifdef XCHECK_FORCE_RECORD_X
    // Unknown C/N0 bits, beyond the 256 bits of a record of format version 1, in every record of estimator 0
    initial force dut.record_data[31:16] = 16'bx;
`endif

`ifdef XCHECK_FORCE_X
    initial begin
        #20000 force dut.phy_reset_n = 1'bx;
        #100 release dut.phy_reset_n;
    end
`endif

    // ------------------------------------------------------------------
    // Host session
    // ------------------------------------------------------------------

    localparam logic [7:0] READ  = 8'd2;
    localparam logic [7:0] WRITE = 8'd3;

    int          checks_passed = 0;
    int          checks_failed = 0;
    int          host_writes = 0;
    int          host_reads = 0;
    longint      host_lag = 0;

    function automatic void check(input bit good, input string what);
        if (good) begin
            checks_passed++;
            $display("ok   %s", what);
        end else begin
            checks_failed++;
            $display("FAIL %s", what);
        end
        $fflush();
    endfunction

    function automatic string status_name(input logic [7:0] status);
        case (status)
            8'd0: return "ok";
            8'd1: return "bad session";
            8'd2: return "bad sequence";
            8'd3: return "bad request";
            8'd4: return "bus error";
            8'd5: return "refused";
            8'd6: return "bad address";
            8'hFF: return "no response";
            default: return "unknown status";
        endcase
    endfunction

    task automatic write_register(input logic [31:0] address, input logic [31:0] data, input string name);
        logic [7:0]  status;
        logic [31:0] unused;
        host.access(WRITE, address, data, status, unused);
        host_writes++;
        check(status == 8'd0, $sformatf("write %s (%05x) = %08x: %s", name, address, data, status_name(status)));
    endtask

    task automatic read_register(input logic [31:0] address, output logic [31:0] data, output logic [7:0] status);
        host.access(READ, address, 32'h0, status, data);
        host_reads++;
    endtask

    // Wait for the sample count to reach a value, within the time of that many samples and a margin
    task automatic wait_sample(input longint sample, output bit reached);
        longint limit;
        limit = (sample - longint'(dut.corr.capture.sample_count)) * 62 + 200000;
        reached = 1'b0;
        for (longint waited = 0; waited < limit && !reached; waited += 12) begin
            @(posedge clk_corr);
            reached = dut.corr.capture.sample_running === 1'b1 && dut.corr.capture.sample_count >= sample;
        end
    endtask

    // Wait for the sample stream, which starts 1 ms after PLL 1 locks
    task automatic wait_corr_running(output bit running);
        running = 1'b0;
        for (int cycle = 0; cycle < 375000 && !running; cycle++) begin
            @(posedge clk_sys);
            running = dut.corr.capture.sample_running === 1'b1;
        end
    endtask

    // Send a front-end SPI word, start the PPS output and a capture
    // These only exercise the SPI, PPS and SDRAM write pins. None of them feeds the measurement path.
    task automatic exercise_outputs();
        logic [31:0] value;
        logic [7:0]  status;
        bit          done;

        write_register(32'h0200, 32'hC3A5_0F96, "FE_SPI_DATA");
        write_register(32'h0204, 32'h0000_0002, "FE_SPI_COMMAND (front end 2)");
        done = 1'b0;
        for (int poll = 0; poll < 20 && !done; poll++) begin
            read_register(32'h0208, value, status);
            done = status == 8'd0 && value[1] === 1'b1;
        end
        check(done, $sformatf("FE_SPI_STATUS reads %08x, transfer done", value));

        read_register(32'h10004, value, status);
        check(status == 8'd0 && !unknown(value), $sformatf("read SAMPLE_COUNT_LOW: %08x, %s", value,
                                                             status_name(status)));
        write_register(32'h1005C, 32'd4092, "PPS_OUT_PERIOD");
        write_register(32'h10060, 32'd1023, "PPS_OUT_WIDTH");
        write_register(32'h10054, value + 32'd4092, "PPS_OUT_START_LOW");
        write_register(32'h10058, 32'h0, "PPS_OUT_START_HIGH");
        write_register(32'h10050, 32'h1, "PPS_OUT_CONTROL (enable)");

        write_register(32'h20004, 32'h1, "CAPTURE_COMMAND (start)");
    endtask

    // Execute the model's host actions up to the first segment end
    task automatic run_host_actions();
        logic [31:0] sample;
        logic [31:0] kind;
        logic [31:0] address;
        logic [31:0] data;
        logic [31:0] value;
        logic [7:0]  status;
        bit          reached;

        $display("     executing %0d host actions of the model case", action_count);
        for (int index = 0; index < action_count; index++) begin
            {sample, kind, address, data} = actions[index];
            wait_sample(sample, reached);
            if (!reached) begin
                check(1'b0, $sformatf("sample count reaches %0d for host action %0d", sample, index));
                return;
            end
            if (dut.corr.capture.sample_count - sample > host_lag)
                host_lag = dut.corr.capture.sample_count - sample;
            if (kind == 0) begin
                write_register(address, data, $sformatf("host action %0d at sample %0d", index, sample));
            end else begin
                read_register(address, value, status);
                check(status == 8'd0 && value === data,
                      $sformatf("host action %0d at sample %0d: read %05x = %08x, %s (expected %08x)", index, sample,
                                address, value, status_name(status), data));
            end
        end
    endtask

    task automatic scenario();
        logic [31:0] value;
        logic [7:0]  status;
        bit          reached;

        read_stimulus();
        check(stimulus_read,
              $sformatf("stimulus read from %s: %0d sample words, %0d host actions, first segment end at sample %0d",
                        stimulus, sample_words, action_count, first_segment_end));
        if (!stimulus_read)
            return;

        // Open a session once sys and rx leave reset
        wait (sys_released && rx_released);
        repeat (10) @(posedge clk_sys);
        host.open_session(32'h5EED_0A5E, status);
        check(status == 8'd0, $sformatf("open a register session: session %08x, %s", host.session,
                                        status_name(status)));
        if (status != 8'd0)
            return;
        read_register(32'h0000, value, status);
        check(status == 8'd0 && value === 32'h414E_4953, $sformatf("read ID: %08x, %s", value, status_name(status)));
        read_register(32'h0004, value, status);
        check(status == 8'd0 && value === 32'h0001_0000, $sformatf("read VERSION: %08x, %s", value,
                                                                  status_name(status)));

        // Wait for the sample stream
        wait_corr_running(reached);
        check(reached, $sformatf("sample stream running at %0.3f us", $realtime / 1000.0));
        if (!reached)
            return;
        exercise_outputs();
        run_host_actions();

        // Wait for a measurement datagram until the sample file ends
        $display("     waiting for a measurement datagram after sample %0d", first_segment_end);
        reached = 1'b0;
        while (!reached && host.measurement_datagrams == 0) begin
            repeat (100) @(posedge clk_corr);
            reached = dut.corr.capture.sample_count + 64 >= sample_words;
        end
        if (host.measurement_datagrams == 0) begin
            check(1'b0, $sformatf("no measurement datagram by sample %0d, %0.3f us after the first segment end",
                                  dut.corr.capture.sample_count, ($realtime - segment_end_time) / 1000.0));
            return;
        end
        check(1'b1, $sformatf("measurement datagram at %0.3f us, %0.3f us after the first segment end, record %016x...",
                              host.first_measurement / 1000.0, (host.first_measurement - segment_end_time) / 1000.0,
                              host.first_record_head));

        // Read back the stream counters and the state of the exercised outputs
        read_register(32'h0018, value, status);
        check(status == 8'd0 && value >= 1 && value <= host.measurement_datagrams,
              $sformatf("read MEASUREMENT_FRAMES: %0d, %s (%0d datagrams seen)", value, status_name(status),
                        host.measurement_datagrams));
        read_register(32'h0014, value, status);
        check(status == 8'd0 && value === 32'h0, $sformatf("read MEASUREMENT_DROPS: %0d, %s", value,
                                                          status_name(status)));
        read_register(32'h0040, value, status);
        check(status == 8'd0 && value[0] === 1'b1, $sformatf("read PHY_STATUS: %08x, start-up writes sent, %s", value,
                                                            status_name(status)));
        read_register(32'h20000, value, status);
        check(status == 8'd0 && value[2:0] === 3'b111,
              $sformatf("read CAPTURE_STATUS: %08x, initialized, stream seen, running, %s", value,
                        status_name(status)));
        read_register(32'h10050, value, status);
        check(status == 8'd0 && value === 32'h1, $sformatf("read PPS_OUT_CONTROL: %08x, %s", value,
                                                          status_name(status)));
        repeat (2000) @(posedge clk_sys);
    endtask

    // ------------------------------------------------------------------
    // Run and report
    // ------------------------------------------------------------------

    longint stop_us;
    int     implicit_nets;
    bit     stopped = 1'b0;
    event   done;

    initial begin : run
        $display("tb_xcheck: aniseed_core under four-state simulation, power-on hold %0d ref cycles",
                 `XCHECK_POWER_ON);
        scenario();
        -> done;
    end

    // End at 8 ms of simulated time, or earlier when asked, as the negative runs do
    initial begin
        if (!$value$plusargs("stop_us=%d", stop_us))
            stop_us = 8000;
        #(stop_us * 1000.0);
        stopped = 1'b1;
        $display("     stopped at %0d us", stop_us);
        disable run;
        -> done;
    end

    // Report progress every 100 us
    initial
        forever begin
            #100000;
            $display("     %0.1f us simulated, sample %0d, %0d frames sent, %0d received, %0d measurement datagrams",
                     $realtime / 1000.0, dut.corr.capture.sample_count, host.frames_sent, host.frames_seen,
                     host.measurement_datagrams);
            $fflush();
        end

    initial begin
        @(done);
        $display("");

        // Every domain released once
        if (ref_released)
            check(1'b1, $sformatf("ref (board reset synchronizer) released at %0.3f us", ref_release_time / 1000.0));
        else
            check(1'b0, "the ref reset never released");
        if (sys_locked_seen)
            check(1'b1, $sformatf("PLL 2 locked at %0.3f us", sys_lock_time / 1000.0));
        else
            check(1'b0, "PLL 2 never locked");
        if (sys_released)
            check(1'b1, $sformatf("sys reset released at %0.3f us", sys_release_time / 1000.0));
        else
            check(1'b0, "the sys reset never released");
        if (rx_released)
            check(1'b1, $sformatf("rx reset released at %0.3f us", rx_release_time / 1000.0));
        else
            check(1'b0, "the rx reset never released");
        if (sdram_released)
            check(1'b1, $sformatf("sdram reset released at %0.3f us", sdram_release_time / 1000.0));
        else
            check(1'b0, "the sdram reset never released");
        if (corr_locked_seen)
            check(1'b1, $sformatf("PLL 1 locked at %0.3f us", corr_lock_time / 1000.0));
        else
            check(1'b0, "PLL 1 never locked");
        if (corr_released)
            check(1'b1, $sformatf("corr reset released at %0.3f us", corr_release_time / 1000.0));
        else
            check(1'b0, "the corr reset never released");
        if (sample_released)
            check(1'b1, $sformatf("sample reset released at %0.3f us", sample_release_time / 1000.0));
        else
            check(1'b0, "the sample reset never released");
        check(reasserted == 0, $sformatf("no domain reset asserted again after its release (%0d did)", reasserted));

        // Stimulus and link
        check(aligned_samples > 0 && misaligned_samples == 0,
              $sformatf("%0d samples read by corr match the file, %0d do not", aligned_samples, misaligned_samples));
        check(beyond_file == 0, $sformatf("%0d samples fed beyond the end of the file", beyond_file));
        check(host.frame_errors == 0 && host.stray_frames == 0,
              $sformatf("transmit frames: %0d, %0d with framing errors, %0d not asked for", host.frames_seen,
                        host.frame_errors, host.stray_frames));
        check(host.lost == 0,
              $sformatf("register client: %0d requests, %0d retries, %0d unanswered, %0d writes, %0d reads, %s",
                        host.requests, host.retries, host.lost, host_writes, host_reads,
                        $sformatf("host actions up to %0d samples late", host_lag)));
        check(!stopped, "the run reached its end");
        check($bits(dut.record_data) == 4 * RECORD_BITS,
              $sformatf("record_data holds four records of %0d bits (%0d bits)", RECORD_BITS, $bits(dut.record_data)));

        // Implicit wires that the compile reported, which the recipe counts
        if (!$value$plusargs("implicit_nets=%d", implicit_nets))
            implicit_nets = -1;
        if (implicit_nets < 0)
            check(1'b0, "the count of implicit wires was not given (+implicit_nets)");
        else
            check(implicit_nets == 0, $sformatf("Icarus declares no implicit wire in the sources (%0d declared)",
                                                implicit_nets));

        // Probes
        -> report;
        #10;
        passed += checks_passed;
        failed += checks_failed;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
