// Self-checking testbench for pin_group: resolver, FIFO, formatter, late, abort and resets.
`timescale 1ns/1ps

module tb_pin_group;

    localparam [1:0]  GROUP = 2'd2;
    localparam        MAX_EVENTS = 140000;
    localparam        MAX_ENTRIES = 70000;
    localparam [47:0] ALL_ONES = {48{1'b1}};

    // CLOCKS
    // core_clk near 90 MHz and pin_clk at 125 MHz, with no common period,
    // so the crossing phases drift through the run.
    reg core_clk = 1'b0;
    reg pin_clk = 1'b0;

    reg sram_clk = 1'b0;

    always #5.557 core_clk = ~core_clk;
    always #4.000 pin_clk = ~pin_clk;
    always #4.050 sram_clk = ~sram_clk;

    // DUT
    reg          core_rst = 1'b1;
    reg          pin_rst = 1'b1;
    reg          arm = 1'b0;
    reg          flush = 1'b0;
    reg          root_valid = 1'b0;
    reg  [57:0]  root_event = 58'd0;
    wire         root_credit;
    wire         take_ready = dut.take_ready;   // the group takes from its entry queue
    reg  [47:0]  root_watermark = 48'd0;
    reg  [39:0]  pin_priority = 40'd0;
    wire [127:0] conflicts;
    wire         active;
    reg          pin_arm = 1'b0;
    reg          pin_abort = 1'b0;
    reg  [47:0]  pin_time = 48'd0;
    reg          running = 1'b0;
    wire [7:0]   drive_data;
    wire [7:0]   drive_enable;
    reg  [7:0]   comp_high = 8'd0;
    reg  [7:0]   comp_low = 8'd0;
    wire [7:0]   strobe_valid;
    wire [7:0]   strobe_fail;
    wire [7:0]   strobe_high;
    wire [7:0]   strobe_low;
    wire         late;
    wire [4:0]   late_pin;
    wire         drained;

    pin_group #(
        .GROUP (GROUP)
    ) dut (
        .core_clk       (core_clk),
        .core_rst       (core_rst),
        .arm            (arm),
        .flush          (flush),
        .root_valid     (root_valid),
        .root_event     (root_event),
        .root_credit    (root_credit),
        .root_watermark (root_watermark),
        .pin_priority   (pin_priority),
        .conflicts      (conflicts),
        .active         (active),
        .pin_clk        (pin_clk),
        .pin_rst        (pin_rst),
        .pin_arm        (pin_arm),
        .pin_abort      (pin_abort),
        .pin_time       (pin_time),
        .running        (running),
        .drive_data     (drive_data),
        .drive_enable   (drive_enable),
        .comp_high      (comp_high),
        .comp_low       (comp_low),
        .strobe_valid   (strobe_valid),
        .strobe_fail    (strobe_fail),
        .strobe_high    (strobe_high),
        .strobe_low     (strobe_low),
        .late           (late),
        .late_pin       (late_pin),
        .drained        (drained)
    );

    // FAIL LOGGER ON THE GROUP'S STROBES
    reg          read_request = 1'b0;
    wire         record_valid;
    wire [143:0] record;
    wire [9:0]   records_held;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [511:0] fail_count;
    wire         overflow;
    wire [31:0]  dropped;
    wire         counts_final;
    /* verilator lint_on UNUSEDSIGNAL */

    fail_logger logger (
        .pin_clk      (pin_clk),
        .pin_rst      (pin_rst),
        .pin_arm      (pin_arm),
        .pin_abort    (pin_abort),
        .pin_time     (pin_time),
        .strobe_fail  ({24'd0, strobe_fail}),
        .strobe_high  ({24'd0, strobe_high}),
        .strobe_low   ({24'd0, strobe_low}),
        .tick_levels  (),
        .match_waiting (1'b0),
        .match_fields (14'd0),
        .match_stored (111'd0),
        .match_lost   (1'b0),
        .match_take   (),
        .fail_count   (fail_count),
        .sram_clk     (sram_clk),
        .sram_rst     (core_rst),
        .read_request (read_request),
        .read_rewind  (1'b0),
        .read_confirm (1'b1),
        .records_freed(),
        .record_valid (record_valid),
        .record       (record),
        .records_held (records_held),
        .overflow     (overflow),
        .dropped      (dropped),
        .counts_final (counts_final)
    );

    // RESULT BOOKKEEPING
    integer seed = 1;
    integer failures = 0;
    integer fail_resolver = 0;
    integer fail_conflicts = 0;
    integer fail_holding = 0;
    integer fail_overflow = 0;
    integer fail_drive = 0;
    integer fail_strobe = 0;
    integer fail_late = 0;
    integer fail_abort = 0;
    integer fail_reset = 0;
    integer fail_active = 0;
    integer fail_drained = 0;
    integer fail_progress = 0;
    integer fail_record = 0;
    integer seen_records = 0;
    integer seen_entries = 0;
    integer seen_strobes = 0;
    integer seen_failing = 0;

    task summary;
        begin
            $display("coverage: %0d FIFO entries, %0d strobes checked, %0d of them failing, %0d fail records",
                     seen_entries, seen_strobes, seen_failing, seen_records);
            $display("checks failed: resolver %0d conflicts %0d holding %0d fifo_overflow %0d drive_timing %0d",
                     fail_resolver, fail_conflicts, fail_holding, fail_overflow, fail_drive);
            $display("               strobe %0d late %0d abort %0d reset %0d active %0d progress %0d fail_record %0d drained %0d",
                     fail_strobe, fail_late, fail_abort, fail_reset, fail_active, fail_progress, fail_record,
                     fail_drained);
            if (failures == 0)
                $display("PASS tb_pin_group");
            else
                $display("FAIL tb_pin_group (%0d failures)", failures);
            $finish;
        end
    endtask

    // A broken design can fail on every cycle, so the run stops early.
    task report;
        input [8*16-1:0] check;
        input [8*80-1:0] message;
        begin
            failures = failures + 1;
            if (failures <= 40)
                $display("FAIL %0s: %0s (t=%0t)", check, message, $time);
            if (failures == 500)
                summary;
        end
    endtask

    // EVENT LIST
    reg [47:0] ev_time   [0:MAX_EVENTS-1];
    reg [3:0]  ev_exp    [0:MAX_EVENTS-1];
    reg [2:0]  ev_pin    [0:MAX_EVENTS-1];
    reg        ev_kind   [0:MAX_EVENTS-1];
    reg [1:0]  ev_value  [0:MAX_EVENTS-1];
    integer    ev_count;

    task add_event;
        input [47:0] time_value;
        input [3:0]  expander;
        input [2:0]  pin;
        input        kind;
        input [1:0]  value;
        begin
            ev_time[ev_count]  = time_value;
            ev_exp[ev_count]   = expander;
            ev_pin[ev_count]   = pin;
            ev_kind[ev_count]  = kind;
            ev_value[ev_count] = value;
            ev_count = ev_count + 1;
        end
    endtask

    // REFERENCE RESOLVER
    reg [47:0] exp_time   [0:8*MAX_ENTRIES-1];
    reg [1:0]  exp_drive  [0:8*MAX_ENTRIES-1];
    reg [1:0]  exp_strobe [0:8*MAX_ENTRIES-1];
    integer    exp_count  [0:7];
    integer    exp_conf   [0:7];

    reg        model_valid  [0:7];
    reg [47:0] model_time   [0:7];
    reg [1:0]  model_drive  [0:7];
    reg [3:0]  model_downer [0:7];
    reg [1:0]  model_strobe [0:7];
    reg [3:0]  model_sowner [0:7];

    task model_emit;
        input integer pin;
        integer slot;
        begin
            slot = pin * MAX_ENTRIES + exp_count[pin];
            exp_time[slot]   = model_time[pin];
            exp_drive[slot]  = model_drive[pin];
            exp_strobe[slot] = model_strobe[pin];
            exp_count[pin]   = exp_count[pin] + 1;
            model_valid[pin] = 1'b0;
        end
    endtask

    task build_expected;
        integer i;
        integer pin;
        reg     preferred;
        begin
            for (pin = 0; pin < 8; pin = pin + 1) begin
                exp_count[pin] = 0;
                exp_conf[pin] = 0;
                model_valid[pin] = 1'b0;
            end
            for (i = 0; i < ev_count; i = i + 1) begin
                pin = ev_pin[i];
                preferred = pin_priority[5*pin+4] && pin_priority[5*pin +: 4] == ev_exp[i];
                if (model_valid[pin] && model_time[pin] == ev_time[i]) begin
                    if (!ev_kind[i]) begin
                        if (model_drive[pin] == 2'd0 || model_downer[pin] == ev_exp[i] || preferred) begin
                            if (model_drive[pin] != 2'd0 && model_downer[pin] != ev_exp[i])
                                exp_conf[pin] = exp_conf[pin] + 1;
                            model_drive[pin] = ev_value[i];
                            model_downer[pin] = ev_exp[i];
                        end else
                            exp_conf[pin] = exp_conf[pin] + 1;
                    end else begin
                        if (model_strobe[pin] == 2'd0 || model_sowner[pin] == ev_exp[i] || preferred) begin
                            if (model_strobe[pin] != 2'd0 && model_sowner[pin] != ev_exp[i])
                                exp_conf[pin] = exp_conf[pin] + 1;
                            model_strobe[pin] = ev_value[i];
                            model_sowner[pin] = ev_exp[i];
                        end else
                            exp_conf[pin] = exp_conf[pin] + 1;
                    end
                end else begin
                    if (model_valid[pin])
                        model_emit(pin);
                    model_valid[pin]  = 1'b1;
                    model_time[pin]   = ev_time[i];
                    model_drive[pin]  = ev_kind[i] ? 2'd0 : ev_value[i];
                    model_downer[pin] = ev_exp[i];
                    model_strobe[pin] = ev_kind[i] ? ev_value[i] : 2'd0;
                    model_sowner[pin] = ev_exp[i];
                end
            end
            for (pin = 0; pin < 8; pin = pin + 1) begin
                if (model_valid[pin])
                    model_emit(pin);
                if (exp_conf[pin] > 65535)
                    exp_conf[pin] = 65535;
            end
        end
    endtask

    // ROOT DRIVER
    // The watermark is the time of the next event to hand over, less a
    // random lag, so it never exceeds an event handed over later.
    integer    send_index = 0;
    reg        driving = 1'b0;
    integer    gap_percent = 0;
    integer    lag_max = 0;
    reg [47:0] watermark_cap = ALL_ONES;
    integer    pause_at = -1;

    reg [47:0] next_watermark;
    integer    lag;

    // The root holds four credits for the group's entry queue, spends one on
    // every event it sends and gets one back with each root_credit.
    integer    root_credits = 4;

    always @(posedge core_clk) begin
        if (root_valid)
            send_index = send_index + 1;
        if (core_rst || flush)
            root_credits = 4;
        else
            root_credits = root_credits - root_valid + root_credit;
        if (root_credits > 4 || root_credits < 0) begin
            fail_resolver = fail_resolver + 1;
            report("credits", "root credit count outside 0 to 4");
        end

        if (driving && send_index < ev_count && send_index != pause_at && root_credits > 0
            && ($unsigned($random(seed)) % 100) >= gap_percent) begin
            root_valid <= 1'b1;
            root_event <= {ev_value[send_index], ev_kind[send_index], ev_pin[send_index],
                           ev_exp[send_index], ev_time[send_index]};
        end else
            root_valid <= 1'b0;

        if (send_index < ev_count) begin
            lag = (lag_max > 0) ? $unsigned($random(seed)) % (lag_max + 1) : 0;
            next_watermark = (ev_time[send_index] > lag) ? ev_time[send_index] - lag : 48'd0;
        end else
            next_watermark = ALL_ONES;
        if (!driving)
            next_watermark = 48'd0;
        root_watermark <= (next_watermark < watermark_cap) ? next_watermark : watermark_cap;
    end

    // SHARED CONFLICT INCREMENTER
    // The group's eight conflict counters share one incrementer, which counts
    // right only while at most one resolver flags a conflict in a cycle.
    always @(posedge core_clk)
        if (!core_rst && (dut.conflict_pulse & (dut.conflict_pulse - 8'd1)) != 8'd0) begin
            fail_conflicts = fail_conflicts + 1;
            report("conflicts", "two resolvers flag a conflict in one cycle");
        end

    // FIFO WRITE CHECK
    integer written [0:7];
    integer max_used [0:7];

    genvar probe;
    generate
        for (probe = 0; probe < 8; probe = probe + 1) begin : monitor
            wire [35:0] data = dut.lane[probe].write_data;
            wire [9:0]  used = dut.lane[probe].fifo.write_ptr - dut.lane[probe].fifo.read_ptr;
            integer     slot;

            always @(posedge core_clk) begin
                if (!core_rst && dut.lane[probe].write_enable) begin
                    slot = probe * MAX_ENTRIES + written[probe];
                    if (written[probe] >= exp_count[probe]) begin
                        fail_resolver = fail_resolver + 1;
                        report("resolver", "unexpected FIFO entry");
                    end else if (data !== {exp_strobe[slot], exp_drive[slot], exp_time[slot][31:0]}) begin
                        fail_resolver = fail_resolver + 1;
                        if (failures < 40) $display("  pin %0d entry %0d: got %h, want time %0d drive %0d strobe %0d",
                                 probe, written[probe], data, exp_time[slot], exp_drive[slot], exp_strobe[slot]);
                        report("resolver", "FIFO entry differs from the model");
                    end
                    written[probe] = written[probe] + 1;
                    seen_entries = seen_entries + 1;
                end
                if (!core_rst && used > 10'd512) begin
                    fail_overflow = fail_overflow + 1;
                    report("fifo_overflow", "per-pin FIFO written beyond 512 entries");
                end
                if (!core_rst && dut.lane[probe].write_enable && used >= 10'd512) begin
                    fail_overflow = fail_overflow + 1;
                    report("fifo_overflow", "per-pin FIFO written while it holds 512 entries");
                end
                if (used <= 10'd512 && used > max_used[probe])
                    max_used[probe] = used;
            end
        end
    endgenerate

    // PIN TIME
    reg        start_request = 1'b0;
    reg        stop_request = 1'b0;
    reg [47:0] base_time = 48'd0;
    integer    pin_edge = 0;
    integer    start_edge = -1;

    always @(posedge pin_clk) begin
        pin_edge = pin_edge + 1;
        if (start_request) begin
            running <= 1'b1;
            pin_time <= base_time;
            start_edge = pin_edge;
            start_request <= 1'b0;
        end else if (stop_request) begin
            running <= 1'b0;
            stop_request <= 1'b0;
        end else if (running)
            pin_time <= pin_time + 48'd1;
    end

    // COMPARATOR MODEL
    function [1:0] comparator;
        input integer pin;
        input integer cycle;
        reg   [31:0]  mix;
        begin
            mix = cycle * 32'd2654435761 + pin * 32'd40503;
            comparator = mix[17:16];
        end
    endfunction

    function passes;
        input [1:0] expect_code;
        input [1:0] levels;       // {high, low}
        begin
            case (expect_code)
                2'd1:    passes = levels[0];
                2'd2:    passes = levels[1];
                2'd3:    passes = levels == 2'b00;
                default: passes = 1'b1;
            endcase
        end
    endfunction

    // OUTPUT TIMELINE CHECK
    // Drive registers for pattern time t change at edge start + 3 + t and
    // strobe results for t appear at edge start + 6 + t.
    localparam DRIVE_LAG = 3;
    localparam STROBE_LAG = 6;
    localparam COMPARE_LAG = 5;

    reg        timeline_on = 1'b0;
    reg        late_allowed = 1'b0;
    reg [143:0] record_want [0:65535];
    integer     record_count = 0;
    integer     record_read = 0;
    reg         reader_on = 1'b0;
    integer    drive_ptr [0:7];
    integer    strobe_ptr [0:7];
    reg  [7:0] want_data;
    reg  [7:0] want_enable;

    integer    pin;
    integer    offset;
    integer    slot;
    reg [47:0] tick;
    reg [1:0]  code;
    reg [1:0]  levels;
    reg        want_valid;
    reg        want_fail;

    always @(negedge pin_clk) begin
        if (!late_allowed && late && !pin_rst) begin
            fail_late = fail_late + 1;
            report("late", "late flagged in a run with every entry on time");
        end

        if (timeline_on && start_edge >= 0 && pin_edge - start_edge - STROBE_LAG >= 0
            && strobe_fail != 8'd0) begin
            record_want[record_count] = {24'd0, strobe_low, 24'd0, strobe_high, 24'd0, strobe_fail,
                                         base_time + (pin_edge - start_edge - STROBE_LAG)};
            record_count = record_count + 1;
        end

        if (timeline_on && start_edge >= 0) begin
            for (pin = 0; pin < 8; pin = pin + 1) begin
                offset = pin_edge - start_edge - DRIVE_LAG;
                if (offset >= 0) begin
                    tick = base_time + offset;
                    slot = pin * MAX_ENTRIES + drive_ptr[pin];
                    if (drive_ptr[pin] < exp_count[pin] && exp_time[slot] < tick) begin
                        fail_drive = fail_drive + 1;
                        report("drive_timing", "expected entry time passed without being applied");
                        drive_ptr[pin] = drive_ptr[pin] + 1;
                    end else if (drive_ptr[pin] < exp_count[pin] && exp_time[slot] == tick) begin
                        case (exp_drive[slot])
                            2'd1: begin want_data[pin] = 1'b0; want_enable[pin] = 1'b1; end
                            2'd2: begin want_data[pin] = 1'b1; want_enable[pin] = 1'b1; end
                            2'd3: want_enable[pin] = 1'b0;
                            default: ;
                        endcase
                        drive_ptr[pin] = drive_ptr[pin] + 1;
                    end
                end
                if (drive_data[pin] !== want_data[pin] || drive_enable[pin] !== want_enable[pin]) begin
                    fail_drive = fail_drive + 1;
                    if (failures < 40) $display("  pin %0d at pattern time %0d: drive %b%b, want %b%b", pin,
                             $signed(offset) + $signed(base_time), drive_enable[pin], drive_data[pin],
                             want_enable[pin], want_data[pin]);
                    report("drive_timing", "drive outputs differ from the expected pin state");
                end

                offset = pin_edge - start_edge - STROBE_LAG;
                if (offset >= 0) begin
                    tick = base_time + offset;
                    slot = pin * MAX_ENTRIES + strobe_ptr[pin];
                    code = 2'd0;
                    if (strobe_ptr[pin] < exp_count[pin] && exp_time[slot] == tick) begin
                        code = exp_strobe[slot];
                        strobe_ptr[pin] = strobe_ptr[pin] + 1;
                    end
                    levels = comparator(pin, offset + STROBE_LAG);
                    want_valid = code != 2'd0;
                    want_fail = want_valid && !passes(code, levels);
                    seen_strobes = seen_strobes + want_valid;
                    seen_failing = seen_failing + want_fail;
                    if (strobe_valid[pin] !== want_valid || strobe_fail[pin] !== want_fail
                        || {strobe_high[pin], strobe_low[pin]} !== levels) begin
                        fail_strobe = fail_strobe + 1;
                        if (failures < 40) $display("  pin %0d at pattern time %0d: strobe %b fail %b levels %b%b, want %b %b %b",
                                 pin, tick, strobe_valid[pin], strobe_fail[pin], strobe_high[pin],
                                 strobe_low[pin], want_valid, want_fail, levels);
                        report("strobe", "strobe result differs from the expectation");
                    end
                end else if (strobe_valid[pin] !== 1'b0) begin
                    fail_strobe = fail_strobe + 1;
                    report("strobe", "strobe result before the first tick");
                end
            end
        end

        // Comparator levels for the cycle after this edge, as the fabric
        // register in front of the group would present them.
        for (pin = 0; pin < 8; pin = pin + 1) begin
            levels = comparator(pin, pin_edge - start_edge - COMPARE_LAG + STROBE_LAG);
            comp_high[pin] <= levels[1];
            comp_low[pin]  <= levels[0];
        end
    end

    // RECORD CHECK
    // Each record must carry the pattern time of the tick whose strobes
    // failed, which ties the logger's result lag to the group's pipeline.
    always @(posedge sram_clk) begin
        if (record_valid) begin
            if (record_read >= record_count || record !== record_want[record_read]) begin
                fail_record = fail_record + 1;
                if (failures < 40)
                    $display("  record %0d: got %h, want %h", record_read, record, record_want[record_read]);
                report("fail_record", "fail record differs from the failing strobes");
            end
            record_read = record_read + 1;
            seen_records = seen_records + 1;
        end
        read_request <= reader_on && ($unsigned($random(seed)) % 2) == 0;
    end

    // PHASE CONTROL
    integer i;
    integer k;
    integer count;
    integer stalled;
    reg [47:0] now_time;

    task wait_core;
        input integer cycles;
        repeat (cycles) @(posedge core_clk);
    endtask

    task wait_pin;
        input integer cycles;
        repeat (cycles) @(posedge pin_clk);
    endtask

    task clear_run;
        begin
            ev_count = 0;
            send_index = 0;
            pause_at = -1;
            watermark_cap = ALL_ONES;
            for (pin = 0; pin < 8; pin = pin + 1) begin
                written[pin] = 0;
                max_used[pin] = 0;
                drive_ptr[pin] = 0;
                strobe_ptr[pin] = 0;
            end
            want_data = 8'd0;
            want_enable = 8'd0;
            start_edge = -1;
            timeline_on = 1'b0;
            record_count = 0;
            record_read = 0;
        end
    endtask

    task arm_both;
        begin
            @(posedge core_clk);
            arm <= 1'b1;
            @(posedge core_clk);
            arm <= 1'b0;
            @(posedge pin_clk);
            pin_arm <= 1'b1;
            @(posedge pin_clk);
            pin_arm <= 1'b0;
            record_count = 0;
            record_read = 0;
            wait_core(4);
        end
    endtask

    task flush_path;
        begin
            @(posedge core_clk);
            flush <= 1'b1;
            wait_core(4);
            flush <= 1'b0;
            wait_core(8);
        end
    endtask

    // Start the pin side once the root has handed over everything or has
    // been held off for 64 cycles, as ready would.
    task start_when_filled;
        begin
            stalled = 0;
            while (send_index < ev_count && stalled < 64) begin
                @(posedge core_clk);
                if (root_credits > 0)
                    stalled = 0;
                else
                    stalled = stalled + 1;
            end
            wait_core(20);
            @(posedge pin_clk);
            timeline_on <= 1'b1;
            start_request <= 1'b1;
            reader_on = 1'b1;
            wait_pin(2);
        end
    endtask

    task finish_run;
        input [47:0] last_time;
        begin
            count = send_index;
            stalled = 0;
            while (send_index < ev_count && stalled < 20000) begin
                @(posedge core_clk);
                stalled = (send_index == count) ? stalled + 1 : 0;
                count = send_index;
            end
            if (send_index < ev_count) begin
                fail_progress = fail_progress + 1;
                report("progress", "root held off for 20000 cycles with events left");
            end
            while (running && pin_time < last_time + 20)
                @(posedge pin_clk);
            wait_pin(4);
            for (pin = 0; pin < 8; pin = pin + 1) begin
                if (written[pin] != exp_count[pin]) begin
                    fail_resolver = fail_resolver + 1;
                    if (failures < 40) $display("  pin %0d: %0d entries written, model has %0d", pin, written[pin], exp_count[pin]);
                    report("resolver", "entry count differs from the model");
                end
                if (timeline_on && (drive_ptr[pin] != exp_count[pin] || strobe_ptr[pin] != exp_count[pin])) begin
                    fail_drive = fail_drive + 1;
                    report("drive_timing", "not every entry reached the outputs");
                end
                if (conflicts[16*pin +: 16] != exp_conf[pin]) begin
                    fail_conflicts = fail_conflicts + 1;
                    if (failures < 40) $display("  pin %0d: %0d conflicts, model has %0d", pin, conflicts[16*pin +: 16], exp_conf[pin]);
                    report("conflicts", "conflict counter differs from the model");
                end
            end
            @(posedge pin_clk);
            stop_request <= 1'b1;
            timeline_on <= 1'b0;
            @(posedge pin_clk);
            driving = 1'b0;
            stalled = 0;
            while (reader_on && (record_read != record_count || records_held != 10'd0) && stalled < 4000) begin
                @(posedge pin_clk);
                stalled = stalled + 1;
            end
            wait_pin(20);
            if (reader_on && record_read != record_count) begin
                fail_record = fail_record + 1;
                if (failures < 40)
                    $display("  %0d fail records read, %0d expected", record_read, record_count);
                report("fail_record", "fail records missing");
            end
            reader_on = 1'b0;
        end
    endtask

    // Random stream in key order at about 0.3 events per tick.
    task random_events;
        input integer total;
        input [47:0]  first_time;
        input integer pin_mask;
        reg   [47:0]  t;
        reg   [3:0]   expander;
        integer       burst;
        begin
            t = first_time;
            while (ev_count < total) begin
                t = t + 1 + $unsigned($random(seed)) % 6;
                burst = 1 + $unsigned($random(seed)) % 3;
                expander = $unsigned($random(seed)) % 4;
                for (k = 0; k < burst && ev_count < total; k = k + 1) begin
                    pin = $unsigned($random(seed)) % 8;
                    while (((pin_mask >> pin) & 1) == 0)
                        pin = $unsigned($random(seed)) % 8;
                    add_event(t, expander, pin, $random(seed), 2'd1 + $unsigned($random(seed)) % 3);
                    expander = expander + $unsigned($random(seed)) % 3;
                    if (expander > 4'd11)
                        expander = 4'd11;
                end
            end
        end
    endtask

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_pin_group.vcd");
            $dumpvars(0, tb_pin_group);
        end
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        clear_run;

        wait_core(5);
        core_rst = 1'b0;
        pin_rst = 1'b0;
        wait_core(10);

        // DIRECTED RESOLVER CASES
        $display("phase: directed");
        pin_priority = 40'd0;
        pin_priority[5*2 +: 5] = {1'b1, 4'd7};
        arm_both;
        clear_run;
        add_event(48'd10, 4'd2, 3'd0, 1'b0, 2'd1);   // same expander twice
        add_event(48'd10, 4'd2, 3'd0, 1'b0, 2'd2);
        add_event(48'd12, 4'd1, 3'd1, 1'b0, 2'd2);   // lower index keeps the slot
        add_event(48'd12, 4'd4, 3'd1, 1'b0, 2'd1);
        add_event(48'd14, 4'd3, 3'd2, 1'b1, 2'd1);   // priority expander 7 wins
        add_event(48'd14, 4'd7, 3'd2, 1'b1, 2'd2);
        add_event(48'd16, 4'd1, 3'd2, 1'b0, 2'd1);   // priority expander absent
        add_event(48'd16, 4'd5, 3'd2, 1'b0, 2'd2);
        add_event(48'd18, 4'd7, 3'd2, 1'b0, 2'd2);   // priority holder keeps it
        add_event(48'd18, 4'd9, 3'd2, 1'b0, 2'd1);
        add_event(48'd20, 4'd0, 3'd3, 1'b0, 2'd2);   // drive and strobe share an entry
        add_event(48'd20, 4'd5, 3'd3, 1'b1, 2'd3);
        add_event(48'd22, 4'd3, 3'd7, 1'b0, 2'd3);   // release then drive, same expander
        add_event(48'd22, 4'd3, 3'd7, 1'b0, 2'd2);
        add_event(48'd30, 4'd0, 3'd4, 1'b0, 2'd1);   // held until the watermark passes
        add_event(48'd40, 4'd0, 3'd5, 1'b0, 2'd2);   // held until a later tick arrives
        add_event(48'd41, 4'd0, 3'd5, 1'b0, 2'd1);
        add_event(48'd41, 4'd6, 3'd6, 1'b1, 2'd2);
        add_event(48'd60, 4'd0, 3'd4, 1'b0, 2'd3);
        build_expected;

        if (exp_conf[0] != 0 || exp_conf[1] != 1 || exp_conf[2] != 3 || exp_conf[7] != 0
            || exp_drive[0] != 2'd2 || exp_drive[MAX_ENTRIES] != 2'd2
            || exp_strobe[2*MAX_ENTRIES] != 2'd2 || exp_drive[2*MAX_ENTRIES+1] != 2'd1
            || exp_drive[2*MAX_ENTRIES+2] != 2'd2 || exp_strobe[3*MAX_ENTRIES] != 2'd3
            || exp_drive[3*MAX_ENTRIES] != 2'd2 || exp_drive[7*MAX_ENTRIES] != 2'd2) begin
            fail_resolver = fail_resolver + 1;
            report("resolver", "reference model disagrees with the ordering rules");
        end

        // watermark held at the tick: pin 4 must keep its entry
        watermark_cap = 48'd30;
        pause_at = 15;
        driving = 1'b1;
        wait_core(40);
        if (written[4] != 0) begin
            fail_holding = fail_holding + 1;
            report("holding", "entry written before the watermark passed its tick");
        end
        if (active) begin
            fail_active = fail_active + 1;
            report("active", "active with nothing moving");
        end
        watermark_cap = 48'd31;
        wait_core(8);
        if (written[4] != 1) begin
            fail_holding = fail_holding + 1;
            report("holding", "entry not written after the watermark passed its tick");
        end

        // watermark held at 40: pin 5 is written only by its next tick
        watermark_cap = 48'd40;
        pause_at = 16;
        wait_core(40);
        if (written[5] != 0) begin
            fail_holding = fail_holding + 1;
            report("holding", "entry written before a later tick or the watermark");
        end
        pause_at = -1;
        wait_core(8);
        if (written[5] != 1) begin
            fail_holding = fail_holding + 1;
            report("holding", "entry not written when a later tick arrived");
        end
        watermark_cap = ALL_ONES;
        start_when_filled;

        // the entries of ticks 41 and 60 wait in their formatters
        while (pin_time < 48'd50)
            @(posedge pin_clk);
        if (drained) begin
            fail_drained = fail_drained + 1;
            report("drained", "drained while entries wait in the formatters");
        end
        finish_run(48'd60);
        wait_core(8);
        if (active) begin
            fail_active = fail_active + 1;
            report("active", "active after the run went quiet");
        end
        if (!drained) begin
            fail_drained = fail_drained + 1;
            report("drained", "not drained after every entry was applied");
        end

        // RANDOM TRAFFIC
        $display("phase: random");
        for (pin = 0; pin < 8; pin = pin + 1)
            pin_priority[5*pin +: 5] = $unsigned($random(seed)) % 32;
        arm_both;
        clear_run;
        random_events(6000, 48'd5, 8'hFF);
        build_expected;
        gap_percent = 25;
        lag_max = 6;
        driving = 1'b1;
        start_when_filled;
        finish_run(ev_time[ev_count-1]);
        gap_percent = 0;
        lag_max = 0;

        // BACKPRESSURE, ONE PIN EVERY TICK
        $display("phase: backpressure");
        arm_both;
        clear_run;
        for (i = 0; i < 1200; i = i + 1)
            add_event(48'd8 + i, 4'd1, 3'd3, i[0], 2'd1 + i % 3);
        build_expected;
        driving = 1'b1;
        start_when_filled;
        if (max_used[3] < 505) begin
            fail_overflow = fail_overflow + 1;
            report("fifo_overflow", "backpressure phase never filled the FIFO");
        end
        finish_run(ev_time[ev_count-1]);
        $display("  pin 3 FIFO peak %0d entries", max_used[3]);

        // FLUSH WITH A FULL ENTRY QUEUE
        // The flush must empty the queue on the edge at which the root's
        // credits are refilled, and the next run must see neither side's
        // leftovers.
        $display("phase: flush with a full queue");
        arm_both;
        clear_run;
        for (i = 0; i < 1200; i = i + 1)
            add_event(48'd8 + i / 2, 4'd1, 3'd3, i[0], 2'd1 + i % 3);
        build_expected;
        driving = 1'b1;
        stalled = 0;
        while (stalled < 64) begin
            @(posedge core_clk);
            if (root_credits > 0)
                stalled = 0;
            else
                stalled = stalled + 1;
        end
        if (dut.queue_write - dut.queue_read != 3'd4)
            report("credits", "entry queue not full while the root is out of credits");
        driving = 1'b0;
        flush_path;
        if (root_credits != 4 || dut.queue_write != dut.queue_read)
            report("credits", "flush left credits spent or entries queued");
        arm_both;
        clear_run;
        random_events(600, 48'd5, 8'hFF);
        build_expected;
        driving = 1'b1;
        start_when_filled;
        finish_run(ev_time[ev_count-1]);

        // 32-BIT WRAP OF PIN TIME
        $display("phase: wrap");
        arm_both;
        clear_run;
        base_time = 48'h0000_FFFF_FF00;
        random_events(600, base_time + 4, 8'hFF);
        build_expected;
        driving = 1'b1;
        start_when_filled;
        finish_run(ev_time[ev_count-1]);
        base_time = 48'd0;

        // CONFLICT COUNTER SATURATION
        $display("phase: saturation");
        pin_priority = 40'd0;
        arm_both;
        clear_run;
        for (i = 0; i < 32800; i = i + 1) begin
            add_event(48'd10 + 8 * i, 4'd0, 3'd6, 1'b0, 2'd1);
            add_event(48'd10 + 8 * i, 4'd1, 3'd6, 1'b0, 2'd2);
            add_event(48'd10 + 8 * i, 4'd2, 3'd6, 1'b0, 2'd3);
        end
        build_expected;
        driving = 1'b1;
        start_when_filled;
        finish_run(ev_time[ev_count-1]);
        if (conflicts[16*6 +: 16] != 16'hFFFF) begin
            fail_conflicts = fail_conflicts + 1;
            report("conflicts", "conflict counter did not saturate at 65535");
        end

        // LATE EVENT
        $display("phase: late");
        arm_both;
        clear_run;
        add_event(48'd100, 4'd0, 3'd6, 1'b0, 2'd2);
        add_event(48'd1000, 4'd0, 3'd1, 1'b0, 2'd2);
        build_expected;
        @(posedge pin_clk);
        start_request <= 1'b1;
        wait_pin(200);
        late_allowed = 1'b1;
        if (late) begin
            fail_late = fail_late + 1;
            report("late", "late before any entry was due");
        end
        driving = 1'b1;
        wait_pin(40);
        if (!late || late_pin != {GROUP, 3'd6}) begin
            fail_late = fail_late + 1;
            report("late", "late entry not flagged with its pin");
        end
        if (drive_enable[6]) begin
            fail_late = fail_late + 1;
            report("late", "late entry was applied");
        end
        while (pin_time < 48'd1010)
            @(posedge pin_clk);
        if (drive_enable[1] !== 1'b1 || drive_data[1] !== 1'b1) begin
            fail_late = fail_late + 1;
            report("late", "entry behind another pin's late entry was not applied");
        end
        stop_request <= 1'b1;
        driving = 1'b0;
        wait_pin(4);
        arm_both;
        wait_pin(4);
        if (late) begin
            fail_late = fail_late + 1;
            report("late", "arm did not clear late");
        end
        late_allowed = 1'b0;
        flush_path;

        // ABORT
        $display("phase: abort");
        arm_both;
        clear_run;
        add_event(48'd20, 4'd0, 3'd0, 1'b0, 2'd1);
        add_event(48'd30, 4'd0, 3'd1, 1'b0, 2'd2);
        add_event(48'd60, 4'd0, 3'd0, 1'b0, 2'd2);
        add_event(48'd70, 4'd0, 3'd1, 1'b0, 2'd3);
        build_expected;
        driving = 1'b1;
        start_when_filled;
        timeline_on = 1'b0;
        reader_on = 1'b0;
        while (pin_time < 48'd45)
            @(posedge pin_clk);
        if (drive_enable[1:0] !== 2'b11 || drive_data[1:0] !== 2'b10) begin
            fail_abort = fail_abort + 1;
            report("abort", "drives before the abort not applied");
        end
        pin_abort <= 1'b1;
        wait_pin(2);
        if (drive_enable !== 8'd0 || drive_data[1:0] !== 2'b10) begin
            fail_abort = fail_abort + 1;
            report("abort", "abort did not release the drive enables and keep data");
        end
        while (pin_time < 48'd90)
            @(posedge pin_clk);
        if (drive_enable !== 8'd0 || drive_data[1:0] !== 2'b10) begin
            fail_abort = fail_abort + 1;
            report("abort", "formatter kept firing after abort");
        end
        stop_request <= 1'b1;
        driving = 1'b0;
        wait_pin(4);
        pin_abort <= 1'b0;
        flush_path;
        arm_both;
        if (drive_enable !== 8'd0 || drive_data !== 8'd0) begin
            fail_abort = fail_abort + 1;
            report("abort", "arm did not clear the drive outputs");
        end

        // CORE RESET IN MID-TRAFFIC
        $display("phase: core reset");
        clear_run;
        random_events(3000, 48'd5, 8'hFF);
        build_expected;
        driving = 1'b1;
        start_when_filled;
        timeline_on = 1'b0;
        reader_on = 1'b0;
        while (pin_time < 48'd300)
            @(posedge pin_clk);
        @(posedge core_clk);
        core_rst <= 1'b1;
        wait_core(3);
        @(negedge core_clk);
        if (take_ready || root_credit) begin
            fail_reset = fail_reset + 1;
            report("reset", "entry queue taken or credit returned during core reset");
        end
        wait_pin(6);
        want_data = drive_data;
        want_enable = drive_enable;
        wait_pin(200);
        if (drive_data !== want_data || drive_enable !== want_enable) begin
            fail_reset = fail_reset + 1;
            report("reset", "formatters kept firing after the core reset emptied the FIFOs");
        end
        stop_request <= 1'b1;
        driving = 1'b0;
        wait_pin(4);

        // first access in the first cycle after the reset ends
        clear_run;
        add_event(48'd15, 4'd2, 3'd4, 1'b0, 2'd2);
        add_event(48'd16, 4'd3, 3'd5, 1'b1, 2'd1);
        build_expected;
        @(posedge pin_clk);
        pin_arm <= 1'b1;
        @(posedge pin_clk);
        pin_arm <= 1'b0;
        driving = 1'b1;
        @(posedge core_clk);
        core_rst <= 1'b0;
        @(negedge core_clk);
        if (take_ready || root_credit) begin
            fail_reset = fail_reset + 1;
            report("reset", "entry queue taken or credit returned in the first cycle after the core reset");
        end
        start_when_filled;
        finish_run(48'd16);

        // PIN RESET IN MID-TRAFFIC
        $display("phase: pin reset");
        arm_both;
        clear_run;
        random_events(3000, 48'd5, 8'hFF);
        build_expected;
        driving = 1'b1;
        start_when_filled;
        timeline_on = 1'b0;
        reader_on = 1'b0;
        while (pin_time < 48'd300)
            @(posedge pin_clk);
        #1 pin_rst = 1'b1;
        #1;
        if (drive_enable !== 8'd0) begin
            fail_reset = fail_reset + 1;
            report("reset", "pin reset did not release the drive enables at once");
        end
        wait_core(4);
        @(negedge core_clk);
        if (take_ready) begin
            fail_reset = fail_reset + 1;
            report("reset", "entry queue taken while the pin side is in reset");
        end
        stop_request <= 1'b1;
        driving = 1'b0;
        wait_core(8);
        @(posedge core_clk);
        arm <= 1'b1;
        @(posedge core_clk);
        arm <= 1'b0;
        clear_run;
        add_event(48'd12, 4'd1, 3'd0, 1'b0, 2'd2);
        add_event(48'd12, 4'd1, 3'd0, 1'b1, 2'd3);
        add_event(48'd13, 4'd1, 3'd7, 1'b0, 2'd1);
        build_expected;
        driving = 1'b1;
        @(posedge pin_clk);
        pin_rst <= 1'b0;
        @(posedge pin_clk);
        pin_arm <= 1'b1;
        @(posedge pin_clk);
        pin_arm <= 1'b0;
        start_when_filled;
        finish_run(48'd13);

        summary;
    end

    initial begin
        #6_000_000;
        failures = failures + 1;
        $display("FAIL timeout: tb_pin_group did not finish");
        summary;
    end

endmodule
