// Self-checking testbench of one expander against expected event streams per group.

module tb_expander;

    localparam INDEX      = 5;
    localparam MAX_EVENTS = 40000;
    localparam ERROR_STOP = 64;           // a case with this many errors ends at once
    localparam [47:0] ALL_ONES = {48{1'b1}};
    localparam [47:0] HORIZON  = 48'd1 << 30;

    reg core_clk = 1'b0;
    always #5 core_clk = !core_clk;

    reg         core_rst;
    reg         arm;
    reg  [20:0] start_addr;
    reg         abort;
    reg  [3:0]  ev_full;
    reg  [47:0] pin_lower;

    wire        ring_valid;
    wire [35:0] ring_word;
    wire        ring_pop;
    wire        ring_mark;
    wire        ring_rewind;
    wire        ring_unmark;
    wire        ring_redirect;
    wire [20:0] ring_redirect_addr;
    wire        ring_busy;
    wire [3:0]  ev_valid;
    wire [71:0] ev_data;
    wire [47:0] g_time;
    wire        quiet;
    wire        done;
    wire        program_error;
    wire        parity_error;
    wire [20:0] error_addr;

    expander #(.INDEX(INDEX)) dut (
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
        .error_addr         (error_addr)
    );

`ifdef REAL_RING
    ring_real ring (
`else
    ring_model ring (
`endif
        .core_clk           (core_clk),
        .core_rst           (core_rst),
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

    // EXPECTED STREAMS

    reg  [47:0] expect_time  [0:MAX_EVENTS-1];
    reg  [2:0]  expect_pin   [0:MAX_EVENTS-1];
    reg         expect_kind  [0:MAX_EVENTS-1];
    reg  [1:0]  expect_value [0:MAX_EVENTS-1];
    integer     group_list   [0:3][0:MAX_EVENTS-1];
    integer     expect_count [0:3];
    integer     seen_count   [0:3];

    integer cfg_start, cfg_status, cfg_error_addr, cfg_events, cfg_marks, cfg_rewinds;
    integer cfg_unmarks, cfg_redirects, cfg_ring, cfg_full, cfg_horizon, cfg_abort_at;
    integer cfg_measure, cfg_reset_after, cfg_reset_at;

    // RUN STATE OF THE CHECKER

    reg         checking;
    reg         stopped_seen;
    reg         aborted;
    integer     case_errors;
    integer     cycle;
    integer     first_write, last_write, writes;
    reg  [47:0] guarantee_floor;         // highest g_time sampled at an earlier edge
    reg  [47:0] guarantee_last;
    reg         full_recent;
    reg  [3:0]  full_before;
    integer     after_full [0:3];        // writes since the group's ev_full rose
    integer     margin_used;             // second writes after a rise, over the whole run
    integer     quiet_run;
    integer     horizon_steps;
    integer     pops_after_done;
    integer     marks, rewinds, unmarks, redirects;
    integer     quiet_blocked;           // cycles quiet while blocked, over the whole run
    integer     pending_most;            // most commands in the guarantee queue, over the whole run

    task fail;
        input [8*80-1:0] message;
        begin
            if (case_errors < 8)
                $display("  error at cycle %0d: %0s", cycle, message);
            case_errors = case_errors + 1;
        end
    endtask

    // EVENT CHECK

    integer     group;
    integer     position;
    integer     list_index;
    integer     full_group;
    reg  [47:0] event_time;

    always @(posedge core_clk)
        if (!core_rst && checking) begin
            cycle = cycle + 1;

            if (|ev_valid) begin
                group = ev_valid[3] ? 3 : ev_valid[2] ? 2 : ev_valid[1] ? 1 : 0;
                event_time = ev_data[47:0];
                writes = writes + 1;
                if (first_write < 0)
                    first_write = cycle;
                last_write = cycle;

                if ((ev_valid & (ev_valid - 4'd1)) != 4'd0)
                    fail("two ev_valid bits at once");
                if (ev_data[71:58] != 14'd0 || ev_data[51:48] != INDEX)
                    fail("reserved bits or expander index wrong");
                if (ev_data[57:56] == 2'd0)
                    fail("event value 0");
                if (event_time < guarantee_floor)
                    fail("event earlier than a guarantee published before it");
                if (event_time >= pin_lower + HORIZON)
                    fail("event written beyond the horizon");
                if (stopped_seen || aborted)
                    fail("event written after a stop or abort");

                position = seen_count[group];
                if (position >= expect_count[group]) begin
                    fail("more events than expected in a group");
                end else begin
                    list_index = group_list[group][position];
                    if (event_time != expect_time[list_index] ||
                        ev_data[54:52] != expect_pin[list_index] ||
                        ev_data[55] != expect_kind[list_index] ||
                        ev_data[57:56] != expect_value[list_index]) begin
                        $display("  group %0d event %0d: got t=%0d pin=%0d kind=%0d value=%0d, expected t=%0d pin=%0d kind=%0d value=%0d",
                                 group, position, event_time, ev_data[54:52], ev_data[55], ev_data[57:56],
                                 expect_time[list_index], expect_pin[list_index],
                                 expect_kind[list_index], expect_value[list_index]);
                        fail("event differs from the expected stream");
                    end
                end
                seen_count[group] = seen_count[group] + 1;
            end

            // Writes after a full flag
            for (full_group = 0; full_group < 4; full_group = full_group + 1)
                if (!ev_full[full_group]) begin
                    after_full[full_group] = 0;
                end else if (ev_valid[full_group]) begin
                    after_full[full_group] = after_full[full_group] + 1;
                    if (after_full[full_group] == 2)
                        margin_used = margin_used + 1;
                    if (after_full[full_group] > 2)
                        fail("third write to a group after its ev_full rose");
                end

            // The guarantee sampled here binds every event written at a later edge.
            if (g_time < guarantee_last)
                fail("guarantee went backwards");
            guarantee_last = g_time;
            if (g_time > guarantee_floor)
                guarantee_floor = g_time;

            if (quiet && !done && cfg_horizon == 0 && !full_recent)
                fail("quiet while neither finished nor blocked");
            full_recent = |ev_full | |full_before;
            full_before = ev_full;

            if (quiet && !done)
                quiet_blocked = quiet_blocked + 1;
            if (((dut.pending_write - dut.pending_read) & 4'hF) > 4'd12)
                fail("more commands in flight than the guarantee queue was sized for");
            if (((dut.pending_write - dut.pending_read) & 4'hF) > pending_most)
                pending_most = (dut.pending_write - dut.pending_read) & 4'hF;
            marks     = marks + ring_mark;
            rewinds   = rewinds + ring_rewind;
            unmarks   = unmarks + ring_unmark;
            redirects = redirects + ring_redirect;

            if (program_error | parity_error)
                stopped_seen = 1'b1;
            if (done && ring_pop)
                pops_after_done = pops_after_done + 1;
            if (aborted && (ring_pop | ring_mark | ring_rewind | ring_unmark | ring_redirect))
                fail("ring activity after abort");
        end

    // LINK QUEUES

    // Each credit of a link is at the sender, or with one word on its way, in
    // the queue RAM or head, or on its way back, so the sum stays at eight. A
    // queue RAM holds seven words at most, which its pointers cannot show, so
    // a write while it holds seven and the head is full is checked as well.
    integer word_stored, event_stored, word_credits, event_credits;
    integer commands_bound;

    always @(posedge core_clk)
        if (!core_rst && (checking || arm)) begin
            word_stored  = (dut.decode_queue.write_ptr - dut.decode_queue.read_ptr) & 3'd7;
            event_stored = (dut.event_queue.write_ptr - dut.event_queue.read_ptr) & 3'd7;

            if (dut.decode_queue.in_valid && word_stored == 7 && dut.decode_queue.out_valid)
                fail("decode queue written while full");
            if (dut.event_queue.in_valid && event_stored == 7 && dut.event_queue.out_valid)
                fail("event queue written while full");
            if (dut.fetch.word_credits.spend && !dut.fetch.word_credits.room)
                fail("word sent without a credit");
            if (dut.event_credits.spend && !dut.event_credits.room)
                fail("event sent without a credit");

            word_credits = dut.fetch.word_credits.credits + dut.decode_queue.in_valid + word_stored +
                           dut.decode_queue.out_valid + dut.decode_queue.credit_return;
            if (word_credits != 8)
                fail("decode link credits and words do not add up to eight");
            event_credits = dut.event_credits.credits + dut.generator.pick_valid +
                            dut.generator.out_valid + dut.low_valid + dut.event_queue.in_valid +
                            event_stored + dut.event_queue.out_valid + dut.event_queue.credit_return;
            if (event_credits != 8)
                fail("event link credits and events do not add up to eight");

            // Every command in the guarantee queue but the generator's own has its
            // last event in a stage between the generator and the write register.
            commands_bound = dut.generator_busy + dut.generator.pick_valid + dut.generator.out_valid +
                             dut.low_valid + dut.event_queue.in_valid + event_stored +
                             dut.event_queue.out_valid + dut.check_valid + dut.skid_valid +
                             dut.main_valid;
            if (((dut.pending_write - dut.pending_read) & 4'hF) > commands_bound)
                fail("guarantee queue holds a command with no event in flight");
        end

    // COMMAND FLAGS

    // The register must hold the flags that the decoder wrote into the entry at
    // store_read, taken here from the store's own writes, not from flag_store.
    reg  [4:0]  flag_shadow [0:3];
    integer     flag_errors;             // over the whole run, cases and gaps between them
    integer     flag_stray;              // of those, outside a case's checking window
    integer     flag_bypass;             // leaves whose next entry is written in the same cycle
    integer     flag_ahead;              // leaves whose next entry is already stored
    integer     flag_direct;             // writes to the entry at store_read of a free register

    always @(posedge core_clk) begin
        if (!core_rst && dut.command_valid &&
            dut.command_flags !== flag_shadow[dut.store_read]) begin
            if (flag_errors < 20)
                $display("ERROR command_flags %b at cycle %0d, entry %0d was written with %b",
                         dut.command_flags, cycle, dut.store_read, flag_shadow[dut.store_read]);
            flag_errors = flag_errors + 1;
            if (checking)
                fail("command flags differ from the entry at store_read");
            else
                flag_stray = flag_stray + 1;
        end

        if (!core_rst && dut.command_leave) begin
            if (dut.command_push && dut.store_write == dut.store_read + 2'd1)
                flag_bypass = flag_bypass + 1;
            else
                flag_ahead = flag_ahead + 1;
        end
        if (!core_rst && !dut.command_leave && dut.command_push && dut.store_write == dut.store_read)
            flag_direct = flag_direct + 1;

        if (dut.command_push)
            flag_shadow[dut.store_write] <= dut.decoded_flags;
    end

    // RING PROTOCOL

    reg     marked;
    integer held;                        // words taken since the mark

    always @(posedge core_clk)
        if (core_rst || !checking) begin
            marked = 1'b0;
            held   = 0;
        end else begin
            if (ring_pop && !ring_valid)
                fail("pop without a valid word");
            if ((ring_mark | ring_rewind | ring_unmark | ring_redirect) && ring_pop)
                fail("pointer operation together with a pop");
            if (ring_mark + ring_rewind + ring_unmark + ring_redirect > 1)
                fail("two pointer operations at once");
            if ((ring_mark | ring_rewind | ring_unmark) && ring_busy)
                fail("loop operation during a redirect");
            if ((ring_rewind | ring_unmark) && !marked)
                fail("rewind or unmark without a mark");
            if (ring_mark && marked)
                fail("second mark");

            if (ring_redirect || ring_unmark)
                marked = 1'b0;
            if (ring_mark)
                marked = 1'b1;
            if (ring_mark || ring_rewind)
                held = 0;
            if (ring_pop && marked)
                held = held + 1;
            if (held > 256)
                fail("more than 256 words held behind the mark");
        end

    // TREE FIFO FULL FLAGS

    integer full_hold [0:3];
    integer g_index;

    always @(posedge core_clk)
        for (g_index = 0; g_index < 4; g_index = g_index + 1)
            case (cfg_full)
                0: ev_full[g_index] <= 1'b0;
                1: ev_full[g_index] <= ($unsigned($random) % 100) < 30;
                default:
                    if (full_hold[g_index] > 0) begin
                        full_hold[g_index] = full_hold[g_index] - 1;
                    end else begin
                        full_hold[g_index] = $unsigned($random) % 300;
                        ev_full[g_index] <= ($unsigned($random) % 2) == 0;
                    end
            endcase

    // PIN TIME LOWER BOUND

    // With the horizon on, pin time catches up in steps whenever the expander has been quiet a while.
    always @(posedge core_clk)
        if (cfg_horizon == 0) begin
            pin_lower <= 48'd1 << 46;
        end else if (!checking) begin
            pin_lower <= 48'd0;
            quiet_run = 0;
        end else if (quiet && !done) begin
            quiet_run = quiet_run + 1;
            if (quiet_run == 40) begin
                pin_lower <= pin_lower + (48'd1 << 28);
                horizon_steps = horizon_steps + 1;
                quiet_run = 0;
            end
        end else begin
            quiet_run = 0;
        end

    // CASE LOADING

    integer file;
    integer scanned;
    integer index;
    integer value_group, value_pin, value_kind, value_value;
    reg [47:0] value_time;
    reg [8*64-1:0] case_name;
    reg [8*200-1:0] path;
    reg [8*200-1:0] folder;

    task load_case;
        begin
            $sformat(path, "%0s/%0s.cfg", folder, case_name);
            file = $fopen(path, "r");
            scanned = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d",
                              cfg_start, cfg_status, cfg_error_addr, cfg_events, cfg_marks,
                              cfg_rewinds, cfg_unmarks, cfg_redirects, cfg_ring, cfg_full,
                              cfg_horizon, cfg_abort_at, cfg_measure, cfg_reset_after,
                              cfg_reset_at);
            $fclose(file);
            if (scanned != 15) begin
                $display("cannot read %0s", path);
                $finish;
            end

            for (index = 0; index < 4; index = index + 1) begin
                expect_count[index] = 0;
                seen_count[index]   = 0;
            end
            $sformat(path, "%0s/%0s.ev", folder, case_name);
            file = $fopen(path, "r");
            for (index = 0; index < cfg_events; index = index + 1) begin
                scanned = $fscanf(file, "%h %h %h %h %h", value_group, value_time, value_pin,
                                  value_kind, value_value);
                expect_time[index]  = value_time;
                expect_pin[index]   = value_pin;
                expect_kind[index]  = value_kind;
                expect_value[index] = value_value;
                group_list[value_group][expect_count[value_group]] = index;
                expect_count[value_group] = expect_count[value_group] + 1;
            end
            $fclose(file);

            ring.clear_memory;
            $sformat(path, "%0s/%0s.mem", folder, case_name);
            $readmemh(path, ring.memory);
        end
    endtask

    // CASE RUN

    integer limit;
    integer settle;
    integer passed, failed;
    integer list;
    integer rate_milli;
    reg     finished;

    task run_case;
        begin
            load_case;
            ring.mode = cfg_ring;
            case_errors      = 0;
            cycle            = 0;
            writes           = 0;
            first_write      = -1;
            last_write       = 0;
            stopped_seen     = 1'b0;
            aborted          = 1'b0;
            guarantee_floor  = 48'd0;
            guarantee_last   = 48'd0;
            full_recent      = 1'b0;
            full_before      = 4'd0;
            horizon_steps    = 0;
            pops_after_done  = 0;
            marks            = 0;
            rewinds          = 0;
            unmarks          = 0;
            redirects        = 0;
            for (index = 0; index < 4; index = index + 1) begin
                full_hold[index]  = 0;
                after_full[index] = 0;
            end

            @(negedge core_clk);
            start_addr = cfg_start;
            arm        = 1'b1;
            @(negedge core_clk);
            arm      = 1'b0;
            checking = 1'b1;

            limit    = 100000 + 400 * cfg_events;
            finished = 1'b0;
            settle   = 0;
            // A case that has already failed many times ends early, so that a fault
            // that keeps an expander emitting does not run every case to its limit.
            while (!finished && cycle < limit && case_errors < ERROR_STOP) begin
                @(negedge core_clk);
                if (cfg_abort_at != 0 && cycle == cfg_abort_at) begin
                    abort = 1'b1;
                    @(negedge core_clk);
                    aborted = 1'b1;
                end
                if (cfg_reset_at != 0 && cycle == cfg_reset_at) begin
                    core_rst = 1'b1;
                    repeat (3) @(negedge core_clk);
                    core_rst = 1'b0;
                    aborted  = 1'b1;
                    guarantee_last = 48'd0;
                end
                if (done || program_error || parity_error || aborted)
                    settle = settle + 1;
                if (settle == 300)
                    finished = 1'b1;
            end
            checking = 1'b0;
            abort    = 1'b0;

            if (!finished && case_errors < ERROR_STOP)
                fail("time-out");

            if (aborted) begin
                for (index = 0; index < 4; index = index + 1)
                    if (seen_count[index] > expect_count[index])
                        fail("more events than expected");
                if (cfg_reset_at != 0 && (g_time != 48'd0 || quiet || done))
                    fail("not idle after a core reset");
            end else if (cfg_status == 0) begin
                if (!done)
                    fail("not done");
                if (program_error | parity_error)
                    fail("unexpected error flag");
                for (index = 0; index < 4; index = index + 1)
                    if (seen_count[index] != expect_count[index]) begin
                        $display("  group %0d: %0d events, expected %0d", index, seen_count[index],
                                 expect_count[index]);
                        fail("event count");
                    end
                if (g_time != ALL_ONES)
                    fail("guarantee not all ones after done");
                if (!quiet)
                    fail("not quiet after done");
                if (pops_after_done != 0)
                    fail("ring popped after done");
                if (marks != cfg_marks || rewinds != cfg_rewinds ||
                    unmarks != cfg_unmarks || redirects != cfg_redirects) begin
                    $display("  marks %0d/%0d rewinds %0d/%0d unmarks %0d/%0d redirects %0d/%0d",
                             marks, cfg_marks, rewinds, cfg_rewinds, unmarks, cfg_unmarks,
                             redirects, cfg_redirects);
                    fail("ring operations differ");
                end
            end else begin
                if (done)
                    fail("done despite an error");
                if (parity_error != (cfg_status == 1) || program_error != (cfg_status == 2))
                    fail("wrong error flag");
                if (error_addr != cfg_error_addr[20:0]) begin
                    $display("  error_addr %h, expected %h", error_addr, cfg_error_addr);
                    fail("wrong error address");
                end
            end

            if (cfg_horizon != 0 && horizon_steps == 0)
                fail("the horizon never held the expander");

            if (cfg_measure != 0) begin
                rate_milli = 1000 * writes / (last_write - first_write + 1);
                $display("  rate %0d events in %0d cycles, %0d.%03d per cycle", writes,
                         last_write - first_write + 1, rate_milli / 1000, rate_milli % 1000);
                if (rate_milli < 500)
                    fail("below one event per two cycles");
            end

            if (case_errors == 0) begin
                passed = passed + 1;
                $display("PASS %0s (%0d events, %0d cycles)", case_name, writes, cycle);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", case_name);
            end
        end
    endtask

    initial begin
        core_rst   = 1'b1;
        arm        = 1'b0;
        abort      = 1'b0;
        start_addr = 21'd0;
        checking   = 1'b0;
        cfg_full   = 0;
        cfg_horizon = 0;
        ev_full    = 4'd0;
        quiet_blocked = 0;
        margin_used   = 0;
        pending_most  = 0;
        flag_errors   = 0;
        flag_stray    = 0;
        flag_bypass   = 0;
        flag_ahead    = 0;
        flag_direct   = 0;
        passed     = 0;
        failed     = 0;
        if (!$value$plusargs("cases=%s", folder)) begin
            $display("missing +cases=FOLDER");
            $finish;
        end
        repeat (4) @(negedge core_clk);
        core_rst = 1'b0;

        $sformat(path, "%0s/cases.txt", folder);
        list = $fopen(path, "r");
        if (list == 0) begin
            $display("cannot open %0s", path);
            $finish;
        end
        while ($fscanf(list, "%s", case_name) == 1) begin
            run_case;

            if (cfg_reset_after != 0) begin
                @(negedge core_clk);
                core_rst = 1'b1;
                repeat (3) @(negedge core_clk);
                core_rst = 1'b0;
            end
        end
        $fclose(list);

        $display("quiet while blocked or held: %0d cycles", quiet_blocked);
        if (quiet_blocked == 0) begin
            $display("FAIL quiet never asserted while blocked");
            failed = failed + 1;
        end
        $display("second write after a full flag rose: %0d times", margin_used);
        if (margin_used == 0) begin
            $display("FAIL no group ever took two writes after its full flag rose");
            failed = failed + 1;
        end
        $display("most commands in the guarantee queue: %0d", pending_most);
        $display("command flags: %0d mismatches, leaves %0d from the decoder and %0d from the store, %0d direct writes",
                 flag_errors, flag_bypass, flag_ahead, flag_direct);
        if (flag_stray != 0) begin
            $display("FAIL command flags differ outside a case %0d times", flag_stray);
            failed = failed + 1;
        end
        if (flag_bypass == 0 || flag_ahead == 0 || flag_direct == 0) begin
            $display("FAIL a way of loading the command flags was never taken");
            failed = failed + 1;
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
