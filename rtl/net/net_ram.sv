// Network unit block RAM

module net_ram #(
    parameter int DATA_BITS    = 9,
    parameter int ADDRESS_BITS = 11
) (
    input  logic                    clk_write,
    input  logic                    write_enable,
    input  logic [ADDRESS_BITS-1:0] write_address,
    input  logic [DATA_BITS-1:0]    write_data,

    input  logic                    clk_read,
    input  logic [ADDRESS_BITS-1:0] read_address,
    output logic [DATA_BITS-1:0]    read_data
);

    // Read data arrives two read clocks after the address, through the RAM's own output
    // register, because the 4.3 ns clock-to-output of an inferred RAM leaves too little at
    // 167 MHz. Yosys cannot infer that register, so synthesis instantiates the primitive.
`ifdef SYNTHESIS
    if (DATA_BITS <= 9) begin : narrow
        // 2048 x 9 per RAM, banks chosen by the upper address bits
        localparam int BANKS = (ADDRESS_BITS > 11) ? (1 << (ADDRESS_BITS - 11)) : 1;

        logic [8:0] bank_data [0:BANKS-1];
        logic [8:0] narrow_write_data;

        assign narrow_write_data = 9'(write_data);

        for (genvar bank = 0; bank < BANKS; bank++) begin : banks
            // Port A only writes and port B reads nine bits, so the other outputs stay unread
            /* verilator lint_off UNUSEDSIGNAL */
            logic [26:0] spare;
            /* verilator lint_on UNUSEDSIGNAL */
            logic bank_write;
            logic [10:0] bank_write_address;
            logic [10:0] bank_read_address;

            if (BANKS == 1) begin : single
                assign bank_write = write_enable;
            end else begin : several
                assign bank_write = write_enable && write_address[ADDRESS_BITS-1:11] == bank;
            end

            assign bank_write_address = 11'(write_address);
            assign bank_read_address  = 11'(read_address);

            DP16KD #(
                .DATA_WIDTH_A (9),
                .DATA_WIDTH_B (9),
                .REGMODE_A    ("NOREG"),
                .REGMODE_B    ("OUTREG"),
                .RESETMODE    ("SYNC"),
                .CSDECODE_A   ("0b000"),
                .CSDECODE_B   ("0b000"),
                .WRITEMODE_A  ("NORMAL"),
                .WRITEMODE_B  ("NORMAL"),
                .GSR          ("DISABLED")
            ) ram (
                .ADA0(1'b0), .ADA1(1'b0), .ADA2(1'b0), .ADA3(bank_write_address[0]),
                .ADA4(bank_write_address[1]), .ADA5(bank_write_address[2]), .ADA6(bank_write_address[3]),
                .ADA7(bank_write_address[4]), .ADA8(bank_write_address[5]), .ADA9(bank_write_address[6]),
                .ADA10(bank_write_address[7]), .ADA11(bank_write_address[8]), .ADA12(bank_write_address[9]),
                .ADA13(bank_write_address[10]),
                .DIA0(narrow_write_data[0]), .DIA1(narrow_write_data[1]), .DIA2(narrow_write_data[2]),
                .DIA3(narrow_write_data[3]), .DIA4(narrow_write_data[4]), .DIA5(narrow_write_data[5]),
                .DIA6(narrow_write_data[6]), .DIA7(narrow_write_data[7]), .DIA8(narrow_write_data[8]),
                .DIA9(1'b0), .DIA10(1'b0), .DIA11(1'b0), .DIA12(1'b0), .DIA13(1'b0), .DIA14(1'b0),
                .DIA15(1'b0), .DIA16(1'b0), .DIA17(1'b0),
                .CLKA(clk_write), .WEA(bank_write), .CEA(1'b1), .OCEA(1'b1), .RSTA(1'b0), .CSA0(1'b0),
                .CSA1(1'b0), .CSA2(1'b0),
                .DOA0(spare[0]), .DOA1(spare[1]), .DOA2(spare[2]), .DOA3(spare[3]), .DOA4(spare[4]),
                .DOA5(spare[5]), .DOA6(spare[6]), .DOA7(spare[7]), .DOA8(spare[8]), .DOA9(spare[9]),
                .DOA10(spare[10]), .DOA11(spare[11]), .DOA12(spare[12]), .DOA13(spare[13]), .DOA14(spare[14]),
                .DOA15(spare[15]), .DOA16(spare[16]), .DOA17(spare[17]),
                .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(bank_read_address[0]),
                .ADB4(bank_read_address[1]), .ADB5(bank_read_address[2]), .ADB6(bank_read_address[3]),
                .ADB7(bank_read_address[4]), .ADB8(bank_read_address[5]), .ADB9(bank_read_address[6]),
                .ADB10(bank_read_address[7]), .ADB11(bank_read_address[8]), .ADB12(bank_read_address[9]),
                .ADB13(bank_read_address[10]),
                .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0), .DIB6(1'b0),
                .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0), .DIB12(1'b0), .DIB13(1'b0),
                .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
                .CLKB(clk_read), .WEB(1'b0), .CEB(1'b1), .OCEB(1'b1), .RSTB(1'b0), .CSB0(1'b0), .CSB1(1'b0),
                .CSB2(1'b0),
                .DOB0(bank_data[bank][0]), .DOB1(bank_data[bank][1]), .DOB2(bank_data[bank][2]),
                .DOB3(bank_data[bank][3]), .DOB4(bank_data[bank][4]), .DOB5(bank_data[bank][5]),
                .DOB6(bank_data[bank][6]), .DOB7(bank_data[bank][7]), .DOB8(bank_data[bank][8]),
                .DOB9(spare[18]), .DOB10(spare[19]), .DOB11(spare[20]), .DOB12(spare[21]), .DOB13(spare[22]),
                .DOB14(spare[23]), .DOB15(spare[24]), .DOB16(spare[25]), .DOB17(spare[26])
            );
        end

        if (BANKS == 1) begin : one_bank
            assign read_data = DATA_BITS'(bank_data[0]);
        end else begin : bank_select
            // Select the bank with the address of two clocks before
            logic [ADDRESS_BITS-12:0] bank_held;
            logic [ADDRESS_BITS-12:0] bank_held_twice;

            always_ff @(posedge clk_read) begin
                bank_held       <= read_address[ADDRESS_BITS-1:11];
                bank_held_twice <= bank_held;
            end

            assign read_data = DATA_BITS'(bank_data[bank_held_twice]);
        end
    end else begin : wide
        // 512 x 36 in pseudo-dual-port mode, with the port hookup Yosys uses
        logic [8:0]  wide_write_address;
        logic [8:0]  wide_read_address;
        logic [35:0] wide_write_data;
        // Bits above DATA_BITS are never written, so they are not read either
        /* verilator lint_off UNUSEDSIGNAL */
        logic [35:0] wide_read_data;
        /* verilator lint_on UNUSEDSIGNAL */

        assign wide_write_address = 9'(write_address);
        assign wide_read_address  = 9'(read_address);
        assign wide_write_data    = 36'(write_data);
        assign read_data          = DATA_BITS'(wide_read_data);

        DP16KD #(
            .DATA_WIDTH_A (36),
            .DATA_WIDTH_B (36),
            .REGMODE_A    ("OUTREG"),
            .REGMODE_B    ("OUTREG"),
            .RESETMODE    ("SYNC"),
            .CSDECODE_A   ("0b000"),
            .CSDECODE_B   ("0b000"),
            .WRITEMODE_A  ("NORMAL"),
            .WRITEMODE_B  ("NORMAL"),
            .GSR          ("DISABLED")
        ) ram (
            .ADA0(write_enable), .ADA1(write_enable), .ADA2(write_enable), .ADA3(write_enable), .ADA4(1'b0),
            .ADA5(wide_write_address[0]), .ADA6(wide_write_address[1]), .ADA7(wide_write_address[2]),
            .ADA8(wide_write_address[3]), .ADA9(wide_write_address[4]), .ADA10(wide_write_address[5]),
            .ADA11(wide_write_address[6]), .ADA12(wide_write_address[7]), .ADA13(wide_write_address[8]),
            .DIA0(wide_write_data[0]), .DIA1(wide_write_data[1]), .DIA2(wide_write_data[2]),
            .DIA3(wide_write_data[3]), .DIA4(wide_write_data[4]), .DIA5(wide_write_data[5]),
            .DIA6(wide_write_data[6]), .DIA7(wide_write_data[7]), .DIA8(wide_write_data[8]),
            .DIA9(wide_write_data[9]), .DIA10(wide_write_data[10]), .DIA11(wide_write_data[11]),
            .DIA12(wide_write_data[12]), .DIA13(wide_write_data[13]), .DIA14(wide_write_data[14]),
            .DIA15(wide_write_data[15]), .DIA16(wide_write_data[16]), .DIA17(wide_write_data[17]),
            .DIB0(wide_write_data[18]), .DIB1(wide_write_data[19]), .DIB2(wide_write_data[20]),
            .DIB3(wide_write_data[21]), .DIB4(wide_write_data[22]), .DIB5(wide_write_data[23]),
            .DIB6(wide_write_data[24]), .DIB7(wide_write_data[25]), .DIB8(wide_write_data[26]),
            .DIB9(wide_write_data[27]), .DIB10(wide_write_data[28]), .DIB11(wide_write_data[29]),
            .DIB12(wide_write_data[30]), .DIB13(wide_write_data[31]), .DIB14(wide_write_data[32]),
            .DIB15(wide_write_data[33]), .DIB16(wide_write_data[34]), .DIB17(wide_write_data[35]),
            .CLKA(clk_write), .WEA(1'b1), .CEA(1'b1), .OCEA(1'b1), .RSTA(1'b0), .CSA0(1'b0), .CSA1(1'b0),
            .CSA2(1'b0),
            .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0), .ADB5(wide_read_address[0]),
            .ADB6(wide_read_address[1]), .ADB7(wide_read_address[2]), .ADB8(wide_read_address[3]),
            .ADB9(wide_read_address[4]), .ADB10(wide_read_address[5]), .ADB11(wide_read_address[6]),
            .ADB12(wide_read_address[7]), .ADB13(wide_read_address[8]),
            .CLKB(clk_read), .WEB(1'b0), .CEB(1'b1), .OCEB(1'b1), .RSTB(1'b0), .CSB0(1'b0), .CSB1(1'b0),
            .CSB2(1'b0),
            .DOA0(wide_read_data[0]), .DOA1(wide_read_data[1]), .DOA2(wide_read_data[2]),
            .DOA3(wide_read_data[3]), .DOA4(wide_read_data[4]), .DOA5(wide_read_data[5]),
            .DOA6(wide_read_data[6]), .DOA7(wide_read_data[7]), .DOA8(wide_read_data[8]),
            .DOA9(wide_read_data[9]), .DOA10(wide_read_data[10]), .DOA11(wide_read_data[11]),
            .DOA12(wide_read_data[12]), .DOA13(wide_read_data[13]), .DOA14(wide_read_data[14]),
            .DOA15(wide_read_data[15]), .DOA16(wide_read_data[16]), .DOA17(wide_read_data[17]),
            .DOB0(wide_read_data[18]), .DOB1(wide_read_data[19]), .DOB2(wide_read_data[20]),
            .DOB3(wide_read_data[21]), .DOB4(wide_read_data[22]), .DOB5(wide_read_data[23]),
            .DOB6(wide_read_data[24]), .DOB7(wide_read_data[25]), .DOB8(wide_read_data[26]),
            .DOB9(wide_read_data[27]), .DOB10(wide_read_data[28]), .DOB11(wide_read_data[29]),
            .DOB12(wide_read_data[30]), .DOB13(wide_read_data[31]), .DOB14(wide_read_data[32]),
            .DOB15(wide_read_data[33]), .DOB16(wide_read_data[34]), .DOB17(wide_read_data[35])
        );
    end
`else
    logic [DATA_BITS-1:0] storage [0:(1 << ADDRESS_BITS)-1];
    logic [DATA_BITS-1:0] memory_out;

    always_ff @(posedge clk_write) begin
        if (write_enable)
            storage[write_address] <= write_data;
    end

    always_ff @(posedge clk_read) begin
        memory_out <= storage[read_address];
        read_data  <= memory_out;
    end
`endif

endmodule
