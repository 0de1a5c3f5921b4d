// Two-flop synchronizer for one bit whose second stage is repeated, one
// register for each far consumer, so that every copy can sit beside the logic
// it feeds. All copies sample the one first stage on the same edge, so they
// hold the same value on every cycle and the latency is that of sync_bits.
// The keep attribute on each copy's process stops synthesis from merging the
// copies back into one register.
module sync_fanout #(
    parameter COPIES = 2
) (
    input  wire              clk,
    input  wire              rst,
    input  wire              async_in,
    output wire [COPIES-1:0] sync_out
);

    (* async_reg = "true" *) reg meta;

    always @(posedge clk or posedge rst)
        if (rst)
            meta <= 1'b0;
        else
            meta <= async_in;

    genvar c;
    generate
        for (c = 0; c < COPIES; c = c + 1) begin : copy
            (* async_reg = "true" *) reg stable;

            (* keep *)
            always @(posedge clk or posedge rst)
                if (rst)
                    stable <= 1'b0;
                else
                    stable <= meta;

            assign sync_out[c] = stable;
        end
    endgenerate

endmodule
