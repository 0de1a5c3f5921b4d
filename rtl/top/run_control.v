// Run state, arm distribution, ready detection, start trigger and the abort net.
module run_control #(
    parameter PIN_PATH_LATENCY = 4,          // pin_clk cycles from start to the output register D inputs
    parameter START_LATENCY    = 24
) (
    // CTL DOMAIN
    input  wire              ctl_clk,
    input  wire              ctl_por_rst,
    input  wire              ctl_rst,        // observed as an event, the state survives it
    input  wire              arm_cmd,
    input  wire              abort_cmd,
    input  wire              ref_good,
    input  wire              lock_a,
    input  wire              lock_b,
    input  wire              lock_c,
    input  wire [2:0]        domain_reset_seen,
    input  wire              core_reset_begun, // core_seen, set by the reset's source
    output reg  [2:0]        run_state,
    output reg  [6:0]        abort_cause,
    output reg               abort_net,
    output reg               run_open,       // set at arm, cleared at done
    output wire              arm_allowed,
    output wire [2:0]        lock_status,
    output wire              trig_early_seen,

    // CORE DOMAIN
    input  wire              core_clk,
    input  wire              core_rst,
    input  wire [11:0]       exp_quiet,
    input  wire [11:0]       exp_done,
    input  wire [11:0]       exp_program_error,
    input  wire [11:0]       exp_parity_error,
    input  wire [12*21-1:0]  exp_error_addr,
    input  wire [3:0]        tree_active,
    input  wire [3:0]        group_active,
    output reg               core_arm,
    output wire              core_abort,
    output wire [11:0]       core_abort_exp,   // copies of core_abort, one beside each expander
    output wire [11:0]       core_arm_exp,     // copies of core_arm, one per expander
    output wire [3:0]        core_arm_group,   // copies of core_arm, one per pin group
    output wire [3:0]        core_flush_group, // registered group flush, one per pin group
    output reg  [31:0]       error_info,

    // PIN DOMAIN
    input  wire              pin_clk,
    input  wire              pin_rst,
    input  wire [2:0]        ref_phase,
    input  wire              phase_good,
    input  wire              trig_sample,    // trigger input I/O register
    input  wire [3:0]        late,
    input  wire [4*5-1:0]    group_late_pin,
    input  wire [3:0]        group_drained,
    input  wire              fail_published,
    output reg               pin_arm,
    output wire              pin_abort,
    output wire              start,
    output wire [3:0]        pin_arm_group,    // copies of pin_arm, one per pin group
    output wire [3:0]        pin_abort_group,  // copies of pin_abort, one per pin group
    output wire [1:0]        pin_arm_side,     // copies for the left and right timebases
    output wire [1:0]        pin_abort_side,
    output wire [1:0]        start_side,
    output reg               pin_running,
    output reg               pin_ready,
    output reg  [4:0]        late_pin,

    // SRAM DOMAIN
    input  wire              sram_clk,
    input  wire              sram_rst,
    output reg               sram_arm,
    output wire              sram_abort
);

    localparam IDLE    = 3'd0;
    localparam ARMED   = 3'd1;
    localparam READY   = 3'd2;
    localparam RUNNING = 3'd3;
    localparam DONE    = 3'd4;
    localparam ABORTED = 3'd5;

    // The accepted trigger sample is taken at edge k and reaches the first
    // fabric register at k + 1. The output register takes pattern time 0 at
    // the edge after the pin path has had start for PIN_PATH_LATENCY cycles.
    localparam START_DELAY = START_LATENCY - 2 - PIN_PATH_LATENCY;

    generate
        if (START_DELAY < 0) begin : latency_check
            pin_path_latency_exceeds_start_latency latency_error ();
        end
    endgenerate

    reg run_active;

    // CORE SIDE
    wire core_run_sync;
    reg  core_run_q;
    reg  core_live;
    reg  [6:0] idle_count;
    reg  core_ready;
    reg  core_finished;
    reg  core_program;
    reg  core_parity;
    reg  error_held;

    sync_bits #(.WIDTH(1)) core_sync (
        .clk      (core_clk),
        .rst      (core_rst),
        .async_in (run_active),
        .sync_out (core_run_sync)
    );

    // The expanders take the abort into their run enable, which sits at the
    // head of their longest paths, and they are spread over the whole die. Each
    // gets its own second synchronizer stage, equal to core_abort on every
    // cycle.
    sync_fanout #(.COPIES(13)) core_abort_sync (
        .clk      (core_clk),
        .rst      (core_rst),
        .async_in (abort_net),
        .sync_out ({core_abort_exp, core_abort})
    );

    // The expanders, trees and groups are spread over the die, so their flags
    // enter through one register before any logic. Done, ready and an error
    // abort each come one cycle later for it.
    reg [11:0]      quiet_seen;
    reg [11:0]      done_seen;
    reg [11:0]      program_seen;
    reg [11:0]      parity_seen;
    reg [12*21-1:0] error_addr_seen;
    reg [3:0]       tree_seen;
    reg [3:0]       group_seen;
    reg             arm_last;             // the seen flags still hold the last run's

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            quiet_seen      <= 12'd0;
            done_seen       <= 12'd0;
            program_seen    <= 12'd0;
            parity_seen     <= 12'd0;
            error_addr_seen <= {12*21{1'b0}};
            tree_seen       <= 4'd0;
            group_seen      <= 4'd0;
            arm_last        <= 1'b0;
        end else begin
            arm_last        <= core_arm;
            quiet_seen      <= exp_quiet;
            done_seen       <= exp_done;
            program_seen    <= exp_program_error;
            parity_seen     <= exp_parity_error;
            error_addr_seen <= exp_error_addr;
            tree_seen       <= tree_active;
            group_seen      <= group_active;
        end

    // The expanders and the pin groups clear on arm across the whole die, so
    // each takes its own copy of core_arm, equal to it on every cycle.
    reg_copies #(.COPIES(16)) core_arm_copies (
        .clk (core_clk),
        .rst (core_rst),
        .d   (core_run_sync & ~core_run_q),
        .q   ({core_arm_group, core_arm_exp})
    );

    // GROUP FLUSH
    // The pin groups sit at the die edges and take their flush into the
    // enables of every holding register, so each gets a register of its own
    // with the whole decision in front of it. It follows the top level's
    // tree flush (abort, arm and three cycles after arm) by one cycle, the
    // same cycle as the trees' own flush registers.
    reg [2:0] flush_trail;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            flush_trail <= 3'd0;
        else
            flush_trail <= {flush_trail[1:0], core_arm};

    reg_copies #(.COPIES(4), .RESET_VALUE(1'b1)) core_flush_copies (
        .clk (core_clk),
        .rst (core_rst),
        .d   (core_abort | core_arm | |flush_trail),
        .q   (core_flush_group)
    );

    wire core_moving = |tree_seen | |group_seen | ~&quiet_seen | arm_last;
    wire idle_full   = (idle_count == 7'd64);

    // Lowest-numbered expander with an error, its address picked by a one-hot
    // AND-OR
    wire [11:0] error_any = (program_seen | parity_seen) & {12{~arm_last}};
    wire [11:0] error_first;
    wire [20:0] error_addr;
    reg  [3:0]  error_index;
    integer     index;

    genvar entry;
    generate
        for (entry = 0; entry < 12; entry = entry + 1) begin : first
            if (entry == 0) begin : lowest
                assign error_first[entry] = error_any[entry];
            end else begin : above
                assign error_first[entry] = error_any[entry] & ~|error_any[entry-1:0];
            end
        end
    endgenerate

    pair_select #(.WIDTH(21), .ENTRIES(12)) error_select (
        .data (error_addr_seen),
        .hit  (error_first),
        .out  (error_addr)
    );

    always @(*) begin
        error_index = 4'd0;
        for (index = 11; index >= 0; index = index - 1)
            if (error_any[index])
                error_index = index[3:0];
    end

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            core_run_q    <= 1'b0;
            core_arm      <= 1'b0;
            core_live     <= 1'b0;
            idle_count    <= 7'd0;
            core_ready    <= 1'b0;
            core_finished <= 1'b0;
            core_program  <= 1'b0;
            core_parity   <= 1'b0;
            error_held    <= 1'b0;
            error_info    <= 32'd0;
        end else begin
            core_run_q <= core_run_sync;
            core_arm   <= core_run_sync & ~core_run_q;
            core_live  <= core_run_sync & core_run_q & (core_live | core_arm);

            if (!core_live || core_moving)
                idle_count <= 7'd0;
            else if (!idle_full)
                idle_count <= idle_count + 7'd1;

            core_ready    <= core_live & core_run_sync & (core_ready | idle_full);
            core_finished <= core_live & idle_full & (&done_seen);
            core_program  <= core_live & ~arm_last & (|program_seen);
            core_parity   <= core_live & ~arm_last & (|parity_seen);

            if (core_arm) begin
                error_held <= 1'b0;
                error_info <= 32'd0;
            end else if (core_live && !error_held && (|error_any)) begin
                error_held <= 1'b1;
                error_info <= {4'd0, error_index, 3'd0, error_addr};
            end
        end

    // PIN SIDE
    wire pin_run_sync;
    wire pin_ready_sync;
    reg  pin_run_q;
    reg  pin_live;
    reg  trig_last;
    reg  started;
    reg  trig_early;
    reg  late_held;
    reg  [START_DELAY:0] start_chain;
    integer stage;

    wire pin_finished_sync;
    reg  pin_drained;
    reg  pin_done;

    sync_bits #(.WIDTH(3)) pin_sync (
        .clk      (pin_clk),
        .rst      (pin_rst),
        .async_in ({core_finished, core_ready, run_active}),
        .sync_out ({pin_finished_sync, pin_ready_sync, pin_run_sync})
    );

    // The pin groups and the two timebases sit at the die edges. Each takes
    // arm, abort and start from registers of its own, which equal pin_arm,
    // pin_abort and start on every cycle, so no control net crosses the die
    // inside a cycle that also holds logic.
    sync_fanout #(.COPIES(7)) pin_abort_sync (
        .clk      (pin_clk),
        .rst      (pin_rst),
        .async_in (abort_net),
        .sync_out ({pin_abort_side, pin_abort_group, pin_abort})
    );

    reg_copies #(.COPIES(6)) pin_arm_copies (
        .clk (pin_clk),
        .rst (pin_rst),
        .d   (pin_run_sync & ~pin_run_q),
        .q   ({pin_arm_side, pin_arm_group})
    );

    wire accept_slot = phase_good && ref_phase == 3'd2;
    wire trig_rise   = accept_slot & trig_sample & ~trig_last;
    wire trig_valid  = trig_rise & pin_live & ~started & ~pin_abort;
    wire launch      = trig_valid & pin_ready_sync;

    // The groups sit at the die edges, so their flags are registered here
    // before any logic
    reg [3:0]     late_in;
    reg [4*5-1:0] late_pin_in;
    reg [3:0]     drained_in;
    reg           published_in;
    reg [4:0]     first_late_pin;
    integer       lane;

    always @(*) begin
        first_late_pin = 5'd0;
        for (lane = 3; lane >= 0; lane = lane - 1)
            if (late_in[lane])
                first_late_pin = late_pin_in[5*lane +: 5];
    end

    always @(posedge pin_clk or posedge pin_rst)
        if (pin_rst) begin
            pin_run_q   <= 1'b0;
            pin_arm     <= 1'b0;
            pin_live    <= 1'b0;
            trig_last   <= 1'b1;
            started     <= 1'b0;
            trig_early  <= 1'b0;
            late_held   <= 1'b0;
            late_pin    <= 5'd0;
            start_chain <= {(START_DELAY+1){1'b0}};
            pin_running <= 1'b0;
            pin_ready   <= 1'b0;
            late_in      <= 4'd0;
            late_pin_in  <= 20'd0;
            drained_in   <= 4'd0;
            published_in <= 1'b0;
            pin_drained  <= 1'b0;
            pin_done     <= 1'b0;
        end else begin
            late_in      <= late;
            late_pin_in  <= group_late_pin;
            drained_in   <= group_drained;
            published_in <= fail_published;

            pin_run_q <= pin_run_sync;
            pin_arm   <= pin_run_sync & ~pin_run_q;
            pin_live  <= pin_run_sync & pin_run_q & (pin_live | pin_arm);

            if (accept_slot)
                trig_last <= trig_sample;

            if (!pin_live)
                started <= 1'b0;
            else if (launch)
                started <= 1'b1;

            if (pin_arm)
                trig_early <= 1'b0;
            else if (trig_valid && !pin_ready_sync)
                trig_early <= 1'b1;

            start_chain[0] <= launch;
            for (stage = 1; stage <= START_DELAY; stage = stage + 1)
                start_chain[stage] <= start_chain[stage-1];

            if (pin_arm) begin
                late_held <= 1'b0;
                late_pin  <= 5'd0;
            end else if (started && !late_held && |late_in) begin
                late_held <= 1'b1;
                late_pin  <= first_late_pin;
            end

            pin_running <= started & ~pin_abort;
            pin_ready   <= pin_live & pin_ready_sync & ~started & ~pin_abort;

            // DONE
            // The core side has finished for 64 cycles before its flag is
            // seen here, so every group has long since taken its last event
            // and the drained flags cover it.
            pin_drained <= &drained_in & published_in;
            pin_done    <= started & ~pin_abort & pin_finished_sync & pin_drained;
        end

    assign start = start_chain[START_DELAY] & ~pin_abort;

    // The last start stage repeated for each timebase
    wire [1:0] start_last;

    generate
        if (START_DELAY == 0) begin : start_first
            reg_copies #(.COPIES(2)) start_copies (
                .clk (pin_clk),
                .rst (pin_rst),
                .d   (launch),
                .q   (start_last)
            );
        end else begin : start_later
            reg_copies #(.COPIES(2)) start_copies (
                .clk (pin_clk),
                .rst (pin_rst),
                .d   (start_chain[START_DELAY-1]),
                .q   (start_last)
            );
        end
    endgenerate

    assign start_side = start_last & ~pin_abort_side;

    // SRAM SIDE
    wire sram_run_sync;
    reg  sram_run_q;

    sync_bits #(.WIDTH(2)) sram_sync (
        .clk      (sram_clk),
        .rst      (sram_rst),
        .async_in ({abort_net, run_active}),
        .sync_out ({sram_abort, sram_run_sync})
    );

    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            sram_run_q <= 1'b0;
            sram_arm   <= 1'b0;
        end else begin
            sram_run_q <= sram_run_sync;
            sram_arm   <= sram_run_sync & ~sram_run_q;
        end

    // CTL SIDE
    wire [2:0] lock_sync;
    wire       core_echo;
    wire       core_ready_ctl;
    wire       core_program_ctl;
    wire       core_parity_ctl;
    wire       pin_echo;
    wire       started_ctl;
    wire       pin_done_ctl;
    wire       late_ctl;
    wire       sram_echo;
    reg        late_flag;

    always @(posedge pin_clk or posedge pin_rst)
        if (pin_rst)
            late_flag <= 1'b0;
        else
            late_flag <= started & |late_in;

    sync_bits #(.WIDTH(13)) ctl_sync (
        .clk      (ctl_clk),
        .rst      (ctl_por_rst),
        .async_in ({lock_c, lock_b, lock_a,
                    core_run_q, core_ready, core_program, core_parity,
                    pin_run_q, started, pin_done, late_flag, trig_early,
                    sram_run_q}),
        .sync_out ({lock_sync,
                    core_echo, core_ready_ctl, core_program_ctl, core_parity_ctl,
                    pin_echo, started_ctl, pin_done_ctl, late_ctl, trig_early_seen,
                    sram_echo})
    );

    reg       arming;
    reg [2:0] arm_wait;
    reg       ctl_rst_prev;

    wire in_run     = (run_state == ARMED) || (run_state == READY) || (run_state == RUNNING);
    wire done_open  = (run_state == DONE) && run_open;
    wire ctl_reset  = ctl_rst & ~ctl_rst_prev;
    wire any_echo   = core_echo | pin_echo | sram_echo;

    // Domain flags are ignored while arming, as they may still show the last run
    wire [6:0] causes = {~&lock_sync,
                         (|domain_reset_seen) | ctl_reset,
                         ~arming & core_program_ctl,
                         ~arming & core_parity_ctl,
                         ~arming & late_ctl,
                         ~ref_good | ~lock_sync[0],
                         abort_cmd};

    assign arm_allowed = ~in_run & ref_good & (&lock_sync);
    assign lock_status = lock_sync;

    always @(posedge ctl_clk or posedge ctl_por_rst)
        if (ctl_por_rst) begin
            run_state    <= IDLE;
            abort_cause  <= 7'd0;
            abort_net    <= 1'b1;
            run_open     <= 1'b0;
            run_active   <= 1'b0;
            arming       <= 1'b0;
            arm_wait     <= 3'd0;
            ctl_rst_prev <= 1'b1;
        end else begin
            ctl_rst_prev <= ctl_rst;

            if ((in_run || done_open) && |causes) begin
                run_state   <= ABORTED;
                abort_cause <= causes;
                abort_net   <= 1'b1;
                run_active  <= 1'b0;
                arming      <= 1'b0;
            end else if (abort_cmd) begin
                run_state   <= ABORTED;
                abort_cause <= ((run_state == ABORTED) ? abort_cause : 7'd0) | 7'd1;
                abort_net   <= 1'b1;
            end else if (ctl_reset && !in_run) begin
                run_state   <= IDLE;
                abort_cause <= 7'd0;
            end else if (arm_cmd && arm_allowed) begin
                run_state   <= ARMED;
                abort_cause <= 7'd0;
                abort_net   <= 1'b0;
                run_open    <= 1'b1;
                arming      <= 1'b1;
                arm_wait    <= 3'd0;
            end else if (arming) begin
                // Wait for every domain to show the last run ended, then
                // raise run_active well after the abort net fell
                if (any_echo)
                    arm_wait <= 3'd0;
                else if (arm_wait != 3'd7)
                    arm_wait <= arm_wait + 3'd1;
                else begin
                    arming     <= 1'b0;
                    run_active <= 1'b1;
                end
            end else begin
                case (run_state)
                    ARMED:
                        if (started_ctl)
                            run_state <= RUNNING;
                        else if (core_ready_ctl)
                            run_state <= READY;
                    READY:
                        if (started_ctl)
                            run_state <= RUNNING;
                    RUNNING:
                        // A core reset that began before done reaches the
                        // causes two or three cycles later. run_open then
                        // stays set, so its drive enable clear is held until
                        // that abort, never released with the enables still
                        // driven. The flag is read here without a synchronizer,
                        // so only a set within this flop's aperture can end
                        // the clear early.
                        if (pin_done_ctl) begin
                            run_state  <= DONE;
                            run_open   <= core_reset_begun;
                            run_active <= 1'b0;
                        end
                    default: ;
                endcase
            end
        end

endmodule
