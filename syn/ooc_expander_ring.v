// One expander with its prefetch ring, to time the ring read port into the fetch unit.
module ooc_expander_ring (
    input  wire        sram_clk,
    input  wire        sram_rst,
    input  wire        core_up,
    input  wire        grant,
    input  wire        land,
    input  wire [35:0] land_data,
    output wire        fetch_ready,
    output wire        fetch_room,
    output wire [6:0]  ahead,
    output wire [20:0] fetch_addr,

    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        sram_up,
    input  wire        arm,
    input  wire [20:0] start_addr,
    input  wire        abort,
    output wire [3:0]  ev_valid,
    output wire [71:0] ev_data,
    input  wire [3:0]  ev_full,
    output wire [47:0] g_time,
    input  wire [47:0] pin_lower,
    output wire        quiet,
    output wire        done,
    output wire        program_error,
    output wire        parity_error,
    output wire        match_timeout,
    output wire [20:0] error_addr,
    input  wire [15:0] match_delay,
    output wire        match_request,
    output wire [31:0] match_tick,
    output wire [1:0]  match_group,
    output wire [15:0] match_codes,
    output wire        match_record,
    input  wire        match_answer,
    input  wire        match_hit
);

    wire        ring_valid;
    wire [35:0] ring_word;
    wire        ring_pop;
    wire        ring_mark;
    wire        ring_rewind;
    wire        ring_unmark;
    wire        ring_redirect;
    wire [20:0] ring_redirect_addr;
    wire        ring_busy;

    prefetch_ring ring (
        .sram_clk           (sram_clk),
        .sram_rst           (sram_rst),
        .core_up            (core_up),
        .grant              (grant),
        .land               (land),
        .land_data          (land_data),
        .fetch_ready        (fetch_ready),
        .fetch_room         (fetch_room),
        .ahead              (ahead),
        .fetch_addr         (fetch_addr),
        .core_clk           (core_clk),
        .core_rst           (core_rst),
        .sram_up            (sram_up),
        .ring_valid         (ring_valid),
        .ring_word          (ring_word),
        .ring_pop           (ring_pop),
        .ring_mark          (ring_mark),
        .ring_rewind        (ring_rewind),
        .ring_unmark        (ring_unmark),
        .ring_redirect      (ring_redirect),
        .ring_redirect_addr (ring_redirect_addr),
        .ring_busy          (ring_busy)
    );

    expander #(
        .INDEX (0)
    ) expander (
        .core_clk           (core_clk),
        .core_rst           (core_rst),
        .arm                (arm),
        .start_addr         (start_addr),
        .abort              (abort),
        .ring_valid         (ring_valid),
        .ring_word          (ring_word),
        .ring_pop           (ring_pop),
        .ring_mark          (ring_mark),
        .ring_rewind        (ring_rewind),
        .ring_unmark        (ring_unmark),
        .ring_redirect      (ring_redirect),
        .ring_redirect_addr (ring_redirect_addr),
        .ring_busy          (ring_busy),
        .ev_valid           (ev_valid),
        .ev_data            (ev_data),
        .ev_full            (ev_full),
        .g_time             (g_time),
        .pin_lower          (pin_lower),
        .quiet              (quiet),
        .done               (done),
        .program_error      (program_error),
        .parity_error       (parity_error),
        .match_timeout      (match_timeout),
        .error_addr         (error_addr),
        .match_delay        (match_delay),
        .match_request      (match_request),
        .match_tick         (match_tick),
        .match_group        (match_group),
        .match_codes        (match_codes),
        .match_record       (match_record),
        .match_answer       (match_answer),
        .match_hit          (match_hit)
    );

endmodule
