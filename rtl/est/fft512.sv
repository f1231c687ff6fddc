// 512-point streaming FFT

module fft512 (
    input  logic               clk,
    input  logic               rst,
    input  logic               in_valid,
    input  logic signed [17:0] in_re,
    input  logic signed [17:0] in_im,
    output logic               out_valid,
    output logic signed [17:0] out_re,
    output logic signed [17:0] out_im,
    output logic        [8:0]  out_index,
    output logic               out_frame_start
);

    // Output i of a frame is completed by input 511 + i counted from the frame's first input.
    // The receiving logic samples that output on the 48th clock edge after the one that took the
    // completing input, with or without gaps in the input. The last output of a frame therefore
    // waits for 511 inputs of the next frame, which can be zeros.
    logic [13:0]       valid;
    logic [13:0][17:0] re, im;

    // Register the input, clamped to -131071 to +131071 so that no butterfly can overflow
    function automatic logic [17:0] clamp(input logic [17:0] value);
        clamp = {value[17:1], value[0] || value == 18'h20000};
    endfunction

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            valid[0] <= 1'b0;
        else
            valid[0] <= in_valid;
    end

    always_ff @(posedge clk) begin
        re[0] <= clamp(in_re);
        im[0] <= clamp(in_im);
    end

    // Stage pair 1, L = 512
    fft_butterfly #(.DELAY(256), .UPSTREAM(0)) butterfly_256 (
        .clk, .rst,
        .in_valid(valid[0]), .in_re(re[0]), .in_im(im[0]),
        .out_valid(valid[1]), .out_re(re[1]), .out_im(im[1])
    );

    fft_butterfly #(.DELAY(128), .UPSTREAM(256), .ROTATE(1'b1)) butterfly_128 (
        .clk, .rst,
        .in_valid(valid[1]), .in_re(re[1]), .in_im(im[1]),
        .out_valid(valid[2]), .out_re(re[2]), .out_im(im[2])
    );

    fft_twiddle #(.LENGTH(512), .UPSTREAM(384)) twiddle_512 (
        .clk, .rst,
        .in_valid(valid[2]), .in_re(re[2]), .in_im(im[2]),
        .out_valid(valid[3]), .out_re(re[3]), .out_im(im[3])
    );

    // Stage pair 2, L = 128
    fft_butterfly #(.DELAY(64), .UPSTREAM(384)) butterfly_64 (
        .clk, .rst,
        .in_valid(valid[3]), .in_re(re[3]), .in_im(im[3]),
        .out_valid(valid[4]), .out_re(re[4]), .out_im(im[4])
    );

    fft_butterfly #(.DELAY(32), .UPSTREAM(448), .ROTATE(1'b1)) butterfly_32 (
        .clk, .rst,
        .in_valid(valid[4]), .in_re(re[4]), .in_im(im[4]),
        .out_valid(valid[5]), .out_re(re[5]), .out_im(im[5])
    );

    fft_twiddle #(.LENGTH(128), .UPSTREAM(480)) twiddle_128 (
        .clk, .rst,
        .in_valid(valid[5]), .in_re(re[5]), .in_im(im[5]),
        .out_valid(valid[6]), .out_re(re[6]), .out_im(im[6])
    );

    // Stage pair 3, L = 32
    fft_butterfly #(.DELAY(16), .UPSTREAM(480)) butterfly_16 (
        .clk, .rst,
        .in_valid(valid[6]), .in_re(re[6]), .in_im(im[6]),
        .out_valid(valid[7]), .out_re(re[7]), .out_im(im[7])
    );

    fft_butterfly #(.DELAY(8), .UPSTREAM(496), .ROTATE(1'b1)) butterfly_8 (
        .clk, .rst,
        .in_valid(valid[7]), .in_re(re[7]), .in_im(im[7]),
        .out_valid(valid[8]), .out_re(re[8]), .out_im(im[8])
    );

    fft_twiddle #(.LENGTH(32), .UPSTREAM(504)) twiddle_32 (
        .clk, .rst,
        .in_valid(valid[8]), .in_re(re[8]), .in_im(im[8]),
        .out_valid(valid[9]), .out_re(re[9]), .out_im(im[9])
    );

    // Stage pair 4, L = 8
    fft_butterfly #(.DELAY(4), .UPSTREAM(504)) butterfly_4 (
        .clk, .rst,
        .in_valid(valid[9]), .in_re(re[9]), .in_im(im[9]),
        .out_valid(valid[10]), .out_re(re[10]), .out_im(im[10])
    );

    fft_butterfly #(.DELAY(2), .UPSTREAM(508), .ROTATE(1'b1)) butterfly_2 (
        .clk, .rst,
        .in_valid(valid[10]), .in_re(re[10]), .in_im(im[10]),
        .out_valid(valid[11]), .out_re(re[11]), .out_im(im[11])
    );

    fft_twiddle #(.LENGTH(8), .UPSTREAM(510)) twiddle_8 (
        .clk, .rst,
        .in_valid(valid[11]), .in_re(re[11]), .in_im(im[11]),
        .out_valid(valid[12]), .out_re(re[12]), .out_im(im[12])
    );

    // Last radix-2 stage
    fft_butterfly #(.DELAY(1), .UPSTREAM(510)) butterfly_1 (
        .clk, .rst,
        .in_valid(valid[12]), .in_re(re[12]), .in_im(im[12]),
        .out_valid(valid[13]), .out_re(re[13]), .out_im(im[13])
    );

    // Count output positions, the first 511 outputs after reset belong to no frame
    logic [8:0] position;
    logic       primed;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            position <= 9'd1;
            primed   <= 1'b0;
        end else if (valid[13]) begin
            position <= position + 9'd1;
            if (position == 9'd0)
                primed <= 1'b1;
        end
    end

    // Register the output
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            out_valid       <= 1'b0;
            out_frame_start <= 1'b0;
        end else begin
            out_valid       <= valid[13] && (primed || position == 9'd0);
            out_frame_start <= valid[13] && position == 9'd0;
        end
    end

    always_ff @(posedge clk) begin
        out_re    <= re[13];
        out_im    <= im[13];
        out_index <= position;
    end

endmodule
