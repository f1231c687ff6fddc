// PHY reset and MDIO write sequencer

module mdio_master #(
    // 10 ms of reset and a further 5 ms before the first MDIO frame, at 125 MHz
    parameter int          RESET_CYCLES  = 1_250_000,
    parameter int          SETTLE_CYCLES = 625_000,
    // MDC is clk_sys divided by twice this, 1.95 MHz at 125 MHz
    parameter int          HALF_PERIOD   = 32,
    // Writes as {PHY address[4:0], register[4:0], value[15:0]}, entry 0 in the low bits
    parameter int          WRITE_COUNT   = 0,
    parameter int          TABLE_SIZE    = 8,
    parameter logic [TABLE_SIZE*26-1:0] WRITE_TABLE = '0
) (
    input  logic clk_sys,
    input  logic rst_sys,

    output logic phy_reset_n,
    output logic phy_mdc,
    output logic phy_mdio_out,
    output logic phy_mdio_oe,
    /* verilator lint_off UNUSEDSIGNAL */
    // Only writes are made, so the PHY's data is never read
    input  logic phy_mdio_in
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam int WAIT_BITS = $clog2(RESET_CYCLES + SETTLE_CYCLES + 1);
    localparam int FRAME_BITS = 64;

    typedef enum logic [1:0] {
        HOLD,
        SETTLE,
        SHIFT,
        FINISHED
    } state_t;

    state_t                        state;
    logic [WAIT_BITS-1:0]          wait_count;
    logic [$clog2(HALF_PERIOD)-1:0] divider;
    logic                          clock_high;
    logic [6:0]                    bit_count;
    logic [$clog2(TABLE_SIZE+1)-1:0] entry;
    logic [FRAME_BITS-1:0]         frame;
    logic [25:0]                   current;

    assign current = WRITE_TABLE[entry*26 +: 26];

    // Preamble, start, write, PHY address, register, turnaround, data
    function automatic logic [FRAME_BITS-1:0] write_frame(input logic [25:0] write_entry);
        return {32'hFFFF_FFFF, 2'b01, 2'b01, write_entry[25:21], write_entry[20:16], 2'b10, write_entry[15:0]};
    endfunction

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            state        <= HOLD;
            wait_count   <= '0;
            divider      <= '0;
            clock_high   <= 1'b0;
            bit_count    <= '0;
            entry        <= '0;
            frame        <= '0;
            phy_reset_n  <= 1'b0;
            phy_mdc      <= 1'b0;
            phy_mdio_out <= 1'b1;
            phy_mdio_oe  <= 1'b0;
        end else begin
            case (state)
                HOLD: begin
                    wait_count <= wait_count + 1'b1;
                    if (wait_count == WAIT_BITS'(RESET_CYCLES - 1)) begin
                        phy_reset_n <= 1'b1;
                        state       <= SETTLE;
                    end
                end

                SETTLE: begin
                    wait_count <= wait_count + 1'b1;
                    if (wait_count == WAIT_BITS'(RESET_CYCLES + SETTLE_CYCLES - 1)) begin
                        if (WRITE_COUNT == 0) begin
                            state <= FINISHED;
                        end else begin
                            frame       <= write_frame(current);
                            bit_count   <= '0;
                            divider     <= '0;
                            clock_high  <= 1'b0;
                            phy_mdio_oe <= 1'b1;
                            state       <= SHIFT;
                        end
                    end
                end

                // Change MDIO while MDC is low, the PHY samples it on the rising edge
                SHIFT: begin
                    divider <= divider + 1'b1;
                    if (divider == '0 && !clock_high)
                        phy_mdio_out <= frame[FRAME_BITS-1];
                    if (divider == $clog2(HALF_PERIOD)'(HALF_PERIOD - 1)) begin
                        divider    <= '0;
                        clock_high <= !clock_high;
                        phy_mdc    <= !clock_high;
                        if (clock_high) begin
                            frame     <= {frame[FRAME_BITS-2:0], 1'b1};
                            bit_count <= bit_count + 7'd1;
                            if (bit_count == 7'(FRAME_BITS - 1)) begin
                                bit_count <= '0;
                                if (entry == ($clog2(TABLE_SIZE+1))'(WRITE_COUNT - 1)) begin
                                    phy_mdio_oe  <= 1'b0;
                                    phy_mdio_out <= 1'b1;
                                    state        <= FINISHED;
                                end else begin
                                    entry <= entry + 1'b1;
                                    frame <= write_frame(WRITE_TABLE[(entry + 1'b1)*26 +: 26]);
                                end
                            end
                        end
                    end
                end

                FINISHED: ;

                default: state <= HOLD;
            endcase
        end
    end

endmodule
