// Block estimator unit testbench

module tb_block_estimator;

    parameter int ANTENNA     = 2;
    parameter int CAPTURE_GAP = 13;

    localparam int RING_LATENCY = 5;
    localparam int MAX_EVENTS   = 256;
    localparam int TIMEOUT      = 200000;

    // Clock and reset
    logic clk_sys = 1'b0;
    logic rst_sys = 1'b1;
    logic corr_reset_sys = 1'b0;

    always #4 clk_sys = !clk_sys;

    // Ring RAMs of one antenna
    logic [35:0] ring [0:18*512-1];
    logic [35:0] ring_pipe [1:RING_LATENCY];
    logic [4:0]  ring_read_ram;
    logic [8:0]  ring_read_address;

    always @(posedge clk_sys) begin
        ring_pipe[1] <= (ring_read_ram < 5'd18) ? ring[ring_read_ram * 512 + 32'(ring_read_address)] : 36'hx;
        for (int stage = 2; stage <= RING_LATENCY; stage++)
            ring_pipe[stage] <= ring_pipe[stage-1];
    end

    // Event FIFO
    logic [130:0] events [0:MAX_EVENTS-1];
    int           event_write = 0;
    int           event_read  = 0;
    logic         event_valid;
    logic         event_ready;

    assign event_valid = (event_read != event_write);

    always @(posedge clk_sys) begin
        if (event_valid && event_ready)
            event_read <= event_read + 1;
    end

    // Device under test
    logic [15:0]  restart_count = 16'd0;
    logic         record_valid;
    logic [287:0] record_data;

    block_estimator #(
        .ANTENNA     (ANTENNA),
        .CAPTURE_GAP (CAPTURE_GAP)
    ) dut (
        .clk_sys           (clk_sys),
        .rst_sys           (rst_sys),
        .corr_reset_sys    (corr_reset_sys),
        .event_valid       (event_valid),
        .event_ready       (event_ready),
        .event_data        (events[event_read % MAX_EVENTS]),
        .ring_read_ram     (ring_read_ram),
        .ring_read_address (ring_read_address),
        .ring_read_data    (ring_pipe[RING_LATENCY]),
        .restart_count     (restart_count),
        .record_valid      (record_valid),
        .record_data       (record_data)
    );

    // Cycle count and record log
    longint cycle = 0;
    int     records = 0;
    int     errors = 0;
    int     record_file;

    always @(posedge clk_sys) begin
        cycle <= cycle + 1;
        if (record_valid) begin
            $fdisplay(record_file, "%0d %072h", cycle, record_data);
            records <= records + 1;
        end
    end

    // Milestones of the latest phase
    longint first_input = -1;
    longint last_tap_end = 0;
    longint last_capture = 0;
    longint last_record = 0;

    always @(posedge clk_sys) begin
        if (dut.feed.data_read && first_input < 0)
            first_input <= cycle;
        if (dut.feed.last_tap_end)
            last_tap_end <= cycle;
        if (dut.capture_valid)
            last_capture <= cycle;
        if (record_valid)
            last_record <= cycle;
    end

    // Check the capture gap and the hand-overs
    // No bin of a new channel may reach the spectrum store before the peak is
    // latched, its neighbours read and squared (capture steps 0 to 5).
    always @(posedge clk_sys) begin
        if (!rst_sys && dut.spectrum.capture_active && dut.spectrum.capture_step <= 4'd5
            && dut.spectrum.write_valid) begin
            $display("ERROR cycle %0d: spectrum write during the capture", cycle);
            errors <= errors + 1;
        end
        if (!rst_sys && dut.spectrum.capture_valid && dut.post.state != 0) begin
            $display("ERROR cycle %0d: capture while the post-processing is busy", cycle);
            errors <= errors + 1;
        end
        if (!rst_sys && dut.feed.window_read && !dut.feed.data_read) begin
            $display("ERROR cycle %0d: window point held, the ring port arbitration assumes none", cycle);
            errors <= errors + 1;
        end
        if (rst_sys && event_ready) begin
            $display("ERROR cycle %0d: event taken during reset", cycle);
            errors <= errors + 1;
        end
        if (!rst_sys && dut.context_release && dut.post.state != 0) begin
            $display("ERROR cycle %0d: window context replaced while the post-processing is busy", cycle);
            errors <= errors + 1;
        end
    end

    // Measure the record hold
    // The RTL checks 48 clocks. This finds how long each record actually stays, to its first
    // change or to the next strobe, and counts the records that change before the next strobe.
    logic [287:0] record_last;
    longint       record_cycle = -1;
    longint       hold_shortest = -1;
    logic         record_changed = 1'b0;
    int           changed_early = 0;

    always @(posedge clk_sys) begin
        if (rst_sys) begin
            record_cycle <= -1;
        end else if (record_valid) begin
            if (record_cycle >= 0 && !record_changed
                && (hold_shortest < 0 || cycle - record_cycle < hold_shortest))
                hold_shortest <= cycle - record_cycle;
            record_last    <= record_data;
            record_cycle   <= cycle;
            record_changed <= 1'b0;
        end else if (record_cycle >= 0 && !record_changed && record_data != record_last) begin
            if (hold_shortest < 0 || cycle - record_cycle < hold_shortest)
                hold_shortest <= cycle - record_cycle;
            record_changed <= 1'b1;
            changed_early  <= changed_early + 1;
        end
    end

    // Planted hold faults
    // A +disturb= plusarg changes one held value for one clock, once, so that its hold check in the
    // RTL can be seen to fire. The change is forced on the falling edge and released on the next.
    string       disturb;
    logic [39:0] denominator_changed;
    logic [35:0] bin_late_changed;
    logic [15:0] restart_changed;

    initial begin
        if ($value$plusargs("disturb=%s", disturb)) begin
            $display("disturb: %s", disturb);
            case (disturb)
                // Change the denominator halfway through the first divide
                "denominator": begin
                    do @(negedge clk_sys);
                    while (!(dut.post.divide.busy && dut.post.divide.clocks_left == 6'd17));
                    denominator_changed = dut.post.denominator ^ 40'h1;
                    force dut.post.denominator = denominator_changed;
                    $display("disturb: denominator changed at cycle %0d", cycle);
                    @(negedge clk_sys);
                    release dut.post.denominator;
                end

                // Change the late bin while the first interpolation divide runs
                "capture": begin
                    do @(negedge clk_sys);
                    while (!(dut.post.divide.busy && dut.post.divide.clocks_left == 6'd17));
                    bin_late_changed = dut.spectrum.bin_late ^ 36'h1;
                    force dut.spectrum.bin_late = bin_late_changed;
                    $display("disturb: late bin changed at cycle %0d", cycle);
                    @(negedge clk_sys);
                    release dut.spectrum.bin_late;
                end

                // Change the restart count field 46 clocks after the first record, near the end of the hold
                "record_change": begin
                    do @(negedge clk_sys);
                    while (!record_valid);
                    repeat (46) @(negedge clk_sys);
                    restart_changed = dut.post.record_restart ^ 16'h1;
                    force dut.post.record_restart = restart_changed;
                    $display("disturb: record changed at cycle %0d", cycle);
                    @(negedge clk_sys);
                    release dut.post.record_restart;
                end

                // Repeat the record strobe 20 clocks after the first record
                "record_strobe": begin
                    do @(negedge clk_sys);
                    while (!record_valid);
                    repeat (20) @(negedge clk_sys);
                    force dut.post.record_valid = 1'b1;
                    $display("disturb: record strobe repeated at cycle %0d", cycle);
                    @(negedge clk_sys);
                    release dut.post.record_valid;
                end

                // Start the carrier-to-noise estimate again while it runs
                "quality_start": begin
                    do @(negedge clk_sys);
                    while (dut.post.quality.state == 0);
                    repeat (20) @(negedge clk_sys);
                    force dut.post.quality_start = 1'b1;
                    $display("disturb: estimate started again at cycle %0d", cycle);
                    @(negedge clk_sys);
                    release dut.post.quality_start;
                end

                // Form the wipe steps while a channel streams
                "step_outside": begin
                    do @(negedge clk_sys);
                    while (!(dut.loader.state == 3));
                    force dut.loader.lookup_step = 1'b1;
                    $display("disturb: wipe steps formed at cycle %0d", cycle);
                    @(negedge clk_sys);
                    release dut.loader.lookup_step;
                end

                default: $fatal(1, "unknown +disturb=%s", disturb);
            endcase
        end
    end

    // Stimulus
    // Every stimulus change happens on the falling edge, away from the sampling edge.
    string  stimulus_path;
    string  records_path;
    int     stimulus;
    string  command;
    int     value;
    int     ram;
    int     address;
    logic [35:0]  word;
    logic [130:0] event_word;
    longint phase_start;
    longint phase_first_event;
    int     phase_records;
    int     phase_events;
    int     phase_number = 0;

    task automatic wait_for_records(input int count);
        int waited = 0;
        while (records < count) begin
            @(negedge clk_sys);
            waited++;
            if (waited > TIMEOUT) begin
                $display("ERROR: timeout waiting for record %0d", count);
                $fatal(1, "timeout");
            end
        end
    endtask

    task automatic close_phase();
        if (phase_events > 0) begin
            wait_for_records(phase_records);
            $display("phase %0d: %0d events, first event to last record %0d cycles",
                     phase_number, phase_events, last_record - phase_first_event);
            $display("phase %0d: first tap read %0d, last tap block end %0d, last capture %0d, last record %0d",
                     phase_number, first_input - phase_first_event, last_tap_end - phase_first_event,
                     last_capture - phase_first_event, last_record - phase_first_event);
        end
    endtask

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_path))
            $fatal(1, "no +stimulus= file given");
        if (!$value$plusargs("records=%s", records_path))
            $fatal(1, "no +records= file given");
        stimulus = $fopen(stimulus_path, "r");
        if (stimulus == 0)
            $fatal(1, "cannot open %s", stimulus_path);
        record_file = $fopen(records_path, "w");
        if (record_file == 0)
            $fatal(1, "cannot open %s", records_path);

        // Start from an all-zero ring
        for (int index = 0; index < 18 * 512; index++)
            ring[index] = 36'd0;

        repeat (4) @(negedge clk_sys);
        rst_sys = 1'b0;
        repeat (4) @(negedge clk_sys);

        phase_records = 0;
        phase_events  = 0;
        while ($fscanf(stimulus, "%s", command) == 1) begin
            case (command)
                // Phase: wait for every record so far, then idle
                "P": begin
                    void'($fscanf(stimulus, "%d", value));
                    close_phase();
                    repeat (value) @(negedge clk_sys);
                    phase_number++;
                    phase_events = 0;
                end

                // Ring write
                "W": begin
                    void'($fscanf(stimulus, "%d %d %h", ram, address, word));
                    ring[ram * 512 + address] = word;
                end

                // Event after a gap in cycles
                "E": begin
                    void'($fscanf(stimulus, "%d %h", value, event_word));
                    repeat (value) @(negedge clk_sys);
                    if (phase_events == 0) begin
                        phase_first_event = cycle;
                        first_input = -1;
                    end
                    events[event_write % MAX_EVENTS] = event_word;
                    event_write = event_write + 1;
                    phase_events++;
                    phase_records++;
                end

                // Wait within a phase
                "T": begin
                    void'($fscanf(stimulus, "%d", value));
                    repeat (value) @(negedge clk_sys);
                end

                // Corr reset pulse
                "R": begin
                    void'($fscanf(stimulus, "%d", value));
                    corr_reset_sys = 1'b1;
                    repeat (value) @(negedge clk_sys);
                    corr_reset_sys = 1'b0;
                end

                // Sys reset pulse, which empties the event FIFO as the corr side does
                "Z": begin
                    void'($fscanf(stimulus, "%d", value));
                    rst_sys = 1'b1;
                    event_write = event_read;
                    phase_records = records;
                    repeat (value) @(negedge clk_sys);
                    rst_sys = 1'b0;
                end

                // Restart count
                "S": begin
                    void'($fscanf(stimulus, "%d", value));
                    restart_count = 16'(value);
                end

                default: $fatal(1, "unparsed stimulus command '%s'", command);
            endcase
        end

        close_phase();
        repeat (2000) @(negedge clk_sys);
        $fclose(record_file);
        if (records != phase_records)
            $display("ERROR: %0d records for %0d events", records, phase_records);
        $display("record hold: shortest %0d clocks, %0d records changed before the next strobe",
                 hold_shortest, changed_early);
        $display("done: %0d records, %0d errors, %0d cycles", records, errors, cycle);
        if (errors != 0 || records != phase_records)
            $fatal(1, "testbench errors");
        $finish;
    end

endmodule
