// Estimator carrier-to-noise density

module estimator_quality (
    input  logic        clock,
    input  logic        reset,

    input  logic        load,
    input  logic [37:0] tap_sum,
    input  logic [35:0] peak_power,
    input  logic [36:0] power_difference,

    input  logic        start,
    input  logic        delta_zero,
    input  logic [14:0] delta_magnitude,

    output logic        done,
    output logic [15:0] cn0,
    output logic        cn0_range
);

    // Work bit-serially, least significant bit first
    // Every operand is shifted out of its own register one bit a clock, so the vertex product, the
    // two 47-bit differences and the scaling need only one-bit adders, and each serial stage is
    // registered. In the first pass product bit k leaves in step k + 1, vertex bit j in step j + 19,
    // and bits i of s and n in step i + 11. The second pass scales the logarithm difference, whose
    // scaled bit i leaves in step i + 3.
    localparam logic [5:0] SPREAD_STEP = 6'd9;
    localparam logic [5:0] SUM_STEP    = 6'd10;
    localparam logic [5:0] TRACK_STEP  = 6'd11;
    localparam logic [5:0] POWER_STEP  = 6'd18;
    localparam logic [5:0] LAST_STEP   = 6'd57;
    localparam logic [5:0] SCALE_FIRST = 6'd11;
    localparam logic [5:0] SCALE_END   = 6'd27;
    localparam logic [5:0] SCALE_HIGH  = 6'd27;
    localparam logic [5:0] SCALE_LAST  = 6'd28;
    localparam logic [5:0] FILL_LAST   = 6'd44;

    // 30 dB-Hz in 2^-8 dB-Hz, moved above the shift together with its rounding
    // Bit i of the offset is taken in scale step i + 3, and its register is loaded a step ahead.
    localparam logic [31:0] SCALE_OFFSET = 32'((7680 * 256 + 128) << 2);

    // Correct the straight line between octaves, by the top five bits of the fraction
    function automatic logic [4:0] log_correction(input logic [4:0] eighth);
        case (eighth)
            5'd0:  log_correction = 5'd2;
            5'd1:  log_correction = 5'd5;
            5'd2:  log_correction = 5'd8;
            5'd3:  log_correction = 5'd10;
            5'd4:  log_correction = 5'd13;
            5'd5:  log_correction = 5'd15;
            5'd6:  log_correction = 5'd16;
            5'd7:  log_correction = 5'd18;
            5'd8:  log_correction = 5'd19;
            5'd9:  log_correction = 5'd20;
            5'd10: log_correction = 5'd21;
            5'd11: log_correction = 5'd21;
            5'd12: log_correction = 5'd22;
            5'd13: log_correction = 5'd22;
            5'd14: log_correction = 5'd22;
            5'd15: log_correction = 5'd22;
            5'd16: log_correction = 5'd22;
            5'd17: log_correction = 5'd21;
            5'd18: log_correction = 5'd21;
            5'd19: log_correction = 5'd20;
            5'd20: log_correction = 5'd19;
            5'd21: log_correction = 5'd18;
            5'd22: log_correction = 5'd17;
            5'd23: log_correction = 5'd15;
            5'd24: log_correction = 5'd14;
            5'd25: log_correction = 5'd12;
            5'd26: log_correction = 5'd11;
            5'd27: log_correction = 5'd9;
            5'd28: log_correction = 5'd7;
            5'd29: log_correction = 5'd5;
            5'd30: log_correction = 5'd3;
            default: log_correction = 5'd1;
        endcase
    endfunction

    typedef enum logic [2:0] {
        IDLE,
        VALUES,
        SIGNAL_TABLE,
        NOISE_TABLE,
        CORRECTION,
        SCALE,
        FILL
    } state_t;

    state_t     state;
    logic [5:0] step;
    logic       counting;

    // Mark the stages of each pass a clock ahead
    // Each mark rises once in a pass and falls when the pass starts.
    logic spread_stage;
    logic sum_stage;
    logic track_stage;
    logic power_stage;
    logic last_step;
    logic scale_window;
    logic scale_high;
    logic scale_last;

    always_ff @(posedge clock) begin
        if (!counting) begin
            spread_stage <= 1'b0;
            sum_stage    <= 1'b0;
            track_stage  <= 1'b0;
            power_stage  <= 1'b0;
            scale_window <= 1'b0;
        end else begin
            spread_stage <= spread_stage || step == SPREAD_STEP - 6'd1;
            sum_stage    <= sum_stage || step == SUM_STEP - 6'd1;
            track_stage  <= track_stage || step == TRACK_STEP - 6'd1;
            power_stage  <= power_stage || step == POWER_STEP - 6'd1;
            scale_window <= (scale_window || step == SCALE_FIRST - 6'd1) && step != SCALE_END - 6'd1;
        end
        last_step  <= state == VALUES && step == LAST_STEP - 6'd1;
        scale_high <= state == SCALE && step == SCALE_HIGH - 6'd1;
        scale_last <= state == SCALE && step == SCALE_LAST - 6'd1;
    end

    // Operand registers
    logic [36:0] difference_bits;
    logic [35:0] power_bits;
    logic [37:0] sum_bits;
    logic [14:0] multiplicand;

    always_ff @(posedge clock) begin
        if (load) begin
            difference_bits <= power_difference;
            power_bits      <= peak_power;
            sum_bits        <= tap_sum;
        end else if (state == VALUES) begin
            difference_bits <= {difference_bits[36], difference_bits[36:1]};
            if (power_stage)
                power_bits <= {1'b0, power_bits[35:1]};
            if (sum_stage)
                sum_bits <= {1'b0, sum_bits[37:1]};
        end
        if (start)
            multiplicand <= delta_zero ? 15'd0 : delta_magnitude;
    end

    // Take |N| as its bits go by
    // A negative N is inverted above its lowest one, and its sign fills the register, so every
    // bit above the top is zero.
    logic difference_one;
    logic magnitude_bit;

    assign magnitude_bit = difference_bits[0] ^ (difference_bits[36] && difference_one);

    // Multiply |N| by |delta|
    logic [14:0] product_high;
    logic [15:0] product_sum;
    logic        product_bit;

    assign product_sum = {1'b0, product_high} + (magnitude_bit ? {1'b0, multiplicand} : 16'd0);

    // Add P0 to the product above bit 17
    logic vertex_carry;
    logic vertex_bit;

    // Form s = 512 V - T and n = (64 T - 4 T) - 512 V
    // The spread 64 T - 4 T is formed a step ahead from the delayed bits of T.
    logic [4:0] sum_delay;
    logic       sum_bit;
    logic       spread_carry;
    logic       spread_bit;
    logic       signal_carry;
    logic       signal_bit;
    logic       noise_carry;
    logic       noise_bit;

    assign sum_bit = sum_bits[0];

    always_ff @(posedge clock) begin
        if (start) begin
            difference_one <= 1'b0;
            product_high   <= '0;
            product_bit    <= 1'b0;
            vertex_carry   <= 1'b0;
            vertex_bit     <= 1'b0;
            sum_delay      <= '0;
            spread_carry   <= 1'b1;
            spread_bit     <= 1'b0;
            signal_carry   <= 1'b1;
            signal_bit     <= 1'b0;
            noise_carry    <= 1'b1;
            noise_bit      <= 1'b0;
        end else if (state == VALUES) begin
            difference_one <= difference_one || difference_bits[0];
            product_high   <= product_sum[15:1];
            product_bit    <= product_sum[0];
            if (power_stage) begin
                vertex_bit   <= power_bits[0] ^ product_bit ^ vertex_carry;
                vertex_carry <= (power_bits[0] && product_bit) || (vertex_carry && (power_bits[0] ^ product_bit));
            end
            if (spread_stage) begin
                spread_bit   <= sum_delay[4] ^ !sum_delay[0] ^ spread_carry;
                spread_carry <= (sum_delay[4] && !sum_delay[0]) || (spread_carry && (sum_delay[4] ^ !sum_delay[0]));
            end
            if (sum_stage) begin
                sum_delay    <= {sum_delay[3:0], sum_bit};
                signal_bit   <= vertex_bit ^ !sum_bit ^ signal_carry;
                signal_carry <= (vertex_bit && !sum_bit) || (signal_carry && (vertex_bit ^ !sum_bit));
                noise_bit    <= spread_bit ^ !vertex_bit ^ noise_carry;
                noise_carry  <= (spread_bit && !vertex_bit) || (noise_carry && (spread_bit ^ !vertex_bit));
            end
        end
    end

    // Find the leading ones
    // The eight bits below a one are the window of the bits before it, and the last one that goes
    // by is the leading one. Both positions count from the same step, so their offset cancels. The
    // last bit is the sign.
    logic [7:0] signal_window;
    logic [7:0] noise_window;
    logic [7:0] signal_fraction;
    logic [7:0] noise_fraction;
    logic [5:0] signal_exponent;
    logic [5:0] noise_exponent;
    logic       signal_seen;
    logic       noise_seen;

    always_ff @(posedge clock) begin
        if (start) begin
            signal_window <= '0;
            noise_window  <= '0;
            signal_seen   <= 1'b0;
            noise_seen    <= 1'b0;
        end else if (state == VALUES && track_stage) begin
            signal_window <= {signal_bit, signal_window[7:1]};
            noise_window  <= {noise_bit, noise_window[7:1]};
            if (signal_bit && !last_step) begin
                signal_seen     <= 1'b1;
                signal_fraction <= signal_window;
                signal_exponent <= step;
            end
            if (noise_bit && !last_step) begin
                noise_seen     <= 1'b1;
                noise_fraction <= noise_window;
                noise_exponent <= step;
            end
        end
    end

    // Take the difference of the logarithms
    // The position and fraction parts are subtracted at once, and the table parts one after the
    // other through one table with a registered input. The second pass adds the two serially. A
    // signal term that is not positive gives the floor, and then a noise term that is not positive
    // the ceiling.
    logic        signal_floor;
    logic        noise_ceiling;
    logic [4:0]  table_input;
    logic [4:0]  signal_correction;
    logic [4:0]  noise_correction;
    logic [14:0] position_bits;
    logic [5:0]  correction_bits;

    always_ff @(posedge clock) begin
        if (state == VALUES && last_step) begin
            signal_floor  <= signal_bit || !signal_seen;
            noise_ceiling <= noise_bit || !noise_seen;
        end
        table_input <= state == VALUES ? signal_fraction[7:3] : noise_fraction[7:3];
        if (state == SIGNAL_TABLE) begin
            signal_correction <= log_correction(table_input);
            position_bits     <= {1'b0, signal_exponent, signal_fraction} - {1'b0, noise_exponent, noise_fraction};
        end
        if (state == NOISE_TABLE)
            noise_correction <= log_correction(table_input);
        if (state == CORRECTION)
            correction_bits <= {1'b0, signal_correction} - {1'b0, noise_correction};
        else if (state == SCALE)
            correction_bits <= {correction_bits[5], correction_bits[5:1]};
        if (state == SCALE)
            position_bits <= {position_bits[14], position_bits[14:1]};
    end

    // Scale by 771/256 and add the offset
    // D is the sum of the two parts, 771 D is 3 D plus 3 D shifted by eight, and bits 8 to 23 of
    // the result are the estimate. Each sum is registered, so D_i, 3 D_i and the shifted sum are
    // one, two and three steps late.
    logic       difference_carry;
    logic       difference_bit;
    logic       difference_previous;
    logic       triple_carry;
    logic       triple_bit;
    logic [7:0] triple_delay;
    logic       shifted_carry;
    logic       shifted_bit;
    logic       offset_carry;
    logic       offset_bit;
    logic       scaled_bit;
    logic       scaled_high;

    assign scaled_bit = shifted_bit ^ offset_bit ^ offset_carry;

    always_ff @(posedge clock)
        offset_bit <= SCALE_OFFSET[step[4:0]] && !step[5];

    always_ff @(posedge clock) begin
        if (state != SCALE) begin
            difference_carry    <= 1'b0;
            difference_bit      <= 1'b0;
            difference_previous <= 1'b0;
            triple_carry        <= 1'b0;
            triple_bit          <= 1'b0;
            triple_delay        <= '0;
            shifted_carry       <= 1'b0;
            shifted_bit         <= 1'b0;
            offset_carry        <= 1'b0;
        end else begin
            difference_bit      <= position_bits[0] ^ correction_bits[0] ^ difference_carry;
            difference_carry    <= (position_bits[0] && correction_bits[0])
                                || (difference_carry && (position_bits[0] ^ correction_bits[0]));
            difference_previous <= difference_bit;
            triple_bit          <= difference_bit ^ difference_previous ^ triple_carry;
            triple_carry        <= (difference_bit && difference_previous)
                                || (triple_carry && (difference_bit ^ difference_previous));
            triple_delay        <= {triple_delay[6:0], triple_bit};
            shifted_bit         <= triple_bit ^ triple_delay[7] ^ shifted_carry;
            shifted_carry       <= (triple_bit && triple_delay[7]) || (shifted_carry && (triple_bit ^ triple_delay[7]));
            offset_carry        <= (shifted_bit && offset_bit) || (offset_carry && (shifted_bit ^ offset_bit));
        end
        if (scale_high)
            scaled_high <= scaled_bit;
    end

    // Clamp to the range
    // Bit 25 of the scaled value is its sign and bit 24 its overflow. A result out of range is
    // replaced by shifting its floor or ceiling through the output.
    logic over;
    logic fill_bit;

    assign over = !scaled_bit && scaled_high;

    always_ff @(posedge clock) begin
        if (scale_window)
            cn0 <= {scaled_bit, cn0[15:1]};
        else if (state == FILL)
            cn0 <= {fill_bit, cn0[15:1]};
        if (scale_last) begin
            cn0_range <= signal_floor || noise_ceiling || scaled_bit || over;
            fill_bit  <= !signal_floor && (noise_ceiling || over);
        end
    end

    // Step through the passes
    always_ff @(posedge clock or posedge reset) begin
        if (reset) begin
            state    <= IDLE;
            step     <= '0;
            counting <= 1'b0;
            done     <= 1'b0;
        end else begin
            step <= counting ? step + 6'd1 : 6'd0;
            case (state)
                IDLE:
                    if (start) begin
                        state    <= VALUES;
                        counting <= 1'b1;
                        done     <= 1'b0;
                    end

                VALUES:
                    if (last_step) begin
                        state    <= SIGNAL_TABLE;
                        counting <= 1'b0;
                    end

                SIGNAL_TABLE:
                    state <= NOISE_TABLE;

                NOISE_TABLE:
                    state <= CORRECTION;

                CORRECTION: begin
                    state    <= SCALE;
                    counting <= 1'b1;
                end

                SCALE:
                    if (scale_last) begin
                        if (signal_floor || noise_ceiling || scaled_bit || over) begin
                            state <= FILL;
                        end else begin
                            state    <= IDLE;
                            counting <= 1'b0;
                            done     <= 1'b1;
                        end
                    end

                FILL:
                    if (step == FILL_LAST) begin
                        state    <= IDLE;
                        counting <= 1'b0;
                        done     <= 1'b1;
                    end

                default:
                    state <= IDLE;
            endcase
        end
    end

`ifndef SYNTHESIS
    always @(posedge clock)
        if (!reset && start)
            assert (state == IDLE)
                else $error("estimator_quality: start while the last estimate runs");
`endif

endmodule
