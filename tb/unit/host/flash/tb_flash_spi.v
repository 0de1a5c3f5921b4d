// Testbench of flash_spi against the behavioural flash.
`timescale 1ns/1ps
module tb_flash_spi;

    localparam [31:0] MAGIC = 32'h504D5349;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg         op_valid = 1'b0;
    reg  [2:0]  op = 3'd0;
    reg  [23:0] op_address = 24'd0;
    reg  [10:0] op_count = 11'd0;
    reg         write_valid = 1'b0;
    reg  [7:0]  write_data = 8'd0;
    reg         reboot = 1'b0;
    reg         fallback = 1'b0;
    wire        op_ready;
    wire        write_request;
    wire        read_valid;
    wire [7:0]  read_data;
    wire        op_done;
    wire        op_failed;
    wire        op_busy;
    wire        flash_cs_n;
    wire [3:0]  flash_dq;
    wire        programn_out;
    reg         float_level = 1'bz;          // DQ1 of a missing flash

    always #4 clk = ~clk;

    assign (weak0, weak1) flash_dq[1] = float_level;

    flash_spi dut (
        .sram_clk      (clk),
        .sram_rst      (rst),
        .op_valid      (op_valid),
        .op            (op),
        .op_address    (op_address),
        .op_count      (op_count),
        .op_ready      (op_ready),
        .write_valid   (write_valid),
        .write_data    (write_data),
        .write_request (write_request),
        .read_valid    (read_valid),
        .read_data     (read_data),
        .op_done       (op_done),
        .op_failed     (op_failed),
        .op_busy       (op_busy),
        .reboot        (reboot),
        .fallback      (fallback),
        .flash_cs_n    (flash_cs_n),
        .flash_dq      (flash_dq),
        .programn_out  (programn_out)
    );

    wire sck = dut.flash_clock.MCLK;

    flash_responder flash (
        .sck  (sck),
        .cs_n (flash_cs_n),
        .dq   (flash_dq)
    );

    integer errors = 0;
    integer seed = 1;

    task fail;
        input [8*80-1:0] text;
        begin
            errors = errors + 1;
            $display("FAIL at %0t ns: %0s", $time, text);
        end
    endtask

    // CRC-32 REFERENCE
    // Computed MSB first on bit-reversed bytes, a different route from the
    // reflected form in the design.
    function [31:0] reverse32;
        input [31:0] value;
        integer      index;
        for (index = 0; index < 32; index = index + 1)
            reverse32[index] = value[31 - index];
    endfunction

    function [31:0] crc_step;
        input [31:0] crc;                    // normal bit order
        input [7:0]  data;
        integer      index;
        begin
            crc_step = crc;
            for (index = 0; index < 8; index = index + 1)
                crc_step = (crc_step[31] ^ data[index]) ? {crc_step[30:0], 1'b0} ^ 32'h04C11DB7
                                                        : {crc_step[30:0], 1'b0};
        end
    endfunction

    // ENGINE SIDE
    integer     done_count = 0;
    integer     failed_count = 0;
    integer     busy_count = 0;
    integer     read_count = 0;
    integer     ready_count = 0;
    integer     last_read_cycle = -100;
    integer     cycle = 0;
    reg  [7:0]  read_log [0:2047];
    reg  [7:0]  program_data [0:255];
    integer     program_next = 0;
    integer     answer_wait = 0;
    reg         answer_pending = 1'b0;
    integer     latency_max = 4;
    integer     latency_fixed = -1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (op_done) begin
            done_count = done_count + 1;
            if (op_failed)
                failed_count = failed_count + 1;
            if (op_busy)
                busy_count = busy_count + 1;
        end
        if (op_failed && !op_done)
            fail("op_failed without op_done");
        if (op_busy && !op_done)
            fail("op_busy without op_done");
        if (op_busy && op_failed)
            fail("op_busy with op_failed");
        if (read_valid) begin
            if (cycle - last_read_cycle < 4)
                fail("read bytes closer than four cycles");
            last_read_cycle = cycle;
            read_log[read_count % 2048] = read_data;
            read_count = read_count + 1;
        end

        // each write_request is answered by one byte after a random wait
        write_valid <= 1'b0;
        if (write_request) begin
            ready_count = ready_count + 1;
            if (answer_pending)
                fail("second write_request before the byte was sent");
            answer_pending = 1'b1;
            answer_wait    = latency_fixed >= 0 ? latency_fixed : {$random(seed)} % latency_max;
        end else if (answer_pending) begin
            if (answer_wait == 0) begin
                write_valid    <= 1'b1;
                write_data     <= program_data[program_next % 256];
                program_next   = program_next + 1;
                answer_pending = 1'b0;
            end else
                answer_wait = answer_wait - 1;
        end
    end

    // longest SCK high time since it was cleared
    realtime sck_rise_time = 0.0;
    realtime sck_high_longest = 0.0;
    always @(posedge sck) sck_rise_time = $realtime;
    always @(negedge sck)
        if ($realtime - sck_rise_time > sck_high_longest)
            sck_high_longest = $realtime - sck_rise_time;

    // One operation. The valid is held for some cycles, as an engine that
    // sees op_ready late would do, and must still start one operation only.
    integer frames_before;
    integer reads_before;
    integer readies_before;
    integer done_before;
    integer failed_before;
    integer busy_before;

    localparam [1:0] RESULT_OK     = 2'd0;
    localparam [1:0] RESULT_FAILED = 2'd1;
    localparam [1:0] RESULT_BUSY   = 2'd2;

    // Waits for op_ready and takes the counts the result checks compare with
    task wait_ready;
        begin
            while (!op_ready) @(posedge clk);
            frames_before  = flash.frames;
            reads_before   = read_count;
            readies_before = ready_count;
            done_before    = done_count;
            failed_before  = failed_count;
            busy_before    = busy_count;
            program_next   = 0;
        end
    endtask

    task run_op;
        input [2:0]  code;
        input [23:0] address;
        input [10:0] count;
        input integer held;
        input [1:0]  expect_result;
        input integer expect_frames;
        begin
            wait_ready;
            #1;
            op_valid   = 1'b1;
            op         = code;
            op_address = address;
            op_count   = count;
            repeat (held) @(posedge clk);
            #1;
            op_valid = 1'b0;
            finish_op(code, address, count, expect_result, expect_frames);
        end
    endtask

    task finish_op;
        input [2:0]  code;
        input [23:0] address;
        input [10:0] count;
        input [1:0]  expect_result;
        input integer expect_frames;
        begin
            while (done_count == done_before) @(posedge clk);
            repeat (20) @(posedge clk);
            if (done_count != done_before + 1)
                fail("not exactly one op_done");
            if ((failed_count != failed_before) != (expect_result == RESULT_FAILED)) begin
                fail("wrong op_failed");
                $display("     op %0d address %h count %0d", code, address, count);
            end
            if ((busy_count != busy_before) != (expect_result == RESULT_BUSY)) begin
                fail("wrong op_busy");
                $display("     op %0d address %h count %0d", code, address, count);
            end
            if (flash.frames - frames_before != expect_frames) begin
                fail("wrong number of flash frames");
                $display("     op %0d: %0d frames, expected %0d", code,
                         flash.frames - frames_before, expect_frames);
            end
            if (expect_frames > 0)
                expect_frame(0, 8'h05, 24'd0, 16);
            if (expect_result == RESULT_BUSY && (ready_count != readies_before ||
                    read_count != reads_before))
                fail("data moved in a refused operation");
        end
    endtask

    // One operation whose fields hold their values only in the cycle of the
    // op_valid pulse, and decoy values in the cycles before and after it.
    // Cycles count from the edge that raises op_valid, as the engine's
    // register would, so op_ready must still read high after the second edge
    // that follows and low after the third.
    task run_op_taken;
        input [2:0]  code;
        input [23:0] address;
        input [10:0] count;
        input [2:0]  decoy_code;
        input [23:0] decoy_address;
        input [10:0] decoy_count;
        input integer expect_frames;
        integer      edges;
        begin
            wait_ready;

            // decoy, pulse, decoy
            @(posedge clk) #1;
            op         = decoy_code;
            op_address = decoy_address;
            op_count   = decoy_count;
            @(posedge clk) #1;
            if (op_ready !== 1'b1)
                fail("op_ready low when op_valid was sent");
            op_valid   = 1'b1;
            op         = code;
            op_address = address;
            op_count   = count;
            @(posedge clk) #1;
            op_valid   = 1'b0;
            op         = decoy_code;
            op_address = decoy_address;
            op_count   = decoy_count;

            // op_ready falls after the third edge
            for (edges = 1; edges < 3; edges = edges + 1) begin
                if (op_ready !== 1'b1) begin
                    fail("op_ready low before the third cycle after op_valid");
                    $display("     op %0d: low after edge %0d", code, edges);
                end
                @(posedge clk) #1;
            end
            if (op_ready !== 1'b0)
                fail("op_ready still high three cycles after op_valid");
            while (op_done !== 1'b1) begin
                @(posedge clk) #1;
                if (op_ready !== 1'b0 && op_done !== 1'b1)
                    fail("op_ready high before op_done");
            end

            finish_op(code, address, count, RESULT_OK, expect_frames);
        end
    endtask

    task expect_frame;
        input integer position;              // frame of the last operation
        input [7:0]   command;
        input [23:0]  address;
        input integer rises;
        integer       index;
        begin
            index = (frames_before + position) % 256;
            if (flash.log_command[index] !== command || flash.log_rises[index] != rises ||
                    (rises >= 32 && flash.log_address[index] !== address)) begin
                fail("flash frame differs");
                $display("     frame %0d: command %h address %h clocks %0d, expected %h %h %0d",
                         position, flash.log_command[index], flash.log_address[index],
                         flash.log_rises[index], command, address, rises);
            end
        end
    endtask

    task check_idle_pins;
        begin
            if (flash_cs_n !== 1'b1) fail("chip select not high");
            if (sck !== 1'b0) fail("clock not low");
            if (flash_dq !== 4'bzzzz) fail("flash lines not released");
            if (programn_out !== 1'bz) fail("PROGRAMN not released");
        end
    endtask

    // Measures the next PROGRAMN pulse, or none within the window
    realtime pulse_start;
    realtime pulse_width;
    task measure_pulse;
        input realtime window;
        realtime       limit;
        begin
            pulse_width = 0.0;
            limit = $realtime + window;
            while ($realtime < limit && programn_out === 1'bz) #1;
            if (programn_out === 1'b0) begin
                pulse_start = $realtime;
                while (programn_out === 1'b0) #1;
                pulse_width = $realtime - pulse_start;
                if (programn_out !== 1'bz)
                    fail("PROGRAMN driven high");
            end
        end
    endtask

    task pulse_reboot;
        begin
            @(posedge clk) #1 reboot = 1'b1;
            @(posedge clk) #1 reboot = 1'b0;
        end
    endtask

    // SLOT CONTENT
    integer   image_length;
    reg [31:0] image_crc;

    task write_slot;
        input [31:0] magic;
        input [31:0] length;
        input [31:0] crc_value;
        integer      index;
        begin
            for (index = 0; index < 4; index = index + 1) begin
                flash.memory[16'hFFF0 + index] = magic[31 - 8*index -: 8];
                flash.memory[16'hFFF4 + index] = length[31 - 8*index -: 8];
                flash.memory[16'hFFF8 + index] = crc_value[31 - 8*index -: 8];
                flash.memory[16'hFFFC + index] = 8'hFF;
            end
        end
    endtask

    // An image with random bytes, the device ID at id_start (none if
    // negative) and the end bytes, and a descriptor for its first length bytes
    localparam [63:0] DEVICE_ID = 64'hE2000000_41113043;
    localparam [63:0] IMAGE_END = 64'h5E000000_FFFFFFFF;
    reg [7:0] good_image [0:2047];

    task fill_image;
        input integer length;
        input integer id_start;
        integer       index;
        begin
            for (index = 0; index < length; index = index + 1)
                flash.memory[index] = $random(seed);
            if (id_start >= 0)
                for (index = 0; index < 8; index = index + 1)
                    flash.memory[id_start + index] = DEVICE_ID[63 - 8*index -: 8];
            for (index = 0; index < 8; index = index + 1)
                flash.memory[length - 8 + index] = IMAGE_END[63 - 8*index -: 8];
        end
    endtask

    task describe_image;
        input integer length;
        integer       index;
        reg [31:0]    crc_value;
        begin
            crc_value = 32'hFFFFFFFF;
            for (index = 0; index < length; index = index + 1)
                crc_value = crc_step(crc_value, flash.memory[index]);
            image_crc = ~reverse32(crc_value);
            write_slot(MAGIC, length, image_crc);
        end
    endtask

    // Puts back the image of the reboot checks and its descriptor
    task restore_image;
        integer index;
        begin
            for (index = 0; index < image_length; index = index + 1)
                flash.memory[index] = good_image[index];
            describe_image(image_length);
        end
    endtask

    task reset_now;
        begin
            @(posedge clk) #3;
            flash.cut_allowed = 1'b1;
            rst = 1'b1;
            #1;
            check_idle_pins;
            repeat (5) @(posedge clk);
            flash.cut_allowed = 1'b0;
            answer_pending = 1'b0;
            #1 rst = 1'b0;
        end
    endtask

    integer index;
    integer done_mark;
    reg [31:0] crc_value;

    // A page program of 64 bytes ended by a reset once the flash has seen
    // the given number of clocks
    task cut_program;
        input [23:0]  address;
        input integer clocks;
        begin
            frames_before = flash.frames;
            done_mark     = done_count;
            program_next  = 0;
            while (!op_ready) @(posedge clk);
            #1 op_valid = 1'b1;
            op          = 3'd1;
            op_address  = address;
            op_count    = 11'd64;
            @(posedge clk) #1 op_valid = 1'b0;
            while (!(flash.frames == frames_before + 3 && flash.rises >= clocks)) @(posedge clk);
            if (flash.command !== 8'h32 || flash.rises != clocks)
                fail("program not cut where planned");
            reset_now;
            if (done_count != done_mark)
                fail("op_done for a program ended by reset");
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;

        // the reference against the standard check value
        crc_value = 32'hFFFFFFFF;
        for (index = 0; index < 9; index = index + 1)
            crc_value = crc_step(crc_value, "1" + index);
        if (~reverse32(crc_value) !== 32'hCBF43926)
            fail("CRC reference does not give CBF43926 for 123456789");

        repeat (5) @(posedge clk);
        #1 check_idle_pins;
        #1 rst = 1'b0;
        repeat (3) @(posedge clk);

        // STATUS
        run_op(3'd3, 24'd0, 11'd0, 1, RESULT_OK, 1);
        if (read_count != reads_before + 1 || read_log[reads_before] !== 8'h00)
            fail("status byte of an idle flash");

        // READ
        for (index = 0; index < 65536; index = index + 1)
            flash.memory[index] = $random(seed);
        run_op(3'd0, 24'h400010, 11'd5, 3, RESULT_OK, 2);
        expect_frame(1, 8'h6B, 24'h400010, 40 + 10);
        if (read_count != reads_before + 5)
            fail("read byte count");
        for (index = 0; index < 5; index = index + 1)
            if (read_log[reads_before + index] !== flash.memory[16'h0010 + index])
                fail("read data");
        run_op(3'd0, 24'hABCDEF, 11'd1024, 1, RESULT_OK, 2);
        expect_frame(1, 8'h6B, 24'hABCDEF, 40 + 2048);
        for (index = 0; index < 1024; index = index + 1)
            if (read_log[(reads_before + index) % 2048] !== flash.memory[(24'hABCDEF + index) % 65536])
                fail("long read data");

        // PROGRAM
        for (index = 0; index < 65536; index = index + 1)
            flash.memory[index] = 8'hFF;
        for (index = 0; index < 256; index = index + 1)
            program_data[index] = $random(seed);
        latency_max = 24;
        run_op(3'd1, 24'h400105, 11'd7, 1, RESULT_OK, 4);
        expect_frame(1, 8'h06, 24'd0, 8);
        expect_frame(2, 8'h05, 24'd0, 16);
        expect_frame(3, 8'h32, 24'h400105, 32 + 14);
        if (ready_count != readies_before + 7)
            fail("program byte requests");
        for (index = 0; index < 7; index = index + 1)
            if (flash.memory[16'h0105 + index] !== program_data[index])
                fail("programmed data");
        latency_max = 80;
        run_op(3'd1, 24'h4000F0, 11'd16, 1, RESULT_OK, 4);
        for (index = 0; index < 16; index = index + 1)
            if (flash.memory[16'h00F0 + index] !== program_data[index])
                fail("programmed data after long waits");

        // An answer in the next cycle keeps SCK at full rate, and one 16
        // cycles late holds SCK high until the byte is in
        latency_max = 1;
        sck_high_longest = 0.0;
        run_op(3'd1, 24'h400200, 11'd256, 2, RESULT_OK, 4);
        expect_frame(3, 8'h32, 24'h400200, 32 + 512);
        for (index = 0; index < 256; index = index + 1)
            if (flash.memory[16'h0200 + index] !== program_data[index])
                fail("programmed page");
        if (sck_high_longest > 16.5)
            fail("SCK held with program bytes in time");
        latency_fixed = 15;
        sck_high_longest = 0.0;
        run_op(3'd1, 24'h400300, 11'd32, 1, RESULT_OK, 4);
        expect_frame(3, 8'h32, 24'h400300, 32 + 64);
        for (index = 0; index < 32; index = index + 1)
            if (flash.memory[16'h0300 + index] !== program_data[index])
                fail("programmed data of late bytes");
        if (sck_high_longest < 60.0) begin
            fail("SCK not held high for a late program byte");
            $display("     longest SCK high %0.1f ns", sck_high_longest);
        end
        latency_fixed = -1;
        latency_max = 4;

        // REQUEST TAKEN WITH OP_VALID
        // Each operation runs with the fields of the pulse cycle and never with
        // the decoy held around it.
        for (index = 0; index < 256; index = index + 1)
            flash.memory[16'h0800 + index] = $random(seed);
        run_op_taken(3'd0, 24'h400812, 11'd9, 3'd1, 24'h400870, 11'd30, 2);
        expect_frame(1, 8'h6B, 24'h400812, 40 + 18);
        if (read_count != reads_before + 9 || ready_count != readies_before)
            fail("read of the pulse cycle moved the wrong bytes");
        for (index = 0; index < 9; index = index + 1)
            if (read_log[(reads_before + index) % 2048] !== flash.memory[16'h0812 + index])
                fail("read data of the pulse cycle");

        run_op_taken(3'd1, 24'h400910, 11'd12, 3'd0, 24'h400A40, 11'd20, 4);
        expect_frame(3, 8'h32, 24'h400910, 32 + 24);
        if (ready_count != readies_before + 12 || read_count != reads_before)
            fail("program of the pulse cycle moved the wrong bytes");
        for (index = 0; index < 512; index = index + 1)
            if (flash.memory[16'h0900 + index] !==
                    (index >= 16'h10 && index < 16'h1C ? program_data[index - 16'h10] : 8'hFF))
                fail("program data of the pulse cycle");

        flash.memory[16'h2000] = 8'h00;
        flash.memory[16'h2FFF] = 8'h00;
        flash.memory[16'h3456] = 8'h00;
        run_op_taken(3'd2, 24'h402345, 11'd0, 3'd3, 24'h403456, 11'd17, 4);
        expect_frame(3, 8'h20, 24'h402345, 32);
        if (flash.memory[16'h2000] !== 8'hFF || flash.memory[16'h2FFF] !== 8'hFF ||
                flash.memory[16'h3456] !== 8'h00)
            fail("erase of the pulse cycle");
        flash.memory[16'h3456] = 8'hFF;

        run_op_taken(3'd3, 24'd0, 11'd0, 3'd0, 24'h400812, 11'd4, 1);
        if (read_count != reads_before + 1 || read_log[reads_before % 2048] !== 8'h00)
            fail("status of the pulse cycle");

        // BUSY FLASH
        flash.stay_busy = 1'b1;
        run_op(3'd0, 24'h400010, 11'd5, 1, RESULT_BUSY, 1);
        run_op(3'd1, 24'h400380, 11'd4, 1, RESULT_BUSY, 1);
        run_op(3'd2, 24'h401000, 11'd0, 1, RESULT_BUSY, 1);
        run_op(3'd4, 24'd0, 11'd0, 1, RESULT_BUSY, 1);
        pulse_reboot;
        measure_pulse(3000.0);
        if (pulse_width != 0.0)
            fail("reboot after a check refused as busy");
        run_op(3'd3, 24'd0, 11'd0, 1, RESULT_OK, 1);
        if (read_log[reads_before] !== 8'h01)
            fail("status byte of a busy flash");
        flash.stay_busy = 1'b0;

        // WRITE ENABLE CHECK
        flash.ignore_enable = 1'b1;
        run_op(3'd1, 24'h400380, 11'd4, 1, RESULT_FAILED, 3);
        expect_frame(1, 8'h06, 24'd0, 8);
        expect_frame(2, 8'h05, 24'd0, 16);
        run_op(3'd2, 24'h401000, 11'd0, 1, RESULT_FAILED, 3);
        flash.ignore_enable = 1'b0;
        if (ready_count != readies_before)
            fail("program data asked for after a failed check");
        flash.busy_on_enable = 1'b1;
        run_op(3'd1, 24'h400380, 11'd4, 1, RESULT_FAILED, 3);
        flash.stay_busy = 1'b0;
        run_op(3'd2, 24'h401000, 11'd0, 1, RESULT_FAILED, 3);
        flash.stay_busy = 1'b0;
        flash.busy_on_enable = 1'b0;
        flash.write_enabled = 1'b0;

        // MISSING FLASH
        // DQ1 floating high reads as busy, floating low fails the latch check
        flash.present = 1'b0;
        float_level = 1'b1;
        run_op(3'd1, 24'h400380, 11'd4, 1, RESULT_BUSY, 1);
        run_op(3'd4, 24'd0, 11'd0, 1, RESULT_BUSY, 1);
        float_level = 1'b0;
        run_op(3'd1, 24'h400380, 11'd4, 1, RESULT_FAILED, 3);
        run_op(3'd2, 24'h401000, 11'd0, 1, RESULT_FAILED, 3);
        run_op(3'd4, 24'd0, 11'd0, 1, RESULT_FAILED, 2);
        float_level = 1'bz;
        flash.present = 1'b1;

        // ERASE
        run_op(3'd2, 24'h401234, 11'd0, 1, RESULT_OK, 4);
        expect_frame(1, 8'h06, 24'd0, 8);
        expect_frame(2, 8'h05, 24'd0, 16);
        expect_frame(3, 8'h20, 24'h401234, 32);
        flash.memory[16'h1000] = 8'h00;
        flash.memory[16'h1FFF] = 8'h00;
        run_op(3'd2, 24'h401FFF, 11'd0, 1, RESULT_OK, 4);
        if (flash.memory[16'h1000] !== 8'hFF || flash.memory[16'h1FFF] !== 8'hFF)
            fail("sector not erased");

        // REFUSED AT ONCE
        run_op(3'd1, 24'h3FFF00, 11'd4, 1, RESULT_FAILED, 0);
        run_op(3'd1, 24'h4000F0, 11'd32, 1, RESULT_FAILED, 0);
        run_op(3'd1, 24'h4000F1, 11'd16, 1, RESULT_FAILED, 0);
        run_op(3'd1, 24'h400000, 11'd0, 1, RESULT_FAILED, 0);
        run_op(3'd1, 24'h400000, 11'd257, 1, RESULT_FAILED, 0);
        run_op(3'd2, 24'h3FFFFF, 11'd0, 1, RESULT_FAILED, 0);
        run_op(3'd0, 24'h400000, 11'd0, 6, RESULT_FAILED, 0);
        run_op(3'd5, 24'h400000, 11'd1, 6, RESULT_FAILED, 0);
        run_op(3'd6, 24'h400000, 11'd1, 1, RESULT_FAILED, 0);
        run_op(3'd7, 24'h400000, 11'd1, 1, RESULT_FAILED, 0);
        run_op(3'd1, 24'h400000, 11'd256, 1, RESULT_OK, 4);

        // SLOT CHECK
        image_length = 1100;
        fill_image(image_length, 180);
        for (index = 0; index < image_length; index = index + 1)
            good_image[index] = flash.memory[index];
        describe_image(image_length);
        run_op(3'd4, 24'd0, 11'd0, 1, RESULT_OK, 3);
        expect_frame(1, 8'h6B, 24'h7FFFF0, 40 + 32);
        expect_frame(2, 8'h6B, 24'h400000, 40 + 2 * image_length);
        if (read_count != reads_before)
            fail("slot check gave read bytes");

        // REBOOT
        pulse_reboot;
        measure_pulse(3000.0);
        if (pulse_width < 999.0 || pulse_width > 1001.0) begin
            fail("PROGRAMN pulse is not 1 us");
            $display("     pulse %0.1f ns", pulse_width);
        end
        pulse_reboot;
        measure_pulse(3000.0);
        if (pulse_width != 0.0)
            fail("second reboot without a new check");
        run_op(3'd4, 24'd0, 11'd0, 1, RESULT_OK, 3);
        run_op(3'd3, 24'd0, 11'd0, 1, RESULT_OK, 1);
        pulse_reboot;
        measure_pulse(3000.0);
        if (pulse_width != 0.0)
            fail("reboot after another operation");

        // FAILED CHECKS
        flash.memory[17] = flash.memory[17] ^ 8'h04;
        run_op(3'd4, 24'd0, 11'd0, 1, RESULT_FAILED, 3);
        flash.memory[17] = flash.memory[17] ^ 8'h04;
        pulse_reboot;
        measure_pulse(3000.0);
        if (pulse_width != 0.0)
            fail("reboot after a failed check");
        write_slot(MAGIC, image_length, image_crc ^ 32'h80000000);
        run_op(3'd4, 24'd0, 11'd0, 1, RESULT_FAILED, 3);
        write_slot(MAGIC ^ 32'h00000100, image_length, image_crc);
        run_op(3'd4, 24'd0, 11'd0, 1, RESULT_FAILED, 2);
        write_slot(MAGIC, 32'd0, image_crc);
        run_op(3'd4, 24'd0, 11'd0, 1, RESULT_FAILED, 2);
        write_slot(MAGIC, 32'h003FFFF1, image_crc);
        run_op(3'd4, 24'd0, 11'd0, 1, RESULT_FAILED, 2);
        write_slot(MAGIC, 32'h013FFFF0, image_crc);
        run_op(3'd4, 24'd0, 11'd0, 1, RESULT_FAILED, 2);

        // DEVICE ID, LENGTH AND END BYTES
        // Each image has a good CRC, so only the check named fails.
        fill_image(1023, 0);
        describe_image(1023);
        run_op(3'd4, 24'd0, 11'd0, 1, RESULT_FAILED, 2);
        fill_image(1024, 1008);
        describe_image(1024);
        run_op(3'd4, 24'd0, 11'd0, 1, RESULT_OK, 3);
        expect_frame(2, 8'h6B, 24'h400000, 40 + 2 * 1024);
        fill_image(1600, 100);
        flash.memory[105] = 8'h20;         // IDCODE of the LFE5U-45F
        describe_image(1600);
        run_op(3'd4, 24'd0, 11'd0, 1, RESULT_FAILED, 3);
        fill_image(1600, 1023);
        describe_image(1600);
        run_op(3'd4, 24'd0, 11'd0, 1, RESULT_OK, 3);
        fill_image(1600, 1024);
        describe_image(1600);
        run_op(3'd4, 24'd0, 11'd0, 1, RESULT_FAILED, 3);
        fill_image(1600, -1);
        describe_image(1600);
        run_op(3'd4, 24'd0, 11'd0, 1, RESULT_FAILED, 3);

        // an image cut short, its descriptor written for the bytes present
        fill_image(1600, 40);
        describe_image(1300);
        run_op(3'd4, 24'd0, 11'd0, 1, RESULT_FAILED, 3);
        describe_image(1600);
        run_op(3'd4, 24'd0, 11'd0, 1, RESULT_OK, 3);
        flash.memory[1599] = 8'hFE;
        describe_image(1600);
        run_op(3'd4, 24'd0, 11'd0, 1, RESULT_FAILED, 3);
        pulse_reboot;
        measure_pulse(3000.0);
        if (pulse_width != 0.0)
            fail("reboot after an image with wrong end bytes");
        restore_image;

        // RESET IN THE IMAGE READ
        // The longest legal image starts its read, which the reset ends.
        write_slot(MAGIC, 32'h003FFFF0, image_crc);
        frames_before = flash.frames;
        done_mark = done_count;
        @(posedge clk) #1 op_valid = 1'b1;
        op = 3'd4;
        @(posedge clk) #1 op_valid = 1'b0;
        index = 0;
        while (!(flash.frames == frames_before + 2 && flash.rises > 200) && index < 3000) begin
            @(posedge clk);
            index = index + 1;
        end
        if (index == 3000 || flash.command !== 8'h6B || flash.address !== 24'h400000)
            fail("longest image not read");
        reset_now;
        if (done_count != done_mark)
            fail("op_done for an operation ended by reset");

        // an operation in the first cycle after the reset
        op_valid = 1'b1;
        op = 3'd3;
        frames_before = flash.frames;
        done_mark = done_count;
        @(posedge clk) #1 op_valid = 1'b0;
        while (done_count == done_mark) @(posedge clk);
        expect_frame(0, 8'h05, 24'd0, 16);

        // RESET IN PROGRAM DATA
        // Cut inside a byte, the program is not executed and leaves the latch
        // set in an idle flash. Cut after a whole byte, it starts and leaves
        // the flash busy with the latch set, which only the busy check sees.
        latency_max = 1;
        for (index = 0; index < 64; index = index + 1)
            program_data[index] = 8'h00;
        for (index = 0; index < 256; index = index + 1)
            flash.memory[16'h0400 + index] = 8'hFF;
        cut_program(24'h400400, 51);
        if (flash.stay_busy || !flash.write_enabled)
            fail("flash model after a program cut inside a byte");
        if (flash.memory[16'h0400] !== 8'hFF)
            fail("a program cut inside a byte was executed");
        cut_program(24'h400400, 52);
        if (!flash.stay_busy || !flash.write_enabled)
            fail("flash model after a program cut after a byte");
        if (flash.memory[16'h0400] !== 8'h00 || flash.memory[16'h0409] !== 8'h00 ||
                flash.memory[16'h040A] !== 8'hFF)
            fail("a program cut after ten bytes did not program them");
        run_op(3'd1, 24'h400400, 11'd64, 1, RESULT_BUSY, 1);
        run_op(3'd2, 24'h400400, 11'd0, 1, RESULT_BUSY, 1);
        run_op(3'd3, 24'd0, 11'd0, 1, RESULT_OK, 1);
        if (read_log[reads_before] !== 8'h03)
            fail("status byte after a cut program");
        flash.stay_busy = 1'b0;
        flash.write_enabled = 1'b0;
        run_op(3'd1, 24'h400400, 11'd64, 1, RESULT_OK, 4);
        for (index = 0; index < 80; index = index + 1)
            if (flash.memory[16'h0400 + index] !== (index < 64 ? 8'h00 : 8'hFF))
                fail("page after a cut program and its repeat");
        latency_max = 4;

        // RESET AROUND THE REBOOT
        restore_image;
        run_op(3'd4, 24'd0, 11'd0, 1, RESULT_OK, 3);
        reset_now;
        pulse_reboot;
        measure_pulse(3000.0);
        if (pulse_width != 0.0)
            fail("reboot after a reset");
        run_op(3'd4, 24'd0, 11'd0, 1, RESULT_OK, 3);
        pulse_reboot;
        repeat (40) @(posedge clk);
        if (programn_out !== 1'b0)
            fail("PROGRAMN not low in the pulse");
        reset_now;
        if (programn_out !== 1'bz)
            fail("PROGRAMN not released by the reset");
        run_op(3'd3, 24'd0, 11'd0, 1, RESULT_OK, 1);

        // FALLBACK
        // The watchdog level pulses PROGRAMN once without a slot check.
        @(posedge clk) #1 fallback = 1'b1;
        measure_pulse(3000.0);
        if (pulse_width < 999.0 || pulse_width > 1001.0) begin
            fail("fallback PROGRAMN pulse is not 1 us");
            $display("     pulse %0.1f ns", pulse_width);
        end
        measure_pulse(3000.0);
        if (pulse_width != 0.0)
            fail("second fallback pulse from one level");
        @(posedge clk) #1 fallback = 1'b0;
        run_op(3'd3, 24'd0, 11'd0, 1, RESULT_OK, 1);

        repeat (20) @(posedge clk);
        check_idle_pins;
        errors = errors + flash.errors;
        if (errors == 0)
            $display("PASS tb_flash_spi");
        else
            $display("checks failed: %0d", errors);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL at %0t ns: time-out", $time);
        $finish;
    end

endmodule
