// Match compares of the twelve expanders, examined in turn through one shared compare.
module match_unit #(
    parameter [47:0] RESULT_LAG = 48'd6
) (
    input  wire          pin_clk,
    input  wire          pin_rst,
    input  wire          pin_arm,
    input  wire          pin_abort,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [47:0]   pin_time,         // bits 46:0 used
    /* verilator lint_on UNUSEDSIGNAL */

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
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [110:0]  tick_levels,      // levels low and high and time of the tick in its capture stage
    /* verilator lint_on UNUSEDSIGNAL */
    output wire          record_waiting,   // a match-timeout record is queued
    output wire [13:0]   record_fields,    // missed pins, group, expander
    output wire [110:0]  record_stored,    // levels low and high and time of its tick
    input  wire          record_take,
    output reg           records_lost      // a record lost while its expander had one queued
);

    // Toggles, hits and the seen copies have no reset. The seen copy
    // follows the synchronized toggle on every edge, and a change outside a
    // reset, arm or abort marks the slot's request as arrived until it is
    // taken, so a toggle that changes during one of them makes no compare.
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

    wire clear = pin_arm | pin_abort;

    // ROTATION
    // While pin time runs, turn is the low four bits of the tick in the
    // logger's capture stage, so slot e is read in the cycle of tick X
    // with X mod 16 = e. While pin time stands, turn counts on by itself,
    // so requests are still taken before start. No slot can be due then.
    // turn_ahead runs one cycle ahead of turn, so that the part selects
    // below take a registered select. When pin time starts, turn therefore
    // jumps one cycle later than pin time would move it; in that cycle no
    // slot can be due either, because a waiting slot's tick is at or after
    // the pin time at which it was taken.
    reg  [3:0]  time_last;
    reg  [3:0]  turn_ahead;
    reg  [11:0] ahead_hot;
    reg  [3:0]  turn;
    reg  [11:0] turn_hot;
    reg  [3:0]  history_write;        // low bits of the tick in the capture stage

    wire        moved = pin_time[3:0] != time_last;
    wire [3:0]  capture_next = pin_time[3:0] - RESULT_LAG[3:0];
    wire [3:0]  ahead_next = moved ? capture_next + 4'd1 : turn_ahead + 4'd1;

    initial begin
        time_last     = 4'd0;
        turn_ahead    = 4'd1;
        ahead_hot     = 12'd2;
        turn          = 4'd0;
        turn_hot      = 12'd1;
        history_write = 4'd0;
    end

    always @(posedge pin_clk) begin
        time_last     <= pin_time[3:0];
        turn_ahead    <= ahead_next;
        ahead_hot     <= 12'd1 << ahead_next;
        turn          <= turn_ahead;
        turn_hot      <= ahead_hot;
        history_write <= capture_next;
    end

    // LEVEL HISTORY
    // Levels of the last sixteen ticks in LUT RAM, no reset. The entry of
    // tick X - 15 is overwritten by tick X + 1 at the end of the decision
    // cycle of X, so it is still read in that cycle.
    reg  [63:0] history [0:15];       // low 63:32, high 31:0

    always @(posedge pin_clk)
        history[history_write] <= tick_levels[110:47];

    // SLOT STATE
    reg  [11:0] arrived;              // a request not yet taken
    reg  [11:0] waiting;              // taken and not yet compared
    reg  [11:0] pending;              // the expander's record is queued

    // READ
    // The held fields of the slot in turn are read in two steps. A part
    // select for each four expanders takes the fields of the slot that
    // turn_ahead names into its part registers, the first stage of the
    // crossing, so that the expanders' 612 held field bits end in three
    // places near them rather than in one. In the next cycle that slot is
    // in turn and the field registers take the OR of the three parts, of
    // which only the part that holds the slot is not zero. A slot still in
    // the decision or compare stage is not read again, which only happens
    // when the rotation jumps at start.
    reg         read_valid;
    reg  [3:0]  read_slot;
    reg  [11:0] read_hot;
    reg         read_new;
    reg         read_waiting;
    reg         read_pending;
    reg  [31:0] field_tick;
    reg  [1:0]  field_group;
    reg  [15:0] field_codes;
    reg         field_record;

    reg         decide_valid;
    reg  [3:0]  decide_slot;
    reg  [11:0] decide_hot;

    reg  [95:0] part_tick;            // the three parts side by side
    reg  [5:0]  part_group;
    reg  [47:0] part_codes;
    reg  [2:0]  part_record;
    reg  [95:0] tick_pick;
    reg  [5:0]  group_pick;
    reg  [47:0] codes_pick;
    reg  [2:0]  record_pick;
    integer     part;
    integer     index;

    always @(*)
        for (part = 0; part < 3; part = part + 1) begin
            tick_pick[32*part +: 32] = 32'd0;
            group_pick[2*part +: 2]  = 2'd0;
            codes_pick[16*part +: 16] = 16'd0;
            record_pick[part]         = 1'b0;
            for (index = 4*part; index < 4*part + 4; index = index + 1) begin
                tick_pick[32*part +: 32]  = tick_pick[32*part +: 32] | (match_tick[32*index +: 32] & {32{ahead_hot[index]}});
                group_pick[2*part +: 2]   = group_pick[2*part +: 2] | (match_group[2*index +: 2] & {2{ahead_hot[index]}});
                codes_pick[16*part +: 16] = codes_pick[16*part +: 16] | (match_codes[16*index +: 16] & {16{ahead_hot[index]}});
                record_pick[part]         = record_pick[part] | (match_record[index] & ahead_hot[index]);
            end
        end

    always @(posedge pin_clk) begin
        part_tick   <= tick_pick;
        part_group  <= group_pick;
        part_codes  <= codes_pick;
        part_record <= record_pick;
    end

    wire busy = (read_valid & read_slot == turn) | (decide_valid & decide_slot == turn);
    wire look = |turn_hot & ~busy & ~clear;

    always @(posedge pin_clk) begin
        read_slot    <= turn;
        read_hot     <= turn_hot;
        read_new     <= |(turn_hot & arrived);
        read_waiting <= |(turn_hot & waiting);
        read_pending <= |(turn_hot & pending);
        field_tick   <= part_tick[31:0] | part_tick[63:32] | part_tick[95:64];
        field_group  <= part_group[1:0] | part_group[3:2] | part_group[5:4];
        field_codes  <= part_codes[15:0] | part_codes[31:16] | part_codes[47:32];
        field_record <= |part_record;
    end

    // DECIDE
    // One subtract against pin time serves both tests. A new request is
    // late when pin time has passed its tick. A waiting one is due when its
    // tick is at or before X, which is pin time less eight in this cycle.
    // The carry out tells whether the tick lies before the last wrap of
    // bit 31, for the record's time.
    wire [32:0] ahead = {1'b0, field_tick} - {1'b0, pin_time[31:0]};
    wire        behind = ahead[31];
    wire        near = &ahead[30:3] & |ahead[2:0];       // -7 to -1
    wire        due_now = read_waiting & ~read_new & behind & ~near;

    wire [63:0] history_read = history[field_tick[3:0]];
    wire [7:0]  group_high = history_read[8*field_group +: 8];
    wire [7:0]  group_low = history_read[32 + 8*field_group +: 8];

    reg         decide_late;
    reg         decide_take;
    reg         decide_due;
    reg         decide_pending;
    reg  [15:0] decide_codes;
    reg  [1:0]  decide_group;
    reg         decide_record;
    reg  [7:0]  decide_high;
    reg  [7:0]  decide_low;
    reg  [63:0] decide_levels;
    reg  [31:0] decide_tick;
    reg  [14:0] decide_upper;
    reg         decide_borrow;

    always @(posedge pin_clk) begin
        decide_slot    <= read_slot;
        decide_hot     <= read_hot;
        decide_late    <= read_new & behind;
        decide_take    <= read_new & ~behind;
        decide_due     <= due_now;
        decide_pending <= read_pending;
        decide_codes   <= field_codes;
        decide_group   <= field_group;
        decide_record  <= field_record;
        decide_high    <= group_high;
        decide_low     <= group_low;
        decide_levels  <= history_read;
        decide_tick    <= field_tick;
        decide_upper   <= pin_time[46:32];
        decide_borrow  <= ~ahead[32];
    end

    always @(posedge pin_clk or posedge pin_rst)
        if (pin_rst) begin
            read_valid   <= 1'b0;
            decide_valid <= 1'b0;
        end else begin
            read_valid   <= look;
            decide_valid <= read_valid & ~clear;
        end

    // COMPARE
    // A pin with code 0 always matches.
    wire [7:0] missed;
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : pin
            wire [1:0] code = decide_codes[2*k +: 2];

            assign missed[k] = (code == 2'd1 & ~decide_low[k]) |
                               (code == 2'd2 & ~decide_high[k]) |
                               (code == 2'd3 & (decide_high[k] | decide_low[k]));
        end
    endgenerate

    wire        act = decide_valid & ~clear;
    wire        hit_now = ~|missed;
    wire [11:0] answer_now = decide_hot & {12{act & decide_due}};
    wire [11:0] taken_now = decide_hot & {12{act & (decide_take | decide_late)}};

    // ANSWERS
    always @(posedge pin_clk) begin
        match_answer <= match_answer ^ answer_now;
        match_hit    <= (match_hit & ~answer_now) | ({12{hit_now}} & answer_now);
    end

    // LATE REQUEST
    // The first late request keeps its lowest compared pin.
    reg [2:0] lowest;
    integer   position;

    always @(*) begin
        lowest = 3'd0;
        for (position = 7; position >= 0; position = position - 1)
            if (decide_codes[2*position +: 2] != 2'd0)
                lowest = position[2:0];
    end

    always @(posedge pin_clk or posedge pin_rst)
        if (pin_rst) begin
            late     <= 1'b0;
            late_pin <= 5'd0;
        end else if (pin_arm) begin
            late     <= 1'b0;
            late_pin <= 5'd0;
        end else if (act && decide_late && !late) begin
            late     <= 1'b1;
            late_pin <= {decide_group, lowest};
        end

    // MATCH-TIMEOUT RECORDS
    // The queue entry at the write pointer is written on every edge, and
    // the pointer counts it only for a missed compare with the record flag.
    // An expander has at most one record queued, so at most twelve of the
    // sixteen entries are in use and the written entry is always free. A
    // record whose expander's earlier one was still queued at the start of
    // the decision cycle is lost and counted as dropped.
    reg  [124:0] queue [0:15];        // levels, time, missed pins, group, expander
    reg  [3:0]   queue_write;
    reg  [3:0]   queue_read;

    wire [14:0]  upper_time = decide_upper - {14'd0, decide_borrow};
    wire         record_miss = act & decide_due & decide_record & ~hit_now;
    wire         keep = record_miss & ~decide_pending;
    wire [124:0] head = queue[queue_read];
    wire         take = record_take & record_waiting;
    wire [11:0]  freed = {11'd0, take} << head[3:0];

    always @(posedge pin_clk)
        queue[queue_write] <= {decide_levels, upper_time, decide_tick, missed, decide_group, decide_slot};

    assign record_waiting = queue_write != queue_read;
    assign record_stored = head[124:14];
    assign record_fields = head[13:0];

    always @(posedge pin_clk or posedge pin_rst)
        if (pin_rst) begin
            arrived      <= 12'd0;
            waiting      <= 12'd0;
            pending      <= 12'd0;
            queue_write  <= 4'd0;
            queue_read   <= 4'd0;
            records_lost <= 1'b0;
        end else if (clear) begin
            arrived      <= 12'd0;
            waiting      <= 12'd0;
            pending      <= 12'd0;
            queue_write  <= 4'd0;
            queue_read   <= 4'd0;
            records_lost <= 1'b0;
        end else begin
            arrived      <= (arrived & ~taken_now) | (request_now ^ request_seen);
            waiting      <= (waiting & ~answer_now) | (decide_hot & {12{act & decide_take}});
            pending      <= (pending & ~freed) | (decide_hot & {12{keep}});
            queue_write  <= queue_write + {3'd0, keep};
            queue_read   <= queue_read + {3'd0, take};
            records_lost <= record_miss & decide_pending;
        end

endmodule
