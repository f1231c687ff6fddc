// Read-out fetch port, sys to sdram

module readout_port (
    input  logic        clk_sys,
    input  logic        rst_sys,
    input  logic        readout_fetch_valid,
    input  logic [23:0] readout_fetch_address,
    input  logic [8:0]  readout_fetch_count,
    input  logic        readout_fetch_half,
    output logic        readout_fetch_done,
    output logic [2:0]  readout_fetch_status,
    input  logic [8:0]  readout_buffer_address,
    output logic [31:0] readout_buffer_data,

    input  logic        clk_sdram,
    input  logic        rst_sdram,
    output logic        fetch_start,
    output logic [23:0] fetch_address,
    output logic [8:0]  fetch_count,
    output logic        fetch_half,
    input  logic        fetch_finish,
    input  logic [2:0]  fetch_result,
    input  logic        buffer_write,
    input  logic [8:0]  buffer_write_address,
    input  logic [31:0] buffer_write_data
);

    localparam logic [2:0] FETCH_NOT_READY = 3'd4;

    // Block RAM, 512 x 32, two halves of 256 words
    logic [31:0] buffer [0:511];

    always_ff @(posedge clk_sdram) begin
        if (buffer_write)
            buffer[buffer_write_address] <= buffer_write_data;
    end

    always_ff @(posedge clk_sys) begin
        readout_buffer_data <= buffer[readout_buffer_address];
    end

    // ------------------------------------------------------------------
    // Sys side
    // ------------------------------------------------------------------

    logic sdram_reset_caught;
    logic sdram_in_reset;
    logic idle_sys;
    logic acknowledge_sys;
    logic request;
    logic waiting;

    // Sdram side, declared here because each side reads the other's registers
    logic       sys_reset_sdram;
    logic       handshake_reset;
    logic       request_sdram;
    logic       armed;
    logic       idle;
    logic       acknowledge;
    logic [2:0] answer;

    // Catch even a short sdram reset, then synchronize it into sys
    reset_sync sdram_reset_catch (
        .clock     (clk_sys),
        .reset_in  (rst_sdram),
        .reset_out (sdram_reset_caught)
    );

    sync_bit sdram_reset_sync (
        .clock    (clk_sys),
        .reset    (rst_sys),
        .data_in  (sdram_reset_caught),
        .data_out (sdram_in_reset)
    );

    sync_bit idle_sync (
        .clock    (clk_sys),
        .reset    (rst_sys),
        .data_in  (idle),
        .data_out (idle_sys)
    );

    sync_bit acknowledge_sync (
        .clock    (clk_sys),
        .reset    (rst_sys),
        .data_in  (acknowledge),
        .data_out (acknowledge_sys)
    );

    // Raise the request once the sdram side is idle, and end the fetch on its answer or reset
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            waiting              <= 1'b0;
            request              <= 1'b0;
            readout_fetch_done   <= 1'b0;
            readout_fetch_status <= '0;
        end else begin
            readout_fetch_done <= 1'b0;

            if (!request) begin
                if ((readout_fetch_valid || waiting) && sdram_in_reset) begin
                    waiting              <= 1'b0;
                    readout_fetch_done   <= 1'b1;
                    readout_fetch_status <= FETCH_NOT_READY;
                end else if ((readout_fetch_valid || waiting) && idle_sys && !acknowledge_sys) begin
                    waiting <= 1'b0;
                    request <= 1'b1;
                end else if (readout_fetch_valid) begin
                    waiting <= 1'b1;
                end
            end else if (sdram_in_reset) begin
                request              <= 1'b0;
                readout_fetch_done   <= 1'b1;
                readout_fetch_status <= FETCH_NOT_READY;
            end else if (acknowledge_sys) begin
                request              <= 1'b0;
                readout_fetch_done   <= 1'b1;
                readout_fetch_status <= answer;
            end
        end
    end

    // ------------------------------------------------------------------
    // Sdram side
    // ------------------------------------------------------------------

    // A sys reset can cut a request short after the sdram side has caught it, so it also clears
    // the request synchronizer and the arming, and the request must be seen low again
    reset_sync sys_reset_catch (
        .clock     (clk_sdram),
        .reset_in  (rst_sys),
        .reset_out (sys_reset_sdram)
    );

    assign handshake_reset = rst_sdram | sys_reset_sdram;

    // Start from a raised request so that one left over from before a reset is never taken
    sync_bit #(.RESET_VALUE(1'b1)) request_sync (
        .clock    (clk_sdram),
        .reset    (handshake_reset),
        .data_in  (request),
        .data_out (request_sdram)
    );

    typedef enum logic [1:0] {
        PORT_IDLE,
        PORT_BUSY,
        PORT_ANSWER,
        PORT_RELEASE
    } port_state_t;

    port_state_t port_state;

    always_ff @(posedge clk_sdram or posedge handshake_reset) begin
        if (handshake_reset) begin
            armed <= 1'b0;
            idle  <= 1'b0;
        end else if (port_state == PORT_IDLE && !request_sdram) begin
            armed <= 1'b1;
            idle  <= 1'b1;
        end else if (port_state == PORT_IDLE && armed) begin
            idle  <= 1'b0;
        end
    end

    // The sys side holds address, count and half from the request until done, which the checks
    // below confirm, so they are stable whenever the synchronized request is seen
    always_ff @(posedge clk_sdram or posedge rst_sdram) begin
        if (rst_sdram) begin
            port_state    <= PORT_IDLE;
            acknowledge   <= 1'b0;
            answer        <= '0;
            fetch_start   <= 1'b0;
            fetch_address <= '0;
            fetch_count   <= '0;
            fetch_half    <= 1'b0;
        end else begin
            fetch_start <= 1'b0;

            case (port_state)
                PORT_IDLE: begin
                    if (request_sdram && armed) begin
                        fetch_start   <= 1'b1;
                        fetch_address <= readout_fetch_address;
                        fetch_count   <= readout_fetch_count;
                        fetch_half    <= readout_fetch_half;
                        port_state    <= PORT_BUSY;
                    end
                end

                PORT_BUSY: begin
                    if (fetch_finish) begin
                        answer     <= fetch_result;
                        port_state <= PORT_ANSWER;
                    end
                end

                // Raise the acknowledge one clock after the answer settles
                PORT_ANSWER: begin
                    acknowledge <= 1'b1;
                    port_state  <= PORT_RELEASE;
                end

                PORT_RELEASE: begin
                    if (!request_sdram) begin
                        acknowledge <= 1'b0;
                        port_state  <= PORT_IDLE;
                    end
                end

                default: port_state <= PORT_IDLE;
            endcase
        end
    end

