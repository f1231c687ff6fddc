// Network unit shared functions

package net_pkg;

    // Ethernet FCS, reflected CRC-32, one byte per call
    function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] next;
        next = crc;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if (next[0] ^ data[bit_index])
                next = {1'b0, next[31:1]} ^ 32'hEDB88320;
            else
                next = {1'b0, next[31:1]};
        end
        return next;
    endfunction

    // Register after a good frame has passed through, FCS included
    localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB20E3;

    // One's complement sum of two 16-bit words
    function automatic logic [15:0] ones_add(input logic [15:0] left, input logic [15:0] right);
        logic [16:0] sum;
        sum = {1'b0, left} + {1'b0, right};
        return sum[15:0] + {15'd0, sum[16]};
    endfunction

    // Compare with a constant bit by bit. Yosys maps an ordinary compare to a carry chain,
    // which takes two LUTs a bit, where a constant needs only a few LUTs in all.
    function automatic logic at_least(input logic [15:0] value, input logic [15:0] limit);
        logic result;
        result = 1'b1;
        for (int bit_index = 0; bit_index < 16; bit_index++)
            result = limit[bit_index] ? value[bit_index] && result : value[bit_index] || result;
        return result;
    endfunction

    function automatic logic at_most(input logic [15:0] value, input logic [15:0] limit);
        logic result;
        result = 1'b1;
        for (int bit_index = 0; bit_index < 16; bit_index++)
            result = limit[bit_index] ? !value[bit_index] || result : !value[bit_index] && result;
        return result;
    endfunction

    // Register service status codes
    localparam logic [2:0] STATUS_OK           = 3'd0;
    localparam logic [2:0] STATUS_BAD_SESSION  = 3'd1;
    localparam logic [2:0] STATUS_BAD_SEQUENCE = 3'd2;
    localparam logic [2:0] STATUS_BAD_REQUEST  = 3'd3;
    localparam logic [2:0] STATUS_BUS_ERROR    = 3'd4;
    localparam logic [2:0] STATUS_REFUSED      = 3'd5;
    localparam logic [2:0] STATUS_BAD_ADDRESS  = 3'd6;

    // UDP ports
    localparam logic [15:0] REGISTER_PORT    = 16'd7000;
    localparam logic [15:0] MEASUREMENT_PORT = 16'd7002;

endpackage
