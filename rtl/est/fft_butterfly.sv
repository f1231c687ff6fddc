// FFT delay-feedback butterfly

module fft_butterfly #(
    parameter int DELAY    = 256,
    parameter int UPSTREAM = 0,
    parameter bit ROTATE   = 1'b0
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

    localparam int DELAY_BITS = $clog2(DELAY);

    // Frame position of the sample at the input
    logic [8:0] position;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            position <= 9'(512 - UPSTREAM % 512);
        else if (in_valid)
            position <= position + 9'd1;
    end

    // Prepare the later operand c, and 1 - c for the difference
    logic               rotate_input;
    logic               operand_valid, second_half;
    logic signed [17:0] operand_re, operand_im;
    logic signed [18:0] complement_re, complement_im;

    assign rotate_input = ROTATE && position[DELAY_BITS] && position[DELAY_BITS+1];

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            operand_valid <= 1'b0;
        else
            operand_valid <= in_valid;
    end

    // Apply -j, (re, im) becomes (im, -re). Every value lies within -131071 to +131071, so the
    // negation needs no extra bit.
    always_ff @(posedge clk) begin
        second_half <= position[DELAY_BITS];
        if (rotate_input) begin
            operand_re    <= in_im;
            operand_im    <= -in_re;
            complement_re <= 19'sd1 - 19'(in_im);
            complement_im <= 19'sd1 + 19'(in_re);
        end else begin
            operand_re    <= in_re;
            operand_im    <= in_im;
            complement_re <= 19'sd1 - 19'(in_re);
            complement_im <= 19'sd1 - 19'(in_im);
        end
    end

    // Halve the sum and difference at full width, the halves stay within 18 bits
    logic signed [17:0] head_re, head_im;
    logic signed [17:0] sum_re, sum_im, difference_re, difference_im;

    assign sum_re        = 18'((20'(head_re) + 20'(operand_re) + 20'sd1) >>> 1);
    assign sum_im        = 18'((20'(head_im) + 20'(operand_im) + 20'sd1) >>> 1);
    assign difference_re = 18'((20'(head_re) + 20'(complement_re)) >>> 1);
    assign difference_im = 18'((20'(head_im) + 20'(complement_im)) >>> 1);

    // A first-half operand is never rotated, so it is the input sample
    logic [35:0] through_word, difference_word;

    assign through_word    = {operand_re, operand_im};
    assign difference_word = {difference_re, difference_im};

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= operand_valid;
    end

    always_ff @(posedge clk) begin
        out_re <= second_half ? sum_re : head_re;
        out_im <= second_half ? sum_im : head_im;
    end

    generate
        if (DELAY >= 8) begin : memory_line
            // Write the fed-back word two clocks after its use
            logic [DELAY_BITS-1:0] read_address, operand_address, write_address;
            logic [35:0]           head_word, write_word;
            logic                  write_enable;

            always_ff @(posedge clk) begin
                operand_address <= position[DELAY_BITS-1:0];
                write_address   <= operand_address;
                write_word      <= second_half ? difference_word : through_word;
            end

            always_ff @(posedge clk or posedge rst) begin
                if (rst)
                    write_enable <= 1'b0;
                else
                    write_enable <= operand_valid;
            end

            // The write address trails the read address by one to three words, so the ports
            // never meet on one address and the collision logic is left out
            (* ram_style = "distributed", no_rw_check *) logic [35:0] line [DELAY];

            assign read_address = position[DELAY_BITS-1:0];

            always_ff @(posedge clk) begin
                if (write_enable)
                    line[write_address] <= write_word;
                head_word <= line[read_address];
            end

            assign head_re = head_word[35:18];
            assign head_im = head_word[17:0];

`ifndef SYNTHESIS
            // Check that the ports never meet
            always @(posedge clk) begin
                if (write_enable && write_address == read_address)
                    $fatal(1, "fft_butterfly %0d: read and write of address %0d on one edge", DELAY, read_address);
            end
`endif
        end else begin : register_line
            // Shift the register line once per sample
            logic [35:0] line [DELAY];

            assign head_re = line[DELAY-1][35:18];
            assign head_im = line[DELAY-1][17:0];

            always_ff @(posedge clk) begin
                if (operand_valid) begin
                    line[0] <= second_half ? difference_word : through_word;
                    for (int index = 1; index < DELAY; index++)
                        line[index] <= line[index-1];
                end
            end
        end
    endgenerate

endmodule
