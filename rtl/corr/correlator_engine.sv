// Correlator engine

module correlator_engine (
    input  logic                clk_corr,
    input  logic                rst_corr,

    input  logic [2:0]          sample_phase,
    input  logic [5*4-1:0]      slot_sample,
    input  logic [4:0]          slot_blank,
    input  logic [5*3-1:0]      slot_carrier,
    input  logic [5*7-1:0]      slot_taps,
    input  logic [4:0]          slot_accumulate,
    input  logic [4:0]          slot_clear,
    input  logic [4:0]          slot_dump,
    input  logic [90:0]         rotating_header,
    input  logic [13:0]         header_count,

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

    // Dump record layout
    localparam int         HEADER_WORDS = 3;
    localparam int         RECORD_WORDS = 11;
    localparam logic [3:0] LAST_WORD    = 4'd10;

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
    logic                 add_dump;
    logic [2:0]           add_slot;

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

    // Register the slot's flags with its contribution
    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            add_dump <= 1'b0;
            add_slot <= '0;
        end else begin
            add_dump <= wiped_dump;
            add_slot <= wiped_slot;
        end
    end

    // Register the tap column write enable
    // It is decided one clock early from the next pending bits, so it equals the
    // old combinational enable of the add clock but leaves a flip-flop.
    logic [SLOTS-1:0] pending;
    logic [SLOTS-1:0] pending_next;
    logic             tap_write_next;
    logic             tap_write;

    assign tap_write_next = !wiped_dump && !pending_next[wiped_slot];

    always_ff @(posedge clk_corr or posedge rst_corr)
        if (rst_corr)
            tap_write <= 1'b1;
        else
            tap_write <= tap_write_next;

    // Accumulate in distributed RAM, one read-modify-write per clock
    // A clearing sample reads its slot's sums from addresses 8 to 15, which are never
    // written and hold zero from configuration, so the adder needs no clear gate.
    // A sample that neither accumulates nor clears writes nothing, which also stops
    // the writes while the phase rests at 0.
    logic [SUMS-1:0][19:0] sums_next;

    for (genvar tap = 0; tap < TAPS; tap++) begin : tap_sums
        logic [2:0]       slot;
        logic             clear;
        logic             write;
        logic [1:0][19:0] sums [0:15];
        logic [1:0][19:0] sums_read;

        // Copy the address and write enable for this tap's ten RAM cells
        // The keep attribute stops Yosys from merging the seven copies, which would
        // bring back one address net across all seventy cells. The address bits need no
        // reset, because they are rewritten on every clock and a sum read at a stale
        // address is stored only under the write enable, which is reset.
        (* keep *)
        always_ff @(posedge clk_corr or posedge rst_corr) begin
            if (rst_corr)
                write <= 1'b0;
            else
                write <= wiped_accumulate || wiped_clear;
        end

        (* keep *)
        always_ff @(posedge clk_corr) begin
            slot  <= wiped_slot;
            clear <= wiped_clear;
        end

        initial
            for (int address = 0; address < 16; address++)
                sums[address] = '0;

        assign sums_read = sums[{clear, slot}];

        // Add I and Q
        assign sums_next[2*tap]   = sums_read[0] + 20'($signed(contribution[2*tap]));
        assign sums_next[2*tap+1] = sums_read[1] + 20'($signed(contribution[2*tap+1]));

        always_ff @(posedge clk_corr)
            if (write)
                sums[{1'b0, slot}] <= {sums_next[2*tap+1], sums_next[2*tap]};
    end

`ifndef SYNTHESIS
    // Check that a slot's sums come back at least five clocks after their write
    // The asynchronous read must never see a word written at the edge that starts
    // the same clock, because that write-through path is not covered by timing.
    int unsigned clock_count;
    int unsigned written_at [0:7];
    logic [7:0]  written_once;
    logic [2:0]  written_slot;

    assign written_slot = tap_sums[0].slot;

    always @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            clock_count  <= 0;
            written_once <= '0;
        end else begin
            clock_count <= clock_count + 1;
            if (tap_sums[0].write) begin
                if (written_once[written_slot] && clock_count - written_at[written_slot] < 5)
                    $error("correlator_engine: slot %0d sums read %0d clocks after their write",
                           written_slot, clock_count - written_at[written_slot]);
                written_at[written_slot]   <= clock_count;
                written_once[written_slot] <= 1'b1;
            end
        end
    end
`endif

    // Dump columns
    // Each column holds one word of the dump record for every slot, at the slot's
    // address, so every slot can dump on the same sample. Addresses 8 to 15 are
    // never written and keep their zero configuration contents. A column that is
    // not being drained is pointed there, so ORing the columns selects the word.
    // The header keeps the low 14 bits of the timestamp, and the metadata word
    // drops its saturation bit and its zero bit 0. The ring writer restores all three.
    logic [RECORD_WORDS-1:0]  drain_select;
    logic [RECORD_WORDS-1:0]  drain_select_next;
    logic [2:0]               drain_slot;
    logic [2:0]               drain_slot_next;
    logic [TAPS-1:0][39:0]    column_word;
    logic [HEADER_WORDS-1:0][35:0] header_word;
    logic [107:0]             header;

    // Write the header one clock after the slot's phase
    // The header ring then holds the slot's satellite at this engine's place.
    assign header = {input_slot, rotating_header[90:34], header_count, rotating_header[33:0]};

    // Keep the header columns in block RAM, one per word
    // The block RAM registers the read address, so each column is read from the
    // registered address and its word comes out beside the picked tap word, one
    // clock after a distributed RAM column would give it. A header word never
    // meets a write of its own slot, because a slot that dumps again before its
    // record has drained is an overrun.
    for (genvar word = 0; word < HEADER_WORDS; word++) begin : header_columns
        (* ram_style = "block", no_rw_check *) logic [35:0] column [0:15];
        logic [2:0]  write_slot;
        logic        write;
        logic [3:0]  read_address;

        // Copy the column's write and read addresses
        // Only the write enable is reset. The addresses are rewritten on every
        // clock, and a word read before the first drain is never emitted, because
        // the emit stages are reset.
        (* keep *)
        always_ff @(posedge clk_corr or posedge rst_corr) begin
            if (rst_corr)
                write <= 1'b0;
            else
                write <= selected_dump;
        end

        (* keep *)
        always_ff @(posedge clk_corr) begin
            write_slot   <= sample_phase;
            read_address <= {!drain_select_next[word], drain_slot_next};
        end

        initial
            for (int address = 0; address < 16; address++)
                column[address] = '0;

        always_ff @(posedge clk_corr)
            if (write)
                column[{1'b0, write_slot}] <= header[36*(HEADER_WORDS-1-word) +: 36];

        always_ff @(posedge clk_corr)
            header_word[word] <= column[read_address];
    end

    // Copy the new sums into the tap columns whenever the slot is served
    // The dump record is then already in the columns when the slot dumps, which
    // matters because the clearing read returns zero. The copy stops from the dump
    // until the record has drained.
    for (genvar tap = 0; tap < TAPS; tap++) begin : tap_columns
        logic [39:0] column [0:15];
        logic [2:0]  write_slot;
        logic        write;
        logic [3:0]  read_address;

        // Copy the column's write and read addresses
        // A stale word written here after a reset is overwritten every time its slot is
        // served, which happens many times before the slot can dump, 49 samples after its load.
        (* keep *)
        always_ff @(posedge clk_corr or posedge rst_corr) begin
            if (rst_corr)
                write <= 1'b1;
            else
                write <= tap_write_next;
        end

        (* keep *)
        always_ff @(posedge clk_corr) begin
            write_slot   <= wiped_slot;
            read_address <= {!drain_select_next[HEADER_WORDS+tap], drain_slot_next};
        end

        initial
            for (int address = 0; address < 16; address++)
                column[address] = '0;

        always_ff @(posedge clk_corr)
            if (write)
                column[{1'b0, write_slot}] <= {sums_next[2*tap], sums_next[2*tap+1]};

        assign column_word[tap] = column[read_address];
    end

    // Check that every kept address and enable copy equals its first copy
    // The copies without a reset hold their power-up values until the first clock.
`ifndef SYNTHESIS
    logic copies_loaded = 1'b0;

    always @(posedge clk_corr)
        copies_loaded <= 1'b1;

    for (genvar tap = 1; tap < TAPS; tap++) begin : tap_copy_checks
        always @(posedge clk_corr)
            if (copies_loaded &&
                    (tap_sums[tap].slot != tap_sums[0].slot || tap_sums[tap].clear != tap_sums[0].clear ||
                     tap_sums[tap].write != tap_sums[0].write || tap_columns[tap].write != tap_columns[0].write ||
                     tap_columns[tap].write_slot != tap_columns[0].write_slot))
                $error("correlator_engine: the copies of tap %0d differ from those of tap 0", tap);
    end

    for (genvar word = 1; word < HEADER_WORDS; word++) begin : header_copy_checks
        always @(posedge clk_corr)
            if (copies_loaded && (header_columns[word].write != header_columns[0].write ||
                                  header_columns[word].write_slot != header_columns[0].write_slot))
                $error("correlator_engine: the copies of header word %0d differ from those of word 0", word);
    end
`endif

    // Track pending dumps and flag an overrun
    logic [SLOTS-1:0] header_load;
    logic [SLOTS-1:0] pending_set;
    logic [SLOTS-1:0] pending_release;
    logic             draining;
    logic             drain_last;
    logic             fifo_room;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : header_loads
        assign header_load[slot] = slot_dump[slot] && (sample_phase == 3'(slot));
    end

    assign drain_last = drain_select[RECORD_WORDS-1];

    always_comb begin
        pending_set = '0;
        if (add_dump)
            pending_set[add_slot] = 1'b1;
        pending_release = '0;
        if (drain_last)
            pending_release[drain_slot] = 1'b1;
    end

    // Flag an overrun
    // A dump also overruns when its slot was still pending one sample earlier,
    // because its tap columns then hold older sums.
    logic [SLOTS-1:0] tap_current;

    assign pending_next = (pending & ~pending_release) | pending_set;

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            pending      <= '0;
            tap_current  <= '0;
            dump_overrun <= 1'b0;
        end else begin
            pending               <= pending_next;
            tap_current[add_slot] <= tap_write;
            if (|(header_load & pending) || (add_dump && !tap_current[add_slot]))
                dump_overrun <= 1'b1;
        end
    end

    // Drain one slot at a time, one word per clock
    // The one-hot word select sets the column read addresses, which each column
    // registers from the same next value.
    logic [2:0] next_slot;
    logic [3:0] drain_offset;
    logic       drain_start;

    always_comb begin
        next_slot = '0;
        for (int slot = SLOTS - 1; slot >= 0; slot--)
            if (pending[slot])
                next_slot = 3'(slot);
    end

    assign drain_start = !draining && |pending && fifo_room;

    always_comb begin
        drain_slot_next   = drain_slot;
        drain_select_next = drain_select;
        if (drain_start) begin
            drain_slot_next   = next_slot;
            drain_select_next = RECORD_WORDS'(1);
        end else if (draining) begin
            drain_select_next = drain_select << 1;
        end
    end

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr) begin
            draining     <= 1'b0;
            drain_select <= '0;
        end else begin
            drain_select <= drain_select_next;
            if (drain_start)
                draining <= 1'b1;
            else if (draining && drain_last)
                draining <= 1'b0;
        end
    end

    // Keep the drained slot and word offset without a reset
    // Both are loaded by every drain start, and before the first one the slot only
    // points the idle column reads into the zero words.
    always_ff @(posedge clk_corr) begin
        drain_slot <= drain_slot_next;
        if (drain_start)
            drain_offset <= '0;
        else if (draining)
            drain_offset <= drain_offset + 4'd1;
    end

    // Emit stage 1: OR the tap columns into the record word
    logic [39:0] record_word;

    always_comb begin
        record_word = '0;
        for (int tap = 0; tap < TAPS; tap++)
            record_word = record_word | column_word[tap];
    end

    logic        pick_valid;
    logic        pick_tap;
    logic        pick_last;
    logic [3:0]  pick_offset;
    logic [39:0] pick_value;

    always_ff @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr)
            pick_valid <= 1'b0;
        else
            pick_valid <= draining;
    end

    // Register the word and its kind without a reset, because every use waits for pick_valid
    always_ff @(posedge clk_corr) begin
        pick_tap    <= |drain_select[RECORD_WORDS-2:HEADER_WORDS];
        pick_last   <= drain_last;
        pick_offset <= drain_offset;
        pick_value  <= record_word;
    end

    // Emit stage 2: saturate taps, take the header words, and send the saturation flag last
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
            fifo_write      <= 1'b0;
            fifo_commit     <= 1'b0;
            saturation_seen <= 1'b0;
        end else begin
            fifo_write  <= pick_valid;
            fifo_commit <= pick_valid && pick_last;
            if (pick_valid && pick_tap &&
                    (overflows(pick_value[39:37]) || overflows(pick_value[19:17])))
                saturation_seen <= 1'b1;
            if (pick_valid && pick_last)
                saturation_seen <= 1'b0;
        end
    end

    always_ff @(posedge clk_corr) begin
        fifo_write_offset <= pick_offset;
        if (pick_tap)
            fifo_write_data <= {saturate(pick_value[39:20]), saturate(pick_value[19:0])};
        else if (pick_last)
            fifo_write_data <= {35'd0, saturation_seen};
        else
            fifo_write_data <= header_word[0] | header_word[1] | header_word[2];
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
            drain_valid  <= 1'b0;
            drain_word   <= '0;
        end else begin
            read_pending <= fifo_read;
            if (fifo_read)
                read_word <= (read_word == LAST_WORD) ? 4'd0 : read_word + 4'd1;
            drain_valid <= read_pending;
            drain_word  <= read_pending ? pending_word : 4'd0;
        end
    end

    // Hold the number of the word being read, which is used only with read_pending
    always_ff @(posedge clk_corr)
        if (fifo_read)
            pending_word <= read_word;

    // Outputs are zero between words so the ring writer can OR the engines
    always_ff @(posedge clk_corr)
        drain_data <= read_pending ? fifo_read_data : '0;

endmodule
