// PHY reset and clause 22 management

module mdio_master #(
    // 10 ms of reset and a further 5 ms before the first MDIO frame, at 125 MHz
    parameter int                       RESET_CYCLES  = 1_250_000,
    parameter int                       SETTLE_CYCLES = 625_000,
    // MDC is clk_sys divided by twice this, 1.95 MHz at 125 MHz
    parameter int                       HALF_PERIOD   = 32,
    parameter logic [4:0]               PHY_ADDRESS   = 5'd1,
    // Writes as {register[4:0], value[15:0]}, entry 0 in the low bits
    parameter int                       WRITE_COUNT   = 0,
    parameter int                       TABLE_SIZE    = 8,
    parameter logic [TABLE_SIZE*21-1:0] WRITE_TABLE   = '0
) (
    input  logic        clk_sys,
    input  logic        rst_sys,

    output logic        phy_reset_n,
    output logic        phy_mdc,
    output logic        phy_mdio_out,
    output logic        phy_mdio_oe,
    input  logic        phy_mdio_in,

    // {partner 1000BASE-T full duplex, negotiation complete, link up, writes done}
    output logic [3:0]  phy_status,
    // Identifier registers 2 and 3
    output logic [31:0] phy_identifier
);

    localparam int WAIT_BITS  = $clog2(RESET_CYCLES + SETTLE_CYCLES + 1);
    localparam int FRAME_BITS = 64;

    // Operations: the writes, both identifier reads once, then the status reads in turn
    localparam int STEPS        = WRITE_COUNT + 4;
    localparam int STEP_BITS    = $clog2(STEPS + 1);
    localparam int READ_ID_HIGH = WRITE_COUNT;
    localparam int READ_ID_LOW  = WRITE_COUNT + 1;
    localparam int READ_BASIC   = WRITE_COUNT + 2;
    localparam int READ_GIGABIT = WRITE_COUNT + 3;

    // A read releases MDIO from the first turnaround bit, and the PHY drives the second low
    localparam int READ_RELEASE = 46;

    typedef enum logic [1:0] {
        HOLD,
        SETTLE,
        SHIFT
    } state_t;

    state_t                         state;
    logic [WAIT_BITS-1:0]           wait_count;
    logic [$clog2(HALF_PERIOD)-1:0] divider;
    logic                           clock_high;
    logic [6:0]                     bit_count;
    logic [STEP_BITS-1:0]           step;
    logic                           step_read;
    logic [FRAME_BITS-1:0]          frame;
    logic [16:0]                    capture;
    logic                           mdio_sampled;

    // Decodes registered a clock ahead of their use, each tracking its counter
    logic                           reset_end;
    logic                           settle_end;
    logic                           divider_zero;
    logic                           divider_end;
    logic                           below_release;
    logic                           below_frame;
    logic                           frame_end;

    logic        writes_done;
    logic        link_up;
    logic        negotiated;
    logic        partner_full;
    logic        answered;

    // Synchronize the PHY's data, which is not timed against clk_sys
    sync_bit #(
        .STAGES      (2),
        .RESET_VALUE (1'b1)
    ) mdio_sync (
        .clock    (clk_sys),
        .reset    (rst_sys),
        .data_in  (phy_mdio_in),
        .data_out (mdio_sampled)
    );

    // Preamble, start, operation, PHY address, register, turnaround, data
    function automatic logic [FRAME_BITS-1:0] frame_of(input logic [STEP_BITS-1:0] index);
        logic [20:0] entry;
        logic [4:0]  register;
        entry = '0;
        for (int slot = 0; slot < TABLE_SIZE; slot++)
            if (slot < WRITE_COUNT && STEP_BITS'(slot) == index)
                entry = WRITE_TABLE[slot*21 +: 21];
        if (int'(index) < WRITE_COUNT)
            return {32'hFFFF_FFFF, 2'b01, 2'b01, PHY_ADDRESS, entry[20:16], 2'b10, entry[15:0]};
        if (int'(index) == READ_ID_HIGH)
            register = 5'd2;
        else if (int'(index) == READ_ID_LOW)
            register = 5'd3;
        else if (int'(index) == READ_BASIC)
            register = 5'd1;
        else
            register = 5'd10;
        return {32'hFFFF_FFFF, 2'b01, 2'b10, PHY_ADDRESS, register, 2'b11, 16'hFFFF};
    endfunction

    function automatic logic [STEP_BITS-1:0] next_step(input logic [STEP_BITS-1:0] index);
        if (int'(index) == READ_GIGABIT)
            return STEP_BITS'(READ_BASIC);
        return index + 1'b1;
    endfunction

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            state          <= HOLD;
            wait_count     <= '0;
            divider        <= '0;
            clock_high     <= 1'b0;
            bit_count      <= '0;
            step           <= '0;
            step_read      <= 1'b0;
            frame          <= '0;
            capture        <= '0;
            link_up        <= 1'b0;
            negotiated     <= 1'b0;
            partner_full   <= 1'b0;
            phy_identifier <= '0;
            writes_done    <= 1'b0;
            phy_reset_n    <= 1'b0;
            phy_mdc        <= 1'b0;
            phy_mdio_out   <= 1'b1;
            phy_mdio_oe    <= 1'b0;
            reset_end      <= 1'b0;
            settle_end     <= 1'b0;
            divider_zero   <= 1'b1;
            divider_end    <= 1'b0;
            below_release  <= 1'b1;
            below_frame    <= 1'b1;
            frame_end      <= 1'b0;
        end else begin
            // Compare the wait a clock early. The count only rises until SHIFT, where it stops.
            reset_end  <= wait_count == WAIT_BITS'(RESET_CYCLES - 2);
            settle_end <= wait_count == WAIT_BITS'(RESET_CYCLES + SETTLE_CYCLES - 2);

            // Follow the divider, which stays at zero outside SHIFT
            divider_zero <= state != SHIFT || divider == $clog2(HALF_PERIOD)'(HALF_PERIOD - 1);
            divider_end  <= state == SHIFT && divider == $clog2(HALF_PERIOD)'(HALF_PERIOD - 2);

            case (state)
                HOLD: begin
                    wait_count <= wait_count + 1'b1;
                    if (reset_end) begin
                        phy_reset_n <= 1'b1;
                        state       <= SETTLE;
                    end
                end

                SETTLE: begin
                    wait_count <= wait_count + 1'b1;
                    if (settle_end) begin
                        frame       <= frame_of('0);
                        step_read   <= WRITE_COUNT == 0;
                        writes_done <= WRITE_COUNT == 0;
                        bit_count   <= '0;
                        below_release <= 1'b1;
                        below_frame   <= 1'b1;
                        frame_end     <= 1'b0;
                        divider     <= '0;
                        clock_high  <= 1'b0;
                        state       <= SHIFT;
                    end
                end

                // Change MDIO at the start of MDC low and sample it at the end, where the
                // PHY samples and drives on the rising edge
                SHIFT: begin
                    divider <= divider + 1'b1;
                    if (divider_zero && !clock_high) begin
                        phy_mdio_out <= frame[FRAME_BITS-1];
                        phy_mdio_oe  <= below_release || (!step_read && below_frame);
                    end
                end

                default: state <= HOLD;
            endcase

            // Step the bit at the end of each MDC half
            // The divider end flag is only set in SHIFT, so the enables here leave the state out. With
            // the state in them, they took four LUTs and missed 167 MHz out of context.
            if (divider_end) begin
                divider    <= '0;
                clock_high <= !clock_high;
                phy_mdc    <= !clock_high;
                if (!clock_high && below_frame)
                    capture <= {capture[15:0], mdio_sampled};
                if (clock_high) begin
                    frame         <= {frame[FRAME_BITS-2:0], 1'b1};
                    bit_count     <= bit_count + 7'd1;
                    below_release <= bit_count < 7'(READ_RELEASE - 1);
                    below_frame   <= bit_count < 7'(FRAME_BITS - 1);
                    frame_end     <= bit_count == 7'(FRAME_BITS - 1);

                    // Store a read after one idle bit, in which MDIO is released
                    if (frame_end) begin
                        if (step_read) begin
                            if (int'(step) == READ_ID_HIGH)
                                phy_identifier[31:16] <= answered ? capture[15:0] : 16'd0;
                            else if (int'(step) == READ_ID_LOW)
                                phy_identifier[15:0] <= answered ? capture[15:0] : 16'd0;
                            else if (int'(step) == READ_BASIC) begin
                                link_up    <= answered && capture[2];
                                negotiated <= answered && capture[5];
                            end else
                                partner_full <= answered && capture[11];
                        end
                        if (int'(step) == WRITE_COUNT - 1)
                            writes_done <= 1'b1;
                        step          <= next_step(step);
                        step_read     <= int'(next_step(step)) >= WRITE_COUNT;
                        frame         <= frame_of(next_step(step));
                        bit_count     <= '0;
                        below_release <= 1'b1;
                        below_frame   <= 1'b1;
                        frame_end     <= 1'b0;
                    end
                end
            end
        end
    end

    // No PHY answered when the second turnaround bit was not driven low
    assign answered   = !capture[16];
    assign phy_status = {partner_full, negotiated, link_up, writes_done};

`ifndef SYNTHESIS
    // Check every early decode against its counter
    always @(posedge clk_sys) begin
        if (!rst_sys) begin
            assert (reset_end == (wait_count == WAIT_BITS'(RESET_CYCLES - 1)) || state != HOLD)
                else $error("mdio_master: reset end decode out of step");
            assert (settle_end == (wait_count == WAIT_BITS'(RESET_CYCLES + SETTLE_CYCLES - 1)) || state != SETTLE)
                else $error("mdio_master: settle end decode out of step");
            assert (divider_zero == (divider == '0))
                else $error("mdio_master: divider zero decode out of step");
            assert (divider_end == (divider == $clog2(HALF_PERIOD)'(HALF_PERIOD - 1)) && (!divider_end || state == SHIFT))
                else $error("mdio_master: divider end decode out of step");
            assert (below_release == (bit_count < 7'(READ_RELEASE)) && below_frame == (bit_count < 7'(FRAME_BITS))
                    && frame_end == (bit_count == 7'(FRAME_BITS)))
                else $error("mdio_master: bit count decode out of step");
        end
    end
`endif

endmodule
