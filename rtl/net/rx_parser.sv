// Receive frame parser

module rx_parser
    import net_pkg::*;
(
    input  logic        clk_sys,
    input  logic        rst_sys,
    input  logic        flush,
    input  logic        flush_next,

    input  logic [47:0] own_mac,
    input  logic [31:0] own_ip,

    input  logic        in_valid,
    input  logic [7:0]  in_data,
    // Copy of the byte for the compares with the own addresses and for the hand-over registers,
    // registered in the FIFO, and the byte's classes, registered in the slice, which keeps the
    // fan-out of each copy down and the decode short
    input  logic [7:0]  in_check,
    input  logic [BYTE_CLASSES-1:0] in_class,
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
    output logic [31:0] request_address,

    // Read-out requests carry their own sender's addresses, because the service holds them
    output logic        readout_valid,
    output logic        readout_bad,
    output logic [47:0] readout_mac,
    output logic [31:0] readout_ip,
    output logic [15:0] readout_port,
    output logic [7:0]  readout_operation,
    output logic [31:0] readout_tag,
    output logic [31:0] readout_address,
    output logic [12:0] readout_count
);

    typedef enum logic [2:0] {
        KIND_NONE,
        KIND_ARP,
        KIND_IPV4,
        KIND_ICMP,
        KIND_UDP,
        KIND_REGISTER,
        KIND_READOUT
    } kind_t;

    localparam int POSITIONS = 58;

    // The kind is kept one-hot, so every check below tests a single flag
    kind_t       kind;
    logic        is_arp;
    logic        is_ipv4;
    logic        is_icmp;
    logic        is_udp;
    logic        is_register;
    logic        is_readout;
    logic        is_ip;

    // Compares of the byte before, and of the leading bytes of a four-byte field
    logic        previous_08;
    logic        previous_1b;
    logic        previous_41;
    logic        previous_43;
    logic        previous_zero;
    logic        previous_below_5;
    logic        previous_5;
    logic        previous_10;
    logic        previous_above_10;
    logic        arp_head_match;
    logic [2:0]  ip_byte_match;

    logic [10:0] index;
    logic [POSITIONS-1:0] at;
    logic        within_mac;
    logic        within_arp_mac;
    logic        within_header;
    logic        within_request;
    logic        from_18;
    logic        from_38;
    logic        from_40;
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
    logic        udp_inside;
    logic        udp_register;
    logic        udp_magic;
    logic        udp_readout;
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
    logic        handover_reply;
    kind_t       handover_kind;
    logic [5:0]  readout_faults;
    logic        complete;
    logic [10:0] echo_offset;
    logic [4:0]  word_number;
    logic [31:0] word_value;
    logic [31:0] store_value;

    assign word_value   = {recent[23:0], in_data};
    assign store_value  = {recent[23:0], in_check};
    assign echo_offset  = index - 11'd38;
    assign word_number  = 5'((index - 11'd58) >> 2);
    assign readout_mac  = source_mac;
    assign readout_ip   = source_ip;
    assign readout_port = source_port;

    // Each check sets its own bit, which keeps the compares off a shared priority chain
    assign good     = fail == '0;
    assign take     = in_valid && in_ready;

    // Park a frame that needs a reply before its first stored byte until the last reply has gone
    // The ready is a flip-flop loaded with the next clock's park flag and flush (flush_next is the
    // value that flush takes at the next edge), so that every byte enable is the valid and one
    // flip-flop. The park flag and the flush into the take and on to the request fields' enables
    // took up to 0.58 ns too long in the image. The ready stays low for the first clock after the
    // reset releases, which only holds the byte in the register slice a clock longer.
    logic parked_next;

    always_comb begin
        parked_next = parked;
        if (flush) begin
            parked_next = 1'b0;
        end else begin
            if (parked && !reply_busy)
                parked_next = 1'b0;
            if (take && good && ((is_icmp && at[33]) || ((is_register || is_arp) && at[41])))
                parked_next = 1'b1;
        end
    end

    // The request fields take their bytes with a kept copy of the ready, which the placer can put
    // beside them. The one ready reached their enables through up to 0.13 ns too much route. The
    // frame walk and the hand-over registers have a copy each as well, because the ready's enables
    // of several hundred flip-flops still came within 0.6 ns in the image.
    logic field_ready;
    logic field_take;
    logic walk_ready;
    logic walk_take;
    logic store_ready;
    logic store_take;

    assign field_take = in_valid && field_ready;
    assign walk_take  = in_valid && walk_ready;
    assign store_take = in_valid && store_ready;

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys)
            parked <= 1'b0;
        else
            parked <= parked_next;
    end

    (* keep *)
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            in_ready    <= 1'b0;
            field_ready <= 1'b0;
            walk_ready  <= 1'b0;
            store_ready <= 1'b0;
        end else begin
            in_ready    <= !parked_next && !flush_next;
            field_ready <= !parked_next && !flush_next;
            walk_ready  <= !parked_next && !flush_next;
            store_ready <= !parked_next && !flush_next;
        end
    end

