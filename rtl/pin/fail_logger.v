// Fail record buffer, filled per failing tick on pin_clk and drained on sram_clk.
module fail_logger #(
    parameter [47:0] RESULT_LAG = 48'd6
) (
    input  wire         pin_clk,
    input  wire         pin_rst,
    input  wire         pin_arm,
    input  wire         pin_abort,
    input  wire [47:0]  pin_time,
    input  wire [31:0]  strobe_fail,
    input  wire [31:0]  strobe_high,
    input  wire [31:0]  strobe_low,
    output wire [110:0] tick_levels,    // levels low and high and time of the tick in the capture stage
    input  wire         match_waiting,  // a match-timeout record is queued
    input  wire [13:0]  match_fields,   // missed pins, group, expander
    input  wire [110:0] match_stored,   // levels and time of its tick
    input  wire         match_lost,     // a match-timeout record was lost
    output wire         match_take,     // the record goes into this tick's slot
    output wire [511:0] fail_count,
    output reg          published,     // every record so far is visible on the read side

    input  wire         sram_clk,
    input  wire         sram_rst,
    input  wire         read_request,
    input  wire         read_rewind,
    input  wire         read_confirm,
    output reg          record_valid,  // three cycles after the request
    output wire [143:0] record,
    output reg  [31:0]  records_freed,
    output reg  [9:0]   records_held,
    output reg          overflow,
    output reg  [31:0]  dropped,
    output reg          counts_final
);

    `include "gray.vh"

    // Everything below except the capture stage and record_valid is kept
    // through both resets and cleared only on arm.
    reg  [9:0]  write_ptr;
    reg  [9:0]  write_gray;
    reg  [9:0]  write_gray_next;   // Gray code of write_ptr + 1
    reg         room;              // the buffer takes a record at the next edge
    reg         write_overflow;
    reg  [31:0] write_dropped;
    reg         frozen;
    reg         arming;            // pin side armed, read side not yet cleared
    reg         clear_sent;
    reg         unsent;            // a record stored or lost since the last snapshot
    reg         clean;             // the acknowledged snapshot holds every record

    reg         request;
    reg  [9:0]  snap_write;
    reg         snap_overflow;
    reg  [31:0] snap_dropped;
    reg         snap_final;
    reg         snap_clear;

    reg         request_near;
    reg         request_seen;
    reg         acknowledge;
    reg         request_in;        // read port input registers
    reg         rewind_in;
    reg         confirm_in;
    reg  [31:0] freed_count;       // records_freed before its output register
    reg  [9:0]  held_count;
    reg         overflow_seen;
    reg  [31:0] dropped_seen;
    reg         final_seen;
    reg  [9:0]  read_ptr;          // peek pointer
    reg  [9:0]  read_after;        // read_ptr + 1
    reg  [9:0]  confirm_ptr;       // free pointer as the host confirmed it
    reg  [9:0]  free_ptr;          // walks up to confirm_ptr, crosses to pin_clk
    reg  [9:0]  free_after;        // free_ptr + 1
    reg  [9:0]  read_gray;         // Gray code of free_ptr
    reg  [9:0]  write_seen;
    reg         readable;          // write_seen differs from read_ptr

    initial begin
        write_ptr       = 10'd0;
        write_gray      = 10'd0;
        write_gray_next = 10'd1;
        room            = 1'b1;
        write_overflow  = 1'b0;
        write_dropped   = 32'd0;
        frozen          = 1'b0;
        arming          = 1'b0;
        clear_sent      = 1'b0;
        unsent          = 1'b0;
        clean           = 1'b0;
        published       = 1'b0;
        request         = 1'b0;
        snap_write      = 10'd0;
        snap_overflow   = 1'b0;
        snap_dropped    = 32'd0;
        snap_final      = 1'b0;
        snap_clear      = 1'b0;
        request_near    = 1'b0;
        request_seen    = 1'b0;
        acknowledge     = 1'b0;
        request_in      = 1'b0;
        rewind_in       = 1'b0;
        confirm_in      = 1'b0;
        freed_count     = 32'd0;
        held_count      = 10'd0;
        overflow_seen   = 1'b0;
        dropped_seen    = 32'd0;
        final_seen      = 1'b0;
        read_ptr        = 10'd0;
        read_after      = 10'd1;
        confirm_ptr     = 10'd0;
        free_ptr        = 10'd0;
        free_after      = 10'd1;
        read_gray       = 10'd0;
        write_seen      = 10'd0;
        readable        = 1'b0;
        records_freed   = 32'd0;
        records_held    = 10'd0;
        overflow        = 1'b0;
        dropped         = 32'd0;
        counts_final    = 1'b0;
        record_valid    = 1'b0;
    end

    // CAPTURE
    // A tick without a failing strobe gives its slot to the oldest queued
    // match-timeout record, which never counts in the fail counters.
    reg  [31:0]  capture_mask;
    reg          capture_any;         // |capture_mask, registered beside it
    reg  [31:0]  capture_high;
    reg  [31:0]  capture_low;
    reg  [47:0]  capture_time;
    reg          record_any;
    reg  [143:0] record_data;
    reg          lost_any;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [47:0]  strobe_tick = capture_time - RESULT_LAG;
    /* verilator lint_on UNUSEDSIGNAL */

    assign match_take = match_waiting & ~capture_any;
    assign tick_levels = {capture_low, capture_high, strobe_tick[46:0]};

    always @(posedge pin_clk or posedge pin_rst)
        if (pin_rst) begin
            capture_mask <= 32'd0;
            capture_any  <= 1'b0;
            capture_high <= 32'd0;
            capture_low  <= 32'd0;
            capture_time <= 48'd0;
            record_any   <= 1'b0;
            record_data  <= 144'd0;
            lost_any     <= 1'b0;
        end else begin
            capture_mask <= strobe_fail;
            capture_any  <= |strobe_fail;
            capture_high <= strobe_high;
            capture_low  <= strobe_low;
            capture_time <= pin_time;
            record_any   <= capture_any | match_take;
            record_data  <= match_take ? {match_stored[110:47], 18'd0, match_fields, 1'b1, match_stored[46:0]}
                                       : {capture_low, capture_high, capture_mask, 1'b0, strobe_tick[46:0]};
            lost_any     <= match_lost;
        end

    // FAIL COUNTERS
    // Saturation is the carry out of each incrementer, which costs less
    // than a 16-input AND beside it.
    genvar pin;
    generate
        for (pin = 0; pin < 32; pin = pin + 1) begin : counter
            reg  [15:0] count;
            wire [16:0] count_next = {1'b0, count} + 17'd1;

            initial count = 16'd0;

            always @(posedge pin_clk)
                if (pin_arm)
                    count <= 16'd0;
                else if (capture_mask[pin] & ~count_next[16])
                    count <= count_next[15:0];

            assign fail_count[16*pin +: 16] = count;
        end
    endgenerate

    // WRITE SIDE
    // Room is decided a cycle ahead, exact for this side's own writes and
    // one cycle late for reads, which only hides space that was freed.
    wire        acknowledge_sync;
    wire [9:0]  read_gray_sync;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]  write_next = write_ptr + 10'd1;
    wire [31:0] write_after_gray = bin_to_gray({22'd0, write_next + 10'd1});
    /* verilator lint_on UNUSEDSIGNAL */
    wire [9:0]  read_full = {~read_gray_sync[9:8], read_gray_sync[7:0]};
    wire        logging = record_any & ~frozen & ~arming;
    wire        store = logging & ~write_overflow & room;
    wire        lose_record = logging & (write_overflow | ~room);
    wire        lose_match = lost_any & ~frozen & ~arming;
    wire        lose = lose_record | lose_match;
    wire [32:0] dropped_sum = {1'b0, write_dropped} + {31'd0, lose_record & lose_match, lose_record ^ lose_match};
    wire        idle = request == acknowledge_sync;

    sync_bits #(.WIDTH(11)) to_pin (
        .clk      (pin_clk),
        .rst      (1'b0),
        .async_in ({acknowledge, read_gray}),
        .sync_out ({acknowledge_sync, read_gray_sync})
    );

    always @(posedge pin_clk)
        if (pin_arm) begin
            write_ptr       <= 10'd0;
            write_gray      <= 10'd0;
            write_gray_next <= 10'd1;
            room            <= 1'b1;
            write_overflow  <= 1'b0;
            write_dropped   <= 32'd0;
            frozen          <= 1'b0;
            arming          <= 1'b1;
            clear_sent      <= 1'b0;
            unsent          <= 1'b0;
            clean           <= 1'b0;
            published       <= 1'b0;
        end else begin
            if (store) begin
                write_ptr       <= write_next;
                write_gray      <= write_gray_next;
                write_gray_next <= write_after_gray[9:0];
            end
            room <= store ? write_gray_next != read_full : write_gray != read_full;
            if (lose) begin
                write_overflow <= 1'b1;
                write_dropped  <= dropped_sum[32] ? 32'hFFFFFFFF : dropped_sum[31:0];
            end
            if (pin_abort)
                frozen <= 1'b1;

            // snapshot to the read side
            if (idle) begin
                clean         <= ~unsent & ~store & ~lose;
                unsent        <= store | lose;
                request       <= ~request;
                snap_write    <= write_ptr;
                snap_overflow <= write_overflow;
                snap_dropped  <= write_dropped;
                snap_final    <= frozen;
                snap_clear    <= arming;
                clear_sent    <= arming;
                if (clear_sent)
                    arming <= 1'b0;
            end else begin
                clean  <= clean & ~store & ~lose;
                unsent <= unsent | store | lose;
            end

            published <= clean & ~arming & ~record_any & ~capture_any & ~match_waiting & ~lost_any;
        end

    // READ SIDE
    // The snapshot registers are stable for three sram_clk cycles before the
    // request toggle is seen. The acknowledge leaves a cycle after a clear
    // has zeroed read_gray, so the write side never sees it ahead of the new
    // pointer. Whether a record is left is decided a cycle ahead for every
    // move of the peek pointer, so a request meets a single gate.
    //
    // A confirm moves confirm_ptr by a whole response at once, but free_ptr
    // follows it one record per cycle so that its Gray code crossing to
    // pin_clk changes one bit at a time. The write side then sees freed
    // space up to 64 cycles late, never early.
    //
    // The engine's requests, the synchronized toggle and every output toward
    // the engine pass a register next to this logic, so the read side can be
    // placed whole beside its block RAMs. The input registers are outside the
    // reset. A confirm taken before an sram_clk reset is then still applied,
    // and a request is dropped while the reset is asserted.
    wire        request_sync;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] free_after_gray = bin_to_gray({22'd0, free_after});
    /* verilator lint_on UNUSEDSIGNAL */
    wire        arrive = request_near != request_seen;
    wire        clear_now = arrive & snap_clear;
    wire        rewind = (rewind_in | sram_rst) & ~confirm_in;
    wire        read_issue = request_in & ~sram_rst & readable & ~clear_now & ~rewind;
    wire [9:0]  peeked = read_ptr - confirm_ptr;

    // Both candidates for the write pointer are compared before arrive
    // selects one, so that the snapshot toggle does not pass a 10-bit
    // compare on its way to readable.
    wire        left_at_confirm = arrive ? snap_write != confirm_ptr : write_seen != confirm_ptr;
    wire        left_after_read = arrive ? snap_write != read_after : write_seen != read_after;
    wire        left_at_peek    = arrive ? snap_write != read_ptr : write_seen != read_ptr;

    sync_bits #(.WIDTH(1)) to_sram (
        .clk      (sram_clk),
        .rst      (1'b0),
        .async_in (request),
        .sync_out (request_sync)
    );

    always @(posedge sram_clk) begin
        request_in   <= read_request;
        rewind_in    <= read_rewind;
        confirm_in   <= read_confirm;
        request_near <= request_sync;
        request_seen <= request_near;
        acknowledge  <= request_seen;
        if (arrive) begin
            write_seen    <= snap_write;
            overflow_seen <= snap_overflow;
            dropped_seen  <= snap_dropped;
            final_seen    <= snap_final;
        end

        if (clear_now) begin
            read_ptr    <= 10'd0;
            read_after  <= 10'd1;
            confirm_ptr <= 10'd0;
            freed_count <= 32'd0;
            readable    <= snap_write != 10'd0;
        end else begin
            if (confirm_in) begin
                confirm_ptr <= read_ptr;
                freed_count <= freed_count + {22'd0, peeked};
            end

            if (rewind) begin
                read_ptr   <= confirm_ptr;
                read_after <= confirm_ptr + 10'd1;
                readable   <= left_at_confirm;
            end else if (read_issue) begin
                read_ptr   <= read_after;
                read_after <= read_after + 10'd1;
                readable   <= left_after_read;
            end else
                readable   <= left_at_peek;
        end

        // free pointer walk
        if (clear_now) begin
            free_ptr   <= 10'd0;
            free_after <= 10'd1;
            read_gray  <= 10'd0;
        end else if (free_ptr != confirm_ptr) begin
            free_ptr   <= free_after;
            free_after <= free_after + 10'd1;
            read_gray  <= free_after_gray[9:0];
        end

        held_count <= write_seen - confirm_ptr;

        // output registers toward the engine
        records_freed <= freed_count;
        records_held  <= held_count;
        overflow      <= overflow_seen;
        dropped       <= dropped_seen;
        counts_final  <= final_seen;
    end

    // BUFFER
    // The record leaves the block RAMs' own output registers, which load a
    // cycle after the read. Neither read stage is reset, so a read taken
    // just before an sram reset still delivers its record.
    reg read_done;

    initial read_done = 1'b0;

    always @(posedge sram_clk) begin
        read_done    <= read_issue;
        record_valid <= read_done;
    end

    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : buffer
            sdp_ram_outreg storage (
                .write_clk     (pin_clk),
                .write_enable  (store),
                .write_addr    (write_ptr[8:0]),
                .write_data    (record_data[36*slice +: 36]),
                .read_clk      (sram_clk),
                .read_enable   (read_issue),
                .output_enable (read_done),
                .read_addr     (read_ptr[8:0]),
                .read_data     (record[36*slice +: 36])
            );
        end
    endgenerate

endmodule
