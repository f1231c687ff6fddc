// Receive frame FIFO, rx to sys

module frame_fifo #(
    parameter int ADDRESS_BITS = 12
) (
    input  logic       clk_rx,
    input  logic       rst_rx,
    input  logic       clk_sys,
    input  logic       rst_sys,

    input  logic       write_valid,
    input  logic [7:0] write_data,
    input  logic       write_last,
    input  logic       write_good,

    output logic       read_valid,
    output logic [7:0] read_data,
    output logic [7:0] read_check,
    output logic [net_pkg::BYTE_CLASSES-1:0] read_class,
    output logic       read_last,
    input  logic       read_ready,

    output logic       fifo_reset_rx,
    output logic       read_flush,
    output logic       read_flush_next
);

    localparam int DEPTH = 1 << ADDRESS_BITS;

    typedef logic [ADDRESS_BITS:0] pointer_t;

    function automatic pointer_t to_gray(input pointer_t value);
        return value ^ (value >> 1);
    endfunction

    function automatic pointer_t from_gray(input pointer_t value);
        pointer_t result;
        result[ADDRESS_BITS] = value[ADDRESS_BITS];
        for (int bit_index = ADDRESS_BITS - 1; bit_index >= 0; bit_index--)
            result[bit_index] = result[bit_index + 1] ^ value[bit_index];
        return result;
    endfunction

    // Write side, rx domain
    pointer_t   write_pointer;
    pointer_t   commit_pointer;
    pointer_t   publish_pointer;
    pointer_t   publish_gray;
    pointer_t   read_gray_meta;
    pointer_t   read_gray_rx;
    pointer_t   read_pointer_rx;
    pointer_t   write_pointer_next;
    pointer_t   fill;
    logic       overflow;
    logic       full;

    // Read side, sys domain
    pointer_t   read_pointer;
    pointer_t   read_gray_sys;
    pointer_t   publish_gray_meta;
    pointer_t   publish_gray_sys;
    pointer_t   committed_pointer;
    logic       issue;
    logic [1:0] in_flight;
    logic [2:0] buffered;
    logic [8:0] memory_data_held;
    logic [8:0] buffer [0:3];
    logic [7:0] head_copy;
    logic [net_pkg::BYTE_CLASSES-1:0] head_class;
    logic       stage_one_valid;
    logic       stage_two_valid;
    logic       take;
    logic       buffer_valid;

    // Reset both sides when either domain resets
    logic       either_reset;
    logic       fifo_reset_sys;
    logic [2:0] flush_chain;

    assign either_reset = rst_rx | rst_sys;

    reset_sync rx_side_reset (
        .clock     (clk_rx),
        .reset_in  (either_reset),
        .reset_out (fifo_reset_rx)
    );

    reset_sync sys_side_reset (
        .clock     (clk_sys),
        .reset_in  (either_reset),
        .reset_out (fifo_reset_sys)
    );

    // Tell the reader about an rx reset through a synchronizer, since it arrives at any time
    // The reader takes the flush a clock ahead as well, so that comes from the second flop and not from
    // the first, which only the second reads.
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys)
            flush_chain <= 3'b111;
        else
            flush_chain <= {flush_chain[1:0], rst_rx};
    end

    assign read_flush      = flush_chain[2];
    assign read_flush_next = flush_chain[1];

    // ------------------------------------------------------------------
    // Write side, rx domain
    // ------------------------------------------------------------------

    assign fill = write_pointer - read_pointer_rx;

    always_comb begin
        write_pointer_next = write_pointer;
        if (write_valid && !full && !overflow)
            write_pointer_next = write_pointer + 1'b1;
    end

    net_ram #(
        .DATA_BITS    (9),
        .ADDRESS_BITS (ADDRESS_BITS)
    ) memory (
        .clk_write     (clk_rx),
        .write_enable  (write_valid && !full && !overflow),
        .write_address (write_pointer[ADDRESS_BITS-1:0]),
        .write_data    ({write_last, write_data}),
        .clk_read      (clk_sys),
        .read_address  (read_pointer[ADDRESS_BITS-1:0]),
        .read_data     (memory_data_held)
    );

    // Commit a good frame or rewind to the last commit
    always_ff @(posedge clk_rx or posedge fifo_reset_rx) begin
        if (fifo_reset_rx) begin
            write_pointer  <= '0;
            commit_pointer <= '0;
            overflow       <= 1'b0;
        end else begin
            write_pointer <= write_pointer_next;
            if (write_valid && full)
                overflow <= 1'b1;

            if (write_last) begin
                overflow <= 1'b0;
                if (write_good && !overflow && !(write_valid && full)) begin
                    commit_pointer <= write_pointer_next;
                end else begin
                    write_pointer <= commit_pointer;
                end
            end
        end
    end

    // Publish the commit one step per clock so that its Gray code changes one bit at a time
    always_ff @(posedge clk_rx or posedge fifo_reset_rx) begin
        if (fifo_reset_rx) begin
            publish_pointer <= '0;
            publish_gray    <= '0;
        end else begin
            if (publish_pointer != commit_pointer) begin
                publish_pointer <= publish_pointer + 1'b1;
                publish_gray    <= to_gray(publish_pointer + 1'b1);
            end
        end
    end

    // Bring the read pointer into rx, and call the FIFO full one entry early to register the flag
    always_ff @(posedge clk_rx or posedge fifo_reset_rx) begin
        if (fifo_reset_rx) begin
            read_gray_meta  <= '0;
            read_gray_rx    <= '0;
            read_pointer_rx <= '0;
            full            <= 1'b0;
        end else begin
            read_gray_meta  <= read_gray_sys;
            read_gray_rx    <= read_gray_meta;
            read_pointer_rx <= from_gray(read_gray_rx);
            full            <= net_pkg::at_least(16'(fill), 16'(DEPTH - 1));
        end
    end

    // ------------------------------------------------------------------
    // Read side, sys domain
    // ------------------------------------------------------------------

    // Bring the published commit into sys
    always_ff @(posedge clk_sys or posedge fifo_reset_sys) begin
        if (fifo_reset_sys) begin
            publish_gray_meta <= '0;
            publish_gray_sys  <= '0;
        end else begin
            publish_gray_meta <= publish_gray;
            publish_gray_sys  <= publish_gray_meta;
        end
    end

    always_ff @(posedge clk_sys or posedge fifo_reset_sys) begin
        if (fifo_reset_sys)
            committed_pointer <= '0;
        else
            committed_pointer <= from_gray(publish_gray_sys);
    end

    assign take              = read_valid && read_ready;
    assign issue             = (read_pointer != committed_pointer) && ({1'b0, buffered} + {2'b00, in_flight} < 4'd4);

    always_ff @(posedge clk_sys or posedge fifo_reset_sys) begin
        if (fifo_reset_sys) begin
            read_pointer    <= '0;
            read_gray_sys   <= '0;
            stage_one_valid <= 1'b0;
            stage_two_valid <= 1'b0;
            buffered        <= '0;
            buffer_valid    <= 1'b0;
        end else begin
            stage_one_valid <= issue;
            stage_two_valid <= stage_one_valid;

            if (issue) begin
                read_pointer  <= read_pointer + 1'b1;
                read_gray_sys <= to_gray(read_pointer + 1'b1);
            end

            buffered     <= buffered + {2'b00, stage_two_valid} - {2'b00, take};
            buffer_valid <= stage_two_valid || buffered > 3'd1 || (buffered == 3'd1 && !take);
        end
    end

    // Keep the head of the buffer in entry 0 so that the reader sees flops
    always_ff @(posedge clk_sys) begin
        for (int entry = 0; entry < 4; entry++) begin
            if (take) begin
                if (stage_two_valid && 3'(entry) == buffered - 3'd1)
                    buffer[entry] <= memory_data_held;
                else if (entry < 3)
                    buffer[entry] <= buffer[entry + 1];
            end else if (stage_two_valid && 3'(entry) == buffered) begin
                buffer[entry] <= memory_data_held;
            end
        end
    end

    // Keep a second copy of the head byte for the parser's compares with its own addresses and its
    // hand-over registers, so that neither copy drives every load of the parser
    (* keep *)
    always_ff @(posedge clk_sys) begin
        if (take) begin
            if (stage_two_valid && buffered == 3'd1)
                head_copy <= memory_data_held[7:0];
            else
                head_copy <= buffer[1][7:0];
        end else if (stage_two_valid && buffered == 3'd0) begin
            head_copy <= memory_data_held[7:0];
        end
    end

    // Decode the head's byte classes from the copy, on the way into the parser's register slice
    // Decoded as the head was loaded, they followed the block RAM's output and came within 0.8 ns in
    // the image. The slice registers them before the parser reads them.
    assign head_class = net_pkg::byte_class(head_copy);

    assign in_flight  = {1'b0, stage_one_valid} + {1'b0, stage_two_valid};
    assign read_valid = buffer_valid;
    assign read_data  = buffer[0][7:0];
    assign read_check = head_copy;
    assign read_class = head_class;
    assign read_last  = buffer[0][8];

`ifndef SYNTHESIS
    // Check the copy of the head byte
    always @(posedge clk_sys)
        if (buffer_valid)
            assert (head_copy == buffer[0][7:0] && head_class == net_pkg::byte_class(buffer[0][7:0]))
                else $error("frame_fifo: head copy differs from the head");
`endif

endmodule
