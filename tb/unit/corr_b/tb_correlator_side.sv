// Correlator side testbench

`timescale 1ps / 1ps

module tb_correlator_side;

    // Run options
    string  trace_name;
    string  log_name;
    integer read_latency;
    integer stall_percent;
    integer sys_reset_line;
    integer corr_reset_line;
    integer hold_antenna;
    integer hold_from;
    integer hold_until;
    integer settle_clocks;
    integer phase_restart_line;
    logic   skip_reset;

    initial begin
        if (!$value$plusargs("trace=%s", trace_name))
            $fatal(1, "no +trace= file given");
        if (!$value$plusargs("log=%s", log_name))
            $fatal(1, "no +log= file given");
        if (!$value$plusargs("read_latency=%d", read_latency))
            read_latency = 5;
        if (!$value$plusargs("stall=%d", stall_percent))
            stall_percent = 30;
        if (!$value$plusargs("sys_reset=%d", sys_reset_line))
            sys_reset_line = -1;
        if (!$value$plusargs("corr_reset=%d", corr_reset_line))
            corr_reset_line = -1;
        if (!$value$plusargs("hold_antenna=%d", hold_antenna))
            hold_antenna = -1;
        if (!$value$plusargs("hold_from=%d", hold_from))
            hold_from = 0;
        if (!$value$plusargs("hold_until=%d", hold_until))
            hold_until = 0;
        if (!$value$plusargs("settle=%d", settle_clocks))
            settle_clocks = 30000;
        if (!$value$plusargs("phase_restart=%d", phase_restart_line))
            phase_restart_line = -1;
        skip_reset = $test$plusargs("skip_reset");
    end

    // Clocks, 81.84 MHz and 125 MHz
    logic clk_corr = 1'b0;
    logic clk_sys  = 1'b0;

    always #6110 clk_corr = ~clk_corr;
    always #4000 clk_sys  = ~clk_sys;

    // Resets
    logic rst_corr = 1'b1;
    logic rst_sys  = 1'b1;

    // Predictor bus
    logic [2:0]       sample_phase;
    logic [15:0]      sample_word;
    logic [3:0]       sample_blank;
    logic [47:0]      sample_count;
    logic [3*12-1:0]  carrier_index;
    logic [7*12-1:0]  code_taps;
    logic [11:0]      accumulate;
    logic [11:0]      clear;
    logic [11:0]      dump;
    logic [36*12-1:0] dump_meta;
    logic [7*12-1:0]  dump_position;
    logic [11:0]      dump_segment_end;
    logic [16*12-1:0] dump_segment;
    logic [32*12-1:0] dump_frequency;
    logic [11:0]      dump_wrapped;

    // Units under test, wired as in the correlator subsystem
    logic [9:0]       drain_turn;
    logic [9:0]       drain_valid;
    logic [10*4-1:0]  drain_word;
    logic [10*36-1:0] drain_data;
    logic             dump_overrun;
    logic             dump_fifo_overflow;
    logic [4*18-1:0]  ring_write_enable;
    logic [4*9-1:0]   ring_write_address;
    logic [4*36-1:0]  ring_write_data;
    logic [3:0]       event_push;
    logic [130:0]     event_push_data;
    logic [3:0]       event_overflow;
    logic [3:0]       event_valid;
    logic [3:0]       event_ready;
    logic [4*131-1:0] event_data;
    logic [4*5-1:0]   ring_read_ram;
    logic [4*9-1:0]   ring_read_address;
    logic [4*36-1:0]  ring_read_data;

    correlator_array correlators (
        .clk_corr         (clk_corr),
        .rst_corr         (rst_corr),
        .sample_phase     (sample_phase),
        .sample_word      (sample_word),
        .sample_blank     (sample_blank),
        .sample_count     (sample_count[13:0]),
        .carrier_index    (carrier_index),
        .code_taps        (code_taps),
        .accumulate       (accumulate),
        .clear            (clear),
        .dump             (dump),
        .dump_meta        (dump_meta),
        .dump_position    (dump_position),
        .dump_segment_end (dump_segment_end),
        .dump_segment     (dump_segment),
        .dump_frequency   (dump_frequency),
        .dump_wrapped     (dump_wrapped),
        .drain_turn       (drain_turn),
        .drain_valid      (drain_valid),
        .drain_word       (drain_word),
        .drain_data       (drain_data),
        .dump_overrun     (dump_overrun),
        .fifo_overflow    (dump_fifo_overflow)
    );

    ring_writer writer (
        .clk_corr           (clk_corr),
        .rst_corr           (rst_corr),
        .sample_count       (sample_count),
        .drain_turn         (drain_turn),
        .drain_valid        (drain_valid),
        .drain_word         (drain_word),
        .drain_data         (drain_data),
        .ring_write_enable  (ring_write_enable),
        .ring_write_address (ring_write_address),
        .ring_write_data    (ring_write_data),
        .event_push         (event_push),
        .event_data         (event_push_data)
    );

    history_rings rings (
        .clk_corr           (clk_corr),
        .ring_write_enable  (ring_write_enable),
        .ring_write_address (ring_write_address),
        .ring_write_data    (ring_write_data),
        .clk_sys            (clk_sys),
        .ring_read_ram      (ring_read_ram),
        .ring_read_address  (ring_read_address),
        .ring_read_data     (ring_read_data)
    );

    for (genvar antenna = 0; antenna < 4; antenna++) begin : events
        event_fifo queue (
            .clk_corr    (clk_corr),
            .rst_corr    (rst_corr),
            .push        (event_push[antenna]),
            .push_data   (event_push_data),
            .overflow    (event_overflow[antenna]),
            .clk_sys     (clk_sys),
            .rst_sys     (rst_sys),
            .event_valid (event_valid[antenna]),
            .event_ready (event_ready[antenna]),
            .event_data  (event_data[131*antenna +: 131])
        );
    end

    // Log
    integer log_file;
    integer trace_file;

    initial begin
        #1;
        trace_file = $fopen(trace_name, "r");
        if (trace_file == 0)
            $fatal(1, "cannot open trace %s", trace_name);
        log_file = $fopen(log_name, "w");
        if (log_file == 0)
            $fatal(1, "cannot open log %s", log_name);
    end

    // Drive the bus from the trace, one line per sample period
    // A line holds the sample word, blank bits and count, then 108 bits per
    // satellite: carrier, taps, accumulate, clear, dump, segment end, wrapped,
    // position, segment, frequency and metadata.
    logic [1363:0] line;
    integer        line_index = 0;
    logic          trace_done = 1'b0;
    logic          sys_reset_request = 1'b0;
    logic          corr_reset_request = 1'b0;
    logic          phase_restarted = 1'b0;

    task automatic load_line(input logic [1363:0] value);
        sample_word  <= value[1363:1348];
        sample_blank <= value[1347:1344];
        sample_count <= value[1343:1296];
        for (int satellite = 0; satellite < 12; satellite++) begin
            logic [107:0] field;
            field = value[108*satellite +: 108];
            carrier_index[3*satellite +: 3]    <= field[105:103];
            code_taps[7*satellite +: 7]        <= field[102:96];
            accumulate[satellite]              <= field[95];
            clear[satellite]                   <= field[94];
            dump[satellite]                    <= field[93];
            dump_segment_end[satellite]        <= field[92];
            dump_wrapped[satellite]            <= field[91];
            dump_position[7*satellite +: 7]    <= field[90:84];
            dump_segment[16*satellite +: 16]   <= field[83:68];
            dump_frequency[32*satellite +: 32] <= field[67:36];
            dump_meta[36*satellite +: 36]      <= field[35:0];
        end
    endtask

    task automatic idle_bus(input logic [47:0] count);
        sample_word      <= '0;
        sample_blank     <= '0;
        sample_count     <= count;
        carrier_index    <= '0;
        code_taps        <= '0;
        accumulate       <= '0;
        clear            <= '0;
        dump             <= '0;
        dump_meta        <= '0;
        dump_position    <= '0;
        dump_segment_end <= '0;
        dump_segment     <= '0;
        dump_frequency   <= '0;
        dump_wrapped     <= '0;
    endtask

    always @(posedge clk_corr) begin
        if (rst_corr) begin
            sample_phase <= 3'd0;
        end else begin
            sample_phase <= (sample_phase == 3'd4) ? 3'd0 : sample_phase + 3'd1;

            // Restart the phase after phase 2 once, a bad input for the engines
            if (sample_phase == 3'd2 && line_index == phase_restart_line && !phase_restarted) begin
                sample_phase    <= 3'd0;
                phase_restarted = 1'b1;
            end

            if (sample_phase == 3'd4) begin
                if (line_index == corr_reset_line && !corr_reset_request) begin
                    corr_reset_request = 1'b1;
                    idle_bus('0);
                end else if (!trace_done && $fscanf(trace_file, "%h\n", line) == 1) begin
                    if (line_index == sys_reset_line)
                        sys_reset_request = 1'b1;
                    load_line(line);
                    line_index = line_index + 1;
                    if (line_index % 10000 == 0)
                        $display("tb: %0d samples", line_index);
                end else begin
                    trace_done = 1'b1;
                    idle_bus(sample_count + 48'd1);
                end
            end
        end
    end

    // Resets
    initial begin
        idle_bus('0);
        #1;
        if (skip_reset)
            rst_corr = 1'b0;
        repeat (20) @(posedge clk_corr);
        rst_corr <= 1'b0;
        wait (corr_reset_request);
        @(posedge clk_corr);
        $display("tb: corr reset at line %0d", line_index);
        rst_corr <= 1'b1;
        repeat (20) @(posedge clk_corr);
        rst_corr <= 1'b0;
    end

    initial begin
        repeat (30) @(posedge clk_sys);
        rst_sys <= 1'b0;
        wait (sys_reset_request);
        @(posedge clk_sys);
        $display("tb: sys reset at line %0d", line_index);
        rst_sys <= 1'b1;
        repeat (12) @(posedge clk_sys);
        rst_sys <= 1'b0;
    end

    // Consume events, reading the event's epoch back from the ring
    // Each antenna pops an event, then reads the eight words of the epoch on
    // eight consecutive clocks and takes the data read_latency clocks later.
    logic [3:0] final_dump = '0;
    logic [3:0] consumer_idle;

    for (genvar antenna = 0; antenna < 4; antenna++) begin : consumers
        logic [130:0]      held_event;
        logic [3:0]        issued;
        logic [3:0]        received;
        logic [7:0][35:0]  words;
        logic [15:0]       in_flight;
        logic [15:0][2:0]  flight_word;
        logic [15:0][13:0] flight_index;
        logic              reading;
        logic              dumping;
        logic [13:0]       dump_index;
        logic [3:0]        satellite;
        logic [6:0]        position;
        logic [10:0]       linear;
        logic [31:0]       stall_state;
        logic              stall;
        logic              held;
        logic              ready;
        logic [4:0]        read_ram;
        logic [8:0]        read_address;

        assign satellite = held_event[3:0];
        assign position  = held_event[10:4];
        assign linear    = (satellite[0] ? 11'd640 : 11'd0) + {1'b0, position, issued[2:0]};
        assign stall     = (stall_state % 100) < 32'(stall_percent);
        assign held      = (hold_antenna == antenna) && line_index >= hold_from &&
                           (hold_until == 0 ? !trace_done : line_index < hold_until);

        assign consumer_idle[antenna]           = !reading && !event_valid[antenna];
        assign event_ready[antenna]             = ready;
        assign ring_read_ram[5*antenna +: 5]    = read_ram;
        assign ring_read_address[9*antenna +: 9] = read_address;

        always @(posedge clk_sys) begin
            stall_state <= stall_state * 1103515245 + 12345 + antenna;

            if (rst_sys) begin
                stall_state  <= 32'(antenna);
                ready        <= 1'b0;
                reading      <= 1'b0;
                in_flight    <= '0;
                issued       <= '0;
                received     <= '0;
                dumping      <= 1'b0;
                dump_index   <= '0;
                read_ram     <= '0;
                read_address <= '0;
            end else begin
                ready        <= 1'b0;
                in_flight    <= {in_flight[14:0], 1'b0};
                flight_word  <= {flight_word[14:0], issued[2:0]};
                flight_index <= {flight_index[14:0], dump_index};

                // Take the word read read_latency clocks ago
                if (in_flight[read_latency]) begin
                    if (dumping)
                        $fdisplay(log_file, "ring %0d %0d %0d %09h", antenna,
                                  flight_index[read_latency] % 18,
                                  flight_index[read_latency] / 18,
                                  ring_read_data[36*antenna +: 36]);
                    else begin
                        words[flight_word[read_latency]] <= ring_read_data[36*antenna +: 36];
                        received <= received + 4'd1;
                    end
                end

                if (final_dump[antenna] && !dumping && !reading) begin
                    dumping    <= 1'b1;
                    dump_index <= '0;
                end else if (dumping) begin
                    if (dump_index < 14'(18 * 512)) begin
                        read_ram     <= 5'(dump_index % 18);
                        read_address <= 9'(dump_index / 18);
                        in_flight[0] <= 1'b1;
                        dump_index   <= dump_index + 14'd1;
                    end
                end else if (!reading) begin
                    if (event_valid[antenna] && !ready && !stall && !held) begin
                        held_event <= event_data[131*antenna +: 131];
                        ready      <= 1'b1;
                        reading    <= 1'b1;
                        issued     <= '0;
                        received   <= '0;
                    end
                end else begin
                    if (issued < 4'd8) begin
                        read_ram     <= 5'(satellite[3:1]) * 5'd3 + 5'(linear[10:9]);
                        read_address <= linear[8:0];
                        in_flight[0] <= 1'b1;
                        issued       <= issued + 4'd1;
                    end else if (received == 4'd8) begin
                        $fdisplay(log_file, "event %0d %033h %09h %09h %09h %09h %09h %09h %09h %09h %0d",
                                  antenna, held_event, words[0], words[1], words[2], words[3],
                                  words[4], words[5], words[6], words[7], line_index);
                        reading <= 1'b0;
                    end
                end
            end
        end
    end

    // Control outputs must be known once the resets are released (four-state simulators)
    always @(posedge clk_corr)
        if (!rst_corr && ($isunknown(drain_turn) || $isunknown(drain_valid) ||
                          $isunknown(ring_write_enable) || $isunknown(event_push) ||
                          $isunknown({dump_overrun, dump_fifo_overflow, event_overflow})))
            $fatal(1, "unknown control output on the corr side at line %0d", line_index);

    always @(posedge clk_sys)
        if (!rst_sys && $isunknown(event_valid))
            $fatal(1, "unknown event_valid at line %0d", line_index);

    // Give up on a run that stops making progress
    integer idle_clocks = 0;
    integer last_line = 0;

    always @(posedge clk_corr) begin
        idle_clocks = (line_index == last_line) ? idle_clocks + 1 : 0;
        last_line = line_index;
        if (idle_clocks > settle_clocks + 200000)
            $fatal(1, "no progress at line %0d", line_index);
    end

    // Finish: let the drains settle, read every ring word, report the faults
    initial begin
        wait (trace_done);
        repeat (settle_clocks) @(posedge clk_corr);
        wait (&consumer_idle);
        repeat (100) @(posedge clk_sys);
        wait (&consumer_idle);
        $display("tb: reading the rings back");
        @(posedge clk_sys);
        final_dump <= 4'hF;
        repeat (18 * 512 + 40) @(posedge clk_sys);
        $fdisplay(log_file, "fault %0d %0d %04b", dump_overrun, dump_fifo_overflow, event_overflow);
        $fdisplay(log_file, "done %0d", line_index);
        $fclose(log_file);
        $display("tb: done after %0d samples", line_index);
        $finish;
    end

endmodule
