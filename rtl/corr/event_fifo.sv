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

    // Write events on corr

    function automatic logic [5:0] to_gray(input logic [5:0] binary);
        to_gray = binary ^ (binary >> 1);
    endfunction

    assign full = write_gray == {~read_gray_synced[5:4], read_gray_synced[3:0]};

    always_ff @(posedge clk_corr)
        if (push && !full)
            storage[write_pointer[4:0]] <= push_data;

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
            if (push && !full) begin
                write_pointer <= write_pointer + 6'd1;
                write_gray    <= to_gray(write_pointer + 6'd1);
            end
            if (push && full)
                overflow <= 1'b1;
        end
    end

    // Report a lost event
`ifndef SYNTHESIS
    always @(posedge overflow)
        $error("event_fifo: push to a full FIFO, event lost");
`endif

    // Present the oldest event on sys
    assign available = read_gray != write_gray_synced;

    always_ff @(posedge clk_sys or posedge read_reset) begin
        if (read_reset) begin
            read_pointer      <= '0;
            read_gray         <= '0;
            write_gray_meta   <= '0;
            write_gray_synced <= '0;
            event_valid       <= 1'b0;
        end else begin
            write_gray_meta   <= write_gray;
            write_gray_synced <= write_gray_meta;
            if (!event_valid || event_ready) begin
                event_valid <= available;
                if (available) begin
                    read_pointer <= read_pointer + 6'd1;
                    read_gray    <= to_gray(read_pointer + 6'd1);
                end
            end
        end
    end

    always_ff @(posedge clk_sys)
        if ((!event_valid || event_ready) && available)
            event_data <= storage[read_pointer[4:0]];

endmodule
