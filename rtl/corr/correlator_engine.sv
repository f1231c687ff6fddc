// Correlator engine

module correlator_engine #(
    parameter int ENGINE = 0
) (
    input  logic                clk_corr,
    input  logic                rst_corr,

    input  logic [2:0]          sample_phase,
    input  logic [13:0]         sample_count,
    input  logic [5*4-1:0]      slot_sample,
    input  logic [4:0]          slot_blank,
    input  logic [5*3-1:0]      slot_carrier,
    input  logic [5*7-1:0]      slot_taps,
    input  logic [4:0]          slot_accumulate,
    input  logic [4:0]          slot_clear,
    input  logic [4:0]          slot_dump,
    input  logic [5*34-1:0]     slot_meta,
    input  logic [5*7-1:0]      slot_position,
    input  logic [4:0]          slot_segment_end,
    input  logic [4:0]          slot_wrapped,
    input  logic [5*16-1:0]     slot_segment,
    input  logic [5*32-1:0]     slot_frequency,

    input  logic                drain_turn,
    output logic                drain_valid,
    output logic [3:0]          drain_word,
    output logic [35:0]         drain_data,

    output logic                dump_overrun,
    output logic                fifo_overflow
);

    localparam int SLOTS = 5;
    localparam int TAPS  = 7;
    localparam int SUMS  = 2 * TAPS;
    localparam int WORDS = SLOTS * TAPS;

    // Dump record layout
    localparam logic [3:0] FIRST_TAP_WORD = 4'd3;
    localparam logic [3:0] LAST_WORD      = 4'd10;

    // Select the slot served in this phase
    logic [3:0]      selected_sample;
    logic            selected_blank;
    logic [2:0]      selected_carrier;
    logic [TAPS-1:0] selected_taps;
    logic            selected_accumulate;
    logic            selected_clear;
    logic            selected_dump;

    always_comb begin
        selected_sample     = '0;
        selected_blank      = 1'b1;
        selected_carrier    = '0;
        selected_taps       = '0;
        selected_accumulate = 1'b0;
        selected_clear      = 1'b0;
        selected_dump       = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (sample_phase == 3'(slot)) begin
                selected_sample     = slot_sample[4*slot +: 4];
                selected_blank      = slot_blank[slot];
                selected_carrier    = slot_carrier[3*slot +: 3];
                selected_taps       = slot_taps[7*slot +: 7];
                selected_accumulate = slot_accumulate[slot];
                selected_clear      = slot_clear[slot];
                selected_dump       = slot_dump[slot];
            end
        end
    end

    // Register the selected inputs
    logic [3:0]      input_sample;
    logic            input_blank;
    logic [2:0]      input_carrier;
    logic [TAPS-1:0] input_taps;
    logic            input_accumulate;
    logic            input_clear;
    logic            input_dump;
    logic [2:0]      input_slot;

    always_ff @(posedge clk_corr) begin
        input_sample  <= selected_sample;
        input_blank   <= selected_blank;
        input_carrier <= selected_carrier;
        input_taps    <= selected_taps;
    end

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            input_accumulate <= 1'b0;
            input_clear      <= 1'b0;
            input_dump       <= 1'b0;
            input_slot       <= '0;
        end else begin
            input_accumulate <= selected_accumulate;
            input_clear      <= selected_clear;
            input_dump       <= selected_dump;
            input_slot       <= sample_phase;
        end
    end

    // Carrier wipe
    // Build the products from signs, magnitudes and a doubling to keep Yosys from
    // inferring a multiplier.
    function automatic logic signed [4:0] term(input logic sign, input logic magnitude,
                                               input logic doubled, input logic negative);
        logic signed [4:0] value;
        value = magnitude ? 5'sd3 : 5'sd1;
        if (doubled)
            value = value <<< 1;
        term = (sign ^ negative) ? -value : value;
    endfunction

    // Carrier table: cos is 2 or -2 for k = 0, 3, 4, 7 and negative for k = 2 to 5,
    // sin is 2 or -2 for k = 1, 2, 5, 6 and negative for k = 4 to 7
    logic cos_double;
    logic cos_negative;
    logic sin_double;
    logic sin_negative;

    assign cos_double   = input_carrier[1] == input_carrier[0];
    assign cos_negative = input_carrier[2] ^ input_carrier[1];
    assign sin_double   = !cos_double;
    assign sin_negative = input_carrier[2];

    logic signed [4:0] product_i;
    logic signed [4:0] product_q;
    logic signed [4:0] product_negated_i;
    logic signed [4:0] product_negated_q;
    logic              sign_i;
    logic              magnitude_i;
    logic              sign_q;
    logic              magnitude_q;

    assign {sign_i, magnitude_i, sign_q, magnitude_q} = input_sample;

    // WI = I cos + Q sin and WQ = Q cos - I sin, and their negations
    assign product_i = term(sign_i, magnitude_i, cos_double, cos_negative) +
                       term(sign_q, magnitude_q, sin_double, sin_negative);
    assign product_q = term(sign_q, magnitude_q, cos_double, cos_negative) +
                       term(sign_i, magnitude_i, sin_double, !sin_negative);
    assign product_negated_i = term(sign_i, magnitude_i, cos_double, !cos_negative) +
                               term(sign_q, magnitude_q, sin_double, !sin_negative);
    assign product_negated_q = term(sign_q, magnitude_q, cos_double, !cos_negative) +
                               term(sign_i, magnitude_i, sin_double, sin_negative);

    // Register the wiped sample and its negation
    logic signed [4:0] wiped_i;
    logic signed [4:0] wiped_q;
    logic signed [4:0] negated_i;
    logic signed [4:0] negated_q;
    logic [TAPS-1:0]   wiped_taps;
    logic              wiped_accumulate;
    logic              wiped_clear;
    logic              wiped_dump;
    logic [2:0]        wiped_slot;

    always_ff @(posedge clk_corr) begin
        wiped_i    <= input_blank ? 5'sd0 : product_i;
        wiped_q    <= input_blank ? 5'sd0 : product_q;
        negated_i  <= input_blank ? 5'sd0 : product_negated_i;
        negated_q  <= input_blank ? 5'sd0 : product_negated_q;
        wiped_taps <= input_taps;
    end

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            wiped_accumulate <= 1'b0;
            wiped_clear      <= 1'b0;
            wiped_dump       <= 1'b0;
            wiped_slot       <= '0;
        end else begin
            wiped_accumulate <= input_accumulate;
            wiped_clear      <= input_clear;
            wiped_dump       <= input_dump;
            wiped_slot       <= input_slot;
        end
    end

    // Sign each tap's contribution, I in even and Q in odd entries
    logic [SUMS-1:0][4:0] contribution;
    logic [2:0]           contribution_slot;

    always_ff @(posedge clk_corr) begin
        for (int tap = 0; tap < TAPS; tap++) begin
            if (!wiped_accumulate) begin
                contribution[2*tap]   <= '0;
                contribution[2*tap+1] <= '0;
            end else if (wiped_taps[tap]) begin
                contribution[2*tap]   <= negated_i;
                contribution[2*tap+1] <= negated_q;
            end else begin
                contribution[2*tap]   <= wiped_i;
                contribution[2*tap+1] <= wiped_q;
            end
        end
    end

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr)
            contribution_slot <= '0;
        else
            contribution_slot <= wiped_slot;
    end

    // Accumulate in a rotating pipeline, one slot per stage
    // The clear is applied on the way into stage 4 as a synchronous reset, one
    // clock ahead of the adder, because stage 3 holds the slot whose flags are in
    // stage 2. The adder then sees no multiplexer.
    logic [SLOTS-1:0][SUMS-1:0][19:0] accumulator;

    always_ff @(posedge clk_corr) begin
        for (int stage = 1; stage < 4; stage++)
            accumulator[stage] <= accumulator[stage-1];
        accumulator[4] <= wiped_clear ? '0 : accumulator[3];
        for (int sum = 0; sum < SUMS; sum++)
            accumulator[0][sum] <= accumulator[4][sum] + 20'($signed(contribution[sum]));
    end

    // Rotating dump words
    // The 35 words move down one place per clock, and place j holds a word of
    // slot (stage-3 slot + j + 1) mod 5 after the edge. Places 4, 9, ..., 34
    // therefore take taps 0 to 6 of the slot being dumped, and place 34 then
    // shows each of that slot's taps once in every 35 clocks, so the drain
    // needs no read multiplexer. Bits 42:40 carry the tap number.
    logic [WORDS-1:0][42:0] dump_ring;

    always_ff @(posedge clk_corr) begin
        for (int place = 0; place < WORDS; place++) begin
            if (place % SLOTS == SLOTS - 1 && wiped_dump)
                dump_ring[place] <= {3'(place / SLOTS),
                                     accumulator[3][2*(place/SLOTS)],
                                     accumulator[3][2*(place/SLOTS)+1]};
            else
                dump_ring[place] <= dump_ring[(place + 1) % WORDS];
        end
    end

    // Dump header of each slot
    // The timestamp keeps its low 14 bits, and the metadata word drops its
    // saturation bit and its zero bit 0. The ring writer restores all three.
    logic [SLOTS-1:0]        side_load;
    logic [SLOTS*108-1:0]    side_header;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : side_registers
        assign side_load[slot] = slot_dump[slot] && (sample_phase == 3'(slot));

        always_ff @(posedge clk_corr)
            if (side_load[slot])
                side_header[108*slot +: 108] <= {3'(slot),
                                      slot_position[7*slot +: 7],
                                      slot_segment_end[slot],
                                      slot_wrapped[slot],
                                      slot_segment[16*slot +: 16],
                                      slot_frequency[32*slot +: 32],
                                      sample_count,
                                      slot_meta[34*slot +: 34]};
    end

    // Track pending dumps and flag an overrun
    logic [SLOTS-1:0] pending;
    logic [SLOTS-1:0] pending_set;
    logic [SLOTS-1:0] pending_release;

    logic             draining;
    logic [2:0]       drain_slot;
    logic [TAPS-1:0]  taps_taken;
    logic [1:0]       headers_sent;
    logic             emit_tap;
    logic             emit_header;
    logic             emit_last;
    logic             fifo_room;

    always_comb begin
        pending_set = '0;
        if (wiped_dump)
            pending_set[wiped_slot] = 1'b1;
        pending_release = '0;
        if (emit_last)
            pending_release[drain_slot] = 1'b1;
    end

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            pending      <= '0;
            dump_overrun <= 1'b0;
        end else begin
            pending <= (pending & ~pending_release) | pending_set;
            if (|(side_load & pending))
                dump_overrun <= 1'b1;
        end
    end

`ifndef SYNTHESIS
    always @(posedge dump_overrun)
        $error("correlator_engine %0d: dump of a slot whose last dump is not drained", ENGINE);
`endif

    // Drain one slot at a time
    // A tap is taken whenever one of the slot's words reaches place 34, so the
    // seven taps take at most 35 clocks in whatever order they come. The header
    // words fill the clocks in between, and the record closes with the last word.
    logic [2:0] next_slot;
    logic [2:0] passing_tap;
    logic       slot_here;

    always_comb begin
        next_slot = '0;
        for (int slot = SLOTS - 1; slot >= 0; slot--)
            if (pending[slot])
                next_slot = 3'(slot);
    end

    assign passing_tap = dump_ring[WORDS-1][42:40];
    assign slot_here   = contribution_slot == drain_slot;
    assign emit_tap    = draining && slot_here && !taps_taken[passing_tap];
    assign emit_header = draining && !emit_tap && headers_sent != 2'd3;
    assign emit_last   = draining && !emit_tap && headers_sent == 2'd3 && &taps_taken;

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            draining     <= 1'b0;
            drain_slot   <= '0;
            taps_taken   <= '0;
            headers_sent <= '0;
        end else if (!draining) begin
            if (|pending && fifo_room) begin
                draining     <= 1'b1;
                drain_slot   <= next_slot;
                taps_taken   <= '0;
                headers_sent <= '0;
            end
        end else begin
            if (emit_tap)
                taps_taken[passing_tap] <= 1'b1;
            if (emit_header)
                headers_sent <= headers_sent + 2'd1;
            if (emit_last)
                draining <= 1'b0;
        end
    end

    // Emit stage 1: register the tap word and the decoded header select
    logic               select_valid;
    logic               select_tap;
    logic               select_last;
    logic [3:0]         select_offset;
    logic [SLOTS*3-1:0] header_select;
    logic [39:0]        tap_value;

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            select_valid  <= 1'b0;
            select_tap    <= 1'b0;
            select_last   <= 1'b0;
            select_offset <= '0;
            header_select <= '0;
        end else begin
            select_valid <= emit_tap || emit_header || emit_last;
            select_tap   <= emit_tap;
            select_last  <= emit_last;
            if (emit_tap)
                select_offset <= FIRST_TAP_WORD + 4'(passing_tap);
            else if (emit_last)
                select_offset <= LAST_WORD;
            else
                select_offset <= 4'(headers_sent);
            for (int slot = 0; slot < SLOTS; slot++)
                for (int word = 0; word < 3; word++)
                    header_select[3*slot+word] <= emit_header && drain_slot == 3'(slot) &&
                                                  headers_sent == 2'(word);
        end
    end

    always_ff @(posedge clk_corr)
        tap_value <= dump_ring[WORDS-1][39:0];

    // Emit stage 2: pick the word
    // The header words are selected by an AND-OR over registered one-hot
    // selects, which maps to about half the LUTs of a multiplexer tree.
    logic [35:0] header_word;

    always_comb begin
        header_word = '0;
        for (int slot = 0; slot < SLOTS; slot++)
            for (int word = 0; word < 3; word++)
                header_word = header_word |
                    (side_header[108*slot + 36*(2-word) +: 36] & {36{header_select[3*slot+word]}});
    end

    logic        pick_valid;
    logic        pick_tap;
    logic        pick_last;
    logic [3:0]  pick_offset;
    logic [39:0] pick_value;

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            pick_valid  <= 1'b0;
            pick_tap    <= 1'b0;
            pick_last   <= 1'b0;
            pick_offset <= '0;
        end else begin
            pick_valid  <= select_valid;
            pick_tap    <= select_tap;
            pick_last   <= select_last;
            pick_offset <= select_offset;
        end
    end

    always_ff @(posedge clk_corr)
        pick_value <= select_tap ? tap_value : {4'd0, header_word};

    // Emit stage 3: saturate taps, and send the saturation flag as the last word
    function automatic logic [17:0] saturate(input logic [19:0] value);
        if (value[19:17] == 3'b000 || value[19:17] == 3'b111)
            saturate = value[17:0];
        else if (value[19])
            saturate = 18'h20000;
        else
            saturate = 18'h1FFFF;
    endfunction

    function automatic logic overflows(input logic [2:0] top);
        overflows = !(top == 3'b000 || top == 3'b111);
    endfunction

    logic        saturation_seen;
    logic        fifo_write;
    logic        fifo_commit;
    logic [3:0]  fifo_write_offset;
    logic [35:0] fifo_write_data;

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            fifo_write        <= 1'b0;
            fifo_commit       <= 1'b0;
            fifo_write_offset <= '0;
            saturation_seen   <= 1'b0;
        end else begin
            fifo_write        <= pick_valid;
            fifo_commit       <= pick_valid && pick_last;
            fifo_write_offset <= pick_offset;
            if (pick_valid && pick_tap &&
                    (overflows(pick_value[39:37]) || overflows(pick_value[19:17])))
                saturation_seen <= 1'b1;
            if (pick_valid && pick_last)
                saturation_seen <= 1'b0;
        end
    end

    always_ff @(posedge clk_corr) begin
        if (pick_tap)
            fifo_write_data <= {saturate(pick_value[39:20]), saturate(pick_value[19:0])};
        else if (pick_last)
            fifo_write_data <= {35'd0, saturation_seen};
        else
            fifo_write_data <= pick_value[35:0];
    end

    // Dump FIFO
    logic        fifo_read;
    logic        fifo_empty;
    logic [35:0] fifo_read_data;

    assign fifo_read = drain_turn && !fifo_empty;

    dump_fifo fifo (
        .clk_corr     (clk_corr),
        .rst_corr     (rst_corr),
        .write_enable (fifo_write),
        .write_offset (fifo_write_offset),
        .write_data   (fifo_write_data),
        .write_commit (fifo_commit),
        .room         (fifo_room),
        .overflow     (fifo_overflow),
        .read_enable  (fifo_read),
        .empty        (fifo_empty),
        .read_data    (fifo_read_data)
    );

    // Number the words of each dump record as they are read
    logic       read_pending;
    logic [3:0] read_word;
    logic [3:0] pending_word;

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            read_pending <= 1'b0;
            read_word    <= '0;
            pending_word <= '0;
            drain_valid  <= 1'b0;
            drain_word   <= '0;
        end else begin
            read_pending <= fifo_read;
            if (fifo_read) begin
                read_word    <= (read_word == LAST_WORD) ? 4'd0 : read_word + 4'd1;
                pending_word <= read_word;
            end
            drain_valid <= read_pending;
            drain_word  <= read_pending ? pending_word : 4'd0;
        end
    end

    // Outputs are zero between words so the ring writer can OR the engines
    always_ff @(posedge clk_corr)
        drain_data <= read_pending ? fifo_read_data : '0;

endmodule
