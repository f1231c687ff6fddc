// Single-bit synchronizer

module sync_bit #(
    parameter int   STAGES      = 2,
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clock,
    input  logic reset,
    input  logic data_in,
    output logic data_out
);

    logic [STAGES-1:0] chain;

    // Shift through the flop chain
    always_ff @(posedge clock or posedge reset) begin
        if (reset)
            chain <= {STAGES{RESET_VALUE}};
        else
            chain <= {chain[STAGES-2:0], data_in};
    end

    assign data_out = chain[STAGES-1];

endmodule
