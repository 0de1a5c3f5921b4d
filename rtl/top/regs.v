// Register map on ctl_clk, served to the host port by a four-phase handshake.
module regs #(
    parameter START_LATENCY = 24
) (
    input  wire              ctl_clk,
    input  wire              ctl_rst,
    input  wire              ctl_por_rst,

    // HOST REQUEST
    input  wire              host_req,       // sram domain, the fields below are held while it is up
    input  wire              host_write,
    input  wire [11:0]       host_addr,
    input  wire [31:0]       host_wdata,
    input  wire [31:0]       prefetch_parity,
    input  wire [9:0]        fail_held,
    input  wire              fail_overflow,
    input  wire [31:0]       fail_dropped,
    output reg               host_ack,
    output reg  [31:0]       host_rdata,
    output reg  [2:0]        host_status,
    output reg               run_busy,       // armed, ready or running, for the host engine

    // RUN CONTROL
    input  wire [2:0]        run_state,
    input  wire [7:0]        abort_cause,
    input  wire              ref_good,
    input  wire [2:0]        lock_status,
    input  wire              trig_early_seen,
    input  wire              arm_allowed,
    output reg               arm_cmd,
    output reg               abort_cmd,
    output reg  [4:0]        soft_reset,     // core, pin, sram, ctl and rx

    // CONFIGURATION
    output reg  [12*21-1:0]  start_addr,
    output reg  [32*5-1:0]   pin_priority,
    output reg  [15:0]       match_delay,

    // OTHER DOMAINS
    input  wire              core_clk,
    input  wire              core_rst,
    input  wire [32*16-1:0]  conflicts,
    input  wire [31:0]       error_info,

    input  wire              pin_clk,
    input  wire              pin_rst,
    input  wire [32*16-1:0]  fail_count,
    input  wire [4:0]        late_pin
);

    localparam STATUS_OK        = 3'd0;
    localparam STATUS_REFUSED   = 3'd1;
    localparam STATUS_NO_REF    = 3'd2;
    localparam STATUS_BAD       = 3'd3;
    localparam STATUS_BAD_VALUE = 3'd4;

    localparam IDLE    = 2'd0;
    localparam SAMPLE  = 2'd1;
    localparam RESPOND = 2'd2;

    reg        core_request;
    reg        pin_request;
    reg  [5:0] sample_select;
    wire [32:0] sample_one_hot = sample_select[5] ? {1'b1, 32'd0} : {1'b0, 32'd1 << sample_select[4:0]};
    wire       core_done;
    wire       pin_done;
    wire [31:0] core_value;
    wire [31:0] pin_value;

    snapshot_read #(.WIDTH(16)) core_snapshot (
        .ctl_clk         (ctl_clk),
        .ctl_rst         (ctl_por_rst),
        .request         (core_request),
        .select          (sample_one_hot),
        .done            (core_done),
        .value           (core_value),
        .source_clk      (core_clk),
        .source_rst      (core_rst),
        .source_counters (conflicts),
        .source_status   (error_info)
    );

    snapshot_read #(.WIDTH(16)) pin_snapshot (
        .ctl_clk         (ctl_clk),
        .ctl_rst         (ctl_por_rst),
        .request         (pin_request),
        .select          (sample_one_hot),
        .done            (pin_done),
        .value           (pin_value),
        .source_clk      (pin_clk),
        .source_rst      (pin_rst),
        .source_counters (fail_count),
        .source_status   ({27'd0, late_pin})
    );

    // DECODE
    wire       req_sync;
    wire [7:0] word = host_addr[9:2];
    wire [4:0] index = host_addr[6:2];
    wire       aligned = (host_addr[1:0] == 2'b00) && (host_addr[11:10] == 2'b00);
    wire       in_run = (run_state == 3'd1) || (run_state == 3'd2) || (run_state == 3'd3);

    wire is_control  = aligned && word == 8'h01;
    wire is_start    = aligned && host_addr[9:6] == 4'h1 && host_addr[5:2] < 4'd12;
    wire is_priority = aligned && host_addr[9:7] == 3'b001;
    wire is_conflict = aligned && host_addr[9:7] == 3'b010;
    wire is_failcnt  = aligned && host_addr[9:7] == 3'b011;
    wire is_error    = aligned && word == 8'h05;
    wire is_late     = aligned && word == 8'h06;
    wire is_delay    = aligned && word == 8'h0A;
    wire is_config   = is_start || is_priority || is_delay;
    wire value_bad   = is_start ? host_wdata[31:21] != 11'd0 :
                       is_delay ? host_wdata[31:16] != 16'd0 || host_wdata[15:6] == 10'd0 :
                                  host_wdata[31:5] != 27'd0;

    // START_ADDR read back
    wire [11:0] start_hit;
    wire [20:0] start_read;

    genvar slot;
    generate
        for (slot = 0; slot < 12; slot = slot + 1) begin : hit
            assign start_hit[slot] = (host_addr[5:2] == slot);
        end
    endgenerate

    pair_select #(.WIDTH(21), .ENTRIES(12)) start_select (
        .data (start_addr),
        .hit  (start_hit),
        .out  (start_read)
    );

    reg        refused;
    reg        known;
    reg [31:0] read_value;

    always @(*) begin
        known      = 1'b1;
        read_value = 32'd0;
        if (!aligned)
            known = 1'b0;
        else if (is_start)
            read_value = {11'd0, start_read};
        else if (is_priority)
            read_value = {27'd0, pin_priority[5*index +: 5]};
        else
            case (word)
                8'h00:   read_value = 32'h504D5301;
                8'h02:   read_value = {23'd0, refused, trig_early_seen, lock_status, ref_good, run_state};
                8'h03:   read_value = {24'd0, abort_cause};
                8'h04:   read_value = START_LATENCY;
                8'h07:   read_value = prefetch_parity;
                8'h08:   read_value = {15'd0, fail_overflow, 6'd0, fail_held};
                8'h09:   read_value = fail_dropped;
                8'h0A:   read_value = {16'd0, match_delay};
                default: known = 1'b0;
            endcase
    end

    sync_bits req_sync_ctl (
        .clk      (ctl_clk),
        .rst      (ctl_por_rst),
        .async_in (host_req),
        .sync_out (req_sync)
    );

    // HANDSHAKE
    // The handshake and the command pulses run on the power-on reset, so a
    // write that resets the ctl domain still completes and is not repeated.
    reg [1:0] state;
    reg       refuse_now;
    reg       read_status;

    always @(posedge ctl_clk or posedge ctl_por_rst)
        if (ctl_por_rst) begin
            state         <= IDLE;
            host_ack      <= 1'b0;
            host_rdata    <= 32'd0;
            host_status   <= STATUS_OK;
            core_request  <= 1'b0;
            pin_request   <= 1'b0;
            sample_select <= 6'd0;
            arm_cmd       <= 1'b0;
            abort_cmd     <= 1'b0;
            soft_reset    <= 5'd0;
            refuse_now    <= 1'b0;
            read_status   <= 1'b0;
        end else begin
            core_request <= 1'b0;
            pin_request  <= 1'b0;
            arm_cmd      <= 1'b0;
            abort_cmd    <= 1'b0;
            soft_reset   <= 5'd0;
            refuse_now   <= 1'b0;
            read_status  <= 1'b0;

            case (state)
                IDLE:
                    if (req_sync && !host_ack && !ctl_rst) begin
                        if (!host_write && (is_conflict || is_error)) begin
                            core_request  <= 1'b1;
                            sample_select <= is_error ? 6'd32 : {1'b0, index};
                            state         <= SAMPLE;
                        end else if (!host_write && (is_failcnt || is_late)) begin
                            pin_request   <= 1'b1;
                            sample_select <= is_late ? 6'd32 : {1'b0, index};
                            state         <= SAMPLE;
                        end else begin
                            host_rdata  <= 32'd0;
                            host_status <= STATUS_OK;
                            if (host_write) begin
                                if (is_control) begin
                                    if (host_wdata[1])
                                        abort_cmd <= 1'b1;
                                    else if (host_wdata[0] && arm_allowed)
                                        arm_cmd <= 1'b1;
                                    else if (host_wdata[0]) begin
                                        refuse_now  <= 1'b1;
                                        host_status <= in_run ? STATUS_REFUSED : STATUS_NO_REF;
                                    end
                                    soft_reset <= host_wdata[12:8];
                                end else if (is_config && value_bad)
                                    host_status <= STATUS_BAD_VALUE;
                                else if (is_config && in_run) begin
                                    refuse_now  <= 1'b1;
                                    host_status <= STATUS_REFUSED;
                                end else if (!is_config)
                                    host_status <= STATUS_BAD;
                            end else if (is_control || !known)
                                host_status <= STATUS_BAD;
                            else begin
                                host_rdata  <= read_value;
                                read_status <= (word == 8'h02);
                            end
                            host_ack <= 1'b1;
                            state    <= RESPOND;
                        end
                    end
                SAMPLE:
                    if (core_done || pin_done) begin
                        host_rdata  <= core_done ? core_value : pin_value;
                        host_status <= STATUS_OK;
                        host_ack    <= 1'b1;
                        state       <= RESPOND;
                    end
                default:
                    if (!req_sync) begin
                        host_ack <= 1'b0;
                        state    <= IDLE;
                    end
            endcase
        end

    // CONFIGURATION REGISTERS
    // Written only outside a run, so the core domain takes them without a
    // synchronizer at the next arm.
    integer entry;

    wire config_write = (state == IDLE) && req_sync && !host_ack && !ctl_rst && host_write && is_config && !in_run
                        && !value_bad;

    always @(posedge ctl_clk or posedge ctl_rst)
        if (ctl_rst) begin
            start_addr <= {12*21{1'b0}};
            pin_priority <= {32*5{1'b0}};
            match_delay <= 16'd112;
            refused    <= 1'b0;
        end else begin
            for (entry = 0; entry < 12; entry = entry + 1)
                if (config_write && is_start && host_addr[5:2] == entry[3:0])
                    start_addr[21*entry +: 21] <= host_wdata[20:0];
            for (entry = 0; entry < 32; entry = entry + 1)
                if (config_write && is_priority && index == entry[4:0])
                    pin_priority[5*entry +: 5] <= host_wdata[4:0];
            if (config_write && is_delay)
                match_delay <= host_wdata[15:0];

            if (refuse_now)
                refused <= 1'b1;
            else if (read_status)
                refused <= 1'b0;
        end

    // RUN STATE FOR THE HOST ENGINE
    // Raised by the arm pulse at the edge where run_state shows armed, and
    // lowered at the edge where a STATUS read would first show the run ended.
    always @(posedge ctl_clk or posedge ctl_por_rst)
        if (ctl_por_rst)
            run_busy <= 1'b0;
        else
            run_busy <= in_run | arm_cmd;

endmodule
