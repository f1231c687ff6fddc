// Sample blanking

module blanking (
    input  logic        clk_corr,
    input  logic        rst_corr,
    input  logic [2:0]  sample_phase,
    input  logic        sample_running,
    // Sign bits play no part in blanking
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] fetched_word,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [3:0]  blank_force,
    input  logic [3:0]  blank_pulse,
    input  logic [19:0] blank_threshold,
    output logic [3:0]  sample_blank
);

    for (genvar a = 0; a < 4; a++) begin : antenna

        logic [1:0]  large_now;
        logic [31:0] large_history;
        logic [5:0]  large_count;
        logic [5:0]  count_now;

        // Count large magnitudes over the last 16 samples of this stream
        // The window restarts with the stream, so samples from before a reset never count.
        assign large_now = {1'b0, fetched_word[4*a+2]} + {1'b0, fetched_word[4*a]};
        assign count_now = sample_running ?
                           large_count + {4'd0, large_now} - {4'd0, large_history[31:30]} :
                           {4'd0, large_now};

        // Decide when the fetched word is presented
        always_ff @(posedge clk_corr or posedge rst_corr) begin
            if (rst_corr) begin
                large_history   <= '0;
                large_count     <= '0;
                sample_blank[a] <= 1'b0;
            end else if (sample_phase == 3'd4) begin
                large_history   <= sample_running ? {large_history[29:0], large_now} : {30'd0, large_now};
                large_count     <= count_now;
                sample_blank[a] <= blank_force[a] |
                                   (blank_pulse[a] & (count_now > {1'b0, blank_threshold[5*a +: 5]}));
            end
        end

    end

endmodule