`ifndef SYNTHESIS
    logic ready_checked;

    always @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            ready_checked <= 1'b0;
        end else begin
            if (ready_checked && !$isunknown(parked) && !$isunknown(flush))
                assert (in_ready == (!parked && !flush) && field_ready == in_ready && walk_ready == in_ready
                        && store_ready == in_ready)
                    else $error("rx_parser: registered ready differs from the park flag and flush");
            ready_checked <= 1'b1;
        end
    end
`endif

    always_comb begin
        kind = KIND_NONE;
        if (is_arp)
            kind = KIND_ARP;
        if (is_ipv4)
            kind = KIND_IPV4;
        if (is_icmp)
            kind = KIND_ICMP;
        if (is_udp)
            kind = KIND_UDP;
        if (is_register)
            kind = KIND_REGISTER;
        if (is_readout)
            kind = KIND_READOUT;
    end

    assign is_ip = is_ipv4 || is_icmp || is_udp || is_register;

    // Decide at the last byte whether the frame held everything it claimed
    assign complete = (is_arp && arp_reached)
                      || (is_icmp && reached && total_ok && header_ok)
                      || (is_register && reached && udp_inside && udp_register && header_ok)
                      || (is_readout && reached && udp_inside && udp_magic && header_ok);

    // Fold the header sum a clock after its last word, long before the frame ends
    assign header_fold = {1'b0, header_sum[15:0]} + {13'd0, header_sum[19:16]};

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            is_arp          <= 1'b0;
            is_ipv4         <= 1'b0;
            is_icmp         <= 1'b0;
            is_udp          <= 1'b0;
            is_register     <= 1'b0;
            is_readout      <= 1'b0;
            previous_08     <= 1'b0;
            previous_1b     <= 1'b0;
            previous_41     <= 1'b0;
            previous_43     <= 1'b0;
            previous_zero   <= 1'b0;
            previous_5      <= 1'b0;
            previous_10     <= 1'b0;
            previous_below_5  <= 1'b0;
            previous_above_10 <= 1'b0;
            arp_head_match  <= 1'b0;
            ip_byte_match   <= '0;
            index           <= '0;
            at              <= POSITIONS'(1);
            within_mac      <= 1'b0;
            within_arp_mac  <= 1'b0;
            within_header   <= 1'b0;
            within_request  <= 1'b0;
            from_18         <= 1'b0;
            from_38         <= 1'b0;
            from_40         <= 1'b0;
            mac_byte        <= 1'b0;
            fail            <= '1;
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
            udp_inside      <= 1'b0;
            udp_register    <= 1'b0;
            udp_magic       <= 1'b0;
            udp_readout     <= 1'b0;
            reached         <= 1'b0;
            arp_reached     <= 1'b0;
            total_ok        <= 1'b0;
            ip_body         <= 1'b0;
            udp_body        <= 1'b0;
            total_length    <= '0;
            udp_length      <= '0;
        end else if (flush) begin
            index          <= '0;
            at             <= POSITIONS'(1);
            within_mac     <= 1'b0;
            within_arp_mac <= 1'b0;
            within_header  <= 1'b0;
            within_request <= 1'b0;
            from_18        <= 1'b0;
            from_38        <= 1'b0;
            from_40        <= 1'b0;
            mac_byte     <= 1'b0;
            fail         <= '1;
            request_open <= 1'b0;
        end else begin
            // Open the request fields to a frame that has passed the park point, so that they
            // hold still while the register service answers the request before it
            if (walk_take && at[0])
                request_open <= 1'b0;
            if (walk_take && good && is_register && at[41])
                request_open <= 1'b1;

            // Prepare the length checks well before they are used
            header_ok    <= header_fold[15:0] == {15'h7FFF, !header_fold[16]};
            udp_inside   <= udp_length <= {5'd0, total_length} - 16'd20;
            udp_register <= at_least(udp_length, 16'd24);
            udp_magic    <= at_least(udp_length, 16'd10);
            udp_readout  <= udp_length == 16'd24;
            total_ok     <= at_least(16'(total_length), 16'd28);

            // Latch the addresses between frames
            if (at[0]) begin
                frame_mac <= own_mac;
                frame_ip  <= own_ip;
            end

            if (walk_take) begin
                recent <= word_value[23:0];
                if (in_last)
                    index <= '0;
                else if (index != 11'h7FF)
                    index <= index + 11'd1;

                // Decode the next position now, so the byte checks below see a single flag
                if (in_last) begin
                    at             <= POSITIONS'(1);
                    within_mac     <= 1'b0;
                    within_arp_mac <= 1'b0;
                    within_header  <= 1'b0;
                    within_request <= 1'b0;
                    from_18        <= 1'b0;
                    from_38        <= 1'b0;
                    from_40        <= 1'b0;
                end else begin
                    at <= at << 1;
                    if (at[4])
                        within_mac <= 1'b1;
                    if (at[10])
                        within_mac <= 1'b0;
                    if (at[20])
                        within_arp_mac <= 1'b1;
                    if (at[26])
                        within_arp_mac <= 1'b0;
                    if (at[13])
                        within_header <= 1'b1;
                    if (at[33])
                        within_header <= 1'b0;
                    if (at[57])
                        within_request <= 1'b1;
                    if (index == 11'd185)
                        within_request <= 1'b0;
                    if (at[17])
                        from_18 <= 1'b1;
                    if (at[37])
                        from_38 <= 1'b1;
                    if (at[39])
                        from_40 <= 1'b1;
                end

                // Mark the sender's MAC bytes one byte ahead, in the Ethernet and ARP headers
                mac_byte <= !in_last && (within_mac || (is_arp && within_arp_mac));
                if (mac_byte)
                    source_mac <= {source_mac[39:0], in_data};

                // Track the end of the IPv4 packet and of the UDP datagram one byte ahead
                if (at[0]) begin
                    reached     <= 1'b0;
                    arp_reached <= 1'b0;
                    ip_body     <= 1'b1;
                    udp_body    <= 1'b1;
                end else begin
                    if (at[44])
                        arp_reached <= 1'b1;
                    if (from_18 && {1'b0, index} == ip_check)
                        reached <= 1'b1;
                    if (from_18 && {1'b0, index} == ip_final)
                        ip_body <= 1'b0;
                    if (from_40 && {1'b0, index} == udp_final)
                        udp_body <= 1'b0;
                end

                // Compare each byte with the high byte of the 16-bit fields, for use with the next byte
                previous_08 <= in_class[BYTE_08];
                previous_1b <= in_class[BYTE_1B];
                previous_41 <= in_class[BYTE_41];
                previous_43 <= in_class[BYTE_43];

                // Classify the high byte of the length fields, for the range checks on their low byte
                previous_zero     <= in_class[BYTE_00];
                previous_below_5  <= in_class[BYTE_BELOW_05];
                previous_5        <= in_class[BYTE_05];
                previous_10       <= in_class[BYTE_10];
                previous_above_10 <= in_class[BYTE_FROM_11];

                // Ethernet header
                if (at[0]) begin
                    fail            <= '0;
                    is_arp          <= 1'b0;
                    is_ipv4         <= 1'b0;
                    is_icmp         <= 1'b0;
                    is_udp          <= 1'b0;
                    is_register     <= 1'b0;
                    is_readout      <= 1'b0;
                    own_match       <= in_check == frame_mac[47:40];
                    broadcast_match <= in_class[BYTE_FF];
                    header_sum      <= '0;
                end
                if (at[1]) begin
                    own_match       <= own_match && in_check == frame_mac[39:32];
                    broadcast_match <= broadcast_match && in_class[BYTE_FF];
                end
                if (at[2]) begin
                    own_match       <= own_match && in_check == frame_mac[31:24];
                    broadcast_match <= broadcast_match && in_class[BYTE_FF];
                end
                if (at[3]) begin
                    own_match       <= own_match && in_check == frame_mac[23:16];
                    broadcast_match <= broadcast_match && in_class[BYTE_FF];
                end
                if (at[4]) begin
                    own_match       <= own_match && in_check == frame_mac[15:8];
                    broadcast_match <= broadcast_match && in_class[BYTE_FF];
                end
                if (at[5]) begin
                    if (!((own_match && in_check == frame_mac[7:0]) || (broadcast_match && in_class[BYTE_FF])))
                        fail[1] <= 1'b1;
                end
                if (at[13]) begin
                    is_arp  <= previous_08 && in_class[BYTE_06];
                    is_ipv4 <= previous_08 && in_class[BYTE_00];
                    if (!(previous_08 && (in_class[BYTE_06] || in_class[BYTE_00])))
                        fail[2] <= 1'b1;
                end

                // Compare the first three bytes of the fixed ARP words and of the own address
                // ahead of the last
                if (at[16])
                    arp_head_match <= recent[15:0] == 16'h0001 && in_class[BYTE_08];
                if (at[20])
                    arp_head_match <= recent[15:0] == 16'h0604 && in_class[BYTE_00];
                if (at[30] || at[38])
                    ip_byte_match[2] <= in_check == frame_ip[31:24];
                if (at[31] || at[39])
                    ip_byte_match[1] <= in_check == frame_ip[23:16];
                if (at[32] || at[40])
                    ip_byte_match[0] <= in_check == frame_ip[15:8];

                // ARP request for the own address
                if (is_arp) begin
                    if (at[17] && !(arp_head_match && in_class[BYTE_00])) fail[3] <= 1'b1;
                    if (at[21] && !(arp_head_match && in_class[BYTE_01])) fail[4] <= 1'b1;
                    if (at[31]) source_ip <= word_value;
                    if (at[41] && !(&ip_byte_match && in_check == frame_ip[7:0])) fail[5] <= 1'b1;
                end

                // IPv4 header without options or fragments, checksum over bytes 14 to 33
                if (within_header && index[0])
                    header_sum <= header_sum + {4'd0, word_value[15:0]};

                if (is_ip) begin
                    if (at[14] && !in_class[BYTE_45]) fail[6] <= 1'b1;
                    if (at[17]) begin
                        // A length above 1500 fails the frame, so eleven bits are kept
                        total_length <= word_value[10:0];
                        ip_check     <= word_value[11:0] + 12'd16;
                        ip_final     <= word_value[11:0] + 12'd13;
                        if (!(!previous_zero || in_class[BYTE_FROM_20])
                            || !(previous_below_5 || (previous_5 && in_class[BYTE_UP_TO_DC])))
                            fail[7] <= 1'b1;
                    end
                    if (at[21] && !(recent[5:0] == 6'd0 && in_class[BYTE_00])) fail[8] <= 1'b1;
                    if (at[23]) begin
                        if (in_class[BYTE_01]) begin
                            is_ipv4 <= 1'b0;
                            is_icmp <= 1'b1;
                        end else if (in_class[BYTE_11]) begin
                            is_ipv4 <= 1'b0;
                            is_udp  <= 1'b1;
                        end else begin
                            fail[9] <= 1'b1;
                        end
                    end
                    if (at[29]) source_ip <= word_value;
                    if (at[33] && !(&ip_byte_match && in_check == frame_ip[7:0])) fail[10] <= 1'b1;
                end

                // ICMP echo request
                if (is_icmp) begin
                    if (at[34] && !in_class[BYTE_08]) fail[11] <= 1'b1;
                    if (at[35] && !in_class[BYTE_00]) fail[12] <= 1'b1;
                end

                // UDP to the register or read-out service
                if (is_udp || is_register || is_readout) begin
                    if (at[35]) source_port <= word_value[15:0];
                    if (at[37]) begin
                        if (previous_1b && in_class[BYTE_58]) begin
                            is_udp      <= 1'b0;
                            is_register <= 1'b1;
                        end else if (previous_1b && in_class[BYTE_59]) begin
                            is_udp     <= 1'b0;
                            is_readout <= 1'b1;
                        end else begin
                            fail[13] <= 1'b1;
                        end
                    end
                    if (at[39]) begin
                        udp_length <= word_value[15:0];
                        udp_final  <= word_value[11:0] + 12'd33;
                    end
                    if (at[43]) begin
                        if (is_readout ? !(previous_43 && in_class[BYTE_52]) : !(previous_41 && in_class[BYTE_47]))
                            fail[14] <= 1'b1;
                    end

                end
            end
        end
    end

    // Hand frames over
    // The registers below take the byte from its copy, because the one byte's route to every load of
    // the parser came within 0.6 ns in the image.
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            reply_mac         <= '0;
            reply_ip          <= '0;
            reply_port        <= '0;
            handover          <= 1'b0;
            handover_reply    <= 1'b0;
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
            readout_valid     <= 1'b0;
            readout_bad       <= 1'b0;
            readout_operation <= '0;
            readout_tag       <= '0;
            readout_address   <= '0;
            readout_count     <= '0;
            readout_faults    <= '0;
        end else begin
            arp_valid     <= 1'b0;
            echo_write    <= 1'b0;
            echo_valid    <= 1'b0;
            request_write <= 1'b0;
            request_valid <= 1'b0;
            readout_valid <= 1'b0;
            handover      <= 1'b0;

            // The sender's fields stay put until byte 6 of the next frame. A read-out request leaves
            // the reply addresses alone, because it is not parked behind the reply being sent.
            if (handover_reply) begin
                reply_mac  <= source_mac;
                reply_ip   <= source_ip;
                reply_port <= source_port;
            end
            if (handover) begin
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
                    KIND_READOUT: begin
                        readout_valid <= 1'b1;
                        readout_bad   <= readout_faults != '0 || !udp_readout;
                    end
                    default: ;
                endcase
            end

            // Collect the request header fields
            if (field_take && request_open) begin
                if (at[44]) request_operation <= in_check;
                if (at[45]) request_count     <= in_check;
                if (at[49]) request_session   <= store_value;
                if (at[53]) request_sequence  <= store_value;
                if (at[57]) request_address   <= store_value;
            end

            // The ready is low in a clock with flush, so a take never meets a flush
            if (store_take) begin
                // Store the echo identifier, sequence and data
                echo_address <= echo_offset;
                echo_data    <= in_check;
                if (is_icmp && good && from_38 && ip_body)
                    echo_write <= 1'b1;
                if (is_icmp && at[37])
                    echo_checksum <= store_value[15:0];

                // Collect the request header and data words
                request_word <= word_number;
                request_data <= store_value;
                if (is_register && good && within_request && index[1:0] == 2'd1 && udp_body)
                    request_write <= 1'b1;

                // Collect the read-out request. A field that the datagram does not reach reads zero.
                if (at[44]) begin
                    readout_operation <= udp_body ? in_check : 8'd0;
                    readout_faults[0] <= !in_class[BYTE_01];
                end
                if (at[45]) readout_faults[1] <= !in_class[BYTE_00];
                if (at[49]) readout_tag <= udp_body ? store_value : 32'd0;
                if (at[53]) begin
                    readout_address   <= udp_body ? store_value : 32'd0;
                    readout_faults[2] <= recent[23:16] != 8'd0;
                end
                if (at[55]) begin
                    readout_count     <= store_value[12:0];
                    readout_faults[3] <= previous_zero && in_class[BYTE_00];
                    readout_faults[4] <= previous_above_10 || (previous_10 && !in_class[BYTE_00]);
                end
                if (at[57]) readout_faults[5] <= !(previous_zero && in_class[BYTE_00]);

                // Decide the hand-over now and make it on the next clock
                handover       <= in_last && good && complete;
                handover_reply <= in_last && good && complete && !is_readout;
                handover_kind  <= kind;
            end
        end
    end

endmodule
