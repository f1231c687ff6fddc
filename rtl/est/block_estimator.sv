// Block estimator

module block_estimator #(
    parameter int ANTENNA     = 0,
    parameter int CAPTURE_GAP = 13
) (
    input  logic         clk_sys,
    input  logic         rst_sys,
    input  logic         corr_reset_sys,

    input  logic         event_valid,
    output logic         event_ready,
    input  logic [130:0] event_data,

    output logic [4:0]   ring_read_ram,
    output logic [8:0]   ring_read_address,
    input  logic [35:0]  ring_read_data,

    input  logic [15:0]  restart_count,

    output logic         record_valid,
    output logic [287:0] record_data
);

    // FFT flush, from the FFT's own timing
    // The last output of a frame is completed by the 511th input of the frame after it.
    localparam int FLUSH_INPUTS = 511;

    // Loader
    logic        meta_request;
    logic [6:0]  meta_position;
    logic        meta_grant;
    logic        meta_valid;
    logic [35:0] meta_word;
    logic        context_ready;
    logic        context_loading;
    logic        context_take;
    logic        stream_done;
    logic        context_release;
    logic        clamp_seen;
    logic [4:0]  ram_base;
    logic        slot_odd;
    logic [6:0]  first_position;
    logic [5:0]  sign_index;
    logic        sign_negate;
    logic [31:0] step_first;
    logic [31:0] step_second;
    logic [31:0] phase_start;
    logic [3:0]  slot;
    logic [22:0] epoch_count;
    logic [22:0] previous_epoch;
    logic [3:0]  set_number;
    logic [3:0]  arming_number;
    logic [47:0] timestamp;
    logic [3:0]  segment;
    logic        window_incomplete;
    logic        sign_missing;
    logic        history_missing;
    logic        saturation;

    // Release the sys reset from a synchronizer beside each part of the estimator
    // The reset net of the sys domain crosses the whole die, and the estimator also uses its reset as
    // logic, so those paths took 8.6 to 9.0 ns of route alone in the first converged routes of the
    // image, and one shared synchronizer still reached the far end of the column too late. Only the
    // synchronizers now see the long net: each asserts its part's reset with it and releases it two
    // clocks later. The estimator waits for events after a reset, so a release one clock apart
    // between parts changes nothing that it sends.
    localparam int PARTS = 5;
    localparam int LOADER = 0, FEED = 1, TRANSFORM = 2, SPECTRUM = 3, POST = 4;

    logic [PARTS-1:0] reset;

    for (genvar part = 0; part < PARTS; part++) begin : local_reset
        reset_sync sync (
            .clock     (clk_sys),
            .reset_in  (rst_sys),
            .reset_out (reset[part])
        );
    end

    // Take the corr reset into this estimator's column two clocks later
    // The supervisor's flag crosses the whole die to four estimators, so it passes two registers that
    // the placer can spread along the way. The loader clears its frequency history and the
    // post-processing its slip state with it, while the corr side stays in reset for over a
    // millisecond.
    logic corr_reset_early;
    logic corr_reset_local;

    (* keep *)
    always_ff @(posedge clk_sys or posedge reset[LOADER]) begin
        if (reset[LOADER]) begin
            corr_reset_early <= 1'b1;
            corr_reset_local <= 1'b1;
        end else begin
            corr_reset_early <= corr_reset_sys;
            corr_reset_local <= corr_reset_early;
        end
    end

    // Take the events through a register slice in this column
    // The event FIFO's block RAMs sit in the correlator region, so the event word arrives at
    // flip-flops here and the loader's ready logic stays in the column.
    logic         loader_event_valid;
    logic         loader_event_ready;
    logic [130:0] loader_event_data;

    register_slice #(
        .WIDTH (131)
    ) event_slice (
        .clock     (clk_sys),
        .reset     (reset[LOADER]),
        .flush     (corr_reset_local),
        .flush_next(corr_reset_early),
        .in_valid  (event_valid),
        .in_ready  (event_ready),
        .in_data   (event_data),
        .out_valid (loader_event_valid),
        .out_ready (loader_event_ready),
        .out_data  (loader_event_data)
    );

    estimator_loader loader (
        .clock             (clk_sys),
        .reset             (reset[LOADER]),
        .corr_reset        (corr_reset_local),
        .event_valid       (loader_event_valid),
        .event_ready       (loader_event_ready),
        .event_data        (loader_event_data),
        .meta_request      (meta_request),
        .meta_position     (meta_position),
        .meta_grant        (meta_grant),
        .meta_valid_in     (meta_valid),
        .meta_word_in      (meta_word),
        .context_ready     (context_ready),
        .context_loading   (context_loading),
        .context_take      (context_take),
        .stream_done_in    (stream_done),
        .context_release   (context_release),
        .ram_base          (ram_base),
        .slot_odd          (slot_odd),
        .first_position    (first_position),
        .sign_index        (sign_index),
        .sign_negate       (sign_negate),
        .step_first        (step_first),
        .step_second       (step_second),
        .phase_start       (phase_start),
        .slot              (slot),
        .epoch_count       (epoch_count),
        .previous_epoch    (previous_epoch),
        .set_number        (set_number),
        .arming_number     (arming_number),
        .timestamp         (timestamp),
        .record_segment    (segment),
        .window_incomplete (window_incomplete),
        .sign_missing      (sign_missing),
        .history_missing   (history_missing),
        .saturation        (saturation)
    );

    // Ring reads, wipe and FFT input
    logic        tag_push;
    logic        tag_data;
    logic [2:0]  tag_tap;
    logic        fft_in_valid;
    logic [17:0] fft_in_re;
    logic [17:0] fft_in_im;

    estimator_feed #(
        .FLUSH_INPUTS (FLUSH_INPUTS),
        .CAPTURE_GAP  (CAPTURE_GAP)
    ) feed (
        .clock             (clk_sys),
        .reset             (reset[FEED]),
        .context_ready     (context_ready),
        .context_loading   (context_loading),
        .context_take      (context_take),
        .stream_done       (stream_done),
        .ram_base          (ram_base),
        .slot_odd          (slot_odd),
        .first_position    (first_position),
        .sign_index        (sign_index),
        .sign_negate       (sign_negate),
        .step_first        (step_first),
        .step_second       (step_second),
        .phase_start       (phase_start),
        .meta_request      (meta_request),
        .meta_position     (meta_position),
        .meta_grant        (meta_grant),
        .meta_valid        (meta_valid),
        .meta_word         (meta_word),
        .ring_read_ram     (ring_read_ram),
        .ring_read_address (ring_read_address),
        .ring_read_data    (ring_read_data),
        .tag_push          (tag_push),
        .tag_data          (tag_data),
        .tag_tap           (tag_tap),
        .fft_valid         (fft_in_valid),
        .fft_re            (fft_in_re),
        .fft_im            (fft_in_im),
        .clamp_seen        (clamp_seen)
    );

    // Transform
    logic        fft_out_valid;
    logic [17:0] fft_out_re;
    logic [17:0] fft_out_im;
    logic [8:0]  fft_out_index;
    logic        fft_out_frame_start;

    fft512 fft (
        .clk             (clk_sys),
        .rst             (reset[TRANSFORM]),
        .in_valid        (fft_in_valid),
        .in_re           (fft_in_re),
        .in_im           (fft_in_im),
        .out_valid       (fft_out_valid),
        .out_re          (fft_out_re),
        .out_im          (fft_out_im),
        .out_index       (fft_out_index),
        .out_frame_start (fft_out_frame_start)
    );

    // Spectrum store and peak
    logic        capture_valid;
    logic [35:0] bin_peak;
    logic [35:0] bin_early;
    logic [35:0] bin_late;
    logic [35:0] peak_power;
    logic [36:0] power_difference;
    logic [36:0] power_total;
    logic [2:0]  peak_tap;
    logic [8:0]  peak_bin;
    logic [37:0] peak_sum;

    estimator_spectrum spectrum (
        .clock               (clk_sys),
        .reset               (reset[SPECTRUM]),
        .tag_push            (tag_push),
        .tag_data            (tag_data),
        .tag_tap             (tag_tap),
        .fft_out_valid       (fft_out_valid),
        .fft_out_re          (fft_out_re),
        .fft_out_im          (fft_out_im),
        .fft_out_index       (fft_out_index),
        .fft_out_frame_start (fft_out_frame_start),
        .capture_valid       (capture_valid),
        .bin_peak            (bin_peak),
        .bin_early           (bin_early),
        .bin_late            (bin_late),
        .peak_power          (peak_power),
        .power_difference    (power_difference),
        .power_total         (power_total),
        .peak_tap            (peak_tap),
        .peak_bin            (peak_bin),
        .peak_sum            (peak_sum)
    );

    // Post-processing and record
    estimator_post #(
        .ANTENNA (ANTENNA)
    ) post (
        .clock             (clk_sys),
        .reset             (reset[POST]),
        .corr_reset        (corr_reset_local),
        .context_load      (context_release),
        .slot              (slot),
        .epoch_count       (epoch_count),
        .previous_epoch    (previous_epoch),
        .frequency_change  (step_second[31:8]),
        .set_number        (set_number),
        .arming_number     (arming_number),
        .timestamp         (timestamp),
        .segment           (segment),
        .window_incomplete (window_incomplete),
        .sign_missing      (sign_missing),
        .history_missing   (history_missing),
        .saturation        (saturation || clamp_seen),
        .capture_valid     (capture_valid),
        .bin_peak          (bin_peak),
        .bin_early         (bin_early),
        .bin_late          (bin_late),
        .peak_power        (peak_power),
        .power_difference  (power_difference),
        .power_total       (power_total),
        .peak_tap          (peak_tap),
        .peak_bin          (peak_bin),
        .peak_sum          (peak_sum),
        .restart_count     (restart_count),
        .record_valid      (record_valid),
        .record_data       (record_data)
    );

endmodule
