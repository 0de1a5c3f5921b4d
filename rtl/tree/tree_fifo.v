// Tree input FIFO with a show-ahead head and the guarantee of its write pointer.
module tree_fifo (
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        flush,

    input  wire        in_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [71:0] in_data,       // bits 71:58 are reserved and not stored
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [47:0] in_guarantee,
    output wire        in_full,

    output reg         out_valid,
    output reg  [57:0] out_head,      // time field is the guarantee while out_valid is low
    output reg         out_changed,
    input  wire        out_pop
);

    // STORAGE

    reg  [8:0]  write_ptr;
    reg  [8:0]  read_ptr;
    reg  [9:0]  level;                // entries in the RAM
    reg         fetched;              // read_data holds an entry not yet in the head
    reg         full;
    reg  [47:0] guarantee;
    wire [57:0] read_data;

    // The pointers step through all 512 addresses in a shift-register
    // sequence (x^9 + x^5 + 1 with the zero state inserted), which needs no
    // carry chain. Only the order matters, because both pointers follow it.
    function [8:0] step;
        input [8:0] pointer;
        begin
            step = {pointer[7:0], pointer[8] ^ pointer[4] ^ (pointer[7:0] == 8'd0)};
        end
    endfunction

    wire       write   = in_valid & !flush;
    wire       stored  = |level;
    wire       load    = fetched & (!out_valid | out_pop);
    wire       read    = stored & (!fetched | load);
    wire       drained = !stored & !fetched;
    wire       refresh = (!out_valid | out_pop) & drained;

    // The expander sees in_full one edge late and has one event in its write
    // stage, so two writes can still arrive after the flag rises.
    localparam [9:0] FULL_LEVEL = 10'd510;

    // Written bit by bit, so that Yosys maps a compare with a constant to
    // LUTs instead of a carry chain.
    function at_least;
        input [9:0] value;
        input [9:0] bound;
        integer bit_index;
        begin
            at_least = 1'b1;
            for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1)
                at_least = value[bit_index] & !bound[bit_index]
                           | (value[bit_index] == bound[bit_index]) & at_least;
        end
    endfunction

    // The three outcomes of the next level are compared ahead of the write
    // and read strobes, to keep the level update off the full path.
    wire       full_if_write = at_least(level, FULL_LEVEL - 10'd1);
    wire       full_if_hold  = at_least(level, FULL_LEVEL);
    wire       full_if_read  = at_least(level, FULL_LEVEL + 10'd1);
    wire [9:0] level_step    = write & !read ? 10'd1 : read & !write ? 10'h3ff : 10'd0;

    sdp_ram #(
        .WIDTH      (58),
        .ADDR_WIDTH (9)
    ) storage (
        .write_clk    (core_clk),
        .write_enable (write),
        .write_addr   (write_ptr),
        .write_data   (in_data[57:0]),
        .read_clk     (core_clk),
        .read_enable  (read),
        .read_addr    (read_ptr),
        .read_data    (read_data)
    );

    // POINTERS

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            write_ptr <= 9'd0;
            read_ptr  <= 9'd0;
            level     <= 10'd0;
            fetched   <= 1'b0;
            full      <= 1'b1;
        end else if (flush) begin
            // Flush drops the stored entries by moving the read pointer up.
            read_ptr <= write_ptr;
            level    <= 10'd0;
            fetched  <= 1'b0;
            full     <= 1'b1;
        end else begin
            if (write)
                write_ptr <= step(write_ptr);
            if (read)
                read_ptr <= step(read_ptr);

            if (read)
                fetched <= 1'b1;
            else if (load)
                fetched <= 1'b0;

            level <= level + level_step;
            if (write & !read)
                full <= full_if_write;
            else if (read & !write)
                full <= full_if_read;
            else
                full <= full_if_hold;
        end

    assign in_full = full | flush;

    // GUARANTEE

    // Sampled on every edge together with the write, so that it always pairs
    // with write_ptr. It is shown only once every entry below write_ptr has
    // left the head, never while an entry waits in the RAM or its read latch.
    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            guarantee <= 48'd0;
        else
            guarantee <= in_guarantee;

    // HEAD

    // Bit pairs are compared in one LUT each, because the mapper otherwise
    // spends about ten more LUTs on the 48-bit inequality.
    (* keep *)
    wire [23:0] pair_moved;

    genvar pair;
    generate
        for (pair = 0; pair < 24; pair = pair + 1) begin : compare
            assign pair_moved[pair] = |(guarantee[2*pair +: 2] ^ out_head[2*pair +: 2]);
        end
    endgenerate

    wire guarantee_moved = |pair_moved;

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
            out_changed <= load | out_pop | (refresh & guarantee_moved);

            if (load) begin
                out_valid <= 1'b1;
                out_head  <= read_data;
            end else begin
                if (out_pop)
                    out_valid <= 1'b0;
                if (refresh)
                    out_head[47:0] <= guarantee;
            end
        end

endmodule
