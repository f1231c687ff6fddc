// Divider hold testbench

module tb_divider_hold;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        start = 1'b0;
    logic [39:0] numerator = '0;
    logic [39:0] denominator = '0;
    logic        done;
    logic [16:0] quotient;
    logic        zero_denominator;

    always #4 clk = !clk;

    divider divide (
        .clk              (clk),
        .rst              (rst),
        .start            (start),
        .numerator        (numerator),
        .denominator      (denominator),
        .done             (done),
        .quotient         (quotient),
        .zero_denominator (zero_denominator)
    );

    // Divide pairs with the numerator below four times the denominator
    localparam int DIVIDES = 8;

    logic [39:0] numerators   [0:DIVIDES-1];
    logic [39:0] denominators [0:DIVIDES-1];
    logic [56:0] expected;
    int          errors = 0;
    int          disturb_at = -1;

    initial begin
        numerators[0] = 40'd0;             denominators[0] = 40'd1;
        numerators[1] = 40'd1;             denominators[1] = 40'd3;
        numerators[2] = 40'd848674;        denominators[2] = 40'd848675;
        numerators[3] = 40'd3393;          denominators[3] = 40'd849;
        numerators[4] = 40'h3F_FFFF_FFFF;  denominators[4] = 40'h10_0000_0000;
        numerators[5] = 40'd123456789;     denominators[5] = 40'd987654321;
        numerators[6] = 40'd77;            denominators[6] = 40'd0;
        numerators[7] = 40'd999999;        denominators[7] = 40'd250001;

        // Change the denominator on this divide when +disturb is given
        if ($test$plusargs("disturb"))
            disturb_at = 3;

        repeat (3) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);

        for (int index = 0; index < DIVIDES; index++) begin
            numerator   = numerators[index];
            denominator = denominators[index];
            start       = 1'b1;
            @(negedge clk);
            start     = 1'b0;
            numerator = ~numerator;

            // Change the numerator at once, which is allowed, and the denominator midway if asked
            for (int step = 0; step < 34 && !done; step++) begin
                if (index == disturb_at && step == 8) begin
                    $display("disturb: denominator changed on divide %0d", index);
                    denominator = denominator + 40'd1;
                end
                @(negedge clk);
            end
            while (!done) @(negedge clk);

            expected = (denominators[index] == 40'd0) ? 57'd0
                     : ({17'd0, numerators[index]} << 15) / {17'd0, denominators[index]};
            if (quotient != expected[16:0] || zero_denominator != (denominators[index] == 40'd0)) begin
                $display("ERROR divide %0d: %0d / %0d gave %0d, expected %0d", index, numerators[index],
                         denominators[index], quotient, expected[16:0]);
                errors++;
            end else begin
                $display("divide %0d: %0d / %0d = %0d", index, numerators[index], denominators[index], quotient);
            end
            @(negedge clk);
        end

        $display("done: %0d divides, %0d errors", DIVIDES, errors);
        if (errors != 0)
            $fatal(1, "divider errors");
        $finish;
    end

endmodule
