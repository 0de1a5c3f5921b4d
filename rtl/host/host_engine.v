// Host protocol engine: frame checks, session and sequence, commands and responses on sram_clk.
module host_engine #(
    parameter WATCHDOG       = 1,           // upgrade image only
    parameter STEP_BITS      = 24,          // 2^24 sram_clk cycles, 134.2 ms
    parameter WATCHDOG_STEPS = 447,         // 59.99 s after configuration
    parameter SILENCE_STEPS  = 76           // take over after 10.07 to 10.20 s
) (
    input  wire         sram_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire         sram_rst,         // asserted and released on sram_clk
    /* verilator lint_on SYNCASYNCNET */
    input  wire [3:0]   slot_id,

    // RECEIVE BUFFER
    input  wire         rx_frame_valid,
    input  wire [10:0]  rx_frame_length,
    output reg  [10:0]  rx_read_addr,
    input  wire [7:0]   rx_read_data,
    output reg          rx_frame_done,
    input  wire [159:0] rx_counts,

    // TRANSMIT BUFFER
    output reg          tx_write,
    output reg  [11:0]  tx_write_addr,
    output reg  [7:0]   tx_write_data,
    output reg          tx_start,
    output reg  [11:0]  tx_start_addr,
    output reg  [10:0]  tx_length,
    input  wire         tx_busy,

    // HOST PORT
    output reg          cmd_valid,
    output reg          cmd_write,
    output reg  [1:0]   cmd_space,
    output reg  [20:0]  cmd_addr,
    output reg  [35:0]  cmd_wdata,
    input  wire         cmd_ready,
    input  wire         rsp_valid,
    input  wire [35:0]  rsp_data,
    input  wire [2:0]   rsp_status,

    // RUN CONTROL
    input  wire         run_busy,         // ctl domain, armed, ready or running

    // FAIL BUFFER
    output reg          fail_read_request,
    output reg          fail_read_rewind,
    output reg          fail_read_confirm,
    input  wire         fail_record_valid,
    input  wire [143:0] fail_record,
    input  wire [31:0]  fail_records_freed,
    input  wire [9:0]   fail_records_held,
    input  wire         fail_overflow,
    input  wire [31:0]  fail_dropped,

    // FLASH
    output reg          flash_op_valid,
    output reg  [2:0]   flash_op,
    output reg  [23:0]  flash_op_address,
    output reg  [10:0]  flash_op_count,
    input  wire         flash_op_ready,
    input  wire         flash_write_request,
    output reg          flash_write_valid,
    output reg  [7:0]   flash_write_data,
    input  wire         flash_read_valid,
    input  wire [7:0]   flash_read_data,
    input  wire         flash_op_done,
    input  wire         flash_op_failed,
    input  wire         flash_op_busy,
    output reg          flash_reboot,
    output reg          flash_fallback,   // level: PROGRAMN without a slot check

    // PHY MANAGEMENT
    output reg          mdio_start,
    output reg          mdio_read,
    output reg  [4:0]   mdio_phy,
    output reg  [4:0]   mdio_register,
    output reg  [15:0]  mdio_write_data,
    output reg          phy_reset_request,
    input  wire         mdio_busy,
    input  wire [15:0]  mdio_read_data
);

    localparam [7:0] OK            = 8'd0;
    localparam [7:0] STALE_SESSION = 8'd1;
    localparam [7:0] BAD_SEQUENCE  = 8'd2;
    localparam [7:0] BAD_COMMAND   = 8'd3;
    localparam [7:0] BAD_LENGTH    = 8'd4;
    localparam [7:0] BAD_ADDRESS   = 8'd5;
    localparam [7:0] RUN_ACTIVE    = 8'd6;
    localparam [7:0] FLASH_FAILED  = 8'd7;
    localparam [7:0] FLASH_BUSY    = 8'd8;
    localparam [7:0] NO_REFERENCE  = 8'd9;
    localparam [7:0] BAD_VALUE     = 8'd10;
    localparam [7:0] NOT_OWNER     = 8'd11;

    localparam [10:0] PAYLOAD_START = 11'd54;   // Ethernet, IPv4, UDP and protocol headers
    localparam [10:0] ARGUMENT_END  = 11'd62;   // first byte after the fixed request arguments

    localparam [5:0] IDLE          = 6'd0;
    localparam [5:0] PARSE         = 6'd1;
    localparam [5:0] CHECK         = 6'd2;
    localparam [5:0] CHECK_LATE    = 6'd3;
    localparam [5:0] DECIDE        = 6'd4;
    localparam [5:0] EXECUTE       = 6'd5;
    localparam [5:0] VALIDATE      = 6'd6;
    localparam [5:0] DISPATCH      = 6'd7;
    localparam [5:0] ACCESS        = 6'd8;
    localparam [5:0] REGISTER_DONE = 6'd9;
    localparam [5:0] WRITE_GATHER  = 6'd10;
    localparam [5:0] WRITE_NEXT    = 6'd11;
    localparam [5:0] READ_ISSUE    = 6'd12;
    localparam [5:0] READ_DONE     = 6'd13;
    localparam [5:0] FAIL_REWIND   = 6'd14;
    localparam [5:0] FAIL_INDEX    = 6'd15;
    localparam [5:0] FAIL_REQUEST  = 6'd16;
    localparam [5:0] FAIL_WAIT     = 6'd17;
    localparam [5:0] FAIL_CHECK    = 6'd18;
    localparam [5:0] FAIL_HEAD     = 6'd19;
    localparam [5:0] FLASH_ISSUE   = 6'd20;
    localparam [5:0] FLASH_RUN     = 6'd21;
    localparam [5:0] STATUS_FIRST  = 6'd22;
    localparam [5:0] STATUS_BUILD  = 6'd23;
    localparam [5:0] DRAIN         = 6'd24;
    localparam [5:0] RESULT        = 6'd25;
    localparam [5:0] SUM_FIRST     = 6'd26;
    localparam [5:0] SUM_SECOND    = 6'd27;
    localparam [5:0] SUM_FOLD      = 6'd28;
    localparam [5:0] SUM_LAST      = 6'd29;
    localparam [5:0] HEADER        = 6'd30;
    localparam [5:0] SEND          = 6'd31;
    localparam [5:0] FREE          = 6'd32;
    localparam [5:0] HOLD          = 6'd33;
    localparam [5:0] CONTROL_DONE  = 6'd34;
    localparam [5:0] BLOCK         = 6'd35;
    localparam [5:0] FAIL_SETTLE   = 6'd36;
    localparam [5:0] FAIL_ARRIVE   = 6'd37;
    localparam [5:0] FAIL_FREED    = 6'd38;
    localparam [5:0] FAIL_LATE     = 6'd39;
    localparam [5:0] REFUSE_OWNER  = 6'd40;
    localparam [5:0] TAKE_OVER     = 6'd41;

    // SLOT ID
    wire [3:0] slot;

    sync_bits #(.WIDTH(4)) slot_sync (
        .clk      (sram_clk),
        .rst      (1'b0),
        .async_in (slot_id),
        .sync_out (slot)
    );

    // RUN STATE
    wire run_seen;

    sync_bits run_sync (
        .clk      (sram_clk),
        .rst      (sram_rst),
        .async_in (run_busy),
        .sync_out (run_seen)
    );

    // KEPT STATE
    // These registers are outside the reset. The sram_clk reset of the host
    // units is asserted synchronously, so it can be used here as data.
    reg  [15:0] session;
    reg         session_loaded;
    reg         reset_before;
    reg  [47:0] mac_value;
    reg         mac_written;
    reg  [15:0] mac_high_staged;
    reg  [31:0] ip_value;
    reg         ip_written;
    reg  [47:0] previous_mac;
    reg  [31:0] previous_ip;
    reg         previous_valid;            // previous address still accepted
    reg  [31:0] engine_dropped;
    reg  [3:0]  cancelled;                 // actions cut by an sram_clk reset after their OK
    reg  [3:0]  cancel_watch;              // actions waiting, one cycle old
    reg  [STEP_BITS-1:0] step_count;
    reg         step;                      // one cycle in 2^STEP_BITS
    reg  [8:0]  watchdog_count;
    reg         watchdog_off;

    initial begin
        session         = 16'd0;
        session_loaded  = 1'b0;
        reset_before    = 1'b0;
        mac_value       = 48'h0250_5300_0000;
        mac_written     = 1'b0;
        mac_high_staged = 16'h0250;
        ip_value        = 32'hC0A8_5010;
        ip_written      = 1'b0;
        previous_mac    = 48'd0;
        previous_ip     = 32'd0;
        previous_valid  = 1'b0;
        engine_dropped  = 32'd0;
        cancelled       = 4'd0;
        cancel_watch    = 4'd0;
        step_count      = {STEP_BITS{1'b0}};
        step            = 1'b0;
        watchdog_count  = 9'd0;
        watchdog_off    = WATCHDOG == 0;
        flash_fallback  = 1'b0;
    end

    wire [47:0] board_mac = mac_value;
    wire [31:0] board_ip  = ip_value;
    wire [15:0] session_next = (session == 16'hFFFF) ? 16'd1 : session + 16'd1;

    // REQUEST FIELDS
    reg         type_high;
    reg         type_arp;
    reg         type_ip;
    reg         arp_ok;
    reg         ip_ok;
    reg  [19:0] checksum_sum;
    reg  [7:0]  checksum_high;
    reg  [15:0] ip_total;
    reg  [15:0] udp_total;
    reg  [7:0]  command;
    reg  [15:0] request_session;
    reg  [15:0] request_sequence;
    reg  [15:0] payload_length;
    reg  [63:0] argument;
    reg  [16:0] ip_frame;                  // ip_total + 14
    reg  [15:0] ip_payload;                // ip_total - 20
    reg  [16:0] payload_udp;               // payload_length + 20
    reg         udp_long;                  // udp_total at least 20
    reg  [15:0] sequence_expected;         // last_sequence + 1
    reg  [31:0] source_ip;

    wire [31:0] argument_address = argument[63:32];
    wire [15:0] word_count       = argument[31:16];
    wire [15:0] record_limit     = argument[63:48];
    wire [7:0]  flash_operation  = argument[63:56];
    wire [15:0] flash_count      = argument[47:32];
    wire [31:0] flash_address    = argument[31:0];
    wire [31:0] write_value      = argument[31:0];
    wire [7:0]  register_offset  = argument[39:32];

    // DECISION
    reg  [47:0] local_mac;                 // destination of the request
    reg  [31:0] local_ip;                  // also the source of its response
    reg         broadcast;
    reg         mac_current;
    reg         mac_previous;
    reg         ip_current;
    reg         ip_previous;
    reg  [16:0] checksum_fold;
    reg         frame_fits;                // IPv4 total length within the frame
    reg         udp_fits;
    reg         payload_fits;
    reg         same_session;
    reg         is_next;
    reg         is_last;
    reg         arp_answer;
    reg         request_ok;
    reg         use_previous;
    reg  [47:0] reply_mac;
    reg         owner_match;
    reg         foreign;                   // an owner is set and the source is not it
    reg         take_over;                 // take over allowed in the current session

    // SEQUENCE
    reg  [15:0] last_sequence;
    reg         kept_valid;
    reg  [10:0] kept_length;
    reg         owner_valid;
    reg  [31:0] owner_ip;
    reg  [6:0]  silence_count;
    reg         silent;
    reg  [3:0]  cancelled_reported;        // flags returned in K
    reg         cancel_report;

    // COMMAND CHECKS
    reg         length_0;
    reg         length_4;
    reg         length_8;
    reg         length_fixed;              // at least the 8 argument bytes
    reg         length_burst;              // 8 + 5n bytes
    reg         length_program;            // 8 + count bytes
    reg         register_outside;
    reg         register_engine;
    reg         engine_readable;
    reg         engine_writable;
    reg         count_bad;
    reg         sram_range_bad;
    reg         flash_high;
    reg         flash_protected;
    reg         read_count_bad;
    reg         read_end_bad;
    reg         program_count_bad;
    reg         page_crossed;
    reg         flash_operation_bad;       // operation above 4
    reg         flash_program;             // operation 1
    reg         flash_reboot_op;           // operation 4
    reg         register_read_bad;
    reg         register_write_bad;
    reg         flash_length_bad;
    reg         flash_address_bad;
    reg         command_register_read;
    reg         command_register_write;
    reg         command_sram_write;
    reg         command_sram_read;
    reg         command_fail_read;
    reg         command_flash;
    reg         command_status;
    reg         command_take_over;
    reg         control_write;             // CONTROL write asking for the soft reset
    reg         check_pass;
    reg  [18:0] burst_bytes;
    reg  [21:0] sram_end;
    reg  [24:0] flash_end;
    reg  [16:0] page_end;
    reg  [16:0] program_bytes;

    // EXECUTION
    (* fsm_encoding = "one-hot" *)
    reg  [5:0]  state;
    reg  [5:0]  access_return;
    reg         cmd_pending;                // command waits for cmd_ready
    reg  [35:0] port_data;
    reg  [2:0]  port_status;
    reg         half;                      // 1 builds in the upper half of the transmit buffer
    reg         reply_arp;
    reg  [7:0]  status;
    reg  [10:0] response_length;
    reg         length_set;
    reg  [20:0] word_address;
    reg  [8:0]  words_left;
    reg         words_last;                // words_left is 1
    reg  [10:0] data_pointer;              // start of the next receive read
    reg  [6:0]  records_wanted;
    reg  [6:0]  records_done;
    reg  [31:0] first_index;
    reg  [4:0]  run_status;                // STATUS bit 8 and bits 3:0
    reg  [2:0]  hold_count;

    // AFTER THE RESPONSE
    reg         control_pending;           // CONTROL write of the sram_clk soft reset
    reg         reboot_pending;
    reg         mdio_pending;
    reg         phy_pending;
    reg         control_sent;              // the CONTROL write has reached host_port
    reg         reboot_asked;              // no frame taken since the reboot pulse
    reg         mdio_running;
    reg         mdio_rose;

    // REGISTERED INPUTS
    reg           op_ready_seen;
    reg           write_request_seen;
    reg           read_valid_seen;
    reg  [7:0]    read_data_seen;
    reg           op_done_seen;
    reg           op_failed_seen;
    reg           op_busy_seen;
    reg           mdio_busy_seen;
    reg  [15:0]   mdio_data_seen;
    reg           frame_valid_seen;
    reg  [10:0]   frame_length_seen;
    reg  [7:0]    byte_seen;
    reg  [159:0]  counts_seen;
    reg           tx_busy_seen;
    reg           cmd_ready_seen;
    reg           rsp_valid_seen;
    reg  [35:0]   rsp_data_seen;
    reg  [2:0]    rsp_status_seen;
    reg           record_valid_seen;
    reg  [143:0]  record_seen;
    reg  [31:0]   freed_seen;
    reg  [9:0]    held_seen;
    reg           overflow_seen;
    reg  [31:0]   dropped_seen;

    // RECEIVE READS
    reg  [5:0]  fetch_left;
    reg         fetch_early;
    reg         fetch_middle;
    reg         fetch_arriving;
    reg         fetch_late;
    reg  [5:0]  offset_early;
    reg  [5:0]  offset_middle;
    reg  [5:0]  offset_arriving;
    reg  [5:0]  offset_late;
    reg  [35:0] gather;
    reg         feeding;
    reg  [1:0]  write_requests;
    reg         requests_waiting;          // write_requests not zero

    wire        byte_valid = fetch_late;
    wire [7:0]  byte_in = byte_seen;
    reg         fetch_idle;                // no read pending, last byte taken
    reg         fetch_more;                // fetch_left not zero

    // PAYLOAD AND HEADER WRITES
    reg  [39:0]  shift_data;
    reg  [2:0]   shift_left;
    reg  [4:0]   record_left;               // bytes of fail_record still to write
    reg          block_status;              // status block, else fail-buffer read header
    reg  [1:0]   block_chunk;
    reg  [31:0]  block_next;
    reg  [31:0]  block_word;                // also the engine register read in VALIDATE
    reg          block_settled;             // block_word follows block_chunk
    reg  [10:0]  write_addr;
    reg          header_active;
    reg  [5:0]   header_index;
    reg  [5:0]   header_last;
    reg  [15:0]  out_ip_length;
    reg  [15:0]  out_udp_length;
    reg  [10:0]  out_frame_length;
    reg  [18:0]  address_sum;               // both IPv4 addresses and the fixed words
    reg  [19:0]  sum_total;
    reg  [16:0]  sum_fold;
    reg  [15:0]  out_checksum;

    reg          shift_idle;                // shift_left and record_left both zero
    reg          shift_more;                // shift_left not zero
    reg          record_more;               // record_left not zero

    // fail_record comes from the fail logger's block RAM output registers
    // and is registered on entry. record_hold loads it and then shifts up one
    // byte for every byte written. The byte written is always the top one, so
    // no selection on record_left lies between the fail logger's block RAMs
    // and the transmit buffer's.
    // record_hold equals the loaded record shifted up by 18 - record_left
    // bytes, as both are set only on loading and change together.
    reg  [143:0] record_hold;

    // STATUS BLOCK AND FAIL-BUFFER READ HEADER
    // The image field tells the host which flash image runs, 1 for this
    // upgrade in the second slot and 0 for release 1.0 at address 0.
    localparam [15:0] IMAGE = 16'd1;

    always @* begin
        block_next = dropped_seen;
        case ({block_status, block_chunk})
            3'b000: block_next = first_index;
            3'b001: block_next = {9'd0, records_done, 15'd0, overflow_seen};
            3'b100: block_next = {5'd0, run_status[2:0], port_data[7:0], 6'd0, held_seen};
            3'b110: block_next = {8'd0, cancelled, run_status[4], run_status[2:0] == 3'd2, run_status[3],
                                  overflow_seen, IMAGE};
            default: block_next = dropped_seen;
        endcase
    end

    wire         map_copy;
    wire [5:0]   map_offset;
    reg  [5:0]   header_lookup;             // header_index of the next cycle
    reg          header_copy;               // map of header_index, registered
    reg  [5:0]   header_offset;
    reg  [5:0]   header_table;
    wire [5:0]   map_table;
    reg          header_valid_1;
    reg          header_valid_2;
    reg          header_valid_3;
    reg          header_valid_4;
    reg          header_valid_5;
    reg          header_copy_1;
    reg          header_copy_2;
    reg          header_copy_3;
    reg          header_copy_4;
    reg          header_copy_5;
    reg  [5:0]   header_index_1;
    reg  [5:0]   header_index_2;
    reg  [5:0]   header_index_3;
    reg  [5:0]   header_index_4;
    reg  [5:0]   header_index_5;
    reg  [5:0]   table_index;
    reg  [7:0]   table_byte;
    reg  [7:0]   local_byte_2;
    reg  [7:0]   local_byte_3;
    reg  [7:0]   local_byte_4;
    reg  [7:0]   local_byte_5;

    // The map is looked up one index ahead, so the receive address and the
    // table index are loaded from flops.
    host_header header (
        .arp         (reply_arp),
        .index       (header_lookup),
        .copy        (map_copy),
        .copy_offset (map_offset),
        .table_index (map_table)
    );

    // HEADER TABLE
    // Entries 56 down to 0. Entries that are always copied from the request
    // are left open.
    wire [455:0] table_bytes = {
        8'h02, 8'h04, 8'h06,                                              // 56, ARP constants
        response_length[7:0], {5'd0, response_length[10:8]}, status,     // 53
        8'h00, 8'hxx, 8'hxx, 8'hxx, 8'hxx, 8'hxx,                         // 50
        8'h01, 8'h53, 8'h50, 8'h00, 8'h00,                                // 44
        out_udp_length[7:0], out_udp_length[15:8], 8'hxx, 8'hxx,          // 39
        8'h53, 8'h50, 8'hxx, 8'hxx, 8'hxx, 8'hxx,                         // 35
        local_ip[7:0], local_ip[15:8], local_ip[23:16], local_ip[31:24],  // 29
        out_checksum[7:0], out_checksum[15:8],                            // 25
        8'h11, 8'h40, 8'h00, 8'h40, 8'h00, 8'h00,                         // 23, time to live and don't fragment
        out_ip_length[7:0], out_ip_length[15:8],                          // 17
        8'h00, 8'h45, 8'h00, 8'h08,                                       // 15
        reply_mac[7:0], reply_mac[15:8], reply_mac[23:16],                // 11
        reply_mac[31:24], reply_mac[39:32], reply_mac[47:40],             // 8
        8'hxx, 8'hxx, 8'hxx, 8'hxx, 8'hxx, 8'hxx                          // 5
    };

    always @*
        table_byte = table_bytes[8 * table_index +: 8];

    // INPUT REGISTERS
    // Every output of the MAC, host port, fail logger, flash and management
    // units is registered here as well as at its end. The four cycles of
    // hold_count after a frame is freed cover the edge that rx_frame_valid
    // and tx_busy lose here.
    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            op_ready_seen      <= 1'b0;
            write_request_seen <= 1'b0;
            read_valid_seen    <= 1'b0;
            read_data_seen     <= 8'd0;
            op_done_seen       <= 1'b0;
            op_failed_seen     <= 1'b0;
            op_busy_seen       <= 1'b0;
            mdio_busy_seen     <= 1'b0;
            mdio_data_seen     <= 16'd0;
            frame_valid_seen   <= 1'b0;
            frame_length_seen  <= 11'd0;
            byte_seen          <= 8'd0;
            counts_seen        <= 160'd0;
            tx_busy_seen       <= 1'b0;
            cmd_ready_seen     <= 1'b0;
            rsp_valid_seen     <= 1'b0;
            rsp_data_seen      <= 36'd0;
            rsp_status_seen    <= 3'd0;
            record_valid_seen  <= 1'b0;
            record_seen        <= 144'd0;
            freed_seen         <= 32'd0;
            held_seen          <= 10'd0;
            overflow_seen      <= 1'b0;
            dropped_seen       <= 32'd0;
        end else begin
            op_ready_seen      <= flash_op_ready;
            write_request_seen <= flash_write_request;
            read_valid_seen    <= flash_read_valid;
            read_data_seen     <= flash_read_data;
            op_done_seen       <= flash_op_done;
            op_failed_seen     <= flash_op_failed;
            op_busy_seen       <= flash_op_busy;
            mdio_busy_seen     <= mdio_busy;
            mdio_data_seen     <= mdio_read_data;
            frame_valid_seen   <= rx_frame_valid;
            frame_length_seen  <= rx_frame_length;
            byte_seen          <= rx_read_data;
            counts_seen        <= rx_counts;
            tx_busy_seen       <= tx_busy;
            cmd_ready_seen     <= cmd_ready;
            rsp_valid_seen     <= rsp_valid;
            rsp_data_seen      <= rsp_data;
            rsp_status_seen    <= rsp_status;
            record_valid_seen  <= fail_record_valid;
            record_seen        <= fail_record;
            freed_seen         <= fail_records_freed;
            held_seen          <= fail_records_held;
            overflow_seen      <= fail_overflow;
            dropped_seen       <= fail_dropped;
        end

    // ENGINE REGISTER READS
    // The register is picked in EXECUTE, one flag per register, and read in
    // VALIDATE as an AND-OR, so the address decode and the wide multiplexer
    // fall in different cycles.
    reg [12:0] engine_pick;
    reg [31:0] engine_value;

    always @* begin
        engine_value = {32{engine_pick[0]}}  & {16'd0, board_mac[47:32]}
                     | {32{engine_pick[1]}}  & board_mac[31:0]
                     | {32{engine_pick[2]}}  & board_ip
                     | {32{engine_pick[3]}}  & {mdio_busy_seen, 15'd0, mdio_data_seen}
                     | {32{engine_pick[4]}}  & {28'd0, slot}
                     | {32{engine_pick[5]}}  & {16'd0, session}
                     | {32{engine_pick[6]}}  & counts_seen[31:0]
                     | {32{engine_pick[7]}}  & counts_seen[63:32]
                     | {32{engine_pick[8]}}  & counts_seen[95:64]
                     | {32{engine_pick[9]}}  & counts_seen[127:96]
                     | {32{engine_pick[10]}} & counts_seen[159:128]
                     | {32{engine_pick[11]}} & engine_dropped
                     | {32{engine_pick[12]}} & {28'd0, cancelled};
    end

    reg [7:0] dispatch_status;
    reg [7:0] check_status;

    // KEPT STATE UPDATES
    // Each sram_clk reset advances the session once, at its first cycle.
    wire frame_start = state == IDLE && frame_valid_seen && !tx_busy_seen && hold_count == 3'd0
                       && !control_pending && !reboot_pending && !mdio_pending && !phy_pending
                       && !sram_rst;
    wire drop_frame = state == DECIDE && !arp_answer && !request_ok;
    wire executing = state == EXECUTE;

    // Writes of the kept address registers are decided a cycle ahead, in
    // VALIDATE, from the same checks that give their status.
    reg  store_high;
    reg  store_mac;
    reg  store_ip;
    wire address_write = state == VALIDATE && command_register_write && length_8 && !register_outside
                         && register_engine;

    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            store_high <= 1'b0;
            store_mac  <= 1'b0;
            store_ip   <= 1'b0;
        end else begin
            store_high <= address_write && register_offset == 8'h00;
            store_mac  <= address_write && register_offset == 8'h04;
            store_ip   <= address_write && register_offset == 8'h08;
        end

    always @(posedge sram_clk) begin
        reset_before <= sram_rst;

        if (!session_loaded) begin
            if (frame_start) begin
                session_loaded <= 1'b1;
                if (session == 16'd0)
                    session <= 16'd1;
            end else
                session <= session + 16'd1;
        end else if ((sram_rst && !reset_before) || state == TAKE_OVER)
            session <= session_next;

        // ACTIONS CANCELLED BY A RESET
        // The waiting actions are sampled a cycle early, because the reset
        // clears them before its first edge is seen here.
        cancel_watch <= {control_pending && !control_sent, reboot_pending || flash_reboot || reboot_asked,
                         phy_pending || phy_reset_request, mdio_pending || mdio_start || mdio_running};
        if (sram_rst && !reset_before)
            cancelled <= cancelled | cancel_watch;
        else if (executing)
            cancelled <= cancelled & ~cancelled_reported;

        // WATCHDOG
        {step, step_count} <= {1'b0, step_count} + {{STEP_BITS{1'b0}}, 1'b1};
        if (executing)
            watchdog_off <= 1'b1;
        else if (!watchdog_off && step) begin
            watchdog_count <= watchdog_count + 9'd1;
            if (watchdog_count == WATCHDOG_STEPS - 1) begin
                flash_fallback <= 1'b1;
                watchdog_off   <= 1'b1;
            end
        end

        // slot defaults until the first write
        if (!mac_written)
            mac_value <= {40'h0250530000, 4'h0, slot};
        if (!ip_written)
            ip_value <= {24'hC0A850, 4'h1, slot};

        if (drop_frame)
            engine_dropped <= engine_dropped + 32'd1;

        if (executing)
            previous_valid <= 1'b0;

        if (store_high)
            mac_high_staged <= write_value[15:0];
        if (store_mac || store_ip) begin
            previous_mac   <= reply_mac;
            previous_ip    <= local_ip;
            previous_valid <= 1'b1;
        end
        if (store_mac) begin
            mac_value   <= {mac_high_staged, write_value};
            mac_written <= 1'b1;
        end
        if (store_ip) begin
            ip_value   <= write_value;
            ip_written <= 1'b1;
        end
    end

    // COMMAND STATUS
    always @* begin
        dispatch_status = OK;
        case (1'b1)
            command_register_read:
                if (!length_4)
                    dispatch_status = BAD_LENGTH;
                else if (register_read_bad)
                    dispatch_status = BAD_ADDRESS;
            command_register_write:
                if (!length_8)
                    dispatch_status = BAD_LENGTH;
                else if (register_write_bad)
                    dispatch_status = BAD_ADDRESS;
            command_sram_write:
                if (!length_fixed)
                    dispatch_status = BAD_LENGTH;
                else if (count_bad)
                    dispatch_status = BAD_ADDRESS;
                else if (!length_burst)
                    dispatch_status = BAD_LENGTH;
                else if (sram_range_bad)
                    dispatch_status = BAD_ADDRESS;
                else if (run_seen)
                    dispatch_status = RUN_ACTIVE;
            command_sram_read:
                if (!length_8)
                    dispatch_status = BAD_LENGTH;
                else if (count_bad || sram_range_bad)
                    dispatch_status = BAD_ADDRESS;
            command_fail_read:
                if (!length_4)
                    dispatch_status = BAD_LENGTH;
            command_flash:
                if (!length_fixed)
                    dispatch_status = BAD_LENGTH;
                else if (flash_operation_bad)
                    dispatch_status = BAD_COMMAND;
                else if (flash_length_bad)
                    dispatch_status = BAD_LENGTH;
                else if (flash_address_bad)
                    dispatch_status = BAD_ADDRESS;
                else if (flash_reboot_op && run_seen)
                    dispatch_status = RUN_ACTIVE;
            command_status:
                if (!length_0)
                    dispatch_status = BAD_LENGTH;
            default:
                dispatch_status = BAD_COMMAND;
        endcase
    end

    // HOST PORT COMMAND
    // cmd_valid is high only in ACCESS, so the other command fields are
    // loaded from the state alone and held only there. This keeps the idle
    // and check decisions out of their enables.
    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            cmd_write <= 1'b0;
            cmd_space <= 2'd0;
            cmd_addr  <= 21'd0;
            cmd_wdata <= 36'd0;
        end else
            case (state)
                IDLE: begin
                    cmd_write <= 1'b1;
                    cmd_space <= 2'd0;
                    cmd_addr  <= 21'h000004;
                    cmd_wdata <= 36'h000000400;
                end
                DISPATCH: begin
                    cmd_write <= command_register_write;
                    cmd_space <= 2'd0;
                    cmd_addr  <= command_status ? 21'h000008 : {9'd0, argument_address[11:0]};
                    if (control_write)
                        cmd_wdata       <= {4'd0, write_value[31:11], 1'b0, write_value[9:0]};
                    else
                        cmd_wdata       <= {4'd0, write_value};
                end
                WRITE_GATHER: begin
                    cmd_write     <= 1'b1;
                    cmd_space     <= 2'd1;
                    cmd_addr      <= word_address;
                    cmd_wdata     <= {gather[35:32], gather[31:0]};
                end
                READ_ISSUE: begin
                    cmd_write <= 1'b0;
                    cmd_space <= 2'd1;
                    cmd_addr  <= word_address;
                end
                STATUS_FIRST: begin
                    cmd_write <= 1'b0;
                    cmd_space <= 2'd0;
                    cmd_addr  <= 21'h00000C;
                end
                default: ;
            endcase

    // ACTIONS NOT YET SAFE FROM A RESET
    // They follow the pulses, not the IDLE decisions, so that they stay out
    // of the frame start logic.
    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            reboot_asked <= 1'b0;
            mdio_running <= 1'b0;
            mdio_rose    <= 1'b0;
        end else begin
            if (flash_reboot)
                reboot_asked <= 1'b1;
            else if (state == PARSE)
                reboot_asked <= 1'b0;

            if (mdio_start) begin
                mdio_running <= 1'b1;
                mdio_rose    <= 1'b0;
            end else if (mdio_busy_seen)
                mdio_rose <= 1'b1;
            else if (mdio_rose)
                mdio_running <= 1'b0;
        end

    // MAIN SEQUENCE
    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            state             <= IDLE;
            access_return     <= IDLE;
            rx_read_addr      <= 11'd0;
            rx_frame_done     <= 1'b0;
            tx_write          <= 1'b0;
            tx_write_addr     <= 12'd0;
            tx_write_data     <= 8'd0;
            tx_start          <= 1'b0;
            tx_start_addr     <= 12'd0;
            tx_length         <= 11'd0;
            cmd_valid         <= 1'b0;
            cmd_pending       <= 1'b0;
            fail_read_request <= 1'b0;
            fail_read_rewind  <= 1'b0;
            fail_read_confirm <= 1'b0;
            flash_op_valid    <= 1'b0;
            flash_op          <= 3'd0;
            flash_op_address  <= 24'd0;
            flash_op_count    <= 11'd0;
            flash_write_valid <= 1'b0;
            flash_write_data  <= 8'd0;
            flash_reboot      <= 1'b0;
            mdio_start        <= 1'b0;
            mdio_read         <= 1'b0;
            mdio_phy          <= 5'd0;
            mdio_register     <= 5'd0;
            mdio_write_data   <= 16'd0;
            phy_reset_request <= 1'b0;
            type_high         <= 1'b0;
            type_arp          <= 1'b0;
            type_ip           <= 1'b0;
            arp_ok            <= 1'b0;
            ip_ok             <= 1'b0;
            checksum_sum      <= 20'd0;
            checksum_high     <= 8'd0;
            ip_total          <= 16'd0;
            udp_total         <= 16'd0;
            command           <= 8'd0;
            request_session   <= 16'd0;
            request_sequence  <= 16'd0;
            payload_length    <= 16'd0;
            argument          <= 64'd0;
            ip_frame          <= 17'd0;
            ip_payload        <= 16'd0;
            payload_udp       <= 17'd0;
            udp_long          <= 1'b0;
            sequence_expected <= 16'd0;
            source_ip         <= 32'd0;
            local_mac         <= 48'd0;
            local_ip          <= 32'd0;
            broadcast         <= 1'b0;
            mac_current       <= 1'b0;
            mac_previous      <= 1'b0;
            ip_current        <= 1'b0;
            ip_previous       <= 1'b0;
            checksum_fold     <= 17'd0;
            frame_fits        <= 1'b0;
            udp_fits          <= 1'b0;
            payload_fits      <= 1'b0;
            same_session      <= 1'b0;
            is_next           <= 1'b0;
            is_last           <= 1'b0;
            arp_answer        <= 1'b0;
            request_ok        <= 1'b0;
            use_previous      <= 1'b0;
            reply_mac         <= 48'd0;
            owner_match       <= 1'b0;
            foreign           <= 1'b0;
            take_over         <= 1'b0;
            last_sequence     <= 16'd0;
            kept_valid        <= 1'b0;
            kept_length       <= 11'd0;
            owner_valid       <= 1'b0;
            owner_ip          <= 32'd0;
            silence_count     <= 7'd0;
            silent            <= 1'b0;
            cancelled_reported <= 4'd0;
            cancel_report     <= 1'b0;
            length_0          <= 1'b0;
            length_4          <= 1'b0;
            length_8          <= 1'b0;
            length_fixed      <= 1'b0;
            length_burst      <= 1'b0;
            length_program    <= 1'b0;
            register_outside  <= 1'b0;
            register_engine   <= 1'b0;
            engine_readable   <= 1'b0;
            engine_writable   <= 1'b0;
            count_bad         <= 1'b0;
            sram_range_bad    <= 1'b0;
            flash_high        <= 1'b0;
            flash_protected   <= 1'b0;
            read_count_bad    <= 1'b0;
            read_end_bad      <= 1'b0;
            program_count_bad <= 1'b0;
            page_crossed      <= 1'b0;
            flash_operation_bad <= 1'b0;
            flash_program     <= 1'b0;
            flash_reboot_op   <= 1'b0;
            register_read_bad <= 1'b0;
            register_write_bad <= 1'b0;
            flash_length_bad  <= 1'b0;
            flash_address_bad <= 1'b0;
            command_register_read  <= 1'b0;
            command_register_write <= 1'b0;
            command_sram_write     <= 1'b0;
            command_sram_read      <= 1'b0;
            command_fail_read      <= 1'b0;
            command_flash          <= 1'b0;
            command_status         <= 1'b0;
            command_take_over      <= 1'b0;
            control_write     <= 1'b0;
            check_pass        <= 1'b0;
            burst_bytes       <= 19'd0;
            sram_end          <= 22'd0;
            flash_end         <= 25'd0;
            page_end          <= 17'd0;
            program_bytes     <= 17'd0;
            port_data         <= 36'd0;
            port_status       <= 3'd0;
            half              <= 1'b0;
            reply_arp         <= 1'b0;
            status            <= OK;
            check_status      <= OK;
            engine_pick       <= 13'd0;
            response_length   <= 11'd0;
            length_set        <= 1'b0;
            word_address      <= 21'd0;
            words_left        <= 9'd0;
            words_last        <= 1'b0;
            data_pointer      <= 11'd0;
            records_wanted    <= 7'd0;
            records_done      <= 7'd0;
            first_index       <= 32'd0;
            run_status        <= 5'd0;
            hold_count        <= 3'd0;
            control_pending   <= 1'b0;
            reboot_pending    <= 1'b0;
            mdio_pending      <= 1'b0;
            phy_pending       <= 1'b0;
            control_sent      <= 1'b0;
            fetch_left        <= 6'd0;
            fetch_early       <= 1'b0;
            fetch_middle      <= 1'b0;
            fetch_arriving    <= 1'b0;
            fetch_late        <= 1'b0;
            fetch_idle        <= 1'b1;
            fetch_more        <= 1'b0;
            offset_early      <= 6'd0;
            offset_middle     <= 6'd0;
            offset_arriving   <= 6'd0;
            offset_late       <= 6'd0;
            gather            <= 36'd0;
            feeding           <= 1'b0;
            write_requests    <= 2'd0;
            requests_waiting  <= 1'b0;
            shift_data        <= 40'd0;
            shift_left        <= 3'd0;
            record_left       <= 5'd0;
            shift_idle        <= 1'b1;
            shift_more        <= 1'b0;
            record_more       <= 1'b0;
            record_hold       <= 144'd0;
            block_status      <= 1'b0;
            block_chunk       <= 2'd0;
            block_word        <= 32'd0;
            block_settled     <= 1'b0;
            write_addr        <= 11'd0;
            header_active     <= 1'b0;
            header_index      <= 6'd0;
            header_copy       <= 1'b0;
            header_lookup     <= 6'd0;
            header_offset     <= 6'd0;
            header_table      <= 6'd0;
            header_valid_1    <= 1'b0;
            header_valid_2    <= 1'b0;
            header_valid_3    <= 1'b0;
            header_valid_4    <= 1'b0;
            header_valid_5    <= 1'b0;
            header_copy_1     <= 1'b0;
            header_copy_2     <= 1'b0;
            header_copy_3     <= 1'b0;
            header_copy_4     <= 1'b0;
            header_copy_5     <= 1'b0;
            header_index_1    <= 6'd0;
            header_index_2    <= 6'd0;
            header_index_3    <= 6'd0;
            header_index_4    <= 6'd0;
            header_index_5    <= 6'd0;
            table_index       <= 6'd0;
            local_byte_2      <= 8'd0;
            local_byte_3      <= 8'd0;
            local_byte_4      <= 8'd0;
            local_byte_5      <= 8'd0;
            header_last       <= 6'd0;
            out_ip_length     <= 16'd0;
            out_udp_length    <= 16'd0;
            out_frame_length  <= 11'd0;
            address_sum       <= 19'd0;
            sum_total         <= 20'd0;
            sum_fold          <= 17'd0;
            out_checksum      <= 16'd0;
        end else begin
            rx_frame_done     <= 1'b0;
            tx_start          <= 1'b0;
            fail_read_request <= 1'b0;
            fail_read_rewind  <= 1'b0;
            fail_read_confirm <= 1'b0;
            flash_op_valid    <= 1'b0;
            flash_write_valid <= 1'b0;
            flash_reboot      <= 1'b0;
            mdio_start        <= 1'b0;
            phy_reset_request <= 1'b0;
            if (hold_count != 3'd0)
                hold_count <= hold_count - 3'd1;
            block_word    <= block_next;
            block_settled <= 1'b1;

            // receive buffer reads, data four cycles after the address: the
            // MAC's address and data registers and the one here
            if (fetch_more) begin
                rx_read_addr <= rx_read_addr + 11'd1;
                fetch_left   <= fetch_left - 6'd1;
            end
            fetch_early     <= fetch_more;
            fetch_more      <= fetch_left > 6'd1;
            fetch_idle      <= fetch_left == 6'd0 && !fetch_early && !fetch_middle && !fetch_arriving;
            offset_early    <= rx_read_addr[5:0];
            fetch_middle    <= fetch_early;
            offset_middle   <= offset_early;
            fetch_arriving  <= fetch_middle;
            offset_arriving <= offset_middle;
            fetch_late      <= fetch_arriving;
            offset_late     <= offset_arriving;
            if (byte_valid)
                gather <= {gather[27:0], byte_in};

            // payload bytes, most significant first
            tx_write   <= 1'b0;
            shift_idle <= shift_left == 3'd0 ? record_left <= 5'd1
                                             : shift_left == 3'd1 && record_left == 5'd0;
            shift_more  <= shift_left > 3'd1;
            record_more <= shift_more ? record_more : record_left > 5'd1;
            if (shift_more) begin
                tx_write      <= 1'b1;
                tx_write_addr <= {half, write_addr};
                tx_write_data <= shift_data[39:32];
                shift_data    <= {shift_data[31:0], 8'd0};
                shift_left    <= shift_left - 3'd1;
                write_addr    <= write_addr + 11'd1;
            end else if (record_more) begin
                tx_write      <= 1'b1;
                tx_write_addr <= {half, write_addr};
                tx_write_data <= record_hold[143:136];
                record_hold   <= {record_hold[135:0], 8'd0};
                record_left   <= record_left - 5'd1;
                write_addr    <= write_addr + 11'd1;
            end else if (header_valid_5) begin
                tx_write      <= 1'b1;
                tx_write_addr <= {half, 5'd0, header_index_5};
                tx_write_data <= header_copy_5 ? byte_in : local_byte_5;
            end

            // header bytes, a request byte arriving four cycles after its address
            if (header_active) begin
                rx_read_addr <= {5'd0, header_offset};
                header_index  <= header_index + 6'd1;
                header_lookup <= header_lookup + 6'd1;
                if (header_index == header_last) begin
                    header_active <= 1'b0;
                    header_lookup <= 6'd0;
                end
            end
            header_copy    <= map_copy;
            header_offset  <= map_offset;
            header_table   <= map_table;
            header_valid_1 <= header_active;
            header_copy_1  <= header_copy;
            header_index_1 <= header_index;
            table_index    <= header_table;
            header_valid_2 <= header_valid_1;
            header_copy_2  <= header_copy_1;
            header_index_2 <= header_index_1;
            local_byte_2   <= table_byte;
            header_valid_3 <= header_valid_2;
            header_copy_3  <= header_copy_2;
            header_index_3 <= header_index_2;
            local_byte_3   <= local_byte_2;
            header_valid_4 <= header_valid_3;
            header_copy_4  <= header_copy_3;
            header_index_4 <= header_index_3;
            local_byte_4   <= local_byte_3;
            header_valid_5 <= header_valid_4;
            header_copy_5  <= header_copy_4;
            header_index_5 <= header_index_4;
            local_byte_5   <= local_byte_4;

            // silence of the session for a take over
            if (state == EXECUTE || state == TAKE_OVER) begin
                silence_count <= 7'd0;
                silent        <= 1'b0;
            end else if (step && !silent) begin
                silence_count <= silence_count + 7'd1;
                silent        <= silence_count == SILENCE_STEPS - 1;
            end

            // program data pulled by flash_spi
            if (write_request_seen && !(feeding && byte_valid)) begin
                write_requests   <= write_requests + 2'd1;
                requests_waiting <= write_requests != 2'd3;
            end else if (!write_request_seen && feeding && byte_valid) begin
                write_requests   <= write_requests - 2'd1;
                requests_waiting <= write_requests != 2'd1;
            end

            case (state)
                IDLE:
                    if (!tx_busy_seen && hold_count == 3'd0 && reboot_pending) begin
                        flash_reboot   <= 1'b1;
                        reboot_pending <= 1'b0;
                    end else if (!tx_busy_seen && hold_count == 3'd0 && mdio_pending) begin
                        mdio_start   <= 1'b1;
                        mdio_pending <= 1'b0;
                    end else if (!tx_busy_seen && hold_count == 3'd0 && phy_pending) begin
                        phy_reset_request <= 1'b1;
                        phy_pending       <= 1'b0;
                    end else if (!tx_busy_seen && hold_count == 3'd0 && control_pending) begin
                        cmd_pending   <= 1'b1;
                        access_return <= CONTROL_DONE;
                        state         <= ACCESS;
                    end else if (frame_start) begin
                        rx_read_addr <= data_pointer;
                        fetch_left   <= 6'd62;
                        fetch_idle   <= 1'b0;
                        fetch_more   <= 1'b1;
                        type_high    <= 1'b0;
                        type_arp     <= 1'b0;
                        type_ip      <= 1'b0;
                        arp_ok       <= 1'b1;
                        ip_ok        <= 1'b1;
                        checksum_sum <= 20'd0;
                        address_sum  <= 19'h0C511;
                        mac_previous <= previous_valid;
                        ip_previous  <= previous_valid;
                        state        <= PARSE;
                    end

                PARSE: begin
                    if (byte_valid)
                        case (offset_late)
                            6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5:
                                local_mac <= {local_mac[39:0], byte_in};
                            6'd12:
                                type_high <= byte_in == 8'h08;
                            6'd13: begin
                                type_arp <= type_high && byte_in == 8'h06;
                                type_ip  <= type_high && byte_in == 8'h00;
                            end
                            default: ;
                        endcase

                    // ARP request for IPv4 over Ethernet
                    if (byte_valid)
                        case (offset_late)
                            6'd14, 6'd17, 6'd20:
                                arp_ok <= arp_ok && byte_in == 8'h00;
                            6'd15, 6'd21:
                                arp_ok <= arp_ok && byte_in == 8'h01;
                            6'd16:
                                arp_ok <= arp_ok && byte_in == 8'h08;
                            6'd18:
                                arp_ok <= arp_ok && byte_in == 8'h06;
                            6'd19:
                                arp_ok <= arp_ok && byte_in == 8'h04;
                            default: ;
                        endcase

                    // IPV4, UDP AND PROTOCOL HEADER
                    if (byte_valid)
                        case (offset_late)
                            6'd14:
                                ip_ok <= ip_ok && byte_in == 8'h45;
                            6'd16, 6'd17:
                                ip_total <= {ip_total[7:0], byte_in};
                            6'd20:
                                ip_ok <= ip_ok && byte_in[5:0] == 6'd0;
                            6'd21:
                                ip_ok <= ip_ok && byte_in == 8'h00;
                            6'd23:
                                ip_ok <= ip_ok && byte_in == 8'h11;
                            6'd26, 6'd27, 6'd28, 6'd29:
                                source_ip <= {source_ip[23:0], byte_in};
                            6'd36, 6'd42:
                                ip_ok <= ip_ok && byte_in == 8'h50;
                            6'd37, 6'd43:
                                ip_ok <= ip_ok && byte_in == 8'h53;
                            6'd44:
                                ip_ok <= ip_ok && byte_in == 8'h01;
                            6'd45:
                                command <= byte_in;
                            6'd46, 6'd47:
                                request_session <= {request_session[7:0], byte_in};
                            6'd48, 6'd49:
                                request_sequence <= {request_sequence[7:0], byte_in};
                            6'd52, 6'd53:
                                payload_length <= {payload_length[7:0], byte_in};
                            6'd54, 6'd55, 6'd56, 6'd57, 6'd58, 6'd59, 6'd60, 6'd61:
                                argument <= {argument[55:0], byte_in};
                            default: ;
                        endcase

                    // addresses and lengths that sit at different offsets in ARP and IPv4
                    if (byte_valid && type_arp)
                        case (offset_late)
                            6'd38, 6'd39, 6'd40, 6'd41:
                                local_ip <= {local_ip[23:0], byte_in};
                            default: ;
                        endcase
                    else if (byte_valid)
                        case (offset_late)
                            6'd30, 6'd31, 6'd32, 6'd33:
                                local_ip <= {local_ip[23:0], byte_in};
                            6'd38, 6'd39:
                                udp_total <= {udp_total[7:0], byte_in};
                            default: ;
                        endcase

                    // header checksum over offsets 14 to 33
                    if (byte_valid && offset_late >= 6'd14 && offset_late <= 6'd33) begin
                        if (!offset_late[0])
                            checksum_high <= byte_in;
                        else
                            checksum_sum <= checksum_sum + {4'd0, checksum_high, byte_in};
                    end

                    // The response header carries the request's two addresses
                    // swapped, so their words are summed here as they pass,
                    // on top of the response's fixed words (0xC511).
                    if (byte_valid)
                        case (offset_late)
                            6'd27, 6'd29, 6'd31, 6'd33:
                                address_sum <= address_sum + {3'd0, checksum_high, byte_in};
                            default: ;
                        endcase

                    // Sums and compares for CHECK. Their fields are complete
                    // long before the last byte, so they are settled by then.
                    ip_frame          <= {1'b0, ip_total} + 17'd14;
                    ip_payload        <= ip_total - 16'd20;
                    payload_udp       <= {1'b0, payload_length} + 17'd20;
                    udp_long          <= udp_total[15:5] != 11'd0 || (udp_total[4] && udp_total[3:2] != 2'd0);
                    sequence_expected <= last_sequence + 16'd1;

                    if (fetch_idle && state == PARSE)
                        state <= CHECK;
                end

                CHECK: begin
                    checksum_fold <= {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};
                    frame_fits    <= ip_frame <= {6'd0, frame_length_seen};
                    udp_fits      <= udp_total == ip_payload && udp_long;
                    payload_fits  <= payload_udp <= {1'b0, udp_total};
                    same_session  <= request_session == session;
                    is_next       <= request_sequence == sequence_expected;
                    is_last       <= request_sequence == last_sequence;
                    broadcast     <= local_mac == 48'hFFFF_FFFF_FFFF;
                    mac_current   <= local_mac == board_mac;
                    mac_previous  <= mac_previous && local_mac == previous_mac;
                    ip_current    <= local_ip == board_ip;
                    ip_previous   <= ip_previous && local_ip == previous_ip;
                    owner_match   <= source_ip == owner_ip;
                    state         <= CHECK_LATE;

                    // command decode and argument sums for the checks
                    command_register_read  <= command == 8'h01;
                    command_register_write <= command == 8'h02;
                    command_sram_write     <= command == 8'h03;
                    command_sram_read      <= command == 8'h04;
                    command_fail_read      <= command == 8'h05;
                    command_flash          <= command == 8'h06;
                    command_status         <= command == 8'h07;
                    command_take_over      <= command == 8'h08;
                    burst_bytes   <= {1'b0, word_count, 2'b00} + {3'd0, word_count} + 19'd8;
                    sram_end      <= {1'b0, argument_address[20:0]} + {6'd0, word_count};
                    flash_end     <= {1'b0, flash_address[23:0]} + {9'd0, flash_count};
                    page_end      <= {9'd0, flash_address[7:0]} + {1'b0, flash_count};
                    program_bytes <= {1'b0, flash_count} + 17'd8;
                end

                CHECK_LATE: begin
                    arp_answer <= type_arp && arp_ok
                                  && (((mac_current || broadcast) && ip_current)
                                      || ((mac_previous || broadcast) && ip_previous));
                    // A good header sums to 0xFFFF, and the sum of ten words
                    // folded once can only be that if no carry is left.
                    request_ok <= type_ip && ip_ok && frame_fits && udp_fits && payload_fits
                                  && checksum_fold == 17'h0FFFF
                                  && ((mac_current && ip_current) || (mac_previous && ip_previous));
                    use_previous <= !(ip_current && (mac_current || (type_arp && broadcast)));
                    foreign      <= owner_valid && !owner_match;
                    take_over    <= command_take_over && same_session && (!owner_valid || owner_match || silent);
                    state <= DECIDE;

                    // command checks, combined per command in EXECUTE
                    length_0          <= payload_length == 16'd0;
                    length_4          <= payload_length == 16'd4;
                    length_8          <= payload_length == 16'd8;
                    length_fixed      <= payload_length[15:3] != 13'd0;
                    length_burst      <= {3'd0, payload_length} == burst_bytes;
                    length_program    <= {1'b0, payload_length} == program_bytes;
                    register_outside  <= argument_address[31:12] != 20'd0;
                    register_engine   <= argument_address[11:8] == 4'h2;
                    // 0x00 to 0x34, each word
                    engine_readable   <= register_offset[1:0] == 2'd0 && register_offset[7:6] == 2'd0
                                         && (!register_offset[5] || register_offset[4:3] != 2'b11);
                    engine_writable   <= register_offset[1:0] == 2'd0 && register_offset[7:5] == 3'd0
                                         && !(register_offset[4] && register_offset[3:2] != 2'd0);
                    count_bad         <= word_count == 16'd0 || word_count[15:9] != 7'd0
                                         || (word_count[8] && word_count[7:0] != 8'd0);
                    sram_range_bad    <= argument_address[31:21] != 11'd0
                                         || (sram_end[21] && sram_end[20:0] != 21'd0);
                    flash_high        <= flash_address[31:24] != 8'd0;
                    flash_protected   <= flash_address[23:22] == 2'd0;
                    read_count_bad    <= flash_count == 16'd0 || flash_count[15:11] != 5'd0
                                         || (flash_count[10] && flash_count[9:0] != 10'd0);
                    read_end_bad      <= flash_end[24] && flash_end[23:0] != 24'd0;
                    program_count_bad <= flash_count == 16'd0 || flash_count[15:9] != 7'd0
                                         || (flash_count[8] && flash_count[7:0] != 8'd0);
                    page_crossed      <= page_end > 17'd256;
                    flash_operation_bad <= flash_operation[7:3] != 5'd0 || (flash_operation[2] && flash_operation[1:0] != 2'd0);
                    flash_program     <= flash_operation == 8'd1;
                    flash_reboot_op   <= flash_operation == 8'd4;
                end

                // No payload is being written from DECIDE to REGISTER_DONE, so
                // shift_data is loaded there whatever the branch, which keeps
                // the branch decisions out of its enable.
                DECIDE: begin
                    shift_data <= {session, sequence_expected, 8'd0};
                    reply_mac       <= use_previous ? previous_mac : board_mac;
                    reply_arp       <= arp_answer;
                    half            <= 1'b1;
                    write_addr      <= PAYLOAD_START;
                    length_set      <= 1'b0;
                    response_length <= 11'd0;
                    if (arp_answer) begin
                        header_last      <= 6'd41;
                        out_frame_length <= 11'd42;
                        state            <= SUM_LAST;
                    end else if (!request_ok)
                        state <= FREE;
                    else if (take_over)
                        state <= TAKE_OVER;
                    else if (same_session && foreign)
                        state <= REFUSE_OWNER;
                    else if (same_session && is_next)
                        state <= EXECUTE;
                    else if (same_session && is_last && kept_valid) begin
                        tx_start      <= 1'b1;
                        tx_start_addr <= 12'd0;
                        tx_length     <= kept_length;
                        state         <= FREE;
                    end else begin
                        status     <= same_session ? BAD_SEQUENCE : STALE_SESSION;
                        shift_left <= 3'd4;
                        shift_idle <= 1'b0;
                        shift_more <= 1'b1;
                        state      <= DRAIN;
                    end
                end

                // The next number confirms the records sent in K, then runs.
                EXECUTE: begin
                    fail_read_confirm <= 1'b1;
                    kept_valid        <= 1'b0;
                    half              <= 1'b0;
                    status            <= OK;
                    engine_pick       <= 13'd0;
                    owner_valid       <= 1'b1;
                    owner_ip          <= source_ip;
                    cancelled_reported <= 4'd0;
                    case (register_offset)
                        8'h00: engine_pick[0]  <= 1'b1;
                        8'h04: engine_pick[1]  <= 1'b1;
                        8'h08: engine_pick[2]  <= 1'b1;
                        8'h10: engine_pick[3]  <= 1'b1;
                        8'h14: engine_pick[4]  <= 1'b1;
                        8'h18: engine_pick[5]  <= 1'b1;
                        8'h20: engine_pick[6]  <= 1'b1;
                        8'h24: engine_pick[7]  <= 1'b1;
                        8'h28: engine_pick[8]  <= 1'b1;
                        8'h2C: engine_pick[9]  <= 1'b1;
                        8'h30: engine_pick[10] <= 1'b1;
                        8'h34: engine_pick[11] <= 1'b1;
                        8'h1C: engine_pick[12] <= 1'b1;
                        default: ;
                    endcase
                    register_read_bad <= register_outside || (register_engine && !engine_readable);
                    register_write_bad <= register_outside || (register_engine && !engine_writable);
                    flash_length_bad  <= flash_program ? !length_program : !length_8;
                    case (flash_operation[2:0])
                        3'd0:    flash_address_bad <= flash_high || read_count_bad || read_end_bad;
                        3'd1:    flash_address_bad <= flash_high || flash_protected || program_count_bad || page_crossed;
                        3'd2:    flash_address_bad <= flash_high || flash_protected;
                        default: flash_address_bad <= 1'b0;
                    endcase
                    control_write     <= command_register_write && argument_address[11:0] == 12'h004
                                         && write_value[10];
                    state             <= VALIDATE;
                end

                VALIDATE: begin
                    check_status <= dispatch_status;
                    check_pass   <= dispatch_status == OK;
                    block_word   <= engine_value;
                    data_pointer <= ARGUMENT_END;
                    state        <= DISPATCH;
                end

                DISPATCH: begin
                    shift_data <= {block_word, 8'd0};
                    cancel_report <= check_pass && (command_status
                                     || (command_register_read && register_engine && engine_pick[12]));
                    if (!check_pass) begin
                        status <= check_status;
                        state  <= RESULT;
                    end else
                        case (1'b1)
                            command_register_read, command_register_write:
                                if (register_engine && command_register_read) begin
                                    shift_left <= 3'd4;
                                    shift_idle <= 1'b0;
                                    shift_more <= 1'b1;
                                    state      <= DRAIN;
                                end else if (register_engine) begin
                                    case (register_offset)
                                        8'h0C: phy_pending <= write_value[0];
                                        8'h10: begin
                                            mdio_read       <= write_value[31];
                                            mdio_phy        <= write_value[25:21];
                                            mdio_register   <= write_value[20:16];
                                            mdio_write_data <= write_value[15:0];
                                            mdio_pending    <= 1'b1;
                                        end
                                        default: ;
                                    endcase
                                    state <= RESULT;
                                end else begin
                                    // The sram_clk soft reset waits until the response has left.
                                    cmd_pending   <= 1'b1;
                                    access_return <= REGISTER_DONE;
                                    state         <= ACCESS;
                                    if (control_write)
                                        control_pending <= 1'b1;
                                end
                            command_sram_write: begin
                                word_address <= argument_address[20:0];
                                words_left   <= word_count[8:0];
                                words_last   <= word_count[8:0] == 9'd1;
                                rx_read_addr <= data_pointer;
                                fetch_left   <= 6'd5;
                                fetch_idle   <= 1'b0;
                                fetch_more   <= 1'b1;
                                data_pointer <= ARGUMENT_END + 11'd5;
                                state        <= WRITE_GATHER;
                            end
                            command_sram_read: begin
                                word_address <= argument_address[20:0];
                                words_left   <= word_count[8:0];
                                words_last   <= word_count[8:0] == 9'd1;
                                state        <= READ_ISSUE;
                            end
                            command_fail_read: begin
                                fail_read_rewind <= 1'b1;
                                records_wanted   <= record_limit > 16'd64 ? 7'd64 : record_limit[6:0];
                                records_done     <= 7'd0;
                                write_addr       <= PAYLOAD_START + 11'd12;
                                state            <= FAIL_REWIND;
                            end
                            command_flash: begin
                                flash_op         <= flash_operation[2:0];
                                flash_op_address <= flash_address[23:0];
                                flash_op_count   <= flash_count[10:0];
                                state            <= FLASH_ISSUE;
                            end
                            default: begin
                                cmd_pending   <= 1'b1;
                                access_return <= STATUS_FIRST;
                                state         <= ACCESS;
                            end
                        endcase
                end

                // one host_port command and its answer
                // cmd_valid is a one-cycle pulse. cmd_ready_seen stays high for
                // up to two cycles after it, which does no harm because the next
                // command waits for rsp_valid_seen, and cmd_ready rises with it.
                ACCESS: begin
                    cmd_valid <= cmd_pending & cmd_ready_seen;
                    if (cmd_valid && access_return == CONTROL_DONE)
                        control_sent <= 1'b1;
                    if (cmd_ready_seen)
                        cmd_pending <= 1'b0;
                    if (!cmd_pending && !cmd_valid && rsp_valid_seen) begin
                        port_data   <= rsp_data_seen;
                        port_status <= rsp_status_seen;
                        case (access_return)
                            REGISTER_DONE: state <= REGISTER_DONE;
                            WRITE_NEXT:    state <= WRITE_NEXT;
                            READ_DONE:     state <= READ_DONE;
                            STATUS_FIRST:  state <= STATUS_FIRST;
                            STATUS_BUILD:  state <= STATUS_BUILD;
                            default:       state <= CONTROL_DONE;
                        endcase
                    end
                end

                REGISTER_DONE: begin
                    if (port_status == 3'd1)
                        status <= RUN_ACTIVE;
                    else if (port_status == 3'd2)
                        status <= NO_REFERENCE;
                    else if (port_status == 3'd4)
                        status <= BAD_VALUE;
                    else if (port_status != 3'd0)
                        status <= BAD_ADDRESS;
                    shift_data <= {port_data[31:0], 8'd0};
                    if (port_status == 3'd0 && command_register_read) begin
                        shift_left <= 3'd4;
                        shift_idle <= 1'b0;
                        shift_more <= 1'b1;
                    end
                    state <= DRAIN;
                end

                CONTROL_DONE: begin
                    control_pending <= 1'b0;
                    control_sent    <= 1'b0;
                    state           <= IDLE;
                end

                // SRAM WRITE BURST
                // The next word is read from the receive buffer while
                // host_port handles this one.
                WRITE_GATHER:
                    if (fetch_idle) begin
                        cmd_pending   <= 1'b1;
                        access_return <= WRITE_NEXT;
                        state         <= ACCESS;
                        if (!words_last) begin
                            rx_read_addr <= data_pointer;
                            fetch_left   <= 6'd5;
                            fetch_idle   <= 1'b0;
                            fetch_more   <= 1'b1;
                            data_pointer <= data_pointer + 11'd5;
                        end
                    end

                WRITE_NEXT: begin
                    word_address <= word_address + 21'd1;
                    words_left   <= words_left - 9'd1;
                    words_last   <= words_left == 9'd2;
                    state        <= words_last ? RESULT : WRITE_GATHER;
                end

                // SRAM READ BURST
                READ_ISSUE: begin
                    cmd_pending   <= 1'b1;
                    access_return <= READ_DONE;
                    state         <= ACCESS;
                end

                READ_DONE:
                    if (shift_idle) begin
                        shift_data   <= {4'd0, port_data};
                        shift_left   <= 3'd5;
                        shift_idle <= 1'b0;
                        shift_more <= 1'b1;
                        word_address <= word_address + 21'd1;
                        words_left   <= words_left - 9'd1;
                        words_last   <= words_left == 9'd2;
                        state        <= words_last ? DRAIN : READ_ISSUE;
                    end

                // FAIL-BUFFER READ
                // records_freed follows the confirm of EXECUTE four cycles
                // later here, through the fail logger's input and output
                // registers
                FAIL_REWIND:
                    state <= FAIL_FREED;

                FAIL_FREED:
                    state <= FAIL_INDEX;

                FAIL_INDEX: begin
                    first_index <= freed_seen;
                    state       <= FAIL_REQUEST;
                end

                FAIL_REQUEST:
                    if (records_done == records_wanted)
                        state <= FAIL_HEAD;
                    else if (shift_idle) begin
                        fail_read_request <= 1'b1;
                        state             <= FAIL_WAIT;
                    end

                // The fail logger answers three cycles after the request,
                // and its answer is registered here once more
                FAIL_WAIT:
                    state <= FAIL_SETTLE;

                FAIL_SETTLE:
                    state <= FAIL_ARRIVE;

                FAIL_ARRIVE:
                    state <= FAIL_LATE;

                FAIL_LATE:
                    state <= FAIL_CHECK;

                FAIL_CHECK:
                    if (record_valid_seen) begin
                        record_left  <= 5'd18;
                        shift_idle   <= 1'b0;
                        record_more  <= 1'b1;
                        record_hold  <= record_seen;
                        records_done <= records_done + 7'd1;
                        state        <= FAIL_REQUEST;
                    end else
                        state <= FAIL_HEAD;

                FAIL_HEAD:
                    if (shift_idle) begin
                        response_length <= write_addr - PAYLOAD_START;
                        length_set      <= 1'b1;
                        write_addr      <= PAYLOAD_START;
                        block_status    <= 1'b0;
                        block_chunk     <= 2'd0;
                        block_settled   <= 1'b0;
                        state           <= BLOCK;
                    end

                // FLASH COMMAND
                FLASH_ISSUE:
                    if (op_ready_seen) begin
                        flash_op_valid <= 1'b1;
                        write_requests   <= 2'd0;
                        requests_waiting <= 1'b0;
                        state            <= FLASH_RUN;
                    end

                FLASH_RUN: begin
                    if (read_valid_seen) begin
                        shift_data <= {read_data_seen, 32'd0};
                        shift_left <= 3'd1;
                        shift_idle <= 1'b0;
                        shift_more <= 1'b1;
                    end
                    if (requests_waiting && !feeding && fetch_idle) begin
                        rx_read_addr <= data_pointer;
                        fetch_left   <= 6'd1;
                        fetch_idle   <= 1'b0;
                        fetch_more   <= 1'b1;
                        feeding      <= 1'b1;
                    end
                    if (feeding && byte_valid) begin
                        flash_write_valid <= 1'b1;
                        flash_write_data  <= byte_in;
                        data_pointer      <= data_pointer + 11'd1;
                        feeding           <= 1'b0;
                    end
                    if (op_done_seen) begin
                        if (op_busy_seen)
                            status <= FLASH_BUSY;
                        else if (op_failed_seen)
                            status <= FLASH_FAILED;
                        else if (flash_op == 3'd4)
                            reboot_pending <= 1'b1;
                        state <= DRAIN;
                    end
                end

                // STATUS BLOCK
                STATUS_FIRST: begin
                    run_status    <= {port_data[8], port_data[3:0]};
                    cmd_pending   <= 1'b1;
                    access_return <= STATUS_BUILD;
                    state         <= ACCESS;
                end

                STATUS_BUILD: begin
                    block_status <= 1'b1;
                    block_chunk  <= 2'd0;
                    block_settled <= 1'b0;
                    state        <= BLOCK;
                end

                BLOCK:
                    if (shift_idle && block_settled) begin
                        shift_data  <= {block_word, 8'd0};
                        shift_left  <= 3'd4;
                        shift_idle <= 1'b0;
                        shift_more <= 1'b1;
                        block_chunk <= block_chunk + 2'd1;
                        block_settled <= 1'b0;
                        if (block_chunk == 2'd2)
                            state <= DRAIN;
                    end

                DRAIN:
                    if (shift_idle)
                        state <= RESULT;

                // RESPONSE HEADERS
                RESULT: begin
                    if (!length_set)
                        response_length <= status == OK || status == STALE_SESSION || status == BAD_SEQUENCE
                                           || status == NOT_OWNER ? write_addr - PAYLOAD_START : 11'd0;
                    header_last <= 6'd53;
                    state       <= SUM_FIRST;
                end

                SUM_FIRST: begin
                    out_ip_length    <= {5'd0, response_length} + 16'd40;
                    out_udp_length   <= {5'd0, response_length} + 16'd20;
                    out_frame_length <= response_length + PAYLOAD_START;
                    state            <= SUM_SECOND;
                end

                SUM_SECOND: begin
                    sum_total <= {1'b0, address_sum} + {4'd0, out_ip_length};
                    state     <= SUM_FOLD;
                end

                SUM_FOLD: begin
                    sum_fold <= {1'b0, sum_total[15:0]} + {13'd0, sum_total[19:16]};
                    state    <= SUM_LAST;
                end

                SUM_LAST: begin
                    out_checksum  <= ~(sum_fold[15:0] + {15'd0, sum_fold[16]});
                    header_index  <= 6'd0;
                    header_lookup <= 6'd1;
                    header_active <= 1'b1;
                    state         <= HEADER;
                end

                HEADER:
                    if (!header_active && !header_valid_1 && !header_valid_2 && !header_valid_3 &&
                            !header_valid_4 && !header_valid_5)
                        state <= SEND;

                SEND: begin
                    tx_start      <= 1'b1;
                    tx_start_addr <= {half, 11'd0};
                    tx_length     <= out_frame_length;
                    if (!half) begin
                        kept_valid    <= 1'b1;
                        kept_length   <= out_frame_length;
                        last_sequence <= request_sequence;
                        cancelled_reported <= cancel_report ? cancelled : 4'd0;
                    end
                    state <= FREE;
                end

                FREE: begin
                    rx_frame_done <= 1'b1;
                    hold_count    <= 3'd4;
                    data_pointer  <= 11'd0;
                    state         <= HOLD;
                end

                // OWNER
                REFUSE_OWNER: begin
                    status     <= NOT_OWNER;
                    shift_data <= {owner_ip, 8'd0};
                    shift_left <= 3'd4;
                    shift_idle <= 1'b0;
                    shift_more <= 1'b1;
                    state      <= DRAIN;
                end

                // A new session as after a reset, without the reset. The
                // session register advances at this edge, and the records
                // and cancelled flags of K stay unconfirmed.
                TAKE_OVER: begin
                    cancelled_reported <= 4'd0;
                    status           <= OK;
                    shift_data       <= {session_next, 16'd1, 8'd0};
                    shift_left       <= 3'd4;
                    shift_idle       <= 1'b0;
                    shift_more       <= 1'b1;
                    last_sequence    <= 16'd0;
                    kept_valid       <= 1'b0;
                    owner_valid      <= 1'b1;
                    owner_ip         <= source_ip;
                    fail_read_rewind <= 1'b1;
                    state            <= DRAIN;
                end

                default:
                    state <= IDLE;
            endcase
        end

endmodule
