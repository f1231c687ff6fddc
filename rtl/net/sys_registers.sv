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

    output logic [47:0] own_mac,
    output logic [31:0] own_ip,
    output logic [31:0] stream_ip,
    output logic [47:0] stream_mac,
    output logic [15:0] stream_port,
    output logic        stream_enable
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
    logic [3:0]  access_index;
    logic        access_mapped;
    logic [31:0] read_value;

    // Index 0 to 7 for the status block, 8 to 14 for the address block
    logic [3:0]  index;
    logic        mapped;

    always_comb begin
        index  = {bus_address[8], bus_address[4:2]};
        mapped = bus_address[11:9] == 3'd0 && bus_address[7:5] == 3'd0
                 && !(bus_address[8] && bus_address[4:2] == 3'd7);
    end

    always_comb begin
        case (access_index)
            4'd0:    read_value = IMAGE_ID;
            4'd1:    read_value = IMAGE_VERSION;
            4'd2:    read_value = {28'd0, status_word[3:0]};
            4'd3:    read_value = {16'd0, restart_count};
            4'd4:    read_value = {29'd0, fault_cause};
            4'd5:    read_value = measurement_drops;
            4'd6:    read_value = measurement_frames;
            4'd7:    read_value = {24'd0, edge_count};
            4'd8:    read_value = {16'd0, mac_high};
            4'd9:    read_value = mac_low;
            4'd10:   read_value = ip_address;
            4'd11:   read_value = stream_ip_address;
            4'd12:   read_value = {16'd0, stream_mac_high};
            4'd13:   read_value = stream_mac_low;
            4'd14:   read_value = stream_control;
            default: read_value = 32'd0;
        endcase
    end

    // Take the access, then answer on the following clock
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            pending           <= 1'b0;
            access_write      <= 1'b0;
            access_index      <= '0;
            access_mapped     <= 1'b0;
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
        end else begin
            // Drive the read data only in the ready clock, so the decoder can OR the sources
            bus_ready     <= 1'b0;
            bus_read_data <= '0;
            pending       <= 1'b0;

            if (bus_valid && !pending && !bus_ready) begin
                pending       <= 1'b1;
                access_write  <= bus_write;
                access_index  <= index;
                access_mapped <= mapped;
            end

            if (pending) begin
                bus_ready     <= 1'b1;
                bus_read_data <= access_write ? 32'd0 : read_value;
                if (!access_mapped)
                    bus_status <= STATUS_BAD_ADDRESS;
                else if (access_write && !access_index[3])
                    bus_status <= STATUS_REFUSED;
                else
                    bus_status <= STATUS_OK;

                // Write from the bus itself, which the master holds until ready
                if (access_write && access_mapped) begin
                    case (access_index)
                        4'd8:    mac_high          <= bus_write_data[15:0];
                        4'd9:    mac_low           <= bus_write_data;
                        4'd10:   ip_address        <= bus_write_data;
                        4'd11:   stream_ip_address <= bus_write_data;
                        4'd12:   stream_mac_high   <= bus_write_data[15:0];
                        4'd13:   stream_mac_low    <= bus_write_data;
                        4'd14:   stream_control    <= bus_write_data & 32'h8000_FFFF;
                        default: ;
                    endcase
                end
            end
        end
    end

    assign own_mac       = {mac_high, mac_low};
    assign own_ip        = ip_address;
    assign stream_ip     = stream_ip_address;
    assign stream_mac    = {stream_mac_high, stream_mac_low};
    assign stream_port   = stream_control[15:0];
    assign stream_enable = stream_control[31];

endmodule
