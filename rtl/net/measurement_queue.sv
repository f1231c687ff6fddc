// Measurement record queue and datagram source

module measurement_queue #(
    parameter int ESTIMATORS = 4
) (
    input  logic                    clk_sys,
    input  logic                    rst_sys,

    input  logic [ESTIMATORS-1:0]   record_valid,
    input  logic [ESTIMATORS*256-1:0] record_data,

    input  logic                    stream_enable,
    output logic [31:0]             measurement_drops,
    output logic [31:0]             measurement_frames,

    output logic                    tx_request,
    input  logic                    tx_done,
    input  logic [10:0]             payload_address,
    input  logic                    payload_active,
    output logic [7:0]              payload_byte
);

    localparam int SLOTS         = 4;

    // Each estimator's FIFO is its staging register plus its slots in the ring
    logic [255:0]               staging [0:ESTIMATORS-1];
    logic [ESTIMATORS-1:0]      staging_full;
    logic [2:0]                 ring_count [0:ESTIMATORS-1];
    logic [1:0]                 write_slot [0:ESTIMATORS-1];
    logic [1:0]                 read_slot [0:ESTIMATORS-1];
    logic [ESTIMATORS-1:0]      accept;
    logic [ESTIMATORS-1:0]      drop;
    logic [2:0]                 drop_count;


    logic                       copying;
    logic [1:0]                 copy_source;
    logic [2:0]                 copy_word;
    logic [1:0]                 copy_choice;
    logic                       copy_ready;
    logic [31:0]                copy_data;
    logic                       copy_finished;

    logic                       sending;
    logic [1:0]                 send_source;
    logic [1:0]                 send_slot;
    logic [1:0]                 next_source;
    logic                       pop;
    logic [1:0]                 pop_source;
    logic                       any_waiting;
    logic [1:0]                 waiting_choice;
    logic                       waiting_held;
    logic [1:0]                 choice_held;
    logic                       choice_ready;
    logic [15:0]                frame_sequence;
    logic [15:0]                frame_drops;

    // Take a record unless its FIFO is full
    always_comb begin
        for (int estimator = 0; estimator < ESTIMATORS; estimator++) begin
            accept[estimator] = record_valid[estimator] && !staging_full[estimator]
                                && ring_count[estimator] < 3'(SLOTS);
            drop[estimator]   = record_valid[estimator] && !accept[estimator];
        end
    end

    always_comb begin
        drop_count = '0;
        for (int estimator = 0; estimator < ESTIMATORS; estimator++)
            drop_count = drop_count + {2'b00, drop[estimator]};
    end

    always_ff @(posedge clk_sys) begin
        for (int estimator = 0; estimator < ESTIMATORS; estimator++)
            if (accept[estimator])
                staging[estimator] <= record_data[estimator*256 +: 256];
    end

    // Copy staged records into the ring one word per clock
    always_comb begin
        copy_choice = '0;
        copy_ready  = 1'b0;
        for (int estimator = ESTIMATORS - 1; estimator >= 0; estimator--) begin
            if (staging_full[estimator]) begin
                copy_choice = estimator[1:0];
                copy_ready  = 1'b1;
            end
        end
    end

    // Select the word to copy in each staging register, then the estimator
    logic [31:0] staged_word [0:ESTIMATORS-1];
    logic [2:0]  copy_lane;

    assign copy_lane     = 3'd7 - copy_word;
    assign copy_finished = copying && copy_word == 3'd7;

    always_comb begin
        for (int estimator = 0; estimator < ESTIMATORS; estimator++)
            staged_word[estimator] = staging[estimator][copy_lane*32 +: 32];
        copy_data = staged_word[copy_source];
    end


    // Pick the next estimator with a record, round robin
    always_comb begin
        any_waiting    = 1'b0;
        waiting_choice = next_source;
        for (int step = ESTIMATORS - 1; step >= 0; step--) begin
            if (ring_count[2'(next_source + step[1:0])] != 3'd0) begin
                any_waiting    = 1'b1;
                waiting_choice = 2'(next_source + step[1:0]);
            end
        end
    end

    // Use the choice of the last clock, checked against the current count
    assign choice_ready = waiting_held && ring_count[choice_held] != 3'd0;

    // Discard at once while the stream is off, otherwise free the slot when the frame has gone
    assign pop        = (!sending && choice_ready && !stream_enable) || (sending && tx_done);
    assign pop_source = sending ? send_source : choice_held;

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            staging_full       <= '0;
            copying            <= 1'b0;
            copy_source        <= '0;
            copy_word          <= '0;
            sending            <= 1'b0;
            send_source        <= '0;
            send_slot          <= '0;
            next_source        <= '0;
            waiting_held       <= 1'b0;
            choice_held        <= '0;
            frame_sequence     <= '0;
            frame_drops        <= '0;
            measurement_drops  <= '0;
            measurement_frames <= '0;
            for (int estimator = 0; estimator < ESTIMATORS; estimator++) begin
                ring_count[estimator] <= '0;
                write_slot[estimator] <= '0;
                read_slot[estimator]  <= '0;
            end
        end else begin
            // Count drops, saturating
            if ({1'b0, measurement_drops} + {30'd0, drop_count} > 33'hFFFF_FFFF)
                measurement_drops <= 32'hFFFF_FFFF;
            else
                measurement_drops <= measurement_drops + {29'd0, drop_count};

            staging_full <= staging_full | accept;

            if (!copying && copy_ready) begin
                copying     <= 1'b1;
                copy_source <= copy_choice;
                copy_word   <= '0;
            end else if (copying) begin
                copy_word <= copy_word + 3'd1;
                if (copy_finished) begin
                    copying                   <= 1'b0;
                    staging_full[copy_source] <= 1'b0;
                    write_slot[copy_source]   <= write_slot[copy_source] + 2'd1;
                end
            end

            for (int estimator = 0; estimator < ESTIMATORS; estimator++) begin
                ring_count[estimator] <= ring_count[estimator]
                                         + {2'b00, copy_finished && copy_source == estimator[1:0]}
                                         - {2'b00, pop && pop_source == estimator[1:0]};
            end

            waiting_held <= any_waiting;
            choice_held  <= waiting_choice;

            if (pop) begin
                read_slot[pop_source] <= read_slot[pop_source] + 2'd1;
                next_source           <= pop_source + 2'd1;
                waiting_held          <= 1'b0;
            end

            // Start a datagram
            if (!sending && choice_ready && stream_enable) begin
                sending     <= 1'b1;
                send_source <= choice_held;
                send_slot   <= read_slot[choice_held];
            end

            // Take the drop count as the datagram starts to leave
            if (payload_active && payload_address == 11'd0)
                frame_drops <= measurement_drops[15:0];

            if (sending && tx_done) begin
                sending            <= 1'b0;
                frame_sequence     <= frame_sequence + 16'd1;
                measurement_frames <= measurement_frames + 32'd1;
            end
        end
    end

    assign tx_request = sending;

    // Read the datagram payload three clocks after the address
    logic [31:0] ring_data_held;
    logic [10:0] address_held;
    logic [10:0] address_held_twice;
    logic [2:0]  record_word;
    logic        ring_write;
    logic [6:0]  ring_address;
    logic [31:0] ring_word;

    // Register the word on its way into the ring, the staging registers are spread wide.
    // The record is counted a clock before its last word is written, which is safe because
    // the framer reads a payload no sooner than twenty clocks after the request.
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            ring_write   <= 1'b0;
            ring_address <= '0;
            ring_word    <= '0;
        end else begin
            ring_write   <= copying;
            ring_address <= {copy_source, write_slot[copy_source], copy_word};
            ring_word    <= copy_data;
        end
    end

    assign record_word = 3'((payload_address - 11'd8) >> 2);

    net_ram #(
        .DATA_BITS    (32),
        .ADDRESS_BITS (7)
    ) ring (
        .clk_write     (clk_sys),
        .write_enable  (ring_write),
        .write_address (ring_address),
        .write_data    (ring_word),
        .clk_read      (clk_sys),
        .read_address  ({send_source, send_slot, record_word}),
        .read_data     (ring_data_held)
    );

    always_ff @(posedge clk_sys) begin
        address_held       <= payload_address;
        address_held_twice <= address_held;
        case (address_held_twice)
            11'd0:   payload_byte <= 8'h4D;
            11'd1:   payload_byte <= 8'h53;
            11'd2:   payload_byte <= frame_sequence[15:8];
            11'd3:   payload_byte <= frame_sequence[7:0];
            11'd4:   payload_byte <= frame_drops[15:8];
            11'd5:   payload_byte <= frame_drops[7:0];
            11'd6:   payload_byte <= 8'h00;
            11'd7:   payload_byte <= 8'h00;
            default: begin
                case (address_held_twice[1:0])
                    2'd0:    payload_byte <= ring_data_held[31:24];
                    2'd1:    payload_byte <= ring_data_held[23:16];
                    2'd2:    payload_byte <= ring_data_held[15:8];
                    default: payload_byte <= ring_data_held[7:0];
                endcase
            end
        endcase
    end

`ifndef SYNTHESIS
    // Check the FIFO bookkeeping, and flag a record lost only because the one before it is still
    // being copied, which needs two records of one estimator within about 40 clocks
    always @(posedge clk_sys or posedge rst_sys) begin
        if (!rst_sys) begin
            for (int estimator = 0; estimator < ESTIMATORS; estimator++) begin
                assert ({1'b0, ring_count[estimator]} + {3'd0, staging_full[estimator]} <= 4'(SLOTS))
                    else $error("measurement_queue: estimator %0d holds more than %0d records", estimator, SLOTS);
                assert (!(record_valid[estimator] && staging_full[estimator]
                          && {1'b0, ring_count[estimator]} + 4'd1 < 4'(SLOTS)))
                    else $error("measurement_queue: estimator %0d sent a record while its last one was copied",
                                estimator);
            end
        end
    end
`endif

endmodule
