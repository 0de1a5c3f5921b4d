// Emptiest-first choice among the twelve rings, one registered tree level per cycle.
module ring_arbiter (
    input  wire        clk,
    input  wire        rst,
    input  wire [11:0] request,              // ring can take a burst
    input  wire [83:0] ahead,                // 12 x 7, eights of words ahead of each reader
    input  wire [3:0]  last_grant,
    output wire        winner_valid,
    output wire [3:0]  winner
);

    // A candidate is {valid, index, level}, 13 bits. The level is the ring's
    // words ahead in eights, then a bit that is set for the rings up to the
    // last one granted, so equal rings are taken in turn. On a full tie the
    // left input wins, which always carries the lower indices.
    function left_wins;
        input       left_valid;
        input [7:0] left_level;
        input       right_valid;
        input [7:0] right_level;
        left_wins = left_valid &&
                    (!right_valid || right_level >= left_level);
    endfunction

    function [12:0] pick;
        input [12:0] left;
        input [12:0] right;
        pick = left_wins(left[12], left[7:0], right[12], right[7:0]) ? left : right;
    endfunction

    wire [11:0]  behind = ~(12'hffe << last_grant);
    wire [155:0] leaves;
    reg  [77:0]  level_a;
    reg  [38:0]  level_b;
    reg  [25:0]  level_c;
    reg  [4:0]   level_d;                    // valid and index

    genvar ring_index;

    generate
        for (ring_index = 0; ring_index < 12; ring_index = ring_index + 1) begin : leaf
            assign leaves[13*ring_index +: 13] = {request[ring_index], ring_index[3:0], ahead[7*ring_index +: 7],
                                                  behind[ring_index]};
        end
    endgenerate

    integer node;

    always @(posedge clk or posedge rst)
        if (rst) begin
            level_a <= 78'd0;
            level_b <= 39'd0;
            level_c <= 26'd0;
            level_d <= 5'd0;
        end else begin
            for (node = 0; node < 6; node = node + 1)
                level_a[13*node +: 13] <= pick(leaves[26*node +: 13], leaves[26*node + 13 +: 13]);
            for (node = 0; node < 3; node = node + 1)
                level_b[13*node +: 13] <= pick(level_a[26*node +: 13], level_a[26*node + 13 +: 13]);
            level_c[12:0]  <= pick(level_b[12:0], level_b[25:13]);
            level_c[25:13] <= level_b[38:26];
            level_d <= left_wins(level_c[12], level_c[7:0], level_c[25], level_c[20:13]) ?
                       level_c[12:8] : level_c[25:21];
        end

    assign winner_valid = level_d[4];
    assign winner       = level_d[3:0];

endmodule
