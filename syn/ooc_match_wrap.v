// Timing harness around the match unit and the fail logger, with twelve expander stand-ins.
module ooc_match_wrap (
    input  wire core_clk,
    input  wire pin_clk,
    input  wire sram_clk,
    input  wire reset_n,
    input  wire core_in,
    input  wire pin_in,
    input  wire sram_in,
    output reg  core_out,
    output reg  pin_out,
    output reg  sram_out
);

    // RESETS
    wire core_rst;
    wire pin_rst;
    wire sram_rst;

    reset_sync core_reset (.clk(core_clk), .async_rst(~reset_n), .rst(core_rst));
    reset_sync pin_reset  (.clk(pin_clk),  .async_rst(~reset_n), .rst(pin_rst));
    reset_sync sram_reset (.clk(sram_clk), .async_rst(~reset_n), .rst(sram_rst));

    // EXPANDER STAND-INS
    // Each expander's request fields come from its own stretch of a shift
    // chain, and its answer passes a two-flop synchronizer as it would in
    // the expander.
    reg  [623:0] core_chain;
    wire [11:0]  match_answer;
    wire [11:0]  match_hit;
    wire [11:0]  answer_seen;
    reg  [11:0]  hit_seen;

    always @(posedge core_clk)
        core_chain <= {core_chain[622:0], core_in};

    sync_bits #(.WIDTH(12)) answer_sync (
        .clk      (core_clk),
        .rst      (core_rst),
        .async_in (match_answer),
        .sync_out (answer_seen)
    );

    always @(posedge core_clk) begin
        hit_seen <= match_hit;
        core_out <= ^answer_seen ^ ^hit_seen;
    end

    wire [11:0]  match_request;
    wire [383:0] match_tick;
    wire [23:0]  match_group;
    wire [191:0] match_codes;
    wire [11:0]  match_record;

    genvar e;
    generate
        for (e = 0; e < 12; e = e + 1) begin : stand_in
            assign match_request[e]          = core_chain[52*e];
            assign match_tick[32*e +: 32]    = core_chain[52*e + 1 +: 32];
            assign match_group[2*e +: 2]     = core_chain[52*e + 33 +: 2];
            assign match_codes[16*e +: 16]   = core_chain[52*e + 35 +: 16];
            assign match_record[e]           = core_chain[52*e + 51];
        end
    endgenerate

    // PIN SIDE
    reg  [66:0] pin_chain;
    reg  [47:0] pin_time;
    reg  [2:0]  sram_chain;

    always @(posedge pin_clk) begin
        pin_chain <= {pin_chain[65:0], pin_in};
        pin_time  <= pin_time + {47'd0, pin_chain[66]};
    end

    wire         late;
    wire [4:0]   late_pin;
    wire [110:0] tick_levels;
    wire         record_waiting;
    wire [13:0]  record_fields;
    wire [110:0] record_stored;
    wire         record_take;
    wire         records_lost;
    wire [511:0] fail_count;
    wire         published;
    wire         record_valid;
    wire [143:0] record;
    wire [31:0]  records_freed;
    wire [9:0]   records_held;
    wire         overflow;
    wire [31:0]  dropped;
    wire         counts_final;

    match_unit u_match_unit (
        .pin_clk        (pin_clk),
        .pin_rst        (pin_rst),
        .pin_arm        (pin_chain[0]),
        .pin_abort      (pin_chain[1]),
        .pin_time       (pin_time),
        .match_request  (match_request),
        .match_tick     (match_tick),
        .match_group    (match_group),
        .match_codes    (match_codes),
        .match_record   (match_record),
        .match_answer   (match_answer),
        .match_hit      (match_hit),
        .late           (late),
        .late_pin       (late_pin),
        .tick_levels    (tick_levels),
        .record_waiting (record_waiting),
        .record_fields  (record_fields),
        .record_stored  (record_stored),
        .record_take    (record_take),
        .records_lost   (records_lost)
    );

    fail_logger u_fail_logger (
        .pin_clk       (pin_clk),
        .pin_rst       (pin_rst),
        .pin_arm       (pin_chain[0]),
        .pin_abort     (pin_chain[1]),
        .pin_time      (pin_time),
        .strobe_fail   (pin_chain[35:4]),
        .strobe_high   (pin_chain[33:2]),
        .strobe_low    (pin_chain[65:34]),
        .tick_levels   (tick_levels),
        .match_waiting (record_waiting),
        .match_fields  (record_fields),
        .match_stored  (record_stored),
        .match_lost    (records_lost),
        .match_take    (record_take),
        .fail_count    (fail_count),
        .published     (published),
        .sram_clk      (sram_clk),
        .sram_rst      (sram_rst),
        .read_request  (sram_chain[0]),
        .read_rewind   (sram_chain[1]),
        .read_confirm  (sram_chain[2]),
        .record_valid  (record_valid),
        .record        (record),
        .records_freed (records_freed),
        .records_held  (records_held),
        .overflow      (overflow),
        .dropped       (dropped),
        .counts_final  (counts_final)
    );

    // the fail counts are folded in two register stages
    reg  [7:0] count_fold;
    integer    part;

    always @(posedge pin_clk) begin
        for (part = 0; part < 8; part = part + 1)
            count_fold[part] <= ^fail_count[64*part +: 64];
        pin_out <= late ^ ^late_pin ^ ^count_fold ^ published;
    end

    // SRAM SIDE
    always @(posedge sram_clk) begin
        sram_chain <= {sram_chain[1:0], sram_in};
        sram_out   <= record_valid ^ ^record ^ ^records_freed ^ ^records_held ^ overflow ^ ^dropped ^
                      counts_final;
    end

endmodule
