// RGMII transmit

module rgmii_transmit
    import net_pkg::*;
#(
    parameter int MIN_DATA_BYTES = 60,
    parameter int GAP_BYTES      = 12,
    // Clocks from ending to idle, the framer's time from the end of its drain to its start
    parameter int ENDING_LEAD    = 6
) (
    input  logic       clk_sys,
    input  logic       rst_sys,

    input  logic       in_start,
    input  logic       in_valid,
    input  logic [7:0] in_data,
    input  logic       in_last,
    output logic       idle,
    output logic       ending,

    output logic [7:0] rgmii_tx_data,
    output logic [1:0] rgmii_tx_ctl
);

    localparam int PREAMBLE_BYTES = 8;

    typedef enum logic [2:0] {
        WAIT,
        PREAMBLE,
        DATA,
        PAD,
        CHECK,
        GAP
    } state_t;

    state_t      state;
    logic [5:0]  count;
    logic [31:0] crc;
    logic [7:0]  out_byte;
    logic        out_enable;

    // The framer raises in_start exactly PREAMBLE_BYTES clocks ahead of its first byte,
    // so the preamble leaves while the header is prepared and no delay line is needed.
    // The framer raises in_start from idle itself, so idle must not depend on in_start.
    assign idle   = state == WAIT;
    assign ending = idle || (state == GAP && count >= 6'(GAP_BYTES - ENDING_LEAD));

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            state      <= WAIT;
            count      <= '0;
            crc        <= '1;
            out_byte   <= 8'h00;
            out_enable <= 1'b0;
        end else begin
            case (state)
                WAIT: begin
                    out_enable <= 1'b0;
                    out_byte   <= 8'h00;
                    crc        <= '1;
                    count      <= '0;
                    if (in_start) begin
                        out_enable <= 1'b1;
                        out_byte   <= 8'h55;
                        count      <= 6'd1;
                        state      <= PREAMBLE;
                    end
                end

                PREAMBLE: begin
                    out_enable <= 1'b1;
                    count      <= count + 6'd1;
                    if (count == 6'(PREAMBLE_BYTES - 1)) begin
                        out_byte <= 8'hD5;
                        count    <= '0;
                        state    <= DATA;
                    end else begin
                        out_byte <= 8'h55;
                    end
                end

                DATA: begin
                    out_enable <= 1'b1;
                    out_byte   <= in_data;
                    crc        <= crc32_byte(crc, in_data);

                    // Count the data bytes only as far as the padding needs
                    if (count != 6'd63)
                        count <= count + 6'd1;
                    if (in_last || !in_valid) begin
                        if (at_most(16'(count), 16'(MIN_DATA_BYTES - 2))) begin
                            state <= PAD;
                        end else begin
                            count <= '0;
                            state <= CHECK;
                        end
                    end
                end

                PAD: begin
                    out_byte <= 8'h00;
                    crc      <= crc32_byte(crc, 8'h00);
                    count    <= count + 6'd1;
                    if (count == 6'(MIN_DATA_BYTES - 1)) begin
                        count <= '0;
                        state <= CHECK;
                    end
                end

                // Send the FCS low byte first
                CHECK: begin
                    out_byte <= ~crc[7:0];
                    crc      <= {8'hFF, crc[31:8]};
                    count    <= count + 6'd1;
                    if (count[1:0] == 2'd3) begin
                        count <= '0;
                        state <= GAP;
                    end
                end

                GAP: begin
                    out_enable <= 1'b0;
                    out_byte   <= 8'h00;
                    count      <= count + 6'd1;
                    if (count == 6'(GAP_BYTES - 1))
                        state <= WAIT;
                end

                default: state <= WAIT;
            endcase
        end
    end

`ifndef SYNTHESIS
    // Check that the framer never runs dry inside a frame
    always @(posedge clk_sys or posedge rst_sys) begin
        if (!rst_sys) begin
            if (state == DATA)
                assert (in_valid) else $error("rgmii_transmit: framer underrun");
            if (state != DATA)
                assert (!in_valid) else $error("rgmii_transmit: frame byte offered outside the data phase");
            if (state != WAIT)
                assert (!in_start) else $error("rgmii_transmit: frame started outside idle");
        end
    end
`endif

    assign rgmii_tx_data = out_byte;
    assign rgmii_tx_ctl  = {out_enable, out_enable};

endmodule
