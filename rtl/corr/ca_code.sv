// C/A code generator step

module ca_code (
    input  logic [5:0] prn,
    input  logic [9:0] g1,
    input  logic [9:0] g2,
    output logic       chip,
    output logic [9:0] g1_next,
    output logic [9:0] g2_next
);

    // Register stage n of the interface specification is bit n-1 here.
    logic [9:0] phase_select;

    // Select the G2 phase taps of the PRN
    always_comb begin
        case (prn)
            6'd1:    phase_select = 10'b0000100010;
            6'd2:    phase_select = 10'b0001000100;
            6'd3:    phase_select = 10'b0010001000;
            6'd4:    phase_select = 10'b0100010000;
            6'd5:    phase_select = 10'b0100000001;
            6'd6:    phase_select = 10'b1000000010;
            6'd7:    phase_select = 10'b0010000001;
            6'd8:    phase_select = 10'b0100000010;
            6'd9:    phase_select = 10'b1000000100;
            6'd10:   phase_select = 10'b0000000110;
            6'd11:   phase_select = 10'b0000001100;
            6'd12:   phase_select = 10'b0000110000;
            6'd13:   phase_select = 10'b0001100000;
            6'd14:   phase_select = 10'b0011000000;
            6'd15:   phase_select = 10'b0110000000;
            6'd16:   phase_select = 10'b1100000000;
            6'd17:   phase_select = 10'b0000001001;
            6'd18:   phase_select = 10'b0000010010;
            6'd19:   phase_select = 10'b0000100100;
            6'd20:   phase_select = 10'b0001001000;
            6'd21:   phase_select = 10'b0010010000;
            6'd22:   phase_select = 10'b0100100000;
            6'd23:   phase_select = 10'b0000000101;
            6'd24:   phase_select = 10'b0000101000;
            6'd25:   phase_select = 10'b0001010000;
            6'd26:   phase_select = 10'b0010100000;
            6'd27:   phase_select = 10'b0101000000;
            6'd28:   phase_select = 10'b1010000000;
            6'd29:   phase_select = 10'b0000100001;
            6'd30:   phase_select = 10'b0001000010;
            6'd31:   phase_select = 10'b0010000100;
            6'd32:   phase_select = 10'b0100001000;
            default: phase_select = 10'b0000000000;
        endcase
    end

    // Output the chip of the current state
    assign chip = g1[9] ^ ^(g2 & phase_select);

    // Shift both registers by one chip
    assign g1_next = {g1[8:0], g1[2] ^ g1[9]};
    assign g2_next = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};

endmodule
