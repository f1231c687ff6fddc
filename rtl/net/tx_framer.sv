// Transmit framer and arbiter

module tx_framer
    import net_pkg::*;
(
    input  logic        clk_sys,
    input  logic        rst_sys,

    input  logic [47:0] own_mac,
    input  logic [31:0] own_ip,

    // Requests by priority: measurement, register, read-out, ICMP, ARP (read-out is source 4)
    input  logic [4:0]  source_request,
    output logic [4:0]  source_done,
    input  logic [39:0] source_byte,
    output logic [10:0] payload_address,
    output logic [4:0]  payload_active,

    // Replies go back to the sender of the frame being answered
    input  logic [47:0] reply_mac,
    input  logic [31:0] reply_ip,
    input  logic [15:0] reply_port,
    input  logic [10:0] register_length,
    input  logic [10:0] echo_length,

    input  logic [47:0] readout_mac,
    input  logic [31:0] readout_ip,
    input  logic [15:0] readout_port,
    input  logic [10:0] readout_length,

    input  logic [47:0] stream_mac,
    input  logic [31:0] stream_ip,
    input  logic [15:0] stream_port,

    input  logic        mac_idle,
    input  logic        mac_ending,
    output logic        out_start,
    output logic        out_valid,
    output logic [7:0]  out_data,
    output logic        out_last
);

    localparam int PAYLOAD_LATENCY     = 3;
    localparam int MEASUREMENT_LENGTH  = 44;

    localparam logic [2:0] SOURCE_MEASUREMENT = 3'd0;
    localparam logic [2:0] SOURCE_REGISTER    = 3'd1;
    localparam logic [2:0] SOURCE_ICMP        = 3'd2;
    localparam logic [2:0] SOURCE_ARP         = 3'd3;
    localparam logic [2:0] SOURCE_READOUT     = 3'd4;

    // Read-out datagrams that may pass a waiting ICMP or ARP reply
    localparam int READOUT_RUN = 16;

    typedef enum logic [2:0] {
        IDLE,
        SETUP,
        SUM,
        READY,
        FOLD,
        SEND,
        FLUSH,
        DRAIN
    } state_t;

    state_t      state;
    logic [2:0]  selected;
    logic [2:0]  choice;
    logic [4:0]  request_held;
    logic [4:0]  readout_run;
    logic        readout_run_full;
    logic        readout_held;
    logic        reply_waiting;
    logic        choose_measurement;
    logic        choose_readout;
    logic        pick_stream;
    logic        pick_readout;
    logic        pick_register;
    logic        pick_echo;
    logic [47:0] frame_own_mac;
    logic [31:0] frame_own_ip;
    logic [10:0] payload_length;
    logic        in_payload;
    logic [15:0] total_length;
    logic [15:0] udp_length;
    logic [15:0] identification;
    logic [15:0] header_sum;
    logic [15:0] header_checksum;
    logic [3:0][15:0] sum_pair;
    logic [1:0][15:0] sum_half;
    logic [10:0] index;
    logic [10:0] before_last;
    logic        at_last;
    logic [2:0]  flush_count;
    logic        sending;
    logic [47:0] destination_mac;
    logic [31:0] destination_ip;
    logic [15:0] destination_port;
    logic [3:0]  field;
    logic [7:0]  constant;
    logic [7:0]  constant_held;
    logic        step_held;
    logic [7:0]  header_byte;
    logic [7:0]  payload_byte;
    logic [PAYLOAD_LATENCY-1:0] valid_pipe;
    logic [PAYLOAD_LATENCY-1:0] last_pipe;
    logic [PAYLOAD_LATENCY-1:0] payload_pipe;
    logic [7:0]  header_pipe [0:PAYLOAD_LATENCY-2];

    // Take the requests a clock late, so the choice and the address latch see local flops. A frame
    // starts a clock later than the request, and a source drops its request many clocks before the
    // MAC's gap ends.
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys)
            request_held <= '0;
        else
            request_held <= source_request;
    end

    // Pick the highest-priority request
    always_comb begin
        choice = SOURCE_ARP;
        if (request_held[SOURCE_MEASUREMENT])
            choice = SOURCE_MEASUREMENT;
        else if (request_held[SOURCE_REGISTER])
            choice = SOURCE_REGISTER;
        else if (request_held[SOURCE_READOUT] && !readout_held)
            choice = SOURCE_READOUT;
        else if (request_held[SOURCE_ICMP])
            choice = SOURCE_ICMP;
    end

    // Count the read-out datagrams sent while an ICMP or ARP reply waits, and hold the read-out
    // back after READOUT_RUN of them until no such reply waits. The full count is kept as a flag
    // of its own, so the choice above sees no compare.
    assign reply_waiting = request_held[SOURCE_ICMP] || request_held[SOURCE_ARP];
    assign readout_held  = readout_run_full && reply_waiting;

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            readout_run      <= '0;
            readout_run_full <= 1'b0;
        end else if (!reply_waiting) begin
            readout_run      <= '0;
            readout_run_full <= 1'b0;
        end else if (source_done[SOURCE_READOUT] && !readout_held) begin
            readout_run      <= readout_run + 5'd1;
            readout_run_full <= readout_run == 5'(READOUT_RUN - 1);
        end
    end

    // Decode the choice of the destination latch, which is registered with the choice itself
    assign choose_measurement = request_held[SOURCE_MEASUREMENT];
    assign choose_readout     = !request_held[SOURCE_MEASUREMENT] && !request_held[SOURCE_REGISTER]
                                && request_held[SOURCE_READOUT] && !readout_held;

    typedef enum logic [3:0] {
        FIELD_CONSTANT,
        FIELD_DESTINATION_MAC,
        FIELD_OWN_MAC,
        FIELD_OWN_IP,
        FIELD_DESTINATION_IP,
        FIELD_DESTINATION_PORT,
        FIELD_TOTAL_HIGH,
        FIELD_TOTAL_LOW,
        FIELD_IDENTIFICATION_HIGH,
        FIELD_IDENTIFICATION_LOW,
        FIELD_CHECKSUM_HIGH,
        FIELD_CHECKSUM_LOW,
        FIELD_UDP_HIGH,
        FIELD_UDP_LOW
    } field_t;

    // Name the field or constant at each header position
    always_comb begin
        field    = FIELD_CONSTANT;
        constant = 8'h00;
        if (at_most(16'(index[5:0]), 16'd5)) begin
            field = FIELD_DESTINATION_MAC;
        end else if (at_most(16'(index[5:0]), 16'd11)) begin
            field = FIELD_OWN_MAC;
        end else if (selected == SOURCE_ARP) begin
            case (index[5:0])
                6'd12: constant = 8'h08;
                6'd13: constant = 8'h06;
                6'd15: constant = 8'h01;
                6'd16: constant = 8'h08;
                6'd18: constant = 8'h06;
                6'd19: constant = 8'h04;
                6'd21: constant = 8'h02;
                6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27: field = FIELD_OWN_MAC;
                6'd28, 6'd29, 6'd30, 6'd31:               field = FIELD_OWN_IP;
                6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37: field = FIELD_DESTINATION_MAC;
                6'd38, 6'd39, 6'd40, 6'd41:               field = FIELD_DESTINATION_IP;
                default: ;
            endcase
        end else begin
            case (index[5:0])
                6'd12: constant = 8'h08;
                6'd14: constant = 8'h45;
                6'd16: field    = FIELD_TOTAL_HIGH;
                6'd17: field    = FIELD_TOTAL_LOW;
                6'd18: field    = FIELD_IDENTIFICATION_HIGH;
                6'd19: field    = FIELD_IDENTIFICATION_LOW;
                6'd20: constant = 8'h40;
                6'd22: constant = 8'd64;
                6'd23: constant = (selected == SOURCE_ICMP) ? 8'd1 : 8'd17;
                6'd24: field    = FIELD_CHECKSUM_HIGH;
                6'd25: field    = FIELD_CHECKSUM_LOW;
                6'd26, 6'd27, 6'd28, 6'd29: field = FIELD_OWN_IP;
                6'd30, 6'd31, 6'd32, 6'd33: field = FIELD_DESTINATION_IP;
                6'd34: constant = REGISTER_PORT[15:8];
                6'd35: begin
                    if (selected == SOURCE_MEASUREMENT)
                        constant = MEASUREMENT_PORT[7:0];
                    else if (selected == SOURCE_READOUT)
                        constant = READOUT_PORT[7:0];
                    else
                        constant = REGISTER_PORT[7:0];
                end
                6'd36, 6'd37: field = FIELD_DESTINATION_PORT;
                6'd38: field    = FIELD_UDP_HIGH;
                6'd39: field    = FIELD_UDP_LOW;
                default: ;
            endcase
        end
    end

    // Sum the IPv4 header words in a tree while the previous frame leaves the MAC
    // The words are 0x4500, the total length, the identification, 0x4000, the TTL with the
    // protocol and the two addresses. The three constant words add up to 0xC511 for UDP and
    // 0xC501 for ICMP without a carry. The sum is taken in the last SUM clock and holds until
    // the next frame's last SUM clock.
    always_ff @(posedge clk_sys) begin
        sum_pair[0] <= ones_add(total_length, identification);
        sum_pair[1] <= ones_add(frame_own_ip[31:16], frame_own_ip[15:0]);
        sum_pair[2] <= ones_add(destination_ip[31:16], destination_ip[15:0]);
        sum_pair[3] <= (selected == SOURCE_ICMP) ? 16'hC501 : 16'hC511;
        sum_half[0] <= ones_add(sum_pair[0], sum_pair[1]);
        sum_half[1] <= ones_add(sum_pair[2], sum_pair[3]);
    end

    assign header_checksum = ~header_sum;

    // Register the decode, then pick the byte a clock later
    logic header_step;

    assign header_step = state == SEND && at_most(16'(index), 16'd41);

    // Hold the field one-hot, so the byte is an AND-OR and each rotation has its own enable
    localparam int FIELDS = int'(FIELD_UDP_LOW) + 1;

    logic [FIELDS-1:0] field_select;
    logic [7:0]        field_byte [0:FIELDS-1];

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            field_select  <= '0;
            constant_held <= 8'h00;
            step_held     <= 1'b0;
        end else begin
            field_select        <= '0;
            field_select[field] <= 1'b1;
            constant_held       <= constant;
            step_held           <= header_step;
        end
    end

    assign field_byte[FIELD_CONSTANT]            = constant_held;
    assign field_byte[FIELD_DESTINATION_MAC]     = destination_mac[47:40];
    assign field_byte[FIELD_OWN_MAC]             = frame_own_mac[47:40];
    assign field_byte[FIELD_OWN_IP]              = frame_own_ip[31:24];
    assign field_byte[FIELD_DESTINATION_IP]      = destination_ip[31:24];
    assign field_byte[FIELD_DESTINATION_PORT]    = destination_port[15:8];
    assign field_byte[FIELD_TOTAL_HIGH]          = total_length[15:8];
    assign field_byte[FIELD_TOTAL_LOW]           = total_length[7:0];
    assign field_byte[FIELD_IDENTIFICATION_HIGH] = identification[15:8];
    assign field_byte[FIELD_IDENTIFICATION_LOW]  = identification[7:0];
    assign field_byte[FIELD_CHECKSUM_HIGH]       = header_checksum[15:8];
    assign field_byte[FIELD_CHECKSUM_LOW]        = header_checksum[7:0];
    assign field_byte[FIELD_UDP_HIGH]            = udp_length[15:8];
    assign field_byte[FIELD_UDP_LOW]             = udp_length[7:0];

    always_comb begin
        header_byte = 8'h00;
        for (int item = 0; item < FIELDS; item++)
            header_byte = header_byte | (field_byte[item] & {8{field_select[item]}});
    end

    // Latch the addresses at the start of a frame and rotate each field by a byte as it is read
    // The destination is latched in SETUP from the registered choice, because the request flags
    // through the choice into the 96 destination flip-flops came within 0.8 ns in the image. Every
    // source holds its addresses for as long as it requests, and the header sum first reads the
    // destination a clock after SETUP.
    always_ff @(posedge clk_sys) begin
        if (state == IDLE) begin
            frame_own_mac <= own_mac;
            frame_own_ip  <= own_ip;
        end else if (step_held) begin
            if (field_select[FIELD_OWN_MAC])
                frame_own_mac <= {frame_own_mac[39:0], frame_own_mac[47:40]};
            if (field_select[FIELD_OWN_IP])
                frame_own_ip <= {frame_own_ip[23:0], frame_own_ip[31:24]};
        end

        if (state == SETUP) begin
            if (pick_stream) begin
                destination_mac  <= stream_mac;
                destination_ip   <= stream_ip;
                destination_port <= stream_port;
            end else if (pick_readout) begin
                destination_mac  <= readout_mac;
                destination_ip   <= readout_ip;
                destination_port <= readout_port;
            end else begin
                destination_mac  <= reply_mac;
                destination_ip   <= reply_ip;
                destination_port <= reply_port;
            end
        end else if (step_held) begin
            if (field_select[FIELD_DESTINATION_MAC])
                destination_mac <= {destination_mac[39:0], destination_mac[47:40]};
            if (field_select[FIELD_DESTINATION_IP])
                destination_ip <= {destination_ip[23:0], destination_ip[31:24]};
            if (field_select[FIELD_DESTINATION_PORT])
                destination_port <= {destination_port[7:0], destination_port[15:8]};
        end
    end

    assign sending = state == SEND;

    // Start the preamble in the first clock that finds the MAC idle, eight clocks before the first
    // byte leaves
    assign out_start = state == READY && mac_idle;

    // Take the length of the chosen source in SETUP, a clock after the choice. Every source holds
    // its length for as long as it requests. The length is an AND-OR of one-hot picks registered with
    // the choice, because the choice through a five-way multiplexer and the length adders set the
    // unit's clock out of context.
    assign payload_length = (11'(MEASUREMENT_LENGTH) & {11{pick_stream}})
                            | (register_length & {11{pick_register}})
                            | (echo_length & {11{pick_echo}})
                            | (readout_length & {11{pick_readout}});

    // Tell the selected source when its payload is being read
    always_comb begin
        payload_active = 5'd0;
        payload_active[selected] = sending && in_payload;
    end

    // Sequence one frame
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            state           <= IDLE;
            selected        <= SOURCE_MEASUREMENT;
            pick_stream     <= 1'b0;
            pick_readout    <= 1'b0;
            pick_register   <= 1'b0;
            pick_echo       <= 1'b0;
            total_length    <= '0;
            udp_length      <= '0;
            identification  <= '0;
            header_sum      <= '0;
            index           <= '0;
            before_last     <= '0;
            at_last         <= 1'b0;
            in_payload      <= 1'b0;
            payload_address <= '0;
            flush_count     <= '0;
            source_done     <= '0;
        end else begin
            source_done <= '0;

            // Compare the index with the last one a clock early, since SEND steps it every clock
            at_last <= state == SEND && index == before_last;

            case (state)
                IDLE: begin
                    if (request_held != 5'd0) begin
                        selected     <= choice;
                        pick_stream   <= choose_measurement;
                        pick_readout  <= choose_readout;
                        pick_register <= choice == SOURCE_REGISTER;
                        pick_echo     <= choice == SOURCE_ICMP;
                        state        <= SETUP;
                    end
                end

                SETUP: begin
                    before_last   <= payload_length + (pick_echo ? 11'd32 : 11'd40);
                    total_length  <= {5'd0, payload_length + (pick_echo ? 11'd20 : 11'd28)};
                    udp_length    <= {5'd0, payload_length + 11'd8};
                    flush_count   <= '0;
                    if (selected == SOURCE_ARP)
                        state <= READY;
                    else
                        state <= SUM;
                end

                // Let the words pass the two levels of the tree
                SUM: begin
                    flush_count <= flush_count + 3'd1;
                    if (flush_count == 3'd2) begin
                        header_sum <= ones_add(sum_half[0], sum_half[1]);
                        state      <= READY;
                    end
                end

                // Raise the start in the MAC's first idle clock, which stands for the first FOLD clock
                READY: begin
                    if (mac_idle) begin
                        flush_count <= 3'd1;
                        state       <= FOLD;
                    end
                end

                FOLD: begin
                    flush_count <= flush_count + 3'd1;
                    if (flush_count == 3'd3) begin
                        index           <= '0;
                        in_payload      <= 1'b0;
                        payload_address <= (selected == SOURCE_ICMP) ? -11'd34 : -11'd42;
                        state           <= SEND;
                    end
                end

                SEND: begin
                    index           <= index + 11'd1;
                    payload_address <= payload_address + 11'd1;
                    if (payload_address == 11'h7FF)
                        in_payload <= 1'b1;
                    if (at_last) begin
                        flush_count <= '0;
                        state       <= FLUSH;
                    end
                end

                // Let the last payload bytes leave the pipeline
                FLUSH: begin
                    flush_count <= flush_count + 3'd1;
                    if (flush_count == 3'(PAYLOAD_LATENCY)) begin
                        source_done[selected] <= 1'b1;
                        if (selected != SOURCE_ARP)
                            identification <= identification + 16'd1;
                        state <= DRAIN;
                    end
                end

                // Leave the drain six clocks before the MAC's gap ends
                // The choice and the sum then overlap the end of the gap. A source that raises its
                // next request in those last six clocks waits for the following frame.
                DRAIN: begin
                    if (mac_ending)
                        state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Pick the output byte with an AND-OR of one-hot lanes
    // The lanes are loaded a clock ahead from the choice and the payload flag, because the choice
    // through a five-way multiplexer into the output byte came within 0.8 ns in the image. Lane 5 is
    // the header.
    logic [5:0] byte_lane;

    (* keep *)
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            byte_lane <= 6'b10_0000;
        end else begin
            byte_lane    <= '0;
            byte_lane[5] <= !payload_pipe[PAYLOAD_LATENCY-2];
            if (payload_pipe[PAYLOAD_LATENCY-2])
                byte_lane[selected] <= 1'b1;
        end
    end

    always_comb begin
        payload_byte = 8'h00;
        for (int lane = 0; lane < 5; lane++)
            payload_byte = payload_byte | (source_byte[lane*8 +: 8] & {8{byte_lane[lane]}});
    end

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            valid_pipe   <= '0;
            last_pipe    <= '0;
            payload_pipe <= '0;
            for (int stage = 0; stage < PAYLOAD_LATENCY - 1; stage++)
                header_pipe[stage] <= 8'h00;
            out_valid    <= 1'b0;
            out_data     <= 8'h00;
            out_last     <= 1'b0;
        end else begin
            valid_pipe     <= {valid_pipe[PAYLOAD_LATENCY-2:0], sending};
            last_pipe      <= {last_pipe[PAYLOAD_LATENCY-2:0], sending && at_last};
            payload_pipe   <= {payload_pipe[PAYLOAD_LATENCY-2:0], in_payload};
            header_pipe[0] <= header_byte;
            for (int stage = 1; stage < PAYLOAD_LATENCY - 1; stage++)
                header_pipe[stage] <= header_pipe[stage-1];

            out_valid <= valid_pipe[PAYLOAD_LATENCY-1];
            out_last  <= last_pipe[PAYLOAD_LATENCY-1];
            out_data  <= payload_byte | (header_pipe[PAYLOAD_LATENCY-2] & {8{byte_lane[5]}});
        end
    end

`ifndef SYNTHESIS
    // Check the early flags against their compares, the output lanes and the one-hot picks against
    // the chosen source, and that the source holds the length taken in SETUP until its
    // frame is done
    logic [10:0] length_taken;

    always @(posedge clk_sys) begin
        if (state == SETUP)
            length_taken <= payload_length;
        if (!rst_sys && (state == SUM || state == READY || state == FOLD || state == SEND || state == FLUSH))
            assert (payload_length == length_taken) else $error("tx_framer: source length changed after the choice");
        if (!rst_sys) begin
            assert (readout_run_full == (readout_run == 5'(READOUT_RUN)))
                else $error("tx_framer: read-out run flag out of step with its count");
            if (sending)
                assert (at_last == (index == before_last + 11'd1)) else $error("tx_framer: last byte flag out of step");
            if (valid_pipe[PAYLOAD_LATENCY-1])
                assert (byte_lane == (payload_pipe[PAYLOAD_LATENCY-1] ? 6'(1) << selected : 6'b10_0000))
                    else $error("tx_framer: output byte lanes differ from the choice");
            if (state != IDLE)
                assert (pick_stream == (selected == SOURCE_MEASUREMENT) && pick_readout == (selected == SOURCE_READOUT)
                        && pick_register == (selected == SOURCE_REGISTER) && pick_echo == (selected == SOURCE_ICMP))
                    else $error("tx_framer: one-hot picks differ from the chosen source");
        end
    end
`endif

endmodule
