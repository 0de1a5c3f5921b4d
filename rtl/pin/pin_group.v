// Eight pins of one group, from the merge-tree root to the pin drivers.
module pin_group #(
    parameter [1:0] GROUP = 2'd0,
    parameter       ALMOST_FULL = 505,
    parameter       EMPTY_SETTLE = 4         // core cycles between the last FIFO write and empty
) (
    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         arm,
    input  wire         flush,
    input  wire         root_valid,      // the root sends root_event at this edge
    input  wire [57:0]  root_event,
    output reg          root_credit,     // one entry left the entry queue
    input  wire [47:0]  root_watermark,
    input  wire [39:0]  pin_priority,
    output wire [127:0] conflicts,
    output reg          active,

    input  wire         pin_clk,
    input  wire         pin_rst,
    input  wire         pin_arm,
    input  wire         pin_abort,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [47:0]  pin_time,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         running,
    output wire [7:0]   drive_data,
    output wire [7:0]   drive_enable,
    input  wire [7:0]   comp_high,
    input  wire [7:0]   comp_low,
    output wire [7:0]   strobe_valid,
    output wire [7:0]   strobe_fail,
    output wire [7:0]   strobe_high,
    output wire [7:0]   strobe_low,
    output reg          late,
    output reg  [4:0]   late_pin,
    output reg          drained
);

    // FIFO RESETS
    // Both sides of the pin FIFOs are held in reset while either domain is
    // in reset or flush is high, so the two pointers restart together.
    wire fifo_write_rst;
    wire fifo_read_rst;

    reset_sync write_side_reset (
        .clk       (core_clk),
        .async_rst (core_rst | pin_rst | flush),
        .rst       (fifo_write_rst)
    );

    reset_sync read_side_reset (
        .clk       (pin_clk),
        .async_rst (pin_rst | core_rst | flush),
        .rst       (fifo_read_rst)
    );

    // ENTRY QUEUE
    // The root spends one of four credits on every event it sends, and the
    // queue gives it back from root_credit when the entry leaves. The root
    // sits in the middle rows and the group at the die edge, so both
    // directions run from a register to a register. Only the flush empties
    // the queue, because the tree refills its credits on the same edges.
    wire        clear = arm | flush;
    reg  [57:0] queue [0:3];          // no reset, the pointers qualify it
    reg  [2:0]  queue_write;
    reg  [2:0]  queue_read;
    reg  [47:0] link_watermark;       // root watermark one edge old
    reg         take_ready;
    wire        stored = queue_write != queue_read;
    wire        take = stored & take_ready;
    wire [57:0] queue_head = queue[queue_read[1:0]];

    always @(posedge core_clk)
        if (root_valid)
            queue[queue_write[1:0]] <= root_event;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            queue_write    <= 3'd0;
            queue_read     <= 3'd0;
            root_credit    <= 1'b0;
            link_watermark <= 48'd0;
        end else begin
            link_watermark <= root_watermark;
            if (flush) begin
                queue_write <= 3'd0;
                queue_read  <= 3'd0;
                root_credit <= 1'b0;
            end else begin
                if (root_valid)
                    queue_write <= queue_write + 3'd1;
                if (take)
                    queue_read <= queue_read + 3'd1;
                root_credit <= take;
            end
        end

    // ENTRY STAGE
    // Every event still in the queue or on its way has a time of at least the
    // queue head's, and every event sent after the edge that sampled
    // link_watermark has at least that time. The stage therefore carries the
    // head's time as the watermark while the queue holds an event.
    reg         entry_valid;
    reg  [57:0] entry_event;
    reg  [47:0] entry_watermark;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            entry_valid     <= 1'b0;
            entry_event     <= 58'd0;
            entry_watermark <= 48'd0;
        end else begin
            entry_valid     <= take & ~clear;
            entry_event     <= queue_head;
            entry_watermark <= stored ? queue_head[47:0] : link_watermark;
        end

    // FAN-OUT STAGE 1
    wire [7:0]  almost_full;
    wire [7:0]  resolver_busy;
    reg         far_valid;
    reg  [57:0] far_event;
    reg  [47:0] far_watermark;
    reg  [47:0] prior_watermark;   // one edge older than far_watermark
    reg         far_same;          // far_event has the time of the event before it
    reg  [47:0] last_time;         // time of the last event taken

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            far_valid       <= 1'b0;
            far_event       <= 58'd0;
            far_watermark   <= 48'd0;
            prior_watermark <= 48'd0;
            far_same        <= 1'b0;
            last_time       <= 48'd0;
            take_ready      <= 1'b0;
            active          <= 1'b0;
        end else begin
            far_valid       <= entry_valid & ~clear;
            far_event       <= entry_event;
            far_watermark   <= entry_watermark;
            prior_watermark <= far_watermark;
            far_same        <= entry_event[47:0] == last_time;
            if (entry_valid & ~clear)
                last_time <= entry_event[47:0];
            take_ready      <= ~|almost_full & ~clear;
            active          <= root_valid | take | entry_valid | far_valid | |resolver_busy;
        end

    // CONFLICT COUNTERS
    // A resolver sees a conflict only on the event it takes, and far_valid
    // hands one event per core cycle to the pin its pin field names, so at
    // most one conflict_pulse bit is set in a cycle. The eight saturating
    // counters so share one incrementer through a one-hot select.
    wire [7:0]  conflict_pulse;
    reg  [15:0] conflict_picked;
    integer     picked_index;
    always @* begin
        conflict_picked = 16'd0;
        for (picked_index = 0; picked_index < 8; picked_index = picked_index + 1)
            conflict_picked = conflict_picked | (conflicts[16*picked_index +: 16] & {16{conflict_pulse[picked_index]}});
    end
    wire [16:0] conflict_bumped = {1'b0, conflict_picked} + 17'd1;
    wire [15:0] conflict_next = conflict_bumped[15:0] & {16{!arm}};

    genvar counter;
    generate
        for (counter = 0; counter < 8; counter = counter + 1) begin : conflict_counter
            reg [15:0] count;
            always @(posedge core_clk or posedge core_rst)
                if (core_rst)
                    count <= 16'd0;
                else if (arm | (conflict_pulse[counter] & !conflict_bumped[16]))
                    count <= conflict_next;
            assign conflicts[16*counter +: 16] = count;
        end
    endgenerate

    // PINS
    wire [7:0] late_flags;
    wire [7:0] resolver_holding;
    wire [7:0] fifo_empty_flags;
    wire [7:0] formatter_busy;

    genvar pin;
    generate
        for (pin = 0; pin < 8; pin = pin + 1) begin : lane
            wire        write_enable;
            wire [35:0] write_data;
            wire        fifo_read;
            wire        fifo_output;
            wire        fifo_empty;
            wire [35:0] fifo_data;

            pin_resolver #(
                .PIN (pin)
            ) resolver (
                .clk          (core_clk),
                .rst          (core_rst),
                .arm          (arm),
                .clear        (clear),
                .event_valid  (far_valid),
                .event_data   (far_event),
                .event_same   (far_same),
                .watermark    (prior_watermark),
                .pin_priority (pin_priority[5*pin +: 5]),
                .write_enable (write_enable),
                .write_data   (write_data),
                .conflict_seen (conflict_pulse[pin]),
                .busy         (resolver_busy[pin]),
                .holding      (resolver_holding[pin])
            );

            pin_fifo #(
                .ALMOST_FULL (ALMOST_FULL)
            ) fifo (
                .write_clk     (core_clk),
                .write_rst     (fifo_write_rst),
                .write_enable  (write_enable),
                .write_data    (write_data),
                .almost_full   (almost_full[pin]),
                .read_clk      (pin_clk),
                .read_rst      (fifo_read_rst),
                .read_enable   (fifo_read),
                .output_enable (fifo_output),
                .read_data     (fifo_data),
                .empty         (fifo_empty)
            );

            formatter format (
                .clk          (pin_clk),
                .rst          (pin_rst),
                .read_rst     (fifo_read_rst),
                .arm          (pin_arm),
                .abort        (pin_abort),
                .pin_time     (pin_time[31:0]),
                .running      (running),
                .fifo_read    (fifo_read),
                .fifo_output  (fifo_output),
                .fifo_empty   (fifo_empty),
                .fifo_data    (fifo_data),
                .comp_high    (comp_high[pin]),
                .comp_low     (comp_low[pin]),
                .drive_data   (drive_data[pin]),
                .drive_enable (drive_enable[pin]),
                .strobe_valid (strobe_valid[pin]),
                .strobe_fail  (strobe_fail[pin]),
                .strobe_high  (strobe_high[pin]),
                .strobe_low   (strobe_low[pin]),
                .late         (late_flags[pin]),
                .busy         (formatter_busy[pin])
            );

            assign fifo_empty_flags[pin] = fifo_empty;
        end
    endgenerate

    // FIRST LATE PIN
    // Late is registered here so that run control, placed far from the
    // group, sees a flop and not the OR of eight formatters.
    reg [2:0] first_late;
    integer   index;

    always @(*) begin
        first_late = 3'd0;
        for (index = 7; index >= 0; index = index - 1)
            if (late_flags[index])
                first_late = index[2:0];
    end

    always @(posedge pin_clk or posedge pin_rst)
        if (pin_rst) begin
            late     <= 1'b0;
            late_pin <= 5'd0;
        end else if (pin_arm) begin
            late     <= 1'b0;
            late_pin <= 5'd0;
        end else begin
            late <= |late_flags;
            if (|late_flags & ~late)
                late_pin <= {GROUP, first_late};
        end

    // CORE SIDE EMPTY
    // The flag rises EMPTY_SETTLE + 1 cycles after the last FIFO write, so
    // the pin side has seen the final write pointer before it sees the flag.
    wire       core_busy = root_valid | stored | entry_valid | far_valid | |resolver_busy | |resolver_holding;
    reg  [2:0] settle;
    reg        core_empty;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            settle     <= 3'd0;
            core_empty <= 1'b0;
        end else begin
            if (core_busy | clear)
                settle <= 3'd0;
            else if (settle != EMPTY_SETTLE)
                settle <= settle + 3'd1;
            core_empty <= ~core_busy & ~clear & (settle == EMPTY_SETTLE);
        end

    // DRAINED
    // Each lane registers its own quiet flag next to its FIFO, because the
    // FIFO empty compares of the eight lanes are too far apart to meet in one
    // cycle. The core side flag is delayed by the same register, so drained
    // is the unregistered decision one pin cycle later.
    wire       core_empty_sync;
    reg        core_empty_seen;
    reg  [7:0] lane_quiet;

    sync_bits empty_cross (
        .clk      (pin_clk),
        .rst      (pin_rst),
        .async_in (core_empty),
        .sync_out (core_empty_sync)
    );

    always @(posedge pin_clk or posedge pin_rst)
        if (pin_rst) begin
            core_empty_seen <= 1'b0;
            lane_quiet      <= 8'd0;
            drained         <= 1'b0;
        end else begin
            core_empty_seen <= core_empty_sync;
            lane_quiet      <= fifo_empty_flags & ~formatter_busy;
            drained         <= core_empty_seen & &lane_quiet;
        end

endmodule
