// Self-checking unit testbench for host_engine with behavioural models of its neighbours.
`timescale 1ns/1ps

module tb_host_engine;

    // CLOCK AND RESET
    reg sram_clk = 1'b0;
    reg sram_rst = 1'b1;

    always #3.000 sram_clk = ~sram_clk;

    // RESULT BOOKKEEPING
    integer failures = 0;
    integer checks = 0;
    integer seed = 1;

    task fail;
        input [8*100-1:0] message;
        begin
            failures = failures + 1;
            if (failures <= 60)
                $display("FAIL %0s (t=%0t)", message, $time);
        end
    endtask

    task expect_value;
        input [63:0] got;
        input [63:0] want;
        input [8*100-1:0] message;
        begin
            checks = checks + 1;
            if (got !== want) begin
                if (failures < 60)
                    $display("  got %h, want %h", got, want);
                fail(message);
            end
        end
    endtask

    // DUT
    reg  [3:0]   slot_id = 4'd5;
    reg          rx_frame_valid = 1'b0;
    reg  [10:0]  rx_frame_length = 11'd0;
    wire [10:0]  rx_read_addr;
    wire [7:0]   rx_read_data;
    wire         rx_frame_done;
    reg  [159:0] rx_counts = {32'd44, 32'd33, 32'd22, 32'd11, 32'd1000};
    wire         tx_write;
    wire [11:0]  tx_write_addr;
    wire [7:0]   tx_write_data;
    wire         tx_start;
    wire [11:0]  tx_start_addr;
    wire [10:0]  tx_length;
    reg          tx_busy = 1'b0;
    wire         cmd_valid;
    wire         cmd_write;
    wire [1:0]   cmd_space;
    wire [20:0]  cmd_addr;
    wire [35:0]  cmd_wdata;
    reg          cmd_ready = 1'b0;
    reg          rsp_valid = 1'b0;
    reg  [35:0]  rsp_data = 36'd0;
    reg  [2:0]   rsp_status = 3'd0;
    reg          run_active = 1'b0;
    wire         fail_read_request;
    wire         fail_read_rewind;
    wire         fail_read_confirm;
    reg          fail_record_valid = 1'b0;
    reg  [143:0] fail_record = 144'd0;
    reg  [31:0]  fail_records_freed = 32'd0;
    wire [9:0]   fail_records_held;
    reg          fail_overflow = 1'b0;
    reg  [31:0]  fail_dropped = 32'd0;
    wire         flash_op_valid;
    wire [2:0]   flash_op;
    wire [23:0]  flash_op_address;
    wire [10:0]  flash_op_count;
    reg          flash_op_ready = 1'b0;
    reg          flash_write_request = 1'b0;
    wire         flash_write_valid;
    wire [7:0]   flash_write_data;
    reg          flash_read_valid = 1'b0;
    reg  [7:0]   flash_read_data = 8'd0;
    reg          flash_op_done = 1'b0;
    reg          flash_op_failed = 1'b0;
    reg          flash_op_busy = 1'b0;
    wire         flash_reboot;
    wire         mdio_start;
    wire         mdio_read;
    wire [4:0]   mdio_phy;
    wire [4:0]   mdio_register;
    wire [15:0]  mdio_write_data;
    wire         phy_reset_request;
    reg          mdio_busy = 1'b0;
    reg  [15:0]  mdio_read_data = 16'hBEEF;

    host_engine dut (
        .sram_clk            (sram_clk),
        .sram_rst            (sram_rst),
        .slot_id             (slot_id),
        .rx_frame_valid      (rx_frame_valid),
        .rx_frame_length     (rx_frame_length),
        .rx_read_addr        (rx_read_addr),
        .rx_read_data        (rx_read_data),
        .rx_frame_done       (rx_frame_done),
        .rx_counts           (rx_counts),
        .tx_write            (tx_write),
        .tx_write_addr       (tx_write_addr),
        .tx_write_data       (tx_write_data),
        .tx_start            (tx_start),
        .tx_start_addr       (tx_start_addr),
        .tx_length           (tx_length),
        .tx_busy             (tx_busy),
        .cmd_valid           (cmd_valid),
        .cmd_write           (cmd_write),
        .cmd_space           (cmd_space),
        .cmd_addr            (cmd_addr),
        .cmd_wdata           (cmd_wdata),
        .cmd_ready           (cmd_ready),
        .rsp_valid           (rsp_valid),
        .rsp_data            (rsp_data),
        .rsp_status          (rsp_status),
        .run_busy            (run_active),
        .fail_read_request   (fail_read_request),
        .fail_read_rewind    (fail_read_rewind),
        .fail_read_confirm   (fail_read_confirm),
        .fail_record_valid   (fail_record_valid),
        .fail_record         (fail_record),
        .fail_records_freed  (fail_records_freed),
        .fail_records_held   (fail_records_held),
        .fail_overflow       (fail_overflow),
        .fail_dropped        (fail_dropped),
        .flash_op_valid      (flash_op_valid),
        .flash_op            (flash_op),
        .flash_op_address    (flash_op_address),
        .flash_op_count      (flash_op_count),
        .flash_op_ready      (flash_op_ready),
        .flash_write_request (flash_write_request),
        .flash_write_valid   (flash_write_valid),
        .flash_write_data    (flash_write_data),
        .flash_read_valid    (flash_read_valid),
        .flash_read_data     (flash_read_data),
        .flash_op_done       (flash_op_done),
        .flash_op_failed     (flash_op_failed),
        .flash_op_busy       (flash_op_busy),
        .flash_reboot        (flash_reboot),
        .mdio_start          (mdio_start),
        .mdio_read           (mdio_read),
        .mdio_phy            (mdio_phy),
        .mdio_register       (mdio_register),
        .mdio_write_data     (mdio_write_data),
        .phy_reset_request   (phy_reset_request),
        .mdio_busy           (mdio_busy),
        .mdio_read_data      (mdio_read_data)
    );

    // RECEIVE BUFFER MODEL
    // One frame at a time, read with three cycles of latency like mac_rx: its
    // address register, the block RAM and its data register.
    reg  [7:0] rx_mem [0:2047];
    reg  [10:0] rx_addr_stage;
    reg  [7:0] rx_stage;
    reg  [7:0] rx_out;
    integer    frames_freed = 0;
    time       last_free_time = 0;

    assign rx_read_data = rx_out;

    always @(posedge sram_clk) begin
        rx_addr_stage <= rx_read_addr;
        rx_stage <= rx_mem[rx_addr_stage];
        rx_out <= rx_stage;
        if (rx_frame_done) begin
            if (!rx_frame_valid)
                fail("frame freed with no frame offered");
            rx_frame_valid <= 1'b0;
            frames_freed = frames_freed + 1;
            last_free_time = $time;
        end
    end

    // TRANSMIT BUFFER AND MAC MODEL
    // The start is registered on entry as in mac_tx, so tx_busy rises two
    // cycles after tx_start.
    reg         start_in = 1'b0;
    reg  [11:0] start_addr_in;
    reg  [10:0] length_in;
    reg  [7:0]  tx_mem [0:4095];
    reg  [7:0]  sent [0:2047];
    integer     sent_length = 0;
    integer     sent_count = 0;
    integer     sent_start = 0;
    integer     busy_left = 0;
    integer     busy_extra = 0;
    integer     tx_writes = 0;
    time        last_start_time = 0;
    time        last_idle_time = 0;
    integer     k;

    always @(posedge sram_clk) begin
        if (tx_write) begin
            if (tx_busy && tx_write_addr >= sent_start && tx_write_addr < sent_start + sent_length)
                fail("transmit buffer written under the frame being sent");
            tx_mem[tx_write_addr] <= tx_write_data;
            tx_writes = tx_writes + 1;
        end
        start_in      <= tx_start;
        start_addr_in <= tx_start_addr;
        length_in     <= tx_length;
        if (start_in) begin
            if (tx_busy)
                fail("tx_start while mac_tx busy");
            for (k = 0; k < length_in; k = k + 1)
                sent[k] = tx_mem[(start_addr_in + k) % 4096];
            sent_length = length_in;
            sent_start = start_addr_in;
            sent_count = sent_count + 1;
            last_start_time = $time;
            busy_left = (length_in < 60 ? 60 : length_in) + 24 + busy_extra;
            tx_busy <= 1'b1;
        end else if (busy_left > 0) begin
            busy_left = busy_left - 1;
            if (busy_left == 0) begin
                tx_busy <= 1'b0;
                last_idle_time = $time;
            end
        end
    end

    // HOST PORT MODEL
    // Register space: ID, CONTROL, STATUS, ABORT_CAUSE and a block of
    // configuration registers that refuse writes while a run is active.
    // The codes are those of the register block: 1 run active, 2 no
    // reference, 3 bad address, 4 bad value.
    reg  [35:0] sram [0:(1<<21)-1];
    reg  [31:0] config_regs [0:15];
    reg         no_reference = 1'b0;
    reg  [31:0] status_value = 32'h0000_000A;   // ready, reference good
    reg  [31:0] abort_value = 32'h0000_0024;
    reg  [31:0] control_writes [0:7];
    integer     control_count = 0;
    integer     port_delay = 0;
    integer     port_commands = 0;
    integer     sram_writes = 0;
    time        last_port_answer = 0;
    reg         port_busy = 1'b0;
    reg         reset_request = 1'b0;
    reg  [20:0] held_addr;
    reg  [35:0] held_wdata;
    reg         held_write;
    reg  [1:0]  held_space;
    integer     rsp_countdown = 0;

    // As in the RTL, host_port takes the command pulse into input registers
    // and drives cmd_ready from a register. Here cmd_ready may also stay low
    // for a while after an answer, and once high it stays high until a
    // command comes. The engine registers cmd_ready, so a command waiting in
    // ACCESS must leave exactly one edge after cmd_ready_seen is high there,
    // two edges after cmd_ready itself.
    reg         ready_before  = 1'b0;       // cmd_ready at the last edge
    reg         ready_earlier = 1'b0;       // and at the one before
    reg         valid_before  = 1'b0;
    reg         ready_oldest  = 1'b0;
    reg         pulse_due     = 1'b0;
    integer     pulses = 0;
    integer     pulses_waited = 0;              // cmd_ready rose while ACCESS waited

    always @(posedge sram_clk) begin
        if (!sram_rst) begin
            if (cmd_valid !== pulse_due)
                fail("command pulse not one edge after a waiting ACCESS saw cmd_ready");
            if (cmd_valid && valid_before)
                fail("cmd_valid held for more than one cycle");
            if (cmd_valid && !ready_earlier)
                fail("command sent while host_port was not ready");
            if (cmd_valid && port_busy)
                fail("second command sent before the first was answered");
            if (cmd_valid)
                pulses = pulses + 1;
            if (cmd_valid && !ready_oldest)
                pulses_waited = pulses_waited + 1;
        end
        pulse_due     <= !sram_rst && dut.state == 6'd8 && dut.cmd_pending && ready_before;
        ready_oldest  <= ready_earlier;
        ready_earlier <= ready_before;
        ready_before  <= cmd_ready;
        valid_before  <= cmd_valid;
    end

    always @(posedge sram_clk) begin
        rsp_valid <= 1'b0;
        if (sram_rst) begin
            port_busy <= 1'b0;
            rsp_countdown = 0;
            cmd_ready <= 1'b0;
        end else begin
            if (!port_busy && !cmd_valid && ($unsigned($random(seed)) % 4 != 0))
                cmd_ready <= 1'b1;
            if (cmd_valid && !port_busy) begin
                port_busy <= 1'b1;
                cmd_ready <= 1'b0;
                held_addr = cmd_addr;
                held_wdata = cmd_wdata;
                held_write = cmd_write;
                held_space = cmd_space;
                rsp_countdown = 1 + ($unsigned($random(seed)) % 6) + port_delay;
                port_commands = port_commands + 1;
            end else if (port_busy && rsp_countdown > 0) begin
                rsp_countdown = rsp_countdown - 1;
                if (rsp_countdown == 0) begin
                    port_busy <= 1'b0;
                    rsp_valid <= 1'b1;
                    rsp_status <= 3'd0;
                    rsp_data <= 36'd0;
                    last_port_answer = $time;
                    if (held_space == 2'd1) begin
                        if (held_write) begin
                            sram[held_addr] = held_wdata;
                            sram_writes = sram_writes + 1;
                        end else
                            rsp_data <= sram[held_addr];
                    end else if (held_space != 2'd0 || held_addr[20:12] != 9'd0)
                        rsp_status <= 3'd3;
                    else if (held_addr[11:0] == 12'h000 && !held_write)
                        rsp_data <= 36'h0504D5301;
                    else if (held_addr[11:0] == 12'h004 && held_write) begin
                        if (held_wdata[1:0] == 2'b01 && run_active)
                            rsp_status <= 3'd1;
                        else if (held_wdata[1:0] == 2'b01 && no_reference)
                            rsp_status <= 3'd2;
                        control_writes[control_count % 8] = held_wdata[31:0];
                        control_count = control_count + 1;
                        if (held_wdata[10])
                            reset_request = 1'b1;
                    end else if (held_addr[11:0] == 12'h008 && !held_write)
                        rsp_data <= {4'd0, status_value};
                    else if (held_addr[11:0] == 12'h00C && !held_write)
                        rsp_data <= {4'd0, abort_value};
                    else if (held_addr[11:6] == 6'd1) begin
                        if (held_write && held_wdata[31:21] != 11'd0)
                            rsp_status <= 3'd4;
                        else if (held_write && run_active)
                            rsp_status <= 3'd1;
                        else if (held_write)
                            config_regs[held_addr[5:2]] = held_wdata[31:0];
                        else
                            rsp_data <= {4'd0, config_regs[held_addr[5:2]]};
                    end else
                        rsp_status <= 3'd3;
                end
            end
        end
    end

    // FAIL LOGGER MODEL
    reg  [143:0] fail_mem [0:511];
    integer      fail_written = 0;
    integer      fail_peek = 0;
    integer      fail_free = 0;
    integer      confirms = 0;
    integer      confirms_freeing = 0;

    assign fail_records_held = fail_written - fail_free;

    // As in the RTL, the logger registers the three requests on entry and
    // its freed count on the way out. A record leaves three cycles after
    // the request, the freed count moves three cycles after the confirm, and
    // a confirm taken just before a reset is still applied.
    reg          fail_answer_valid = 1'b0;
    reg  [143:0] fail_answer;
    reg          request_in = 1'b0;
    reg          rewind_in = 1'b0;
    reg          confirm_in = 1'b0;
    reg  [31:0]  freed_count = 32'd0;

    always @(posedge sram_clk) begin
        request_in         <= fail_read_request;
        rewind_in          <= fail_read_rewind;
        confirm_in         <= fail_read_confirm;
        fail_records_freed <= freed_count;
        fail_record_valid  <= fail_answer_valid;
        if (fail_answer_valid)
            fail_record <= fail_answer;
    end

    always @(posedge sram_clk) begin
        fail_answer_valid <= 1'b0;
        if (confirm_in) begin
            confirms = confirms + 1;
            if (fail_peek != fail_free)
                confirms_freeing = confirms_freeing + 1;
            freed_count <= freed_count + (fail_peek - fail_free);
            fail_free = fail_peek;
        end else if (rewind_in || sram_rst)
            fail_peek = fail_free;
        if (request_in && !sram_rst && !rewind_in && fail_peek < fail_written) begin
            fail_answer_valid <= 1'b1;
            fail_answer <= fail_mem[fail_peek % 512];
            fail_peek = fail_peek + 1;
        end
    end

    // FLASH MODEL
    // Read data is a function of the address. Program data is pulled by
    // write_request and collected. op_done ends every operation.
    reg  [7:0]  programmed [0:255];
    integer     programmed_count = 0;
    integer     erase_count = 0;
    reg  [23:0] erase_addr = 24'd0;
    reg  [7:0]  flash_status = 8'h02;
    reg         flash_fail_next = 1'b0;
    reg         flash_busy_next = 1'b0;
    integer     reboots = 0;
    integer     flash_ops = 0;
    integer     ops_before;
    time        reboot_time = 0;
    reg         op_valid_before = 1'b0;
    integer     flash_i;
    integer     wait_cycles;
    reg  [2:0]  op_taken;
    reg  [23:0] address_taken;
    reg  [10:0] count_taken;

    function [7:0] flash_byte;
        input [23:0] address;
        flash_byte = address[7:0] ^ address[15:8] ^ address[23:16] ^ 8'h5A;
    endfunction

    always @(posedge sram_clk) begin
        op_valid_before <= flash_op_valid;
        if (flash_op_valid && !op_valid_before)
            flash_ops = flash_ops + 1;
        if (flash_reboot) begin
            reboots = reboots + 1;
            reboot_time = $time;
        end
    end

    always begin
        @(posedge sram_clk);
        if (sram_rst)
            flash_op_ready <= 1'b0;
        else if (!flash_op_ready)
            flash_op_ready <= 1'b1;
        else if (flash_op_valid && !op_valid_before) begin
            op_taken = flash_op;
            address_taken = flash_op_address;
            count_taken = flash_op_count;
            @(posedge sram_clk);
            @(posedge sram_clk);
            flash_op_ready <= 1'b0;
            repeat (6) @(posedge sram_clk);
            if (flash_busy_next && op_taken != 3'd3) begin
                flash_op_done <= 1'b1;
                flash_op_busy <= 1'b1;
                flash_op_failed <= 1'b1;
            end else if (flash_fail_next && op_taken != 3'd3 && op_taken != 3'd0) begin
                flash_op_done <= 1'b1;
                flash_op_failed <= 1'b1;
            end else begin
                case (op_taken)
                    3'd0:
                        for (flash_i = 0; flash_i < count_taken; flash_i = flash_i + 1) begin
                            flash_read_valid <= 1'b1;
                            flash_read_data <= flash_byte(address_taken + flash_i);
                            @(posedge sram_clk);
                            flash_read_valid <= 1'b0;
                            repeat (7) @(posedge sram_clk);
                        end
                    3'd1: begin
                        programmed_count = 0;
                        for (flash_i = 0; flash_i < count_taken; flash_i = flash_i + 1) begin
                            flash_write_request <= 1'b1;
                            @(posedge sram_clk);
                            flash_write_request <= 1'b0;
                            wait_cycles = 0;
                            while (!flash_write_valid && wait_cycles < 40) begin
                                @(posedge sram_clk);
                                wait_cycles = wait_cycles + 1;
                            end
                            if (wait_cycles > 16)
                                fail("program byte later than 16 cycles after its request");
                            programmed[flash_i] = flash_write_data;
                            programmed_count = programmed_count + 1;
                            repeat (3) @(posedge sram_clk);
                        end
                    end
                    3'd2: begin
                        erase_count = erase_count + 1;
                        erase_addr = address_taken;
                        repeat (10) @(posedge sram_clk);
                    end
                    3'd3: begin
                        flash_read_valid <= 1'b1;
                        flash_read_data <= flash_status;
                        @(posedge sram_clk);
                        flash_read_valid <= 1'b0;
                    end
                    default:
                        repeat (30) @(posedge sram_clk);
                endcase
                flash_op_done <= 1'b1;
            end
            @(posedge sram_clk);
            flash_op_done <= 1'b0;
            flash_op_failed <= 1'b0;
            flash_op_busy <= 1'b0;
        end
    end

    always @(posedge sram_clk)
        if (flash_write_valid && !flash_write_request && programmed_count > 256)
            fail("program byte without a request");

    // MDIO MODEL
    integer     mdio_starts = 0;
    integer     phy_resets = 0;
    reg  [31:0] mdio_seen = 32'd0;
    time        mdio_time = 0;
    time        phy_time = 0;
    integer     mdio_left = 0;

    always @(posedge sram_clk) begin
        if (mdio_start) begin
            mdio_starts = mdio_starts + 1;
            mdio_seen = {mdio_read, 5'd0, mdio_phy, mdio_register, mdio_write_data};
            mdio_time = $time;
            mdio_left = 40;
            mdio_busy <= 1'b1;
        end else if (mdio_left > 0) begin
            mdio_left = mdio_left - 1;
            if (mdio_left == 0)
                mdio_busy <= 1'b0;
        end
        if (phy_reset_request) begin
            phy_resets = phy_resets + 1;
            phy_time = $time;
        end
    end

    // REQUEST BUILDER
    // The fields below describe the next frame. Each drop case changes one.
    reg  [47:0] host_mac = 48'h3C_97_0E_11_22_33;
    reg  [31:0] host_ip = 32'hC0A8_5001;
    reg  [15:0] host_port = 16'd40000;
    reg  [47:0] board_mac;
    reg  [31:0] board_ip;
    reg  [47:0] frame_dst_mac;
    reg  [31:0] frame_dst_ip;
    reg  [15:0] frame_type;
    reg  [7:0]  frame_version_ihl;
    reg  [15:0] frame_fragment;
    reg  [7:0]  frame_protocol;
    reg  [15:0] frame_checksum_error;
    reg  [15:0] frame_dst_port;
    reg  [15:0] frame_magic;
    reg  [7:0]  frame_version;
    integer     frame_total_extra;
    integer     frame_udp_extra;
    integer     frame_length_extra;
    reg  [7:0]  payload [0:1599];
    reg  [7:0]  frame [0:1599];
    integer     frame_bytes;
    reg  [31:0] checksum_acc;
    integer     i;

    task default_fields;
        begin
            frame_dst_mac = board_mac;
            frame_dst_ip = board_ip;
            frame_type = 16'h0800;
            frame_version_ihl = 8'h45;
            frame_fragment = 16'h4000;
            frame_protocol = 8'h11;
            frame_checksum_error = 16'd0;
            frame_dst_port = 16'd20563;
            frame_magic = 16'h5053;
            frame_version = 8'd1;
            frame_total_extra = 0;
            frame_udp_extra = 0;
            frame_length_extra = 0;
        end
    endtask

    task put8;
        input integer offset;
        input [7:0] value;
        payload[offset] = value;
    endtask

    task put16;
        input integer offset;
        input [15:0] value;
        begin
            payload[offset] = value[15:8];
            payload[offset + 1] = value[7:0];
        end
    endtask

    task put32;
        input integer offset;
        input [31:0] value;
        begin
            put16(offset, value[31:16]);
            put16(offset + 2, value[15:0]);
        end
    endtask

    task build_request;
        input [7:0] command;
        input [15:0] session;
        input [15:0] number;
        input integer length;
        integer total;
        begin
            total = 20 + 8 + 12 + length + frame_total_extra;
            for (i = 0; i < 6; i = i + 1) begin
                frame[i] = frame_dst_mac[47 - 8*i -: 8];
                frame[6 + i] = host_mac[47 - 8*i -: 8];
            end
            frame[12] = frame_type[15:8];
            frame[13] = frame_type[7:0];
            frame[14] = frame_version_ihl;
            frame[15] = 8'h00;
            frame[16] = total[15:8];
            frame[17] = total[7:0];
            frame[18] = 8'h12;
            frame[19] = 8'h34;
            frame[20] = frame_fragment[15:8];
            frame[21] = frame_fragment[7:0];
            frame[22] = 8'd64;
            frame[23] = frame_protocol;
            frame[24] = 8'h00;
            frame[25] = 8'h00;
            for (i = 0; i < 4; i = i + 1) begin
                frame[26 + i] = host_ip[31 - 8*i -: 8];
                frame[30 + i] = frame_dst_ip[31 - 8*i -: 8];
            end
            checksum_acc = 0;
            for (i = 14; i < 34; i = i + 2)
                checksum_acc = checksum_acc + {frame[i], frame[i + 1]};
            checksum_acc = checksum_acc[15:0] + checksum_acc[31:16];
            checksum_acc = checksum_acc[15:0] + checksum_acc[31:16];
            checksum_acc = ~checksum_acc[15:0] ^ frame_checksum_error;
            frame[24] = checksum_acc[15:8];
            frame[25] = checksum_acc[7:0];
            frame[34] = host_port[15:8];
            frame[35] = host_port[7:0];
            frame[36] = frame_dst_port[15:8];
            frame[37] = frame_dst_port[7:0];
            frame[38] = (total - 20 + frame_udp_extra) >> 8;
            frame[39] = (total - 20 + frame_udp_extra) & 255;
            frame[40] = 8'h00;
            frame[41] = 8'h00;
            frame[42] = frame_magic[15:8];
            frame[43] = frame_magic[7:0];
            frame[44] = frame_version;
            frame[45] = command;
            frame[46] = session[15:8];
            frame[47] = session[7:0];
            frame[48] = number[15:8];
            frame[49] = number[7:0];
            frame[50] = 8'h00;
            frame[51] = 8'h00;
            frame[52] = length[15:8];
            frame[53] = length[7:0];
            for (i = 0; i < length; i = i + 1)
                frame[54 + i] = payload[i];
            frame_bytes = 54 + length + frame_length_extra;
            for (i = 54 + length; i < 1600; i = i + 1)
                frame[i] = 8'h00;
            if (frame_bytes < 60)
                frame_bytes = 60;
        end
    endtask

    task build_arp;
        input [47:0] destination;
        input [15:0] operation;
        input [31:0] target;
        begin
            for (i = 0; i < 6; i = i + 1) begin
                frame[i] = destination[47 - 8*i -: 8];
                frame[6 + i] = host_mac[47 - 8*i -: 8];
                frame[22 + i] = host_mac[47 - 8*i -: 8];
                frame[32 + i] = 8'h00;
            end
            frame[12] = 8'h08;
            frame[13] = 8'h06;
            frame[14] = 8'h00;
            frame[15] = 8'h01;
            frame[16] = 8'h08;
            frame[17] = 8'h00;
            frame[18] = 8'h06;
            frame[19] = 8'h04;
            frame[20] = operation[15:8];
            frame[21] = operation[7:0];
            for (i = 0; i < 4; i = i + 1) begin
                frame[28 + i] = host_ip[31 - 8*i -: 8];
                frame[38 + i] = target[31 - 8*i -: 8];
            end
            for (i = 42; i < 60; i = i + 1)
                frame[i] = 8'h00;
            frame_bytes = 60;
        end
    endtask

    // FRAME EXCHANGE
    // A frame is offered, and the exchange ends when the engine frees it.
    // Whether a response was started is told by the sent frame count.
    integer sent_before;
    integer responded;
    integer exchange_cycles;

    task offer_frame;
        begin
            for (i = 0; i < 2048; i = i + 1)
                rx_mem[i] = (i < frame_bytes) ? frame[i] : 8'hEE;
            @(posedge sram_clk);
            rx_frame_length <= frame_bytes;
            rx_frame_valid <= 1'b1;
        end
    endtask

    task exchange;
        begin
            sent_before = sent_count;
            offer_frame;
            exchange_cycles = 0;
            @(posedge sram_clk);
            while (rx_frame_valid && exchange_cycles < 200000) begin
                @(posedge sram_clk);
                exchange_cycles = exchange_cycles + 1;
            end
            if (rx_frame_valid)
                fail("frame never freed");
            responded = sent_count - sent_before;
            repeat (4) @(posedge sram_clk);
        end
    endtask

    task wait_idle;
        begin
            while (tx_busy)
                @(posedge sram_clk);
            repeat (4) @(posedge sram_clk);
        end
    endtask

    // RESPONSE CHECKS
    reg  [15:0] session_now = 16'd0;
    reg  [15:0] number_now = 16'd0;
    reg  [15:0] response_status;
    integer     response_payload;
    reg  [7:0]  kept_copy [0:2047];
    integer     kept_copy_length = 0;

    function [15:0] sent16;
        input integer offset;
        sent16 = {sent[offset], sent[offset + 1]};
    endfunction

    function [31:0] sent32;
        input integer offset;
        sent32 = {sent[offset], sent[offset + 1], sent[offset + 2], sent[offset + 3]};
    endfunction

    task check_response;
        input [7:0] command;
        input [15:0] session;
        input [15:0] number;
        input [7:0] status;
        input integer length;
        begin
            checks = checks + 1;
            if (responded != 1) begin
                fail("no response");
                response_status = 16'hFFFF;
            end else begin
                for (i = 0; i < 6; i = i + 1) begin
                    expect_value(sent[i], host_mac[47 - 8*i -: 8], "response destination MAC");
                    expect_value(sent[6 + i], board_mac[47 - 8*i -: 8], "response source MAC");
                end
                expect_value(sent16(12), 16'h0800, "response EtherType");
                expect_value(sent[14], 8'h45, "response IPv4 version and IHL");
                expect_value(sent16(16), 40 + length, "response IPv4 total length");
                expect_value(sent[23], 8'h11, "response IPv4 protocol");
                expect_value(sent32(26), board_ip, "response source IPv4 address");
                expect_value(sent32(30), host_ip, "response destination IPv4 address");
                checksum_acc = 0;
                for (i = 14; i < 34; i = i + 2)
                    checksum_acc = checksum_acc + sent16(i);
                checksum_acc = checksum_acc[15:0] + checksum_acc[31:16];
                checksum_acc = checksum_acc[15:0] + checksum_acc[31:16];
                expect_value(checksum_acc[15:0], 16'hFFFF, "response IPv4 header checksum");
                expect_value(sent16(34), 16'd20563, "response source port");
                expect_value(sent16(36), host_port, "response destination port");
                expect_value(sent16(38), 20 + length, "response UDP length");
                expect_value(sent16(40), 16'd0, "response UDP checksum");
                expect_value(sent16(42), 16'h5053, "response magic");
                expect_value(sent[44], 8'd1, "response version");
                expect_value(sent[45], command, "response command");
                expect_value(sent16(46), session, "response session");
                expect_value(sent16(48), number, "response number");
                expect_value(sent16(50), status, "response status");
                expect_value(sent16(52), length, "response payload length");
                expect_value(sent_length, 54 + length, "response frame length");
                response_status = sent16(50);
                response_payload = sent16(52);
            end
        end
    endtask

    task keep_copy;
        begin
            for (i = 0; i < sent_length; i = i + 1)
                kept_copy[i] = sent[i];
            kept_copy_length = sent_length;
        end
    endtask

    task check_same_as_kept;
        input [8*100-1:0] message;
        integer differ;
        begin
            differ = (responded != 1 || sent_length != kept_copy_length);
            for (i = 0; i < kept_copy_length; i = i + 1)
                if (sent[i] !== kept_copy[i])
                    differ = 1;
            checks = checks + 1;
            if (differ)
                fail(message);
        end
    endtask

    task expect_dropped;
        input [8*100-1:0] message;
        begin
            checks = checks + 1;
            if (responded != 0)
                fail(message);
        end
    endtask

    // One executed request: the next number in the current session.
    task run_request;
        input [7:0] command;
        input integer length;
        input [7:0] status;
        input integer response_length;
        begin
            number_now = number_now + 16'd1;
            build_request(command, session_now, number_now, length);
            exchange;
            check_response(command, session_now, number_now, status, response_length);
            keep_copy;
            wait_idle;
        end
    endtask

    task register_read;
        input [31:0] address;
        input [7:0] status;
        begin
            put32(0, address);
            run_request(8'h01, 4, status, status == 0 ? 4 : 0);
        end
    endtask

    task register_write;
        input [31:0] address;
        input [31:0] value;
        input [7:0] status;
        begin
            put32(0, address);
            put32(4, value);
            run_request(8'h02, 8, status, 0);
        end
    endtask

    // Takes the session and expected number from a refusal, like the host.
    task join_session;
        begin
            build_request(8'h07, 16'd0, 16'd0, 0);
            exchange;
            check_response(8'h07, 16'd0, 16'd0, 8'd1, 4);
            session_now = sent16(54);
            number_now = sent16(56) - 16'd1;
            wait_idle;
        end
    endtask

    task pulse_reset;
        input integer cycles;
        begin
            @(posedge sram_clk);
            sram_rst <= 1'b1;
            repeat (cycles) @(posedge sram_clk);
            sram_rst <= 1'b0;
        end
    endtask

    always @(posedge sram_clk)
        if (reset_request) begin
            reset_request = 1'b0;
            repeat (3) @(posedge sram_clk);
            sram_rst <= 1'b1;
            repeat (4) @(posedge sram_clk);
            sram_rst <= 1'b0;
        end

    // TEST SEQUENCE
    integer     count_before;
    integer     dropped_before;
    integer     n;
    integer     word;
    reg  [15:0] session_before;
    reg  [35:0] word_value;
    reg  [31:0] value;
    time        answer_time;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_host_engine.vcd");
            $dumpvars(0, tb_host_engine);
        end
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        for (i = 0; i < 16; i = i + 1)
            config_regs[i] = 32'd0;
        for (i = 0; i < 512; i = i + 1)
            fail_mem[i] = {$random(seed), $random(seed), $random(seed), $random(seed), i[15:0]};
        board_mac = {40'h0250530000, 4'h0, slot_id};
        board_ip = {24'hC0A850, 4'h1, slot_id};
        default_fields;

        repeat (10) @(posedge sram_clk);
        sram_rst <= 1'b0;
        repeat (200) @(posedge sram_clk);

        // ARP
        $display("phase: arp");
        build_arp(48'hFFFF_FFFF_FFFF, 16'd1, board_ip);
        exchange;
        checks = checks + 1;
        if (responded != 1)
            fail("no ARP reply");
        else begin
            expect_value(sent_length, 42, "ARP reply length");
            for (i = 0; i < 6; i = i + 1) begin
                expect_value(sent[i], host_mac[47 - 8*i -: 8], "ARP reply destination");
                expect_value(sent[6 + i], board_mac[47 - 8*i -: 8], "ARP reply source");
                expect_value(sent[22 + i], board_mac[47 - 8*i -: 8], "ARP sender hardware address");
                expect_value(sent[32 + i], host_mac[47 - 8*i -: 8], "ARP target hardware address");
            end
            expect_value(sent16(12), 16'h0806, "ARP EtherType");
            expect_value(sent32(14), 32'h0001_0800, "ARP hardware and protocol types");
            expect_value(sent32(18), 32'h0604_0002, "ARP sizes and reply operation");
            expect_value(sent32(28), board_ip, "ARP sender protocol address");
            expect_value(sent32(38), host_ip, "ARP target protocol address");
        end
        wait_idle;
        build_arp(board_mac, 16'd1, board_ip);
        exchange;
        expect_value(responded, 1, "no reply to a unicast ARP request");
        wait_idle;
        build_arp(48'hFFFF_FFFF_FFFF, 16'd1, board_ip ^ 32'd1);
        exchange;
        expect_dropped("ARP request for another address answered");
        build_arp(48'hFFFF_FFFF_FFFF, 16'd2, board_ip);
        exchange;
        expect_dropped("ARP reply answered");
        build_arp(48'h0250_5300_0009, 16'd1, board_ip);
        exchange;
        expect_dropped("ARP request to another MAC answered");

        // SESSION
        $display("phase: session");
        join_session;
        checks = checks + 1;
        if (session_now == 16'd0 || number_now != 16'd0)
            fail("first refusal did not give a session and number 1");
        register_read(32'h214, 0);
        expect_value(sent32(54), slot_id, "SLOT_ID");
        register_read(32'h218, 0);
        expect_value(sent32(54), session_now, "SESSION register");

        // DROP RULES
        $display("phase: drop rules");
        for (n = 0; n < 15; n = n + 1) begin
            default_fields;
            case (n)
                0: frame_dst_mac = 48'h0250_5300_0006;
                1: frame_dst_mac = 48'hFFFF_FFFF_FFFF;
                2: frame_type = 16'h86DD;
                3: frame_version_ihl = 8'h46;
                4: frame_fragment = 16'h2000;
                5: frame_fragment = 16'h0010;
                6: frame_checksum_error = 16'h0100;
                7: frame_protocol = 8'h06;
                8: frame_dst_ip = board_ip + 32'd1;
                9: frame_dst_port = 16'd20564;
                10: frame_magic = 16'h5054;
                11: frame_version = 8'd2;
                12: frame_total_extra = 40;
                13: frame_udp_extra = 4;
                14: frame_total_extra = -4;
            endcase
            put32(0, 32'h000);
            build_request(8'h01, session_now, number_now + 16'd1, 4);
            exchange;
            if (responded != 0)
                $display("  drop case %0d", n);
            expect_dropped("frame that breaks a drop rule was answered");
        end
        default_fields;
        register_read(32'h234, 0);
        expect_value(sent32(54), 32'd18, "engine drop count");
        register_read(32'h220, 0);
        expect_value(sent32(54), 32'd1000, "RX_COUNT[0]");
        register_read(32'h230, 0);
        expect_value(sent32(54), 32'd44, "RX_COUNT[4]");

        // SEQUENCE RULES
        $display("phase: sequence");
        register_read(32'h000, 0);
        expect_value(sent32(54), 32'h504D5301, "ID register through host_port");
        count_before = port_commands;
        build_request(8'h01, session_now, number_now, 4);
        exchange;
        check_same_as_kept("repeat of the last number differs from the kept response");
        expect_value(port_commands, count_before, "repeat executed again");
        wait_idle;
        build_request(8'h01, session_now, number_now - 16'd1, 4);
        exchange;
        check_response(8'h01, session_now, number_now - 16'd1, 8'd2, 4);
        expect_value(sent16(54), session_now, "BAD_SEQUENCE session");
        expect_value(sent16(56), number_now + 16'd1, "BAD_SEQUENCE expected number");
        wait_idle;
        build_request(8'h01, session_now, number_now + 16'd2, 4);
        exchange;
        check_response(8'h01, session_now, number_now + 16'd2, 8'd2, 4);
        wait_idle;
        build_request(8'h01, session_now + 16'd1, number_now + 16'd1, 4);
        exchange;
        check_response(8'h01, session_now + 16'd1, number_now + 16'd1, 8'd1, 4);
        expect_value(sent16(54), session_now, "STALE_SESSION session");
        expect_value(sent16(56), number_now + 16'd1, "STALE_SESSION expected number");
        wait_idle;
        // refusals do not touch K
        build_request(8'h01, session_now, number_now, 4);
        exchange;
        check_same_as_kept("K changed by a refusal");
        expect_value(port_commands, count_before, "refusal executed");
        wait_idle;

        // A FRAME WAITS FOR MAC_TX
        $display("phase: transmitter busy");
        busy_extra = 3000;
        put32(0, 32'h000);
        number_now = number_now + 16'd1;
        build_request(8'h01, session_now, number_now, 4);
        exchange;
        check_response(8'h01, session_now, number_now, 0, 4);
        busy_extra = 0;
        number_now = number_now + 16'd1;
        build_request(8'h01, session_now, number_now, 4);
        count_before = tx_writes;
        offer_frame;
        repeat (100) @(posedge sram_clk);
        checks = checks + 1;
        if (!tx_busy || !rx_frame_valid || tx_writes != count_before)
            fail("frame read while mac_tx was busy");
        sent_before = sent_count;
        while (rx_frame_valid)
            @(posedge sram_clk);
        repeat (4) @(posedge sram_clk);
        responded = sent_count - sent_before;
        check_response(8'h01, session_now, number_now, 0, 4);
        checks = checks + 1;
        if (last_free_time < last_idle_time)
            fail("frame handled before mac_tx was idle");
        wait_idle;

        // REGISTER COMMANDS
        $display("phase: registers");
        register_write(32'h044, 32'h001A_FE01, 0);
        register_read(32'h044, 0);
        expect_value(sent32(54), 32'h001A_FE01, "configuration register read back");
        run_active = 1'b1;
        register_write(32'h044, 32'h0012_3456, 8'd6);
        register_write(32'h044, 32'h8012_3456, 8'd10);
        run_active = 1'b0;
        register_write(32'h044, 32'h0020_0000, 8'd10);
        register_read(32'h044, 0);
        expect_value(sent32(54), 32'h001A_FE01, "refused write changed the register");

        // arm refusals
        no_reference = 1'b1;
        register_write(32'h004, 32'h0000_0001, 8'd9);
        run_active = 1'b1;
        register_write(32'h004, 32'h0000_0001, 8'd6);
        no_reference = 1'b0;
        register_write(32'h004, 32'h0000_0001, 8'd6);
        run_active = 1'b0;
        register_write(32'h004, 32'h0000_0001, 0);
        register_read(32'h1F0, 8'd5);
        register_write(32'h1F0, 32'd1, 8'd5);
        register_read(32'h1000, 8'd5);
        register_read(32'h21C, 8'd5);
        register_read(32'h2FC, 8'd5);
        register_write(32'h214, 32'd1, 8'd5);
        register_write(32'h218, 32'd1, 8'd5);
        register_write(32'h220, 32'd1, 8'd5);
        put32(0, 32'h000);
        run_request(8'h01, 8, 8'd4, 0);
        put32(0, 32'h000);
        run_request(8'h02, 4, 8'd4, 0);
        run_request(8'h00, 0, 8'd3, 0);
        run_request(8'h08, 0, 8'd3, 0);
        run_request(8'hFF, 4, 8'd3, 0);
        register_read(32'h200, 0);
        expect_value(sent32(54), 32'h0000_0250, "MAC_HIGH default");
        register_read(32'h204, 0);
        expect_value(sent32(54), {28'h5300000, slot_id}, "MAC_LOW default");
        register_read(32'h208, 0);
        expect_value(sent32(54), board_ip, "IP_ADDR default");
        register_read(32'h20C, 0);
        expect_value(sent32(54), 32'd0, "PHY_CONTROL reads 0");

        // PHY MANAGEMENT
        $display("phase: mdio");
        count_before = mdio_starts;
        register_write(32'h210, 32'h8000_0000 | (5'd3 << 21) | (5'd17 << 16) | 32'h1234, 0);
        expect_value(mdio_starts, count_before + 1, "MDIO write did not start a frame");
        expect_value(mdio_seen, 32'h8000_0000 | (5'd3 << 21) | (5'd17 << 16) | 32'h1234, "MDIO frame fields");
        checks = checks + 1;
        if (mdio_time < last_idle_time)
            fail("MDIO frame started before its response was sent");
        register_read(32'h210, 0);
        expect_value(sent32(54), 32'h0000_BEEF, "MDIO read data");
        count_before = phy_resets;
        register_write(32'h20C, 32'd1, 0);
        expect_value(phy_resets, count_before + 1, "PHY reset not requested");
        checks = checks + 1;
        if (phy_time < last_idle_time)
            fail("PHY reset requested before its response left");
        register_write(32'h20C, 32'd0, 0);
        expect_value(phy_resets, count_before + 1, "PHY reset requested by a write of 0");

        // SRAM BURSTS
        $display("phase: sram");
        n = 3;
        put32(0, 32'h0001_2340);
        put16(4, n);
        put16(6, 0);
        for (word = 0; word < n; word = word + 1) begin
            put8(8 + 5*word, 8'hF0 | word[3:0] + 4'd5);
            put32(9 + 5*word, 32'hA5A5_0000 + word);
        end
        count_before = sram_writes;
        run_request(8'h03, 8 + 5*n, 0, 0);
        expect_value(sram_writes, count_before + n, "SRAM write burst word count");
        for (word = 0; word < n; word = word + 1)
            expect_value(sram[21'h12340 + word], {word[3:0] + 4'd5, 32'hA5A5_0000 + word},
                         "SRAM word and parity from the low nibble");
        checks = checks + 1;
        if (last_start_time < last_port_answer)
            fail("write burst response started before host_port answered the last word");
        put32(0, 32'h0001_2340);
        put16(4, n);
        put16(6, 0);
        run_request(8'h04, 8, 0, 5*n);
        for (word = 0; word < n; word = word + 1) begin
            expect_value(sent[54 + 5*word], word[3:0] + 4'd5, "SRAM read parity byte");
            expect_value(sent32(55 + 5*word), 32'hA5A5_0000 + word, "SRAM read data");
        end

        // A write burst during a run is refused after its length and address
        // checks, and a read burst is served.
        run_active = 1'b1;
        for (word = 0; word < n; word = word + 1)
            put32(9 + 5*word, 32'h5A5A_0000 + word);
        count_before = sram_writes;
        run_request(8'h03, 8 + 5*n, 8'd6, 0);
        expect_value(sram_writes, count_before, "write burst during a run wrote SRAM");
        run_request(8'h03, 8 + 5*n + 1, 8'd4, 0);
        put32(0, 32'h001F_FFFE);
        run_request(8'h03, 8 + 5*n, 8'd5, 0);
        put32(0, 32'h0001_2340);
        put16(4, n);
        put16(6, 0);
        run_request(8'h04, 8, 0, 5*n);
        for (word = 0; word < n; word = word + 1)
            expect_value(sent32(55 + 5*word), 32'hA5A5_0000 + word, "SRAM read during a run");
        expect_value(sram_writes, count_before, "refused write bursts wrote SRAM");
        run_active = 1'b0;

        // full burst of 256 words both ways
        n = 256;
        put32(0, 32'h001F_FF00);
        put16(4, n);
        put16(6, 0);
        for (word = 0; word < n; word = word + 1) begin
            put8(8 + 5*word, word[3:0]);
            put32(9 + 5*word, {word[7:0], 8'h3C, ~word[7:0], 8'hC3});
        end
        run_request(8'h03, 8 + 5*n, 0, 0);
        put32(0, 32'h001F_FF00);
        put16(4, n);
        put16(6, 0);
        run_request(8'h04, 8, 0, 5*n);
        for (word = 0; word < n; word = word + 1) begin
            expect_value(sent[54 + 5*word], word[3:0], "256-word read parity byte");
            expect_value(sent32(55 + 5*word), {word[7:0], 8'h3C, ~word[7:0], 8'hC3}, "256-word read data");
        end

        // count and range limits
        put32(0, 32'h0000_0000);
        put16(4, 0);
        run_request(8'h04, 8, 8'd5, 0);
        put16(4, 257);
        run_request(8'h04, 8, 8'd5, 0);
        put32(0, 32'h001F_FFFE);
        put16(4, 3);
        run_request(8'h04, 8, 8'd5, 0);
        put32(0, 32'h0020_0000);
        put16(4, 1);
        run_request(8'h04, 8, 8'd5, 0);
        put32(0, 32'h001F_FFFD);
        put16(4, 3);
        run_request(8'h04, 8, 0, 15);
        put32(0, 32'h0000_0100);
        put16(4, 2);
        run_request(8'h03, 8 + 5*3, 8'd4, 0);
        run_request(8'h03, 6, 8'd4, 0);
        put16(4, 0);
        run_request(8'h03, 8, 8'd5, 0);
        put32(0, 32'h001F_FFFF);
        put16(4, 2);
        count_before = sram_writes;
        run_request(8'h03, 8 + 5*2, 8'd5, 0);
        expect_value(sram_writes, count_before, "refused write burst wrote SRAM");
        run_request(8'h04, 12, 8'd4, 0);

        // FAIL-BUFFER READ
        $display("phase: fail buffer");
        fail_written = 100;
        fail_overflow = 1'b1;
        fail_dropped = 32'd77;
        put16(0, 5);
        put16(2, 0);
        count_before = confirms_freeing;
        run_request(8'h05, 4, 0, 12 + 5*18);
        expect_value(sent32(54), 32'd0, "first record index");
        expect_value(sent16(58), 16'd5, "record count");
        expect_value(sent16(60), 16'd1, "overflow flag");
        expect_value(sent32(62), 32'd77, "dropped records");
        for (n = 0; n < 5; n = n + 1)
            for (i = 0; i < 18; i = i + 1)
                expect_value(sent[66 + 18*n + i], fail_mem[n][143 - 8*i -: 8], "record bytes");
        expect_value(fail_free, 0, "records freed before the confirm");
        build_request(8'h05, session_now, number_now, 4);
        exchange;
        check_same_as_kept("repeat of a fail-buffer read differs from K");
        wait_idle;
        expect_value(fail_free, 0, "repeat confirmed the records");
        build_request(8'h07, session_now, number_now + 16'd5, 0);
        exchange;
        wait_idle;
        expect_value(fail_free, 0, "refusal confirmed the records");
        run_request(8'h07, 0, 0, 12);
        expect_value(fail_free, 5, "next number did not confirm the records");
        expect_value(confirms_freeing, count_before + 1, "confirm count");
        expect_value(sent[54], status_value[2:0], "status block run state");
        expect_value(sent[55], abort_value[7:0], "status block abort cause");
        expect_value(sent16(56), 16'd95, "status block records waiting");
        expect_value(sent32(58), 32'd77, "status block dropped records");
        expect_value(sent16(62), 16'b111, "status block flags");
        expect_value(sent16(64), 16'd1, "status block image");

        put16(0, 200);
        run_request(8'h05, 4, 0, 12 + 64*18);
        expect_value(sent32(54), 32'd5, "first record index after a confirm");
        expect_value(sent16(58), 16'd64, "record count limited to 64");
        for (n = 0; n < 64; n = n + 1)
            expect_value(sent[66 + 18*n + 17], fail_mem[5 + n][7:0], "record order");

        // a reset sends the unconfirmed records again in the new session
        session_before = session_now;
        pulse_reset(6);
        repeat (10) @(posedge sram_clk);
        expect_value(fail_peek, fail_free, "reset did not rewind the peek pointer");
        put16(0, 64);
        build_request(8'h05, session_now, number_now + 16'd1, 4);
        exchange;
        check_response(8'h05, session_now, number_now + 16'd1, 8'd1, 4);
        expect_value(sent16(54), session_before + 16'd1, "reset did not advance the session by one");
        expect_value(sent16(56), 16'd1, "reset did not set L to 0");
        wait_idle;
        join_session;
        build_request(8'h05, session_now, 16'd0, 4);
        exchange;
        check_response(8'h05, session_now, 16'd0, 8'd2, 4);
        wait_idle;
        put16(0, 64);
        run_request(8'h05, 4, 0, 12 + 64*18);
        expect_value(sent32(54), 32'd5, "records after a reset start at the oldest unconfirmed one");
        expect_value(sent[66 + 17], fail_mem[5][7:0], "first record after a reset");
        put16(0, 0);
        run_request(8'h05, 4, 0, 12);
        expect_value(sent32(54), 32'd69, "first index of an empty read");
        expect_value(fail_free, 69, "records freed by the empty read's request");
        put16(0, 64);
        run_request(8'h05, 4, 0, 12 + 31*18);
        expect_value(sent16(58), 16'd31, "count with fewer records than asked");
        run_request(8'h05, 8, 8'd4, 0);
        expect_value(fail_free, 100, "records of the last read not confirmed");

        // A read right after a read confirms the first in its own EXECUTE,
        // and its first index is the freed count after that confirm.
        fail_written = 110;
        put16(0, 3);
        run_request(8'h05, 4, 0, 12 + 3*18);
        expect_value(sent32(54), 32'd100, "first index before a confirm in the same request");
        run_request(8'h05, 4, 0, 12 + 3*18);
        expect_value(sent32(54), 32'd103, "first index not counted after the confirm");
        expect_value(sent[66 + 17], fail_mem[103][7:0], "record after a confirm in the same request");

        // FLASH COMMAND
        $display("phase: flash");
        put8(0, 0);
        put8(1, 0);
        put16(2, 16);
        put32(4, 32'h0012_3456);
        run_request(8'h06, 8, 0, 16);
        for (i = 0; i < 16; i = i + 1)
            expect_value(sent[54 + i], flash_byte(24'h123456 + i), "flash read data");
        put16(2, 1024);
        put32(4, 32'h00FF_FC00);
        run_request(8'h06, 8, 0, 1024);
        expect_value(sent[54 + 1023], flash_byte(24'hFFFFFF), "last byte of a 1,024-byte flash read");
        put16(2, 1025);
        run_request(8'h06, 8, 8'd5, 0);
        put16(2, 0);
        run_request(8'h06, 8, 8'd5, 0);
        put16(2, 16);
        put32(4, 32'h00FF_FFF8);
        run_request(8'h06, 8, 8'd5, 0);
        put32(4, 32'h0100_0000);
        run_request(8'h06, 8, 8'd5, 0);
        run_request(8'h06, 12, 8'd4, 0);

        // page program
        put8(0, 1);
        put16(2, 20);
        put32(4, 32'h0040_0010);
        for (i = 0; i < 20; i = i + 1)
            put8(8 + i, 8'h30 + i);
        run_request(8'h06, 28, 0, 0);
        expect_value(programmed_count, 20, "program byte count");
        for (i = 0; i < 20; i = i + 1)
            expect_value(programmed[i], 8'h30 + i, "program data");
        put16(2, 256);
        put32(4, 32'h0040_0100);
        for (i = 0; i < 256; i = i + 1)
            put8(8 + i, i ^ 8'h6B);
        run_request(8'h06, 8 + 256, 0, 0);
        expect_value(programmed_count, 256, "full page byte count");
        expect_value(programmed[255], 8'hFF ^ 8'h6B, "full page last byte");
        run_request(8'h06, 8 + 255, 8'd4, 0);
        put16(2, 20);
        put32(4, 32'h003F_FF00);
        run_request(8'h06, 28, 8'd5, 0);
        put32(4, 32'h0040_00F0);
        run_request(8'h06, 28, 8'd5, 0);
        put16(2, 16);
        run_request(8'h06, 24, 0, 0);
        put16(2, 17);
        run_request(8'h06, 25, 8'd5, 0);
        put16(2, 257);
        put32(4, 32'h0040_0000);
        run_request(8'h06, 8 + 257, 8'd5, 0);
        put16(2, 0);
        run_request(8'h06, 8, 8'd5, 0);

        // erase, status and operation limits
        put8(0, 2);
        put16(2, 0);
        put32(4, 32'h0010_0000);
        count_before = erase_count;
        run_request(8'h06, 8, 8'd5, 0);
        put32(4, 32'h0050_0000);
        run_request(8'h06, 8, 0, 0);
        expect_value(erase_count, count_before + 1, "erase count");
        expect_value(erase_addr, 24'h500000, "erase address");
        put8(0, 3);
        flash_status = 8'h03;
        run_request(8'h06, 8, 0, 1);
        expect_value(sent[54], 8'h03, "flash status register");
        put8(0, 5);
        run_request(8'h06, 8, 8'd3, 0);
        put8(0, 2);
        flash_fail_next = 1'b1;
        run_request(8'h06, 8, 8'd7, 0);
        flash_fail_next = 1'b0;
        flash_busy_next = 1'b1;
        run_request(8'h06, 8, 8'd8, 0);
        flash_busy_next = 1'b0;

        // A reboot during a run is refused before any flash access, and
        // the other operations are served.
        put8(0, 4);
        run_active = 1'b1;
        count_before = reboots;
        ops_before = flash_ops;
        run_request(8'h06, 8, 8'd6, 0);
        run_request(8'h06, 12, 8'd4, 0);
        repeat (200) @(posedge sram_clk);
        expect_value(reboots, count_before, "reboot during a run");
        expect_value(flash_ops, ops_before, "flash accessed for a reboot during a run");
        put8(0, 3);
        run_request(8'h06, 8, 0, 1);
        expect_value(flash_ops, ops_before + 1, "flash status read during a run");
        run_active = 1'b0;

        // reboot after the response has left
        put8(0, 4);
        flash_fail_next = 1'b1;
        count_before = reboots;
        run_request(8'h06, 8, 8'd7, 0);
        repeat (200) @(posedge sram_clk);
        expect_value(reboots, count_before, "reboot after a failed check");
        flash_fail_next = 1'b0;
        busy_extra = 400;
        run_request(8'h06, 8, 0, 0);
        busy_extra = 0;
        repeat (20) @(posedge sram_clk);
        expect_value(reboots, count_before + 1, "no reboot after a good check");
        checks = checks + 1;
        if (reboot_time < last_idle_time)
            fail("reboot before mac_tx was idle");

        // ADDRESS CHANGE
        // The write's response leaves from the old address, and both are
        // accepted until the next number executes.
        $display("phase: address change");
        register_write(32'h208, 32'hC0A8_5063, 0);
        build_request(8'h02, session_now, number_now, 8);
        exchange;
        check_same_as_kept("resend to the old address after a change was not answered from K");
        wait_idle;
        board_ip = 32'hC0A8_5063;
        default_fields;
        put32(0, 32'h208);
        build_request(8'h02, session_now, number_now, 8);
        exchange;
        check_same_as_kept("resend to the new address was not answered from K");
        wait_idle;
        register_read(32'h208, 0);
        expect_value(sent32(54), 32'hC0A8_5063, "IP_ADDR after the write");
        frame_dst_ip = {24'hC0A850, 4'h1, slot_id};
        build_request(8'h01, session_now, number_now, 4);
        exchange;
        expect_dropped("old address still accepted after the next number");
        default_fields;
        build_arp(48'hFFFF_FFFF_FFFF, 16'd1, 32'hC0A8_5063);
        exchange;
        expect_value(responded, 1, "no ARP reply for the new address");
        wait_idle;
        register_write(32'h200, 32'h0000_0A0B, 0);
        register_read(32'h200, 0);
        expect_value(sent32(54), 32'h0000_0250, "MAC_HIGH changed before MAC_LOW was written");
        register_write(32'h204, 32'h0C0D_0E0F, 0);
        board_mac = 48'h0A0B_0C0D_0E0F;
        default_fields;
        register_read(32'h204, 0);
        expect_value(sent32(54), 32'h0C0D_0E0F, "MAC_LOW after the write");

        // RESET IN THE MIDDLE OF A REQUEST
        // The frame stays in the receive buffer and is refused as stale.
        $display("phase: reset in a request");
        port_delay = 20;
        put32(0, 32'h0000_0000);
        put16(4, 256);
        put16(6, 0);
        number_now = number_now + 16'd1;
        build_request(8'h04, session_now, number_now, 8);
        sent_before = sent_count;
        offer_frame;
        repeat (2000) @(posedge sram_clk);
        pulse_reset(5);
        port_delay = 0;
        exchange_cycles = 0;
        while (rx_frame_valid && exchange_cycles < 100000) begin
            @(posedge sram_clk);
            exchange_cycles = exchange_cycles + 1;
        end
        repeat (4) @(posedge sram_clk);
        responded = sent_count - sent_before;
        check_response(8'h04, session_now, number_now, 8'd1, 4);
        expect_value(sent16(54), session_now + 16'd1, "session after a reset in a request");
        wait_idle;
        session_now = session_now + 16'd1;
        number_now = 16'd0;
        register_read(32'h218, 0);
        expect_value(sent32(54), session_now, "SESSION after a reset");
        pulse_reset(1);
        repeat (3) @(posedge sram_clk);
        join_session;
        expect_value(session_now, session_before + 16'd3, "one-cycle reset did not advance the session once");
        register_read(32'h000, 0);

        // DEFERRED SRAM_CLK SOFT RESET
        $display("phase: soft reset");
        count_before = control_count;
        session_before = session_now;
        register_write(32'h004, 32'h0000_0500, 0);
        repeat (400) @(posedge sram_clk);
        expect_value(control_count, count_before + 2, "CONTROL writes for a soft reset");
        expect_value(control_writes[count_before % 8], 32'h0000_0100, "first CONTROL write keeps the other bits");
        expect_value(control_writes[(count_before + 1) % 8], 32'h0000_0400, "second CONTROL write is the sram_clk reset alone");
        join_session;
        expect_value(session_now, session_before + 16'd1, "session after the soft reset");

        // SUMMARY
        expect_value(pulses_waited > 0 && pulses_waited < pulses, 1, "command pulses both with and without a wait for cmd_ready");
        $display("coverage: %0d checks, %0d frames freed, %0d responses, %0d commands (%0d waited for cmd_ready)",
                 checks, frames_freed, sent_count, pulses, pulses_waited);
        if (failures == 0)
            $display("PASS tb_host_engine");
        else
            $display("FAIL tb_host_engine (%0d failures)", failures);
        $finish;
    end

    initial begin
        #100_000_000;
        $display("FAIL timeout: tb_host_engine did not finish");
        $finish;
    end

endmodule
