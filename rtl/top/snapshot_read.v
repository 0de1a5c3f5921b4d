// Copies one counter or a status word from another clock domain by a four-phase handshake.
module snapshot_read #(
    parameter WIDTH = 16                     // counter width, at most 32
) (
    input  wire                ctl_clk,
    input  wire                ctl_rst,
    input  wire                request,
    input  wire [32:0]         select,       // one-hot, 0 to 31 a counter, 32 the status word
    output reg                 done,
    output reg  [31:0]         value,

    input  wire                source_clk,
    input  wire                source_rst,
    input  wire [32*WIDTH-1:0] source_counters,
    input  wire [31:0]         source_status
);

    localparam IDLE         = 2'd0;
    localparam WAIT_ACK     = 2'd1;
    localparam WAIT_RELEASE = 2'd2;

    reg  [32:0] select_q;                    // one-hot, held while req is up
    reg         req;
    reg         ack;
    reg  [31:0] hold;
    wire        req_sync;
    wire        ack_sync;
    wire        source_down;

    // The selection is kept one-hot, so each multiplexer is an AND-OR tree
    // with two counters to a LUT instead of a tree of 2:1 stages.
    function [31:0] pick;
        input [32:0]          one_hot;
        input [32*WIDTH-1:0]  counters;
        input [31:0]          status;
        integer               entry;
        begin
            pick = status & {32{one_hot[32]}};
            for (entry = 0; entry < 32; entry = entry + 1)
                pick[WIDTH-1:0] = pick[WIDTH-1:0] | (counters[WIDTH*entry +: WIDTH] & {WIDTH{one_hot[entry]}});
        end
    endfunction

    // SOURCE SIDE
    // One counter multiplexer, driven by select_q, serves the handshake and
    // the direct read. select_q settles at least a ctl_clk cycle before req
    // rises and is held while req is up, and hold takes the multiplexer
    // output two source_clk edges after req_sync's first stage, so select_q
    // to hold is a handshake crossing with one source_clk period as bound.
    wire [31:0] selected = pick(select_q, source_counters, source_status);

    sync_bits req_sync_source (
        .clk      (source_clk),
        .rst      (source_rst),
        .async_in (req),
        .sync_out (req_sync)
    );

    always @(posedge source_clk or posedge source_rst)
        if (source_rst) begin
            ack           <= 1'b0;
            hold          <= 32'd0;
        end else begin
            if (req_sync && !ack)
                hold <= selected;
            ack <= req_sync;
        end

    // CTL SIDE
    sync_bits #(.WIDTH(2), .INIT(2'b10)) ack_sync_ctl (
        .clk      (ctl_clk),
        .rst      (ctl_rst),
        .async_in ({source_rst, ack}),
        .sync_out ({source_down, ack_sync})
    );

    reg [1:0] state;
    reg       pending;

    always @(posedge ctl_clk or posedge ctl_rst)
        if (ctl_rst) begin
            state    <= IDLE;
            pending  <= 1'b0;
            select_q <= 33'd1;
            req      <= 1'b0;
            done     <= 1'b0;
            value    <= 32'd0;
        end else begin
            done <= 1'b0;

            if (request) begin
                pending  <= 1'b1;
                select_q <= select;
            end

            case (state)
                IDLE:
                    if (pending && !ack_sync) begin
                        req     <= 1'b1;
                        pending <= 1'b0;
                        state   <= WAIT_ACK;
                    end
                WAIT_ACK:
                    if (ack_sync) begin
                        value <= hold;
                        done  <= 1'b1;
                        req   <= 1'b0;
                        state <= WAIT_RELEASE;
                    end else if (source_down) begin
                        // A domain in reset or without its clock holds its
                        // counters still, so they are sampled directly
                        value <= selected;
                        done  <= 1'b1;
                        req   <= 1'b0;
                        state <= WAIT_RELEASE;
                    end
                default:
                    if (!ack_sync)
                        state <= IDLE;
            endcase
        end

endmodule
