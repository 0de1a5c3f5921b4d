// Top level of the 32-channel pattern sequencer.
module pms_top #(
    parameter PIN_PATH_LATENCY = 4,
    parameter CAPTURE_PHASE    = 15          // 3.0 ns, in 0.2 ns steps
) (
    // CHANNELS
    output wire [31:0] ch_drive,
    output wire [31:0] ch_enable,
    input  wire [31:0] ch_comp_high,
    input  wire [31:0] ch_comp_low,

    // BACKPLANE AND BOARD
    input  wire        ref_in,
    input  wire        trig_in,
    input  wire        osc_50m,
    input  wire [3:0]  slot_id,
    output wire [1:0]  trig_out,
    output wire [1:0]  led,

    // PATTERN SRAM
    output wire        sram_clk_out,
    output wire [20:0] sram_addr,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_oe_n,
    output wire        sram_adv_n,
    output wire        sram_cke_n,
    inout  wire [35:0] sram_dq,

    // PHY
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,

    // FLASH
    output wire        flash_cs_n,
    inout  wire [3:0]  flash_dq,
    output wire        programn_out
);

    localparam START_LATENCY = 24;

    // CLOCKS AND RESETS
    wire       pin_clk;
    wire       core_clk;
    wire       sram_clk;
    wire       sram_capture_clk;
    wire       ctl_clk;
    wire       rx_clk;                       // MAC receive
    /* verilator lint_off UNUSEDSIGNAL */
    wire       rx_rst;                       // watched by the testbench
    /* verilator lint_on UNUSEDSIGNAL */
    wire       rx_host_rst;
    wire [6:0] sram_host_rst_copies;         // mac_rx, mac_tx, rgmii_tx, engine, flash, MDIO, fail logger
    wire       pin_rst;
    wire       core_rst;
    /* verilator lint_off SYNCASYNCNET */
    wire       sram_rst;                     // also sampled into sram_host_rst_copies
    /* verilator lint_on SYNCASYNCNET */
    /* verilator lint_off SYNCASYNCNET */
    wire       ctl_rst;                      // also seen as an event by the run controller
    /* verilator lint_on SYNCASYNCNET */
    wire       ctl_por_rst;
    wire       lock_a;
    wire       lock_b;
    wire       lock_c;
    wire [2:0] domain_reset_seen;
    wire       core_reset_begun;
    wire [4:0] soft_reset;
    wire       ref_lost;

    clock_reset #(
        .CAPTURE_PHASE (CAPTURE_PHASE)
    ) u_clock_reset (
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
        .rx_host_rst       (rx_host_rst),
        .domain_reset_seen (domain_reset_seen),
        .core_reset_begun  (core_reset_begun)
    );

    // REFERENCE MONITOR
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

    // EVENT PATH NETS
    wire [11:0]      ring_valid;
    wire [12*36-1:0] ring_word;
    wire [11:0]      ring_pop;
    wire [11:0]      ring_mark;
    wire [11:0]      ring_rewind;
    wire [11:0]      ring_unmark;
    wire [11:0]      ring_redirect;
    wire [12*21-1:0] ring_redirect_addr;
    wire [11:0]      ring_busy;

    wire [12*4-1:0]  ev_valid;
    wire [12*72-1:0] ev_data;
    wire [12*4-1:0]  ev_full;
    wire [12*48-1:0] g_time;
    wire [11:0]      exp_quiet;
    wire [11:0]      exp_done;
    wire [11:0]      exp_program_error;
    wire [11:0]      exp_parity_error;
    wire [12*21-1:0] exp_error_addr;

    wire [3:0]       tree_active;
    wire [3:0]       group_active;
    wire [3:0]       late;
    wire [4*5-1:0]   group_late_pin;
    wire [3:0]       group_drained;
    wire             fail_published;
    wire [32*16-1:0] conflicts;
    wire [31:0]      drive_data;
    wire [31:0]      drive_enable;
    wire [31:0]      strobe_fail;
    wire [31:0]      strobe_high;
    wire [31:0]      strobe_low;
    reg  [31:0]      comp_high;
    reg  [31:0]      comp_low;

    wire [47:0]      pin_time_left;
    wire [47:0]      pin_time_right;
    wire             running_left;
    wire             running_right;
    wire [47:0]      pin_lower;

    // RUN CONTROL
    wire        arm_cmd;
    wire        abort_cmd;
    wire [2:0]  run_state;
    wire [6:0]  abort_cause;
    wire        abort_net;
    wire        run_open;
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

    // start itself is left open: the timebases take start_side, its copies.
    /* verilator lint_off PINCONNECTEMPTY */
    run_control #(
        .PIN_PATH_LATENCY (PIN_PATH_LATENCY),
        .START_LATENCY    (START_LATENCY)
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
        .start             (),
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
    /* verilator lint_on PINCONNECTEMPTY */

    // HOST MAC
    wire [7:0]   rx_data;
    wire         rx_dv;
    wire         rx_er;
    wire         rx_frame_valid;
    wire [10:0]  rx_frame_length;
    wire [10:0]  rx_read_addr;
    wire [7:0]   rx_read_data;
    wire         rx_frame_done;
    wire [159:0] rx_counts;
    wire         tx_write;
    wire [11:0]  tx_write_addr;
    wire [7:0]   tx_write_data;
    wire         tx_start;
    wire [11:0]  tx_start_addr;
    wire [10:0]  tx_length;
    wire         tx_busy;
    wire [7:0]   tx_data;
    wire         tx_en;

    rgmii_rx u_rgmii_rx (
        .rx_clk       (rx_clk),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rx_data      (rx_data),
        .rx_dv        (rx_dv),
        .rx_er        (rx_er)
    );

    mac_rx u_mac_rx (
        .rx_clk          (rx_clk),
        .rx_rst          (rx_host_rst),
        .rx_data         (rx_data),
        .rx_dv           (rx_dv),
        .rx_er           (rx_er),
        .sram_clk        (sram_clk),
        .sram_rst        (sram_host_rst_copies[0]),
        .rx_frame_valid  (rx_frame_valid),
        .rx_frame_length (rx_frame_length),
        .rx_read_addr    (rx_read_addr),
        .rx_read_data    (rx_read_data),
        .rx_frame_done   (rx_frame_done),
        .rx_counts       (rx_counts)
    );

    mac_tx u_mac_tx (
        .sram_clk      (sram_clk),
        .sram_rst      (sram_host_rst_copies[1]),
        .tx_write      (tx_write),
        .tx_write_addr (tx_write_addr),
        .tx_write_data (tx_write_data),
        .tx_start      (tx_start),
        .tx_start_addr (tx_start_addr),
        .tx_length     (tx_length),
        .tx_busy       (tx_busy),
        .tx_data       (tx_data),
        .tx_en         (tx_en)
    );

    rgmii_tx u_rgmii_tx (
        .sram_clk     (sram_clk),
        .sram_rst     (sram_host_rst_copies[2]),
        .tx_data      (tx_data),
        .tx_en        (tx_en),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd)
    );

    // HOST ENGINE
    wire         cmd_valid;
    wire         cmd_write;
    wire [1:0]   cmd_space;
    wire [20:0]  cmd_addr;
    wire [35:0]  cmd_wdata;
    wire         cmd_ready;
    wire         rsp_valid;
    wire [35:0]  rsp_data;
    wire [2:0]   rsp_status;
    wire         run_busy;

    wire         fail_read_request;
    wire         fail_read_rewind;
    wire         fail_read_confirm;
    wire         fail_valid;
    wire [143:0] fail_record;
    wire [31:0]  fail_freed;
    wire [9:0]   fail_held;
    wire         fail_overflow;
    wire [31:0]  fail_dropped;

    wire         flash_op_valid;
    wire [2:0]   flash_op;
    wire [23:0]  flash_op_address;
    wire [10:0]  flash_op_count;
    wire         flash_op_ready;
    wire         flash_write_request;
    wire         flash_write_valid;
    wire [7:0]   flash_write_data;
    wire         flash_read_valid;
    wire [7:0]   flash_read_data;
    wire         flash_op_done;
    wire         flash_op_failed;
    wire         flash_op_busy;
    wire         flash_reboot;

    wire         mdio_start;
    wire         mdio_read;
    wire [4:0]   mdio_phy;
    wire [4:0]   mdio_register;
    wire [15:0]  mdio_write_data;
    wire         phy_reset_request;
    wire         mdio_busy;
    wire [15:0]  mdio_read_data;

    host_engine u_host_engine (
        .sram_clk            (sram_clk),
        .sram_rst            (sram_host_rst_copies[3]),
        .slot_id             (slot_id),
        .rx_frame_valid      (rx_frame_valid),
        .rx_frame_length     (rx_frame_length),
        .rx_read_addr        (rx_read_addr),
        .rx_read_data        (rx_read_data),
        .rx_frame_done       (rx_frame_done),
        .rx_counts           (rx_counts),
        .tx_write            (tx_write),
        .tx_write_addr       (tx_write_addr),
        .tx_write_data       (tx_write_data),
        .tx_start            (tx_start),
        .tx_start_addr       (tx_start_addr),
        .tx_length           (tx_length),
        .tx_busy             (tx_busy),
        .cmd_valid           (cmd_valid),
        .cmd_write           (cmd_write),
        .cmd_space           (cmd_space),
        .cmd_addr            (cmd_addr),
        .cmd_wdata           (cmd_wdata),
        .cmd_ready           (cmd_ready),
        .rsp_valid           (rsp_valid),
        .rsp_data            (rsp_data),
        .rsp_status          (rsp_status),
        .run_busy            (run_busy),
        .fail_read_request   (fail_read_request),
        .fail_read_rewind    (fail_read_rewind),
        .fail_read_confirm   (fail_read_confirm),
        .fail_record_valid   (fail_valid),
        .fail_record         (fail_record),
        .fail_records_freed  (fail_freed),
        .fail_records_held   (fail_held),
        .fail_overflow       (fail_overflow),
        .fail_dropped        (fail_dropped),
        .flash_op_valid      (flash_op_valid),
        .flash_op            (flash_op),
        .flash_op_address    (flash_op_address),
        .flash_op_count      (flash_op_count),
        .flash_op_ready      (flash_op_ready),
        .flash_write_request (flash_write_request),
        .flash_write_valid   (flash_write_valid),
        .flash_write_data    (flash_write_data),
        .flash_read_valid    (flash_read_valid),
        .flash_read_data     (flash_read_data),
        .flash_op_done       (flash_op_done),
        .flash_op_failed     (flash_op_failed),
        .flash_op_busy       (flash_op_busy),
        .flash_reboot        (flash_reboot),
        .mdio_start          (mdio_start),
        .mdio_read           (mdio_read),
        .mdio_phy            (mdio_phy),
        .mdio_register       (mdio_register),
        .mdio_write_data     (mdio_write_data),
        .phy_reset_request   (phy_reset_request),
        .mdio_busy           (mdio_busy),
        .mdio_read_data      (mdio_read_data)
    );

    // FLASH AND PHY MANAGEMENT
    flash_spi u_flash_spi (
        .sram_clk      (sram_clk),
        .sram_rst      (sram_host_rst_copies[4]),
        .op_valid      (flash_op_valid),
        .op            (flash_op),
        .op_address    (flash_op_address),
        .op_count      (flash_op_count),
        .op_ready      (flash_op_ready),
        .write_valid   (flash_write_valid),
        .write_data    (flash_write_data),
        .write_request (flash_write_request),
        .read_valid    (flash_read_valid),
        .read_data     (flash_read_data),
        .op_done       (flash_op_done),
        .op_failed     (flash_op_failed),
        .op_busy       (flash_op_busy),
        .reboot        (flash_reboot),
        .flash_cs_n    (flash_cs_n),
        .flash_dq      (flash_dq),
        .programn_out  (programn_out)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    mdio_master u_mdio_master (
        .sram_clk          (sram_clk),
        .sram_rst          (sram_host_rst_copies[5]),
        .mdio_start        (mdio_start),
        .mdio_read         (mdio_read),
        .mdio_phy          (mdio_phy),
        .mdio_register     (mdio_register),
        .mdio_write_data   (mdio_write_data),
        .phy_reset_request (phy_reset_request),
        .mdio_busy         (mdio_busy),
        .mdio_read_data    (mdio_read_data),
        .phy_in_reset      (),
        .phy_mdc           (phy_mdc),
        .phy_mdio          (phy_mdio),
        .phy_reset_n       (phy_reset_n)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire         reg_req;
    wire         reg_write;
    wire [11:0]  reg_addr;
    wire [31:0]  reg_wdata;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [2:0]   reg_status;
    wire [31:0]  prefetch_parity;
    wire [31:0]  prefetch_parity_hold;
    wire [9:0]   fail_held_hold;
    wire         fail_overflow_hold;
    wire [31:0]  fail_dropped_hold;
    wire         mem_valid;
    wire         mem_write;
    wire [20:0]  mem_addr;
    wire [35:0]  mem_wdata;
    wire         mem_ready;
    wire         mem_rvalid;
    wire [35:0]  mem_rdata;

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
        .mem_ready            (mem_ready),
        .mem_rvalid           (mem_rvalid),
        .mem_rdata            (mem_rdata)
    );

    // REGISTERS
    wire [12*21-1:0] start_addr;
    wire [32*5-1:0]  pin_priority;
    wire [32*16-1:0] fail_count;

    regs #(
        .START_LATENCY (START_LATENCY)
    ) u_regs (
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

    // PATTERN MEMORY
    wire [15:0] prefetch_parity_count;

    assign prefetch_parity = {16'd0, prefetch_parity_count};

    pattern_memory u_pattern_memory (
        .sram_clk           (sram_clk),
        .sram_fwd_clk       (sram_capture_clk),
        .sram_rst           (sram_rst),
        .core_clk           (core_clk),
        .core_rst           (core_rst),
        .host_valid         (mem_valid),
        .host_write         (mem_write),
        .host_addr          (mem_addr),
        .host_wdata         (mem_wdata),
        .host_ready         (mem_ready),
        .host_rdata_valid   (mem_rvalid),
        .host_rdata         (mem_rdata),
        .arm_sram           (sram_arm),
        .abort_sram         (sram_abort),
        .prefetch_parity    (prefetch_parity_count),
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

    // TREE FLUSH
    // The trees stay flushed for three cycles after arm. An expander clears its
    // guarantee at arm, and the tree FIFOs must sample the cleared value before
    // the flush ends, or the last run's watermark would reach the resolvers.
    reg  [2:0]  arm_trail;
    wire        tree_flush = core_abort | core_arm | |arm_trail;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            arm_trail <= 3'd0;
        else
            arm_trail <= {arm_trail[1:0], core_arm};

    // EXPANDERS
    genvar e;
    generate
        for (e = 0; e < 12; e = e + 1) begin : expanders
            expander #(
                .INDEX (e)
            ) u_expander (
                .core_clk           (core_clk),
                .core_rst           (core_rst),
                .arm                (core_arm_exp[e]),
                .start_addr         (start_addr[21*e +: 21]),
                .abort              (core_abort_exp[e]),
                .ring_valid         (ring_valid[e]),
                .ring_word          (ring_word[36*e +: 36]),
                .ring_pop           (ring_pop[e]),
                .ring_mark          (ring_mark[e]),
                .ring_rewind        (ring_rewind[e]),
                .ring_unmark        (ring_unmark[e]),
                .ring_redirect      (ring_redirect[e]),
                .ring_redirect_addr (ring_redirect_addr[21*e +: 21]),
                .ring_busy          (ring_busy[e]),
                .ev_valid           (ev_valid[4*e +: 4]),
                .ev_data            (ev_data[72*e +: 72]),
                .ev_full            (ev_full[4*e +: 4]),
                .g_time             (g_time[48*e +: 48]),
                .pin_lower          (pin_lower),
                .quiet              (exp_quiet[e]),
                .done               (exp_done[e]),
                .program_error      (exp_program_error[e]),
                .parity_error       (exp_parity_error[e]),
                .error_addr         (exp_error_addr[21*e +: 21])
            );
        end
    endgenerate

    // GROUPS
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : groups
            wire [11:0] tree_in_valid;
            wire [11:0] tree_in_full;
            wire        root_valid;
            wire [57:0] root_event;
            wire        root_credit;
            wire [47:0] root_watermark;

            for (e = 0; e < 12; e = e + 1) begin : inputs
                assign tree_in_valid[e] = ev_valid[4*e + g];
                assign ev_full[4*e + g] = tree_in_full[e];
            end

            merge_tree u_merge_tree (
                .core_clk      (core_clk),
                .core_rst      (core_rst),
                .in_valid      (tree_in_valid),
                .in_data       (ev_data),
                .in_guarantee  (g_time),
                .in_full       (tree_in_full),
                .flush         (tree_flush),
                .out_valid     (root_valid),
                .out_event     (root_event),
                .out_credit    (root_credit),
                .out_watermark (root_watermark),
                .active        (tree_active[g])
            );

            /* verilator lint_off PINCONNECTEMPTY */
            pin_group #(
                .GROUP (g)
            ) u_pin_group (
                .core_clk       (core_clk),
                .core_rst       (core_rst),
                .arm            (core_arm_group[g]),
                .flush          (core_flush_group[g]),
                .root_valid     (root_valid),
                .root_event     (root_event),
                .root_credit    (root_credit),
                .root_watermark (root_watermark),
                .pin_priority   (pin_priority[40*g +: 40]),
                .conflicts      (conflicts[128*g +: 128]),
                .active         (group_active[g]),
                .pin_clk        (pin_clk),
                .pin_rst        (pin_rst),
                .pin_arm        (pin_arm_group[g]),
                .pin_abort      (pin_abort_group[g]),
                .pin_time       (g < 2 ? pin_time_left : pin_time_right),
                .running        (g < 2 ? running_left : running_right),
                .drive_data     (drive_data[8*g +: 8]),
                .drive_enable   (drive_enable[8*g +: 8]),
                .comp_high      (comp_high[8*g +: 8]),
                .comp_low       (comp_low[8*g +: 8]),
                .strobe_valid   (),
                .strobe_fail    (strobe_fail[8*g +: 8]),
                .strobe_high    (strobe_high[8*g +: 8]),
                .strobe_low     (strobe_low[8*g +: 8]),
                .late           (late[g]),
                .late_pin       (group_late_pin[5*g +: 5]),
                .drained        (group_drained[g])
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

    // PIN TIME
    /* verilator lint_off PINCONNECTEMPTY */
    pin_timebase u_timebase_left (
        .pin_clk   (pin_clk),
        .pin_rst   (pin_rst),
        .pin_arm   (pin_arm_side[0]),
        .start     (start_side[0]),
        .pin_abort (pin_abort_side[0]),
        .pin_time  (pin_time_left),
        .running   (running_left),
        .core_clk  (core_clk),
        .core_rst  (core_rst),
        .core_arm  (core_arm),
        .pin_lower (pin_lower)
    );

    // The right side's bound equals the left one's, so only the left is used
    pin_timebase u_timebase_right (
        .pin_clk   (pin_clk),
        .pin_rst   (pin_rst),
        .pin_arm   (pin_arm_side[1]),
        .start     (start_side[1]),
        .pin_abort (pin_abort_side[1]),
        .pin_time  (pin_time_right),
        .running   (running_right),
        .core_clk  (core_clk),
        .core_rst  (core_rst),
        .core_arm  (core_arm),
        .pin_lower ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // FAIL LOGGER
    /* verilator lint_off PINCONNECTEMPTY */
    fail_logger u_fail_logger (
        .pin_clk       (pin_clk),
        .pin_rst       (pin_rst),
        .pin_arm       (pin_arm),
        .pin_abort     (pin_abort),
        .pin_time      (pin_time_left),
        .strobe_fail   (strobe_fail),
        .strobe_high   (strobe_high),
        .strobe_low    (strobe_low),
        .fail_count    (fail_count),
        .published     (fail_published),
        .sram_clk      (sram_clk),
        .sram_rst      (sram_host_rst_copies[6]),
        .read_request  (fail_read_request),
        .read_rewind   (fail_read_rewind),
        .read_confirm  (fail_read_confirm),
        .record_valid  (fail_valid),
        .record        (fail_record),
        .records_freed (fail_freed),
        .records_held  (fail_held),
        .overflow      (fail_overflow),
        .dropped       (fail_dropped),
        .counts_final  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // CHANNEL I/O REGISTERS
    // Drive enables are cleared asynchronously so that an abort releases
    // every pin even when pin_clk has stopped. A core_clk reset empties the
    // pin FIFOs at once, before its abort reaches the abort net, so from arm
    // until done the flag set by the reset's source clears them as well.
    // After done that flag is ignored and the channels keep their state.
    // Each channel forms the clear, abort_net | pin_rst | (core_reset_begun
    // & run_open), in a kept LUT of its own, which the placer puts beside
    // the channel's I/O cell, so that the pin_clk reset's release reaches
    // every enable register through one short route from its clock buffer.
    wire [31:0] enable_clear;
    wire [31:0] comp_high_io;
    wire [31:0] comp_low_io;

    genvar ch;
    generate
        for (ch = 0; ch < 32; ch = ch + 1) begin : channels
            // Z = D | C | (B & A): 16'hFFF8
            (* keep *) LUT4 #(
                .INIT (16'hFFF8)
            ) enable_clear_lut (
                .A (run_open),
                .B (core_reset_begun),
                .C (pin_rst),
                .D (abort_net),
                .Z (enable_clear[ch])
            );

            OFS1P3DX drive_reg (
                .D    (drive_data[ch]),
                .SP   (1'b1),
                .SCLK (pin_clk),
                .CD   (1'b0),
                .Q    (ch_drive[ch])
            );

            OFS1P3DX enable_reg (
                .D    (drive_enable[ch]),
                .SP   (1'b1),
                .SCLK (pin_clk),
                .CD   (enable_clear[ch]),
                .Q    (ch_enable[ch])
            );

            IFS1P3DX comp_high_reg (
                .D    (ch_comp_high[ch]),
                .SP   (1'b1),
                .SCLK (pin_clk),
                .CD   (1'b0),
                .Q    (comp_high_io[ch])
            );

            IFS1P3DX comp_low_reg (
                .D    (ch_comp_low[ch]),
                .SP   (1'b1),
                .SCLK (pin_clk),
                .CD   (1'b0),
                .Q    (comp_low_io[ch])
            );
        end
    endgenerate

    always @(posedge pin_clk or posedge pin_rst)
        if (pin_rst) begin
            comp_high <= 32'd0;
            comp_low  <= 32'd0;
        end else begin
            comp_high <= comp_high_io;
            comp_low  <= comp_low_io;
        end

    // START TRIGGER
    IFS1P3DX trig_reg (
        .D    (trig_in),
        .SP   (1'b1),
        .SCLK (pin_clk),
        .CD   (1'b0),
        .Q    (trig_sample)
    );

    // STATUS OUTPUTS
    reg [1:0] trig_out_q;
    reg [1:0] led_q;

    always @(posedge pin_clk or posedge pin_rst)
        if (pin_rst)
            trig_out_q <= 2'b00;
        else
            trig_out_q <= {pin_ready, pin_running};

    always @(posedge ctl_clk or posedge ctl_por_rst)
        if (ctl_por_rst)
            led_q <= 2'b00;
        else
            led_q <= {run_state == 3'd5, run_state == 3'd3};

    assign trig_out = trig_out_q;
    assign led      = led_q;

endmodule
