// ZBT SRAM controller serving the host port and twelve prefetch rings in bursts of eight.
module pattern_memory (
    input  wire         sram_clk,
    input  wire         sram_fwd_clk,        // PLL C, sram_clk delayed by 3.0 ns
    input  wire         sram_rst,
    input  wire         core_clk,
    input  wire         core_rst,

    // HOST PORT, sram_clk
    input  wire         host_valid,
    input  wire         host_write,
    input  wire [20:0]  host_addr,
    input  wire [35:0]  host_wdata,
    output wire         host_ready,
    output reg          host_rdata_valid,
    output reg  [35:0]  host_rdata,

    // RUN CONTROL, sram_clk
    input  wire         arm_sram,
    input  wire         abort_sram,
    output reg  [15:0]  prefetch_parity,

    // RINGS, core_clk
    output wire [11:0]  ring_valid,
    output wire [431:0] ring_word,
    input  wire [11:0]  ring_pop,
    input  wire [11:0]  ring_mark,
    input  wire [11:0]  ring_rewind,
    input  wire [11:0]  ring_unmark,
    input  wire [11:0]  ring_redirect,
    input  wire [251:0] ring_redirect_addr,
    output wire [11:0]  ring_busy,

    // SRAM PADS
    output wire         sram_clk_out,
    output wire [20:0]  sram_addr,
    inout  wire [35:0]  sram_dq,
    output wire         sram_ce_n,
    output wire         sram_we_n,
    output wire         sram_oe_n,
    output wire         sram_adv_n,
    output wire         sram_cke_n
);

    localparam RINGS = 12;

    // Cycles from the issue register to the fabric copy of a read word: one to
    // the output register, 2.5 to the falling capture edge, a half in the I/O
    // cell and one into the fabric.
    localparam READ_DELAY = 5;

    function parity_ok;
        input [35:0] word;
        parity_ok = (^{word[32], word[7:0]})   & (^{word[33], word[15:8]}) &
                    (^{word[34], word[23:16]}) & (^{word[35], word[31:24]});
    endfunction

    // DOMAIN PRESENCE

    reg  sram_alive;
    reg  core_alive;
    wire core_up;
    wire sram_up;

    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst)
            sram_alive <= 1'b0;
        else
            sram_alive <= 1'b1;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            core_alive <= 1'b0;
        else
            core_alive <= 1'b1;

    sync_bits core_presence (
        .clk      (sram_clk),
        .rst      (sram_rst),
        .async_in (core_alive),
        .sync_out (core_up)
    );

    sync_bits sram_presence (
        .clk      (core_clk),
        .rst      (core_rst),
        .async_in (sram_alive),
        .sync_out (sram_up)
    );

    // RINGS

    wire [11:0]  fetch_ready;
    wire [11:0]  fetch_room;
    wire [83:0]  ahead;
    wire [251:0] fetch_addr;
    wire [11:0]  grant;
    reg  [11:0]  land;
    reg  [35:0]  land_data;

    genvar ring_index;

    generate
        for (ring_index = 0; ring_index < RINGS; ring_index = ring_index + 1) begin : rings
            prefetch_ring ring (
                .sram_clk           (sram_clk),
                .sram_rst           (sram_rst),
                .core_up            (core_up),
                .grant              (grant[ring_index]),
                .land               (land[ring_index]),
                .land_data          (land_data),
                .fetch_ready        (fetch_ready[ring_index]),
                .fetch_room         (fetch_room[ring_index]),
                .ahead              (ahead[7*ring_index +: 7]),
                .fetch_addr         (fetch_addr[21*ring_index +: 21]),
                .core_clk           (core_clk),
                .core_rst           (core_rst),
                .sram_up            (sram_up),
                .ring_valid         (ring_valid[ring_index]),
                .ring_word          (ring_word[36*ring_index +: 36]),
                .ring_pop           (ring_pop[ring_index]),
                .ring_mark          (ring_mark[ring_index]),
                .ring_rewind        (ring_rewind[ring_index]),
                .ring_unmark        (ring_unmark[ring_index]),
                .ring_redirect      (ring_redirect[ring_index]),
                .ring_redirect_addr (ring_redirect_addr[21*ring_index +: 21]),
                .ring_busy          (ring_busy[ring_index])
            );
        end
    endgenerate

    // ARBITRATION

    wire       tree_valid;
    wire [3:0] tree_winner;

    reg [3:0] last_grant;

    ring_arbiter chooser (
        .clk          (sram_clk),
        .rst          (sram_rst),
        .request      (fetch_ready & fetch_room & {RINGS{~abort_sram}}),
        .ahead        (ahead),
        .last_grant   (last_grant),
        .winner_valid (tree_valid),
        .winner       (tree_winner)
    );

    // A grant reaches the ring's issue pointer two cycles later, and the ring's
    // fill needs six more to come out of the tree. A ring burst lasts eight
    // cycles, so the next decision just sees the previous grant. fetch_ready
    // arrives two cycles late, which the ring allows for in its drain.
    reg  [3:0]  cand_ring;
    reg  [11:0] cand_select;                 // cand_ring, one-hot
    reg  [20:0] cand_addr;
    wire [11:0] winner_select = 12'd1 << tree_winner;
    wire        cand_ready_next = tree_valid && |(fetch_ready & winner_select) && !abort_sram;

    // Winner's fetch address
    // An AND-OR over the one-hot select maps into fewer LUTs than the
    // indexed part-select, which becomes a 12-way mux on every bit.
    reg  [20:0] winner_addr;
    integer     select_index;

    always @* begin
        winner_addr = 21'd0;
        for (select_index = 0; select_index < RINGS; select_index = select_index + 1)
            winner_addr = winner_addr | (fetch_addr[21*select_index +: 21] & {21{winner_select[select_index]}});
    end

    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            cand_ring   <= 4'd0;
            cand_select <= 12'd0;
            cand_addr   <= 21'd0;
        end else begin
            cand_ring   <= tree_winner;
            cand_select <= winner_select;
            cand_addr   <= winner_addr;
        end

    // ISSUE
    // A ring burst takes eight consecutive cycles. In any other cycle the host
    // port goes first, and otherwise the candidate ring starts its burst. A
    // write waits one dead cycle after a read to turn the bus around, and a
    // read waits two cycles after a write. The permissions are worked out a
    // cycle ahead, so host_ready and a burst start are one gate from a register.

    reg [2:0]  burst_left;                   // ring words still to issue
    reg [1:0]  write_hold;                   // cycles before a read may follow a write
    reg        free_cycle;                   // no burst word due in this cycle
    reg        write_ok;
    reg        read_ok;
    reg        ring_ok;

    reg        issue_valid;
    reg        issue_write;
    reg        issue_host;
    reg [3:0]  issue_ring;
    reg [20:0] issue_addr;
    reg [35:0] issue_wdata;

    assign host_ready = host_write ? write_ok : read_ok;

    wire host_take  = host_valid && host_ready;
    wire host_store = host_take && host_write;
    wire start_ring = ring_ok && !host_valid;
    wire read_now   = !free_cycle || (host_take && !host_write) || start_ring;

    wire [2:0] burst_left_next = !free_cycle ? burst_left - 3'd1 :
                                 start_ring  ? 3'd7 :
                                               3'd0;
    wire [1:0] write_hold_next = host_store             ? 2'd2 :
                                 (write_hold != 2'd0)   ? write_hold - 2'd1 :
                                                          2'd0;
    wire       free_next       = burst_left_next == 3'd0;
    wire       read_ok_next    = free_next && (write_hold_next == 2'd0);

    assign grant = {RINGS{start_ring}} & cand_select;

    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            burst_left  <= 3'd0;
            last_grant  <= 4'd0;
            write_hold  <= 2'd0;
            free_cycle  <= 1'b1;
            write_ok    <= 1'b0;
            read_ok     <= 1'b0;
            ring_ok     <= 1'b0;
            issue_valid <= 1'b0;
            issue_write <= 1'b0;
            issue_host  <= 1'b0;
            issue_ring  <= 4'd0;
            issue_addr  <= 21'd0;
        end else begin
            burst_left <= burst_left_next;
            write_hold <= write_hold_next;
            free_cycle <= free_next;
            write_ok   <= free_next && !read_now;
            read_ok    <= read_ok_next;
            ring_ok    <= read_ok_next && cand_ready_next;

            issue_valid <= read_now || host_store;
            issue_write <= host_store;
            issue_host  <= host_take;

            // A burst word follows the start or another burst word, so the
            // issue registers already hold its ring and the previous address.
            if (free_cycle)
                issue_ring <= cand_ring;
            issue_addr <= !free_cycle ? issue_addr + 21'd1 :
                          host_take   ? host_addr :
                                        cand_addr;

            if (start_ring)
                last_grant <= cand_ring;
        end

    // WRITE DATA
    // No reset here, so that a write the SRAM has already taken still gets its
    // own data two edges later when sram_rst arrives in between.
    reg        write_stage1, write_stage2;
    reg [35:0] wdata_stage1, wdata_stage2;

    always @(posedge sram_clk) begin
        if (host_take)
            issue_wdata <= host_wdata;
        write_stage1 <= issue_valid && issue_write;
        write_stage2 <= write_stage1;
        wdata_stage1 <= issue_wdata;
        wdata_stage2 <= wdata_stage1;
    end

    // PADS

    wire [35:0] read_data;

    sram_io pads (
        .sram_clk     (sram_clk),
        .sram_fwd_clk (sram_fwd_clk),
        .addr         (issue_addr),
        .select       (issue_valid),
        .write        (issue_valid && issue_write),
        .outputs_on   (sram_alive),
        .write_data   (wdata_stage2),
        .write_drive  (write_stage2),
        .read_data    (read_data),
        .sram_clk_out (sram_clk_out),
        .sram_addr    (sram_addr),
        .sram_dq      (sram_dq),
        .sram_ce_n    (sram_ce_n),
        .sram_we_n    (sram_we_n),
        .sram_oe_n    (sram_oe_n),
        .sram_adv_n   (sram_adv_n),
        .sram_cke_n   (sram_cke_n)
    );

    // READ RETURN

    reg [READ_DELAY-1:0]   tag_read;
    reg [READ_DELAY-1:0]   tag_host;
    reg [4*READ_DELAY-1:0] tag_ring;
    reg [35:0]             read_word;
    reg                    parity_bad;

    wire       word_here = tag_read[READ_DELAY-1];
    wire       word_host = tag_host[READ_DELAY-1];
    wire [3:0] word_ring = tag_ring[4*READ_DELAY-1 -: 4];

    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            tag_read         <= {READ_DELAY{1'b0}};
            tag_host         <= {READ_DELAY{1'b0}};
            tag_ring         <= {4*READ_DELAY{1'b0}};
            land             <= 12'd0;
            host_rdata_valid <= 1'b0;
            parity_bad       <= 1'b0;
        end else begin
            tag_read <= {tag_read[READ_DELAY-2:0], issue_valid && !issue_write};
            tag_host <= {tag_host[READ_DELAY-2:0], issue_host};
            tag_ring <= {tag_ring[4*READ_DELAY-5:0], issue_ring};

            land             <= (word_here && !word_host) ? (12'd1 << word_ring) : 12'd0;
            host_rdata_valid <= word_here && word_host;
            parity_bad       <= word_here && !word_host && !parity_ok(read_word);
        end

    always @(posedge sram_clk) begin
        read_word  <= read_data;
        land_data  <= read_word;
        host_rdata <= read_word;
    end

    // PARITY COUNT

    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst)
            prefetch_parity <= 16'd0;
        else if (arm_sram)
            prefetch_parity <= 16'd0;
        else if (parity_bad && (prefetch_parity != 16'hffff))
            prefetch_parity <= prefetch_parity + 16'd1;

endmodule
