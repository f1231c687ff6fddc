// Capture read-out service

module readout_service
    import net_pkg::*;
(
    input  logic        clk_sys,
    input  logic        rst_sys,

    input  logic        request_valid,
    input  logic        request_bad,
    input  logic [47:0] request_mac,
    input  logic [31:0] request_ip,
    input  logic [15:0] request_port,
    input  logic [7:0]  request_operation,
    input  logic [31:0] request_tag,
    input  logic [31:0] request_address,
    input  logic [12:0] request_count,

    output logic        fetch_valid,
    output logic [23:0] fetch_address,
    output logic [8:0]  fetch_count,
    output logic        fetch_half,
    input  logic        fetch_done,
    input  logic [2:0]  fetch_status,
    output logic [8:0]  buffer_address,
    input  logic [31:0] buffer_data,

    output logic        tx_request,
    output logic [10:0] tx_length,
    output logic [47:0] tx_mac,
    output logic [31:0] tx_ip,
    output logic [15:0] tx_port,
    input  logic        tx_done,
    input  logic [10:0] payload_address,
    output logic [7:0]  payload_byte
);

    localparam logic [2:0] READOUT_OK          = 3'd0;
    localparam logic [2:0] READOUT_BUSY        = 3'd2;
    localparam logic [2:0] READOUT_BAD_REQUEST = 3'd3;

    // Two places for accepted requests, filled and emptied in arrival order. The sender's fields
    // of both places and of the waiting status reply (entry 2) share one distributed RAM.
    localparam logic [1:0] REPLY_ENTRY = 2'd2;

    logic [1:0]  place_valid;
    logic [1:0]  place_fetched;
    logic [47:0] entry_mac [0:2];
    logic [31:0] entry_ip [0:2];
    logic [15:0] entry_port [0:2];
    logic [31:0] entry_tag [0:2];
    logic [23:0] place_address [0:1];
    logic [12:0] place_count [0:1];
    logic        write_place;
    logic        read_place;
    logic        fetch_place;
    logic        accept;
    logic        refuse;
    logic [1:0]  write_entry;
    logic [1:0]  read_entry;
    logic        store_valid;
    logic [1:0]  store_entry;

    // One status-only reply for bad request and busy
    logic        reply_full;
    logic [2:0]  reply_status;
    logic [7:0]  reply_operation;
    logic [31:0] reply_address;

    // One datagram per buffer half, sent in the order the halves were fetched
    logic [1:0]  datagram_ready;
    logic [1:0]  datagram_last;
    logic [2:0]  datagram_status [0:1];
    logic [8:0]  datagram_count [0:1];
    logic [23:0] datagram_address [0:1];
    logic        send_half;

    // Fetch walk through the request of fetch_place
    logic        fetch_loaded;
    logic        fetch_outstanding;
    logic [23:0] next_address;
    logic [12:0] remaining;
    logic        remaining_large;
    logic        fetch_final;

    logic        sending_reply;
    logic        sent_reply;
    logic        sent_datagram;
    logic        reply_free;
    logic        place_free;

    assign sent_reply    = tx_request && tx_done && sending_reply;
    assign sent_datagram = tx_request && tx_done && !sending_reply;

    // A place or the reply emptied in the clock of a request is taken as still held, which keeps the
    // enables of the wide request registers short
    assign reply_free  = !reply_full;
    assign place_free  = !place_valid[write_place];
    assign accept      = request_valid && !request_bad && place_free;
    assign refuse      = request_valid && (request_bad || !place_free) && reply_free;
    assign write_entry = accept ? {1'b0, write_place} : REPLY_ENTRY;
    assign read_entry  = sending_reply ? REPLY_ENTRY : {1'b0, read_place};

    assign remaining_large = remaining[12:8] != 5'd0;

    // Store the request in a place or in the reply, through one write port. The write follows the
    // decision by a clock, so the decision does not drive the RAM's address and enable directly.
    // The parser holds the sender's fields for several clocks after the request, and the entry is
    // read no sooner than the clock after the write.
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            store_valid <= 1'b0;
            store_entry <= '0;
        end else begin
            store_valid <= accept || refuse;
            store_entry <= write_entry;
        end
    end

    always_ff @(posedge clk_sys) begin
        if (store_valid) begin
            entry_mac[store_entry]  <= request_mac;
            entry_ip[store_entry]   <= request_ip;
            entry_port[store_entry] <= request_port;
            entry_tag[store_entry]  <= request_tag;
        end
        if (accept) begin
            place_address[write_place] <= request_address[23:0];
            place_count[write_place]   <= request_count;
        end
        if (refuse) begin
            reply_status    <= request_bad ? READOUT_BAD_REQUEST : READOUT_BUSY;
            reply_operation <= request_operation;
            reply_address   <= request_address;
        end
    end

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            place_valid       <= '0;
            place_fetched     <= '0;
            write_place       <= 1'b0;
            read_place        <= 1'b0;
            fetch_place       <= 1'b0;
            reply_full        <= 1'b0;
            datagram_ready    <= '0;
            datagram_last     <= '0;
            send_half         <= 1'b0;
            fetch_loaded      <= 1'b0;
            fetch_outstanding <= 1'b0;
            fetch_valid       <= 1'b0;
            fetch_address     <= '0;
            fetch_count       <= '0;
            fetch_half        <= 1'b0;
            next_address      <= '0;
            remaining         <= '0;
            fetch_final       <= 1'b0;
            tx_request        <= 1'b0;
            sending_reply     <= 1'b0;
            for (int half = 0; half < 2; half++) begin
                datagram_status[half]  <= READOUT_OK;
                datagram_count[half]   <= '0;
                datagram_address[half] <= '0;
            end
        end else begin
            fetch_valid <= 1'b0;

            // Release what the finished datagram held
            if (sent_reply)
                reply_full <= 1'b0;
            if (sent_datagram) begin
                datagram_ready[send_half] <= 1'b0;
                send_half                 <= !send_half;
                if (datagram_last[send_half]) begin
                    place_valid[read_place] <= 1'b0;
                    read_place              <= !read_place;
                end
            end

            // Take a request into a place, or answer it with a status of its own
            if (accept) begin
                place_valid[write_place]   <= 1'b1;
                place_fetched[write_place] <= 1'b0;
                write_place                <= !write_place;
            end
            if (refuse)
                reply_full <= 1'b1;

            // Start the walk through the next request
            if (!fetch_loaded && place_valid[fetch_place] && !place_fetched[fetch_place]) begin
                fetch_loaded <= 1'b1;
                next_address <= place_address[fetch_place];
                remaining    <= place_count[fetch_place];
            end

            // Fetch up to 256 words into a half whose datagram has left
            if (fetch_loaded && !fetch_outstanding && !datagram_ready[fetch_half]) begin
                fetch_valid       <= 1'b1;
                fetch_outstanding <= 1'b1;
                fetch_address     <= next_address;
                fetch_count       <= remaining_large ? 9'd256 : remaining[8:0];

                // Decide at the start whether this fetch takes the last words, because the
                // count and the remainder hold still until it ends
                fetch_final <= !remaining_large || remaining == 13'd256;
            end

            // Queue the datagram of a finished fetch, and end the request after its last words or
            // after any status other than ok
            if (fetch_done && fetch_outstanding) begin
                fetch_outstanding             <= 1'b0;
                fetch_half                    <= !fetch_half;
                datagram_ready[fetch_half]    <= 1'b1;
                datagram_status[fetch_half]   <= fetch_status;
                datagram_count[fetch_half]    <= fetch_status == READOUT_OK ? fetch_count : 9'd0;
                datagram_address[fetch_half]  <= fetch_address;
                next_address                  <= fetch_address + 24'(fetch_count);
                remaining                     <= remaining - 13'(fetch_count);
                if (fetch_status != READOUT_OK || fetch_final) begin
                    datagram_last[fetch_half]  <= 1'b1;
                    place_fetched[fetch_place] <= 1'b1;
                    fetch_loaded               <= 1'b0;
                    fetch_place                <= !fetch_place;
                end else begin
                    datagram_last[fetch_half] <= 1'b0;
                end
            end

            // Offer a status reply ahead of the next datagram, and hold the choice until it has gone
            if (!tx_request) begin
                if (reply_full) begin
                    tx_request    <= 1'b1;
                    sending_reply <= 1'b1;
                end else if (datagram_ready[send_half]) begin
                    tx_request    <= 1'b1;
                    sending_reply <= 1'b0;
                end
            end else if (tx_done) begin
                tx_request <= 1'b0;
            end
        end
    end

    // Fields of the datagram being offered
    logic [7:0]  operation_now;
    logic [2:0]  status_now;
    logic [31:0] tag_now;
    logic [31:0] address_now;
    logic [8:0]  count_now;
    logic [7:0]  response_operation;
    logic [2:0]  response_status;
    logic [31:0] response_tag;
    logic [31:0] response_address;
    logic [8:0]  response_count;

    assign tag_now = entry_tag[read_entry];

    // Register the sender's addresses read from the entry
    // The entry select and the distributed RAM read reached the framer's destination latch through
    // up to 0.6 ns too much route in the image. The framer latches them two clocks after the request
    // rises, and the entry holds still while the request stands.
    always_ff @(posedge clk_sys) begin
        tx_mac  <= entry_mac[read_entry];
        tx_ip   <= entry_ip[read_entry];
        tx_port <= entry_port[read_entry];
    end

    always_comb begin
        if (sending_reply) begin
            operation_now = reply_operation + 8'h80;
            status_now    = reply_status;
            address_now   = reply_address;
            count_now     = 9'd0;
        end else begin
            operation_now = 8'h81;
            status_now    = datagram_status[send_half];
            address_now   = {8'd0, datagram_address[send_half]};
            count_now     = datagram_count[send_half];
        end
    end

    // Register the length and the header fields. The framer takes the length a clock after it
    // chooses the request, and the header more than 40 clocks later, so the entry select and the
    // RAM read stay out of the framer's length sum and byte selection.
    always_ff @(posedge clk_sys) begin
        tx_length          <= 11'd16 + {count_now, 2'b00};
        response_operation <= operation_now;
        response_status    <= status_now;
        response_tag       <= tag_now;
        response_address   <= address_now;
        response_count     <= count_now;
    end

    // Pick the header word, then its byte, ahead of the words from the buffer, which are read three
    // clocks after the address. The buffer gives its word the clock after its address, and the word
    // is registered here before its byte is picked, so the buffer is addressed with the word of the
    // next payload byte. The payload address steps by one every clock of a frame, so the held word
    // is that of the present byte. The buffer's block RAM sits with the capture, and its output
    // reached the byte select through up to 0.8 ns too much route in the image.
    logic [7:0]  word_index;
    logic [31:0] buffer_word;
    logic [1:0]  offset_held;
    logic [1:0]  lane_held;
    logic [1:0]  header_held;
    logic [31:0] header_word;
    logic [7:0]  header_byte;

    assign word_index = 8'((payload_address - 11'd15) >> 2);

    always_ff @(posedge clk_sys) begin
        case (payload_address[3:2])
            2'd0:    header_word <= {16'h4352, response_operation, 5'd0, response_status};
            2'd1:    header_word <= response_tag;
            2'd2:    header_word <= response_address;
            default: header_word <= {7'd0, response_count, 16'd0};
        endcase
    end

    always_ff @(posedge clk_sys) begin
        buffer_address <= {send_half, word_index};
        buffer_word    <= buffer_data;
        offset_held    <= payload_address[1:0];
        lane_held      <= offset_held;
        header_held    <= {header_held[0], payload_address[10:4] == 7'd0};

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
                2'd0:    payload_byte <= buffer_word[31:24];
                2'd1:    payload_byte <= buffer_word[23:16];
                2'd2:    payload_byte <= buffer_word[15:8];
                default: payload_byte <= buffer_word[7:0];
            endcase
        end
    end

`ifndef SYNTHESIS
    // Check the fetch handshake, that a datagram holds still while it is offered and that the
    // header copies match it from the second clock of the offer
    logic [179:0] offer_seen;
    logic [179:0] offer_now;
    logic         offer_held;

    assign offer_now = {count_now, operation_now, status_now, tag_now, address_now, entry_mac[read_entry],
                        entry_ip[read_entry], entry_port[read_entry]};

    logic [127:0] request_seen;

    always @(posedge clk_sys) begin
        request_seen <= {request_mac, request_ip, request_port, request_tag};
        if (store_valid)
            assert ({request_mac, request_ip, request_port, request_tag} == request_seen)
                else $error("readout_service: request fields changed before they were stored");
        if (fetch_done)
            assert (fetch_outstanding) else $error("readout_service: fetch done without a fetch");
        if (fetch_outstanding)
            assert (fetch_final == (remaining == 13'(fetch_count)))
                else $error("readout_service: last fetch flag out of step with the remainder");
        if (fetch_valid)
            assert (fetch_count != 9'd0 && fetch_count <= 9'd256)
                else $error("readout_service: fetch of %0d words", fetch_count);
        if (tx_request && offer_held) begin
            assert (offer_now == offer_seen) else $error("readout_service: datagram changed while it was offered");
            assert ({response_operation, response_status, response_tag, response_address, response_count,
                     tx_length} == {operation_now, status_now, tag_now, address_now, count_now,
                                    11'd16 + {count_now, 2'b00}})
                else $error("readout_service: registered header fields behind the datagram");
            assert ({tx_mac, tx_ip, tx_port} == {entry_mac[read_entry], entry_ip[read_entry], entry_port[read_entry]})
                else $error("readout_service: registered sender addresses behind the datagram");
        end
        offer_held <= tx_request && !tx_done;
        offer_seen <= offer_now;
    end
`endif

endmodule
