// History rings

module history_rings (
    input  logic                clk_corr,
    input  logic [4*18-1:0]     ring_write_enable,
    input  logic [4*9-1:0]      ring_write_address,
    input  logic [4*36-1:0]     ring_write_data,

    input  logic                clk_sys,
    input  logic [4*5-1:0]      ring_read_ram,
    input  logic [4*9-1:0]      ring_read_address,
    output logic [4*36-1:0]     ring_read_data
);

    localparam int RAMS   = 18;
    localparam int GROUPS = 5;

    for (genvar ring = 0; ring < 4; ring++) begin : rings
        logic [GROUPS-1:0][35:0] group_data;

        // Register the writes in this ring's column
        // The ring writer sits between the engines and the four estimator columns, and its write data
        // took up to 12.95 ns of route to the farthest ring RAM, over the 12.22 ns corr period. The
        // event FIFOs hold their pushes for the same clock, so an event still follows the last write
        // of the epochs that it announces.
        logic [RAMS-1:0] write_enable  = '0;
        logic [8:0]      write_address;
        logic [35:0]     write_data;

        always_ff @(posedge clk_corr) begin
            write_enable  <= ring_write_enable[RAMS*ring +: RAMS];
            write_address <= ring_write_address[9*ring +: 9];
            write_data    <= ring_write_data[36*ring +: 36];
        end

        // Register the read address beside each group of four RAMs
        // The estimator's address reached the farthest ring RAM, 36 rows from the first, through up
        // to 9.0 ns of route. Each group takes its own kept copy of the address and RAM select a clock
        // later, so the read takes a clock more.
        logic [GROUPS-1:0][4:0] read_ram;
        logic [GROUPS-1:0][8:0] read_address;

        for (genvar group = 0; group < GROUPS; group++) begin : address_copy
            (* keep *)
            always_ff @(posedge clk_sys) begin
                read_ram[group]     <= ring_read_ram[5*ring +: 5];
                read_address[group] <= ring_read_address[9*ring +: 9];
            end
        end

        // Eighteen 512 x 36 block RAMs, written on corr and read on sys
        // Each RAM is read every clock through its output register, and the word of the RAM that the
        // read selects passes an AND-OR. The read takes a clock in the RAM's output latch and a clock
        // in its output register, whose clock-to-output is short enough to reach the group register
        // beside the RAM. The RAMs are instances because the inferred RAM has no output register; the
        // port hookup is the one Yosys uses for a 512 x 36 pseudo-dual-port RAM.
        logic [RAMS-1:0][35:0] ram_out;
        logic [RAMS-1:0]       select_latch;
        logic [RAMS-1:0]       select_out;

        for (genvar ram = 0; ram < RAMS; ram++) begin : rams
            logic [8:0]  write_address_ram;
            logic [8:0]  read_address_ram;
            logic [35:0] write_data_ram;

            assign write_address_ram = write_address;
            assign read_address_ram  = read_address[ram/4];
            assign write_data_ram    = write_data;

            // The select follows the word through the latch and the output register
            always_ff @(posedge clk_sys) begin
                select_latch[ram] <= read_ram[ram/4] == 5'(ram);
                select_out[ram]   <= select_latch[ram];
            end

