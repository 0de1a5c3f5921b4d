// Host command port on sram_clk for registers, pattern memory and the fail buffer.
module host_port (
    input  wire         sram_clk,
    input  wire         sram_rst,

    // COMMANDS
    input  wire         cmd_valid,
    input  wire         cmd_write,
    input  wire [1:0]   cmd_space,           // 0 register, 1 SRAM, 2 fail buffer
    input  wire [20:0]  cmd_addr,
    input  wire [35:0]  cmd_wdata,
    output wire         cmd_ready,
    output reg          rsp_valid,
    output reg  [143:0] rsp_data,
    output reg  [1:0]   rsp_status,

    // REGISTER HANDSHAKE
    input  wire         ctl_rst,
    output reg          reg_req,
    output reg          reg_write,
    output reg  [11:0]  reg_addr,
    output reg  [31:0]  reg_wdata,
    input  wire         reg_ack,
    input  wire [31:0]  reg_rdata,
    input  wire [1:0]   reg_status,

    input  wire [31:0]  prefetch_parity,
    input  wire [9:0]   fail_held,
    input  wire         fail_overflow,
    input  wire [31:0]  fail_dropped,
    output reg  [31:0]  prefetch_parity_hold,
    output reg  [9:0]   fail_held_hold,
    output reg          fail_overflow_hold,
    output reg  [31:0]  fail_dropped_hold,

    // PATTERN MEMORY
    output reg          mem_valid,
    output reg          mem_write,
    output reg  [20:0]  mem_addr,
    output reg  [35:0]  mem_wdata,
    input  wire         mem_ready,
    input  wire         mem_rvalid,
    input  wire [35:0]  mem_rdata,

    // FAIL BUFFER
    output reg          fail_request,
    input  wire         fail_valid,
    input  wire [143:0] fail_record
);

    localparam STATUS_OK    = 2'd0;
    localparam STATUS_EMPTY = 2'd2;
    localparam STATUS_BAD   = 2'd3;

    localparam IDLE      = 3'd0;
    localparam REG_WAIT  = 3'd1;
    localparam MEM_ISSUE = 3'd2;
    localparam MEM_READ  = 3'd3;
    localparam FAIL_READ = 3'd4;

    reg  [2:0] state;
    wire       ack_sync;
    wire       ctl_down;

    sync_bits #(.WIDTH(2), .INIT(2'b10)) ctl_sync_sram (
        .clk      (sram_clk),
        .rst      (sram_rst),
        .async_in ({ctl_rst, reg_ack}),
        .sync_out ({ctl_down, ack_sync})
    );

    // A register command waits until ctl_clk is out of reset and the last
    // handshake has fully closed
    wire register_free = ~ctl_down & ~ack_sync & ~reg_req;

    assign cmd_ready = ~sram_rst && state == IDLE && (cmd_space != 2'd0 || register_free);

    wire accept = cmd_valid & cmd_ready;

    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            state                <= IDLE;
            rsp_valid            <= 1'b0;
            rsp_data             <= 144'd0;
            rsp_status           <= STATUS_OK;
            reg_req              <= 1'b0;
            reg_write            <= 1'b0;
            reg_addr             <= 12'd0;
            reg_wdata            <= 32'd0;
            prefetch_parity_hold <= 32'd0;
            fail_held_hold       <= 10'd0;
            fail_overflow_hold   <= 1'b0;
            fail_dropped_hold    <= 32'd0;
            mem_valid            <= 1'b0;
            mem_write            <= 1'b0;
            mem_addr             <= 21'd0;
            mem_wdata            <= 36'd0;
            fail_request         <= 1'b0;
        end else begin
            rsp_valid    <= 1'b0;
            fail_request <= 1'b0;

            case (state)
                IDLE:
                    if (accept)
                        case (cmd_space)
                            2'd0:
                                if (cmd_addr[20:12] != 9'd0) begin
                                    rsp_data   <= 144'd0;
                                    rsp_status <= STATUS_BAD;
                                    rsp_valid  <= 1'b1;
                                end else begin
                                    reg_req              <= 1'b1;
                                    reg_write            <= cmd_write;
                                    reg_addr             <= cmd_addr[11:0];
                                    reg_wdata            <= cmd_wdata[31:0];
                                    prefetch_parity_hold <= prefetch_parity;
                                    fail_held_hold       <= fail_held;
                                    fail_overflow_hold   <= fail_overflow;
                                    fail_dropped_hold    <= fail_dropped;
                                    state                <= REG_WAIT;
                                end
                            2'd1: begin
                                mem_valid <= 1'b1;
                                mem_write <= cmd_write;
                                mem_addr  <= cmd_addr;
                                mem_wdata <= cmd_wdata;
                                state     <= MEM_ISSUE;
                            end
                            2'd2:
                                if (cmd_write) begin
                                    rsp_data   <= 144'd0;
                                    rsp_status <= STATUS_BAD;
                                    rsp_valid  <= 1'b1;
                                end else begin
                                    fail_request <= 1'b1;
                                    state        <= FAIL_READ;
                                end
                            default: begin
                                rsp_data   <= 144'd0;
                                rsp_status <= STATUS_BAD;
                                rsp_valid  <= 1'b1;
                            end
                        endcase
                REG_WAIT:
                    if (ack_sync) begin
                        rsp_data   <= {112'd0, reg_rdata};
                        rsp_status <= reg_status;
                        rsp_valid  <= 1'b1;
                        reg_req    <= 1'b0;
                        state      <= IDLE;
                    end
                MEM_ISSUE:
                    if (mem_ready) begin
                        mem_valid <= 1'b0;
                        if (mem_write) begin
                            rsp_data   <= 144'd0;
                            rsp_status <= STATUS_OK;
                            rsp_valid  <= 1'b1;
                            state      <= IDLE;
                        end else
                            state <= MEM_READ;
                    end
                MEM_READ:
                    if (mem_rvalid) begin
                        rsp_data   <= {108'd0, mem_rdata};
                        rsp_status <= STATUS_OK;
                        rsp_valid  <= 1'b1;
                        state      <= IDLE;
                    end
                default:
                    // The buffer answers a request on the next cycle or not at all
                    if (!fail_request) begin
                        rsp_data   <= fail_valid ? fail_record : 144'd0;
                        rsp_status <= fail_valid ? STATUS_OK : STATUS_EMPTY;
                        rsp_valid  <= 1'b1;
                        state      <= IDLE;
                    end
            endcase
        end

endmodule
