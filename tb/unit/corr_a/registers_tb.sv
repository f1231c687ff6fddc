// Register slave and commit timing testbench

`timescale 1ps / 1ps

module registers_tb;

    localparam int CORR_HALF_PERIOD   = 6110;
    localparam int SAMPLE_HALF_PERIOD = 5 * CORR_HALF_PERIOD;

    // Slot register offsets and commands
    localparam logic [15:0] SLOT_BASE       = 16'h1000;
    localparam logic [15:0] COMMAND         = 16'h00;
    localparam logic [15:0] SET_STATUS      = 16'h04;
    localparam logic [15:0] ACK_SEGMENT     = 16'h0C;
    localparam logic [15:0] PRN_SPACING     = 16'h10;
    localparam logic [15:0] CODE_RATE       = 16'h1C;
    localparam logic [15:0] START_SEGMENT   = 16'h24;
    localparam logic [15:0] LOAD_COUNT_LOW  = 16'h28;
    localparam logic [15:0] LOAD_COUNT_HIGH = 16'h2C;
    localparam logic [15:0] CODE_PHASE      = 16'h30;
    localparam logic [15:0] BIT_INDEX       = 16'h38;

    // A segment at the fastest code rate lasts 20 epochs of 1023 samples
    localparam longint SEGMENT_SAMPLES = 20 * 1023;

    // Accumulation of an arming starts 48 samples after its L
    localparam longint ACCUMULATE_DELAY = 48;

    localparam logic [47:0] HALF_RANGE = 48'h8000_0000_0000;

    logic              clk_sample = 1'b0;
    logic              clk_corr   = 1'b0;
    logic              rst_sample = 1'b1;
    logic              rst_corr   = 1'b1;
    logic [15:0]       fe_sample  = '0;
    logic              sample_toggle;
    logic              corr_edge_fault;
    logic              corr_bus_valid      = 1'b0;
    logic              corr_bus_write      = 1'b0;
    logic [15:0]       corr_bus_address    = '0;
    logic [31:0]       corr_bus_write_data = '0;
    logic              corr_bus_ready;
    logic [31:0]       corr_bus_read_data;
    logic [2:0]        corr_bus_status;
    logic [2:0]        sample_phase;
    logic [15:0]       sample_word;
    logic [3:0]        sample_blank;
    logic [47:0]       sample_count;
    logic              sample_running;
    logic [3*12-1:0]   carrier_index;
    logic [7*12-1:0]   code_taps;
    logic [11:0]       accumulate;
    logic [11:0]       clear;
    logic [11:0]       dump;
    logic [36*12-1:0]  dump_meta;
    logic [7*12-1:0]   dump_position;
    logic [11:0]       dump_segment_end;
    logic [16*12-1:0]  dump_segment;
    logic [32*12-1:0]  dump_frequency;
    logic [11:0]       dump_wrapped;

    corr_a_harness dut (.*);

    initial begin
        #1000;
        forever #SAMPLE_HALF_PERIOD clk_sample = ~clk_sample;
    end

    always #CORR_HALF_PERIOD clk_corr = ~clk_corr;

    int   errors = 0;
    logic corrupt;

    initial corrupt = $test$plusargs("corrupt");

    // First sample count of the stream, which the sample capture takes from the same plusarg
    logic [47:0] count_start = '0;

    initial
        if ($value$plusargs("sample_count_start=%d", count_start))
            $display("sample count starts at %0d", count_start);

    // Samples since the stream started, which never wraps in a run
    function automatic longint elapsed();
        logic [47:0] since_start;
        since_start = sample_count - count_start;
        return longint'(since_start);
    endfunction

    // Sample count of a sample given by its place in the stream, modulo 2^48
    function automatic logic [47:0] count_at(input longint place);
        return count_start + 48'(place);
    endfunction

    function automatic logic [15:0] slot_address(input int slot, input logic [15:0] offset);
        return SLOT_BASE + 16'(64 * slot) + offset;
    endfunction

    // ------------------------------------------------------------------
    // Bus master
    // ------------------------------------------------------------------

    task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic [2:0] status);
        corr_bus_valid      <= 1'b1;
        corr_bus_write      <= write;
        corr_bus_address    <= address;
        corr_bus_write_data <= data;
        do
            @(posedge clk_corr);
        while (!corr_bus_ready);
        read_data = corr_bus_read_data;
        status    = corr_bus_status;
        corr_bus_valid <= 1'b0;
        @(posedge clk_corr);
    endtask

    task automatic write_check(input logic [15:0] address, input logic [31:0] data, input logic [2:0] expected);
        logic [31:0] read_data;
        logic [2:0]  status;
        access(1'b1, address, data, read_data, status);
        if (status != expected) begin
            $display("FAIL write %h = %h gets status %0d, expected %0d", address, data, status, expected);
            errors++;
        end
    endtask

    task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] read_data;
        logic [2:0]  status;
        access(1'b0, address, 32'd0, read_data, status);
        if (status != 3'd0 || read_data != expected) begin
            $display("FAIL %s: %h reads %h status %0d, expected %h", what, address, read_data, status, expected);
            errors++;
        end
    endtask

    task automatic read_value(input logic [15:0] address, output logic [31:0] value);
        logic [2:0] status;
        access(1'b0, address, 32'd0, value, status);
    endtask

    task automatic wait_sample(input longint target);
        while (!sample_running || elapsed() < target)
            @(posedge clk_corr);
    endtask

    // Start an access sequence in a fixed phase, so that its commit is checked a fixed number of samples later
    task automatic align_sample();
        do
            @(posedge clk_corr);
        while (sample_phase != 3'd1);
    endtask

    // Write both halves of an arming's L
    task automatic write_load(input int slot, input longint place);
        logic [47:0] load;
        load = count_at(place);
        write_check(slot_address(slot, LOAD_COUNT_LOW), load[31:0], 3'd0);
        write_check(slot_address(slot, LOAD_COUNT_HIGH), {16'd0, load[47:32]}, 3'd0);
    endtask

    // ------------------------------------------------------------------
    // Commit arrival, taken from the clock of the predictor's intake
    // ------------------------------------------------------------------

    longint check_count;
    longint intake_count;
    logic   command_taken_seen;

    // The register slave takes the arrival count in its CHECK state
    always @(posedge clk_corr) begin
        if (dut.registers.state.name() == "CHECK")
            check_count <= elapsed();
        if (dut.predictors.rotate && dut.command_valid && !dut.command_taken)
            intake_count <= sample_phase == 3'd4 ? elapsed() + 1 : elapsed();
        command_taken_seen <= dut.command_taken;
    end

    // First sample of every segment of slot 8, from its dumps
    longint segment_start [int];

    always @(posedge clk_corr)
        if (sample_running && sample_phase == 3'd0 && dump[8] && dump_segment_end[8])
            segment_start[int'(dump_segment[16*8 +: 16]) + 1] = elapsed();

    // First sample on which each slot accumulates
    longint accumulate_start [int];

    always @(posedge clk_corr)
        for (int slot = 0; slot < 12; slot++)
            if (sample_running && accumulate[slot] && !accumulate_start.exists(slot))
                accumulate_start[slot] = elapsed();

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        logic [31:0] value;
        longint      load;
        longint      now;
        int          late_seen;
        int          accepted_seen;
        int          applied_seen;
        int          offset;
        logic        expected_late;
        logic [47:0] lead;
        longint      loads [8];
        bit          accepted [8];
        bit          edge_late;
        bit          edge_accepted;
        logic [4:0]  expected_status;
        bit          wrap_crossed;

        // Check the ring position of every epoch count that the start register takes
        for (int count = 0; count < 5242880; count++)
            if (predictor_pkg::ring_position(23'(count)) != 7'(count % 80)) begin
                $display("FAIL ring position of epoch count %0d", count);
                errors++;
            end
        $display("ring positions of 5,242,880 epoch counts checked");

        // Access in the first clock after the reset ends
        repeat (20) @(posedge clk_corr);
        rst_corr   <= 1'b0;
        rst_sample <= 1'b0;
        @(posedge clk_corr);
        read_check(slot_address(0, SET_STATUS), 32'h14, "status after reset");
        read_check(16'h0010, 32'h1800, "blanking after reset");
        wait_sample(10);

        // Armings either side of the 256-sample rule
        // In the run started near the wrap, every L lies past the wrap and every commit is checked before it.
        late_seen     = 0;
        accepted_seen = 0;
        edge_late     = 1'b0;
        edge_accepted = 1'b0;
        wrap_crossed  = 1'b0;
        for (int k = 0; k < 8; k++) begin
            align_sample();
            now  = elapsed();
            load = now + 256 + k + 2;
            write_check(slot_address(k, PRN_SPACING), 32'h0000_0100 | 32'(k + 1), 3'd0);
            write_check(slot_address(k, CODE_RATE), 32'hFFFF_FFFF, 3'd0);
            write_load(k, load);
            write_check(slot_address(k, COMMAND), 32'd1, 3'd0);
            read_value(slot_address(k, SET_STATUS), value);
            expected_late = load < check_count + 256;
            edge_late     |= load == check_count + 255;
            edge_accepted |= load == check_count + 256;
            wrap_crossed  |= !expected_late && count_at(load) < count_at(check_count);
            if (corrupt && k == 3)
                expected_late = !expected_late;
            if (expected_late ? value != 32'h08 : value != 32'h16) begin
                $display("FAIL arming L = %h checked at %h reads status %h", count_at(load), count_at(check_count),
                         value);
                errors++;
            end
            if (expected_late)
                late_seen++;
            else
                accepted_seen++;
            if (intake_count > load - 205) begin
                $display("FAIL arming with L = %0d reached its predictor only at %0d", load, intake_count);
                errors++;
            end
            loads[k]    = load;
            accepted[k] = !expected_late;
        end
        if (!edge_late || !edge_accepted) begin
            $display("FAIL the arming boundary was not reached exactly from both sides");
            errors++;
        end
        if (count_start != '0 && !wrap_crossed) begin
            $display("FAIL no accepted arming was checked before the wrap of the sample count with its L after it");
            errors++;
        end
        $display("armings: %0d late, %0d accepted, L from %h", late_seen, accepted_seen, count_at(loads[0]));

        // Load every accepted arming at its L, and start accumulating 48 samples later
        wait_sample(loads[7] + ACCUMULATE_DELAY + 20);
        for (int k = 0; k < 8; k++) begin
            if (!accepted[k])
                continue;
            read_value(slot_address(k, SET_STATUS), value);
            if (value[4:0] != 5'h05 || !accumulate_start.exists(k) ||
                    accumulate_start[k] != loads[k] + ACCUMULATE_DELAY) begin
                $display("FAIL arming with L = %h reads status %h and accumulates from %h", count_at(loads[k]),
                         value, accumulate_start.exists(k) ? count_at(accumulate_start[k]) : 48'd0);
                errors++;
            end
        end

        // Armings either side of half the count range, which are cancelled when pending
        late_seen     = 0;
        accepted_seen = 0;
        edge_late     = 1'b0;
        edge_accepted = 1'b0;
        for (int k = 0; k < 8; k++) begin
            align_sample();
            now  = elapsed();
            load = now + longint'(HALF_RANGE) + k;
            write_load(k, load);
            write_check(slot_address(k, COMMAND), 32'd1, 3'd0);
            read_value(slot_address(k, SET_STATUS), value);
            lead          = count_at(load) - count_at(check_count);
            expected_late = lead >= HALF_RANGE;
            edge_late     |= lead == HALF_RANGE;
            edge_accepted |= lead == HALF_RANGE - 48'd1;
            if (corrupt && k == 3)
                expected_late = !expected_late;
            expected_status = expected_late ? {3'd2, 1'b0, accepted[k]} :
                                              {accepted[k] ? 3'd1 : 3'd2, 1'b1, accepted[k]};
            if (value[4:0] != expected_status) begin
                $display("FAIL arming %h ahead of its check reads status %h", lead, value);
                errors++;
            end
            if (expected_late) begin
                late_seen++;
            end else begin
                accepted_seen++;
                write_check(slot_address(k, COMMAND), 32'd3, 3'd0);
                read_value(slot_address(k, SET_STATUS), value);
                if (value[4:0] != {3'd4, 1'b0, accepted[k]}) begin
                    $display("FAIL arming %h ahead reads status %h after a cancel", lead, value);
                    errors++;
                end
            end
        end
        if (!edge_late || !edge_accepted) begin
            $display("FAIL half the count range was not reached exactly from both sides");
            errors++;
        end
        $display("armings near half the range: %0d late, %0d accepted", late_seen, accepted_seen);

        // Updates either side of the start of their segment
        write_check(slot_address(8, PRN_SPACING), 32'h0000_0409, 3'd0);
        write_check(slot_address(8, CODE_RATE), 32'hFFFF_FFFF, 3'd0);
        write_load(8, elapsed() + 1000);
        write_check(slot_address(8, BIT_INDEX), 32'd18, 3'd0);
        write_check(slot_address(8, COMMAND), 32'd1, 3'd0);
        while (!segment_start.exists(1))
            @(posedge clk_corr);
        late_seen    = 0;
        applied_seen = 0;
        for (int segment = 2; segment < 12; segment++) begin
            offset = segment - 9;
            wait_sample(segment_start[1] + (segment - 1) * SEGMENT_SAMPLES + offset);
            write_check(slot_address(8, START_SEGMENT), 32'(segment), 3'd0);
            write_check(slot_address(8, COMMAND), 32'd2, 3'd0);
            wait_sample(segment_start[1] + (segment - 1) * SEGMENT_SAMPLES + 20);
            if (!segment_start.exists(segment) ||
                segment_start[segment] != segment_start[1] + (segment - 1) * SEGMENT_SAMPLES) begin
                $display("FAIL segment %0d does not start where expected", segment);
                errors++;
            end
            read_value(slot_address(8, SET_STATUS), value);
            expected_late = intake_count >= segment_start[segment];
            if (expected_late ? value[4:2] != 3'd2 : value[4:2] != 3'd1 || value[1]) begin
                $display("FAIL update for segment %0d taken at %0d, segment start %0d, status %h",
                         segment, intake_count, segment_start[segment], value);
                errors++;
            end
            if (expected_late) begin
                late_seen++;
            end else begin
                applied_seen++;
                read_check(slot_address(8, ACK_SEGMENT), 32'(segment), "update segment");
            end
        end
        if (late_seen == 0 || applied_seen == 0) begin
            $display("FAIL the update boundary was not reached from both sides");
            errors++;
        end
        $display("updates: %0d late, %0d applied", late_seen, applied_seen);

        // Reset in the middle of an arming commit, with start counts set
        write_check(16'h000C, 32'hFF80_0050, 3'd0);
        read_check(16'h000C, 32'hFF80_0050, "start counts");
        write_check(slot_address(5, CODE_PHASE), 32'd1000 << 22, 3'd0);
        write_check(16'h0014, 32'h0000_0A03, 3'd0);
        corr_bus_valid      <= 1'b1;
        corr_bus_write      <= 1'b1;
        corr_bus_address    <= slot_address(5, COMMAND);
        corr_bus_write_data <= 32'd1;
        repeat (300) @(posedge clk_corr);
        rst_corr   <= 1'b1;
        rst_sample <= 1'b1;
        corr_bus_valid <= 1'b0;
        repeat (30) @(posedge clk_corr);
        rst_corr   <= 1'b0;
        rst_sample <= 1'b0;
        fork
            begin
                @(posedge clk_corr);
                read_check(slot_address(5, SET_STATUS), 32'h14, "status of the interrupted commit");
                read_check(slot_address(5, PRN_SPACING), 32'h401, "shadow after reset");
                read_check(slot_address(5, CODE_PHASE), 32'h0, "shadow after reset");
                read_check(slot_address(8, SET_STATUS), 32'h14, "armed slot after reset");
                read_check(16'h0014, 32'h1800, "blanking after reset");
                read_check(16'h000C, 32'h0, "start counts after reset");
            end
            begin
                // No ready may come for the access that the reset ended
                // Sample between the edges, away from the master's own updates.
                repeat (1200) begin
                    @(negedge clk_corr);
                    if (corr_bus_ready && !corr_bus_valid) begin
                        $display("FAIL ready without a request after the reset");
                        errors++;
                    end
                end
            end
        join

        if (errors == 0)
            $display("PASS registers_tb");
        else
            $display("FAIL registers_tb, %0d errors", errors);
        $finish;
    end

endmodule
