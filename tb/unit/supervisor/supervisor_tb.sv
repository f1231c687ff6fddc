// Clock supervisor testbench

`timescale 1ns / 1ps

module supervisor_tb;

    // Reduced sizes
    // The power-on hold and the settle time are cut from 2^18 ref and 125,000 sys clocks to keep the
    // run short. The window and its edge range keep their production values.
    localparam int POWER_ON_CYCLES = 64;
    localparam int SETTLE_CYCLES   = 4096;
    localparam int WINDOW_CYCLES   = 1024;
    localparam int EDGES_LOW       = 133;
    localparam int EDGES_HIGH      = 135;

    localparam real REF_PERIOD    = 40.0;
    localparam real SYS_PERIOD    = 8.0;
    localparam real SDRAM_PERIOD  = 10.0;
    localparam real RX_PERIOD     = 7.998;
    localparam real SAMPLE_PERIOD = 1000.0 / 16.368;
    localparam real WINDOW_NS     = WINDOW_CYCLES * SYS_PERIOD;
    localparam real SETTLE_NS     = SETTLE_CYCLES * SYS_PERIOD;
    localparam real PLL1_LOCK_NS  = 3000.0;
    localparam real PLL2_LOCK_NS  = 2000.0;

    // Spoiled expectations for the negative run
    string spoil;
    int    spoil_restart;
    int    spoil_settle;

    // Oscillator and PHY clock
    logic clk_ref = 1'b0;
    logic clk_rx  = 1'b0;

    always #(REF_PERIOD / 2.0) clk_ref = ~clk_ref;
    always #(RX_PERIOD / 2.0) clk_rx = ~clk_rx;

    // Sample clock from the master front end
    logic clk_sample   = 1'b0;
    logic sample_run   = 1'b1;
    real  sample_scale = 1.0;

    always begin
        wait (sample_run);
        #(SAMPLE_PERIOD / sample_scale / 2.0) clk_sample = 1'b1;
        #(SAMPLE_PERIOD / sample_scale / 2.0) clk_sample = 1'b0;
    end

    // Device under test
    logic        board_reset_n = 1'b1;
    logic        pll_sys_locked;
    logic        pll_corr_locked;
    logic        corr_edge_fault = 1'b0;
    logic        pll_sys_reset;
    logic        pll_corr_reset;
    logic        rst_sys;
    logic        rst_rx;
    logic        rst_sdram;
    logic        rst_corr;
    logic        rst_sample;
    logic        corr_reset_sys;
    logic        pll_corr_locked_sys;
    logic        sample_in_range;
    logic [15:0] restart_count;
    logic [2:0]  fault_cause;
    logic [7:0]  edge_count;
    logic        clk_sys   = 1'b0;
    logic        clk_sdram = 1'b0;
    logic        clk_corr  = 1'b0;

    clock_supervisor #(
        .POWER_ON_CYCLES (POWER_ON_CYCLES),
        .WINDOW_CYCLES   (WINDOW_CYCLES),
        .EDGES_LOW       (EDGES_LOW),
        .EDGES_HIGH      (EDGES_HIGH),
        .SETTLE_CYCLES   (SETTLE_CYCLES)
    ) supervisor (
        .clk_ref             (clk_ref),
        .clk_sys             (clk_sys),
        .clk_rx              (clk_rx),
        .clk_sdram           (clk_sdram),
        .clk_corr            (clk_corr),
        .clk_sample          (clk_sample),
        .board_reset_n       (board_reset_n),
        .pll_sys_locked      (pll_sys_locked),
        .pll_corr_locked     (pll_corr_locked),
        .corr_edge_fault     (corr_edge_fault),
        .pll_sys_reset       (pll_sys_reset),
        .pll_corr_reset      (pll_corr_reset),
        .rst_sys             (rst_sys),
        .rst_rx              (rst_rx),
        .rst_sdram           (rst_sdram),
        .rst_corr            (rst_corr),
        .rst_sample          (rst_sample),
        .corr_reset_sys      (corr_reset_sys),
        .pll_corr_locked_sys (pll_corr_locked_sys),
        .sample_in_range     (sample_in_range),
        .restart_count       (restart_count),
        .fault_cause         (fault_cause),
        .edge_count          (edge_count)
    );

    // PLL 2 model
    // Its outputs stop while it is in reset, and lock follows after a fixed time out of reset.
    logic    pll2_running;
    logic    pll2_lock      = 1'b0;
    logic    pll2_lock_kill = 1'b0;
    realtime pll2_start     = 0;

    assign pll2_running   = (pll_sys_reset === 1'b0);
    assign pll_sys_locked = pll2_lock & ~pll2_lock_kill;

    always @(posedge pll2_running)
        pll2_start = $realtime;

    always @(negedge pll2_running)
        pll2_lock = 1'b0;

    always @(posedge clk_ref)
        if (pll2_running && $realtime - pll2_start >= PLL2_LOCK_NS)
            pll2_lock = 1'b1;

    always begin
        wait (pll2_running);
        #(SYS_PERIOD / 2.0) clk_sys = 1'b1;
        #(SYS_PERIOD / 2.0) clk_sys = 1'b0;
    end

    always begin
        wait (pll2_running);
        #(SDRAM_PERIOD / 2.0) clk_sdram = 1'b1;
        #(SDRAM_PERIOD / 2.0) clk_sdram = 1'b0;
    end

    // PLL 1 model
    // Its output runs at five times the sample clock while it is out of reset and has a reference.
    // Lock is assumed to stay asserted when the reference stops and to drop only with the PLL reset,
    // so that a lost sample clock is seen by the edge-count window alone.
    logic    pll1_running;
    logic    pll1_lock      = 1'b0;
    logic    pll1_lock_kill = 1'b0;
    realtime pll1_start     = 0;

    assign pll1_running    = (pll_corr_reset === 1'b0) && sample_run;
    assign pll_corr_locked = pll1_lock & ~pll1_lock_kill;

    always @(posedge pll1_running)
        pll1_start = $realtime;

    always @(posedge pll_corr_reset)
        pll1_lock = 1'b0;

    always @(posedge clk_ref)
        if (pll1_running && $realtime - pll1_start >= PLL1_LOCK_NS)
            pll1_lock = 1'b1;

    always begin
        wait (pll1_running);
        #(SAMPLE_PERIOD / sample_scale / 10.0) clk_corr = 1'b1;
        #(SAMPLE_PERIOD / sample_scale / 10.0) clk_corr = 1'b0;
    end

    // Edge-spacing monitor stand-in
    // The corr-domain monitor is not part of the supervisor, so its fault level is driven here and
    // held until the corr reset, as the monitor does.
    logic corr_fault_request = 1'b0;

    always @(posedge clk_corr or posedge rst_corr) begin
        if (rst_corr)
            corr_edge_fault <= 1'b0;
        else if (corr_fault_request)
            corr_edge_fault <= 1'b1;
    end

    // Count clock edges
    longint ref_edges    = 0;
    longint sys_edges    = 0;
    longint rx_edges     = 0;
    longint sdram_edges  = 0;
    longint corr_edges   = 0;
    longint sample_edges = 0;

    always @(posedge clk_ref)    ref_edges++;
    always @(posedge clk_sys)    sys_edges++;
    always @(posedge clk_rx)     rx_edges++;
    always @(posedge clk_sdram)  sdram_edges++;
    always @(posedge clk_corr)   corr_edges++;
    always @(posedge clk_sample) sample_edges++;

    // Record reset and lock transitions
    logic corr_conditions;

    assign corr_conditions = pll_corr_locked_sys & sample_in_range;

    longint  ref_at_pll2_release;
    longint  sys_at_pll2_lock;
    longint  rx_at_pll2_lock;
    longint  sdram_at_pll2_lock;
    longint  sys_at_sys_release;
    longint  rx_at_rx_release;
    longint  sdram_at_sdram_release;
    longint  sys_at_conditions;
    longint  sys_at_hold_start;
    longint  sys_at_hold_end;
    longint  corr_at_hold_end;
    longint  sample_at_hold_end;
    longint  corr_at_corr_release;
    longint  sample_at_sample_release;
    realtime time_pll1_lock;
    realtime time_hold_start;
    realtime time_hold_end;
    realtime time_sys_release;
    realtime time_pll1_release;
    realtime time_corr_assert;
    realtime time_sample_assert;
    int      corr_reset_events = 0;
    logic    resets_at_pll2_lock;

    always @(negedge pll_sys_reset) ref_at_pll2_release = ref_edges;

    always @(posedge pll_sys_locked) begin
        sys_at_pll2_lock    = sys_edges;
        rx_at_pll2_lock     = rx_edges;
        sdram_at_pll2_lock  = sdram_edges;
        resets_at_pll2_lock = rst_sys & rst_rx & rst_sdram;
    end

    always @(negedge rst_sys) begin
        sys_at_sys_release = sys_edges;
        time_sys_release   = $realtime;
    end

    always @(negedge rst_rx)    rx_at_rx_release       = rx_edges;
    always @(negedge rst_sdram) sdram_at_sdram_release = sdram_edges;

    always @(negedge pll_corr_reset)  time_pll1_release = $realtime;
    always @(posedge pll_corr_locked) time_pll1_lock    = $realtime;
    always @(posedge corr_conditions) sys_at_conditions = sys_edges;

    always @(posedge corr_reset_sys) begin
        sys_at_hold_start = sys_edges;
        time_hold_start   = $realtime;
    end

    always @(negedge corr_reset_sys) begin
        sys_at_hold_end    = sys_edges;
        corr_at_hold_end   = corr_edges;
        sample_at_hold_end = sample_edges;
        time_hold_end      = $realtime;
    end

    always @(posedge rst_corr) begin
        time_corr_assert = $realtime;
        corr_reset_events++;
    end

    always @(posedge rst_sample) time_sample_assert       = $realtime;
    always @(negedge rst_corr)   corr_at_corr_release     = corr_edges;
    always @(negedge rst_sample) sample_at_sample_release = sample_edges;

    // Results
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string name);
        if (condition) begin
            passed++;
            $display("  pass  %s", name);
        end else begin
            failed++;
            $display("  FAIL  %s", name);
        end
    endtask

    // Wait for a condition with a time limit
    realtime deadline;

    `define WAIT_UNTIL(condition, limit_ns) \
        deadline = $realtime + (limit_ns); \
        while (!(condition) && $realtime < deadline) #0.5;

    // Check that corr stays held for a while
    task automatic check_held(input string label, input realtime duration_ns, input bit pll1_in_reset);
        bit      held  = 1'b1;
        bit      reset = 1'b1;
        realtime stop  = $realtime + duration_ns;

        while ($realtime < stop) begin
            #100;
            held  &= (corr_reset_sys === 1'b1) && (rst_corr === 1'b1) && (rst_sample === 1'b1);
            reset &= (pll_corr_reset === 1'b1);
        end
        check(held, $sformatf("%s: corr and sample stay in reset for %0.1f us", label, duration_ns / 1000.0));
        if (pll1_in_reset)
            check(reset, $sformatf("%s: PLL 1 stays in reset for %0.1f us", label, duration_ns / 1000.0));
    endtask

    // Check the release of the corr domain after a hold
    task automatic check_release(input string label);
        longint reference;

        `WAIT_UNTIL(corr_reset_sys === 1'b0, SETTLE_NS + 4 * WINDOW_NS + PLL1_LOCK_NS)
        check(corr_reset_sys === 1'b0, $sformatf("%s: corr hold ends", label));
        if (corr_reset_sys !== 1'b0)
            return;

        reference = (sys_at_conditions > sys_at_hold_start) ? sys_at_conditions : sys_at_hold_start;
        check(sys_at_hold_end - reference == SETTLE_CYCLES + spoil_settle,
              $sformatf("%s: hold ends %0d sys clocks after lock and range (expected %0d)",
                        label, sys_at_hold_end - reference, SETTLE_CYCLES + spoil_settle));
        check(time_hold_end - time_pll1_lock >= SETTLE_NS,
              $sformatf("%s: PLL 1 held lock for %0.2f us before the release", label,
                        (time_hold_end - time_pll1_lock) / 1000.0));
        check(pll_corr_locked_sys === 1'b1 && sample_in_range === 1'b1 && pll_corr_reset === 1'b0,
              $sformatf("%s: PLL 1 locked, out of reset and sample clock in range at the release", label));

        `WAIT_UNTIL(rst_corr === 1'b0 && rst_sample === 1'b0, 1000.0)
        check(rst_corr === 1'b0 && corr_at_corr_release - corr_at_hold_end == 3,
              $sformatf("%s: corr reset released %0d corr edges after the hold", label,
                        corr_at_corr_release - corr_at_hold_end));
        check(rst_sample === 1'b0 && sample_at_sample_release - sample_at_hold_end == 3,
              $sformatf("%s: sample reset released %0d sample edges after the hold", label,
                        sample_at_sample_release - sample_at_hold_end));
    endtask

    // Run with every clock good and expect no restart
    task automatic check_steady(input string label, input int windows);
        int     restarts = restart_count;
        int     events   = corr_reset_events;
        int     lowest   = 255;
        int     highest  = 0;
        bit     stayed   = 1'b1;

        repeat (windows) begin
            #(WINDOW_NS);
            if (edge_count < lowest)
                lowest = edge_count;
            if (edge_count > highest)
                highest = edge_count;
            stayed &= (rst_corr === 1'b0) && (corr_reset_sys === 1'b0);
        end
        check(lowest >= EDGES_LOW && highest <= EDGES_HIGH,
              $sformatf("%s: edge counts %0d to %0d over %0d windows", label, lowest, highest, windows));
        check(stayed && restart_count == restarts && corr_reset_events == events,
              $sformatf("%s: no corr reset and RESTART_COUNT stays %0d", label, restart_count));
    endtask

    // Power-up sequence from a PLL 2 reset onward
    task automatic check_sequence(input string label, input longint ref_start);
        `WAIT_UNTIL(pll_sys_reset === 1'b0, (POWER_ON_CYCLES + 8) * REF_PERIOD)
        check(pll_sys_reset === 1'b0 && ref_at_pll2_release - ref_start >= POWER_ON_CYCLES &&
              ref_at_pll2_release - ref_start <= POWER_ON_CYCLES + 3,
              $sformatf("%s: PLL 2 reset released after %0d ref cycles (power-on hold %0d)", label,
                        ref_at_pll2_release - ref_start, POWER_ON_CYCLES));

        `WAIT_UNTIL(pll_sys_locked === 1'b1, PLL2_LOCK_NS + 200.0)
        check(resets_at_pll2_lock === 1'b1, $sformatf("%s: sys, rx and sdram held until PLL 2 lock", label));

        `WAIT_UNTIL(rst_sys === 1'b0 && rst_rx === 1'b0 && rst_sdram === 1'b0, 100.0)
        check(rst_sys === 1'b0 && sys_at_sys_release - sys_at_pll2_lock == 2,
              $sformatf("%s: sys reset released %0d sys edges after lock", label,
                        sys_at_sys_release - sys_at_pll2_lock));
        check(rst_rx === 1'b0 && rx_at_rx_release - rx_at_pll2_lock == 2,
              $sformatf("%s: rx reset released %0d rx edges after lock", label, rx_at_rx_release - rx_at_pll2_lock));
        check(rst_sdram === 1'b0 && sdram_at_sdram_release - sdram_at_pll2_lock == 2,
              $sformatf("%s: sdram reset released %0d sdram edges after lock", label,
                        sdram_at_sdram_release - sdram_at_pll2_lock));
        check(pll_corr_reset === 1'b1 && corr_reset_sys === 1'b1 && rst_corr === 1'b1 && rst_sample === 1'b1,
              $sformatf("%s: PLL 1, corr and sample still in reset when sys starts", label));

        `WAIT_UNTIL(pll_corr_reset === 1'b0, 3 * WINDOW_NS)
        check(pll_corr_reset === 1'b0 && time_pll1_release - time_sys_release <= WINDOW_NS + 10 * SYS_PERIOD,
              $sformatf("%s: PLL 1 reset released %0.2f us after sys, at the first window in range (count %0d)",
                        label, (time_pll1_release - time_sys_release) / 1000.0, edge_count));
        check(corr_reset_sys === 1'b1 && rst_corr === 1'b1,
              $sformatf("%s: corr still held when PLL 1 leaves reset", label));

        `WAIT_UNTIL(pll_corr_locked === 1'b1, PLL1_LOCK_NS + 200.0)
        check(corr_reset_sys === 1'b1 && rst_corr === 1'b1 && rst_sample === 1'b1,
              $sformatf("%s: corr and sample still held at PLL 1 lock", label));

        check_release(label);
        check(restart_count === 16'd0 && fault_cause === 3'd0,
              $sformatf("%s: no restart counted (RESTART_COUNT %0d, FAULT_CAUSE %b)", label, restart_count,
                        fault_cause));
    endtask

    // Cases
    task automatic case_power_up();
        $display("case 1: power-up order");
        #1;
        check(pll_sys_reset === 1'b1 && pll_corr_reset === 1'b1, "power-up: PLL 2 and PLL 1 in reset at configuration");
        check(rst_sys === 1'b1 && rst_rx === 1'b1 && rst_sdram === 1'b1,
              "power-up: sys, rx and sdram resets asserted at configuration");
        check(rst_corr === 1'b1 && rst_sample === 1'b1, "power-up: corr and sample resets asserted at configuration");
        check_sequence("power-up", 0);
        // Reduce with XOR because Icarus gets $isunknown wrong on a concatenation
        check((^{restart_count, fault_cause, edge_count, sample_in_range, pll_corr_locked_sys}) !== 1'bx,
              "power-up: no unknown register output");
        check_steady("power-up", 100);
    endtask

    task automatic case_lost_sample_clock();
        int      restarts = restart_count;
        realtime start;

        $display("case 2: lost sample clock");
        @(posedge clk_sample);
        #5;
        start      = $realtime;
        sample_run = 1'b0;

        `WAIT_UNTIL(corr_reset_sys === 1'b1, 2 * WINDOW_NS + 10 * SYS_PERIOD)
        check(corr_reset_sys === 1'b1, $sformatf("lost clock: corr held %0.2f us after the clock stops",
                                                 ($realtime - start) / 1000.0));
        check(edge_count < EDGES_LOW, $sformatf("lost clock: window count %0d is out of range", edge_count));
        check(rst_corr === 1'b1 && rst_sample === 1'b1, "lost clock: corr and sample resets asserted");
        check(time_corr_assert == time_sample_assert && time_corr_assert >= start,
              "lost clock: corr and sample resets asserted at the same instant");
        check(pll_corr_reset === 1'b1, "lost clock: PLL 1 in reset");
        check(restart_count == restarts + 1 + spoil_restart,
              $sformatf("lost clock: RESTART_COUNT %0d (expected %0d)", restart_count, restarts + 1 + spoil_restart));
        check(fault_cause === 3'b010, $sformatf("lost clock: FAULT_CAUSE %b (expected 010)", fault_cause));

        check_held("lost clock", 40000.0, 1'b1);

        sample_run = 1'b1;
        start      = $realtime;
        `WAIT_UNTIL(pll_corr_reset === 1'b0, 3 * WINDOW_NS)
        check(pll_corr_reset === 1'b0 && time_pll1_release - start <= 2 * WINDOW_NS + 10 * SYS_PERIOD,
              $sformatf("lost clock: PLL 1 reset released %0.2f us after the clock returns",
                        (time_pll1_release - start) / 1000.0));
        check_release("lost clock");
        check(restart_count == restarts + 1 && fault_cause === 3'b010,
              $sformatf("lost clock: one restart counted in all (RESTART_COUNT %0d)", restart_count));
        check_steady("lost clock", 20);
    endtask

    task automatic case_pll1_lock_loss();
        int      restarts = restart_count;
        realtime start;

        $display("case 3: PLL 1 loses lock");
        @(posedge clk_sys);
        #3;
        start          = $realtime;
        pll1_lock_kill = 1'b1;
        #0.1;
        check(rst_corr === 1'b1 && rst_sample === 1'b1 && time_corr_assert == start &&
              time_sample_assert == start, "lock loss: corr and sample resets asserted at once");

        `WAIT_UNTIL(corr_reset_sys === 1'b1, 10 * SYS_PERIOD)
        check(corr_reset_sys === 1'b1, $sformatf("lock loss: corr held in sys %0.0f ns after lock drops",
                                                 $realtime - start));
        check(restart_count == restarts + 1,
              $sformatf("lock loss: RESTART_COUNT %0d (expected %0d)", restart_count, restarts + 1));
        check(fault_cause === 3'b100, $sformatf("lock loss: FAULT_CAUSE %b (expected 100)", fault_cause));
        check(pll_corr_reset === 1'b0, "lock loss: PLL 1 not reset while the window is in range");

        check_held("lock loss", 5000.0, 1'b0);
        pll1_lock_kill = 1'b0;
        check_release("lock loss");
        check_steady("lock loss", 10);
    endtask

    task automatic case_edge_spacing_fault();
        int      restarts = restart_count;
        realtime start;

        $display("case 4: edge-spacing fault from the corr domain");
        @(posedge clk_corr);
        #1;
        start              = $realtime;
        corr_fault_request = 1'b1;
        @(posedge clk_corr);
        #1;
        corr_fault_request = 1'b0;

        `WAIT_UNTIL(corr_reset_sys === 1'b1, 10 * SYS_PERIOD)
        check(corr_reset_sys === 1'b1, $sformatf("edge spacing: corr held %0.0f ns after the fault",
                                                 $realtime - start));
        check(rst_corr === 1'b1 && rst_sample === 1'b1 && time_corr_assert == time_sample_assert,
              "edge spacing: corr and sample resets asserted together");
        check(corr_edge_fault === 1'b0, "edge spacing: the fault level clears with the corr reset");
        check(restart_count == restarts + 1,
              $sformatf("edge spacing: RESTART_COUNT %0d (expected %0d)", restart_count, restarts + 1));
        check(fault_cause === 3'b001, $sformatf("edge spacing: FAULT_CAUSE %b (expected 001)", fault_cause));
        check(pll_corr_reset === 1'b0 && pll_corr_locked === 1'b1,
              "edge spacing: PLL 1 stays out of reset and locked, the window is in range");
        check_release("edge spacing");
        check_steady("edge spacing", 10);
    endtask

    task automatic case_pll1_lock_glitch();
        int      restarts = restart_count;
        int      events   = corr_reset_events;
        realtime start;

        $display("case 5: PLL 1 lock drops for 3 ns between two sys edges");
        @(posedge clk_sys);
        #2;
        start          = $realtime;
        pll1_lock_kill = 1'b1;
        #3;
        pll1_lock_kill = 1'b0;
        #(20 * SYS_PERIOD);
        check(corr_reset_events == events + 1 && time_corr_assert == start,
              "lock glitch: the corr reset is asserted by the lock drop");
        check(restart_count == restarts + 1,
              $sformatf("lock glitch: RESTART_COUNT %0d counts the corr reset (expected %0d)", restart_count,
                        restarts + 1));
        check(fault_cause === 3'b100, $sformatf("lock glitch: FAULT_CAUSE %b (expected 100)", fault_cause));
        check(time_hold_start >= start,
              "lock glitch: the sys side sees the corr reset (corr running status drops)");
        if (corr_reset_sys === 1'b1) begin
            check_release("lock glitch");
        end else begin
            `WAIT_UNTIL(rst_corr === 1'b0 && rst_sample === 1'b0, 1000.0)
        end
        check_steady("lock glitch", 5);
    endtask

    task automatic case_board_reset(input string label, input realtime width_ns);
        $display("case %s: board reset of %0.0f ns mid-run", label, width_ns);
        @(posedge clk_sys);
        #3;
        board_reset_n = 1'b0;
        #0.1;
        check(pll_sys_reset === 1'b1 && pll_corr_reset === 1'b1,
              $sformatf("board reset %0.0f ns: PLL 2 and PLL 1 reset at once", width_ns));
        check(rst_sys === 1'b1 && rst_rx === 1'b1 && rst_sdram === 1'b1 && rst_corr === 1'b1 &&
              rst_sample === 1'b1, $sformatf("board reset %0.0f ns: every domain reset at once", width_ns));
        check(restart_count === 16'd0 && fault_cause === 3'd0,
              $sformatf("board reset %0.0f ns: RESTART_COUNT and FAULT_CAUSE cleared", width_ns));
        #(width_ns - 0.1);
        board_reset_n = 1'b1;
        check_sequence($sformatf("board reset %0.0f ns", width_ns), ref_edges);
        check_steady($sformatf("board reset %0.0f ns", width_ns), 10);
    endtask

    task automatic case_fast_sample_clock();
        int      restarts;
        realtime start;

        $display("case 8: sample clock 0.5 %% and then 2 %% fast");
        sample_scale = 1.005;
        check_steady("0.5 % fast", 20);

        restarts     = restart_count;
        start        = $realtime;
        sample_scale = 1.02;
        `WAIT_UNTIL(corr_reset_sys === 1'b1, 2 * WINDOW_NS + 10 * SYS_PERIOD)
        check(corr_reset_sys === 1'b1, $sformatf("2 %% fast: corr held %0.2f us after the change",
                                                 ($realtime - start) / 1000.0));
        check(edge_count > EDGES_HIGH && edge_count <= 138,
              $sformatf("2 %% fast: window count %0d is out of range", edge_count));
        check(rst_corr === 1'b1 && rst_sample === 1'b1, "2 % fast: corr and sample resets asserted");
        check(restart_count == restarts + 1,
              $sformatf("2 %% fast: RESTART_COUNT %0d (expected %0d)", restart_count, restarts + 1));
        check(fault_cause === 3'b010, $sformatf("2 %% fast: FAULT_CAUSE %b (expected 010)", fault_cause));
        check_held("2 % fast", 10 * WINDOW_NS, 1'b1);

        sample_scale = 1.0;
        check_release("2 % fast");
        check(restart_count == restarts + 1, "2 % fast: one restart counted in all");
        check_steady("2 % fast", 10);
    endtask

    // Run every case
    initial begin
        if (!$value$plusargs("spoil=%s", spoil))
            spoil = "";
        spoil_restart = (spoil == "restart") ? 1 : 0;
        spoil_settle  = (spoil == "settle") ? 1 : 0;

        $display("supervisor: POWER_ON_CYCLES %0d and SETTLE_CYCLES %0d (reduced), window %0d sys clocks, range %0d to %0d",
                 POWER_ON_CYCLES, SETTLE_CYCLES, WINDOW_CYCLES, EDGES_LOW, EDGES_HIGH);
        if (spoil != "")
            $display("supervisor: spoiled expectation '%s', this run must fail", spoil);

        case_power_up();
        case_lost_sample_clock();
        case_pll1_lock_loss();
        case_edge_spacing_fault();
        case_pll1_lock_glitch();
        case_board_reset("6", 1000.0);
        case_board_reset("7", 15.0);
        case_fast_sample_clock();

        $display("%0d passed, %0d failed", passed, failed);
        $finish_and_return(failed != 0);
    end

    // Stop a run that hangs
    initial begin
        #20ms;
        $display("supervisor: time limit reached");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish_and_return(1);
    end

endmodule
