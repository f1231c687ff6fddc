// Vectoring CORDIC

module cordic_vector (
    input  logic               clk,
    input  logic               rst,
    input  logic               start,
    input  logic signed [17:0] x_in,
    input  logic signed [17:0] y_in,
    output logic               done,
    output logic        [15:0] angle,
    output logic        [20:0] magnitude
);

    // Angle step of iteration i in 2^-16 cycle
    function automatic logic [15:0] step_angle(input logic [3:0] iteration);
        case (iteration)
            4'd0:    step_angle = 16'd8192;
            4'd1:    step_angle = 16'd4836;
            4'd2:    step_angle = 16'd2555;
            4'd3:    step_angle = 16'd1297;
            4'd4:    step_angle = 16'd651;
            4'd5:    step_angle = 16'd326;
            4'd6:    step_angle = 16'd163;
            4'd7:    step_angle = 16'd81;
            4'd8:    step_angle = 16'd41;
            4'd9:    step_angle = 16'd20;
            4'd10:   step_angle = 16'd10;
            4'd11:   step_angle = 16'd5;
            4'd12:   step_angle = 16'd3;
            default: step_angle = 16'd1;
        endcase
    endfunction

    logic signed [20:0] x, y;
    logic        [15:0] z;
    logic        [3:0]  iteration;
    logic               busy;

    // Shift both parts by the iteration number
    logic signed [20:0] x_shifted, y_shifted;

    assign x_shifted = x >>> iteration;
    assign y_shifted = y >>> iteration;

    // Load through the adders, so that no select follows them. On start the vector enters with
    // the sign of x folded in, otherwise one rotation is added or subtracted.
    logic        y_negative, x_in_negative, x_carry, y_carry;
    logic [20:0] x_base, y_base, x_addend, y_addend;

    // Bit 17 of y_in repeats bit 16 within the input range
    logic y_in_top_unused;

    assign y_in_top_unused = y_in[17];
    assign y_negative      = y[20];
    assign x_in_negative = x_in[17];

    assign x_base   = start ? 21'd0 : x;
    assign y_base   = start ? 21'd0 : y;
    // Scale the input by 16 on entry
    // A bin stays within 21,722, so bits 17 and 16 of the input are copies of its sign.
    assign x_addend = start ? {x_in[16:0], 4'b0000} ^ {21{x_in_negative}} : y_shifted ^ {21{y_negative}};
    assign y_addend = start ? {y_in[16:0], 4'b0000} ^ {21{x_in_negative}} : x_shifted ^ {21{!y_negative}};
    assign x_carry  = start ? x_in_negative : y_negative;
    assign y_carry  = start ? x_in_negative : !y_negative;

    // The receiving logic sees done on the 16th clock edge after the one that took start, and
    // the results hold until the next start. A start while busy abandons the running vector.
    assign angle     = z;
    assign magnitude = x;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            busy      <= 1'b0;
            done      <= 1'b0;
            iteration <= 4'd0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy      <= 1'b1;
                iteration <= 4'd0;
            end else if (busy) begin
                iteration <= iteration + 4'd1;
                if (iteration == 4'd14) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    // Turn a left half-plane vector by half a cycle on start
    always_ff @(posedge clk) begin
        if (start || busy) begin
            x <= x_base + x_addend + 21'(x_carry);
            y <= y_base + y_addend + 21'(y_carry);
        end
        if (start)
            z <= x_in_negative ? 16'd32768 : 16'd0;
        else if (busy)
            z <= y_negative ? z - step_angle(iteration) : z + step_angle(iteration);
    end

endmodule
