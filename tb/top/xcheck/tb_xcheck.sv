// Four-state check of the core outputs

`timescale 1ns / 1ps

`ifndef XCHECK_POWER_ON
`define XCHECK_POWER_ON 64
`endif

module tb_xcheck;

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
        .rgmii_rx_data   (8'h00),
        .rgmii_rx_ctl    (2'b00),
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

    // Samples change every sample clock
    always @(posedge clk_sample)
        fe_sample <= fe_sample * 16'd25173 + 16'd13849;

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

    // Collect the control outputs
    wire [21:0] controls = {rgmii_tx_ctl, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                            sdram_dq_oe, phy_reset_n, phy_mdc, phy_mdio_oe, led, fe_spi_cs_n, fe_spi_sck,
                            pps_out, pll_sys_reset, pll_corr_reset};

    localparam int CONTROLS = 23;

    function automatic string control_name(input int index);
        case (index)
            0: return "rgmii_tx_ctl[1]";
            1: return "rgmii_tx_ctl[0]";
            2: return "sdram_cke";
            3: return "sdram_cs_n";
            4: return "sdram_ras_n";
            5: return "sdram_cas_n";
            6: return "sdram_we_n";
            7: return "sdram_dq_oe";
            8: return "phy_reset_n";
            9: return "phy_mdc";
            10: return "phy_mdio_oe";
            11: return "led[2]";
            12: return "led[1]";
            13: return "led[0]";
            14: return "fe_spi_cs_n[3]";
            15: return "fe_spi_cs_n[2]";
            16: return "fe_spi_cs_n[1]";
            17: return "fe_spi_cs_n[0]";
            18: return "fe_spi_sck";
            19: return "pps_out";
            20: return "pll_sys_reset";
            21: return "pll_corr_reset";
            default: return "rgmii_tx_data";
        endcase
    endfunction

    // Force one output unknown for a while to show that the check fails
`ifdef XCHECK_FORCE_X
    initial begin
        #20000 force dut.phy_reset_n = 1'bx;
        #100 release dut.phy_reset_n;
    end
`endif

    // Compare with 0 and 1 because Icarus gives $isunknown of a variable bit select as 1
    function automatic bit unknown(input logic value);
        return value !== 1'b0 && value !== 1'b1;
    endfunction

    // Check every control output on every sys edge after the sys reset ends
    int  bad_edges [CONTROLS];
    int  checked_edges = 0;
    bit  released = 1'b0;
    realtime release_time;

    always @(negedge dut.supervisor.rst_sys)
        if (!released) begin
            released = 1'b1;
            release_time = $realtime;
            $display("     sys reset released at %0.3f us", $realtime / 1000.0);
        end

    always @(posedge clk_sys)
        if (released) begin
            checked_edges++;
            for (int index = 0; index < 22; index++)
                if (unknown(controls[21 - index]))
                    bad_edges[index]++;
            if (rgmii_tx_ctl[0] === 1'b1 && $isunknown(rgmii_tx_data))
                bad_edges[22]++;
        end

    int passed = 0;
    int failed = 0;

    initial begin
        for (int index = 0; index < CONTROLS; index++)
            bad_edges[index] = 0;
        $display("tb_xcheck: aniseed_core under four-state simulation, power-on hold %0d ref cycles", `XCHECK_POWER_ON);

        // Report progress every 5 us
        for (int step = 1; step <= 8; step++) begin
            #5000;
            $display("     %0d us simulated, %0d sys edges checked", step * 5, checked_edges);
        end

        if (released) begin
            passed++;
            $display("ok   sys reset released at %0.3f us", release_time / 1000.0);
        end else begin
            failed++;
            $display("FAIL the sys reset never ended");
        end
        for (int index = 0; index < CONTROLS; index++) begin
            if (bad_edges[index] == 0 && checked_edges > 0) begin
                passed++;
                $display("ok   %s never X or Z over %0d sys edges", control_name(index), checked_edges);
            end else begin
                failed++;
                $display("FAIL %s X or Z on %0d of %0d sys edges", control_name(index), bad_edges[index], checked_edges);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
