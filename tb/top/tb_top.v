// Self-checking top-level testbench that runs one case on pms_top and writes the observed files.
`timescale 1ns/1ps

// INTERNAL NAMES
// The host clock and the domain resets are the only names inside pms_top that
// the testbench needs. The tree input FIFO level and the command port of the
// host engine are also watched, and both checks are left out when TB_NETLIST
// is defined.
`ifndef TB_HOST_PORT
`define TB_HOST_PORT dut.u_host_port
`endif
`ifndef TB_HOST_CLK
`define TB_HOST_CLK dut.sram_clk
`endif
`ifndef TB_RST_CORE
`define TB_RST_CORE dut.core_rst
`endif
`ifndef TB_RST_PIN
`define TB_RST_PIN dut.pin_rst
`endif
`ifndef TB_RST_SRAM
`define TB_RST_SRAM dut.sram_rst
`endif
`ifndef TB_RST_CTL
`define TB_RST_CTL dut.ctl_rst
`endif
`ifndef TB_RST_RX
`define TB_RST_RX dut.rx_rst
`endif

module tb_top;

    localparam START_LATENCY    = 24;
    localparam REF_PERIOD_PS    = 40000;
    localparam DRIFT_LIMIT_PS   = 12;       // 300 ppm of the reference period
    localparam DRIFT_EVERY      = 8;        // reference periods per 1 ps step
    localparam TRIGGER_WIDTH_NS = 40.0;
    localparam DUT_DELAY_NS     = 2.0;
    localparam LOOP_DELAY_NS    = 1.0;
    localparam ENABLE_LIMIT_NS  = 1000.0;   // the specification's limit for releasing drive enables
    localparam OFF_GRID_NS      = 2.0;
    localparam END_MARGIN       = 160;      // ticks, as counters may lag a run by up to 1 us
    localparam DONE_LIMIT       = 1000;     // ticks
    localparam MAX_EDGES        = 1 << 20;
    localparam MAX_DUT          = 1 << 16;
    localparam MAX_REGS         = 1024;
    localparam MAX_FAILS        = 4096;

    localparam REG_ID              = 21'h000;
    localparam REG_CONTROL         = 21'h004;
    localparam REG_STATUS          = 21'h008;
    localparam REG_ABORT_CAUSE     = 21'h00C;
    localparam REG_START_LATENCY   = 21'h010;
    localparam REG_ERROR_INFO      = 21'h014;
    localparam REG_LATE_PIN        = 21'h018;
    localparam REG_PREFETCH_PARITY = 21'h01C;
    localparam REG_FAIL_STATUS     = 21'h020;
    localparam REG_FAIL_DROPPED    = 21'h024;
    localparam REG_CONFLICTS       = 21'h100;
    localparam REG_FAIL_COUNT      = 21'h180;
    localparam ID_VALUE            = 32'h504D5301;

    localparam STATUS_OK            = 0;
    localparam STATUS_STALE_SESSION = 1;

    localparam REG_SLOT_ID = 21'h214;
    localparam REG_SESSION = 21'h218;

    localparam STATE_IDLE    = 3'd0;
    localparam STATE_ARMED   = 3'd1;
    localparam STATE_READY   = 3'd2;
    localparam STATE_RUNNING = 3'd3;
    localparam STATE_DONE    = 3'd4;
    localparam STATE_ABORTED = 3'd5;

    localparam DOMAIN_CORE = 0;
    localparam DOMAIN_PIN  = 1;
    localparam DOMAIN_SRAM = 2;
    localparam DOMAIN_CTL  = 3;
    localparam DOMAIN_RX   = 4;
    localparam DOMAIN_NONE = 7;

    `include "harness.vh"

    // ERRORS
    integer errors;
    integer x_reports;

    task fail;
        input [8*160-1:0] text;
        begin
            errors = errors + 1;
            $display("ERROR at %0t: %0s", $realtime, text);
        end
    endtask

    // OPTIONS
    reg [8*512-1:0] case_dir;
    reg [8*512-1:0] file_path;
    integer run_ticks;
    integer trigger_ns;
    integer stall_seed;
    reg     drift_enabled;
    reg     stall_enabled;
    reg     early_trigger;
    integer reset_domain;
    integer reset_tick;
    reg     reset_after_run;
    integer reset_removes;                 // 0 any, 1 drive, 2 release
    reg     refloss_enabled;
    integer refloss_tick;
    reg [8*8-1:0] refloss_mode;
    realtime      loss_time;
    integer timeout_us;
    reg [8*16-1:0] option_text;
    reg [8*40-1:0] step;

    // REFERENCE AND PIN GRID
    // The grid keeps running while the reference is held, so the ticks of a
    // rerun after a reference loss stay on the same count.
    integer    ref_period_ps;
    reg        ref_stuck;
    reg [63:0] ref_index;
    realtime   ref_edge_time;
    realtime   next_ref_time;
    realtime   ref_fall_time;
    reg [63:0] grid_index;
    integer    drift_step;
    integer    drift_count;
    integer    slot_offset [0:5];
    integer    jitter_ps;                  // largest edge displacement, either way
    integer    jitter_seed;
    reg        ref_half;                   // every second rising edge left out
    reg        ref_skip;
    event      grid_edge;
    event      ref_rise;

    initial begin
        ref_in = 1'b0;
        ref_stuck = 1'b0;
        ref_index = 0;
        grid_index = 0;
        ref_period_ps = REF_PERIOD_PS;
        drift_step = 1;
        drift_count = 0;
        ref_edge_time = 0.0;
        next_ref_time = 0.0;
        ref_fall_time = 0.0;
        ref_half = 1'b0;
        ref_skip = 1'b0;
        jitter_seed = 7;
        jitter_ps = 0;
        if ($value$plusargs("jitter_ps=%d", jitter_ps)) ;
        #(13.0);
        forever begin
            slot_offset[0] = 0;
            slot_offset[1] = ref_period_ps / 5;
            slot_offset[2] = 2 * ref_period_ps / 5;
            slot_offset[3] = 3 * ref_period_ps / 5;
            slot_offset[4] = 4 * ref_period_ps / 5;
            slot_offset[5] = ref_period_ps / 2;

            ref_edge_time = $realtime;
            next_ref_time = ref_edge_time + ref_period_ps / 1000.0;
            ref_skip = ref_half & !ref_skip;
            if (!ref_stuck && !ref_skip)
                drive_reference(1'b1);
            grid_index = 5 * ref_index;
            -> ref_rise;
            -> grid_edge;

            #((slot_offset[1] - slot_offset[0]) / 1000.0);
            grid_index = grid_index + 1;
            -> grid_edge;
            #((slot_offset[2] - slot_offset[1]) / 1000.0);
            grid_index = grid_index + 1;
            -> grid_edge;
            #((slot_offset[5] - slot_offset[2]) / 1000.0);
            if (!ref_stuck && !ref_skip) begin
                drive_reference(1'b0);
                ref_fall_time = $realtime;
            end
            #((slot_offset[3] - slot_offset[5]) / 1000.0);
            grid_index = grid_index + 1;
            -> grid_edge;
            #((slot_offset[4] - slot_offset[3]) / 1000.0);
            grid_index = grid_index + 1;
            -> grid_edge;
            #((ref_period_ps - slot_offset[4]) / 1000.0);

            if (drift_enabled) begin
                drift_count = drift_count + 1;
                if (drift_count == DRIFT_EVERY) begin
                    drift_count = 0;
                    if (ref_period_ps + drift_step > REF_PERIOD_PS + DRIFT_LIMIT_PS ||
                        ref_period_ps + drift_step < REF_PERIOD_PS - DRIFT_LIMIT_PS)
                        drift_step = -drift_step;
                    ref_period_ps = ref_period_ps + drift_step;
                end
            end
            ref_index = ref_index + 1;
        end
    end

    // Each edge is moved by a random amount within the jitter, around a fixed
    // offset of the full jitter so that no edge comes early.
    reg     jitter_value;
    integer jitter_shift_ps;
    event   jitter_edge;

    task drive_reference;
        input value;
        begin
            if (jitter_ps == 0)
                ref_in = value;
            else begin
                jitter_value = value;
                jitter_shift_ps = jitter_ps + $dist_uniform(jitter_seed, -jitter_ps, jitter_ps);
                -> jitter_edge;
            end
        end
    endtask

    always @(jitter_edge) begin
        #(jitter_shift_ps / 1000.0);
        ref_in = jitter_value;
    end

    // Nearest grid edge to a moment, and how far the moment is from it.
    realtime grid_offset;

    function [63:0] grid_at;
        input realtime moment;
        realtime since_edge;
        realtime tick_ns;
        integer  slot;
        begin
            since_edge = moment - ref_edge_time;
            tick_ns = ref_period_ps / 5000.0;
            slot = $rtoi(since_edge / tick_ns + 0.5);
            grid_offset = since_edge - slot * tick_ns;
            grid_at = 5 * ref_index + slot;
        end
    endfunction

    // RUN TIMING
    reg        run_started;
    reg [63:0] start_grid;      // edge k, the accepted trigger sample

    function signed [63:0] pattern_tick;
        input [63:0] grid;
        begin
            pattern_tick = $signed(grid - start_grid) - START_LATENCY;
        end
    endfunction

    // DUT MODEL
    integer          dut_count;
    integer          dut_next;
    reg signed [63:0] dut_tick  [0:MAX_DUT-1];
    reg [4:0]         dut_pin   [0:MAX_DUT-1];
    reg [1:0]         dut_level [0:MAX_DUT-1];  // 0, 1, or 2 for z
    reg [31:0]        dut_drives;
    reg [31:0]        dut_value;
    reg signed [63:0] dut_now;

    integer run_number;
    integer dut_run;

    always @(grid_edge) begin
        if (run_started) begin
            dut_now = pattern_tick(grid_index);
            dut_run = run_number;
            #(DUT_DELAY_NS);
            while (run_started && dut_run == run_number && dut_next < dut_count && dut_tick[dut_next] <= dut_now) begin
                dut_drives[dut_pin[dut_next]] = (dut_level[dut_next] != 2'd2);
                dut_value[dut_pin[dut_next]] = (dut_level[dut_next] == 2'd1);
                dut_next = dut_next + 1;
            end
        end
    end

    // COMPARATOR LOOPBACK
    reg [31:0] comp_high_now;
    reg [31:0] comp_low_now;
    integer    loop_pin;

    always @* begin
        for (loop_pin = 0; loop_pin < 32; loop_pin = loop_pin + 1) begin
            if (ch_enable[loop_pin] === 1'b1) begin
                comp_high_now[loop_pin] = ch_drive[loop_pin];
                comp_low_now[loop_pin] = ~ch_drive[loop_pin];
            end else if (ch_enable[loop_pin] === 1'b0) begin
                comp_high_now[loop_pin] = dut_drives[loop_pin] && dut_value[loop_pin];
                comp_low_now[loop_pin] = dut_drives[loop_pin] && !dut_value[loop_pin];
            end else begin
                comp_high_now[loop_pin] = 1'bx;
                comp_low_now[loop_pin] = 1'bx;
            end
        end
    end

    assign #(LOOP_DELAY_NS) ch_comp_high = comp_high_now;
    assign #(LOOP_DELAY_NS) ch_comp_low = comp_low_now;

    // EDGE RECORDER
    integer    edge_count;
    reg [63:0] edge_grid   [0:MAX_EDGES-1];
    reg [4:0]  edge_pin    [0:MAX_EDGES-1];
    reg [1:0]  edge_state  [0:MAX_EDGES-1];  // {enable, data} after the tick
    reg [1:0]  edge_before [0:MAX_EDGES-1];  // {enable, data} before the tick
    integer    last_entry  [0:31];
    reg [1:0]  pin_state   [0:31];
    integer    off_grid_reports;
    realtime   worst_offset;
    integer    edge_pin_index;
    reg [1:0]  edge_new;
    reg [63:0] edge_at;

    always @(ch_enable or ch_drive) begin
        edge_at = grid_at($realtime);
        for (edge_pin_index = 0; edge_pin_index < 32; edge_pin_index = edge_pin_index + 1) begin
            edge_new = {ch_enable[edge_pin_index], ch_drive[edge_pin_index]};
            if (edge_new !== pin_state[edge_pin_index]) begin
                // The abort net clears drive enables asynchronously, so a bare
                // release may fall between grid edges.
                if (edge_new !== {1'b0, pin_state[edge_pin_index][0]}) begin
                    if ((grid_offset > 0 ? grid_offset : -grid_offset) > worst_offset)
                        worst_offset = grid_offset > 0 ? grid_offset : -grid_offset;
                    if ((grid_offset > OFF_GRID_NS || grid_offset < -OFF_GRID_NS) && off_grid_reports < 10) begin
                        off_grid_reports = off_grid_reports + 1;
                        fail("pin output changed away from the pin grid");
                    end
                end
                if (last_entry[edge_pin_index] >= 0 && edge_grid[last_entry[edge_pin_index]] == edge_at) begin
                    edge_state[last_entry[edge_pin_index]] = edge_new;
                end else if (edge_count < MAX_EDGES) begin
                    edge_grid[edge_count] = edge_at;
                    edge_pin[edge_count] = edge_pin_index;
                    edge_state[edge_count] = edge_new;
                    edge_before[edge_count] = pin_state[edge_pin_index];
                    last_entry[edge_pin_index] = edge_count;
                    edge_count = edge_count + 1;
                end else if (edge_count == MAX_EDGES) begin
                    fail("edge table full");
                    edge_count = edge_count + 1;
                end
                pin_state[edge_pin_index] = edge_new;
            end
        end
    end

    task clear_edges;
        integer pin;
        begin
            edge_count = 0;
            for (pin = 0; pin < 32; pin = pin + 1) begin
                last_entry[pin] = -1;
                pin_state[pin] = {ch_enable[pin], ch_drive[pin]};
            end
        end
    endtask

    // UNKNOWN OUTPUTS
    reg x_check;

    always @(grid_edge) begin
        if (x_check && x_reports < 10 &&
            ^{ch_drive, ch_enable, trig_out, led, sram_clk_out, sram_addr, sram_ce_n, sram_we_n,
              sram_oe_n, sram_adv_n, sram_cke_n, rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_mdc,
              phy_reset_n, flash_cs_n, programn_out} === 1'bx) begin
            x_reports = x_reports + 1;
            fail("unknown value on an output after reset");
            $display("  ch_enable %h ch_drive %h trig_out %b led %b", ch_enable, ch_drive, trig_out, led);
            $display("  sram clk %b addr %h ce %b we %b oe %b adv %b cke %b", sram_clk_out, sram_addr,
                     sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n, sram_cke_n);
            $display("  rgmii txc %b ctl %b txd %h mdc %b phy_reset_n %b flash_cs_n %b programn %b", rgmii_txc,
                     rgmii_tx_ctl, rgmii_txd, phy_mdc, phy_reset_n, flash_cs_n, programn_out);
        end
    end

`ifndef TB_NETLIST
    // TREE INPUT FIFOS
    // A write that reaches a tree input FIFO while its RAM holds 512 entries
    // lands on the oldest unread entry and raises no flag.
