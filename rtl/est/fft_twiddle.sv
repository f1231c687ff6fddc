// FFT twiddle multiplier

module fft_twiddle #(
    parameter int LENGTH   = 512,
    parameter int UPSTREAM = 0
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               in_valid,
    input  logic signed [17:0] in_re,
    input  logic signed [17:0] in_im,
    output logic               out_valid,
    output logic signed [17:0] out_re,
    output logic signed [17:0] out_im
);

    localparam int LENGTH_BITS = $clog2(LENGTH);
    localparam int LATENCY     = 7;

    // Frame position of the sample at the input
    logic [8:0] position;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            position <= 9'(512 - UPSTREAM % 512);
        else if (in_valid)
            position <= position + 9'd1;
    end

    // Look up the twiddle, two clocks
    logic [35:0] twiddle_word;

    generate
        if (LENGTH == 512) begin : table_512
            fft_twiddle_rom_512 rom (.clk, .address(position[LENGTH_BITS-1:0]), .word(twiddle_word));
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

    // Align the sample with the table output
    logic signed [17:0] delayed_re, delayed_im, factor_re, factor_im;
    logic signed [17:0] cosine, sine;

    always_ff @(posedge clk) begin
        delayed_re <= in_re;
        delayed_im <= in_im;
        factor_re  <= delayed_re;
        factor_im  <= delayed_im;
    end

    assign cosine = twiddle_word[35:18];
    assign sine   = twiddle_word[17:0];

    // Multiply, two clocks
    logic signed [35:0] re_cosine, im_sine, im_cosine, re_sine;

    fft_multiplier multiplier_re_cosine (.clk, .a(factor_re), .b(cosine), .product(re_cosine));
    fft_multiplier multiplier_im_sine   (.clk, .a(factor_im), .b(sine),   .product(im_sine));
    fft_multiplier multiplier_im_cosine (.clk, .a(factor_im), .b(cosine), .product(im_cosine));
    fft_multiplier multiplier_re_sine   (.clk, .a(factor_re), .b(sine),   .product(re_sine));

    // Sum the products, keep the bits from 15 up
    logic signed [21:0] product_re, product_im;

    always_ff @(posedge clk) begin
        product_re <= 22'((37'(re_cosine) + 37'(im_sine)) >>> 15);
        product_im <= 22'((37'(im_cosine) - 37'(re_sine)) >>> 15);
    end

    // Round at bit 16
    logic signed [20:0] rounded_re, rounded_im;

    always_ff @(posedge clk) begin
        rounded_re <= product_re[21:1] + 21'(product_re[0]);
        rounded_im <= product_im[21:1] + 21'(product_im[0]);
    end

    // Clamp to the symmetric range, testing bits rather than comparing
    function automatic logic signed [17:0] clamp_symmetric(input logic signed [20:0] value);
        logic above, below;
        above = !value[20] && value[19:17] != 3'b000;
        below = value[20] && (value[19:17] != 3'b111 || value[16:0] == 17'd0);
        if (above)
            clamp_symmetric = 18'sd131071;
        else if (below)
            clamp_symmetric = -18'sd131071;
        else
            clamp_symmetric = value[17:0];
    endfunction

    always_ff @(posedge clk) begin
        out_re <= clamp_symmetric(rounded_re);
        out_im <= clamp_symmetric(rounded_im);
    end

endmodule
