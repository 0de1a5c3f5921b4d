// Prefetch ring client of one expander, with loop replay and refetch.
module expander_fetch (
    input  wire        core_clk,
    input  wire        core_rst,

    input  wire        arm,
    input  wire [20:0] start_addr,
    input  wire        enable,

    input  wire        ring_valid,
    input  wire [35:0] ring_word,
    output wire        ring_pop,
    output wire        ring_mark,
    output wire        ring_rewind,
    output reg         ring_unmark,
    output wire        ring_redirect,
    output wire [20:0] ring_redirect_addr,
    input  wire        ring_busy,

    output reg         word_valid,
    output wire [27:0] word_data,          // the opcode travels decoded in word_flags
    output wire        word_parity_error,
    output wire [20:0] word_addr,
    output wire        word_loop_error,    // nested loop, or a loop of zero words or passes
    output wire [8:0]  word_flags,         // MATCH, VEC, EDGE, WAIT, SET, SER, END, SET waits, bad field
    input  wire        word_release
);

    localparam [2:0] S_IDLE     = 3'd0,
                     S_REDIRECT = 3'd1,   // redirect pulse out after arm
                     S_WAIT     = 3'd2,   // waiting for the ring to go busy
                     S_REFILL   = 3'd3,   // waiting for the ring to finish
                     S_RUN      = 3'd4,
                     S_UNMARK   = 3'd5;

    reg  [2:0]  state;
    reg  [20:0] fetch_addr;               // address of the word at the ring's fetch pointer
    reg         finished;                 // END or a bad word taken, fetch no further
    reg         arm_redirect;

    // LOOP STATE

    reg         in_body;
    reg         long_body;
    reg  [11:0] body_length;
    reg  [11:0] body_count;               // words of this pass popped, counted from one
    reg  [15:0] passes_left;
    reg  [20:0] loop_start;               // also the start address after arm

    // WORD CHECK AT POP

    wire [3:0] byte_ok;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : parity
            assign byte_ok[b] = ^{ring_word[32 + b], ring_word[8*b +: 8]};
        end
    endgenerate

    wire        word_good  = &byte_ok;
    wire [3:0]  opcode     = ring_word[31:28];
    wire [11:0] new_length = ring_word[27:16];
    wire [15:0] new_passes = ring_word[15:0];

    // Parity and opcode are decoded side by side and combined only after the
    // pop register. A word with bad parity stops the fetch whatever its opcode.
    wire is_loop    = opcode == 4'h5;
    wire is_end     = opcode == 4'h7;
    wire bad_opcode = opcode == 4'h0 || (opcode[3] && opcode[2:0] != 3'd0);
    wire loop_error = is_loop & (in_body | new_length == 12'd0 | new_passes == 16'd0);
    wire good_loop  = is_loop & !loop_error;

    // DECODER FLAGS
    // The decoder's opcode classes and field checks are worked out here and
    // travel with the word, so that the decoder's take reads only flags held
    // in the head register of its queue.
    // Once every match code is 0, 4, 5 or 6, a code is nonzero exactly when its bit 2 is set.
    reg     vec_code_seven;
    reg     match_code_bad;
    reg     match_compares;
    integer code;

    always @* begin
        vec_code_seven = 1'b0;
        match_code_bad = 1'b0;
        match_compares = 1'b0;
        for (code = 0; code < 8; code = code + 1) begin
            vec_code_seven = vec_code_seven | (&ring_word[3*code +: 3]);
            match_code_bad = match_code_bad | (&ring_word[3*code +: 3]) |
                             (!ring_word[3*code+2] & |ring_word[3*code +: 2]);
            match_compares = match_compares | ring_word[3*code+2];
        end
    end

    wire is_vec    = opcode == 4'h1;
    wire is_edge   = opcode == 4'h2;
    wire is_wait   = opcode == 4'h3;
    wire is_set    = opcode == 4'h4;
    wire is_ser    = opcode == 4'h6;
    wire is_match  = opcode == 4'h8;
    wire set_waits = is_set & !ring_word[26] & ring_word[25:24] != 2'd0;
    wire field_bad = bad_opcode | (is_vec & vec_code_seven) |
                     (is_edge & ring_word[21:20] == 2'd0) |
                     (is_set & (ring_word[27] | (ring_word[26] & ring_word[25:24] != 2'd0))) |
                     (is_ser & ring_word[27:26] == 2'd3) |
                     (is_match & (match_code_bad | !match_compares));

    wire        pass_end    = in_body & (body_count == body_length);
    wire        more_passes = passes_left != 16'd1;
    wire [20:0] next_addr   = fetch_addr + 21'd1;
    wire        fetch_jump;

    // TAKEN WORD
    // The loop control acts in the cycle after a pop, on flags registered at the
    // pop, so that the parity and opcode decode ends at a register. A word that
    // may need a ring operation or ends fetching blocks the pop in that cycle,
    // which is the cycle that carries the operation.
    reg         taken;
    reg         taken_good;               // parity of all four bytes
    reg         taken_hold;               // no pop in the cycle after this word
    reg         taken_stop;
    reg         taken_loop;
    reg         taken_mark;               // the loop body is replayed from the ring
    reg         taken_long;
    reg         taken_repeat;             // the word ended a pass and another pass follows
    reg  [11:0] taken_length;
    reg  [15:0] taken_passes;

    wire act_stop   = taken & (!taken_good | taken_stop);
    wire act_loop   = taken & taken_good & taken_loop;
    wire act_repeat = taken & taken_good & taken_repeat & !taken_stop;

    // A pop needs only a credit of the decode queue, so it never waits on the decoder.
    wire word_room;

    assign ring_pop = enable & !arm & (state == S_RUN) & !finished & ring_valid & word_room &
                      !(taken & (!taken_good | taken_hold));

    assign fetch_jump    = act_repeat | (enable & state == S_REDIRECT);
    assign ring_mark     = act_loop & taken_mark;
    assign ring_rewind   = act_repeat & !long_body;
    assign ring_redirect = arm_redirect | (act_repeat & long_body);

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            taken        <= 1'b0;
            taken_good   <= 1'b0;
            taken_hold   <= 1'b0;
            taken_stop   <= 1'b0;
            taken_loop   <= 1'b0;
            taken_mark   <= 1'b0;
            taken_long   <= 1'b0;
            taken_repeat <= 1'b0;
            taken_length <= 12'd0;
            taken_passes <= 16'd0;
        end else begin
            taken        <= ring_pop;
            taken_good   <= word_good;
            taken_hold   <= bad_opcode | is_loop | is_end | (pass_end & more_passes);
            taken_stop   <= bad_opcode | is_end | loop_error;
            taken_loop   <= good_loop;
            taken_mark   <= new_passes != 16'd1 & new_length <= 12'd256;
            taken_long   <= new_length > 12'd256;
            taken_repeat <= pass_end & more_passes;
            taken_length <= new_length;
            taken_passes <= new_passes;
        end

    // SEQUENCER

    // The body counters move on every pop. After a stop nothing reads them, so
    // they need not wait for the decode.
    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            state        <= S_IDLE;
            fetch_addr   <= 21'd0;
            finished     <= 1'b0;
            arm_redirect <= 1'b0;
            in_body      <= 1'b0;
            long_body    <= 1'b0;
            body_length  <= 12'd0;
            body_count   <= 12'd0;
            passes_left  <= 16'd0;
            loop_start   <= 21'd0;
            ring_unmark  <= 1'b0;
        end else begin
            arm_redirect <= 1'b0;
            ring_unmark  <= 1'b0;

            if (arm) begin
                state        <= S_REDIRECT;
                arm_redirect <= 1'b1;
                loop_start   <= start_addr;
                finished     <= 1'b0;
                in_body      <= 1'b0;
            end else begin
                // Act on the word taken at the last edge
                if (act_stop) begin
                    finished <= 1'b1;
                end else if (act_loop) begin
                    in_body     <= 1'b1;
                    long_body   <= taken_long;
                    body_length <= taken_length;
                    body_count  <= 12'd1;
                    passes_left <= taken_passes;
                    loop_start  <= fetch_addr;
                end else if (act_repeat) begin
                    if (long_body) begin
                        state <= S_WAIT;
                    end else if (!more_passes) begin
                        state       <= S_UNMARK;
                        ring_unmark <= 1'b1;
                    end
                end

                if (enable) begin
                    case (state)
                        S_REDIRECT:
                            state <= S_WAIT;
                        S_WAIT:
                            if (ring_busy)
                                state <= S_REFILL;
                        S_REFILL:
                            if (!ring_busy)
                                state <= S_RUN;
                        S_UNMARK:
                            state <= S_RUN;
                        default: ;
                    endcase
                end

                // A pop never comes with a jump, so the address takes one of the two.
                if (ring_pop | fetch_jump)
                    fetch_addr <= ring_pop ? next_addr : loop_start;

                // Pop
                if (ring_pop) begin
                    if (in_body) begin
                        body_count <= pass_end ? 12'd1 : body_count + 12'd1;
                        if (pass_end) begin
                            if (more_passes)
                                passes_left <= passes_left - 16'd1;
                            else
                                in_body <= 1'b0;
                        end
                    end
                end
            end
        end

    assign ring_redirect_addr = loop_start;

    // LINK TO THE DECODE QUEUE

    // The decoder sits apart from the ring, so a popped word crosses in its
    // own register and the decoder answers only with registered credits.
    reg [59:0] link;

    link_credits #(
        .ADDR_WIDTH (3)
    ) word_credits (
        .clk           (core_clk),
        .rst           (core_rst),
        .clear         (arm),
        .spend         (ring_pop),
        .credit_return (word_release),
        .room          (word_room)
    );

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            word_valid <= 1'b0;
            link       <= 60'd0;
        end else begin
            word_valid <= ring_pop;
            link       <= {is_match, is_vec, is_edge, is_wait, is_set, is_ser, is_end, set_waits,
                           field_bad, loop_error, !word_good, fetch_addr, ring_word[27:0]};
        end

    assign word_data         = link[27:0];
    assign word_addr         = link[48:28];
    assign word_parity_error = link[49];
    assign word_loop_error   = link[50];
    assign word_flags        = link[59:51];

endmodule