`define TB_TREE_FIFO dut.groups[check_group].u_merge_tree.input_fifo[check_input].fifo
    integer overflow_reports;
    integer fifo_peak;                  // highest RAM level of any FIFO

    genvar check_group, check_input;
    generate
        for (check_group = 0; check_group < 4; check_group = check_group + 1) begin : tree_checks
            for (check_input = 0; check_input < 12; check_input = check_input + 1) begin : inputs
                always @(posedge dut.core_clk)
                    if (!dut.core_rst) begin
                        if (`TB_TREE_FIFO.level > fifo_peak)
                            fifo_peak = `TB_TREE_FIFO.level;
                        if (`TB_TREE_FIFO.in_valid && !`TB_TREE_FIFO.flush &&
                            `TB_TREE_FIFO.level >= 10'd512) begin
                            if (overflow_reports < 10) begin
                                fail("write to a tree input FIFO whose RAM holds 512 entries");
                                $display("  group %0d input %0d", check_group, check_input);
                            end
                            overflow_reports = overflow_reports + 1;
                        end
                    end
            end
        end
    endgenerate
`undef TB_TREE_FIFO
`endif

    // DOMAIN RESETS
    wire [4:0] domain_reset = {`TB_RST_RX, `TB_RST_CTL, `TB_RST_SRAM, `TB_RST_PIN, `TB_RST_CORE};
    realtime   reset_rise_time [0:4];
    realtime   reset_fall_time [0:4];
    reg [4:0]  domain_reset_last;
    integer    reset_bit;

    initial begin
        domain_reset_last = 5'b00000;
        for (reset_bit = 0; reset_bit < 5; reset_bit = reset_bit + 1) begin
            reset_rise_time[reset_bit] = 0.0;
            reset_fall_time[reset_bit] = 0.0;
        end
    end

    always @(domain_reset) begin
        for (reset_bit = 0; reset_bit < 5; reset_bit = reset_bit + 1) begin
            if (domain_reset[reset_bit] === 1'b1 && domain_reset_last[reset_bit] !== 1'b1)
                reset_rise_time[reset_bit] = $realtime;
            if (domain_reset[reset_bit] === 1'b0 && domain_reset_last[reset_bit] === 1'b1)
                reset_fall_time[reset_bit] = $realtime;
        end
        domain_reset_last = domain_reset;
    end

    // CLOCK WATCH
    // Once the clocks are good, the core, pin and sram resets may only rise in
    // a soft reset or a reference loss. Any other rise means that a PLL lost
    // lock or the reference monitor reported a loss, for example on jitter or
    // drift that the reference is allowed to have.
    reg        clock_watch;
    reg [2:0]  watched_last;
    integer    unplanned_resets;

    initial begin
        clock_watch = 1'b0;
        watched_last = 3'b000;
        unplanned_resets = 0;
    end

    always @(domain_reset[2:0]) begin
        if (clock_watch && (domain_reset[2:0] & ~watched_last) != 3'b000) begin
            unplanned_resets = unplanned_resets + 1;
            if (unplanned_resets <= 3) begin
                fail("domain reset without a disruption, a PLL lost lock or the reference monitor tripped");
                $display("  resets core %b pin %b sram %b", domain_reset[0], domain_reset[1], domain_reset[2]);
            end
        end
        watched_last = domain_reset[2:0];
    end

    // ENABLE RELEASE WATCH
    reg      release_watch;
    realtime release_time;

    always @(ch_enable) begin
        if (release_watch && ch_enable === 32'd0) begin
            release_time = $realtime;
            release_watch = 1'b0;
        end
    end

`ifndef TB_NETLIST
    // DRIVE ENABLE CLEAR
    // Each term of the clear must release the enables before the next pin_clk
    // edge could, so the enables are read 100 ps after the term rises. A rise
    // counts as a test of its term only if the enables were set at the last
    // falling edge of pin_clk and no other term was already asserted.
    wire        clear_abort = dut.abort_net;
    wire        clear_pin   = dut.pin_rst;
    wire        clear_core  = dut.core_reset_begun & dut.run_open;
    reg  [31:0] enables_sampled = 32'd0;
    integer     clear_tested [0:2];
    integer     clear_term;
    reg [8*96-1:0] clear_text;

    initial
        for (clear_term = 0; clear_term < 3; clear_term = clear_term + 1)
            clear_tested[clear_term] = 0;

    always @(negedge dut.pin_clk)
        enables_sampled <= ch_enable;

    task automatic check_clear;
        input integer term;
        input [8*16-1:0] name;
        input         others;
        begin
            if (x_check && enables_sampled != 32'd0 && !others)
                clear_tested[term] = clear_tested[term] + 1;
            #(0.1);
            if (x_check && ch_enable !== 32'd0) begin
                $sformat(clear_text, "drive enables %h still set 100 ps after the %0s rose", ch_enable, name);
                fail(clear_text);
            end
        end
    endtask

    always @(posedge clear_abort) check_clear(0, "abort net", clear_pin | clear_core);
    always @(posedge clear_pin)   check_clear(1, "pin reset", clear_abort | clear_core);
    always @(posedge clear_core)  check_clear(2, "core reset flag", clear_abort | clear_pin);
`endif

    // HOST
    integer         host_status;
    integer         guard_domain;   // a domain whose reset must hold off the command port
    reg [8*160-1:0] host_text;

`ifndef TB_NETLIST
    // The host port may serve an SRAM request while only ctl_clk is in
    // reset, and holds a register command until the reset has ended, so a
    // register request must not start in either reset. Sampled on the falling
    // edge, because Verilator resumes a process that waits on a rising edge
    // after the updates of that edge.
    reg register_request_before = 1'b0;

    always @(negedge `TB_HOST_CLK) begin
        if (guard_domain != DOMAIN_NONE && domain_reset[guard_domain] === 1'b1) begin
            if (`TB_HOST_PORT.cmd_valid === 1'b1 && guard_domain == DOMAIN_SRAM)
                fail("host port sent a command while the domain behind it was in reset");
            if (`TB_HOST_PORT.reg_req === 1'b1 && register_request_before === 1'b0)
                fail("host port accepted a request while the domain behind it was in reset");
            if (`TB_HOST_PORT.rsp_valid === 1'b1 && guard_domain == DOMAIN_SRAM)
                fail("host port answered while the domain behind it was in reset");
        end
        register_request_before = `TB_HOST_PORT.reg_req;
    end
`endif

    reg [31:0] reg_value;

    // Two operations without any answer end the run, because every
    // later step would only wait out its own resends.
    integer host_silent;

    task host_refused;
        input [8*40-1:0] what;
        input [20:0]     address;
        begin
            if (host_status == -1)
                $sformat(host_text, "%0s of %h timed out", what, address);
            else
                $sformat(host_text, "%0s of %h refused with status %0d", what, address, host_status);
            fail(host_text);
            host_silent = (host_status == -1) ? host_silent + 1 : 0;
            if (host_silent >= 2) begin
                fail("the board answers no request");
                $display("  during %0s", step);
                finish_run;
            end
        end
    endtask

    // A STATUS read cut by a reset of the engine is not reissued by the host,
    // because reading clears the refused bit, so a new read follows here.
    task reg_read;
        input [20:0] address;
        begin
            host.register_read({11'd0, address}, reg_value, host_status);
            if (host_status == STATUS_STALE_SESSION) begin
                $display("note: register read of %h interrupted by a reset of the engine, read again", address);
                host.register_read({11'd0, address}, reg_value, host_status);
            end
            if (host_status != STATUS_OK)
                host_refused("register read", address);
        end
    endtask

    task reg_write;
        input [20:0] address;
        input [31:0] data;
        begin
            host.register_write({11'd0, address}, data, 1'b1, host_status);
            if (host_status != STATUS_OK)
                host_refused("register write", address);
        end
    endtask

    // STALL TRAFFIC
    // Host SRAM reads take arbiter cycles from the prefetch rings.
    integer    stall_state;
    integer    stall_reads;
    integer    stall_words;
    integer    stall_gap;
    integer    stall_count;
    integer    stall_index;
    reg [20:0] stall_address;
    reg [35:0] stall_expected;
    integer    pattern_top;             // highest address written by the pattern load
    integer    burst_count;
    reg [20:0] burst_start;
    integer    loaded_words;
    integer    loaded_bursts;

    task stall_traffic;
        begin
            if (stall_enabled) begin
                stall_reads = stall_reads + 1;
                stall_gap = {$random(stall_state)} % 24;
                repeat (stall_gap) @(posedge `TB_HOST_CLK);
                stall_count = 1 + {$random(stall_state)} % 16;
                // Every other read falls in the loaded pattern
                if (stall_reads % 2 == 0 && loaded_words != 0)
                    stall_address = {$random(stall_state)} % (pattern_top + 1);
                else
                    stall_address = {$random(stall_state)} % ((1 << 21) - stall_count);
                host.sram_read_burst({11'd0, stall_address}, stall_count, host_status);
                if (host_status != STATUS_OK)
                    host_refused("SRAM read", stall_address);
                else
                    for (stall_index = 0; stall_index < stall_count; stall_index = stall_index + 1) begin
                        stall_expected = sram.read_word(stall_address + stall_index);
                        if (^stall_expected !== 1'bx && host.burst_word[stall_index] !== stall_expected) begin
                            fail("host SRAM read returned a word that differs from the SRAM");
                            $display("  address %h: %h, SRAM holds %h", stall_address + stall_index,
                                     host.burst_word[stall_index], stall_expected);
                        end
                    end
                stall_words = stall_words + stall_count;
            end else begin
                repeat (16) @(posedge `TB_HOST_CLK);
            end
        end
    endtask

    task wait_tick;
        input signed [63:0] tick;
        begin
            while (pattern_tick(grid_index) < tick) begin
                stall_traffic;
                rate_traffic;
            end
        end
    endtask

    // CASE FILES
    integer    file;
    integer    scan;
    reg [63:0] scan_a;
    reg [63:0] scan_b;
    reg [63:0] scan_c;
    reg [8*16-1:0] scan_key;
    integer    scan_value;
    reg [7:0]  scan_level;

    integer    regs_count;
    reg [20:0] regs_addr [0:MAX_REGS-1];
    reg [31:0] regs_data [0:MAX_REGS-1];

    integer     expect_fail_count;
    reg [143:0] expect_fail [0:MAX_FAILS-1];

    task open_case_file;
        input [8*32-1:0] name;
        begin
            $sformat(file_path, "%0s/%0s", case_dir, name);
            file = $fopen(file_path, "r");
            if (file == 0)
                fail("missing case file");
            if (file == 0)
                $display("  cannot open %0s", file_path);
        end
    endtask

    task load_case;
        reg signed [63:0] last_tick;
        begin
            run_ticks = -1;
            trigger_ns = 0;
            stall_seed = 0;
            open_case_file("run.txt");
            if (file != 0) begin
                while (!$feof(file)) begin
                    scan = $fscanf(file, "%s %d\n", scan_key, scan_value);
                    if (scan == 2) begin
                        if (scan_key == "ticks")
                            run_ticks = scan_value;
                        else if (scan_key == "trigger_ns")
                            trigger_ns = scan_value;
                        else if (scan_key == "stall")
                            stall_seed = scan_value;
                        else
                            fail("unknown key in run.txt");
                    end else if (scan != -1) begin
                        fail("unreadable line in run.txt");
                        scan = $fgetc(file);
                    end
                end
                $fclose(file);
            end
            if (run_ticks < 0)
                fail("run.txt gives no ticks");

            regs_count = 0;
            open_case_file("regs.txt");
            if (file != 0) begin
                while (!$feof(file)) begin
                    scan = $fscanf(file, "%h %h\n", scan_a, scan_b);
                    if (scan == 2 && regs_count < MAX_REGS) begin
                        regs_addr[regs_count] = scan_a[20:0];
                        regs_data[regs_count] = scan_b[31:0];
                        regs_count = regs_count + 1;
                    end else if (scan != -1) begin
                        fail("unreadable line in regs.txt");
                        scan = $fgetc(file);
                    end
                end
                $fclose(file);
            end

            dut_count = 0;
            last_tick = 0;
            open_case_file("dut.txt");
            if (file != 0) begin
                while (!$feof(file)) begin
                    scan = $fscanf(file, "%d %d %s\n", scan_a, scan_b, scan_level);
                    if (scan == 3 && dut_count < MAX_DUT && scan_b < 32 &&
                        (scan_level == "0" || scan_level == "1" || scan_level == "z")) begin
                        dut_tick[dut_count] = scan_a;
                        dut_pin[dut_count] = scan_b[4:0];
                        dut_level[dut_count] = scan_level == "z" ? 2'd2 : scan_level == "1" ? 2'd1 : 2'd0;
                        if ($signed(scan_a) < last_tick)
                            fail("dut.txt is not in tick order");
                        last_tick = scan_a;
                        dut_count = dut_count + 1;
                    end else if (scan != -1) begin
                        fail("unreadable line in dut.txt");
                        scan = $fgetc(file);
                    end
                end
                $fclose(file);
            end

            expect_fail_count = 0;
            open_case_file("expect_fails.txt");
            if (file != 0) begin
                while (!$feof(file)) begin
                    scan = $fscanf(file, "%h %h %h %h\n", scan_a, scan_b, scan_c, scan_value);
                    if (scan == 4 && expect_fail_count < MAX_FAILS) begin
                        expect_fail[expect_fail_count] = {scan_value[31:0], scan_c[31:0], scan_b[31:0], scan_a[47:0]};
                        expect_fail_count = expect_fail_count + 1;
                    end else if (scan != -1) begin
                        fail("unreadable line in expect_fails.txt");
                        scan = $fgetc(file);
                    end
                end
                $fclose(file);
            end
            $display("case %0s: ticks %0d, trigger %0d ns, %0d register writes, %0d DUT changes, %0d expected fail records",
                     case_dir, run_ticks, trigger_ns, regs_count, dut_count, expect_fail_count);
        end
    endtask

    // MODEL EDGES
    // Only a run with a core_clk reset in mid-run reads the expected edges,
    // which the pins are held to until the reset has released them.
    integer           model_edge_count;
    reg signed [63:0] model_edge_tick  [0:MAX_EDGES-1];
    reg [4:0]         model_edge_pin   [0:MAX_EDGES-1];
    reg [1:0]         model_edge_state [0:MAX_EDGES-1];  // {enable, data} after the tick
    reg               model_table_full;

    task load_model_edges;
        reg signed [63:0] last_tick;
        begin
            model_edge_count = 0;
            model_table_full = 1'b0;
            last_tick = 0;
            open_case_file("expect_edges.txt");
            if (file != 0) begin
                while (!$feof(file)) begin
                    scan = $fscanf(file, "%d %d %d %d\n", scan_a, scan_b, scan_c, scan_value);
                    if (scan == 4 && scan_b < 32 && scan_c < 2 && (scan_value == 0 || scan_value == 1)) begin
                        if ($signed(scan_a) < last_tick)
                            fail("expect_edges.txt is not in tick order");
                        last_tick = scan_a;
                        if (model_edge_count < MAX_EDGES) begin
                            model_edge_tick[model_edge_count] = scan_a;
                            model_edge_pin[model_edge_count] = scan_b[4:0];
                            model_edge_state[model_edge_count] = {scan_c[0], scan_value[0]};
                            model_edge_count = model_edge_count + 1;
                        end else if (!model_table_full) begin
                            fail("expect_edges.txt holds more edges than the table");
                            model_table_full = 1'b1;
                        end
                    end else if (scan != -1) begin
                        fail("unreadable line in expect_edges.txt");
                        scan = $fgetc(file);
                    end
                end
                $fclose(file);
            end
            $display("case: %0d model edges for the core reset", model_edge_count);
        end
    endtask

    // PATTERN LOAD
    // Runs of consecutive addresses in sram.hex go out as write bursts of up
    // to 256 words, and no other word is written.

    task flush_burst;
        begin
            if (burst_count != 0) begin
                host.sram_write_burst({11'd0, burst_start}, burst_count, host_status);
                if (host_status != STATUS_OK)
                    host_refused("SRAM write burst", burst_start);
                loaded_words = loaded_words + burst_count;
                loaded_bursts = loaded_bursts + 1;
                burst_count = 0;
            end
        end
    endtask

    task load_pattern;
        begin
            step = "pattern load";
            burst_count = 0;
            loaded_words = 0;
            loaded_bursts = 0;
            pattern_top = 0;
            open_case_file("sram.hex");
            if (file != 0) begin
                while (!$feof(file)) begin
                    scan = $fscanf(file, "%h %h\n", scan_a, scan_b);
                    if (scan == 2 && scan_a < (1 << 21) && scan_b[63:36] == 28'd0) begin
                        if (burst_count == 256 || (burst_count != 0 && scan_a != burst_start + burst_count))
                            flush_burst;
                        if (burst_count == 0)
                            burst_start = scan_a[20:0];
                        if (scan_a > pattern_top)
                            pattern_top = scan_a;
                        host.burst_word[burst_count] = scan_b[35:0];
                        burst_count = burst_count + 1;
                    end else if (scan != -1) begin
                        fail("unreadable line in sram.hex");
                        scan = $fgetc(file);
                    end
                end
                $fclose(file);
                flush_burst;
            end
            if (sram.writes != loaded_words)
                fail("SRAM writes differ from the words sent in write bursts");
            $display("pattern: %0d words in %0d write bursts, %0d SRAM writes", loaded_words, loaded_bursts, sram.writes);
        end
    endtask

    // RUN STEPS
    reg [2:0]  run_state;
    reg [31:0] status_value;
    integer    poll_count;
    reg        ready_seen;
    integer    reg_index;

    task read_status;
        begin
            reg_read(REG_STATUS);
            status_value = reg_value;
            run_state = reg_value[2:0];
        end
    endtask

    task wait_clocks_good;
        begin
            poll_count = 0;
            read_status;
            while (!(status_value[3] && status_value[6:4] == 3'b111) && poll_count < 500) begin
                repeat (32) @(posedge `TB_HOST_CLK);
                read_status;
                poll_count = poll_count + 1;
            end
            if (!(status_value[3] && status_value[6:4] == 3'b111))
                fail("reference good and PLL locks never reported");
        end
    endtask

    reg [63:0] trigger_target;

    // The trigger is launched relative to the next reference edge and held
    // for one reference period, so exactly one phase-2 sample sees it high.
    task fire_trigger;
        input integer offset_ns;
        begin
            @(ref_rise);
            trigger_target = ref_index + 1;
            #(next_ref_time + offset_ns - $realtime);
            trig_in = 1'b1;
            #(TRIGGER_WIDTH_NS);
            trig_in = 1'b0;
        end
    endtask

    task arm_and_start;
        input first_run;
        begin
            clear_edges;
            run_started = 1'b0;
            run_number = run_number + 1;
            dut_next = 0;
            dut_drives = 32'd0;
            dut_value = 32'd0;

            for (reg_index = 0; reg_index < regs_count; reg_index = reg_index + 1)
                reg_write(regs_addr[reg_index], regs_data[reg_index]);
            read_status;
            if (status_value[8])
                fail("a configuration write before arm was refused");

            reg_write(REG_CONTROL, 32'h1);
            read_status;
            if (status_value[8])
                fail("arm was refused");

            if (early_trigger && first_run) begin
                if (run_state == STATE_ARMED) begin
                    fire_trigger(0);
                    read_status;
                    if (run_state == STATE_ARMED && !status_value[7])
                        fail("a trigger before ready did not set STATUS bit 7");
                    if (run_state == STATE_RUNNING)
                        fail("a trigger before ready started the run");
                end else begin
                    fail("the run left armed before the early trigger could be fired");
                    $display("  run state %0d", run_state);
                end
            end

            step = "waiting for ready";
            poll_count = 0;
            while (run_state != STATE_READY && run_state != STATE_ABORTED && poll_count < 4000) begin
                stall_traffic;
                read_status;
                poll_count = poll_count + 1;
            end
            ready_seen = (run_state == STATE_READY);
            if (run_state == STATE_ABORTED) begin
                $display("run aborted before ready");
            end else if (!ready_seen) begin
                fail("ready never reported");
                $display("  run state %0d", run_state);
            end else begin
                if (early_trigger && first_run && status_value[7] !== 1'b1)
                    fail("STATUS bit 7 not set after an early trigger");

                // Edges are recorded from here on. Arm clears drive data that an
                // aborted run left behind, and every pin must start at 0.
                if (ch_enable !== 32'd0 || ch_drive !== 32'd0) begin
                    fail("pin outputs not at 0 when ready");
                    $display("  enable %h data %h", ch_enable, ch_drive);
                end
                clear_edges;
                fire_trigger(trigger_ns);
                start_grid = 5 * trigger_target + 2;
                run_started = 1'b1;
                $display("trigger at %0d ns to reference edge %0d, start edge k = %0d",
                         trigger_ns, trigger_target, start_grid);
            end
        end
    endtask

    // RESULTS
    reg [31:0]  abort_cause;
    reg [31:0]  error_info;
    reg [31:0]  late_pin;
    reg [31:0]  prefetch_parity;
    reg [31:0]  fail_status;
    reg [31:0]  fail_dropped;
    reg [15:0]  conflicts  [0:31];
    reg [15:0]  fail_count [0:31];
    integer     fail_record_count;
    reg [143:0] fail_record [0:MAX_FAILS-1];
    integer     result_pin;
    integer     drain_rounds;
    integer     drain_index;
    integer     drain_held;

    // Fail-buffer reads until one returns no record. A record index below the
    // next one expected was sent before a reset of the engine and is dropped.
    integer     fail_index_next;
    integer     fail_index;

    task drain_fails;
        begin
            fail_record_count = 0;
            fail_index_next = 0;
            drain_rounds = 0;
            drain_held = 1;
            while (drain_held != 0 && drain_rounds < 100) begin
                host.fail_read(64, host_status);
                drain_rounds = drain_rounds + 1;
                drain_held = host.fail_record_count;
                if (host_status != STATUS_OK) begin
                    host_refused("fail-buffer read", 21'd0);
                    drain_held = 0;
                end else if (host.fail_first_index > fail_index_next) begin
                    $sformat(host_text, "fail-buffer read starts at record %0d, %0d expected",
                             host.fail_first_index, fail_index_next);
                    fail(host_text);
                    drain_held = 0;
                end else begin
                    for (drain_index = 0; drain_index < host.fail_record_count; drain_index = drain_index + 1) begin
                        fail_index = host.fail_first_index + drain_index;
                        if (fail_index >= fail_index_next && fail_record_count < MAX_FAILS) begin
                            fail_record[fail_record_count] = host.fail_record[drain_index];
                            fail_record_count = fail_record_count + 1;
                            fail_index_next = fail_index + 1;
                        end
                    end
                end
            end
            reg_read(REG_FAIL_STATUS);
            if (reg_value[9:0] != 10'd0)
                fail("fail buffer did not drain");
            fail_status = reg_value;
            reg_read(REG_FAIL_DROPPED);
            fail_dropped = reg_value;
            if (host_status == STATUS_OK && (host.fail_flags[0] !== fail_status[16] || host.fail_dropped !== fail_dropped))
                fail("fail-buffer read flags or dropped count differ from the registers");
        end
    endtask

    task read_results;
        begin
            step = "reading results";
            read_status;
            reg_read(REG_ABORT_CAUSE);
            abort_cause = reg_value;
            reg_read(REG_ERROR_INFO);
            error_info = reg_value;
            reg_read(REG_LATE_PIN);
            late_pin = reg_value;
            reg_read(REG_PREFETCH_PARITY);
            prefetch_parity = reg_value;
            reg_read(REG_START_LATENCY);
            if (reg_value != START_LATENCY)
                fail("START_LATENCY register is not 24");
            for (result_pin = 0; result_pin < 32; result_pin = result_pin + 1) begin
                reg_read(REG_CONFLICTS + 4 * result_pin);
                conflicts[result_pin] = reg_value[15:0];
                reg_read(REG_FAIL_COUNT + 4 * result_pin);
                fail_count[result_pin] = reg_value[15:0];
            end
            drain_fails;

            // Status block against the registers
            host.status_read(host_status);
            if (host_status != STATUS_OK) begin
                host_refused("status", 21'd0);
            end else if (host.block_run_state != {5'd0, run_state} || host.block_abort_cause != abort_cause[7:0] ||
                         host.block_fail_waiting != 16'd0 || host.block_fail_dropped != fail_dropped ||
                         host.block_flags[1:0] != {status_value[3], fail_status[16]} || host.block_image != 16'd1) begin
                fail("status block differs from the registers");
                $display("  run state %0d, abort cause %h, waiting %0d, dropped %0d, flags %h, image %0d",
                         host.block_run_state, host.block_abort_cause, host.block_fail_waiting,
                         host.block_fail_dropped, host.block_flags, host.block_image);
            end
            if (run_started && abort_cause == 32'd0 && run_state != STATE_DONE) begin
                fail("results read while the run is still running");
                $display("  run state %0d, %0d ticks after the run length",
                         run_state, pattern_tick(grid_index) - run_ticks);
            end
            $display("result: run state %0d, abort cause %h, error info %h, late pin %0d, prefetch parity %0d",
                     run_state, abort_cause, error_info, late_pin[4:0], prefetch_parity);
            $display("result: %0d fail records, fail status %h, dropped %0d, %0d host SRAM reads of %0d words",
                     fail_record_count, fail_status, fail_dropped, stall_reads, stall_words);
        end
    endtask

    // Records drained after a disruption must be a prefix of the expected
    // list and hold every record well before the disruption.
    task check_fail_prefix;
        input signed [63:0] disruption_tick;
        integer index;
        integer needed;
        begin
            needed = 0;
            for (index = 0; index < expect_fail_count; index = index + 1)
                if ($signed({16'd0, expect_fail[index][47:0]}) < disruption_tick - 64)
                    needed = index + 1;
            for (index = 0; index < fail_record_count; index = index + 1)
                if (index >= expect_fail_count || fail_record[index] !== expect_fail[index]) begin
                    fail("fail record kept over a disruption differs from the expected list");
                    $display("  record %0d: %h", index, fail_record[index]);
                    index = fail_record_count;
                end
            if (fail_record_count < needed) begin
                fail("fail records logged before a disruption were lost");
                $display("  %0d kept, %0d expected before tick %0d", fail_record_count, needed, disruption_tick);
            end
            $display("disruption at tick %0d: %0d fail records kept, %0d needed, %0d dropped",
                     disruption_tick, fail_record_count, needed, fail_dropped);
        end
    endtask

    // OBSERVED FILES
    integer out_file;
    integer run_start;
    integer run_end;
    integer write_index;
    integer write_pin;
    integer written_edges;
    reg signed [63:0] write_tick;
    reg [8*16-1:0] abort_name;

    task write_observed;
        begin
            $sformat(file_path, "%0s/observed_edges.txt", case_dir);
            out_file = $fopen(file_path, "w");
            written_edges = 0;
            if (edge_count != 0 && !run_started)
                fail("pin outputs changed in a run that never started");
            run_start = 0;
            while (run_started && run_start < edge_count && run_start < MAX_EDGES) begin
                run_end = run_start;
                while (run_end < edge_count && run_end < MAX_EDGES && edge_grid[run_end] == edge_grid[run_start])
                    run_end = run_end + 1;
                write_tick = pattern_tick(edge_grid[run_start]);
                for (write_pin = 0; write_pin < 32; write_pin = write_pin + 1)
                    for (write_index = run_start; write_index < run_end; write_index = write_index + 1)
                        if (edge_pin[write_index] == write_pin && edge_state[write_index] !== edge_before[write_index] &&
                            write_tick < run_ticks) begin
                            $fdisplay(out_file, "%0d %0d %b %b", write_tick, write_pin,
                                      edge_state[write_index][1], edge_state[write_index][0]);
                            written_edges = written_edges + 1;
                        end
                run_start = run_end;
            end
            $fclose(out_file);

            $sformat(file_path, "%0s/observed_fails.txt", case_dir);
            out_file = $fopen(file_path, "w");
            for (write_index = 0; write_index < fail_record_count; write_index = write_index + 1)
                $fdisplay(out_file, "%0h %0h %0h %0h", fail_record[write_index][47:0], fail_record[write_index][79:48],
                          fail_record[write_index][111:80], fail_record[write_index][143:112]);
            $fclose(out_file);

            $sformat(file_path, "%0s/observed_status.txt", case_dir);
            out_file = $fopen(file_path, "w");
            if (abort_cause[6:0] == 7'd0)
                abort_name = "none";
            else if (abort_cause[6:0] == 7'b0000100)
                abort_name = "late";
            else if (abort_cause[6:0] == 7'b0001000)
                abort_name = "parity";
            else if (abort_cause[6:0] == 7'b0010000)
                abort_name = "program";
            else
                $sformat(abort_name, "cause_%0h", abort_cause[6:0]);
            $fdisplay(out_file, "abort %0s", abort_name);
            for (write_pin = 0; write_pin < 32; write_pin = write_pin + 1)
                if (conflicts[write_pin] != 16'd0)
                    $fdisplay(out_file, "conflicts %0h %0h", write_pin, conflicts[write_pin]);
            if (abort_cause[3] || abort_cause[4]) begin
                $fdisplay(out_file, "error_addr %0h", error_info[20:0]);
                $fdisplay(out_file, "error_expander %0h", error_info[27:24]);
            end
            for (write_pin = 0; write_pin < 32; write_pin = write_pin + 1)
                if (fail_count[write_pin] != 16'd0)
                    $fdisplay(out_file, "fail_count %0h %0h", write_pin, fail_count[write_pin]);
            if (fail_status[16]) begin
                $fdisplay(out_file, "fail_overflow 1");
                $fdisplay(out_file, "fail_dropped %0h", fail_dropped);
            end
            $fclose(out_file);
            $display("observed: %0d edges, %0d fail records, worst output offset from the grid %0.3f ns",
                     written_edges, fail_record_count, worst_offset);
        end
    endtask

    // DISRUPTIONS
    reg [31:0]        enables_before;
    realtime          request_time;
    reg signed [63:0] disruption_tick;
    integer           wait_count;
    reg [15:0]        session_before;
    realtime          timeout_before;
    realtime          access_time;

    function integer ones;
        input [31:0] value;
        integer bit_index;
        begin
            ones = 0;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
                ones = ones + value[bit_index];
        end
    endfunction

    // CORE RESET AGAINST THE MODEL
    // A core_clk reset in a run empties the pin FIFOs at once. From the first
    // sample after the rise of core_rst, and while any drive enable is set,
    // every pin must show the model's enable and every enabled pin the
    // model's data, so a lost drive shows as well as a lost release. The
    // first tick that begins after the rise must find every enable low. Pins
    // are sampled OFF_GRID_NS after each grid edge, when an output changed on
    // the grid has settled.
    reg               model_watch;
    realtime          model_watch_start;
    integer           model_next;
    reg [31:0]        model_enable;
    reg [31:0]        model_drive;
    reg [31:0]        model_sampled;          // enables at the last sample before the rise
    reg [31:0]        model_driven;           // enables set when core_rst rose
    reg signed [63:0] model_tick;
    realtime          model_edge_time;
    reg signed [63:0] model_rise_tick;        // tick in which core_rst rose
    realtime          model_rise_time;
    realtime          model_release_time;
    reg signed [63:0] model_first_tick;
    reg signed [63:0] model_last_tick;
    integer           model_compared;
    integer           model_bad_ticks;
    reg [31:0]        model_differ;
    integer           model_pin;
    integer           model_scan;
    reg [31:0]        model_scan_enable;
    reg [31:0]        model_scan_drive;
    integer           model_change;           // first pin change after the rise tick
    integer           model_change_kind;      // 0 none, 1 drive, 2 release, 3 data

    initial model_watch = 1'b0;

    task start_model_watch;
        begin
            model_watch_start = $realtime;
            model_next = 0;
            model_enable = 32'd0;
            model_drive = 32'd0;
            model_sampled = ch_enable;
            model_driven = 32'd0;
            model_rise_tick = -1;
            model_rise_time = 0.0;
            model_release_time = 0.0;
            model_first_tick = -1;
            model_last_tick = -1;
            model_compared = 0;
            model_bad_ticks = 0;
            model_change = -1;
            model_change_kind = 0;
            model_watch = 1'b1;
        end
    endtask

    always @(ch_enable)
        if (model_watch && ch_enable === 32'd0)
            model_release_time = $realtime;

    always @(grid_edge)
        if (model_watch) begin
            model_tick = pattern_tick(grid_index);
            model_edge_time = $realtime;
            #(OFF_GRID_NS);
            if (model_watch) begin
                while (model_next < model_edge_count && model_edge_tick[model_next] <= model_tick) begin
                    model_enable[model_edge_pin[model_next]] = model_edge_state[model_next][1];
                    model_drive[model_edge_pin[model_next]] = model_edge_state[model_next][0];
                    model_next = model_next + 1;
                end

                // Enables set at the rise
                if (model_rise_tick < 0 && reset_rise_time[DOMAIN_CORE] >= model_watch_start) begin
                    model_rise_time = reset_rise_time[DOMAIN_CORE];
                    model_first_tick = model_tick;
                    if (model_rise_time >= model_edge_time) begin
                        model_rise_tick = model_tick;
                        model_driven = model_sampled & model_enable;
                    end else begin
                        model_rise_tick = model_tick - 1;
                        model_driven = model_sampled;
                    end

                    // First change the reset can remove
                    model_scan_enable = 32'd0;
                    model_scan_drive = 32'd0;
                    for (model_scan = 0; model_scan < model_edge_count && model_change < 0; model_scan = model_scan + 1) begin
                        model_pin = model_edge_pin[model_scan];
                        if (model_edge_tick[model_scan] > model_rise_tick) begin
                            if (model_edge_state[model_scan][1] != model_scan_enable[model_pin])
                                model_change_kind = model_edge_state[model_scan][1] ? 1 : 2;
                            else if (model_edge_state[model_scan][1] && model_edge_state[model_scan][0] != model_scan_drive[model_pin])
                                model_change_kind = 3;
                            if (model_change_kind != 0)
                                model_change = model_scan;
                        end
                        model_scan_enable[model_pin] = model_edge_state[model_scan][1];
                        model_scan_drive[model_pin] = model_edge_state[model_scan][0];
                    end
                end

                if (model_rise_tick < 0) begin
                    model_sampled = ch_enable;
                end else if (ch_enable !== 32'd0) begin
                    // All pins against the model
                    model_differ = 32'd0;
                    for (model_pin = 0; model_pin < 32; model_pin = model_pin + 1)
                        if (ch_enable[model_pin] !== model_enable[model_pin] ||
                            (ch_enable[model_pin] === 1'b1 && ch_drive[model_pin] !== model_drive[model_pin]))
                            model_differ[model_pin] = 1'b1;
                    model_last_tick = model_tick;
                    model_compared = model_compared + 1;
                    if (model_differ != 32'd0) begin
                        model_bad_ticks = model_bad_ticks + 1;
                        if (model_bad_ticks <= 8) begin
                            $sformat(host_text, "tick %0d after a core reset: pins %h differ, enable %h drive %h, model %h %h",
                                     model_tick, model_differ, ch_enable, ch_drive, model_enable, model_drive);
                            fail(host_text);
                            for (model_pin = 0; model_pin < 32; model_pin = model_pin + 1)
                                if (model_differ[model_pin])
                                    $display("  pin %0d: enable %b data %b, model enable %b data %b", model_pin,
                                             ch_enable[model_pin], ch_drive[model_pin],
                                             model_enable[model_pin], model_drive[model_pin]);
                        end
                    end

                    // Release bound
                    if (model_tick == model_rise_tick + 1) begin
                        $sformat(host_text, "tick %0d, the first after the core reset rose: drive enables %h still set",
                                 model_tick, ch_enable);
                        fail(host_text);
                    end
                end else begin
                    model_watch = 1'b0;
                end
            end
        end

    task check_model_watch;
        begin
            if (model_watch) begin
                model_watch = 1'b0;
                fail("drive enables not released after a core reset");
            end else if (model_driven == 32'd0 || model_release_time < model_rise_time) begin
                fail("no drive enable set when the core reset rose, the comparison with the model proves nothing");
            end else begin
                $display("after reset: core reset rose in tick %0d with drive enables %h set, released %0.1f ns after the rise",
                         model_rise_tick, model_driven, model_release_time - model_rise_time);
                if (model_compared == 0)
                    $display("after reset: every drive enable low at tick %0d, the first sample after the rise",
                             model_first_tick);
                else
                    $display("after reset: all pins held to the model at ticks %0d to %0d, %0d ticks differ",
                             model_first_tick, model_last_tick, model_bad_ticks);
            end

            // Kind of the first change the reset can remove
            if (model_change_kind == 0)
                $display("after reset: the model changes no pin after tick %0d", model_rise_tick);
            else if (model_change_kind == 1)
                $display("after reset: the first pin change after the rise drives pin %0d at tick %0d",
                         model_edge_pin[model_change], model_edge_tick[model_change]);
            else if (model_change_kind == 2)
                $display("after reset: the first pin change after the rise releases pin %0d at tick %0d",
                         model_edge_pin[model_change], model_edge_tick[model_change]);
            else
                $display("after reset: the first pin change after the rise sets the data of pin %0d to %0d at tick %0d",
                         model_edge_pin[model_change], model_edge_state[model_change][0], model_edge_tick[model_change]);
            if (reset_removes == 1 && model_change_kind != 1)
                fail("the first pin change after the core reset rose is not the drive that the run asks for");
            if (reset_removes == 2 && model_change_kind != 2)
                fail("the first pin change after the core reset rose is not the release that the run asks for");
        end
    endtask

    task soft_reset;
        input integer domain;
        input         mid_run;
        begin
            step = "domain reset";
            clock_watch = 1'b0;
            enables_before = ch_enable;
            disruption_tick = pattern_tick(grid_index);
            $display("soft reset of domain %0d at tick %0d with %0d drive enables set",
                     domain, disruption_tick, ones(enables_before));
            if (mid_run && domain != DOMAIN_RX && enables_before == 32'd0)
                $display("note: no drive enable set when the reset was requested");
            request_time = $realtime;
            session_before = host.session;
            guard_domain = (domain == DOMAIN_SRAM || domain == DOMAIN_CTL) ? domain : DOMAIN_NONE;
            if (domain == DOMAIN_CORE && mid_run)
                start_model_watch;

            // The engine answers a write of the sram_clk reset before it makes
            // the reset. Should the answer still be lost, the host takes the
            // STALE_SESSION answer to its resend as completion, and the short
            // time-out makes that resend the first request after the reset.
            host.tolerate_bad_frames = (domain == DOMAIN_SRAM);
            timeout_before = host.response_timeout;
            if (domain == DOMAIN_SRAM)
                host.response_timeout = 1000.0;
            host.register_write({11'd0, REG_CONTROL}, 32'h1 << (8 + domain), 1'b0, host_status);
            host.response_timeout = timeout_before;
            if (domain == DOMAIN_SRAM && host_status == STATUS_STALE_SESSION)
                $display("soft reset write answered STALE_SESSION, session %0d to %0d", session_before, host.session);
            else if (host_status != STATUS_OK)
                host_refused("soft reset write", REG_CONTROL);

            wait_count = 0;
            while (reset_rise_time[domain] < request_time && wait_count < 5000) begin
                #(1.0);
                wait_count = wait_count + 1;
            end
            if (reset_rise_time[domain] < request_time)
                fail("domain reset never asserted");

            // A request presented during the reset must wait for its end.
            if (guard_domain != DOMAIN_NONE && domain_reset[domain] === 1'b1) begin
                reg_read(REG_ID);
                if (reg_value != ID_VALUE)
                    fail("ID read across a reset returned a wrong value");
            end

            wait_count = 0;
            while (domain_reset[domain] !== 1'b0 && wait_count < 20000) begin
                #(1.0);
                wait_count = wait_count + 1;
            end
            if (domain_reset[domain] !== 1'b0)
                fail("domain reset never released");
            guard_domain = DOMAIN_NONE;
            if (domain == DOMAIN_CORE && mid_run)
                check_model_watch;

            // Register access as soon as the release is seen
            access_time = $realtime;
            reg_read(REG_ID);
            if (reg_value != ID_VALUE)
                fail("ID read right after a reset returned a wrong value");
            host.tolerate_bad_frames = 1'b0;
            if (domain == DOMAIN_SRAM && host.session == session_before)
                fail("the session did not change with a reset of the engine");
            if (domain != DOMAIN_SRAM && host.session != session_before)
                fail("the session changed with a reset outside sram_clk");
            $display("reset held %0.1f ns, next access sent %0.1f ns after release and answered in %0.1f ns",
                     reset_fall_time[domain] - reset_rise_time[domain], access_time - reset_fall_time[domain],
                     $realtime - access_time);

            if (mid_run && domain != DOMAIN_RX) begin
                if (ch_enable !== 32'd0)
                    fail("drive enables still set after a domain reset in a run");
                read_status;
                if (run_state != STATE_ABORTED)
                    fail("a domain reset in a run did not abort it");
                reg_read(REG_ABORT_CAUSE);
                if (!reg_value[5])
                    fail("ABORT_CAUSE does not show the domain reset");
                $display("after reset: run state %0d, abort cause %h", run_state, reg_value);
`ifndef TB_NETLIST
                clear_term = (domain == DOMAIN_CORE) ? 2 : (domain == DOMAIN_PIN) ? 1 : 0;
                if (clear_tested[clear_term] == 0)
                    fail("the reset's term of the drive enable clear never rose with drive enables set");
`endif
            end
            clock_watch = 1'b1;
        end
    endtask

    task reference_loss;
        begin
            step = "reference loss";
            clock_watch = 1'b0;
            enables_before = ch_enable;
            disruption_tick = pattern_tick(grid_index);
            if (enables_before == 32'd0)
                fail("no drive enable set at the reference loss, the release check would prove nothing");
            // Loss modes: held low, held high, stopped in mid-period, half rate
            if (refloss_mode == "high") begin
                @(posedge ref_in);
                ref_stuck = 1'b1;
                ref_fall_time = $realtime;
            end else if (refloss_mode == "mid") begin
                @(posedge ref_in);
                #(7.0);
                ref_stuck = 1'b1;
                ref_in = 1'b0;
                ref_fall_time = $realtime;
            end else if (refloss_mode == "half") begin
                @(negedge ref_in);
                ref_half = 1'b1;
            end else begin
                @(negedge ref_in);
                ref_stuck = 1'b1;
            end
            loss_time = $realtime;
            release_time = $realtime;
            release_watch = (ch_enable !== 32'd0);
            $display("reference %0s from %0.3f ns at tick %0d with %0d drive enables set",
                     refloss_mode == "high" ? "held high" : refloss_mode == "mid" ? "stopped in mid-period" :
                     refloss_mode == "half" ? "at half rate" : "held low",
                     loss_time, disruption_tick, ones(enables_before));

            #(ENABLE_LIMIT_NS + 500.0);
            if (release_watch) begin
                release_watch = 1'b0;
                fail("drive enables not released after a reference loss");
                $display("  enables still %h", ch_enable);
            end else begin
                $display("drive enables released %0.1f ns after the last reference edge (limit %0.0f ns)",
                         release_time - loss_time, ENABLE_LIMIT_NS);
                if (release_time - loss_time > ENABLE_LIMIT_NS)
                    fail("drive enables released later than 1 us after the last reference edge");
            end

            #(1000.0);
            read_status;
            if (status_value[3])
                fail("STATUS still shows a good reference");
            if (run_state != STATE_ABORTED)
                fail("reference loss did not abort the run");
            reg_read(REG_ABORT_CAUSE);
            if (!reg_value[1])
                fail("ABORT_CAUSE does not show the reference loss");

            @(ref_rise);
            ref_stuck = 1'b0;
            ref_half = 1'b0;
            wait_clocks_good;
            clock_watch = 1'b1;
        end
    endtask

    // RATE RUN
    // +sram_backdoor writes sram.hex straight into the SRAM model, because a
    // program of several hundred thousand words takes far longer to load
    // through the host than to run. +rate_run adds a register read to every
    // fourth host SRAM read while the run goes on, and prints rate figures.
    reg     sram_backdoor;
    reg     rate_run;
    integer backdoor_words;
    integer register_reads;
    integer register_turn;

    initial begin
        sram_backdoor = $test$plusargs("sram_backdoor");
        rate_run = $test$plusargs("rate_run");
        backdoor_words = 0;
        register_reads = 0;
        register_turn = 0;
    end

    task backdoor_load;
        begin
            step = "pattern backdoor";
            open_case_file("sram.hex");
            scan = 2;
            while (file != 0 && scan == 2 && !$feof(file)) begin
                scan = $fscanf(file, "%h %h\n", scan_a, scan_b);
                if (scan == 2 && scan_a < (1 << 21) && scan_b[63:36] == 28'd0) begin
                    sram.mem[scan_a[20:0]] = scan_b[35:0];
                    sram.written[scan_a[20:0]] = 1'b1;
                    backdoor_words = backdoor_words + 1;
                end else if (scan != -1) begin
                    fail("unreadable line in sram.hex, the load stops there");
                    scan = 0;
                end
            end
            if (file != 0)
                $fclose(file);
            $display("pattern: %0d words written into the SRAM model", backdoor_words);
        end
    endtask

    task rate_traffic;
        begin
            if (rate_run) begin
                register_turn = register_turn + 1;
                if (register_turn % 4 == 0) begin
                    case ((register_turn / 4) % 4)
                        0: reg_read(REG_STATUS);
                        1: reg_read(REG_FAIL_STATUS);
                        2: reg_read(REG_FAIL_COUNT + 4 * ((register_turn / 16) % 32));
                        default: reg_read(REG_CONFLICTS + 4 * ((register_turn / 16) % 32));
                    endcase
                    register_reads = register_reads + 1;
                end
            end
        end
    endtask

`ifndef TB_NETLIST
    // RATE FIGURES
    // Counters are taken at pattern times 0, a tenth, nine tenths and the
    // end of the run. Rates come from the middle eight tenths, where the
    // event path is neither filling before the trigger nor draining at the end.
    localparam FIGURES = 11;
    localparam FIGURE_SRAM_READS   = 0;
    localparam FIGURE_HOST_SRAM    = 1;
    localparam FIGURE_HOST_REGS    = 2;
    localparam FIGURE_RING_WORDS   = 3;
    localparam FIGURE_RING_EMPTY   = 4;
    localparam FIGURE_INPUT_FULL   = 5;
    localparam FIGURE_CORE_CYCLES  = 6;
    localparam FIGURE_TREE_EVENTS  = 7;     // four, one per group

    reg [63:0] figure      [0:FIGURES-1];
    reg [63:0] figure_mark [0:3][0:FIGURES-1];
    realtime   mark_time   [0:3];
    integer    marks_taken;
    integer    figure_index;
    integer    figure_bit;
    reg signed [63:0] mark_tick;

    initial begin
        marks_taken = 0;
        for (figure_index = 0; figure_index < FIGURES; figure_index = figure_index + 1)
            figure[figure_index] = 0;
    end

    always @(posedge dut.core_clk)
        if (rate_run && !dut.core_rst) begin
            figure[FIGURE_CORE_CYCLES] = figure[FIGURE_CORE_CYCLES] + 1;
            for (figure_bit = 0; figure_bit < 12; figure_bit = figure_bit + 1) begin
                if (dut.ring_pop[figure_bit] && dut.ring_valid[figure_bit])
                    figure[FIGURE_RING_WORDS] = figure[FIGURE_RING_WORDS] + 1;
                if (!dut.ring_valid[figure_bit])
                    figure[FIGURE_RING_EMPTY] = figure[FIGURE_RING_EMPTY] + 1;
            end
        end

    genvar figure_group;
    generate
        for (figure_group = 0; figure_group < 4; figure_group = figure_group + 1) begin : rate_trees
            always @(posedge dut.core_clk)
                if (rate_run && !dut.core_rst) begin
                    if (dut.groups[figure_group].u_merge_tree.out_valid)
                        figure[FIGURE_TREE_EVENTS + figure_group] = figure[FIGURE_TREE_EVENTS + figure_group] + 1;
                    figure[FIGURE_INPUT_FULL] = figure[FIGURE_INPUT_FULL] +
                        ones({20'd0, dut.groups[figure_group].u_merge_tree.in_full});
                end
        end
    endgenerate

    always @(grid_edge)
        if (rate_run && run_started && marks_taken < 4) begin
            mark_tick = pattern_tick(grid_index);
            if (mark_tick >= (marks_taken == 0 ? 0 : marks_taken == 1 ? run_ticks / 10 :
                              marks_taken == 2 ? run_ticks - run_ticks / 10 : run_ticks)) begin
                figure[FIGURE_SRAM_READS] = sram.reads;
                figure[FIGURE_HOST_SRAM] = stall_reads;
                figure[FIGURE_HOST_REGS] = register_reads;
                for (figure_index = 0; figure_index < FIGURES; figure_index = figure_index + 1)
                    figure_mark[marks_taken][figure_index] = figure[figure_index];
                mark_time[marks_taken] = $realtime;
                marks_taken = marks_taken + 1;
                if (marks_taken == 4)
                    rate_report;
            end
        end

    function real per_second;
        input integer index;
        begin
            per_second = (figure_mark[2][index] - figure_mark[1][index]) / ((mark_time[2] - mark_time[1]) * 1.0e-9);
        end
    endfunction

    task rate_report;
        begin
            $display("rate: window from tick %0d to %0d, %0.1f us, %0d core cycles", run_ticks / 10,
                     run_ticks - run_ticks / 10, (mark_time[2] - mark_time[1]) / 1000.0,
                     figure_mark[2][FIGURE_CORE_CYCLES] - figure_mark[1][FIGURE_CORE_CYCLES]);
            for (figure_index = 0; figure_index < 4; figure_index = figure_index + 1)
                $display("rate: group %0d tree output %0d events, %0.4f events per tick, %0.2f M events/s",
                         figure_index,
                         figure_mark[2][FIGURE_TREE_EVENTS + figure_index] - figure_mark[1][FIGURE_TREE_EVENTS + figure_index],
                         (figure_mark[2][FIGURE_TREE_EVENTS + figure_index] - figure_mark[1][FIGURE_TREE_EVENTS + figure_index]) /
                         ((mark_time[2] - mark_time[1]) / 8.0), per_second(FIGURE_TREE_EVENTS + figure_index) / 1.0e6);
            $display("rate: SRAM reads %0.2f M words/s, of them host %0.2f M words/s; ring pops %0.2f M words/s",
                     per_second(FIGURE_SRAM_READS) / 1.0e6, per_second(FIGURE_HOST_SRAM) / 1.0e6,
                     per_second(FIGURE_RING_WORDS) / 1.0e6);
            $display("rate: ring-empty cycles %0d, full tree-input cycles %0d (sums over rings and inputs)",
                     figure_mark[2][FIGURE_RING_EMPTY] - figure_mark[1][FIGURE_RING_EMPTY],
                     figure_mark[2][FIGURE_INPUT_FULL] - figure_mark[1][FIGURE_INPUT_FULL]);
            $display("rate: whole run, %0d SRAM reads, %0d ring pops, %0d host SRAM reads, %0d host register reads",
                     figure_mark[3][FIGURE_SRAM_READS] - figure_mark[0][FIGURE_SRAM_READS],
                     figure_mark[3][FIGURE_RING_WORDS] - figure_mark[0][FIGURE_RING_WORDS],
                     figure_mark[3][FIGURE_HOST_SRAM] - figure_mark[0][FIGURE_HOST_SRAM],
                     figure_mark[3][FIGURE_HOST_REGS] - figure_mark[0][FIGURE_HOST_REGS]);
        end
    endtask
`endif

    // WATCHDOG
    initial begin
        timeout_us = 2000;
        if ($value$plusargs("timeout_us=%d", timeout_us)) ;
        #(timeout_us * 1000.0);
        fail("simulation time-out");
        $display("  during %0s", step);
        finish_run;
    end

    reg finished;

    task finish_run;
        begin
            if (!finished) begin
                finished = 1'b1;
                errors = errors + sram.errors + host.errors;
`ifndef TB_NETLIST
                $display("tree input FIFOs: highest RAM level %0d, %0d writes into a full RAM",
                         fifo_peak, overflow_reports);
`endif
                $display("reference: jitter %0d ps per edge, %0d domain resets without a disruption",
                         jitter_ps, unplanned_resets);
`ifndef TB_NETLIST
                $display("drive enable clear tested on %0d rises of the abort net, %0d of the pin reset, %0d of the core reset flag",
                         clear_tested[0], clear_tested[1], clear_tested[2]);
`endif
                $sformat(file_path, "%0s/tb_result.txt", case_dir);
                out_file = $fopen(file_path, "w");
                if (errors == 0)
                    $fdisplay(out_file, "pass");
                else
                    $fdisplay(out_file, "fail %0d", errors);
                $fclose(out_file);
                $display("sram: %0d reads (%0d of unwritten words), %0d writes", sram.reads, sram.unwritten_reads, sram.writes);
                $display("host: %0d exchanges, %0d resends, %0d stale sessions, %0d restarts, %0d responses dropped, %0d bad frames",
                         host.exchanges, host.resends, host.stale_refusals, host.restarts, host.dropped_replies,
                         host.bad_frames);
                $display("TB %0s, %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
                $finish;
            end
        end
    endtask

    // RUN STATE OUTPUTS
    // trig_out = {ready, running} and led = {aborted, running}. The rise of
    // trig_out[0] and the fall of trig_out[1] come exactly three grid edges
    // after edge k. Done must reach led[0] within DONE_BOUND_NS of the edge
    // at which the run's last event reaches the pin registers, and the
    // results of a run that was not aborted are read only once it is done.
    localparam TRIG_OUT_DELAY = 3;
    localparam DONE_BOUND_NS  = 300.0;
    localparam LED_DELAY_NS   = 120.0;      // run state to led, through the ctl synchronizers

    realtime   led_run_rise;
    realtime   led_run_fall;
    realtime   trig_run_rise;
    realtime   trig_run_fall;
    realtime   trig_ready_fall;
    reg [63:0] trig_run_rise_grid;
    reg [63:0] trig_ready_fall_grid;
    realtime   last_event_time;             // output register edge of the last event
    reg [63:0] last_event_grid;

    initial begin
        led_run_rise = 0.0;
        led_run_fall = 0.0;
        trig_run_rise = 0.0;
        trig_run_fall = 0.0;
        trig_ready_fall = 0.0;
        trig_run_rise_grid = 0;
        trig_ready_fall_grid = 0;
        last_event_time = 0.0;
        last_event_grid = 0;
    end

    always @(posedge led[0]) led_run_rise = $realtime;
    always @(negedge led[0]) led_run_fall = $realtime;

    always @(posedge trig_out[0]) begin
        trig_run_rise = $realtime;
        trig_run_rise_grid = grid_at($realtime);
    end

    always @(negedge trig_out[0]) trig_run_fall = $realtime;

    always @(negedge trig_out[1]) begin
        trig_ready_fall = $realtime;
        trig_ready_fall_grid = grid_at($realtime);
    end

`ifndef TB_NETLIST
    // Signals are sampled on falling edges, away from the rising edges that
    // change them. A formatter that fires applies its entry at the next
    // rising edge, and its output register takes it one edge later. The LED
    // and trigger output registers must follow their sources by exactly one
    // cycle of their own clock.
    genvar watch_group, watch_pin;
    generate
        for (watch_group = 0; watch_group < 4; watch_group = watch_group + 1) begin : event_watch
            for (watch_pin = 0; watch_pin < 8; watch_pin = watch_pin + 1) begin : pins
                always @(negedge dut.pin_clk)
                    if (dut.groups[watch_group].u_pin_group.lane[watch_pin].format.fire) begin
                        last_event_grid = grid_at($realtime + 4.0) + 1;
                        last_event_time = $realtime + 12.0;
                    end
            end
        end
    endgenerate

    reg [1:0] led_expected;
    reg [1:0] trig_expected;
    integer   output_reports;

    initial begin
        led_expected = 2'b00;
        trig_expected = 2'b00;
        output_reports = 0;
    end

    always @(negedge dut.ctl_clk) begin
        if (x_check && !dut.ctl_por_rst && led !== led_expected && output_reports < 10) begin
            output_reports = output_reports + 1;
            fail("led does not show the run state of the cycle before");
            $display("  led %b, expected %b", led, led_expected);
        end
        led_expected = {dut.run_state == STATE_ABORTED, dut.run_state == STATE_RUNNING};
    end

    always @(negedge dut.pin_clk) begin
        if (x_check && !dut.pin_rst && trig_out !== trig_expected && output_reports < 10) begin
            output_reports = output_reports + 1;
            fail("trig_out does not show ready and running of the cycle before");
            $display("  trig_out %b, expected %b", trig_out, trig_expected);
        end
        trig_expected = {dut.pin_ready, dut.pin_running};
    end
`endif

    task check_run_end;
        integer polls;
        begin
            step = "waiting for done";
            read_status;
            polls = 0;
            while (run_started && run_state == STATE_RUNNING && polls < 2000) begin
                repeat (16) @(posedge `TB_HOST_CLK);
                read_status;
                polls = polls + 1;
            end
            if (run_started) begin
                if (trig_run_rise_grid != start_grid + TRIG_OUT_DELAY) begin
                    fail("trig_out[0] did not rise three edges after the accepted trigger sample");
                    $display("  rose at edge %0d, k = %0d", trig_run_rise_grid, start_grid);
                end
                if (trig_ready_fall_grid != start_grid + TRIG_OUT_DELAY)
                    fail("trig_out[1] did not fall three edges after the accepted trigger sample");
                if (led_run_rise < trig_run_rise - 24.0 || led_run_rise > trig_run_rise + LED_DELAY_NS)
                    fail("led[0] did not follow the start of the run");
            end
            if (run_started && run_state == STATE_DONE) begin
                if (led !== 2'b00 || trig_out !== 2'b00)
                    fail("led or trig_out not low after done");
                if (led_run_fall < led_run_rise || trig_run_fall < trig_run_rise)
                    fail("led[0] or trig_out[0] still high after done");
`ifndef TB_NETLIST
                $display("done: led[0] fell %0.1f ns after the last event at tick %0d, trig_out[0] %0.1f ns after led[0]",
                         led_run_fall - last_event_time, pattern_tick(last_event_grid),
                         trig_run_fall - led_run_fall);
                if (last_event_grid <= start_grid)
                    fail("no event applied in a run that ended in done");
                else if (led_run_fall < last_event_time)
                    fail("done before the last event reached its pin");
                else if (led_run_fall - last_event_time > DONE_BOUND_NS)
                    fail("done later than its bound after the last event");
`endif
                if (trig_run_fall < led_run_fall - 24.0 || trig_run_fall > led_run_fall + LED_DELAY_NS)
                    fail("trig_out[0] did not fall with the end of the run");
            end else if (run_started && run_state == STATE_ABORTED) begin
                if (led !== 2'b10 || trig_out[0] !== 1'b0)
                    fail("led or trig_out does not show the aborted run");
            end else if (run_started) begin
                fail("run neither done nor aborted when its results are read");
                $display("  run state %0d, %0d ticks after the run length",
                         run_state, pattern_tick(grid_index) - run_ticks);
            end
        end
    endtask

    // MAIN SEQUENCE
    initial begin
        $timeformat(-9, 1, " ns", 1);
        errors = 0;
        x_reports = 0;
        x_check = 1'b0;
        finished = 1'b0;
        off_grid_reports = 0;
        worst_offset = 0.0;
`ifndef TB_NETLIST
        overflow_reports = 0;
        fifo_peak = 0;
`endif
        run_started = 1'b0;
        run_number = 0;
        start_grid = 0;
        trig_in = 1'b0;
        slot_id = 4'd3;
        release_watch = 1'b0;
        guard_domain = DOMAIN_NONE;
        host_silent = 0;
        stall_reads = 0;
        stall_words = 0;
        dut_drives = 32'd0;
        dut_value = 32'd0;
        dut_next = 0;
        dut_count = 0;
        edge_count = 0;
        fail_status = 0;
        fail_dropped = 0;
        abort_cause = 0;
        clear_edges;

        if (!$value$plusargs("case=%s", case_dir)) begin
            $display("ERROR: +case=DIR is required");
            $finish;
        end
        drift_enabled = $test$plusargs("drift");
        stall_enabled = $test$plusargs("stall");
        early_trigger = $test$plusargs("early_trigger");
        refloss_enabled = $test$plusargs("refloss");
        refloss_mode = "low";
        if ($value$plusargs("refloss_mode=%s", refloss_mode)) ;
        load_case;
        if ($value$plusargs("trigger_ns=%d", scan_value))
            trigger_ns = scan_value;
        if (trigger_ns <= -24 || trigger_ns >= 16)
            $display("note: trigger at %0d ns is outside the window of -24 to +16 ns", trigger_ns);
        stall_state = stall_seed;

        reset_domain = DOMAIN_NONE;
        reset_tick = run_ticks / 2;
        reset_after_run = 1'b0;
        if ($value$plusargs("reset=%s", option_text)) begin
            if (option_text == "core") reset_domain = DOMAIN_CORE;
            else if (option_text == "pin") reset_domain = DOMAIN_PIN;
            else if (option_text == "sram") reset_domain = DOMAIN_SRAM;
            else if (option_text == "ctl") reset_domain = DOMAIN_CTL;
            else if (option_text == "rx") reset_domain = DOMAIN_RX;
            else fail("unknown +reset domain");
        end
        if ($value$plusargs("reset_tick=%d", reset_tick)) ;
        if (reset_domain != DOMAIN_NONE && reset_tick >= run_ticks)
            reset_after_run = 1'b1;
        if (reset_domain == DOMAIN_CORE && !reset_after_run)
            load_model_edges;
        reset_removes = 0;
        if ($value$plusargs("reset_removes=%s", option_text)) begin
            if (option_text == "drive") reset_removes = 1;
            else if (option_text == "release") reset_removes = 2;
            else fail("unknown +reset_removes kind");
            if (reset_domain != DOMAIN_CORE || reset_after_run)
                fail("+reset_removes needs a core reset in a run");
        end
        refloss_tick = run_ticks / 2;
        if ($value$plusargs("refloss_tick=%d", refloss_tick)) ;

        // POWER-UP
        step = "power-up";
        #(200.0);
        reg_read(REG_ID);
        if (reg_value != ID_VALUE) begin
            fail("ID register wrong after power-up");
            $display("  ID reads %h", reg_value);
        end
        host.arp_probe(host_status);
        reg_read(REG_SLOT_ID);
        if (reg_value[3:0] != slot_id)
            fail("SLOT_ID differs from the slot pins");
        reg_read(REG_SESSION);
        if (reg_value[15:0] != host.session)
            fail("SESSION differs from the session that the host was given");
        wait_clocks_good;
        clock_watch = 1'b1;
        x_check = 1'b1;
        sram.x_check = 1'b1;
        if (sram_backdoor)
            backdoor_load;
        else
            load_pattern;

        // FIRST RUN
        step = "first run";
        arm_and_start(1'b1);
        if (run_started) begin
            if (reset_domain != DOMAIN_NONE && !reset_after_run) begin
                wait_tick(reset_tick);
                soft_reset(reset_domain, 1'b1);
                if (reset_domain != DOMAIN_RX) begin
                    drain_fails;
                    check_fail_prefix(disruption_tick);
                    arm_and_start(1'b0);
                end
            end else if (refloss_enabled) begin
                wait_tick(refloss_tick);
                while (ch_enable === 32'd0 && pattern_tick(grid_index) < run_ticks)
                    @(grid_edge);
                reference_loss;
                drain_fails;
                check_fail_prefix(disruption_tick);
                arm_and_start(1'b0);
            end
        end else if (reset_domain != DOMAIN_NONE || refloss_enabled) begin
            fail("the run never started, so the disruption was not tested");
        end

        // END OF RUN
        step = "end of run";
        if (run_started)
            wait_tick(run_ticks + END_MARGIN);
        else
            repeat (200) @(posedge `TB_HOST_CLK);
        if (reset_after_run) begin
            read_status;
            while (run_started && run_state == STATE_RUNNING && pattern_tick(grid_index) < run_ticks + DONE_LIMIT) begin
                repeat (64) @(posedge `TB_HOST_CLK);
                read_status;
            end
            if (run_started && run_state != STATE_DONE)
                fail("run not done before the reset that follows it");
            soft_reset(reset_domain, 1'b0);
        end
        check_run_end;
        read_results;
        write_observed;
        finish_run;
    end

endmodule
