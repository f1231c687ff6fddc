// Capture control and registers

module capture_control (
    input  logic        clk_sdram,
    input  logic        rst_sdram,

    // Capture FIFO read side
    input  logic        rst_corr,
    input  logic        fifo_empty,
    input  logic [35:0] fifo_entry,
    input  logic [9:0]  fifo_fill,
    output logic        fifo_read,

    // Register target
    input  logic        sdram_bus_valid,
    input  logic        sdram_bus_write,
    input  logic [15:0] sdram_bus_address,
    input  logic [31:0] sdram_bus_write_data,
    output logic        sdram_bus_ready,
    output logic [31:0] sdram_bus_read_data,
    output logic [2:0]  sdram_bus_status,

    // Command engine
    output logic        capture_start,
    output logic [23:0] address_mask,
    output logic        stage_push,
    output logic [31:0] stage_word,
    input  logic [4:0]  stage_count,
    output logic        flush,
    output logic        mask_tail,
    input  logic        writes_done,
    input  logic        fetch_active,
    input  logic        initialized,
    input  logic        refresh_issued,
    input  logic        write_data_clock,
    input  logic        engine_busy,

    // Stored part of the buffer, for the read-out checks
    output logic        capture_busy,
    output logic [23:0] oldest_address,
    output logic [24:0] words_stored
);

    localparam logic [2:0] STATUS_OK          = 3'd0;
    localparam logic [2:0] STATUS_REFUSED     = 3'd5;
    localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd6;

    localparam logic [1:0] SOURCE_COMMAND  = 2'd0;
    localparam logic [1:0] SOURCE_BLANKING = 2'd1;
    localparam logic [1:0] SOURCE_PPS      = 2'd2;

    // Register word indexes
    localparam logic [4:0] REGISTER_STATUS          = 5'h00;
    localparam logic [4:0] REGISTER_COMMAND         = 5'h01;
    localparam logic [4:0] REGISTER_CONFIG          = 5'h02;
    localparam logic [4:0] REGISTER_POST_WORDS      = 5'h03;
    localparam logic [4:0] REGISTER_PPS_AFTER_LOW   = 5'h04;
    localparam logic [4:0] REGISTER_PPS_AFTER_HIGH  = 5'h05;
    localparam logic [4:0] REGISTER_TRIGGER_ADDRESS = 5'h06;
    localparam logic [4:0] REGISTER_LAST_ADDRESS    = 5'h07;
    localparam logic [4:0] REGISTER_OLDEST_ADDRESS  = 5'h08;
    localparam logic [4:0] REGISTER_WORDS_STORED    = 5'h09;
    localparam logic [4:0] REGISTER_OLDEST_LOW      = 5'h0A;
    localparam logic [4:0] REGISTER_OLDEST_HIGH     = 5'h0B;
    localparam logic [4:0] REGISTER_TRIGGER_LOW     = 5'h0C;
    localparam logic [4:0] REGISTER_TRIGGER_HIGH    = 5'h0D;
    localparam logic [4:0] REGISTER_HIGH_WATER      = 5'h0E;
    localparam logic [4:0] REGISTER_REFRESH_COUNT   = 5'h0F;
    localparam logic [4:0] REGISTER_WRITE_CLOCKS    = 5'h10;
    localparam logic [4:0] REGISTER_BUSY_CLOCKS     = 5'h11;

    // ------------------------------------------------------------------
    // Stream
    // ------------------------------------------------------------------

    // See the end of the stream when the corr reset asserts
    logic stream_reset_caught;
    logic stream_lost;

    reset_sync stream_reset_catch (
        .clock     (clk_sdram),
        .reset_in  (rst_corr),
        .reset_out (stream_reset_caught)
    );

    sync_bit stream_reset_sync (
        .clock    (clk_sdram),
        .reset    (rst_sdram),
        .data_in  (stream_reset_caught),
        .data_out (stream_lost)
    );

    // Drain the FIFO whenever the staging buffer has room for the words in flight
    // An entry arrives two clocks after its read, through the RAM and one fabric register.
    logic entry_fetched;
    logic entry_valid;

    assign fifo_read = !fifo_empty && !entry_fetched && !entry_valid && stage_count <= 5'd12;

    always_ff @(posedge clk_sdram or posedge rst_sdram) begin
        if (rst_sdram) begin
            entry_fetched <= 1'b0;
            entry_valid   <= 1'b0;
        end else begin
            entry_fetched <= fifo_read;
            entry_valid   <= entry_fetched;
        end
    end

    // Count the words from the last sample count, and mark the words that may trigger
    logic [47:0] pps_after;
    logic [47:0] next_count;
    logic        count_known;
    logic        low_seen;
    logic        restart_mark;
    logic [31:0] count_low;
    logic [47:0] entry_count;
    logic [47:0] pps_stamp;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0] pps_distance;
    /* verilator lint_on UNUSEDSIGNAL */

    logic        word_valid;
    logic [31:0] word_data;
    logic [47:0] word_count;
    logic        word_blank;
    logic        word_pps;
    logic        stream_gap;

    assign entry_count  = {fifo_entry[15:0], count_low};
    assign pps_stamp    = {next_count[47:1], !fifo_entry[32]};
    assign pps_distance = pps_stamp - pps_after;

    always_ff @(posedge clk_sdram or posedge rst_sdram) begin
        if (rst_sdram) begin
            next_count   <= '0;
            count_known  <= 1'b0;
            low_seen     <= 1'b0;
            restart_mark <= 1'b0;
            count_low    <= '0;
            word_valid   <= 1'b0;
            word_data    <= '0;
            word_count   <= '0;
            word_blank   <= 1'b0;
            word_pps     <= 1'b0;
            stream_gap   <= 1'b0;
        end else begin
            word_valid <= 1'b0;
            stream_gap <= 1'b0;

            if (entry_valid) begin
                if (fifo_entry[35] && !fifo_entry[34]) begin
                    count_low    <= fifo_entry[31:0];
                    restart_mark <= fifo_entry[33];
                    low_seen     <= 1'b1;
                end else if (fifo_entry[35]) begin
                    if (low_seen) begin
                        next_count  <= entry_count;
                        count_known <= 1'b1;
                        stream_gap  <= count_known && (restart_mark || entry_count != next_count);
                    end
                    low_seen <= 1'b0;
                end else if (count_known) begin
                    word_valid <= 1'b1;
                    word_data  <= fifo_entry[31:0];
                    word_count <= next_count;
                    word_blank <= fifo_entry[34];
                    word_pps   <= (fifo_entry[32] || fifo_entry[33]) && !pps_distance[47];
                    next_count <= next_count + 48'd2;
                end
            end

            if (stream_lost) begin
                count_known <= 1'b0;
                low_seen    <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------

    typedef enum logic [1:0] {
        CAPTURE_IDLE,
        CAPTURE_RUNNING,
        CAPTURE_FLUSH
    } capture_state_t;

    capture_state_t capture_state;

    logic [4:0]  config_size;
    logic [23:0] config_mask;
    logic        config_blanking;
    logic        config_pps;
    logic [31:0] post_words;
    logic [4:0]  latched_size;
    logic        triggered;
    logic        trigger_pending;
    logic [1:0]  trigger_source;
    logic        stop_complete;
    logic        stop_overflow;
    logic        stop_lost;
    logic        stop_aborted;
    logic        wrapped;
    logic        any_written;
    logic [23:0] write_address;
    logic [23:0] next_address;
    logic [23:0] last_address;
    logic [23:0] trigger_address;
    logic [23:0] post_left;
    logic [47:0] oldest_sample;
    logic [47:0] trigger_sample;
    logic [9:0]  high_water;
    logic [31:0] refresh_count;
    logic [31:0] write_clocks;
    logic [31:0] busy_clocks;

    logic        start_request;
    logic        start_taken;
    logic        post_fits;
    logic [24:0] buffer_words;
    logic        trigger_request;
    logic        abort_request;
    logic        trigger_now;
    logic [1:0]  trigger_now_source;
    logic        last_word;

    assign next_address   = (write_address + 24'd1) & address_mask;
    assign capture_busy   = capture_state != CAPTURE_IDLE || start_taken;
    assign flush          = capture_state == CAPTURE_FLUSH;
    assign mask_tail      = wrapped;
    assign oldest_address = wrapped ? write_address : '0;
    assign words_stored   = wrapped ? buffer_words : 25'(write_address);
    assign stage_push     = capture_state == CAPTURE_RUNNING && word_valid;
    assign stage_word     = word_data;

    // The first source to mark a word wins, command ahead of blanking ahead of PPS on one word
    assign trigger_now        = !triggered && (trigger_pending || (word_blank && config_blanking) ||
                                               (word_pps && config_pps));
    assign trigger_now_source = trigger_pending ? SOURCE_COMMAND :
                                word_blank && config_blanking ? SOURCE_BLANKING : SOURCE_PPS;
    assign last_word          = trigger_now ? post_words == '0 : triggered && post_left == 24'd1;

    always_ff @(posedge clk_sdram or posedge rst_sdram) begin
        if (rst_sdram) begin
            capture_state   <= CAPTURE_IDLE;
            capture_start   <= 1'b0;
            start_taken     <= 1'b0;
            post_fits       <= 1'b0;
            latched_size    <= '0;
            address_mask    <= '0;
            buffer_words    <= 25'd1;
            triggered       <= 1'b0;
            trigger_pending <= 1'b0;
            trigger_source  <= '0;
            stop_complete   <= 1'b0;
            stop_overflow   <= 1'b0;
            stop_lost       <= 1'b0;
            stop_aborted    <= 1'b0;
            wrapped         <= 1'b0;
            any_written     <= 1'b0;
            write_address   <= '0;
            last_address    <= '0;
            trigger_address <= '0;
            post_left       <= '0;
            oldest_sample   <= '0;
            trigger_sample  <= '0;
            high_water      <= '0;
            write_clocks    <= '0;
            busy_clocks     <= '0;
        end else begin
            capture_start <= 1'b0;
            start_taken   <= start_request;
            post_fits     <= (post_words & ~32'(config_mask)) == '0;

            // Keep the activity figures of the capture
            if (fifo_fill > high_water)
                high_water <= fifo_fill;
            if (write_data_clock && write_clocks != '1)
                write_clocks <= write_clocks + 32'd1;
            if (engine_busy && busy_clocks != '1)
                busy_clocks <= busy_clocks + 32'd1;

            case (capture_state)
                // Take the start one clock after its access, so the many registers that it clears
                // load from one flop
                CAPTURE_IDLE: begin
                    if (start_taken) begin
                        capture_state   <= CAPTURE_RUNNING;
                        capture_start   <= 1'b1;
                        latched_size    <= config_size;
                        address_mask    <= address_mask_of(config_size);
                        buffer_words    <= 25'd1 << config_size;
                        triggered       <= 1'b0;
                        trigger_pending <= 1'b0;
                        trigger_source  <= '0;
                        stop_complete   <= 1'b0;
                        stop_overflow   <= 1'b0;
                        stop_lost       <= 1'b0;
                        stop_aborted    <= 1'b0;
                        wrapped         <= 1'b0;
                        any_written     <= 1'b0;
                        write_address   <= '0;
                        last_address    <= '0;
                        trigger_address <= '0;
                        oldest_sample   <= '0;
                        trigger_sample  <= '0;
                        high_water      <= '0;
                        write_clocks    <= '0;
                        busy_clocks     <= '0;
                    end
                end

                CAPTURE_RUNNING: begin
                    // Write the word, and move the oldest word on once the buffer has wrapped
                    if (word_valid) begin
                        any_written   <= 1'b1;
                        last_address  <= write_address;
                        write_address <= next_address;
                        if (next_address == '0)
                            wrapped <= 1'b1;
                        if (!any_written)
                            oldest_sample <= word_count;
                        else if (wrapped)
                            oldest_sample <= oldest_sample + 48'd2;

                        if (trigger_now) begin
                            triggered       <= 1'b1;
                            trigger_pending <= 1'b0;
                            trigger_source  <= trigger_now_source;
                            trigger_address <= write_address;
                            trigger_sample  <= word_count;
                            post_left       <= post_words[23:0];
                        end else if (triggered) begin
                            post_left <= post_left - 24'd1;
                        end
                    end

                    if (trigger_request)
                        trigger_pending <= 1'b1;

                    // Stop on the last word, a gap in the stream, its end or an abort
                    if (word_valid && last_word) begin
                        stop_complete <= 1'b1;
                        capture_state <= CAPTURE_FLUSH;
                    end else if (stream_gap) begin
                        stop_overflow <= 1'b1;
                        capture_state <= CAPTURE_FLUSH;
                    end else if (stream_lost) begin
                        stop_lost     <= 1'b1;
                        capture_state <= CAPTURE_FLUSH;
                    end else if (abort_request) begin
                        stop_aborted  <= 1'b1;
                        capture_state <= CAPTURE_FLUSH;
                    end
                end

                // Write the words held, then freeze the buffer
                CAPTURE_FLUSH: begin
                    if (writes_done)
                        capture_state <= CAPTURE_IDLE;
                end

                default: capture_state <= CAPTURE_IDLE;
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------

    logic [4:0]  register_index;
    logic        register_mapped;
    logic        register_write;
    logic        command_start;
    logic        start_command;
    logic        command_trigger;
    logic        command_abort;
    logic        command_unknown;
    logic        size_refused;
    logic        request_decoded;
    logic        access;
    logic        start_allowed;
    logic [31:0] status_word;
    logic [31:0] read_word;

    // Decode the request a clock after it arrives
    // The bus bridge holds a request until it is answered, so its address and data decode into
    // registers first, and the access is taken in the next clock. The bridge's registers sit with the
    // network unit, and the decode straight from them into the read-back selection took 7.8 to 8.8 ns
    // of route at 100 MHz in the first converged routes of the image.
    always_ff @(posedge clk_sdram) begin
        register_index  <= sdram_bus_address[6:2];
        register_mapped <= sdram_bus_address[15:7] == '0 && sdram_bus_address[1:0] == 2'd0 &&
                           sdram_bus_address[6:2] <= REGISTER_BUSY_CLOCKS;
        register_write  <= sdram_bus_write;
        command_start   <= sdram_bus_write_data == 32'd1;
        start_command   <= sdram_bus_write && sdram_bus_address[6:2] == REGISTER_COMMAND &&
                           sdram_bus_write_data == 32'd1;
        command_trigger <= sdram_bus_write_data == 32'd2;
        command_abort   <= sdram_bus_write_data == 32'd3;
        command_unknown <= sdram_bus_write_data == '0 || sdram_bus_write_data > 32'd3;
        size_refused    <= sdram_bus_write_data[4:0] < 5'd10 || sdram_bus_write_data[4:0] > 5'd24;
    end

    // The decode belongs to the request on the bus when the request was there a clock ago and was
    // neither answered then nor taken then
    always_ff @(posedge clk_sdram or posedge rst_sdram) begin
        if (rst_sdram)
            request_decoded <= 1'b0;
        else
            request_decoded <= sdram_bus_valid && !sdram_bus_ready && !access;
    end

    // A start waits for a fetch in progress to end, so the fetch answers ok and the start follows it
    // The start command is decoded with the request, so the access is three flip-flops and the fetch
    // flag, since the index compare into every answer register took up to 0.4 ns too long.
    assign access = request_decoded && !sdram_bus_ready && !(start_command && fetch_active);

    assign start_allowed = capture_state == CAPTURE_IDLE && !start_taken && initialized && count_known && post_fits;

    assign start_request   = access && register_mapped && register_write && register_index == REGISTER_COMMAND &&
                             command_start && start_allowed;
    assign trigger_request = access && register_mapped && register_write && register_index == REGISTER_COMMAND &&
                             command_trigger && capture_state == CAPTURE_RUNNING &&
                             !triggered && !trigger_pending;
    assign abort_request   = access && register_mapped && register_write && register_index == REGISTER_COMMAND &&
                             command_abort;

    function automatic logic [23:0] address_mask_of(input logic [4:0] size);
        return 24'((25'd1 << size) - 25'd1);
    endfunction

`ifndef SYNTHESIS
    // Check the decoded start command and the size mask against their sources
    always @(posedge clk_sdram)
        if (!rst_sdram && !$isunknown(register_index) && !$isunknown(register_write) &&
                !$isunknown(command_start) && !$isunknown(config_size))
            assert (start_command == (register_write && register_index == REGISTER_COMMAND && command_start) &&
                    config_mask == address_mask_of(config_size))
                else $error("capture_control: a decoded command or the size mask differs from its source");
`endif

    assign status_word = {3'd0, latched_size, 7'd0, fetch_active, 2'd0, trigger_source, 3'd0, wrapped,
                          stop_aborted, stop_lost, stop_overflow, stop_complete, triggered, capture_busy,
                          count_known, initialized};

    always_comb begin
        case (register_index)
            REGISTER_STATUS:          read_word = status_word;
            REGISTER_CONFIG:          read_word = {22'd0, config_pps, config_blanking, 3'd0, config_size};
            REGISTER_POST_WORDS:      read_word = post_words;
            REGISTER_PPS_AFTER_LOW:   read_word = pps_after[31:0];
            REGISTER_PPS_AFTER_HIGH:  read_word = {16'd0, pps_after[47:32]};
            REGISTER_TRIGGER_ADDRESS: read_word = {8'd0, trigger_address};
            REGISTER_LAST_ADDRESS:    read_word = {8'd0, last_address};
            REGISTER_OLDEST_ADDRESS:  read_word = {8'd0, oldest_address};
            REGISTER_WORDS_STORED:    read_word = {7'd0, words_stored};
            REGISTER_OLDEST_LOW:      read_word = oldest_sample[31:0];
            REGISTER_OLDEST_HIGH:     read_word = {16'd0, oldest_sample[47:32]};
            REGISTER_TRIGGER_LOW:     read_word = trigger_sample[31:0];
            REGISTER_TRIGGER_HIGH:    read_word = {16'd0, trigger_sample[47:32]};
            REGISTER_HIGH_WATER:      read_word = {22'd0, high_water};
            REGISTER_REFRESH_COUNT:   read_word = refresh_count;
            REGISTER_WRITE_CLOCKS:    read_word = write_clocks;
            REGISTER_BUSY_CLOCKS:     read_word = busy_clocks;
            default:                  read_word = '0;
        endcase
    end

    // Answer every access in the clock after its decode, or after the fetch that holds a start
    always_ff @(posedge clk_sdram or posedge rst_sdram) begin
        if (rst_sdram) begin
            sdram_bus_ready     <= 1'b0;
            sdram_bus_read_data <= '0;
            sdram_bus_status    <= STATUS_OK;
            config_size         <= 5'd24;
            config_mask         <= address_mask_of(5'd24);
            config_blanking     <= 1'b0;
            config_pps          <= 1'b0;
            post_words          <= 32'h0080_0000;
            pps_after           <= '0;
            refresh_count       <= '0;
        end else begin
            sdram_bus_ready <= access;

            if (refresh_issued)
                refresh_count <= refresh_count + 32'd1;

            if (access) begin
                sdram_bus_read_data <= '0;
                sdram_bus_status    <= STATUS_OK;

                if (!register_mapped) begin
                    sdram_bus_status <= STATUS_BAD_ADDRESS;
                end else if (!register_write) begin
                    sdram_bus_read_data <= read_word;
                end else begin
                    case (register_index)
                        REGISTER_COMMAND: begin
                            if (command_start && !start_request)
                                sdram_bus_status <= STATUS_REFUSED;
                            else if (command_trigger && !trigger_request)
                                sdram_bus_status <= STATUS_REFUSED;
                            else if (command_unknown)
                                sdram_bus_status <= STATUS_REFUSED;
                        end

                        REGISTER_CONFIG: begin
                            if (capture_busy || size_refused) begin
                                sdram_bus_status <= STATUS_REFUSED;
                            end else begin
                                config_size     <= sdram_bus_write_data[4:0];
                                config_mask     <= address_mask_of(sdram_bus_write_data[4:0]);
                                config_blanking <= sdram_bus_write_data[8];
                                config_pps      <= sdram_bus_write_data[9];
                            end
                        end

                        REGISTER_POST_WORDS: begin
                            if (capture_busy)
                                sdram_bus_status <= STATUS_REFUSED;
                            else
                                post_words <= sdram_bus_write_data;
                        end

                        REGISTER_PPS_AFTER_LOW: begin
                            if (capture_busy)
                                sdram_bus_status <= STATUS_REFUSED;
                            else
                                pps_after[31:0] <= sdram_bus_write_data;
                        end

                        REGISTER_PPS_AFTER_HIGH: begin
                            if (capture_busy)
                                sdram_bus_status <= STATUS_REFUSED;
                            else
                                pps_after[47:32] <= sdram_bus_write_data[15:0];
                        end

                        default: sdram_bus_status <= STATUS_REFUSED;
                    endcase
                end
            end
        end
    end

`ifndef SYNTHESIS
    // Check that the bus holds a request until it is answered, which the registered decode relies on
    logic [15:0] bus_address_seen;
    logic        bus_write_seen;
    logic [31:0] bus_write_data_seen;

    always @(posedge clk_sdram) begin
        bus_address_seen    <= sdram_bus_address;
        bus_write_seen      <= sdram_bus_write;
        bus_write_data_seen <= sdram_bus_write_data;
        if (!rst_sdram && request_decoded)
            assert (sdram_bus_valid && sdram_bus_address == bus_address_seen && sdram_bus_write == bus_write_seen
                    && sdram_bus_write_data == bus_write_data_seen)
                else $error("capture_control: bus request changed before it was answered");
    end

    // Check that a word never meets a full staging buffer and that the count rule holds
    always @(posedge clk_sdram) begin
        if (!rst_sdram && stage_push)
            assert (stage_count < 5'd16) else $error("capture_control: staging buffer full");
        if (!rst_sdram && capture_state == CAPTURE_RUNNING && word_valid && any_written)
            assert (wrapped || oldest_sample + 48'(2 * write_address) == word_count)
                else $error("capture_control: word count %0d does not follow the oldest sample", word_count);
    end
`endif

endmodule
