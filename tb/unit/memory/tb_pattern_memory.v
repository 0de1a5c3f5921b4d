// Unit testbench of pattern_memory with an SRAM model behind board delays, twelve ring clients and a host agent.
`timescale 1ns/1ps
module tb_pattern_memory;

    localparam RINGS       = 12;
    localparam HOST_BASE   = 21'h1f0000;     // host traffic stays in the top 64K words
    localparam HOST_WORDS  = 65536;
    localparam PLANT_BASE  = 21'h020000;     // written before the rings run

    // BOARD DELAYS
    // FPGA output register to pad, and trace. The corners are the assumed
    // figures of the pattern memory note.
    real    fpga_delay;
    real    trace_delay;
    real    out_delay;
    real    fwd_delay;
    reg [8*8-1:0] corner;

    // CLOCKS
    reg  sram_clk, sram_fwd_clk, core_clk;
    real sram_half, core_half;
    real sram_ppm, core_ppm;

    initial begin
        sram_clk     = 1'b0;
        sram_fwd_clk = 1'b0;
        core_clk     = 1'b0;
        sram_ppm     = 0.0;
        core_ppm     = 0.0;
        sram_half    = 4.0;
        core_half    = 500.0 / 90.0;
    end

    initial forever #(sram_half) sram_clk = ~sram_clk;
    initial forever #(core_half) core_clk = ~core_clk;

    always @(sram_clk)
        sram_fwd_clk <= #(fwd_delay) sram_clk;

    // Both clocks wander by up to 500 ppm in opposite directions.
    initial forever begin
        #(487.0);
        sram_ppm  = sram_ppm + ($random % 60);
        core_ppm  = core_ppm - ($random % 60);
        if (sram_ppm > 500.0)  sram_ppm = 500.0;
        if (sram_ppm < -500.0) sram_ppm = -500.0;
        if (core_ppm > 500.0)  core_ppm = 500.0;
        if (core_ppm < -500.0) core_ppm = -500.0;
        sram_half = 4.0 * (1.0 + sram_ppm * 1.0e-6);
        core_half = (500.0 / 90.0) * (1.0 + core_ppm * 1.0e-6);
    end

    // RESETS
    reg  sram_reset_request, core_reset_request;
    wire sram_rst, core_rst;

    initial begin
        sram_reset_request = 1'b1;
        core_reset_request = 1'b1;
    end

    reset_sync sram_reset (.clk(sram_clk), .async_rst(sram_reset_request), .rst(sram_rst));
    reset_sync core_reset (.clk(core_clk), .async_rst(core_reset_request), .rst(core_rst));

    // DEVICE UNDER TEST
    reg          host_valid, host_write;
    reg  [20:0]  host_addr;
    reg  [35:0]  host_wdata;
    wire         host_ready, host_rdata_valid;
    wire [35:0]  host_rdata;
    reg          arm_sram, abort_sram;
    wire [15:0]  prefetch_parity;

    wire [RINGS-1:0]    ring_valid, ring_pop, ring_mark, ring_rewind, ring_unmark, ring_redirect, ring_busy;
    wire [RINGS*36-1:0] ring_word;
    wire [RINGS*21-1:0] ring_redirect_addr;

    wire        sram_clk_out, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n, sram_cke_n;
    wire [20:0] sram_addr;
    wire [35:0] sram_dq;

    pattern_memory dut (
        .sram_clk           (sram_clk),
        .sram_fwd_clk       (sram_fwd_clk),
        .sram_rst           (sram_rst),
        .core_clk           (core_clk),
        .core_rst           (core_rst),
        .host_valid         (host_valid),
        .host_write         (host_write),
        .host_addr          (host_addr),
        .host_wdata         (host_wdata),
        .host_ready         (host_ready),
        .host_rdata_valid   (host_rdata_valid),
        .host_rdata         (host_rdata),
        .arm_sram           (arm_sram),
        .abort_sram         (abort_sram),
        .prefetch_parity    (prefetch_parity),
        .ring_valid         (ring_valid),
        .ring_word          (ring_word),
        .ring_pop           (ring_pop),
        .ring_mark          (ring_mark),
        .ring_rewind        (ring_rewind),
        .ring_unmark        (ring_unmark),
        .ring_redirect      (ring_redirect),
        .ring_redirect_addr (ring_redirect_addr),
        .ring_busy          (ring_busy),
        .sram_clk_out       (sram_clk_out),
        .sram_addr          (sram_addr),
        .sram_dq            (sram_dq),
        .sram_ce_n          (sram_ce_n),
        .sram_we_n          (sram_we_n),
        .sram_oe_n          (sram_oe_n),
        .sram_adv_n         (sram_adv_n),
        .sram_cke_n         (sram_cke_n)
    );

    // BOARD
    reg         pin_clk, pin_ce_n, pin_we_n, pin_oe_n, pin_adv_n, pin_cke_n;
    reg  [20:0] pin_addr;
    reg  [35:0] pin_dq_in;
    reg         pin_dq_in_on;
    wire [35:0] sram_dq_out;
    wire        sram_dq_out_on;
    reg  [35:0] back_dq;
    reg         back_dq_on;

    wire [35:0] fpga_dq_value, fpga_dq_on_bits;
    wire        fpga_dq_on = &fpga_dq_on_bits;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin : peek_dq
            assign fpga_dq_value[bit_index]   = dut.pads.dq_bit[bit_index].pad.I;
            assign fpga_dq_on_bits[bit_index] = ~dut.pads.dq_bit[bit_index].pad.T;
        end
    endgenerate

    initial begin
        pin_clk      = 1'b0;
        pin_ce_n     = 1'b1;
        pin_we_n     = 1'b1;
        pin_oe_n     = 1'b1;
        pin_adv_n    = 1'b0;
        pin_cke_n    = 1'b0;
        pin_addr     = 21'd0;
        pin_dq_in    = 36'd0;
        pin_dq_in_on = 1'b0;
        back_dq      = 36'd0;
        back_dq_on   = 1'b0;
    end

    always @(sram_clk_out)    pin_clk      <= #(out_delay) sram_clk_out;
    always @(sram_addr)       pin_addr     <= #(out_delay) sram_addr;
    always @(sram_ce_n)       pin_ce_n     <= #(out_delay) sram_ce_n;
    always @(sram_we_n)       pin_we_n     <= #(out_delay) sram_we_n;
    always @(sram_oe_n)       pin_oe_n     <= #(out_delay) sram_oe_n;
    always @(sram_adv_n)      pin_adv_n    <= #(out_delay) sram_adv_n;
    always @(sram_cke_n)      pin_cke_n    <= #(out_delay) sram_cke_n;
    always @(fpga_dq_value)   pin_dq_in    <= #(out_delay) fpga_dq_value;
    always @(fpga_dq_on)      pin_dq_in_on <= #(out_delay) fpga_dq_on;
    always @(sram_dq_out)     back_dq      <= #(trace_delay) sram_dq_out;
    always @(sram_dq_out_on)  back_dq_on   <= #(trace_delay) sram_dq_out_on;

    // The models of the I/O cells have no delay, so the drive at the FPGA pad
    // is rebuilt here for the contention check.
    reg pad_dq_on;
    initial pad_dq_on = 1'b0;
    always @(fpga_dq_on) pad_dq_on <= #(fpga_delay) fpga_dq_on;

    assign sram_dq = back_dq_on ? back_dq : 36'bz;

    zbt_sram_timing_model sram (
        .clk       (pin_clk),
        .addr      (pin_addr),
        .ce_n      (pin_ce_n),
        .we_n      (pin_we_n),
        .oe_n      (pin_oe_n),
        .adv_n     (pin_adv_n),
        .cke_n     (pin_cke_n),
        .dq_in     (pin_dq_in),
        .dq_in_on  (pin_dq_in_on),
        .dq_out    (sram_dq_out),
        .dq_out_on (sram_dq_out_on)
    );

    // ERRORS AND EVENTS
    integer errors;
    integer event_count [0:7];               // client errors, pops, loops, 256-word loops, long loops, rewinds, refetches, dark periods
    integer in_flight_redirects;
    integer event_index;

    initial begin
        errors              = 0;
        in_flight_redirects = 0;
        for (event_index = 0; event_index < 8; event_index = event_index + 1)
            event_count[event_index] = 0;
    end

    task fail;
        input [8*72-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%t tb: %0s", $realtime, what);
        end
    endtask

    task count_event;
        input integer kind;
        event_count[kind] = event_count[kind] + 1;
    endtask

    wire [RINGS-1:0] ring_in_flight;
    reg              storm;
    initial storm = 1'b0;

    task note_redirect;
        input integer index;
        if (ring_in_flight[index])
            in_flight_redirects = in_flight_redirects + 1;
    endtask

    // PAD CHECKS
    always @(back_dq_on or pad_dq_on)
        if (back_dq_on && pad_dq_on)
            fail("both ends drive dq at the FPGA pins");

    always @(fpga_dq_on_bits)
        if (fpga_dq_on_bits != 36'd0 && fpga_dq_on_bits != {36{1'b1}})
            fail("dq drive enables disagree");

    // RING CLIENTS
    genvar ring_index;
    generate
        for (ring_index = 0; ring_index < RINGS; ring_index = ring_index + 1) begin : clients
            ring_client #(
                .INDEX (ring_index)
            ) client (
                .core_clk           (core_clk),
                .core_rst           (core_rst),
                .ring_valid         (ring_valid[ring_index]),
                .ring_word          (ring_word[36*ring_index +: 36]),
                .ring_pop           (ring_pop[ring_index]),
                .ring_mark          (ring_mark[ring_index]),
                .ring_rewind        (ring_rewind[ring_index]),
                .ring_unmark        (ring_unmark[ring_index]),
                .ring_redirect      (ring_redirect[ring_index]),
                .ring_redirect_addr (ring_redirect_addr[21*ring_index +: 21]),
                .ring_busy          (ring_busy[ring_index])
            );

            assign ring_in_flight[ring_index] =
                dut.rings[ring_index].ring.issue_ptr != dut.rings[ring_index].ring.write_ptr;

            always @(posedge sram_rst)
                client.sram_reset_notice;

            // In a redirect storm a client jumps as soon as a burst of its
            // own is on the way.
            always @(posedge ring_in_flight[ring_index])
                if (storm && ($unsigned($random) % 4) == 0)
                    client.restart = 1'b1;

            always @(negedge core_clk)
                if (core_rst && ring_valid[ring_index])
                    fail("ring valid during core reset");
        end
    endgenerate

    task clients_setup;
        input integer pop_percent;
        input integer loop_permille;
        input integer jump_permille;
        begin
            `define CLIENT_SET(n) \
                clients[n].client.pop_percent   = pop_percent; \
                clients[n].client.loop_permille = loop_permille; \
                clients[n].client.jump_permille = jump_permille; \
                clients[n].client.enable        = 1'b1;
            `CLIENT_SET(0) `CLIENT_SET(1) `CLIENT_SET(2)  `CLIENT_SET(3)
            `CLIENT_SET(4) `CLIENT_SET(5) `CLIENT_SET(6)  `CLIENT_SET(7)
            `CLIENT_SET(8) `CLIENT_SET(9) `CLIENT_SET(10) `CLIENT_SET(11)
            `undef CLIENT_SET
        end
    endtask

    task clients_randomize;
        begin
            `define CLIENT_RANDOM(n) clients[n].client.pop_percent = 5 + $unsigned($random) % 96;
            `CLIENT_RANDOM(0) `CLIENT_RANDOM(1) `CLIENT_RANDOM(2)  `CLIENT_RANDOM(3)
            `CLIENT_RANDOM(4) `CLIENT_RANDOM(5) `CLIENT_RANDOM(6)  `CLIENT_RANDOM(7)
            `CLIENT_RANDOM(8) `CLIENT_RANDOM(9) `CLIENT_RANDOM(10) `CLIENT_RANDOM(11)
            `undef CLIENT_RANDOM
        end
    endtask

    task clients_restart;
        begin
            `define CLIENT_RESTART(n) clients[n].client.restart = 1'b1;
            `CLIENT_RESTART(0) `CLIENT_RESTART(1) `CLIENT_RESTART(2)  `CLIENT_RESTART(3)
            `CLIENT_RESTART(4) `CLIENT_RESTART(5) `CLIENT_RESTART(6)  `CLIENT_RESTART(7)
            `CLIENT_RESTART(8) `CLIENT_RESTART(9) `CLIENT_RESTART(10) `CLIENT_RESTART(11)
            `undef CLIENT_RESTART
        end
    endtask

    task clients_restart_after_reset;
        input value;
        begin
            `define CLIENT_RAR(n) clients[n].client.restart_after_reset = value;
            `CLIENT_RAR(0) `CLIENT_RAR(1) `CLIENT_RAR(2)  `CLIENT_RAR(3)
            `CLIENT_RAR(4) `CLIENT_RAR(5) `CLIENT_RAR(6)  `CLIENT_RAR(7)
            `CLIENT_RAR(8) `CLIENT_RAR(9) `CLIENT_RAR(10) `CLIENT_RAR(11)
            `undef CLIENT_RAR
        end
    endtask

    task clients_stop;
        begin
            `define CLIENT_STOP(n) clients[n].client.enable = 1'b0;
            `CLIENT_STOP(0) `CLIENT_STOP(1) `CLIENT_STOP(2)  `CLIENT_STOP(3)
            `CLIENT_STOP(4) `CLIENT_STOP(5) `CLIENT_STOP(6)  `CLIENT_STOP(7)
            `CLIENT_STOP(8) `CLIENT_STOP(9) `CLIENT_STOP(10) `CLIENT_STOP(11)
            `undef CLIENT_STOP
        end
    endtask

    // HOST AGENT
    reg [35:0] shadow       [0:HOST_WORDS-1];
    reg        shadow_valid [0:HOST_WORDS-1];
    reg [35:0] shadow_before [0:HOST_WORDS-1];   // value before the last write
    realtime   shadow_time   [0:HOST_WORDS-1];   // when the last write was taken
    realtime   sram_reset_time [0:63];
    integer    sram_reset_count = 0;
    reg [35:0] expect_queue [0:255];
    reg [20:0] expect_addr  [0:255];
    integer    expect_head, expect_tail;
    integer    host_reads, host_writes, host_bad_reads;
    reg        host_background;
    integer    host_gap_low, host_gap_high, host_write_percent;
    integer    word_index;

    function parity_ok;
        input [35:0] word;
        parity_ok = (^{word[32], word[7:0]})   & (^{word[33], word[15:8]}) &
                    (^{word[34], word[23:16]}) & (^{word[35], word[31:24]});
    endfunction

    function [35:0] with_parity;
        input [31:0] data;
        with_parity = {~^data[31:24], ~^data[23:16], ~^data[15:8], ~^data[7:0], data};
    endfunction

    // A write taken in the last few cycles before an SRAM reset may be lost
    // with the reset, like any command the controller has not yet issued.
    function cut_by_reset;
        input realtime taken;
        integer index;
        begin
            cut_by_reset = 1'b0;
            for (index = 0; index < 64 && index < sram_reset_count; index = index + 1)
                if (sram_reset_time[index] >= taken && sram_reset_time[index] - taken < 100.0)
                    cut_by_reset = 1'b1;
        end
    endfunction

    function in_host_region;
        input [20:0] address;
        in_host_region = address >= HOST_BASE;
    endfunction

    function [35:0] expected_word;
        input [20:0] address;
        expected_word = (in_host_region(address) && shadow_valid[address - HOST_BASE]) ?
                        shadow[address - HOST_BASE] : sram.peek(address);
    endfunction

    initial begin
        host_valid         = 1'b0;
        host_write         = 1'b0;
        host_addr          = 21'd0;
        host_wdata         = 36'd0;
        arm_sram           = 1'b0;
        abort_sram         = 1'b0;
        expect_head        = 0;
        expect_tail        = 0;
        host_reads         = 0;
        host_writes        = 0;
        host_bad_reads     = 0;
        host_background    = 1'b0;
        host_gap_low       = 0;
        host_gap_high      = 8;
        host_write_percent = 30;
        for (word_index = 0; word_index < HOST_WORDS; word_index = word_index + 1)
            shadow_valid[word_index] = 1'b0;
    end

    // One access, left asserted until the controller takes it.
    task host_access;
        input        write;
        input [20:0] address;
        input [35:0] data;
        begin
            @(negedge sram_clk);
            host_valid = 1'b1;
            host_write = write;
            host_addr  = address;
            host_wdata = data;
            @(posedge sram_clk);
            while (!host_ready)
                @(posedge sram_clk);
            host_valid <= 1'b0;
            if (write) begin
                host_writes = host_writes + 1;
                if (in_host_region(address)) begin
                    shadow_before[address - HOST_BASE] = expected_word(address);
                    shadow_time[address - HOST_BASE]   = $realtime;
                    shadow[address - HOST_BASE]       = data;
                    shadow_valid[address - HOST_BASE] = 1'b1;
                end
            end else begin
                host_reads = host_reads + 1;
                expect_queue[expect_tail % 256] = expected_word(address);
                expect_addr[expect_tail % 256]  = address;
                if (!parity_ok(expected_word(address)))
                    host_bad_reads = host_bad_reads + 1;
                expect_tail = expect_tail + 1;
            end
        end
    endtask

    always @(posedge sram_clk) begin
        if (sram_rst && host_ready)
            fail("host port ready during sram reset");
        if (host_rdata_valid) begin
            if (expect_head == expect_tail)
                fail("host read data nobody asked for");
            else begin
                if (host_rdata !== expect_queue[expect_head % 256]) begin
                    fail("host read data wrong");
                    if (errors <= 20)
                        $display("    address %h: read %h, expected %h", expect_addr[expect_head % 256],
                                 host_rdata, expect_queue[expect_head % 256]);
                end
                expect_head = expect_head + 1;
            end
        end
    end

    // Reads still in flight at an SRAM-side reset are dropped.
    always @(posedge sram_rst)
        expect_head = expect_tail;

    // Background host traffic in its own region
    integer gap;
    reg [20:0] background_addr;
    reg        background_busy;
    initial background_busy = 1'b0;

    initial forever begin
        wait (host_background);
        gap = host_gap_low + $unsigned($random) % (host_gap_high - host_gap_low + 1);
        repeat (gap) @(posedge sram_clk);
        if (host_background) begin
            background_busy = 1'b1;
            background_addr = HOST_BASE + $unsigned($random) % 4096;
            if (($unsigned($random) % 100) < host_write_percent)
                host_access(1'b1, background_addr, with_parity($random));
            else
                host_access(1'b0, background_addr, 36'd0);
            background_busy = 1'b0;
        end
    end

    task host_pause;
        begin
            host_background = 1'b0;
            wait (!background_busy);
            wait_sram_cycles(2);
        end
    endtask

    // SRAM-SIDE RESET CHECK
    // Three cycles after sram_rst rises only an access taken before it may
    // still reach the pins.
    integer reset_cycles;
    initial reset_cycles = 0;

    always @(posedge sram_clk)
        if (!sram_rst)
            reset_cycles = 0;
        else begin
            reset_cycles = reset_cycles + 1;
            if (reset_cycles > 3 && sram_ce_n !== 1'b1)
                fail("SRAM selected during sram reset");
        end

    // MEASUREMENT HELPERS
    integer pops_before, reads_before, host_before;
    realtime time_before;
    real     words_per_us, reads_per_us, host_per_us;

    task wait_sram_cycles;
        input integer count;
        repeat (count) @(posedge sram_clk);
    endtask

    integer share_before [0:RINGS-1];
    integer share_low, share_high, share;

    task share_start;
        begin
            `define SHARE_START(n) share_before[n] = clients[n].client.pops;
            `SHARE_START(0) `SHARE_START(1) `SHARE_START(2)  `SHARE_START(3)
            `SHARE_START(4) `SHARE_START(5) `SHARE_START(6)  `SHARE_START(7)
            `SHARE_START(8) `SHARE_START(9) `SHARE_START(10) `SHARE_START(11)
            `undef SHARE_START
        end
    endtask

    // Smallest and largest number of words one ring delivered in the window.
    task share_end;
        begin
            share_low  = 1 << 30;
            share_high = 0;
            `define SHARE_END(n) \
                share = clients[n].client.pops - share_before[n]; \
                if (share < share_low)  share_low  = share; \
                if (share > share_high) share_high = share;
            `SHARE_END(0) `SHARE_END(1) `SHARE_END(2)  `SHARE_END(3)
            `SHARE_END(4) `SHARE_END(5) `SHARE_END(6)  `SHARE_END(7)
            `SHARE_END(8) `SHARE_END(9) `SHARE_END(10) `SHARE_END(11)
            `undef SHARE_END
        end
    endtask

    task measure_start;
        begin
            share_start;
            pops_before  = event_count[1];
            reads_before = sram.reads;
            host_before  = host_reads;
            time_before  = $realtime;
        end
    endtask

    task measure_end;
        begin
            share_end;
            words_per_us = (event_count[1] - pops_before) / (($realtime - time_before) / 1000.0);
            reads_per_us = (sram.reads - reads_before) / (($realtime - time_before) / 1000.0);
            host_per_us  = (host_reads - host_before) / (($realtime - time_before) / 1000.0);
        end
    endtask

    // Pulse a reset request at a time that is not tied to either clock.
    task pulse_reset;
        input integer which;                 // 0 sram, 1 core, 2 both
        input real    length;
        begin
            #(($unsigned($random) % 1000) / 100.0);
            if (which != 1) begin
                sram_reset_request = 1'b1;
                if (sram_reset_count < 64)
                    sram_reset_time[sram_reset_count] = $realtime;
                sram_reset_count = sram_reset_count + 1;
            end
            if (which != 0) core_reset_request = 1'b1;
            #(length);
            sram_reset_request = 1'b0;
            core_reset_request = 1'b0;
        end
    endtask

    // STIMULUS
    integer    expected_parity;
    integer    step;
    integer    reads_mark;
    reg [35:0] word;

    initial begin
        corner = "typ";
        if (!$value$plusargs("corner=%s", corner))
            corner = "typ";
        fwd_delay = 3.0;
        if (corner == "fast") begin
            fpga_delay  = 2.5;
            trace_delay = 0.3;
        end else if (corner == "slow") begin
            fpga_delay  = 5.0;
            trace_delay = 0.6;
        end else begin
            fpga_delay  = 3.75;
            trace_delay = 0.45;
        end
        out_delay = fpga_delay + trace_delay;
        $display("corner %0s: FPGA output %.2f ns, trace %.2f ns, forwarded clock %.2f ns",
                 corner, fpga_delay, trace_delay, fwd_delay);

        // RESET RELEASE, core first
        #(103.0);
        core_reset_request = 1'b0;
        #(211.0);
        sram_reset_request = 1'b0;
        wait_sram_cycles(20);

        // Nothing the SRAM or the expanders see may be unknown after reset.
        if (^{sram_clk_out, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n, sram_cke_n, sram_addr,
              host_ready, host_rdata_valid, prefetch_parity, ring_valid, ring_busy} === 1'bx)
            fail("unknown control output after reset");

        // HOST LOAD AND READ-BACK
        for (step = 0; step < 256; step = step + 1)
            host_access(1'b1, HOST_BASE + step, with_parity($random));
        for (step = 0; step < 256; step = step + 1)
            host_access(1'b0, HOST_BASE + step, 36'd0);
        // Good words in the planted block, with every 16th parity byte wrong
        for (step = 0; step < 1024; step = step + 1) begin
            word = with_parity($random);
            if (step % 16 == 5)
                word[32 + step % 4] = ~word[32 + step % 4];
            host_access(1'b1, PLANT_BASE + step, word);
        end
        for (step = 0; step < 64; step = step + 1)
            host_access(1'b0, PLANT_BASE + step * 15, 36'd0);
        wait_sram_cycles(50);
        if (expect_head != expect_tail)
            fail("host reads outstanding after the load");
        $display("%t host load done: %0d writes, %0d reads", $realtime, host_writes, host_reads);

        // RANDOM TRAFFIC AND PARITY COUNT
        abort_sram = 1'b1;
        wait_sram_cycles(40);
        @(negedge sram_clk);
        arm_sram = 1'b1;
        sram.clear_counts;
        host_bad_reads = 0;
        @(negedge sram_clk);
        arm_sram   = 1'b0;
        abort_sram = 1'b0;
        if (prefetch_parity !== 16'd0)
            fail("parity count not cleared by arm");

        `define REGION(n, base, size) clients[n].client.region_base = base; clients[n].client.region_size = size;
        `REGION(0, 32'h020000, 1024) `REGION(1, 32'h020000, 1024) `REGION(2, 32'h020000, 1024)
        `REGION(3, 0, 1 << 20) `REGION(4, 0, 1 << 20) `REGION(5, 0, 1 << 20)
        `REGION(6, 0, 1 << 20) `REGION(7, 0, 1 << 20) `REGION(8, 32'h0ff000, 8192)
        `REGION(9, 0, 1 << 20) `REGION(10, 32'h020000, 1024) `REGION(11, 0, 1 << 20)
        `undef REGION

        clients_setup(60, 8, 3);
        clients_restart;
        host_background = 1'b1;

        for (step = 0; step < 6; step = step + 1) begin
            clients_randomize;
            #(8000.0);
        end

        // REDIRECT STORM
        clients_setup(50, 0, 0);
        storm = 1'b1;
        #(10000.0);
        storm = 1'b0;
        clients_setup(60, 8, 3);
        clients_randomize;
        #(2000.0);

        // LOOP REPLAY WITH FULL RINGS
        // Three slow clients leave the SRAM idle most of the time, so their
        // rings fill up to the held loop bodies while the clients pause.
        host_pause;
        clients_stop;
        `define REPLAY(n) \
            clients[n].client.pop_percent        = 40; \
            clients[n].client.loop_permille      = 200; \
            clients[n].client.jump_permille      = 0; \
            clients[n].client.long_loop_permille = 0; \
            clients[n].client.full_loop_permille = 1000; \
            clients[n].client.pause_cycles       = 1000; \
            clients[n].client.enable             = 1'b1; \
            clients[n].client.restart            = 1'b1;
        `REPLAY(3) `REPLAY(4) `REPLAY(5)
        `undef REPLAY
        step = event_count[5];
        #(60000.0);
        $display("%t loop replay with full rings: %0d rewinds", $realtime, event_count[5] - step);
        if (event_count[5] - step < 4)
            fail("too few rewinds with full rings");
        `define NO_PAUSE(n) clients[n].client.pause_cycles = 0; clients[n].client.long_loop_permille = 300;
        `NO_PAUSE(3) `NO_PAUSE(4) `NO_PAUSE(5)
        `undef NO_PAUSE
        clients_setup(60, 8, 3);
        host_background = 1'b1;

        // Abort must stop every ring fetch once the bursts in flight land.
        host_pause;
        abort_sram = 1'b1;
        wait_sram_cycles(40);
        reads_mark = sram.reads;
        wait_sram_cycles(200);
        if (sram.reads != reads_mark)
            fail("ring fetches while abort_sram is high");
        expected_parity = sram.bad_parity_reads - host_bad_reads;
        if (expected_parity > 65535)
            expected_parity = 65535;
        if (prefetch_parity != expected_parity)
            fail("prefetch parity count differs from the SRAM model");
        $display("%t random traffic done: parity count %0d, model %0d bad reads of %0d, host bad reads %0d",
                 $realtime, prefetch_parity, sram.bad_parity_reads, sram.reads, host_bad_reads);
        abort_sram = 1'b0;

        // SATURATION
        force dut.prefetch_parity = 16'hfff0;
        wait_sram_cycles(2);
        release dut.prefetch_parity;
        clients_setup(100, 0, 20);
        #(4000.0);
        if (prefetch_parity !== 16'hffff)
            fail("parity count did not saturate");
        @(negedge sram_clk);
        arm_sram = 1'b1;
        @(negedge sram_clk);
        arm_sram = 1'b0;
        if (prefetch_parity > 16'd8)
            fail("parity count not cleared by arm after saturation");
        $display("%t saturation done", $realtime);

        // BANDWIDTH, all twelve requesting
        clients_setup(100, 0, 0);
        clients_restart;
        #(3000.0);
        measure_start;
        #(20000.0);
        measure_end;
        $display("%t bandwidth, all twelve rings requesting: %.1f M words/s delivered, %.1f M SRAM reads/s",
                 $realtime, words_per_us, reads_per_us);
        $display("    words per ring in %.0f us: %0d to %0d", ($realtime - time_before) / 1000.0, share_low, share_high);
        if (words_per_us < 87.0)
            fail("expander read bandwidth below 87 M words/s");
        if (share_low * 4 < share_high * 3)
            fail("rings served unevenly while all twelve request");

        host_gap_low       = 3;
        host_gap_high      = 4;
        host_write_percent = 0;
        host_background    = 1'b1;
        #(2000.0);
        measure_start;
        #(20000.0);
        measure_end;
        host_pause;
        $display("%t bandwidth with host reads: %.1f M words/s delivered, %.1f M host reads/s, %.1f M SRAM reads/s",
                 $realtime, words_per_us, host_per_us, reads_per_us);
        if (words_per_us < 87.0)
            fail("expander read bandwidth below 87 M words/s with host reads");

        // SRAM-SIDE RESETS IN MID-TRAFFIC
        host_gap_low       = 0;
        host_gap_high      = 8;
        host_write_percent = 30;
        clients_setup(70, 10, 3);
        host_background = 1'b1;
        for (step = 0; step < 4; step = step + 1) begin
            #(6000.0);
            host_pause;
            pulse_reset(0, 40.0 + step * 30.0);
            @(negedge sram_rst);
            // First cycle after the reset: a host read and every client redirects.
            clients_restart;
            host_access(1'b0, HOST_BASE + step, 36'd0);
                host_background = 1'b1;
            #(4000.0);
        end
        $display("%t sram resets done", $realtime);

        // CORE-SIDE RESETS IN MID-TRAFFIC
        clients_restart_after_reset(1'b1);
        for (step = 0; step < 4; step = step + 1) begin
            #(6000.0);
            host_pause;
            fork
                pulse_reset(1, 300.0 + step * 40.0);
                begin
                    wait (core_rst);
                    wait_sram_cycles(20);
                    reads_mark = sram.reads;
                    wait (!core_rst);
                    if (sram.reads != reads_mark)
                        fail("ring fetches while core_rst is asserted");
                end
            join
            host_background = 1'b1;
            #(4000.0);
        end
        $display("%t core resets done", $realtime);

        // BOTH RESETS TOGETHER
        for (step = 0; step < 2; step = step + 1) begin
            #(5000.0);
            pulse_reset(2, 80.0);
            @(negedge sram_rst);
            clients_restart;
            #(5000.0);
        end
        $display("%t joint resets done", $realtime);

        // WIND DOWN
        host_pause;
        clients_stop;
        wait_sram_cycles(100);
        if (expect_head != expect_tail)
            fail("host reads outstanding at the end");
        for (step = 0; step < HOST_WORDS; step = step + 1)
            if (shadow_valid[step] && sram.peek(HOST_BASE + step) !== shadow[step] &&
                !(sram.peek(HOST_BASE + step) === shadow_before[step] && cut_by_reset(shadow_time[step])))
                fail("host write missing in the SRAM");

        $display("events: %0d pops, %0d loops (%0d of 256 words), %0d long loops, %0d rewinds, %0d refetches",
                 event_count[1], event_count[2], event_count[3], event_count[4], event_count[5], event_count[6]);
        $display("events: %0d redirects with a burst in flight, %0d rings dark after an SRAM reset",
                 in_flight_redirects, event_count[7]);
        $display("host: %0d writes, %0d reads; SRAM model errors %0d; client errors %0d; testbench errors %0d",
                 host_writes, host_reads, sram.errors, event_count[0], errors);

        if (event_count[3] == 0 || event_count[4] == 0 || in_flight_redirects == 0 || event_count[7] == 0)
            fail("a required case was never reached");

        if (sram.errors == 0 && event_count[0] == 0 && errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

    // Stop a run that hangs.
    initial begin
        #(400000.0);
        $display("FAIL: time limit");
        $finish;
    end

endmodule
