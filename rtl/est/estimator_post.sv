// Estimator post-processing and record

module estimator_post #(
    parameter int ANTENNA = 0
) (
    input  logic         clock,
    input  logic         reset,
    input  logic         corr_reset,

    input  logic         context_load,
    input  logic [3:0]   slot,
    input  logic [22:0]  epoch_count,
    input  logic [22:0]  previous_epoch,
    input  logic [23:0]  frequency_change,
    input  logic [3:0]   set_number,
    input  logic [3:0]   arming_number,
    input  logic [47:0]  timestamp,
    input  logic [3:0]   segment,
    input  logic         window_incomplete,
    input  logic         sign_missing,
    input  logic         history_missing,
    input  logic         saturation,

    input  logic         capture_valid,
    input  logic [35:0]  bin_peak,
    input  logic [35:0]  bin_early,
    input  logic [35:0]  bin_late,
    input  logic [35:0]  peak_power,
    input  logic [36:0]  power_difference,
    input  logic [36:0]  power_total,
    input  logic [2:0]   peak_tap,
    input  logic [8:0]   peak_bin,
    input  logic [37:0]  peak_sum,

    input  logic [15:0]  restart_count,

    output logic         record_valid,
    output logic [287:0] record_data
);

    // Window context of the channel in flight
    // The frequency change is d[1] >> 8, the second wipe step of the window shifted into the
    // units of fw.
    logic [5:0]  record_channel;
    logic [3:0]  record_slot;
    logic [22:0] record_epoch;
    logic [22:0] record_previous_epoch;
    logic [23:0] record_frequency_change;
    logic [3:0]  record_set;
    logic [3:0]  record_arming;
    logic [47:0] record_timestamp;
    logic [3:0]  record_segment;
    logic [3:0]  window_flags;

    always_ff @(posedge clock) begin
        if (context_load) begin
            record_channel          <= 6'(ANTENNA * 12) + {2'b00, slot};
            record_slot             <= slot;
            record_epoch            <= epoch_count;
            record_previous_epoch   <= previous_epoch;
            record_frequency_change <= frequency_change;
            record_set       <= set_number;
            record_arming    <= arming_number;
            record_timestamp <= timestamp;
            record_segment   <= segment;
            window_flags     <= {saturation, history_missing, sign_missing, window_incomplete};
        end
    end

    // Captured bins
    // The spectrum store holds its captured words and powers until the next
    // channel's capture, long after the record has left, so they are used in place.
    logic [35:0] peak;
    logic [35:0] early;
    logic [35:0] late;
    logic [35:0] power_peak;
    logic [2:0]  tap;
    logic [8:0]  bin;
    logic        edge_tap;

    assign peak        = bin_peak;
    assign early       = bin_early;
    assign late        = bin_late;
    assign power_peak  = peak_power;
    assign tap         = peak_tap;
    assign bin         = peak_bin;

    assign edge_tap = (tap == 3'd0) || (tap == 3'd6);

    typedef enum logic [3:0] {
        IDLE,
        FREQUENCY_SETUP,
        FREQUENCY,
        FREQUENCY_START,
        FREQUENCY_DIVIDE,
        CODE_SETUP,
        CODE,
        CODE_START,
        CODE_DIVIDE,
        PHASE,
        FINISH,
        EMIT
    } state_t;

    state_t state;

    // Phase and early-late magnitudes
    typedef enum logic [1:0] {
        CORDIC_PEAK,
        CORDIC_EARLY,
        CORDIC_LATE,
        CORDIC_DONE
    } cordic_step_t;

    cordic_step_t       cordic_step;
    logic               cordic_start;
    logic               cordic_load;
    logic signed [17:0] cordic_x;
    logic signed [17:0] cordic_y;
    logic               cordic_done;
    logic [15:0]        cordic_angle;
    logic [20:0]        cordic_magnitude;
    logic [15:0]        angle;
    logic [20:0]        magnitude_early;
    logic [20:0]        magnitude_late;

    // Choose the vector's bin in the clock before the start
    // Each start comes a clock after the step that asks for it, and the bins hold still from the
    // capture until the last vector has loaded, so the CORDIC loads its operands from a register.
    // The step decode and the bin selection into the operand registers took up to 0.2 ns too long
    // in the image.
    cordic_step_t cordic_step_next;
    logic         cordic_launch;
    logic [35:0]  cordic_operand;

    always_ff @(posedge clock) begin
        if (cordic_launch) begin
            case (cordic_step)
                CORDIC_EARLY: cordic_operand <= early;
                CORDIC_LATE:  cordic_operand <= late;
                default:      cordic_operand <= peak;
            endcase
        end
    end

    assign {cordic_x, cordic_y} = cordic_operand;

    cordic_vector cordic (
        .clk       (clock),
        .rst       (reset),
        .start     (cordic_start),
        .load      (cordic_load),
        .x_in      (cordic_x),
        .y_in      (cordic_y),
        .done      (cordic_done),
        .angle     (cordic_angle),
        .magnitude (cordic_magnitude)
    );

    // Start the CORDIC, and load its operands from a copy of the start
    // The copy loads the same value as the start on every edge; it is kept, since Yosys merges
    // identical flip-flops, and the CORDIC asserts that the two agree.
    logic cordic_start_next;

    always_comb begin
        cordic_start_next = 1'b0;
        if (capture_valid)
            cordic_start_next = 1'b1;
        else if (cordic_done && cordic_step == CORDIC_PEAK)
            cordic_start_next = !edge_tap;
        else if (cordic_done && cordic_step == CORDIC_EARLY)
            cordic_start_next = 1'b1;
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset)
            cordic_launch <= 1'b0;
        else
            cordic_launch <= cordic_start_next;
    end

    (* keep *)
    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            cordic_start <= 1'b0;
            cordic_load  <= 1'b0;
        end else begin
            cordic_start <= cordic_launch;
            cordic_load  <= cordic_launch;
        end
    end

    always_comb begin
        cordic_step_next = cordic_step;
        if (capture_valid) begin
            cordic_step_next = CORDIC_PEAK;
        end else if (cordic_done) begin
            case (cordic_step)
                CORDIC_PEAK:  cordic_step_next = cordic_step_t'(edge_tap ? CORDIC_DONE : CORDIC_EARLY);
                CORDIC_EARLY: cordic_step_next = CORDIC_LATE;
                default:      cordic_step_next = CORDIC_DONE;
            endcase
        end
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset)
            cordic_step <= CORDIC_DONE;
        else
            cordic_step <= cordic_step_next;
    end

