// Estimator event and window loader

module estimator_loader (
    input  logic         clock,
    input  logic         reset,
    input  logic         corr_reset,

    input  logic         event_valid,
    output logic         event_ready,
    input  logic [130:0] event_data,

    output logic         meta_request,
    output logic [6:0]   meta_position,
    input  logic         meta_grant,
    input  logic         meta_valid_in,
    input  logic [35:0]  meta_word_in,

    output logic         context_ready,
    output logic         context_loading,
    input  logic         context_take,
    input  logic         stream_done_in,
    output logic         context_release,
    output logic [4:0]   ram_base,
    output logic         slot_odd,
    output logic [6:0]   first_position,
    input  logic [5:0]   sign_index,
    output logic         sign_negate,
    output logic [31:0]  step_first,
    output logic [31:0]  step_second,
    output logic [31:0]  phase_start,

    output logic [3:0]   slot,
    output logic [22:0]  epoch_count,
    output logic [22:0]  previous_epoch,
    output logic [3:0]   set_number,
    output logic [3:0]   arming_number,
    output logic [47:0]  timestamp,
    output logic [3:0]   record_segment,
    output logic         window_incomplete,
    output logic         sign_missing,
    output logic         history_missing,
    output logic         saturation
);

    localparam logic [22:0] EPOCH_LAST = 23'd5242879;

    typedef enum logic [2:0] {
        FREE,
        LOAD,
        READY,
        STREAM,
        VERIFY
    } state_t;

    state_t state;

    // Event fields
    logic [15:0] segment;
    logic [6:0]  position;
    logic        wrapped;
    logic [31:0] frequency;

    // Refuse events during reset
    // The ready is a register loaded from the next state (below), low in reset and high from the
    // first clock after it while the state is FREE, so the event slice's hold registers see a
    // flip-flop.

    // Register the returning metadata words and the end of the stream
    // The feed sits with the rings and this loader beside its own block RAM, and the word count,
    // the state and the first-pass write enable reached the block RAM from the feed through up to
    // 8.7 ns of route in the image. The loader now takes the words and the end of the stream a clock
    // later than the feed sends them, and every check in it follows the registered copies, so its
    // work moves a clock later as a whole.
    logic        meta_valid;
    logic [35:0] meta_word;
    logic        stream_done;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            meta_valid  <= 1'b0;
            stream_done <= 1'b0;
        end else begin
            meta_valid  <= meta_valid_in;
            stream_done <= stream_done_in;
        end
    end

    always_ff @(posedge clock)
        meta_word <= meta_word_in;

    logic accept;
    logic history_step;

    logic accept_ready;

    assign accept = event_valid && accept_ready;

    // Latch the event
    always_ff @(posedge clock) begin
        if (accept) begin
            slot        <= event_data[3:0];
            position    <= event_data[10:4];
            epoch_count <= event_data[33:11];
            wrapped     <= event_data[34];
            segment     <= event_data[50:35];
            frequency   <= event_data[82:51];
            timestamp   <= event_data[130:83];
        end
    end

    assign slot_odd       = slot[0];
    assign record_segment = segment[3:0];

    always_ff @(posedge clock) begin
        ram_base       <= {slot[3:1], 1'b0} + {2'b00, slot[3:1]};
        first_position <= (position >= 7'd59) ? position - 7'd59 : position + 7'd21;
    end

    // Metadata issue, newest epoch first, once before the taps and once after
    logic [5:0] issued;
    logic [5:0] remaining;
    logic       verify_start;

    assign meta_request = (state == LOAD || state == VERIFY) && (issued != 6'd60);
    assign verify_start = (state == STREAM) && stream_done;

    always_ff @(posedge clock) begin
        if (accept) begin
            issued        <= 6'd0;
            meta_position <= event_data[10:4];
        end else if (verify_start) begin
            issued        <= 6'd0;
            meta_position <= position;
        end else if (meta_request && meta_grant) begin
            issued        <= issued + 6'd1;
            meta_position <= (meta_position == 7'd0) ? 7'd79 : meta_position - 7'd1;
        end
    end

    // Check metadata words as they return
    logic [22:0] expected_count;
    logic        count_mismatch;
    logic        arming_mismatch;
    logic        partial;

    // Count the returning words down to window index 0
    // Clear the checks in the cycle after the pop, long before the first word
    // returns, to keep the pop's fan-out small.
    logic [5:0] remaining_next;
    logic       count_restart;

    // Restart the count from a kept copy of the history step
    // The history step's many loads kept it away from the first-pass block RAM, whose read address
    // it reached through up to 9.4 ns of route in the image.
    (* keep *)
    always_ff @(posedge clock or posedge reset) begin
        if (reset)
            count_restart <= 1'b0;
        else
            count_restart <= accept;
    end

`ifndef SYNTHESIS
    always @(posedge clock)
        if (!reset)
            assert (count_restart == history_step)
                else $error("estimator_loader: the count's restart differs from the history step");
`endif

    always_comb begin
        if (count_restart || verify_start)
            remaining_next = 6'd59;
        else if (meta_valid)
            remaining_next = remaining - 6'd1;
        else
            remaining_next = remaining;
    end

    // Flag the two step ranges of the count a clock ahead
    // The count addresses the first-pass block RAM, and the phase registers sit with the feed near the
    // rings, so in the image the compares reached the phase step through up to 6.9 ns of route.
    logic second_steps;
    logic first_steps;

    always_ff @(posedge clock) begin
        remaining    <= remaining_next;
        second_steps <= remaining_next >= 6'd21 && remaining_next <= 6'd40;
        first_steps  <= remaining_next >= 6'd2 && remaining_next <= 6'd20;
    end

    always_ff @(posedge clock) begin
        if (history_step) begin
            expected_count  <= epoch_count;
            count_mismatch  <= 1'b0;
            arming_mismatch <= 1'b0;
            partial         <= 1'b0;
            sign_missing    <= 1'b0;
            saturation      <= 1'b0;
        end else if (meta_valid && state == LOAD) begin
            expected_count <= (expected_count == 23'd0) ? EPOCH_LAST : expected_count - 23'd1;

            if (remaining == 6'd59) begin
                arming_number <= meta_word[12:9];
                set_number    <= meta_word[4:1];
            end else if (meta_word[12:9] != arming_number) begin
                arming_mismatch <= 1'b1;
            end

            if (meta_word[35:13] != expected_count)
                count_mismatch <= 1'b1;
            if (remaining == 6'd39)
                previous_epoch <= expected_count;
            if (meta_word[5])
                partial <= 1'b1;
            if (!meta_word[7])
                sign_missing <= 1'b1;
            if (meta_word[6])
                saturation <= 1'b1;
        end
    end

    // Compare the second pass with the first
    // An arming of the same slot can restart the ring while the window is read, so every
    // metadata word of the first pass is kept by window index and compared on its return.
    logic [35:0] stored_read;
    logic [35:0] stored_word;
    logic [35:0] returned_word;
    logic [5:0]  group_differs;
    logic        verify_held;
    logic        verify_valid;
    logic        changed;

    // Store the first pass in block RAM, read from the next index
    // The block RAM registers the index, so each stored word comes out beside its
    // returning word. Words are written only in LOAD and read only in VERIFY.
    (* ram_style = "block", no_rw_check *) logic [35:0] first_words [0:63];

    // The write is registered a clock before the block RAM, so that its enable, index and word can
    // sit beside it. The last first-pass word is written a clock after the context is ready, and the
    // words are read only in VERIFY, after the whole stream, so no read meets a waiting write.
    logic        first_write;
    logic [5:0]  first_write_index;
    logic [35:0] first_write_word;

    always_ff @(posedge clock or posedge reset) begin
        if (reset)
            first_write <= 1'b0;
        else
            first_write <= meta_valid && state == LOAD;
    end

    always_ff @(posedge clock) begin
        first_write_index <= remaining;
        first_write_word  <= meta_word;
    end

    always_ff @(posedge clock) begin
        if (first_write)
            first_words[first_write_index] <= first_write_word;
        stored_read <= first_words[remaining_next];
    end

`ifndef SYNTHESIS
    always @(posedge clock)
        if (!reset)
            assert (!(first_write && state == VERIFY))
                else $error("estimator_loader: a first-pass write is still waiting in VERIFY");
`endif

    // Register both words before the compare
    // The block RAM's output settles 4.3 ns after the clock, too late for a compare in
    // the same clock, so the comparison and the hand-over of the context follow a clock later.
    always_ff @(posedge clock) begin
        stored_word   <= stored_read;
        returned_word <= meta_word;
    end

    // Compare in groups of six bits, then combine the groups a cycle later
    always_ff @(posedge clock) begin
        for (int group = 0; group < 6; group++)
            group_differs[group] <= returned_word[6*group +: 6] != stored_word[6*group +: 6];
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            verify_held  <= 1'b0;
            verify_valid <= 1'b0;
        end else begin
            verify_held  <= meta_valid && (state == VERIFY);
            verify_valid <= verify_held;
        end
    end

    // Keep each epoch's bit sign for the tap blocks
    // The feed presents the window index in the clock before the point stage and takes
    // the sign in the point stage, so the sign is read from a registered index.
    (* ram_style = "distributed" *) logic signs [0:63];
    logic [5:0] sign_read_index;

    always_ff @(posedge clock) begin
        if (meta_valid && state == LOAD)
            signs[remaining] <= meta_word[8] & meta_word[7];
        sign_read_index <= sign_index;
    end

    assign sign_negate = signs[sign_read_index];

    always_ff @(posedge clock) begin
        if (history_step)
            changed <= 1'b0;
        else if (verify_valid && group_differs != 6'd0)
            changed <= 1'b1;
    end

    assign window_incomplete = !(epoch_count >= 23'd59 || wrapped)
                               || count_mismatch || arming_mismatch || partial || changed;

    // Frequency history per satellite slot
    // The history keeps F * 16368 instead of F. The product is linear modulo 2^32, so a
    // wipe step is one difference of two stored values. Its low four bits are zero.
    logic [15:0] newest_segment [0:11];
    logic [31:4] newest_scaled  [0:11];
    logic [15:0] older_segment  [0:11];
    logic [31:4] older_scaled   [0:11];
    logic [11:0] newest_valid;
    logic [11:0] older_valid;

    logic [15:0] stored_newest_segment;
    logic [31:4] stored_newest_scaled;
    logic [15:0] stored_older_segment;
    logic [31:4] stored_older_scaled;
    logic [31:4] scaled;

    // Copy the slot for the history
    // One slot register drove the 88 read addresses of the history and the slot outputs.
    // The segments and each scaled array now take their own copy. Keep stops Yosys from
    // merging the copies, so each array's read port ends up with an address register of
    // its own.
    logic [3:0] segment_slot;
    logic [3:0] newest_slot;
    logic [3:0] older_slot;

    (* keep *)
    always_ff @(posedge clock) begin
        if (accept) begin
            segment_slot <= event_data[3:0];
            newest_slot  <= event_data[3:0];
            older_slot   <= event_data[3:0];
        end
    end

    assign stored_newest_segment = newest_segment[segment_slot];
    assign stored_newest_scaled  = newest_scaled[newest_slot];
    assign stored_older_segment  = older_segment[segment_slot];
    assign stored_older_scaled   = older_scaled[older_slot];

    always_ff @(posedge clock) begin
        scaled <= 28'(frequency[31:0] << 10) - 28'(frequency[31:0]);
    end

    // Find segments k-1 and k-2, then form the steps, then shift the history on
    // Each step reads the slot's entry again, so the history is written only after the steps. The
    // stored segments are registered before their compares, because the distributed RAM read and the
    // 16-bit compare missed the one-third margin in one placement of the estimator alone. Each
    // compare then takes two clocks, one for the two bytes and one for the match, since the 16-bit
    // compare and its enable took up to 0.46 ns too long in the image. The stored scaled frequencies
    // are registered too, since their distributed RAM read and the subtraction took up to 0.34 ns
    // too long. The steps are ready five clocks after the event is taken, long before the
    // twentieth meta word needs them.
    logic        compare_step;
    logic        match_step;
    logic        lookup_step;
    logic        write_step;
    logic [15:0] newest_segment_held;
    logic [15:0] older_segment_held;
    logic        newest_valid_held;
    logic        older_valid_held;
    logic [15:0] segment_previous;
    logic [15:0] segment_before;
    logic [1:0]  previous_newest_bytes;
    logic [1:0]  previous_older_bytes;
    logic [1:0]  before_newest_bytes;
    logic [1:0]  before_older_bytes;
    logic        previous_newest;
    logic        previous_older;
    logic        before_newest;
    logic        before_older;
    logic [31:4] newest_scaled_held;
    logic [31:4] older_scaled_held;
    logic [31:4] step_first_high;
    logic [31:4] step_second_high;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            history_step <= 1'b0;
            compare_step <= 1'b0;
            match_step   <= 1'b0;
            lookup_step  <= 1'b0;
            write_step   <= 1'b0;
        end else begin
            history_step <= accept;
            compare_step <= history_step;
            match_step   <= compare_step;
            lookup_step  <= match_step;
            write_step   <= lookup_step;
        end
    end

    always_ff @(posedge clock) begin
        if (accept) begin
            segment_previous <= event_data[50:35] - 16'd1;
            segment_before   <= event_data[50:35] - 16'd2;
        end
        if (history_step) begin
            newest_segment_held <= stored_newest_segment;
            older_segment_held  <= stored_older_segment;
            newest_valid_held   <= newest_valid[segment_slot];
            older_valid_held    <= older_valid[segment_slot];
        end
        if (compare_step) begin
            previous_newest_bytes <= {newest_segment_held[15:8] == segment_previous[15:8],
                                      newest_segment_held[7:0]  == segment_previous[7:0]};
            previous_older_bytes  <= {older_segment_held[15:8]  == segment_previous[15:8],
                                      older_segment_held[7:0]   == segment_previous[7:0]};
            before_newest_bytes   <= {newest_segment_held[15:8] == segment_before[15:8],
                                      newest_segment_held[7:0]  == segment_before[7:0]};
            before_older_bytes    <= {older_segment_held[15:8]  == segment_before[15:8],
                                      older_segment_held[7:0]   == segment_before[7:0]};
        end
        if (match_step) begin
            previous_newest <= newest_valid_held && &previous_newest_bytes;
            previous_older  <= older_valid_held  && &previous_older_bytes;
            before_newest   <= newest_valid_held && &before_newest_bytes;
            before_older    <= older_valid_held  && &before_older_bytes;
        end
        if (compare_step) begin
            newest_scaled_held <= stored_newest_scaled;
            older_scaled_held  <= stored_older_scaled;
        end
        if (lookup_step) begin
            if (before_newest || before_older)
                step_first_high <= scaled - (before_newest ? newest_scaled_held : older_scaled_held);
            else
                step_first_high <= 28'd0;
            if (previous_newest || previous_older)
                step_second_high <= scaled - (previous_newest ? newest_scaled_held : older_scaled_held);
            else
                step_second_high <= 28'd0;
        end
    end

`ifndef SYNTHESIS
    // Check that the steps change only while a window is loaded
    // The post-processing takes the second step with the context at its release, after the
    // stream, so the steps must still be the channel's own then.
    always @(posedge clock)
        if (!reset)
            assert (!lookup_step || state == LOAD)
                else $error("estimator_loader: wipe steps formed outside a window load");
`endif

    assign step_first      = {step_first_high, 4'd0};
    assign step_second     = {step_second_high, 4'd0};
    assign history_missing = !((previous_newest || previous_older) && (before_newest || before_older));

    // Shift the history one segment on
    always_ff @(posedge clock) begin
        if (write_step) begin
            newest_segment[segment_slot] <= segment;
            newest_scaled[newest_slot]   <= scaled;
            older_segment[segment_slot]  <= stored_newest_segment;
            older_scaled[older_slot]     <= stored_newest_scaled;
        end
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            newest_valid <= '0;
            older_valid  <= '0;
        end else if (corr_reset) begin
            newest_valid <= '0;
            older_valid  <= '0;
        end else if (write_step) begin
            newest_valid[segment_slot] <= 1'b1;
            older_valid[segment_slot]  <= newest_valid[segment_slot];
        end
    end

    // Run the wipe phase back from w[59] = 0 as the words return
    // The steps settle seven cycles after the pop, well before the twentieth word
    // needs them. The step register holds the step for the word after the current one.
    logic [31:0] phase_step;

    always_ff @(posedge clock) begin
        if (history_step) begin
            phase_start <= 32'd0;
            phase_step  <= 32'd0;
        end else if (meta_valid && state == LOAD) begin
            phase_start <= phase_start - phase_step;
            phase_step  <= second_steps ? step_second : first_steps ? step_first : 32'd0;
        end
    end

`ifndef SYNTHESIS
    // Check the range flags against the count
    logic count_loaded = 1'b0;

    always @(posedge clock) begin
        count_loaded <= 1'b1;
        if (count_loaded && !$isunknown(remaining))
            assert (second_steps == (remaining >= 6'd21 && remaining <= 6'd40)
                    && first_steps == (remaining >= 6'd2 && remaining <= 6'd20))
                else $error("estimator_loader: step range flags out of step with the count");
    end
`endif

    // Hand the window context over once the last comparison is in
    logic verify_last;
    logic verify_last_held;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            verify_last      <= 1'b0;
            verify_last_held <= 1'b0;
            context_release  <= 1'b0;
        end else begin
            verify_last      <= (state == VERIFY) && meta_valid && (remaining == 6'd0);
            verify_last_held <= verify_last;
            context_release  <= verify_last_held;
        end
    end

    // Context state
    // The two flags that the feed reads are registers loaded from the next state, so they leave
    // this loader from flip-flops and equal the decodes of the state in every clock.
    state_t state_next;

    always_comb begin
        state_next = state;
        case (state)
            FREE:   if (accept) state_next = LOAD;
            LOAD:   if (meta_valid && remaining == 6'd0) state_next = READY;
            READY:  if (context_take) state_next = STREAM;
            STREAM: if (stream_done) state_next = VERIFY;
            VERIFY: if (context_release) state_next = FREE;
            default: state_next = FREE;
        endcase
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            state           <= FREE;
            context_ready   <= 1'b0;
            context_loading <= 1'b0;
        end else begin
            state           <= state_next;
            context_ready   <= state_next == READY;
            context_loading <= state_next == LOAD || state_next == READY;
        end
    end

    // The ready to the event slice and the copy that takes the event here load the same next
    // state, so the slice's 262 enables and this loader's event registers are two nets. One
    // register reached the slice through up to 0.31 ns too much route in the image. Keep stops
    // Yosys from merging the two.
    (* keep *)
    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            event_ready  <= 1'b0;
            accept_ready <= 1'b0;
        end else begin
            event_ready  <= state_next == FREE;
            accept_ready <= state_next == FREE;
        end
    end

`ifndef SYNTHESIS
    logic flags_loaded;

    always @(posedge clock or posedge reset)
        if (reset)
            flags_loaded <= 1'b0;
        else begin
            if (flags_loaded)
                assert (event_ready == (state == FREE) && accept_ready == event_ready
                        && context_ready == (state == READY)
                        && context_loading == (state == LOAD || state == READY))
                    else $error("estimator_loader: state flags out of step with the state");
            flags_loaded <= 1'b1;
        end
`endif

endmodule
