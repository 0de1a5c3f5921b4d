// Nibble-wide command link on the RGMII pins that stands in for the MAC during bring-up.
module bringup_link (
    // RECEIVE
    input  wire         rx_clk,
    input  wire         rx_rst,
    input  wire         rgmii_rx_ctl,
    input  wire [3:0]   rgmii_rxd,

    // COMMANDS
    input  wire         sram_clk,
    input  wire         sram_rst,
    output wire         cmd_valid,
    output reg          cmd_write,
    output reg  [1:0]   cmd_space,
    output reg  [20:0]  cmd_addr,
    output reg  [35:0]  cmd_wdata,
    input  wire         cmd_ready,
    input  wire         rsp_valid,
    input  wire [143:0] rsp_data,
    input  wire [1:0]   rsp_status,

    // TRANSMIT
    output wire         rgmii_txc,
    output wire         rgmii_tx_ctl,
    output wire [3:0]   rgmii_txd
);

    localparam COMMAND_NIBBLES  = 4'd15;
    localparam RESPONSE_NIBBLES = 6'd37;

    genvar bit_index;

    // RECEIVE SAMPLES
    wire       rx_ctl_q;
    wire [3:0] rxd_q;

    IFS1P3DX rx_ctl_reg (
        .D    (rgmii_rx_ctl),
        .SP   (1'b1),
        .SCLK (rx_clk),
        .CD   (1'b0),
        .Q    (rx_ctl_q)
    );

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : rxd_bit
            IFS1P3DX rxd_reg (
                .D    (rgmii_rxd[bit_index]),
                .SP   (1'b1),
                .SCLK (rx_clk),
                .CD   (1'b0),
                .Q    (rxd_q[bit_index])
            );
        end
    endgenerate

    // HANDSHAKE STATE SEEN ON RX_CLK
    reg  request;                            // toggles once per command handed over
    reg  acknowledge;
    wire acknowledge_rx;
    wire sram_down;

    sync_bits #(.WIDTH(2)) sram_sync_rx (
        .clk      (rx_clk),
        .rst      (rx_rst),
        .async_in ({sram_rst, acknowledge}),
        .sync_out ({sram_down, acknowledge_rx})
    );

    // A command is handed over only once sram_clk has been out of reset for
    // eight rx_clk cycles, because sram_clk realigns the toggle pair for six
    // of its own cycles after its reset ends and would lose an earlier one.
    reg [3:0] sram_up;

    always @(posedge rx_clk or posedge rx_rst)
        if (rx_rst)
            sram_up <= 4'd0;
        else if (sram_down)
            sram_up <= 4'd0;
        else if (!sram_up[3])
            sram_up <= sram_up + 4'd1;

    // BURST ASSEMBLY
    reg [59:0] shift;
    reg [3:0]  count;
    reg        in_burst;
    reg        discard;

    // Not reset, so that a reset of rx_clk never changes the bus while
    // sram_clk may be capturing it.
    reg [59:0] command;

    wire burst_end  = in_burst & ~rx_ctl_q;
    wire burst_good = ~discard & (count == COMMAND_NIBBLES);
    wire link_idle  = (request == acknowledge_rx) & sram_up[3];
    wire hand_over  = burst_end & burst_good & link_idle;

    // Discard starts set so that a burst already running when the reset
    // ends is dropped.
    always @(posedge rx_clk or posedge rx_rst)
        if (rx_rst) begin
            shift    <= 60'd0;
            count    <= 4'd0;
            in_burst <= 1'b0;
            discard  <= 1'b1;
            request  <= 1'b0;
        end else begin
            in_burst <= rx_ctl_q;

            if (rx_ctl_q) begin
                shift <= {shift[55:0], rxd_q};
                if (count == COMMAND_NIBBLES)
                    discard <= 1'b1;
                else
                    count <= count + 4'd1;
            end else begin
                count   <= 4'd0;
                discard <= 1'b0;
            end

            if (hand_over)
                request <= ~request;
        end

    always @(posedge rx_clk)
        if (hand_over)
            command <= shift;

    // HANDSHAKE STATE SEEN ON SRAM_CLK
    wire request_sync;
    wire rx_down;
    reg  request_seen;
    reg  [3:0] settle;
    reg  offered;
    reg  [5:0] nibbles_left;

    sync_bits #(.WIDTH(2), .INIT(2'b10)) rx_sync_sram (
        .clk      (sram_clk),
        .rst      (sram_rst),
        .async_in ({rx_rst, request}),
        .sync_out ({rx_down, request_sync})
    );

    // A reset on either side breaks the toggle pair. The request is looked at
    // one stage after rx_down, and the acknowledge follows it until a few
    // cycles after rx_down falls, so that the broken pair never reads as a
    // new command.
    wire blocked = rx_down | (|settle);
    wire sending = nibbles_left != 6'd0;

    assign cmd_valid = offered & ~blocked & ~sending;

    wire accept = cmd_valid & cmd_ready;

    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            request_seen <= 1'b0;
            acknowledge  <= 1'b0;
            settle       <= 4'b1111;
            offered      <= 1'b0;
            cmd_write    <= 1'b0;
            cmd_space    <= 2'd0;
            cmd_addr     <= 21'd0;
            cmd_wdata    <= 36'd0;
        end else begin
            request_seen <= request_sync;
            settle       <= {settle[2:0], rx_down};

            if (blocked) begin
                acknowledge <= request_seen;
                offered     <= 1'b0;
            end else if (accept) begin
                acknowledge <= ~acknowledge;
                offered     <= 1'b0;
            end else if (!offered && request_seen != acknowledge) begin
                {cmd_write, cmd_space, cmd_addr, cmd_wdata} <= command;
                offered <= 1'b1;
            end
        end

    // RESPONSE SHIFT
    // A command is offered only while the transmitter is idle, so a response
    // never arrives during another one.
    reg [147:0] response;

    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            response     <= 148'd0;
            nibbles_left <= 6'd0;
        end else if (rsp_valid) begin
            response     <= {2'b00, rsp_status, rsp_data};
            nibbles_left <= RESPONSE_NIBBLES;
        end else if (sending) begin
            response     <= {response[143:0], 4'd0};
            nibbles_left <= nibbles_left - 6'd1;
        end

    // TRANSMIT PINS
    OFS1P3DX tx_ctl_reg (
        .D    (sending),
        .SP   (1'b1),
        .SCLK (sram_clk),
        .CD   (sram_rst),
        .Q    (rgmii_tx_ctl)
    );

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : txd_bit
            OFS1P3DX txd_reg (
                .D    (response[144 + bit_index]),
                .SP   (1'b1),
                .SCLK (sram_clk),
                .CD   (sram_rst),
                .Q    (rgmii_txd[bit_index])
            );
        end
    endgenerate

    // The forwarded clock is inverted, so its rising edge falls in the middle
    // of each nibble and the PHY gets half a period of setup and of hold.
    wire txc_q;

    ODDRX1F txc_ddr (
        .SCLK (sram_clk),
        .RST  (1'b0),
        .D0   (1'b0),
        .D1   (1'b1),
        .Q    (txc_q)
    );

    OB txc_pad (
        .I (txc_q),
        .O (rgmii_txc)
    );

endmodule
