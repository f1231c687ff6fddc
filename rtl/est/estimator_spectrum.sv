// Estimator spectrum store and peak search

module estimator_spectrum (
    input  logic        clock,
    input  logic        reset,

    input  logic        tag_push,
    input  logic        tag_data,
    input  logic [2:0]  tag_tap,

    input  logic        fft_out_valid,
    input  logic [17:0] fft_out_re,
    input  logic [17:0] fft_out_im,
    input  logic [8:0]  fft_out_index,
    input  logic        fft_out_frame_start,

    output logic        capture_valid,
    output logic [35:0] bin_peak,
    output logic [35:0] bin_early,
    output logic [35:0] bin_late,
    output logic [35:0] peak_power,
    output logic [36:0] power_difference,
    output logic [36:0] power_total,
    output logic [2:0]  peak_tap,
    output logic [8:0]  peak_bin,
    output logic [37:0] peak_sum
);

    // Frame tags in input order
    // A tag holds the data flag, the tap and the tap's one-hot bank select.
    logic [10:0] tag_queue [0:3];
    logic [1:0]  tag_write;
    logic [1:0]  tag_read;
    logic [10:0] tag_head;
    logic [10:0] tag_held;
    logic [10:0] tag_now;
    logic        tag_pop;

    assign tag_pop  = fft_out_valid && fft_out_frame_start;
    assign tag_head = tag_queue[tag_read];
    assign tag_now  = tag_pop ? tag_head : tag_held;

    // Register the push, because the feed's frame choice arrives late in the clock. The tag
    // is read a whole frame later.
    logic        push_valid;
    logic [3:0]  push_tag;
    logic [6:0]  push_select;

    always_comb
        for (int tap = 0; tap < 7; tap++)
            push_select[tap] = push_tag[2:0] == 3'(tap);

    always_ff @(posedge clock) begin
        push_tag <= {tag_data, tag_tap};
        if (push_valid)
            tag_queue[tag_write] <= {push_tag, push_select};
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            push_valid <= 1'b0;
            tag_write  <= 2'd0;
            tag_read   <= 2'd0;
            tag_held   <= '0;
        end else begin
            push_valid <= tag_push;
            if (push_valid)
                tag_write <= tag_write + 2'd1;
            if (tag_pop) begin
                tag_read <= tag_read + 2'd1;
                tag_held <= tag_head;
            end
        end
    end

    // Peak and capture state
    logic [35:0] best_power;
    logic [2:0]  best_tap;
    logic [8:0]  best_bin;
    logic [3:0]  capture_step;
    logic        capture_active;
    logic [35:0] capture_word;
    logic [35:0] power_above;

    // Register the FFT output
    // Capture steps 4 and 5 load the peak's neighbours instead, so that the
    // power multipliers square them in the gap between two channels.
    logic        write_valid;
    logic [2:0]  write_tap;
    logic [8:0]  write_bin;
    logic [17:0] write_re;
    logic [17:0] write_im;
    logic        write_first;
    logic        write_last;
    logic        write_start;
    logic        write_end;
    logic        load_neighbour;

    // Give each bank its own write enable flip-flop
    // The seven banks sit in two block RAM rows, and the tap decode into their write enables took
    // up to 0.2 ns too long in the image. The tag carries the bank's one-hot select, so the enable
    // is no deeper than the valid.
    logic [6:0] write_bank;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            write_valid <= 1'b0;
            write_bank  <= '0;
        end else begin
            write_valid <= fft_out_valid && tag_now[10];
            write_bank  <= {7{fft_out_valid && tag_now[10]}} & tag_now[6:0];
        end
    end

