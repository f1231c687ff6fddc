// FFT unit testbench

module tb_fft512;

    logic               clk = 1'b0;
    logic               rst = 1'b1;
    logic               in_valid = 1'b0;
    logic signed [17:0] in_re = '0, in_im = '0;
    logic               out_valid, out_frame_start;
    logic signed [17:0] out_re, out_im;
    logic [8:0]         out_index;

    fft512 dut (
        .clk, .rst, .in_valid, .in_re, .in_im,
        .out_valid, .out_re, .out_im, .out_index, .out_frame_start
    );

    always #5 clk = ~clk;

    // Replay one stimulus line per clock edge and log every output
    initial begin
        string  stimulus_path, response_path;
        int     stimulus, response, fields, edge_number;
        int     reset_value, valid_value, re_value, im_value;

        if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path))
            $fatal(1, "tb_fft512: +stimulus= and +response= are required");
        stimulus = $fopen(stimulus_path, "r");
        response = $fopen(response_path, "w");
        if (stimulus == 0 || response == 0)
            $fatal(1, "tb_fft512: cannot open the stimulus or response file");

        edge_number = 0;
        while (!$feof(stimulus)) begin
            fields = $fscanf(stimulus, "%d %d %d %d\n", reset_value, valid_value, re_value, im_value);
            if (fields != 4)
                $fatal(1, "tb_fft512: bad stimulus line after edge %0d", edge_number);

            @(negedge clk);
            rst      = reset_value[0];
            in_valid = valid_value[0];
            in_re    = 18'(re_value);
            in_im    = 18'(im_value);

            @(posedge clk);
            #1;
            if (out_valid)
                $fwrite(response, "%0d %0d %0d %0d %0d\n", edge_number, out_index, out_re, out_im, out_frame_start);
            if (edge_number % 20000 == 0)
                $display("tb_fft512: edge %0d", edge_number);
            edge_number++;
        end

        $fwrite(response, "end %0d\n", edge_number);
        $fclose(response);
        $display("tb_fft512: done after %0d edges", edge_number);
        $finish;
    end

endmodule
