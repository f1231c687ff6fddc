// Register slice unit testbench

`timescale 1ns / 1ps

module slice_tb;

    parameter  int WIDTH  = 16;
    localparam int CLOCKS = 20000;

    // Clock and reset
    logic clock = 1'b0;
    logic reset = 1'b0;

    always #5 clock = !clock;

    // Device under test
    logic             flush;
    logic             flush_next = 1'b0;
    logic             in_valid = 1'b0;
    logic             in_ready;
    logic [WIDTH-1:0] in_data = '0;
    logic             out_valid;
    logic             out_ready = 1'b0;
    logic [WIDTH-1:0] out_data;

    register_slice #(.WIDTH(WIDTH)) dut (
        .clock(clock),
        .reset(reset),
        .flush(flush),
        .flush_next(flush_next),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_data(in_data),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(out_data)
    );

    // Register the flush as the enclosing design does
    // Both flush registers reset to 0, so the first clock after a reset tells the low ready of that
    // clock apart from the low ready of a flush. flush_glitch flips the flush between edges only.
    logic flush_stage;
    logic flush_glitch = 1'b0;

    always @(posedge clock or posedge reset) begin
        if (reset)
            flush_stage <= 1'b0;
        else
            flush_stage <= flush_next;
    end

    assign flush = flush_stage ^ flush_glitch;

    // Run options
    int unsigned seed = 1;
    int          trace_clocks = 0;

    // Spoiled expectations for the negative runs
    string spoil = "";
    bit    spoil_order;
    bit    spoil_occupancy;
    bit    spoil_latency;
    bit    spoil_hold;
    bit    spoil_drop;
    bit    spoil_ready;
    bit    spoil_transfer;
    bit    spoil_release;

    // Random numbers
    // A bench-owned xorshift keeps one seed giving the same traffic under Icarus and Verilator.
    int unsigned random_state = 32'd1;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // Fill every bit of a word, one draw for each 32 bits
    function automatic logic [WIDTH-1:0] random_word();
        logic [WIDTH-1:0] word = '0;
        for (int low = 0; low < WIDTH; low += 32)
            word = word | (WIDTH'(next_random()) << low);
        return word;
    endfunction

    function automatic bit chance(input int unsigned percent);
        return next_random() % 100 < percent;
    endfunction

    // Results
    int unsigned passed = 0;
    int unsigned failed = 0;
    int          clock_count = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20)
                $display("FAIL clock %0d: %s", clock_count, what);
        end
    endtask

    // Source and sink
    int unsigned      source_percent = 0;
    int unsigned      sink_percent = 0;
    int unsigned      flush_percent = 0;
    int               flush_left = 0;
    bit               offer_now = 1'b0;
    logic             source_valid = 1'b0;
    logic [WIDTH-1:0] source_data = '0;
    logic             sink_ready = 1'b0;
    bit               source_taken = 1'b0;

    // Scoreboard
    logic [WIDTH-1:0] expected [$];
    int               taken_at [$];
    int unsigned      taken = 0;
    int unsigned      delivered = 0;
    int unsigned      dropped = 0;
    bit               fill_due = 1'b0;
    bit               waiting = 1'b0;
    logic [WIDTH-1:0] waiting_data;
    bit               reset_seen = 1'b0;
    bit               ready_due = 1'b0;
    bit               flush_seen = 1'b0;

    // Outputs seen just after the edge
    logic             ready_seen;
    logic             valid_seen;
    logic [WIDTH-1:0] data_seen;

    task automatic check_steady(input string when);
        check(in_ready === ready_seen && out_valid === valid_seen && out_data === data_seen,
              $sformatf("outputs changed between edges %s", when));
    endtask

    // Empty the model at reset
    // The source is not reset with the slice and keeps its word offered, because the slice must not
    // take a word while it is in reset or in the first clock after it. flush_next is cleared with
    // the flush register, as its own register would be in the enclosing design.
    always @(posedge reset) begin
        expected.delete();
        taken_at.delete();
        fill_due   = 1'b0;
        waiting    = 1'b0;
        reset_seen = 1'b1;
        ready_due  = 1'b0;
        flush_next = 1'b0;
    end

    // Score one clock from the values the edge will take
    task automatic score();
        int held;
        int latency;
        int index;

        // Print the trace
        if (clock_count < trace_clocks)
            $display("slice: clock %0d reset %b flush %b flush_next %b in_valid %b in_ready %b in_data %h out_valid %b out_ready %b out_data %h",
                     clock_count, reset, flush, flush_next, in_valid, in_ready, in_data, out_valid, out_ready, out_data);

        // Count the held words
        held = expected.size();

        // Check reset state
        if (reset)
            check(!out_valid && !in_ready, $sformatf("out_valid %b, in_ready %b during reset", out_valid, in_ready));

        // Check that the ready stays low for the first clock after release
        if (!reset && reset_seen)
            check(!out_valid && in_ready == (spoil_release && held < 2 && !flush),
                  $sformatf("out_valid %b, in_ready %b, flush %b in the first clock after reset", out_valid, in_ready, flush));

        // Check that a flush left the slice empty
        if (flush_seen)
            check(!out_valid && in_ready == (ready_due && !flush && !reset),
                  $sformatf("out_valid %b, in_ready %b, flush %b in the clock after a flush", out_valid, in_ready, flush));
        flush_seen = flush;

        // Check occupancy against in_ready
        check(held <= 2, $sformatf("slice holds %0d words", held));
        if (!reset && ready_due)
            check(in_ready == (held < (spoil_occupancy ? 1 : 2) && (!flush || spoil_ready)),
                  $sformatf("in_ready %b while holding %0d words, flush %b", in_ready, held, flush));

        // Expect the ready from the next clock on
        if (!reset && reset_seen) begin
            reset_seen = 1'b0;
            ready_due  = 1'b1;
        end

        // Take the input word
        source_taken = in_valid && in_ready;
        if (source_taken) begin
            expected.push_back(in_data);
            taken_at.push_back(clock_count);
            taken++;
        end

        // Check the output word against the oldest held
        latency = spoil_latency ? 2 : 1;
        if (out_valid) begin
            check(expected.size() > 0, $sformatf("word %h on the output was never taken", out_data));
            if (expected.size() > 0) begin
                index = spoil_order ? expected.size() - 1 : 0;
                check(out_data == expected[index],
                      $sformatf("word %0d out as %h, expected %h", delivered, out_data, expected[index]));
                check(taken_at[index] + latency <= clock_count,
                      $sformatf("word %0d out %0d clocks after it was taken", delivered, clock_count - taken_at[index]));
            end
        end

        // Check that a word taken into an empty output is out a clock later
        if (fill_due)
            check(out_valid, "word taken into an empty output not out a clock later");
        fill_due = !out_valid && source_taken;

        // Check that a waiting word holds
        if (waiting)
            check((out_valid && out_data == waiting_data) != spoil_hold,
                  $sformatf("waiting word %h changed to %h, out_valid %b", waiting_data, out_data, out_valid));
        waiting      = out_valid && !out_ready && !flush;
        waiting_data = out_data;

        // Deliver the output word, which also leaves in a flush clock
        if (out_valid && out_ready && expected.size() > 0 && !(flush && spoil_transfer)) begin
            void'(expected.pop_front());
            void'(taken_at.pop_front());
            delivered++;
        end

        // Drop the words still held at a flush
        if (flush && !spoil_drop) begin
            dropped += expected.size();
            expected.delete();
            taken_at.delete();
        end
    endtask

    // Step through each clock
    // Between edges the inputs first take random values and then the source and sink values, and the
    // outputs must hold through both. The random values include flush_next and a flipped flush, which
    // are put back before the edge. The scoreboard samples 1 ns before the edge.
    always @(posedge clock) begin
        #1.5;
        ready_seen = in_ready;
        valid_seen = out_valid;
        data_seen  = out_data;

        // Toggle the inputs
        #0.5;
        flush_next   = chance(50);
        flush_glitch = chance(50);
        in_valid     = chance(50);
        in_data      = random_word();
        out_ready    = chance(50);
        #1;
        check_steady("with random inputs");

        // Drive the source and the sink
        #1;
        if (!source_valid || source_taken) begin
            source_valid = offer_now || chance(source_percent);
            source_data  = random_word();
        end
        offer_now  = 1'b0;
        sink_ready = chance(sink_percent);
        in_valid   = source_valid;
        in_data    = source_data;
        out_ready  = sink_ready;

        // Start a flush of one to four clocks now and then
        // The decision goes on flush_next, so the flush itself follows a clock later.
        if (flush_left == 0 && flush_percent > 0) begin
            if (chance(flush_percent))
                flush_left = chance(50) ? 1 : 2 + next_random() % 3;
        end
        flush_next   = !reset && flush_left > 0;
        flush_glitch = 1'b0;
        if (flush_left > 0)
            flush_left--;
        #2;
        check_steady("with source and sink inputs");

        // Score the clock
        #3;
        score();
        clock_count++;
    end

    // Run traffic for a number of clocks
    task automatic traffic(input int clocks, input int unsigned source, input int unsigned sink,
                           input int unsigned flush_rate = 0);
        source_percent = source;
        sink_percent   = sink;
        flush_percent  = flush_rate;
        repeat (clocks) @(posedge clock);
    endtask

    // Drain the slice and check that every word came out
    task automatic drain(input string name);
        traffic(8, 0, 100);
        check(expected.size() == 0 && !source_valid,
              $sformatf("%s: %0d words taken and never delivered", name, expected.size()));
        $display("slice: %s done at clock %0d, %0d words through, %0d dropped, %0d checks passed, %0d failed",
                 name, clock_count, delivered, dropped, passed, failed);
    endtask

    // Flush for a number of clocks with a word offered throughout
    // Only the word on the output can leave, in the first flush clock and only if the sink is ready.
    // The flush is decided a clock ahead, and that clock runs on the traffic set before the case, which
    // keeps the occupancy of every case that calls this.
    task automatic flush_case(input string name, input int held, input int clocks, input int unsigned sink);
        int unsigned taken_before;
        int unsigned delivered_before;
        int unsigned dropped_before;
        int          through;

        // Raise flush_next
        flush_left = clocks;
        @(posedge clock);

        // Check the occupancy the case starts from
        check(expected.size() == held,
              $sformatf("%s: slice holds %0d words before the flush, expected %0d", name, expected.size(), held));

        // Flush
        taken_before     = taken;
        delivered_before = delivered;
        dropped_before   = dropped;
        traffic(clocks, 100, sink);
        through = held > 0 && sink == 100 ? 1 : 0;
        check(taken == taken_before && delivered - delivered_before == through &&
              dropped - dropped_before == held - through,
              $sformatf("%s: %0d taken, %0d delivered, %0d dropped across the flush, expected 0, %0d, %0d",
                        name, taken - taken_before, delivered - delivered_before, dropped - dropped_before,
                        through, held - through));

        // Check that full rate resumes at once
        taken_before = taken;
        traffic(10, 100, 100);
        check(taken - taken_before == 10,
              $sformatf("%s: %0d words taken in 10 clocks after the flush", name, taken - taken_before));
        drain($sformatf("flush of %0d clock%s, %s", clocks, clocks == 1 ? "" : "s", name));
    endtask

    // Reset in mid-cycle, then offer a word in the first clock after release
    // Release just after an edge, as a reset synchronizer does, so the outputs are seen after it.
    task automatic pulse_reset(input int clocks);
        #7 reset = 1'b1;
        repeat (clocks) @(posedge clock);
        #0.5 reset = 1'b0;
        offer_now = 1'b1;
    endtask

    // Run every case
    int unsigned start_taken;
    int unsigned start_delivered;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("spoil=%s", spoil));
        void'($value$plusargs("trace=%d", trace_clocks));
        random_state = 32'h9E3779B9 ^ seed;
        spoil_order     = spoil == "order";
        spoil_occupancy = spoil == "occupancy";
        spoil_latency   = spoil == "latency";
        spoil_hold      = spoil == "hold";
        spoil_drop      = spoil == "drop";
        spoil_ready     = spoil == "ready";
        spoil_transfer  = spoil == "transfer";
        spoil_release   = spoil == "release";
        $display("slice: WIDTH %0d, seed %0d", WIDTH, seed);
        if (spoil != "")
            $display("slice: spoiled expectation '%s', this run must fail", spoil);
        check(spoil == "" || spoil_order || spoil_occupancy || spoil_latency || spoil_hold || spoil_drop ||
              spoil_ready || spoil_transfer || spoil_release,
              $sformatf("unknown spoil '%s'", spoil));

        // Power-up reset
        #2 reset = 1'b1;
        repeat (3) @(posedge clock);
        #0.5 reset = 1'b0;
        offer_now = 1'b1;
        drain("power-up reset");

        // Full rate with the sink always ready
        start_taken     = taken;
        start_delivered = delivered;
        traffic(1000, 100, 100);
        check(taken - start_taken == 1000 && delivered - start_delivered == 999,
              $sformatf("full rate: %0d taken and %0d delivered in 1000 clocks",
                        taken - start_taken, delivered - start_delivered));
        drain("full rate");

        // Long stalls of the sink
        for (int i = 0; i < 10; i++) begin
            traffic(300, 100, 0);
            check(expected.size() == 2 && !in_ready && out_valid, "slice not full after a long stall");
            traffic(1 + next_random() % 50, 100, i % 2 == 1 ? 100 : 50);
        end
        drain("long stalls");

        // Flush at each occupancy, for one clock and for three
        for (int clocks = 1; clocks <= 3; clocks += 2) begin
            flush_case("empty", 0, clocks, 100);
            offer_now = 1'b1;
            traffic(3, 0, 0);
            flush_case("one word, sink stalled", 1, clocks, 0);
            offer_now = 1'b1;
            traffic(3, 0, 0);
            flush_case("one word, sink ready", 1, clocks, 100);
            traffic(20, 100, 0);
            flush_case("two words in a sink stall", 2, clocks, 0);
            traffic(20, 100, 0);
            flush_case("two words, sink ready at the flush", 2, clocks, 100);
            traffic(20, 100, 100);
            flush_case("full rate", 1, clocks, 100);
            traffic(20, 100, 100);
            flush_case("full rate, sink stalled at the flush", 1, clocks, 0);
        end

        // Random duty cycles with a rare flush
        traffic(CLOCKS, 50, 50, 1);
        drain("source 50 %, sink 50 %, flush 1 %");
        traffic(CLOCKS, 90, 20, 1);
        drain("source 90 %, sink 20 %, flush 1 %");
        traffic(CLOCKS, 20, 90, 1);
        drain("source 20 %, sink 90 %, flush 1 %");
        traffic(CLOCKS, 100, 70, 1);
        drain("source 100 %, sink 70 %, flush 1 %");
        traffic(CLOCKS, 70, 100, 1);
        drain("source 70 %, sink 100 %, flush 1 %");
        traffic(CLOCKS, 10, 10, 1);
        drain("source 10 %, sink 10 %, flush 1 %");

        // Flushes close together
        traffic(CLOCKS / 4, 80, 60, 20);
        drain("source 80 %, sink 60 %, flush 20 %");

        // Resets in mid-traffic with a rare flush, one with the slice full
        for (int i = 0; i < 12; i++) begin
            traffic(200 + next_random() % 1800, 40 + i * 5, 95 - i * 5, 1);
            pulse_reset(1 + i % 3);
        end
        traffic(100, 100, 0);
        pulse_reset(2);
        drain("resets in mid-traffic");

        $display("slice: %0d checks passed, %0d failed", passed, failed);
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #50ms;
        $display("FAIL time limit reached");
        $display("slice: %0d checks passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
