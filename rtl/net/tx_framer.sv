// Transmit framer and arbiter

module tx_framer
    import net_pkg::*;
(
    input  logic        clk_sys,
    input  logic        rst_sys,

    input  logic [47:0] own_mac,
    input  logic [31:0] own_ip,

    // Requests by priority: measurement, register, ICMP, ARP
    input  logic [3:0]  source_request,
    output logic [3:0]  source_done,
    input  logic [31:0] source_byte,
    output logic [10:0] payload_address,
    output logic [3:0]  payload_active,

    // Replies go back to the sender of the frame being answered
    input  logic [47:0] reply_mac,
    input  logic [31:0] reply_ip,
    input  logic [15:0] reply_port,
    input  logic [10:0] register_length,
    input  logic [10:0] echo_length,

    input  logic [47:0] stream_mac,
    input  logic [31:0] stream_ip,
    input  logic [15:0] stream_port,

    input  logic        mac_idle,
    output logic        out_start,
    output logic        out_valid,
    output logic [7:0]  out_data,
    output logic        out_last
);

    localparam int PAYLOAD_LATENCY     = 3;
    localparam int MEASUREMENT_LENGTH  = 40;

    localparam logic [1:0] SOURCE_MEASUREMENT = 2'd0;
    localparam logic [1:0] SOURCE_REGISTER    = 2'd1;
    localparam logic [1:0] SOURCE_ICMP        = 2'd2;
    localparam logic [1:0] SOURCE_ARP         = 2'd3;

    typedef enum logic [2:0] {
        IDLE,
        SETUP,
        SUM,
        FOLD,
        SEND,
        FLUSH,
        DRAIN
    } state_t;

    state_t      state;
    logic [1:0]  selected;
    logic [1:0]  choice;
    logic [47:0] frame_own_mac;
    logic [31:0] frame_own_ip;
    logic [10:0] payload_length;
    logic        in_payload;
    logic [15:0] total_length;
    logic [15:0] udp_length;
    logic [15:0] identification;
    logic [15:0] header_sum;
    logic [15:0] header_checksum;
    logic [7:0]  sum_high;
    logic [10:0] index;
    logic [10:0] last_index;
    logic [2:0]  flush_count;
    logic        sending;
    logic [47:0] destination_mac;
    logic [31:0] destination_ip;
    logic [15:0] destination_port;
    logic [3:0]  field;
    logic [7:0]  constant;
    logic [3:0]  field_held;
    logic [7:0]  constant_held;
    logic        step_held;
    logic [1:0]  sum_take;
    logic [1:0]  sum_odd;
    logic [7:0]  header_byte;
    logic [7:0]  payload_byte;
    logic [PAYLOAD_LATENCY-1:0] valid_pipe;
    logic [PAYLOAD_LATENCY-1:0] last_pipe;
    logic [PAYLOAD_LATENCY-1:0] payload_pipe;
    logic [7:0]  header_pipe [0:PAYLOAD_LATENCY-2];

    // Pick the highest-priority request
    always_comb begin
        choice = SOURCE_ARP;
        if (source_request[0])
            choice = SOURCE_MEASUREMENT;
        else if (source_request[1])
            choice = SOURCE_REGISTER;
        else if (source_request[2])
            choice = SOURCE_ICMP;
    end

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
                6'd35: constant = (selected == SOURCE_MEASUREMENT) ? MEASUREMENT_PORT[7:0] : REGISTER_PORT[7:0];
                6'd36, 6'd37: field = FIELD_DESTINATION_PORT;
                6'd38: field    = FIELD_UDP_HIGH;
                6'd39: field    = FIELD_UDP_LOW;
                default: ;
            endcase
        end
    end

    // The sum holds still from the end of FOLD until the next frame's SETUP
    assign header_checksum = ~header_sum;

    // Register the decode, then pick the byte a clock later
    logic header_step;

    assign header_step = (state == SEND || state == SUM) && at_most(16'(index), 16'd41);

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            field_held    <= FIELD_CONSTANT;
            constant_held <= 8'h00;
            step_held     <= 1'b0;
        end else begin
            field_held    <= field;
            constant_held <= constant;
            step_held     <= header_step;
        end
    end

    always_comb begin
        case (field_held)
            FIELD_DESTINATION_MAC:     header_byte = destination_mac[47:40];
            FIELD_OWN_MAC:             header_byte = frame_own_mac[47:40];
            FIELD_OWN_IP:              header_byte = frame_own_ip[31:24];
            FIELD_DESTINATION_IP:      header_byte = destination_ip[31:24];
            FIELD_DESTINATION_PORT:    header_byte = destination_port[15:8];
            FIELD_TOTAL_HIGH:          header_byte = total_length[15:8];
            FIELD_TOTAL_LOW:           header_byte = total_length[7:0];
            FIELD_IDENTIFICATION_HIGH: header_byte = identification[15:8];
            FIELD_IDENTIFICATION_LOW:  header_byte = identification[7:0];
            FIELD_CHECKSUM_HIGH:       header_byte = header_checksum[15:8];
            FIELD_CHECKSUM_LOW:        header_byte = header_checksum[7:0];
            FIELD_UDP_HIGH:            header_byte = udp_length[15:8];
            FIELD_UDP_LOW:             header_byte = udp_length[7:0];
            default:                   header_byte = constant_held;
        endcase
    end

    // Latch the addresses at the start of a frame and rotate each field by a byte as it is read
    always_ff @(posedge clk_sys) begin
        if (state == IDLE) begin
            frame_own_mac    <= own_mac;
            frame_own_ip     <= own_ip;
            destination_mac  <= (choice == SOURCE_MEASUREMENT) ? stream_mac : reply_mac;
            destination_ip   <= (choice == SOURCE_MEASUREMENT) ? stream_ip : reply_ip;
            destination_port <= (choice == SOURCE_MEASUREMENT) ? stream_port : reply_port;
        end else if (step_held) begin
            if (field_held == FIELD_OWN_MAC)
                frame_own_mac <= {frame_own_mac[39:0], frame_own_mac[47:40]};
            if (field_held == FIELD_OWN_IP)
                frame_own_ip <= {frame_own_ip[23:0], frame_own_ip[31:24]};
            if (field_held == FIELD_DESTINATION_MAC)
                destination_mac <= {destination_mac[39:0], destination_mac[47:40]};
            if (field_held == FIELD_DESTINATION_IP)
                destination_ip <= {destination_ip[23:0], destination_ip[31:24]};
            if (field_held == FIELD_DESTINATION_PORT)
                destination_port <= {destination_port[7:0], destination_port[15:8]};
        end
    end

    assign sending = state == SEND;

    // Start the preamble in the first FOLD clock, eight clocks before the first byte leaves
    assign out_start = state == FOLD && flush_count == 3'd0;

    // Tell the selected source when its payload is being read
    always_comb begin
        payload_active = 4'd0;
        payload_active[selected] = sending && in_payload;
    end

    // Sequence one frame
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            state           <= IDLE;
            selected        <= SOURCE_MEASUREMENT;
            payload_length  <= '0;
            total_length    <= '0;
            udp_length      <= '0;
            identification  <= '0;
            header_sum      <= '0;
            sum_high        <= '0;
            sum_take        <= '0;
            sum_odd         <= '0;
            index           <= '0;
            last_index      <= '0;
            in_payload      <= 1'b0;
            payload_address <= '0;
            flush_count     <= '0;
            source_done     <= '0;
        end else begin
            source_done <= '0;

            // Sum the IPv4 header bytes as they pass through the table, skipping the checksum
            sum_take <= {sum_take[0], state == SUM && index != 11'd24 && index != 11'd25};
            sum_odd  <= {sum_odd[0], index[0]};
            if (sum_take[1]) begin
                if (sum_odd[1])
                    header_sum <= ones_add(header_sum, {sum_high, header_pipe[0]});
                else
                    sum_high <= header_pipe[0];
            end

            case (state)
                IDLE: begin
                    if (mac_idle && source_request != 4'd0) begin
                        selected <= choice;
                        case (choice)
                            SOURCE_MEASUREMENT: payload_length <= 11'(MEASUREMENT_LENGTH);
                            SOURCE_REGISTER:    payload_length <= register_length;
                            SOURCE_ICMP:        payload_length <= echo_length;
                            default:            payload_length <= 11'd0;
                        endcase
                        state <= SETUP;
                    end
                end

                SETUP: begin
                    last_index    <= payload_length + ((selected == SOURCE_ICMP) ? 11'd33 : 11'd41);
                    total_length  <= {5'd0, payload_length + ((selected == SOURCE_ICMP) ? 11'd20 : 11'd28)};
                    udp_length    <= {5'd0, payload_length + 11'd8};
                    header_sum    <= '0;
                    index         <= 11'd14;
                    if (selected == SOURCE_ARP)
                        state <= FOLD;
                    else
                        state <= SUM;
                end

                SUM: begin
                    index <= index + 11'd1;
                    if (index == 11'd33) begin
                        flush_count <= '0;
                        state       <= FOLD;
                    end
                end

                // Wait for the last pair to be added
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
                    if (index == last_index) begin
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

                DRAIN: begin
                    if (mac_idle)
                        state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Align header bytes with the payload read latency
    always_comb begin
        case (selected)
            SOURCE_MEASUREMENT: payload_byte = source_byte[7:0];
            SOURCE_REGISTER:    payload_byte = source_byte[15:8];
            SOURCE_ICMP:        payload_byte = source_byte[23:16];
            default:            payload_byte = source_byte[31:24];
        endcase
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
            last_pipe      <= {last_pipe[PAYLOAD_LATENCY-2:0], sending && index == last_index};
            payload_pipe   <= {payload_pipe[PAYLOAD_LATENCY-2:0], in_payload};
            header_pipe[0] <= header_byte;
            for (int stage = 1; stage < PAYLOAD_LATENCY - 1; stage++)
                header_pipe[stage] <= header_pipe[stage-1];

            out_valid <= valid_pipe[PAYLOAD_LATENCY-1];
            out_last  <= last_pipe[PAYLOAD_LATENCY-1];
            out_data  <= payload_pipe[PAYLOAD_LATENCY-1] ? payload_byte : header_pipe[PAYLOAD_LATENCY-2];
        end
    end

endmodule
