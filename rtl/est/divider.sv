// Non-restoring divider

module divider (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic [39:0] numerator,
    input  logic [39:0] denominator,
    output logic        done,
    output logic [16:0] quotient,
    output logic        zero_denominator
);

    // Divide by twice the denominator so that 17 steps give floor(n * 2^15 / d)
    // A negative trial is kept and the next step adds the divisor back, so the adder's result goes
    // straight into the remainder. The select that a restoring step needs after its borrow (41 loads
    // at the end of the carry chain) becomes the registered sign in front of the adder, and the
    // quotient bits are the same.
    //
    // Each step takes two clocks: the first adds the low 21 bits and registers their sum and carry,
    // the second adds the high 21 bits and takes the step. The 42-bit chain of one clock was the
    // worst sys path of several routes of the image (8.0 ns with 42 logic levels).
    logic [41:0] remainder;
    logic [5:0]  clocks_left;
    logic        busy;
    logic        high_half;

    // The receiving logic sees done on the 35th clock edge after the one that took start, and the
    // quotient holds until the next start. A start while busy abandons the running division. The
    // quotient is exact for any numerator below four times the denominator, where every trial lies
    // within plus or minus twice the denominator and fits the 42-bit remainder. The denominator is
    // not copied, so it must hold from start to done.
    assign high_half = clocks_left[0];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            busy        <= 1'b0;
            done        <= 1'b0;
            clocks_left <= 6'd0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy        <= 1'b1;
                clocks_left <= 6'd34;
            end else if (busy) begin
                clocks_left <= clocks_left - 6'd1;
                if (clocks_left == 6'd1) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    // Add or subtract twice the denominator by the last sign
    // The divisor's low bit is zero, so the trial's low bit is the remainder's, and the carry of a
    // subtraction enters through a constant one below the remainder's upper bits. The low half
    // adds bits 20:0 of both operands, the high half bits 41:21 with the low half's carry.
    logic        negative;
    logic [40:0] operand;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [21:0] low_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [19:0] low_half;
    logic        low_carry;
    logic [20:0] high_sum;
    logic [41:0] trial;

    assign operand  = {1'b0, denominator} ^ {41{!negative}};
    assign low_sum  = {1'b0, remainder[20:1], 1'b1} + {1'b0, operand[19:0], !negative};
    assign high_sum = remainder[41:21] + operand[40:20] + 21'(low_carry);
    assign trial    = {high_sum, low_half, remainder[0]};

    always_ff @(posedge clk) begin
        low_half  <= low_sum[20:1];
        low_carry <= low_sum[21];
    end

    always_ff @(posedge clk)
        if (start)
            negative <= 1'b0;
        else if (busy && high_half)
            negative <= trial[41];

    always_ff @(posedge clk) begin
        if (start) begin
            remainder        <= {2'b00, numerator};
            zero_denominator <= denominator == 40'd0;
        end else if (busy && high_half) begin
            remainder <= {trial[40:0], 1'b0};
        end
    end

    // Shift in the quotient bits
    // A zero denominator holds the quotient at zero through the register's reset, so the new bit
    // goes from the carry chain to the register without a LUT.
    always_ff @(posedge clk)
        if (start || zero_denominator)
            quotient <= 17'd0;
        else if (busy && high_half)
            quotient <= {quotient[15:0], !trial[41]};

`ifndef SYNTHESIS
    // Check the denominator hold
    // Every step from the start edge to the edge that raises done reads the denominator, while the
    // numerator is copied at the start and may change at once.
    logic [39:0] denominator_taken;

    always @(posedge clk) begin
        if (start)
            denominator_taken <= denominator;
    end

    always @(posedge clk or posedge rst) begin
        if (!rst && busy && !start)
            assert (denominator === denominator_taken)
                else $fatal(1, "divider: denominator changed from %h to %h with %0d clocks left",
                            denominator_taken, denominator, clocks_left);
    end
`endif

endmodule