`ifndef SYNTHESIS
    // Check the fetch fields and the handshake on the sys side
    logic        last_busy;
    logic        last_request;
    logic        last_raise_allowed;
    logic [23:0] last_address;
    logic [8:0]  last_count;
    logic        last_half;

    always @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            last_busy          <= 1'b0;
            last_request       <= 1'b0;
            last_raise_allowed <= 1'b0;
        end else begin
            if (last_busy)
                assert (readout_fetch_address == last_address && readout_fetch_count == last_count
                        && readout_fetch_half == last_half)
                    else $error("readout_port: fetch fields changed before done");
            if (readout_fetch_valid)
                assert (!last_busy && !waiting && !request && readout_fetch_count != 9'd0
                        && readout_fetch_count <= 9'd256)
                    else $error("readout_port: fetch started while one is outstanding or with count %0d",
                                readout_fetch_count);
            // The raise decision takes the flags before its edge, so they are registered at that edge
            if (request && !last_request)
                assert (last_raise_allowed)
                    else $error("readout_port: request raised while the sdram side is not idle");
            last_busy          <= (readout_fetch_valid || waiting || request) && !readout_fetch_done;
            last_request       <= request;
            last_raise_allowed <= !sdram_in_reset && idle_sys && !acknowledge_sys;
        end
        last_address <= readout_fetch_address;
        last_count   <= readout_fetch_count;
        last_half    <= readout_fetch_half;
    end

    // Check the sdram side
    always @(posedge clk_sdram) begin
        if (!rst_sdram && fetch_finish)
            assert (port_state == PORT_BUSY) else $error("readout_port: fetch finished without a start");
    end
`endif

endmodule
