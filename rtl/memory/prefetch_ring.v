// One expander's 512 x 36 prefetch ring, filled on sram_clk and read on core_clk.
module prefetch_ring (
    // SRAM SIDE
    input  wire        sram_clk,
    input  wire        sram_rst,
    input  wire        core_up,              // core side out of reset, synchronized
    input  wire        grant,                // eight reads start for this ring
    input  wire        land,                 // one read word arrives
    input  wire [35:0] land_data,
    output reg         fetch_ready,          // running, one cycle late
    output reg         fetch_room,           // room for one more burst
    output reg  [6:0]  ahead,                // words issued past the furthest word read, in eights
    output reg  [20:0] fetch_addr,

    // CORE SIDE
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        sram_up,              // SRAM side out of reset, synchronized
    output wire        ring_valid,
    output wire [35:0] ring_word,
    input  wire        ring_pop,
    input  wire        ring_mark,
    input  wire        ring_rewind,
    input  wire        ring_unmark,
    input  wire        ring_redirect,
    input  wire [20:0] ring_redirect_addr,
    output wire        ring_busy
);

    localparam [1:0] FILL_IDLE   = 2'd0,
                     FILL_RUN    = 2'd1,
                     FILL_DRAIN  = 2'd2,
                     FILL_SETTLE = 2'd3;

    localparam [1:0] FETCH_IDLE = 2'd0,
                     FETCH_REQ  = 2'd1,
                     FETCH_RUN  = 2'd2;

    function [9:0] to_gray;
        input [9:0] bin;
        to_gray = bin ^ (bin >> 1);
    endfunction

    function [9:0] from_gray;
        input [9:0] gray;
        integer bit_index;
        begin
            from_gray[9] = gray[9];
            for (bit_index = 8; bit_index >= 0; bit_index = bit_index - 1)
                from_gray[bit_index] = from_gray[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    // Crossing registers, declared here because both sides use them.
    reg        req;                          // core: redirect request
    reg [20:0] request_addr;                 // core: held while req is high
    reg [9:0]  free_gray;                    // core: free pointer
    reg [9:0]  reach_gray;                   // core: furthest word read
    reg        ack;                          // sram: redirect done
    reg [9:0]  write_gray;                   // sram: write pointer

    // SRAM SIDE

    wire       req_sync;
    wire [9:0] free_gray_sync;
    wire [9:0] reach_gray_sync;

    sync_bits #(
        .WIDTH (21)
    ) core_to_sram (
        .clk      (sram_clk),
        .rst      (sram_rst),
        .async_in ({req, free_gray, reach_gray}),
        .sync_out ({req_sync, free_gray_sync, reach_gray_sync})
    );

    reg [1:0] fill_state;
    reg       granted;
    reg [1:0] drain_wait;
    reg       drain_done;                    // drained, taken a cycle later
    reg [9:0] issue_ptr;                     // words granted
    reg [9:0] write_ptr;                     // words landed
    reg [9:3] free_bin;
    reg       free_part;                     // free pointer inside an eight
    reg [9:3] reach_bin;
    reg       reach_part;

    wire [9:0] free_sync  = from_gray(free_gray_sync);
    wire [9:0] reach_sync = from_gray(reach_gray_sync);

    wire       drained    = issue_ptr == write_ptr;
    wire [9:0] write_next = write_ptr + 10'd1;

    // issue_ptr moves in whole bursts, so its low bits are always zero and
    // both differences are taken in eights. The low bit of each subtraction
    // turns a partly passed eight into a borrow. The room test is the fill
    // issue_ptr - free_bin <= 504 on the same terms.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] fill_eights  = {issue_ptr[9:3], 1'b0} - {free_bin, free_part};
    wire [7:0] ahead_eights = {issue_ptr[9:3], 1'b0} - {reach_bin, reach_part};
    /* verilator lint_on UNUSEDSIGNAL */
    wire       room_next    = !fill_eights[7] && (fill_eights[6:1] != 6'd63 || !free_part);

    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            fill_state  <= FILL_IDLE;
            fetch_ready <= 1'b0;
            granted     <= 1'b0;
            drain_wait  <= 2'd0;
            drain_done  <= 1'b0;
            ack         <= 1'b0;
            issue_ptr   <= 10'd0;
            write_ptr   <= 10'd0;
            write_gray  <= 10'd0;
            free_bin    <= 7'd0;
            free_part   <= 1'b0;
            reach_bin   <= 7'd0;
            reach_part  <= 1'b0;
            ahead       <= 7'd0;
            fetch_room  <= 1'b0;
            fetch_addr  <= 21'd0;
        end else begin
            free_bin    <= free_sync[9:3];
            free_part   <= |free_sync[2:0];
            reach_bin   <= reach_sync[9:3];
            reach_part  <= |reach_sync[2:0];
            ahead       <= ahead_eights[7:1];
            fetch_room  <= room_next;
            fetch_ready <= (fill_state == FILL_RUN) && core_up;
            granted     <= grant;
            drain_done  <= (fill_state == FILL_DRAIN) && drained && (drain_wait == 2'd0);

            if (drain_wait != 2'd0)
                drain_wait <= drain_wait - 2'd1;

            if (granted) begin
                issue_ptr        <= issue_ptr + 10'd8;
                fetch_addr[20:3] <= fetch_addr[20:3] + 18'd1;
            end

            if (land) begin
                write_ptr  <= write_next;
                write_gray <= to_gray(write_next);
            end

            case (fill_state)
                FILL_IDLE:
                    if (core_up && req_sync) begin
                        drain_wait <= 2'd3;
                        fill_state <= FILL_DRAIN;
                    end

                FILL_RUN:
                    if (!core_up) begin
                        ack        <= 1'b0;
                        drain_wait <= 2'd3;
                        fill_state <= FILL_DRAIN;
                    end else if (ack) begin
                        if (!req_sync)
                            ack <= 1'b0;
                    end else if (req_sync) begin
                        drain_wait <= 2'd3;
                        fill_state <= FILL_DRAIN;
                    end

                // fetch_ready and the controller's copy of it each lag by a
                // cycle and the grant is registered here, so a last grant can
                // still reach issue_ptr in the first three cycles of the drain.
                // After that, once every issued word has landed, no late word
                // can follow the jump of the write pointer to zero.
                FILL_DRAIN:
                    if (drain_done) begin
                        issue_ptr  <= 10'd0;
                        write_ptr  <= 10'd0;
                        write_gray <= 10'd0;
                        if (core_up && req_sync) begin
                            fetch_addr <= request_addr;
                            fill_state <= FILL_SETTLE;
                        end else begin
                            fill_state <= FILL_IDLE;
                        end
                    end

                // The acknowledge leaves at least one cycle after the write
                // pointer reached zero, so the core side never pairs it with an
                // old pointer value.
                FILL_SETTLE:
                    if (!core_up || !req_sync) begin
                        fill_state <= FILL_IDLE;
                    end else if (free_bin == 7'd0 && !free_part) begin
                        ack        <= 1'b1;
                        fill_state <= FILL_RUN;
                    end

                default:
                    fill_state <= FILL_IDLE;
            endcase
        end

    // CORE SIDE

    wire       ack_sync;
    wire [9:0] write_gray_sync;

    sync_bits #(
        .WIDTH (11)
    ) sram_to_core (
        .clk      (core_clk),
        .rst      (core_rst),
        .async_in ({ack, write_gray}),
        .sync_out ({ack_sync, write_gray_sync})
    );

    reg [1:0]  fetch_state;
    reg        pending;
    reg [20:0] pending_addr;
    reg        valid;                        // output register holds the word at fetch_ptr
    reg [9:0]  fetch_ptr;
    reg        read_valid;                   // address register holds a written word
    reg [9:0]  read_ptr;                     // fetch_ptr + valid
    reg [9:0]  read_succ;                    // read_ptr + 1
    reg [9:0]  free_ptr;
    reg [9:0]  mark_ptr;
    reg        marked;
    reg [9:0]  write_bin;

    // The extra register on the write pointer keeps a pointer that jumps at an
    // SRAM-side reset from arriving before sram_up falls.
    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            write_bin <= 10'd0;
        else
            write_bin <= from_gray(write_gray_sync);

    assign ring_valid = valid;
    assign ring_busy  = pending || (fetch_state == FETCH_REQ);

    wire running = sram_up && !ring_redirect &&
                   ((fetch_state == FETCH_RUN) ||
                    ((fetch_state == FETCH_REQ) && ack_sync && !pending));

    wire       pop_taken  = ring_pop && valid;
    wire       rewinding  = ring_rewind && marked;
    // A pop needs a valid output word, and then read_ptr is fetch_ptr + 1.
    wire [9:0] fetch_next = rewinding ? mark_ptr :
                            pop_taken ? read_ptr :
                                        fetch_ptr;

    // The RAM reads one word ahead of the output register. The output register
    // loads when it is empty or popped, the address register moves on when its
    // word leaves and reads the same address again while that word was not yet
    // written. Each candidate address is compared with the write pointer before
    // the select, so ring_pop passes two LUTs on its way to the RAM. Nothing is
    // taken as written in the cycle that leaves FETCH_REQ, because write_bin
    // runs one register behind ack_sync and may still hold the pointer from
    // before the redirect.
    wire       out_load   = (!valid || pop_taken) && read_valid;
    wire       read_load  = rewinding || !read_valid || out_load;
    wire [9:0] read_next  = rewinding ? mark_ptr :
                            out_load  ? read_succ :
                                        read_ptr;

    wire       in_run     = running && (fetch_state == FETCH_RUN);
    wire       hold_ahead = read_ptr  != write_bin;
    wire       step_ahead = read_succ != write_bin;
    wire       mark_ahead = mark_ptr  != write_bin;
    wire       read_valid_next = in_run &&
                                 (rewinding ? mark_ahead :
                                  out_load  ? step_ahead :
                                              read_valid || hold_ahead);
    wire       valid_next = in_run && !rewinding && (read_valid || (valid && !pop_taken));

    wire [9:0] free_target = marked ? mark_ptr : fetch_ptr;
    wire [9:0] free_step   = free_ptr + 10'd1;

    // Handshake
    // pending_addr always holds the latest redirect, and pending says that it
    // still has to be sent. A request cut by an SRAM-side reset is sent again.
    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            fetch_state  <= FETCH_IDLE;
            req          <= 1'b0;
            request_addr <= 21'd0;
            pending      <= 1'b0;
            pending_addr <= 21'd0;
        end else begin
            if (ring_redirect)
                pending_addr <= ring_redirect_addr;

            if (!sram_up) begin
                fetch_state <= FETCH_IDLE;
                req         <= 1'b0;
                if (ring_redirect || (fetch_state == FETCH_REQ))
                    pending <= 1'b1;
            end else begin
                case (fetch_state)
                    FETCH_IDLE:
                        if (pending && !ack_sync) begin
                            req          <= 1'b1;
                            request_addr <= pending_addr;
                            pending      <= ring_redirect;
                            fetch_state  <= FETCH_REQ;
                        end else if (ring_redirect) begin
                            pending <= 1'b1;
                        end

                    FETCH_REQ: begin
                        if (ring_redirect)
                            pending <= 1'b1;
                        if (ack_sync) begin
                            req         <= 1'b0;
                            fetch_state <= (pending || ring_redirect) ? FETCH_IDLE : FETCH_RUN;
                        end
                    end

                    FETCH_RUN:
                        if (ring_redirect) begin
                            pending     <= 1'b1;
                            fetch_state <= FETCH_IDLE;
                        end

                    default:
                        fetch_state <= FETCH_IDLE;
                endcase
            end
        end

    // Pointers
    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            valid      <= 1'b0;
            fetch_ptr  <= 10'd0;
            read_valid <= 1'b0;
            free_ptr   <= 10'd0;
            free_gray  <= 10'd0;
            reach_gray <= 10'd0;
            marked     <= 1'b0;
        end else if (!running) begin
            valid      <= 1'b0;
            fetch_ptr  <= 10'd0;
            read_valid <= 1'b0;
            free_ptr   <= 10'd0;
            free_gray  <= 10'd0;
            reach_gray <= 10'd0;
            marked     <= 1'b0;
        end else begin
            valid      <= valid_next;
            fetch_ptr  <= fetch_next;
            read_valid <= read_valid_next;

            // The arbiter judges a ring by the words ahead of its furthest
            // read, so a replayed loop body does not make it look full.
            if (pop_taken && to_gray(fetch_ptr) == reach_gray) begin
                reach_gray <= to_gray(read_ptr);
            end

            if (ring_mark)
                marked <= 1'b1;
            else if (ring_unmark)
                marked <= 1'b0;

            // The free pointer crosses in Gray code, so it moves one word per cycle.
            if (free_ptr != free_target) begin
                free_ptr  <= free_step;
                free_gray <= to_gray(free_step);
            end
        end

    // The clear is applied ahead of the increment, so that both registers
    // share it.
    wire [9:0] read_load_ptr = running ? read_next : 10'd0;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            read_ptr  <= 10'd0;
            read_succ <= 10'd1;
        end else if (read_load || !running) begin
            read_ptr  <= read_load_ptr;
            read_succ <= read_load_ptr + 10'd1;
        end

    // mark_ptr is read only while marked is set, so it keeps its value when
    // the pointers clear and saves the clear term on ten flops.
    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            mark_ptr <= 10'd0;
        else if (running && ring_mark)
            mark_ptr <= fetch_ptr;

    // STORE

    sdp_ram_outreg store (
        .write_clk     (sram_clk),
        .write_enable  (land),
        .write_addr    (write_ptr[8:0]),
        .write_data    (land_data),
        .read_clk      (core_clk),
        .read_enable   (read_load),
        .output_enable (out_load),
        .read_addr     (read_next[8:0]),
        .read_data     (ring_word)
    );

endmodule
