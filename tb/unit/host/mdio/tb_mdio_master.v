// Testbench of mdio_master against the behavioural PHY.
`timescale 1ns/1ps
module tb_mdio_master;

    localparam RESET_CYCLES = 1000;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg         mdio_start = 1'b0;
    reg         mdio_read = 1'b0;
    reg  [4:0]  mdio_phy = 5'd0;
    reg  [4:0]  mdio_register = 5'd0;
    reg  [15:0] mdio_write_data = 16'd0;
    reg         phy_reset_request = 1'b0;
    wire        mdio_busy;
    wire [15:0] mdio_read_data;
    wire        phy_in_reset;
    wire        phy_mdc;
    wire        phy_mdio;
    wire        phy_reset_n;

    always #4 clk = ~clk;

    pullup (phy_mdio);

    mdio_master #(
        .RESET_CYCLES (RESET_CYCLES)
    ) dut (
        .sram_clk          (clk),
        .sram_rst          (rst),
        .mdio_start        (mdio_start),
        .mdio_read         (mdio_read),
        .mdio_phy          (mdio_phy),
        .mdio_register     (mdio_register),
        .mdio_write_data   (mdio_write_data),
        .phy_reset_request (phy_reset_request),
        .mdio_busy         (mdio_busy),
        .mdio_read_data    (mdio_read_data),
        .phy_in_reset      (phy_in_reset),
        .phy_mdc           (phy_mdc),
        .phy_mdio          (phy_mdio),
        .phy_reset_n       (phy_reset_n)
    );

    phy_responder #(
        .ADDRESS (5'd1)
    ) phy (
        .mdc     (phy_mdc),
        .mdio    (phy_mdio),
        .reset_n (phy_reset_n)
    );

    integer errors = 0;

    task fail;
        input [8*80-1:0] text;
        begin
            errors = errors + 1;
            $display("FAIL at %0t ns: %0s", $time, text);
        end
    endtask

    // PHY RESET WATCH
    integer  cycle = 0;
    integer  reset_low_cycles = 0;
    integer  last_reset_width = -1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (phy_reset_n === 1'b0)
            reset_low_cycles = reset_low_cycles + 1;
        else if (phy_reset_n === 1'b1 && reset_low_cycles != 0) begin
            last_reset_width = reset_low_cycles;
            reset_low_cycles = 0;
        end else if (phy_reset_n !== 1'b1)
            fail("phy_reset_n unknown");
        if (phy_in_reset !== (phy_reset_n === 1'b0))
            fail("phy_in_reset differs from the pin");
    end

    // MDC STROBES
    // The MDC rise and fall strobes are registers set a cycle ahead; each
    // must equal the divider comparison it stands for in every cycle.
    always @(posedge clk)
        if (!rst && (dut.mdc_up !== (dut.running && dut.divider == 6'd31) ||
                     dut.mdc_down !== (dut.running && dut.divider == 6'd63)))
            fail("MDC strobe differs from the divider");

    // FRAMES
    integer frames_before;
    integer start_cycle;
    integer busy_cycles;
    reg [15:0] data_at_fall;

    task frame;
        input        read;
        input [4:0]  phy_address;
        input [4:0]  register;
        input [15:0] value;
        input        again;                  // a second start while busy
        begin
            while (mdio_busy) @(posedge clk);
            frames_before = phy.frames;
            @(posedge clk) #1;
            mdio_start      = 1'b1;
            mdio_read       = read;
            mdio_phy        = phy_address;
            mdio_register   = register;
            mdio_write_data = value;
            start_cycle     = cycle;
            @(posedge clk) #1;
            mdio_start = 1'b0;
            // The port contract (doc/host_engine.rst): busy from three cycles
            // after the start, which passes two input registers.
            repeat (2) @(posedge clk);
            if (mdio_busy !== 1'b0)
                fail("busy set earlier than three cycles after the start");
            @(posedge clk);
            if (mdio_busy !== 1'b1)
                fail("busy not set three cycles after the start");
            if (again) begin
                repeat (500) @(posedge clk);
                #1 mdio_start = 1'b1;
                mdio_write_data = ~value;
                @(posedge clk) #1 mdio_start = 1'b0;
            end
            busy_cycles = 0;
            while (mdio_busy) begin
                @(posedge clk);
                busy_cycles = busy_cycles + 1;
            end
            if (cycle - start_cycle < 64 * 64 || cycle - start_cycle > 64 * 64 + 4)
                fail("frame length is not 64 bits");
            // The read data must be in place by the edge at which busy falls
            data_at_fall = mdio_read_data;
            repeat (100) @(posedge clk);
            if (mdio_read_data !== data_at_fall)
                fail("read data changed after busy fell");
            if (phy.frames != frames_before + 1)
                fail("not exactly one frame on the pins");
            if (phy.preamble != 32)
                fail("preamble is not 32 ones");
            if (phy.log_op !== (read ? 2'b10 : 2'b01) || phy.log_phy !== phy_address ||
                    phy.log_register !== register)
                fail("frame header differs");
            if (!read && (phy.log_turnaround !== 2'b10 || phy.log_data !== value))
                fail("write turnaround or data differs");
            if (read && phy.log_turnaround !== (phy_address == 5'd1 ? 2'b10 : 2'b11))
                fail("read turnaround differs");
            if (phy_mdc !== 1'b0 || phy_mdio !== 1'b1)
                fail("MDC or MDIO not idle after the frame");
        end
    endtask

    initial begin
        // PHY RESET AFTER CONFIGURATION
        if (phy_reset_n !== 1'b0 || phy_in_reset !== 1'b1)
            fail("PHY not held in reset at configuration");
        repeat (10) @(posedge clk);
        #1 rst = 1'b0;
        while (phy_reset_n !== 1'b1) @(posedge clk);
        #1;
        if (last_reset_width != RESET_CYCLES) begin
            fail("PHY reset after configuration has the wrong length");
            $display("     %0d cycles", last_reset_width);
        end

        // WRITE AND READ
        frame(1'b0, 5'd1, 5'd4, 16'hA5C3, 1'b0);
        if (phy.registers[4] !== 16'hA5C3)
            fail("PHY register not written");
        frame(1'b1, 5'd1, 5'd4, 16'h0000, 1'b0);
        if (mdio_read_data !== 16'hA5C3)
            fail("read data differs");
        phy.t_out = 300.0;
        frame(1'b1, 5'd1, 5'd17, 16'h0000, 1'b0);
        if (mdio_read_data !== 16'h1011)
            fail("read data with the slowest PHY differs");
        phy.t_out = 0.0;
        frame(1'b1, 5'd1, 5'd31, 16'h0000, 1'b0);
        if (mdio_read_data !== 16'h101F)
            fail("read data with the fastest PHY differs");

        // The sample is taken from the pad two cycles before MDC rises, 496 ns
        // after the rise before, behind the synchronizer
        phy.t_out = 490.0;
        frame(1'b1, 5'd1, 5'd17, 16'h0000, 1'b0);
        if (mdio_read_data !== 16'h1011)
            fail("read data valid 6 ns before the sample differs");
        phy.t_out = 500.0;
        frame(1'b1, 5'd1, 5'd17, 16'h0000, 1'b0);
        if (mdio_read_data === 16'h1011)
            fail("read data valid 4 ns after the sample was taken");

        phy.t_out = 150.0;
        frame(1'b1, 5'd7, 5'd2, 16'h0000, 1'b0);
        if (mdio_read_data !== 16'hFFFF)
            fail("read of a missing PHY is not FFFF");
        frame(1'b0, 5'd1, 5'd9, 16'h5A0F, 1'b1);
        if (phy.registers[9] !== 16'h5A0F)
            fail("a start while busy changed the frame");
        frame(1'b0, 5'd31, 5'd31, 16'hFFFF, 1'b0);
        frame(1'b0, 5'd0, 5'd0, 16'h0001, 1'b0);

        // PHY RESET ON REQUEST, KEPT THROUGH A DOMAIN RESET
        @(posedge clk) #1 phy_reset_request = 1'b1;
        @(posedge clk) #1 phy_reset_request = 1'b0;
        repeat (300) @(posedge clk);
        if (phy_reset_n !== 1'b0)
            fail("PHY reset request ignored");
        #3 rst = 1'b1;
        repeat (50) @(posedge clk);
        if (phy_reset_n !== 1'b0)
            fail("domain reset released the PHY");
        #1 rst = 1'b0;
        while (phy_reset_n !== 1'b1) @(posedge clk);
        #1;
        if (last_reset_width != RESET_CYCLES) begin
            fail("requested PHY reset has the wrong length");
            $display("     %0d cycles", last_reset_width);
        end

        // DOMAIN RESET IN A FRAME
        // A write of zeros is cut in its data, so a released line reads high.
        @(posedge clk) #1;
        mdio_start      = 1'b1;
        mdio_read       = 1'b0;
        mdio_phy        = 5'd1;
        mdio_register   = 5'd4;
        mdio_write_data = 16'h0000;
        @(posedge clk) #1 mdio_start = 1'b0;
        repeat (64 * 55 + 40) @(posedge clk);
        phy.cut_allowed = 1'b1;
        #3 rst = 1'b1;
        #1;
        if (phy_mdc !== 1'b0 || mdio_busy !== 1'b0)
            fail("reset did not stop the frame at once");
        if (phy_mdio !== 1'b1)
            fail("MDIO not released after the reset");
        if (phy_reset_n !== 1'b1)
            fail("domain reset touched the PHY reset");
        repeat (300) @(posedge clk);
        if (phy_reset_n !== 1'b1 || last_reset_width != RESET_CYCLES)
            fail("domain reset pulled the PHY reset while it was held");
        phy.cut_allowed = 1'b0;

        // a start in the first cycle after the reset
        #1 rst = 1'b0;
        frames_before = phy.frames;
        mdio_start      = 1'b1;
        mdio_read       = 1'b0;
        mdio_register   = 5'd12;
        mdio_write_data = 16'h0F0F;
        @(posedge clk) #1 mdio_start = 1'b0;
        repeat (3) @(posedge clk);
        while (mdio_busy) @(posedge clk);
        repeat (100) @(posedge clk);
        if (phy.registers[12] !== 16'h0F0F)
            fail("write in the first cycle after reset lost");
        if (phy.registers[4] !== 16'hA5C3)
            fail("the cut frame wrote a register");
        frame(1'b1, 5'd1, 5'd12, 16'h0000, 1'b0);
        if (mdio_read_data !== 16'h0F0F)
            fail("read after reset differs");

        errors = errors + phy.errors;
        if (errors == 0)
            $display("PASS tb_mdio_master");
        else
            $display("checks failed: %0d", errors);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("FAIL at %0t ns: time-out", $time);
        $finish;
    end

endmodule
