// Self-checking testbench for fail_logger: records, overflow, drop count, abort, arm, resets, peek and confirm.
`timescale 1ns/1ps

module tb_fail_logger;

    localparam MAX_RECORDS = 100000;

    // CLOCKS
    reg pin_clk = 1'b0;
    reg sram_clk = 1'b0;

    always #4.000 pin_clk = ~pin_clk;
    always #4.050 sram_clk = ~sram_clk;

    // DUT
    reg          pin_rst = 1'b1;
    reg          pin_arm = 1'b0;
    reg          pin_abort = 1'b0;
    reg  [47:0]  pin_time = 48'd1000;
    reg  [31:0]  strobe_fail = 32'd0;
    reg  [31:0]  strobe_high = 32'd0;
    reg  [31:0]  strobe_low = 32'd0;
    wire [511:0] fail_count;
    wire [110:0] tick_levels;
    reg          match_waiting = 1'b0;
    reg  [13:0]  match_fields = 14'd0;
    reg  [110:0] match_stored = 111'd0;
    reg          match_lost = 1'b0;
    wire         match_take;
    reg          sram_rst = 1'b1;
    reg          read_request = 1'b0;
    reg          read_rewind = 1'b0;
    reg          read_confirm = 1'b0;
    wire         record_valid;
    wire [143:0] record;
    wire [31:0]  records_freed;
    wire [9:0]   records_held;
    wire         overflow;
    wire [31:0]  dropped;
    wire         counts_final;
    wire         published;

    fail_logger dut (
        .pin_clk      (pin_clk),
        .pin_rst      (pin_rst),
        .pin_arm      (pin_arm),
        .pin_abort    (pin_abort),
        .pin_time     (pin_time),
        .strobe_fail  (strobe_fail),
        .strobe_high  (strobe_high),
        .strobe_low   (strobe_low),
        .tick_levels  (tick_levels),
        .match_waiting (match_waiting),
        .match_fields (match_fields),
        .match_stored (match_stored),
        .match_lost   (match_lost),
        .match_take   (match_take),
        .fail_count   (fail_count),
        .published    (published),
        .sram_clk     (sram_clk),
        .sram_rst     (sram_rst),
        .read_request  (read_request),
        .read_rewind   (read_rewind),
        .read_confirm  (read_confirm),
        .record_valid  (record_valid),
        .record        (record),
        .records_freed (records_freed),
        .records_held (records_held),
        .overflow     (overflow),
        .dropped      (dropped),
        .counts_final (counts_final)
    );

    // RESULT BOOKKEEPING
    integer seed = 1;
    integer failures = 0;
    integer fail_record = 0;
    integer fail_overflow = 0;
    integer fail_dropped = 0;
    integer fail_counter = 0;
    integer fail_published = 0;
    integer fail_abort = 0;
    integer fail_arm = 0;
    integer fail_reset = 0;
    integer fail_peek = 0;
    integer fail_latency = 0;
    integer records_checked = 0;

    task report;
        input [8*16-1:0] check;
        input [8*80-1:0] message;
        begin
            failures = failures + 1;
            if (failures <= 40)
                $display("FAIL %0s: %0s (t=%0t)", check, message, $time);
        end
    endtask

    // STROBE SOURCE
    // Inputs change on the falling edge. Every failing tick is listed, and
    // the stored records must be exactly the front of that list.
    reg [143:0] presented [0:MAX_RECORDS-1];
    integer     presented_count = 0;
    integer     pin_count [0:31];
    integer     fail_percent = 0;
    reg         source_on = 1'b0;
    integer     single_ticks = 0;
    reg  [31:0] fixed_mask = 32'd0;
    integer     pin;
    reg  [31:0] mask;
    reg  [31:0] high_value;
    reg  [31:0] low_value;
    reg  [47:0] next_time;
    reg  [47:0] strobe_tick;
    reg         time_jump = 1'b0;

    always @(negedge pin_clk) begin
        next_time = time_jump ? 48'h7FFF_FFFF_FFF0 : pin_time + 48'd1;
        time_jump = 1'b0;
        mask = 32'd0;
        if (single_ticks > 0) begin
            mask = 32'h8000_0001;
            single_ticks = single_ticks - 1;
        end else if (source_on && fixed_mask != 32'd0)
            mask = fixed_mask;
        else if (source_on && ($unsigned($random(seed)) % 100) < fail_percent) begin
            mask = $random(seed);
            if (mask == 32'd0)
                mask = 32'h0000_0100;
        end
        high_value = $random(seed);
        low_value = $random(seed);
        pin_time <= next_time;
        strobe_fail <= mask;
        strobe_high <= high_value;
        strobe_low <= low_value;
        if (mask != 32'd0) begin
            strobe_tick = next_time - 48'd6;
            presented[presented_count] = {low_value, high_value, mask, 1'b0, strobe_tick[46:0]};
            presented_count = presented_count + 1;
            for (pin = 0; pin < 32; pin = pin + 1)
                if (mask[pin])
                    pin_count[pin] = pin_count[pin] + 1;
        end
    end

    // READER
    // Outside the peek phase every read is confirmed in the next cycle, which
    // gives the old read-and-free behaviour.
    reg     reader_on = 1'b0;
    reg     force_read = 1'b0;
    reg     auto_confirm = 1'b1;
    reg     force_confirm = 1'b0;
    reg     force_rewind = 1'b0;
    integer read_percent = 50;
    integer read_index = 0;

    always @(posedge sram_clk) begin
        if (record_valid) begin
            if (read_index >= presented_count) begin
                fail_record = fail_record + 1;
                report("record", "record read that was never presented");
            end else if (record !== presented[read_index]) begin
                fail_record = fail_record + 1;
                if (failures < 40)
                    $display("  record %0d: got %h, want %h", read_index, record, presented[read_index]);
                report("record", "record differs from the failing tick");
            end
            read_index = read_index + 1;
            records_checked = records_checked + 1;
        end
        read_request <= force_read
                        || (reader_on && !sram_rst && ($unsigned($random(seed)) % 100) < read_percent);
        read_confirm <= (auto_confirm || force_confirm) && !sram_rst;
        read_rewind <= force_rewind;
    end

    // PUBLISHED
    // While published is high the read side must hold the write pointer, so
    // every stored record is readable.
    always @(posedge pin_clk)
        if (published && dut.write_seen !== dut.write_ptr) begin
            fail_published = fail_published + 1;
            report("published", "published while a stored record is not visible to the read side");
        end

    // CAPTURE FLAG
    // capture_any stands for the OR of capture_mask and is registered beside
    // it, so that the match take and the record flag start from a register.
    always @(posedge pin_clk)
        if (dut.capture_any !== |dut.capture_mask)
            report("capture_any", "capture_any differs from the OR of capture_mask");

    // HELPERS
    integer i;
    integer stored;
    integer base_index;
    integer held_before;
    reg [31:0] dropped_before;

    task wait_pin;
        input integer cycles;
        repeat (cycles) @(posedge pin_clk);
    endtask

    task clear_model;
        begin
            presented_count = 0;
            read_index = 0;
            for (pin = 0; pin < 32; pin = pin + 1)
                pin_count[pin] = 0;
        end
    endtask

    task arm_logger;
        begin
            @(posedge pin_clk);
            pin_arm <= 1'b1;
            @(posedge pin_clk);
            pin_arm <= 1'b0;
            clear_model;
            wait_pin(40);
        end
    endtask

    task wait_sram;
        input integer cycles;
        repeat (cycles) @(posedge sram_clk);
    endtask

    task read_records;
        input integer count;
        begin
            repeat (count) begin
                @(posedge sram_clk);
                #1 force_read = 1'b1;
                @(posedge sram_clk);
                #1 force_read = 1'b0;
            end
            wait_sram(4);
        end
    endtask

    task pulse_rewind;
        begin
            @(posedge sram_clk);
            #1 force_rewind = 1'b1;
            @(posedge sram_clk);
            #1 force_rewind = 1'b0;
            wait_sram(4);
        end
    endtask

    task pulse_confirm;
        begin
            @(posedge sram_clk);
            #1 force_confirm = 1'b1;
            @(posedge sram_clk);
            #1 force_confirm = 1'b0;
            wait_sram(80);
        end
    endtask

    // Counts the sram_clk edges from the one that loads a one-cycle request
    // or confirm until record_valid rises or records_freed moves.
    integer latency;
    reg [31:0] freed_before;

    task measure_read;
        begin
            @(posedge sram_clk);
            #1 force_read = 1'b1;
            @(posedge sram_clk);
            #1 force_read = 1'b0;
            latency = 0;
            while (!record_valid && latency < 10) begin
                @(posedge sram_clk);
                #1 latency = latency + 1;
            end
            wait_sram(4);
        end
    endtask

    task measure_confirm;
        begin
            freed_before = records_freed;
            @(posedge sram_clk);
            #1 force_confirm = 1'b1;
            @(posedge sram_clk);
            #1 force_confirm = 1'b0;
            latency = 0;
            while (records_freed == freed_before && latency < 10) begin
                @(posedge sram_clk);
                #1 latency = latency + 1;
            end
            wait_sram(4);
        end
    endtask

    task expect_peek;
        input integer want_index;
        input integer want_held;
        input integer want_freed;
        input [8*80-1:0] message;
        begin
            if (read_index != want_index || records_held != want_held || records_freed != want_freed) begin
                fail_peek = fail_peek + 1;
                if (failures < 40)
                    $display("  read %0d held %0d freed %0d, want %0d %0d %0d", read_index, records_held,
                             records_freed, want_index, want_held, want_freed);
                report("peek", message);
            end
        end
    endtask

    task check_counters;
        begin
            for (pin = 0; pin < 32; pin = pin + 1)
                if (fail_count[16*pin +: 16] != ((pin_count[pin] > 65535) ? 65535 : pin_count[pin])) begin
                    fail_counter = fail_counter + 1;
                    if (failures < 40)
                        $display("  pin %0d: count %0d, want %0d", pin, fail_count[16*pin +: 16], pin_count[pin]);
                    report("fail_count", "per-pin fail counter differs");
                end
        end
    endtask

    task drain;
        begin
            reader_on = 1'b1;
            read_percent = 70;
            wait_pin(40);
            while (records_held != 10'd0)
                wait_pin(1);
            wait_pin(40);
            reader_on = 1'b0;
            wait_pin(10);
        end
    endtask

    // The dropped count, once settled, must account for every failing
    // tick that was not stored.
    task check_accounting;
        input integer expect_overflow;
        begin
            wait_pin(40);
            stored = read_index + records_held;
            if (stored + dropped != presented_count) begin
                fail_dropped = fail_dropped + 1;
                if (failures < 40)
                    $display("  stored %0d + dropped %0d, presented %0d", stored, dropped, presented_count);
                report("dropped", "stored and dropped records do not add up");
            end
            if (overflow != (expect_overflow != 0)) begin
                fail_overflow = fail_overflow + 1;
                report("overflow", "overflow flag wrong");
            end
        end
    endtask

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_fail_logger.vcd");
            $dumpvars(0, tb_fail_logger);
        end
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        for (pin = 0; pin < 32; pin = pin + 1)
            pin_count[pin] = 0;

        wait_pin(4);
        pin_rst = 1'b0;
        sram_rst = 1'b0;
        wait_pin(4);

        // LOGGING WHILE DRAINING
        $display("phase: concurrent");
        arm_logger;
        if (records_held != 0 || overflow || dropped != 0 || counts_final) begin
            fail_arm = fail_arm + 1;
            report("arm", "state not clear after arm");
        end
        fail_percent = 20;
        reader_on = 1'b1;
        source_on = 1'b1;
        wait_pin(6000);
        source_on = 1'b0;
        wait_pin(40);
        if (!published) begin
            fail_published = fail_published + 1;
            report("published", "not published 40 cycles after the last failing tick");
        end
        drain;
        check_accounting(0);
        if (read_index != presented_count) begin
            fail_record = fail_record + 1;
            report("record", "not every failing tick was read back");
        end
        check_counters;

        // OVERFLOW WITH NO READER
        $display("phase: overflow");
        arm_logger;
        fail_percent = 50;
        source_on = 1'b1;
        wait_pin(2000);
        source_on = 1'b0;
        wait_pin(40);
        if (records_held != 10'd512 || !overflow || dropped != presented_count - 512) begin
            fail_overflow = fail_overflow + 1;
            if (failures < 40)
                $display("  held %0d overflow %b dropped %0d presented %0d", records_held, overflow,
                         dropped, presented_count);
            report("overflow", "buffer did not stop at 512 records with the rest dropped");
        end
        drain;
        if (read_index != 512) begin
            fail_record = fail_record + 1;
            report("record", "not all 512 stored records came back");
        end

        // logging stays stopped although there is room again
        source_on = 1'b1;
        wait_pin(500);
        source_on = 1'b0;
        wait_pin(40);
        if (records_held != 10'd0) begin
            fail_overflow = fail_overflow + 1;
            report("overflow", "logging resumed after the overflow");
        end
        check_accounting(1);
        check_counters;

        // ABORT FREEZES THE WRITE SIDE
        $display("phase: abort");
        arm_logger;
        fail_percent = 30;
        source_on = 1'b1;
        wait_pin(800);
        source_on = 1'b0;
        wait_pin(5);
        stored = presented_count;
        @(posedge pin_clk);
        pin_abort <= 1'b1;
        wait_pin(2);
        source_on = 1'b1;
        wait_pin(400);
        source_on = 1'b0;
        wait_pin(40);
        if (!counts_final || records_held != stored || dropped != 0) begin
            fail_abort = fail_abort + 1;
            if (failures < 40)
                $display("  final %b held %0d dropped %0d, want %0d records", counts_final, records_held,
                         dropped, stored);
            report("abort", "write side did not freeze on abort");
        end
        presented_count = stored;
        drain;
        if (read_index != stored) begin
            fail_abort = fail_abort + 1;
            report("abort", "records before the abort were not all read");
        end
        pin_abort <= 1'b0;

        // ARM CLEARS EVERYTHING
        $display("phase: arm");
        fail_percent = 50;
        source_on = 1'b1;
        wait_pin(1500);
        source_on = 1'b0;
        arm_logger;
        if (records_held != 0 || overflow || dropped != 0 || counts_final || fail_count != 512'd0) begin
            fail_arm = fail_arm + 1;
            report("arm", "arm did not clear the buffer and counts");
        end

        // PIN RESET IN MID-TRAFFIC
        $display("phase: pin reset");
        fail_percent = 40;
        source_on = 1'b1;
        wait_pin(300);
        source_on = 1'b0;
        wait_pin(5);
        held_before = presented_count;
        @(negedge pin_clk);
        #1 pin_rst = 1'b1;
        wait_pin(20);
        @(posedge pin_clk);
        pin_rst <= 1'b0;
        single_ticks = 1;
        wait_pin(40);
        if (records_held != held_before + 1 || presented_count != held_before + 1) begin
            fail_reset = fail_reset + 1;
            if (failures < 40)
                $display("  held %0d, want %0d", records_held, held_before + 1);
            report("reset", "records lost or the first tick after the pin reset missed");
        end
        check_counters;

        // SRAM RESET WHILE READING
        $display("phase: sram reset");
        reader_on = 1'b1;
        read_percent = 30;
        wait_pin(60);
        reader_on = 1'b0;
        @(posedge sram_clk);
        sram_rst <= 1'b1;
        force_read = 1'b1;
        repeat (3) @(posedge sram_clk);
        held_before = records_held;
        dropped_before = dropped;
        stored = read_index;
        repeat (10) @(posedge sram_clk);
        if (records_held != held_before || dropped != dropped_before || read_index != stored) begin
            fail_reset = fail_reset + 1;
            report("reset", "sram reset changed the buffer or a read was taken in reset");
        end
        sram_rst <= 1'b0;
        @(posedge sram_clk);
        force_read = 1'b0;
        @(posedge sram_clk);
        @(posedge sram_clk);
        #1;
        if (read_index != stored + 1) begin
            fail_reset = fail_reset + 1;
            report("reset", "read in the first cycle after the sram reset was not served");
        end
        wait_sram(8);
        if (records_held != held_before - (read_index - stored)) begin
            fail_reset = fail_reset + 1;
            report("reset", "records read after the sram reset were not freed");
        end
        drain;
        check_accounting(0);
        if (read_index != presented_count) begin
            fail_record = fail_record + 1;
            report("record", "records around the resets were not all read back");
        end

        // READ PORT LATENCY
        // One input register, the block RAM read and its output register put
        // the record three edges after the request. The confirm reaches
        // records_freed through the input register, the count and its
        // output register.
        $display("phase: latency");
        auto_confirm = 1'b0;
        arm_logger;
        single_ticks = 4;
        wait_pin(60);
        measure_read;
        if (latency != 3) begin
            fail_latency = fail_latency + 1;
            if (failures < 40)
                $display("  record_valid %0d edges after the request, want 3", latency);
            report("latency", "record not three cycles after the request");
        end
        measure_read;
        measure_confirm;
        if (latency != 3 || records_freed != 2) begin
            fail_latency = fail_latency + 1;
            if (failures < 40)
                $display("  records_freed %0d after %0d edges, want 2 after 3", records_freed, latency);
            report("latency", "freed count not three cycles after the confirm");
        end
        auto_confirm = 1'b1;
        drain;

        // PEEK, REWIND AND CONFIRM
        // read_index stands for the peek pointer, so a rewind or an sram
        // reset sets it back to the last confirmed record.
        $display("phase: peek");
        auto_confirm = 1'b0;
        arm_logger;
        single_ticks = 20;
        wait_pin(60);
        read_records(5);
        expect_peek(5, 20, 0, "a peek freed records");
        pulse_rewind;
        read_index = 0;
        read_records(3);
        expect_peek(3, 20, 0, "rewind did not return to the oldest record");
        pulse_confirm;
        expect_peek(3, 17, 3, "confirm did not free the peeked records");
        read_records(2);
        expect_peek(5, 17, 3, "peek after a confirm");

        @(posedge sram_clk);
        sram_rst <= 1'b1;
        wait_sram(6);
        sram_rst <= 1'b0;
        read_index = 3;
        read_records(1);
        expect_peek(4, 17, 3, "sram reset did not set the peek pointer back to the free pointer");
        pulse_confirm;
        pulse_rewind;
        pulse_confirm;
        expect_peek(4, 16, 4, "confirm after a rewind freed records again");

        // peeked records keep their space
        single_ticks = 496;
        wait_pin(560);
        expect_peek(4, 512, 4, "buffer not full with 512 records");
        read_records(10);
        single_ticks = 1;
        wait_pin(60);
        if (!overflow || dropped != 1) begin
            fail_peek = fail_peek + 1;
            report("peek", "a peeked record gave its space back before the confirm");
        end
        pulse_confirm;
        expect_peek(14, 502, 14, "confirm of ten records in a full buffer");
        auto_confirm = 1'b1;
        drain;
        check_accounting(1);
        if (read_index != 516) begin
            fail_peek = fail_peek + 1;
            report("peek", "records after the confirm were not all read back");
        end
        arm_logger;
        if (records_freed != 0) begin
            fail_arm = fail_arm + 1;
            report("arm", "arm did not clear the freed count");
        end

        // COUNTER SATURATION
        $display("phase: saturation");
        arm_logger;
        fixed_mask = 32'h0000_0020;
        source_on = 1'b1;
        wait_pin(65600);
        source_on = 1'b0;
        fixed_mask = 32'd0;
        wait_pin(10);
        if (fail_count[16*5 +: 16] != 16'hFFFF) begin
            fail_counter = fail_counter + 1;
            report("fail_count", "fail counter did not saturate at 65535");
        end
        check_counters;
        check_accounting(1);

        // BIT 47 OF A STROBE RECORD
        // A strobe record keeps its time modulo 2^47, so bit 47 is 0 across
        // the wrap of the time's bit 47.
        $display("phase: bit 47");
        arm_logger;
        time_jump = 1'b1;
        wait_pin(2);
        fail_percent = 60;
        source_on = 1'b1;
        wait_pin(40);
        source_on = 1'b0;
        wait_pin(40);
        drain;
        check_accounting(0);
        if (read_index != presented_count || pin_time[47] != 1'b1) begin
            fail_record = fail_record + 1;
            report("record", "records across bit 47 of the time were not all read back");
        end
        if (match_take) begin
            fail_record = fail_record + 1;
            report("record", "match_take without a queued match record");
        end

        // SUMMARY
        $display("coverage: %0d records read back and checked", records_checked);
        $display("checks failed: record %0d overflow %0d dropped %0d fail_count %0d abort %0d arm %0d reset %0d peek %0d latency %0d published %0d",
                 fail_record, fail_overflow, fail_dropped, fail_counter, fail_abort, fail_arm, fail_reset,
                 fail_peek, fail_latency, fail_published);
        if (failures == 0)
            $display("PASS tb_fail_logger");
        else
            $display("FAIL tb_fail_logger (%0d failures)", failures);
        $finish;
    end

    initial begin
        #2_000_000;
        $display("FAIL timeout: tb_fail_logger did not finish");
        $finish;
    end

endmodule
