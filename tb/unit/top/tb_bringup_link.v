// Testbench for the bring-up command link and the command merge in host_stub.
`timescale 1ns/1ps

module tb_bringup_link;

    // CLOCKS
    reg rx_clk   = 1'b0;
    reg sram_clk = 1'b0;

    always #4.0 rx_clk = ~rx_clk;

    initial begin
        #1.37;
        forever #3.9967 sram_clk = ~sram_clk;    // 125 MHz less 825 ppm, unrelated to rx_clk
    end

    // RESETS
    reg  rx_reset_in   = 1'b1;
    reg  sram_reset_in = 1'b1;
    wire rx_rst;
    wire sram_rst;

    reset_sync rx_reset_sync (
        .clk       (rx_clk),
        .async_rst (rx_reset_in),
        .rst       (rx_rst)
    );

    reset_sync sram_reset_sync (
        .clk       (sram_clk),
        .async_rst (sram_reset_in),
        .rst       (sram_rst)
    );

    // DEVICE UNDER TEST
    reg         rgmii_rx_ctl = 1'b0;
    reg  [3:0]  rgmii_rxd    = 4'd0;
    wire        rgmii_txc;
    wire        rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;

    wire        link_valid;
    wire        link_write;
    wire [1:0]  link_space;
    wire [20:0] link_addr;
    wire [35:0] link_wdata;
    wire        link_ready;
    wire        link_rsp_valid;

    wire         port_valid;
    wire         port_write;
    wire [1:0]   port_space;
    wire [20:0]  port_addr;
    wire [35:0]  port_wdata;
    wire         port_ready;
    reg          port_rsp_valid  = 1'b0;
    reg  [143:0] port_rsp_data   = 144'd0;
    reg  [1:0]   port_rsp_status = 2'd0;

    bringup_link dut (
        .rx_clk       (rx_clk),
        .rx_rst       (rx_rst),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .sram_clk     (sram_clk),
        .sram_rst     (sram_rst),
        .cmd_valid    (link_valid),
        .cmd_write    (link_write),
        .cmd_space    (link_space),
        .cmd_addr     (link_addr),
        .cmd_wdata    (link_wdata),
        .cmd_ready    (link_ready),
        .rsp_valid    (link_rsp_valid),
        .rsp_data     (port_rsp_data),
        .rsp_status   (port_rsp_status),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd)
    );

    host_stub stub (
        .sram_clk        (sram_clk),
        .sram_rst        (sram_rst),
        .link_valid      (link_valid),
        .link_write      (link_write),
        .link_space      (link_space),
        .link_addr       (link_addr),
        .link_wdata      (link_wdata),
        .link_ready      (link_ready),
        .link_rsp_valid  (link_rsp_valid),
        .port_valid      (port_valid),
        .port_write      (port_write),
        .port_space      (port_space),
        .port_addr       (port_addr),
        .port_wdata      (port_wdata),
        .port_ready      (port_ready),
        .port_rsp_valid  (port_rsp_valid),
        .port_rsp_data   (port_rsp_data),
        .port_rsp_status (port_rsp_status)
    );

    // RESULT
    integer errors = 0;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            $display("ERROR %0t: %0s", $realtime, message);
        end
    endtask

    // Each command gets its own answer, so a response can be matched to it.
    function [143:0] answer_data;
        input [59:0] command;
        answer_data = {command, ~command, command[59:36]};
    endfunction

    function [1:0] answer_status;
        input [59:0] command;
        answer_status = command[1:0] ^ command[59:58];
    endfunction

    // HOST PORT MODEL
    // Like host_port: one command at a time, ready only when idle and out of
    // reset, a one-cycle response after a latency.
    reg         port_busy    = 1'b0;
    reg         port_stall   = 1'b0;
    integer     port_latency = 3;
    integer     port_countdown;
    reg  [59:0] port_command;
    integer     accepted       = 0;
    reg  [59:0] last_accepted;

    assign port_ready = ~sram_rst & ~port_busy & ~port_stall;

    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            port_busy      <= 1'b0;
            port_rsp_valid <= 1'b0;
        end else begin
            port_rsp_valid <= 1'b0;
            if (port_valid && port_ready) begin
                port_command   <= {port_write, port_space, port_addr, port_wdata};
                port_countdown <= port_latency;
                port_busy      <= 1'b1;
                accepted        = accepted + 1;
                last_accepted   = {port_write, port_space, port_addr, port_wdata};
            end else if (port_busy) begin
                if (port_countdown == 0) begin
                    port_rsp_valid  <= 1'b1;
                    port_rsp_data   <= answer_data(port_command);
                    port_rsp_status <= answer_status(port_command);
                    port_busy       <= 1'b0;
                end else
                    port_countdown <= port_countdown - 1;
            end
        end

    // PORT CHECKS
    reg [59:0] offered_command;
    reg        offered_last = 1'b0;

    always @(posedge sram_clk) begin
        if (sram_rst && port_valid)
            fail("command offered while sram_clk is in reset");
        if (!sram_rst && (port_valid === 1'bx || port_ready === 1'bx))
            fail("unknown handshake on the port");
        if (offered_last && port_valid && {port_write, port_space, port_addr, port_wdata} != offered_command)
            fail("offered command changed before it was taken");
        offered_last    <= port_valid & ~port_ready;
        offered_command <= {port_write, port_space, port_addr, port_wdata};
    end

    // TRANSMIT MONITOR
    reg [147:0] tx_shift;
    integer     tx_nibbles = 0;
    integer     responses  = 0;
    integer     truncated  = 0;
    reg [147:0] last_response;

    always @(posedge rgmii_txc) begin
        if (rgmii_tx_ctl === 1'bx || ^rgmii_txd === 1'bx)
            fail("unknown value on the transmit pins");
        if (rgmii_tx_ctl) begin
            tx_shift   = {tx_shift[143:0], rgmii_txd};
            tx_nibbles = tx_nibbles + 1;
        end else if (tx_nibbles != 0) begin
            if (tx_nibbles == 37) begin
                responses     = responses + 1;
                last_response = tx_shift;
            end else
                truncated = truncated + 1;
            tx_nibbles = 0;
        end
    end

    // SENDER
    task send_nibbles;
        input [63:0] value;                  // right-aligned
        input integer count;
        integer n;
        begin
            for (n = count - 1; n >= 0; n = n - 1) begin
                @(negedge rx_clk);
                rgmii_rx_ctl = 1'b1;
                rgmii_rxd    = value[4*n +: 4];
            end
            @(negedge rx_clk);
            rgmii_rx_ctl = 1'b0;
            rgmii_rxd    = 4'd0;
            repeat (2) @(negedge rx_clk);
        end
    endtask

    task wait_sram;
        input integer cycles;
        repeat (cycles) @(posedge sram_clk);
    endtask

    // Send one command and wait for its response on the transmit pins.
    task link_command;
        input [59:0] command;
        integer before_accepted;
        integer before_responses;
        integer waited;
        begin
            before_accepted  = accepted;
            before_responses = responses;
            send_nibbles({4'd0, command}, 15);
            waited = 0;
            while (responses == before_responses && waited < 400) begin
                wait_sram(1);
                waited = waited + 1;
            end
            if (accepted != before_accepted + 1)
                fail("link command not taken exactly once");
            else if (last_accepted != command)
                fail("link command reached the port changed");
            if (responses != before_responses + 1)
                fail("no response on the transmit pins");
            else if (last_response != {2'b00, answer_status(command), answer_data(command)})
                fail("response on the transmit pins differs");
        end
    endtask

    // Check that nothing reaches the port for a while.
    task expect_nothing;
        input [8*80-1:0] message;
        integer before_accepted;
        begin
            before_accepted = accepted;
            wait_sram(120);
            if (accepted != before_accepted)
                fail(message);
        end
    endtask

    // TESTBENCH SOURCE OF HOST_STUB
    task stub_command;
        input [59:0] command;
        begin
            @(negedge sram_clk);
            {stub.cmd_write, stub.cmd_space, stub.cmd_addr, stub.cmd_wdata} = command;
            stub.cmd_valid = 1'b1;
            #1.0;
            while (stub.cmd_ready !== 1'b1) begin
                @(negedge sram_clk);
                #1.0;
            end
            @(negedge sram_clk);
            stub.cmd_valid = 1'b0;
        end
    endtask

    integer stub_responses = 0;
    reg [143:0] stub_last_data;

    always @(posedge sram_clk)
        if (stub.rsp_valid === 1'b1) begin
            stub_responses = stub_responses + 1;
            stub_last_data = stub.rsp_data;
        end

    // SEQUENCE
    integer    i;
    integer    before;
    reg [59:0] random_command;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        #50;
        rx_reset_in = 1'b0;
        #13;
        sram_reset_in = 1'b0;
        wait (!rx_rst && !sram_rst);

        // Commands with random fields and port latencies
        $display("TEST commands");
        for (i = 0; i < 24; i = i + 1) begin
            random_command = {$random, $random};
            port_latency   = {$random} % 24;
            link_command(random_command);
        end
        link_command(60'hFFF_FFFF_FFFF_FFFF);
        link_command(60'h000_0000_0000_0000);

        // Bursts of the wrong length
        $display("TEST wrong lengths");
        send_nibbles(64'h0123_4567_89AB_CDEF, 14);
        expect_nothing("burst of 14 nibbles taken");
        send_nibbles(64'h0123_4567_89AB_CDEF, 16);
        expect_nothing("burst of 16 nibbles taken");
        send_nibbles(64'h5, 1);
        expect_nothing("burst of 1 nibble taken");
        link_command(60'h123_4567_89AB_CDEF);

        // Both sources at once
        $display("TEST both sources");
        port_latency = 5;
        port_stall = 1'b1;
        before = stub_responses;
        send_nibbles(60'hABC_DEF0_1234_5678, 15);
        wait (link_valid);
        fork
            stub_command(60'h876_5432_10FE_DCBA);
            begin
                wait_sram(3);
                port_stall = 1'b0;
            end
        join
        if (last_accepted != 60'h876_5432_10FE_DCBA)
            fail("testbench source did not win");
        wait_sram(200);
        if (stub_responses != before + 1 || stub_last_data != answer_data(60'h876_5432_10FE_DCBA))
            fail("testbench response not routed back to the testbench");
        if (last_accepted != 60'hABC_DEF0_1234_5678)
            fail("link command lost behind the testbench one");
        if (last_response != {2'b00, answer_status(60'hABC_DEF0_1234_5678), answer_data(60'hABC_DEF0_1234_5678)})
            fail("link response not on the transmit pins");

        // Reset of rx_clk in mid-burst, then an access right after it
        $display("TEST rx reset in a burst");
        fork
            send_nibbles(64'h0FED_CBA9_8765_4321, 15);
            begin
                repeat (7) @(posedge rx_clk);
                rx_reset_in = 1'b1;
                #20;
                rx_reset_in = 1'b0;
            end
        join
        expect_nothing("burst cut by an rx reset taken");

        // Exactly 15 nibbles are sampled after the reset ends, so only the
        // burst's start in reset tells it apart from a command
        $display("TEST rx reset ending in a burst");
        fork
            begin
                @(negedge rx_clk);
                rgmii_rx_ctl = 1'b1;
                rgmii_rxd    = 4'hA;
                @(negedge rx_rst);
                for (i = 0; i < 14; i = i + 1) begin
                    @(negedge rx_clk);
                    rgmii_rxd = i;
                end
                @(negedge rx_clk);
                rgmii_rx_ctl = 1'b0;
                rgmii_rxd    = 4'd0;
            end
            begin
                repeat (4) @(posedge rx_clk);
                rx_reset_in = 1'b1;
                #20;
                rx_reset_in = 1'b0;
            end
        join
        expect_nothing("burst running when an rx reset ended taken");
        link_command(60'h111_2222_3333_4444);

        // An odd number of commands leaves the request toggle high, so a
        // reset that clears it looks like a new command unless it is caught.
        $display("TEST rx reset with the toggle pair closed");
        link_command(60'h555_6666_7777_8888);
        before = accepted;
        @(negedge rx_clk);
        rx_reset_in = 1'b1;
        #30;
        rx_reset_in = 1'b0;
        @(negedge rx_rst);
        link_command(60'h999_AAAA_BBBB_CCCC);
        if (accepted != before + 1)
            fail("rx reset replayed a command");

        // Reset of rx_clk while a command waits at the port
        $display("TEST rx reset with a command offered");
        port_stall = 1'b1;
        send_nibbles(60'hDDD_EEEE_FFFF_0000, 15);
        wait (link_valid);
        wait_sram(2);
        before = accepted;
        rx_reset_in = 1'b1;
        #30;
        rx_reset_in = 1'b0;
        wait_sram(10);
        port_stall = 1'b0;
        wait_sram(100);
        if (accepted != before)
            fail("offered command taken after an rx reset");
        link_command(60'h0AA_0BBB_0CCC_0DDD);

        // Reset of sram_clk in the middle of a response
        $display("TEST sram reset in a response");
        port_latency = 2;
        send_nibbles(60'h321_0FED_CBA9_8765, 15);
        wait (rgmii_tx_ctl);
        before = truncated;
        repeat (10) @(posedge sram_clk);
        sram_reset_in = 1'b1;
        #1;
        if (rgmii_tx_ctl !== 1'b0)
            fail("transmit not stopped by an sram reset");
        #40;
        sram_reset_in = 1'b0;
        @(negedge sram_rst);
        wait_sram(2);
        if (truncated != before + 1)
            fail("cut response not seen as one short burst");
        link_command(60'h246_8ACE_1357_9BDF);

        // Reset of sram_clk while a command waits at the port
        $display("TEST sram reset with a command offered");
        port_stall = 1'b1;
        send_nibbles(60'hCAF_EBAB_E000_1111, 15);
        wait (link_valid);
        before = accepted;
        sram_reset_in = 1'b1;
        #40;
        sram_reset_in = 1'b0;
        port_stall = 1'b0;
        @(negedge sram_rst);
        link_command(60'h7E5_7E57_E57E_57E5);
        if (accepted != before + 1)
            fail("command replayed after an sram reset");

        // Reset of sram_clk with the toggle pair closed, then a burst sent
        // during the reset
        $display("TEST sram reset with a burst during it");
        link_command(60'h1A2_B3C4_D5E6_F708);
        sram_reset_in = 1'b1;
        send_nibbles(60'hBAD_BAD0_BAD0_BAD0, 15);
        sram_reset_in = 1'b0;
        expect_nothing("burst during an sram reset taken");
        link_command(60'h8F7_E6D5_C4B3_A291);

        // Both resets together
        $display("TEST both resets");
        rx_reset_in   = 1'b1;
        sram_reset_in = 1'b1;
        #45;
        sram_reset_in = 1'b0;
        #17;
        rx_reset_in   = 1'b0;
        expect_nothing("command appeared after both resets");
        link_command(60'hF0F_0F0F_0F0F_0F0F);

        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("ERROR time-out");
        $display("FAIL");
        $finish;
    end

endmodule
