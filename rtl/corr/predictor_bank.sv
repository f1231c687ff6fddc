// Satellite predictor bank

module predictor_bank #(
    // Copies of the stream phase and running flag, one for the bank or one per group
    parameter int          STREAM_COPIES     = 1
) (
    input  logic                         clk_corr,
    input  logic                         rst_corr,

    // Sample stream
    input  logic [STREAM_COPIES-1:0][2:0] sample_phase,
    input  logic [47:0]                   sample_count,
    input  logic [STREAM_COPIES-1:0]      sample_running,

    // Counts of an arming's epoch 0 and segment 0
    input  logic [22:0]                  start_epoch_count,
    input  logic [6:0]                   start_position,
    input  logic [15:0]                  start_segment,

    // Commands from the register slave
    input  predictor_pkg::prediction_set committed_set,
    input  logic                         command_valid,
    input  logic [3:0]                   command_slot,
    input  logic [2:0]                   command_code,
    input  logic                         command_in_time,
    output logic                         command_taken,

    // Slot status
    output logic [11:0]                  slot_pending,
    input  logic                         status_request,
    input  logic [3:0]                   status_slot,
    output logic                         status_ready,
    output logic [15:0]                  status_set,
    output logic [22:0]                  status_ack_epoch,
    output logic [15:0]                  status_ack_segment,
    output logic [22:0]                  status_epoch_count,

    // Predictor bus
    output logic [3*12-1:0]              carrier_index,
    output logic [7*12-1:0]              code_taps,
    output logic [11:0]                  accumulate,
    output logic [11:0]                  clear,
    output logic [11:0]                  dump,
    output logic [36*12-1:0]             dump_meta,
    output logic [7*12-1:0]              dump_position,
    output logic [11:0]                  dump_segment_end,
    output logic [16*12-1:0]             dump_segment,
    output logic [32*12-1:0]             dump_frequency,
    output logic [11:0]                  dump_wrapped
);

    import predictor_pkg::*;

    // ------------------------------------------------------------------
    // Ring timing
    // ------------------------------------------------------------------

    // Three shared steps each serve four slots held in a ring of four stages. The ring
    // turns in phases 1 to 4, so every slot takes exactly one step per sample period,
    // and it stands still until the stream runs.
    localparam int          RING_PARTS    = 3;
    localparam int          STATE_BITS    = $bits(predictor_state);
    localparam int          CONTROL_LOW   = STATE_BITS - $bits(slot_control);
    localparam slot_control CONTROL_RESET = control_reset();

    logic        turn_next;
    logic        rotate;
    logic [1:0]  step_slot;
    logic [1:0]  entering_slot;
    logic [1:0]  upcoming_slot;

    // Decide the turn one clock ahead
    // Once the stream runs the phase steps on every clock, so the next phase is known now. The
    // first period after the start is not (its phase 1 waits for the FIFO fill), so the ring stays
    // still until sample_running is set. Every slot is idle then, and a command or status read
    // waiting at the start is served one sample period later.
    assign turn_next     = sample_running[0] && sample_phase[0] != 3'd4;
    assign entering_slot = step_slot + 2'd1;
    assign upcoming_slot = rotate ? entering_slot : step_slot;

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr)
            rotate <= 1'b0;
        else
            rotate <= turn_next;
    end

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr)
            step_slot <= '0;
        else if (rotate)
            step_slot <= entering_slot;
    end

    logic [2:0] taken;

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr)
            command_taken <= 1'b0;
        else
            command_taken <= |taken;
    end

    // ------------------------------------------------------------------
    // Rings and steps
    // ------------------------------------------------------------------

    logic [77:0] group_status [3];
