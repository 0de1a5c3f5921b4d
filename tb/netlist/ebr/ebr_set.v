// The three block RAM shapes of pms_top, for the block RAM model check.
module ebr_set (
    input  wire        write_clk,
    input  wire        read_clk,
    input  wire        write_enable,
    input  wire        read_enable,
    input  wire        output_enable,
    input  wire [11:0] write_addr,
    input  wire [11:0] read_addr,
    input  wire [57:0] write_data,
    output wire [57:0] fifo_data,
    output wire [7:0]  buffer_data,
    output wire [35:0] outreg_data
);

    // TREE INPUT FIFO
    sdp_ram #(
        .WIDTH      (58),
        .ADDR_WIDTH (9)
    ) fifo (
        .write_clk    (write_clk),
        .write_enable (write_enable),
        .write_addr   (write_addr[8:0]),
        .write_data   (write_data),
        .read_clk     (read_clk),
        .read_enable  (read_enable),
        .read_addr    (read_addr[8:0]),
        .read_data    (fifo_data)
    );

    // MAC BUFFER
    sdp_ram #(
        .WIDTH      (8),
        .ADDR_WIDTH (12)
    ) buffer (
        .write_clk    (write_clk),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data[7:0]),
        .read_clk     (read_clk),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .read_data    (buffer_data)
    );

    // OUTPUT REGISTER BLOCK
    sdp_ram_outreg outreg (
        .write_clk     (write_clk),
        .write_enable  (write_enable),
        .write_addr    (write_addr[8:0]),
        .write_data    (write_data[35:0]),
        .read_clk      (read_clk),
        .read_enable   (read_enable),
        .output_enable (output_enable),
        .read_addr     (read_addr[8:0]),
        .read_data     (outreg_data)
    );

endmodule
