// Command source that a testbench drives by hierarchical reference until the host engine is built.
module host_stub (
    output reg         cmd_valid = 1'b0,
    output reg         cmd_write = 1'b0,
    output reg  [1:0]  cmd_space = 2'd0,
    output reg  [20:0] cmd_addr  = 21'd0,
    output reg  [35:0] cmd_wdata = 36'd0,

    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         cmd_ready,
    input  wire         rsp_valid,
    input  wire [143:0] rsp_data,
    input  wire [1:0]   rsp_status
    /* verilator lint_on UNUSEDSIGNAL */
);

endmodule
