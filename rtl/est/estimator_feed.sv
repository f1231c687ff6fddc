// Estimator ring reader and FFT feed

module estimator_feed #(
    parameter int FLUSH_INPUTS = 511,
    parameter int CAPTURE_GAP  = 12
) (
    input  logic        clock,
    input  logic        reset,

    input  logic        context_ready,
    input  logic        context_loading,
    output logic        context_take,
    output logic        stream_done,
    input  logic [4:0]  ram_base,
    input  logic        slot_odd,
    input  logic [6:0]  first_position,
    output logic [5:0]  sign_index,
    input  logic        sign_negate,
    input  logic [31:0] step_first,
    input  logic [31:0] step_second,
    input  logic [31:0] phase_start,

    input  logic        meta_request,
    input  logic [6:0]  meta_position,
    output logic        meta_grant,
    output logic        meta_valid,
    output logic [35:0] meta_word,

    output logic [4:0]  ring_read_ram,
    output logic [8:0]  ring_read_address,
    input  logic [35:0] ring_read_data,

    output logic        tag_push,
    output logic        tag_data,
    output logic [2:0]  tag_tap,

    output logic        fft_valid,
    output logic [17:0] fft_re,
    output logic [17:0] fft_im,
    output logic        clamp_seen
);

    localparam int EPOCHS = 60;

    // Frame state
    logic       frame_active;
    logic       frame_data;
    logic [2:0] frame_tap;
    logic [8:0] frame_position;
    logic       frame_window;
    logic       frame_last;

    logic        draining;
    logic [10:0] flush_count;
    logic        flush_full;
    logic [3:0]  gap_count;

    logic [6:0]  ring_position;
    logic [31:0] phase;
    logic [31:0] phase_step;
    logic [31:0] phase_sum;

    assign phase_sum = phase + phase_step;

    // Hold for the capture, pause an empty zero frame
    // After the last tap frame of a channel, FLUSH_INPUTS more inputs push its last
    // output out of the FFT. The hold then leaves CAPTURE_GAP idle cycles before the
    // input that completes the next frame's first output. Every FFT output leaves a
    // fixed time after the input that completes it, so the gap reaches the spectrum
    // store intact. The capture needs eleven idle cycles there (its steps 0 to 6 after
    // the power pipeline and the held power), and the default of 12 leaves one to spare.
    logic hold;
    logic pause;
    logic issue;
    logic data_read;
    logic frame_end;
    logic last_tap_end;

    // Leave the ring port to the metadata outside the window of a data frame. The window is
    // never held, so this grants exactly the cycles without a data read, from registers alone.
    logic window_read;

    assign window_read = frame_active && frame_data && frame_window;
    assign meta_grant  = meta_request && !window_read;

    // A data frame never pauses, so a data read is the window less the hold, from four registers.
    // It equals issue && frame_data && frame_window, without the loader's flags that the pause
    // reads, which reached the ring position and phase registers through 9.4 ns in the image.
    assign hold         = flush_full;
    assign pause        = !frame_data && !draining && !context_loading;
    assign issue        = frame_active && !hold && !pause;
    assign data_read    = window_read && !hold;
    assign frame_end    = issue && frame_last;
    assign last_tap_end = frame_end && frame_data && (frame_tap == 3'd6);

    // Mark the last ring read of the channel
    always_ff @(posedge clock or posedge reset) begin
        if (reset)
            stream_done <= 1'b0;
        else
            stream_done <= data_read && (frame_tap == 3'd6) && (frame_position == 9'(EPOCHS - 1));
    end

    // Count the flush inputs and the gap
    logic draining_after;
    logic full_after;

    // The last flush input is flagged with the count, from its next value, so that the window
    // copies below are not loaded through the count's compare.
    logic flush_last;

    assign draining_after = last_tap_end || (draining && !(hold && gap_count == 4'(CAPTURE_GAP - 1)));
    assign full_after     = draining_after && !last_tap_end
                          && ((draining && issue) ? flush_last : flush_full);

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            draining    <= 1'b0;
            flush_count <= 11'd0;
            flush_last  <= FLUSH_INPUTS == 1;
            flush_full  <= 1'b0;
            gap_count   <= 4'd0;
        end else begin
            draining    <= draining_after;
            flush_full  <= full_after;
            gap_count   <= hold ? gap_count + 4'd1 : 4'd0;
            if (last_tap_end) begin
                flush_count <= 11'd0;
                flush_last  <= FLUSH_INPUTS == 1;
            end else if (draining && issue) begin
                flush_count <= flush_count + 11'd1;
                flush_last  <= flush_count == 11'(FLUSH_INPUTS - 2);
            end
        end
    end

    // Choose the next frame
    logic       need_flush;
    logic       choose;
    logic       next_active;
    logic       next_data;
    logic [2:0] next_tap;

    assign need_flush = draining_after && !full_after;
    assign choose     = frame_end || !frame_active;

    always_comb begin
        next_active  = 1'b0;
        next_data    = 1'b0;
        next_tap     = 3'd0;
        context_take = 1'b0;
        if (frame_end && frame_data && frame_tap != 3'd6) begin
            next_active = 1'b1;
            next_data   = 1'b1;
            next_tap    = frame_tap + 3'd1;
        end else if (context_ready) begin
            next_active  = 1'b1;
            next_data    = 1'b1;
            context_take = choose;
        end else if (need_flush) begin
            next_active = 1'b1;
        end
    end

    assign tag_push = choose && next_active;
    assign tag_data = next_data;
    assign tag_tap  = next_tap;

    // The two step ranges of the frame position are flagged with it, from its next value, because
    // the compares reached the 32-bit step register through up to 1.7 ns too much in the image. The
    // window's last point is flagged the same way for the window copies.
    logic step_range_first;
    logic step_range_second;
    logic window_continues;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            frame_active      <= 1'b0;
            frame_data        <= 1'b0;
            frame_tap         <= 3'd0;
            frame_position    <= 9'd0;
            frame_window      <= 1'b1;
            frame_last        <= 1'b0;
            step_range_first  <= 1'b1;
            step_range_second <= 1'b0;
            window_continues  <= 1'b1;
        end else if (choose) begin
            frame_active      <= next_active;
            frame_data        <= next_data;
            frame_tap         <= next_tap;
            frame_position    <= 9'd0;
            frame_window      <= 1'b1;
            frame_last        <= 1'b0;
            step_range_first  <= 1'b1;
            step_range_second <= 1'b0;
            window_continues  <= 1'b1;
        end else if (issue) begin
            frame_position    <= frame_position + 9'd1;
            frame_window      <= frame_position < 9'(EPOCHS - 1);
            frame_last        <= frame_position == 9'd510;
            step_range_first  <= frame_position < 9'd17;
            step_range_second <= frame_position >= 9'd17 && frame_position < 9'd37;
            window_continues  <= frame_position < 9'(EPOCHS - 2);
        end
    end

`ifndef SYNTHESIS
    always @(posedge clock)
        if (!reset)
            assert (step_range_first == (frame_position < 9'd18)
                    && step_range_second == (frame_position >= 9'd18 && frame_position < 9'd38)
                    && window_continues == (frame_position < 9'(EPOCHS - 1))
                    && flush_last == (flush_count == 11'(FLUSH_INPUTS - 1)))
                else $error("estimator_feed: position or count flags out of step with their registers");
`endif

    // Flag the window and its moves a clock ahead
    // The ring position and wipe phase registers took their enable and select from the frame flags
    // through one LUT and a net of 71 loads, which missed sys in the image. Each group of them now
    // reads a kept copy of the window flag and of its move (a load outside the window or a data
    // read inside it), registered from the next frame state.
    localparam int GROUPS = 5;

    logic window_next;
    logic move_next;

    always_comb begin
        if (choose)
            window_next = next_active && next_data;
        else if (issue)
            window_next = frame_active && frame_data && window_continues;
        else
            window_next = window_read;
    end

    assign move_next = !window_next || !full_after;

    logic [GROUPS-1:0] window_copy;
    logic [GROUPS-1:0] move_copy;

    for (genvar group = 0; group < GROUPS; group++) begin : enable_copies
        (* keep *)
        always_ff @(posedge clock or posedge reset) begin
            if (reset) begin
                window_copy[group] <= 1'b0;
                move_copy[group]   <= 1'b1;
            end else begin
                window_copy[group] <= window_next;
                move_copy[group]   <= move_next;
            end
        end
    end

`ifndef SYNTHESIS
    // Check the copies against the frame flags
    always @(posedge clock)
        if (!reset)
            assert (window_copy == {GROUPS{window_read}} && move_copy == {GROUPS{!window_read || data_read}})
                else $error("estimator_feed: window copies out of step with the frame flags");
`endif

    // Step ring position and wipe phase
    // The step register already holds d[j(n+1)] for the point n being read. Outside the window
    // of a data frame the registers follow the context, so the last load before a window falls
    // on the frame choice without waiting for the choice's deep logic.
    always_ff @(posedge clock)
        if (move_copy[0])
            ring_position <= !window_copy[0] ? first_position
                           : (ring_position == 7'd79) ? 7'd0 : ring_position + 7'd1;

    for (genvar half = 0; half < 2; half++) begin : phase_halves
        always_ff @(posedge clock) begin
            if (move_copy[1 + half])
                phase[16*half +: 16] <= !window_copy[1 + half] ? phase_start[16*half +: 16]
                                      : phase_sum[16*half +: 16];
            if (move_copy[3 + half])
                phase_step[16*half +: 16] <= !window_copy[3 + half] ? step_first[16*half +: 16]
                                           : step_range_first ? step_first[16*half +: 16]
                                           : step_range_second ? step_second[16*half +: 16] : 16'd0;
        end
    end

    // Point stage
    logic       point_valid;
    logic       point_data;
    logic       point_meta;
    logic [6:0] read_position;
    logic [2:0] read_word;
    logic [9:0] phase_index;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            point_valid <= 1'b0;
            point_data  <= 1'b0;
            point_meta  <= 1'b0;
        end else begin
            point_valid <= issue;
            point_data  <= data_read;
            point_meta  <= meta_request && meta_grant;
        end
    end

    always_ff @(posedge clock) begin
        read_position <= data_read ? ring_position : meta_position;
        read_word     <= data_read ? frame_tap : 3'd7;
        phase_index   <= phase[31:22];
    end

    // The loader registers the index and returns the epoch's sign in the point stage
    assign sign_index = frame_position[5:0];

    // Ring address
    logic [10:0] linear_address;

    assign linear_address = (slot_odd ? 11'd640 : 11'd0) + {1'b0, read_position, read_word};

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            ring_read_ram     <= 5'd0;
            ring_read_address <= 9'd0;
        end else if (point_data || point_meta) begin
            ring_read_ram     <= ram_base + {3'b000, linear_address[10:9]};
            ring_read_address <= linear_address[8:0];
        end
    end

    // Ring word returns seven cycles after the point stage
    logic [35:0] ring_word;
    logic [8:2]  meta_pipe;

    always_ff @(posedge clock) begin
        ring_word <= ring_read_data;
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset)
            meta_pipe <= '0;
        else
            meta_pipe <= {meta_pipe[7:2], point_meta};
    end

    assign meta_valid = meta_pipe[8];
    assign meta_word  = ring_word;

    // Hold the point stage two clocks for the ring's address and RAM word registers
    // The wipe's phasor lookup takes five clocks, two fewer than the ring.
    logic [1:0] wipe_valid_pipe;
    logic [1:0] wipe_data_pipe;
    logic [9:0] wipe_phase_pipe [0:1];
    logic [1:0] wipe_negate_pipe;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            wipe_valid_pipe <= 2'b00;
            wipe_data_pipe  <= 2'b00;
        end else begin
            wipe_valid_pipe <= {wipe_valid_pipe[0], point_valid};
            wipe_data_pipe  <= {wipe_data_pipe[0], point_data};
        end
    end

    always_ff @(posedge clock) begin
        wipe_phase_pipe[0] <= phase_index;
        wipe_phase_pipe[1] <= wipe_phase_pipe[0];
        wipe_negate_pipe   <= {wipe_negate_pipe[0], sign_negate};
    end

    logic       wipe_valid;
    logic       wipe_data;
    logic [9:0] wipe_phase_index;
    logic       wipe_negate;

    assign wipe_valid       = wipe_valid_pipe[1];
    assign wipe_data        = wipe_data_pipe[1];
    assign wipe_phase_index = wipe_phase_pipe[1];
    assign wipe_negate      = wipe_negate_pipe[1];

    // Wipe
    logic point_clamped;

    estimator_wipe wipe (
        .clock        (clock),
        .reset        (reset),
        .point_valid  (wipe_valid),
        .point_data   (wipe_data),
        .phase_index  (wipe_phase_index),
        .point_negate (wipe_negate),
        .ring_word    (ring_word),
        .out_valid    (fft_valid),
        .out_re       (fft_re),
        .out_im       (fft_im),
        .out_clamped  (point_clamped)
    );

    // Note any clamp in the channel's wipe
    // The loader's second metadata pass outlasts the wipe pipeline and this register, so the flag is
    // complete when the window context is handed on. The clamp passes a register first, so that the
    // wipe's clamp flag can sit at its adders (it reached them through 5.8 ns of route in the image).
    logic clamp_held;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            clamp_held <= 1'b0;
            clamp_seen <= 1'b0;
        end else begin
            clamp_held <= point_clamped;
            if (context_take)
                clamp_seen <= 1'b0;
            else if (clamp_held)
                clamp_seen <= 1'b1;
        end
    end

endmodule
