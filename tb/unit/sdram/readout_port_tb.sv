// Read-out fetch port testbench

`timescale 1ns / 1ps

module readout_port_tb;

    localparam real SYS_PERIOD   = 8.0;
    localparam real SDRAM_PERIOD = 10.0;
    localparam int  MODEL_CLOCKS = 20;

    // Sdram reset sweep around the clock that presents the fetch
    localparam int  PLACEMENTS   = 129;
    localparam real FIRST_OFFSET = -31.75;
    localparam real STEP         = 0.5;
    localparam real RESET_LENGTH = 60.0;

    // The offsets end in a quarter nanosecond, so that no reset edge meets a clock edge and no outcome
    // rests on the simulator's event order. A reset edge at a clock edge is a metastable case in hardware.

    // Bounds in ns, each a sum of worst-case synchronizer phases and model clocks
    localparam real CUT_LIMIT    = 3 * SYS_PERIOD;
    localparam real ANSWER_LIMIT = 4 * SDRAM_PERIOD + MODEL_CLOCKS * SDRAM_PERIOD + 2 * SDRAM_PERIOD
                                   + 3 * SYS_PERIOD;
    localparam real IDLE_LIMIT   = 3 * SDRAM_PERIOD + 3 * SYS_PERIOD;

    logic clk_sys = 1'b0;
    logic clk_sdram = 1'b0;
    logic rst_sys = 1'b1;
    logic rst_sdram = 1'b1;

    always #4.0 clk_sys = !clk_sys;
    always #5.0 clk_sdram = !clk_sdram;

    int unsigned failures = 0;
    int unsigned checks = 0;

    task automatic check(input logic condition, input string what);
        checks++;
        if (!condition) begin
            failures++;
            $display("FAIL %s", what);
        end
    endtask

    // ------------------------------------------------------------------
    // Port under test
    // ------------------------------------------------------------------

    logic        readout_fetch_valid = 1'b0;
    logic [23:0] readout_fetch_address = '0;
    logic [8:0]  readout_fetch_count = '0;
    logic        readout_fetch_half = 1'b0;
    logic        readout_fetch_done;
    logic [2:0]  readout_fetch_status;
    logic [8:0]  readout_buffer_address = '0;
    logic [31:0] readout_buffer_data;

    logic        fetch_start;
    logic [23:0] fetch_address;
    logic [8:0]  fetch_count;
    logic        fetch_half;
    logic        fetch_finish;
    logic [2:0]  fetch_result;
    logic        buffer_write;
    logic [8:0]  buffer_write_address;
    logic [31:0] buffer_write_data;

    readout_port dut (
        .clk_sys                (clk_sys),
        .rst_sys                (rst_sys),
        .readout_fetch_valid    (readout_fetch_valid),
        .readout_fetch_address  (readout_fetch_address),
        .readout_fetch_count    (readout_fetch_count),
        .readout_fetch_half     (readout_fetch_half),
        .readout_fetch_done     (readout_fetch_done),
        .readout_fetch_status   (readout_fetch_status),
        .readout_buffer_address (readout_buffer_address),
        .readout_buffer_data    (readout_buffer_data),
        .clk_sdram              (clk_sdram),
        .rst_sdram              (rst_sdram),
        .fetch_start            (fetch_start),
        .fetch_address          (fetch_address),
        .fetch_count            (fetch_count),
        .fetch_half             (fetch_half),
        .fetch_finish           (fetch_finish),
        .fetch_result           (fetch_result),
        .buffer_write           (buffer_write),
        .buffer_write_address   (buffer_write_address),
        .buffer_write_data      (buffer_write_data)
    );

    // ------------------------------------------------------------------
    // Sdram-side model
    // ------------------------------------------------------------------

    logic        model_busy;
    int          model_clock;
    logic [23:0] model_address;
    logic [8:0]  model_count;
    logic        model_half;
    logic [7:0]  model_serial = '0;
    int unsigned model_starts = 0;

    // Mix the fetch number into every word, so that words left from an earlier fetch never match
    function automatic logic [31:0] word_of(input logic [23:0] address, input logic [7:0] serial);
        return {serial, address};
    endfunction

    // Answer every start after MODEL_CLOCKS clocks, one word written per clock before that
    always @(posedge clk_sdram or posedge rst_sdram) begin
        if (rst_sdram) begin
            model_busy   <= 1'b0;
            model_clock  <= 0;
            fetch_finish <= 1'b0;
            fetch_result <= '0;
            buffer_write <= 1'b0;
        end else begin
            fetch_finish <= 1'b0;
            buffer_write <= 1'b0;

            if (fetch_start) begin
                check(!model_busy, "fetch started while the model is busy");
                check(fetch_count != 9'd0 && fetch_count < 9'(MODEL_CLOCKS - 1),
                      $sformatf("fetch of %0d words, too many for the model", fetch_count));
                model_starts  = model_starts + 1;
                model_busy    <= 1'b1;
                model_clock   <= 1;
                model_address <= fetch_address;
                model_count   <= fetch_count;
                model_half    <= fetch_half;
                model_serial  <= model_serial + 8'd1;
            end else if (model_busy) begin
                if (model_clock <= int'(model_count)) begin
                    buffer_write         <= 1'b1;
                    buffer_write_address <= {model_half, 8'(model_clock - 1)};
                    buffer_write_data    <= word_of(model_address + 24'(model_clock - 1), model_serial);
                end
                if (model_clock == MODEL_CLOCKS) begin
                    fetch_finish <= 1'b1;
                    fetch_result <= 3'd0;
                    model_busy   <= 1'b0;
                end
                model_clock <= model_clock + 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Fetch access
    // ------------------------------------------------------------------

    int unsigned done_pulses = 0;

    always @(posedge clk_sys)
        if (readout_fetch_done)
            done_pulses++;

    // Drive the port on falling edges, so that no input change meets the rising edge that samples it

    // Present a fetch on the next sys clock and wait for its done, at most limit clocks
    task automatic fetch(input string name, input logic [23:0] address, input int count, input logic half,
                         input int limit, output logic [2:0] status, output realtime presented,
                         output realtime done_at);
        int waited = 0;
        @(negedge clk_sys);
        readout_fetch_valid   = 1'b1;
        readout_fetch_address = address;
        readout_fetch_count   = 9'(count);
        readout_fetch_half    = half;
        @(negedge clk_sys);
        presented           = $realtime - SYS_PERIOD / 2;
        readout_fetch_valid = 1'b0;

        // Wait for done, which rises on a rising edge half a clock back
        while (!readout_fetch_done && waited < limit) begin
            @(negedge clk_sys);
            waited++;
        end
        status  = readout_fetch_done ? readout_fetch_status : 3'd7;
        done_at = readout_fetch_done ? $realtime - SYS_PERIOD / 2 : 0.0;
        check(readout_fetch_done, $sformatf("%s: no done %0d clocks after the fetch was presented", name, limit));
    endtask

    // Read the fetched words back and compare them with the model's
    task automatic check_words(input string name, input logic [23:0] address, input int count,
                               input logic half);
        int wrong = 0;
        check(model_address == address && int'(model_count) == count && model_half == half,
              $sformatf("%s: model started at %0d, %0d words, half %0d, asked %0d, %0d, %0d", name,
                        model_address, model_count, model_half, address, count, half));
        for (int index = 0; index < count; index++) begin
            @(negedge clk_sys);
            readout_buffer_address = {half, 8'(index)};
            @(negedge clk_sys);
            if (readout_buffer_data !== word_of(address + 24'(index), model_serial)) begin
                if (wrong < 3)
                    $display("FAIL %s: word %0d reads %08x, expected %08x", name, index, readout_buffer_data,
                             word_of(address + 24'(index), model_serial));
                wrong++;
            end
        end
        check(wrong == 0, $sformatf("%s: %0d of %0d words wrong", name, wrong, count));
    endtask

    // ------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------

    string       name;
    logic [2:0]  status;
    realtime     presented;
    realtime     done_at;
    realtime     cut_done_at;
    realtime     offset;
    realtime     asserted;
    realtime     released;
    realtime     limit;
    logic [23:0] address;
    int          count;
    logic        half;
    int unsigned starts_before;
    int unsigned pulses_before;

    initial begin
        $display("readout_port_tb: reset");
        #100.25;
        rst_sys   = 1'b0;
        rst_sdram = 1'b0;
        #200;

        // Plain fetch, with no reset near it
        $display("readout_port_tb: plain fetch");
        @(posedge clk_sys);
        starts_before = model_starts;
        fetch("plain fetch", 24'h00_1230, 16, 1'b1, 60, status, presented, done_at);
        check(status == 3'd0, $sformatf("plain fetch answers %0d", status));
        check(done_at - presented <= ANSWER_LIMIT, $sformatf("plain fetch done %0.2f ns after it was presented",
                                                             done_at - presented));
        check(model_starts == starts_before + 1, "plain fetch started once");
        check_words("plain fetch", 24'h00_1230, 16, 1'b1);
        repeat (12) @(posedge clk_sys);

        // Sdram reset alone across the start of a fetch
        $display("readout_port_tb: sdram reset in %0d placements from %0.2f to %0.2f ns around a fetch",
                 PLACEMENTS, FIRST_OFFSET, FIRST_OFFSET + (PLACEMENTS - 1) * STEP);
        for (int placement = 0; placement < PLACEMENTS; placement++) begin
            name          = $sformatf("placement %0d", placement);
            offset        = FIRST_OFFSET + placement * STEP;
            address       = 24'(placement * 40 + 7);
            count         = 1 + placement % 16;
            half          = placement[0];
            pulses_before = done_pulses;

            // Present the cut fetch five clocks on, and assert the reset offset from that clock
            @(posedge clk_sys);
            asserted = $realtime + 5 * SYS_PERIOD + offset;
            fork
                begin
                    #(5 * SYS_PERIOD + FIRST_OFFSET);
                    repeat (placement) #(STEP);
                    rst_sdram = 1'b1;
                    #(RESET_LENGTH);
                    rst_sdram     = 1'b0;
                    released      = $realtime;
                    starts_before = model_starts;

                    // Wait for the sys side to see the release, two stages in each synchronizer
                    repeat (4) @(posedge clk_sys);
                end
                begin
                    repeat (4) @(posedge clk_sys);
                    fetch({name, ", cut fetch"}, address ^ 24'h80_0000, count, half, 20, status, presented,
                          cut_done_at);
                    limit = asserted + CUT_LIMIT > presented ? asserted + CUT_LIMIT : presented;
                    check(status == 3'd4, $sformatf("%s: cut fetch answers %0d", name, status));
                    check(cut_done_at <= limit, $sformatf("%s: cut fetch done at %0.2f ns, bound %0.2f ns", name,
                                                          cut_done_at, limit));
                end
            join

            // Fetch on the first clock at which the sys side sees the release
            fetch({name, ", fetch after the release"}, address, count, half, 60, status, presented, done_at);
            check(status == 3'd0, $sformatf("%s: fetch after the release answers %0d", name, status));
            check(done_at - released <= IDLE_LIMIT + ANSWER_LIMIT,
                  $sformatf("%s: fetch after the release done %0.2f ns after it", name, done_at - released));
            check(model_starts == starts_before + 1,
                  $sformatf("%s: %0d starts after the release, expected 1", name, model_starts - starts_before));
            check_words(name, address, count, half);

            // Let the acknowledge and idle flags settle before the next placement
            repeat (12) @(posedge clk_sys);
            check(done_pulses == pulses_before + 2,
                  $sformatf("%s: %0d done pulses for two fetches", name, done_pulses - pulses_before));
            $display("readout_port_tb: %s, reset at %0.2f ns, not ready %0.2f ns after it, ok %0.2f ns after release",
                     name, offset, cut_done_at - asserted, done_at - released);
        end

        $display("%0d passed, %0d failed", checks - failures, failures);
        $finish;
    end

    initial begin
        #1_000_000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", checks - failures, failures + 1);
        $finish;
    end

endmodule
