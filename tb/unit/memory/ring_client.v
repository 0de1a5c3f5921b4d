// Expander stand-in on one ring: random pops, loops, jumps and redirects, checking every word it is shown.
`timescale 1ns/1ps
module ring_client #(
    parameter INDEX = 0
) (
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        ring_valid,
    input  wire [35:0] ring_word,
    output reg         ring_pop,
    output reg         ring_mark,
    output reg         ring_rewind,
    output reg         ring_unmark,
    output reg         ring_redirect,
    output reg  [20:0] ring_redirect_addr,
    input  wire        ring_busy
);

    localparam NONE = 0, REWIND = 1, UNMARK = 2, REFETCH = 3;

    // SETTINGS, written by the testbench
    reg     enable;
    integer pop_percent;
    integer loop_permille;
    integer jump_permille;
    integer long_loop_permille;              // loops refetched by redirect
    integer full_loop_permille;              // short loops of exactly 256 words
    integer pause_cycles;                    // stall at the end of each pass
    integer region_base;
    integer region_size;
    reg     restart;                         // redirect at the next cycle
    reg     restart_after_reset;             // redirect in the first cycle after core_rst

    // RESULTS
    integer errors;
    integer pops;
    integer redirects;
    integer short_loops, full_loops, long_loops;
    integer rewinds, refetches, dead_periods;

    // STREAM STATE
    reg        stream;                       // a redirect was sent since reset
    integer    settle;                       // 0 running, 1 wait for busy, 2 wait for not busy
    reg [20:0] expected_addr;
    reg        in_loop, long_body;
    reg [20:0] loop_start;
    integer    loop_length, loop_left, passes_left;
    integer    next_action;
    integer    pause_left;
    reg        dead;
    integer    dead_countdown;
    reg        was_reset;

    function integer chance;
        input integer per_mille;
        chance = ($unsigned($random) % 1000) < per_mille;
    endfunction

    function integer between;
        input integer low;
        input integer high;
        between = low + $unsigned($random) % (high - low + 1);
    endfunction

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            tb_pattern_memory.count_event(0);
            if (errors <= 10)
                $display("%t client %0d: %0s (address %h, word %h, expected %h)", $realtime, INDEX, what,
                         expected_addr, ring_word, tb_pattern_memory.sram.peek(expected_addr));
        end
    endtask

    task clear_counts;
        begin
            pops         = 0;
            redirects    = 0;
            short_loops  = 0;
            full_loops   = 0;
            long_loops   = 0;
            rewinds      = 0;
            refetches    = 0;
            dead_periods = 0;
        end
    endtask

    // Called when sram_rst rises. A running stream must go dark within a few
    // cycles, while a redirect still in progress is completed after the reset.
    task sram_reset_notice;
        if (stream && settle == 0 && !dead)
            dead_countdown = 4;
    endtask

    task send_redirect;
        input [20:0] target;
        begin
            ring_redirect      = 1'b1;
            ring_redirect_addr = target;
            expected_addr      = target;
            stream             = 1'b1;
            settle             = 1;
            dead               = 1'b0;
            dead_countdown     = 0;
            redirects          = redirects + 1;
            tb_pattern_memory.note_redirect(INDEX);
        end
    endtask

    function [20:0] random_address;
        input integer dummy;
        random_address = region_base + $unsigned($random) % region_size;
    endfunction

    task reset_state;
        begin
            ring_pop       = 1'b0;
            ring_mark      = 1'b0;
            ring_rewind    = 1'b0;
            ring_unmark    = 1'b0;
            ring_redirect  = 1'b0;
            stream         = 1'b0;
            settle         = 0;
            in_loop        = 1'b0;
            long_body      = 1'b0;
            next_action    = NONE;
            pause_left     = 0;
            dead           = 1'b0;
            dead_countdown = 0;
        end
    endtask

    initial begin
        enable              = 1'b0;
        pop_percent         = 100;
        loop_permille       = 0;
        jump_permille       = 0;
        long_loop_permille  = 300;
        full_loop_permille  = 300;
        pause_cycles        = 0;
        region_base         = 0;
        region_size         = 1 << 20;
        restart             = 1'b0;
        restart_after_reset = 1'b0;
        errors              = 0;
        expected_addr       = 21'd0;
        ring_redirect_addr  = 21'd0;
        loop_start          = 21'd0;
        loop_length         = 0;
        loop_left           = 0;
        passes_left         = 0;
        was_reset           = 1'b0;
        clear_counts;
        reset_state;
    end

    // Inputs are checked and outputs decided on the falling edge, so the ring
    // takes them on the next rising edge with half a cycle of margin.
    always @(negedge core_clk) begin
        if (core_rst) begin
            reset_state;
            was_reset = 1'b1;
        end else begin
            // CHECKS
            if (ring_valid && ring_busy)
                fail("valid while busy");
            if (ring_valid) begin
                if (!stream)
                    fail("word before any redirect");
                else if (dead)
                    fail("word after an SRAM reset before a redirect");
                else if (ring_word !== tb_pattern_memory.sram.peek(expected_addr))
                    fail("wrong word");
            end

            if (dead_countdown > 0) begin
                dead_countdown = dead_countdown - 1;
                if (dead_countdown == 0) begin
                    dead         = 1'b1;
                    dead_periods = dead_periods + 1;
                    tb_pattern_memory.count_event(7);
                end
            end

            ring_pop      = 1'b0;
            ring_mark     = 1'b0;
            ring_rewind   = 1'b0;
            ring_unmark   = 1'b0;
            ring_redirect = 1'b0;

            if (settle == 1 && ring_busy)
                settle = 2;
            else if (settle == 2 && !ring_busy)
                settle = 0;

            // DECISIONS
            if ((restart || (was_reset && restart_after_reset)) && enable) begin
                restart     = 1'b0;
                in_loop     = 1'b0;
                next_action = NONE;
                pause_left  = 0;
                send_redirect(random_address(0));
            end else if (pause_left > 0) begin
                // Hold still at the end of a pass, so that the ring fills up
                // behind a held loop body.
                pause_left = pause_left - 1;
            end else if (next_action == REWIND) begin
                ring_rewind   = 1'b1;
                expected_addr = loop_start;
                rewinds       = rewinds + 1;
                tb_pattern_memory.count_event(5);
                next_action   = (passes_left == 1) ? UNMARK : NONE;
                if (passes_left == 1 && chance(500)) begin
                    ring_unmark = 1'b1;
                    next_action = NONE;
                end
            end else if (next_action == UNMARK) begin
                ring_unmark = 1'b1;
                next_action = NONE;
            end else if (next_action == REFETCH) begin
                send_redirect(loop_start);
                refetches   = refetches + 1;
                tb_pattern_memory.count_event(6);
                next_action = NONE;
            end else if (enable && stream && settle == 0 && !dead) begin
                if (!in_loop && chance(jump_permille)) begin
                    send_redirect(random_address(0));
                end else if (!in_loop && chance(loop_permille)) begin
                    in_loop     = 1'b1;
                    loop_start  = expected_addr;
                    passes_left = between(2, 4);
                    if (chance(long_loop_permille)) begin
                        long_body   = 1'b1;
                        loop_length = between(257, 400);
                        long_loops  = long_loops + 1;
                        tb_pattern_memory.count_event(4);
                    end else begin
                        long_body   = 1'b0;
                        loop_length = chance(full_loop_permille) ? 256 : between(1, 256);
                        ring_mark   = 1'b1;
                        short_loops = short_loops + 1;
                        tb_pattern_memory.count_event(2);
                        if (loop_length == 256) begin
                            full_loops = full_loops + 1;
                            tb_pattern_memory.count_event(3);
                        end
                    end
                    loop_left = loop_length;
                end else if (ring_valid && chance(10 * pop_percent)) begin
                    ring_pop      = 1'b1;
                    expected_addr = expected_addr + 21'd1;
                    pops          = pops + 1;
                    tb_pattern_memory.count_event(1);
                    if (in_loop) begin
                        loop_left = loop_left - 1;
                        if (loop_left == 0) begin
                            if (passes_left > 1) begin
                                passes_left = passes_left - 1;
                                loop_left   = loop_length;
                                next_action = long_body ? REFETCH : REWIND;
                                pause_left  = pause_cycles;
                            end else begin
                                in_loop = 1'b0;
                            end
                        end
                    end
                end
            end

            was_reset = 1'b0;
        end
    end

endmodule
