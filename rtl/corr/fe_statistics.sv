// Front-end statistics

module fe_statistics (
    input  logic        clk_corr,
    input  logic        rst_corr,

    // Sample stream
    input  logic [2:0]  sample_phase,
    input  logic        sample_running,
    // Sign bits play no part in blanking
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] fetched_word,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [15:0] sample_word,
    input  logic [3:0]  sample_blank,

    // Settings
    input  logic [3:0]  blank_pulse,
    input  logic [19:0] blank_threshold,
    input  logic [23:0] stats_interval,

    // Register read, one clock behind the address
    input  logic [1:0]  read_antenna,
    input  logic [3:0]  read_word,
    output logic [31:0] read_data,

    // Capture stream
    input  logic        pps_stamp,
    output logic        capture_valid,
    output logic [15:0] capture_sample,
    output logic        capture_first,
    output logic        capture_pps,
    output logic        capture_blank
);

    localparam logic [3:0] BLANKED_WORD = 4'd8;
    localparam logic [3:0] PULSE_WORD   = 4'd9;

    // Count the sample of this period, which sample_word and sample_blank present in phases 0 to 4
    logic counting;
    logic period_end;

    assign counting   = sample_running && sample_phase != 3'd4;
    assign period_end = sample_running && sample_phase == 3'd4;

    // ------------------------------------------------------------------
    // Intervals
    // ------------------------------------------------------------------

    logic [23:0] samples_left;
    logic        last_sample;
    logic [15:0] interval_number;
    logic        running_bank;
    logic        interval_end;

    assign interval_end = period_end && last_sample;

    // Take the length in force when the stream starts and at every boundary
    // The flag of the interval's last sample is loaded with the count, so the 24-bit compare stays
    // off the end of the interval, which reaches every fresh flag. The two took up to 0.8 ns too long
    // in the image.
    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            samples_left    <= 24'd16;
            last_sample     <= 1'b0;
            interval_number <= '0;
            running_bank    <= 1'b0;
        end else if (!sample_running) begin
            samples_left <= stats_interval;
            last_sample  <= stats_interval == 24'd1;
        end else if (period_end) begin
            if (interval_end) begin
                samples_left    <= stats_interval;
                last_sample     <= stats_interval == 24'd1;
                interval_number <= interval_number + 16'd1;
                running_bank    <= ~running_bank;
            end else begin
                samples_left <= samples_left - 24'd1;
                last_sample  <= samples_left == 24'd2;
            end
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk_corr)
        if (!rst_corr && !$isunknown(samples_left))
            assert (last_sample == (samples_left == 24'd1))
                else $error("fe_statistics: the last-sample flag differs from the count");
`endif

    // ------------------------------------------------------------------
    // Pulse blanking decision on its own
    // ------------------------------------------------------------------

    // Repeat the blanker's pulse decision without the force bit, because BLANK_PULSES counts the pulses
    // of pulse blanking even while bit 0 blanks every sample. The decision lands with sample_blank.
    logic [3:0] pulse_decision;
    logic [3:0] pulse_previous;
    logic [3:0] pulse_start;

    for (genvar a = 0; a < 4; a++) begin : detector

        logic [1:0]  large_now;
        logic [31:0] large_history;
        logic [5:0]  large_count;
        logic [5:0]  count_now;

        assign large_now = {1'b0, fetched_word[4*a+2]} + {1'b0, fetched_word[4*a]};
        assign count_now = sample_running ?
                           large_count + {4'd0, large_now} - {4'd0, large_history[31:30]} :
                           {4'd0, large_now};

        always_ff @(posedge clk_corr or posedge rst_corr) begin
            if (rst_corr) begin
                large_history     <= '0;
                large_count       <= '0;
                pulse_decision[a] <= 1'b0;
                pulse_previous[a] <= 1'b0;
            end else if (sample_phase == 3'd4) begin
                large_history     <= sample_running ? {large_history[29:0], large_now} : {30'd0, large_now};
                large_count       <= count_now;
                pulse_decision[a] <= blank_pulse[a] & (count_now > {1'b0, blank_threshold[5*a +: 5]});
                pulse_previous[a] <= pulse_decision[a];
            end
        end

        assign pulse_start[a] = pulse_decision[a] & ~pulse_previous[a];

    end

    // ------------------------------------------------------------------
    // Counts, two banks of distributed RAM per antenna
    // ------------------------------------------------------------------

    // Words 0 to 3 count the I codes, 4 to 7 the Q codes, 8 blanked samples and 9 pulses. Each phase
    // from 0 to 3 reads one word of the running bank and the next clock writes it back plus one, so one
    // incrementer serves an antenna. A fresh flag marks a word not yet written in the interval, which
    // reads as zero, so the banks need no clearing at a boundary.
    logic [3:0][23:0] bank_read_data;
    logic [3:0]       read_index;

    assign read_index = read_word - 4'd1;

    for (genvar a = 0; a < 4; a++) begin : antenna

        logic [3:0]       step_word;
        logic             step_enable;
        logic [3:0]       held_word;
        logic             held_enable;
        logic [23:0]      held_value;
        logic [1:0][9:0]  fresh;
        logic [9:0]       running_fresh;
        logic [9:0]       read_fresh;
        logic [1:0][23:0] bank_data;
        logic [23:0]      running_data;
        logic [23:0]      read_bank_data;
        logic [3:0]       bank_address [2];

        // Choose the word of this phase, a clock ahead
        // The word of phase 0 comes from the fetched word in phase 4, which sample_word takes on
        // the same edge, so the distributed RAMs' read address is a register. The sample word's
        // selection into the read address, the RAM and the increment took up to 0.4 ns too long
        // in the image.
        always_ff @(posedge clk_corr or posedge rst_corr) begin
            if (rst_corr)
                step_word <= '0;
            else if (sample_phase == 3'd4)
                step_word <= {2'b00, fetched_word[4*a+3 -: 2]};
            else if (sample_phase == 3'd0)
                step_word <= {2'b01, sample_word[4*a+1 -: 2]};
            else if (sample_phase == 3'd1)
                step_word <= BLANKED_WORD;
            else
                step_word <= PULSE_WORD;
        end

`ifndef SYNTHESIS
        always @(posedge clk_corr)
            if (!rst_corr && counting && !$isunknown(sample_phase) && !$isunknown(sample_word))
                assert (step_word == (sample_phase == 3'd0 ? {2'b00, sample_word[4*a+3 -: 2]} :
                                      sample_phase == 3'd1 ? {2'b01, sample_word[4*a+1 -: 2]} :
                                      sample_phase == 3'd2 ? BLANKED_WORD : PULSE_WORD))
                    else $error("fe_statistics: the registered step word differs from the phase's word");
`endif
        assign step_enable = sample_phase == 3'd2 ? counting && sample_blank[a] :
                             sample_phase == 3'd3 ? counting && pulse_start[a] : counting;

        assign running_fresh = running_bank ? fresh[1] : fresh[0];
        assign read_fresh    = running_bank ? fresh[0] : fresh[1];

        for (genvar bank = 0; bank < 2; bank++) begin : storage

            logic [23:0] words [16];

            assign bank_address[bank] = running_bank == 1'(bank) ? step_word : read_index;

            always_ff @(posedge clk_corr)
                if (held_enable && running_bank == 1'(bank))
                    words[held_word] <= held_value + 24'd1;

            assign bank_data[bank] = words[bank_address[bank]];

        end

        // Read the running bank, then write the word back in the next clock
        always_ff @(posedge clk_corr or posedge rst_corr) begin
            if (rst_corr) begin
                held_word   <= '0;
                held_enable <= 1'b0;
                held_value  <= '0;
                fresh       <= '1;
            end else begin
                held_word   <= step_word;
                held_enable <= step_enable;
                held_value  <= running_fresh[step_word] ? 24'd0 : running_data;

                if (held_enable && !running_bank)
                    fresh[0][held_word] <= 1'b0;
                if (held_enable && running_bank)
                    fresh[1][held_word] <= 1'b0;
                if (interval_end && running_bank)
                    fresh[0] <= '1;
                if (interval_end && !running_bank)
                    fresh[1] <= '1;
            end
        end

        assign running_data      = running_bank ? bank_data[1] : bank_data[0];
        assign read_bank_data    = running_bank ? bank_data[0] : bank_data[1];
        assign bank_read_data[a] = (read_index > 4'd9 || read_fresh[read_index]) ? 24'd0 : read_bank_data;

    end

    // ------------------------------------------------------------------
    // Register read
    // ------------------------------------------------------------------

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr)
            read_data <= '0;
        else if (read_word == 4'd0 || read_word == 4'd11)
            read_data <= {16'd0, interval_number};
        else
            read_data <= {8'd0, bank_read_data[read_antenna]};
    end

    // ------------------------------------------------------------------
    // Capture stream
    // ------------------------------------------------------------------

    // Give out each sample in phase 1 of the period after its own, because its PPS stamp and its pulse
    // decision are complete only at the end of its own period.
    logic stamp_seen;
    logic first_pending;
    logic sample_held;

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            stamp_seen     <= 1'b0;
            first_pending  <= 1'b1;
            sample_held    <= 1'b0;
            capture_valid  <= 1'b0;
            capture_sample <= '0;
            capture_first  <= 1'b0;
            capture_pps    <= 1'b0;
            capture_blank  <= 1'b0;
        end else begin
            capture_valid <= sample_held && sample_running && sample_phase == 3'd0;

            if (period_end) begin
                stamp_seen     <= 1'b0;
                first_pending  <= 1'b0;
                sample_held    <= 1'b1;
                capture_sample <= sample_word;
                capture_first  <= first_pending;
                capture_pps    <= stamp_seen | pps_stamp;
                capture_blank  <= |pulse_start;
            end else if (pps_stamp) begin
                stamp_seen <= 1'b1;
            end
        end
    end

endmodule
