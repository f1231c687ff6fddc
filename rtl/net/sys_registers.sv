// System registers

module sys_registers
    import net_pkg::*;
(
    input  logic        clk_sys,
    input  logic        rst_sys,

    input  logic        bus_valid,
    input  logic        bus_write,
    input  logic [11:2] bus_address,
    input  logic [31:0] bus_write_data,
    output logic        bus_ready,
    output logic [31:0] bus_read_data,
    output logic [2:0]  bus_status,

    /* verilator lint_off UNUSEDSIGNAL */
    // Bits above the four defined ones are reserved and read 0
    input  logic [31:0] status_word,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [15:0] restart_count,
    input  logic [2:0]  fault_cause,
    input  logic [7:0]  edge_count,
    input  logic [31:0] measurement_drops,
    input  logic [31:0] measurement_frames,
    input  logic [3:0]  phy_status,
    input  logic [31:0] phy_identifier,

    output logic [47:0] own_mac,
    output logic [31:0] own_ip,
    output logic [31:0] stream_ip,
    output logic [47:0] stream_mac,
    output logic [15:0] stream_port,
    output logic        stream_enable,

    // Front-end SPI
    output logic [31:0] fe_spi_data,
    output logic        fe_spi_start,
    output logic [1:0]  fe_spi_select,
    input  logic        fe_spi_busy,
    input  logic        fe_spi_done,
    input  logic [1:0]  fe_spi_last_select
);

    localparam logic [31:0] IMAGE_ID      = 32'h414E4953;
    localparam logic [31:0] IMAGE_VERSION = 32'h00010000;

    logic [15:0] mac_high;
    logic [31:0] mac_low;
    logic [31:0] ip_address;
    logic [15:0] stream_mac_high;
    logic [31:0] stream_mac_low;
    logic [31:0] stream_ip_address;
    logic [31:0] stream_control;

    // Access registered before the register is read or written
    logic        pending;
    logic        access_write;
    logic        access_block;
    logic        access_mapped;
    logic [31:0] read_value;

    // Read and write selects decoded as the access is taken, one bit per register
    localparam int READ_SOURCES = 19;
    localparam int SPI_DATA     = 17;
    localparam int SPI_STATUS   = 18;

    logic [READ_SOURCES-1:0] read_select;
    logic [READ_SOURCES-1:0] access_read_select;
    logic [22:16]            write_select;
    logic [22:16]            access_write_select;
    logic [31:0]             read_source [0:READ_SOURCES-1];

    // Index 0 to 7 for the status block, 8 and 9 for the PHY block, 16 to 22 for the address block
    logic [4:0]  index;
    logic        mapped;

    always_comb begin
        index  = {bus_address[8], bus_address[6], bus_address[4:2]};
        mapped = bus_address[11:9] == 3'd0 && bus_address[7] == 1'b0 && bus_address[5] == 1'b0
                 && !(bus_address[8] && bus_address[6])
                 && !(bus_address[6] && bus_address[4:3] != 2'd0)
                 && !(bus_address[8] && bus_address[4:2] == 3'd7);
    end

    // Front-end SPI block at 0x0200 to 0x0208
    logic       spi_mapped;
    logic       access_spi;
    logic [1:0] access_spi_word;

    assign spi_mapped = bus_address[11:4] == 8'h20 && bus_address[3:2] != 2'd3;

    // Map each register index to its read source, 17 and 18 for the SPI block
    always_comb begin
        read_select = '0;
        if (spi_mapped) begin
            read_select[SPI_DATA]   = bus_address[3:2] == 2'd0;
            read_select[SPI_STATUS] = bus_address[3:2] == 2'd2;
        end else begin
            case (index)
                5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd5, 5'd6, 5'd7, 5'd8, 5'd9:
                    read_select[index] = 1'b1;
                5'd16, 5'd17, 5'd18, 5'd19, 5'd20, 5'd21, 5'd22:
                    read_select[index - 5'd6] = 1'b1;
                default: ;
            endcase
        end

        write_select = '0;
        for (int entry = 16; entry <= 22; entry++)
            write_select[entry] = mapped && index == 5'(entry);
    end

    // Decode the address every clock. The master sets the address at least a clock before it
    // raises valid and holds it until ready, as the register decoder also requires, so the decode
    // is ready when the access is taken.
    logic [READ_SOURCES-1:0] decoded_read;
    logic [22:16]            decoded_write;
    logic                    decoded_mapped;
    logic                    decoded_block;
    logic                    decoded_spi;

    always_ff @(posedge clk_sys) begin
        decoded_read   <= read_select;
        decoded_write  <= write_select;
        decoded_mapped <= mapped;
        decoded_block  <= index[4];
        decoded_spi    <= spi_mapped;
    end

    assign read_source[0]          = IMAGE_ID;
    assign read_source[1]          = IMAGE_VERSION;
    assign read_source[2]          = {28'd0, status_word[3:0]};
    assign read_source[3]          = {16'd0, restart_count};
    assign read_source[4]          = {29'd0, fault_cause};
    assign read_source[5]          = measurement_drops;
    assign read_source[6]          = measurement_frames;
    assign read_source[7]          = {24'd0, edge_count};
    assign read_source[8]          = {28'd0, phy_status};
    assign read_source[9]          = phy_identifier;
    assign read_source[10]         = {16'd0, mac_high};
    assign read_source[11]         = mac_low;
    assign read_source[12]         = ip_address;
    assign read_source[13]         = stream_ip_address;
    assign read_source[14]         = {16'd0, stream_mac_high};
    assign read_source[15]         = stream_mac_low;
    assign read_source[16]         = stream_control;
    assign read_source[SPI_DATA]   = fe_spi_data;
    assign read_source[SPI_STATUS] = {26'd0, fe_spi_last_select, 2'd0, fe_spi_done, fe_spi_busy};

    // Read with an AND-OR of the selected source, which keeps the decode off this clock
    always_comb begin
        read_value = '0;
        for (int source = 0; source < READ_SOURCES; source++)
            read_value = read_value | (read_source[source] & {32{access_read_select[source]}});
    end

    // Take the access, then answer on the following clock
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            pending           <= 1'b0;
            access_write      <= 1'b0;
            access_block      <= 1'b0;
            access_mapped     <= 1'b0;
            access_read_select  <= '0;
            access_write_select <= '0;
            bus_ready         <= 1'b0;
            bus_read_data     <= '0;
            bus_status        <= STATUS_OK;
            mac_high          <= 16'h0241;
            mac_low           <= 32'h4E495301;
            ip_address        <= 32'hC0A80A02;
            stream_ip_address <= '0;
            stream_mac_high   <= '0;
            stream_mac_low    <= '0;
            stream_control    <= '0;
            access_spi        <= 1'b0;
            access_spi_word   <= '0;
            fe_spi_data       <= '0;
            fe_spi_start      <= 1'b0;
            fe_spi_select     <= '0;
        end else begin
            // Drive the read data only in the ready clock, so the decoder can OR the sources
            bus_ready     <= 1'b0;
            bus_read_data <= '0;
            pending       <= 1'b0;
            fe_spi_start  <= 1'b0;

            if (bus_valid && !pending && !bus_ready) begin
                pending       <= 1'b1;
                access_write  <= bus_write;
                access_block  <= decoded_block;
                access_mapped <= decoded_mapped;

                access_read_select  <= bus_write ? '0 : decoded_read;
                access_write_select <= bus_write ? decoded_write : '0;

                access_spi      <= decoded_spi;
                access_spi_word <= bus_address[3:2];
            end

            if (pending) begin
                bus_ready     <= 1'b1;
                bus_read_data <= read_value;
                if (!access_mapped)
                    bus_status <= STATUS_BAD_ADDRESS;
                else if (access_write && !access_block)
                    bus_status <= STATUS_REFUSED;
                else
                    bus_status <= STATUS_OK;

                // Write from the bus itself, which the master holds until ready
                if (access_write_select[16])
                    mac_high <= bus_write_data[15:0];
                if (access_write_select[17])
                    mac_low <= bus_write_data;
                if (access_write_select[18])
                    ip_address <= bus_write_data;
                if (access_write_select[19])
                    stream_ip_address <= bus_write_data;
                if (access_write_select[20])
                    stream_mac_high <= bus_write_data[15:0];
                if (access_write_select[21])
                    stream_mac_low <= bus_write_data;
                if (access_write_select[22])
                    stream_control <= bus_write_data & 32'h8000_FFFF;

                // Answer the SPI block here, over the bad address given above
                // A command while a transfer runs is refused, and the status is read-only.
                if (access_spi) begin
                    bus_status <= STATUS_OK;
                    case (access_spi_word)
                        2'd0: begin
                            if (access_write)
                                fe_spi_data <= bus_write_data;
                        end
                        2'd1: begin
                            if (access_write && fe_spi_busy) begin
                                bus_status <= STATUS_REFUSED;
                            end else if (access_write) begin
                                fe_spi_start  <= 1'b1;
                                fe_spi_select <= bus_write_data[1:0];
                            end
                        end
                        default: begin
                            if (access_write)
                                bus_status <= STATUS_REFUSED;
                        end
                    endcase
                end
            end
        end
    end

`ifndef SYNTHESIS
    // Check the early decode against the address of every access taken
    always @(posedge clk_sys) begin
        if (!rst_sys && bus_valid && !pending && !bus_ready)
            assert ({decoded_read, decoded_write, decoded_mapped, decoded_block, decoded_spi}
                    == {read_select, write_select, mapped, index[4], spi_mapped})
                else $error("sys_registers: address decode behind the access");
    end
`endif

    assign own_mac       = {mac_high, mac_low};
    assign own_ip        = ip_address;
    assign stream_ip     = stream_ip_address;
    assign stream_mac    = {stream_mac_high, stream_mac_low};
    assign stream_port   = stream_control[15:0];
    assign stream_enable = stream_control[31];

endmodule
