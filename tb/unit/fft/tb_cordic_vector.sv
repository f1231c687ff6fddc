// CORDIC unit testbench

module tb_cordic_vector;

    logic               clk = 1'b0;
    logic               rst = 1'b1;
    logic               start = 1'b0;
    logic signed [17:0] x_in = '0, y_in = '0;
    logic               done;
    logic [15:0]        angle;
    logic [20:0]        magnitude;

    cordic_vector dut (.clk, .rst, .start, .load(start), .x_in, .y_in, .done, .angle, .magnitude);

    always #5 clk = ~clk;

    // Start one vector per line, optionally after an abandoned start
    initial begin
        string  stimulus_path, response_path;
        int     stimulus, response, fields, cycles, pulses;
        int     x_value, y_value, abandon_after, gap;

        if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path))
            $fatal(1, "tb_cordic_vector: +stimulus= and +response= are required");
        stimulus = $fopen(stimulus_path, "r");
        response = $fopen(response_path, "w");
        if (stimulus == 0 || response == 0)
            $fatal(1, "tb_cordic_vector: cannot open the stimulus or response file");

        repeat (3) @(negedge clk);
        rst = 1'b0;

        while (!$feof(stimulus)) begin
            fields = $fscanf(stimulus, "%d %d %d %d\n", x_value, y_value, abandon_after, gap);
            if (fields != 4)
                $fatal(1, "tb_cordic_vector: bad stimulus line");

            pulses = 0;
            if (abandon_after > 0) begin
                @(negedge clk);
                start = 1'b1;
                x_in  = 18'sd12345;
                y_in  = -18'sd999;
                @(negedge clk);
                start = 1'b0;
                repeat (abandon_after - 1) begin
                    @(negedge clk);
                    pulses += int'(done);
                end
            end

            @(negedge clk);
            start = 1'b1;
            x_in  = 18'(x_value);
            y_in  = 18'(y_value);
            cycles = 0;
            @(negedge clk);
            start = 1'b0;
            pulses += int'(done);
            while (!done && cycles < 200) begin
                @(negedge clk);
                cycles++;
            end
            @(negedge clk);
            pulses += int'(done);
            $fwrite(response, "%0d %0d %0d %0d %0d %0d\n", x_value, y_value, angle, magnitude, cycles, pulses);
            repeat (gap) @(negedge clk);
        end

        $fwrite(response, "end\n");
        $fclose(response);
        $display("tb_cordic_vector: done");
        $finish;
    end

endmodule
