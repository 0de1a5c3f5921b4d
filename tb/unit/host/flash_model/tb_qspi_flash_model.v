// Unit testbench of the quad-SPI flash model, driven by a bit-level SPI master.
`timescale 1ns/1ps

module tb_qspi_flash_model;

    localparam real HALF = 16.0;                    // 31.25 MHz, as flash_spi runs it

    reg        sck;
    reg        cs_n;
    reg  [3:0] master_out;
    reg  [3:0] master_enable;
    wire [3:0] dq;

    pullup (dq[0]);
    pullup (dq[1]);
    pullup (dq[2]);
    pullup (dq[3]);

    assign dq[0] = master_enable[0] ? master_out[0] : 1'bz;
    assign dq[1] = master_enable[1] ? master_out[1] : 1'bz;
    assign dq[2] = master_enable[2] ? master_out[2] : 1'bz;
    assign dq[3] = master_enable[3] ? master_out[3] : 1'bz;

    qspi_flash_model #(
        .PROGRAM_TIME (3000.0),
        .ERASE_TIME   (9000.0)
    ) flash (
        .sck  (sck),
        .cs_n (cs_n),
        .dq   (dq)
    );

    // A second model that starts from the first one's dump
    qspi_flash_model copy (
        .sck  (1'b0),
        .cs_n (1'b1),
        .dq   ()
    );

    // CHECKS
    integer failures;
    integer expected_errors;
    reg [8*100-1:0] step;

    task check;
        input             good;
        input [8*100-1:0] text;
        begin
            if (!good) begin
                failures = failures + 1;
                $display("FAIL %0s: %0s", step, text);
            end
        end
    endtask

    // The model must report exactly this many errors for the step just run
    task expect_model_errors;
        input integer count;
        begin
            expected_errors = expected_errors + count;
            check(flash.errors == expected_errors, "model error count");
            if (flash.errors != expected_errors)
                $display("  model reported %0d errors, %0d expected", flash.errors, expected_errors);
            expected_errors = flash.errors;
        end
    endtask

    // SPI MASTER, MODE 0
    task select;
        begin
            #(HALF);
            cs_n = 1'b0;
            #(HALF);
        end
    endtask

    task deselect;
        begin
            master_enable = 4'b0000;
            #(HALF);
            cs_n = 1'b1;
            #(2 * HALF);
        end
    endtask

    // Master data change 1 ns before the rising edge and sample there
    task clock_pulse;
        begin
            #(1.0);
            sck = 1'b1;
            #(HALF);
            sck = 1'b0;
            #(HALF - 1.0);
        end
    endtask

    task send_byte;
        input [7:0] value;
        integer index;
        begin
            master_enable = 4'b0001;
            for (index = 7; index >= 0; index = index - 1) begin
                master_out = {3'b000, value[index]};
                clock_pulse;
            end
        end
    endtask

    task send_command;
        input [7:0]  command;
        input [23:0] address;
        begin
            send_byte(command);
            send_byte(address[23:16]);
            send_byte(address[15:8]);
            send_byte(address[7:0]);
            master_enable = 4'b0000;
        end
    endtask

    task send_quad;
        input [7:0] value;
        begin
            master_enable = 4'b1111;
            master_out = value[7:4];
            clock_pulse;
            master_out = value[3:0];
            clock_pulse;
        end
    endtask

    // Data are sampled just before the rising edge, as a master would.
    reg [7:0] read_value;

    task receive_single;
        integer index;
        begin
            master_enable = 4'b0000;
            for (index = 7; index >= 0; index = index - 1) begin
                read_value[index] = dq[1];
                clock_pulse;
            end
        end
    endtask

    task receive_quad;
        begin
            master_enable = 4'b0000;
            read_value[7:4] = dq;
            clock_pulse;
            read_value[3:0] = dq;
            clock_pulse;
        end
    endtask

    task simple_command;
        input [7:0] command;
        begin
            select;
            send_byte(command);
            deselect;
        end
    endtask

    reg [7:0] status;

    task read_status;
        begin
            select;
            send_byte(8'h05);
            master_enable = 4'b0000;
            receive_single;
            status = read_value;
            deselect;
        end
    endtask

    task wait_idle;
        integer polls;
        begin
            polls = 0;
            read_status;
            while (status[0] && polls < 1000) begin
                read_status;
                polls = polls + 1;
            end
            check(!status[0], "flash never became idle");
        end
    endtask

    reg [7:0] block [0:511];

    task quad_read;
        input [23:0]  address;
        input integer count;
        integer index;
        begin
            select;
            send_command(8'h6B, address);
            repeat (8) clock_pulse;
            for (index = 0; index < count; index = index + 1) begin
                receive_quad;
                block[index] = read_value;
            end
            deselect;
        end
    endtask

    task single_read;
        input [23:0]  address;
        input integer count;
        integer index;
        begin
            select;
            send_command(8'h03, address);
            for (index = 0; index < count; index = index + 1) begin
                receive_single;
                block[index] = read_value;
            end
            deselect;
        end
    endtask

    task page_program;
        input [23:0]  address;
        input integer count;
        integer index;
        begin
            select;
            send_command(8'h32, address);
            for (index = 0; index < count; index = index + 1)
                send_quad(block[index]);
            deselect;
        end
    endtask

    task sector_erase;
        input [23:0] address;
        begin
            select;
            send_command(8'h20, address);
            deselect;
        end
    endtask

    // TESTS
    integer index;
    integer sector;
    integer bad_file;
    reg [8*256-1:0] dump_path;
    reg [8*256-1:0] bad_path;
    integer errors_seen;
    reg     good;

    initial begin
        $timeformat(-9, 1, " ns", 1);
        failures = 0;
        expected_errors = 0;
        sck = 1'b0;
        cs_n = 1'b1;
        master_out = 4'd0;
        master_enable = 4'd0;
        #(100.0);

        step = "power-up status";
        read_status;
        check(status == 8'h00, "status not 0");

        step = "erased reads";
        quad_read(24'h7FFFF0, 16);
        good = 1'b1;
        for (index = 0; index < 16; index = index + 1)
            good = good && block[index] == 8'hFF;
        check(good, "unwritten bytes do not read 0xFF");

        step = "write enable and disable";
        simple_command(8'h06);
        read_status;
        check(status == 8'h02, "write enable latch not set by 0x06");
        simple_command(8'h04);
        read_status;
        check(status == 8'h00, "write enable latch not cleared by 0x04");

        step = "program without write enable";
        block[0] = 8'h00;
        page_program(24'h400000, 1);
        read_status;
        check(status == 8'h00, "status changed");
        quad_read(24'h400000, 1);
        check(block[0] == 8'hFF, "byte programmed without the latch");

        step = "program and read back";
        for (index = 0; index < 8; index = index + 1)
            block[index] = 8'hA0 + index;
        simple_command(8'h06);
        page_program(24'h400010, 8);
        read_status;
        check(status == 8'h03, "busy and latch not both set while programming");
        wait_idle;
        check(status == 8'h00, "latch not cleared at the end of the program");
        quad_read(24'h40000E, 12);
        good = block[0] == 8'hFF && block[1] == 8'hFF && block[10] == 8'hFF && block[11] == 8'hFF;
        for (index = 0; index < 8; index = index + 1)
            good = good && block[index + 2] == 8'hA0 + index;
        check(good, "quad read-back differs");
        single_read(24'h400010, 8);
        good = 1'b1;
        for (index = 0; index < 8; index = index + 1)
            good = good && block[index] == 8'hA0 + index;
        check(good, "single-line read-back differs");

        step = "program clears bits only";
        block[0] = 8'h0F;
        simple_command(8'h06);
        page_program(24'h400020, 1);
        wait_idle;
        block[0] = 8'hF1;
        simple_command(8'h06);
        page_program(24'h400020, 1);
        wait_idle;
        quad_read(24'h400020, 1);
        check(block[0] == 8'h01, "second program did not AND with the first");

        step = "page wrap";
        for (index = 0; index < 260; index = index + 1)
            block[index] = index;
        simple_command(8'h06);
        page_program(24'h4011FC, 260);
        wait_idle;
        quad_read(24'h401100, 256);
        good = 1'b1;
        // Bytes 256 to 259 overwrote bytes 0 to 3 at offsets 0xFC to 0xFF
        for (index = 0; index < 256; index = index + 1)
            good = good && block[index] == (index < 252 ? index + 4 : index - 252 + 256) % 256;
        check(good, "program does not wrap within its page");
        quad_read(24'h401200, 1);
        check(block[0] == 8'hFF, "program spilled into the next page");

        step = "read across a page";
        quad_read(24'h4011FE, 4);
        check(block[0] == 8'h02 && block[1] == 8'h03 && block[2] == 8'hFF && block[3] == 8'hFF,
              "read does not continue into the next page");

        step = "sector erase";
        simple_command(8'h06);
        sector_erase(24'h400123);
        read_status;
        check(status == 8'h03, "busy and latch not set while erasing");
        errors_seen = flash.errors;
        simple_command(8'h06);
        expect_model_errors(1);
        quad_read(24'h400010, 1);
        expect_model_errors(1);
        wait_idle;
        check(status == 8'h00, "latch not cleared at the end of the erase");
        quad_read(24'h400010, 8);
        good = 1'b1;
        for (index = 0; index < 8; index = index + 1)
            good = good && block[index] == 8'hFF;
        check(good, "sector not erased");
        quad_read(24'h401100, 1);
        check(block[0] == 8'h04, "erase reached the next sector");

        step = "program cut off a byte boundary";
        block[0] = 8'h00;
        block[1] = 8'h00;
        simple_command(8'h06);
        select;
        send_command(8'h32, 24'h400040);
        send_quad(8'h00);
        master_enable = 4'b1111;
        master_out = 4'h0;
        clock_pulse;
        deselect;
        read_status;
        check(status == 8'h02, "a cut program started or cleared the latch");
        quad_read(24'h400040, 2);
        check(block[0] == 8'hFF && block[1] == 8'hFF, "a cut program changed the flash");

        step = "program cut on a byte boundary";
        for (index = 0; index < 2; index = index + 1)
            block[index] = 8'h55;
        page_program(24'h400040, 2);
        read_status;
        check(status == 8'h03, "a partial program did not start");
        wait_idle;
        quad_read(24'h400040, 3);
        check(block[0] == 8'h55 && block[1] == 8'h55 && block[2] == 8'hFF, "partial program data");

        step = "back door";
        flash.poke(24'h7FFFF0, 8'h50);
        quad_read(24'h7FFFF0, 2);
        check(block[0] == 8'h50 && block[1] == 8'hFF, "poked byte not read");
        check(flash.peek(24'h7FFFF0) == 8'h50, "peek differs");

        step = "unknown command";
        simple_command(8'h9F);
        expect_model_errors(1);

        step = "fight on DQ1";
        select;
        send_byte(8'h05);
        master_enable = 4'b0010;
        master_out = 4'b0010;
        repeat (8) clock_pulse;
        deselect;
        expect_model_errors(1);

        step = "clock high at select";
        sck = 1'b1;
        select;
        sck = 1'b0;
        #(HALF);
        send_byte(8'h05);
        receive_single;
        deselect;
        expect_model_errors(1);

        step = "dump and load";
        dump_path = "";
        bad_path = "";
        if (!$value$plusargs("dump=%s", dump_path) || !$value$plusargs("bad_load=%s", bad_path))
            check(1'b0, "no +dump or +bad_load file given");
        flash.dump(dump_path);
        copy.load(dump_path);
        check(flash.file_lines > 0 && copy.file_lines == flash.file_lines, "dump and load line counts differ");
        good = 1'b1;
        for (sector = 0; sector < 4096; sector = sector + 1)
            if (flash.sector_slot[sector] >= 0 || copy.sector_slot[sector] >= 0)
                for (index = 0; index < 4096; index = index + 1)
                    good = good && copy.peek(sector * 4096 + index) === flash.peek(sector * 4096 + index);
        check(good, "loaded copy differs from the dumped model");
        check(copy.errors == 0, "load of a dump reported an error");
        bad_file = $fopen(bad_path, "w");
        $fdisplay(bad_file, "400000 e2");
        $fdisplay(bad_file, "400001 gg");
        $fclose(bad_file);
        copy.load(bad_path);
        check(copy.errors == 1 && copy.peek(24'h400000) == 8'hE2, "unreadable line not reported once");

        step = "end";
        check(flash.programs == 5 && flash.erases == 1, "program and erase counts");
        $display("flash model: %0d commands, %0d programs, %0d erases, %0d busy commands, %0d ignored, %0d sectors held",
                 flash.commands, flash.programs, flash.erases, flash.busy_commands, flash.ignored_commands,
                 flash.slots_used);
        if (failures == 0)
            $display("PASS");
        else
            $display("FAIL %0d checks", failures);
        $finish;
    end

endmodule
