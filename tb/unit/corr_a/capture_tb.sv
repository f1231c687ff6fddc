// Sample capture and blanking testbench

`timescale 1ps / 1ps

module capture_tb;

    logic        clk_sample = 1'b0;
    logic        clk_corr   = 1'b0;
    logic        rst_sample = 1'b1;
    logic        rst_corr   = 1'b1;
    logic [15:0] fe_sample  = '0;
    logic        sample_toggle;
    logic [2:0]  sample_phase;
    logic [15:0] sample_word;
    logic [47:0] sample_count;
    logic        sample_running;
    logic [15:0] fetched_word;
    logic        corr_edge_fault;
    logic [3:0]  sample_blank;

    // Blanking: antenna 0 forced, 1 and 2 pulse blanking at two thresholds, 3 off
    localparam logic [3:0]  BLANK_FORCE     = 4'b0001;
    localparam logic [3:0]  BLANK_PULSE     = 4'b0110;
    localparam logic [19:0] BLANK_THRESHOLD = {5'd24, 5'd14, 5'd24, 5'd24};

    sample_capture capture (
        .clk_sample      (clk_sample),
        .rst_sample      (rst_sample),
        .fe_sample       (fe_sample),
        .sample_toggle   (sample_toggle),
        .clk_corr        (clk_corr),
        .rst_corr        (rst_corr),
        .sample_phase    (sample_phase),
        .sample_word     (sample_word),
        .sample_count    (sample_count),
        .sample_running  (sample_running),
        .fetched_word    (fetched_word),
        .corr_edge_fault (corr_edge_fault)
    );

    blanking blank (
        .clk_corr        (clk_corr),
        .rst_corr        (rst_corr),
        .sample_phase    (sample_phase),
        .sample_running  (sample_running),
        .fetched_word    (fetched_word),
        .blank_force     (BLANK_FORCE),
        .blank_pulse     (BLANK_PULSE),
        .blank_threshold (BLANK_THRESHOLD),
        .sample_blank    (sample_blank)
    );

    // ------------------------------------------------------------------
    // Clocks and injected faults
    // ------------------------------------------------------------------

    int     corr_half   = 6110;
    int     sample_half = 5 * 6110;
    int     samples     = 20000;
    int     extra_edge_at;
    int     missing_edge_at;
    int     corr_reset_at;
    int     sample_reset_at;
    logic   expect_fault;
    logic   corrupt;
    logic   verbose;
    longint edges = 0;

    initial begin
        void'($value$plusargs("corr_half=%d", corr_half));
        void'($value$plusargs("sample_half=%d", sample_half));
        void'($value$plusargs("samples=%d", samples));
        if (!$value$plusargs("extra_edge_at=%d", extra_edge_at))
            extra_edge_at = -1;
        if (!$value$plusargs("missing_edge_at=%d", missing_edge_at))
            missing_edge_at = -1;
        if (!$value$plusargs("corr_reset_at=%d", corr_reset_at))
            corr_reset_at = -1;
        if (!$value$plusargs("sample_reset_at=%d", sample_reset_at))
            sample_reset_at = -1;
        expect_fault = $test$plusargs("expect_fault");
        corrupt      = $test$plusargs("corrupt");
        verbose      = $test$plusargs("verbose");
    end

    always #(corr_half) clk_corr = ~clk_corr;

    // Sample clock, with one extra rising edge or one missing cycle where asked
    initial begin
        #1700;
        forever begin
            if (edges == longint'(missing_edge_at)) begin
                #(4 * sample_half);
            end else if (edges == longint'(extra_edge_at)) begin
                clk_sample = 1'b1;
                #(sample_half / 2);
                clk_sample = 1'b0;
                #2000;
                clk_sample = 1'b1;
                #(sample_half / 2 - 2000);
                clk_sample = 1'b0;
                #(sample_half);
            end else begin
                clk_sample = 1'b1;
                #(sample_half);
                clk_sample = 1'b0;
                #(sample_half);
            end
            edges++;
        end
    end

    // Random samples with bursts of large magnitudes
    always @(posedge clk_sample) begin
        if ((edges / 40) % 5 == 3)
            fe_sample <= 16'($urandom) | 16'h5555;
        else
            fe_sample <= 16'($urandom);
    end

    // ------------------------------------------------------------------
    // Written words, counted from each release of the write side
    // ------------------------------------------------------------------

    logic [15:0] written [$];

    always @(posedge clk_sample) begin
        if (capture.write_reset)
            written.delete();
        else if (capture.fifo_write)
            written.push_back(fe_sample);
    end

    // ------------------------------------------------------------------
    // Presented samples
    // ------------------------------------------------------------------

    int          errors = 0;
    longint      presented = 0;
    longint      restarts = 0;
    longint      fault_sample = -1;
    logic [15:0] window [$];

    function automatic logic [3:0] expected_blank(input logic [15:0] word);
        logic [3:0] blanked;
        int         magnitudes;
        window.push_back(word);
        if (window.size() > 16)
            void'(window.pop_front());
        for (int a = 0; a < 4; a++) begin
            magnitudes = 0;
            foreach (window[i])
                magnitudes += int'(window[i][4*a+2]) + int'(window[i][4*a]);
            blanked[a] = BLANK_FORCE[a] | (BLANK_PULSE[a] & (magnitudes > int'(BLANK_THRESHOLD[5*a +: 5])));
        end
        return blanked;
    endfunction

    always @(posedge clk_corr) begin
        if (!rst_corr && sample_running && sample_phase == 3'd0) begin
            logic [15:0] expected;
            int          available;
            int          index;
            logic [3:0]  blanked;
            if (sample_count == 0) begin
                window.delete();
                restarts++;
            end
            available = written.size();
            index     = int'(sample_count);
            blanked   = expected_blank(sample_word);
            if (index >= available && fault_sample < 0) begin
                $display("FAIL sample %0d presented before it was written", sample_count);
                errors++;
            end else begin
                // A corrupted expectation shows that the word check can fail
                expected = written[index] ^ (corrupt && sample_count == 777 ? 16'd1 : 16'd0);
                if (sample_word != expected && fault_sample < 0) begin
                    $display("FAIL sample %0d is %h, written %h", sample_count, sample_word, expected);
                    errors++;
                end
            end
            if (verbose && sample_count < 20)
                $display("sample %0d word %h blank %b expected %b", sample_count, sample_word, sample_blank, blanked);
            if (sample_blank != blanked && fault_sample < 0) begin
                $display("FAIL sample %0d blank %b", sample_count, sample_blank);
                errors++;
            end
            presented++;
        end
        if (corr_edge_fault && fault_sample < 0) begin
            fault_sample = presented;
            $display("edge fault after %0d samples", presented);
        end
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        repeat (30) @(posedge clk_corr);
        rst_corr <= 1'b0;
        @(posedge clk_sample);
        rst_sample <= 1'b0;

        while (presented < samples && !(expect_fault && fault_sample >= 0)) begin
            @(posedge clk_corr);

            // Reset one side alone, as the supervisor never does, to check the crossing
            if (presented == longint'(corr_reset_at)) begin
                rst_corr <= 1'b1;
                repeat (40) @(posedge clk_corr);
                rst_corr <= 1'b0;
                corr_reset_at = -1;
            end
            if (presented == longint'(sample_reset_at)) begin
                @(posedge clk_sample);
                rst_sample <= 1'b1;
                repeat (10) @(posedge clk_sample);
                rst_sample <= 1'b0;
                sample_reset_at = -1;
            end
            if (presented % 5000 == 0 && sample_phase == 3'd0 && sample_running)
                $display("%0d samples presented", presented);
        end

        if (expect_fault && fault_sample < 0) begin
            $display("FAIL no edge fault");
            errors++;
        end
        if (!expect_fault && fault_sample >= 0) begin
            $display("FAIL edge fault after %0d samples", fault_sample);
            errors++;
        end
        if (errors == 0)
            $display("PASS capture_tb, %0d samples, %0d stream starts", presented, restarts);
        else
            $display("FAIL capture_tb, %0d errors", errors);
        $finish;
    end

endmodule
