// Vectoring CORDIC

module cordic_vector (
    input  logic               clk,
    input  logic               rst,
    input  logic               start,
    input  logic               load,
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

    // Shift each operand one bit a clock
    // Iteration i takes the other operand, inverted for a subtraction, shifts it i times and then
    // adds it, so it takes i + 2 clocks. A 15-position barrel shifter took about 120 LUTs for each
    // operand, against one shift register here.
    typedef enum logic [1:0] {
        IDLE,
        TAKE,
        SHIFT,
        ADD
    } state_t;

    state_t             state;
    logic signed [20:0] x, y;
    logic        [15:0] z;
    logic        [3:0]  iteration;
    logic        [3:0]  shifts_left;
    logic               rotated;

    // Sequence the iterations
    // The receiving logic sees done on the 137th clock edge after the one that took start, and
    // the results hold until the next start. A start while busy abandons the running vector.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state       <= IDLE;
            done        <= 1'b0;
            iteration   <= 4'd0;
            shifts_left <= 4'd0;
            rotated     <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                state     <= ADD;
                iteration <= 4'd0;
                rotated   <= 1'b0;
            end else begin
                case (state)
                    TAKE: begin
                        shifts_left <= iteration;
                        if (iteration == 4'd0)
                            state <= ADD;
                        else
                            state <= SHIFT;
                    end

                    SHIFT: begin
                        shifts_left <= shifts_left - 4'd1;
                        if (shifts_left == 4'd1)
                            state <= ADD;
                    end

                    ADD: begin
                        rotated <= 1'b1;
                        if (rotated)
                            iteration <= iteration + 4'd1;
                        if (rotated && iteration == 4'd14) begin
                            state <= IDLE;
                            done  <= 1'b1;
                        end else begin
                            state <= TAKE;
                        end
                    end

                    default: ;
                endcase
            end
        end
    end

    // Prepare the operands
    // On start the input enters with the sign of x folded in, which turns a left half-plane
    // vector by half a cycle, and the first add takes it into x and y. Otherwise one rotation is
    // added or subtracted. The operand registers take load, a copy of start made by the caller
    // with the same value on every edge, so that start's operand loads and the sequencer's and
    // sums' loads are two nets.
`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && !$isunknown(start))
            assert (load == start)
                else $error("cordic_vector: load differs from start");
`endif

    logic        [20:0] x_addend, y_addend;
    logic        [15:0] z_addend;
    logic               x_carry, y_carry, z_carry;
    logic               y_negative, x_in_negative;

    // Bit 17 of y_in repeats bit 16 within the input range
    logic y_in_top_unused;

    assign y_in_top_unused = y_in[17];
    assign x_in_negative   = x_in[17];
    assign y_negative      = y[20];

    always_ff @(posedge clk) begin
        if (load) begin
            // Scale the input by 16, a bin stays within 21,722, so bits 17 and 16 are sign copies
            x_addend <= {x_in[16:0], 4'b0000} ^ {21{x_in_negative}};
            y_addend <= {y_in[16:0], 4'b0000} ^ {21{x_in_negative}};
            z_addend <= {x_in_negative, 15'd0};
            x_carry  <= x_in_negative;
            y_carry  <= x_in_negative;
            z_carry  <= 1'b0;
        end else if (state == TAKE) begin
            x_addend <= y ^ {21{y_negative}};
            y_addend <= x ^ {21{!y_negative}};
            z_addend <= step_angle(iteration) ^ {16{y_negative}};
            x_carry  <= y_negative;
            y_carry  <= !y_negative;
            z_carry  <= y_negative;
        end else if (state == SHIFT) begin
            x_addend <= {x_addend[20], x_addend[20:1]};
            y_addend <= {y_addend[20], y_addend[20:1]};
        end
    end

    // Add the operands
    always_ff @(posedge clk) begin
        if (start) begin
            x <= 21'd0;
            y <= 21'd0;
            z <= 16'd0;
        end else if (state == ADD) begin
            x <= x + $signed(x_addend) + 21'(x_carry);
            y <= y + $signed(y_addend) + 21'(y_carry);
            z <= z + z_addend + 16'(z_carry);
        end
    end

    assign angle     = z;
    assign magnitude = x;

endmodule
