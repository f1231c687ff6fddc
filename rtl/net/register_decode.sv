// Register bus address decode

module register_decode
    import net_pkg::*;
(
    input  logic        clk_sys,
    input  logic        rst_sys,

    input  logic        bus_valid,
    input  logic        bus_write,
    input  logic [31:0] bus_address,
    input  logic [31:0] bus_write_data,
    output logic        bus_ready,
    output logic [31:0] bus_read_data,
    output logic [2:0]  bus_status,

    output logic        sys_valid,
    input  logic        sys_ready,
    input  logic [31:0] sys_read_data,
    input  logic [2:0]  sys_status,

    output logic        corr_valid,
    input  logic        corr_ready,
    input  logic [31:0] corr_read_data,
    input  logic [2:0]  corr_status,

    output logic        sdram_valid,
    input  logic        sdram_ready,
    input  logic [31:0] sdram_read_data,
    input  logic [2:0]  sdram_status,

    output logic        slave_write,
    output logic [15:0] slave_address,
    output logic [31:0] slave_write_data
);

    logic aligned;
    logic select_sys;
    logic select_corr;
    logic select_sdram;
    logic unmapped_ready;

    // Decode a clock early, since the master sets the address at least a clock before valid
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            select_sys   <= 1'b0;
            select_corr  <= 1'b0;
            select_sdram <= 1'b0;
        end else begin
            select_sys   <= aligned && bus_address[31:12] == 20'h00000;
            select_corr  <= aligned && bus_address[31:16] == 16'h0001;
            select_sdram <= aligned && bus_address[31:16] == 16'h0002;
        end
    end

    assign aligned = bus_address[1:0] == 2'b00;

    assign sys_valid        = bus_valid && select_sys;
    assign corr_valid       = bus_valid && select_corr;
    assign sdram_valid      = bus_valid && select_sdram;
    assign slave_write      = bus_write;
    assign slave_address    = bus_address[15:0];
    assign slave_write_data = bus_write_data;

    // Answer an unmapped or unaligned address here
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys)
            unmapped_ready <= 1'b0;
        else
            unmapped_ready <= bus_valid && !select_sys && !select_corr && !select_sdram && !unmapped_ready;
    end

    // Every target drives its read data only in its ready clock, so the data are ORed
    assign bus_read_data = sys_read_data | corr_read_data | sdram_read_data;

    always_comb begin
        bus_ready  = sys_ready | corr_ready | sdram_ready | unmapped_ready;
        bus_status = STATUS_BAD_ADDRESS;
        if (sys_ready)
            bus_status = sys_status;
        else if (corr_ready)
            bus_status = corr_status;
        else if (sdram_ready)
            bus_status = sdram_status;
    end

`ifndef SYNTHESIS
    // Check that the address was in place a clock before valid rose
    logic        last_valid;
    logic [31:0] last_address;

    always @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            last_valid <= 1'b0;
        end else begin
            if (bus_valid && !last_valid)
                assert (bus_address == last_address) else $error("register_decode: address changed as valid rose");
            last_valid <= bus_valid;
        end
        last_address <= bus_address;
    end
`endif

endmodule
