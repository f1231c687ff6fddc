// Restoring divider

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
    logic [41:0] remainder;
    logic [40:0] divisor;

    assign divisor = {denominator, 1'b0};
    logic [4:0]  steps_left;
    logic        busy;
    logic [42:0] trial;

    assign trial = {1'b0, remainder} - {2'b00, divisor};

    // The receiving logic sees done on the 18th clock edge after the one that took start, and the
    // quotient holds until the next start. A start while busy abandons the running division. The
    // quotient is exact for any numerator below four times the denominator. The denominator is not
    // copied, so it must hold from start to done.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            busy       <= 1'b0;
            done       <= 1'b0;
            steps_left <= 5'd0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy       <= 1'b1;
                steps_left <= 5'd17;
            end else if (busy) begin
                steps_left <= steps_left - 5'd1;
                if (steps_left == 5'd1) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            remainder        <= {2'b00, numerator};
            quotient         <= 17'd0;
            zero_denominator <= denominator == 40'd0;
        end else if (busy) begin
            // Subtract when it leaves no borrow, then shift
            if (!trial[42]) begin
                remainder <= 42'(trial << 1);
                quotient  <= {quotient[15:0], !zero_denominator};
            end else begin
                remainder <= {remainder[40:0], 1'b0};
                quotient  <= {quotient[15:0], 1'b0};
            end
        end
    end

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
                else $fatal(1, "divider: denominator changed from %h to %h with %0d steps left",
                            denominator_taken, denominator, steps_left);
    end
`endif

endmodule
