// Pin-time counter for one side, with a lower bound of pin time for the core domain.
module pin_timebase (
    input  wire        pin_clk,
    input  wire        pin_rst,
    input  wire        pin_arm,
    input  wire        start,
    input  wire        pin_abort,
    output reg  [47:0] pin_time,
    output reg         running,

    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        core_arm,
    output reg  [47:0] pin_lower
);

    `include "gray.vh"

    // PIN TIME
    reg  [31:0] bound_gray;            // pin_time[47:16] in Gray code
    wire [31:0] pin_coarse_gray = bin_to_gray(pin_time[47:16]);

    always @(posedge pin_clk or posedge pin_rst)
        if (pin_rst) begin
            pin_time   <= 48'd0;
            running    <= 1'b0;
            bound_gray <= 32'd0;
        end else begin
            if (pin_arm) begin
                pin_time <= 48'd0;
                running  <= 1'b0;
            end else begin
                if (running)
                    pin_time <= pin_time + 48'd1;
                if (pin_abort)
                    running <= 1'b0;
                else if (start)
                    running <= 1'b1;
            end
            bound_gray <= pin_coarse_gray;
        end

    // LOWER BOUND, CORE SIDE
    // The synchronizer has no reset, so every value it shows was really
    // sampled. A value is taken only when two successive samples agree,
    // because a multi-bit jump on arm or reset can be caught half way.
    // After arm the bound stays 0 until the pin side reads 0 as well,
    // whichever domain armed first.
    wire [31:0] bound_sync;
    reg  [31:0] bound_bin;
    reg  [31:0] bound_last;
    reg         waiting;
    integer     bit_index;

    // Each binary bit is the parity of its own Gray suffix. The suffixes
    // are built from shared parts, within a 4-bit block, then within a
    // 16-bit half, then across the halves, which keeps three LUT levels. The
    // serial chain of gray_to_bin takes eleven between the synchronizer and
    // pin_lower.
    reg  [31:0] block_suffix;
    reg  [31:0] half_suffix;
    integer     part_index;

    always @(*)
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
            block_suffix[bit_index] = 1'b0;
            for (part_index = bit_index; part_index <= (bit_index | 3); part_index = part_index + 1)
                block_suffix[bit_index] = block_suffix[bit_index] ^ bound_sync[part_index];
        end

    always @(*)
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
            half_suffix[bit_index] = block_suffix[bit_index];
            for (part_index = (bit_index | 3) + 1; part_index <= (bit_index | 15); part_index = part_index + 4)
                half_suffix[bit_index] = half_suffix[bit_index] ^ block_suffix[part_index];
        end

    always @(*)
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
            bound_bin[bit_index] = half_suffix[bit_index] ^ (bit_index < 16 & half_suffix[16]);

    sync_bits #(.WIDTH(32)) bound_cross (
        .clk      (core_clk),
        .rst      (1'b0),
        .async_in (bound_gray),
        .sync_out (bound_sync)
    );

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            bound_last <= 32'd0;
            waiting    <= 1'b1;
            pin_lower  <= 48'd0;
        end else begin
            bound_last <= bound_sync;
            if (core_arm) begin
                waiting   <= 1'b1;
                pin_lower <= 48'd0;
            end else if (bound_sync == bound_last) begin
                if (waiting)
                    waiting <= bound_sync != 32'd0;
                else
                    pin_lower <= {bound_bin, 16'd0};
            end
        end

endmodule
