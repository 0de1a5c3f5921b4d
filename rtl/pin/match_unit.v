// Match compares of the twelve expanders against the comparator levels of their ticks.
module match_unit #(
    parameter [47:0] RESULT_LAG = 48'd6
) (
    input  wire          pin_clk,
    input  wire          pin_rst,
    input  wire          pin_arm,
    input  wire          pin_abort,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [47:0]   pin_time,         // bits 31:0 used
    /* verilator lint_on UNUSEDSIGNAL */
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
    input  wire [110:0]  tick_levels,      // levels low and high and time of the tick in its capture stage
    output wire          record_waiting,   // a match-timeout record is queued
    output wire          record_fresh,     // it belongs to the tick in the capture stage
    output wire [13:0]   record_fields,    // missed pins, group, expander
    output wire [110:0]  record_stored,    // levels low and high and time of an older tick
    input  wire          record_take,
    output reg           records_lost      // a record lost for want of room, one cycle after its compare
);

    // Toggles, hits and the seen copies have no reset. The seen copy follows
    // the synchronized toggle on every edge, so a toggle that changes during
    // a reset, arm or abort is taken as seen and makes no compare.
    reg  [11:0] request_seen;
    wire [11:0] request_now;
    reg  [31:0] now_low;

    initial begin
        now_low      = 32'd0;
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
    // The strobe outputs show the levels of tick now_tick, which is pin time
    // less RESULT_LAG. Each slot tests tick <= now_tick on its own carry
    // chain and registers the result as behind, so both ends of the chain
    // are registers: now_low is pin time registered two ticks ahead of
    // now_tick, and tick + ~now_low is tick - now_tick - 2 of the next cycle.
    // The test is exact while pin time runs. While it stands, before start
    // and after an abort, it lies one tick early, and no slot then holds a
    // tick that it could meet.
    always @(posedge pin_clk)
        now_low <= pin_time[31:0] - RESULT_LAG[31:0] + 32'd2;

    // SLOTS
    reg  [11:0]  valid;
    reg  [11:0]  fresh;               // first cycle in the slot
    reg  [11:0]  young;               // second cycle, the first with its own behind
    reg  [11:0]  behind;              // tick is at or before now_tick
    reg  [11:0]  behind_last;
    reg  [383:0] tick;
    reg  [23:0]  group;
    reg  [191:0] codes;
    reg  [11:0]  record;

    wire [11:0]  behind_next;
    wire [11:0]  compare = valid & ~fresh & ~young & behind & ~behind_last & {12{~clear}};
    wire [11:0]  too_late = valid & young & behind & {12{~clear}};
    wire [11:0]  hit_now;
    wire [95:0]  missed;
    wire [95:0]  compared;            // pins with a nonzero code

    genvar e;
    generate
        for (e = 0; e < 12; e = e + 1) begin : slot
            /* verilator lint_off UNUSEDSIGNAL */
            wire [31:0] ahead = tick[32*e +: 32] + ~now_low;
            /* verilator lint_on UNUSEDSIGNAL */
            wire [1:0]  slot_group = group[2*e +: 2];
            wire [7:0]  level_high = strobe_high[8*slot_group +: 8];
            wire [7:0]  level_low = strobe_low[8*slot_group +: 8];

            assign behind_next[e] = ahead[31];

            genvar k;
            for (k = 0; k < 8; k = k + 1) begin : pin
                wire [1:0] code = codes[16*e + 2*k +: 2];

                assign missed[8*e + k] = (code == 2'd1 & ~level_low[k]) |
                                         (code == 2'd2 & ~level_high[k]) |
                                         (code == 2'd3 & (level_high[k] | level_low[k]));
                assign compared[8*e + k] = code != 2'd0;
            end

            assign hit_now[e] = ~|missed[8*e +: 8];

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
            young       <= 12'd0;
            behind      <= 12'd0;
            behind_last <= 12'd0;
        end else begin
            valid       <= arrive | (valid & ~compare & ~too_late & {12{~clear}});
            fresh       <= arrive;
            young       <= fresh;
            behind      <= behind_next;
            behind_last <= behind;
        end

    // ANSWERS
    always @(posedge pin_clk) begin
        match_answer <= match_answer ^ compare;
        match_hit    <= (match_hit & ~compare) | (hit_now & compare);
    end

    // LATE REQUEST
    // The first late request keeps its lowest compared pin, the lowest
    // expander's when several are late in one cycle. The pin is taken a
    // cycle later from the emptied slot, whose fields stay until its next
    // request.
    reg  [11:0] late_seen;
    wire [11:0] late_first;
    reg  [7:0]  late_compared;
    reg  [1:0]  late_group;
    reg  [2:0]  late_lowest;
    integer     index;
    integer     position;

    generate
        for (e = 0; e < 12; e = e + 1) begin : first_late
            if (e == 0) begin : lowest
                assign late_first[e] = late_seen[e];
            end else begin : above
                assign late_first[e] = late_seen[e] & ~|late_seen[e-1:0];
            end
        end
    endgenerate

    always @(*) begin
        late_compared = 8'd0;
        late_group    = 2'd0;
        for (index = 0; index < 12; index = index + 1) begin
            late_compared = late_compared | (compared[8*index +: 8] & {8{late_first[index]}});
            late_group    = late_group | (group[2*index +: 2] & {2{late_first[index]}});
        end
        late_lowest = 3'd0;
        for (position = 7; position >= 0; position = position - 1)
            if (late_compared[position])
                late_lowest = position[2:0];
    end

    always @(posedge pin_clk or posedge pin_rst)
        if (pin_rst) begin
            late_seen <= 12'd0;
            late      <= 1'b0;
            late_pin  <= 5'd0;
        end else if (pin_arm) begin
            late_seen <= 12'd0;
            late      <= 1'b0;
            late_pin  <= 5'd0;
        end else if (!late && |late_seen) begin
            late_seen <= 12'd0;
            late      <= 1'b1;
            late_pin  <= {late_group, late_lowest};
        end else
            late_seen <= too_late;

    // MATCH-TIMEOUT RECORDS
    // A missed compare with the record flag keeps its group and missed pins
    // in its expander's record register. In the next cycle the fail
    // logger's capture stage holds the same tick, and the set of expanders
    // that missed there (arrived) is the newest entry of the tick queue. It
    // is written into the LUT RAM with the tick's levels and time from the
    // logger at the end of that cycle, less a record that the logger takes
    // from it at once. The logger takes the members of the oldest entry in
    // expander order. Each expander holds at most one queued record, so at
    // most twelve entries are in use. A record whose expander still has one
    // queued in the cycle of its compare is lost and counted as dropped.
    reg  [11:0] pending;              // the expander's record waits in the queue
    reg  [11:0] arrived;
    wire [11:0] freed;
    wire [11:0] record_miss = compare & ~hit_now & record;
    wire [11:0] queued = record_miss & ~pending;
    wire [11:0] lost = record_miss & pending;
    reg  [95:0] pending_missed;
    reg  [23:0] pending_group;

    // The record registers load on every compare with the record flag whose
    // expander has none queued, which keeps the result off their enables.
    wire [11:0] record_compare = compare & record & ~pending;

    generate
        for (e = 0; e < 12; e = e + 1) begin : hold
            always @(posedge pin_clk)
                if (record_compare[e]) begin
                    pending_missed[8*e +: 8] <= missed[8*e +: 8];
                    pending_group[2*e +: 2]  <= group[2*e +: 2];
                end
        end
    endgenerate

    // tick queue in LUT RAM, no reset, qualified by its pointers. The
    // members are kept apart and read at the entry after the head, so that
    // the members left in the head (remaining) can be a register.
    reg  [110:0] tick_queue [0:15];   // levels low and high, time
    reg  [11:0]  member_queue [0:15];
    reg  [4:0]   queue_base;
    reg          queue_step;          // the last edge wrote an entry
    reg  [4:0]   queue_read;
    reg  [11:0]  remaining;
    reg          from_arrived;        // the RAM holds no entry, remaining is 0
    reg          arrived_any;

    // Taking the lowest member is the borrow of members - 1, on a carry chain
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0]  head_members = from_arrived ? arrived : remaining;
    wire [11:0]  head_rest = head_members & (head_members - 12'd1);
    /* verilator lint_on UNUSEDSIGNAL */
    wire [11:0]  pick = head_members & ~head_rest;
    wire         take = record_take & record_waiting;
    wire [11:0]  arrived_left = from_arrived && take ? head_rest : arrived;

    // The entry after the last one is written on every edge, and the write
    // pointer counts it one edge later, so no result of this cycle reaches
    // the RAMs' write enables or the pointer's enable. That entry is never
    // in use, because at most twelve of the sixteen entries are.
    wire [4:0]   queue_write = queue_base + {4'd0, queue_step};

    always @(posedge pin_clk) begin
        tick_queue[queue_write[3:0]]   <= tick_levels;
        member_queue[queue_write[3:0]] <= arrived_left;
    end

    wire [4:0]   queue_next = queue_read + 5'd1;
    wire [11:0]  next_members = member_queue[queue_next[3:0]];
    wire         last = head_rest == 12'd0;
    wire         refill = queue_next == queue_write;

    // The head's lowest member is selected by a tree of pairs, four LUT
    // levels from the registers.
    reg  [321:0] level_data;          // 23 nodes of index, group and missed pins
    reg  [22:0]  level_valid;
    integer      node;

    always @(*) begin
        for (node = 0; node < 12; node = node + 1) begin
            level_data[14*node +: 14] = {node[3:0], pending_group[2*node +: 2], pending_missed[8*node +: 8]};
            level_valid[node]         = head_members[node];
        end
        for (node = 0; node < 10; node = node + 1) begin
            level_valid[12 + node]           = level_valid[2*node] | level_valid[2*node + 1];
            level_data[14*(12 + node) +: 14] = level_valid[2*node] ? level_data[14*(2*node) +: 14]
                                                                   : level_data[14*(2*node + 1) +: 14];
        end

        // node 21 holds expanders 0 to 7 and node 20 expanders 8 to 11
        level_valid[22]         = level_valid[21] | level_valid[20];
        level_data[14*22 +: 14] = level_valid[21] ? level_data[14*21 +: 14] : level_data[14*20 +: 14];
    end

    wire [13:0] first = level_data[14*22 +: 14];

    assign freed = pick & {12{take}};
    assign record_waiting = ~from_arrived | arrived_any;
    assign record_fresh = from_arrived;
    assign record_fields = {first[7:0], first[9:8], first[13:10]};
    assign record_stored = tick_queue[queue_read[3:0]];

    always @(posedge pin_clk or posedge pin_rst)
        if (pin_rst) begin
            arrived      <= 12'd0;
            arrived_any  <= 1'b0;
            queue_base   <= 5'd0;
            queue_step   <= 1'b0;
            queue_read   <= 5'd0;
            remaining    <= 12'd0;
            from_arrived <= 1'b1;
            pending      <= 12'd0;
            records_lost <= 1'b0;
        end else if (clear) begin
            arrived      <= 12'd0;
            arrived_any  <= 1'b0;
            queue_base   <= 5'd0;
            queue_step   <= 1'b0;
            queue_read   <= 5'd0;
            remaining    <= 12'd0;
            from_arrived <= 1'b1;
            pending      <= 12'd0;
            records_lost <= 1'b0;
        end else begin
            arrived     <= queued;
            arrived_any <= |queued;
            queue_base  <= queue_write;
            queue_step  <= |arrived_left;
            if (from_arrived) begin
                remaining    <= arrived_left;
                from_arrived <= arrived_left == 12'd0;
            end else if (take && last) begin
                queue_read   <= queue_next;
                remaining    <= refill ? arrived_left : next_members;
                from_arrived <= refill && arrived_left == 12'd0;
            end else if (take)
                remaining <= head_rest;
            pending      <= (pending & ~freed) | queued;
            records_lost <= |lost;
        end

endmodule
