// Snapshot capture unit testbench

`timescale 1ns / 1ps

module sdram_tb;

    localparam int POWER_UP = 200;

    logic clk_corr = 1'b0;
    logic clk_sdram = 1'b0;
    logic clk_sys = 1'b0;
    logic sdram_clock_run = 1'b1;
    logic rst_corr = 1'b1;
    logic rst_sdram = 1'b1;
    logic rst_sys = 1'b1;

    always #6.11 clk_corr = !clk_corr;
    always #5.0  if (sdram_clock_run || clk_sdram) clk_sdram = !clk_sdram;
    always #4.0  clk_sys = !clk_sys;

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
    // Sample stream, one sample every five corr clocks
    // ------------------------------------------------------------------

    logic        capture_valid = 1'b0;
    logic [15:0] capture_sample = '0;
    logic [47:0] capture_count = '0;
    logic        capture_pps = 1'b0;
    logic        capture_blank = 1'b0;
    logic [47:0] stream_count = '0;
    logic [47:0] count_start = '0;
    bit          count_preset = 1'b0;
    logic [2:0]  phase = '0;
    logic [47:0] pps_at [0:1];
    logic [47:0] blank_at = '1;

    function automatic logic [15:0] sample_of(input logic [47:0] count);
        return 16'(count[15:0] * 16'h9E37) ^ count[31:16] ^ 16'h5A3C;
    endfunction

    function automatic logic [31:0] word_of(input logic [47:0] count);
        return {sample_of(count + 48'd1), sample_of(count)};
    endfunction

    initial begin
        pps_at[0] = '1;
        pps_at[1] = '1;
    end

    always @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            phase         <= '0;
            stream_count  <= count_start;
            capture_valid <= 1'b0;
        end else begin
            phase         <= phase == 3'd4 ? 3'd0 : phase + 3'd1;
            capture_valid <= phase == 3'd0;
            if (phase == 3'd0) begin
                capture_sample <= sample_of(stream_count);
                capture_count  <= stream_count;
                capture_pps    <= stream_count == pps_at[0] || stream_count == pps_at[1];
                capture_blank  <= stream_count == blank_at;
                stream_count   <= stream_count + 48'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Unit and SDRAM stub
    // ------------------------------------------------------------------

    logic        sdram_bus_valid = 1'b0;
    logic        sdram_bus_write = 1'b0;
    logic [15:0] sdram_bus_address = '0;
    logic [31:0] sdram_bus_write_data = '0;
    logic        sdram_bus_ready;
    logic [31:0] sdram_bus_read_data;
    logic [2:0]  sdram_bus_status;
    logic        capture_running;

    logic        sdram_cke;
    logic        sdram_cs_n;
    logic        sdram_ras_n;
    logic        sdram_cas_n;
    logic        sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [3:0]  sdram_dqm;
    logic [31:0] sdram_dq_out;
    logic        sdram_dq_oe;
    logic [31:0] sdram_dq_in;

    logic        readout_fetch_valid = 1'b0;
    logic [23:0] readout_fetch_address = '0;
    logic [8:0]  readout_fetch_count = '0;
    logic        readout_fetch_half = 1'b0;
    logic        readout_fetch_done;
    logic [2:0]  readout_fetch_status;
    logic [8:0]  readout_buffer_address = '0;
    logic [31:0] readout_buffer_data;

    sdram_snapshot #(
        .POWER_UP_CLOCKS (POWER_UP)
    ) dut (
        .clk_corr               (clk_corr),
        .rst_corr               (rst_corr),
        .capture_valid          (capture_valid),
        .capture_sample         (capture_sample),
        .capture_count          (capture_count),
        .capture_pps            (capture_pps),
        .capture_blank          (capture_blank),
        .clk_sdram              (clk_sdram),
        .rst_sdram              (rst_sdram),
        .sdram_bus_valid        (sdram_bus_valid),
        .sdram_bus_write        (sdram_bus_write),
        .sdram_bus_address      (sdram_bus_address),
        .sdram_bus_write_data   (sdram_bus_write_data),
        .sdram_bus_ready        (sdram_bus_ready),
        .sdram_bus_read_data    (sdram_bus_read_data),
        .sdram_bus_status       (sdram_bus_status),
        .capture_running        (capture_running),
        .sdram_cke              (sdram_cke),
        .sdram_cs_n             (sdram_cs_n),
        .sdram_ras_n            (sdram_ras_n),
        .sdram_cas_n            (sdram_cas_n),
        .sdram_we_n             (sdram_we_n),
        .sdram_ba               (sdram_ba),
        .sdram_a                (sdram_a),
        .sdram_dqm              (sdram_dqm),
        .sdram_dq_out           (sdram_dq_out),
        .sdram_dq_oe            (sdram_dq_oe),
        .sdram_dq_in            (sdram_dq_in),
        .clk_sys                (clk_sys),
        .rst_sys                (rst_sys),
        .readout_fetch_valid    (readout_fetch_valid),
        .readout_fetch_address  (readout_fetch_address),
        .readout_fetch_count    (readout_fetch_count),
        .readout_fetch_half     (readout_fetch_half),
        .readout_fetch_done     (readout_fetch_done),
        .readout_fetch_status   (readout_fetch_status),
        .readout_buffer_address (readout_buffer_address),
        .readout_buffer_data    (readout_buffer_data)
    );

    sdram_stub #(
        .POWER_UP_CLOCKS (POWER_UP)
    ) stub (
        .clk_sdram    (clk_sdram),
        .checking     (1'b1),
        .sdram_cke    (sdram_cke),
        .sdram_cs_n   (sdram_cs_n),
        .sdram_ras_n  (sdram_ras_n),
        .sdram_cas_n  (sdram_cas_n),
        .sdram_we_n   (sdram_we_n),
        .sdram_ba     (sdram_ba),
        .sdram_a      (sdram_a),
        .sdram_dqm    (sdram_dqm),
        .sdram_dq_out (sdram_dq_out),
        .sdram_dq_oe  (sdram_dq_oe),
        .sdram_dq_in  (sdram_dq_in)
    );

    // ------------------------------------------------------------------
    // Register and fetch access
    // ------------------------------------------------------------------

    localparam logic [15:0] CAPTURE_STATUS   = 16'h0000;
    localparam logic [15:0] CAPTURE_COMMAND  = 16'h0004;
    localparam logic [15:0] CAPTURE_CONFIG   = 16'h0008;
    localparam logic [15:0] POST_WORDS       = 16'h000C;
    localparam logic [15:0] PPS_AFTER_LOW    = 16'h0010;
    localparam logic [15:0] PPS_AFTER_HIGH   = 16'h0014;
    localparam logic [15:0] TRIGGER_ADDRESS  = 16'h0018;
    localparam logic [15:0] LAST_ADDRESS     = 16'h001C;
    localparam logic [15:0] OLDEST_ADDRESS   = 16'h0020;
    localparam logic [15:0] WORDS_STORED     = 16'h0024;
    localparam logic [15:0] OLDEST_LOW       = 16'h0028;
    localparam logic [15:0] OLDEST_HIGH      = 16'h002C;
    localparam logic [15:0] TRIGGER_LOW      = 16'h0030;
    localparam logic [15:0] TRIGGER_HIGH     = 16'h0034;
    localparam logic [15:0] HIGH_WATER       = 16'h0038;
    localparam logic [15:0] REFRESH_COUNT    = 16'h003C;
    localparam logic [15:0] WRITE_CLOCKS     = 16'h0040;
    localparam logic [15:0] BUSY_CLOCKS      = 16'h0044;

    task automatic bus(input logic write, input logic [15:0] address, input logic [31:0] data,
                       output logic [31:0] read_data, output logic [2:0] status);
        @(posedge clk_sdram);
        sdram_bus_valid      <= 1'b1;
        sdram_bus_write      <= write;
        sdram_bus_address    <= address;
        sdram_bus_write_data <= data;
`ifdef BUS_CHANGE_EARLY
        // Bad input: the address changes a clock after the request starts
        @(posedge clk_sdram);
        sdram_bus_address <= address ^ 16'h0004;
