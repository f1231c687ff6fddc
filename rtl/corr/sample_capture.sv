// Sample capture and crossing

module sample_capture (
    // Sample domain
    input  logic        clk_sample,
    input  logic        rst_sample,
    input  logic [15:0] fe_sample,
    output logic        sample_toggle,

    // Corr domain
    input  logic        clk_corr,
    input  logic        rst_corr,
    output logic [2:0]  sample_phase,
    output logic [15:0] sample_word,
    output logic [47:0] sample_count /* verilator public_flat_rd */,
    output logic        sample_running,
    output logic [15:0] fetched_word,
    output logic        corr_edge_fault,

    // Copies of the phase and running flag for the units that read them
    output logic [2:0][2:0] predictor_phase,
    output logic [2:0]      predictor_running,
    output logic [9:0][2:0] correlator_phase,
    output logic [2:0]      blanking_phase,
    output logic            blanking_running,
    output logic [2:0]      statistics_phase,
    output logic            statistics_running,
    output logic            register_running,
    output logic            status_running,
    output logic [47:0]     register_count,
    output logic [15:0]     statistics_word
);

    localparam logic [3:0] START_FILL   = 4'd2;
    localparam logic [3:0] OVERRUN_FILL = 4'd6;

    function automatic logic [3:0] to_gray(input logic [3:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [3:0] from_gray(input logic [3:0] gray);
        logic [3:0] value;
        value[3] = gray[3];
        for (int i = 2; i >= 0; i--)
            value[i] = value[i+1] ^ gray[i];
        return value;
    endfunction

    // FIFO resets
    // Either side's reset clears both halves of the FIFO, so a word written before a
    // reset on one side is never read after it on the other.
    logic write_reset;
    logic read_reset;

    reset_sync write_reset_sync (
        .clock     (clk_sample),
        .reset_in  (rst_sample | rst_corr),
        .reset_out (write_reset)
    );

    reset_sync read_reset_sync (
        .clock     (clk_corr),
        .reset_in  (rst_corr | rst_sample),
        .reset_out (read_reset)
    );

    // Sample toggle
    // The toggle has no reset because the sys-domain edge counter must see the sample
    // clock while the corr and sample domains are held in reset.
    logic toggle;

    initial toggle = 1'b0;

    always_ff @(posedge clk_sample)
        toggle <= ~toggle;

    assign sample_toggle = toggle;

    // ------------------------------------------------------------------
    // Write side, sample domain
    // ------------------------------------------------------------------

    // Keep the words in flip-flops
    // A distributed RAM read straight into a corr flop packs into one slice with the sample clock, which
    // no slice can take, so the placer never legalises it.
    (* ram_style = "registers" *) logic [15:0] fifo_words [8];
    logic [3:0]  write_pointer;
    logic [3:0]  write_gray;
    logic [3:0]  read_gray;
    logic [3:0]  read_gray_meta;
    logic [3:0]  read_gray_seen;
    logic        fifo_full;
    logic        fifo_write /* verilator public_flat_rd */;

    // Bring the read pointer over
    always_ff @(posedge clk_sample or posedge write_reset) begin
        if (write_reset) begin
            read_gray_meta <= '0;
            read_gray_seen <= '0;
        end else begin
            read_gray_meta <= read_gray;
            read_gray_seen <= read_gray_meta;
        end
    end

    assign fifo_full  = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
    assign fifo_write = ~write_reset & ~fifo_full;

    // Store every sample
    // The words take no reset, so their enable leaves the write reset out: the reset asserts at any time.
    // A word written in reset goes to the word that the first write after the release overwrites, before
    // the read side can see the write pointer move.
    always_ff @(posedge clk_sample)
        if (!fifo_full)
            fifo_words[write_pointer[2:0]] <= fe_sample;

    always_ff @(posedge clk_sample or posedge write_reset) begin
        if (write_reset) begin
            write_pointer <= '0;
            write_gray    <= '0;
        end else if (fifo_write) begin
            write_pointer <= write_pointer + 4'd1;
            write_gray    <= to_gray(write_pointer + 4'd1);
        end
    end

    // ------------------------------------------------------------------
    // Read side, corr domain
    // ------------------------------------------------------------------

    logic [3:0] write_gray_meta;
    logic [3:0] write_gray_seen;
    logic [3:0] read_pointer;
    logic [3:0] fill;
    logic       started;
    logic       fetch;
    logic       fifo_fault;

    // Bring the write pointer over
    always_ff @(posedge clk_corr or posedge read_reset) begin
        if (read_reset) begin
            write_gray_meta <= '0;
            write_gray_seen <= '0;
        end else begin
            write_gray_meta <= write_gray;
            write_gray_seen <= write_gray_meta;
        end
    end

    assign fill = from_gray(write_gray_seen) - read_pointer;

    // Fetch one word in phase 0, the first once two are waiting
    assign fetch = sample_phase == 3'd0 && (started ? fill != 4'd0 : fill >= START_FILL);

    always_ff @(posedge clk_corr or posedge read_reset) begin
        if (read_reset) begin
            read_pointer <= '0;
            read_gray    <= '0;
            fetched_word <= '0;
        end else if (fetch) begin
            read_pointer <= read_pointer + 4'd1;
            read_gray    <= to_gray(read_pointer + 4'd1);
            fetched_word <= fifo_words[read_pointer[2:0]];
        end
    end

    // First count of every stream start
    // A simulation can start the count near the 48-bit wrap with +sample_count_start=<count>, which
    // reaches the wrap without 199 days of samples. The image always starts at 0.
`ifdef SYNTHESIS
    logic [47:0] count_start;

    assign count_start = '0;
`else
    logic [47:0] count_start = '0;

    initial
        if ($value$plusargs("sample_count_start=%d", count_start))
            $display("sample_capture: the sample count starts at %0d", count_start);
`endif

    // Count phases and present the fetched word
    logic [2:0] phase_next;
    logic       running_next;

    assign phase_next   = !(started || fetch) ? sample_phase :
                          sample_phase == 3'd4 ? 3'd0 : sample_phase + 3'd1;
    assign running_next = sample_running || sample_phase == 3'd4;

    always_ff @(posedge clk_corr or posedge read_reset) begin
        if (read_reset) begin
            started      <= 1'b0;
            sample_word  <= '0;
            sample_count <= '0;
        end else begin
            if (fetch)
                started <= 1'b1;

            if (sample_phase == 3'd4) begin
                sample_word  <= fetched_word;
                sample_count <= sample_running ? sample_count + 48'd1 : count_start;
            end
        end
    end

    // Load the phase and the running flag, and a copy of them for every reading unit
    // Each copy loads the same next state as the original, so all of them change on the
    // same edge. Yosys merges identical flip-flops, and also identical bits of one vector,
    // so every copy is its own variable in a kept block, and the originals are kept too.
    // The copies let the placer put a register beside each unit instead of routing one
    // flip-flop and its decodes across the correlator region. The statistics take their own
    // copy, since the blanking's copy reached their interval compare through 3.8 ns of route.
    (* keep *)
    always_ff @(posedge clk_corr or posedge read_reset) begin
        if (read_reset) begin
            sample_phase     <= 3'd0;
            sample_running   <= 1'b0;
            blanking_phase   <= 3'd0;
            blanking_running <= 1'b0;
            statistics_phase   <= 3'd0;
            statistics_running <= 1'b0;
            register_running <= 1'b0;
            status_running   <= 1'b0;
        end else begin
            sample_phase     <= phase_next;
            sample_running   <= running_next;
            blanking_phase   <= phase_next;
            blanking_running <= running_next;
            statistics_phase   <= phase_next;
            statistics_running <= running_next;
            register_running <= running_next;
            status_running   <= running_next;
        end
    end

    // Keep a copy of the count for the corr registers and of the word for the statistics
    // The copies load the same values on the same edges as sample_count and sample_word, so the
    // placer can put each beside its reader: the registers' 48-bit compares and the statistics'
    // word selection reached the originals through 3.3 to 5.4 ns of route in the image. The copy
    // of the count counts for itself, so only the phase decode crosses to it.
    (* keep *)
    always_ff @(posedge clk_corr or posedge read_reset) begin
        if (read_reset) begin
            register_count  <= '0;
            statistics_word <= '0;
        end else if (sample_phase == 3'd4) begin
            register_count  <= sample_running ? register_count + 48'd1 : count_start;
            statistics_word <= fetched_word;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk_corr)
        if (!read_reset)
            assert (register_count == sample_count && statistics_word == sample_word)
                else $error("sample_capture: a copy of the count or the word differs from the original");
`endif

    for (genvar g = 0; g < 3; g++) begin : predictor_copy
        logic [2:0] phase;
        logic       running;

        (* keep *)
        always_ff @(posedge clk_corr or posedge read_reset) begin
            if (read_reset) begin
                phase   <= 3'd0;
                running <= 1'b0;
            end else begin
                phase   <= phase_next;
                running <= running_next;
            end
        end

        assign predictor_phase[g]   = phase;
        assign predictor_running[g] = running;
    end

    for (genvar e = 0; e < 10; e++) begin : correlator_copy
        logic [2:0] phase;

        (* keep *)
        always_ff @(posedge clk_corr or posedge read_reset) begin
            if (read_reset)
                phase <= 3'd0;
            else
                phase <= phase_next;
        end

        assign correlator_phase[e] = phase;
    end

    // Check every copy against the original
`ifndef SYNTHESIS
    always @(posedge clk_corr)
        if (!read_reset &&
                (predictor_phase != {3{sample_phase}} || predictor_running != {3{sample_running}} ||
                 correlator_phase != {10{sample_phase}} || blanking_phase != sample_phase ||
                 blanking_running != sample_running || statistics_phase != sample_phase ||
                 statistics_running != sample_running || register_running != sample_running ||
                 status_running != sample_running))
            $error("sample_capture: a copy differs from phase %0d, running %0d", sample_phase,
                   sample_running);
`endif

    // Flag an empty FIFO when a word is due, or one filling up
    // With the PLL ratio at exactly five the fill seen in phase 0 stays between 1 and 3.
    always_ff @(posedge clk_corr or posedge read_reset) begin
        if (read_reset)
            fifo_fault <= 1'b0;
        else if (started && sample_phase == 3'd0 && (fill == 4'd0 || fill >= OVERRUN_FILL))
            fifo_fault <= 1'b1;
    end

    // ------------------------------------------------------------------
    // Edge spacing monitor, corr domain
    // ------------------------------------------------------------------

    logic [2:0] toggle_history;
    logic       toggle_edge;
    logic [1:0] settle_count;
    logic       monitor_armed;
    logic [2:0] edge_gap;
    logic       spacing_fault;

    // Synchronize the toggle, then keep one more flop for the edge
    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr)
            toggle_history <= '0;
        else
            toggle_history <= {toggle_history[1:0], toggle};
    end

    assign toggle_edge = toggle_history[2] ^ toggle_history[1];

    // Check edge spacing of 4 to 6 clocks
    // The first three clocks after reset are masked because the synchronizer and the
    // edge flop still hold their reset values, which can fake an edge. The gap before
    // the first real edge is unknown, so checking starts from that edge.
    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            settle_count  <= '0;
            monitor_armed <= 1'b0;
            edge_gap      <= '0;
            spacing_fault <= 1'b0;
        end else if (settle_count != 2'd3) begin
            settle_count <= settle_count + 2'd1;
        end else if (!monitor_armed) begin
            if (toggle_edge) begin
                monitor_armed <= 1'b1;
                edge_gap      <= 3'd1;
            end
        end else if (toggle_edge) begin
            if (edge_gap < 3'd4)
                spacing_fault <= 1'b1;
            edge_gap <= 3'd1;
        end else begin
            if (edge_gap >= 3'd6)
                spacing_fault <= 1'b1;
            if (edge_gap != 3'd7)
                edge_gap <= edge_gap + 3'd1;
        end
    end

    assign corr_edge_fault = spacing_fault | fifo_fault;

endmodule
