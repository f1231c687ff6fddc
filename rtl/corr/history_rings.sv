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
        logic [RAMS-1:0][35:0]   ram_data;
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
        // A RAM that is not addressed returns zero through its synchronous output
        // reset, so the read multiplexer is an OR tree.
        for (genvar ram = 0; ram < RAMS; ram++) begin : rams
            logic [35:0] storage [0:511];

            // Start from the zero contents that the configuration loads
            initial
                for (int address = 0; address < 512; address++)
                    storage[address] = '0;

            always_ff @(posedge clk_corr)
                if (write_enable[ram])
                    storage[write_address] <= write_data;

            always_ff @(posedge clk_sys)
                if (read_ram[ram/4] != 5'(ram))
                    ram_data[ram] <= '0;
                else
                    ram_data[ram] <= storage[read_address[ram/4]];
        end

        // Register each RAM's word beside its RAM
        // Detoured routes from the RAM's 4.26 ns output to the group OR missed sys, so the word passes a
        // plain register first and the read takes a clock more. The DP16KD output register is left off,
        // because the zeroing reset would then be right only if it cleared that register alone, and the
        // netlist bench's model of the primitive clears the latch with it.
        logic [RAMS-1:0][35:0] ram_held;

        always_ff @(posedge clk_sys)
            ram_held <= ram_data;

        // Combine groups of four RAMs, then the groups
        logic [GROUPS-1:0][35:0] group_or;
        logic [35:0]             ring_or;

        always_comb begin
            group_or = '0;
            for (int ram = 0; ram < RAMS; ram++)
                group_or[ram/4] = group_or[ram/4] | ram_held[ram];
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
