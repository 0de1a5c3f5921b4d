// Behavioural prefetch ring with random fill stalls, display bubbles and redirect busy periods.
module ring_model (
    input  wire        core_clk,
    input  wire        core_rst,

    output wire        ring_valid,
    output wire [35:0] ring_word,
    input  wire        ring_pop,
    input  wire        ring_mark,
    input  wire        ring_rewind,
    input  wire        ring_unmark,
    input  wire        ring_redirect,
    input  wire [20:0] ring_redirect_addr,
    output reg         ring_busy
);

    localparam FAST = 0, STALL = 1, HEAVY = 2;

    reg [35:0] memory [0:65535];
    reg [35:0] store  [0:511];

    integer mode;

    integer fill;                        // words written since the last redirect
    integer fetch;
    integer free_ptr;
    integer mark_ptr;
    reg     marked;
    reg     active;                      // a redirect was taken since reset
    reg [20:0] fill_addr;
    integer busy_left;
    integer pause_left;
    integer bubble_left;
    integer burst;
    integer count;

    assign ring_valid = active & !ring_busy & (fetch < fill) & (bubble_left == 0);
    assign ring_word  = store[fetch % 512];

    task clear_memory;
        integer address;
        for (address = 0; address < 65536; address = address + 1)
            memory[address] = 36'd0;
    endtask


    function integer chance;
        input integer percent;
        chance = ($unsigned($random) % 100) < percent;
    endfunction

    function integer between;
        input integer low;
        input integer high;
        between = low + $unsigned($random) % (high - low + 1);
    endfunction

    initial
        mode = STALL;

    // POINTERS AND FILL

    // Next state is worked out in blocking temporaries and stored with nonblocking assignments,
    // so the expander samples this edge's outputs before they change.
    integer next_fill, next_fetch, next_free, next_mark, next_busy_left, next_pause, next_bubble;
    reg     next_marked;
    reg [20:0] next_fill_addr;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            ring_busy   <= 1'b0;
            active      <= 1'b0;
            marked      <= 1'b0;
            fill        <= 0;
            fetch       <= 0;
            free_ptr    <= 0;
            mark_ptr    <= 0;
            fill_addr   <= 21'd0;
            busy_left   <= 0;
            pause_left  <= 0;
            bubble_left <= 0;
        end else if (ring_redirect) begin
            active    <= 1'b1;
            ring_busy <= 1'b1;
            busy_left <= mode == FAST ? 3 : mode == STALL ? between(4, 40) : between(20, 150);
            fill      <= 0;
            fetch     <= 0;
            free_ptr  <= 0;
            marked    <= 1'b0;
            fill_addr <= ring_redirect_addr;
        end else if (ring_busy) begin
            if (busy_left == 0)
                ring_busy <= 1'b0;
            else
                busy_left <= busy_left - 1;
        end else begin
            next_fill      = fill;
            next_fetch     = fetch;
            next_free      = free_ptr;
            next_mark      = mark_ptr;
            next_marked    = marked;
            next_fill_addr = fill_addr;
            next_pause     = pause_left;
            next_bubble    = bubble_left;

            if (ring_pop) begin
                next_fetch = next_fetch + 1;
                if (!next_marked)
                    next_free = next_fetch;
            end
            if (ring_mark) begin
                next_marked = 1'b1;
                next_mark   = next_fetch;
            end
            if (ring_rewind) begin
                next_fetch  = next_mark;
                next_bubble = between(1, 3);
            end
            if (ring_unmark) begin
                next_marked = 1'b0;
                next_free   = next_fetch;
            end
            // Random display bubbles stand in for the read latency of the real ring.
            if (next_bubble > 0 && !ring_rewind)
                next_bubble = next_bubble - 1;
            else if (mode == STALL && chance(10))
                next_bubble = 1;
            else if (mode == HEAVY && chance(25))
                next_bubble = between(1, 3);

            if (next_pause > 0)
                next_pause = next_pause - 1;
            else if (mode == STALL && chance(2))
                next_pause = between(1, 40);
            else if (mode == HEAVY && chance(1))
                next_pause = between(100, 400);

            if (active && next_pause == 0) begin
                burst = mode == FAST ? 2 : between(0, 2);
                for (count = 0; count < burst; count = count + 1)
                    if (next_fill - next_free < 512) begin
                        store[next_fill % 512] <= memory[next_fill_addr[15:0]];
                        next_fill      = next_fill + 1;
                        next_fill_addr = next_fill_addr + 21'd1;
                    end
            end

            fill        <= next_fill;
            fetch       <= next_fetch;
            free_ptr    <= next_free;
            mark_ptr    <= next_mark;
            marked      <= next_marked;
            fill_addr   <= next_fill_addr;
            pause_left  <= next_pause;
            bubble_left <= next_bubble;
        end

endmodule
