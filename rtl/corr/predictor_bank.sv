// Satellite predictor bank

module predictor_bank #(
    parameter logic [22:0] FIRST_EPOCH_COUNT = 23'd0
) (
    input  logic                         clk_corr,
    input  logic                         rst_corr,

    // Sample stream
    input  logic [2:0]                   sample_phase,
    input  logic [47:0]                  sample_count,
    input  logic                         sample_running,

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
    localparam int             RING_PARTS  = 3;
    localparam predictor_state RESET_STATE = reset_state();

    logic        turn_next;
    logic        rotate;
    logic [1:0]  step_slot;
    logic [1:0]  entering_slot;
    logic [1:0]  upcoming_slot;
    logic [47:0] count_plus_one;
    logic [47:0] count_plus_two;
    logic [47:0] following_count;

    // Decide the turn one clock ahead
    // Once the stream runs the phase steps on every clock, so the next phase is known now. The
    // first period after the start is not (its phase 1 waits for the FIFO fill), so the ring stays
    // still until sample_running is set. Every slot is idle then, and a command or status read
    // waiting at the start is served one sample period later.
    assign turn_next     = sample_running && sample_phase != 3'd4;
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

    // Count of the sample computed by the next step, for the load compare
    // The registers lag the count by one clock, which is safe because the ring turns only
    // in phases 1 to 4.
    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            count_plus_one <= '0;
            count_plus_two <= '0;
        end else begin
            count_plus_one <= sample_count + 48'd1;
            count_plus_two <= sample_count + 48'd2;
        end
    end

    assign following_count = sample_phase == 3'd4 ? (sample_running ? count_plus_two : 48'd1) :
                                                     (sample_running ? count_plus_one : 48'd0);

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

    for (genvar g = 0; g < 3; g++) begin : group

        predictor_state ring [4];
        predictor_state ring_input [4];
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

        assign group_status[g] = {stepped.arming_number, stepped.set_number, 3'd0, stepped.result,
                                  stepped.pending, stepped.armed, stepped.ack_epoch, stepped.ack_segment,
                                  stepped.epoch_count};
        assign stage_two    = ring[2];
        assign stage_three  = ring[3];
        assign command_here = command_valid && command_slot == {g[1:0], entering_slot};

        // Take commands one stage ahead of the step
        predictor #(
            .FIRST_EPOCH_COUNT (FIRST_EPOCH_COUNT)
        ) slot_predictor (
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
        // spans every ring flip-flop of the bank.
        for (genvar k = 0; k < 4; k++) begin : stage
            for (genvar p = 0; p < RING_PARTS; p++) begin : part

                localparam int LOW   = p * $bits(predictor_state) / RING_PARTS;
                localparam int WIDTH = (p + 1) * $bits(predictor_state) / RING_PARTS - LOW;

                logic turn;

                (* keep *)
                always_ff @(posedge clk_corr or posedge rst_corr) begin
                    if (rst_corr)
                        turn <= 1'b0;
                    else
                        turn <= turn_next;
                end

                always_ff @(posedge clk_corr or posedge rst_corr) begin
                    if (rst_corr)
                        ring[k][LOW +: WIDTH] <= RESET_STATE[LOW +: WIDTH];
                    else if (turn)
                        ring[k][LOW +: WIDTH] <= ring_input[k][LOW +: WIDTH];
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
                presenting <= sample_phase == 3'd3;
        end

        assign taken[g] = rotate && command_here;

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
                    stepping <= turn_next && upcoming_slot == k[1:0];
            end

            // Copy the pending flag after every step
            always_ff @(posedge clk_corr or posedge rst_corr) begin
                if (rst_corr)
                    slot_pending[S] <= 1'b0;
                else if (stepping)
                    slot_pending[S] <= stepped.pending;
            end

            // Hold the dumped epoch until the next dump of the slot
            // It is written in the period before its dump flag shows, which is safe because
            // epochs of one slot are always more than one sample apart.
            always_ff @(posedge clk_corr or posedge rst_corr) begin
                if (rst_corr) begin
                    dump_meta[36*S +: 36]      <= '0;
                    dump_position[7*S +: 7]    <= '0;
                    dump_segment_end[S]        <= 1'b0;
                    dump_segment[16*S +: 16]   <= '0;
                    dump_frequency[32*S +: 32] <= '0;
                    dump_wrapped[S]            <= 1'b0;
                end else if (stepping && stepped.dump) begin
                    dump_meta[36*S +: 36]      <= step_dump_meta;
                    dump_position[7*S +: 7]    <= step_dump_position;
                    dump_segment_end[S]        <= step_dump_segment_end;
                    dump_segment[16*S +: 16]   <= step_dump_segment;
                    dump_frequency[32*S +: 32] <= step_dump_frequency;
                    dump_wrapped[S]            <= step_dump_wrapped;
                end
            end

            // Stage the sample outputs, then present every slot together in phase 0
            always_ff @(posedge clk_corr or posedge rst_corr) begin
                if (rst_corr) begin
                    staged_carrier_index <= '0;
                    staged_code_taps     <= '0;
                    staged_accumulate    <= 1'b0;
                    staged_clear         <= 1'b0;
                    staged_dump          <= 1'b0;
                end else if (stepping) begin
                    staged_carrier_index <= stepped.carrier_phase[31:29];
                    staged_code_taps     <= stepped.code_taps;
                    staged_accumulate    <= stepped.accumulate;
                    staged_clear         <= stepped.clear;
                    staged_dump          <= stepped.dump;
                end
            end

            // Take the slot that steps in phase 4 straight from its step
            always_ff @(posedge clk_corr or posedge rst_corr) begin
                if (rst_corr) begin
                    carrier_index[3*S +: 3] <= '0;
                    code_taps[7*S +: 7]     <= '0;
                    accumulate[S]           <= 1'b0;
                    clear[S]                <= 1'b0;
                    dump[S]                 <= 1'b0;
                end else if (presenting) begin
                    if (stepping) begin
                        carrier_index[3*S +: 3] <= stepped.carrier_phase[31:29];
                        code_taps[7*S +: 7]     <= stepped.code_taps;
                        accumulate[S]           <= stepped.accumulate;
                        clear[S]                <= stepped.clear;
                        dump[S]                 <= stepped.dump;
                    end else begin
                        carrier_index[3*S +: 3] <= staged_carrier_index;
                        code_taps[7*S +: 7]     <= staged_code_taps;
                        accumulate[S]           <= staged_accumulate;
                        clear[S]                <= staged_clear;
                        dump[S]                 <= staged_dump;
                    end
                end
            end

        end

    end

    // ------------------------------------------------------------------
    // Status reads
    // ------------------------------------------------------------------

    // Capture one slot's status as its step passes, instead of keeping a copy of every slot
    logic [3:0]  status_slot_held;
    logic [77:0] status_source;

    assign status_source = group_status[status_slot_held[3:2]];

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            status_slot_held <= '0;
            status_ready     <= 1'b0;
            {status_set, status_ack_epoch, status_ack_segment, status_epoch_count} <= '0;
        end else if (status_request) begin
            status_slot_held <= status_slot;
            status_ready     <= 1'b0;
        end else if (rotate && step_slot == status_slot_held[1:0] && !status_ready) begin
            status_ready <= 1'b1;
            {status_set, status_ack_epoch, status_ack_segment, status_epoch_count} <= status_source;
        end
    end

    // Check the registered enables against the stream
`ifndef SYNTHESIS
    always @(posedge clk_corr)
        if (rotate != (sample_running && sample_phase != 3'd0) ||
                group[0].presenting != (sample_phase == 3'd4))
            $error("predictor_bank: registered enables disagree with phase %0d", sample_phase);
`endif

endmodule
