// Estimator record reader

module record_reader (
    input  logic         clk_sys,
    input  logic         rst_sys,
    input  logic [287:0] record_data,
    input  logic         read_start,
    output logic [31:0]  read_word
);

    logic       active;
    logic [3:0] word_select;

    // Release the sys reset from a synchronizer beside the reader
    // The supervisor's reset net reached the readers through up to 11 ns of route in the image. A
    // read starts only after an estimator record, long after the two clocks of the later release.
    logic reset;

    reset_sync reader_reset_sync (
        .clock     (clk_sys),
        .reset_in  (rst_sys),
        .reset_out (reset)
    );

    // Step through the nine words, highest first
    // The queue starts a read with read_start (clock 0). Word k is on read_word in clock k + 2, and
    // a read must not start again before clock 10.
    always_ff @(posedge clk_sys or posedge reset) begin
        if (reset) begin
            active      <= 1'b0;
            word_select <= '0;
        end else if (read_start) begin
            active      <= 1'b1;
            word_select <= '0;
        end else if (active) begin
            if (word_select == 4'd8)
                active <= 1'b0;
            else
                word_select <= word_select + 4'd1;
        end
    end

    // Word k starts at bit 32 * (8 - k), and the select stays on word 8 between reads. The word is
    // registered beside the record, so the wire to the queue starts at a flip-flop.
    always_ff @(posedge clk_sys)
        read_word <= record_data[9'(8 - word_select) * 32 +: 32];

`ifndef SYNTHESIS
    // Check that a read never restarts a running one and that the record holds still while it is read
    logic [287:0] record_seen;

    always @(posedge clk_sys)
        if (read_start)
            record_seen <= record_data;

    always @(posedge clk_sys or posedge reset) begin
        if (!reset) begin
            assert (!(read_start && active))
                else $error("record_reader: read started while the last read still runs");
            assert (!active || record_data == record_seen)
                else $error("record_reader: record changed while it was read");
        end
    end
`endif

endmodule
