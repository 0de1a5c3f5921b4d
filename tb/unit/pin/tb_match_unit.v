// Self-checking testbench for match_unit with a real fail_logger behind it.
`timescale 1ns/1ps

module tb_match_unit;

    localparam MAX_RECORDS = 20000;
    localparam LAG = 6;

    // CLOCKS
    reg pin_clk = 1'b0;
    reg core_clk = 1'b0;
    reg sram_clk = 1'b0;

    always #4.000 pin_clk = ~pin_clk;
    always #5.550 core_clk = ~core_clk;
    always #4.050 sram_clk = ~sram_clk;

    // DUT
    reg          pin_rst = 1'b1;
    reg          pin_arm = 1'b0;
    reg          pin_abort = 1'b0;
    reg  [47:0]  pin_time = 48'd0;
    reg  [31:0]  strobe_fail = 32'd0;
    reg  [31:0]  strobe_high = 32'd0;
    reg  [31:0]  strobe_low = 32'd0;
    reg  [11:0]  match_request = 12'd0;
    reg  [383:0] match_tick = 384'd0;
    reg  [23:0]  match_group = 24'd0;
    reg  [191:0] match_codes = 192'd0;
    reg  [11:0]  match_record = 12'd0;
    wire [11:0]  match_answer;
    wire [11:0]  match_hit;
    wire         late;
    wire [4:0]   late_pin;
    wire [110:0] tick_levels;
    wire         record_waiting;
    wire [13:0]  record_fields;
    wire [110:0] record_stored;
    wire         record_take;
    wire         records_lost;

    wire [511:0] fail_count;
    wire         published;
    reg          sram_rst = 1'b1;
    reg          read_request = 1'b0;
    wire         record_valid;
    wire [143:0] record;
    wire [9:0]   records_held;
    wire         overflow;
    wire [31:0]  dropped;

    match_unit dut (
        .pin_clk        (pin_clk),
        .pin_rst        (pin_rst),
        .pin_arm        (pin_arm),
        .pin_abort      (pin_abort),
        .pin_time       (pin_time),
        .match_request  (match_request),
        .match_tick     (match_tick),
        .match_group    (match_group),
        .match_codes    (match_codes),
        .match_record   (match_record),
        .match_answer   (match_answer),
        .match_hit      (match_hit),
        .late           (late),
        .late_pin       (late_pin),
        .tick_levels    (tick_levels),
        .record_waiting (record_waiting),
        .record_fields  (record_fields),
        .record_stored  (record_stored),
        .record_take    (record_take),
        .records_lost   (records_lost)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    fail_logger logger (
        .pin_clk       (pin_clk),
        .pin_rst       (pin_rst),
        .pin_arm       (pin_arm),
        .pin_abort     (pin_abort),
        .pin_time      (pin_time),
        .strobe_fail   (strobe_fail),
        .strobe_high   (strobe_high),
        .strobe_low    (strobe_low),
        .tick_levels   (tick_levels),
        .match_waiting (record_waiting),
        .match_fields  (record_fields),
        .match_stored  (record_stored),
        .match_lost    (records_lost),
        .match_take    (record_take),
        .fail_count    (fail_count),
        .published     (published),
        .sram_clk      (sram_clk),
        .sram_rst      (sram_rst),
        .read_request  (read_request),
        .read_rewind   (1'b0),
        .read_confirm  (1'b1),
        .record_valid  (record_valid),
        .record        (record),
        .records_freed (),
        .records_held  (records_held),
        .overflow      (overflow),
        .dropped       (dropped),
        .counts_final  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // RESULT BOOKKEEPING
    integer seed = 1;
    integer failures = 0;
    integer fail_answer = 0;
    integer fail_timing = 0;
    integer fail_hold = 0;
    integer fail_late = 0;
    integer fail_record = 0;
    integer fail_clear = 0;
    integer fail_reset = 0;
    integer fail_count_check = 0;
    integer fail_dropped = 0;
    integer answers_checked = 0;
    integer records_checked = 0;
    integer match_records = 0;

    task report;
        input [8*16-1:0] check;
        input [8*80-1:0] message;
        begin
            failures = failures + 1;
            if (failures <= 40)
                $display("FAIL %0s: %0s (t=%0t)", check, message, $time);
        end
    endtask

    // REQUEST MODEL
    // state 0 idle, 1 waiting for its tick, 2 answer due, 3 late, 4 dropped
    // by a clear or a reset
    reg  [2:0]  state [0:11];
    reg  [31:0] want_tick [0:11];
    reg  [1:0]  want_group [0:11];
    reg  [15:0] want_codes [0:11];
    reg         want_record [0:11];
    reg         want_hit [0:11];
    reg  [47:0] want_edge [0:11];     // pin_time right after the answer edge
    integer     e;

    // LEVELS PER TICK
    // Levels and strobe fails are drawn when a tick reaches the strobe
    // outputs. A tick can be given fixed values beforehand.
    reg  [31:0] tick_high [0:8191];
    reg  [31:0] tick_low [0:8191];
    reg  [31:0] tick_fail [0:8191];
    reg         tick_fixed [0:8191];
    reg         running = 1'b0;
    integer     fail_percent = 0;
    integer     strobe_ticks [0:31];

    // EXPECTED RECORDS
    reg  [143:0] expected [0:MAX_RECORDS-1];
    integer      expected_count = 0;
    reg  [143:0] queue [0:63];
    reg  [11:0]  queued_of;            // the expander has a record in the model queue
    reg  [3:0]   queue_owner [0:63];
    reg  [47:0]  queue_ready [0:63];   // first tick whose slot the record may take
    integer      queue_head = 0;
    integer      queue_tail = 0;
    integer      lost_count = 0;
    integer      deepest = 0;
    reg          modelling = 1'b1;

    function [7:0] missed_pins;
        input [15:0] codes;
        input [7:0]  high;
        input [7:0]  low;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1)
                case (codes[2*k +: 2])
                    2'd1:    missed_pins[k] = ~low[k];
                    2'd2:    missed_pins[k] = ~high[k];
                    2'd3:    missed_pins[k] = high[k] | low[k];
                    default: missed_pins[k] = 1'b0;
                endcase
        end
    endfunction

    reg  [47:0] next_time;
    reg  [47:0] shown;
    reg         jump = 1'b0;
    reg  [47:0] jump_time;
    reg  [47:0] record_time;
    reg  [31:0] wait_span;
    reg  [31:0] high_value;
    reg  [31:0] low_value;
    reg  [31:0] fail_value;
    reg  [7:0]  miss;
    integer     slot;
    integer     pin;
    integer     lane;
    integer     m;
    integer     w;

    always @(posedge pin_clk) begin
        next_time = jump ? jump_time : running ? pin_time + 48'd1 : pin_time;
        jump = 1'b0;
        shown = next_time - LAG;
        pin_time <= next_time;
        if (running && next_time >= LAG) begin
            slot = shown[12:0];
            if (tick_fixed[slot]) begin
                high_value = tick_high[slot];
                low_value = tick_low[slot];
                fail_value = tick_fail[slot];
                tick_fixed[slot] = 1'b0;
            end else begin
                high_value = $random(seed);
                low_value = $random(seed);
                fail_value = (($unsigned($random(seed)) % 100) < fail_percent) ? $random(seed) : 32'd0;
                tick_high[slot] = high_value;
                tick_low[slot] = low_value;
                tick_fail[slot] = fail_value;
            end
            strobe_high <= high_value;
            strobe_low <= low_value;
            strobe_fail <= fail_value;
            for (lane = 0; lane < 32; lane = lane + 1)
                if (fail_value[lane])
                    strobe_ticks[lane] = strobe_ticks[lane] + 1;

            // The slot examined at tick X is X mod 16. It compares at the
            // first such X at or after its tick, against the levels of its
            // tick, answers at the edge after which pin time is X + 10,
            // and its record may take the slot of X + 3 or a later one.
            m = shown[3:0];
            if (m < 12 && state[m] == 3'd1 && $signed(shown[31:0] - want_tick[m]) >= 0) begin
                if (shown[31:0] - want_tick[m] > 32'd15) begin
                    fail_timing = fail_timing + 1;
                    report("timing", "model: a compare passed its examination");
                end
                slot = want_tick[m][12:0];
                miss = missed_pins(want_codes[m], tick_high[slot][8*want_group[m] +: 8],
                                   tick_low[slot][8*want_group[m] +: 8]);
                want_hit[m] = miss == 8'd0;
                want_edge[m] = next_time + 48'd4;
                state[m] = 3'd2;
                if (modelling && miss != 8'd0 && want_record[m]) begin
                    if (queued_of[m])
                        lost_count = lost_count + 1;
                    else begin
                        wait_span = shown[31:0] - want_tick[m];
                        record_time = shown - {16'd0, wait_span};
                        queue[queue_tail % 64] = {tick_low[slot], tick_high[slot], 18'd0, miss, want_group[m],
                                                  m[3:0], 1'b1, record_time[46:0]};
                        queue_owner[queue_tail % 64] = m[3:0];
                        queue_ready[queue_tail % 64] = shown + 48'd3;
                        queued_of[m] = 1'b1;
                        queue_tail = queue_tail + 1;
                    end
                end
            end

            if (queue_tail - queue_head > deepest)
                deepest = queue_tail - queue_head;

            // the slot of this tick
            if (modelling && fail_value != 32'd0) begin
                expected[expected_count] = {low_value, high_value, fail_value, 1'b0, shown[46:0]};
                expected_count = expected_count + 1;
            end else if (modelling && queue_head != queue_tail && queue_ready[queue_head % 64] <= shown) begin
                expected[expected_count] = queue[queue_head % 64];
                queued_of[queue_owner[queue_head % 64]] = 1'b0;
                expected_count = expected_count + 1;
                queue_head = queue_head + 1;
                match_records = match_records + 1;
            end
        end else begin
            strobe_fail <= 32'd0;
        end
    end

    // ANSWER WATCH
    // Every answer toggle must be expected, carry the expected hit and come
    // at the edge of its examination. The hit must not move without a
    // toggle. The delay is counted from the comparator sample of the tick.
    reg [11:0] answer_last = 12'd0;
    reg [11:0] hit_last = 12'd0;
    integer    delay_least = 1000;
    integer    delay_most = -1;
    integer    delay;

    always @(posedge pin_clk) begin
        #1;
        for (w = 0; w < 12; w = w + 1) begin
            if (match_answer[w] != answer_last[w]) begin
                if (state[w] != 3'd2) begin
                    fail_answer = fail_answer + 1;
                    if (failures < 40)
                        $display("  expander %0d state %0d", w, state[w]);
                    report("answer", "answer toggle without a compare due");
                end else begin
                    if (match_hit[w] != want_hit[w]) begin
                        fail_answer = fail_answer + 1;
                        report("answer", "match_hit differs from the levels of the tick");
                    end
                    if (pin_time != want_edge[w]) begin
                        fail_timing = fail_timing + 1;
                        if (failures < 40)
                            $display("  expander %0d answered at pin time %0d, want %0d", w, pin_time,
                                     want_edge[w]);
                        report("timing", "answer toggle not at the edge of its examination");
                    end
                    delay = pin_time[31:0] - (want_tick[w] + 32'd4);
                    if (delay < delay_least)
                        delay_least = delay;
                    if (delay > delay_most)
                        delay_most = delay;
                    state[w] = 3'd0;
                    answers_checked = answers_checked + 1;
                end
            end else if (match_hit[w] != hit_last[w]) begin
                fail_hold = fail_hold + 1;
                report("hold", "match_hit changed without an answer toggle");
            end
            answer_last[w] = match_answer[w];
            hit_last[w] = match_hit[w];
        end
    end

    // PUBLISHED
    // published must be low from the cycle after a match-timeout record is
    // queued until it is stored, and while the logger's record stage holds it
    reg waiting_last = 1'b0;
    integer fail_published = 0;

    always @(posedge pin_clk) begin
        if (published && (logger.record_any || record_waiting && waiting_last)) begin
            fail_published = fail_published + 1;
            report("published", "published while a match-timeout record is queued");
        end
        waiting_last <= record_waiting;
    end

    // READER
    integer read_index = 0;
    reg     reader_on = 1'b1;

    always @(posedge sram_clk) begin
        if (record_valid) begin
            if (read_index >= expected_count) begin
                fail_record = fail_record + 1;
                report("record", "record read that was never expected");
            end else if (record !== expected[read_index]) begin
                fail_record = fail_record + 1;
                if (failures < 40)
                    $display("  record %0d: got %h, want %h", read_index, record, expected[read_index]);
                report("record", "record differs from the model");
            end
            read_index = read_index + 1;
            records_checked = records_checked + 1;
        end
        read_request <= reader_on && !sram_rst && ($unsigned($random(seed)) % 100) < 60;
    end

    // HELPERS
    integer i;
    integer count;
    reg [47:0] base;
    reg [15:0] codes;
    reg [39:0] order;
    integer    takes;

    task wait_pin;
        input integer cycles;
        repeat (cycles) @(posedge pin_clk);
    endtask

    task clear_model;
        begin
            for (e = 0; e < 12; e = e + 1) begin
                if (state[e] == 3'd1 || state[e] == 3'd3)
                    state[e] = 3'd4;
                queued_of[e] = 1'b0;
            end
            queue_head = 0;
            queue_tail = 0;
            expected_count = 0;
            read_index = 0;
            lost_count = 0;
            for (pin = 0; pin < 32; pin = pin + 1)
                strobe_ticks[pin] = 0;
        end
    endtask

    // arm both sides with pin time stopped at 0, then start pin time
    task arm_and_start;
        begin
            @(posedge pin_clk);
            running <= 1'b0;
            pin_arm <= 1'b1;
            jump_time = 48'd0;
            jump = 1'b1;
            @(posedge pin_clk);
            pin_arm <= 1'b0;
            clear_model;
            wait_pin(40);
            running <= 1'b1;
            wait_pin(2);
        end
    endtask

    // request from the core domain, as an expander sends it
    task request;
        input integer  expander;
        input [31:0]   at_tick;
        input [1:0]    in_group;
        input [15:0]   in_codes;
        input          in_record;
        begin
            @(negedge core_clk);
            match_tick[32*expander +: 32] = at_tick;
            match_group[2*expander +: 2] = in_group;
            match_codes[16*expander +: 16] = in_codes;
            match_record[expander] = in_record;
            want_tick[expander] = at_tick;
            want_group[expander] = in_group;
            want_codes[expander] = in_codes;
            want_record[expander] = in_record;
            state[expander] = 3'd1;
            match_request[expander] = ~match_request[expander];
        end
    endtask

    // Request toggled one time unit after the edge after which pin time is
    // P with P mod 16 = expander + 4. Three edges later the toggle has
    // passed the synchronizer and marked the slot, which is read in the
    // cycle of pin time P + 3, the slot's turn, and decided at P + 4. A tick
    // of P + 4 is therefore just in time and P + 3 is late.
    task request_at_turn;
        input integer  expander;
        input integer  offset;       // tick relative to pin time in the decision cycle
        input [1:0]    in_group;
        input [15:0]   in_codes;
        begin
            @(posedge pin_clk);
            #1;
            while (pin_time[3:0] != expander + 4) begin
                @(posedge pin_clk);
                #1;
            end
            match_tick[32*expander +: 32] = pin_time[31:0] + 32'd4 + offset;
            match_group[2*expander +: 2] = in_group;
            match_codes[16*expander +: 16] = in_codes;
            match_record[expander] = 1'b0;
            want_tick[expander] = pin_time[31:0] + 32'd4 + offset;
            want_group[expander] = in_group;
            want_codes[expander] = in_codes;
            want_record[expander] = 1'b0;
            state[expander] = offset < 0 ? 3'd3 : 3'd1;
            match_request[expander] = ~match_request[expander];
        end
    endtask

    task fix_tick;
        input [47:0] at_tick;
        input [31:0] high;
        input [31:0] low;
        input [31:0] fail;
        begin
            tick_high[at_tick[12:0]] = high;
            tick_low[at_tick[12:0]] = low;
            tick_fail[at_tick[12:0]] = fail;
            tick_fixed[at_tick[12:0]] = 1'b1;
        end
    endtask

    function any_waiting;
        input integer dummy;
        integer x;
        begin
            any_waiting = 1'b0;
            for (x = 0; x < 12; x = x + 1)
                if (state[x] == 3'd1 || state[x] == 3'd2)
                    any_waiting = 1'b1;
        end
    endfunction

    task wait_answers;
        begin
            count = 0;
            while (any_waiting(0) && count < 5000) begin
                @(posedge pin_clk);
                count = count + 1;
            end
            wait_pin(2);
            for (e = 0; e < 12; e = e + 1)
                if (state[e] == 3'd1 || state[e] == 3'd2) begin
                    fail_answer = fail_answer + 1;
                    report("answer", "compare never answered");
                    state[e] = 3'd0;
                end
        end
    endtask

    task drain_records;
        begin
            wait_pin(60);
            count = 0;
            while ((records_held != 10'd0 || read_index < expected_count) && count < 20000) begin
                wait_pin(1);
                count = count + 1;
            end
            wait_pin(40);
            if (read_index != expected_count) begin
                fail_record = fail_record + 1;
                if (failures < 40)
                    $display("  read %0d records, want %0d", read_index, expected_count);
                report("record", "records missing");
            end
        end
    endtask

    task check_counts;
        begin
            for (pin = 0; pin < 32; pin = pin + 1)
                if (fail_count[16*pin +: 16] != strobe_ticks[pin]) begin
                    fail_count_check = fail_count_check + 1;
                    if (failures < 40)
                        $display("  pin %0d: count %0d, want %0d", pin, fail_count[16*pin +: 16],
                                 strobe_ticks[pin]);
                    report("fail_count", "fail counter differs from the failing strobes");
                end
        end
    endtask

    function [15:0] random_codes;
        input integer dummy;
        integer k;
        begin
            random_codes = $random(seed);
            if (random_codes == 16'd0)
                random_codes = 16'h0004;
        end
    endfunction

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_match_unit.vcd");
            $dumpvars(0, tb_match_unit);
        end
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        for (i = 0; i < 8192; i = i + 1)
            tick_fixed[i] = 1'b0;
        for (e = 0; e < 12; e = e + 1)
            state[e] = 3'd0;
        queued_of = 12'd0;
        for (pin = 0; pin < 32; pin = pin + 1)
            strobe_ticks[pin] = 0;

        wait_pin(4);
        pin_rst = 1'b0;
        sram_rst = 1'b0;
        wait_pin(4);

        // SEVERAL EXPANDERS AT ONE TICK
        // Five compares at one tick over three groups, with a fixed level
        // pattern so that some match and some do not. The tick is 12 modulo
        // 16, so expander 11 waits the longest for its examination.
        $display("phase: one tick");
        arm_and_start;
        base = pin_time + 48'd200;
        base[3:0] = 4'd12;
        fix_tick(base, 32'hF0F0_A5A5, 32'h0F0F_5A5A, 32'd0);
        request(0, base[31:0], 2'd0, 16'h5555, 1'b0);        // low on every pin, misses
        request(3, base[31:0], 2'd0, 16'h9999, 1'b0);        // 5A: low on 1, 3, 4, 6
        request(5, base[31:0], 2'd3, 16'hAA00, 1'b0);        // F0: high on pins 4 to 7
        request(7, base[31:0], 2'd2, 16'h0055, 1'b0);        // 0F: low on pins 0 to 3
        request(11, base[31:0], 2'd1, 16'hFFFF, 1'b0);       // mid on every pin, misses
        wait_answers;
        if (delay_least != 10 || delay_most != 21) begin
            fail_timing = fail_timing + 1;
            if (failures < 40)
                $display("  answers %0d to %0d edges after the sample, want 10 to 21", delay_least, delay_most);
            report("timing", "answers of one tick not at the edges of their examinations");
        end

        // A COMPARE AND A STROBE ON ONE PIN AT ONE TICK
        // Pin 9 fails its strobe and is compared at the same tick. The
        // strobe is logged and counted, the compare makes no record.
        $display("phase: compare and strobe");
        base = pin_time + 48'd150;
        base[3:0] = 4'd2;
        fix_tick(base, 32'h0000_0000, 32'h0000_0000, 32'h0000_0200);
        request(2, base[31:0], 2'd1, 16'h0008, 1'b0);        // pin 9 high, misses
        request(4, base[31:0], 2'd1, 16'h000C, 1'b1);        // pin 9 mid, matches
        wait_answers;
        if (delay_least != 6) begin
            fail_timing = fail_timing + 1;
            report("timing", "a compare examined at its own tick not answered six edges after the sample");
        end
        drain_records;
        check_counts;

        // LATE REQUEST
        // A request is late when pin time in its decision cycle has passed
        // its tick, and compared otherwise.
        $display("phase: late");
        request_at_turn(6, 0, 2'd2, 16'h0300);
        wait_answers;
        if (late) begin
            fail_late = fail_late + 1;
            report("late", "request just in time flagged late");
        end
        request_at_turn(8, -1, 2'd3, 16'h0C30);              // lowest compared pin is 24 + 2
        wait_pin(20);
        if (!late || late_pin != 5'd26) begin
            fail_late = fail_late + 1;
            if (failures < 40)
                $display("  late %b pin %0d, want 1 and 26", late, late_pin);
            report("late", "late request not flagged with its lowest compared pin");
        end
        request_at_turn(9, -40, 2'd0, 16'h0001);
        wait_pin(20);
        if (late_pin != 5'd26) begin
            fail_late = fail_late + 1;
            report("late", "a later late request replaced the first late pin");
        end
        wait_answers;

        // RECORDS NEXT TO STROBE RECORDS
        // Three timeouts at one tick S = 0 modulo 16, examined at S + 1,
        // S + 4 and S + 10, may take the slots of S + 4, S + 7 and S + 13.
        // Strobe fails at S, S + 4, S + 5, S + 7 and S + 13 push them to
        // S + 6, S + 8 and S + 14, so the records read back as strobe,
        // strobe, strobe, expander 1, strobe, expander 4, strobe, expander
        // 10. One more timeout follows at a tick without any.
        $display("phase: records");
        arm_and_start;
        if (late) begin
            fail_late = fail_late + 1;
            report("late", "arm did not clear late");
        end
        base = pin_time + 48'd300;
        base[3:0] = 4'd0;
        fix_tick(base, 32'h1234_5678, 32'h8765_4321, 32'h0000_0001);
        for (i = 1; i < 16; i = i + 1)
            fix_tick(base + i, 32'h0, 32'h0, (i == 4 || i == 5 || i == 7 || i == 13) ? 32'h0000_0100 << i : 32'h0);
        request(10, base[31:0], 2'd2, 16'hFFFF, 1'b1);
        request(1, base[31:0], 2'd0, 16'h5555, 1'b1);
        request(4, base[31:0], 2'd3, 16'hAAAA, 1'b1);
        request(5, base[31:0], 2'd1, 16'h0000 | 16'h4000, 1'b0);
        wait_answers;
        wait_pin(30);
        order = 0;
        for (i = 0; i < 8 && i < expected_count; i = i + 1)
            order = {order[39:0], expected[i][47] ? {1'b1, expected[i][51:48]} : 5'd0};
        if (expected_count != 8 || order != {5'd0, 5'd0, 5'd0, 5'd17, 5'd0, 5'd20, 5'd0, 5'd26}) begin
            fail_record = fail_record + 1;
            if (failures < 40)
                $display("  %0d records in the order %h", expected_count, order);
            report("record", "model places the records of one tick in the wrong slots");
        end
        base = pin_time + 48'd100;
        fix_tick(base, 32'hFFFF_FFFF, 32'h0, 32'h0);
        request(7, base[31:0], 2'd1, 16'h0001, 1'b1);
        wait_answers;
        drain_records;
        if (match_records != 4) begin
            fail_record = fail_record + 1;
            if (failures < 40)
                $display("  %0d match-timeout records, want 4", match_records);
            report("record", "match-timeout records missing from the model");
        end
        check_counts;

        // RANDOM TRAFFIC
        $display("phase: random");
        fail_percent = 40;
        for (i = 0; i < 400; i = i + 1) begin
            base = pin_time + 48'd48;
            for (e = 0; e < 12; e = e + 1)
                if (($unsigned($random(seed)) % 3) == 0)
                    request(e, base[31:0] + ($unsigned($random(seed)) % 24), $random(seed),
                            random_codes(0), $random(seed));
            wait_answers;
            if (failures > 40)
                i = 400;
        end
        fail_percent = 0;
        drain_records;
        check_counts;
        if (dropped != 0 || overflow) begin
            fail_dropped = fail_dropped + 1;
            report("dropped", "records dropped in random traffic");
        end

        $display("  %0d answers so far", answers_checked);

        // ARM AND ABORT EMPTY THE SLOTS
        $display("phase: arm and abort");
        base = pin_time + 48'd100;
        request(0, base[31:0], 2'd0, 16'h0001, 1'b1);
        request(6, base[31:0], 2'd2, 16'h0002, 1'b1);
        wait_pin(20);
        arm_and_start;
        jump_time = base - 48'd50;
        jump = 1'b1;
        wait_pin(100);
        base = pin_time + 48'd60;
        request(1, base[31:0], 2'd0, 16'h0001, 1'b1);
        wait_pin(20);
        @(posedge pin_clk);
        pin_abort <= 1'b1;
        wait_pin(100);
        for (e = 0; e < 12; e = e + 1)
            if (state[e] == 3'd1)
                state[e] = 3'd4;
        if (record_waiting) begin
            fail_clear = fail_clear + 1;
            report("clear", "abort left a record queued");
        end
        @(posedge pin_clk);
        pin_abort <= 1'b0;
        arm_and_start;
        base = pin_time + 48'd60;
        request(0, base[31:0], 2'd0, 16'h0003, 1'b0);
        request(1, base[31:0], 2'd0, 16'h0003, 1'b0);
        request(6, base[31:0], 2'd0, 16'h0003, 1'b0);
        wait_answers;
        for (e = 0; e < 12; e = e + 1)
            if (state[e] == 3'd4)
                state[e] = 3'd0;

        // PIN RESET ALONE IN MID-WAIT
        // Expander 3 waits when the reset comes, expander 2 toggles during
        // it, and expander 9's toggle reaches the unit in the first cycle
        // after the reset ends.
        $display("phase: pin reset");
        base = pin_time + 48'd200;
        request(3, base[31:0], 2'd0, 16'h0001, 1'b1);
        wait_pin(20);
        @(posedge pin_clk);
        running <= 1'b0;
        pin_rst <= 1'b1;
        wait_pin(3);
        request(2, base[31:0], 2'd0, 16'h0001, 1'b1);
        state[2] = 3'd4;
        state[3] = 3'd4;
        wait_pin(10);
        @(posedge pin_clk);
        #1;
        match_tick[32*9 +: 32] = 32'd100;
        match_group[2*9 +: 2] = 2'd1;
        match_codes[16*9 +: 16] = 16'h0010;
        match_record[9] = 1'b0;
        want_tick[9] = 32'd100;
        want_group[9] = 2'd1;
        want_codes[9] = 16'h0010;
        want_record[9] = 1'b0;
        state[9] = 3'd1;
        match_request[9] = ~match_request[9];
        jump_time = 48'd0;
        jump = 1'b1;
        @(posedge pin_clk);
        @(posedge pin_clk);
        pin_rst <= 1'b0;
        @(posedge pin_clk);
        #1;
        if (dut.arrived != 12'h200 || dut.waiting != 12'h000) begin
            fail_reset = fail_reset + 1;
            if (failures < 40)
                $display("  arrived %h waiting %h, want 200 and 000", dut.arrived, dut.waiting);
            report("reset", "first cycle after the pin reset: slots not as expected");
        end
        modelling = 1'b0;
        running <= 1'b1;
        wait_answers;
        wait_pin(300);
        if (state[2] != 3'd4 || state[3] != 3'd4) begin
            fail_reset = fail_reset + 1;
            report("reset", "a request from before or during the reset was answered");
        end
        state[2] = 3'd0;
        state[3] = 3'd0;
        modelling = 1'b1;

        // A FULL TICK QUEUE ACROSS THE WRAP OF THE TICK
        // Failing strobes on every tick hold twelve timeouts at twelve ticks
        // in the queue. The ticks run from 12 below the 32-bit wrap of the
        // tick to 10 above it, so some are decided after pin time has
        // wrapped, and their records must keep bit 32 of the time.
        $display("phase: full queue");
        arm_and_start;
        jump_time = 48'h0_FFFF_FF00;
        jump = 1'b1;
        wait_pin(4);
        fail_percent = 100;
        base = 48'h0_FFFF_FFF4;
        for (e = 0; e < 12; e = e + 1)
            request(e, base[31:0] + e * 2, e % 4, 16'h0001 << (2 * (e % 8)), 1'b1);
        for (e = 0; e < 12; e = e + 1)
            fix_tick(base + e * 2, 32'h0, 32'h0, 32'h1);
        wait_answers;
        wait_pin(20);
        if (deepest < 12) begin
            fail_record = fail_record + 1;
            if (failures < 40)
                $display("  queue reached %0d records, want 12", deepest);
            report("record", "the tick queue did not fill to twelve entries");
        end
        fail_percent = 0;
        drain_records;
        if (pin_time[32] != 1'b1 || match_records < 12) begin
            fail_record = fail_record + 1;
            report("record", "records across the tick wrap missing");
        end
        $display("  deepest queue %0d records", deepest);

        // RECORD LOST WHILE ITS EXPANDER HAS ONE QUEUED
        // Strobe fails on every tick hold the queue, and expander 4 times
        // out twice. The second record is counted as dropped.
        $display("phase: lost");
        arm_and_start;
        fail_percent = 100;
        base = pin_time + 48'd60;
        request(4, base[31:0], 2'd0, 16'h0001, 1'b1);
        fix_tick(base, 32'h0, 32'h0, 32'h1);
        wait_answers;
        request(4, base[31:0] + 32'd60, 2'd0, 16'h0001, 1'b1);
        fix_tick(base + 60, 32'h0, 32'h0, 32'h1);
        count = 0;
        while (!records_lost && count < 200) begin
            @(posedge pin_clk);
            count = count + 1;
        end
        @(posedge pin_clk);
        #1;
        if (logger.write_dropped != 1 || !logger.write_overflow || lost_count != 1) begin
            fail_dropped = fail_dropped + 1;
            if (failures < 40)
                $display("  dropped %0d overflow %b, model lost %0d", logger.write_dropped,
                         logger.write_overflow, lost_count);
            report("dropped", "record of an expander with one queued not counted as dropped");
        end
        // Once the strobes pass again the logger must take exactly one
        // record, the first, because the lost one was never queued.
        fail_percent = 0;
        takes = 0;
        for (count = 0; count < 100; count = count + 1) begin
            @(posedge pin_clk);
            takes = takes + record_take;
        end
        if (takes != 1 || record_waiting) begin
            fail_dropped = fail_dropped + 1;
            if (failures < 40)
                $display("  %0d records taken after the loss, want 1", takes);
            report("dropped", "the lost record was queued beside its expander's first one");
        end
        wait_answers;
        modelling = 1'b0;
        wait_pin(100);

        // SUMMARY
        $display("round trip, pin side: %0d to %0d pin_clk edges from the comparator sample of S to the answer toggle",
                 delay_least, delay_most);
        $display("coverage: %0d answers, %0d records read back, %0d match-timeout records", answers_checked,
                 records_checked, match_records);
        $display("checks failed: answer %0d timing %0d hold %0d late %0d record %0d clear %0d reset %0d fail_count %0d dropped %0d published %0d",
                 fail_answer, fail_timing, fail_hold, fail_late, fail_record, fail_clear, fail_reset,
                 fail_count_check, fail_dropped, fail_published);
        if (failures == 0)
            $display("PASS tb_match_unit");
        else
            $display("FAIL tb_match_unit (%0d failures)", failures);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL timeout: tb_match_unit did not finish");
        $finish;
    end

endmodule
