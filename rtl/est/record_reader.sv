// Estimator record reader
//
// Sends an estimator's held 256-bit record to the measurement queue as eight 32-bit words, highest
// word first, one a clock. It sits beside its estimator, so only its registered 32-bit word and the
// queue's read strobe cross the die, instead of the whole record.
//
// Timing, counted in sys clocks from the clock in which read_start is high (clock 0): the word
// select runs from clock 1 to clock 8, and word k (bits 255-32k down to 224-32k) is on read_word
// in clock k + 2. read_start must not come again before clock 9.

module record_reader (
    input  logic         clk_sys,
    input  logic         rst_sys,
    input  logic [255:0] record_data,
    input  logic         read_start,
    output logic [31:0]  read_word
);

    logic       active;
    logic [2:0] word_select;

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            active      <= 1'b0;
            word_select <= '0;
        end else if (read_start) begin
            active      <= 1'b1;
            word_select <= '0;
        end else if (active) begin
            word_select <= word_select + 3'd1;
            if (word_select == 3'd7)
                active <= 1'b0;
        end
    end

    // Word k starts at bit 32 * (7 - k), which is {~k, 5'd0}. The word is registered beside the
    // record, so the wire to the queue starts at a flip-flop.
    always_ff @(posedge clk_sys)
        read_word <= record_data[{~word_select, 5'd0} +: 32];

`ifndef SYNTHESIS
    // Check that a read never restarts a running one and that the record holds still while it is read
    logic [255:0] record_seen;

    always @(posedge clk_sys)
        if (read_start)
            record_seen <= record_data;

    always @(posedge clk_sys or posedge rst_sys) begin
        if (!rst_sys) begin
            assert (!(read_start && active))
                else $error("record_reader: read started while the last read still runs");
            assert (!active || record_data == record_seen)
                else $error("record_reader: record changed while it was read");
        end
    end
`endif

endmodule
