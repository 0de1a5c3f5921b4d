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
    reg  mdc_pin;
    reg  mdio_out;
    reg  mdio_released;                      // pad T, high releases the line
    wire mdio_in;
    reg  reset_n_pin;
    wire mdio_pad;

    BB mdio_pad_buffer (
        .I (mdio_out),
        .T (mdio_released),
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
        .I (mdc_pin),
        .O (phy_mdc)
    );

    OB reset_pad (
        .I (reset_n_pin),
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
    // bit is taken as MDC rises at cycle 32, from a pad sample two cycles old.
    reg [5:0]  divider;
    reg [5:0]  bit_count;
    reg [63:0] frame;
    reg        reading;
    reg [15:0] read_shift;

    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            mdc_pin        <= 1'b0;
            mdio_out       <= 1'b1;
            mdio_released  <= 1'b1;
            mdio_busy      <= 1'b0;
            mdio_read_data <= 16'd0;
            divider        <= 6'd0;
            bit_count      <= 6'd0;
            frame          <= 64'd0;
            reading        <= 1'b0;
            read_shift     <= 16'd0;
        end else begin
            if (!mdio_busy) begin
                if (start_in) begin
                    mdio_busy     <= 1'b1;
                    reading       <= read_in;
                    divider       <= 6'd0;
                    bit_count     <= 6'd0;
                    frame         <= {32'hFFFFFFFF, 2'b01, read_in ? 2'b10 : 2'b01,
                                      phy_in, register_in, read_in ? 2'b11 : 2'b10,
                                      read_in ? 16'hFFFF : write_data_in};
                    mdio_out      <= 1'b1;
                    mdio_released <= 1'b0;
                end
            end else begin
                divider <= divider + 6'd1;

                if (divider == 6'd31) begin
                    mdc_pin <= 1'b1;
                    if (reading && bit_count >= 6'd48)
                        read_shift <= {read_shift[14:0], mdio_in};
                end

                if (divider == 6'd63) begin
                    mdc_pin   <= 1'b0;
                    bit_count <= bit_count + 6'd1;
                    frame     <= frame << 1;
                    mdio_out  <= frame[62];

                    // a read leaves both turnaround bits to the PHY
                    if (reading && bit_count == 6'd45)
                        mdio_released <= 1'b1;

                    if (bit_count == 6'd63) begin
                        mdio_busy     <= 1'b0;
                        mdio_out      <= 1'b1;
                        mdio_released <= 1'b1;
                        if (reading)
                            mdio_read_data <= read_shift;
                    end
                end
            end
        end

    // PHY RESET
    // The count and the pin are kept through the domain reset, so that a
    // reset of the engine never drops the link.
    reg [RESET_WIDTH-1:0] reset_count;

    initial begin
        reset_count  = RESET_LAST;
        reset_n_pin  = 1'b0;
        phy_in_reset = 1'b1;
    end

    always @(posedge sram_clk)
        if (reset_request_in) begin
            reset_count  <= RESET_LAST;
            reset_n_pin  <= 1'b0;
            phy_in_reset <= 1'b1;
        end else if (reset_count != {RESET_WIDTH{1'b0}}) begin
            reset_count <= reset_count - 1'b1;
        end else begin
            reset_n_pin  <= 1'b1;
            phy_in_reset <= 1'b0;
        end

endmodule
