// Self-checking testbench for pin_timebase: start latency, counting, abort, lower bound and resets.
`timescale 1ns/1ps

module tb_pin_timebase;

    // CLOCKS
    reg pin_clk = 1'b0;
    reg core_clk = 1'b0;

    always #4.000 pin_clk = ~pin_clk;
    always #5.557 core_clk = ~core_clk;

    // DUT
    reg         pin_rst = 1'b1;
    reg         pin_arm = 1'b0;
    reg         start = 1'b0;
    reg         pin_abort = 1'b0;
    wire [47:0] pin_time;
    wire        running;
    reg         core_rst = 1'b1;
    reg         core_arm = 1'b0;
    wire [47:0] pin_lower;

    pin_timebase dut (
        .pin_clk   (pin_clk),
        .pin_rst   (pin_rst),
        .pin_arm   (pin_arm),
        .start     (start),
        .pin_abort (pin_abort),
        .pin_time  (pin_time),
        .running   (running),
        .core_clk  (core_clk),
        .core_rst  (core_rst),
        .core_arm  (core_arm),
        .pin_lower (pin_lower)
    );

    // RESULT BOOKKEEPING
    integer failures = 0;
    integer fail_latency = 0;
    integer fail_count = 0;
    integer fail_abort = 0;
    integer fail_bound = 0;
    integer fail_reset = 0;
    integer bound_updates = 0;

    task report;
        input [8*16-1:0] check;
        input [8*80-1:0] message;
        begin
            failures = failures + 1;
            if (failures <= 40)
                $display("FAIL %0s: %0s (t=%0t)", check, message, $time);
        end
    endtask

    // COUNT CHECK
    // After the edge that samples start, pin_time is 0 with running high,
    // and it then steps by one per edge.
    integer    pin_edge = 0;
    integer    start_edge = -1;
    reg        counting_checked = 1'b0;
    reg [47:0] last_time = 48'd0;
    reg        last_running = 1'b0;
    integer    arm_edge = -1;

    always @(posedge pin_clk) begin
        pin_edge = pin_edge + 1;
        if (start && !running && !pin_abort && !pin_arm)
            start_edge = pin_edge;
        if (pin_arm)
            arm_edge = pin_edge;
    end

    always @(negedge pin_clk) begin
        if (!pin_rst && counting_checked) begin
            if (pin_edge == start_edge && (!running || pin_time !== 48'd0)) begin
                fail_latency = fail_latency + 1;
                report("start_latency", "pin time not 0 and running in the cycle after the start sample");
            end
            if (last_running && pin_edge != start_edge && pin_edge != arm_edge
                && pin_time !== last_time + 48'd1) begin
                fail_count = fail_count + 1;
                report("count", "pin time did not step by one while running");
            end
            if (!last_running && pin_edge != start_edge && pin_edge != arm_edge
                && pin_time !== last_time) begin
                fail_count = fail_count + 1;
                report("count", "pin time moved while stopped");
            end
        end
        last_time = pin_time;
        last_running = running;
    end

    // BOUND CHECK
    reg        bound_checked = 1'b0;
    reg        lag_checked = 1'b1;
    reg [47:0] previous_lower = 48'd0;

    always @(posedge core_clk) begin
        if (bound_checked && !core_rst) begin
            if (pin_lower > pin_time) begin
                fail_bound = fail_bound + 1;
                $display("  pin_lower %0d above pin time %0d", pin_lower, pin_time);
                report("bound", "lower bound above pin time");
            end
            if (pin_lower[15:0] !== 16'd0) begin
                fail_bound = fail_bound + 1;
                report("bound", "lower bound not a multiple of 65536");
            end
            if (lag_checked && running && pin_time >= pin_lower + 48'd65536 + 48'd64) begin
                fail_bound = fail_bound + 1;
                $display("  pin_lower %0d lags pin time %0d", pin_lower, pin_time);
                report("bound", "lower bound lags pin time by more than one step");
            end
            if (pin_lower != previous_lower)
                bound_updates = bound_updates + 1;
        end
        previous_lower = pin_lower;
    end

    // SEQUENCES
    task pulse_start;
        begin
            @(posedge pin_clk);
            start <= 1'b1;
            @(posedge pin_clk);
            start <= 1'b0;
        end
    endtask

    task arm_core_first;
        begin
            @(posedge core_clk);
            core_arm <= 1'b1;
            @(posedge core_clk);
            core_arm <= 1'b0;
            repeat (3) @(posedge pin_clk);
            pin_arm <= 1'b1;
            @(posedge pin_clk);
            pin_arm <= 1'b0;
        end
    endtask

    task arm_pin_first;
        begin
            @(posedge pin_clk);
            pin_arm <= 1'b1;
            @(posedge pin_clk);
            pin_arm <= 1'b0;
            repeat (3) @(posedge core_clk);
            core_arm <= 1'b1;
            @(posedge core_clk);
            core_arm <= 1'b0;
        end
    endtask

    reg [47:0] held_time;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_pin_timebase.vcd");
            $dumpvars(0, tb_pin_timebase);
        end

        repeat (4) @(posedge core_clk);
        pin_rst = 1'b0;
        core_rst = 1'b0;
        repeat (4) @(posedge core_clk);
        counting_checked = 1'b1;

        // FIRST RUN, CORE ARMED FIRST
        $display("phase: first run");
        arm_core_first;
        repeat (10) @(posedge core_clk);
        bound_checked = 1'b1;
        if (pin_lower !== 48'd0 || running) begin
            fail_bound = fail_bound + 1;
            report("bound", "lower bound not 0 before start");
        end
        repeat (50) @(posedge pin_clk);
        pulse_start;
        repeat (300000) @(posedge pin_clk);
        if (pin_lower < 48'd4 * 48'd65536) begin
            fail_bound = fail_bound + 1;
            report("bound", "lower bound did not follow pin time");
        end

        // a second start while running changes nothing
        pulse_start;
        repeat (20) @(posedge pin_clk);

        // ABORT
        $display("phase: abort");
        @(posedge pin_clk);
        pin_abort <= 1'b1;
        @(posedge pin_clk);
        @(negedge pin_clk);
        held_time = pin_time;
        repeat (5) @(posedge pin_clk);
        @(negedge pin_clk);
        if (running || pin_time !== held_time) begin
            fail_abort = fail_abort + 1;
            report("abort", "abort did not stop pin time");
        end
        pulse_start;
        repeat (20) @(posedge pin_clk);
        if (running) begin
            fail_abort = fail_abort + 1;
            report("abort", "start accepted during abort");
        end
        pin_abort <= 1'b0;

        // SECOND RUN, PIN ARMED FIRST
        // Between the two arms the bound may still show the last run, so
        // the check pauses until both arms are through.
        $display("phase: second run");
        bound_checked = 1'b0;
        arm_pin_first;
        repeat (10) @(posedge core_clk);
        bound_checked = 1'b1;
        if (pin_lower !== 48'd0 || pin_time !== 48'd0 || running) begin
            fail_bound = fail_bound + 1;
            report("bound", "arm did not return pin time and bound to 0");
        end
        pulse_start;
        repeat (140000) @(posedge pin_clk);

        // CORE RESET ALONE
        $display("phase: core reset");
        @(posedge core_clk);
        lag_checked = 1'b0;
        core_rst <= 1'b1;
        repeat (3) @(posedge core_clk);
        core_rst <= 1'b0;
        repeat (2000) @(posedge core_clk);
        if (pin_lower !== 48'd0) begin
            fail_reset = fail_reset + 1;
            report("reset", "bound not held at 0 after a core reset until the next arm");
        end
        if (!running) begin
            fail_reset = fail_reset + 1;
            report("reset", "core reset stopped pin time");
        end

        // PIN RESET ALONE
        $display("phase: pin reset");
        bound_checked = 1'b0;
        arm_core_first;
        lag_checked = 1'b1;
        pulse_start;
        repeat (140000) @(posedge pin_clk);
        #1 pin_rst = 1'b1;
        #1;
        if (running || pin_time !== 48'd0) begin
            fail_reset = fail_reset + 1;
            report("reset", "pin reset did not clear pin time at once");
        end
        repeat (8) @(posedge core_clk);
        bound_checked = 1'b1;
        lag_checked = 1'b0;
        repeat (20) @(posedge core_clk);
        @(posedge pin_clk);
        pin_rst <= 1'b0;

        // start in the first cycle after the reset ends
        counting_checked = 1'b0;
        @(posedge pin_clk);
        start <= 1'b1;
        @(posedge pin_clk);
        start <= 1'b0;
        @(negedge pin_clk);
        if (!running || pin_time !== 48'd0) begin
            fail_reset = fail_reset + 1;
            report("reset", "start in the first cycle after the pin reset was lost");
        end
        counting_checked = 1'b1;
        repeat (100) @(posedge pin_clk);

        // SUMMARY
        $display("coverage: %0d bound updates seen", bound_updates);
        if (bound_updates < 6) begin
            fail_bound = fail_bound + 1;
            report("bound", "too few bound updates to judge");
        end
        $display("checks failed: start_latency %0d count %0d abort %0d bound %0d reset %0d",
                 fail_latency, fail_count, fail_abort, fail_bound, fail_reset);
        if (failures == 0)
            $display("PASS tb_pin_timebase");
        else
            $display("FAIL tb_pin_timebase (%0d failures)", failures);
        $finish;
    end

    initial begin
        #8_000_000;
        $display("FAIL timeout: tb_pin_timebase did not finish");
        $finish;
    end

endmodule
