// Register slice for a valid/ready stream

module register_slice #(
    parameter int WIDTH = 8
) (
    input  logic             clock,
    input  logic             reset,
    input  logic             flush,
    input  logic             flush_next,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             take;
    logic             out_valid_next;
    logic             skid_valid_next;
    logic             room;

    // Take a word only with room, out of reset and with no flush
    // The ready is a flip-flop loaded with the next clock's room and flush, and the out side leaves
    // flip-flops only, so a slice can stand in a long route without adding logic to either side's
    // paths. flush_next is the value that flush takes at the next edge (flush is a register of it);
    // the ready stays low for the first clock after the reset releases. A flush drops both words,
    // and the low ready keeps it from dropping a word that it takes.
    assign take = in_valid && room;

    // Decide the next occupancy
    // A word that arrives while the held word waits goes to the skid register, and words leave in
    // the order they came.
    always_comb begin
        out_valid_next  = out_valid;
        skid_valid_next = skid_valid;
        if (flush) begin
            out_valid_next  = 1'b0;
            skid_valid_next = 1'b0;
        end else if (!out_valid || out_ready) begin
            out_valid_next  = skid_valid || take;
            skid_valid_next = 1'b0;
        end else if (take) begin
            skid_valid_next = 1'b1;
        end
    end

    // Register the flags
    (* keep *)
    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
            room       <= 1'b0;
        end else begin
            out_valid  <= out_valid_next;
            skid_valid <= skid_valid_next;
            room       <= !skid_valid_next && !flush_next;
        end
    end

    // Send the ready from a copy of its own
    // The far side's valid and ready logic can be a long route away, so the ready it reads is a copy
    // that the placer can put near it, apart from the one that the take uses here. Both blocks are
    // kept, because Yosys merges two equal flip-flops unless each carries the attribute.
    (* keep *)
    always_ff @(posedge clock or posedge reset) begin
        if (reset)
            in_ready <= 1'b0;
        else
            in_ready <= !skid_valid_next && !flush_next;
    end

    // Cut a wide slice into parts of at most 33 bits
    // Each part after the first reads kept copies of the two valid flags. The event slice's 131-bit
    // enables and select came from one LUT or flip-flop each, and their nets came within 0.6 ns of
    // the sys period in the image.
    localparam int PART  = 33;
    localparam int PARTS = (WIDTH + PART - 1) / PART;

    for (genvar part = 0; part < PARTS; part++) begin : parts
        localparam int LOW  = PART * part;
        localparam int SIZE = (WIDTH - LOW < PART) ? WIDTH - LOW : PART;

        logic out_flag;
        logic skid_flag;

        if (part == 0) begin : flags
            assign out_flag  = out_valid;
            assign skid_flag = skid_valid;
        end else begin : flags
            (* keep *)
            always_ff @(posedge clock or posedge reset) begin
                if (reset) begin
                    out_flag  <= 1'b0;
                    skid_flag <= 1'b0;
                end else begin
                    out_flag  <= out_valid_next;
                    skid_flag <= skid_valid_next;
                end
            end
        end

        // Load the skid register on every clock that it is empty
        // A word goes to the skid register only while it is empty, because the ready is low while it
        // holds one, so its enable needs no term of the far side's valid.
        always_ff @(posedge clock) begin
            if (!out_flag || out_ready)
                out_data[LOW +: SIZE] <= skid_flag ? skid_data[LOW +: SIZE] : in_data[LOW +: SIZE];
            if (!skid_flag)
                skid_data[LOW +: SIZE] <= in_data[LOW +: SIZE];
        end

`ifndef SYNTHESIS
        // Check that the part's flags follow the slice's own
        always @(posedge clock)
            if (!reset)
                assert (out_flag == out_valid && skid_flag == skid_valid)
                    else $error("register_slice: the flags of part %0d differ from the slice's", part);
`endif
    end

`ifndef SYNTHESIS
    // Check that a waiting word holds still
    logic             was_waiting;
    logic [WIDTH-1:0] data_seen;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            was_waiting <= 1'b0;
        end else begin
            if (was_waiting && !flush)
                assert (out_valid && out_data == data_seen)
                    else $error("register_slice: a waiting word changed before it was taken");
            was_waiting <= out_valid && !out_ready && !flush;
            data_seen   <= out_data;
        end
    end

    // Check that flush follows flush_next by one clock and that the registered ready is the room
    // and flush of this clock, from the second clock after the reset on
    logic flush_next_seen;
    logic running_seen;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            running_seen <= 1'b0;
        end else begin
            if (running_seen) begin
                assert (flush == flush_next_seen)
                    else $error("register_slice: flush is not flush_next a clock later");
                assert (in_ready == (!skid_valid && !flush) && room == in_ready)
                    else $error("register_slice: registered ready differs from the room and flush");
            end
            running_seen    <= 1'b1;
            flush_next_seen <= flush_next;
        end
    end
`endif

endmodule