`ifndef SYNTHESIS
    always @(posedge clock)
        if (!reset && !$isunknown(write_valid) && !$isunknown(write_tap))
            for (int tap = 0; tap < 7; tap++)
                assert (write_bank[tap] == (write_valid && write_tap == 3'(tap)))
                    else $error("estimator_spectrum: bank %0d write enable differs from the tap", tap);
`endif

    always_ff @(posedge clock) begin
        write_tap   <= tag_now[9:7];
        write_bin   <= {fft_out_index[0], fft_out_index[1], fft_out_index[2], fft_out_index[3], fft_out_index[4],
                        fft_out_index[5], fft_out_index[6], fft_out_index[7], fft_out_index[8]};
        write_re    <= load_neighbour ? capture_word[35:18] : fft_out_re;
        write_im    <= load_neighbour ? capture_word[17:0]  : fft_out_im;
        write_first <= tag_now[0] && (fft_out_index == 9'd0);
        write_last  <= tag_now[6] && (fft_out_index == 9'd511);
        write_start <= fft_out_index == 9'd0;
        write_end   <= fft_out_index == 9'd511;
    end

    // Store every bin, one block RAM per tap
    logic [8:0]  below_address;
    logic [8:0]  read_address;
    logic [6:0]  capture_select;
    wire [251:0] read_words;

    // Read K+1 and K-1 in steps 1 and 2, K everywhere else
    // Every bank reads the same word, and only the peak tap's K+1 and K-1 are used.
    always_ff @(posedge clock) begin
        if (capture_step == 4'd0)
            read_address <= best_bin + 9'd1;
        else if (capture_step == 4'd1)
            read_address <= below_address;
        else
            read_address <= peak_bin;
    end

    for (genvar tap = 0; tap < 7; tap++) begin : bank
        // The capture reads only in the gap, when nothing is written, so a
        // read-during-write collision never reaches a used word.
        estimator_spectrum_bank store (
            .clock         (clock),
            .write_enable  (write_bank[tap]),
            .write_address (write_bin),
            .write_data    ({write_re, write_im}),
            .read_address  (read_address),
            .read_data     (read_words[tap*36 +: 36])
        );
    end

    // Power
    logic signed [35:0] re_square;
    logic signed [35:0] im_square;
    logic [35:0]        power;
    logic [35:0]        search_power;
    logic [35:0]        search_held;
    logic [2:0]         power_tap  [2:6];
    logic [8:0]         power_bin  [2:6];
    logic [6:2]         power_valid;
    logic [6:2]         power_first;
    logic [6:2]         power_last;
    logic [6:2]         power_start;
    logic [7:2]         power_end;

    fft_multiplier square_re (.clk(clock), .a(write_re), .b(write_re), .product(re_square));
    fft_multiplier square_im (.clk(clock), .a(write_im), .b(write_im), .product(im_square));

    // Copy the power twice for the peak search
    // The square adders sit at the multipliers, and the compares with the best power reached them
    // through up to 5 ns of route in the image and still came within 0.8 ns of the clock on untimed
    // routes of release 1.0. The search now compares two copies a clock and two clocks later, so
    // that every operand of its compares is a register beside them. The capture starts two clocks
    // after the last power, and the feed's capture gap has a clock more to match.
    always_ff @(posedge clock) begin
        power        <= 36'(re_square) + 36'(im_square);
        search_power <= power;
        search_held  <= search_power;

        power_tap[2] <= write_tap;
        power_bin[2] <= write_bin;
        for (int stage = 3; stage <= 6; stage++) begin
            power_tap[stage] <= power_tap[stage-1];
            power_bin[stage] <= power_bin[stage-1];
        end
    end

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            power_valid <= '0;
            power_first <= '0;
            power_last  <= '0;
            power_start <= '0;
            power_end   <= '0;
        end else begin
            power_valid <= {power_valid[5:2], write_valid};
            power_first <= {power_first[5:2], write_valid && write_first};
            power_last  <= {power_last[5:2], write_valid && write_last};
            power_start <= {power_start[5:2], write_valid && write_start};
            power_end   <= {power_end[6:2], write_valid && write_end};
        end
    end

    // Keep the first strictly greatest power
    // The compares are made a clock ahead, of the power against the held power and against the best
    // power, and the one that applies is picked by whether the best power is taken in between, so
    // that the best registers' enable is two gates of flip-flops. The 36-bit compare and the
    // enable's fan-out of 48 took up to 8.3 ns in the image.
    logic above_held;
    logic above_best;
    logic best_taken;
    logic power_greater;
    logic take_best;

    assign power_greater = best_taken ? above_held : above_best;
    assign take_best     = power_valid[6] && (power_first[6] || power_greater);

    always_ff @(posedge clock) begin
        above_held <= search_power > search_held;
        above_best <= search_power > best_power;
        best_taken <= take_best;
        if (take_best) begin
            best_power <= search_held;
            best_tap   <= power_tap[6];
            best_bin   <= power_bin[6];
        end
    end

`ifndef SYNTHESIS
    always @(posedge clock)
        if (power_valid[6] && !power_first[6] && !$isunknown(best_power))
            assert (power_greater == (search_held > best_power))
                else $error("estimator_spectrum: early power compare differs from the held power's");
`endif

    // Sum every tap's powers, and keep the sum of the tap that holds the best power so far
    // The sum restarts through its synchronous reset in the clock before a tap's first power, and a
    // tap's whole sum is taken beside it, so that the peak tap's sum is final a clock after the
    // search and the next channel's tap 0 can never replace it before the capture strobe.
    logic [37:0] tap_sum;
    logic [37:0] tap_sum_next;
    logic [37:0] tap_total;
    logic        best_in_tap;

    assign tap_sum_next = tap_sum + 38'(search_held);

    always_ff @(posedge clock) begin
        if (power_start[5])
            tap_sum <= '0;
        else if (power_valid[6])
            tap_sum <= tap_sum_next;
        if (power_end[6])
            tap_total <= tap_sum_next;
        best_in_tap <= take_best || (best_in_tap && !power_start[6]);
        if (power_end[7] && best_in_tap)
            peak_sum <= tap_total;
    end

    // Capture sequence
    // Step 0 latches the peak. Steps 1 and 2 read bins K+1 and K-1 of the peak tap,
    // every other read is bin K. The selected word then gives K+1, K-1 and K of the
    // peak tap in steps 3 to 5 and K of the early and late taps in steps 6 and 7, and
    // its register a step later. The powers of K+1 and K-1 arrive in steps 8 and 9.
    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            capture_active <= 1'b0;
            capture_step   <= 4'd0;
        end else if (power_last[6]) begin
            capture_active <= 1'b1;
            capture_step   <= 4'd0;
        end else if (capture_active) begin
            capture_active <= (capture_step != 4'd10);
            capture_step   <= capture_step + 4'd1;
        end
    end

    assign capture_valid = capture_active && (capture_step == 4'd10);

    // Mark steps 4 and 5 one clock ahead
    always_ff @(posedge clock or posedge reset) begin
        if (reset)
            load_neighbour <= 1'b0;
        else
            load_neighbour <= !power_last[6] && capture_active && (capture_step == 4'd3 || capture_step == 4'd4);
    end

    // Latch the peak, with one-hot selects of its tap and of the taps beside it
    // A select is all zero for a tap beyond 0 to 6.
    logic [6:0] peak_select;
    logic [6:0] early_select;
    logic [6:0] late_select;

    always_ff @(posedge clock) begin
        if (capture_active && capture_step == 4'd0) begin
            peak_power    <= best_power;
            peak_tap      <= best_tap;
            peak_bin      <= best_bin;
            below_address <= best_bin - 9'd1;
            for (int tap = 0; tap < 7; tap++) begin
                peak_select[tap]  <= best_tap == 3'(tap);
                early_select[tap] <= best_tap - 3'd1 == 3'(tap);
                late_select[tap]  <= best_tap + 3'd1 == 3'(tap);
            end
        end
    end

    // Select one tap's word per step
    // The select is one-hot, so that the word is an AND-OR of the block RAM outputs two logic
    // levels deep. Steps 5 and 6 take the early and late taps, marked a clock ahead, since the step
    // decode and the tap arithmetic into the select took up to 0.6 ns too long in the image.
    logic select_early;
    logic select_late;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            select_early <= 1'b0;
            select_late  <= 1'b0;
        end else begin
            select_early <= !power_last[6] && capture_active && capture_step == 4'd4;
            select_late  <= !power_last[6] && capture_active && capture_step == 4'd5;
        end
    end

    always_ff @(posedge clock)
        capture_select <= select_early ? early_select : select_late ? late_select : peak_select;

    // Register the selected word
    // The seven banks sit in two block RAM rows, and the AND-OR reached the neighbour load and the
    // bin registers through up to 8.9 ns in the image, so the word passes a register first and every
    // step that takes it comes a clock later. The feed's capture gap has a clock more to match.
    logic [35:0] capture_selected;

    always_comb begin
        capture_selected = 36'd0;
        for (int tap = 0; tap < 7; tap++)
            capture_selected = capture_selected | (read_words[tap*36 +: 36] & {36{capture_select[tap]}});
    end

    always_ff @(posedge clock)
        capture_word <= capture_selected;

    // Mark the steps that take the word and the powers one clock ahead
    // Each enable then comes from one flip-flop. The step decode reached the 72 enables of the late
    // bin and the held power through up to 0.36 ns too much route in the image.
    logic take_peak;
    logic take_early;
    logic take_late;
    logic take_difference;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            take_peak       <= 1'b0;
            take_early      <= 1'b0;
            take_late       <= 1'b0;
            take_difference <= 1'b0;
        end else begin
            take_peak       <= !power_last[6] && capture_active && capture_step == 4'd5;
            take_early      <= !power_last[6] && capture_active && capture_step == 4'd6;
            take_late       <= !power_last[6] && capture_active && capture_step == 4'd7;
            take_difference <= !power_last[6] && capture_active && capture_step == 4'd8;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clock)
        if (!reset && !$isunknown(capture_active) && !$isunknown(capture_step))
            assert (take_peak == (capture_active && capture_step == 4'd6) &&
                    take_early == (capture_active && capture_step == 4'd7) &&
                    take_late == (capture_active && capture_step == 4'd8) &&
                    take_difference == (capture_active && capture_step == 4'd9) &&
                    load_neighbour == (capture_active && (capture_step == 4'd4 || capture_step == 4'd5)) &&
                    select_early == (capture_step == 4'd5) && select_late == (capture_step == 4'd6))
                else $error("estimator_spectrum: a step mark differs from the capture step");
`endif

    always_ff @(posedge clock) begin
        if (take_peak)
            bin_peak <= capture_word;
        if (take_early)
            bin_early <= capture_word;
        if (take_late) begin
            bin_late    <= capture_word;
            power_above <= power;
        end
        if (take_difference) begin
            power_difference <= {1'b0, power_above} - {1'b0, power};
            power_total      <= {1'b0, power_above} + {1'b0, power};
        end
    end

endmodule