`endif
        do @(posedge clk_sdram); while (!sdram_bus_ready);
        read_data = sdram_bus_read_data;
        status    = sdram_bus_status;
        sdram_bus_valid <= 1'b0;
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] value);
        logic [2:0] status;
        bus(1'b0, address, '0, value, status);
        check(status == 3'd0, $sformatf("read of %04x answers %0d", address, status));
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] value,
                                  input logic [2:0] expected);
        logic [31:0] unused;
        logic [2:0]  status;
        bus(1'b1, address, value, unused, status);
        check(status == expected, $sformatf("write of %08x to %04x answers %0d, expected %0d", value, address,
                                            status, expected));
    endtask

    logic [31:0] fetched [0:255];

    task automatic fetch(input logic [23:0] address, input int count, input logic half,
                         output logic [2:0] status);
        @(posedge clk_sys);
        readout_fetch_valid   <= 1'b1;
        readout_fetch_address <= address;
        readout_fetch_count   <= 9'(count);
        readout_fetch_half    <= half;
        @(posedge clk_sys);
        readout_fetch_valid <= 1'b0;
        while (!readout_fetch_done) @(posedge clk_sys);
        status = readout_fetch_status;
        if (status == 3'd0) begin
            for (int index = 0; index < count; index++) begin
                @(posedge clk_sys);
                readout_buffer_address <= {half, 8'(index)};
                @(posedge clk_sys);
                @(posedge clk_sys);
                fetched[index] = readout_buffer_data;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Buffer checks
    // ------------------------------------------------------------------

    logic [31:0] status_word;
    logic [23:0] trigger_address;
    logic [23:0] last_address;
    logic [23:0] oldest_address;
    logic [24:0] words_stored;
    logic [47:0] oldest_sample;
    logic [47:0] trigger_sample;

    task automatic read_layout();
        logic [31:0] value;
        logic [31:0] high;
        read_register(CAPTURE_STATUS, status_word);
        read_register(TRIGGER_ADDRESS, value);
        trigger_address = value[23:0];
        read_register(LAST_ADDRESS, value);
        last_address = value[23:0];
        read_register(OLDEST_ADDRESS, value);
        oldest_address = value[23:0];
        read_register(WORDS_STORED, value);
        words_stored = value[24:0];
        read_register(OLDEST_LOW, value);
        read_register(OLDEST_HIGH, high);
        oldest_sample = {high[15:0], value};
        read_register(TRIGGER_LOW, value);
        read_register(TRIGGER_HIGH, high);
        trigger_sample = {high[15:0], value};
        $display("layout: status %08x trigger %0d last %0d oldest %0d stored %0d oldest sample %0d trigger sample %0d",
                 status_word, trigger_address, last_address, oldest_address, words_stored, oldest_sample,
                 trigger_sample);
    endtask

    // Every stored word in the stub holds the samples that its place in the buffer names
    task automatic check_buffer(input string name);
        int unsigned size;
        int unsigned wrong = 0;
        logic [23:0] address;
        size = 1 << status_word[28:24];
        check(words_stored <= size, $sformatf("%s: %0d words stored in a buffer of %0d", name, words_stored, size));
        check(last_address == (oldest_address + words_stored - 1) % size,
              $sformatf("%s: last address %0d after %0d words from %0d", name, last_address, words_stored,
                        oldest_address));
        if (status_word[3])
            check(trigger_sample == oldest_sample + 48'(2 * ((trigger_address - oldest_address) % size)),
                  $sformatf("%s: trigger sample %0d against oldest sample %0d", name, trigger_sample,
                            oldest_sample));
        for (int unsigned index = 0; index < words_stored; index++) begin
            address = 24'((oldest_address + index) % size);
            if (!stub.written[address] || stub.memory[address] !== word_of(oldest_sample + 48'(2 * index))) begin
                if (wrong < 5)
                    $display("FAIL %s: word %0d at %0d holds %08x, expected %08x", name, index, address,
                             stub.memory[address], word_of(oldest_sample + 48'(2 * index)));
                wrong++;
            end
        end
        check(wrong == 0, $sformatf("%s: %0d of %0d stored words wrong", name, wrong, words_stored));
    endtask

    // Fetch a range through the read-out port and compare it with the samples
    task automatic check_fetch(input string name, input int unsigned offset, input int count, input logic half);
        logic [2:0]  status;
        int unsigned size;
        int unsigned wrong = 0;
        logic [23:0] address;
        size    = 1 << status_word[28:24];
        address = 24'((oldest_address + offset) % size);
        fetch(address, count, half, status);
        check(status == 3'd0, $sformatf("%s: fetch of %0d words at %0d answers %0d", name, count, address, status));
        if (status == 3'd0)
            for (int index = 0; index < count; index++)
                if (fetched[index] !== word_of(oldest_sample + 48'(2 * (offset + index))))
                    wrong++;
        check(wrong == 0, $sformatf("%s: %0d of %0d fetched words wrong at %0d", name, wrong, count, address));
    endtask

    task automatic wait_status(input int bit_index, input logic level, input int limit_us, input string what);
        logic [31:0] value;
        int waited = 0;
        read_register(CAPTURE_STATUS, value);
        while (value[bit_index] !== level && waited < limit_us) begin
            #1000;
            waited++;
            read_register(CAPTURE_STATUS, value);
        end
        check(value[bit_index] === level, $sformatf("%s: status %08x after %0d us", what, value, waited));
    endtask

    task automatic wait_words(input int words);
        repeat (words * 10) @(posedge clk_corr);
    endtask

    // ------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------

    logic [31:0] value;
    logic [2:0]  status;
    logic [47:0] pps_after;
    int unsigned masked_before;
    int unsigned writes_before;
    logic [31:0] write_clocks;
    logic [31:0] busy_clocks;

    initial begin
        count_preset = $value$plusargs("count_start=%d", count_start);
        $display("sdram_tb: reset");
        #100;
        rst_sys   = 1'b0;
        rst_sdram = 1'b0;
        #300;
        rst_corr  = 1'b0;

        // Initialization and the first sample count
        $display("sdram_tb: initialization");
        read_register(CAPTURE_STATUS, value);
        check(value == 32'd0, $sformatf("status before initialization %08x", value));
        write_register(CAPTURE_COMMAND, 32'd1, 3'd5);
        wait_status(0, 1'b1, 20, "initialized");
        wait_status(1, 1'b1, 20, "sample count seen");
        check(stub.ready, "stub initialized");

        // Register reset values and refusals
        $display("sdram_tb: registers");
        read_register(CAPTURE_CONFIG, value);
        check(value == 32'h18, $sformatf("CAPTURE_CONFIG reset %08x", value));
        read_register(POST_WORDS, value);
        check(value == 32'h0080_0000, $sformatf("CAPTURE_POST_WORDS reset %08x", value));
        read_register(CAPTURE_COMMAND, value);
        check(value == 32'd0, "CAPTURE_COMMAND reads 0");
        bus(1'b0, 16'h0048, '0, value, status);
        check(status == 3'd6, $sformatf("read of 0x20048 answers %0d", status));
        write_register(TRIGGER_ADDRESS, 32'd5, 3'd5);
        write_register(CAPTURE_CONFIG, 32'd9, 3'd5);
        write_register(CAPTURE_CONFIG, 32'd25, 3'd5);
        write_register(CAPTURE_COMMAND, 32'd2, 3'd5);
        write_register(CAPTURE_COMMAND, 32'd3, 3'd0);
        write_register(CAPTURE_COMMAND, 32'd4, 3'd5);
        write_register(CAPTURE_CONFIG, 32'd10, 3'd0);
        write_register(CAPTURE_COMMAND, 32'd1, 3'd5);
        fetch(24'd0, 1, 1'b0, status);
        check(status == 3'd5, $sformatf("fetch before any capture answers %0d", status));

        // Capture with a command trigger that wraps the buffer and ends in a masked burst
        $display("sdram_tb: command trigger, wrapped buffer");
        write_register(POST_WORDS, 32'd603, 3'd0);
        masked_before = stub.masked_words;
        writes_before = stub.writes;
        write_register(CAPTURE_COMMAND, 32'd1, 3'd0);
        write_register(CAPTURE_COMMAND, 32'd1, 3'd5);
        write_register(CAPTURE_CONFIG, 32'd11, 3'd5);
        fetch(24'd0, 4, 1'b0, status);
        check(status == 3'd1, $sformatf("fetch while capturing answers %0d", status));
        wait_words(1500);
        write_register(CAPTURE_COMMAND, 32'd2, 3'd0);
        write_register(CAPTURE_COMMAND, 32'd2, 3'd5);
        wait_status(2, 1'b0, 200, "command capture stopped");
        read_layout();
        check(status_word[4] && status_word[3] && status_word[8] && status_word[13:12] == 2'd0 &&
              status_word[28:24] == 5'd10, $sformatf("command capture status %08x", status_word));
        check(words_stored == 25'd1024, "command capture holds 1,024 words");
        check(last_address == (trigger_address + 603) % 1024, "603 words after the trigger");
        check(stub.masked_words > masked_before || (trigger_address + 604) % 8 == 0,
              "the last burst masks the words after the last one");

        // Check the efficiency counters against the stub's WRITE commands
        read_register(WRITE_CLOCKS, write_clocks);
        read_register(BUSY_CLOCKS, busy_clocks);
        check(write_clocks == 32'(8 * (stub.writes - writes_before)),
              $sformatf("WRITE_CLOCKS %0d for %0d WRITE commands", write_clocks, stub.writes - writes_before));
        check(busy_clocks > write_clocks && busy_clocks < 3 * write_clocks,
              $sformatf("BUSY_CLOCKS %0d against WRITE_CLOCKS %0d", busy_clocks, write_clocks));
        check_buffer("command capture");
        check_fetch("command capture, first 256", 0, 256, 1'b0);
        check_fetch("command capture, unaligned 13", 1000 + (8 - (oldest_address + 1000) % 8) % 8 + 3, 13, 1'b1);
        check_fetch("command capture, across the wrap", (1024 - oldest_address + 1021) % 1024, 9, 1'b0);
        check_fetch("command capture, last word", 1023, 1, 1'b1);
        fetch(24'd1024, 1, 1'b0, status);
        check(status == 3'd5, $sformatf("fetch at the buffer size answers %0d", status));

        // PPS trigger, the first stamp at or after the threshold
        $display("sdram_tb: PPS trigger");
        pps_after = stream_count + 48'd3000;

        // Put the threshold 20 samples after the wrap of a preset count, with the earlier stamp before the wrap
        if (count_preset) begin
            pps_after = {stream_count[47:32] + 16'd1, 32'd20};
            check(pps_after - stream_count >= 48'd500 && pps_after - stream_count <= 48'd5000,
                  $sformatf("PPS threshold %0d lies %0d samples after the count, not 500 to 5,000", pps_after,
                            pps_after - stream_count));
        end
        pps_at[0] = pps_after - 48'd40;
        pps_at[1] = pps_after + 48'd7 + 48'(pps_after[0]);
        write_register(CAPTURE_CONFIG, 32'h20B, 3'd0);
        write_register(POST_WORDS, 32'd100, 3'd0);
        write_register(PPS_AFTER_LOW, pps_after[31:0], 3'd0);
        write_register(PPS_AFTER_HIGH, {16'd0, pps_after[47:32]}, 3'd0);
        write_register(CAPTURE_COMMAND, 32'd1, 3'd0);
        write_register(PPS_AFTER_LOW, 32'd0, 3'd5);
        wait_status(2, 1'b0, 400, "PPS capture stopped");
        read_layout();
        check(status_word[4] && status_word[13:12] == 2'd2, $sformatf("PPS capture status %08x", status_word));
        check(trigger_sample == {pps_at[1][47:1], 1'b0}, $sformatf("PPS trigger sample %0d, stamp %0d",
                                                                   trigger_sample, pps_at[1]));
        check_buffer("PPS capture");

        // Blanking trigger, with a PPS mark on the same word that the configuration ignores
        $display("sdram_tb: blanking trigger");
        blank_at  = stream_count + 48'd1500;
        pps_at[0] = blank_at + 48'd1;
        write_register(CAPTURE_CONFIG, 32'h10A, 3'd0);
        write_register(POST_WORDS, 32'd20, 3'd0);
        write_register(CAPTURE_COMMAND, 32'd1, 3'd0);
        wait_status(2, 1'b0, 400, "blanking capture stopped");
        read_layout();
        check(status_word[4] && status_word[13:12] == 2'd1, $sformatf("blanking capture status %08x", status_word));
        check(trigger_sample == {blank_at[47:1], 1'b0}, $sformatf("blanking trigger sample %0d", trigger_sample));
        check_buffer("blanking capture");

        // Abort before the buffer wraps, then fetch inside and beyond the stored words
        $display("sdram_tb: abort");
        write_register(CAPTURE_CONFIG, 32'd12, 3'd0);
        write_register(POST_WORDS, 32'd10, 3'd0);
        write_register(CAPTURE_COMMAND, 32'd1, 3'd0);
        wait_words(203);
        write_register(CAPTURE_COMMAND, 32'd3, 3'd0);
        wait_status(2, 1'b0, 20, "aborted capture stopped");
        read_layout();
        check(status_word[7] && !status_word[3] && !status_word[8] && oldest_address == 0,
              $sformatf("aborted capture status %08x", status_word));
        check_buffer("aborted capture");
        check_fetch("aborted capture, last burst", words_stored - 3, 3, 1'b0);
        fetch(24'(words_stored - 2), 3, 1'b0, status);
        check(status == 3'd5, $sformatf("fetch beyond the stored words answers %0d", status));

        // A start that meets a fetch waits for it, and the fetch answers ok
        $display("sdram_tb: start during a fetch");
        fork
            begin
                fetch(24'd0, 200, 1'b1, status);
                check(status == 3'd0, $sformatf("fetch before a start answers %0d", status));
            end
            begin
                repeat (20) @(posedge clk_sys);
                write_register(CAPTURE_COMMAND, 32'd1, 3'd0);
                check(!readout_fetch_valid && dut.fetch_active == 1'b0, "the start follows the fetch");
            end
        join
        wait_words(100);
        write_register(CAPTURE_COMMAND, 32'd3, 3'd0);
        wait_status(2, 1'b0, 20, "capture after the fetch stopped");

        // Overflow: stop the sdram clock until the FIFO overruns
        $display("sdram_tb: overflow");
        write_register(CAPTURE_CONFIG, 32'd12, 3'd0);
        write_register(POST_WORDS, 32'd10, 3'd0);
        write_register(CAPTURE_COMMAND, 32'd1, 3'd0);
        wait_words(300);
        sdram_clock_run = 1'b0;
        #80000;
        sdram_clock_run = 1'b1;
        wait_status(2, 1'b0, 20, "overflowed capture stopped");
        read_layout();
        read_register(HIGH_WATER, value);
        check(status_word[5] && value == 32'd512, $sformatf("overflow status %08x, FIFO high water %0d",
                                                             status_word, value));
        check_buffer("overflowed capture");
        wait_status(1, 1'b1, 5, "sample count after the overflow");
        write_register(CAPTURE_COMMAND, 32'd1, 3'd0);
        wait_words(5000);
        write_register(CAPTURE_COMMAND, 32'd3, 3'd0);
        wait_status(2, 1'b0, 20, "capture over a count entry stopped");
        read_layout();
        check(status_word[7] && !status_word[5], $sformatf("capture over a count entry status %08x", status_word));
        check_buffer("capture over a count entry");

        // Stream lost: a corr reset during a capture
        $display("sdram_tb: corr reset");
        write_register(CAPTURE_COMMAND, 32'd1, 3'd0);
        wait_words(700);
        rst_corr = 1'b1;
        #1000;
        rst_corr = 1'b0;
        wait_status(2, 1'b0, 20, "capture stopped by the corr reset");
        read_layout();
        check(status_word[6] && !status_word[1], $sformatf("lost stream status %08x", status_word));
        check_buffer("lost stream capture");
        wait_status(1, 1'b1, 5, "sample count after the corr reset");

        // A sys reset during a fetch leaves the port usable
        $display("sdram_tb: sys reset during a fetch");
        fork
            fetch(24'd0, 256, 1'b0, status);
            begin
                repeat (30) @(posedge clk_sys);
                rst_sys = 1'b1;
            end
        join_any
        disable fork;
        readout_fetch_valid = 1'b0;
        #200;
        rst_sys = 1'b0;
        #200;
        check_fetch("fetch after the sys reset", 5, 40, 1'b1);

        // An sdram reset during a fetch ends it as not ready and clears the capture registers
        $display("sdram_tb: sdram reset during a fetch");
        fork
            begin
                fetch(24'd0, 256, 1'b0, status);
                check(status == 3'd4, $sformatf("fetch cut by the sdram reset answers %0d", status));
            end
            begin
                repeat (40) @(posedge clk_sys);
                rst_sdram = 1'b1;
                #500;
                rst_sdram = 1'b0;
            end
        join
        fetch(24'd0, 1, 1'b0, status);
        check(status == 3'd4, $sformatf("fetch before the new initialization answers %0d", status));
        wait_status(0, 1'b1, 20, "initialized again");
        wait_status(1, 1'b1, 5, "sample count after the sdram reset");
        read_layout();
        check(words_stored == 0 && status_word[28:24] == 0, "the sdram reset cleared the capture registers");
        fetch(24'd0, 1, 1'b0, status);
        check(status == 3'd5, $sformatf("fetch after the sdram reset answers %0d", status));
        write_register(CAPTURE_CONFIG, 32'd10, 3'd0);
        write_register(POST_WORDS, 32'd0, 3'd0);
        write_register(CAPTURE_COMMAND, 32'd1, 3'd0);
        wait_words(50);
        write_register(CAPTURE_COMMAND, 32'd2, 3'd0);
        wait_status(2, 1'b0, 20, "capture after the sdram reset stopped");
        read_layout();
        check(status_word[4] && last_address == trigger_address, "a trigger with no post-trigger words ends there");
        check_buffer("capture after the sdram reset");
        check_fetch("capture after the sdram reset", 0, words_stored, 1'b0);

        // Totals
        read_register(REFRESH_COUNT, value);
        $display("sdram_tb: %0d refreshes counted, stub saw %0d, longest gap %0d clocks, %0d WRITE, %0d READ",
                 value, stub.refreshes, stub.longest_refresh_gap, stub.writes, stub.reads);
        check(stub.longest_refresh_gap <= 780, "refresh interval within 780 clocks");
        check(stub.errors == 0, $sformatf("%0d SDRAM stub violations", stub.errors));
        $display("%0d passed, %0d failed", checks - failures, failures);
        $finish;
    end

    initial begin
        #40_000_000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", checks - failures, failures + 1);
        $finish;
    end

endmodule
