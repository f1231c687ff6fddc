// Register bus bridge, sys to a target domain

module bus_bridge
    import net_pkg::*;
#(
    parameter int ADDRESS_BITS = 16
) (
    input  logic                    clk_sys,
    input  logic                    rst_sys,
    input  logic                    bus_valid,
    input  logic                    bus_write,
    input  logic [ADDRESS_BITS-1:0] bus_address,
    input  logic [31:0]             bus_write_data,
    output logic                    bus_ready,
    output logic [31:0]             bus_read_data,
    output logic [2:0]              bus_status,

    input  logic                    clk_target,
    input  logic                    rst_target,
    output logic                    target_valid,
    output logic                    target_write,
    output logic [ADDRESS_BITS-1:0] target_address,
    output logic [31:0]             target_write_data,
    input  logic                    target_ready,
    input  logic [31:0]             target_read_data,
    input  logic [2:0]              target_status
);

    // ------------------------------------------------------------------
    // Sys side
    // ------------------------------------------------------------------

    logic                    target_reset_caught;
    logic                    target_in_reset;
    logic [1:0]              reset_chain;
    logic [1:0]              idle_chain;
    logic [1:0]              acknowledge_chain;
    logic                    idle_sys;
    logic                    acknowledge_sys;
    logic                    request;
    logic                    pending;

    // Target side, declared here because each side reads the other's registers
    logic                    sys_reset_target;
    logic                    handshake_reset;
    logic [1:0]              request_chain;
    logic                    request_target;
    logic                    armed;
    logic                    idle;
    logic                    acknowledge;
    logic [31:0]             answer_data;
    logic [2:0]              answer_status;

    typedef enum logic [1:0] {
        TARGET_IDLE,
        TARGET_BUSY,
        TARGET_ANSWER,
        TARGET_RELEASE
    } target_state_t;

    target_state_t target_state;

    // Catch even a short target reset, then synchronize it into sys
    reset_sync target_reset_catch (
        .clock     (clk_sys),
        .reset_in  (rst_target),
        .reset_out (target_reset_caught)
    );

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys)
            reset_chain <= 2'b00;
        else
            reset_chain <= {reset_chain[0], target_reset_caught};
    end

    assign target_in_reset = reset_chain[1];

    // Synchronize the target's idle and acknowledge flags
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            idle_chain        <= 2'b00;
            acknowledge_chain <= 2'b00;
        end else if (target_in_reset) begin
            idle_chain        <= 2'b00;
            acknowledge_chain <= 2'b00;
        end else begin
            idle_chain        <= {idle_chain[0], idle};
            acknowledge_chain <= {acknowledge_chain[0], acknowledge};
        end
    end

    assign idle_sys        = idle_chain[1];
    assign acknowledge_sys = acknowledge_chain[1];
    assign pending         = bus_valid && !bus_ready;

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            request         <= 1'b0;
            bus_ready       <= 1'b0;
            bus_read_data   <= '0;
            bus_status      <= STATUS_OK;
        end else begin
            // Drive the read data only in the ready clock, so the decoder can OR the sources
            bus_ready     <= 1'b0;
            bus_read_data <= '0;

            if (!request) begin
                // Answer at once while the target is in reset, never starting the access
                if (pending && target_in_reset) begin
                    bus_ready     <= 1'b1;
                    bus_status    <= STATUS_BUS_ERROR;
                end else if (pending && idle_sys && !acknowledge_sys) begin
                    request <= 1'b1;
                end
            end else begin
                if (target_in_reset) begin
                    request       <= 1'b0;
                    bus_ready     <= 1'b1;
                    bus_status    <= STATUS_BUS_ERROR;
                end else if (acknowledge_sys) begin
                    request       <= 1'b0;
                    bus_ready     <= 1'b1;
                    bus_read_data <= answer_data;
                    bus_status    <= answer_status;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Target side
    // ------------------------------------------------------------------

    // A sys reset can cut a request short after the target has caught it, so it also clears the
    // target's request synchronizer and arming, and the target must see the request low again
    reset_sync sys_reset_catch (
        .clock     (clk_target),
        .reset_in  (rst_sys),
        .reset_out (sys_reset_target)
    );

    assign handshake_reset = rst_target | sys_reset_target;

    // Start from a raised request so that one left over from before a reset is never taken
    always_ff @(posedge clk_target or posedge handshake_reset) begin
        if (handshake_reset)
            request_chain <= 2'b11;
        else
            request_chain <= {request_chain[0], request};
    end

    assign request_target = request_chain[1];

    // Report idle only once the request has been seen low since the last reset or access
    always_ff @(posedge clk_target or posedge handshake_reset) begin
        if (handshake_reset) begin
            armed <= 1'b0;
            idle  <= 1'b0;
        end else if (target_state == TARGET_IDLE && !request_target) begin
            armed <= 1'b1;
            idle  <= 1'b1;
        end else if (target_state == TARGET_IDLE && armed) begin
            idle  <= 1'b0;
        end
    end

    // The master holds its access until ready, which the checks below confirm, so the bus
    // fields are stable whenever the synchronized request is seen and are sampled directly
    always_ff @(posedge clk_target or posedge rst_target) begin
        if (rst_target) begin
            target_state      <= TARGET_IDLE;
            acknowledge       <= 1'b0;
            target_valid      <= 1'b0;
            target_write      <= 1'b0;
            target_address    <= '0;
            target_write_data <= '0;
            answer_data       <= '0;
            answer_status     <= STATUS_OK;
        end else begin
            case (target_state)
                TARGET_IDLE: begin
                    if (request_target && armed) begin
                        target_valid      <= 1'b1;
                        target_write      <= bus_write;
                        target_address    <= bus_address;
                        target_write_data <= bus_write_data;
                        target_state      <= TARGET_BUSY;
                    end
                end

                TARGET_BUSY: begin
                    if (target_ready) begin
                        target_valid  <= 1'b0;
                        answer_data   <= target_read_data;
                        answer_status <= target_status;
                        target_state  <= TARGET_ANSWER;
                    end
                end

                // Raise the acknowledge one clock after the answer settles
                TARGET_ANSWER: begin
                    acknowledge  <= 1'b1;
                    target_state <= TARGET_RELEASE;
                end

                TARGET_RELEASE: begin
                    if (!request_target) begin
                        acknowledge  <= 1'b0;
                        target_state <= TARGET_IDLE;
                    end
                end

                default: target_state <= TARGET_IDLE;
            endcase
        end
    end

