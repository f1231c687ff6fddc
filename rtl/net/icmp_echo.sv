// ICMP echo reply source

module icmp_echo
    import net_pkg::*;
(
    input  logic        clk_sys,
    input  logic        rst_sys,

    input  logic        echo_write,
    input  logic [10:0] echo_address,
    input  logic [7:0]  echo_data,
    input  logic        echo_valid,
    input  logic [10:0] echo_length,
    input  logic [15:0] echo_checksum,

    output logic        tx_request,
    output logic [10:0] tx_length,
    input  logic        tx_done,
    input  logic [10:0] payload_address,
    output logic [7:0]  payload_byte
);

    logic [15:0] reply_checksum;
    logic [7:0]  buffer_data_held;
    logic [1:0]  lane_held;
    logic [1:0]  lane_held_twice;
    logic [1:0]  header_held;
    logic [10:0] buffer_address;

    net_ram #(
        .DATA_BITS    (8),
        .ADDRESS_BITS (11)
    ) buffer (
        .clk_write     (clk_sys),
        .write_enable  (echo_write),
        .write_address (echo_address),
        .write_data    (echo_data),
        .clk_read      (clk_sys),
        .read_address  (buffer_address),
        .read_data     (buffer_data_held)
    );

    // Adjust the checksum for type 8 becoming type 0 instead of summing the data again
    // The request's checksum holds still from its bytes to the end of the frame, so the sum and its
    // end-around carry take a clock each and the result is taken at the hand-over. The two carry
    // chains in one clock from the parser's register took up to 6.0 ns out of context, over the
    // 5.99 ns of the unit's margin.
    logic [16:0] checksum_sum;
    logic [15:0] adjusted_checksum;

    always_ff @(posedge clk_sys) begin
        checksum_sum      <= {1'b0, ~echo_checksum} + 17'h0F7FF;
        adjusted_checksum <= ~(checksum_sum[15:0] + {15'd0, checksum_sum[16]});
    end

`ifndef SYNTHESIS
    always @(posedge clk_sys)
        if (!rst_sys && echo_valid)
            assert (adjusted_checksum == ~ones_add(~echo_checksum, 16'hF7FF))
                else $error("icmp_echo: the adjusted checksum is not that of the request");
`endif

    // Hold one reply until it has been sent
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            tx_request     <= 1'b0;
            tx_length      <= '0;
            reply_checksum <= '0;
        end else begin
            if (tx_done)
                tx_request <= 1'b0;
            if (echo_valid) begin
                tx_request     <= 1'b1;
                tx_length      <= echo_length;
                reply_checksum <= adjusted_checksum;
            end
        end
    end

    // Read the echo data three clocks after the address
    assign buffer_address = payload_address - 11'd4;

    always_ff @(posedge clk_sys) begin
        lane_held       <= payload_address[1:0];
        lane_held_twice <= lane_held;
        header_held     <= {header_held[0], payload_address[10:2] == 9'd0};
        if (!header_held[1])
            payload_byte <= buffer_data_held;
        else if (lane_held_twice == 2'd2)
            payload_byte <= reply_checksum[15:8];
        else if (lane_held_twice == 2'd3)
            payload_byte <= reply_checksum[7:0];
        else
            payload_byte <= 8'h00;
    end

endmodule
