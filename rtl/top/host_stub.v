// Command source for host_port, from testbench registers or the bring-up link.
module host_stub (
    input  wire         sram_clk,
    input  wire         sram_rst,

    // BRING-UP LINK
    input  wire         link_valid,
    input  wire         link_write,
    input  wire [1:0]   link_space,
    input  wire [20:0]  link_addr,
    input  wire [35:0]  link_wdata,
    output wire         link_ready,
    output wire         link_rsp_valid,

    // HOST PORT
    output wire         port_valid,
    output wire         port_write,
    output wire [1:0]   port_space,
    output wire [20:0]  port_addr,
    output wire [35:0]  port_wdata,
    input  wire         port_ready,
    input  wire         port_rsp_valid,
    input  wire [143:0] port_rsp_data,
    input  wire [1:0]   port_rsp_status
);

    // TESTBENCH SOURCE
    // Only a testbench writes these, by hierarchical reference, so synthesis
    // sees them as constant zero and keeps just the link.
    reg         cmd_valid = 1'b0;
    reg         cmd_write = 1'b0;
    reg  [1:0]  cmd_space = 2'd0;
    reg  [20:0] cmd_addr  = 21'd0;
    reg  [35:0] cmd_wdata = 36'd0;

    /* verilator lint_off UNUSEDSIGNAL */
    wire         cmd_ready;
    wire         rsp_valid;
    wire [143:0] rsp_data;
    wire [1:0]   rsp_status;
    /* verilator lint_on UNUSEDSIGNAL */

    // SOURCE SELECT
    assign port_valid = cmd_valid | link_valid;
    assign port_write = cmd_valid ? cmd_write : link_write;
    assign port_space = cmd_valid ? cmd_space : link_space;
    assign port_addr  = cmd_valid ? cmd_addr  : link_addr;
    assign port_wdata = cmd_valid ? cmd_wdata : link_wdata;

    assign cmd_ready  = port_ready & cmd_valid;
    assign link_ready = port_ready & ~cmd_valid;

    // RESPONSE ROUTING
    reg link_owns;                           // the command in progress came from the link

    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst)
            link_owns <= 1'b0;
        else if (port_valid && port_ready)
            link_owns <= ~cmd_valid;

    assign rsp_valid      = port_rsp_valid & ~link_owns;
    assign rsp_data       = port_rsp_data;
    assign rsp_status     = port_rsp_status;
    assign link_rsp_valid = port_rsp_valid & link_owns;

endmodule
