// Register service with sessions and replay

module register_service
    import net_pkg::*;
(
    input  logic        clk_sys,
    input  logic        rst_sys,

    input  logic        request_write,
    input  logic [4:0]  request_word,
    input  logic [31:0] request_data,
    input  logic        request_valid,
    input  logic [31:0] reply_ip,
    input  logic [15:0] reply_port,
    input  logic [10:0] request_length,
    input  logic [7:0]  request_operation,
    input  logic [7:0]  request_count,
    input  logic [31:0] request_session,
    input  logic [31:0] request_sequence,
    input  logic [31:0] request_address,
    output logic        request_busy,

    output logic        bus_valid,
    output logic        bus_write,
    output logic [31:0] bus_address,
    output logic [11:2] decode_address,
    output logic [31:0] bus_write_data,
    input  logic        bus_ready,
    input  logic [31:0] bus_read_data,
    input  logic [2:0]  bus_status,

    output logic        tx_request,
    output logic [10:0] tx_length,
    input  logic        tx_done,
    input  logic [10:0] payload_address,
    input  logic        payload_active,
    output logic [7:0]  payload_byte
);

    localparam logic [7:0] OPERATION_OPEN  = 8'd1;
    localparam logic [7:0] OPERATION_READ  = 8'd2;
    localparam logic [7:0] OPERATION_WRITE = 8'd3;

    typedef enum logic [3:0] {
        IDLE,
        CLASSIFY,
        DECIDE,
        FETCH,
        FETCH_WAIT,
        ACCESS,
        RESULT,
        STORE,
        RESPOND
    } state_t;

    // Kinds of response, all but the stored one built from the request
    typedef enum logic [1:0] {
        ANSWER_STORED,
        ANSWER_OPEN,
        ANSWER_REFUSED,
        ANSWER_SEQUENCE
    } answer_t;

    state_t      state;
    answer_t     answer;
    logic [2:0]  answer_status;
    logic        well_formed;

    // Comparisons registered every clock, and the decision registered in CLASSIFY as one flag per
    // outcome, so that every enable of DECIDE is the state and one flag
    logic        ip_match;
    logic        port_match;
    logic        nonce_equal;
    logic        host_match;
    logic        nonce_match;
    logic        session_match;
    logic        sequence_next;
    logic        sequence_last;
    logic        is_write;
    logic        decide_malformed;
    logic        decide_open;
    logic        decide_new_session;
    logic        decide_bad_session;
    logic        decide_execute;
    logic        decide_replay;
    logic        decide_bad_sequence;

    // Session entry, emptied by reset
    logic        session_open;
    logic [31:0] session_ip;
    logic [15:0] session_port;
    logic [31:0] session_nonce;
    logic [31:0] session_number;
    logic [31:0] last_sequence;
    logic [31:0] next_sequence;
    logic [31:0] session_sum;
    logic        opened;
    logic [31:0] fresh_session;
    logic        fresh_zero;
    logic        fresh_repeat;
    logic [31:0] number_before;

    // Stored response of the last executed request
    logic        stored_write;
    logic [2:0]  stored_status;
    logic [31:0] stored_address;
    logic [5:0]  stored_words;

    // Burst execution
    logic [5:0]  word;
    logic        last_word;
    logic [31:0] result_data;
    logic [2:0]  result_status;
    logic [31:0] write_word;

    net_ram #(
        .DATA_BITS    (32),
        .ADDRESS_BITS (5)
    ) request_buffer (
        .clk_write     (clk_sys),
        .write_enable  (request_write),
        .write_address (request_word),
        .write_data    (request_data),
        .clk_read      (clk_sys),
        .read_address  (word[4:0]),
        .read_data     (write_word)
    );

    // Drive the write data straight from the RAM's output register. It holds still through
    // ACCESS, because the word address changes only in RESULT.
    assign bus_write_data = write_word;

    // Load the bus answer every clock, it is used only on the clock after ready
    always_ff @(posedge clk_sys) begin
        result_data   <= bus_read_data;
        result_status <= bus_status;
    end

    logic [31:0] buffer_data_held;
    logic [4:0]  buffer_word;

    net_ram #(
        .DATA_BITS    (32),
        .ADDRESS_BITS (5)
    ) response_buffer (
        .clk_write     (clk_sys),
        .write_enable  (state == RESULT && result_status == net_pkg::STATUS_OK && !stored_write),
        .write_address (word[4:0]),
        .write_data    (result_data),
        .clk_read      (clk_sys),
        .read_address  (buffer_word),
        .read_data     (buffer_data_held)
    );

    // Check the operation, count and length, and compare the request with the session. Each part is
    // compared every clock, so it is ready in CLASSIFY: the length arrives with the request, and the
    // other fields long before it. The session changes only in DECIDE and STORE, many clocks before
    // the next request.
    logic [10:0] write_length;
    logic        operation_open;
    logic        operation_read;
    logic        operation_write;
    logic        count_zero;
    logic        count_in_range;
    logic        length_header;
    logic        length_write;

    always_ff @(posedge clk_sys) begin
        ip_match        <= session_ip == reply_ip;
        port_match      <= session_port == reply_port;
        nonce_equal     <= session_nonce == request_address;
        session_match   <= session_number == request_session;
        sequence_next   <= request_sequence == next_sequence;
        sequence_last   <= request_sequence == last_sequence && last_sequence != 32'd0;
        write_length    <= 11'd16 + {1'b0, request_count, 2'b00};
        operation_open  <= request_operation == OPERATION_OPEN;
        operation_read  <= request_operation == OPERATION_READ;
        operation_write <= request_operation == OPERATION_WRITE;
        count_zero      <= request_count == 8'd0;
        count_in_range  <= request_count != 8'd0 && at_most(16'(request_count), 16'd32);
        length_header   <= request_length == 11'd16;
        length_write    <= request_length == write_length;
    end

    assign well_formed = (operation_open && count_zero && length_header)
                         || (operation_read && count_in_range && length_header)
                         || (operation_write && count_in_range && length_write);

    assign host_match  = session_open && ip_match && port_match;
    assign nonce_match = host_match && nonce_equal;

    // Never hand out zero or the number of the session being replaced. The sum is compared in
    // CLASSIFY, where no open is counted, so it is exactly one higher in DECIDE. The number
    // changes only in DECIDE, so the number before it is ready by the next CLASSIFY.
    always_ff @(posedge clk_sys)
        number_before <= session_number - 32'd1;

    always_comb begin
        fresh_session = session_sum;
        if (fresh_zero || fresh_repeat)
            fresh_session = {session_number[31:1], ~session_number[0]} | 32'd2;
    end

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            state          <= IDLE;
            answer         <= ANSWER_STORED;
            answer_status  <= STATUS_OK;
            session_open   <= 1'b0;
            session_ip     <= '0;
            session_port   <= '0;
            session_nonce  <= '0;
            session_number <= '0;
            last_sequence  <= '0;
            next_sequence  <= 32'd1;
            is_write       <= 1'b0;
            decide_malformed    <= 1'b0;
            decide_open         <= 1'b0;
            decide_new_session  <= 1'b0;
            decide_bad_session  <= 1'b0;
            decide_execute      <= 1'b0;
            decide_replay       <= 1'b0;
            decide_bad_sequence <= 1'b0;
            session_sum    <= 32'hFFFF_FFFF;
            fresh_zero     <= 1'b0;
            fresh_repeat   <= 1'b0;
            opened         <= 1'b0;
            stored_write   <= 1'b0;
            stored_status  <= STATUS_OK;
            stored_address <= '0;
            stored_words   <= '0;
            word           <= '0;
            last_word      <= 1'b0;
            bus_valid      <= 1'b0;
            bus_write      <= 1'b0;
            bus_address    <= '0;
            tx_request     <= 1'b0;
        end else begin
            // Count clocks and opens in one sum, a clock behind the open
            session_sum   <= session_sum + {30'd0, opened, !opened};
            opened        <= 1'b0;
            next_sequence <= last_sequence + 32'd1;

            case (state)
                IDLE: begin
                    if (request_valid)
                        state <= CLASSIFY;
                end

                // Weigh the session and replay rule
                CLASSIFY: begin
                    is_write            <= operation_write;
                    decide_malformed    <= !well_formed;
                    decide_open         <= well_formed && operation_open;
                    decide_new_session  <= well_formed && operation_open && !nonce_match;
                    decide_bad_session  <= well_formed && !operation_open && !(host_match && session_match);
                    decide_execute      <= well_formed && !operation_open && host_match && session_match
                                           && sequence_next;
                    decide_replay       <= well_formed && !operation_open && host_match && session_match
                                           && !sequence_next && sequence_last;
                    decide_bad_sequence <= well_formed && !operation_open && host_match && session_match
                                           && !sequence_next && !sequence_last;
                    fresh_zero          <= session_sum == 32'hFFFF_FFFF;
                    fresh_repeat        <= session_sum == number_before;
                    state               <= DECIDE;
                end

                // Apply it
                DECIDE: begin
                    word  <= '0;
                    state <= RESPOND;
                    if (decide_malformed) begin
                        answer        <= ANSWER_REFUSED;
                        answer_status <= STATUS_BAD_REQUEST;
                    end
                    if (decide_open)
                        answer <= ANSWER_OPEN;
                    if (decide_new_session) begin
                        session_open   <= 1'b1;
                        session_ip     <= reply_ip;
                        session_port   <= reply_port;
                        session_nonce  <= request_address;
                        session_number <= fresh_session;
                        last_sequence  <= '0;
                        opened         <= 1'b1;
                    end
                    if (decide_bad_session) begin
                        answer        <= ANSWER_REFUSED;
                        answer_status <= STATUS_BAD_SESSION;
                    end
                    if (decide_execute) begin
                        answer       <= ANSWER_STORED;
                        stored_write <= is_write;
                        bus_address  <= request_address;
                        state        <= FETCH;
                    end
                    if (decide_replay)
                        answer <= ANSWER_STORED;
                    if (decide_bad_sequence) begin
                        answer        <= ANSWER_SEQUENCE;
                        answer_status <= STATUS_BAD_SEQUENCE;
                    end
                end

                // Run the burst one word at a time, stopping at the first failure
                // Wait out the two-clock read of the write data
                FETCH: begin
                    last_word <= word + 6'd1 == request_count[5:0];
                    state     <= FETCH_WAIT;
                end

                FETCH_WAIT: begin
                    state <= ACCESS;
                end

                ACCESS: begin
                    bus_write      <= stored_write;
                    if (bus_valid && bus_ready) begin
                        bus_valid <= 1'b0;
                        state     <= RESULT;
                    end else begin
                        bus_valid <= 1'b1;
                    end
                end

                // Act on the registered answer
                RESULT: begin
                    stored_status <= result_status;
                    if (result_status != STATUS_OK || last_word) begin
                        word  <= word + {5'd0, result_status == STATUS_OK};
                        state <= STORE;
                    end else begin
                        word        <= word + 6'd1;
                        bus_address <= bus_address + 32'd4;
                        state       <= FETCH;
                    end
                end

                // Keep the response for a repeated request
                STORE: begin
                    last_sequence  <= request_sequence;
                    stored_address <= request_address;
                    stored_words   <= stored_write ? 6'd0 : word;
                    state          <= RESPOND;
                end

                RESPOND: begin
                    tx_request <= 1'b1;
                    if (tx_done) begin
                        tx_request <= 1'b0;
                        state      <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    assign request_busy = state != IDLE;

    // Keep a copy of the address's word bits for the system registers' decode
    // The one address register reached that decode through up to 0.5 ns too much route in the image.
    // The copy is loaded on the same clocks, so the placer can put it beside the decode.
    (* keep *)
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys)
            decode_address <= '0;
        else if (state == DECIDE && decide_execute)
            decode_address <= request_address[11:2];
        else if (state == RESULT && result_status == STATUS_OK && !last_word)
            decode_address <= decode_address + 10'd1;
    end

    // Response fields
    logic [7:0]  operation_now;
    logic [2:0]  status_now;
    logic [31:0] session_now;
    logic [31:0] address_now;
    logic [10:0] length_now;
    logic [7:0]  response_operation;
    logic [2:0]  response_status;
    logic [31:0] response_session;
    logic [31:0] response_address;
    logic [31:0] data_word;

    always_comb begin
        operation_now = request_operation + 8'h80;
        status_now    = answer_status;
        session_now   = request_session;
        address_now   = request_address;
        length_now    = 11'd16;
        case (answer)
            ANSWER_STORED: begin
                operation_now = stored_write ? 8'h83 : 8'h82;
                status_now    = stored_status;
                address_now   = stored_address;
                length_now    = 11'd16 + {3'd0, stored_words, 2'b00};
            end
            ANSWER_OPEN: begin
                status_now  = STATUS_OK;
                session_now = session_number;
            end
            ANSWER_SEQUENCE: length_now = 11'd20;
            default: ;
        endcase
    end

    // Register the fields, which keeps the answer decode out of the byte selection. Every field
    // settles in the clock that enters RESPOND, so the copies are ready when the request rises.
    always_ff @(posedge clk_sys) begin
        response_operation <= operation_now;
        response_status    <= status_now;
        response_session   <= session_now;
        response_address   <= address_now;
        tx_length          <= length_now;
    end

    // Pick the header word, then its byte, ahead of the data words, which are read three clocks
    // after the address. The request fields hold still while the response leaves, because the parser opens them
    // only to a request that has waited at its park point for the last reply to go.
    logic [1:0]  offset_held;
    logic [1:0]  lane_held;
    logic [1:0]  header_held;
    logic [31:0] header_word;
    logic [7:0]  header_byte;

    assign buffer_word = 5'((payload_address - 11'd16) >> 2);
    assign data_word   = (answer == ANSWER_SEQUENCE) ? next_sequence : buffer_data_held;

    always_ff @(posedge clk_sys) begin
        case (payload_address[3:2])
            2'd0:    header_word <= {16'h4147, response_operation, 5'd0, response_status};
            2'd1:    header_word <= response_session;
            2'd2:    header_word <= request_sequence;
            default: header_word <= response_address;
        endcase
    end

    always_ff @(posedge clk_sys) begin
        offset_held <= payload_address[1:0];
        lane_held   <= offset_held;
        header_held <= {header_held[0], payload_active && payload_address[10:4] == 7'd0};

        case (offset_held)
            2'd0:    header_byte <= header_word[31:24];
            2'd1:    header_byte <= header_word[23:16];
            2'd2:    header_byte <= header_word[15:8];
            default: header_byte <= header_word[7:0];
        endcase

        if (header_held[1]) begin
            payload_byte <= header_byte;
        end else begin
            case (lane_held)
                2'd0:    payload_byte <= data_word[31:24];
                2'd1:    payload_byte <= data_word[23:16];
                2'd2:    payload_byte <= data_word[15:8];
                default: payload_byte <= data_word[7:0];
            endcase
        end
    end

`ifndef SYNTHESIS
    // Check that the header fields hold still while the response leaves, and that their copies match
    logic [111:0] header_seen;
    logic [111:0] header_now;

    assign header_now = {operation_now, 5'd0, status_now, session_now, request_sequence, address_now};

    always @(posedge clk_sys) begin
        if (state == CLASSIFY)
            assert (length_write == (request_length == 11'd16 + {1'b0, request_count, 2'b00})
                    && length_header == (request_length == 11'd16)
                    && operation_open == (request_operation == OPERATION_OPEN)
                    && operation_write == (request_operation == OPERATION_WRITE))
                else $error("register_service: request checks behind the request fields");
        if (state == DECIDE) begin
            assert (fresh_zero == (session_sum == 32'd0) && fresh_repeat == (session_sum == session_number))
                else $error("register_service: fresh session compares out of step with the sum");
            assert ($onehot({decide_malformed, decide_open, decide_bad_session, decide_execute, decide_replay,
                             decide_bad_sequence}) && (!decide_new_session || decide_open))
                else $error("register_service: decision flags not one-hot");
        end
        if (!rst_sys)
            assert (decode_address == bus_address[11:2])
                else $error("register_service: decode address copy differs from the bus address");
        if (state == CLASSIFY)
            assert (ip_match == (session_ip == reply_ip) && port_match == (session_port == reply_port)
                    && nonce_equal == (session_nonce == request_address)
                    && session_match == (session_number == request_session)
                    && sequence_next == (request_sequence == next_sequence)
                    && sequence_last == (request_sequence == last_sequence && last_sequence != 32'd0))
                else $error("register_service: session compares behind the request fields");
        if (state == RESPOND && tx_request) begin
            assert (header_now == header_seen) else $error("register_service: response header changed as it left");
            assert ({response_operation, response_status, response_session, response_address, tx_length}
                    == {operation_now, status_now, session_now, address_now, length_now})
                else $error("register_service: registered response fields behind the answer");
        end
        header_seen <= header_now;
    end
`endif

endmodule
