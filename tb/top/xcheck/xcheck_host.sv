// Host side of the RGMII link

`timescale 1ns / 1ps

module xcheck_host (
    input  logic       clk_rx,
    input  logic       clk_sys,
    output logic [7:0] rgmii_rx_data,
    output logic [1:0] rgmii_rx_ctl,
    input  logic [7:0] rgmii_tx_data,
    input  logic [1:0] rgmii_tx_ctl
);

    localparam logic [47:0] HOST_MAC         = 48'h02_00_00_00_00_01;
    localparam logic [31:0] HOST_IP          = 32'hC0A8_0A01;
    localparam logic [15:0] HOST_PORT        = 16'd7011;
    localparam logic [47:0] IMAGE_MAC        = 48'h02_41_4E_49_53_01;
    localparam logic [31:0] IMAGE_IP         = 32'hC0A8_0A02;
    localparam logic [15:0] REGISTER_PORT    = 16'd7000;
    localparam logic [15:0] MEASUREMENT_PORT = 16'd7002;
    localparam logic [15:0] STREAM_PORT      = 16'd7010;
    localparam int          RESPONSE_CYCLES  = 25000;
    localparam int          ATTEMPTS         = 6;

    localparam logic [7:0] OPEN  = 8'd1;
    localparam logic [7:0] READ  = 8'd2;
    localparam logic [7:0] WRITE = 8'd3;

    // Step the Ethernet CRC by one byte
    function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
        crc = crc ^ {24'd0, data};
        for (int step = 0; step < 8; step++)
            crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        return crc;
    endfunction

    // ------------------------------------------------------------------
    // Receive pins of the image, one byte per rx clock
    // ------------------------------------------------------------------

    logic [7:0] wire_bytes [0:1599];
    int         wire_length  = 0;
    int         wire_position = 0;
    int         wire_gap     = 0;
    bit         wire_pending = 1'b0;
    int         frames_sent  = 0;

    initial begin
        rgmii_rx_data = 8'h00;
        rgmii_rx_ctl  = 2'b00;
    end

    // Change the pins half a period ahead of the edge that takes them
    always @(negedge clk_rx) begin
        if (wire_gap > 0) begin
            wire_gap--;
            rgmii_rx_ctl  = 2'b00;
            rgmii_rx_data = 8'h00;
        end else if (wire_pending) begin
            rgmii_rx_ctl  = 2'b11;
            rgmii_rx_data = wire_bytes[wire_position];
            wire_position++;
            if (wire_position == wire_length) begin
                wire_pending  = 1'b0;
                wire_position = 0;
                wire_gap      = 12;
                frames_sent++;
            end
        end else begin
            rgmii_rx_ctl  = 2'b00;
            rgmii_rx_data = 8'h00;
        end
    end

    // Payload of the next datagram
    logic [7:0] payload [0:255];
    int         payload_length;

    function automatic void put_payload(input int width, input logic [31:0] value);
        for (int index = width - 1; index >= 0; index--) begin
            payload[payload_length] = value[8*index +: 8];
            payload_length++;
        end
    endfunction

    // Frame a UDP datagram from the host to the register port
    task automatic send_datagram();
        int          length;
        int          start;
        int          ip_start;
        logic [31:0] sum;
        logic [31:0] crc;
        logic [15:0] ip_identification;

        wait (!wire_pending);
        length = 0;
        for (int index = 0; index < 7; index++)
            wire_bytes[length++] = 8'h55;
        wire_bytes[length++] = 8'hD5;
        start = length;

        // Ethernet header
        for (int index = 5; index >= 0; index--)
            wire_bytes[length++] = IMAGE_MAC[8*index +: 8];
        for (int index = 5; index >= 0; index--)
            wire_bytes[length++] = HOST_MAC[8*index +: 8];
        wire_bytes[length++] = 8'h08;
        wire_bytes[length++] = 8'h00;

        // IPv4 header
        ip_start = length;
        ip_identification = 16'h1000 + 16'(frames_sent);
        wire_bytes[length++] = 8'h45;
        wire_bytes[length++] = 8'h00;
        wire_bytes[length++] = 8'((28 + payload_length) >> 8);
        wire_bytes[length++] = 8'(28 + payload_length);
        wire_bytes[length++] = ip_identification[15:8];
        wire_bytes[length++] = ip_identification[7:0];
        wire_bytes[length++] = 8'h40;
        wire_bytes[length++] = 8'h00;
        wire_bytes[length++] = 8'd64;
        wire_bytes[length++] = 8'd17;
        wire_bytes[length++] = 8'h00;
        wire_bytes[length++] = 8'h00;
        for (int index = 3; index >= 0; index--)
            wire_bytes[length++] = HOST_IP[8*index +: 8];
        for (int index = 3; index >= 0; index--)
            wire_bytes[length++] = IMAGE_IP[8*index +: 8];
        sum = 0;
        for (int index = 0; index < 20; index += 2)
            sum += {wire_bytes[ip_start + index], wire_bytes[ip_start + index + 1]};
        sum = (sum & 32'hFFFF) + (sum >> 16);
        sum = (sum & 32'hFFFF) + (sum >> 16);
        wire_bytes[ip_start + 10] = ~sum[15:8];
        wire_bytes[ip_start + 11] = ~sum[7:0];

        // UDP header without checksum, then the payload
        wire_bytes[length++] = HOST_PORT[15:8];
        wire_bytes[length++] = HOST_PORT[7:0];
        wire_bytes[length++] = REGISTER_PORT[15:8];
        wire_bytes[length++] = REGISTER_PORT[7:0];
        wire_bytes[length++] = 8'((8 + payload_length) >> 8);
        wire_bytes[length++] = 8'(8 + payload_length);
        wire_bytes[length++] = 8'h00;
        wire_bytes[length++] = 8'h00;
        for (int index = 0; index < payload_length; index++)
            wire_bytes[length++] = payload[index];

        // Pad to 60 bytes and append the FCS
        while (length - start < 60)
            wire_bytes[length++] = 8'h00;
        crc = 32'hFFFF_FFFF;
        for (int index = start; index < length; index++)
            crc = crc_byte(crc, wire_bytes[index]);
        crc = ~crc;
        for (int index = 0; index < 4; index++)
            wire_bytes[length++] = crc[8*index +: 8];

        wire_length  = length;
        wire_pending = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Transmit pins of the image
    // ------------------------------------------------------------------

    logic [7:0]  frame [0:2047];
    int          frame_length = 0;
    bit          in_frame = 1'b0;
    realtime     frame_start;

    int          frames_seen = 0;
    int          frame_errors = 0;
    int          stray_frames = 0;
    int          register_responses = 0;
    int          measurement_datagrams = 0;
    realtime     first_measurement;
    logic [63:0] first_record_head;

    bit          response_seen = 1'b0;
    logic [7:0]  response_operation;
    logic [7:0]  response_status;
    logic [31:0] response_session;
    logic [31:0] response_sequence;
    logic [31:0] response_address;
    logic [31:0] response_word;

    function automatic logic [31:0] frame_word(input int at);
        return {frame[at], frame[at + 1], frame[at + 2], frame[at + 3]};
    endfunction

    function automatic logic [15:0] frame_half(input int at);
        return {frame[at], frame[at + 1]};
    endfunction

    function automatic logic [47:0] frame_mac(input int at);
        return {frame[at], frame[at + 1], frame[at + 2], frame[at + 3], frame[at + 4], frame[at + 5]};
    endfunction

    task automatic frame_error(input string message);
        frame_errors++;
        $display("FAIL tx frame %0d at %0.3f us: %s", frames_seen, frame_start / 1000.0, message);
    endtask

    // Check the framing, then sort the frame by its UDP source port
    task automatic finish_frame();
        int          body;
        int          udp_length;
        logic [31:0] crc;
        logic [31:0] sent;
        logic [15:0] source_port;

        frames_seen++;
        if (frame_length < 8 + 64) begin
            frame_error($sformatf("%0d bytes on the wire", frame_length));
            return;
        end
        for (int index = 0; index < 7; index++)
            if (frame[index] !== 8'h55) begin
                frame_error("preamble");
                return;
            end
        if (frame[7] !== 8'hD5) begin
            frame_error("no start delimiter");
            return;
        end
        body = frame_length - 4;
        crc = 32'hFFFF_FFFF;
        for (int index = 8; index < body; index++)
            crc = crc_byte(crc, frame[index]);
        crc = ~crc;
        sent = {frame[body + 3], frame[body + 2], frame[body + 1], frame[body]};
        if (crc !== sent) begin
            frame_error($sformatf("FCS %08x, expected %08x", sent, crc));
            return;
        end
        if (frame_mac(14) !== IMAGE_MAC) begin
            frame_error($sformatf("source MAC %012x", frame_mac(14)));
            return;
        end

        // Frames other than UDP from the image's address are not asked for in this run
        if (frame_half(20) !== 16'h0800 || frame[31] !== 8'd17 || frame_word(34) !== IMAGE_IP) begin
            stray_frames++;
            $display("FAIL tx frame %0d at %0.3f us is not a UDP datagram from the image", frames_seen,
                     frame_start / 1000.0);
            return;
        end
        source_port = frame_half(42);
        udp_length  = frame_half(46);

        if (source_port == REGISTER_PORT && frame_word(38) === HOST_IP && frame_half(44) === HOST_PORT) begin
            if (udp_length < 24 || frame_half(50) !== 16'h4147) begin
                frame_error($sformatf("register response of %0d bytes with magic %04x", udp_length,
                                      frame_half(50)));
                return;
            end
            register_responses++;
            response_operation = frame[52];
            response_status    = frame[53];
            response_session   = frame_word(54);
            response_sequence  = frame_word(58);
            response_address   = frame_word(62);
            response_word      = udp_length >= 28 ? frame_word(66) : 32'h0;
            response_seen      = 1'b1;
            return;
        end

        if (source_port == MEASUREMENT_PORT) begin
            if (frame_mac(8) !== HOST_MAC || frame_word(38) !== HOST_IP || frame_half(44) !== STREAM_PORT) begin
                frame_error($sformatf("measurement datagram to %012x %08x port %0d", frame_mac(8), frame_word(38),
                                      frame_half(44)));
                return;
            end
            if (udp_length != 8 + 44 || frame_half(50) !== 16'h4D53) begin
                frame_error($sformatf("measurement datagram of %0d bytes with magic %04x", udp_length,
                                      frame_half(50)));
                return;
            end
            if (measurement_datagrams == 0) begin
                first_measurement = frame_start;
                first_record_head = {frame_word(58), frame_word(62)};
            end
            measurement_datagrams++;
            $display("     measurement datagram %0d at %0.3f us, record %016x...", frame_half(52),
                     frame_start / 1000.0, {frame_word(58), frame_word(62)});
            return;
        end

        stray_frames++;
        $display("FAIL tx frame %0d at %0.3f us from UDP port %0d", frames_seen, frame_start / 1000.0,
                 source_port);
    endtask

    // Take a byte on every sys edge while TX_CTL is high
    always @(posedge clk_sys) begin
        if (rgmii_tx_ctl[0] === 1'b1) begin
            if (!in_frame) begin
                in_frame     = 1'b1;
                frame_length = 0;
                frame_start  = $realtime;
            end
            if (rgmii_tx_ctl[1] !== 1'b1)
                frame_error("TX_CTL halves differ");
            if (frame_length < 2048)
                frame[frame_length] = rgmii_tx_data;
            frame_length++;
        end else if (in_frame) begin
            in_frame = 1'b0;
            finish_frame();
        end
    end

    // ------------------------------------------------------------------
    // Register client, one request in flight
    // ------------------------------------------------------------------

    logic [31:0] session = 32'h0;
    logic [31:0] last_sequence = 32'h0;
    int          requests = 0;
    int          retries = 0;
    int          lost = 0;

    // Send a request until its response arrives or the attempts run out
    task automatic exchange(input logic [7:0] operation, input logic [7:0] count, input logic [31:0] sequence_number,
                            input logic [31:0] address, input logic [31:0] word, output bit received);
        received = 1'b0;
        requests++;
        for (int attempt = 1; attempt <= ATTEMPTS && !received; attempt++) begin
            payload_length = 0;
            put_payload(2, 32'h4147);
            put_payload(1, {24'd0, operation});
            put_payload(1, {24'd0, count});
            put_payload(4, operation == OPEN ? 32'h0 : session);
            put_payload(4, sequence_number);
            put_payload(4, address);
            if (operation == WRITE)
                put_payload(4, word);
            response_seen = 1'b0;
            send_datagram();
            for (int cycle = 0; cycle < RESPONSE_CYCLES && !received; cycle++) begin
                @(posedge clk_sys);
                received = response_seen && response_operation == (operation | 8'h80)
                           && response_sequence == sequence_number && response_address == address;
                if (response_seen && !received)
                    response_seen = 1'b0;
            end
            if (!received) begin
                retries++;
                $display("     retry %0d of operation %0d at %08x after %0d sys cycles", attempt, operation, address,
                         RESPONSE_CYCLES);
            end
        end
        if (!received)
            lost++;
    endtask

    task automatic open_session(input logic [31:0] nonce, output logic [7:0] status);
        bit received;
        exchange(OPEN, 8'd0, 32'h0, nonce, 32'h0, received);
        status = received ? response_status : 8'hFF;
        if (received && status == 8'd0) begin
            session = response_session;
            last_sequence = 32'h0;
        end
    endtask

    task automatic access(input logic [7:0] operation, input logic [31:0] address, input logic [31:0] word,
                          output logic [7:0] status, output logic [31:0] read_word);
        bit received;
        exchange(operation, 8'd1, last_sequence + 32'd1, address, word, received);
        status = received ? response_status : 8'hFF;
        read_word = received ? response_word : 32'hX;
        if (received && status != 8'd1 && status != 8'd2)
            last_sequence = last_sequence + 32'd1;
    endtask

endmodule