`ifdef SYNTHESIS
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
            ) storage (
                .ADA0(write_enable[ram]), .ADA1(write_enable[ram]), .ADA2(write_enable[ram]), .ADA3(write_enable[ram]),
                .ADA4(1'b0), .ADA5(write_address_ram[0]), .ADA6(write_address_ram[1]), .ADA7(write_address_ram[2]),
                .ADA8(write_address_ram[3]), .ADA9(write_address_ram[4]), .ADA10(write_address_ram[5]),
                .ADA11(write_address_ram[6]), .ADA12(write_address_ram[7]), .ADA13(write_address_ram[8]),
                .DIA0(write_data_ram[0]), .DIA1(write_data_ram[1]), .DIA2(write_data_ram[2]), .DIA3(write_data_ram[3]),
                .DIA4(write_data_ram[4]), .DIA5(write_data_ram[5]), .DIA6(write_data_ram[6]), .DIA7(write_data_ram[7]),
                .DIA8(write_data_ram[8]), .DIA9(write_data_ram[9]), .DIA10(write_data_ram[10]),
                .DIA11(write_data_ram[11]), .DIA12(write_data_ram[12]), .DIA13(write_data_ram[13]),
                .DIA14(write_data_ram[14]), .DIA15(write_data_ram[15]), .DIA16(write_data_ram[16]),
                .DIA17(write_data_ram[17]),
                .DIB0(write_data_ram[18]), .DIB1(write_data_ram[19]), .DIB2(write_data_ram[20]),
                .DIB3(write_data_ram[21]), .DIB4(write_data_ram[22]), .DIB5(write_data_ram[23]),
                .DIB6(write_data_ram[24]), .DIB7(write_data_ram[25]), .DIB8(write_data_ram[26]),
                .DIB9(write_data_ram[27]), .DIB10(write_data_ram[28]), .DIB11(write_data_ram[29]),
                .DIB12(write_data_ram[30]), .DIB13(write_data_ram[31]), .DIB14(write_data_ram[32]),
                .DIB15(write_data_ram[33]), .DIB16(write_data_ram[34]), .DIB17(write_data_ram[35]),
                .CLKA(clk_corr), .WEA(1'b1), .CEA(1'b1), .OCEA(1'b1), .RSTA(1'b0),
                .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
                .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0), .ADB5(read_address_ram[0]),
                .ADB6(read_address_ram[1]), .ADB7(read_address_ram[2]), .ADB8(read_address_ram[3]),
                .ADB9(read_address_ram[4]), .ADB10(read_address_ram[5]), .ADB11(read_address_ram[6]),
                .ADB12(read_address_ram[7]), .ADB13(read_address_ram[8]),
                .CLKB(clk_sys), .WEB(1'b0), .CEB(1'b1), .OCEB(1'b1), .RSTB(1'b0),
                .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
                .DOA0(ram_out[ram][0]), .DOA1(ram_out[ram][1]), .DOA2(ram_out[ram][2]), .DOA3(ram_out[ram][3]),
                .DOA4(ram_out[ram][4]), .DOA5(ram_out[ram][5]), .DOA6(ram_out[ram][6]), .DOA7(ram_out[ram][7]),
                .DOA8(ram_out[ram][8]), .DOA9(ram_out[ram][9]), .DOA10(ram_out[ram][10]),
                .DOA11(ram_out[ram][11]), .DOA12(ram_out[ram][12]), .DOA13(ram_out[ram][13]),
                .DOA14(ram_out[ram][14]), .DOA15(ram_out[ram][15]), .DOA16(ram_out[ram][16]),
                .DOA17(ram_out[ram][17]),
                .DOB0(ram_out[ram][18]), .DOB1(ram_out[ram][19]), .DOB2(ram_out[ram][20]),
                .DOB3(ram_out[ram][21]), .DOB4(ram_out[ram][22]), .DOB5(ram_out[ram][23]),
                .DOB6(ram_out[ram][24]), .DOB7(ram_out[ram][25]), .DOB8(ram_out[ram][26]),
                .DOB9(ram_out[ram][27]), .DOB10(ram_out[ram][28]), .DOB11(ram_out[ram][29]),
                .DOB12(ram_out[ram][30]), .DOB13(ram_out[ram][31]), .DOB14(ram_out[ram][32]),
                .DOB15(ram_out[ram][33]), .DOB16(ram_out[ram][34]), .DOB17(ram_out[ram][35])
            );
`else
            logic [35:0] storage [0:511];
            logic [35:0] storage_latch;

            // Start from the zero contents that the configuration loads
            initial
                for (int address = 0; address < 512; address++)
                    storage[address] = '0;

            always_ff @(posedge clk_corr)
                if (write_enable[ram])
                    storage[write_address_ram] <= write_data_ram;

            always_ff @(posedge clk_sys) begin
                storage_latch <= storage[read_address_ram];
                ram_out[ram]  <= storage_latch;
            end
`endif
        end

        // Combine the selected words in groups of four RAMs, then the groups
        logic [GROUPS-1:0][35:0] group_or;
        logic [35:0]             ring_or;

        always_comb begin
            group_or = '0;
            for (int ram = 0; ram < RAMS; ram++)
                group_or[ram/4] = group_or[ram/4] | (ram_out[ram] & {36{select_out[ram]}});
            ring_or = '0;
            for (int group = 0; group < GROUPS; group++)
                ring_or = ring_or | group_data[group];
        end

        always_ff @(posedge clk_sys) begin
            group_data                    <= group_or;
            ring_read_data[36*ring +: 36] <= ring_or;
        end
    end

endmodule