`ifndef SYNTHESIS
    always @(posedge clock)
        if (!reset && cordic_load)
            assert (cordic_operand == (cordic_step == CORDIC_EARLY ? early :
                                       cordic_step == CORDIC_LATE ? late : peak))
                else $error("estimator_post: the CORDIC operand differs from the step's bin");
`endif

    always_ff @(posedge clock) begin
        if (cordic_done) begin
            case (cordic_step)
                CORDIC_PEAK:  angle           <= cordic_angle;
                CORDIC_EARLY: magnitude_early <= cordic_magnitude;
                default:      magnitude_late  <= cordic_magnitude;
            endcase
        end
    end

    // Shared divider
    logic        divide_start;
    logic [39:0] divide_numerator;
    logic [39:0] denominator;
    logic        divide_done;
    logic [16:0] divide_quotient;
    logic        divide_zero;

    divider divide (
        .clk              (clock),
        .rst              (reset),
        .start            (divide_start),
        .numerator        (divide_numerator),
        .denominator      (denominator),
        .done             (divide_done),
        .quotient         (divide_quotient),
        .zero_denominator (divide_zero)
    );

    // Interpolation and code ratio operands
    // The denominator follows its inputs freely and serves both divides. It switches to
    // the code sum in the CODE state, after the interpolation divide is done, and each
    // divide's inputs hold until the next capture.
    logic signed [22:0] magnitude_difference;
    logic               code_denominator;
    logic               negative_result;

    always_ff @(posedge clock) begin
        magnitude_difference <= $signed({2'b00, magnitude_late}) - $signed({2'b00, magnitude_early});
        if (code_denominator)
            denominator <= {17'd0, {2'b00, magnitude_late} + {2'b00, magnitude_early}};
        else
            denominator <= {1'b0, power_peak, 2'b00} - {2'b00, power_total, 1'b0};
    end

    // Results
    logic signed [15:0] delta;
    logic signed [15:0] ratio;
    logic               frequency_zero;
    logic               code_zero;
    logic [2:0]         phase_wait;
    logic [1:0]         finish_wait;

    // Step the post-processing
    logic quality_start;
    logic quality_done;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            state            <= IDLE;
            divide_start     <= 1'b0;
            code_denominator <= 1'b0;
            quality_start    <= 1'b0;
        end else begin
            divide_start  <= 1'b0;
            quality_start <= state == FREQUENCY_DIVIDE && divide_done;
            case (state)
                IDLE:
                    if (capture_valid) begin
                        code_denominator <= 1'b0;
                        state            <= FREQUENCY_SETUP;
                    end

                FREQUENCY_SETUP:
                    state <= FREQUENCY;

                FREQUENCY:
                    state <= FREQUENCY_START;

                FREQUENCY_START: begin
                    divide_start <= 1'b1;
                    state        <= FREQUENCY_DIVIDE;
                end

                FREQUENCY_DIVIDE:
                    if (divide_done)
                        state <= CODE_SETUP;

                CODE_SETUP:
                    if (cordic_step == CORDIC_DONE && !cordic_start) begin
                        code_denominator <= 1'b1;
                        state            <= CODE;
                    end

                CODE:
                    if (edge_tap)
                        state <= PHASE;
                    else
                        state <= CODE_START;

                CODE_START: begin
                    divide_start <= 1'b1;
                    state        <= CODE_DIVIDE;
                end

                CODE_DIVIDE:
                    if (divide_done)
                        state <= PHASE;

                PHASE:
                    if (phase_wait == 3'd4)
                        state <= FINISH;

                FINISH:
                    if (finish_wait == 2'd2 && quality_done)
                        state <= EMIT;

                EMIT:
                    state <= IDLE;

                default:
                    state <= IDLE;
            endcase
        end
    end

    // Negate through one adder
    // Both divides take a magnitude and give it its sign back, so one conditional negation serves
    // each side. A quotient of 32768 or more becomes 32767, which only the code ratio can reach.
    // The operand is inverted in FREQUENCY or CODE and incremented a clock later, in the START
    // state: the state decode, the select and the 40-bit carry chain in one clock were the worst
    // sys path of several routes of the image (up to 38 logic levels).
    logic        numerator_negative;
    logic [39:0] numerator_source;
    logic [39:0] numerator_inverted;
    logic        quotient_over;
    logic [15:0] signed_quotient;

    assign numerator_negative = state == CODE ? magnitude_difference[22] : power_difference[36];
    assign numerator_source   = (state == CODE ? 40'(magnitude_difference) : 40'($signed(power_difference)))
                              ^ {40{numerator_negative}};
    assign quotient_over      = divide_quotient[16:15] != 2'b00;
    assign signed_quotient    = ({1'b0, divide_quotient[14:0] | {15{quotient_over}}} ^ {16{negative_result}})
                              + 16'(negative_result);

    // Take the operands and results of each step
    // These registers have no reset, so that the local reset stays off their enables. The state
    // stays in IDLE while the reset is asserted, and IDLE loads none of them.
    always_ff @(posedge clock) begin
        case (state)

            // Start the interpolation divide
            FREQUENCY: begin
                negative_result    <= numerator_negative;
                numerator_inverted <= numerator_source;
            end

            FREQUENCY_START, CODE_START:
                divide_numerator <= numerator_inverted + 40'(negative_result);

            FREQUENCY_DIVIDE:
                if (divide_done) begin
                    frequency_zero <= divide_zero;
                    delta          <= divide_zero ? 16'sd0 : signed_quotient;
                end

            // Start the code ratio divide once the magnitudes are in
            CODE: begin
                code_zero        <= 1'b0;
                ratio            <= 16'sd0;
                negative_result    <= numerator_negative;
                numerator_inverted <= numerator_source;
                phase_wait         <= 3'd0;
            end

            CODE_DIVIDE:
                if (divide_done) begin
                    phase_wait <= 3'd0;
                    code_zero  <= divide_zero;
                    ratio      <= divide_zero ? 16'sd0 : signed_quotient;
                end

            // Let the phase correction registers settle
            PHASE: begin
                phase_wait  <= phase_wait + 3'd1;
                finish_wait <= 2'd0;
            end

            // Let the slip test registers settle
            FINISH:
                if (finish_wait != 2'd2)
                    finish_wait <= finish_wait + 2'd1;

            default: ;
        endcase
    end

    // Residual frequency and phase correction
    // With fw = Ks*32768 + delta, 59*(2*fw - delta) is 59*Ks*65536 + 59*delta. The first
    // term is a multiple of 512, so the rounded shift splits, and modulo 65536 only
    // 59*K modulo 512 is left of it. The free-running registers settle within the PHASE wait.
    logic signed [9:0]  signed_bin;
    logic signed [31:0] frequency_word;
    logic signed [21:0] delta_times_60;
    logic signed [21:0] delta_times_59;
    logic [8:0]         bin_times_59;
    logic [15:0]        phase;

    assign signed_bin = $signed({bin[8], bin});

    always_ff @(posedge clock) begin
        frequency_word <= 32'($signed({signed_bin, 15'd0})) + 32'(delta);
        delta_times_60 <= (22'(delta) <<< 6) - (22'(delta) <<< 2);
        delta_times_59 <= delta_times_60 - 22'(delta);
        bin_times_59   <= {bin[2:0], 6'd0} - {bin[6:0], 2'd0} - bin;
    end

    // Round by the bit below the shift, (v + 256) >> 9 = (v >> 9) + v[8]
    always_ff @(posedge clock) begin
        if (state == PHASE && phase_wait == 3'd4)
            phase <= angle + {bin_times_59, 7'd0} + 16'(delta_times_59 >>> 9) + {15'd0, delta_times_59[8]};
    end

    // Take the estimate's operands and the slip entry a clock after the capture strobe
    // The strobe is a decode of the capture step, and its loads into both units reached 191 enables
    // within 0.6 ns of the one-third margin out of context, so each unit takes its own registered
    // copy. Keep stops Yosys from merging the two.
    logic quality_load;
    logic slip_read;

    (* keep *)
    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            quality_load <= 1'b0;
            slip_read    <= 1'b0;
        end else begin
            quality_load <= capture_valid;
            slip_read    <= capture_valid;
        end
    end

    // Carrier-to-noise density
    // The store's peak tap sum is taken with the other operands after the capture strobe, and the
    // estimate starts once the interpolation divide has given |delta|.
    logic [15:0] cn0;
    logic        cn0_range;

    estimator_quality quality (
        .clock            (clock),
        .reset            (reset),
        .load             (quality_load),
        .tap_sum          (peak_sum),
        .peak_power       (power_peak),
        .power_difference (power_difference),
        .start            (quality_start),
        .delta_zero       (frequency_zero),
        .delta_magnitude  (divide_quotient[14:0]),
        .done             (quality_done),
        .cn0              (cn0),
        .cn0_range        (cn0_range)
    );

    // Slip test
    logic        valid;
    logic        slip;
    logic        continuity_lost;
    logic [15:0] phase_residual;

    estimator_slip slip_state (
        .clock            (clock),
        .reset            (reset),
        .corr_reset       (corr_reset),
        .slot             (record_slot),
        .epoch_count      (record_epoch),
        .previous_epoch   (record_previous_epoch),
        .arming_number    (record_arming),
        .frequency_change (record_frequency_change),
        .read             (slip_read),
        .phase            (phase),
        .frequency        (frequency_word[24:0]),
        .write            (state == EMIT),
        .record_ok        (valid),
        .slip             (slip),
        .continuity_lost  (continuity_lost),
        .residual         (phase_residual)
    );

    // Record
    // The record fields hold still until the next channel's window is loaded, at least
    // 2,180 cycles later, so the record needs no register of its own.
    logic [15:0] flags;
    logic [15:0] record_restart;

    assign valid = !(window_flags[0] || window_flags[1] || window_flags[2] || frequency_zero || code_zero);
    assign flags = {5'd0, cn0_range, continuity_lost, slip, window_flags[3], code_zero, frequency_zero, edge_tap,
                    window_flags[2], window_flags[1], window_flags[0], valid};

    always_ff @(posedge clock or posedge reset) begin
        if (reset)
            record_valid <= 1'b0;
        else
            record_valid <= (state == EMIT);
    end

    always_ff @(posedge clock) begin
        if (state == EMIT)
            record_restart <= restart_count;
    end

    assign record_data = {8'd2, 2'b00, record_channel, flags,
                          record_epoch, record_set, record_arming, 1'b0,
                          record_timestamp, record_restart,
                          frequency_word, phase,
                          5'd0, tap, 4'd0, record_segment,
                          ratio, 7'd0, bin,
                          power_peak[35:4],
                          cn0, phase_residual};

`ifndef SYNTHESIS
    // Check the capture hold
    // The spectrum store's capture outputs are read in place from the capture strobe up to the
    // record strobe. The record carries the peak power, tap and bin further, and its own hold
    // below covers them after the strobe.
    logic [35:0] bin_peak_taken;
    logic [35:0] bin_early_taken;
    logic [35:0] bin_late_taken;
    logic [35:0] peak_power_taken;
    logic [36:0] power_difference_taken;
    logic [36:0] power_total_taken;
    logic [2:0]  peak_tap_taken;
    logic [8:0]  peak_bin_taken;

    always @(posedge clock) begin
        if (capture_valid) begin
            bin_peak_taken         <= bin_peak;
            bin_early_taken        <= bin_early;
            bin_late_taken         <= bin_late;
            peak_power_taken       <= peak_power;
            power_difference_taken <= power_difference;
            power_total_taken      <= power_total;
            peak_tap_taken         <= peak_tap;
            peak_bin_taken         <= peak_bin;
        end
    end

    always @(posedge clock or posedge reset) begin
        if (!reset && (state != IDLE || record_valid))
            assert (bin_peak === bin_peak_taken && bin_early === bin_early_taken && bin_late === bin_late_taken
                    && peak_power === peak_power_taken && power_difference === power_difference_taken
                    && power_total === power_total_taken && peak_tap === peak_tap_taken
                    && peak_bin === peak_bin_taken)
                else $fatal(1, "estimator_post: spectrum capture output changed in state %0d, before the record",
                            state);
    end

    // Check the record hold
    // The measurement queue's record reader copies the record word by word from these outputs, taking
    // twelve clocks for each of up to four waiting estimators, so the record must hold 48 clocks after
    // its strobe.
    localparam int RECORD_HOLD = 48;

    logic [287:0] record_taken;
    int           record_age;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            record_age <= RECORD_HOLD + 1;
        end else if (record_valid) begin
            assert (record_age > RECORD_HOLD)
                else $fatal(1, "estimator_post: record strobe %0d clocks after the last one, %0d needed",
                            record_age, RECORD_HOLD + 1);
            record_taken <= record_data;
            record_age   <= 1;
        end else if (record_age <= RECORD_HOLD) begin
            assert (record_data === record_taken)
                else $fatal(1, "estimator_post: record changed %0d clocks after its strobe, %h to %h",
                            record_age, record_taken, record_data);
            record_age <= record_age + 1;
        end
    end
`endif

endmodule
