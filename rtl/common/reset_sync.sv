// Reset synchronizer

module reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clock,
    input  logic reset_in,
    output logic reset_out
);

    logic [STAGES-1:0] chain = '1;

    // Assert at once, release after STAGES clean edges
    // Kept, so that synchronizers placed beside different loads are never merged into one
    (* keep *)
    always_ff @(posedge clock or posedge reset_in) begin
        if (reset_in)
            chain <= '1;
        else
            chain <= {chain[STAGES-2:0], 1'b0};
    end

    assign reset_out = chain[STAGES-1];

endmodule
