// Match compares of the twelve expanders against the comparator levels of their ticks.
module match_unit #(
    parameter [47:0] RESULT_LAG = 48'd6
) (
    input  wire          pin_clk,
    input  wire          pin_rst,
    input  wire          pin_arm,
    input  wire          pin_abort,
    input  wire [47:0]   pin_time,
    input  wire [31:0]   strobe_high,
    input  wire [31:0]   strobe_low,

    // EXPANDERS (core domain, held from the toggle until the answer)
    input  wire [11:0]   match_request,
    input  wire [383:0]  match_tick,
    input  wire [23:0]   match_group,
    input  wire [191:0]  match_codes,
    input  wire [11:0]   match_record,
    output reg  [11:0]   match_answer,
    output reg  [11:0]   match_hit,

    // RUN CONTROL
    output reg           late,
    output reg  [4:0]    late_pin,

    // FAIL LOGGER
    output wire          record_waiting,   // a match-timeout record is queued
    output wire [143:0]  record_data,
    input  wire          record_take,
    output reg           records_lost      // a record found the queue full, one cycle after its compare
);

    // Toggles, hits and the seen copies have no reset. The seen copy follows
    // the synchronized toggle on every edge, so a toggle that changes during
    // a reset, arm or abort is taken as seen and makes no compare.
    reg  [11:0] request_seen;
    wire [11:0] request_now;

    initial begin
        request_seen = 12'd0;
        match_answer = 12'd0;
        match_hit    = 12'd0;
    end

    sync_bits #(.WIDTH(12)) request_sync (
        .clk      (pin_clk),
        .rst      (1'b0),
        .async_in (match_request),
        .sync_out (request_now)
    );

    always @(posedge pin_clk)
        request_seen <= request_now;

    wire        clear = pin_arm | pin_abort;
    wire [11:0] arrive = (request_now ^ request_seen) & {12{~clear}};

    // PIN TIME OF THE STROBE OUTPUTS
    // The strobe outputs show the levels of tick now_tick. tick + ~now_tick
    // is tick - now_tick - 1, so its sign turns on in the cycle that shows
    // the levels of tick, and one carry chain per slot gives both the due
    // and the late test.
    wire [46:0] now_tick = pin_time[46:0] - RESULT_LAG[46:0];

    // LEVEL HISTORY
    // The levels of the last sixteen ticks stay in LUT RAM, because the
    // compares of one tick are evaluated one per cycle after it. At most
    // twelve wait, so an entry is read before it is written again.
    reg  [110:0] history [0:15];      // levels low and high, time

    always @(posedge pin_clk)
        history[now_tick[3:0]] <= {strobe_low, strobe_high, now_tick[46:0]};

    // SLOTS
    reg  [11:0]  valid;
    reg  [11:0]  fresh;               // first cycle in the slot
    reg  [11:0]  behind_last;
    reg  [11:0]  waiting;             // due or late, for the evaluation stage
    reg  [11:0]  late_kind;
    reg  [383:0] tick;
    reg  [23:0]  group;
    reg  [191:0] codes;
    reg  [11:0]  record;

    wire [11:0]  behind;              // tick is at or before now_tick
    wire [11:0]  due = valid & ~fresh & ~waiting & behind & ~behind_last;
    wire [11:0]  too_late = valid & fresh & behind;
    wire [11:0]  pick;

    genvar e;
    generate
        for (e = 0; e < 12; e = e + 1) begin : slot
            /* verilator lint_off UNUSEDSIGNAL */
            wire [31:0] ahead = tick[32*e +: 32] + ~now_tick[31:0];
            /* verilator lint_on UNUSEDSIGNAL */

            assign behind[e] = ahead[31];

            always @(posedge pin_clk)
                if (arrive[e]) begin
                    tick[32*e +: 32]  <= match_tick[32*e +: 32];
                    group[2*e +: 2]   <= match_group[2*e +: 2];
                    codes[16*e +: 16] <= match_codes[16*e +: 16];
                    record[e]         <= match_record[e];
                end
        end
    endgenerate

    always @(posedge pin_clk or posedge pin_rst)
        if (pin_rst) begin
            valid       <= 12'd0;
            fresh       <= 12'd0;
            behind_last <= 12'd0;
            waiting     <= 12'd0;
            late_kind   <= 12'd0;
        end else if (clear) begin
            valid       <= 12'd0;
            fresh       <= 12'd0;
            behind_last <= behind;
            waiting     <= 12'd0;
            late_kind   <= 12'd0;
        end else begin
            valid       <= arrive | (valid & ~pick);
            fresh       <= arrive;
            behind_last <= behind;
            waiting     <= (waiting & ~pick) | due | too_late;
            late_kind   <= (late_kind & ~pick) | too_late;
        end

    // EVALUATION
    // One waiting slot per cycle, the lowest expander first. pick is
    // one-hot, so every select from the slots is an AND-OR.
    reg  [15:0] pick_codes;
    reg  [1:0]  pick_group;
    reg  [3:0]  pick_tick;
    reg  [3:0]  pick_index;
    reg         pick_record;
    reg         pick_late;
    integer     index;

    assign pick = waiting & ~(waiting - 12'd1);

    always @(*) begin
        pick_codes  = 16'd0;
        pick_group  = 2'd0;
        pick_tick   = 4'd0;
        pick_index  = 4'd0;
        pick_record = 1'b0;
        pick_late   = 1'b0;
        for (index = 0; index < 12; index = index + 1) begin
            pick_codes  = pick_codes | (codes[16*index +: 16] & {16{pick[index]}});
            pick_group  = pick_group | (group[2*index +: 2] & {2{pick[index]}});
            pick_tick   = pick_tick | (tick[32*index +: 4] & {4{pick[index]}});
            pick_index  = pick_index | (index[3:0] & {4{pick[index]}});
            pick_record = pick_record | (record[index] & pick[index]);
            pick_late   = pick_late | (late_kind[index] & pick[index]);
        end
    end

    wire [110:0] levels = history[pick_tick];
    wire [7:0]   level_high = levels[47 + 8*pick_group +: 8];
    wire [7:0]   level_low = levels[79 + 8*pick_group +: 8];
    wire [7:0]   missed;
    wire [7:0]   compared;
    reg  [2:0]   lowest;
    integer      position;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : pin
            wire [1:0] code = pick_codes[2*k +: 2];

            assign missed[k] = (code == 2'd1 & ~level_low[k]) |
                               (code == 2'd2 & ~level_high[k]) |
                               (code == 2'd3 & (level_high[k] | level_low[k]));
            assign compared[k] = code != 2'd0;
        end
    endgenerate

    always @(*) begin
        lowest = 3'd0;
        for (position = 7; position >= 0; position = position - 1)
            if (compared[position])
                lowest = position[2:0];
    end

    wire answer = |waiting & ~clear & ~pick_late;
    wire hit_now = ~|missed;

    // ANSWERS
    always @(posedge pin_clk) begin
        match_answer <= match_answer ^ (pick & {12{answer}});
        match_hit    <= (match_hit & ~(pick & {12{answer}})) | (pick & {12{answer & hit_now}});
    end

    // LATE REQUEST
    // The first late request keeps its lowest compared pin, the lowest
    // expander when several are late in one cycle.
    always @(posedge pin_clk or posedge pin_rst)
        if (pin_rst) begin
            late     <= 1'b0;
            late_pin <= 5'd0;
        end else if (pin_arm) begin
            late     <= 1'b0;
            late_pin <= 5'd0;
        end else if (!late && |waiting && pick_late && !clear) begin
            late     <= 1'b1;
            late_pin <= {pick_group, lowest};
        end

    // MATCH-TIMEOUT RECORDS
    // A missed compare with the record flag queues its record. A record that
    // finds the queue full is lost and counted as dropped.
    reg  [124:0] record_queue [0:15]; // levels low and high, missed pins, group, expander, time
    reg  [4:0]   queue_write;
    reg  [4:0]   queue_read;

    wire queue_full = queue_write == {~queue_read[4], queue_read[3:0]};
    wire record_miss = answer & ~hit_now & pick_record;

    always @(posedge pin_clk)
        if (record_miss && !queue_full)
            record_queue[queue_write[3:0]] <= {levels[110:47], missed, pick_group, pick_index, levels[46:0]};

    wire [124:0] head = record_queue[queue_read[3:0]];

    assign record_waiting = queue_write != queue_read;
    assign record_data = {head[124:61], 18'd0, head[60:47], 1'b1, head[46:0]};

    always @(posedge pin_clk or posedge pin_rst)
        if (pin_rst) begin
            queue_write  <= 5'd0;
            queue_read   <= 5'd0;
            records_lost <= 1'b0;
        end else if (clear) begin
            queue_write  <= 5'd0;
            queue_read   <= 5'd0;
            records_lost <= 1'b0;
        end else begin
            if (record_miss && !queue_full)
                queue_write <= queue_write + 5'd1;
            if (record_take && record_waiting)
                queue_read <= queue_read + 5'd1;
            records_lost <= record_miss & queue_full;
        end

endmodule
