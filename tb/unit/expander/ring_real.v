// Prefetch ring of the pattern memory, fed by a simple SRAM-side model in its own clock.
module ring_real (
    input  wire        core_clk,
    input  wire        core_rst,

    output wire        ring_valid,
    output wire [35:0] ring_word,
    input  wire        ring_pop,
    input  wire        ring_mark,
    input  wire        ring_rewind,
    input  wire        ring_unmark,
    input  wire        ring_redirect,
    input  wire [20:0] ring_redirect_addr,
    output wire        ring_busy
);

    localparam FAST = 0, STALL = 1, HEAVY = 2;
    localparam READ_DELAY = 4;

    reg [35:0] memory [0:65535];
    integer    mode;

    initial
        mode = STALL;

    task clear_memory;
        integer address;
        for (address = 0; address < 65536; address = address + 1)
            memory[address] = 36'd0;
    endtask

    reg sram_clk = 1'b0;
    always #4 sram_clk = !sram_clk;

    // RESETS AND PRESENCE

    wire sram_rst;
    reg  sram_alive;
    reg  core_alive;
    wire core_up;
    wire sram_up;

    reset_sync sram_reset (
        .clk       (sram_clk),
        .async_rst (core_rst),
        .rst       (sram_rst)
    );

    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst)
            sram_alive <= 1'b0;
        else
            sram_alive <= 1'b1;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            core_alive <= 1'b0;
        else
            core_alive <= 1'b1;

    sync_bits core_presence (
        .clk      (sram_clk),
        .rst      (sram_rst),
        .async_in (core_alive),
        .sync_out (core_up)
    );

    sync_bits sram_presence (
        .clk      (core_clk),
        .rst      (core_rst),
        .async_in (sram_alive),
        .sync_out (sram_up)
    );

    // RING

    wire        fetch_ready;
    wire        fetch_room;
    wire [6:0]  ahead;
    wire [20:0] fetch_addr;
    reg         grant;
    reg         land;
    reg  [35:0] land_data;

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

    // SRAM SIDE

    // Bursts of eight reads that land READ_DELAY cycles after issue, with random gaps that stand
    // in for the other eleven rings and the host.
    integer    burst_left;
    reg [20:0] burst_addr;
    reg [20:0] issued   [0:READ_DELAY-1];
    reg        in_flight [0:READ_DELAY-1];
    integer    gap;
    integer    stage;

    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            grant      <= 1'b0;
            land       <= 1'b0;
            burst_left = 0;
            gap        = 0;
            for (stage = 0; stage < READ_DELAY; stage = stage + 1)
                in_flight[stage] = 1'b0;
        end else begin
            land      <= in_flight[READ_DELAY-1];
            land_data <= memory[issued[READ_DELAY-1][15:0]];
            for (stage = READ_DELAY - 1; stage > 0; stage = stage - 1) begin
                in_flight[stage] = in_flight[stage-1];
                issued[stage]    = issued[stage-1];
            end
            in_flight[0] = 1'b0;

            grant <= 1'b0;
            if (burst_left > 0) begin
                in_flight[0] = 1'b1;
                issued[0]    = burst_addr;
                burst_addr   = burst_addr + 21'd1;
                burst_left   = burst_left - 1;
            end else if (gap > 0) begin
                gap = gap - 1;
            end else if (fetch_ready && fetch_room && !grant) begin
                grant      <= 1'b1;
                burst_addr = fetch_addr;
                burst_left = 8;
                gap = mode == FAST ? 0 : mode == STALL ? $unsigned($random) % 24
                                                       : $unsigned($random) % 200;
            end
        end

endmodule
