// Simple dual-port RAM with a registered read port, inferred as EBR.
module sdp_ram #(
    parameter WIDTH      = 36,
    parameter ADDR_WIDTH = 9
) (
    input  wire                  write_clk,
    input  wire                  write_enable,
    input  wire [ADDR_WIDTH-1:0] write_addr,
    input  wire [WIDTH-1:0]      write_data,

    input  wire                  read_clk,
    input  wire                  read_enable,
    input  wire [ADDR_WIDTH-1:0] read_addr,
    output reg  [WIDTH-1:0]      read_data
);

    // Readers never fetch the word written in the same cycle, so no
    // read-during-write bypass is built.
    (* no_rw_check *)
    reg [WIDTH-1:0] mem [0:(1<<ADDR_WIDTH)-1];

    always @(posedge write_clk)
        if (write_enable)
            mem[write_addr] <= write_data;

    always @(posedge read_clk)
        if (read_enable)
            read_data <= mem[read_addr];

endmodule
