// Carry chain cases

module carry_slot #(
    parameter WIDTH = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [20:0] a,
    input  wire [20:0] b,
    input  wire [3:0]  c,
    output wire [22*10-1:0] y
);

    wire [WIDTH-1:0] x = a[WIDTH-1:0];
    wire [WIDTH-1:0] z = b[WIDTH-1:0];

    // Adders and subtractors
    wire [WIDTH-1:0] sum = x + z;
    wire [WIDTH:0]   sum_carry = x + z;
    wire [WIDTH-1:0] sum_constant = x + 7;
    wire [WIDTH-1:0] sum_carry_in = x + z + c[0];
    wire [WIDTH-1:0] difference = x - z;

    // Comparators
    wire less = x < z;
    wire at_least = x >= 11;

    // Counters and an accumulator
    reg [WIDTH-1:0] up, down, total;

    always @(posedge clk) begin
        if (rst) begin
            up <= 0;
            down <= 0;
            total <= 0;
        end else begin
            if (c[1])
                up <= up + 1'b1;
            if (c[2])
                down <= down - 1'b1;
            if (c[3])
                total <= total + x;
        end
    end

    assign y = {22'(sum), 22'(sum_carry), 22'(sum_constant), 22'(sum_carry_in), 22'(difference),
                22'(less), 22'(at_least), 22'(up), 22'(down), 22'(total)};

endmodule

// Chains that the fold must leave alone, one whose middle carry is read and one whose carry input is
// driven by logic, each with a free last half
module built_chains (
    input  wire [20:0] a,
    input  wire [20:0] b,
    input  wire [3:0]  c,
    output wire [7:0]  y
);

    localparam [15:0] ADD = 16'b1001011010101010;

    wire tapped_carry;
    wire driven_carry;

    CCU2C #(.INIT0(ADD), .INIT1(ADD), .INJECT1_0("NO"), .INJECT1_1("NO")) tapped_low (
        .CIN(1'b0), .A0(a[10]), .B0(b[0]), .C0(1'b0), .D0(1'b1), .A1(a[11]), .B1(b[1]), .C1(1'b0), .D1(1'b1),
        .S0(y[0]), .S1(y[1]), .COUT(tapped_carry)
    );
    CCU2C #(.INIT0(ADD), .INIT1(ADD), .INJECT1_0("NO"), .INJECT1_1("NO")) tapped_high (
        .CIN(tapped_carry), .A0(a[12]), .B0(b[2]), .C0(1'b0), .D0(1'b1), .A1(1'b0), .B1(1'b0), .C1(1'b0), .D1(1'b1),
        .S0(y[2]), .S1(), .COUT()
    );
    assign y[3] = tapped_carry ^ c[3];

    CCU2C #(.INIT0(ADD), .INIT1(ADD), .INJECT1_0("NO"), .INJECT1_1("NO")) driven_low (
        .CIN(c[0] & c[1]), .A0(a[3]), .B0(b[3]), .C0(1'b0), .D0(1'b1), .A1(a[4]), .B1(b[4]), .C1(1'b0), .D1(1'b1),
        .S0(y[4]), .S1(y[5]), .COUT(driven_carry)
    );
    CCU2C #(.INIT0(ADD), .INIT1(ADD), .INJECT1_0("NO"), .INJECT1_1("NO")) driven_high (
        .CIN(driven_carry), .A0(a[5]), .B0(b[5]), .C0(1'b0), .D0(1'b1), .A1(1'b0), .B1(1'b0), .C1(1'b0), .D1(1'b1),
        .S0(y[6]), .S1(), .COUT()
    );
    assign y[7] = 1'b0;

endmodule

module carry_chains (
    input  wire        clk,
    input  wire        rst,
    input  wire [20:0] a,
    input  wire [20:0] b,
    input  wire [3:0]  c,
    output wire [18*220+8-1:0] y
);

    localparam [18*5-1:0] WIDTHS = {5'd1, 5'd2, 5'd3, 5'd4, 5'd5, 5'd6, 5'd7, 5'd8, 5'd9,
                                    5'd11, 5'd12, 5'd13, 5'd15, 5'd16, 5'd17, 5'd19, 5'd20, 5'd21};

    genvar slot;
    generate
        for (slot = 0; slot < 18; slot = slot + 1) begin : slots
            carry_slot #(.WIDTH(WIDTHS[5*slot +: 5])) chains (
                .clk(clk), .rst(rst), .a(a), .b(b), .c(c), .y(y[220*slot +: 220])
            );
        end
    endgenerate

    built_chains built (.a(a), .b(b), .c(c), .y(y[18*220 +: 8]));

endmodule
