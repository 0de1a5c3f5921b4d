// Clause 22 management frames and the PHY reset on sram_clk.
module mdio_master #(
    parameter RESET_CYCLES = 1250000         // 10 ms of sram_clk
) (
    input  wire        sram_clk,
    input  wire        sram_rst,

    // REQUESTS
    input  wire        mdio_start,
    input  wire        mdio_read,
    input  wire [4:0]  mdio_phy,
    input  wire [4:0]  mdio_register,
    input  wire [15:0] mdio_write_data,
    input  wire        phy_reset_request,
    output reg         mdio_busy,
    output reg  [15:0] mdio_read_data,
    output reg         phy_in_reset,

    // PINS
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n
);

    localparam                   RESET_WIDTH = $clog2(RESET_CYCLES);
    localparam [31:0]            LAST_CYCLE  = RESET_CYCLES - 1;
    localparam [RESET_WIDTH-1:0] RESET_LAST  = LAST_CYCLE[RESET_WIDTH-1:0];

    // PADS
    // MDC, the MDIO output, its enable and the PHY reset leave from I/O cell
    // registers loaded from their fabric registers, so the pins follow the
    // frame logic one cycle behind and no logic sits between the frame logic
    // and the pads. A domain reset still stops MDC and releases MDIO at once
    // through the I/O registers' own clear and preset.
    reg  mdc_pin;
    reg  mdio_out;
    reg  mdio_released;                      // pad T, high releases the line
    reg  mdc_next;
    reg  mdio_out_next;
    reg  mdio_released_next;
    reg  reset_n_next;
    wire mdc_cell;
    wire mdio_out_cell;
    wire mdio_released_cell;
    wire reset_n_cell;
    wire mdio_in;
    reg  reset_n_pin;
    wire mdio_pad;

    OFS1P3DX mdc_register (
        .D    (mdc_pin),
        .SP   (1'b1),
        .SCLK (sram_clk),
        .CD   (sram_rst),
        .Q    (mdc_cell)
    );

    OFS1P3BX mdio_out_register (
        .D    (mdio_out),
        .SP   (1'b1),
        .SCLK (sram_clk),
        .PD   (sram_rst),
        .Q    (mdio_out_cell)
    );

    OFS1P3BX mdio_release_register (
        .D    (mdio_released),
        .SP   (1'b1),
        .SCLK (sram_clk),
        .PD   (sram_rst),
        .Q    (mdio_released_cell)
    );

    // Not touched by the domain reset. The configuration clears it, which
    // holds the PHY in reset as the fabric copy's initial value does.
    OFS1P3DX reset_register (
        .D    (reset_n_pin),
        .SP   (1'b1),
        .SCLK (sram_clk),
        .CD   (1'b0),
        .Q    (reset_n_cell)
    );

    BB mdio_pad_buffer (
        .I (mdio_out_cell),
        .T (mdio_released_cell),
        .O (mdio_pad),
        .B (phy_mdio)
    );

    sync_bits #(
        .WIDTH (1),
        .INIT  (1'b1)
    ) mdio_sync (
        .clk      (sram_clk),
        .rst      (sram_rst),
        .async_in (mdio_pad),
        .sync_out (mdio_in)
    );

    OB mdc_pad (
        .I (mdc_cell),
        .O (phy_mdc)
    );

    OB reset_pad (
        .I (reset_n_cell),
        .O (phy_reset_n)
    );

    // INPUT REGISTERS
    // Each request passes two registers, the first by the engine and the
    // second by the frame logic near the pins.
    reg        start_near;
    reg        read_near;
    reg [4:0]  phy_near;
    reg [4:0]  register_near;
    reg [15:0] write_data_near;
    reg        start_in;
    reg        read_in;
    reg [4:0]  phy_in;
    reg [4:0]  register_in;
    reg [15:0] write_data_in;
    reg        reset_request_in;

    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            start_near       <= 1'b0;
            read_near        <= 1'b0;
            phy_near         <= 5'd0;
            register_near    <= 5'd0;
            write_data_near  <= 16'd0;
            start_in         <= 1'b0;
            read_in          <= 1'b0;
            phy_in           <= 5'd0;
            register_in      <= 5'd0;
            write_data_in    <= 16'd0;
            reset_request_in <= 1'b0;
        end else begin
            start_near       <= mdio_start;
            read_near        <= mdio_read;
            phy_near         <= mdio_phy;
            register_near    <= mdio_register;
            write_data_near  <= mdio_write_data;
            start_in         <= start_near;
            read_in          <= read_near;
            phy_in           <= phy_near;
            register_in      <= register_near;
            write_data_in    <= write_data_near;
            reset_request_in <= phy_reset_request;
        end

    // FRAME
    // Each bit takes 64 cycles. MDIO changes as MDC falls at cycle 0. A read
    // bit is taken as MDC rises on the pin, one cycle after the fabric MDC
    // register, from a pad sample two cycles old: 16 ns before the rise.
    //
    // The frame register can be placed apart from the divider, at the far
    // end of a long route, so it is driven from registers through one gate:
    // the MDC rise and fall strobes are registers set a cycle ahead from the
    // divider, and the frame, the bit count and the read flag take the
    // request whenever no frame runs rather than on the start alone.
    reg [5:0]  divider;
    reg [5:0]  bit_count;
    reg [63:0] frame;
    reg        reading;
    reg [15:0] read_shift;
    reg        running;
    reg        read_ended;                   // a read frame ended at the last edge
    reg        mdc_up;                       // running and divider at 31
    reg        mdc_down;                     // running and divider at 63

    reg  sample_now;                         // one cycle after the fabric MDC rise
    wire take     = !running && start_in;
    wire last_bit = bit_count == 6'd63;

    always @* begin
        mdc_next           = mdc_pin;
        mdio_out_next      = mdio_out;
        mdio_released_next = mdio_released;

        if (take) begin
            mdio_out_next      = 1'b1;
            mdio_released_next = 1'b0;
        end

        if (mdc_up)
            mdc_next = 1'b1;

        // a read leaves both turnaround bits to the PHY
        if (mdc_down) begin
            mdc_next      = 1'b0;
            mdio_out_next = frame[62];
            if (reading && bit_count == 6'd45)
                mdio_released_next = 1'b1;
            if (last_bit) begin
                mdio_out_next      = 1'b1;
                mdio_released_next = 1'b1;
            end
        end
    end

    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            mdc_pin       <= 1'b0;
            mdio_out      <= 1'b1;
            mdio_released <= 1'b1;
            running       <= 1'b0;
            read_ended    <= 1'b0;
            divider       <= 6'd0;
            bit_count     <= 6'd0;
            frame         <= 64'd0;
            reading       <= 1'b0;
            read_shift    <= 16'd0;
            sample_now    <= 1'b0;
            mdc_up        <= 1'b0;
            mdc_down      <= 1'b0;
        end else begin
            mdc_pin       <= mdc_next;
            mdio_out      <= mdio_out_next;
            mdio_released <= mdio_released_next;
            read_ended    <= 1'b0;

            // The divider stays at zero between frames and counts from the
            // start, so the strobes, set when it reads 30 and 62, match
            // divider values 31 and 63 of a running frame. The unit
            // testbench compares both strobes with the divider every cycle.
            mdc_up   <= running && divider == 6'd30;
            mdc_down <= running && divider == 6'd62;

            if (take)
                running <= 1'b1;

            if (!running) begin
                reading   <= read_in;
                divider   <= 6'd0;
                bit_count <= 6'd0;
                frame     <= {32'hFFFFFFFF, 2'b01, read_in ? 2'b10 : 2'b01,
                              phy_in, register_in, read_in ? 2'b11 : 2'b10,
                              read_in ? 16'hFFFF : write_data_in};
            end else begin
                divider <= divider + 6'd1;
            end

            sample_now    <= mdc_up;
            if (sample_now && reading && bit_count >= 6'd48)
                read_shift <= {read_shift[14:0], mdio_in};

            if (mdc_down) begin
                bit_count <= bit_count + 6'd1;
                frame     <= frame << 1;
                if (last_bit) begin
                    running    <= 1'b0;
                    read_ended <= reading;
                end
            end
        end

    // OUTPUT REGISTERS
    // The engine sits at the far end of the die, so each output is loaded
    // from registers through one gate at most. Busy falls and the read data
    // change one edge after the frame ends.
    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            mdio_busy      <= 1'b0;
            mdio_read_data <= 16'd0;
        end else begin
            mdio_busy <= running | start_in;
            if (read_ended)
                mdio_read_data <= read_shift;
        end

    // PHY RESET
    // The count and the pin are kept through the domain reset, so that a
    // reset of the engine never drops the link.
    reg [RESET_WIDTH-1:0] reset_count;

    initial begin
        // one count short: the pin starts low with its I/O register, which
        // rises a cycle after the fabric register, so the first reset after
        // configuration also lasts RESET_CYCLES
        reset_count  = RESET_LAST - 1'b1;
        reset_n_pin  = 1'b0;
        phy_in_reset = 1'b1;
    end

    always @* begin
        reset_n_next = reset_n_pin;
        if (reset_request_in)
            reset_n_next = 1'b0;
        else if (reset_count == {RESET_WIDTH{1'b0}})
            reset_n_next = 1'b1;
    end

    always @(posedge sram_clk) begin
        reset_n_pin <= reset_n_next;
        if (reset_request_in) begin
            reset_count  <= RESET_LAST;
        end else if (reset_count != {RESET_WIDTH{1'b0}}) begin
            reset_count <= reset_count - 1'b1;
        end
        // the flag changes with the pin's I/O register, a cycle behind the
        // fabric register
        phy_in_reset <= !reset_n_pin;
    end

endmodule
