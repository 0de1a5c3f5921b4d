// Protocol expander that turns pattern commands into timed pin events for the four merge trees.
module expander #(
    parameter INDEX = 0
) (
    input  wire        core_clk,
    input  wire        core_rst,

    input  wire        arm,
    input  wire [20:0] start_addr,
    /* verilator lint_off SYMRSVDWORD */
    input  wire        abort,
    /* verilator lint_on SYMRSVDWORD */

    input  wire        ring_valid,
    input  wire [35:0] ring_word,
    output wire        ring_pop,
    output wire        ring_mark,
    output wire        ring_rewind,
    output wire        ring_unmark,
    output wire        ring_redirect,
    output wire [20:0] ring_redirect_addr,
    input  wire        ring_busy,

    output wire [3:0]  ev_valid,
    output wire [71:0] ev_data,
    input  wire [3:0]  ev_full,
    output wire [47:0] g_time,
    input  wire [47:0] pin_lower,
    output reg         quiet,
    output reg         done,
    output reg         program_error,
    output reg         parity_error,
    output reg  [20:0] error_addr
);

    localparam [3:0] EXPANDER = INDEX;
    localparam [1:0] K_VEC = 2'd0, K_EDGE = 2'd1, K_SER = 2'd2;

    // RUN STATE

    // live stands for armed, not aborted and not stopped by an error. It falls
    // at the edge where the abort is taken or an error flag is set, so the run
    // enable is one gate from a register and the abort input.
    reg  live;
    wire error_now;
    wire go = live & !abort;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            live <= 1'b0;
        else if (arm)
            live <= 1'b1;
        else if (abort | error_now)
            live <= 1'b0;

    // FETCH

    wire        link_valid;
    wire [27:0] link_word;
    wire        link_parity_bad;
    wire [20:0] link_addr;
    wire        link_loop_error;
    wire [7:0]  link_flags;
    wire        word_release;

    expander_fetch fetch (
        .core_clk           (core_clk),
        .core_rst           (core_rst),
        .arm                (arm),
        .start_addr         (start_addr),
        .enable             (go),
        .ring_valid         (ring_valid),
        .ring_word          (ring_word),
        .ring_pop           (ring_pop),
        .ring_mark          (ring_mark),
        .ring_rewind        (ring_rewind),
        .ring_unmark        (ring_unmark),
        .ring_redirect      (ring_redirect),
        .ring_redirect_addr (ring_redirect_addr),
        .ring_busy          (ring_busy),
        .word_valid         (link_valid),
        .word_data          (link_word),
        .word_parity_error  (link_parity_bad),
        .word_addr          (link_addr),
        .word_loop_error    (link_loop_error),
        .word_flags         (link_flags),
        .word_release       (word_release)
    );

    // DECODE QUEUE

    // Arm empties the queue and zeroes its head word, which the expander
    // registers load as their clear value.
    wire        word_valid;
    wire [27:0] word;
    wire        parity_bad;
    wire [20:0] word_addr;
    wire        word_loop_error;
    wire [7:0]  word_flags;
    wire        word_take;

    link_queue #(
        .WIDTH      (59),
        .ADDR_WIDTH (3)
    ) decode_queue (
        .clk           (core_clk),
        .rst           (core_rst),
        .clear         (arm),
        .in_valid      (link_valid),
        .in_data       ({link_flags, link_loop_error, link_parity_bad, link_addr, link_word}),
        .out_valid     (word_valid),
        .out_data      ({word_flags, word_loop_error, parity_bad, word_addr, word}),
        .out_take      (word_take),
        .credit_return (word_release)
    );

    // DECODE

    wire is_vec      = word_flags[7];
    wire is_edge     = word_flags[6];
    wire is_wait     = word_flags[5];
    wire is_set      = word_flags[4];
    wire is_ser      = word_flags[3];
    wire is_end      = word_flags[2];
    wire set_waits   = word_flags[1];
    wire program_bad = word_loop_error | word_flags[0];

    reg  end_seen;
    reg  command_valid;
    reg  queue_first_valid;
    reg  queue_second_valid;
    wire generator_busy;

    wire decode_ready = word_valid & go & !end_seen;
    wire word_fault   = decode_ready & (parity_bad | program_bad);
    wire order_stop;
    assign error_now  = order_stop | word_fault;
    wire needs_slot   = is_vec | is_edge | is_wait | is_ser;

    // A SET of the strobe offset, bit period or serial pins waits until no command in the
    // generator or the command register can still read the old value. The command queue
    // holds a command only while the command register is full.
    wire set_blocked  = set_waits & (generator_busy | command_valid);

    // The decoder needs only a free queue entry, so it never waits on the command register.
    assign word_take = decode_ready & !parity_bad & !program_bad & !set_blocked &
                       (!needs_slot | !queue_second_valid);

    // EXPANDER REGISTERS

    reg [23:0] period;
    reg [23:0] strobe_offset;
    reg [23:0] bit_period;
    reg [23:0] three_quarter;
    reg [14:0] serial_pins;
    reg        clear_registers;

    wire [23:0] set_value = word[23:0];
    wire        set_write = word_take & is_set;

    // The cycle after arm, the head word is zero and every register takes it as its clear value.
    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            clear_registers <= 1'b0;
        else
            clear_registers <= arm;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            period        <= 24'd0;
            strobe_offset <= 24'd0;
            bit_period    <= 24'd0;
            three_quarter <= 24'd0;
            serial_pins   <= 15'd0;
        end else begin
            if (clear_registers | (set_write & word[25:24] == 2'd0))
                period <= set_value;
            if (clear_registers | (set_write & word[25:24] == 2'd1))
                strobe_offset <= set_value;
            if (clear_registers | (set_write & word[25:24] == 2'd2)) begin
                bit_period    <= set_value;
                three_quarter <= {2'd0, set_value[23:2]} + {1'b0, set_value[23:2], 1'b0};
            end
            if (clear_registers | (set_write & word[25:24] == 2'd3))
                serial_pins <= set_value[14:0];
        end

    // CURSOR STEP OF THE WORD

    // A serial command steps the cursor by one bit period per cycle, 8 to 11 times, while the
    // generator expands it. This avoids a multiplier or a table of period multiples.
    reg [27:0] word_step;

    always @*
        if (is_ser)
            word_step = {4'd0, bit_period};
        else if (is_vec)
            word_step = word[25] ? 28'd0 : {4'd0, period};
        else if (is_edge)
            word_step = {8'd0, word[19:0]};
        else
            word_step = word[27:0];

    // TAKE-TIME VALUES
    // What the generator loads with a command besides its fields is worked out here and kept in
    // the command store, so that the store's read reaches the generator's registers through
    // their load multiplexers alone: the event count and the drive flag of a vector, whether
    // the first event is the last (a serial command's first event never is), and the further
    // cursor steps of a serial command.
    reg  [3:0] take_count;
    reg        take_driving;
    integer    k;

    always @* begin
        take_count   = 4'd0;
        take_driving = 1'b0;
        for (k = 0; k < 8; k = k + 1) begin
            take_count   = take_count + {3'd0, |word[3*k +: 3]};
            take_driving = take_driving | (!word[3*k+2] & (word[3*k+1] | word[3*k]));
        end
    end

    wire       take_last   = is_ser ? 1'b0 : is_edge ? 1'b1 : take_count == 4'd1;
    wire [3:0] take_repeat = !is_ser                ? 4'd0 :
                             word[27:26] == 2'd0 ? 4'd7 :
                             word[27:26] == 2'd1 ? 4'd8 + {3'd0, word[24]} + {3'd0, word[23]} :
                                                   4'd9;

    // COMMAND QUEUE
    // The command register and the two queue entries behind it are one four-entry LUT RAM,
    // read at the oldest command. The decoder writes an entry whenever the queue has room,
    // so a command reaches a free command register at the next edge, as through a bypass.
    // The two fields that decide whether the command register advances, takes the generator
    // and leaves (whether it has events, and its further cursor steps) are kept apart in
    // registers, see COMMAND FLAGS.
    wire [84:0] decoded = {take_count, take_driving, take_last,
                           is_ser ? K_SER : is_edge ? K_EDGE : K_VEC,
                           word[27:0], word_step, word_addr};
    wire [4:0]  decoded_flags = {take_repeat, is_edge | is_ser | (is_vec & |word[23:0])};

    reg  [84:0] command_store [0:3];      // no reset, the valid flags qualify each entry
    reg  [4:0]  flag_store [0:3];         // the same entries' flags, read one entry ahead
    reg  [1:0]  store_write;
    reg  [1:0]  store_read;
    reg  [3:0]  command_count;            // advances of the oldest command so far

    wire        command_free;
    wire        command_leave;
    wire        command_advance;
    wire        command_push = word_take & needs_slot;
    wire        command_load = command_free & (queue_first_valid | command_push);
    wire        queue_pop    = command_free & queue_first_valid;
    wire        queue_keep   = command_push & !(command_free & !queue_first_valid);

    always @(posedge core_clk)
        if (command_push) begin
            command_store[store_write] <= decoded;
            flag_store[store_write]    <= decoded_flags;
        end

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            queue_first_valid  <= 1'b0;
            queue_second_valid <= 1'b0;
            store_write        <= 2'd0;
            store_read         <= 2'd0;
        end else if (arm) begin
            queue_first_valid  <= 1'b0;
            queue_second_valid <= 1'b0;
            store_write        <= 2'd0;
            store_read         <= 2'd0;
        end else begin
            if (command_push)
                store_write <= store_write + 2'd1;
            if (command_leave)
                store_read <= store_read + 2'd1;

            if (queue_pop) begin
                queue_first_valid  <= queue_second_valid | command_push;
                queue_second_valid <= 1'b0;
            end else if (queue_keep) begin
                if (queue_first_valid)
                    queue_second_valid <= 1'b1;
                else
                    queue_first_valid <= 1'b1;
            end
        end

    // COMMAND REGISTER AND CURSOR

    wire        command_events_stored;
    wire [1:0]  command_kind;
    wire [27:0] command_fields;
    wire [27:0] command_step;
    wire [20:0] command_addr;
    reg  [47:0] cursor;
    wire        generator_ready;

    wire [3:0]  command_repeat;           // further cursor steps of a serial command
    wire [3:0]  command_event_count;
    wire        command_driving;
    wire        command_first_last;

    assign {command_event_count, command_driving, command_first_last,
            command_kind, command_fields, command_step, command_addr} = command_store[store_read];

    // COMMAND FLAGS
    // command_flags holds the flags of the entry at store_read whenever command_valid is set,
    // so that the command register's advance, take and leave start from flip-flops and not
    // from the store's read. When the command leaves, the flags of the next entry are loaded,
    // from the decoder if that entry is written in the same cycle; otherwise the decoder's
    // flags are loaded when it writes the entry at store_read, which is how every command
    // reaches an empty command register, also the first after arm, which sets both pointers
    // to 0. Outside these cases the register keeps its value, stale while the command
    // register is empty.
    reg  [4:0]  command_flags;
    wire [1:0]  read_after = store_read + 2'd1;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            command_flags <= 5'd0;
        else if (command_leave)
            command_flags <= (command_push & store_write == read_after) ? decoded_flags
                                                                        : flag_store[read_after];
        else if (command_push & store_write == store_read)
            command_flags <= decoded_flags;

    assign {command_repeat, command_events_stored} = command_flags;
    wire command_events  = command_events_stored & command_count == 4'd0;

    assign command_advance = command_valid & go & (!command_events | generator_ready);
    assign command_leave   = command_advance & command_count == command_repeat;
    wire   generator_take  = command_advance & command_events;
    assign command_free    = !command_valid | command_leave;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            command_valid <= 1'b0;
            command_count <= 4'd0;
        end else if (arm) begin
            command_valid <= 1'b0;
        end else if (command_load) begin
            command_valid <= 1'b1;
            command_count <= 4'd0;
        end else if (command_advance) begin
            command_count <= command_count + 4'd1;
            if (command_leave)
                command_valid <= 1'b0;
        end

    // A finished program parks the cursor at the maximum time, which the guarantee then reads.
    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            cursor <= 48'd0;
        else if (arm)
            cursor <= 48'd0;
        else if (done)
            cursor <= {48{1'b1}};
        else if (command_advance)
            cursor <= cursor + {20'd0, command_step};

    // GENERATOR

    wire        flow;
    wire        event_room;
    wire        generate_enable = go & event_room;
    wire        first_valid;
    wire [47:0] first_base;
    wire [27:0] first_offset;
    wire [4:0]  first_pin;
    wire        first_kind;
    wire [1:0]  first_value;
    wire        first_last;
    wire        first_tight;
    wire [20:0] first_addr;

    expander_generator generator (
        .core_clk      (core_clk),
        .core_rst      (core_rst),
        .clear         (arm),
        .advance       (generate_enable),
        .take          (generator_take),
        .cmd_kind      (command_kind),
        .cmd_fields    (command_fields),
        .cmd_count     (command_event_count),
        .cmd_driving   (command_driving),
        .cmd_last      (command_first_last),
        .cmd_time      (cursor),
        .cmd_addr      (command_addr),
        .strobe_offset (strobe_offset),
        .bit_period    (bit_period),
        .three_quarter (three_quarter),
        .serial_pins   (serial_pins),
        .busy          (generator_busy),
        .ready         (generator_ready),
        .out_valid     (first_valid),
        .out_base      (first_base),
        .out_offset    (first_offset),
        .out_pin       (first_pin),
        .out_kind      (first_kind),
        .out_value     (first_value),
        .out_last      (first_last),
        .out_tight     (first_tight),
        .out_addr      (first_addr)
    );

    // EVENT TIME

    // The 48-bit sum is split into two registered 24-bit halves to keep each carry chain short.
    // Both stages move on every edge, because the credits already hold room for their events.
    reg         low_valid;
    reg  [24:0] low_sum;
    reg  [23:0] low_base_high;
    reg  [3:0]  low_offset_high;
    reg  [9:0]  low_event;                // pin, kind, value, last, tight
    reg  [20:0] low_addr;

    reg         sum_valid;
    reg  [47:0] sum_time;
    reg  [9:0]  sum_info;
    reg  [20:0] sum_addr;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            low_valid       <= 1'b0;
            low_sum         <= 25'd0;
            low_base_high   <= 24'd0;
            low_offset_high <= 4'd0;
            low_event       <= 10'd0;
            low_addr        <= 21'd0;
            sum_valid       <= 1'b0;
            sum_time        <= 48'd0;
            sum_info        <= 10'd0;
            sum_addr        <= 21'd0;
        end else begin
            low_valid       <= first_valid & !arm;
            low_sum         <= {1'b0, first_base[23:0]} + {1'b0, first_offset[23:0]};
            low_base_high   <= first_base[47:24];
            low_offset_high <= first_offset[27:24];
            low_event       <= {first_pin, first_kind, first_value, first_last, first_tight};
            low_addr        <= first_addr;

            sum_valid <= low_valid & !arm;
            sum_time  <= {low_base_high + {20'd0, low_offset_high} + {23'd0, low_sum[24]},
                          low_sum[23:0]};
            sum_info  <= low_event;
            sum_addr  <= low_addr;
        end

    // EVENT QUEUE

    // The check stage may be placed apart from the generator, which therefore
    // runs on credits instead of on the check stage's flow.
    wire        event_valid;
    wire [47:0] event_time;
    wire [9:0]  event_info;
    wire [20:0] event_addr;
    wire        event_release;

    link_credits #(
        .ADDR_WIDTH (3)
    ) event_credits (
        .clk           (core_clk),
        .rst           (core_rst),
        .clear         (arm),
        .spend         (generate_enable & generator_busy),
        .credit_return (event_release),
        .room          (event_room)
    );

    link_queue #(
        .WIDTH      (79),
        .ADDR_WIDTH (3)
    ) event_queue (
        .clk           (core_clk),
        .rst           (core_rst),
        .clear         (arm),
        .in_valid      (sum_valid),
        .in_data       ({sum_time, sum_info, sum_addr}),
        .out_valid     (event_valid),
        .out_data      ({event_time, event_info, event_addr}),
        .out_take      (flow & event_valid),
        .credit_return (event_release)
    );

    wire [1:0] event_group = event_info[9:8];

    // ORDER AND HORIZON CHECK

    reg  [47:0] last_time [0:3];          // no reset, last_seen qualifies each entry
    reg  [3:0]  last_seen;
    reg  [47:0] horizon;

    reg         check_valid;
    reg  [47:0] check_time;
    reg  [9:0]  check_info;
    reg  [20:0] check_addr;
    reg         check_order_error;
    reg         check_clear;              // 18 high bits alone put the event inside the horizon
    reg         check_fresh;              // the event arrived at the last edge
    reg         check_inside;             // exact test of the event held at the last edge

    // The exact 48-bit test is registered and so lags the check stage by one cycle. An event that
    // the high bits alone admit does not wait for it, so only events within one 2^30 step of the
    // horizon lose a cycle.
    wire check_near  = check_clear | (check_inside & !check_fresh);
    wire order_error = last_seen[event_group] & (event_time < last_time[event_group]);
    assign order_stop = go & check_valid & check_order_error;

    reg  skid_valid;
    assign flow = go & !skid_valid & !(check_valid & (!check_near | check_order_error));

    // pin_lower comes from the timebase across the die, so it is registered
    // before the add. The limit only lags, which holds events longer.
    reg  [47:0] lower_seen;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            lower_seen <= 48'd0;
            horizon    <= 48'd0;
        end else begin
            lower_seen <= pin_lower;
            horizon    <= {lower_seen[47:30] + 18'd1, lower_seen[29:0]};
        end

    always @(posedge core_clk)
        if (flow & event_valid)
            last_time[event_group] <= event_time;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            last_seen <= 4'd0;
        else if (arm)
            last_seen <= 4'd0;
        else if (flow & event_valid)
            last_seen[event_group] <= 1'b1;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            check_valid       <= 1'b0;
            check_time        <= 48'd0;
            check_info        <= 10'd0;
            check_addr        <= 21'd0;
            check_order_error <= 1'b0;
            check_clear       <= 1'b0;
            check_fresh       <= 1'b0;
            check_inside      <= 1'b0;
        end else begin
            check_fresh  <= flow;
            check_inside <= check_time < horizon;
            if (arm) begin
                check_valid <= 1'b0;
            end else if (flow) begin
                check_valid       <= event_valid;
                check_time        <= event_time;
                check_info        <= event_info;
                check_addr        <= event_addr;
                check_order_error <= order_error;
                check_clear       <= event_time[47:30] < horizon[47:30];
            end
        end

    // OUTPUT

    wire check_move = flow & check_valid;

    reg         main_valid;
    reg  [47:0] main_time;
    reg  [3:0]  main_group;
    reg  [2:0]  main_pin;
    reg  [2:0]  main_action;              // kind, value
    reg         main_last;
    reg         main_tight;

    reg  [47:0] skid_time;
    reg  [9:0]  skid_info;

    wire [47:0] load_time = skid_valid ? skid_time : check_time;
    wire [9:0]  load_info = skid_valid ? skid_info : check_info;

    reg  [3:0]  full_seen;

    wire main_blocked = |(main_group & full_seen);
    wire main_write   = main_valid & !main_blocked & go;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            main_valid  <= 1'b0;
            main_time   <= 48'd0;
            main_group  <= 4'd0;
            main_pin    <= 3'd0;
            main_action <= 3'd0;
            main_last   <= 1'b0;
            main_tight  <= 1'b0;
            skid_valid  <= 1'b0;
            skid_time   <= 48'd0;
            skid_info   <= 10'd0;
        end else if (arm) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (!main_valid | main_write) begin
            main_valid  <= skid_valid | check_move;
            main_time   <= load_time;
            main_group  <= 4'b0001 << load_info[9:8];
            main_pin    <= load_info[7:5];
            main_action <= load_info[4:2];
            main_last   <= load_info[1];
            main_tight  <= load_info[0];
            skid_valid  <= 1'b0;
        end else if (check_move) begin
            skid_valid <= 1'b1;
            skid_time  <= check_time;
            skid_info  <= check_info;
        end

    // WRITE STAGE

    // The strobe, event and guarantee leave through one register, and the full
    // flags arrive through one, so that the wires to the four trees start and
    // end at a flop. A tree FIFO raises its flag with room for the two events
    // that can still be on their way.
    reg  [3:0]  write_valid;
    reg  [57:0] write_event;
    reg  [47:0] write_guarantee;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            full_seen <= 4'b1111;
        else
            full_seen <= ev_full;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            write_valid <= 4'd0;
            write_event <= 58'd0;
        end else if (arm) begin
            write_valid <= 4'd0;
        end else begin
            write_valid <= main_group & {4{main_write}};
            write_event <= {main_action[1:0], main_action[2], main_pin, EXPANDER, main_time};
        end

    assign ev_valid = write_valid;
    assign ev_data  = {14'd0, write_event};
    assign g_time   = write_guarantee;

    // GUARANTEE

    // Start times of the commands that still have an event to write, oldest first. The free
    // entry at the write pointer takes the cursor every cycle, so an empty queue reads the cursor.
    // That entry holds a stale time in the first cycle after arm, so the guarantee skips it.
    reg  [47:0] pending_time [0:15];
    reg  [3:0]  pending_write;
    reg  [3:0]  pending_read;
    reg         head_started;             // an event of the oldest command reached the output

    wire        pending_empty = pending_write == pending_read;
    wire [47:0] head_time     = pending_time[pending_read];
    wire        command_done  = main_write & main_last;

    always @(posedge core_clk)
        pending_time[pending_write] <= cursor;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            pending_write <= 4'd0;
            pending_read  <= 4'd0;
            head_started  <= 1'b0;
        end else if (arm) begin
            pending_write <= 4'd0;
            pending_read  <= 4'd0;
            head_started  <= 1'b0;
        end else begin
            if (generator_take)
                pending_write <= pending_write + 4'd1;
            if (command_done)
                pending_read <= pending_read + 4'd1;

            if (command_done)
                head_started <= 1'b0;
            else if (main_valid)
                head_started <= 1'b1;
        end

    // The guarantee is chosen one edge late, from the head time and the main time of the
    // cycle before, so that the choice and the arm clear take one LUT per bit of the write
    // register. The time field of the write register is that main time.
    reg         guarantee_update;
    reg         guarantee_tight;
    reg  [47:0] head_time_last;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            guarantee_update <= 1'b0;
            guarantee_tight  <= 1'b0;
            head_time_last   <= 48'd0;
        end else begin
            guarantee_update <= go & !clear_registers & (main_valid | !head_started);
            guarantee_tight  <= main_valid & main_tight;
            head_time_last   <= head_time;
        end

    // A choice made in the cycle of arm still reads the last run, so the clear holds for the
    // edge after arm as well.
    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            write_guarantee <= 48'd0;
        else if (arm | clear_registers)
            write_guarantee <= 48'd0;
        else if (guarantee_update)
            write_guarantee <= guarantee_tight ? write_event[47:0] : head_time_last;

    // STATUS

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            end_seen      <= 1'b0;
            done          <= 1'b0;
            quiet         <= 1'b0;
            program_error <= 1'b0;
            parity_error  <= 1'b0;
            error_addr    <= 21'd0;
        end else if (arm) begin
            end_seen      <= 1'b0;
            done          <= 1'b0;
            quiet         <= 1'b0;
            program_error <= 1'b0;
            parity_error  <= 1'b0;
            error_addr    <= 21'd0;
        end else begin
            if (word_take & is_end)
                end_seen <= 1'b1;

            done  <= end_seen & !command_valid & !queue_first_valid & pending_empty;
            quiet <= go & (done | (main_valid & main_blocked) |
                           (check_valid & !check_near & !main_valid));

            // The check stage holds an older command than the decoder, so its error wins a tie.
            if (order_stop) begin
                program_error <= 1'b1;
                error_addr    <= check_addr;
            end else if (word_fault) begin
                parity_error  <= parity_bad;
                program_error <= !parity_bad;
                error_addr    <= word_addr;
            end
        end

endmodule
