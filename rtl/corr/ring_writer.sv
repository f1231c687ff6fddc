// History ring writer

module ring_writer (
    input  logic                clk_corr,
    input  logic                rst_corr,

    input  logic [47:0]         sample_count,

    output logic [9:0]          drain_turn,
    input  logic [9:0]          drain_valid,
    input  logic [10*4-1:0]     drain_word,
    input  logic [10*36-1:0]    drain_data,

    output logic [4*18-1:0]     ring_write_enable,
    output logic [4*9-1:0]      ring_write_address,
    output logic [4*36-1:0]     ring_write_data,

    output logic [3:0]          event_push,
    output logic [130:0]        event_data
);

    localparam int ENGINES = 10;

    // Dump record layout
    localparam logic [3:0] FIRST_TAP_WORD = 4'd3;
    localparam logic [3:0] LAST_WORD      = 4'd10;

    // Give each engine one turn in ten
    logic [3:0] turn_index;
    logic [3:0] turn_delayed;
    logic [3:0] turn_read;

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            drain_turn <= 10'd1;
            turn_index <= '0;
        end else begin
            drain_turn <= {drain_turn[8:0], drain_turn[9]};
            turn_index <= (turn_index == 4'(ENGINES - 1)) ? 4'd0 : turn_index + 4'd1;
        end
    end

    // Delay the engine number to the word it names
    // Word numbers and engine numbers take no reset from here on, because every use of
    // them waits for the valid flag of the same word, and that flag is reset.
    always_ff @(posedge clk_corr) begin
        turn_delayed <= turn_index;
        turn_read    <= turn_delayed;
    end

    // OR each half of the engines onto the distribution bus
    // An engine drives zeros outside its own words, so the OR is the selection.
    logic [1:0]       group_valid;
    logic [1:0][3:0]  group_word;
    logic [1:0][35:0] group_data;
    logic [3:0]       group_engine;

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            group_valid <= '0;
        end else begin
            for (int group = 0; group < 2; group++)
                group_valid[group] <= |drain_valid[5*group +: 5];
        end
    end

    always_ff @(posedge clk_corr) begin
        for (int group = 0; group < 2; group++) begin
            group_word[group] <= drain_word[20*group +: 4] | drain_word[20*group+4 +: 4] |
                                 drain_word[20*group+8 +: 4] | drain_word[20*group+12 +: 4] |
                                 drain_word[20*group+16 +: 4];
            group_data[group] <= drain_data[180*group +: 36] | drain_data[180*group+36 +: 36] |
                                 drain_data[180*group+72 +: 36] | drain_data[180*group+108 +: 36] |
                                 drain_data[180*group+144 +: 36];
        end
        group_engine <= turn_read;
    end

    // Merge the halves into one bus word
    logic        bus_valid;
    logic [3:0]  bus_word;
    logic [35:0] bus_data;
    logic [3:0]  bus_engine;

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr)
            bus_valid <= 1'b0;
        else
            bus_valid <= |group_valid;
    end

    always_ff @(posedge clk_corr) begin
        bus_word   <= group_word[0] | group_word[1];
        bus_engine <= group_engine;
        bus_data   <= group_data[0] | group_data[1];
    end

    // Keep each engine's record header in distributed RAM
    logic [35:0] header_high   [0:15];
    logic [35:0] header_middle [0:15];
    logic [35:0] header_low    [0:15];

    always_ff @(posedge clk_corr) begin
        if (bus_valid && bus_word == 4'd0)
            header_high[bus_engine] <= bus_data;
        if (bus_valid && bus_word == 4'd1)
            header_middle[bus_engine] <= bus_data;
        if (bus_valid && bus_word == 4'd2)
            header_low[bus_engine] <= bus_data;
    end

    logic [107:0] header;
    logic [2:0]   header_slot;
    logic [6:0]   header_position;
    logic         header_segment_end;
    logic         header_wrapped;
    logic [15:0]  header_segment;
    logic [31:0]  header_frequency;
    logic [13:0]  header_timestamp;
    logic [33:0]  header_meta;

    assign header = {header_high[bus_engine], header_middle[bus_engine], header_low[bus_engine]};
    assign {header_slot, header_position, header_segment_end, header_wrapped, header_segment,
            header_frequency, header_timestamp, header_meta} = header;

    // Place the channel
    logic [5:0]  channel;
    logic [1:0]  antenna;
    logic [3:0]  satellite;
    logic [2:0]  ring_word;
    logic [10:0] linear_address;
    logic [4:0]  ram_index;

    // Multiply by small constants with shifts, which keeps Yosys from inferring a DSP
    assign channel = {bus_engine, 2'b00} + 6'(bus_engine) + 6'(header_slot);
    assign antenna = (channel >= 6'd36) ? 2'd3 :
                     (channel >= 6'd24) ? 2'd2 :
                     (channel >= 6'd12) ? 2'd1 : 2'd0;
    assign satellite      = 4'(channel - {antenna, 3'b000} - {1'b0, antenna, 2'b00});
    assign ring_word      = 3'(bus_word - FIRST_TAP_WORD);
    assign linear_address = (satellite[0] ? 11'd640 : 11'd0) + {1'b0, header_position, ring_word};
    assign ram_index      = {1'b0, satellite[3:1], 1'b0} + 5'(satellite[3:1]) +
                            5'(linear_address[10:9]);

    // Rebuild the metadata word with the engine's saturation flag
    logic [35:0] meta_word;

    assign meta_word = {header_meta[33:5], bus_data[0], header_meta[4:0], 1'b0};

    // Rebuild the timestamp from its low bits
    // A record reaches this point well within 2^14 samples of its dump, so the
    // upper bits are those of the current count, less one if the low bits have
    // wrapped since. The count and its upper bits less one are registered here a
    // clock late, so the header read and the low compare only choose between two
    // registers. The subtraction behind the compare took up to 0.82 ns too long in
    // the image.
    logic [47:0] count_held;
    logic [33:0] count_high_less;
    logic [47:0] timestamp;

    always_ff @(posedge clk_corr) begin
        count_held      <= sample_count;
        count_high_less <= sample_count[47:14] - 34'd1;
    end

    assign timestamp = {(header_timestamp > count_held[13:0]) ? count_high_less : count_held[47:14],
                        header_timestamp};

`ifndef SYNTHESIS
    logic count_loaded = 1'b0;

    always @(posedge clk_corr) begin
        count_loaded <= 1'b1;
        if (count_loaded && !$isunknown(count_held))
            assert (count_high_less == count_held[47:14] - 34'd1)
                else $error("ring_writer: the count's upper bits less one differ from the held count");
    end
`endif

    // Decode the word into a ring write and a ready event
    logic        write_valid;
    logic [1:0]  write_antenna;
    logic [4:0]  write_ram;
    logic [8:0]  write_address;
    logic [35:0] write_data;
    logic        notice_valid;
    logic [1:0]  notice_antenna;
    logic [130:0] notice_data;

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            write_valid  <= 1'b0;
            notice_valid <= 1'b0;
        end else begin
            write_valid  <= bus_valid && bus_word >= FIRST_TAP_WORD;
            notice_valid <= bus_valid && bus_word == LAST_WORD && header_segment_end;
        end
    end

    always_ff @(posedge clk_corr) begin
        write_antenna  <= antenna;
        write_ram      <= ram_index;
        write_address  <= linear_address[8:0];
        write_data     <= (bus_word == LAST_WORD) ? meta_word : bus_data;
        notice_antenna <= antenna;
        notice_data    <= {timestamp, header_frequency, header_segment, header_wrapped,
                           meta_word[35:13], header_position, satellite};
    end

`ifndef SYNTHESIS
    always @(posedge clk_corr)
        if (bus_valid && bus_word >= FIRST_TAP_WORD && channel >= 6'd48)
            $error("ring_writer: record of engine %0d names slot %0d", bus_engine, header_slot);
`endif

    // Register the write port again near each antenna's RAMs
    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            ring_write_enable <= '0;
        end else begin
            for (int ring = 0; ring < 4; ring++)
                for (int ram = 0; ram < 18; ram++)
                    ring_write_enable[18*ring + ram] <= write_valid && write_antenna == 2'(ring) &&
                                                        write_ram == 5'(ram);
        end
    end

    always_ff @(posedge clk_corr)
        for (int ring = 0; ring < 4; ring++) begin
            ring_write_address[9*ring +: 9]  <= write_address;
            ring_write_data[36*ring +: 36]   <= write_data;
        end

    // Push the ready event one clock after the metadata word is written
    logic         notice_delayed;
    logic [1:0]   notice_delayed_antenna;
    logic [130:0] notice_delayed_data;

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            notice_delayed <= 1'b0;
            event_push     <= '0;
        end else begin
            notice_delayed <= notice_valid;
            for (int ring = 0; ring < 4; ring++)
                event_push[ring] <= notice_delayed && notice_delayed_antenna == 2'(ring);
        end
    end

    always_ff @(posedge clk_corr) begin
        notice_delayed_antenna <= notice_antenna;
        notice_delayed_data    <= notice_data;
        event_data             <= notice_delayed_data;
    end

endmodule
