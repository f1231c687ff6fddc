// Clock and reset supervisor

module clock_supervisor #(
    parameter int POWER_ON_CYCLES = 262144,
    parameter int WINDOW_CYCLES   = 1024,
    parameter int EDGES_LOW       = 133,
    parameter int EDGES_HIGH      = 135,
    parameter int SETTLE_CYCLES   = 125000
) (
    input  logic        clk_ref,
    input  logic        clk_sys,
    input  logic        clk_rx,
    input  logic        clk_sdram,
    input  logic        clk_corr,
    input  logic        clk_sample,
    input  logic        board_reset_n,
    input  logic        pll_sys_locked,
    input  logic        pll_corr_locked,
    input  logic        corr_edge_fault,
    output logic        pll_sys_reset,
    output logic        pll_corr_reset,
    output logic        rst_sys,
    output logic        rst_rx,
    output logic        rst_sdram,
    output logic        rst_corr,
    output logic        rst_sample,
    output logic        corr_reset_sys,
    output logic        pll_corr_locked_sys,
    output logic        sample_in_range,
    output logic [15:0] restart_count,
    output logic [2:0]  fault_cause,
    output logic [7:0]  edge_count
);

    // Power-on hold on the oscillator
    localparam int POWER_ON_BITS = $clog2(POWER_ON_CYCLES + 1);

    logic                     board_reset_ref;
    logic [POWER_ON_BITS-1:0] power_on_count = '0;
    logic                     power_on_done = 1'b0;

    reset_sync board_reset_sync (
        .clock     (clk_ref),
        .reset_in  (~board_reset_n),
        .reset_out (board_reset_ref)
    );

    always_ff @(posedge clk_ref or posedge board_reset_ref) begin
        if (board_reset_ref) begin
            power_on_count <= '0;
            power_on_done  <= 1'b0;
        end else if (power_on_count == POWER_ON_BITS'(POWER_ON_CYCLES - 1)) begin
            power_on_done <= 1'b1;
        end else begin
            power_on_count <= power_on_count + 1'b1;
        end
    end

    assign pll_sys_reset = ~power_on_done;

    // Release sys, rx and sdram on PLL 2 lock
    logic sys_hold;

    assign sys_hold = ~power_on_done | ~pll_sys_locked;

    reset_sync sys_reset_sync (
        .clock     (clk_sys),
        .reset_in  (sys_hold),
        .reset_out (rst_sys)
    );

    reset_sync rx_reset_sync (
        .clock     (clk_rx),
        .reset_in  (sys_hold),
        .reset_out (rst_rx)
    );

    reset_sync sdram_reset_sync (
        .clock     (clk_sdram),
        .reset_in  (sys_hold),
        .reset_out (rst_sdram)
    );

    // Toggle once per sample clock
    // The toggle has no reset, so it keeps running while the sample domain is held in reset.
    logic sample_toggle = 1'b0;

    always_ff @(posedge clk_sample)
        sample_toggle <= ~sample_toggle;

    // Count sample edges per window
    logic       toggle_sys;
    logic       toggle_seen;
    logic [9:0] window_count;
    logic [8:0] edges;
    logic       window_fault;

    sync_bit toggle_sync (
        .clock    (clk_sys),
        .reset    (rst_sys),
        .data_in  (sample_toggle),
        .data_out (toggle_sys)
    );

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            toggle_seen     <= 1'b0;
            window_count    <= '0;
            edges           <= '0;
            edge_count      <= '0;
            sample_in_range <= 1'b0;
        end else begin
            toggle_seen  <= toggle_sys;
            window_count <= window_count + 10'd1;

            if (window_count == 10'(WINDOW_CYCLES - 1)) begin
                edges           <= {8'd0, toggle_sys ^ toggle_seen};
                edge_count      <= (edges > 9'd255) ? 8'd255 : edges[7:0];
                sample_in_range <= (edges >= 9'(EDGES_LOW)) && (edges <= 9'(EDGES_HIGH));
            end else if (toggle_sys ^ toggle_seen) begin
                edges <= (edges == 9'd511) ? edges : edges + 9'd1;
            end
        end
    end

    assign window_fault = ~sample_in_range;

    // Bring corr faults into sys
    logic edge_fault_sys;

    sync_bit edge_fault_sync (
        .clock    (clk_sys),
        .reset    (rst_sys),
        .data_in  (corr_edge_fault),
        .data_out (edge_fault_sys)
    );

    // Catch a lock loss of any length, then synchronize it into sys
    // The catch asserts with LOCK's fall, at any time, so only the two flops behind it read it. They
    // reset to lost, and the state machine sees a loss two clocks after the catch.
    logic corr_lock_caught;
    logic corr_lock_lost;

    reset_sync corr_lock_catch (
        .clock     (clk_sys),
        .reset_in  (~pll_corr_locked),
        .reset_out (corr_lock_caught)
    );

    sync_bit #(.RESET_VALUE(1'b1)) corr_lock_sync (
        .clock    (clk_sys),
        .reset    (rst_sys),
        .data_in  (corr_lock_caught),
        .data_out (corr_lock_lost)
    );

    assign pll_corr_locked_sys = ~corr_lock_lost;

    // Hold and release the corr domain
    typedef enum logic [1:0] {
        CORR_STARTING,
        CORR_RUNNING,
        CORR_HELD
    } corr_state_t;

    corr_state_t corr_state;
    logic [16:0] settle_count;
    logic        corr_hold;
    logic        conditions_good;

    assign conditions_good = pll_corr_locked_sys & sample_in_range;

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            corr_state    <= CORR_STARTING;
            settle_count  <= '0;
            corr_hold     <= 1'b1;
            restart_count <= '0;
            fault_cause   <= '0;
        end else begin
            case (corr_state)
                CORR_STARTING, CORR_HELD: begin
                    corr_hold <= 1'b1;
                    if (!conditions_good)
                        settle_count <= '0;
                    else if (settle_count == 17'(SETTLE_CYCLES - 1)) begin
                        corr_state <= CORR_RUNNING;
                        corr_hold  <= 1'b0;
                    end else
                        settle_count <= settle_count + 17'd1;
                end
                default: begin
                    if (edge_fault_sys || window_fault || !pll_corr_locked_sys) begin
                        corr_state    <= CORR_HELD;
                        corr_hold     <= 1'b1;
                        settle_count  <= '0;
                        restart_count <= restart_count + 16'd1;
                        fault_cause   <= {!pll_corr_locked_sys, window_fault, edge_fault_sys};
                    end
                end
            endcase
        end
    end

    // Reset PLL 1 while its input is out of range
    // The corr hold comes first, so the corr domain never depends on LOCK falling in time.
    assign pll_corr_reset = rst_sys | (window_fault & corr_hold);

    // Assert corr and sample resets at once, release in their own clocks
    logic corr_reset_request;

    assign corr_reset_request = corr_hold | ~pll_corr_locked;

    reset_sync #(.STAGES(3)) corr_reset_sync (
        .clock     (clk_corr),
        .reset_in  (corr_reset_request),
        .reset_out (rst_corr)
    );

    reset_sync #(.STAGES(3)) sample_reset_sync (
        .clock     (clk_sample),
        .reset_in  (corr_reset_request),
        .reset_out (rst_sample)
    );

    assign corr_reset_sys = corr_hold;

endmodule
