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
    logic [10:0]       valid;
    logic [10:0][17:0] re, im;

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

    // Stage pair 1 and the first butterfly of stage pair 2
    // Inputs 60 to 511 are zero, so these three butterflies only ever pair a value with zero.
    // Output q*128 + c*64 + m of the third (m below 64) is half(cmul(half(half(x[m])),
    // W(512, m*[0,2,1,3][q]))). A store keeps the first 64 inputs quartered and replays them
    // eight times through the L = 512 twiddle, which also halves. Replay k is triggered by
    // input 448 + k, when the butterflies would have delivered it, so the store holds two frames.
    function automatic logic [16:0] quarter(input logic [17:0] value);
        quarter = 17'((19'(signed'(value)) + 19'sd3) >>> 2);
    endfunction

    // Count input positions, switch the written half with every frame
    logic [8:0] input_position;
    logic       write_bank;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            input_position <= 9'd0;
            write_bank     <= 1'b0;
        end else if (valid[0]) begin
            input_position <= input_position + 9'd1;
            if (input_position == 9'd511)
                write_bank <= !write_bank;
        end
    end

    // Delay the valid flag to the replay read
    // The read is placed late enough that the stages after it add up to the FFT's latency.
    logic [18:1] replay_valid;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            replay_valid <= '0;
        else
            replay_valid <= {replay_valid[17:1], valid[0]};
    end

    // Count replay positions, replay k is triggered by input k - 64 of the frame
    // Replays 0 to 63 read the half written by their own frame, the others the previous half.
    logic [8:0] replay_position;
    logic       read_bank;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            replay_position <= 9'd64;
            read_bank       <= 1'b1;
        end else if (replay_valid[16]) begin
            replay_position <= replay_position + 9'd1;
            if (replay_position == 9'd511)
                read_bank <= !read_bank;
        end
    end

    // Store two frames of 64 quartered points
    // The write and the read address differ by 1 to 16 points or lie in different halves, so
    // the ports never meet on one address and the collision logic is left out.
    (* ram_style = "block", no_rw_check *) logic [33:0] store [128];

    logic [6:0]  write_address, read_address;
    logic        write_enable;
    logic [33:0] store_word, replay_word;

    assign write_enable  = valid[0] && input_position[8:6] == 3'd0;
    assign write_address = {write_bank, input_position[5:0]};
    assign read_address  = {read_bank, replay_position[5:0]};

    always_ff @(posedge clk) begin
        if (write_enable)
            store[write_address] <= {quarter(re[0]), quarter(im[0])};
        store_word  <= store[read_address];
        replay_word <= store_word;
    end

    fft_twiddle #(.LENGTH(512), .UPSTREAM(448), .REPLAY(1'b1)) twiddle_512 (
        .clk, .rst,
        .lead_valid(replay_valid[16]), .in_valid(replay_valid[18]),
        .in_re(18'(signed'(replay_word[33:17]))), .in_im(18'(signed'(replay_word[16:0]))),
        .out_valid(valid[1]), .out_re(re[1]), .out_im(im[1])
    );

`ifndef SYNTHESIS
    // Check that inputs 60 to 511 are zero and that the store ports never meet
    always @(posedge clk) begin
        if (valid[0] && input_position >= 9'd60 && (re[0] != '0 || im[0] != '0))
            $fatal(1, "fft512: input %0d of a frame is (%0d, %0d), only inputs 0 to 59 may be nonzero",
                   input_position, $signed(re[0]), $signed(im[0]));
        if (write_enable && write_address == read_address)
            $fatal(1, "fft512: store read and write of address %0d on one edge", read_address);
    end
`endif

    // Rest of stage pair 2, L = 128
    fft_butterfly #(.DELAY(32), .UPSTREAM(448), .ROTATE(1'b1)) butterfly_32 (
        .clk, .rst,
        .in_valid(valid[1]), .in_re(re[1]), .in_im(im[1]),
        .out_valid(valid[2]), .out_re(re[2]), .out_im(im[2])
    );

    fft_twiddle #(.LENGTH(128), .UPSTREAM(480)) twiddle_128 (
        .clk, .rst,
        .lead_valid(valid[1]), .in_valid(valid[2]), .in_re(re[2]), .in_im(im[2]),
        .out_valid(valid[3]), .out_re(re[3]), .out_im(im[3])
    );

    // Stage pair 3, L = 32
    fft_butterfly #(.DELAY(16), .UPSTREAM(480)) butterfly_16 (
        .clk, .rst,
        .in_valid(valid[3]), .in_re(re[3]), .in_im(im[3]),
        .out_valid(valid[4]), .out_re(re[4]), .out_im(im[4])
    );

    fft_butterfly #(.DELAY(8), .UPSTREAM(496), .ROTATE(1'b1)) butterfly_8 (
        .clk, .rst,
        .in_valid(valid[4]), .in_re(re[4]), .in_im(im[4]),
        .out_valid(valid[5]), .out_re(re[5]), .out_im(im[5])
    );

    fft_twiddle #(.LENGTH(32), .UPSTREAM(504)) twiddle_32 (
        .clk, .rst,
        .lead_valid(valid[4]), .in_valid(valid[5]), .in_re(re[5]), .in_im(im[5]),
        .out_valid(valid[6]), .out_re(re[6]), .out_im(im[6])
    );

    // Stage pair 4, L = 8
    fft_butterfly #(.DELAY(4), .UPSTREAM(504)) butterfly_4 (
        .clk, .rst,
        .in_valid(valid[6]), .in_re(re[6]), .in_im(im[6]),
        .out_valid(valid[7]), .out_re(re[7]), .out_im(im[7])
    );

    fft_butterfly #(.DELAY(2), .UPSTREAM(508), .ROTATE(1'b1)) butterfly_2 (
        .clk, .rst,
        .in_valid(valid[7]), .in_re(re[7]), .in_im(im[7]),
        .out_valid(valid[8]), .out_re(re[8]), .out_im(im[8])
    );

    fft_twiddle #(.LENGTH(8), .UPSTREAM(510)) twiddle_8 (
        .clk, .rst,
        .lead_valid(valid[7]), .in_valid(valid[8]), .in_re(re[8]), .in_im(im[8]),
        .out_valid(valid[9]), .out_re(re[9]), .out_im(im[9])
    );

    // Last radix-2 stage
    fft_butterfly #(.DELAY(1), .UPSTREAM(510)) butterfly_1 (
        .clk, .rst,
        .in_valid(valid[9]), .in_re(re[9]), .in_im(im[9]),
        .out_valid(valid[10]), .out_re(re[10]), .out_im(im[10])
    );

    // Count output positions, the first 511 outputs after reset belong to no frame
    logic [8:0] position;
    logic       primed;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            position <= 9'd1;
            primed   <= 1'b0;
        end else if (valid[10]) begin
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
            out_valid       <= valid[10] && (primed || position == 9'd0);
            out_frame_start <= valid[10] && position == 9'd0;
        end
    end

    always_ff @(posedge clk) begin
        out_re    <= re[10];
        out_im    <= im[10];
        out_index <= position;
    end

endmodule
