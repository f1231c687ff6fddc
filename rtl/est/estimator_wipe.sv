// Estimator sign and phasor wipe

module estimator_wipe (
    input  logic        clock,
    input  logic        reset,

    // Point stage, five cycles ahead of its ring word
    input  logic        point_valid,
    input  logic        point_data,
    input  logic [9:0]  phase_index,
    input  logic        point_negate,

    input  logic [35:0] ring_word,

    output logic        out_valid,
    output logic [17:0] out_re,
    output logic [17:0] out_im,
    output logic        out_clamped
);

    // Hold the phasor index until its ring word is near
    logic [9:0] index_delay  [2:3];
    logic       negate_delay [2:3];

    always_ff @(posedge clock) begin
        index_delay[2]  <= phase_index;
        negate_delay[2] <= point_negate;
        index_delay[3]  <= index_delay[2];
        negate_delay[3] <= negate_delay[2];
    end

    // Fold the index onto the first octant
    // Entry m of the table holds c[m] and c[256-m], so offsets above 128 read
    // entry 256-m with the two halves swapped.
    logic [7:0] offset;
    logic       fold;
    logic [7:0] table_address;
    logic [5:4] swap;
    logic [5:4] cosine_negative;
    logic [5:4] sine_negative;

    assign offset = index_delay[3][7:0];
    assign fold   = offset > 8'd128;

    always_ff @(posedge clock) begin
        table_address      <= fold ? 8'd0 - offset : offset;
        swap[4]            <= fold ^ index_delay[3][8];
        cosine_negative[4] <= index_delay[3][9] ^ index_delay[3][8] ^ negate_delay[3];
        sine_negative[4]   <= index_delay[3][9] ^ negate_delay[3];
        swap[5]            <= swap[4];
        cosine_negative[5] <= cosine_negative[4];
        sine_negative[5]   <= sine_negative[4];
    end

    // Octant lookup
    logic [16:0] table_cosine;
    logic [16:0] table_sine;

    estimator_phasor_table phasor_table (
        .clock  (clock),
        .index  (table_address),
        .cosine (table_cosine),
        .sine   (table_sine)
    );

    // Unfold and apply the quadrant and bit signs
    logic [16:0]        cosine_magnitude;
    logic [16:0]        sine_magnitude;
    logic signed [17:0] cosine;
    logic signed [17:0] sine;

    assign cosine_magnitude = swap[5] ? table_sine : table_cosine;
    assign sine_magnitude   = swap[5] ? table_cosine : table_sine;

    always_ff @(posedge clock) begin
        cosine <= cosine_negative[5] ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
        sine   <= sine_negative[5]   ? -$signed({1'b0, sine_magnitude})   : $signed({1'b0, sine_magnitude});
    end

    // Point flags down to the output
    logic [9:1] valid_pipe;
    logic [8:1] data_pipe;

    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            valid_pipe <= '0;
            data_pipe  <= '0;
        end else begin
            valid_pipe <= {valid_pipe[8:1], point_valid};
            data_pipe  <= {data_pipe[7:1], point_data};
        end
    end

    // Multiply in the registered DSP, two cycles
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic signed [35:0] x_cosine;
    logic signed [35:0] y_sine;
    logic signed [35:0] y_cosine;
    logic signed [35:0] x_sine;

    assign x = ring_word[35:18];
    assign y = ring_word[17:0];

    fft_multiplier multiply_x_cosine (.clk(clock), .a(x), .b(cosine), .product(x_cosine));
    fft_multiplier multiply_y_sine   (.clk(clock), .a(y), .b(sine),   .product(y_sine));
    fft_multiplier multiply_y_cosine (.clk(clock), .a(y), .b(cosine), .product(y_cosine));
    fft_multiplier multiply_x_sine   (.clk(clock), .a(x), .b(sine),   .product(x_sine));

    // Sum, round and shift
    logic signed [20:0] sum_re;
    logic signed [20:0] sum_im;

    always_ff @(posedge clock) begin
        sum_re <= 21'((37'(x_cosine) + 37'(y_sine) + 37'sd32768) >>> 16);
        sum_im <= 21'((37'(y_cosine) - 37'(x_sine) + 37'sd32768) >>> 16);
    end

    // Clamp to the symmetric range
    // The sum fits exactly when its bits 20 to 17 agree, and -131072 is the one
    // such value that must still move.
    logic re_inside;
    logic im_inside;

    assign re_inside = (sum_re[20:17] == 4'b0000) || (sum_re[20:17] == 4'b1111 && sum_re[16:0] != 17'd0);
    assign im_inside = (sum_im[20:17] == 4'b0000) || (sum_im[20:17] == 4'b1111 && sum_im[16:0] != 17'd0);

    always_ff @(posedge clock) begin
        out_re      <= !data_pipe[8] ? 18'd0 : re_inside ? sum_re[17:0] : sum_re[20] ? 18'h20001 : 18'h1ffff;
        out_im      <= !data_pipe[8] ? 18'd0 : im_inside ? sum_im[17:0] : sum_im[20] ? 18'h20001 : 18'h1ffff;
        out_clamped <= data_pipe[8] && !(re_inside && im_inside);
    end

    assign out_valid = valid_pipe[9];

endmodule
