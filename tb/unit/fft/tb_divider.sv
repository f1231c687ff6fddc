// Divider unit testbench

module tb_divider;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        start = 1'b0;
    logic [39:0] numerator = '0, denominator = '0;
    logic        done, zero_denominator;
    logic [16:0] quotient;

    divider dut (.clk, .rst, .start, .numerator, .denominator, .done, .quotient, .zero_denominator);

    always #5 clk = ~clk;

    // Start one division per line, optionally after an abandoned start
    initial begin
        string   stimulus_path, response_path;
        int      stimulus, response, fields, cycles, pulses;
        longint  numerator_value, denominator_value;
        int      abandon_after, gap;

        if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path))
            $fatal(1, "tb_divider: +stimulus= and +response= are required");
        stimulus = $fopen(stimulus_path, "r");
        response = $fopen(response_path, "w");
        if (stimulus == 0 || response == 0)
            $fatal(1, "tb_divider: cannot open the stimulus or response file");

        repeat (3) @(negedge clk);
        rst = 1'b0;

        while (!$feof(stimulus)) begin
            fields = $fscanf(stimulus, "%d %d %d %d\n", numerator_value, denominator_value, abandon_after, gap);
            if (fields != 4)
                $fatal(1, "tb_divider: bad stimulus line");

            pulses = 0;
            if (abandon_after > 0) begin
                @(negedge clk);
                start       = 1'b1;
                numerator   = 40'd5;
                denominator = 40'd0;
                @(negedge clk);
                start = 1'b0;
                repeat (abandon_after - 1) begin
                    @(negedge clk);
                    pulses += int'(done);
                end
            end

            @(negedge clk);
            start       = 1'b1;
            numerator   = 40'(numerator_value);
            denominator = 40'(denominator_value);
            cycles = 0;
            @(negedge clk);
            start = 1'b0;
            pulses += int'(done);
            while (!done && cycles < 100) begin
                @(negedge clk);
                cycles++;
            end
            @(negedge clk);
            pulses += int'(done);
            $fwrite(response, "%0d %0d %0d %0d %0d %0d\n", numerator_value, denominator_value, quotient,
                    zero_denominator, cycles, pulses);
            repeat (gap) @(negedge clk);
        end

        $fwrite(response, "end\n");
        $fclose(response);
        $display("tb_divider: done");
        $finish;
    end

endmodule
