// Record reader testbench

module tb_record_reader;

    logic         clk_sys = 1'b0;
    logic         rst_sys = 1'b1;
    logic [287:0] record_data;
    logic         read_start = 1'b0;
    logic [31:0]  read_word;

    always #4 clk_sys = !clk_sys;

    record_reader dut (
        .clk_sys     (clk_sys),
        .rst_sys     (rst_sys),
        .record_data (record_data),
        .read_start  (read_start),
        .read_word   (read_word)
    );

    int errors = 0;
    int words  = 0;

    // Read one record, its start in clock 0, and check word k in clock k + 2
    // The task is entered at the falling edge of clock 0 and returns at that of clock restart,
    // where the caller may start the next read.
    task automatic read_record(input int restart);
        read_start = 1'b1;
        @(negedge clk_sys);
        read_start = 1'b0;
        for (int clock = 2; clock <= restart; clock++) begin
            @(negedge clk_sys);
            if (clock - 2 <= 8) begin
                if (read_word !== record_data[32*(10-clock) +: 32]) begin
                    $display("tb_record_reader: ERROR word %0d is %h, expected %h", clock - 2, read_word,
                             record_data[32*(10-clock) +: 32]);
                    errors++;
                end
                words++;
            end
        end
    endtask

    initial begin
        repeat (4) @(negedge clk_sys);
        rst_sys = 1'b0;
        repeat (4) @(negedge clk_sys);

        // Read records back to back, each next start in clock 10
        for (int record = 0; record < 8; record++) begin
            for (int word = 0; word < 9; word++)
                record_data[32*word +: 32] = $urandom;
            read_record(10);
        end

        // Start again in clock 9, which the reader's own check must refuse
        if ($test$plusargs("disturb")) begin
            $display("tb_record_reader: planted restart in clock 9");
            read_record(9);
        end
        read_record(12);

        repeat (4) @(negedge clk_sys);
        $display("tb_record_reader: %0d words, %0d errors", words, errors);
        if (errors == 0)
            $display("tb_record_reader: PASS");
        $finish;
    end

endmodule
