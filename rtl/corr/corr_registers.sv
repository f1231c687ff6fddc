// Correlator register slave

module corr_registers #(
    // Unit testbenches clear this to run short epochs at code rates far above nominal
    parameter bit CHECK_CODE_RATE = 1'b1,
    // Unit testbenches lower this to count short statistics intervals
    parameter int unsigned MINIMUM_STATS_INTERVAL = 1024
) (
    input  logic                         clk_corr,
    input  logic                         rst_corr,

    // Register bus
    input  logic                         corr_bus_valid,
    input  logic                         corr_bus_write,
    input  logic [15:0]                  corr_bus_address,
    input  logic [31:0]                  corr_bus_write_data,
    output logic                         corr_bus_ready,
    output logic [31:0]                  corr_bus_read_data,
    output logic [2:0]                   corr_bus_status,

    // Sample stream
    input  logic [47:0]                  sample_count,
    input  logic                         sample_running,

    // Blanking
    output logic [3:0]                   blank_force,
    output logic [3:0]                   blank_pulse,
    output logic [19:0]                  blank_threshold,

    // Front-end statistics
    output logic [23:0]                  stats_interval,
    output logic [1:0]                   stats_antenna,
    output logic [3:0]                   stats_word,
    input  logic [31:0]                  stats_read_data,

    // PPS
    output logic [31:0]                  pps_in_window,
    input  logic                         pps_stamp_held,
    input  logic                         pps_pulse_missing,
    input  logic [15:0]                  pps_edge_count,
    input  logic [47:0]                  pps_stamp_count,
    input  logic [2:0]                   pps_stamp_phase,
    output logic                         pps_out_enable,
    output logic [47:0]                  pps_out_start,
    output logic                         pps_out_start_written,
    output logic [31:0]                  pps_out_period,
    output logic [31:0]                  pps_out_width,
    input  logic [47:0]                  pps_next_count,
    input  logic                         pps_out_stop,

    // To the predictors
    output predictor_pkg::prediction_set committed_set,
    output logic                         command_valid,
    output logic [3:0]                   command_slot,
    output logic [2:0]                   command_code,
    output logic                         command_in_time,
    input  logic                         command_taken,

    // From the predictors
    input  logic [11:0]                  slot_pending,
    output logic                         status_request,
    output logic [3:0]                   status_slot,
    input  logic                         status_ready,
    input  logic [15:0]                  status_set,
    input  logic [22:0]                  status_ack_epoch,
    input  logic [15:0]                  status_ack_segment,
    input  logic [22:0]                  status_epoch_count,

    // Counts of an arming's epoch 0 and segment 0
    output logic [22:0]                  start_epoch_count,
    output logic [6:0]                   start_position,
    output logic [15:0]                  start_segment
);

    import predictor_pkg::*;

    localparam logic [2:0] STATUS_OK          = 3'd0;
    localparam logic [2:0] STATUS_REFUSED     = 3'd5;
    localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd6;

    localparam logic [3:0] COMMAND         = 4'd0;
    localparam logic [3:0] SET_STATUS      = 4'd1;
    localparam logic [3:0] ACK_EPOCH       = 4'd2;
    localparam logic [3:0] ACK_SEGMENT     = 4'd3;
    localparam logic [3:0] PRN_SPACING     = 4'd4;
    localparam logic [3:0] FREQUENCY       = 4'd5;
    localparam logic [3:0] FREQUENCY_STEP  = 4'd6;
    localparam logic [3:0] CODE_RATE       = 4'd7;
    localparam logic [3:0] BIT_SIGNS       = 4'd8;
    localparam logic [3:0] START_SEGMENT   = 4'd9;
    localparam logic [3:0] LOAD_COUNT_LOW  = 4'd10;
    localparam logic [3:0] LOAD_COUNT_HIGH = 4'd11;
    localparam logic [3:0] CODE_PHASE      = 4'd12;
    localparam logic [3:0] CARRIER_PHASE   = 4'd13;
    localparam logic [3:0] BIT_INDEX       = 4'd14;
    localparam logic [3:0] EPOCH_COUNT     = 4'd15;

    localparam logic [7:0] LAST_SHADOW_WORD = 8'd191;

    localparam logic [22:0] LAST_EPOCH_COUNT = 23'd5242879;

    typedef enum logic [3:0] {
        INITIALIZE,
        IDLE,
        DECODE,
        EXECUTE,
        READ_WAIT,
        STATUS_WAIT,
        COPY,
        CHECK,
        FORWARD,
        DELIVER,
        STATS_WAIT
    } state_type;

    state_type state;

    // Shadow register reset values and writable bits
    function automatic logic [31:0] shadow_default(input logic [3:0] register);
        case (register)
            PRN_SPACING: return 32'h0000_0401;
            CODE_RATE:   return 32'h1000_0000;
            default:     return 32'h0000_0000;
        endcase
    endfunction

    function automatic logic [31:0] shadow_mask(input logic [3:0] register);
        case (register)
            PRN_SPACING:                       return 32'h0000_0F3F;
            BIT_SIGNS, START_SEGMENT,
            LOAD_COUNT_HIGH:                   return 32'h0000_FFFF;
            BIT_INDEX:                         return 32'h0000_001F;
            default:                           return 32'hFFFF_FFFF;
        endcase
    endfunction

    // ------------------------------------------------------------------
    // Shadow sets, one block RAM word per register
    // ------------------------------------------------------------------

    logic [31:0] shadow_words [192];
    logic        shadow_write;
    logic [7:0]  shadow_write_address;
    logic [31:0] shadow_write_data;
    logic [7:0]  shadow_read_address;
    logic [31:0] shadow_read_data;

    always_ff @(posedge clk_corr) begin
        if (shadow_write)
            shadow_words[shadow_write_address] <= shadow_write_data;
        shadow_read_data <= shadow_words[shadow_read_address];
    end

    // ------------------------------------------------------------------
    // Request decode
    // ------------------------------------------------------------------

    logic        request_write;
    logic [15:0] request_address;
    logic [31:0] request_data;
    logic [3:0]  slot;
    logic [3:0]  register;
    logic        slot_register;
    logic        shadow_register;
    logic        status_register;
    logic [31:0] status_word;
    logic [1:0]  word_index;
    logic [1:0]  antenna;

    assign slot            = request_address[9:6];
    assign register        = request_address[5:2];
    assign word_index      = request_address[3:2];
    assign antenna         = request_address[3:2];
    assign slot_register   = request_address[15:10] == 6'b000100 && slot < 4'd12 &&
                             request_address[1:0] == 2'd0;
    assign shadow_register = register >= PRN_SPACING && register <= BIT_INDEX;
    assign status_register = register == SET_STATUS || register == ACK_EPOCH ||
                             register == ACK_SEGMENT || register == EPOCH_COUNT;

    // Front-end statistics and PPS blocks
    logic       stats_register;
    logic       pps_register;
    logic [3:0] pps_index;

    assign stats_antenna   = request_address[7:6];
    assign stats_word      = request_address[5:2];
    assign stats_register  = request_address[15:8] == 8'h01 && request_address[1:0] == 2'd0 &&
                             stats_word <= 4'd11;
    assign pps_index       = request_address[5:2];
    assign pps_register    = request_address[15:6] == 10'h001 && request_address[1:0] == 2'd0 &&
                             pps_index <= 4'd10;

    // Count, start, blanking and interval registers
    logic        count_address;
    logic        start_address;
    logic        blanking_address;
    logic        interval_address;

    assign count_address    = request_address[15:4] == 12'h000 && request_address[1:0] == 2'd0 &&
                              word_index != 2'd3;
    assign start_address    = request_address == 16'h000C;
    assign blanking_address = request_address[15:4] == 12'h001 && request_address[1:0] == 2'd0;
    assign interval_address = request_address[15:2] == 14'h0008 && request_address[1:0] == 2'd0;


    // Select the captured status word
    always_comb begin
        case (register)
            SET_STATUS:  status_word = {16'd0, status_set};
            ACK_EPOCH:   status_word = {9'd0, status_ack_epoch};
            ACK_SEGMENT: status_word = {16'd0, status_ack_segment};
            default:     status_word = {9'd0, status_epoch_count};
        endcase
    end

    // ------------------------------------------------------------------
    // Shadow RAM ports
    // ------------------------------------------------------------------

    logic [7:0]  initialize_address;
    logic [31:0] initialize_data;
    logic [3:0]  copy_index;

    assign initialize_data = shadow_default(initialize_address[3:0]);

    always_comb begin
        shadow_write         = 1'b0;
        shadow_write_address = {slot, register};
        shadow_write_data    = request_data & shadow_mask(register);
        shadow_read_address  = {slot, register};
        if (state == INITIALIZE) begin
            shadow_write         = 1'b1;
            shadow_write_address = initialize_address;
            shadow_write_data    = initialize_data;
        end else if (state == EXECUTE) begin
            // The pending flag follows a commit at most two clocks after the predictor takes
            // it, which is before the next access can reach this state.
            shadow_write = request_write && slot_register && shadow_register && !slot_pending[slot];
        end else if (state == COPY) begin
            shadow_read_address = {slot, copy_index};
        end
    end

    // ------------------------------------------------------------------
    // Commit
    // ------------------------------------------------------------------

    logic       copy_data_valid;
    logic [3:0] copied_index;
    logic [3:0] copied_spacing;
    logic       copied_chip_valid;
    logic [9:0] forward_steps;
    logic       set_valid;
    logic       rate_valid;
    logic [9:0] g1_next;
    logic [9:0] g2_next;

    assign copied_index = copy_index - 4'd1;
    assign set_valid    = committed_set.prn >= 6'd1 && committed_set.prn <= 6'd32 &&
                          copied_spacing >= 4'd1 && copied_spacing <= 4'd8 &&
                          copied_chip_valid && committed_set.bit_index <= 5'd19 && rate_valid;

    // Refuse code rates more than 50 ppm from one chip per 16 samples
    assign rate_valid   = !CHECK_CODE_RATE ||
                          (committed_set.code_rate >= 32'd268422034 && committed_set.code_rate <= 32'd268448878);

    // Only the generator state is stepped here, so the chip output is left open
    ca_code forward_code (
        .prn     (committed_set.prn),
        .g1      (committed_set.g1),
        .g2      (committed_set.g2),
        /* verilator lint_off PINCONNECTEMPTY */
        .chip    (),
        /* verilator lint_on PINCONNECTEMPTY */
        .g1_next (g1_next),
        .g2_next (g2_next)
    );

    // ------------------------------------------------------------------
    // Request decode
    // ------------------------------------------------------------------

    // Decode the request a clock before it executes
    // The address and data compares and the register classes fed the bus status through seven logic
    // levels after up to 5.4 ns of route in the image. They are registered in DECODE, from the
    // request registers, which hold still until the next request.
    logic is_count;
    logic is_start;
    logic is_blanking;
    logic is_interval;
    logic is_stats;
    logic is_pps;
    logic is_command;
    logic is_slot_status;
    logic is_slot;
    logic data_late_epoch;
    logic data_short_interval;
    logic data_short_period;
    logic data_reaches_period;
    logic data_within_width;
    logic data_zero;
    logic data_copy;
    logic data_deliver;

    always_ff @(posedge clk_corr) begin
        if (state == DECODE) begin
            is_count            <= count_address;
            is_start            <= start_address;
            is_blanking         <= blanking_address;
            is_interval         <= interval_address;
            is_stats            <= stats_register;
            is_pps              <= pps_register;
            is_command          <= slot_register && register == COMMAND;
            is_slot_status      <= slot_register && status_register;
            is_slot             <= slot_register;
            data_late_epoch     <= request_data[22:0] > LAST_EPOCH_COUNT;
            data_short_interval <= request_data[23:0] < 24'(MINIMUM_STATS_INTERVAL);
            data_short_period   <= request_data < 32'd2;
            data_reaches_period <= request_data >= pps_out_period;
            data_within_width   <= request_data <= pps_out_width;
            data_zero           <= request_data == 32'd0;
            data_copy           <= request_data == 32'd1 || request_data == 32'd2;
            data_deliver        <= request_data == 32'd3 || request_data == 32'd4;
        end
    end

    // Read values, PPS write strobes and the ring position's digit sum, taken in DECODE
    // The read multiplexer of these registers, behind the register class decode, and the write
    // enables of the PPS start fed the bus read data and the start registers through up to ten logic
    // levels, which missed the corr clock on routes of the image that sent one of their nets around
    // congestion. Each register class's value is taken in DECODE from the request registers, zero
    // unless the request reads that class, and EXECUTE only ORs the five. A value read in DECODE is
    // a sample of the register one clock before EXECUTE, inside the same access; the high halves
    // that a read of a low half latches are taken at the same edge as that low half. The ring
    // position of a start count (15 logic levels) is split likewise: DECODE sums the hexadecimal
    // digits, EXECUTE takes the sum modulo 5.
    logic [15:0] count_high_latch;
    logic [18:0] pps_stamp_high_latch;
    logic [15:0] pps_next_high_latch;
    logic [31:0] pps_start_low;
    logic        pps_out_stopped;
    logic [31:0] count_read;
    logic [31:0] start_read;
    logic [31:0] blanking_read;
    logic [31:0] interval_read;
    logic [31:0] pps_read;
    logic [31:0] register_read_value;
    logic        write_pps_in_window;
    logic        write_pps_start_low;
    logic        write_pps_start;
    logic [6:0]  start_digit_sum;

    always_ff @(posedge clk_corr) begin
        if (state == DECODE) begin
            count_read    <= '0;
            start_read    <= '0;
            blanking_read <= '0;
            interval_read <= '0;
            pps_read      <= '0;
            if (!request_write) begin
                if (count_address)
                    count_read <= word_index == 2'd0 ? {31'd0, sample_running} :
                                  word_index == 2'd1 ? sample_count[31:0] : {16'd0, count_high_latch};
                if (start_address)
                    start_read <= {start_segment[8:0], start_epoch_count};
                if (blanking_address)
                    blanking_read <= {19'd0, blank_threshold[5*antenna +: 5], 6'd0, blank_pulse[antenna],
                                      blank_force[antenna]};
                if (interval_address)
                    interval_read <= {8'd0, stats_interval};
                if (pps_register) begin
                    case (pps_index)
                        4'd0:    pps_read <= {pps_edge_count, 14'd0, pps_pulse_missing, pps_stamp_held};
                        4'd1:    pps_read <= pps_stamp_count[31:0];
                        4'd2:    pps_read <= {13'd0, pps_stamp_high_latch};
                        4'd3:    pps_read <= pps_in_window;
                        4'd4:    pps_read <= {30'd0, pps_out_stopped, pps_out_enable};
                        4'd5:    pps_read <= pps_start_low;
                        4'd6:    pps_read <= {16'd0, pps_out_start[47:32]};
                        4'd7:    pps_read <= pps_out_period;
                        4'd8:    pps_read <= pps_out_width;
                        4'd9:    pps_read <= pps_next_count[31:0];
                        default: pps_read <= {16'd0, pps_next_high_latch};
                    endcase
                end
            end
            start_digit_sum <= ring_digit_sum(request_data[22:4]);
        end
    end

    assign register_read_value = count_read | start_read | blanking_read | interval_read | pps_read;

    // The strobes are high in the EXECUTE clock of a write to their register only
    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            write_pps_in_window <= 1'b0;
            write_pps_start_low <= 1'b0;
            write_pps_start     <= 1'b0;
        end else begin
            write_pps_in_window <= state == DECODE && request_write && pps_register && pps_index == 4'd3;
            write_pps_start_low <= state == DECODE && request_write && pps_register && pps_index == 4'd5;
            write_pps_start     <= state == DECODE && request_write && pps_register && pps_index == 4'd6;
        end
    end

    // Check a PPS start against the count of the execute clock
    // The count steps at most once between the two clocks, so the lead is checked in DECODE both as it
    // is and one less, and EXECUTE picks one by whether the count's low bit has changed since.
    logic [47:0] pps_lead_decode;
    logic        pps_ahead_same;
    logic        pps_ahead_after_step;
    logic        pps_setting_valid;
    logic        count_bit_decode;
    logic        pps_enable_valid_execute;

    assign pps_lead_decode = pps_out_start - sample_count;

    always_ff @(posedge clk_corr) begin
        if (state == DECODE) begin
            pps_ahead_same       <= pps_lead_decode != '0 && !pps_lead_decode[47];
            pps_ahead_after_step <= pps_lead_decode != '0 && pps_lead_decode != 48'd1 &&
                                    (!pps_lead_decode[47] || pps_lead_decode == 48'h8000_0000_0000);
            pps_setting_valid    <= pps_out_width < pps_out_period;
            count_bit_decode     <= sample_count[0];
        end
    end

    assign pps_enable_valid_execute = pps_setting_valid &&
                                      (sample_count[0] != count_bit_decode ? pps_ahead_after_step : pps_ahead_same);

`ifndef SYNTHESIS
    // Check against an enable accepted only with the start ahead of the live count, modulo 2^48
    logic [47:0] pps_start_lead;
    logic        pps_enable_valid;

    assign pps_start_lead   = pps_out_start - sample_count;
    assign pps_enable_valid = pps_start_lead != '0 && !pps_start_lead[47] && pps_out_width < pps_out_period;

    always @(posedge clk_corr)
        if (!rst_corr && state == EXECUTE)
            assert (pps_enable_valid_execute == pps_enable_valid)
                else $error("corr_registers: PPS start check of the decode clock differs from the live one");

    // Check that the width stays below the period while the output runs
    always @(posedge clk_corr)
        if (!rst_corr && pps_out_enable)
            assert (pps_out_width < pps_out_period)
                else $error("corr_registers: PPS width %0d not below the period %0d while enabled", pps_out_width,
                            pps_out_period);
`endif

    // Measure the lead of an arming's L over the sample count, modulo 2^48
    // The arming is in time when L lies 256 to 2^47 - 1 samples ahead, so an L just past the wrap of
    // the count is taken like any other. Bits 7:0 of the lead only pass the borrow.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0] load_lead;
    /* verilator lint_on UNUSEDSIGNAL */

    assign load_lead = committed_set.load_count - sample_count;

    // ------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            state              <= INITIALIZE;
            initialize_address <= '0;
            request_write      <= 1'b0;
            request_address    <= '0;
            request_data       <= '0;
            copy_index         <= '0;
            copy_data_valid    <= 1'b0;
            copied_spacing     <= '0;
            copied_chip_valid  <= 1'b0;
            forward_steps      <= '0;
            committed_set      <= '0;
            command_valid      <= 1'b0;
            command_slot       <= '0;
            command_code       <= '0;
            command_in_time    <= 1'b0;
            status_request     <= 1'b0;
            status_slot        <= '0;
            count_high_latch   <= '0;
            start_epoch_count  <= '0;
            start_position     <= '0;
            start_segment      <= '0;
            blank_force        <= '0;
            blank_pulse        <= '0;
            blank_threshold    <= {4{5'd24}};
            stats_interval     <= 24'd16_368_000;
            pps_in_window      <= 32'd16_384_368;
            pps_out_enable     <= 1'b0;
            pps_out_start      <= '0;
            pps_start_low      <= '0;
            pps_out_stopped    <= 1'b0;
            pps_stamp_high_latch <= '0;
            pps_next_high_latch  <= '0;
            pps_out_start_written <= 1'b0;
            pps_out_period     <= 32'd16_368_000;
            pps_out_width      <= 32'd1_636_800;
            corr_bus_ready     <= 1'b0;
            corr_bus_read_data <= '0;
            corr_bus_status    <= STATUS_OK;
        end else begin
            corr_bus_ready        <= 1'b0;
            pps_out_start_written <= 1'b0;

            // Stop the output when a start that takes over is not ahead
            if (pps_out_stop) begin
                pps_out_enable  <= 1'b0;
                pps_out_stopped <= 1'b1;
            end

            case (state)

                // Write the reset values into every shadow word
                INITIALIZE: begin
                    initialize_address <= initialize_address + 8'd1;
                    if (initialize_address == LAST_SHADOW_WORD)
                        state <= IDLE;
                end

                // Take a request, but not again in the cycle of its own ready
                IDLE: begin
                    if (corr_bus_valid && !corr_bus_ready) begin
                        request_write   <= corr_bus_write;
                        request_address <= corr_bus_address;
                        request_data    <= corr_bus_write_data;
                        state           <= DECODE;
                    end
                end

                // Latch the high halves with the low halves that DECODE reads
                DECODE: begin
                    state <= EXECUTE;
                    if (!request_write && count_address && word_index == 2'd1)
                        count_high_latch <= sample_count[47:32];
                    if (!request_write && pps_register && pps_index == 4'd1)
                        pps_stamp_high_latch <= {pps_stamp_phase, pps_stamp_count[47:32]};
                    if (!request_write && pps_register && pps_index == 4'd9)
                        pps_next_high_latch <= pps_next_count[47:32];
                end

                EXECUTE: begin
                    corr_bus_read_data <= register_read_value;
                    corr_bus_status    <= STATUS_OK;
                    corr_bus_ready     <= 1'b1;
                    state              <= IDLE;

                    // Correlator status and sample count
                    if (is_count) begin
                        if (request_write)
                            corr_bus_status <= STATUS_REFUSED;

                    // Start counts of every arming, with the segment number sign-extended
                    end else if (is_start) begin
                        if (request_write && data_late_epoch) begin
                            corr_bus_status <= STATUS_REFUSED;
                        end else if (request_write) begin
                            start_epoch_count <= request_data[22:0];
                            start_position    <= {ring_fifth(start_digit_sum), request_data[3:0]};
                            start_segment     <= 16'($signed(request_data[31:23]));
                        end

                    // Blanking control
                    end else if (is_blanking) begin
                        if (request_write) begin
                            blank_force[antenna]            <= request_data[0];
                            blank_pulse[antenna]            <= request_data[1];
                            blank_threshold[5*antenna +: 5] <= request_data[12:8];
                        end

                    // Statistics interval, at least the minimum
                    end else if (is_interval) begin
                        if (request_write && data_short_interval)
                            corr_bus_status <= STATUS_REFUSED;
                        else if (request_write)
                            stats_interval <= request_data[23:0];

                    // Statistics blocks, read one clock after the address
                    end else if (is_stats) begin
                        if (request_write) begin
                            corr_bus_status <= STATUS_REFUSED;
                        end else begin
                            corr_bus_ready <= 1'b0;
                            state          <= STATS_WAIT;
                        end

                    // PPS, with the high halves of both counts latched in DECODE by a read of the low half
                    end else if (is_pps) begin
                        if (request_write) begin
                            case (pps_index)
                                // Written below by their strobes
                                4'd3, 4'd5, 4'd6: ;
                                4'd4: begin
                                    if (!request_data[0]) begin
                                        pps_out_enable <= 1'b0;
                                    end else if (!pps_out_enable && !pps_enable_valid_execute) begin
                                        corr_bus_status <= STATUS_REFUSED;
                                    end else if (!pps_out_enable) begin
                                        pps_out_enable  <= 1'b1;
                                        pps_out_stopped <= 1'b0;
                                    end
                                end
                                // Keep the width below the period while the output runs
                                4'd7: begin
                                    if (data_short_period || (pps_out_enable && data_within_width))
                                        corr_bus_status <= STATUS_REFUSED;
                                    else
                                        pps_out_period <= request_data;
                                end
                                4'd8: begin
                                    if (data_zero || (pps_out_enable && data_reaches_period))
                                        corr_bus_status <= STATUS_REFUSED;
                                    else
                                        pps_out_width <= request_data;
                                end
                                default: corr_bus_status <= STATUS_REFUSED;
                            endcase
                        end

                    // Satellite slot commands
                    end else if (is_command) begin
                        if (request_write) begin
                            command_slot <= slot;
                            command_code <= request_data[2:0];
                            if (data_copy) begin
                                if (slot_pending[slot]) begin
                                    corr_bus_status <= STATUS_REFUSED;
                                end else begin
                                    corr_bus_ready  <= 1'b0;
                                    copy_index      <= PRN_SPACING;
                                    copy_data_valid <= 1'b0;
                                    state           <= COPY;
                                end
                            end else if (data_deliver) begin
                                corr_bus_ready <= 1'b0;
                                command_valid  <= 1'b1;
                                state          <= DELIVER;
                            end else begin
                                corr_bus_status <= STATUS_REFUSED;
                            end
                        end

                    // Satellite slot status, captured as the slot's predictor steps
                    end else if (is_slot_status) begin
                        if (request_write) begin
                            corr_bus_status <= STATUS_REFUSED;
                        end else begin
                            corr_bus_ready <= 1'b0;
                            status_request <= 1'b1;
                            status_slot    <= slot;
                            state          <= STATUS_WAIT;
                        end

                    // Shadow registers, written above unless a commit is pending
                    end else if (is_slot) begin
                        if (request_write) begin
                            if (slot_pending[slot])
                                corr_bus_status <= STATUS_REFUSED;
                        end else begin
                            corr_bus_ready <= 1'b0;
                            state          <= READ_WAIT;
                        end

                    end else begin
                        corr_bus_status <= STATUS_BAD_ADDRESS;
                    end
                end

                READ_WAIT: begin
                    corr_bus_read_data <= shadow_read_data;
                    corr_bus_ready     <= 1'b1;
                    state              <= IDLE;
                end

                // Skip the clock of the request, when the ready flag is still the old one
                STATUS_WAIT: begin
                    status_request <= 1'b0;
                    if (status_ready && !status_request) begin
                        corr_bus_read_data <= status_word;
                        corr_bus_ready     <= 1'b1;
                        state              <= IDLE;
                    end
                end

                // Read words 4 to 14 of the slot, each arriving one clock after its read
                COPY: begin
                    copy_data_valid <= 1'b1;
                    copy_index      <= copy_index + 4'd1;
                    if (copy_data_valid) begin
                        case (copied_index)
                            PRN_SPACING: begin
                                committed_set.prn          <= shadow_read_data[5:0];
                                committed_set.spacing_code <= shadow_read_data[10:8] - 3'd1;
                                copied_spacing             <= shadow_read_data[11:8];
                            end
                            FREQUENCY:       committed_set.frequency        <= shadow_read_data;
                            FREQUENCY_STEP:  committed_set.frequency_step   <= shadow_read_data;
                            CODE_RATE:       committed_set.code_rate        <= shadow_read_data;
                            BIT_SIGNS:       committed_set.bit_signs        <= shadow_read_data[15:0];
                            START_SEGMENT:   committed_set.start_segment    <= shadow_read_data[15:0];
                            LOAD_COUNT_LOW:  committed_set.load_count[31:0] <= shadow_read_data;
                            LOAD_COUNT_HIGH: committed_set.load_count[47:32] <= shadow_read_data[15:0];
                            CODE_PHASE: begin
                                committed_set.chip     <= shadow_read_data[31:22];
                                committed_set.fraction <= shadow_read_data[21:0];
                                copied_chip_valid      <= shadow_read_data[31:22] != 10'd1023;
                            end
                            CARRIER_PHASE:   committed_set.carrier_phase    <= shadow_read_data;
                            default:         committed_set.bit_index        <= shadow_read_data[4:0];
                        endcase
                        if (copied_index == BIT_INDEX)
                            state <= CHECK;
                    end
                end

                // Check an arming and take its arrival count for the 256-sample rule
                CHECK: begin
                    if (command_code == COMMIT_ARMING) begin
                        if (!set_valid) begin
                            corr_bus_status <= STATUS_REFUSED;
                            corr_bus_ready  <= 1'b1;
                            state           <= IDLE;
                        end else begin
                            command_in_time  <= !load_lead[47] && load_lead[46:8] != '0;
                            committed_set.g1 <= '1;
                            committed_set.g2 <= '1;
                            forward_steps    <= committed_set.chip;
                            state            <= FORWARD;
                        end
                    end else if (command_code == COMMIT_UPDATE && !rate_valid) begin
                        corr_bus_status <= STATUS_REFUSED;
                        corr_bus_ready  <= 1'b1;
                        state           <= IDLE;
                    end else begin
                        command_valid <= 1'b1;
                        state         <= DELIVER;
                    end
                end

                // Step the generator once per clock up to the chip index of the set
                FORWARD: begin
                    if (forward_steps == 10'd0) begin
                        command_valid <= 1'b1;
                        state         <= DELIVER;
                    end else begin
                        committed_set.g1 <= g1_next;
                        committed_set.g2 <= g2_next;
                        forward_steps    <= forward_steps - 10'd1;
                    end
                end

                // Hold the command until the slot's predictor takes it
                DELIVER: begin
                    if (command_taken) begin
                        command_valid   <= 1'b0;
                        corr_bus_status <= STATUS_OK;
                        corr_bus_ready  <= 1'b1;
                        state           <= IDLE;
                    end
                end

                STATS_WAIT: begin
                    corr_bus_read_data <= stats_read_data;
                    corr_bus_ready     <= 1'b1;
                    state              <= IDLE;
                end

                default: state <= IDLE;

            endcase

            // PPS registers written without a check, by the strobes of their EXECUTE clock
            if (write_pps_in_window)
                pps_in_window <= request_data;
            if (write_pps_start_low)
                pps_start_low <= request_data;
            if (write_pps_start) begin
                pps_out_start         <= {request_data[15:0], pps_start_low};
                pps_out_start_written <= 1'b1;
            end
        end
    end

    // Check the ring position of the start count against a plain remainder
`ifndef SYNTHESIS
    always @(posedge clk_corr)
        if (!rst_corr && start_position != 7'(start_epoch_count % 23'd80))
            $error("corr_registers: start position %0d for epoch count %0d", start_position,
                   start_epoch_count);
`endif

endmodule
