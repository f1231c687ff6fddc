// Front-end statistics and PPS testbench

`timescale 1ns / 1ps

module corr_units_tb;

    localparam real CORR_PERIOD = 1000.0 / 81.84;
    localparam int  SAMPLES     = 4096;

    localparam logic [15:0] STATS_INTERVAL   = 16'h0020;
    localparam logic [15:0] BLANK_CONTROL    = 16'h0010;
    localparam logic [15:0] STATS_BLOCK      = 16'h0100;
    localparam logic [15:0] PPS_IN_STATUS    = 16'h0040;
    localparam logic [15:0] PPS_IN_LOW       = 16'h0044;
    localparam logic [15:0] PPS_IN_HIGH      = 16'h0048;
    localparam logic [15:0] PPS_IN_WINDOW    = 16'h004C;
    localparam logic [15:0] PPS_OUT_CONTROL  = 16'h0050;
    localparam logic [15:0] PPS_OUT_START    = 16'h0054;
    localparam logic [15:0] PPS_OUT_PERIOD   = 16'h005C;
    localparam logic [15:0] PPS_OUT_WIDTH    = 16'h0060;
    localparam logic [15:0] PPS_OUT_NEXT     = 16'h0064;

    localparam logic [2:0] STATUS_OK          = 3'd0;
    localparam logic [2:0] STATUS_REFUSED     = 3'd5;
    localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd6;

    // Tally
    int    passed = 0;
    int    failed = 0;
    string spoil;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s", what);
        end
    endtask

    // Corr clock
    logic clk_corr = 1'b0;
    logic rst_corr = 1'b1;

    always #(CORR_PERIOD / 2.0) clk_corr = ~clk_corr;

    // ------------------------------------------------------------------
    // Sample stream, with the timing of the sample capture
    // ------------------------------------------------------------------

    // First sample count of every stream start, from +count_start
    logic [47:0] count_start = '0;
    bit          count_preset = 1'b0;

    logic [15:0] words [SAMPLES];
    logic        stream_go = 1'b0;
    logic        started;
    int          fetched;
    logic [2:0]  sample_phase;
    logic        sample_running;
    logic [47:0] sample_count;
    logic [15:0] fetched_word;
    logic [15:0] sample_word;

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            started        <= 1'b0;
            fetched        <= 0;
            sample_phase   <= 3'd0;
            sample_running <= 1'b0;
            sample_count   <= '0;
            fetched_word   <= '0;
            sample_word    <= '0;
        end else if (!started) begin
            if (stream_go) begin
                started      <= 1'b1;
                fetched_word <= words[0];
                fetched      <= 1;
                sample_phase <= 3'd1;
            end
        end else begin
            sample_phase <= sample_phase == 3'd4 ? 3'd0 : sample_phase + 3'd1;
            if (sample_phase == 3'd0) begin
                fetched_word <= words[fetched % SAMPLES];
                fetched      <= fetched + 1;
            end
            if (sample_phase == 3'd4) begin
                sample_word    <= fetched_word;
                sample_count   <= sample_running ? sample_count + 48'd1 : count_start;
                sample_running <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Units under test, with the blanker and the register slave
    // ------------------------------------------------------------------

    logic        bus_valid = 1'b0;
    logic        bus_write = 1'b0;
    logic [15:0] bus_address = '0;
    logic [31:0] bus_write_data = '0;
    logic        bus_ready;
    logic [31:0] bus_read_data;
    logic [2:0]  bus_status;

    logic [3:0]  blank_force;
    logic [3:0]  blank_pulse;
    logic [19:0] blank_threshold;
    logic [3:0]  sample_blank;
    logic [23:0] stats_interval;
    logic [1:0]  stats_antenna;
    logic [3:0]  stats_word;
    logic [31:0] stats_read_data;
    logic        pps_in = 1'b1;
    logic        pps_out;
    logic        pps_stamp;
    logic [31:0] pps_in_window;
    logic        pps_stamp_held;
    logic        pps_pulse_missing;
    logic [15:0] pps_edge_count;
    logic [47:0] pps_stamp_count;
    logic [2:0]  pps_stamp_phase;
    logic        pps_out_enable;
    logic [47:0] pps_out_start;
    logic        pps_out_start_written;
    logic [31:0] pps_out_period;
    logic [31:0] pps_out_width;
    logic [47:0] pps_next_count;
    logic        pps_out_stop;
    logic        capture_valid;
    logic [15:0] capture_sample;
    logic        capture_first;
    logic        capture_pps;
    logic        capture_blank;

    /* verilator lint_off PINCONNECTEMPTY */
    corr_registers #(
        .CHECK_CODE_RATE        (1'b0),
        .MINIMUM_STATS_INTERVAL (16)
    ) registers (
        .clk_corr              (clk_corr),
        .rst_corr              (rst_corr),
        .corr_bus_valid        (bus_valid),
        .corr_bus_write        (bus_write),
        .corr_bus_address      (bus_address),
        .corr_bus_write_data   (bus_write_data),
        .corr_bus_ready        (bus_ready),
        .corr_bus_read_data    (bus_read_data),
        .corr_bus_status       (bus_status),
        .sample_count          (sample_count),
        .sample_running        (sample_running),
        .blank_force           (blank_force),
        .blank_pulse           (blank_pulse),
        .blank_threshold       (blank_threshold),
        .stats_interval        (stats_interval),
        .stats_antenna         (stats_antenna),
        .stats_word            (stats_word),
        .stats_read_data       (stats_read_data),
        .pps_in_window         (pps_in_window),
        .pps_stamp_held        (pps_stamp_held),
        .pps_pulse_missing     (pps_pulse_missing),
        .pps_edge_count        (pps_edge_count),
        .pps_stamp_count       (pps_stamp_count),
        .pps_stamp_phase       (pps_stamp_phase),
        .pps_out_enable        (pps_out_enable),
        .pps_out_start         (pps_out_start),
        .pps_out_start_written (pps_out_start_written),
        .pps_out_period        (pps_out_period),
        .pps_out_width         (pps_out_width),
        .pps_next_count        (pps_next_count),
        .pps_out_stop          (pps_out_stop),
        .committed_set         (),
        .command_valid         (),
        .command_slot          (),
        .command_code          (),
        .command_in_time       (),
        .command_taken         (1'b0),
        .slot_pending          (12'd0),
        .status_request        (),
        .status_slot           (),
        .status_ready          (1'b0),
        .status_set            (16'd0),
        .status_ack_epoch      (23'd0),
        .status_ack_segment    (16'd0),
        .status_epoch_count    (23'd0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    blanking blank (
        .clk_corr        (clk_corr),
        .rst_corr        (rst_corr),
        .sample_phase    (sample_phase),
        .sample_running  (sample_running),
        .fetched_word    (fetched_word),
        .blank_force     (blank_force),
        .blank_pulse     (blank_pulse),
        .blank_threshold (blank_threshold),
        .sample_blank    (sample_blank)
    );

    fe_statistics statistics (
        .clk_corr        (clk_corr),
        .rst_corr        (rst_corr),
        .sample_phase    (sample_phase),
        .sample_running  (sample_running),
        .fetched_word    (fetched_word),
        .sample_word     (sample_word),
        .sample_blank    (sample_blank),
        .blank_pulse     (blank_pulse),
        .blank_threshold (blank_threshold),
        .stats_interval  (stats_interval),
        .read_antenna    (stats_antenna),
        .read_word       (stats_word),
        .read_data       (stats_read_data),
        .pps_stamp       (pps_stamp),
        .capture_valid   (capture_valid),
        .capture_sample  (capture_sample),
        .capture_first   (capture_first),
        .capture_pps     (capture_pps),
        .capture_blank   (capture_blank)
    );

    pps_unit pps (
        .clk_corr          (clk_corr),
        .rst_corr          (rst_corr),
        .sample_phase      (sample_phase),
        .sample_count      (sample_count),
        .sample_running    (sample_running),
        .pps_in            (pps_in),
        .pps_out           (pps_out),
        .in_window         (pps_in_window),
        .stamp             (pps_stamp),
        .stamp_held        (pps_stamp_held),
        .pulse_missing     (pps_pulse_missing),
        .edge_count        (pps_edge_count),
        .stamp_count       (pps_stamp_count),
        .stamp_phase       (pps_stamp_phase),
        .out_enable        (pps_out_enable),
        .out_start         (pps_out_start),
        .out_start_written (pps_out_start_written),
        .out_period        (pps_out_period),
        .out_width         (pps_out_width),
        .next_count        (pps_next_count),
        .out_stop          (pps_out_stop)
    );

    // ------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------

    logic [31:0] read_value;
    logic [2:0]  access_status;

    task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
        @(posedge clk_corr);
        bus_write      <= write;
        bus_address    <= address;
        bus_write_data <= data;
        bus_valid      <= 1'b1;
        do @(posedge clk_corr); while (!bus_ready);
        read_value    = bus_read_data;
        access_status = bus_status;
        bus_valid <= 1'b0;
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                  input logic [2:0] expected, input string what);
        access(1'b1, address, data);
        check(access_status == expected, $sformatf("%s: write of %h to %h gave status %0d, expected %0d",
                                                   what, data, address, access_status, expected));
    endtask

    task automatic read_register(input logic [15:0] address);
        access(1'b0, address, 32'd0);
        check(access_status == STATUS_OK, $sformatf("read of %h gave status %0d", address, access_status));
    endtask

    task automatic wait_samples(input int count);
        repeat (5 * count) @(posedge clk_corr);
    endtask

    // Current sample count just after a clock edge
    function automatic longint now_count();
        return longint'(sample_count);
    endfunction

    // Place of a sample count in the stream since its start
    function automatic int stream_index(input longint count);
        logic [47:0] since_start;
        since_start = 48'(count) - count_start;
        return int'(since_start % 48'(SAMPLES));
    endfunction

    // ------------------------------------------------------------------
    // Reference statistics
    // ------------------------------------------------------------------

    localparam logic [3:0] FORCE     = 4'b0110;
    localparam logic [3:0] PULSE     = 4'b0011;
    localparam int         THRESHOLD = 20;

    bit pulse_decision [4][SAMPLES];
    bit pulse_begins   [4][SAMPLES];

    // Mix an index into a pseudo-random word
    function automatic logic [31:0] mix(input logic [31:0] value);
        logic [31:0] x;
        x = value * 32'h9E3779B1 + 32'h7F4A7C15;
        x = x ^ (x >> 15);
        x = x * 32'h85EBCA6B;
        return x ^ (x >> 13);
    endfunction

    // Build the words with bursts of large magnitudes
    task automatic make_words();
        logic [15:0] word;
        logic [31:0] draw;
        int          magnitudes;
        int          pulses;

        pulses = 0;

        for (int n = 0; n < SAMPLES; n++) begin
            draw = mix(32'(n));
            word = draw[15:0];
            draw = mix(32'(n) + 32'h10000);
            // Keep magnitudes mostly small outside the bursts
            for (int a = 0; a < 4; a++) begin
                if (draw[8*a +: 8] < 8'd150) begin
                    word[4*a+2] = 1'b0;
                    word[4*a]   = 1'b0;
                end
            end
            if ((n % 160) >= 40 && (n % 160) < 40 + 8 + (n / 160) % 12) begin
                for (int a = 0; a < 4; a++) begin
                    word[4*a+2] = 1'b1;
                    word[4*a]   = 1'b1;
                end
            end
            words[n] = word;
        end

        // Pulse decisions of the spec, window of 16 samples from the stream start
        for (int a = 0; a < 4; a++) begin
            for (int n = 0; n < SAMPLES; n++) begin
                magnitudes = 0;
                for (int k = (n >= 15 ? n - 15 : 0); k <= n; k++)
                    magnitudes += words[k][4*a+2] + words[k][4*a];
                pulse_decision[a][n] = PULSE[a] && magnitudes > THRESHOLD;
                pulse_begins[a][n]   = pulse_decision[a][n] && !(n > 0 && pulse_decision[a][n-1]);
                pulses              += int'(pulse_begins[a][n] && n < 480);
            end
        end
        $display("units: %0d blanking pulses begin in the counted intervals", pulses);
    endtask

    // Expected count of one word of an antenna's block over samples first to last - 1
    function automatic int expected_count(input int a, input int word, input int first, input int last);
        int         total;
        logic [1:0] i_code;
        logic [1:0] q_code;

        total = 0;
        for (int n = first; n < last; n++) begin
            i_code = words[n][4*a+3 -: 2];
            q_code = words[n][4*a+1 -: 2];
            if (word < 4)
                total += int'(i_code == 2'(word));
            else if (word < 8)
                total += int'(q_code == 2'(word - 4));
            else if (word == 8)
                total += int'(FORCE[a] || pulse_decision[a][n]);
            else
                total += int'(pulse_begins[a][n]);
        end
        return total;
    endfunction

    // Read every block and compare it with the interval first to last - 1
    task automatic check_blocks(input int number, input int first, input int last);
        int          spoiled;
        int          expected;
        logic [31:0] block [12];

        spoiled = spoil == "count" ? 1 : 0;
        for (int a = 0; a < 4; a++) begin
            for (int w = 0; w < 12; w++) begin
                read_register(STATS_BLOCK + 16'(64 * a + 4 * w));
                block[w] = read_value;
            end
            check(block[0] == 32'(number) && block[11] == 32'(number),
                  $sformatf("interval %0d antenna %0d: numbers %0d and %0d", number, a, block[0], block[11]));
            for (int w = 0; w < 10; w++) begin
                expected = expected_count(a, w, first, last) + spoiled;
                check(block[w + 1] == 32'(expected),
                      $sformatf("interval %0d antenna %0d word %0d: read %0d, expected %0d", number, a, w,
                                block[w + 1], expected));
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Capture stream monitor
    // ------------------------------------------------------------------

    int  captured = 0;
    int  capture_errors = 0;
    bit  stamped [SAMPLES];

    int  capture_index;

    always @(posedge clk_corr) begin
        if (!rst_corr && capture_valid) begin
            capture_index = captured + (spoil == "capture" ? 1 : 0);
            if (sample_phase != 3'd1 || capture_sample != words[capture_index % SAMPLES] ||
                    capture_first != (capture_index == 0) || capture_pps != stamped[capture_index % SAMPLES] ||
                    capture_blank != (pulse_begins[0][capture_index % SAMPLES] ||
                                      pulse_begins[1][capture_index % SAMPLES] ||
                                      pulse_begins[2][capture_index % SAMPLES] ||
                                      pulse_begins[3][capture_index % SAMPLES]) ||
                    sample_count != count_start + 48'(capture_index + 1)) begin
                capture_errors++;
                if (capture_errors < 5)
                    $display("capture: sample %0d phase %0d word %h first %b pps %b blank %b", capture_index,
                             sample_phase,
                             capture_sample, capture_first, capture_pps, capture_blank);
            end
            captured++;
        end
    end

    // ------------------------------------------------------------------
    // PPS output monitor
    // ------------------------------------------------------------------

    logic   pps_out_seen = 1'b0;
    longint rises [$];
    longint falls [$];
    int     edge_phase_errors = 0;

    always @(posedge clk_corr) begin
        #1;
        if (pps_out != pps_out_seen) begin
            // A disable drops the output at once, in any phase
            if (sample_phase != 3'd1 && pps_out_enable)
                edge_phase_errors++;
            if (pps_out)
                rises.push_back(now_count());
            else
                falls.push_back(now_count());
        end
        pps_out_seen = pps_out;
    end

    // Raise pps_in between clock edges and return the stamp the second flop gives
    task automatic pps_edge(output longint count, output int phase);
        @(posedge clk_corr);
        #3 pps_in = 1'b1;
        @(posedge clk_corr);
        @(posedge clk_corr);
        #1;
        count = now_count();
        phase = int'(sample_phase);
        if (sample_running)
            stamped[stream_index(count)] = 1'b1;
        repeat (20) @(posedge clk_corr);
        pps_in = 1'b0;
    endtask

    // Write both halves of the start, the high half last
    task automatic set_start(input longint start);
        write_register(PPS_OUT_START, 32'(start), STATUS_OK, "start low half");
        write_register(PPS_OUT_START + 16'd4, 32'(start >> 32), STATUS_OK, "start high half");
    endtask

    // ------------------------------------------------------------------
    // Counts across a carry into bit 32 or the wrap of all 48 bits
    // ------------------------------------------------------------------

    localparam logic [47:0] HALF_RANGE = 48'h8000_0000_0000;

    logic [47:0] boundary;

    // Signed distance of a count from the boundary, modulo 2^48
    function automatic longint offset(input logic [47:0] count);
        logic [47:0] distance;
        distance = count - boundary;
        return longint'($signed(distance));
    endfunction

    // List the pulse edges seen, as distances from the boundary
    function automatic string edge_list(input bit rising);
        string text;
        text = "";
        if (rising)
            for (int k = 0; k < rises.size(); k++)
                text = {text, $sformatf(" %0d", offset(48'(rises[k])))};
        else
            for (int k = 0; k < falls.size(); k++)
                text = {text, $sformatf(" %0d", offset(48'(falls[k])))};
        return text;
    endfunction

    // Read both halves of a 48-bit count, the low half first
    task automatic read_count(input logic [15:0] address, output logic [31:0] low, output logic [31:0] high);
        read_register(address);
        low = read_value;
        read_register(address + 16'd4);
        high = read_value;
    endtask

    task automatic boundary_cases();
        logic [47:0] lead;
        logic [47:0] start;
        logic [47:0] expected;
        logic [31:0] low;
        logic [31:0] high;
        logic [2:0]  taken;
        logic [2:0]  refused;
        longint      stamp_count;
        int          stamp_phase;
        logic [47:0] first_stamp;
        logic [2:0]  first_phase;
        int          skew;
        bit          live_high;
        string       expected_rises;
        string       expected_falls;

        // Spoil the expected counts and statuses, or expect the live high halves instead of the latched
        skew      = spoil == "wrap" ? 1 : 0;
        taken     = spoil == "wrap" ? STATUS_REFUSED : STATUS_OK;
        refused   = spoil == "wrap" ? STATUS_OK : STATUS_REFUSED;
        live_high = spoil == "latch";

        boundary = {count_start[47:32] + 16'd1, 32'd0};
        lead     = boundary - count_start;
        if (boundary == '0)
            $display("units: PPS across the 2^48 wrap, stream from count %0d", count_start);
        else
            $display("units: PPS across the carry into count %0d, stream from count %0d", boundary, count_start);
        check(lead >= 48'd1000 && lead <= 48'd20_000,
              $sformatf("count start %0d lies %0d samples before the boundary, not 1,000 to 20,000", count_start,
                        lead));

        // Restart the stream at the preset count with the blanking of the first run
        captured       = 0;
        capture_errors = 0;
        for (int n = 0; n < SAMPLES; n++)
            stamped[n] = 1'b0;
        for (int a = 0; a < 4; a++)
            write_register(BLANK_CONTROL + 16'(4 * a), {19'd0, 5'(THRESHOLD), 6'd0, PULSE[a], FORCE[a]},
                           STATUS_OK, "blanking");
        write_register(PPS_OUT_PERIOD, 32'd25, STATUS_OK, "period of 25");
        write_register(PPS_OUT_WIDTH, 32'd5, STATUS_OK, "width of 5");
        stream_go = 1'b1;
        wait (sample_running);

        // Judge an enable by half the count range
        $display("units: half-range rule of the enable and of a committed start");
        start = sample_count + HALF_RANGE + 48'd100;
        set_start(start);
        write_register(PPS_OUT_CONTROL, 32'd1, refused, "enable with a start 2^47 + 100 ahead");
        start = sample_count + HALF_RANGE - 48'd100;
        set_start(start);
        write_register(PPS_OUT_CONTROL, 32'd1, taken, "enable with a start 2^47 - 100 ahead");
        read_count(PPS_OUT_NEXT, low, high);
        expected = start + 48'(skew);
        check(low == expected[31:0] && high == {16'd0, expected[47:32]},
              $sformatf("next count %h_%h after an enable 2^47 - 100 ahead, expected %h", high[15:0], low,
                        expected));
        write_register(PPS_OUT_CONTROL, 32'd0, STATUS_OK, "disable");

        // Take a committed start 2^47 - 1 ahead of the pulse due
        start = sample_count + 48'd30;
        set_start(start);
        write_register(PPS_OUT_CONTROL, 32'd1, STATUS_OK, "enable");
        expected = start + HALF_RANGE - 48'd1;
        set_start(expected);
        wait (sample_count == start + 48'd10);
        read_register(PPS_OUT_CONTROL);
        check(read_value == (spoil == "wrap" ? 32'd2 : 32'd1),
              $sformatf("PPS_OUT_CONTROL %h after a start 2^47 - 1 ahead of the pulse due", read_value));
        read_count(PPS_OUT_NEXT, low, high);
        expected = expected + 48'(skew);
        check(low == expected[31:0] && high == {16'd0, expected[47:32]},
              $sformatf("next count %h_%h after a start 2^47 - 1 ahead, expected %h", high[15:0], low, expected));
        write_register(PPS_OUT_CONTROL, 32'd0, STATUS_OK, "disable");

        // Stop at a committed start exactly 2^47 ahead of the pulse due
        start = sample_count + 48'd30;
        set_start(start);
        write_register(PPS_OUT_CONTROL, 32'd1, STATUS_OK, "enable");
        expected = start + HALF_RANGE;
        set_start(expected);
        wait (sample_count == start + 48'd10);
        read_register(PPS_OUT_CONTROL);
        check(read_value == (spoil == "wrap" ? 32'd1 : 32'd2),
              $sformatf("PPS_OUT_CONTROL %h after a start 2^47 ahead of the pulse due", read_value));

        // Take an enable whose start lies just across the boundary
        $display("units: PPS output across the boundary");
        wait (sample_count == boundary - 48'd400);
        start = boundary + 48'd20;
        set_start(start);
        write_register(PPS_OUT_CONTROL, 32'd1, taken, "enable with a start just across the boundary");
        read_count(PPS_OUT_NEXT, low, high);
        expected = start + 48'(skew);
        check(low == expected[31:0] && high == {16'd0, expected[47:32]},
              $sformatf("next count %h_%h after an enable across the boundary, expected %h", high[15:0], low,
                        expected));
        write_register(PPS_OUT_CONTROL, 32'd0, STATUS_OK, "disable");

        // Run pulses from 100 samples before the boundary
        wait (sample_count == boundary - 48'd300);
        rises.delete();
        falls.delete();
        start = boundary - 48'd100;
        set_start(start);
        write_register(PPS_OUT_CONTROL, 32'd1, STATUS_OK, "enable before the boundary");

        // Stamp an edge before the boundary and read the low half of its count
        wait (sample_count == boundary - 48'd150);
        pps_edge(stamp_count, stamp_phase);
        first_stamp = 48'(stamp_count);
        first_phase = 3'(stamp_phase);
        read_register(PPS_IN_LOW);
        expected = first_stamp + 48'(skew);
        check(read_value == expected[31:0],
              $sformatf("stamp count low half %h before the boundary, expected %h", read_value, expected[31:0]));

        // Read the low half of the next count before it crosses the boundary and the high half after
        wait (sample_count == boundary - 48'd30);
        read_register(PPS_OUT_NEXT);
        expected = boundary - 48'd25 + 48'(skew);
        check(read_value == expected[31:0],
              $sformatf("next count low half %h before the boundary, expected %h", read_value, expected[31:0]));
        wait (sample_count == boundary - 48'd20);
        read_register(PPS_OUT_NEXT + 16'd4);
        expected = live_high ? boundary : boundary - 48'd25;
        check(read_value == {16'd0, expected[47:32]},
              $sformatf("next count high half %h after the boundary, expected %h", read_value,
                        expected[47:32]));
        read_count(PPS_OUT_NEXT, low, high);
        expected = boundary + 48'(skew);
        check(low == expected[31:0] && high == {16'd0, expected[47:32]},
              $sformatf("next count %h_%h at the boundary, expected %h", high[15:0], low, expected));

        // Commit a start just behind the boundary, so the output stops after the pulse due
        wait (sample_count == boundary + 48'd5);
        start = boundary - 48'd10;
        set_start(start);

        // Stamp an edge after the boundary, then read the high half latched before it
        wait (sample_count == boundary + 48'd40);
        pps_edge(stamp_count, stamp_phase);
        repeat (4) @(posedge clk_corr);
        read_register(PPS_IN_HIGH);
        expected = live_high ? 48'(stamp_count) : first_stamp;
        check(read_value == {13'd0, live_high ? 3'(stamp_phase) : first_phase, expected[47:32]},
              $sformatf("stamp high word %h after an edge across the boundary, expected %h", read_value,
                        {13'd0, live_high ? 3'(stamp_phase) : first_phase, expected[47:32]}));
        read_count(PPS_IN_LOW, low, high);
        expected = 48'(stamp_count) + 48'(skew);
        check(offset(48'(stamp_count)) > 0 && low == expected[31:0] &&
              high == {13'd0, 3'(stamp_phase), boundary[47:32] + 16'(skew)},
              $sformatf("stamp %h_%h phase %0d across the boundary, expected %h phase %0d", high[15:0], low,
                        high[18:16], expected, stamp_phase));

        // Check the pulses and the stop
        wait (sample_count == boundary + 48'd80);
        expected_rises = "";
        expected_falls = "";
        for (int k = 0; k < 6; k++) begin
            expected_rises = {expected_rises, $sformatf(" %0d", -100 + 25 * k + skew)};
            expected_falls = {expected_falls, $sformatf(" %0d", -95 + 25 * k + skew)};
        end
        check(edge_list(1'b1) == expected_rises,
              $sformatf("pulses rise at%s from the boundary, expected%s", edge_list(1'b1), expected_rises));
        check(edge_list(1'b0) == expected_falls,
              $sformatf("pulses fall at%s from the boundary, expected%s", edge_list(1'b0), expected_falls));
        read_register(PPS_OUT_CONTROL);
        check(read_value == (spoil == "wrap" ? 32'd1 : 32'd2),
              $sformatf("PPS_OUT_CONTROL %h after a start behind the boundary", read_value));

        // Refuse an enable whose start lies just behind the boundary
        write_register(PPS_OUT_CONTROL, 32'd1, refused, "enable with a start just behind the boundary");
        read_register(PPS_OUT_CONTROL);
        check(read_value == (spoil == "wrap" ? 32'd1 : 32'd2),
              $sformatf("PPS_OUT_CONTROL %h after an enable behind the boundary", read_value));

        check(edge_phase_errors == 0, $sformatf("%0d pps_out edges outside phase 1", edge_phase_errors));
        $display("units: %0d samples in the capture stream across the boundary", captured);
        check(captured > int'(lead) && capture_errors == 0,
              $sformatf("capture stream across the boundary: %0d samples, %0d wrong", captured, capture_errors));
    endtask

    // ------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------

    initial begin
        longint stamp_count;
        int     stamp_phase;
        longint start;
        longint next;
        int     stamp_total;

        if (!$value$plusargs("spoil=%s", spoil))
            spoil = "";
        count_preset = $value$plusargs("count_start=%d", count_start);
        make_words();

        // Release the reset with pps_in already high
        #100;
        @(posedge clk_corr);
        rst_corr <= 1'b0;
        repeat (20) @(posedge clk_corr);

        $display("units: registers before the stream starts");
        read_register(STATS_INTERVAL);
        check(read_value == 32'd16_368_000, $sformatf("STATS_INTERVAL reset value %0d", read_value));
        read_register(PPS_IN_WINDOW);
        check(read_value == 32'h00FA0170, $sformatf("PPS_IN_WINDOW reset value %h", read_value));
        read_register(PPS_IN_STATUS);
        check(read_value == 32'd0, $sformatf("PPS_IN_STATUS %h with pps_in high at the reset end", read_value));
        write_register(STATS_INTERVAL, 32'd15, STATUS_REFUSED, "interval below 16");
        write_register(STATS_INTERVAL, 32'hFF00_0064, STATUS_OK, "interval of 100");
        read_register(STATS_INTERVAL);
        check(read_value == 32'd100, $sformatf("STATS_INTERVAL reads %0d after a write of 100", read_value));
        write_register(STATS_BLOCK + 16'h0004, 32'd1, STATUS_REFUSED, "statistics write");
        access(1'b0, STATS_BLOCK + 16'h0030, 32'd0);
        check(access_status == STATUS_BAD_ADDRESS, "statistics offset 0x30 is not bad address");
        access(1'b0, 16'h006C, 32'd0);
        check(access_status == STATUS_BAD_ADDRESS, "PPS offset 0x6C is not bad address");
        for (int a = 0; a < 4; a++)
            write_register(BLANK_CONTROL + 16'(4 * a), {19'd0, 5'(THRESHOLD), 6'd0, PULSE[a], FORCE[a]},
                           STATUS_OK, "blanking");

        // An edge before the stream runs is ignored
        pps_in = 1'b0;
        repeat (10) @(posedge clk_corr);
        pps_edge(stamp_count, stamp_phase);
        repeat (5) @(posedge clk_corr);
        read_register(PPS_IN_STATUS);
        check(read_value == 32'd0, $sformatf("PPS_IN_STATUS %h after an edge before the stream", read_value));

        // Start the stream
        $display("units: statistics over intervals of 100, then 60 samples");
        stream_go = 1'b1;
        for (int number = 1; number <= 6; number++) begin
            int first;
            int last;
            first = number <= 3 ? 100 * (number - 1) : 300 + 60 * (number - 4);
            last  = number <= 3 ? first + 100 : first + 60;
            wait (statistics.interval_number == 16'(number));
            if (number == 2)
                write_register(STATS_INTERVAL, 32'd60, STATUS_OK, "interval of 60");
            check_blocks(number, first, last);
        end

        $display("units: PPS input");
        pps_edge(stamp_count, stamp_phase);
        repeat (4) @(posedge clk_corr);
        read_register(PPS_IN_STATUS);
        check(read_value == {16'd1, 16'd1}, $sformatf("PPS_IN_STATUS %h after the first edge", read_value));
        read_register(PPS_IN_LOW);
        check(read_value == 32'(stamp_count) + (spoil == "stamp" ? 32'd1 : 32'd0),
              $sformatf("stamp count %0d, expected %0d", read_value, stamp_count));
        read_register(PPS_IN_HIGH);
        check(read_value == {13'd0, 3'(stamp_phase), 16'(stamp_count >> 32)},
              $sformatf("stamp high word %h, expected phase %0d", read_value, stamp_phase));

        write_register(PPS_IN_WINDOW, 32'd30, STATUS_OK, "window");
        wait_samples(20);
        pps_edge(stamp_count, stamp_phase);
        wait (sample_count == 48'(stamp_count + 28));
        read_register(PPS_IN_STATUS);
        check(read_value == {16'd2, 16'd1}, $sformatf("PPS_IN_STATUS %h 25 samples after an edge", read_value));
        wait (sample_count == 48'(stamp_count + 34));
        read_register(PPS_IN_STATUS);
        check(read_value == {16'd2, 16'd3}, $sformatf("PPS_IN_STATUS %h 35 samples after an edge", read_value));
        pps_edge(stamp_count, stamp_phase);
        repeat (4) @(posedge clk_corr);
        read_register(PPS_IN_STATUS);
        check(read_value == {16'd3, 16'd1}, $sformatf("PPS_IN_STATUS %h after the next edge", read_value));

        $display("units: PPS output");
        write_register(PPS_OUT_PERIOD, 32'd1, STATUS_REFUSED, "period of 1");
        write_register(PPS_OUT_WIDTH, 32'd0, STATUS_REFUSED, "width of 0");
        write_register(PPS_OUT_NEXT, 32'd1, STATUS_REFUSED, "next count write");
        write_register(PPS_OUT_PERIOD, 32'd20, STATUS_OK, "period of 20");
        start = now_count() + 40;
        set_start(start);
        write_register(PPS_OUT_CONTROL, 32'd1, STATUS_REFUSED, "enable with the width above the period");
        write_register(PPS_OUT_WIDTH, 32'd5, STATUS_OK, "width of 5");
        set_start(now_count());
        write_register(PPS_OUT_CONTROL, 32'd1, STATUS_REFUSED, "enable with a start not ahead");
        set_start(start);
        rises.delete();
        falls.delete();
        write_register(PPS_OUT_CONTROL, 32'd1, STATUS_OK, "enable");
        wait (sample_count == 48'(start + 42));
        read_register(PPS_OUT_NEXT);
        read_register(PPS_OUT_NEXT + 16'd4);
        check(read_value == 32'(start >> 32), $sformatf("next count high word %h", read_value));
        read_register(PPS_OUT_NEXT);
        check(read_value == 32'(start + 60 + (spoil == "next" ? 1 : 0)),
              $sformatf("next count %0d, expected %0d", read_value, start + 60));
        wait (sample_count == 48'(start + 50));
        check(rises.size() == 3 && falls.size() == 3, $sformatf("%0d rises and %0d falls", rises.size(),
                                                                falls.size()));
        for (int k = 0; k < 3 && k < rises.size() && k < falls.size(); k++)
            check(rises[k] == start + 20 * k && falls[k] == start + 20 * k + 5,
                  $sformatf("pulse %0d from %0d to %0d, expected from %0d", k, rises[k], falls[k],
                            start + 20 * k));

        // A low half alone commits nothing, and a committed start applies after the pulse already due
        rises.delete();
        next = longint'(pps_next_count);
        write_register(PPS_OUT_START, 32'(next + 7), STATUS_OK, "start low half alone");
        wait (sample_count == 48'(next + 1));
        set_start(next + 47);
        wait (sample_count == 48'(next + 50));
        check(rises.size() == 3 && rises[0] == next && rises[1] == next + 20 && rises[2] == next + 47,
              $sformatf("after a start commit, %0d pulses from %0d, expected %0d, %0d and %0d", rises.size(),
                        rises.size() > 0 ? rises[0] : -1, next, next + 20, next + 47));

        // A committed start that is behind at the next pulse stops the output after that pulse
        wait (pps_out == 1'b0);
        repeat (2) @(posedge clk_corr);
        rises.delete();
        falls.delete();
        next = longint'(pps_next_count);
        set_start(next - 100);
        wait (sample_count == 48'(next + 30));
        check(rises.size() == 1 && falls.size() == 1 && rises[0] == next && falls[0] == next + 5,
              $sformatf("stop: %0d rises and %0d falls, first at %0d, expected one pulse at %0d", rises.size(),
                        falls.size(), rises.size() > 0 ? rises[0] : -1, next));
        read_register(PPS_OUT_CONTROL);
        check(read_value == 32'd2, $sformatf("PPS_OUT_CONTROL %h after a stop", read_value));

        // An enable one sample before the start, landing in every phase
        for (int phase = 0; phase < 5; phase++) begin
            start = now_count() + 20;
            set_start(start);
            rises.delete();
            wait (sample_count == 48'(start - 2) && sample_phase == 3'(phase));
            access(1'b1, PPS_OUT_CONTROL, 32'd1);
            check(access_status == STATUS_OK, $sformatf("enable in phase %0d refused", phase));
            wait (sample_count == 48'(start + 2));
            check(rises.size() == 1 && rises[0] == start,
                  $sformatf("enable before phase %0d: %0d pulses from %0d, expected %0d", phase, rises.size(),
                            rises.size() > 0 ? rises[0] : -1, start));
            read_register(PPS_OUT_CONTROL);
            check(read_value == 32'd1, $sformatf("PPS_OUT_CONTROL %h after an enable", read_value));
            write_register(PPS_OUT_CONTROL, 32'd0, STATUS_OK, "disable");
        end
        wait_samples(8);
        check(pps_out == 1'b0, "pps_out high after the disable");
        check(edge_phase_errors == 0, $sformatf("%0d pps_out edges outside phase 1", edge_phase_errors));

        // A period written while enabled applies after the pulse already due
        start = now_count() + 30;
        set_start(start);
        write_register(PPS_OUT_CONTROL, 32'd1, STATUS_OK, "enable");
        write_register(PPS_OUT_PERIOD, 32'd13, STATUS_OK, "period while enabled");
        rises.delete();
        wait (sample_count == 48'(start + 60));
        check(rises.size() >= 3 && rises[0] == start && rises[1] == start + 13 && rises[2] == start + 26,
              $sformatf("after a period write, pulses at %0d, %0d, %0d", rises.size() > 0 ? rises[0] : -1,
                        rises.size() > 1 ? rises[1] : -1, rises.size() > 2 ? rises[2] : -1));
        // Refuse a width or period write that would keep the output high while it runs
        write_register(PPS_OUT_WIDTH, 32'd13, spoil == "width" ? STATUS_OK : STATUS_REFUSED,
                       "width equal to the period while enabled");
        write_register(PPS_OUT_WIDTH, 32'hFFFF_FFFF, STATUS_REFUSED, "width above the period while enabled");
        write_register(PPS_OUT_PERIOD, 32'd5, STATUS_REFUSED, "period equal to the width while enabled");
        write_register(PPS_OUT_PERIOD, 32'd3, STATUS_REFUSED, "period below the width while enabled");
        read_register(PPS_OUT_WIDTH);
        check(read_value == 32'd5, $sformatf("PPS_OUT_WIDTH reads %0d after the refused writes", read_value));
        read_register(PPS_OUT_PERIOD);
        check(read_value == 32'd13, $sformatf("PPS_OUT_PERIOD reads %0d after the refused writes", read_value));

        // Take a width one below the period, and see the output fall before every pulse
        write_register(PPS_OUT_WIDTH, 32'd12, STATUS_OK, "width one below the period while enabled");
        write_register(PPS_OUT_PERIOD, 32'd13, STATUS_OK, "period one above the width while enabled");
        wait_samples(30);
        rises.delete();
        falls.delete();
        wait_samples(60);
        if (falls.size() > 0 && rises.size() > 0 && falls[0] < rises[0])
            void'(falls.pop_front());
        check(rises.size() >= 4 && falls.size() >= 3,
              $sformatf("width 12 of period 13: %0d rises and %0d falls", rises.size(), falls.size()));
        for (int k = 0; k < rises.size() && k < falls.size(); k++)
            check(falls[k] == rises[k] + 12 && (k == 0 || rises[k] == rises[k - 1] + 13),
                  $sformatf("width 12 of period 13: pulse %0d from %0d to %0d", k, rises[k], falls[k]));
        write_register(PPS_OUT_WIDTH, 32'd5, STATUS_OK, "width of 5 while enabled");

        // Join a pulse to the one before when a committed start takes over within its width
        // The first fall ends the last pulse of width 12, which rose before the width of 5 was written.
        @(negedge pps_out);
        @(negedge pps_out);
        repeat (2) @(posedge clk_corr);
        next = longint'(pps_next_count);
        set_start(next + 3);
        rises.delete();
        falls.delete();
        wait (sample_count == 48'(next + 26));
        check(rises.size() == 2 && falls.size() == 2 && rises[0] == next && falls[0] == next + 8 &&
                  rises[1] == next + 16 && falls[1] == next + 21,
              $sformatf("start 3 after a pulse of width 5: %0d rises from %0d, %0d falls from %0d", rises.size(),
                        rises.size() > 0 ? rises[0] - next : -1, falls.size(),
                        falls.size() > 0 ? falls[0] - next : -1));

        // A corr reset drops the output at once
        wait (pps_out == 1'b1);
        #2 rst_corr = 1'b1;
        #1 check(pps_out == 1'b0, "pps_out high during the corr reset");
        stamp_total = 0;
        for (int n = 0; n < SAMPLES; n++)
            stamp_total += int'(stamped[n]);
        $display("units: %0d samples in the capture stream, %0d of them stamped", captured, stamp_total);
        check(captured > 900 && capture_errors == 0,
              $sformatf("capture stream: %0d samples, %0d wrong", captured, capture_errors));
        #100;
        stream_go = 1'b0;
        @(posedge clk_corr);
        rst_corr <= 1'b0;
        repeat (4) @(posedge clk_corr);

        $display("units: registers after the corr reset");
        for (int a = 0; a < 4; a++)
            for (int w = 0; w < 12; w++) begin
                read_register(STATS_BLOCK + 16'(64 * a + 4 * w));
                check(read_value == 32'd0, $sformatf("antenna %0d word %0d reads %0d after the reset", a, w,
                                                     read_value));
            end
        read_register(PPS_IN_STATUS);
        check(read_value == 32'd0, $sformatf("PPS_IN_STATUS %h after the reset", read_value));
        read_register(PPS_OUT_CONTROL);
        check(read_value == 32'd0, $sformatf("PPS_OUT_CONTROL %h after the reset", read_value));

        if (count_preset)
            boundary_cases();

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #5ms;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
