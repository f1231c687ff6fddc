// Estimator post-processing and record

module estimator_post #(
    parameter int ANTENNA = 0
) (
    input  logic         clock,
    input  logic         reset,

    input  logic         context_load,
    input  logic [3:0]   slot,
    input  logic [22:0]  epoch_count,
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
    input  logic [35:0]  power_below,
    input  logic [35:0]  power_above,
    input  logic [2:0]   peak_tap,
    input  logic [8:0]   peak_bin,

    input  logic [15:0]  restart_count,

    output logic         record_valid,
    output logic [255:0] record_data
);

    // Window context of the channel in flight
    logic [5:0]  record_channel;
    logic [22:0] record_epoch;
    logic [3:0]  record_set;
    logic [3:0]  record_arming;
    logic [47:0] record_timestamp;
    logic [3:0]  record_segment;
    logic [3:0]  window_flags;

    always_ff @(posedge clock) begin
        if (context_load) begin
            record_channel   <= 6'(ANTENNA * 12) + {2'b00, slot};
            record_epoch     <= epoch_count;
            record_set       <= set_number;
            record_arming    <= arming_number;
            record_timestamp <= timestamp;
            record_segment   <= segment;
            window_flags     <= {saturation, history_missing, sign_missing, window_incomplete};
        end
    end

    // Captured bins
    logic [35:0] peak;
    logic [35:0] early;
    logic [35:0] late;
    logic [35:0] power_peak;
    logic [35:0] power_minus;
    logic [35:0] power_plus;
    logic [2:0]  tap;
    logic [8:0]  bin;
    logic        edge_tap;

    always_ff @(posedge clock) begin
        if (capture_valid) begin
            peak        <= bin_peak;
            early       <= bin_early;
            late        <= bin_late;
            power_peak  <= peak_power;
            power_minus <= power_below;
            power_plus  <= power_above;
            tap         <= peak_tap;
            bin         <= peak_bin;
        end
    end

    assign edge_tap = (tap == 3'd0) || (tap == 3'd6);

    typedef enum logic [3:0] {
        IDLE,
        FREQUENCY_SETUP,
        FREQUENCY,
        FREQUENCY_DIVIDE,
        CODE_SETUP,
        CODE,
        CODE_DIVIDE,
        PHASE,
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
    logic signed [17:0] cordic_x;
    logic signed [17:0] cordic_y;
    logic               cordic_done;
    logic [15:0]        cordic_angle;
    logic [20:0]        cordic_magnitude;
    logic [15:0]        angle;
    logic [20:0]        magnitude_early;
    logic [20:0]        magnitude_late;

    always_comb begin
        case (cordic_step)
            CORDIC_EARLY: {cordic_x, cordic_y} = early;
            CORDIC_LATE:  {cordic_x, cordic_y} = late;
            default:      {cordic_x, cordic_y} = peak;
        endcase
    end

    cordic_vector cordic (
        .clk       (clock),
        .rst       (reset),
        .start     (cordic_start),
        .x_in      (cordic_x),
        .y_in      (cordic_y),
        .done      (cordic_done),
        .angle     (cordic_angle),
        .magnitude (cordic_magnitude)
    );

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            cordic_step  <= CORDIC_DONE;
            cordic_start <= 1'b0;
        end else begin
            cordic_start <= 1'b0;
            if (capture_valid) begin
                cordic_step  <= CORDIC_PEAK;
                cordic_start <= 1'b1;
            end else if (cordic_done) begin
                case (cordic_step)
                    CORDIC_PEAK: begin
                        if (edge_tap)
                            cordic_step <= CORDIC_DONE;
                        else
                            cordic_step <= CORDIC_EARLY;
                        cordic_start <= !edge_tap;
                    end
                    CORDIC_EARLY: begin
                        cordic_step  <= CORDIC_LATE;
                        cordic_start <= 1'b1;
                    end
                    default: cordic_step <= CORDIC_DONE;
                endcase
            end
        end
    end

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
    logic [39:0] divide_denominator;
    logic        divide_done;
    logic [16:0] divide_quotient;
    logic        divide_zero;

    divider divide (
        .clk              (clock),
        .rst              (reset),
        .start            (divide_start),
        .numerator        (divide_numerator),
        .denominator      (divide_denominator),
        .done             (divide_done),
        .quotient         (divide_quotient),
        .zero_denominator (divide_zero)
    );

    // Interpolation and code ratio operands
    // These registers follow their inputs freely, and each SETUP state waits one
    // cycle for them.
    logic signed [37:0] power_difference;
    logic [39:0]        frequency_denominator;
    logic signed [22:0] magnitude_difference;
    logic [22:0]        magnitude_sum;
    logic               negative_result;

    always_ff @(posedge clock) begin
        power_difference      <= $signed({2'b00, power_plus}) - $signed({2'b00, power_minus});
        frequency_denominator <= {2'b00, power_peak, 2'b00} - {3'b000, power_minus, 1'b0} - {3'b000, power_plus, 1'b0};
        magnitude_difference  <= $signed({2'b00, magnitude_late}) - $signed({2'b00, magnitude_early});
        magnitude_sum         <= {2'b00, magnitude_late} + {2'b00, magnitude_early};
    end

    // Results
    logic signed [15:0] delta;
    logic signed [15:0] ratio;
    logic               frequency_zero;
    logic               code_zero;
    logic [2:0]         phase_wait;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            state        <= IDLE;
            divide_start <= 1'b0;
        end else begin
            divide_start <= 1'b0;
            case (state)
                IDLE:
                    if (capture_valid)
                        state <= FREQUENCY_SETUP;

                FREQUENCY_SETUP:
                    state <= FREQUENCY;

                // Start the interpolation divide
                FREQUENCY: begin
                    negative_result    <= power_difference < 0;
                    divide_numerator   <= power_difference < 0 ? 40'(-power_difference) : 40'(power_difference);
                    divide_denominator <= frequency_denominator;
                    divide_start       <= 1'b1;
                    state              <= FREQUENCY_DIVIDE;
                end

                FREQUENCY_DIVIDE:
                    if (divide_done) begin
                        frequency_zero <= divide_zero;
                        delta <= divide_zero     ? 16'sd0
                               : negative_result ? -$signed({1'b0, divide_quotient[14:0]})
                                                 : $signed({1'b0, divide_quotient[14:0]});
                        state <= CODE_SETUP;
                    end

                // Start the code ratio divide once the magnitudes are in
                CODE_SETUP:
                    if (cordic_step == CORDIC_DONE && !cordic_start)
                        state <= CODE;

                CODE: begin
                    code_zero          <= 1'b0;
                    ratio              <= 16'sd0;
                    negative_result    <= magnitude_difference < 0;
                    divide_numerator   <= magnitude_difference < 0 ? 40'(-magnitude_difference)
                                                                   : 40'(magnitude_difference);
                    divide_denominator <= {17'd0, magnitude_sum};
                    divide_start       <= !edge_tap;
                    phase_wait         <= 3'd0;
                    if (edge_tap)
                        state <= PHASE;
                    else
                        state <= CODE_DIVIDE;
                end

                CODE_DIVIDE:
                    if (divide_done) begin
                        phase_wait <= 3'd0;
                        code_zero  <= divide_zero;
                        ratio <= divide_zero                   ? 16'sd0
                               : divide_quotient >= 17'd32768 ? (negative_result ? -16'sd32767 : 16'sd32767)
                               : negative_result               ? -$signed({1'b0, divide_quotient[14:0]})
                                                               : $signed({1'b0, divide_quotient[14:0]});
                        state <= PHASE;
                    end

                // Let the phase correction registers settle
                PHASE: begin
                    phase_wait <= phase_wait + 3'd1;
                    if (phase_wait == 3'd4)
                        state <= EMIT;
                end

                EMIT:
                    state <= IDLE;

                default:
                    state <= IDLE;
            endcase
        end
    end

    // Residual frequency and phase correction
    // A free-running pipeline of four registers, read in the fifth PHASE cycle.
    logic signed [9:0]  signed_bin;
    logic signed [31:0] frequency_word;
    logic signed [32:0] slope;
    logic signed [32:0] slope_delayed;
    logic signed [38:0] slope_times_60;
    logic [16:0]        correction;
    logic [15:0]        phase;

    assign signed_bin = $signed({bin[8], bin});

    always_ff @(posedge clock) begin
        frequency_word <= 32'($signed({signed_bin, 15'd0})) + 32'(delta);
        slope          <= $signed({frequency_word, 1'b0}) - 33'(delta);
        slope_delayed  <= slope;
        slope_times_60 <= (39'(slope) <<< 6) - (39'(slope) <<< 2);
        correction     <= 17'((slope_times_60 - 39'(slope_delayed)) >>> 8);
    end

    // Round by the bit below the shift, (v + 256) >> 9 = (v >> 9) + v[8]
    always_ff @(posedge clock) begin
        if (state == PHASE && phase_wait == 3'd4)
            phase <= angle + correction[16:1] + {15'd0, correction[0]};
    end

    // Record
    // The record fields hold still until the next channel's capture, several
    // thousand cycles later, so the record needs no register of its own.
    logic [15:0] flags;
    logic        valid;
    logic [15:0] record_restart;

    assign valid = !(window_flags[0] || window_flags[1] || window_flags[2] || frequency_zero || code_zero);
    assign flags = {8'd0, window_flags[3], code_zero, frequency_zero, edge_tap,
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

    assign record_data = {8'd1, 2'b00, record_channel, flags,
                          record_epoch, record_set, record_arming, 1'b0,
                          record_timestamp, record_restart,
                          frequency_word, phase,
                          5'd0, tap, 4'd0, record_segment,
                          ratio, 7'd0, bin,
                          power_peak[35:4]};

endmodule
