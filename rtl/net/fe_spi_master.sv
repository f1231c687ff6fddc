// Front-end configuration SPI master

module fe_spi_master (
    input  logic        clk_sys,
    input  logic        rst_sys,

    // Command from the registers
    input  logic        start,
    input  logic [31:0] start_data,
    input  logic [1:0]  start_select,
    output logic        busy,
    output logic        done,
    output logic [1:0]  last_select,

    // Pins
    output logic        fe_spi_sck,
    output logic        fe_spi_mosi,
    output logic [3:0]  fe_spi_cs_n
);

    // Times in sys clocks from the clock in which chip select is first low
    // Half an SPI clock is 32 sys clocks. Chip select rises half a clock after the last falling edge,
    // and done follows one and a half clocks later, so a new command always keeps a whole clock of gap.
    localparam int HALF_PERIOD  = 32;
    localparam int LAST_FALL    = 64 * HALF_PERIOD;
    localparam int SELECT_END   = LAST_FALL + HALF_PERIOD;
    localparam int TRANSFER_END = 68 * HALF_PERIOD;

    logic [11:0] elapsed;
    logic [30:0] shift;
    logic        sck_next;
    logic        mosi_next;
    logic [3:0]  cs_n_next;
    logic        launch;
    logic        running;
    logic        finishing;

    // Answer the command at once in the flags that the registers read
    // The flags can sit with the registers, and the transfer starts a clock later from a copy of
    // the command, so neither the command nor the flags reach the transfer's enables. The registers
    // refuse a command while busy, and they read the data and select held since the command.
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            busy        <= 1'b0;
            done        <= 1'b0;
            last_select <= '0;
        end else if (!busy) begin
            if (start) begin
                busy        <= 1'b1;
                done        <= 1'b0;
                last_select <= start_select;
            end
        end else if (finishing) begin
            busy <= 1'b0;
            done <= 1'b1;
        end
    end

    // Set the pin values from the time of the next clock
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            launch    <= 1'b0;
            running   <= 1'b0;
            finishing <= 1'b0;
            elapsed   <= '0;
            shift     <= '0;
            sck_next  <= 1'b0;
            mosi_next <= 1'b0;
            cs_n_next <= '1;
        end else if (!running) begin
            launch    <= start && !busy;
            finishing <= 1'b0;
            if (launch) begin
                running   <= 1'b1;
                elapsed   <= '0;
                shift     <= start_data[30:0];
                mosi_next <= start_data[31];
                cs_n_next <= ~(4'b0001 << start_select);
            end
        end else begin
            launch  <= 1'b0;
            elapsed <= elapsed + 12'd1;

            // Decode the next time from the present one
            // Each compare is made against the time one clock earlier, so no compare waits for the
            // count's carry chain.

            // Clock high in the second half of each of the 32 bit periods
            sck_next <= (elapsed[5] ^ (elapsed[4:0] == 5'h1F)) && elapsed < 12'(LAST_FALL - 1);

            // Shift on every falling edge, and hold MOSI low after the last one
            if (elapsed[5:0] == 6'h3F) begin
                shift       <= {shift[29:0], 1'b0};
                mosi_next   <= elapsed < 12'(LAST_FALL - 1) && shift[30];
            end

            if (elapsed == 12'(SELECT_END - 1))
                cs_n_next <= '1;

            // Flag the last clock a clock ahead, for the flags above
            finishing <= elapsed == 12'(TRANSFER_END - 2);
            if (finishing)
                running <= 1'b0;
        end
    end

    // Register the pins
    // The master sits with the network unit, far from the front-end pins, so every pin leaves a
    // register of its own that the placer can put at the pin. All three move a clock later together.
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            fe_spi_sck  <= 1'b0;
            fe_spi_mosi <= 1'b0;
            fe_spi_cs_n <= '1;
        end else begin
            fe_spi_sck  <= sck_next;
            fe_spi_mosi <= mosi_next;
            fe_spi_cs_n <= cs_n_next;
        end
    end

    // Check one chip select at most, and only while busy, and the flag against the transfer
`ifndef SYNTHESIS
    always @(posedge clk_sys) begin
        if (!rst_sys && (fe_spi_cs_n != '1 && (!busy || fe_spi_cs_n != ~(4'b0001 << last_select))))
            $error("fe_spi_master: chip select %b outside the transfer", fe_spi_cs_n);
        if (!rst_sys && (busy != (running || launch)))
            $error("fe_spi_master: busy flag differs from the transfer");
    end
`endif

endmodule
