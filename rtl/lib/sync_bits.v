// Two-flop synchronizer for independent bits or a Gray-coded bus.
module sync_bits #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] INIT = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] async_in,
    output wire [WIDTH-1:0] sync_out
);

    (* async_reg = "true" *) reg [WIDTH-1:0] meta;
    (* async_reg = "true" *) reg [WIDTH-1:0] stable;

    always @(posedge clk or posedge rst)
        if (rst) begin
            meta   <= INIT;
            stable <= INIT;
        end else begin
            meta   <= async_in;
            stable <= meta;
        end

    assign sync_out = stable;

endmodule
