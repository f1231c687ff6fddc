// Ready event FIFO, corr to sys

module event_fifo (
    input  logic          clk_corr,
    input  logic          rst_corr,
    input  logic          push,
    input  logic [130:0]  push_data,
    output logic          overflow,

    input  logic          clk_sys,
    input  logic          rst_sys,
    output logic          event_valid,
    input  logic          event_ready,
    output logic [130:0]  event_data
);

    // Reset both sides when either side resets
    logic either_reset;
    logic write_reset;
    logic read_reset;

    assign either_reset = rst_corr | rst_sys;

    reset_sync write_reset_sync (
        .clock     (clk_corr),
        .reset_in  (either_reset),
        .reset_out (write_reset)
    );

    reset_sync read_reset_sync (
        .clock     (clk_sys),
        .reset_in  (either_reset),
        .reset_out (read_reset)
    );

    // Thirty-two entries in distributed RAM, written on corr
    // Eighteen events can arrive within 4 us when six slots re-arm just after
    // their segment ends and six others end a segment a few samples later, so the
    // FIFO holds more than the twelve slots of an antenna.
    // Keep the storage in block RAM
    // A distributed RAM read straight into a flop of the other clock packs into one slice with the write
    // clock, which no slice can take, so the placer never legalises it.
    (* ram_style = "block" *) logic [130:0] storage [0:31];

    logic [5:0] write_pointer;
    logic [5:0] write_gray;
    logic [5:0] read_gray_meta;
    logic [5:0] read_gray_synced;
    logic       full;
    logic [5:0] read_pointer;
    logic [5:0] read_gray;
    logic [5:0] write_gray_meta;
    logic [5:0] write_gray_synced;
    logic       available;

    // Write events on corr, a clock after the push
    // Each ring registers its writes in its own column, a clock after the ring writer sends them, so the
    // push of the event that announces those epochs is held for the same clock and still follows the
    // last ring write of its epochs.
    logic         push_held;
    logic [130:0] push_data_held;

    always_ff @(posedge clk_corr or posedge write_reset) begin
        if (write_reset)
            push_held <= 1'b0;
        else
            push_held <= push;
    end

    always_ff @(posedge clk_corr)
        push_data_held <= push_data;

    function automatic logic [5:0] to_gray(input logic [5:0] binary);
        to_gray = binary ^ (binary >> 1);
    endfunction

    assign full = write_gray == {~read_gray_synced[5:4], read_gray_synced[3:0]};

    always_ff @(posedge clk_corr)
        if (push_held && !full)
            storage[write_pointer[4:0]] <= push_data_held;

    always_ff @(posedge clk_corr or posedge write_reset) begin
        if (write_reset) begin
            write_pointer    <= '0;
            write_gray       <= '0;
            read_gray_meta   <= '0;
            read_gray_synced <= '0;
            overflow         <= 1'b0;
        end else begin
            read_gray_meta   <= read_gray;
            read_gray_synced <= read_gray_meta;
            if (push_held && !full) begin
                write_pointer <= write_pointer + 6'd1;
                write_gray    <= to_gray(write_pointer + 6'd1);
            end
            if (push_held && full)
                overflow <= 1'b1;
        end
    end

    // Report a lost event
`ifndef SYNTHESIS
    always @(posedge overflow)
        $error("event_fifo: push to a full FIFO, event lost");
`endif

    // Present the oldest event on sys, through a register after the block RAM
    // The block RAM's 4.1 ns clock-to-output left too little of the sys period for the route to the
    // estimator's column, so the word read from the RAM (fetched) passes a register of the fabric
    // (event_data) that the placer can put between the two. An event is fetched whenever the output
    // stage will have room for it.
    logic         fetched_valid;
    logic [130:0] fetched;
    logic         advance;
    logic         fetch;

    assign available = read_gray != write_gray_synced;
    assign advance   = fetched_valid && (!event_valid || event_ready);
    assign fetch     = available && (!fetched_valid || advance);

    always_ff @(posedge clk_sys or posedge read_reset) begin
        if (read_reset) begin
            read_pointer      <= '0;
            read_gray         <= '0;
            write_gray_meta   <= '0;
            write_gray_synced <= '0;
            fetched_valid     <= 1'b0;
            event_valid       <= 1'b0;
        end else begin
            write_gray_meta   <= write_gray;
            write_gray_synced <= write_gray_meta;
            if (fetch) begin
                read_pointer <= read_pointer + 6'd1;
                read_gray    <= to_gray(read_pointer + 6'd1);
            end
            if (fetch)
                fetched_valid <= 1'b1;
            else if (advance)
                fetched_valid <= 1'b0;
            if (advance)
                event_valid <= 1'b1;
            else if (event_ready)
                event_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk_sys)
        if (fetch)
            fetched <= storage[read_pointer[4:0]];

    // Load the output register in parts of at most 33 bits
    // Each part after the first reads kept copies of the two valid flags, so the estimator's ready
    // enables about 33 flip-flops through each LUT instead of all 131 through one.
    localparam int PART  = 33;
    localparam int PARTS = (131 + PART - 1) / PART;

    for (genvar part = 0; part < PARTS; part++) begin : parts
        localparam int LOW  = PART * part;
        localparam int SIZE = (131 - LOW < PART) ? 131 - LOW : PART;

        logic fetched_flag;
        logic event_flag;

        if (part == 0) begin : flags
            assign fetched_flag = fetched_valid;
            assign event_flag   = event_valid;
        end else begin : flags
            (* keep *)
            always_ff @(posedge clk_sys or posedge read_reset) begin
                if (read_reset) begin
                    fetched_flag <= 1'b0;
                    event_flag   <= 1'b0;
                end else begin
                    if (fetch)
                        fetched_flag <= 1'b1;
                    else if (advance)
                        fetched_flag <= 1'b0;
                    if (advance)
                        event_flag <= 1'b1;
                    else if (event_ready)
                        event_flag <= 1'b0;
                end
            end
        end

        always_ff @(posedge clk_sys)
            if (fetched_flag && (!event_flag || event_ready))
                event_data[LOW +: SIZE] <= fetched[LOW +: SIZE];

`ifndef SYNTHESIS
        // Check the part's flags
        always @(posedge clk_sys)
            if (!read_reset)
                assert (fetched_flag == fetched_valid && event_flag == event_valid)
                    else $error("event_fifo: the flags of part %0d differ from the FIFO's", part);
`endif
    end

endmodule