`ifndef SYNTHESIS
    // Check the handshake on the sys side
    logic                    last_pending;
    logic                    last_request;
    logic                    last_raise_allowed;
    logic                    last_bus_write;
    logic [ADDRESS_BITS-1:0] last_bus_address;
    logic [31:0]             last_bus_write_data;

    always @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            last_pending       <= 1'b0;
            last_request       <= 1'b0;
            last_raise_allowed <= 1'b0;
        end else begin
            if (last_pending)
                assert (bus_valid && bus_write == last_bus_write && bus_address == last_bus_address
                        && bus_write_data == last_bus_write_data)
                    else $error("bus_bridge: master changed an access before ready");
            // The raise decision takes the flags before its edge, so they are registered at that edge
            if (request && !last_request)
                assert (last_raise_allowed)
                    else $error("bus_bridge: request raised while the target is not idle");
            last_pending       <= pending;
            last_request       <= request;
            last_raise_allowed <= !target_in_reset && !acknowledge_sys && idle_sys;
        end
        last_bus_write       <= bus_write;
        last_bus_address     <= bus_address;
        last_bus_write_data  <= bus_write_data;
    end

    // Check the handshake on the target side
    logic        last_target_valid;
    logic        last_target_busy;
    logic        last_start_allowed;
    logic        last_acknowledge;
    logic [31:0] last_answer_data;
    logic [2:0]  last_answer_status;

    always @(posedge clk_target or posedge rst_target) begin
        if (rst_target) begin
            last_target_valid  <= 1'b0;
            last_target_busy   <= 1'b0;
            last_start_allowed <= 1'b0;
            last_acknowledge   <= 1'b0;
        end else begin
            if (last_target_valid)
                assert (target_valid) else $error("bus_bridge: target access dropped before ready");
            if (last_acknowledge && acknowledge)
                assert (answer_data == last_answer_data && answer_status == last_answer_status)
                    else $error("bus_bridge: answer changed while acknowledge is high");
            if (target_valid && !last_target_busy)
                assert (last_start_allowed) else $error("bus_bridge: access started without an armed request");
            last_target_valid  <= target_valid && !target_ready;
            last_target_busy   <= target_valid;
            last_start_allowed <= armed && request_target && target_state == TARGET_IDLE;
            last_acknowledge   <= acknowledge;
        end
        last_answer_data   <= answer_data;
        last_answer_status <= answer_status;
    end
`endif

endmodule
