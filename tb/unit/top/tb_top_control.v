// Testbench for the clock, reference, run, register and host units of the top level.
`timescale 1ns/1ps

module tb_top_control;

    parameter PIN_PATH_LATENCY = 6;

    // CLOCK SOURCES
    reg  ref_in    = 1'b0;
    reg  osc_50m   = 1'b0;
    reg  rgmii_rxc = 1'b0;
    reg  ref_on    = 1'b1;
    real ref_half  = 20.0;
    real osc_half  = 10.0003;               // 30 ppm slow against the reference

    always begin
        #(ref_half);
        if (ref_on)
            ref_in = ~ref_in;
    end

    always #(osc_half) osc_50m = ~osc_50m;
    always #4.0 rgmii_rxc = ~rgmii_rxc;

    // CLOCKS AND RESETS
    wire       pin_clk;
    wire       core_clk;
    wire       sram_clk;
    wire       sram_capture_clk;
    wire       ctl_clk;
    wire       rx_clk;
    wire       pin_rst;
    wire       core_rst;
    wire       sram_rst;
    wire       ctl_rst;
    wire       ctl_por_rst;
    wire       rx_rst;
    wire       lock_a;
    wire       lock_b;
    wire       lock_c;
    wire [2:0] domain_reset_seen;
    wire       core_reset_begun;
    wire       run_open;
    wire [6:0] sram_host_rst_copies;
    wire [4:0] soft_reset;
    wire       ref_lost;

    clock_reset #(.CAPTURE_PHASE(15)) u_clock_reset (
        .ref_in            (ref_in),
        .osc_50m           (osc_50m),
        .rgmii_rxc         (rgmii_rxc),
        .ref_lost          (ref_lost),
        .soft_reset        (soft_reset),
        .pin_clk           (pin_clk),
        .core_clk          (core_clk),
        .sram_clk          (sram_clk),
        .sram_capture_clk  (sram_capture_clk),
        .ctl_clk           (ctl_clk),
        .rx_clk            (rx_clk),
        .lock_a            (lock_a),
        .lock_b            (lock_b),
        .lock_c            (lock_c),
        .pin_rst           (pin_rst),
        .core_rst          (core_rst),
        .sram_rst          (sram_rst),
        .ctl_rst           (ctl_rst),
        .ctl_por_rst       (ctl_por_rst),
        .rx_rst            (rx_rst),
        .sram_host_rst_copies (sram_host_rst_copies),
        .domain_reset_seen (domain_reset_seen),
        .core_reset_begun  (core_reset_begun)
    );

    wire [2:0] ref_phase;
    wire       phase_good;
    wire       ref_good;

    ref_monitor u_ref_monitor (
        .ref_in     (ref_in),
        .pin_clk    (pin_clk),
        .pin_rst    (pin_rst),
        .ref_phase  (ref_phase),
        .phase_good (phase_good),
        .ctl_clk    (ctl_clk),
        .ctl_rst    (ctl_por_rst),
        .lock_a     (lock_a),
        .ref_lost   (ref_lost),
        .ref_good   (ref_good)
    );

    // EVENT PATH STAND-INS
    reg  [11:0]      exp_quiet         = 12'h000;
    reg  [11:0]      exp_done          = 12'h000;
    reg  [11:0]      exp_program_error = 12'h000;
    reg  [11:0]      exp_parity_error  = 12'h000;
    reg  [12*21-1:0] exp_error_addr    = {12*21{1'b0}};
    reg  [3:0]       tree_active       = 4'h0;
    reg  [3:0]       group_active      = 4'h0;
    reg  [3:0]       late              = 4'h0;
    reg  [4*5-1:0]   group_late_pin    = 20'd0;
    reg  [3:0]       group_drained     = 4'h0;
    reg              fail_published    = 1'b0;
    reg  [32*16-1:0] conflicts;
    reg  [32*16-1:0] fail_count;
    reg  [31:0]      prefetch_parity   = 32'd0;
    reg  [9:0]       fail_held         = 10'd0;
    reg              fail_overflow     = 1'b0;
    reg  [31:0]      fail_dropped      = 32'd0;

    integer fill;
    initial
        for (fill = 0; fill < 32; fill = fill + 1) begin
            conflicts[16*fill +: 16]  = 16'h0100 + fill;
            fail_count[16*fill +: 16] = 16'h0200 + fill;
        end

    // RUN CONTROL
    wire        arm_cmd;
    wire        abort_cmd;
    wire [2:0]  run_state;
    wire [6:0]  abort_cause;
    wire        abort_net;
    wire        arm_allowed;
    wire [2:0]  lock_status;
    wire        trig_early_seen;
    wire        core_arm;
    wire        core_abort;
    wire [11:0] core_abort_exp;
    wire [11:0] core_arm_exp;
    wire [3:0]  core_arm_group;
    wire [3:0]  core_flush_group;
    wire [31:0] error_info;
    wire        trig_sample;
    wire        pin_arm;
    wire        pin_abort;
    wire        start;
    wire [3:0]  pin_arm_group;
    wire [3:0]  pin_abort_group;
    wire [1:0]  pin_arm_side;
    wire [1:0]  pin_abort_side;
    wire [1:0]  start_side;
    wire        pin_running;
    wire        pin_ready;
    wire [4:0]  late_pin;
    wire        sram_arm;
    wire        sram_abort;
    reg         trig_in = 1'b0;

    run_control #(
        .PIN_PATH_LATENCY (PIN_PATH_LATENCY)
    ) u_run_control (
        .ctl_clk           (ctl_clk),
        .ctl_por_rst       (ctl_por_rst),
        .ctl_rst           (ctl_rst),
        .arm_cmd           (arm_cmd),
        .abort_cmd         (abort_cmd),
        .ref_good          (ref_good),
        .lock_a            (lock_a),
        .lock_b            (lock_b),
        .lock_c            (lock_c),
        .domain_reset_seen (domain_reset_seen),
        .core_reset_begun  (core_reset_begun),
        .run_state         (run_state),
        .abort_cause       (abort_cause),
        .abort_net         (abort_net),
        .run_open          (run_open),
        .arm_allowed       (arm_allowed),
        .lock_status       (lock_status),
        .trig_early_seen   (trig_early_seen),
        .core_clk          (core_clk),
        .core_rst          (core_rst),
        .exp_quiet         (exp_quiet),
        .exp_done          (exp_done),
        .exp_program_error (exp_program_error),
        .exp_parity_error  (exp_parity_error),
        .exp_error_addr    (exp_error_addr),
        .tree_active       (tree_active),
        .group_active      (group_active),
        .core_arm          (core_arm),
        .core_abort        (core_abort),
        .core_abort_exp    (core_abort_exp),
        .core_arm_exp      (core_arm_exp),
        .core_arm_group    (core_arm_group),
        .core_flush_group  (core_flush_group),
        .error_info        (error_info),
        .pin_clk           (pin_clk),
        .pin_rst           (pin_rst),
        .ref_phase         (ref_phase),
        .phase_good        (phase_good),
        .trig_sample       (trig_sample),
        .late              (late),
        .group_late_pin    (group_late_pin),
        .group_drained     (group_drained),
        .fail_published    (fail_published),
        .pin_arm           (pin_arm),
        .pin_abort         (pin_abort),
        .start             (start),
        .pin_arm_group     (pin_arm_group),
        .pin_abort_group   (pin_abort_group),
        .pin_arm_side      (pin_arm_side),
        .pin_abort_side    (pin_abort_side),
        .start_side        (start_side),
        .pin_running       (pin_running),
        .pin_ready         (pin_ready),
        .late_pin          (late_pin),
        .sram_clk          (sram_clk),
        .sram_rst          (sram_rst),
        .sram_arm          (sram_arm),
        .sram_abort        (sram_abort)
    );

    // HOST PATH
    reg          cmd_valid = 1'b0;
    reg          cmd_write = 1'b0;
    reg  [1:0]   cmd_space = 2'd0;
    reg  [20:0]  cmd_addr  = 21'd0;
    reg  [35:0]  cmd_wdata = 36'd0;
    wire         cmd_ready;
    wire         rsp_valid;
    wire [35:0]  rsp_data;
    wire [2:0]   rsp_status;
    wire         run_busy;

    wire         reg_req;
    wire         reg_write;
    wire [11:0]  reg_addr;
    wire [31:0]  reg_wdata;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [2:0]   reg_status;
    wire [31:0]  prefetch_parity_hold;
    wire [9:0]   fail_held_hold;
    wire         fail_overflow_hold;
    wire [31:0]  fail_dropped_hold;
    wire         mem_valid;
    wire         mem_write;
    wire [20:0]  mem_addr;
    wire [35:0]  mem_wdata;
    reg          mem_rvalid = 1'b0;
    reg  [35:0]  mem_rdata  = 36'd0;

    host_port u_host_port (
        .sram_clk             (sram_clk),
        .sram_rst             (sram_rst),
        .cmd_valid            (cmd_valid),
        .cmd_write            (cmd_write),
        .cmd_space            (cmd_space),
        .cmd_addr             (cmd_addr),
        .cmd_wdata            (cmd_wdata),
        .cmd_ready            (cmd_ready),
        .rsp_valid            (rsp_valid),
        .rsp_data             (rsp_data),
        .rsp_status           (rsp_status),
        .ctl_rst              (ctl_rst),
        .reg_req              (reg_req),
        .reg_write            (reg_write),
        .reg_addr             (reg_addr),
        .reg_wdata            (reg_wdata),
        .reg_ack              (reg_ack),
        .reg_rdata            (reg_rdata),
        .reg_status           (reg_status),
        .prefetch_parity      (prefetch_parity),
        .fail_held            (fail_held),
        .fail_overflow        (fail_overflow),
        .fail_dropped         (fail_dropped),
        .prefetch_parity_hold (prefetch_parity_hold),
        .fail_held_hold       (fail_held_hold),
        .fail_overflow_hold   (fail_overflow_hold),
        .fail_dropped_hold    (fail_dropped_hold),
        .mem_valid            (mem_valid),
        .mem_write            (mem_write),
        .mem_addr             (mem_addr),
        .mem_wdata            (mem_wdata),
        .mem_ready            (1'b1),
        .mem_rvalid           (mem_rvalid),
        .mem_rdata            (mem_rdata)
    );

    wire [12*21-1:0] start_addr;
    wire [32*5-1:0]  pin_priority;

    regs u_regs (
        .ctl_clk         (ctl_clk),
        .ctl_rst         (ctl_rst),
        .ctl_por_rst     (ctl_por_rst),
        .host_req        (reg_req),
        .host_write      (reg_write),
        .host_addr       (reg_addr),
        .host_wdata      (reg_wdata),
        .prefetch_parity (prefetch_parity_hold),
        .fail_held       (fail_held_hold),
        .fail_overflow   (fail_overflow_hold),
        .fail_dropped    (fail_dropped_hold),
        .host_ack        (reg_ack),
        .host_rdata      (reg_rdata),
        .host_status     (reg_status),
        .run_busy        (run_busy),
        .run_state       (run_state),
        .abort_cause     (abort_cause),
        .ref_good        (ref_good),
        .lock_status     (lock_status),
        .trig_early_seen (trig_early_seen),
        .arm_allowed     (arm_allowed),
        .arm_cmd         (arm_cmd),
        .abort_cmd       (abort_cmd),
        .soft_reset      (soft_reset),
        .start_addr      (start_addr),
        .pin_priority    (pin_priority),
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .conflicts       (conflicts),
        .error_info      (error_info),
        .pin_clk         (pin_clk),
        .pin_rst         (pin_rst),
        .fail_count      (fail_count),
        .late_pin        (late_pin)
    );

    // PATTERN MEMORY STAND-IN
    reg [35:0] sram_words [0:15];

    always @(posedge sram_clk) begin
        mem_rvalid <= mem_valid & ~mem_write;
        if (mem_valid && mem_write)
            sram_words[mem_addr[3:0]] <= mem_wdata;
        mem_rdata <= sram_words[mem_addr[3:0]];
    end

    // PIN PATH STAND-IN
    // The event at pattern time 0 is on the D input PIN_PATH_LATENCY cycles
    // after the cycle in which start is high (at least 3 here).
    reg  [PIN_PATH_LATENCY-2:0] path_chain = 0;
    reg                         drive_enable = 1'b0;
    wire                        ch_enable;

    always @(posedge pin_clk) begin
        path_chain <= {path_chain[PIN_PATH_LATENCY-3:0], start};
        if (pin_arm)
            drive_enable <= 1'b0;
        else if (path_chain[PIN_PATH_LATENCY-2])
            drive_enable <= 1'b1;
    end

    // The drive enable clear of pms_top. The core reset's flag counts only
    // while run_open is set.
    wire enable_clear = abort_net | pin_rst | (core_reset_begun & run_open);

    OFS1P3DX enable_reg (
        .D    (drive_enable),
        .SP   (1'b1),
        .SCLK (pin_clk),
        .CD   (enable_clear),
        .Q    (ch_enable)
    );

    IFS1P3DX trig_reg (
        .D    (trig_in),
        .SP   (1'b1),
        .SCLK (pin_clk),
        .CD   (1'b0),
        .Q    (trig_sample)
    );

    // Pin time, counted from start
    reg [47:0] pin_count = 48'd0;

    always @(posedge pin_clk)
        if (start)
            pin_count <= 48'd0;
        else
            pin_count <= pin_count + 48'd1;

    // REFERENCE EDGE RECORD
    realtime last_ref_edge = 0.0;

    always @(posedge ref_in)
        last_ref_edge = $realtime;

    // HOST ACCESS
    integer errors = 0;

    // DONE EDGE WATCH
    reg      edge_watch        = 1'b0;
    reg      clear_rose        = 1'b0;
    integer  clear_early_falls = 0;
    integer  enable_falls      = 0;
    realtime done_condition_at = 0.0;

    always @(posedge u_run_control.pin_done_ctl)
        done_condition_at = $realtime;

    always @(posedge enable_clear)
        if (edge_watch)
            clear_rose = 1'b1;

    always @(negedge enable_clear)
        if (edge_watch && !abort_net)
            clear_early_falls = clear_early_falls + 1;

    always @(negedge ch_enable)
        if (edge_watch)
            enable_falls = enable_falls + 1;

    // CONTROL COPIES
    // Run control gives the expanders, pin groups and timebases their own
    // registers for abort, arm and start. Each copy must equal the signal it
    // stands for on every cycle, which this compares at every edge. The counts
    // show that the copies were seen high.
    integer copy_errors     = 0;
    integer core_abort_high = 0;
    integer core_arm_high   = 0;
    integer pin_abort_high  = 0;
    integer pin_arm_high    = 0;
    integer start_high      = 0;

    // The group flush registers stand for the top level's tree flush (abort,
    // arm and the three cycles after arm) one core_clk edge late.
    reg     [2:0] arm_trail_expected  = 3'd0;
    reg           group_flush_expected = 1'b1;
    integer       group_flush_arm     = 0;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            arm_trail_expected   <= 3'd0;
            group_flush_expected <= 1'b1;
        end else begin
            arm_trail_expected   <= {arm_trail_expected[1:0], core_arm};
            group_flush_expected <= core_abort | core_arm | |arm_trail_expected;
        end

    always @(posedge core_clk) begin
        if (core_flush_group !== {4{group_flush_expected}})
            copy_errors = copy_errors + 1;
        if (core_flush_group[0] && !core_abort && !core_rst)
            group_flush_arm = group_flush_arm + 1;
    end

    always @(posedge core_clk) begin
        if (core_abort_exp !== {12{core_abort}})
            copy_errors = copy_errors + 1;
        if (core_arm_exp !== {12{core_arm}} || core_arm_group !== {4{core_arm}})
            copy_errors = copy_errors + 1;
        if (core_abort)
            core_abort_high = core_abort_high + 1;
        if (core_arm)
            core_arm_high = core_arm_high + 1;
    end

    // The host units' sram_clk reset copies each stand for sram_rst two
    // sram_clk edges late, starting asserted.
    reg [1:0] sram_host_expected = 2'b11;
    integer   sram_host_high     = 0;
    integer   sram_host_low      = 0;

    always @(posedge sram_clk) begin
        if (sram_host_rst_copies !== {7{sram_host_expected[1]}})
            copy_errors = copy_errors + 1;
        if (sram_host_expected[1])
            sram_host_high = sram_host_high + 1;
        else
            sram_host_low = sram_host_low + 1;
        sram_host_expected <= {sram_host_expected[0], sram_rst};
    end

    always @(posedge pin_clk) begin
        if (pin_abort_group !== {4{pin_abort}} || pin_abort_side !== {2{pin_abort}})
            copy_errors = copy_errors + 1;
        if (pin_arm_group !== {4{pin_arm}} || pin_arm_side !== {2{pin_arm}})
            copy_errors = copy_errors + 1;
        if (start_side !== {2{start}})
            copy_errors = copy_errors + 1;
        if (pin_abort)
            pin_abort_high = pin_abort_high + 1;
        if (pin_arm)
            pin_arm_high = pin_arm_high + 1;
        if (start)
            start_high = start_high + 1;
    end
    reg [35:0]  read_data;
    reg [2:0]   read_status;
    integer     run_busy_checks = 0;

    // The command is a one-cycle pulse sent only while cmd_ready is high, as
    // the host engine sends it. rsp_valid rises a fixed number of edges after
    // cmd_valid for the SRAM space (pattern memory always ready, read data one
    // cycle after the request) and for a bad space, with cmd_ready rising at
    // the same edge as rsp_valid.
    integer     sram_edges = 0;
    realtime    register_request_time = 0.0;
    realtime    ctl_release_time = 0.0;

    always @(posedge reg_req)
        register_request_time = $realtime;
    integer     pulse_edge;
    integer     command_latency;
    reg         ready_dropped;

    // counted on the falling edge, away from the task's own rising edges
    always @(negedge sram_clk)
        sram_edges = sram_edges + 1;

    task host_command;
        input         write;
        input  [1:0]  space;
        input  [20:0] addr;
        input  [35:0] wdata;
        begin
            @(posedge sram_clk);
            while (!cmd_ready)
                @(posedge sram_clk);
            #0.5;
            cmd_write = write;
            cmd_space = space;
            cmd_addr  = addr;
            cmd_wdata = wdata;
            cmd_valid = 1'b1;
            @(posedge sram_clk);
            pulse_edge = sram_edges;
            #0.5;
            cmd_valid = 1'b0;
            cmd_write = ~write;
            cmd_space = ~space;
            cmd_addr  = ~addr;
            cmd_wdata = ~wdata;
            ready_dropped = 1'b0;
            @(posedge sram_clk);
            while (!rsp_valid) begin
                if (!cmd_ready)
                    ready_dropped = 1'b1;
                @(posedge sram_clk);
            end
            command_latency = sram_edges - pulse_edge;
            check(ready_dropped, "cmd_ready low while the command is in progress");
            check(cmd_ready, "cmd_ready high with the response");
            if (space == 2'd1 && write)
                check(command_latency == 4, "SRAM write answered four edges after the pulse");
            else if (space == 2'd1)
                check(command_latency == 5, "SRAM read answered five edges after the pulse");
            else if (space != 2'd0)
                check(command_latency == 3, "bad space answered three edges after the pulse");
            read_data   = rsp_data;
            read_status = rsp_status;

            // The host engine's view of the run: already high when an arm is
            // answered OK, already low when a STATUS read shows the run ended
            if (space == 2'd0 && addr == 21'h004 && write && wdata[1:0] == 2'b01 && rsp_status == 3'd0) begin
                check(run_busy, "run_busy high when an arm is answered");
                run_busy_checks = run_busy_checks + 1;
            end
            if (space == 2'd0 && addr == 21'h008 && !write && rsp_status == 3'd0 &&
                    (rsp_data[2:0] == 3'd0 || rsp_data[2:0] == 3'd4 || rsp_data[2:0] == 3'd5)) begin
                check(!run_busy, "run_busy low when STATUS shows the run ended");
                run_busy_checks = run_busy_checks + 1;
            end
        end
    endtask

    task write_register;
        input [11:0] addr;
        input [31:0] data;
        host_command(1'b1, 2'd0, {9'd0, addr}, {4'd0, data});
    endtask

    task read_register;
        input [11:0] addr;
        host_command(1'b0, 2'd0, {9'd0, addr}, 36'd0);
    endtask

    task expect_read;
        input [11:0]  addr;
        input [31:0]  mask;
        input [31:0]  value;
        input [8*64-1:0] what;
        begin
            read_register(addr);
            if (read_status != 3'd0 || (read_data[31:0] & mask) != value) begin
                $display("FAIL %0s: register %h read %h status %0d, expected %h under mask %h",
                         what, addr, read_data[31:0], read_status, value, mask);
                errors = errors + 1;
            end
        end
    endtask

    task expect_state;
        input [2:0]   state;
        input [8*64-1:0] what;
        expect_read(12'h008, 32'h7, {29'd0, state}, what);
    endtask

    task wait_state;
        input [2:0] state;
        integer     tries;
        begin
            tries = 0;
            read_register(12'h008);
            while (read_data[2:0] != state && tries < 200) begin
                read_register(12'h008);
                tries = tries + 1;
            end
        end
    endtask

    task check;
        input         condition;
        input [8*64-1:0] what;
        if (!condition) begin
            $display("FAIL %0s", what);
            errors = errors + 1;
        end
    endtask

    // Arm, wait for ready, and fire the trigger at an offset from a reference edge
    realtime trigger_edge;
    realtime enable_rise;

    task run_to_start;
        input real offset;
        begin
            exp_quiet = 12'hFFF;
            exp_done  = 12'h000;
            write_register(12'h004, 32'h1);
            wait_state(3'd2);
            check(read_data[2:0] == 3'd2, "ready after arm");
            if (read_data[2:0] != 3'd2) $display("status %h at %0t", read_data[31:0], $time);
            @(posedge ref_in);
            if (offset < 0.0)
                #(40.0 + offset);
            else begin
                @(posedge ref_in);
                #(offset);
            end
            trig_in = 1'b1;
            trigger_edge = (offset < 0.0) ? last_ref_edge + 40.0 : last_ref_edge;
            @(posedge ch_enable or posedge abort_net);
            enable_rise = $realtime;
            trig_in = 1'b0;
        end
    endtask

    // CORE RESET AT THE DONE EDGE
    // The last done flag is given 3 ns after a ctl_clk edge, so the done
    // condition (pin_done_ctl) rises a fixed time later, which a run without a
    // reset measures. The core reset then begins at an offset from that rise.
    // The soft reset is forced onto the CONTROL bit 8 pulse at clock_reset, so
    // that it can begin anywhere in a ctl_clk cycle and not only at an edge.
    localparam NO_RESET     = 0;
    localparam SOFT_RESET   = 1;
    localparam PLL_B_UNLOCK = 2;

    realtime    done_latency  = 0.0;
    realtime    flag_given_at;
    integer     timed_runs    = 0;
    integer     timing_misses = 0;
    integer     cleared_runs [0:2];
    integer     done_runs    [0:2];
    reg  [2:0]  end_state;
    reg  [6:0]  end_cause;
    reg  [95:0] source_name;

    task done_edge_run;
        input integer source;
        input real    offset;
        begin
            case (source)
                SOFT_RESET:   source_name = "soft reset";
                PLL_B_UNLOCK: source_name = "PLL B unlock";
                default:      source_name = "no reset";
            endcase

            run_to_start(4.0);
            exp_done      = 12'hFFF;
            group_drained = 4'hF;
            repeat (20) @(posedge ctl_clk);
            #3.0;

            clear_rose        = 1'b0;
            clear_early_falls = 0;
            enable_falls      = 0;
            done_condition_at = 0.0;
            edge_watch        = 1'b1;
            flag_given_at     = $realtime + 120.0;
            fork
                begin
                    #120.0;
                    fail_published = 1'b1;
                end
                if (source != NO_RESET) begin
                    #(120.0 + done_latency + offset);
                    if (source == SOFT_RESET) begin
                        force u_clock_reset.soft_reset = 5'b00001;
                        #20.0;
                        release u_clock_reset.soft_reset;
                    end else begin
                        force u_clock_reset.pll_b.LOCK = 1'b0;
                        #100.0;
                        release u_clock_reset.pll_b.LOCK;
                    end
                end
            join

            #300.0;
            wait (!core_reset_begun && !core_rst && lock_b && domain_reset_seen == 3'd0);
            #400.0;
            edge_watch = 1'b0;

            if (source == NO_RESET)
                done_latency = done_condition_at - flag_given_at;
            else if (done_condition_at > 0.0) begin
                timed_runs = timed_runs + 1;
                if (done_condition_at - flag_given_at - done_latency > 0.1 ||
                    done_condition_at - flag_given_at - done_latency < -0.1)
                    timing_misses = timing_misses + 1;
            end

            read_register(12'h008);
            end_state = read_data[2:0];
            read_register(12'h00C);
            end_cause = read_data[6:0];

            if (clear_early_falls != 0) begin
                $display("FAIL %0s %0.1f ns from the done condition: enable clear let go with the abort net low",
                         source_name, offset);
                errors = errors + 1;
            end

            if (clear_rose) begin
                cleared_runs[source] = cleared_runs[source] + 1;
                if (end_state != 3'd5 || !end_cause[5]) begin
                    $display("FAIL %0s %0.1f ns from the done condition: enable clear rose, run ended in state %0d with ABORT_CAUSE %h",
                             source_name, offset, end_state, end_cause);
                    errors = errors + 1;
                end
            end else begin
                done_runs[source] = done_runs[source] + 1;
                if (end_state != 3'd4 || enable_falls != 0 || !ch_enable) begin
                    $display("FAIL %0s %0.1f ns from the done condition: no clear, run ended in state %0d, drive enable %0s",
                             source_name, offset, end_state, (enable_falls != 0 || !ch_enable) ? "fell" : "held");
                    errors = errors + 1;
                end
            end

            fail_published = 1'b0;
            group_drained  = 4'h0;
            exp_done       = 12'h000;
        end
    endtask

    real offsets [0:5];
    integer sweep;
    realtime release_at;
    realtime done_at;
    realtime lost_at;

    initial begin
        offsets[0] = -23.5;
        offsets[1] = -12.0;
        offsets[2] = -0.5;
        offsets[3] = 0.5;
        offsets[4] = 8.0;
        offsets[5] = 15.5;

        // POWER-UP
        wait (!ctl_por_rst && !sram_rst);
        wait (ref_good && lock_a && lock_b && lock_c);
        #200.0;
        check(!pin_rst && !core_rst, "pin and core out of reset with a reference");
        expect_read(12'h000, 32'hFFFFFFFF, 32'h504D5301, "ID");
        expect_read(12'h008, 32'h7F, 32'h78, "idle, reference good, PLLs locked");
        expect_read(12'h010, 32'hFFFFFFFF, 32'd24, "START_LATENCY");

        // CONFIGURATION AND COUNTERS
        write_register(12'h04C, 32'h001234);
        check(read_status == 3'd0, "START_ADDR write accepted");
        expect_read(12'h04C, 32'hFFFFFFFF, 32'h001234, "START_ADDR[3] read back");
        check(start_addr[21*3 +: 21] == 21'h1234, "START_ADDR[3] reaches the core side");
        write_register(12'h0A0, 32'h1B);
        expect_read(12'h0A0, 32'hFFFFFFFF, 32'h1B, "PRIORITY[8] read back");
        expect_read(12'h114, 32'hFFFFFFFF, 32'h0105, "CONFLICTS[5] by handshake");
        expect_read(12'h19C, 32'hFFFFFFFF, 32'h0207, "FAIL_COUNT[7] by handshake");
        prefetch_parity = 32'd77;
        fail_held       = 10'd3;
        fail_dropped    = 32'd9;
        expect_read(12'h01C, 32'hFFFFFFFF, 32'd77, "PREFETCH_PARITY");
        expect_read(12'h020, 32'hFFFFFFFF, 32'h3, "FAIL_STATUS");
        expect_read(12'h024, 32'hFFFFFFFF, 32'd9, "FAIL_DROPPED");
        read_register(12'h070);
        check(read_status == 3'd3, "unmapped register refused as bad");

        // values above the field
        write_register(12'h04C, 32'h00201234);
        check(read_status == 3'd4, "START_ADDR bit 21 refused as a bad value");
        write_register(12'h04C, 32'h80000000);
        check(read_status == 3'd4, "START_ADDR bit 31 refused as a bad value");
        write_register(12'h0A0, 32'h20);
        check(read_status == 3'd4, "PRIORITY bit 5 refused as a bad value");
        expect_read(12'h04C, 32'hFFFFFFFF, 32'h001234, "bad value left START_ADDR");
        expect_read(12'h0A0, 32'hFFFFFFFF, 32'h1B, "bad value left PRIORITY");
        expect_read(12'h008, 32'h100, 32'h000, "bad value left the refused flag clear");
        write_register(12'h0A0, 32'h1F);
        check(read_status == 3'd0, "PRIORITY of five bits accepted");
        write_register(12'h0A0, 32'h1B);
        write_register(12'h05C, 32'h1FFFFF);
        check(read_status == 3'd0 && start_addr[21*7 +: 21] == 21'h1FFFFF, "START_ADDR of 21 bits accepted");
        write_register(12'h05C, 32'h0);
        write_register(12'h070, 32'h00200000);
        check(read_status == 3'd3, "address checked ahead of the value");

        // SRAM SPACE AND UNUSED SPACES
        host_command(1'b1, 2'd1, 21'd5, 36'h9_8765_4321);
        check(read_status == 3'd0, "SRAM write");
        host_command(1'b0, 2'd1, 21'd5, 36'd0);
        check(read_status == 3'd0 && read_data[35:0] == 36'h9_8765_4321, "SRAM read back");
        host_command(1'b0, 2'd2, 21'd0, 36'd0);
        check(read_status == 3'd3, "command space 2 refused as bad");
        host_command(1'b1, 2'd3, 21'd0, 36'd0);
        check(read_status == 3'd3, "command space 3 refused as bad");

        // REGISTER COMMAND DURING A CTL_CLK RESET
        // Only host_port sees the reset, as its synchronized ctl_down, so that
        // nothing but its own wait can hold the request back.
        force u_host_port.ctl_down = 1'b1;
        repeat (8) @(posedge sram_clk);
        fork
            host_command(1'b0, 2'd0, 21'h000, 36'd0);
            begin
                repeat (40) @(posedge sram_clk);
                ctl_release_time = $realtime;
                release u_host_port.ctl_down;
            end
        join
        check(register_request_time > ctl_release_time, "register command held in host_port while ctl_clk is in reset");
        check(read_status == 3'd0, "register command answered after the ctl_clk reset");

        // TRIGGER BEFORE READY
        exp_quiet = 12'h000;
        write_register(12'h004, 32'h1);
        wait_state(3'd1);
        write_register(12'h04C, 32'h000777);
        check(read_status == 3'd1, "configuration write refused while armed");
        write_register(12'h0A0, 32'h40);
        check(read_status == 3'd4, "value checked ahead of the run state");
        expect_read(12'h04C, 32'hFFFFFFFF, 32'h001234, "refused write left START_ADDR");
        write_register(12'h004, 32'h1);
        check(read_status == 3'd1, "arm refused while armed");
        @(posedge ref_in);
        #5.0;
        trig_in = 1'b1;
        #200.0;
        trig_in = 1'b0;
        expect_read(12'h008, 32'h187, 32'h181, "armed, trigger before ready flagged, write refused");
        expect_read(12'h008, 32'h100, 32'h000, "refused flag cleared by reading");
        exp_quiet = 12'hFFF;
        wait_state(3'd2);
        check(read_data[2:0] == 3'd2 && !start, "ready, no start from the early trigger");
        write_register(12'h004, 32'h2);
        expect_read(12'h00C, 32'h7F, 32'h01, "host abort");
        expect_state(3'd5, "aborted after host abort");

        // START LATENCY OVER THE TRIGGER WINDOW
        for (sweep = 0; sweep < 6; sweep = sweep + 1) begin
            run_to_start(offsets[sweep]);
            if (enable_rise - trigger_edge < 207.9 || enable_rise - trigger_edge > 208.1) begin
                $display("FAIL trigger at %0.1f ns: first edge %0.3f ns after the reference edge, expected 208",
                         offsets[sweep], enable_rise - trigger_edge);
                errors = errors + 1;
            end
            expect_state(3'd3, "running after the trigger");
            write_register(12'h004, 32'h2);
            check(ch_enable == 1'b0, "abort released the drive enable");
        end

        // DONE
        // Done needs the core side finished, every group drained and the
        // fail records published. Each is withheld in turn, and the last
        // one released must end the run within the bound.
        run_to_start(4.0);
        group_drained  = 4'hF;
        fail_published = 1'b1;
        #2000.0;
        expect_state(3'd3, "still running while the expanders are busy");
        exp_done = 12'hFFF;
        group_drained = 4'hB;
        #3000.0;
        expect_state(3'd3, "still running while group 2 holds an entry");
        group_drained  = 4'hF;
        fail_published = 1'b0;
        #3000.0;
        expect_state(3'd3, "still running while a fail record is unpublished");
        @(posedge pin_clk);
        #1.0;
        fail_published = 1'b1;
        release_at = $realtime;
        wait (run_state == 3'd4 || abort_net);
        done_at = $realtime;
        check(run_state == 3'd4 && !abort_net, "done once the last flag is given");
        check(done_at - release_at < 100.0, "done within 100 ns of the last drained flag");
        $display("done %0.1f ns after the last drained flag", done_at - release_at);
        wait (!pin_running);
        check($realtime - release_at < 200.0, "pin_running low within 200 ns of the last drained flag");
        group_drained  = 4'h0;
        fail_published = 1'b0;

        // PROGRAM ERROR
        run_to_start(4.0);
        exp_error_addr[21*3 +: 21] = 21'h0ABCD;
        exp_program_error[3] = 1'b1;
        wait_state(3'd5);
        expect_read(12'h00C, 32'h7F, 32'h10, "program error cause");
        expect_read(12'h014, 32'hFFFFFFFF, 32'h0300ABCD, "ERROR_INFO");
        exp_program_error[3] = 1'b0;

        // LATE EVENT
        run_to_start(4.0);
        group_late_pin[5*2 +: 5] = 5'd19;
        late[2] = 1'b1;
        wait_state(3'd5);
        expect_read(12'h00C, 32'h7F, 32'h04, "late event cause");
        expect_read(12'h018, 32'h1F, 32'd19, "LATE_PIN");
        late[2] = 1'b0;

        // PIN DOMAIN RESET DURING A RUN
        run_to_start(4.0);
        write_register(12'h004, 32'h200);
        wait (!pin_rst);
        check(abort_net, "abort net up before the pin domain leaves reset");
        wait_state(3'd5);
        expect_read(12'h00C, 32'h7F, 32'h20, "domain reset cause");

        // CTL DOMAIN RESET DURING A RUN
        run_to_start(4.0);
        write_register(12'h004, 32'h800);
        wait_state(3'd5);
        expect_read(12'h00C, 32'h7F, 32'h20, "ctl reset cause");
        expect_read(12'h04C, 32'hFFFFFFFF, 32'h0, "ctl reset returned START_ADDR to default");

        // CORE RESET AT THE DONE EDGE
        // Every offset keeps 0.7 ns from a ctl_clk edge, outside the aperture
        // of the flop that takes the reset's flag at the done edge.
        for (sweep = 0; sweep < 3; sweep = sweep + 1) begin
            cleared_runs[sweep] = 0;
            done_runs[sweep]    = 0;
        end
        done_edge_run(NO_RESET, 0.0);
        check(done_runs[NO_RESET] == 1 && done_latency > 0.0, "done condition timed in a run without a reset");
        $display("done condition %0.1f ns after the last done flag", done_latency);
        for (sweep = 0; sweep <= 80; sweep = sweep + 1)
            done_edge_run(SOFT_RESET, -99.3 + 2.0 * sweep);
        for (sweep = 0; sweep < 10; sweep = sweep + 1)
            done_edge_run(PLL_B_UNLOCK, -69.3 + 12.0 * sweep);
        $display("done edge sweep, soft reset: %0d runs cleared and aborted, %0d done and left driving",
                 cleared_runs[SOFT_RESET], done_runs[SOFT_RESET]);
        $display("done edge sweep, PLL B unlock: %0d runs cleared and aborted, %0d done and left driving",
                 cleared_runs[PLL_B_UNLOCK], done_runs[PLL_B_UNLOCK]);
        check(timed_runs > 0 && timing_misses == 0, "done condition rose at its measured time in every swept run");
        check(cleared_runs[SOFT_RESET] > 0 && done_runs[SOFT_RESET] > 0, "both outcomes seen in the soft reset sweep");
        check(cleared_runs[PLL_B_UNLOCK] > 0 && done_runs[PLL_B_UNLOCK] > 0, "both outcomes seen in the PLL B unlock sweep");

        // REFERENCE LOSS
        run_to_start(4.0);
        @(posedge ref_in);
        lost_at = $realtime;
        ref_on = 1'b0;
        @(negedge ch_enable);
        $display("drive enable released %0.1f ns after the last reference edge", $realtime - lost_at);
        check($realtime - lost_at < 1000.0, "drive enable released within 1 us");
        wait (pin_rst && core_rst);
        expect_read(12'h00C, 32'h02, 32'h02, "reference lost cause");
        expect_state(3'd5, "aborted after reference loss");
        expect_read(12'h19C, 32'hFFFFFFFF, 32'h0207, "FAIL_COUNT readable without pin_clk");
        expect_read(12'h008, 32'h100, 32'h000, "refused flag clear before the arm");
        write_register(12'h004, 32'h1);
        check(read_status == 3'd2, "arm refused without a reference");
        expect_read(12'h008, 32'h107, 32'h105, "no-reference refusal set the refused flag, still aborted");

        // REFERENCE RETURN
        ref_on = 1'b1;
        wait (ref_good && lock_a && lock_b && lock_c);
        #200.0;
        run_to_start(-6.0);
        check(enable_rise - trigger_edge > 207.9 && enable_rise - trigger_edge < 208.1,
              "fixed latency after the reference returns");
        write_register(12'h004, 32'h2);

        // REFERENCE LOSS WITH THE PLLS STILL LOCKED
        // The locks are held so that only the toggle watch can see the loss
        run_to_start(4.0);
        force u_clock_reset.pll_a.LOCK = 1'b1;
        force u_clock_reset.pll_b.LOCK = 1'b1;
        @(posedge ref_in);
        lost_at = $realtime;
        ref_on = 1'b0;
        @(negedge ch_enable);
        $display("drive enable released %0.1f ns after the last reference edge, toggle watch alone", $realtime - lost_at);
        check($realtime - lost_at < 1000.0, "drive enable released within 1 us by the toggle watch");
        wait (pin_rst && core_rst);
        expect_read(12'h00C, 32'h7F, 32'h02, "reference lost is the only cause");
        release u_clock_reset.pll_a.LOCK;
        release u_clock_reset.pll_b.LOCK;
        ref_on = 1'b1;
        wait (ref_good && lock_a && lock_b && lock_c);
        #200.0;
        run_to_start(12.0);
        check(enable_rise - trigger_edge > 207.9 && enable_rise - trigger_edge < 208.1,
              "fixed latency after the second reference return");

        check(run_busy_checks >= 6, "run_busy checked at arms and ends of runs");
        $display("run_busy checked at %0d responses", run_busy_checks);
        $display("control copies: %0d mismatches; core abort high %0d cycles, core arm %0d, pin abort %0d, pin arm %0d, start %0d",
                 copy_errors, core_abort_high, core_arm_high, pin_abort_high, pin_arm_high, start_high);
        $display("group flush copies high without abort: %0d core cycles", group_flush_arm);
        $display("host reset copies: sram_clk cycles asserted %0d, released %0d", sram_host_high, sram_host_low);
        check(copy_errors == 0, "control copies equal their signals on every cycle");
        check(sram_host_high > 0 && sram_host_low > 0, "host reset copies seen asserted and released");
        check(core_abort_high > 0 && pin_abort_high > 0 && pin_arm_high > 0 && start_high > 0,
              "every copied control was seen high");
        check(group_flush_arm >= 4, "group flush seen after an arm without abort");

        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #2_000_000;
        $display("FAIL time-out");
        $finish;
    end

endmodule
