// Measurement record queue and datagram source

module measurement_queue #(
    parameter int ESTIMATORS = 4
) (
    input  logic                    clk_sys,
    input  logic                    rst_sys,

    input  logic [ESTIMATORS-1:0]    record_valid,
    input  logic [ESTIMATORS*32-1:0] record_word,
    output logic [ESTIMATORS-1:0]    record_read,

    input  logic                    stream_enable,
    output logic [31:0]             measurement_drops,
    output logic [31:0]             measurement_frames,

    output logic                    tx_request,
    input  logic                    tx_done,
    input  logic [10:0]             payload_address,
    input  logic                    payload_active,
    output logic [7:0]              payload_byte
);

    localparam int SLOTS = 4;

    // A copy takes eleven clocks: the reader beside the estimator gives record word k in copy clock
    // k + 2, for the nine words of a record
    localparam logic [3:0] FIRST_WORD_CLOCK = 4'd2;
    localparam logic [3:0] LAST_COPY_CLOCK  = 4'd10;

    // Each estimator's FIFO is its own held record plus its slots in the ring
    logic [ESTIMATORS-1:0]      pending;
    logic [2:0]                 ring_count [0:ESTIMATORS-1];
    logic [1:0]                 write_slot [0:ESTIMATORS-1];
    logic [1:0]                 read_slot [0:ESTIMATORS-1];
    logic [ESTIMATORS-1:0]      accept;
    logic [ESTIMATORS-1:0]      drop;
    logic [2:0]                 drop_count;
    logic [2:0]                 drops_held;
    logic [32:0]                drops_sum;

    logic                       copying;
    logic [1:0]                 copy_source;
    logic [3:0]                 copy_word;
    logic [1:0]                 copy_choice;
    logic                       copy_ready;
    logic                       copy_start;
    logic [ESTIMATORS-1:0]      copy_lane;
    logic [31:0]                copy_data;
    logic                       copy_finished;

    logic                       sending;
    logic [1:0]                 send_source;
    logic [1:0]                 send_slot;
    logic [1:0]                 next_source;
    logic                       pop;
    logic [1:0]                 pop_source;
    logic [ESTIMATORS-1:0]      release_slot;
    logic                       any_waiting;
    logic [1:0]                 waiting_choice;
    logic                       waiting_held;
    logic [1:0]                 choice_held;
    logic                       choice_ready;
    logic [15:0]                frame_drops;

    // Take a record unless its FIFO is full
    always_comb begin
        for (int estimator = 0; estimator < ESTIMATORS; estimator++) begin
            accept[estimator] = record_valid[estimator] && !pending[estimator]
                                && ring_count[estimator] < 3'(SLOTS);
            drop[estimator]   = record_valid[estimator] && !accept[estimator];
        end
    end

    always_comb begin
        drop_count = '0;
        for (int estimator = 0; estimator < ESTIMATORS; estimator++)
            drop_count = drop_count + {2'b00, drop[estimator]};
    end

    assign drops_sum = {1'b0, measurement_drops} + {30'd0, drops_held};

    // Pick the lowest pending estimator to copy
    always_comb begin
        copy_choice = '0;
        copy_ready  = 1'b0;
        for (int estimator = ESTIMATORS - 1; estimator >= 0; estimator--) begin
            if (pending[estimator]) begin
                copy_choice = estimator[1:0];
                copy_ready  = 1'b1;
            end
        end
    end

    assign copy_start = !copying && copy_ready;

    // Start the chosen estimator's record reader and hold a one-hot select of its word lane.
    // Each reader sits beside its estimator and reads the record from the estimator's outputs,
    // so an estimator must hold its record for 48 clocks after the strobe (four copies of twelve
    // clocks, each eleven copy clocks and a clock to start). The estimator holds it until it loads
    // the next channel's window, about 2,180 clocks later, and checks the 48 clocks in simulation.
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            record_read <= '0;
            copy_lane   <= '0;
        end else begin
            for (int estimator = 0; estimator < ESTIMATORS; estimator++)
                record_read[estimator] <= copy_start && copy_choice == estimator[1:0];
            if (copy_start)
                for (int estimator = 0; estimator < ESTIMATORS; estimator++)
                    copy_lane[estimator] <= copy_choice == estimator[1:0];
        end
    end

    // Take each reader's word into a register of its own, cleared outside its lane's copy
    // The lane select drove an AND-OR of the four words into the ring word, which came within
    // 0.8 ns in the image. Now the far reader's route ends at a flip-flop, the select is a clear of
    // that flip-flop, and the ring word is the OR of four local words, a clock later.
    logic [31:0] lane_word [0:ESTIMATORS-1];
    logic        lane_write;
    logic [7:0]  lane_address;

    always_ff @(posedge clk_sys) begin
        for (int estimator = 0; estimator < ESTIMATORS; estimator++)
            lane_word[estimator] <= copy_lane[estimator] ? record_word[estimator*32 +: 32] : '0;
    end

    always_comb begin
        copy_data = '0;
        for (int estimator = 0; estimator < ESTIMATORS; estimator++)
            copy_data = copy_data | lane_word[estimator];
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

    // Free each estimator's slot from its own count, without the selected count of the choice
    always_comb begin
        for (int estimator = 0; estimator < ESTIMATORS; estimator++)
            release_slot[estimator] = (sending && tx_done && send_source == estimator[1:0])
                                      || (!sending && !stream_enable && waiting_held
                                          && choice_held == estimator[1:0] && ring_count[estimator] != 3'd0);
    end

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            pending            <= '0;
            copying            <= 1'b0;
            copy_source        <= '0;
            copy_word          <= '0;
            copy_finished      <= 1'b0;
            sending            <= 1'b0;
            send_source        <= '0;
            send_slot          <= '0;
            next_source        <= '0;
            waiting_held       <= 1'b0;
            choice_held        <= '0;
            frame_drops        <= '0;
            drops_held         <= '0;
            measurement_drops  <= '0;
            measurement_frames <= '0;
            for (int estimator = 0; estimator < ESTIMATORS; estimator++) begin
                ring_count[estimator] <= '0;
                write_slot[estimator] <= '0;
                read_slot[estimator]  <= '0;
            end
        end else begin
            // Count drops a clock after they happen, saturating. The delay keeps the strobes and
            // the FIFO state out of the counter's carry chain.
            drops_held        <= drop_count;
            measurement_drops <= drops_sum[32] ? 32'hFFFF_FFFF : drops_sum[31:0];

            pending <= pending | accept;

            // Flag the last clock of a copy a clock ahead
            copy_finished <= copying && copy_word == LAST_COPY_CLOCK - 4'd1;

            if (copy_start) begin
                copying     <= 1'b1;
                copy_source <= copy_choice;
                copy_word   <= '0;
            end else if (copying) begin
                copy_word <= copy_word + 4'd1;
                if (copy_finished) begin
                    copying                 <= 1'b0;
                    pending[copy_source]    <= 1'b0;
                    write_slot[copy_source] <= write_slot[copy_source] + 2'd1;
                end
            end

            for (int estimator = 0; estimator < ESTIMATORS; estimator++) begin
                ring_count[estimator] <= ring_count[estimator]
                                         + {2'b00, copy_finished && copy_source == estimator[1:0]}
                                         - {2'b00, release_slot[estimator]};
                if (release_slot[estimator])
                    read_slot[estimator] <= read_slot[estimator] + 2'd1;
            end

            waiting_held <= any_waiting;
            choice_held  <= waiting_choice;

            if (pop) begin
                next_source  <= pop_source + 2'd1;
                waiting_held <= 1'b0;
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
                measurement_frames <= measurement_frames + 32'd1;
            end
        end
    end

    assign tx_request = sending;

    // Read the datagram payload three clocks after the address
    logic [31:0] ring_data_held;
    logic [10:0] address_held;
    logic [1:0]  lane_held;
    logic        header_held;
    logic [7:0]  header_byte;
    logic [3:0]  payload_word;
    logic        ring_write;
    logic [7:0]  ring_address;
    logic [31:0] ring_word;

    // Register the word on its way into the ring, behind the lane register.
    // The record is counted two clocks before its last word is written, which is safe because
    // the framer reads a payload no sooner than twenty clocks after the request.
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            lane_write   <= 1'b0;
            lane_address <= '0;
            ring_write   <= 1'b0;
            ring_address <= '0;
            ring_word    <= '0;
        end else begin
            lane_write   <= copying && copy_word >= FIRST_WORD_CLOCK;
            lane_address <= {copy_source, write_slot[copy_source], copy_word - FIRST_WORD_CLOCK};
            ring_write   <= lane_write;
            ring_address <= lane_address;
            ring_word    <= copy_data;
        end
    end

    assign payload_word = 4'((payload_address - 11'd8) >> 2);

    net_ram #(
        .DATA_BITS    (32),
        .ADDRESS_BITS (8)
    ) ring (
        .clk_write     (clk_sys),
        .write_enable  (ring_write),
        .write_address (ring_address),
        .write_data    (ring_word),
        .clk_read      (clk_sys),
        .read_address  ({send_source, send_slot, payload_word}),
        .read_data     (ring_data_held)
    );

    // Pick the header byte a clock ahead, so only the lane select follows the RAM.
    // The frame sequence number is the low half of the frame count.
    always_ff @(posedge clk_sys) begin
        address_held <= payload_address;
        lane_held    <= address_held[1:0];
        header_held  <= address_held[10:3] == 8'd0;
        case (address_held[2:0])
            3'd0:    header_byte <= 8'h4D;
            3'd1:    header_byte <= 8'h53;
            3'd2:    header_byte <= measurement_frames[15:8];
            3'd3:    header_byte <= measurement_frames[7:0];
            3'd4:    header_byte <= frame_drops[15:8];
            3'd5:    header_byte <= frame_drops[7:0];
            default: header_byte <= 8'h00;
        endcase

        if (header_held) begin
            payload_byte <= header_byte;
        end else begin
            case (lane_held)
                2'd0:    payload_byte <= ring_data_held[31:24];
                2'd1:    payload_byte <= ring_data_held[23:16];
                2'd2:    payload_byte <= ring_data_held[15:8];
                default: payload_byte <= ring_data_held[7:0];
            endcase
        end
    end

`ifndef SYNTHESIS
    // Check the FIFO bookkeeping and that no record comes while the one before it is still
    // being copied. The hold of the record during its copy is checked by the estimator.
    always @(posedge clk_sys or posedge rst_sys) begin
        if (!rst_sys) begin
            assert (copy_finished == (copying && copy_word == LAST_COPY_CLOCK))
                else $error("measurement_queue: copy end flag out of step");
            assert (!copying || copy_lane == ESTIMATORS'(1) << copy_source)
                else $error("measurement_queue: word lane differs from the copy source");
            assert (release_slot == (pop ? ESTIMATORS'(1) << pop_source : '0))
                else $error("measurement_queue: slot release differs from the pop");
            for (int estimator = 0; estimator < ESTIMATORS; estimator++) begin
                assert ({1'b0, ring_count[estimator]} + {3'd0, pending[estimator]} <= 4'(SLOTS))
                    else $error("measurement_queue: estimator %0d holds more than %0d records", estimator, SLOTS);
                assert (!(record_valid[estimator] && pending[estimator]
                          && {1'b0, ring_count[estimator]} + 4'd1 < 4'(SLOTS)))
                    else $error("measurement_queue: estimator %0d sent a record while its last one was copied",
                                estimator);
            end
        end
    end
`endif

endmodule
