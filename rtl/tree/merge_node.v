// Two-input merge node of the tree, with the left side winning ties.
module merge_node #(
    parameter integer LEFT_FIRST    = 0,    // lowest expander index on each side
    parameter integer RIGHT_FIRST   = 0,
    parameter integer LEFT_VARYING  = 15,   // index bits that differ between those inputs
    parameter integer RIGHT_VARYING = 15
) (
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        flush,

    input  wire        left_valid,
    input  wire [57:0] left_head,     // time field is the guarantee while left_valid is low
    input  wire        left_changed,
    output wire        left_pop,

    input  wire        right_valid,
    input  wire [57:0] right_head,
    input  wire        right_changed,
    output wire        right_pop,

    output reg         out_valid,
    output reg  [57:0] out_head,      // time field is the guarantee while out_valid is low
    output reg         out_changed,
    input  wire        out_pop,

    output wire        active
);

    // INPUT BUFFERS

    wire [1:0]   in_valid   = {right_valid, left_valid};
    wire [1:0]   in_changed = {right_changed, left_changed};
    wire [115:0] in_head    = {right_head, left_head};

    // Index bits that cannot vary on a side are never read, so their head
    // and next flops are removed in synthesis.
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [115:0] head;                // time field is the effective time of the side
    reg  [115:0] next;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [1:0]   head_valid;
    reg  [1:0]   next_valid;
    reg  [1:0]   head_changed;
    reg          pick_left;
    reg          pick_right;

    wire [1:0] pop  = {pick_right, pick_left};
    wire [1:0] take = in_valid & ~next_valid;

    assign left_pop  = take[0];
    assign right_pop = take[1];

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : buffer
            wire [57:0] entry   = in_head[58*side +: 58];
            wire [57:0] second  = next[58*side +: 58];
            wire        shift   = pop[side] & next_valid[side];
            wire        reload  = pop[side] | !head_valid[side];
            wire        to_next = take[side] & head_valid[side] & !pop[side];

            // An empty head reloads the child's guarantee on every edge.
            always @(posedge core_clk or posedge core_rst)
                if (core_rst) begin
                    head[58*side +: 58] <= 58'd0;
                    next[58*side +: 58] <= 58'd0;
                    head_valid[side]    <= 1'b0;
                    next_valid[side]    <= 1'b0;
                    head_changed[side]  <= 1'b0;
                end else if (flush) begin
                    head[58*side +: 48] <= 48'd0;
                    head_valid[side]    <= 1'b0;
                    next_valid[side]    <= 1'b0;
                    head_changed[side]  <= 1'b0;
                end else begin
                    if (reload)
                        head[58*side +: 58] <= shift ? second : entry;
                    if (to_next)
                        next[58*side +: 58] <= entry;

                    head_valid[side]   <= pop[side] ? next_valid[side] | take[side]
                                                    : head_valid[side] | take[side];
                    next_valid[side]   <= next_valid[side] ? !pop[side] : to_next;
                    head_changed[side] <= pop[side] | take[side] & !head_valid[side]
                                          | !head_valid[side] & in_changed[side];
                end
        end
    endgenerate

    // DECISION

    wire [47:0] left_time  = head[47:0];
    wire [47:0] right_time = head[105:58];

    // Written as a plain less-than, because Yosys builds <= from a carry chain
    // and a separate 48-bit equality.
    wire left_first = !(right_time < left_time);
    wire pending    = pick_left | pick_right;
    wire out_free   = !out_valid | out_pop;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            pick_left  <= 1'b0;
            pick_right <= 1'b0;
        end else if (flush) begin
            pick_left  <= 1'b0;
            pick_right <= 1'b0;
        end else begin
            pick_left  <= !pending & out_free & left_first & head_valid[0];
            pick_right <= !pending & out_free & !left_first & head_valid[1];
        end

    // OUTPUT REGISTER

    // While empty the register carries min(left, right) as the node guarantee.
    // The pending pick selects in the apply cycle, because left_first may have
    // moved since the decision when a child guarantee dropped.
    wire time_left = pending ? pick_left : left_first;

    // The expander index of an event is fixed by the input it came from, so
    // only the bits that differ below a side travel through its buffer.
    localparam [3:0] LEFT_BASE  = LEFT_FIRST[3:0];
    localparam [3:0] RIGHT_BASE = RIGHT_FIRST[3:0];
    localparam [3:0] LEFT_MASK  = LEFT_VARYING[3:0];
    localparam [3:0] RIGHT_MASK = RIGHT_VARYING[3:0];

    wire [3:0] left_index  = LEFT_BASE | head[51:48] & LEFT_MASK;
    wire [3:0] right_index = RIGHT_BASE | head[109:106] & RIGHT_MASK;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            out_valid   <= 1'b0;
            out_head    <= 58'd0;
            out_changed <= 1'b0;
        end else if (flush) begin
            out_valid      <= 1'b0;
            out_head[47:0] <= 48'd0;
            out_changed    <= 1'b0;
        end else begin
            out_changed <= pending | out_valid & out_pop
                           | !out_valid & (head_changed[0] | head_changed[1]);

            if (pending | out_free)
                out_head[47:0] <= time_left ? left_time : right_time;
            if (pending)
                out_head[57:48] <= pick_left ? {head[57:52], left_index} : {head[115:110], right_index};

            if (pending)
                out_valid <= 1'b1;
            else if (out_pop)
                out_valid <= 1'b0;
        end

    assign active = out_changed | head_changed[0] | head_changed[1];

endmodule
