// One-hot select as an AND-OR over kept pair terms. Each pair of entries
// takes one LUT per bit, and the pair terms are ORed, so synthesis does not
// merge the select into a deeper multiplexer. hit is one-hot or zero; zero
// gives zero.
module pair_select #(
    parameter WIDTH   = 21,
    parameter ENTRIES = 12            // even
) (
    input  wire [ENTRIES*WIDTH-1:0] data,
    input  wire [ENTRIES-1:0]       hit,
    output reg  [WIDTH-1:0]         out
);

    localparam PAIRS = ENTRIES / 2;

    (* keep *)
    wire [PAIRS*WIDTH-1:0] pair;

    genvar p;
    generate
        for (p = 0; p < PAIRS; p = p + 1) begin : term
            assign pair[WIDTH*p +: WIDTH] =
                (data[WIDTH*(2*p)   +: WIDTH] & {WIDTH{hit[2*p]}}) |
                (data[WIDTH*(2*p+1) +: WIDTH] & {WIDTH{hit[2*p+1]}});
        end
    endgenerate

    integer index;

    always @(*) begin
        out = {WIDTH{1'b0}};
        for (index = 0; index < PAIRS; index = index + 1)
            out = out | pair[WIDTH*index +: WIDTH];
    end

endmodule
