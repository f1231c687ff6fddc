// Estimator slip state and slip test

module estimator_slip (
    input  logic        clock,
    input  logic        reset,
    input  logic        corr_reset,

    input  logic [3:0]  slot,
    input  logic [22:0] epoch_count,
    input  logic [22:0] previous_epoch,
    input  logic [3:0]  arming_number,
    input  logic [23:0] frequency_change,

    input  logic        read,
    input  logic [15:0] phase,
    input  logic [24:0] frequency,

    input  logic        write,
    input  logic        record_ok,

    output logic        slip,
    output logic        continuity_lost,
    output logic [15:0] residual
);

    // Slip limits, three sixteenths of a cycle in 2^-16 cycle and 8.79 Hz in 2^-15 bin
    localparam logic [14:0] PHASE_LIMIT = 15'd12288;
    localparam logic [25:0] STEP_LIMIT  = 26'd147456;

    localparam logic [14:0] PHASE_LIMIT_LESS = PHASE_LIMIT - 15'd1;
    localparam logic [25:0] STEP_LIMIT_LESS  = STEP_LIMIT - 26'd1;

    // Entries of the twelve slots
    // The valid bits are flip-flops, so that a reset clears them at once, and the rest is
    // distributed RAM. An entry is read at the capture strobe and written with the record.
    (* ram_style = "distributed" *) logic [67:0] entries [0:15];
    logic [11:0] valid;

    always_ff @(posedge clock)
        if (write)
            entries[slot] <= {phase, frequency, epoch_count, arming_number};

    always_ff @(posedge clock or posedge reset) begin
        if (reset)
            valid <= '0;
        else if (corr_reset)
            valid <= '0;
        else if (write)
            valid[slot] <= record_ok;
    end

    // Latch the slot's entry
    logic        stored_valid;
    logic [15:0] stored_phase;
    logic [24:0] stored_frequency;
    logic [22:0] stored_epoch;
    logic [3:0]  stored_arming;

    always_ff @(posedge clock) begin
        if (read) begin
            stored_valid <= valid[slot];
            {stored_phase, stored_frequency, stored_epoch, stored_arming} <= entries[slot];
        end
    end

    // Continue the stored record when it is valid, of the same arming and 20 epochs back
    // The loader gives the epoch count 20 epochs before this record's, modulo the count's wrap.
    // The 27 bits are compared in pairs a clock ahead, since the pairs fit one LUT each.
    logic [27:0] stored_key;
    logic [27:0] expected_key;
    logic [13:0] pairs_equal;
    logic        continues;

    assign stored_key   = {1'b0, stored_arming, stored_epoch};
    assign expected_key = {1'b0, arming_number, previous_epoch};

    always_ff @(posedge clock) begin
        for (int pair = 0; pair < 14; pair++)
            pairs_equal[pair] <= stored_key[2*pair +: 2] == expected_key[2*pair +: 2];
        continues <= stored_valid && &pairs_equal;
    end

    // Residual phase after the advance of fw over 20 ms
    // (5 fw + 32) >> 6 modulo 2^16 is bits 21 to 6 of 5 fw, rounded up by bit 5, and the rounding
    // bit enters the reference sum as its carry.
    logic [21:5] frequency_times_five;
    logic [15:0] reference;
    logic [15:0] phase_residual;

    always_ff @(posedge clock) begin
        frequency_times_five <= 17'((frequency[21:2] + frequency[19:0]) >> 3);
        reference            <= 16'(({stored_phase, frequency_times_five[5]}
                                     + {frequency_times_five[21:6], frequency_times_five[5]}) >> 1);
        phase_residual       <= phase - reference;
    end

    // Frequency step after the change of F between the two segments
    // The change is d[1] >> 8, in the units of fw.
    logic [25:0] frequency_moved;
    logic [26:0] frequency_step;

    always_ff @(posedge clock) begin
        frequency_moved <= 26'($signed(frequency)) + 26'($signed(frequency_change));
        frequency_step  <= 27'($signed(frequency_moved)) - 27'($signed(stored_frequency));
    end

    // Compare both magnitudes with their limits
    // A positive value is above the limit, a negative one below minus the limit when its inverse
    // is above the limit less one. The compares are written bit by bit so that the constants fold
    // into a few LUTs each instead of two carry chains. The frequency step is compared in two
    // halves, the low one a clock ahead, to keep the logic shallow.
    localparam int STEP_SPLIT = 13;

    logic phase_above;
    logic phase_below;
    logic step_above;
    logic step_below;
    logic step_above_low;
    logic step_below_low;
    logic low_above;
    logic low_below;

    always_comb begin
        low_above = 1'b0;
        low_below = 1'b0;
        for (int position = 0; position < STEP_SPLIT; position++) begin
            low_above = STEP_LIMIT[position] ? frequency_step[position] && low_above
                                             : frequency_step[position] || low_above;
            low_below = STEP_LIMIT_LESS[position] ? !frequency_step[position] && low_below
                                                  : !frequency_step[position] || low_below;
        end
    end

    always_ff @(posedge clock) begin
        step_above_low <= low_above;
        step_below_low <= low_below;
    end

    always_comb begin
        phase_above = 1'b0;
        phase_below = 1'b0;
        for (int position = 0; position < 15; position++) begin
            phase_above = PHASE_LIMIT[position] ? phase_residual[position] && phase_above
                                                : phase_residual[position] || phase_above;
            phase_below = PHASE_LIMIT_LESS[position] ? !phase_residual[position] && phase_below
                                                     : !phase_residual[position] || phase_below;
        end

        step_above = step_above_low;
        step_below = step_below_low;
        for (int position = STEP_SPLIT; position < 26; position++) begin
            step_above = STEP_LIMIT[position] ? frequency_step[position] && step_above
                                              : frequency_step[position] || step_above;
            step_below = STEP_LIMIT_LESS[position] ? !frequency_step[position] && step_below
                                                   : !frequency_step[position] || step_below;
        end
    end

    logic phase_exceeds;
    logic step_exceeds;

    always_ff @(posedge clock) begin
        phase_exceeds <= phase_residual[15] ? phase_below : phase_above;
        step_exceeds  <= frequency_step[26] ? step_below : step_above;
        slip          <= continues && (phase_exceeds || step_exceeds);
        if (!continues)
            residual <= '0;
        else
            residual <= phase_residual;
    end

    assign continuity_lost = !continues;

