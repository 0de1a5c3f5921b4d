// Holding register and same-tick conflict resolution for one pin.
module pin_resolver #(
    parameter [2:0] PIN = 3'd0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        arm,
    input  wire        clear,

    input  wire        event_valid,
    input  wire [57:0] event_data,
    input  wire        event_same,     // same time as the stream's previous event
    input  wire [47:0] watermark,      // sampled one edge before event_data
    input  wire [4:0]  pin_priority,

    output reg         write_enable,
    output reg  [35:0] write_data,
    output reg         conflict_seen,
    output wire        busy,
    output wire        holding
);

    // FAN-OUT STAGE 2
    // The keep attribute stops synthesis from merging the eight pins'
    // copies back into stage 1, which would leave one register driving the
    // whole group.
    reg        near_valid;
    reg [47:0] near_time;
    reg [3:0]  near_expander;
    reg        near_kind;
    reg [1:0]  near_value;
    reg [47:0] near_watermark;
    reg        near_repeat;    // near_time equals held_time, valid with held_valid
    reg        tick_unchanged; // no later tick in the stream since this pin's last event

    // The root hands over events in key order, so an event has the time of
    // this pin's last one exactly when every stream event since then had the
    // time of the one before it. The group makes that one-bit compare once,
    // which keeps a 48-bit equality out of every pin.
    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst) begin
            near_valid     <= 1'b0;
            near_time      <= 48'd0;
            near_expander  <= 4'd0;
            near_kind      <= 1'b0;
            near_value     <= 2'd0;
            near_watermark <= 48'd0;
            near_repeat    <= 1'b0;
            tick_unchanged <= 1'b0;
        end else begin
            near_valid     <= event_valid & (event_data[54:52] == PIN) & ~clear;
            near_time      <= event_data[47:0];
            near_expander  <= event_data[51:48];
            near_kind      <= event_data[55];
            near_value     <= event_data[57:56];
            near_watermark <= watermark;
            near_repeat    <= tick_unchanged & event_same;
            if (event_valid)
                tick_unchanged <= (event_data[54:52] == PIN) | (tick_unchanged & event_same);
        end

    // HOLDING REGISTER
    reg        held_valid;
    reg [47:0] held_time;
    reg [1:0]  held_drive;
    reg [3:0]  drive_owner;
    reg [1:0]  held_strobe;
    reg [3:0]  strobe_owner;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [48:0] margin = {1'b0, held_time} - {1'b0, near_watermark};
    /* verilator lint_on UNUSEDSIGNAL */
    wire       same_tick = held_valid & near_repeat;
    wire       passed = margin[48];
    wire       write_out = held_valid & (near_valid ? ~same_tick : passed);
    wire       merge = near_valid & same_tick;

    wire [1:0] slot_code = near_kind ? held_strobe : held_drive;
    wire [3:0] slot_owner = near_kind ? strobe_owner : drive_owner;
    wire       slot_taken = slot_code != 2'd0;
    wire       other_owner = slot_taken & (slot_owner != near_expander);
    wire       preferred = pin_priority[4] & (pin_priority[3:0] == near_expander);
    wire       take_slot = ~other_owner | preferred;
    wire       conflict = merge & other_owner;

    always @(posedge clk or posedge rst)
        if (rst) begin
            held_valid   <= 1'b0;
            held_time    <= 48'd0;
            held_drive   <= 2'd0;
            drive_owner  <= 4'd0;
            held_strobe  <= 2'd0;
            strobe_owner <= 4'd0;
        end else if (clear) begin
            held_valid   <= 1'b0;
            held_drive   <= 2'd0;
            held_strobe  <= 2'd0;
        end else if (near_valid & ~same_tick) begin
            held_valid   <= 1'b1;
            held_time    <= near_time;
            held_drive   <= near_kind ? 2'd0 : near_value;
            drive_owner  <= near_expander;
            held_strobe  <= near_kind ? near_value : 2'd0;
            strobe_owner <= near_expander;
        end else if (merge) begin
            if (take_slot & ~near_kind) begin
                held_drive  <= near_value;
                drive_owner <= near_expander;
            end
            if (take_slot & near_kind) begin
                held_strobe  <= near_value;
                strobe_owner <= near_expander;
            end
        end else if (write_out) begin
            held_valid  <= 1'b0;
            held_drive  <= 2'd0;
            held_strobe <= 2'd0;
        end

    // WRITE STAGE
    always @(posedge clk or posedge rst)
        if (rst) begin
            write_enable <= 1'b0;
            write_data   <= 36'd0;
        end else begin
            write_enable <= write_out & ~clear;
            write_data   <= {held_strobe, held_drive, held_time[31:0]};
        end

    // CONFLICT
    // The group counts conflict_seen in its shared conflict counters.
    always @(posedge clk or posedge rst)
        if (rst)
            conflict_seen <= 1'b0;
        else
            conflict_seen <= conflict & ~clear & ~arm;

    assign busy    = near_valid | write_enable;
    assign holding = held_valid;

endmodule