`ifndef SYNTHESIS
    logic [77:0] stepped_status [3];
`endif

    for (genvar g = 0; g < 3; g++) begin : group

        localparam int COPY = g * STREAM_COPIES / 3;

        logic           group_turn_next;
        logic [47:0]    following_count;
        predictor_state ring [4];
        predictor_state ring_input [4];
        slot_control    ring_control [4];
        logic [CONTROL_LOW-1:0] ring_data [4];
        logic           presenting;
        predictor_state stage_two;
        predictor_state stage_three;
        predictor_state stepped;
        predictor_state arriving;
        logic           command_here;
        logic [35:0]    step_dump_meta;
        logic [6:0]     step_dump_position;
        logic           step_dump_segment_end;
        logic [15:0]    step_dump_segment;
        logic [31:0]    step_dump_frequency;
        logic           step_dump_wrapped;

`ifndef SYNTHESIS
        assign stepped_status[g] = {stepped.control.arming_number, stepped.control.set_number, 3'd0,
                                    stepped.control.result, stepped.control.pending, stepped.control.armed,
                                    stepped.control.ack_epoch, stepped.control.ack_segment,
                                    stepped.control.epoch_count};
`endif

        // Read the status of the slot that stepped last from the first ring stage, which took it in
        slot_control first_control;

        assign first_control   = ring_control[0];
        assign group_status[g] = {first_control.arming_number, first_control.set_number, 3'd0,
                                  first_control.result, first_control.pending, first_control.armed,
                                  first_control.ack_epoch, first_control.ack_segment,
                                  first_control.epoch_count};
        assign stage_two    = ring[2];
        assign stage_three  = ring[3];
        assign command_here = command_valid && command_slot == {g[1:0], entering_slot};

        // Decide the turn from the group's own copy of the stream control
        assign group_turn_next = sample_running[COPY] && sample_phase[COPY] != 3'd4;

        // Count of the sample computed by the next step, for the load compare
        // The ring turns only in phases 1 to 4, in which the count stands still, so the sum
        // is formed from the phase one clock earlier and registered. That keeps the phase
        // decode off the compare. Outside the turns it holds a value that no stage loads.
        // It needs no reset because it is rewritten on every clock and the ring stands still
        // until the stream runs.
        always_ff @(posedge clk_corr)
            following_count <= sample_count + (sample_phase[COPY] == 3'd3 ? 48'd2 : 48'd1);

        // Take commands one stage ahead of the step
        predictor slot_predictor (
            .start_epoch_count (start_epoch_count),
            .start_position    (start_position),
            .start_segment     (start_segment),
            .waiting          (stage_two),
            .following_count  (following_count),
            .command_here     (command_here),
            .command_code     (command_code),
            .command_in_time  (command_in_time),
            .committed_set    (committed_set),
            .arriving         (arriving),
            .current          (stage_three),
            .next             (stepped),
            .dump_meta        (step_dump_meta),
            .dump_position    (step_dump_position),
            .dump_segment_end (step_dump_segment_end),
            .dump_segment     (step_dump_segment),
            .dump_frequency   (step_dump_frequency),
            .dump_wrapped     (step_dump_wrapped)
        );

        assign ring_input[0] = stepped;
        assign ring_input[1] = ring[0];
        assign ring_input[2] = ring[1];
        assign ring_input[3] = arriving;

        // Turn each part of each stage on its own enable copy
        // The keep attribute stops Yosys from merging the copies back into one net that
        // spans every ring flip-flop of the bank. The slot control sits in the top part.
        for (genvar k = 0; k < 4; k++) begin : stage

            assign ring[k] = {ring_control[k], ring_data[k]};

            for (genvar p = 0; p < RING_PARTS; p++) begin : part

                localparam int LOW   = p * STATE_BITS / RING_PARTS;
                localparam int WIDTH = (p + 1) * STATE_BITS / RING_PARTS - LOW;
                localparam int DATA  = p == RING_PARTS - 1 ? CONTROL_LOW - LOW : WIDTH;

                logic turn;

                (* keep *)
                always_ff @(posedge clk_corr or posedge rst_corr) begin
                    if (rst_corr)
                        turn <= 1'b0;
                    else
                        turn <= group_turn_next;
                end

                // Load the slot data without a reset
                // A corr reset clears every slot's armed, warming, running and pending bits,
                // and the step and the look-ahead use the data fields only under those bits
                // until an arming loads them, so their old values are never seen.
                always_ff @(posedge clk_corr)
                    if (turn)
                        ring_data[k][LOW +: DATA] <= ring_input[k][LOW +: DATA];

                if (p == RING_PARTS - 1) begin : control
                    always_ff @(posedge clk_corr or posedge rst_corr) begin
                        if (rst_corr)
                            ring_control[k] <= CONTROL_RESET;
                        else if (turn)
                            ring_control[k] <= ring_input[k][STATE_BITS-1:CONTROL_LOW];
                    end
                end

            end
        end

        // Decode the presenting phase one clock ahead
        // Phase 3 occurs only while the stream runs, and phase 4 always follows it.
        (* keep *)
        always_ff @(posedge clk_corr or posedge rst_corr) begin
            if (rst_corr)
                presenting <= 1'b0;
            else
                presenting <= sample_phase[COPY] == 3'd3;
        end

        assign taken[g] = rotate && command_here;

        // Check that the slot data never reaches the control or the flags of an idle slot
        // The data fields go without a reset, so a slot that is neither armed nor pending must
        // step to zero flags whatever they hold, and under four-state simulation its control
        // and flags must stay known.
`ifndef SYNTHESIS
        // Icarus can give $isunknown of a concatenation as 1 for known bits, so the parity is checked
        logic control_parity;

        assign control_parity = ^{stepped.control, stepped.accumulate, stepped.clear, stepped.dump};

        always @(posedge clk_corr) begin
            if (!rst_corr && rotate && control_parity !== 1'b0 && control_parity !== 1'b1)
                $error("predictor_bank: slot %0d steps to an unknown control or flag", 4*g + step_slot);
            if (!rst_corr && rotate && !stage_three.control.armed && !stage_three.control.pending &&
                    (stepped.accumulate || stepped.clear || stepped.dump))
                $error("predictor_bank: idle slot %0d steps to a set flag", 4*g + step_slot);
        end
`endif

        // ------------------------------------------------------------------
        // Slot outputs
        // ------------------------------------------------------------------

        for (genvar k = 0; k < 4; k++) begin : member

            localparam int S = 4*g + k;

            logic       stepping;
            logic [2:0] staged_carrier_index;
            logic [6:0] staged_code_taps;
            logic       staged_accumulate;
            logic       staged_clear;
            logic       staged_dump;

            // Register the slot's step enable
            (* keep *)
            always_ff @(posedge clk_corr or posedge rst_corr) begin
                if (rst_corr)
                    stepping <= 1'b0;
                else
                    stepping <= group_turn_next && upcoming_slot == k[1:0];
            end

            // Copy the pending flag after every step
            always_ff @(posedge clk_corr or posedge rst_corr) begin
                if (rst_corr)
                    slot_pending[S] <= 1'b0;
                else if (stepping)
                    slot_pending[S] <= stepped.control.pending;
            end

            // Hold the dumped epoch until the next dump of the slot
            // It is written in the period before its dump flag shows, which is safe because
            // epochs of one slot are always more than one sample apart. The fields are read
            // only with the slot's dump flag, which is reset and rises only after this write,
            // so they need no reset.
            always_ff @(posedge clk_corr) begin
                if (stepping && stepped.dump) begin
                    dump_meta[36*S +: 36]      <= step_dump_meta;
                    dump_position[7*S +: 7]    <= step_dump_position;
                    dump_segment_end[S]        <= step_dump_segment_end;
                    dump_segment[16*S +: 16]   <= step_dump_segment;
                    dump_frequency[32*S +: 32] <= step_dump_frequency;
                    dump_wrapped[S]            <= step_dump_wrapped;
                end
            end

            // Stage the sample outputs, then present every slot together in phase 0
            // The carrier index and taps go without a reset, because the correlators use them
            // only in a sample whose accumulate flag is set, and that flag moves with them.
            always_ff @(posedge clk_corr or posedge rst_corr) begin
                if (rst_corr) begin
                    staged_accumulate <= 1'b0;
                    staged_clear      <= 1'b0;
                    staged_dump       <= 1'b0;
                end else if (stepping) begin
                    staged_accumulate <= stepped.accumulate;
                    staged_clear      <= stepped.clear;
                    staged_dump       <= stepped.dump;
                end
            end

            always_ff @(posedge clk_corr) begin
                if (stepping) begin
                    staged_carrier_index <= stepped.carrier_phase[31:29];
                    staged_code_taps     <= stepped.code_taps;
                end
            end

            // Take the slot that steps in phase 4 straight from its step
            always_ff @(posedge clk_corr or posedge rst_corr) begin
                if (rst_corr) begin
                    accumulate[S] <= 1'b0;
                    clear[S]      <= 1'b0;
                    dump[S]       <= 1'b0;
                end else if (presenting) begin
                    accumulate[S] <= stepping ? stepped.accumulate : staged_accumulate;
                    clear[S]      <= stepping ? stepped.clear : staged_clear;
                    dump[S]       <= stepping ? stepped.dump : staged_dump;
                end
            end

            always_ff @(posedge clk_corr) begin
                if (presenting) begin
                    carrier_index[3*S +: 3] <= stepping ? stepped.carrier_phase[31:29] : staged_carrier_index;
                    code_taps[7*S +: 7]     <= stepping ? stepped.code_taps : staged_code_taps;
                end
            end

        end

    end

    // ------------------------------------------------------------------
    // Status reads
    // ------------------------------------------------------------------

    // Capture one slot's status as its step passes, instead of keeping a copy of every slot
    // The status is taken a clock after the step, from the first ring stage, which holds the stepped
    // state for exactly that clock. The step's logic into the status words took up to 12.2 ns in the
    // image. A request in the capture clock drops the capture, and the new slot is taken later.
    logic [3:0]  status_slot_held;
    logic [77:0] status_source;
    logic        status_capture;
    logic        status_take;

    assign status_source = group_status[status_slot_held[3:2]];
    assign status_take   = status_capture && !status_request && !status_ready;

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            status_slot_held <= '0;
            status_ready     <= 1'b0;
            status_capture   <= 1'b0;
        end else begin
            status_capture <= !status_request && rotate && step_slot == status_slot_held[1:0] && !status_ready;
            if (status_request) begin
                status_slot_held <= status_slot;
                status_ready     <= 1'b0;
            end else if (status_take) begin
                status_ready <= 1'b1;
            end
        end
    end

    // Capture the status words without a reset
    // The register slave reads them only after its own request has cleared the ready flag
    // and the capture has set it again.
    always_ff @(posedge clk_corr)
        if (status_take)
            {status_set, status_ack_epoch, status_ack_segment, status_epoch_count} <= status_source;

`ifndef SYNTHESIS
    // Check that the first ring stage holds the stepped slot's status in the capture clock
    logic [77:0] stepped_status_held;

    always @(posedge clk_corr)
        stepped_status_held <= stepped_status[status_slot_held[3:2]];

    always @(posedge clk_corr)
        if (!rst_corr && status_take)
            assert (status_source == stepped_status_held)
                else $error("predictor_bank: the ring stage's status differs from the stepped slot's");
`endif

    // Check the registered enables and the load compare counts against the stream
    // A turn implies a running stream, so the count to compare is the next or the one after.
`ifndef SYNTHESIS
    logic [2:0][47:0] compare_counts;

    assign compare_counts = {group[2].following_count, group[1].following_count, group[0].following_count};

    always @(posedge clk_corr) begin
        if (!rst_corr && (rotate != (sample_running[0] && sample_phase[0] != 3'd0) ||
                          group[0].presenting != (sample_phase[0] == 3'd4)))
            $error("predictor_bank: registered enables disagree with phase %0d", sample_phase[0]);
        for (int g = 0; g < 3; g++)
            if (!rst_corr && rotate &&
                    compare_counts[g] != sample_count + (sample_phase[0] == 3'd4 ? 48'd2 : 48'd1))
                $error("predictor_bank: group %0d compares count %0d in phase %0d of sample %0d", g,
                       compare_counts[g], sample_phase[0], sample_count);
    end
`endif

endmodule
