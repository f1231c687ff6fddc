// Receive frame parser

module rx_parser
    import net_pkg::*;
(
    input  logic        clk_sys,
    input  logic        rst_sys,
    input  logic        flush,

    input  logic [47:0] own_mac,
    input  logic [31:0] own_ip,

    input  logic        in_valid,
    input  logic [7:0]  in_data,
    input  logic        in_last,
    output logic        in_ready,

    // One reply at a time, so every service shares the sender's addresses
    input  logic        reply_busy,
    output logic [47:0] reply_mac,
    output logic [31:0] reply_ip,
    output logic [15:0] reply_port,

    output logic        arp_valid,

    output logic        echo_write,
    output logic [10:0] echo_address,
    output logic [7:0]  echo_data,
    output logic        echo_valid,
    output logic [10:0] echo_length,
    output logic [15:0] echo_checksum,

    output logic        request_write,
    output logic [4:0]  request_word,
    output logic [31:0] request_data,
    output logic        request_valid,
    output logic [10:0] request_length,
    output logic [7:0]  request_operation,
    output logic [7:0]  request_count,
    output logic [31:0] request_session,
    output logic [31:0] request_sequence,
    output logic [31:0] request_address
);

    typedef enum logic [2:0] {
        KIND_NONE,
        KIND_ARP,
        KIND_IPV4,
        KIND_ICMP,
        KIND_UDP,
        KIND_REGISTER
    } kind_t;

    kind_t       kind;
    logic [10:0] index;
    logic        good;
    logic [14:0] fail;
    logic        own_match;
    logic        broadcast_match;
    logic [47:0] frame_mac;
    logic [31:0] frame_ip;
    logic [23:0] recent;
    logic [47:0] source_mac;
    logic [31:0] source_ip;
    logic [15:0] source_port;
    logic [19:0] header_sum;
    logic [16:0] header_fold;
    logic        header_ok;
    logic [11:0] ip_check;
    logic [11:0] ip_final;
    logic [11:0] udp_final;
    logic        udp_fits;
    logic        reached;
    logic        arp_reached;
    logic        total_ok;
    logic        ip_body;
    logic        udp_body;
    logic [10:0] total_length;
    logic [15:0] udp_length;
    logic        take;
    logic        parked;
    logic        request_open;
    logic        mac_byte;
    logic        handover;
    kind_t       handover_kind;
    logic        complete;
    logic [10:0] echo_offset;
    logic [10:0] word_offset;
    logic [31:0] word_value;

    assign word_value  = {recent[23:0], in_data};
    assign echo_offset = index - 11'd38;
    assign word_offset = index - 11'd58;

    // Each check sets its own bit, which keeps the compares off a shared priority chain
    assign good     = fail == '0;
    assign in_ready = !parked && !flush;
    assign take     = in_valid && in_ready;

    // Decide at the last byte whether the frame held everything it claimed
    always_comb begin
        complete = 1'b0;
        case (kind)
            KIND_ARP:      complete = arp_reached;
            KIND_ICMP:     complete = reached && total_ok && header_ok;
            KIND_REGISTER: complete = reached && udp_fits && header_ok;
            default:       complete = 1'b0;
        endcase
    end

    // Fold the header sum a clock after its last word, long before the frame ends
    assign header_fold = {1'b0, header_sum[15:0]} + {13'd0, header_sum[19:16]};

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            kind            <= KIND_NONE;
            index           <= '0;
            mac_byte        <= 1'b0;
            fail            <= '1;
            parked          <= 1'b0;
            request_open    <= 1'b0;
            own_match       <= 1'b0;
            broadcast_match <= 1'b0;
            frame_mac       <= '0;
            frame_ip        <= '0;
            recent          <= '0;
            source_mac      <= '0;
            source_ip       <= '0;
            source_port     <= '0;
            header_sum      <= '0;
            header_ok       <= 1'b0;
            ip_check        <= '0;
            ip_final        <= '0;
            udp_final       <= '0;
            udp_fits        <= 1'b0;
            reached         <= 1'b0;
            arp_reached     <= 1'b0;
            total_ok        <= 1'b0;
            ip_body         <= 1'b0;
            udp_body        <= 1'b0;
            total_length    <= '0;
            udp_length      <= '0;
        end else if (flush) begin
            index        <= '0;
            mac_byte     <= 1'b0;
            fail         <= '1;
            parked       <= 1'b0;
            request_open <= 1'b0;
        end else begin
            // Hold a frame that needs a reply before its first stored byte until the last reply has gone
            if (parked && !reply_busy)
                parked <= 1'b0;
            if (take && good && ((kind == KIND_ICMP && index == 11'd33)
                                 || ((kind == KIND_REGISTER || kind == KIND_ARP) && index == 11'd41)))
                parked <= 1'b1;

            // Open the request fields to a frame that has passed the park point, so that they
            // hold still while the register service answers the request before it
            if (take && index == 11'd0)
                request_open <= 1'b0;
            if (take && good && kind == KIND_REGISTER && index == 11'd41)
                request_open <= 1'b1;

            // Prepare the length checks well before they are used
            header_ok <= header_fold[15:0] == {15'h7FFF, !header_fold[16]};
            udp_fits  <= at_least(udp_length, 16'd24) && udp_length <= {5'd0, total_length} - 16'd20;
            total_ok  <= at_least(16'(total_length), 16'd28);

            // Latch the addresses between frames
            if (index == 11'd0) begin
                frame_mac <= own_mac;
                frame_ip  <= own_ip;
            end

            if (take) begin
                recent <= word_value[23:0];
                if (in_last)
                    index <= '0;
                else if (index != 11'h7FF)
                    index <= index + 11'd1;

                // Mark the sender's MAC bytes one byte ahead, in the Ethernet and ARP headers
                mac_byte <= !in_last && ((at_least(16'(index), 16'd5) && at_most(16'(index), 16'd10))
                                         || (kind == KIND_ARP && at_least(16'(index), 16'd21)
                                             && at_most(16'(index), 16'd26)));
                if (mac_byte)
                    source_mac <= {source_mac[39:0], in_data};

                // Track the end of the IPv4 packet and of the UDP datagram one byte ahead
                if (index == 11'd0) begin
                    reached     <= 1'b0;
                    arp_reached <= 1'b0;
                    ip_body     <= 1'b1;
                    udp_body    <= 1'b1;
                end else begin
                    if (index == 11'd44)
                        arp_reached <= 1'b1;
                    if (at_least(16'(index), 16'd18) && {1'b0, index} == ip_check)
                        reached <= 1'b1;
                    if (at_least(16'(index), 16'd18) && {1'b0, index} == ip_final)
                        ip_body <= 1'b0;
                    if (at_least(16'(index), 16'd40) && {1'b0, index} == udp_final)
                        udp_body <= 1'b0;
                end

                // Ethernet header
                case (index)
                    11'd0: begin
                        fail            <= '0;
                        kind            <= KIND_NONE;
                        own_match       <= in_data == frame_mac[47:40];
                        broadcast_match <= in_data == 8'hFF;
                        header_sum      <= '0;
                    end
                    11'd1: begin
                        own_match       <= own_match && in_data == frame_mac[39:32];
                        broadcast_match <= broadcast_match && in_data == 8'hFF;
                    end
                    11'd2: begin
                        own_match       <= own_match && in_data == frame_mac[31:24];
                        broadcast_match <= broadcast_match && in_data == 8'hFF;
                    end
                    11'd3: begin
                        own_match       <= own_match && in_data == frame_mac[23:16];
                        broadcast_match <= broadcast_match && in_data == 8'hFF;
                    end
                    11'd4: begin
                        own_match       <= own_match && in_data == frame_mac[15:8];
                        broadcast_match <= broadcast_match && in_data == 8'hFF;
                    end
                    11'd5: begin
                        if (!((own_match && in_data == frame_mac[7:0]) || (broadcast_match && in_data == 8'hFF)))
                            fail[1] <= 1'b1;
                    end
                    11'd13: begin
                        if (word_value[15:0] == 16'h0806)
                            kind <= KIND_ARP;
                        else if (word_value[15:0] == 16'h0800)
                            kind <= KIND_IPV4;
                        else
                            fail[2] <= 1'b1;
                    end
                    default: ;
                endcase

                // ARP request for the own address
                if (kind == KIND_ARP) begin
                    case (index)
                        11'd17: if (word_value != 32'h0001_0800) fail[3] <= 1'b1;
                        11'd21: if (word_value != 32'h0604_0001) fail[4] <= 1'b1;
                        11'd31: source_ip <= word_value;
                        11'd41: if (word_value != frame_ip) fail[5] <= 1'b1;
                        default: ;
                    endcase
                end

                // IPv4 header without options or fragments, checksum over bytes 14 to 33
                if (at_least(16'(index), 16'd14) && at_most(16'(index), 16'd33) && index[0])
                    header_sum <= header_sum + {4'd0, word_value[15:0]};

                if (kind == KIND_IPV4 || kind == KIND_ICMP || kind == KIND_UDP || kind == KIND_REGISTER) begin
                    case (index)
                        11'd14: if (in_data != 8'h45) fail[6] <= 1'b1;
                        11'd17: begin
                            // A length above 1500 fails the frame, so eleven bits are kept
                            total_length <= word_value[10:0];
                            ip_check     <= word_value[11:0] + 12'd16;
                            ip_final     <= word_value[11:0] + 12'd13;
                            if (!at_least(word_value[15:0], 16'd20) || !at_most(word_value[15:0], 16'd1500))
                                fail[7] <= 1'b1;
                        end
                        11'd21: if (word_value[13:0] != 14'd0) fail[8] <= 1'b1;
                        11'd23: begin
                            if (in_data == 8'd1)
                                kind <= KIND_ICMP;
                            else if (in_data == 8'd17)
                                kind <= KIND_UDP;
                            else
                                fail[9] <= 1'b1;
                        end
                        11'd29: source_ip <= word_value;
                        11'd33: if (word_value != frame_ip) fail[10] <= 1'b1;
                        default: ;
                    endcase
                end

                // ICMP echo request
                if (kind == KIND_ICMP) begin
                    case (index)
                        11'd34: if (in_data != 8'd8) fail[11] <= 1'b1;
                        11'd35: if (in_data != 8'd0) fail[12] <= 1'b1;
                        default: ;
                    endcase
                end

                // UDP to the register service
                if (kind == KIND_UDP || kind == KIND_REGISTER) begin
                    case (index)
                        11'd35: source_port <= word_value[15:0];
                        11'd37: begin
                            if (word_value[15:0] == REGISTER_PORT)
                                kind <= KIND_REGISTER;
                            else
                                fail[13] <= 1'b1;
                        end
                        11'd39: begin
                            udp_length <= word_value[15:0];
                            udp_final  <= word_value[11:0] + 12'd33;
                        end
                        11'd43: if (word_value[15:0] != 16'h4147) fail[14] <= 1'b1;
                        default: ;
                    endcase
                end
            end
        end
    end

    // Hand frames over
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            reply_mac         <= '0;
            reply_ip          <= '0;
            reply_port        <= '0;
            handover          <= 1'b0;
            handover_kind     <= KIND_NONE;
            arp_valid         <= 1'b0;
            echo_write        <= 1'b0;
            echo_address      <= '0;
            echo_data         <= '0;
            echo_valid        <= 1'b0;
            echo_length       <= '0;
            echo_checksum     <= '0;
            request_write     <= 1'b0;
            request_word      <= '0;
            request_data      <= '0;
            request_valid     <= 1'b0;
            request_length    <= '0;
            request_operation <= '0;
            request_count     <= '0;
            request_session   <= '0;
            request_sequence  <= '0;
            request_address   <= '0;
        end else begin
            arp_valid     <= 1'b0;
            echo_write    <= 1'b0;
            echo_valid    <= 1'b0;
            request_write <= 1'b0;
            request_valid <= 1'b0;
            handover      <= 1'b0;

            // The sender's fields stay put until byte 6 of the next frame
            if (handover) begin
                reply_mac  <= source_mac;
                reply_ip   <= source_ip;
                reply_port <= source_port;
                case (handover_kind)
                    KIND_ARP:      arp_valid <= 1'b1;
                    KIND_ICMP: begin
                        echo_valid  <= 1'b1;
                        echo_length <= total_length - 11'd20;
                    end
                    KIND_REGISTER: begin
                        request_valid  <= 1'b1;
                        request_length <= udp_length[10:0] - 11'd8;
                    end
                    default: ;
                endcase
            end

            if (take && !flush) begin
                // Store the echo identifier, sequence and data
                echo_address <= echo_offset;
                echo_data    <= in_data;
                if (kind == KIND_ICMP && good && at_least(16'(index), 16'd38) && ip_body)
                    echo_write <= 1'b1;
                if (kind == KIND_ICMP && index == 11'd37)
                    echo_checksum <= word_value[15:0];

                // Collect the request header and data words
                request_word <= word_offset[6:2];
                request_data <= word_value;
                if (kind == KIND_REGISTER && good && at_least(16'(index), 16'd58) && index[1:0] == 2'd1
                    && !at_least(16'(word_offset), 16'd128) && udp_body)
                    request_write <= 1'b1;
                if (request_open) begin
                    case (index)
                        11'd44: request_operation <= in_data;
                        11'd45: request_count     <= in_data;
                        11'd49: request_session   <= word_value;
                        11'd53: request_sequence  <= word_value;
                        11'd57: request_address   <= word_value;
                        default: ;
                    endcase
                end

                // Decide the hand-over now and make it on the next clock
                handover      <= in_last && good && complete;
                handover_kind <= kind;
            end
        end
    end

endmodule
