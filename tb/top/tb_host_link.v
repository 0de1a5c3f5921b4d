// Top-level testbench of the host link: protocol, drop, reset and flash cases on pms_top.
`timescale 1ns/1ps

// INTERNAL NAMES
`ifndef TB_HOST_CLK
`define TB_HOST_CLK dut.sram_clk
`endif
`ifndef TB_HOST_PORT
`define TB_HOST_PORT dut.u_host_port
`endif
`ifndef TB_SOFT_RESET
`define TB_SOFT_RESET dut.soft_reset
`endif
`ifndef TB_FLASH_SCK
`define TB_FLASH_SCK dut.u_flash_spi.flash_clock.MCLK
`endif
`ifndef TB_RST_CORE
`define TB_RST_CORE dut.core_rst
`endif
`ifndef TB_RST_PIN
`define TB_RST_PIN dut.pin_rst
`endif
`ifndef TB_RST_SRAM
`define TB_RST_SRAM dut.sram_rst
`endif
`ifndef TB_RST_CTL
`define TB_RST_CTL dut.ctl_rst
`endif
`ifndef TB_RST_RX
`define TB_RST_RX dut.rx_rst
`endif

module tb_host_link;

    localparam START_LATENCY    = 24;
    localparam REF_PERIOD_PS    = 40000;
    localparam TRIGGER_WIDTH_NS = 40.0;
    localparam DUT_DELAY_NS     = 2.0;
    localparam LOOP_DELAY_NS    = 1.0;
    localparam MAX_DUT          = 1024;
    localparam MAX_REGS         = 1024;
    localparam MAX_FAILS        = 1024;
    localparam SLOT             = 4'd3;

    localparam REG_ID          = 32'h000;
    localparam REG_CONTROL     = 32'h004;
    localparam REG_STATUS      = 32'h008;
    localparam REG_ABORT_CAUSE = 32'h00C;
    localparam REG_LATENCY     = 32'h010;
    localparam REG_FAIL_STATUS = 32'h020;
    localparam REG_FAIL_DROPPED = 32'h024;
    localparam REG_START_ADDR  = 32'h040;
    localparam REG_PRIORITY    = 32'h080;
    localparam REG_CONFLICTS   = 32'h100;
    localparam REG_FAIL_COUNT  = 32'h180;
    localparam REG_MAC_HIGH    = 32'h200;
    localparam REG_MAC_LOW     = 32'h204;
    localparam REG_IP_ADDR     = 32'h208;
    localparam REG_PHY_CONTROL = 32'h20C;
    localparam REG_SLOT_ID     = 32'h214;
    localparam REG_SESSION     = 32'h218;
    localparam REG_RX_COUNT    = 32'h220;
    localparam ID_VALUE        = 32'h504D5301;

    localparam STATUS_NONE          = -1;
    localparam STATUS_OK            = 0;
    localparam STATUS_STALE_SESSION = 1;
    localparam STATUS_BAD_SEQUENCE  = 2;
    localparam STATUS_BAD_COMMAND   = 3;
    localparam STATUS_BAD_LENGTH    = 4;
    localparam STATUS_BAD_ADDRESS   = 5;
    localparam STATUS_RUN_ACTIVE    = 6;
    localparam STATUS_FLASH_FAILED  = 7;
    localparam STATUS_FLASH_BUSY    = 8;

    localparam COUNT_COMMITTED = 0;
    localparam COUNT_ERROR     = 1;
    localparam COUNT_RUNT      = 2;
    localparam COUNT_OVERSIZE  = 3;
    localparam COUNT_NO_ROOM   = 4;
    localparam COUNT_DROPPED   = 5;

    localparam DOMAIN_CORE = 0;
    localparam DOMAIN_PIN  = 1;
    localparam DOMAIN_SRAM = 2;
    localparam DOMAIN_CTL  = 3;
    localparam DOMAIN_RX   = 4;

    localparam STATE_READY = 3'd2;
    localparam STATE_RUNNING = 3'd3;
    localparam STATE_DONE  = 3'd4;

    localparam FLASH_READ    = 0;
    localparam FLASH_PROGRAM = 1;
    localparam FLASH_ERASE   = 2;
    localparam FLASH_STATUS  = 3;
    localparam FLASH_REBOOT  = 4;

    localparam [23:0] SLOT_BASE  = 24'h400000;
    localparam [23:0] DESCRIPTOR = 24'h7FFFF0;

    `include "harness.vh"

    // FLASH
    pullup (flash_cs_n);

    // USRMCLK drives the configuration clock pin, which is no port of the design
    wire flash_sck = `TB_FLASH_SCK;

    qspi_flash_model #(
        .PROGRAM_TIME (30000.0),
        .ERASE_TIME   (200000.0)
    ) flash (
        .sck  (flash_sck),
        .cs_n (flash_cs_n),
        .dq   (flash_dq)
    );

    // ERRORS
    integer         errors;
    reg [8*160-1:0] message;
    reg [8*48-1:0]  step;

    task fail;
        input [8*160-1:0] text;
        begin
            errors = errors + 1;
            $display("ERROR at %0t: %0s (%0s)", $realtime, text, step);
        end
    endtask

    task expect_status;
        input integer           got;
        input integer           want;
        input [8*80-1:0]        what;
        begin
            if (got != want) begin
                $sformat(message, "%0s answered status %0d, expected %0d", what, got, want);
                fail(message);
            end
        end
    endtask

    // REFERENCE AND PIN GRID
    reg        ref_stuck;
    reg [63:0] ref_index;
    realtime   ref_edge_time;
    realtime   next_ref_time;
    reg [63:0] grid_index;
    event      grid_edge;
    event      ref_rise;

    initial begin
        ref_in = 1'b0;
        ref_stuck = 1'b0;
        ref_index = 0;
        grid_index = 0;
        ref_edge_time = 0.0;
        next_ref_time = 0.0;
        #(13.0);
        forever begin
            ref_edge_time = $realtime;
            next_ref_time = ref_edge_time + REF_PERIOD_PS / 1000.0;
            ref_in = 1'b1;
            grid_index = 5 * ref_index;
            -> ref_rise;
            -> grid_edge;
            #(REF_PERIOD_PS / 5000.0);
            grid_index = grid_index + 1;
            -> grid_edge;
            #(REF_PERIOD_PS / 5000.0);
            grid_index = grid_index + 1;
            -> grid_edge;
            #(REF_PERIOD_PS / 10000.0);
            ref_in = 1'b0;
            #(REF_PERIOD_PS / 10000.0);
            grid_index = grid_index + 1;
            -> grid_edge;
            #(REF_PERIOD_PS / 5000.0);
            grid_index = grid_index + 1;
            -> grid_edge;
            #(REF_PERIOD_PS / 5000.0);
            ref_index = ref_index + 1;
        end
    end

    // DUT MODEL AND COMPARATOR LOOPBACK
    reg               run_started;
    reg [63:0]        start_grid;
    integer           dut_count;
    integer           dut_next;
    reg signed [63:0] dut_tick  [0:MAX_DUT-1];
    reg [4:0]         dut_pin   [0:MAX_DUT-1];
    reg [1:0]         dut_level [0:MAX_DUT-1];
    reg [31:0]        dut_drives;
    reg [31:0]        dut_value;
    reg signed [63:0] dut_now;

    function signed [63:0] pattern_tick;
        input [63:0] grid;
        begin
            pattern_tick = $signed(grid - start_grid) - START_LATENCY;
        end
    endfunction

    always @(grid_edge) begin
        if (run_started) begin
            dut_now = pattern_tick(grid_index);
            #(DUT_DELAY_NS);
            while (run_started && dut_next < dut_count && dut_tick[dut_next] <= dut_now) begin
                dut_drives[dut_pin[dut_next]] = (dut_level[dut_next] != 2'd2);
                dut_value[dut_pin[dut_next]] = (dut_level[dut_next] == 2'd1);
                dut_next = dut_next + 1;
            end
        end
    end

    reg [31:0] comp_high_now;
    reg [31:0] comp_low_now;
    integer    loop_pin;

    always @* begin
        for (loop_pin = 0; loop_pin < 32; loop_pin = loop_pin + 1) begin
            if (ch_enable[loop_pin] === 1'b1) begin
                comp_high_now[loop_pin] = ch_drive[loop_pin];
                comp_low_now[loop_pin] = ~ch_drive[loop_pin];
            end else begin
                comp_high_now[loop_pin] = dut_drives[loop_pin] && dut_value[loop_pin];
                comp_low_now[loop_pin] = dut_drives[loop_pin] && !dut_value[loop_pin];
            end
        end
    end

    assign #(LOOP_DELAY_NS) ch_comp_high = comp_high_now;
    assign #(LOOP_DELAY_NS) ch_comp_low = comp_low_now;

    // DOMAIN RESETS
    wire [4:0] domain_reset = {`TB_RST_RX, `TB_RST_CTL, `TB_RST_SRAM, `TB_RST_PIN, `TB_RST_CORE};
    integer    reset_count [0:4];
    realtime   reset_rise_time [0:4];
    realtime   reset_fall_time [0:4];
    reg [4:0]  domain_reset_last;
    integer    reset_bit;

    initial begin
        domain_reset_last = 5'b11111;
        for (reset_bit = 0; reset_bit < 5; reset_bit = reset_bit + 1) begin
            reset_count[reset_bit] = 0;
            reset_rise_time[reset_bit] = 0.0;
            reset_fall_time[reset_bit] = 0.0;
        end
    end

    always @(domain_reset) begin
        for (reset_bit = 0; reset_bit < 5; reset_bit = reset_bit + 1) begin
            if (domain_reset[reset_bit] === 1'b1 && domain_reset_last[reset_bit] !== 1'b1) begin
                reset_rise_time[reset_bit] = $realtime;
                reset_count[reset_bit] = reset_count[reset_bit] + 1;
            end
            if (domain_reset[reset_bit] === 1'b0 && domain_reset_last[reset_bit] === 1'b1)
                reset_fall_time[reset_bit] = $realtime;
        end
        domain_reset_last = domain_reset;
    end

    // Pulses the sram_clk soft reset without a host request, as another
    // source of the same domain reset would. The other soft reset bits are
    // held low meanwhile.
    reg outside;

    task outside_reset;
        begin
            outside = 1'b1;
            force `TB_SOFT_RESET = 5'b00100;
            repeat (4) @(posedge osc_50m);
            release `TB_SOFT_RESET;
            #(1000.0);
            outside = 1'b0;
        end
    endtask

    // TRANSMIT AND RECEIVE ACTIVITY
    // Samples are taken like the host model takes them, after the PHY's delay.
    reg      tx_enable;
    realtime tx_frame_end;
    integer  tx_frames;
    reg      rx_valid;
    realtime rx_frame_start;

    initial begin
        tx_enable = 1'b0;
        tx_frame_end = 0.0;
        tx_frames = 0;
        rx_valid = 1'b0;
        rx_frame_start = 0.0;
    end

    always @(posedge rgmii_txc) begin
        #(2.0);
        if (tx_enable && rgmii_tx_ctl !== 1'b1) begin
            tx_frame_end = $realtime;
            tx_frames = tx_frames + 1;
        end
        tx_enable = (rgmii_tx_ctl === 1'b1);
    end

    always @(posedge rgmii_rxc) begin
        if (!rx_valid && rgmii_rx_ctl === 1'b1)
            rx_frame_start = $realtime;
        rx_valid = (rgmii_rx_ctl === 1'b1);
    end

    // The engine applies its own reset only after the response has left.
    always @(posedge `TB_RST_SRAM)
        if (tx_enable && !outside)
            fail("sram_clk reset while a frame is on the transmit pins");

    // PROGRAMN
    realtime programn_fall;
    realtime programn_rise;
    integer  programn_pulses;

    initial begin
        programn_fall = 0.0;
        programn_rise = 0.0;
        programn_pulses = 0;
    end

    always @(negedge programn_out) programn_fall = $realtime;

    always @(posedge programn_out) begin
        if (programn_fall > 0.0) begin
            programn_rise = $realtime;
            programn_pulses = programn_pulses + 1;
        end
    end

    // HOST ACCESS
    integer    status;
    reg [31:0] value;

    task read_reg;
        input [31:0] address;
        begin
            host.register_read(address, value, status);
            $sformat(message, "read of %h", address);
            expect_status(status, STATUS_OK, message);
        end
    endtask

    task write_reg;
        input [31:0] address;
        input [31:0] data;
        begin
            host.register_write(address, data, 1'b1, status);
            $sformat(message, "write of %h", address);
            expect_status(status, STATUS_OK, message);
        end
    endtask

    task check_reg;
        input [31:0] address;
        input [31:0] expected;
        begin
            read_reg(address);
            if (status == STATUS_OK && value != expected) begin
                $sformat(message, "register %h reads %h, expected %h", address, value, expected);
                fail(message);
            end
        end
    endtask

    reg [31:0] rx_counts [0:5];
    reg [31:0] counts_before [0:5];
    integer    count_index;

    task snapshot_counts;
        begin
            for (count_index = 0; count_index < 6; count_index = count_index + 1)
                counts_before[count_index] = rx_counts[count_index];
        end
    endtask

    task read_rx_counts;
        begin
            for (count_index = 0; count_index < 6; count_index = count_index + 1) begin
                read_reg(REG_RX_COUNT + 4 * count_index);
                rx_counts[count_index] = value;
            end
        end
    endtask

    // RAW FRAMES
    // A request built with any session and number goes out outside the host's
    // own procedure, and its answer is looked for among the received frames.
    task raw_request;
        input [7:0]   command;
        input [15:0]  session;
        input [15:0]  number;
        input integer payload_length;
        begin
            host.build_request(command, session, number, payload_length);
            host.send_frame;
        end
    endtask

    reg [7:0] saved_frame [0:2047];
    integer   saved_length;
    integer   copy_index;

    task save_frame;
        begin
            saved_length = host.frame_length;
            for (copy_index = 0; copy_index < saved_length; copy_index = copy_index + 1)
                saved_frame[copy_index] = host.frame[copy_index];
        end
    endtask

    task send_saved_frame;
        begin
            host.frame_length = saved_length;
            for (copy_index = 0; copy_index < saved_length; copy_index = copy_index + 1)
                host.frame[copy_index] = saved_frame[copy_index];
            host.send_frame;
        end
    endtask

    integer other_frames;

    task await_raw;
        input  [15:0]   session;
        input  [15:0]   number;
        input  realtime wait_time;
        output          found;
        realtime deadline;
        reg      got;
        reg      good;
        begin
            found = 1'b0;
            deadline = $realtime + wait_time;
            while (!found && $realtime < deadline) begin
                host.receive_raw(deadline - $realtime, got);
                if (got && host.reply_length >= 14 && {host.reply[12], host.reply[13]} == 16'h0800) begin
                    host.check_reply(good);
                    if (good && host.reply_session == session && host.reply_sequence == number)
                        found = 1'b1;
                    else
                        other_frames = other_frames + 1;
                end else if (got) begin
                    other_frames = other_frames + 1;
                end
            end
        end
    endtask

    task expect_silence;
        input realtime wait_time;
        reg got;
        begin
            host.receive_raw(wait_time, got);
            if (got) begin
                $sformat(message, "answer of %0d bytes to a frame that must be dropped", host.reply_length);
                fail(message);
            end
        end
    endtask

    // CASE FILES
    reg [8*512-1:0] case_dir;
    reg [8*512-1:0] file_path;
    integer    file;
    integer    scan;
    reg [63:0] scan_a;
    reg [63:0] scan_b;
    reg [63:0] scan_c;
    integer    scan_value;
    reg [7:0]  scan_level;
    integer    regs_count;
    reg [31:0] regs_addr [0:MAX_REGS-1];
    reg [31:0] regs_data [0:MAX_REGS-1];
    integer    run_ticks;
    reg [8*16-1:0] scan_key;
    integer     expect_fail_count;
    reg [143:0] expect_fail [0:MAX_FAILS-1];

    task open_case_file;
        input [8*32-1:0] name;
        begin
            $sformat(file_path, "%0s/%0s", case_dir, name);
            file = $fopen(file_path, "r");
            if (file == 0) begin
                $sformat(message, "cannot open %0s", file_path);
                fail(message);
            end
        end
    endtask

    task load_case;
        begin
            run_ticks = -1;
            open_case_file("run.txt");
            if (file != 0) begin
                while (!$feof(file)) begin
                    scan = $fscanf(file, "%s %d\n", scan_key, scan_value);
                    if (scan == 2 && scan_key == "ticks")
                        run_ticks = scan_value;
                end
                $fclose(file);
            end
            if (run_ticks < 0)
                fail("run.txt gives no ticks");

            regs_count = 0;
            open_case_file("regs.txt");
            if (file != 0) begin
                while (!$feof(file)) begin
                    scan = $fscanf(file, "%h %h\n", scan_a, scan_b);
                    if (scan == 2 && regs_count < MAX_REGS) begin
                        regs_addr[regs_count] = scan_a[31:0];
                        regs_data[regs_count] = scan_b[31:0];
                        regs_count = regs_count + 1;
                    end else if (scan != -1) begin
                        fail("unreadable line in regs.txt");
                        scan = $fgetc(file);
                    end
                end
                $fclose(file);
            end

            dut_count = 0;
            open_case_file("dut.txt");
            if (file != 0) begin
                while (!$feof(file)) begin
                    scan = $fscanf(file, "%d %d %s\n", scan_a, scan_b, scan_level);
                    if (scan == 3 && dut_count < MAX_DUT) begin
                        dut_tick[dut_count] = scan_a;
                        dut_pin[dut_count] = scan_b[4:0];
                        dut_level[dut_count] = scan_level == "z" ? 2'd2 : scan_level == "1" ? 2'd1 : 2'd0;
                        dut_count = dut_count + 1;
                    end else if (scan != -1) begin
                        fail("unreadable line in dut.txt");
                        scan = $fgetc(file);
                    end
                end
                $fclose(file);
            end

            expect_fail_count = 0;
            open_case_file("expect_fails.txt");
            if (file != 0) begin
                while (!$feof(file)) begin
                    scan = $fscanf(file, "%h %h %h %h\n", scan_a, scan_b, scan_c, scan_value);
                    if (scan == 4 && expect_fail_count < MAX_FAILS) begin
                        expect_fail[expect_fail_count] = {scan_value[31:0], scan_c[31:0], scan_b[31:0], scan_a[47:0]};
                        expect_fail_count = expect_fail_count + 1;
                    end else if (scan != -1) begin
                        fail("unreadable line in expect_fails.txt");
                        scan = $fgetc(file);
                    end
                end
                $fclose(file);
            end
        end
    endtask

    // PATTERN LOAD
    integer    burst_count;
    reg [20:0] burst_start;

    task flush_burst;
        begin
            if (burst_count != 0) begin
                host.sram_write_burst({11'd0, burst_start}, burst_count, status);
                expect_status(status, STATUS_OK, "SRAM write burst");
                burst_count = 0;
            end
        end
    endtask

    task load_pattern;
        begin
            burst_count = 0;
            open_case_file("sram.hex");
            if (file != 0) begin
                while (!$feof(file)) begin
                    scan = $fscanf(file, "%h %h\n", scan_a, scan_b);
                    if (scan == 2) begin
                        if (burst_count == 256 || (burst_count != 0 && scan_a[20:0] != burst_start + burst_count))
                            flush_burst;
                        if (burst_count == 0)
                            burst_start = scan_a[20:0];
                        host.burst_word[burst_count] = scan_b[35:0];
                        burst_count = burst_count + 1;
                    end else if (scan != -1) begin
                        fail("unreadable line in sram.hex");
                        scan = $fgetc(file);
                    end
                end
                $fclose(file);
                flush_burst;
            end
        end
    endtask

    // RUN
    reg [63:0] trigger_target;
    integer    poll_count;
    integer    reg_index;

    task wait_clocks_good;
        begin
            poll_count = 0;
            read_reg(REG_STATUS);
            while (!(value[3] && value[6:4] == 3'b111) && poll_count < 200) begin
                #(2000.0);
                read_reg(REG_STATUS);
                poll_count = poll_count + 1;
            end
            if (!(value[3] && value[6:4] == 3'b111))
                fail("reference good and PLL locks never reported");
        end
    endtask

    task fire_trigger;
        begin
            @(ref_rise);
            trigger_target = ref_index + 1;
            #(next_ref_time - $realtime);
            trig_in = 1'b1;
            #(TRIGGER_WIDTH_NS);
            trig_in = 1'b0;
        end
    endtask

    // Loads the case, runs it to done and leaves its fail records in the buffer
    task fail_run;
        begin
            step = "fail run";
            load_case;
            load_pattern;
            wait_clocks_good;
            for (reg_index = 0; reg_index < regs_count; reg_index = reg_index + 1)
                write_reg(regs_addr[reg_index], regs_data[reg_index]);
            host.register_write(REG_CONTROL, 32'h1, 1'b0, status);
            expect_status(status, STATUS_OK, "arm");
            poll_count = 0;
            read_reg(REG_STATUS);
            while (value[2:0] != STATE_READY && poll_count < 500) begin
                read_reg(REG_STATUS);
                poll_count = poll_count + 1;
            end
            if (value[2:0] != STATE_READY) begin
                $sformat(message, "run state %0d, never ready", value[2:0]);
                fail(message);
            end
            dut_next = 0;
            dut_drives = 32'd0;
            dut_value = 32'd0;
            fire_trigger;
            start_grid = 5 * trigger_target + 2;
            run_started = 1'b1;
            while (pattern_tick(grid_index) < run_ticks + 200)
                @(grid_edge);
            poll_count = 0;
            read_reg(REG_STATUS);
            while (value[2:0] != STATE_DONE && poll_count < 500) begin
                read_reg(REG_STATUS);
                poll_count = poll_count + 1;
            end
            if (value[2:0] != STATE_DONE) begin
                $sformat(message, "run state %0d, not done", value[2:0]);
                fail(message);
            end
            read_reg(REG_FAIL_STATUS);
            $display("fail run: %0d records expected, %0d held, overflow %0d", expect_fail_count, value[9:0], value[16]);
        end
    endtask

    // FAIL RECORDS AT THE HOST
    // A record arrives once in a session. Copies of records that were sent
    // but not confirmed come back only in a later session.
    integer     record_next;
    reg [15:0]  record_session [0:MAX_FAILS-1];
    integer     record_index;
    integer     record_copies;

    task take_records;
        input [8*60-1:0] what;
        input integer    first_expected;
        integer index;
        begin
            if (status != STATUS_OK) begin
                $sformat(message, "%0s", what);
                expect_status(status, STATUS_OK, message);
            end else begin
                if (first_expected >= 0 && host.fail_first_index != first_expected) begin
                    $sformat(message, "%0s: first record index %0d, expected %0d", what, host.fail_first_index,
                             first_expected);
                    fail(message);
                end
                if (host.fail_first_index > record_next) begin
                    $sformat(message, "%0s: records %0d to %0d never arrived", what, record_next,
                             host.fail_first_index - 1);
                    fail(message);
                end
                for (index = 0; index < host.fail_record_count; index = index + 1) begin
                    record_index = host.fail_first_index + index;
                    if (record_index >= expect_fail_count) begin
                        fail("record index beyond the expected records");
                    end else if (host.fail_record[index] !== expect_fail[record_index]) begin
                        $sformat(message, "%0s: record %0d differs from the reference model", what, record_index);
                        fail(message);
                        $display("  got %h", host.fail_record[index]);
                        $display("  exp %h", expect_fail[record_index]);
                    end else if (record_index < record_next) begin
                        record_copies = record_copies + 1;
                        if (record_session[record_index] == host.session) begin
                            $sformat(message, "%0s: record %0d arrived twice in session %0d", what, record_index,
                                     host.session);
                            fail(message);
                        end
                    end else if (record_index == record_next) begin
                        record_session[record_index] = host.session;
                        record_next = record_next + 1;
                    end
                end
                $display("%0s: records %0d to %0d in session %0d, flags %h, dropped %0d", what,
                         host.fail_first_index, host.fail_first_index + host.fail_record_count - 1, host.session,
                         host.fail_flags, host.fail_dropped);
            end
        end
    endtask

    task read_fails;
        input integer    most;
        input integer    first_expected;
        input [8*60-1:0] what;
        begin
            host.fail_read(most, status);
            take_records(what, first_expected);
        end
    endtask

    // CASES
    integer    session_before;
    integer    stale_before;
    integer    resets_before;
    integer    index;
    reg        found;
    reg [31:0] new_ip;
    reg [31:0] old_ip;
    realtime   reset_seen;

    // First request after configuration, engine registers and plain commands
    task case_basic;
        begin
            step = "first request";
            host.register_read(REG_ID, value, status);
            expect_status(status, STATUS_OK, "first ID read");
            if (value != ID_VALUE)
                fail("ID register wrong");
            if (host.stale_refusals != 1)
                fail("the first request was not refused once with the current session");
            if (host.session == 16'd0)
                fail("session 0 is current");
            check_reg(REG_SESSION, {16'd0, host.session});
            check_reg(REG_SLOT_ID, {28'd0, SLOT});
            check_reg(REG_MAC_HIGH, 32'h00000250);
            check_reg(REG_MAC_LOW, {28'h5300000, SLOT});
            check_reg(REG_IP_ADDR, {24'hC0A850, 8'd16 + SLOT});
            check_reg(REG_LATENCY, START_LATENCY);

            step = "engine registers";
            check_reg(REG_PHY_CONTROL, 32'd0);
            host.register_write(REG_SESSION, 32'd5, 1'b1, status);
            expect_status(status, STATUS_BAD_ADDRESS, "write of the read-only SESSION");
            host.register_write(32'h2FC, 32'd5, 1'b1, status);
            expect_status(status, STATUS_BAD_ADDRESS, "write of an unused engine address");

            step = "commands";
            host.exchange(8'h09, 0, 1'b1, 0.0, status);
            expect_status(status, STATUS_BAD_COMMAND, "command 0x09");
            host.request_payload[0] = 8'd0;
            host.request_payload[1] = 8'd0;
            host.request_payload[2] = 8'd0;
            host.exchange(8'h01, 3, 1'b1, 0.0, status);
            expect_status(status, STATUS_BAD_LENGTH, "register read with 3 payload bytes");
            for (index = 0; index < 16; index = index + 1)
                host.burst_word[index] = {index[3:0], 32'hC0DE0000 + index};
            host.sram_write_burst(32'h1FFF8, 16, status);
            expect_status(status, STATUS_OK, "SRAM write burst");
            for (index = 0; index < 16; index = index + 1)
                host.burst_word[index] = 36'd0;
            host.sram_read_burst(32'h1FFF8, 16, status);
            expect_status(status, STATUS_OK, "SRAM read burst");
            for (index = 0; index < 16; index = index + 1)
                if (host.burst_word[index] !== {index[3:0], 32'hC0DE0000 + index} ||
                    sram.mem[21'h1FFF8 + index] !== {index[3:0], 32'hC0DE0000 + index}) begin
                    $sformat(message, "SRAM word %0d read back %h", index, host.burst_word[index]);
                    fail(message);
                end
            host.sram_read_burst(32'h1FFFFF, 2, status);
            expect_status(status, STATUS_BAD_ADDRESS, "SRAM read past the end");
            wait_clocks_good;
            host.status_read(status);
            expect_status(status, STATUS_OK, "status block");
            if (host.block_run_state != 8'd0 || host.block_image != 16'd1 || !host.block_flags[1])
                fail("status block: run state, image or reference flag wrong");

            step = "ARP";
            host.arp_probe(status);
            expect_status(status, STATUS_OK, "ARP request");

            // Last, because the PHY is then held in reset for 10 ms
            step = "PHY reset";
            write_reg(REG_PHY_CONTROL, 32'd1);
            check_reg(REG_PHY_CONTROL, 32'd0);
            #(1000.0);
            if (phy_reset_n !== 1'b0)
                fail("PHY reset not asserted after a write of PHY_CONTROL");
        end
    endtask

    // Frames that the MAC or the engine must drop without an answer
    reg [15:0] drop_number;
    integer    engine_drops;

    task drop_variant;
        input [8*40-1:0] what;
        begin
            host.send_frame;
            host.pad_frames = 1'b1;
            host.send_bad_fcs = 1'b0;
            host.send_error_at = -1;
            host.udp_checksum_enabled = 1'b1;
            expect_silence(8000.0);
            $display("dropped: %0s", what);
        end
    endtask

    task ip_checksum;
        reg [31:0] sum;
        integer    offset;
        begin
            host.frame[24] = 8'd0;
            host.frame[25] = 8'd0;
            sum = 0;
            for (offset = 14; offset < 14 + 4 * host.frame[14][3:0]; offset = offset + 2)
                sum = sum + {host.frame[offset], host.frame[offset + 1]};
            sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
            sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
            {host.frame[24], host.frame[25]} = ~sum[15:0];
        end
    endtask

    // A dropped request reads START_LATENCY, so a wrong execution would show
    // as K in the answer to the real request with the same number.
    task build_bad;
        begin
            host.udp_checksum_enabled = 1'b0;
            {host.request_payload[0], host.request_payload[1], host.request_payload[2], host.request_payload[3]} = REG_LATENCY;
            host.build_request(8'h01, host.session, drop_number, 4);
        end
    endtask

    task case_drops;
        begin
            step = "drops";
            check_reg(REG_ID, ID_VALUE);
            read_rx_counts;
            drop_number = host.number;
            engine_drops = 0;

            build_bad;
            host.send_bad_fcs = 1'b1;
            drop_variant("bad FCS");
            build_bad;
            host.send_error_at = 20;
            drop_variant("RX_ER in a frame");
            build_bad;
            host.pad_frames = 1'b0;
            host.frame_length = 46;
            drop_variant("runt of 50 bytes");
            host.udp_checksum_enabled = 1'b0;
            host.build_request(8'h01, host.session, drop_number, 1461);
            drop_variant("frame of 1519 bytes");

            build_bad;
            host.frame[5] = 8'h07;
            drop_variant("another board's MAC");
            build_bad;
            {host.frame[0], host.frame[1], host.frame[2], host.frame[3], host.frame[4], host.frame[5]} = 48'hFFFFFFFFFFFF;
            drop_variant("IPv4 to broadcast");
            build_bad;
            {host.frame[12], host.frame[13]} = 16'h86DD;
            drop_variant("neither ARP nor IPv4");
            build_bad;
            host.frame[20] = 8'h20;
            ip_checksum;
            drop_variant("IPv4 fragment");
            build_bad;
            host.frame[25] = host.frame[25] ^ 8'h01;
            drop_variant("IPv4 header checksum");
            build_bad;
            host.frame[33] = host.frame[33] ^ 8'h40;
            ip_checksum;
            drop_variant("another IPv4 address");
            build_bad;
            host.frame[23] = 8'd6;
            ip_checksum;
            drop_variant("TCP");
            build_bad;
            host.frame[37] = host.frame[37] ^ 8'h01;
            drop_variant("another UDP port");
            build_bad;
            host.frame[42] = 8'h50;
            host.frame[43] = 8'h54;
            drop_variant("wrong magic");
            build_bad;
            host.frame[44] = 8'd2;
            drop_variant("wrong version");
            build_bad;
            {host.frame[52], host.frame[53]} = 16'd8;
            drop_variant("length field beyond the payload");
            build_bad;
            host.frame_length = 50;
            {host.frame[16], host.frame[17]} = 16'd36;
            {host.frame[38], host.frame[39]} = 16'd16;
            ip_checksum;
            drop_variant("shorter than the protocol header");
            engine_drops = 12;

            // Options move every later field by four bytes
            build_bad;
            for (index = 2047; index >= 38; index = index - 1)
                host.frame[index] = host.frame[index - 4];
            {host.frame[34], host.frame[35], host.frame[36], host.frame[37]} = 32'h01010101;
            host.frame[14] = 8'h46;
            host.frame_length = host.frame_length + 4;
            {host.frame[16], host.frame[17]} = host.frame_length - 14;
            ip_checksum;
            drop_variant("IPv4 options");
            engine_drops = engine_drops + 1;

            begin : counts
                snapshot_counts;
                read_rx_counts;
                // Six reads of the counters, the first of them counted already
                if (rx_counts[COUNT_ERROR] - counts_before[COUNT_ERROR] != 2)
                    fail("RX_COUNT[1] does not count the bad FCS and the RX_ER frame");
                if (rx_counts[COUNT_RUNT] - counts_before[COUNT_RUNT] != 1)
                    fail("RX_COUNT[2] does not count the runt");
                if (rx_counts[COUNT_OVERSIZE] - counts_before[COUNT_OVERSIZE] != 1)
                    fail("RX_COUNT[3] does not count the long frame");
                if (rx_counts[COUNT_NO_ROOM] != counts_before[COUNT_NO_ROOM])
                    fail("RX_COUNT[4] counted a frame");
                if (rx_counts[COUNT_DROPPED] - counts_before[COUNT_DROPPED] != engine_drops)
                    fail("RX_COUNT[5] does not count every frame dropped by the engine");
                if (rx_counts[COUNT_COMMITTED] - counts_before[COUNT_COMMITTED] != engine_drops + 6)
                    fail("RX_COUNT[0] does not count the committed frames");
                $display("receive counts: committed %0d, error %0d, runt %0d, oversize %0d, no room %0d, dropped %0d",
                         rx_counts[0] - counts_before[0], rx_counts[1] - counts_before[1], rx_counts[2] - counts_before[2],
                         rx_counts[3] - counts_before[3], rx_counts[4] - counts_before[4], rx_counts[5] - counts_before[5]);
            end
            check_reg(REG_ID, ID_VALUE);
        end
    endtask

    // Back-to-back frames at the minimum gap
    task case_gap;
        integer replies;
        begin
            step = "minimum gap";
            check_reg(REG_ID, ID_VALUE);
            read_rx_counts;
            begin : gap
                snapshot_counts;
                {host.request_payload[0], host.request_payload[1], host.request_payload[2], host.request_payload[3]} = REG_ID;
                host.build_request(8'h01, host.session, host.number, 4);
                for (index = 0; index < 6; index = index + 1)
                    host.send_frame;
                replies = 0;
                found = 1'b1;
                while (found) begin
                    await_raw(host.session, host.number, 20000.0, found);
                    if (found) begin
                        replies = replies + 1;
                        if (host.reply_status != STATUS_OK || host.reply32(54) != ID_VALUE)
                            fail("a copy of the request got another answer");
                    end
                end
                if (replies != 6) begin
                    $sformat(message, "%0d answers to six copies of one request", replies);
                    fail(message);
                end
                host.number = host.number + 16'd1;
                for (index = 0; index < 4; index = index + 1)
                    host.arp_probe(status);
                read_rx_counts;
                if (rx_counts[COUNT_COMMITTED] - counts_before[COUNT_COMMITTED] != 16 ||
                    rx_counts[COUNT_ERROR] != counts_before[COUNT_ERROR] || rx_counts[COUNT_NO_ROOM] != counts_before[COUNT_NO_ROOM])
                    fail("receive counters after the back-to-back frames");
                $display("minimum gap at %0d ppm: %0d answers, committed %0d, errors %0d", host.rxc_ppm, replies,
                         rx_counts[0] - counts_before[0], rx_counts[1] - counts_before[1]);
            end
        end
    endtask

    // DR-09: lost response, duplicate and stale copy of a fail-buffer read
    task case_dr09;
        begin
            fail_run;
            step = "DR-09";
            host.lose_responses = 1;
            read_fails(8, 0, "read with its response lost");
            if (host.lost_replies != 1 || host.resends < 1)
                fail("the response was not lost and resent");
            save_frame;
            session_before = host.session;
            host.duplicate_requests = 1;
            read_fails(8, 8, "duplicated read");
            send_saved_frame;
            await_raw(session_before, host.number - 16'd2, 20000.0, found);
            if (!found)
                fail("no answer to the stale copy");
            else if (host.reply_status != STATUS_BAD_SEQUENCE)
                fail("stale copy of a fail-buffer read not refused with BAD_SEQUENCE");
            else if (host.reply16(54) != host.session || host.reply16(56) != host.number)
                fail("BAD_SEQUENCE does not name the current session and the next number");
            read_fails(8, 16, "read after the stale copy");
            host.status_read(status);
            expect_status(status, STATUS_OK, "status block");
            if (host.block_fail_waiting != expect_fail_count - 24)
                fail("records waiting in the status block");
            read_fails(64, 24, "long read");
            read_fails(64, 88, "long read");
        end
    endtask

    // A stale copy of a request with the number the board expects after a reset
    task case_stale_duplicate;
        begin
            step = "stale duplicate";
            if (host.number != 16'd2)
                fail("the first request of the session did not have number 1");
            save_frame;
            session_before = host.session;
            outside_reset;
            #(2000.0);
            send_saved_frame;
            await_raw(session_before, 16'd1, 20000.0, found);
            if (!found)
                fail("no answer to the copy after the reset");
            else if (host.reply_status != STATUS_STALE_SESSION)
                fail("copy from the old session not refused as stale");
            else if (host.reply16(54) == session_before || host.reply16(56) != 16'd1)
                fail("STALE_SESSION does not name the new session and number 1");
            check_reg(REG_ID, ID_VALUE);
            if (host.session == session_before)
                fail("session unchanged by the reset");
        end
    endtask

    // SR-1 and HE-4: soft reset through CONTROL between fail-buffer reads
    task case_sr1;
        begin
            fail_run;
            step = "SR-1";
            read_fails(8, 0, "first read");
            read_fails(8, 8, "second read");
            read_reg(REG_SESSION);
            session_before = value;
            stale_before = host.stale_refusals;
            resets_before = reset_count[DOMAIN_SRAM];
            host.register_write(REG_CONTROL, 32'h1 << (8 + DOMAIN_SRAM), 1'b0, status);
            expect_status(status, STATUS_OK, "sram_clk soft reset write");
            reset_seen = tx_frame_end;
            read_fails(8, 16, "read in the new session");
            if (reset_rise_time[DOMAIN_SRAM] < reset_seen)
                fail("the sram_clk reset came before its response had left");
            if (reset_count[DOMAIN_SRAM] != resets_before + 1)
                fail("the sram_clk domain was not reset once");
            if (host.stale_refusals != stale_before + 1)
                fail("the request after the soft reset was not refused once as stale");
            check_reg(REG_SESSION, session_before + 1);
            read_fails(64, 24, "long read");
        end
    endtask

    // Records sent but never confirmed come back after a reset from outside
    task case_fail_reset_resend;
        begin
            fail_run;
            step = "reset before the confirmation";
            host.lose_responses = 1000;
            fork
                read_fails(8, 0, "read lost until a reset");
                begin
                    wait (host.lost_replies >= 1);
                    outside_reset;
                    #(1000.0);
                    host.lose_responses = 0;
                end
            join
            read_fails(8, 8, "read after it");
            outside_reset;
            #(2000.0);
            read_fails(8, 8, "read with records sent twice");
            if (record_copies != 8)
                fail("the unconfirmed records were not sent again after the reset");
            read_fails(8, 16, "read after the copies");
        end
    endtask

    // The soft reset is not issued again when its response is lost
    task case_soft_reset_lost;
        begin
            step = "soft reset with its response lost";
            check_reg(REG_ID, ID_VALUE);
            read_reg(REG_SESSION);
            session_before = value;
            resets_before = reset_count[DOMAIN_SRAM];
            host.lose_responses = 1;
            host.register_write(REG_CONTROL, 32'h1 << (8 + DOMAIN_SRAM), 1'b0, status);
            expect_status(status, STATUS_STALE_SESSION, "resend of the soft reset write");
            #(50000.0);
            if (reset_count[DOMAIN_SRAM] != resets_before + 1)
                fail("the sram_clk domain was not reset exactly once");
            check_reg(REG_SESSION, session_before + 1);
        end
    endtask

    // HE-5: address change with a lost response
    task case_address_change;
        begin
            step = "address change";
            check_reg(REG_ID, ID_VALUE);
            old_ip = host.board_ip;
            new_ip = 32'hC0A85063;
            host.lose_responses = 1;
            host.register_write(REG_IP_ADDR, new_ip, 1'b1, status);
            expect_status(status, STATUS_OK, "resend of the address change to the old address");
            if (host.lost_replies != 1)
                fail("the response of the change was not lost");
            force host.board_ip = new_ip;
            check_reg(REG_IP_ADDR, new_ip);
            read_rx_counts;
            force host.board_ip = old_ip;
            {host.request_payload[0], host.request_payload[1], host.request_payload[2], host.request_payload[3]} = REG_ID;
            raw_request(8'h01, host.session, host.number, 4);
            expect_silence(10000.0);
            force host.board_ip = new_ip;
            begin : counts
                snapshot_counts;
                read_rx_counts;
                if (rx_counts[COUNT_DROPPED] != counts_before[COUNT_DROPPED] + 1)
                    fail("a request to the old address was not dropped after the next number ran");
            end
            host.arp_probe(status);
            expect_status(status, STATUS_OK, "ARP for the new address");
        end
    endtask

    // HE-5 with an engine reset and a second lost response
    task case_address_change_reset;
        begin
            step = "address change and reset";
            check_reg(REG_ID, ID_VALUE);
            old_ip = host.board_ip;
            new_ip = 32'hC0A85063;
            stale_before = host.stale_refusals;
            host.lose_responses = 1000;
            fork
                host.register_write(REG_IP_ADDR, new_ip, 1'b1, status);
                begin
                    wait (host.lost_replies >= 1);
                    outside_reset;
                    #(1000.0);
                    host.lose_responses = 0;
                    wait (host.stale_refusals > stale_before);
                    host.lose_responses = 1;
                end
            join
            expect_status(status, STATUS_OK, "address change issued again after the reset");
            if (host.lost_replies != 2)
                fail("not exactly two responses lost");
            force host.board_ip = new_ip;
            check_reg(REG_IP_ADDR, new_ip);
        end
    endtask

    // FRAMES OF THE TESTBENCH'S OWN
    // They go to the line without the host's frame buffer, so the host can
    // carry on with its own exchange at the same time.
    reg [7:0] own_frame [0:1599];
    integer   own_length;

    task take_own_frame;
        begin
            own_length = host.frame_length;
            for (copy_index = 0; copy_index < own_length; copy_index = copy_index + 1)
                own_frame[copy_index] = host.frame[copy_index];

            // pad like the host's MAC, since a shorter frame is a runt
            while (own_length < 60) begin
                own_frame[own_length] = 8'd0;
                own_length = own_length + 1;
            end
        end
    endtask

    task push_own_frame;
        reg [31:0] crc;
        integer    position;
        begin
            for (position = 0; position < 7; position = position + 1)
                host.line_push({2'b01, 8'h55});
            host.line_push({2'b01, 8'hD5});
            crc = 32'hFFFFFFFF;
            for (position = 0; position < own_length; position = position + 1) begin
                crc = host.crc_byte(crc, own_frame[position]);
                host.line_push({2'b01, own_frame[position]});
            end
            crc = ~crc;
            for (position = 0; position < 4; position = position + 1)
                host.line_push({2'b01, crc[8 * position +: 8]});
            for (position = 0; position < 12; position = position + 1)
                host.line_push(10'd0);
        end
    endtask

    task build_id_read;
        input [15:0] number;
        begin
            {host.request_payload[0], host.request_payload[1], host.request_payload[2], host.request_payload[3]} = REG_ID;
            host.build_request(8'h01, host.session, number, 4);
            take_own_frame;
        end
    endtask

    // rx_clk reset from CONTROL bit 12 in the middle of a frame
    realtime long_start;
    realtime long_end;

    task case_rx_reset;
        begin
            step = "rx_clk reset in a frame";
            check_reg(REG_ID, ID_VALUE);
            read_rx_counts;

            // A valid write burst with its own next number, whose payload is
            // full of preamble bytes and start delimiters
            {host.request_payload[0], host.request_payload[1], host.request_payload[2], host.request_payload[3]} = 32'h100;
            {host.request_payload[4], host.request_payload[5], host.request_payload[6], host.request_payload[7]} = 32'h01000000;
            for (index = 0; index < 256; index = index + 1)
                {host.request_payload[8 + 5 * index], host.request_payload[9 + 5 * index],
                 host.request_payload[10 + 5 * index], host.request_payload[11 + 5 * index],
                 host.request_payload[12 + 5 * index]} = 40'h0555D555D5;
            host.build_request(8'h03, host.session, host.number + 16'd1, 8 + 5 * 256);
            take_own_frame;

            resets_before = reset_count[DOMAIN_RX];
            fork
                host.register_write(REG_CONTROL, 32'h1 << (8 + DOMAIN_RX), 1'b0, status);
                begin
                    index = host.frames_sent;
                    wait (host.frames_sent != index);
                    long_start = $realtime;
                    push_own_frame;
                    long_end = long_start + 8.0 * (own_length + 8 + 4 + 12);
                end
            join
            expect_status(status, STATUS_OK, "rx_clk soft reset write");
            while (reset_count[DOMAIN_RX] == resets_before && $realtime < long_end + 1000.0)
                #(100.0);
            if (reset_count[DOMAIN_RX] == resets_before)
                fail("no rx_clk reset");
            else if (reset_rise_time[DOMAIN_RX] < long_start + 400.0 || reset_rise_time[DOMAIN_RX] > long_end - 800.0)
                fail("the rx_clk reset did not fall inside the long frame, so nothing was tested");
            $display("rx_clk reset %0.1f ns into a frame of %0d bytes", reset_rise_time[DOMAIN_RX] - long_start, own_length);
            while ($realtime < long_end)
                #(100.0);
            expect_silence(20000.0);
            host.sram_read_burst(32'h100, 1, status);
            expect_status(status, STATUS_OK, "read of the word the cut frame would have written");
            if (sram.written[21'h100])
                fail("the cut frame was executed");

            // A frame that starts in the first rx_clk cycle after the release
            step = "frame right after an rx_clk reset";
            build_id_read(host.number + 16'd1);
            resets_before = reset_count[DOMAIN_RX];
            fork
                host.register_write(REG_CONTROL, 32'h1 << (8 + DOMAIN_RX), 1'b0, status);
                begin
                    wait (reset_count[DOMAIN_RX] != resets_before);
                    @(negedge `TB_RST_RX);
                    push_own_frame;
                end
            join
            expect_status(status, STATUS_OK, "rx_clk soft reset write");
            await_raw(host.session, host.number, 20000.0, found);
            if (!found)
                fail("no answer to the frame that started right after the rx_clk reset");
            else if (host.reply_status != STATUS_OK || host.reply32(54) != ID_VALUE)
                fail("wrong answer to the frame right after the rx_clk reset");
            host.number = host.number + 16'd1;
            $display("frame started %0.1f ns after the rx_clk reset ended", rx_frame_start - reset_fall_time[DOMAIN_RX]);
            if (rx_frame_start - reset_fall_time[DOMAIN_RX] > 16.0)
                fail("the frame did not start in the first rx_clk cycle after the reset");

            begin : counts
                snapshot_counts;
                read_rx_counts;
                if (rx_counts[COUNT_ERROR] - counts_before[COUNT_ERROR] != 1)
                    fail("the cut frame is not counted once as an error");
                $display("receive counts: committed %0d, error %0d, runt %0d, oversize %0d, no room %0d, dropped %0d",
                         rx_counts[0] - counts_before[0], rx_counts[1] - counts_before[1], rx_counts[2] - counts_before[2],
                         rx_counts[3] - counts_before[3], rx_counts[4] - counts_before[4], rx_counts[5] - counts_before[5]);
            end
        end
    endtask

    // Core, pin and ctl resets from CONTROL, with the next request sent as
    // soon as the reset is seen, so that it waits in the board
    realtime accept_time;
    reg      accept_watch;

    // A register command is taken when host_port starts its register
    // request, which it holds back while ctl_clk is in reset.
    reg      register_request_before = 1'b0;

    always @(posedge `TB_HOST_CLK) begin
        if (accept_watch && `TB_HOST_PORT.reg_req === 1'b1 && register_request_before === 1'b0) begin
            accept_time = $realtime;
            accept_watch = 1'b0;
            if (domain_reset[DOMAIN_CTL] === 1'b1)
                fail("host port took a register command while ctl_clk was in reset");
        end
        register_request_before = `TB_HOST_PORT.reg_req;
    end

    function [35:0] domain_word;
        input integer domain;
        input integer position;
        reg [31:0] word;
        begin
            word = 32'hABC00000 + 256 * domain + position;
            domain_word = {4'd0, word};
        end
    endfunction

    task case_domain_resets;
        integer domain;
        begin
            for (domain = DOMAIN_CORE; domain <= DOMAIN_CTL; domain = domain + 1) begin
                if (domain != DOMAIN_SRAM) begin
                    $sformat(step, "reset of domain %0d", domain);
                    check_reg(REG_ID, ID_VALUE);
                    session_before = host.session;
                    for (index = 0; index < 64; index = index + 1)
                        host.burst_word[index] = domain_word(domain, index);
                    host.sram_write_burst(32'h3000 + 64 * domain, 64, status);
                    expect_status(status, STATUS_OK, "SRAM write burst");
                    build_id_read(host.number + 16'd1);
                    resets_before = reset_count[domain];
                    fork
                        host.register_write(REG_CONTROL, 32'h1 << (8 + domain), 1'b0, status);
                        begin
                            wait (reset_count[domain] != resets_before);
                            accept_watch = 1'b1;
                            push_own_frame;
                        end
                    join
                    expect_status(status, STATUS_OK, "soft reset write");
                    await_raw(host.session, host.number, 20000.0, found);
                    if (!found)
                        fail("no answer to the request sent during the reset");
                    else if (host.reply_status != STATUS_OK || host.reply32(54) != ID_VALUE)
                        fail("wrong answer to the request sent during the reset");
                    host.number = host.number + 16'd1;
                    host.sram_read_burst(32'h3000 + 64 * domain, 64, status);
                    expect_status(status, STATUS_OK, "SRAM read after the reset");
                    for (index = 0; index < 64; index = index + 1)
                        if (host.burst_word[index] !== domain_word(domain, index))
                            fail("SRAM word read after a domain reset differs");
                    if (host.session != session_before)
                        fail("the session changed with a reset outside sram_clk");
                    $display("domain %0d: reset held %0.1f ns, next command taken %0.1f ns after the release", domain,
                             reset_fall_time[domain] - reset_rise_time[domain], accept_time - reset_fall_time[domain]);
                end
            end
        end
    endtask

    // FLASH
    task flash_op;
        input integer    operation;
        input [23:0]     address;
        input integer    count;
        input integer    expected;
        input [8*60-1:0] what;
        begin
            host.flash_command(operation, address, count, status);
            expect_status(status, expected, what);
        end
    endtask

    task flash_wait_idle;
        begin
            poll_count = 0;
            flash_op(FLASH_STATUS, 24'd0, 0, STATUS_OK, "flash status");
            while (host.flash_status_register[0] && poll_count < 2000) begin
                flash_op(FLASH_STATUS, 24'd0, 0, STATUS_OK, "flash status");
                poll_count = poll_count + 1;
            end
            if (host.flash_status_register[0])
                fail("flash never idle");
        end
    endtask

    task case_flash;
        begin
            step = "flash";
            check_reg(REG_ID, ID_VALUE);
            flash_op(FLASH_STATUS, 24'd0, 0, STATUS_OK, "flash status");
            if (host.flash_status_register != 8'h00)
                fail("flash status not 0 at the start");
            for (index = 0; index < 256; index = index + 1)
                host.flash_data[index] = index ^ 8'h5A;
            flash_op(FLASH_PROGRAM, 24'h3FFF00, 256, STATUS_BAD_ADDRESS, "program in the first image");
            flash_op(FLASH_ERASE, 24'h3FF000, 0, STATUS_BAD_ADDRESS, "erase in the first image");
            flash_op(FLASH_PROGRAM, 24'h410080, 256, STATUS_BAD_ADDRESS, "program across a page");
            flash_op(8'd5, 24'h410000, 0, STATUS_BAD_COMMAND, "flash operation 5");

            step = "flash erase";
            flash.poke(24'h410010, 8'h00);
            flash_op(FLASH_ERASE, 24'h410000, 0, STATUS_OK, "sector erase");
            flash_op(FLASH_STATUS, 24'd0, 0, STATUS_OK, "flash status");
            if (host.flash_status_register[0] !== 1'b1)
                fail("erase not running after its OK");
            flash_op(FLASH_PROGRAM, 24'h410000, 16, STATUS_FLASH_BUSY, "program during an erase");
            flash_op(FLASH_READ, 24'h410000, 16, STATUS_FLASH_BUSY, "read during an erase");
            flash_op(FLASH_REBOOT, 24'd0, 0, STATUS_FLASH_BUSY, "reboot during an erase");
            if (programn_pulses != 0)
                fail("PROGRAMN pulsed during an erase");
            flash_wait_idle;
            if (flash.peek(24'h410010) != 8'hFF)
                fail("sector not erased");

            step = "flash program";
            for (index = 0; index < 256; index = index + 1)
                host.flash_data[index] = index ^ 8'h5A;
            flash_op(FLASH_PROGRAM, 24'h410100, 256, STATUS_OK, "page program");
            flash_wait_idle;
            for (index = 0; index < 8; index = index + 1)
                host.flash_data[index] = 8'hC0 + index;
            flash_op(FLASH_PROGRAM, 24'h410200, 8, STATUS_OK, "short program");
            flash_wait_idle;
            for (index = 0; index < 1024; index = index + 1)
                host.flash_data[index] = 8'h00;
            flash_op(FLASH_READ, 24'h410000, 1024, STATUS_OK, "read of 1,024 bytes");
            for (index = 0; index < 1024; index = index + 1)
                if (host.flash_data[index] !== (index >= 256 && index < 512 ? (index ^ 8'h5A) & 8'hFF :
                                               index >= 512 && index < 520 ? 8'hC0 + index - 512 : 8'hFF)) begin
                    $sformat(message, "flash byte %h reads %h", 24'h410000 + index, host.flash_data[index]);
                    fail(message);
                    index = 1024;
                end
            flash_op(FLASH_ERASE, 24'h410000, 0, STATUS_OK, "second erase");
            flash_wait_idle;
            flash_op(FLASH_READ, 24'h410100, 16, STATUS_OK, "read after the erase");
            for (index = 0; index < 16; index = index + 1)
                if (host.flash_data[index] !== 8'hFF)
                    fail("byte not erased");
            if (flash.programs != 2 || flash.erases != 2)
                fail("program or erase count at the flash");
        end
    endtask

    // HE-2: a reset in the middle of a page program
    task case_flash_reset;
        integer cut_nibbles;
        begin
            step = "reset in a program";
            check_reg(REG_ID, ID_VALUE);
            cut_nibbles = 200;
            if ($value$plusargs("cut_nibbles=%d", cut_nibbles)) ;
            for (index = 0; index < 256; index = index + 1)
                host.flash_data[index] = 8'h0F ^ index;
            fork
                flash_op(FLASH_PROGRAM, 24'h420300, 256, STATUS_OK, "program cut by a reset and issued again");
                begin
                    wait (flash.command == 8'h32 && flash.data_nibbles >= cut_nibbles);
                    outside_reset;
                end
            join
            $display("program cut after %0d nibbles, flash saw %0d programs, %0d ignored", flash.data_nibbles,
                     flash.programs, flash.ignored_commands);
            flash_wait_idle;
            flash_op(FLASH_READ, 24'h420300, 256, STATUS_OK, "read-back");
            for (index = 0; index < 256; index = index + 1)
                if (host.flash_data[index] !== ((8'h0F ^ index) & 8'hFF)) begin
                    $sformat(message, "flash byte %0d reads %h after the cut program", index, host.flash_data[index]);
                    fail(message);
                    index = 256;
                end
            if (host.stale_refusals < 2)
                fail("the program was not refused as stale after the reset");
        end
    endtask

    // Reboot into the second slot
    reg [31:0] image_crc;
    integer    image_length;

    // The shortest image that the check takes, with the device ID at byte 64
    localparam [63:0] IMAGE_ID  = 64'hE2000000_41113043;
    localparam [63:0] IMAGE_END = 64'h5E000000_FFFFFFFF;
    reg [7:0] slot_byte;

    task write_slot;
        input [31:0] crc_offset;
        begin
            image_length = 1024;
            image_crc = 32'hFFFFFFFF;
            for (index = 0; index < image_length; index = index + 1) begin
                if (index >= 64 && index < 72)
                    slot_byte = IMAGE_ID[8 * (71 - index) +: 8];
                else if (index >= image_length - 8)
                    slot_byte = IMAGE_END[8 * (image_length - 1 - index) +: 8];
                else
                    slot_byte = (index * 7 + 3) & 8'hFF;
                flash.poke(SLOT_BASE + index, slot_byte);
                image_crc = host.crc_byte(image_crc, slot_byte);
            end
            image_crc = ~image_crc ^ crc_offset;
            for (index = 0; index < 4; index = index + 1) begin
                flash.poke(DESCRIPTOR + index, 32'h504D5349 >> (24 - 8 * index));
                flash.poke(DESCRIPTOR + 4 + index, image_length >> (24 - 8 * index));
                flash.poke(DESCRIPTOR + 8 + index, image_crc >> (24 - 8 * index));
            end
        end
    endtask

    task case_reboot;
        realtime response_end;
        begin
            step = "reboot refused";
            check_reg(REG_ID, ID_VALUE);
            flash_op(FLASH_REBOOT, 24'd0, 0, STATUS_FLASH_FAILED, "reboot with an erased slot");
            write_slot(32'h00000001);
            flash_op(FLASH_REBOOT, 24'd0, 0, STATUS_FLASH_FAILED, "reboot with a wrong CRC");
            #(5000.0);
            if (programn_pulses != 0)
                fail("PROGRAMN pulsed after a refused reboot");

            step = "reboot";
            write_slot(32'h00000000);
            host.flash_command(FLASH_REBOOT, 24'd0, 0, status);
            expect_status(status, STATUS_OK, "reboot with a good slot");
            response_end = tx_frame_end;
            #(5000.0);
            if (programn_pulses != 1) begin
                fail("PROGRAMN did not pulse once");
            end else begin
                $display("PROGRAMN low for %0.1f ns, from %0.1f ns after the response ended", programn_rise - programn_fall,
                         programn_fall - response_end);
                if (programn_fall < response_end)
                    fail("PROGRAMN fell before the response had left");
                if (programn_rise - programn_fall < 990.0 || programn_rise - programn_fall > 1100.0)
                    fail("PROGRAMN pulse is not 1 us long");
            end
        end
    endtask

    // RUNS WITH REQUESTS AGAINST THEM
    // fails_overflow fails on pin 0 every third tick from 0 to 1797, 600
    // ticks, and overflow_tail every third tick from 0 to 2997, 1,000 ticks.
    // In both the failing tick at 1536 is the first to find the buffer full.
    localparam FAILING_TICKS      = 600;
    localparam TAIL_FAILING_TICKS = 1000;
    localparam TAIL_LAST_FAILING  = 2997;
    localparam BUFFER_RECORDS     = 512;
    localparam ROOM_DELAY_TICKS   = 69;             // 0.55 us for freed room to reach the write side

    task arm_fail_case;
        begin
            load_case;
            load_pattern;
            wait_clocks_good;
            for (reg_index = 0; reg_index < regs_count; reg_index = reg_index + 1)
                write_reg(regs_addr[reg_index], regs_data[reg_index]);
            host.register_write(REG_CONTROL, 32'h1, 1'b0, status);
            expect_status(status, STATUS_OK, "arm");
        end
    endtask

    task await_state;
        input [2:0] state;
        begin
            poll_count = 0;
            read_reg(REG_STATUS);
            while (value[2:0] != state && poll_count < 500) begin
                read_reg(REG_STATUS);
                poll_count = poll_count + 1;
            end
            if (value[2:0] != state) begin
                $sformat(message, "run state %0d, expected %0d", value[2:0], state);
                fail(message);
            end
        end
    endtask

    task start_fail_case;
        begin
            dut_next = 0;
            dut_drives = 32'd0;
            dut_value = 32'd0;
            fire_trigger;
            start_grid = 5 * trigger_target + 2;
            run_started = 1'b1;
        end
    endtask

    task await_tick;
        input integer tick;
        begin
            while (pattern_tick(grid_index) < tick)
                @(grid_edge);
        end
    endtask

    task refused_write;
        input [31:0]     address;
        input [31:0]     data;
        input [8*48-1:0] what;
        begin
            host.register_write(address, data, 1'b1, status);
            expect_status(status, STATUS_RUN_ACTIVE, what);
        end
    endtask

    task refused_arm;
        begin
            host.register_write(REG_CONTROL, 32'h1, 1'b0, status);
            expect_status(status, STATUS_RUN_ACTIVE, "arm during a run");
        end
    endtask

    // A read of STATUS clears bit 8, so each check reads it once
    task check_status;
        input [2:0] state;
        input       refused;
        begin
            host.register_read(REG_STATUS, value, status);
            expect_status(status, STATUS_OK, "read of STATUS");
            if (status == STATUS_OK && (value[2:0] != state || value[8] != refused)) begin
                $sformat(message, "STATUS reads state %0d and refused bit %0d, expected %0d and %0d", value[2:0],
                         value[8], state, refused);
                fail(message);
            end
        end
    endtask

    // Configuration writes and arms refused while the run is ready and
    // while it runs, and taken once it is done
    task case_run_active;
        begin
            step = "refused while ready";
            arm_fail_case;
            await_state(STATE_READY);
            refused_write(REG_PRIORITY + 4 * 5, 32'h15, "PRIORITY write while ready");
            check_reg(REG_PRIORITY + 4 * 5, 32'h0);
            check_status(STATE_READY, 1'b1);
            check_status(STATE_READY, 1'b0);
            refused_arm;
            check_status(STATE_READY, 1'b1);
            refused_write(REG_START_ADDR, 32'h100, "START_ADDR write while ready");
            host.status_read(status);
            expect_status(status, STATUS_OK, "status block");
            if (host.block_run_state != STATE_READY)
                fail("status block: run state is not ready");
            check_status(STATE_READY, 1'b0);

            step = "refused while running";
            start_fail_case;
            await_tick(0);
            refused_write(REG_START_ADDR, 32'h100, "START_ADDR write while running");
            refused_arm;
            check_reg(REG_START_ADDR, 32'h0);
            check_status(STATE_RUNNING, 1'b1);
            $display("refusals while running ended at tick %0d of %0d", pattern_tick(grid_index), run_ticks);

            step = "after the run";
            await_tick(run_ticks + 200);
            await_state(STATE_DONE);
            check_reg(REG_ABORT_CAUSE, 32'h0);
            check_reg(REG_FAIL_STATUS, 32'h10000 | BUFFER_RECORDS);
            check_reg(REG_FAIL_DROPPED, FAILING_TICKS - BUFFER_RECORDS);
            check_reg(REG_FAIL_COUNT, FAILING_TICKS);
            write_reg(REG_PRIORITY + 4 * 5, 32'h15);
            check_reg(REG_PRIORITY + 4 * 5, 32'h15);
            write_reg(REG_START_ADDR, 32'h100);
            check_reg(REG_START_ADDR, 32'h100);
            check_status(STATE_DONE, 1'b0);
        end
    endtask

    // A confirm that frees room after the overflow, with failing ticks still
    // to come, none of which may be stored
    task case_overflow_confirm;
        integer room_tick;
        begin
            step = "read before the overflow";
            $sformat(case_dir, "%0s/../overflow_tail", case_dir);
            arm_fail_case;
            await_state(STATE_READY);
            start_fail_case;
            await_tick(1000);
            read_fails(1, 0, "read of one record");

            step = "confirm after the overflow";
            await_tick(1600);
            read_reg(REG_FAIL_STATUS);
            room_tick = pattern_tick(grid_index) + ROOM_DELAY_TICKS;
            $display("confirm answered at tick %0d, FAIL_STATUS %h, room seen by tick %0d", pattern_tick(grid_index),
                     value, room_tick);
            if (!value[16])
                fail("no overflow before the confirm");
            if (room_tick + 15 > TAIL_LAST_FAILING)
                fail("freed room may reach the write side after the last failing tick, so nothing was tested");

            step = "after the run";
            await_tick(run_ticks + 200);
            await_state(STATE_DONE);
            check_reg(REG_FAIL_STATUS, 32'h10000 | (BUFFER_RECORDS - 1));
            check_reg(REG_FAIL_DROPPED, TAIL_FAILING_TICKS - BUFFER_RECORDS);
            check_reg(REG_FAIL_COUNT, TAIL_FAILING_TICKS);
            index = 0;
            read_fails(64, 1, "drain");
            while (status == STATUS_OK && host.fail_record_count != 0 && index < 16) begin
                read_fails(64, -1, "drain");
                index = index + 1;
            end
            if (record_next != BUFFER_RECORDS) begin
                $sformat(message, "%0d records reached the host, expected %0d", record_next, BUFFER_RECORDS);
                fail(message);
            end
            if (!host.fail_flags[0] || host.fail_dropped != TAIL_FAILING_TICKS - BUFFER_RECORDS)
                fail("last fail-buffer read: overflow flag or dropped count");
        end
    endtask

    // Two fail-buffer reads in flight, first in order and then with the later
    // number ahead of the earlier one
    reg [15:0] first_number;
    integer    frames_before;

    task send_fail_read;
        input [15:0]  number;
        input integer most;
        begin
            {host.request_payload[0], host.request_payload[1]} = most;
            {host.request_payload[2], host.request_payload[3]} = 16'd0;
            host.build_request(8'h05, host.session, number, 4);
            host.send_frame;
        end
    endtask

    task take_raw_records;
        input [8*60-1:0] what;
        input integer    first_expected;
        integer entry;
        integer byte_index;
        begin
            status = host.reply_status;
            if (status == STATUS_OK) begin
                host.fail_first_index = host.reply32(54);
                host.fail_record_count = host.reply16(58);
                host.fail_flags = host.reply16(60);
                host.fail_dropped = host.reply32(62);
                if (host.fail_record_count > 64 || host.reply_payload_length != 12 + 18 * host.fail_record_count) begin
                    $sformat(message, "%0s: %0d records in %0d payload bytes", what, host.fail_record_count,
                             host.reply_payload_length);
                    fail(message);
                    host.fail_record_count = 0;
                end
                for (entry = 0; entry < host.fail_record_count; entry = entry + 1)
                    for (byte_index = 0; byte_index < 18; byte_index = byte_index + 1)
                        host.fail_record[entry][143 - 8 * byte_index -: 8] = host.reply[66 + 18 * entry + byte_index];
            end
            take_records(what, first_expected);
        end
    endtask

    task expect_held;
        input integer held;
        begin
            host.status_read(status);
            expect_status(status, STATUS_OK, "status block");
            if (status == STATUS_OK && host.block_fail_waiting != held) begin
                $sformat(message, "status block holds %0d records, expected %0d", host.block_fail_waiting, held);
                fail(message);
            end
        end
    endtask

    task case_in_flight;
        begin
            fail_run;
            step = "two reads in flight";
            first_number = host.number;
            frames_before = tx_frames;
            send_fail_read(first_number, 8);
            if (tx_frames != frames_before)
                fail("a response left before the second request was sent, so nothing was tested");
            send_fail_read(first_number + 16'd1, 8);
            await_raw(host.session, first_number, 20000.0, found);
            if (!found)
                fail("no answer to the first read in flight");
            else
                take_raw_records("first read in flight", 0);
            await_raw(host.session, first_number + 16'd1, 20000.0, found);
            if (!found)
                fail("no answer to the second read in flight");
            else
                take_raw_records("second read in flight", 8);
            host.number = first_number + 16'd2;
            expect_held(BUFFER_RECORDS - 16);

            step = "later number first";
            first_number = host.number;
            send_fail_read(first_number + 16'd1, 8);
            send_fail_read(first_number, 8);
            await_raw(host.session, first_number + 16'd1, 20000.0, found);
            if (!found)
                fail("no answer to the read sent ahead of its turn");
            else if (host.reply_status != STATUS_BAD_SEQUENCE)
                fail("read sent ahead of its turn not refused with BAD_SEQUENCE");
            else if (host.reply16(54) != host.session || host.reply16(56) != first_number)
                fail("BAD_SEQUENCE does not name the current session and the earlier number");
            await_raw(host.session, first_number, 20000.0, found);
            if (!found)
                fail("no answer to the earlier number sent second");
            else
                take_raw_records("earlier number sent second", 16);
            host.number = first_number + 16'd1;
            read_fails(8, 24, "later number sent again");
            expect_held(BUFFER_RECORDS - 32);
        end
    endtask

    // REFUSALS DURING A RUN AND SLOT CHECKS
    localparam STATUS_NO_REFERENCE = 9;
    localparam STATUS_BAD_VALUE    = 10;

    localparam STATE_IDLE    = 3'd0;
    localparam STATE_ARMED   = 3'd1;
    localparam STATE_ABORTED = 3'd5;

    localparam [20:0] LOAD_BASE  = 21'h01000;
    localparam        LOAD_WORDS = 16;

    // VERIFY_ID with the LFE5U-85F IDCODE, the same with the LFE5U-45F
    // IDCODE, and the end of configuration with its padding
    localparam [63:0] DEVICE_ID_BYTES = 64'hE2000000_41113043;
    localparam [63:0] OTHER_ID_BYTES  = 64'hE2000000_41112043;
    localparam [63:0] END_BYTES       = 64'h5E000000_FFFFFFFF;
    localparam        ID_OFFSET       = 48;

    task check_run_state;
        input [2:0] state;
        begin
            host.register_read(REG_STATUS, value, status);
            expect_status(status, STATUS_OK, "read of STATUS");
            if (status == STATUS_OK && value[2:0] != state) begin
                $sformat(message, "STATUS reads state %0d, expected %0d", value[2:0], state);
                fail(message);
            end
        end
    endtask

    // Final state of fails_overflow or overflow_tail, with every record
    // compared with the model
    task check_run_results;
        input integer failing_ticks;
        integer read_count;
        begin
            check_reg(REG_ABORT_CAUSE, 32'h0);
            check_reg(REG_FAIL_STATUS, 32'h10000 | BUFFER_RECORDS);
            check_reg(REG_FAIL_DROPPED, failing_ticks - BUFFER_RECORDS);
            check_reg(REG_FAIL_COUNT, failing_ticks);
            record_next = 0;
            for (read_count = 0; read_count < BUFFER_RECORDS / 64; read_count = read_count + 1)
                read_fails(64, 64 * read_count, "read after the run");
            if (record_next != BUFFER_RECORDS) begin
                $sformat(message, "%0d records reached the host after the run, expected %0d", record_next,
                         BUFFER_RECORDS);
                fail(message);
            end
        end
    endtask

    // Pattern load words, one set for each attempt
    function [35:0] load_word;
        input integer version;
        input integer position;
        reg [31:0] word;
        begin
            word = 32'h5A000000 + 256 * version + position;
            load_word = {version[1:0], position[1:0], word};
        end
    endfunction

    task load_words;
        input integer    version;
        input integer    expected;
        input [8*60-1:0] what;
        integer position;
        begin
            for (position = 0; position < LOAD_WORDS; position = position + 1)
                host.burst_word[position] = load_word(version, position);
            host.sram_write_burst({11'd0, LOAD_BASE}, LOAD_WORDS, status);
            expect_status(status, expected, what);
        end
    endtask

    task check_words;
        input integer    version;
        input [8*60-1:0] what;
        integer position;
        begin
            host.sram_read_burst({11'd0, LOAD_BASE}, LOAD_WORDS, status);
            expect_status(status, STATUS_OK, what);
            for (position = 0; position < LOAD_WORDS; position = position + 1)
                if ((status == STATUS_OK && host.burst_word[position] !== load_word(version, position)) ||
                    sram.mem[LOAD_BASE + position] !== load_word(version, position)) begin
                    $sformat(message, "%0s: word %h reads %h at the host and %h in the SRAM, expected %h", what,
                             LOAD_BASE + position, host.burst_word[position], sram.mem[LOAD_BASE + position],
                             load_word(version, position));
                    fail(message);
                    position = LOAD_WORDS;
                end
        end
    endtask

    // Pattern loads refused while armed, ready and running, and taken once
    // the run is done or aborted
    task case_pattern_load_run;
        begin
            step = "load before the run";
            load_words(0, STATUS_OK, "SRAM write burst before the run");
            check_words(0, "read-back before the run");

            // overflow_tail runs long enough for three requests while running
            step = "load while armed";
            $sformat(case_dir, "%0s/../overflow_tail", case_dir);
            arm_fail_case;
            load_words(1, STATUS_RUN_ACTIVE, "SRAM write burst while armed");
            check_status(STATE_ARMED, 1'b0);
            check_words(0, "read-back after the load while armed");

            step = "load while ready";
            await_state(STATE_READY);
            load_words(2, STATUS_RUN_ACTIVE, "SRAM write burst while ready");
            check_status(STATE_READY, 1'b0);
            check_words(0, "read-back after the load while ready");

            step = "load while running";
            start_fail_case;
            await_tick(0);
            load_words(3, STATUS_RUN_ACTIVE, "SRAM write burst while running");
            check_words(0, "SRAM read burst while running");
            check_status(STATE_RUNNING, 1'b0);
            $display("load and read while running ended at tick %0d of %0d", pattern_tick(grid_index), run_ticks);

            step = "after the run";
            await_tick(run_ticks + 200);
            await_state(STATE_DONE);
            check_run_results(TAIL_FAILING_TICKS);
            load_words(4, STATUS_OK, "SRAM write burst after done");
            check_words(4, "read-back after done");

            step = "after an abort";
            host.register_write(REG_CONTROL, 32'h1, 1'b0, status);
            expect_status(status, STATUS_OK, "second arm");
            host.register_write(REG_CONTROL, 32'h2, 1'b0, status);
            expect_status(status, STATUS_OK, "abort");
            await_state(STATE_ABORTED);
            load_words(5, STATUS_OK, "SRAM write burst after an abort");
            check_words(5, "read-back after an abort");
        end
    endtask

    // Second slot images. The filler never holds two zero bytes in a row, so
    // neither the device ID nor the end bytes can appear in it by chance.
    function [7:0] image_filler;
        input integer position;
        begin
            image_filler = (position * 7 + 3) & 8'hFF;
        end
    endfunction

    task put_image;
        input integer  length;
        input integer  id_offset;
        input [63:0]   id_bytes;
        integer position;
        begin
            for (position = 0; position < length; position = position + 1)
                flash.poke(SLOT_BASE + position, image_filler(position));
            for (position = 0; position < 8; position = position + 1) begin
                flash.poke(SLOT_BASE + id_offset + position, id_bytes[63 - 8 * position -: 8]);
                flash.poke(SLOT_BASE + length - 8 + position, END_BYTES[63 - 8 * position -: 8]);
            end
        end
    endtask

    // The CRC is taken over the bytes that the flash holds
    task put_descriptor;
        input integer  length;
        input [31:0]   crc_flip;
        reg [31:0] crc;
        integer    position;
        begin
            crc = 32'hFFFFFFFF;
            for (position = 0; position < length; position = position + 1)
                crc = host.crc_byte(crc, flash.peek(SLOT_BASE + position));
            crc = ~crc ^ crc_flip;
            for (position = 0; position < 4; position = position + 1) begin
                flash.poke(DESCRIPTOR + position, 32'h504D5349 >> (24 - 8 * position));
                flash.poke(DESCRIPTOR + 4 + position, length >> (24 - 8 * position));
                flash.poke(DESCRIPTOR + 8 + position, crc >> (24 - 8 * position));
                flash.poke(DESCRIPTOR + 12 + position, 8'hFF);
            end
        end
    endtask

    task reboot_check;
        input integer    expected;
        input [8*60-1:0] what;
        integer  pulses_before;
        realtime sent;
        begin
            pulses_before = programn_pulses;
            sent = $realtime;
            flash_op(FLASH_REBOOT, 24'd0, 0, expected, what);
            #(5000.0);
            if (expected == STATUS_OK && programn_pulses != pulses_before + 1) begin
                $sformat(message, "%0s: PROGRAMN pulsed %0d times, expected once", what, programn_pulses - pulses_before);
                fail(message);
            end
            if (expected != STATUS_OK && programn_fall >= sent) begin
                $sformat(message, "%0s: PROGRAMN pulsed", what);
                fail(message);
            end
        end
    endtask

    // A reboot refused during a run, before any flash access
    task refused_reboot;
        input [2:0]      state;
        input [8*60-1:0] what;
        integer  commands_before;
        realtime sent;
        begin
            commands_before = flash.commands;
            sent = $realtime;
            flash_op(FLASH_REBOOT, 24'd0, 0, STATUS_RUN_ACTIVE, what);
            if (flash.commands != commands_before) begin
                $sformat(message, "%0s: %0d flash commands sent", what, flash.commands - commands_before);
                fail(message);
            end
            check_run_state(state);
            if (programn_fall >= sent) begin
                $sformat(message, "%0s: PROGRAMN pulsed", what);
                fail(message);
            end
        end
    endtask

    // Reboots with a good second slot refused while armed, ready and
    // running, and taken once the run is done
    task case_reboot_run;
        begin
            step = "good slot";
            put_image(1536, ID_OFFSET, DEVICE_ID_BYTES);
            put_descriptor(1536, 32'h0);

            step = "reboot while armed";
            arm_fail_case;
            refused_reboot(STATE_ARMED, "reboot while armed");

            step = "reboot while ready";
            await_state(STATE_READY);
            refused_reboot(STATE_READY, "reboot while ready");

            step = "reboot while running";
            start_fail_case;
            await_tick(0);
            refused_reboot(STATE_RUNNING, "reboot while running");
            $display("reboot while running ended at tick %0d of %0d", pattern_tick(grid_index), run_ticks);

            step = "after the run";
            await_tick(run_ticks + 200);
            await_state(STATE_DONE);
            check_run_results(FAILING_TICKS);
            if (programn_pulses != 0)
                fail("PROGRAMN pulsed during the run");
            reboot_check(STATUS_OK, "reboot after the run");
        end
    endtask

    // Holds ref_in low until restore_reference. The grid goes on, so the
    // ticks of a later run stay on the same count.
    task stop_reference;
        begin
            @(negedge ref_in);
            force ref_in = 1'b0;
            poll_count = 0;
            read_reg(REG_STATUS);
            while (value[3] && value[6:4] == 3'b111 && poll_count < 100) begin
                #(1000.0);
                read_reg(REG_STATUS);
                poll_count = poll_count + 1;
            end
            $display("reference stopped, STATUS %h", value);
            if (value[3] && value[6:4] == 3'b111)
                fail("STATUS still shows a good reference and every PLL locked with ref_in held low");
        end
    endtask

    task restore_reference;
        begin
            release ref_in;
            wait_clocks_good;
        end
    endtask

    task refused_arm_reference;
        input [2:0]      state;
        input [8*60-1:0] what;
        begin
            host.register_write(REG_CONTROL, 32'h1, 1'b0, status);
            expect_status(status, STATUS_NO_REFERENCE, what);
            check_status(state, 1'b1);
            check_status(state, 1'b0);
        end
    endtask

    // Arms without a reference in idle and in done
    task case_no_reference;
        reg [31:0] fail_status;
        begin
            step = "arm in idle without reference";
            wait_clocks_good;
            check_status(STATE_IDLE, 1'b0);
            stop_reference;
            refused_arm_reference(STATE_IDLE, "arm in idle without reference");
            restore_reference;
            check_status(STATE_IDLE, 1'b0);

            fail_run;
            step = "arm in done without reference";
            read_reg(REG_FAIL_STATUS);
            fail_status = value;
            stop_reference;
            refused_arm_reference(STATE_DONE, "arm in done without reference");
            check_reg(REG_FAIL_STATUS, fail_status);
            restore_reference;
            check_status(STATE_DONE, 1'b0);

            step = "arm with the reference back";
            host.register_write(REG_CONTROL, 32'h1, 1'b0, status);
            expect_status(status, STATUS_OK, "arm with the reference back");
            await_state(STATE_READY);
            host.register_write(REG_CONTROL, 32'h2, 1'b0, status);
            expect_status(status, STATUS_OK, "abort");
            await_state(STATE_ABORTED);
        end
    endtask

    task bad_write;
        input [31:0]     address;
        input [31:0]     data;
        input [8*60-1:0] what;
        begin
            host.register_write(address, data, 1'b1, status);
            expect_status(status, STATUS_BAD_VALUE, what);
        end
    endtask

    // START_ADDR and PRIORITY writes with a bit above the field, outside
    // and during a run
    localparam [31:0] START_ONE    = REG_START_ADDR + 4;
    localparam [31:0] PRIORITY_TWO = REG_PRIORITY + 4 * 2;

    task case_bad_value;
        reg [31:0] start_value;
        reg [31:0] priority_value;
        begin
            step = "idle";
            write_reg(START_ONE, 32'h0ABCDE);
            write_reg(PRIORITY_TWO, 32'h15);
            check_status(STATE_IDLE, 1'b0);
            bad_write(START_ONE, 32'h0ABCDE | (32'h1 << 21), "START_ADDR write with bit 21");
            bad_write(START_ONE, 32'h80000123, "START_ADDR write with bit 31");
            bad_write(PRIORITY_TWO, 32'h2A, "PRIORITY write with bit 5");
            check_reg(START_ONE, 32'h0ABCDE);
            check_reg(PRIORITY_TWO, 32'h15);
            check_status(STATE_IDLE, 1'b0);
            write_reg(START_ONE, 32'h1FFFFF);
            check_reg(START_ONE, 32'h1FFFFF);
            write_reg(PRIORITY_TWO, 32'h1F);
            check_reg(PRIORITY_TWO, 32'h1F);

            step = "ready";
            arm_fail_case;
            await_state(STATE_READY);
            read_reg(START_ONE);
            start_value = value;
            read_reg(PRIORITY_TWO);
            priority_value = value;
            bad_write(START_ONE, start_value | (32'h1 << 21), "START_ADDR write with bit 21 while ready");
            check_status(STATE_READY, 1'b0);
            bad_write(PRIORITY_TWO, 32'h20, "PRIORITY write with bit 5 while ready");
            check_status(STATE_READY, 1'b0);
            refused_write(START_ONE, 32'h100, "START_ADDR write while ready");
            bad_write(START_ONE, 32'h80000000, "START_ADDR write with bit 31 while ready");
            bad_write(PRIORITY_TWO, 32'h25, "PRIORITY write with bit 5 after a refusal");
            check_status(STATE_READY, 1'b1);
            check_reg(START_ONE, start_value);
            check_reg(PRIORITY_TWO, priority_value);

            step = "running";
            start_fail_case;
            await_tick(0);
            bad_write(START_ONE, 32'h00200000, "START_ADDR write with bit 21 while running");
            check_status(STATE_RUNNING, 1'b0);

            step = "after the run";
            await_tick(run_ticks + 200);
            await_state(STATE_DONE);
            check_reg(REG_ABORT_CAUSE, 32'h0);
            check_reg(REG_FAIL_COUNT, FAILING_TICKS);
            check_reg(START_ONE, start_value);
            check_reg(PRIORITY_TWO, priority_value);
            bad_write(PRIORITY_TWO, 32'hFFFFFFFF, "PRIORITY write with every bit after the run");
            write_reg(START_ONE, 32'h1FFFFF);
            check_reg(START_ONE, 32'h1FFFFF);
            write_reg(PRIORITY_TWO, 32'h1F);
            check_reg(PRIORITY_TWO, 32'h1F);
            check_status(STATE_DONE, 1'b0);
        end
    endtask

    // Program and erase in the fallback image's region. The marks are
    // neither 0x00 nor 0xFF, so a program of zeros or an erase shows.
    function [7:0] fallback_mark;
        input [23:0] address;
        begin
            fallback_mark = 8'h10 + address[6:0];
        end
    endfunction

    task mark_fallback;
        input [23:0] address;
        integer position;
        begin
            for (position = 0; position < 256; position = position + 1)
                flash.poke(address + position, fallback_mark(address + position));
        end
    endtask

    task check_fallback;
        input [23:0] address;
        integer position;
        begin
            for (position = 0; position < 256; position = position + 1)
                if (flash.peek(address + position) !== fallback_mark(address + position)) begin
                    $sformat(message, "fallback byte %h holds %h", address + position, flash.peek(address + position));
                    fail(message);
                    position = 256;
                end
        end
    endtask

    task fallback_refusal;
        input integer    operation;
        input [23:0]     address;
        input integer    count;
        input [8*60-1:0] what;
        integer commands_before;
        begin
            commands_before = flash.commands;
            flash_op(operation, address, count, STATUS_BAD_ADDRESS, what);
            if (flash.commands != commands_before) begin
                $sformat(message, "%0s: %0d flash commands sent", what, flash.commands - commands_before);
                fail(message);
            end
            flash_op(FLASH_STATUS, 24'd0, 0, STATUS_OK, "flash status");
            if (host.flash_status_register !== 8'h00) begin
                $sformat(message, "%0s: flash status %h", what, host.flash_status_register);
                fail(message);
            end
        end
    endtask

    task case_fallback_region;
        integer position;
        begin
            step = "fallback region";
            mark_fallback(24'h000000);
            mark_fallback(24'h1FFF00);
            mark_fallback(24'h3FF000);
            mark_fallback(24'h3FFF00);
            for (position = 0; position < 256; position = position + 1)
                host.flash_data[position] = 8'h00;
            fallback_refusal(FLASH_PROGRAM, 24'h3FFF00, 256, "program of the last page below 0x400000");
            fallback_refusal(FLASH_PROGRAM, 24'h3FFFF8, 8, "program of the last bytes below 0x400000");
            fallback_refusal(FLASH_PROGRAM, 24'h1FFF00, 16, "program in the fallback region");
            fallback_refusal(FLASH_PROGRAM, 24'h000000, 256, "program at address 0");
            fallback_refusal(FLASH_ERASE, 24'h3FF000, 0, "erase of the last sector below 0x400000");
            fallback_refusal(FLASH_ERASE, 24'h1FF800, 0, "erase inside a fallback sector");
            fallback_refusal(FLASH_ERASE, 24'h000000, 0, "erase at address 0");

            step = "fallback region read";
            flash_op(FLASH_READ, 24'h3FFF00, 256, STATUS_OK, "read of the last page below 0x400000");
            for (position = 0; position < 256; position = position + 1)
                if (host.flash_data[position] !== fallback_mark(24'h3FFF00 + position)) begin
                    $sformat(message, "fallback byte %h reads %h", 24'h3FFF00 + position, host.flash_data[position]);
                    fail(message);
                    position = 256;
                end

            // Longer than a program or an erase would take
            step = "fallback region kept";
            #(250000.0);
            check_fallback(24'h000000);
            check_fallback(24'h1FFF00);
            check_fallback(24'h3FF000);
            check_fallback(24'h3FFF00);
            if (flash.programs != 0 || flash.erases != 0)
                fail("program or erase reached the flash");

            step = "second slot";
            for (position = 0; position < 16; position = position + 1)
                host.flash_data[position] = 8'hC0 + position;
            flash_op(FLASH_PROGRAM, 24'h400000, 16, STATUS_OK, "program at 0x400000");
            flash_wait_idle;
            for (position = 0; position < 16; position = position + 1)
                if (flash.peek(24'h400000 + position) !== 8'hC0 + position)
                    fail("program at 0x400000 not written");
        end
    endtask

    // Operation 4 against images that each break one rule of the slot check
    task case_image_checks;
        begin
            step = "good images";
            put_image(1024, ID_OFFSET, DEVICE_ID_BYTES);
            put_descriptor(1024, 32'h0);
            reboot_check(STATUS_OK, "image of 1,024 bytes");
            put_image(1536, 1023, DEVICE_ID_BYTES);
            put_descriptor(1536, 32'h0);
            reboot_check(STATUS_OK, "device ID starting at byte 1,023");

            step = "bad images";
            put_image(1536, ID_OFFSET, DEVICE_ID_BYTES);
            put_descriptor(1536, 32'h00010000);
            reboot_check(STATUS_FLASH_FAILED, "image with a wrong CRC");
            put_image(1536, ID_OFFSET, OTHER_ID_BYTES);
            put_descriptor(1536, 32'h0);
            reboot_check(STATUS_FLASH_FAILED, "image for another device");
            put_image(1536, 1024, DEVICE_ID_BYTES);
            put_descriptor(1536, 32'h0);
            reboot_check(STATUS_FLASH_FAILED, "device ID starting at byte 1,024");
            put_image(1536, ID_OFFSET, DEVICE_ID_BYTES);
            put_descriptor(1280, 32'h0);
            reboot_check(STATUS_FLASH_FAILED, "image cut to 1,280 bytes");
            put_image(1016, ID_OFFSET, DEVICE_ID_BYTES);
            put_descriptor(1016, 32'h0);
            reboot_check(STATUS_FLASH_FAILED, "image of 1,016 bytes");

            step = "good image after the refusals";
            put_image(1536, ID_OFFSET, DEVICE_ID_BYTES);
            put_descriptor(1536, 32'h0);
            reboot_check(STATUS_OK, "image of 1,536 bytes");
        end
    endtask

    // MAIN SEQUENCE
    reg [8*32-1:0] case_name;
    reg            case_known;
    reg            case_go;
    integer        timeout_us;

    task end_case;
        begin
            errors = errors + host.errors + flash.errors + sram.errors;
            $display("host: %0d exchanges, %0d resends, %0d stale refusals, %0d dropped and %0d lost replies, %0d other frames",
                     host.exchanges, host.resends, host.stale_refusals, host.dropped_replies, host.lost_replies, other_frames);
            $display("flash: %0d commands, %0d programs, %0d erases, %0d busy commands", flash.commands, flash.programs,
                     flash.erases, flash.busy_commands);
            $display("TB %0s %0s, %0d errors", case_name, errors == 0 ? "PASS" : "FAIL", errors);
            $finish;
        end
    endtask

    initial begin
        timeout_us = 2500;
        if ($value$plusargs("timeout_us=%d", timeout_us)) ;
        #(timeout_us * 1000.0);
        fail("simulation time-out");
        end_case;
    end

    initial begin
        $timeformat(-9, 1, " ns", 1);
        errors = 0;
        other_frames = 0;
        record_next = 0;
        record_copies = 0;
        run_started = 1'b0;
        start_grid = 0;
        dut_count = 0;
        dut_next = 0;
        dut_drives = 32'd0;
        dut_value = 32'd0;
        trig_in = 1'b0;
        slot_id = SLOT;
        accept_watch = 1'b0;
        accept_time = 0.0;
        outside = 1'b0;
        case_go = 1'b0;
        step = "start";
        case_name = "basic";
        if ($value$plusargs("host_case=%s", case_name)) ;
        case_dir = "";
        if ($value$plusargs("case_dir=%s", case_dir)) ;
        #(2000.0);
        case_known = case_name == "basic"
                     || case_name == "drops"
                     || case_name == "gap"
                     || case_name == "dr09"
                     || case_name == "stale_duplicate"
                     || case_name == "sr1"
                     || case_name == "fail_reset_resend"
                     || case_name == "soft_reset_lost"
                     || case_name == "address_change"
                     || case_name == "address_change_reset"
                     || case_name == "rx_reset"
                     || case_name == "domain_resets"
                     || case_name == "flash"
                     || case_name == "flash_reset"
                     || case_name == "reboot"
                     || case_name == "run_active"
                     || case_name == "overflow_confirm"
                     || case_name == "in_flight"
                     || case_name == "pattern_load_run"
                     || case_name == "reboot_run"
                     || case_name == "no_reference"
                     || case_name == "bad_value"
                     || case_name == "fallback_region"
                     || case_name == "image_checks";
        if (!case_known) begin
            fail("unknown +host_case");
            end_case;
        end
        case_go = 1'b1;
    end

    task finish_case;
        begin
            step = "end";
            check_reg(REG_ID, ID_VALUE);
            end_case;
        end
    endtask

    // One process per case, so that Verilator builds each case as a function of
    // its own. A single process holding every case compiles several times slower.
    initial begin
        wait (case_go);
        if (case_name == "basic") begin
            case_basic;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "drops") begin
            check_reg(REG_ID, ID_VALUE);
            case_drops;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "gap") begin
            check_reg(REG_ID, ID_VALUE);
            case_gap;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "dr09") begin
            check_reg(REG_ID, ID_VALUE);
            case_dr09;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "stale_duplicate") begin
            check_reg(REG_ID, ID_VALUE);
            case_stale_duplicate;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "sr1") begin
            check_reg(REG_ID, ID_VALUE);
            case_sr1;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "fail_reset_resend") begin
            check_reg(REG_ID, ID_VALUE);
            case_fail_reset_resend;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "soft_reset_lost") begin
            check_reg(REG_ID, ID_VALUE);
            case_soft_reset_lost;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "address_change") begin
            check_reg(REG_ID, ID_VALUE);
            case_address_change;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "address_change_reset") begin
            check_reg(REG_ID, ID_VALUE);
            case_address_change_reset;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "rx_reset") begin
            check_reg(REG_ID, ID_VALUE);
            case_rx_reset;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "domain_resets") begin
            check_reg(REG_ID, ID_VALUE);
            case_domain_resets;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "flash") begin
            check_reg(REG_ID, ID_VALUE);
            case_flash;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "flash_reset") begin
            check_reg(REG_ID, ID_VALUE);
            case_flash_reset;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "reboot") begin
            check_reg(REG_ID, ID_VALUE);
            case_reboot;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "run_active") begin
            check_reg(REG_ID, ID_VALUE);
            case_run_active;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "overflow_confirm") begin
            check_reg(REG_ID, ID_VALUE);
            case_overflow_confirm;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "in_flight") begin
            check_reg(REG_ID, ID_VALUE);
            case_in_flight;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "pattern_load_run") begin
            check_reg(REG_ID, ID_VALUE);
            case_pattern_load_run;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "reboot_run") begin
            check_reg(REG_ID, ID_VALUE);
            case_reboot_run;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "no_reference") begin
            check_reg(REG_ID, ID_VALUE);
            case_no_reference;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "bad_value") begin
            check_reg(REG_ID, ID_VALUE);
            case_bad_value;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "fallback_region") begin
            check_reg(REG_ID, ID_VALUE);
            case_fallback_region;
            finish_case;
        end
    end

    initial begin
        wait (case_go);
        if (case_name == "image_checks") begin
            check_reg(REG_ID, ID_VALUE);
            case_image_checks;
            finish_case;
        end
    end

endmodule
