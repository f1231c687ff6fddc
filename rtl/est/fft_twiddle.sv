// FFT twiddle multiplier

module fft_twiddle #(
    parameter int LENGTH   = 512,
    parameter int UPSTREAM = 0,
    parameter bit REPLAY   = 1'b0
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               lead_valid,
    input  logic               in_valid,
    input  logic signed [17:0] in_re,
    input  logic signed [17:0] in_im,
    output logic               out_valid,
    output logic signed [17:0] out_re,
    output logic signed [17:0] out_im
);

    localparam int LENGTH_BITS = $clog2(LENGTH);
    localparam int LATENCY     = 4;

    // Frame position of the sample two clocks ahead of the input
    // The position counts lead_valid, the valid flag two clocks upstream, so that the table
    // word is ready when its sample arrives and the sample needs no alignment registers.
    logic [8:0] position;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            position <= 9'(512 - UPSTREAM % 512);
        else if (lead_valid)
            position <= position + 9'd1;
    end

    // Look up the twiddle, two clocks
    logic [35:0] twiddle_word;

    generate
        if (LENGTH == 512) begin : table_512
            // Skip offsets 64 to 127 of each quarter, a replayed frame repeats offsets 0 to 63 there
            fft_twiddle_rom_512 rom (.clk, .address({position[8:7], position[5:0]}), .word(twiddle_word));
        end else if (LENGTH == 128) begin : table_128
            fft_twiddle_rom_128 rom (.clk, .address(position[LENGTH_BITS-1:0]), .word(twiddle_word));
        end else if (LENGTH == 32) begin : table_32
            fft_twiddle_rom_32 rom (.clk, .address(position[LENGTH_BITS-1:0]), .word(twiddle_word));
        end else begin : table_8
            fft_twiddle_rom_8 rom (.clk, .address(position[LENGTH_BITS-1:0]), .word(twiddle_word));
        end
    endgenerate

    // Carry the valid flag along the pipeline
    logic [LATENCY-1:0] valid_pipe;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            valid_pipe <= '0;
        else
            valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end

    assign out_valid = valid_pipe[LATENCY-1];

    // Multiply, two clocks
    logic signed [17:0] cosine, sine;
    logic signed [35:0] re_cosine, im_sine, im_cosine, re_sine;

    assign cosine = twiddle_word[35:18];
    assign sine   = twiddle_word[17:0];

    fft_multiplier multiplier_re_cosine (.clk, .a(in_re), .b(cosine), .product(re_cosine));
    fft_multiplier multiplier_im_sine   (.clk, .a(in_im), .b(sine),   .product(im_sine));
    fft_multiplier multiplier_im_cosine (.clk, .a(in_im), .b(cosine), .product(im_cosine));
    fft_multiplier multiplier_re_sine   (.clk, .a(in_re), .b(sine),   .product(re_sine));

    // Sum the products, keep the bits from 15 up
    logic signed [21:0] product_re, product_im;

    always_ff @(posedge clk) begin
        product_re <= 22'((37'(re_cosine) + 37'(im_sine)) >>> 15);
        product_im <= 22'((37'(im_cosine) - 37'(re_sine)) >>> 15);
    end

    // Round at bit 16
    // A replay also halves here, for the butterfly of stage pair 2 whose partner is always zero.
    // Rounding at bit 16 and then halving equals rounding at bit 17 with an offset of 3/4.
    // The upper bits only feed the range check in simulation
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [20:0] rounded_re, rounded_im;
    /* verilator lint_on UNUSEDSIGNAL */

    assign rounded_re = REPLAY ? 21'((product_re + 22'sd3) >>> 2) : product_re[21:1] + 21'(product_re[0]);
    assign rounded_im = REPLAY ? 21'((product_im + 22'sd3) >>> 2) : product_im[21:1] + 21'(product_im[0]);

    // Keep the low bits without the symmetric clamp
    // With inputs 60 to 511 of a frame at zero no result reaches the clamp, so simulation
    // stops on any result outside -131071 to +131071 instead.
    always_ff @(posedge clk) begin
        out_re <= rounded_re[17:0];
        out_im <= rounded_im[17:0];
    end

`ifndef SYNTHESIS
    function automatic logic symmetric(input logic signed [20:0] value);
        symmetric = value >= -21'sd131071 && value <= 21'sd131071;
    endfunction

    always @(posedge clk) begin
        if (valid_pipe[LATENCY-2] && !(symmetric(rounded_re) && symmetric(rounded_im)))
            $fatal(1, "fft_twiddle %0d: result (%0d, %0d) outside the symmetric range", LENGTH, rounded_re, rounded_im);
    end
`endif

endmodule
