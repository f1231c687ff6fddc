// Correlator dump FIFO

module dump_fifo (
    input  logic        clk_corr,
    input  logic        rst_corr,

    input  logic        write_enable,
    input  logic [3:0]  write_offset,
    input  logic [35:0] write_data,
    input  logic        write_commit,
    output logic        room,
    output logic        overflow,

    input  logic        read_enable,
    output logic        empty,
    output logic [35:0] read_data
);

    localparam int DEPTH  = 512;
    localparam int RECORD = 11;

    // Leave a second record of room for the words still in the drain pipeline
    localparam int ROOM_LEVEL = DEPTH - 2 * RECORD;

    logic [35:0] storage [0:DEPTH-1];
    logic [8:0]  record_base;
    logic [8:0]  read_pointer;
    logic [9:0]  count;
    logic [9:0]  count_next;

    logic read_accepted;
    logic commit_accepted;

    assign read_accepted   = read_enable && !empty;
    assign commit_accepted = write_commit && (count <= 10'(DEPTH - RECORD));

    // Block RAM, 512 x 36 pseudo-dual-port
    // A record's words are written at their offsets from the record base in any
    // order, and the record becomes readable when it is committed.
    always_ff @(posedge clk_corr) begin
        if (write_enable)
            storage[record_base + 9'(write_offset)] <= write_data;
        if (read_accepted)
            read_data <= storage[read_pointer];
    end

    always_comb begin
        count_next = count;
        if (commit_accepted)
            count_next = count_next + 10'(RECORD);
        if (read_accepted)
            count_next = count_next - 10'd1;
    end

    // Track the pointers and the fill level
    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            record_base  <= '0;
            read_pointer <= '0;
            count        <= '0;
            empty        <= 1'b1;
            room         <= 1'b1;
            overflow     <= 1'b0;
        end else begin
            if (commit_accepted)
                record_base <= record_base + 9'(RECORD);
            if (read_accepted)
                read_pointer <= read_pointer + 9'd1;
            count <= count_next;
            empty <= count_next == 10'd0;
            room  <= count_next <= 10'(ROOM_LEVEL);
            if (write_commit && !commit_accepted)
                overflow <= 1'b1;
        end
    end

`ifndef SYNTHESIS
    always @(posedge overflow)
        $error("dump_fifo: record committed to a full FIFO");
`endif

endmodule