`ifndef SYNTHESIS
    // Check the settled test against its inputs at the record's write
    // The residual, step and compares run free from registers that hold from the phase result to the
    // record, and the step's low half is compared a clock ahead, so each result is right only once its
    // inputs have held long enough. The post-processing waits for that, and this check recomputes
    // every output from the held inputs in the clock that writes the entry.
    int  expected_residual;
    int  expected_step;
    logic expected_continues;
    logic expected_slip;

    always_comb begin
        expected_continues = stored_valid && stored_arming == arming_number && stored_epoch == previous_epoch;
        expected_residual  = int'($signed(16'(int'(phase) - int'(stored_phase) - ((5 * int'($signed(frequency)) + 32) >>> 6))));
        expected_step      = int'($signed(frequency)) + int'($signed(frequency_change))
                             - int'($signed(stored_frequency));
        expected_slip      = expected_continues && (expected_residual > int'(PHASE_LIMIT)
                             || -expected_residual > int'(PHASE_LIMIT) || expected_step > int'(STEP_LIMIT)
                             || -expected_step > int'(STEP_LIMIT));
    end

    always @(posedge clock)
        if (!reset && write && !$isunknown(stored_valid))
            assert (continues == expected_continues && slip == expected_slip
                    && residual == (expected_continues ? 16'(expected_residual) : 16'd0))
                else $error("estimator_slip: slip test %b %b %h differs from its held inputs (%b %b %h)",
                            continues, slip, residual, expected_continues, expected_slip,
                            16'(expected_residual));
`endif

endmodule
