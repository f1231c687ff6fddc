// Predictor types

package predictor_pkg;

    localparam logic [2:0] COMMIT_ARMING = 3'd1;
    localparam logic [2:0] COMMIT_UPDATE = 3'd2;
    localparam logic [2:0] CANCEL        = 3'd3;
    localparam logic [2:0] DISARM        = 3'd4;

    localparam logic [2:0] RESULT_APPLIED     = 3'd1;
    localparam logic [2:0] RESULT_LATE        = 3'd2;
    localparam logic [2:0] RESULT_NOT_RUNNING = 3'd3;
    localparam logic [2:0] RESULT_CANCELLED   = 3'd4;
    localparam logic [2:0] RESULT_RESET       = 3'd5;

    // Committed prediction set
    typedef struct packed {
        logic [5:0]  prn;
        logic [2:0]  spacing_code;      // S - 1
        logic [31:0] frequency;
        logic [31:0] frequency_step;
        logic [31:0] code_rate;
        logic [15:0] bit_signs;
        logic [15:0] start_segment;
        logic [47:0] load_count;
        logic [9:0]  chip;
        logic [21:0] fraction;          // upper bits of the code fraction
        logic [9:0]  g1;                // generator state at the chip
        logic [9:0]  g2;
        logic [31:0] carrier_phase;
        logic [4:0]  bit_index;
    } prediction_set;

    // Slot control, the only part of the slot state that the corr reset clears
    typedef struct packed {
        logic          pending;
        logic          pending_arming;
        logic          armed;
        logic          warming;
        logic          running;
        logic [5:0]    warm_count;
        logic [22:0]   epoch_count;
        logic [3:0]    set_number;
        logic [3:0]    arming_number;
        logic [2:0]    result;
        logic [22:0]   ack_epoch;
        logic [15:0]   ack_segment;
    } slot_control;

    // Satellite slot state
    // Every field outside the control part is loaded by the arming and read only while the
    // slot is armed, pending or dumping, so its value after a corr reset is never seen.
    typedef struct packed {
        slot_control   control;

        // Pending commit
        prediction_set pending_set;

        // Set in force
        logic [5:0]    prn;
        logic [2:0]    spacing_code;
        logic [31:0]   code_rate;
        logic [31:0]   frequency;
        logic [31:0]   frequency_step;
        logic [15:0]   bit_signs;
        logic [4:0]    sign_index;      // segments since the set took effect, stops at 16

        // Code and carrier NCOs
        logic [31:0]   code_fraction;
        logic [9:0]    chip_index;
        logic [9:0]    ahead_g1;        // generator one chip ahead of tap 0
        logic [9:0]    ahead_g2;
        logic [31:0]   carrier_phase;

        // Delay lines, index k holds the value k samples back
        logic [47:0]   chip_line;
        logic [23:0]   wrap_line;

        // Epoch in progress
        logic [6:0]    position;
        logic          wrapped;
        logic [4:0]    bit_index;
        logic [15:0]   segment;
        logic          partial;
        logic          bit_sign;
        logic          sign_valid;

        // Outputs of the last step
        logic [6:0]    code_taps;
        logic          accumulate;
        logic          clear;
        logic          dump;

        // Filled in one ring stage ahead of the step
        logic          epoch_ahead;     // epoch flag of the sample the step computes
        logic          segment_ahead;   // that sample starts a segment
        logic          load_ahead;      // that sample is L of the pending arming
        logic          apply_ahead;     // the pending update applies at that sample
        logic          update_behind;   // pending K is the running segment or an earlier one
        logic          last_epoch;      // epoch count is at its wrap
    } predictor_state;

    function automatic slot_control control_reset();
        slot_control control;
        control        = '0;
        control.result = RESULT_RESET;
        return control;
    endfunction

    // Ring position of an epoch count, the count modulo 80
    // 16 is 1 modulo 5, so count / 16 and the sum of its hexadecimal digits leave the same
    // remainder modulo 5, which avoids a divider. The digit sum and its remainder are separate
    // functions, so that the register slave can take them in two clocks.
    function automatic logic [6:0] ring_digit_sum(input logic [22:4] count);
        return 7'(count[7:4]) + 7'(count[11:8]) + 7'(count[15:12]) + 7'(count[19:16]) + 7'(count[22:20]);
    endfunction

    function automatic logic [2:0] ring_fifth(input logic [6:0] digit_sum);
        logic [4:0] folded;
        folded = 5'(digit_sum[6:4]) + 5'(digit_sum[3:0]);
        return folded >= 5'd15 ? 3'(folded - 5'd15) :
               folded >= 5'd10 ? 3'(folded - 5'd10) :
               folded >= 5'd5  ? 3'(folded - 5'd5)  : 3'(folded);
    endfunction

    function automatic logic [6:0] ring_position(input logic [22:0] count);
        return {ring_fifth(ring_digit_sum(count[22:4])), count[3:0]};
    endfunction

endpackage
