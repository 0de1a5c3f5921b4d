// Formatter for one channel, applying FIFO entries on the pin grid.
module formatter (
    input  wire        clk,
    input  wire        rst,
    input  wire        read_rst,       // FIFO read side in reset
    input  wire        arm,
    input  wire        abort,
    input  wire [31:0] pin_time,
    input  wire        running,

    output wire        fifo_read,
    output wire        fifo_output,    // load the RAM output register
    input  wire        fifo_empty,
    input  wire [35:0] fifo_data,

    input  wire        comp_high,
    input  wire        comp_low,
    output reg         drive_data,
    output reg         drive_enable,
    output reg         strobe_valid,
    output reg         strobe_fail,
    output reg         strobe_high,
    output reg         strobe_low,
    output reg         late,
    output wire        busy            // an entry or a strobe result is still in flight
);

    // LOCAL PIN TIME
    // Every formatter keeps its own copy of pin time so that the due
    // compare stays local. The keep attribute stops synthesis from merging
    // the copies of a group into one far-away register.
    reg [31:0] upcoming;               // pin time of the following cycle
    reg        upcoming_run;
    reg [31:0] now;
    reg        go;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst) begin
            upcoming     <= 32'd0;
            upcoming_run <= 1'b0;
        end else begin
            upcoming     <= pin_time;
            upcoming_run <= running;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            now <= 32'd0;
            go  <= 1'b0;
        end else begin
            now <= upcoming;
            go  <= upcoming_run & ~abort;
        end

    // HEAD PIPELINE
    // The RAM array output, the RAM output register, next_entry and
    // head_entry each hold one entry and move when the stage after them is
    // free or moving. The due flag is computed a cycle ahead against
    // upcoming, so the fire decision is a single gate on registers.
    reg        array_valid;
    reg        ram_valid;
    reg        next_valid;
    reg [35:0] next_entry;
    reg        head_valid;
    reg [35:0] head_entry;
    reg        head_due;

    wire fire = head_valid & head_due & go;
    wire move_head = next_valid & (~head_valid | fire);
    wire move_next = ram_valid & (~next_valid | move_head);
    wire move_out = array_valid & (~ram_valid | move_next);

    assign fifo_read = ~fifo_empty & (~array_valid | move_out);
    assign fifo_output = move_out;

    always @(posedge clk or posedge read_rst)
        if (read_rst) begin
            array_valid <= 1'b0;
            ram_valid   <= 1'b0;
            next_valid  <= 1'b0;
            head_valid  <= 1'b0;
            head_due    <= 1'b0;
        end else begin
            array_valid <= fifo_read | (array_valid & ~move_out);
            ram_valid   <= move_out | (ram_valid & ~move_next);
            next_valid  <= move_next | (next_valid & ~move_head);
            head_valid  <= move_head | (head_valid & ~fire);
            head_due    <= move_head ? next_entry[31:0] == upcoming
                                     : head_entry[31:0] == upcoming;
        end

    always @(posedge clk) begin
        if (move_next)
            next_entry <= fifo_data;
        if (move_head)
            head_entry <= next_entry;
    end

    // LATE CHECK
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] ahead = head_entry[31:0] - now;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         late_hit;

    always @(posedge clk or posedge rst)
        if (rst) begin
            late_hit <= 1'b0;
            late     <= 1'b0;
        end else if (arm) begin
            late_hit <= 1'b0;
            late     <= 1'b0;
        end else begin
            late_hit <= head_valid & go & ahead[31];
            late     <= late | late_hit;
        end

    // DRIVE
    always @(posedge clk or posedge rst)
        if (rst) begin
            drive_data   <= 1'b0;
            drive_enable <= 1'b0;
        end else if (arm) begin
            drive_data   <= 1'b0;
            drive_enable <= 1'b0;
        end else if (abort) begin
            drive_enable <= 1'b0;
        end else if (fire) begin
            case (head_entry[33:32])
                2'd1: begin drive_data <= 1'b0; drive_enable <= 1'b1; end
                2'd2: begin drive_data <= 1'b1; drive_enable <= 1'b1; end
                2'd3: drive_enable <= 1'b0;
                default: ;
            endcase
        end

    // STROBE
    // The expectation waits three cycles so that it meets the comparator
    // sample of its own tick, which arrives through the input I/O register
    // and one fabric register.
    reg [1:0] expect_launch;
    reg [1:0] expect_pad;
    reg [1:0] expect_sample;
    reg       pass;

    always @(*)
        case (expect_sample)
            2'd1:    pass = comp_low;
            2'd2:    pass = comp_high;
            2'd3:    pass = ~comp_high & ~comp_low;
            default: pass = 1'b1;
        endcase

    always @(posedge clk or posedge rst)
        if (rst) begin
            expect_launch <= 2'd0;
            expect_pad    <= 2'd0;
            expect_sample <= 2'd0;
            strobe_valid  <= 1'b0;
            strobe_fail   <= 1'b0;
            strobe_high   <= 1'b0;
            strobe_low    <= 1'b0;
        end else begin
            expect_launch <= (fire & ~arm) ? head_entry[35:34] : 2'd0;
            expect_pad    <= arm ? 2'd0 : expect_launch;
            expect_sample <= arm ? 2'd0 : expect_pad;
            strobe_valid  <= expect_sample != 2'd0;
            strobe_fail   <= ~pass;
            strobe_high   <= comp_high;
            strobe_low    <= comp_low;
        end

    assign busy = array_valid | ram_valid | next_valid | head_valid | (|expect_launch) |
                  (|expect_pad) | (|expect_sample) | strobe_valid;

endmodule
