// Test host and its PHY on the RGMII pins, speaking the host protocol over UDP.
`timescale 1ns/1ps

module host_model #(
    parameter [47:0] HOST_MAC   = 48'h02484F535401,
    parameter [31:0] HOST_IP    = 32'hC0A85001,     // 192.168.80.1
    parameter [15:0] HOST_PORT  = 16'd50000,
    parameter [47:0] OTHER_MAC  = 48'h02484F535402,
    parameter [31:0] OTHER_IP   = 32'hC0A85002,     // 192.168.80.2
    parameter [15:0] OTHER_PORT = 16'd50002
) (
    output reg        rgmii_rxc,
    output reg        rgmii_rx_ctl,
    output reg  [3:0] rgmii_rxd,
    input  wire       rgmii_txc,
    input  wire       rgmii_tx_ctl,
    input  wire [3:0] rgmii_txd,
    input  wire [3:0] slot_id
);

    localparam BOARD_PORT = 16'd20563;
    localparam MAGIC      = 16'h5053;
    localparam VERSION    = 8'd1;
    localparam HEADER_END = 54;                 // Ethernet, IPv4, UDP and protocol headers

    localparam COMMAND_REGISTER_READ  = 8'h01;
    localparam COMMAND_REGISTER_WRITE = 8'h02;
    localparam COMMAND_SRAM_WRITE     = 8'h03;
    localparam COMMAND_SRAM_READ      = 8'h04;
    localparam COMMAND_FAIL_READ      = 8'h05;
    localparam COMMAND_FLASH          = 8'h06;
    localparam COMMAND_STATUS         = 8'h07;
    localparam COMMAND_TAKE_OVER      = 8'h08;

    localparam STATUS_NONE          = -1;       // no answer after every resend
    localparam STATUS_OK            = 0;
    localparam STATUS_STALE_SESSION = 1;
    localparam STATUS_BAD_SEQUENCE  = 2;
    localparam STATUS_NOT_OWNER     = 11;

    localparam FLASH_READ    = 0;
    localparam FLASH_PROGRAM = 1;
    localparam FLASH_ERASE   = 2;
    localparam FLASH_STATUS  = 3;
    localparam FLASH_REBOOT  = 4;

    localparam REGISTER_CONTROL = 32'h004;
    localparam REGISTER_STATUS  = 32'h008;
    localparam STATUS_FLASH_BUSY = 8;

    localparam TX_SAMPLE_DELAY = 2.0;           // ns after each rgmii_txc edge, the PHY's transmit delay
    localparam MIN_GAP         = 12;
    localparam LINE_DEPTH      = 4096;
    localparam SLOTS           = 16;
    localparam SLOT_BYTES      = 2048;
    localparam NS_PER_BYTE     = 8.0;

    // ERRORS AND NOTES
    integer         errors;
    reg             verbose;
    reg [8*160-1:0] message;

    task fail;
        input [8*160-1:0] text;
        begin
            errors = errors + 1;
            $display("ERROR at %0t: host: %0s", $realtime, text);
        end
    endtask

    task note;
        input [8*160-1:0] text;
        begin
            $display("note at %0t: host: %0s", $realtime, text);
        end
    endtask

    // ADDRESSES
    // A test that moves the board to other addresses sets board_address_set.
    reg         board_address_set;
    reg  [47:0] board_mac_set;
    reg  [31:0] board_ip_set;
    wire [47:0] board_mac = board_address_set ? board_mac_set : {40'h0250530000, 4'h0, slot_id};
    wire [31:0] board_ip  = board_address_set ? board_ip_set : {24'hC0A850, 8'd16 + {4'd0, slot_id}};

    initial begin
        board_address_set = 1'b0;
        board_mac_set = 48'd0;
        board_ip_set = 32'd0;
    end

    // CHECKSUMS
    // Ethernet FCS, reflected, as zlib.crc32 computes it before its final inversion.
    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer bit_index;
        reg [31:0] value;
        begin
            value = crc ^ {24'd0, data};
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
            crc_byte = value;
        end
    endfunction

    function [15:0] fold;
        input [31:0] sum;
        reg [31:0] value;
        begin
            value = sum;
            value = {16'd0, value[15:0]} + {16'd0, value[31:16]};
            value = {16'd0, value[15:0]} + {16'd0, value[31:16]};
            fold = value[15:0];
        end
    endfunction

    // RECEIVE CLOCK AND DATA TO THE BOARD
    // Each quarter period is placed from the start, so a ppm offset below the
    // 1 ps time step still gives the exact mean frequency. Data change halfway
    // between clock edges, as from a PHY with its internal receive delay.
    integer    rxc_ppm;
    integer    rxc_phase_ps;
    realtime   rxc_quarter;
    realtime   rxc_origin;
    reg [63:0] rxc_step;
    reg [9:0]  line_symbol;                     // {error, valid, byte}
    reg [9:0]  line_fifo [0:LINE_DEPTH-1];
    integer    line_head;
    integer    line_tail;

    initial begin
        rgmii_rxc = 1'b0;
        rgmii_rx_ctl = 1'b0;
        rgmii_rxd = 4'd0;
        line_symbol = 10'd0;
        line_head = 0;
        line_tail = 0;
        rxc_ppm = 0;
        rxc_phase_ps = 1300;
        if ($value$plusargs("rxc_ppm=%d", rxc_ppm)) ;
        if ($value$plusargs("rxc_phase_ps=%d", rxc_phase_ps)) ;
        rxc_quarter = 2.0 * (1.0 + rxc_ppm * 1.0e-6);
        #(rxc_phase_ps / 1000.0);
        rxc_origin = $realtime;
        rxc_step = 0;
        forever begin
            case (rxc_step[1:0])
                2'd0: rgmii_rxc = 1'b1;
                2'd1: begin
                    rgmii_rxd = line_symbol[7:4];
                    rgmii_rx_ctl = line_symbol[8] ^ line_symbol[9];
                end
                2'd2: rgmii_rxc = 1'b0;
                default: begin
                    if (line_tail != line_head) begin
                        line_symbol = line_fifo[line_tail % LINE_DEPTH];
                        line_tail = line_tail + 1;
                    end else begin
                        line_symbol = 10'd0;
                    end
                    rgmii_rxd = line_symbol[3:0];
                    rgmii_rx_ctl = line_symbol[8];
                end
            endcase
            rxc_step = rxc_step + 1;
            #(rxc_origin + rxc_step * rxc_quarter - $realtime);
        end
    end

    task line_push;
        input [9:0] symbol;
        begin
            while (line_head - line_tail >= LINE_DEPTH)
                @(posedge rgmii_rxc);
            line_fifo[line_head % LINE_DEPTH] = symbol;
            line_head = line_head + 1;
        end
    endtask

    // FRAME SENDING
    reg [7:0] frame [0:SLOT_BYTES-1];           // destination address to the end of the payload
    integer   frame_length;
    reg       pad_frames;                       // pad to 60 bytes like a host's MAC
    reg       send_bad_fcs;
    integer   send_error_at;                    // byte with RX_ER, or -1
    integer   frames_sent;

    task send_frame;
        integer    index;
        integer    total;
        reg [31:0] crc;
        begin
            total = frame_length;
            while (pad_frames && total < 60) begin
                frame[total] = 8'd0;
                total = total + 1;
            end
            for (index = 0; index < 7; index = index + 1)
                line_push({2'b01, 8'h55});
            line_push({2'b01, 8'hD5});
            crc = 32'hFFFFFFFF;
            for (index = 0; index < total; index = index + 1) begin
                crc = crc_byte(crc, frame[index]);
                line_push({index == send_error_at, 1'b1, frame[index]});
            end
            crc = ~crc ^ {31'd0, send_bad_fcs};
            for (index = 0; index < 4; index = index + 1)
                line_push({2'b01, crc[8 * index +: 8]});
            for (index = 0; index < MIN_GAP; index = index + 1)
                line_push(10'd0);
            while (line_tail != line_head)
                @(posedge rgmii_rxc);
            frames_sent = frames_sent + 1;
        end
    endtask

    // TRANSMIT SAMPLING FROM THE BOARD
    localparam LINE_IDLE     = 0;
    localparam LINE_PREAMBLE = 1;
    localparam LINE_DATA     = 2;
    localparam LINE_DISCARD  = 3;

    reg [3:0]  sample_low;
    reg [3:0]  sample_high;
    reg        sample_ctl_low;
    reg        sample_ctl_high;
    integer    line_state;
    integer    preamble_count;
    integer    incoming_count;
    integer    gap_count;
    reg        seen_frame;
    reg        incoming_error;
    reg [7:0]  incoming [0:SLOT_BYTES-1];
    reg        tolerate_bad_frames;             // set around a reset of the transmitter
    integer    bad_frames;
    integer    frames_received;

    initial begin
        forever begin
            @(posedge rgmii_txc);
            #(TX_SAMPLE_DELAY);
            sample_low = rgmii_txd;
            sample_ctl_low = rgmii_tx_ctl;
            @(negedge rgmii_txc);
            #(TX_SAMPLE_DELAY);
            sample_high = rgmii_txd;
            sample_ctl_high = rgmii_tx_ctl;
            take_symbol({sample_high, sample_low}, sample_ctl_low, sample_ctl_low ^ sample_ctl_high);
        end
    end

    task line_problem;
        input [8*160-1:0] text;
        begin
            bad_frames = bad_frames + 1;
            if (tolerate_bad_frames)
                note(text);
            else
                fail(text);
        end
    endtask

    task take_symbol;
        input [7:0] data;
        input       valid;
        input       error;
        begin
            if (line_state == LINE_IDLE) begin
                if (valid === 1'b1) begin
                    if (seen_frame && gap_count < MIN_GAP) begin
                        $sformat(message, "inter-frame gap of %0d byte times", gap_count);
                        line_problem(message);
                    end
                    line_state = LINE_PREAMBLE;
                    preamble_count = 0;
                    incoming_count = 0;
                    incoming_error = 1'b0;
                end else begin
                    if (gap_count < 1000000)
                        gap_count = gap_count + 1;
                    if (error === 1'b1 && seen_frame)
                        line_problem("transmit error signalled between frames");
                end
            end

            if (line_state != LINE_IDLE) begin
                if (valid === 1'b1) begin
                    if (error !== 1'b0)
                        incoming_error = 1'b1;
                    if (line_state == LINE_PREAMBLE) begin
                        if (data == 8'h55) begin
                            preamble_count = preamble_count + 1;
                        end else if (data == 8'hD5 && preamble_count == 7) begin
                            line_state = LINE_DATA;
                        end else begin
                            $sformat(message, "byte %h after %0d preamble bytes", data, preamble_count);
                            line_problem(message);
                            line_state = LINE_DISCARD;
                        end
                    end else if (line_state == LINE_DATA) begin
                        if (incoming_count < SLOT_BYTES)
                            incoming[incoming_count] = data;
                        incoming_count = incoming_count + 1;
                    end
                end else begin
                    if (valid !== 1'b0)
                        line_problem("unknown rgmii_tx_ctl in a frame");
                    end_of_frame;
                    line_state = LINE_IDLE;
                    gap_count = 1;
                    seen_frame = 1'b1;
                end
            end
        end
    endtask

    // RECEIVED FRAMES
    reg [7:0] received [0:SLOTS*SLOT_BYTES-1];
    integer   received_length [0:SLOTS-1];
    integer   received_head;
    integer   received_tail;
    integer   received_overruns;

    task end_of_frame;
        integer    index;
        integer    body;
        integer    content;
        reg [31:0] crc;
        reg        good;
        begin
            good = 1'b0;
            body = incoming_count - 4;
            if (line_state == LINE_PREAMBLE) begin
                line_problem("frame ended in its preamble");
            end else if (line_state == LINE_DATA) begin
                crc = 32'hFFFFFFFF;
                for (index = 0; index < body && index < SLOT_BYTES; index = index + 1)
                    crc = crc_byte(crc, incoming[index]);
                crc = ~crc;
                if (incoming_error) begin
                    line_problem("transmit error in a frame");
                end else if (incoming_count < 64 || incoming_count > 1518) begin
                    $sformat(message, "frame of %0d bytes with its FCS", incoming_count);
                    line_problem(message);
                end else if (crc != {incoming[body + 3], incoming[body + 2], incoming[body + 1], incoming[body]}) begin
                    $sformat(message, "FCS %h, expected %h, in a frame of %0d bytes",
                             {incoming[body + 3], incoming[body + 2], incoming[body + 1], incoming[body]},
                             crc, incoming_count);
                    line_problem(message);
                end else begin
                    // Padding
                    if ({incoming[12], incoming[13]} == 16'h0806)
                        content = 42;
                    else if ({incoming[12], incoming[13]} == 16'h0800)
                        content = 14 + {incoming[16], incoming[17]};
                    else
                        content = -1;
                    if (content < 0) begin
                        line_problem("frame is neither ARP nor IPv4");
                    end else if (body != (content < 60 ? 60 : content)) begin
                        $sformat(message, "frame of %0d bytes before its FCS carries %0d bytes", body, content);
                        line_problem(message);
                    end else begin
                        good = 1'b1;
                        for (index = content; index < body; index = index + 1)
                            if (incoming[index] != 8'd0)
                                good = 1'b0;
                        if (!good)
                            line_problem("padding is not zero");
                    end
                end
            end

            if (good) begin
                frames_received = frames_received + 1;
                if (received_head - received_tail >= SLOTS) begin
                    received_tail = received_tail + 1;
                    received_overruns = received_overruns + 1;
                    note("receive queue full, oldest frame dropped");
                end
                for (index = 0; index < body; index = index + 1)
                    received[(received_head % SLOTS) * SLOT_BYTES + index] = incoming[index];
                received_length[received_head % SLOTS] = body;
                received_head = received_head + 1;
            end
        end
    endtask

    // The oldest received frame goes to reply, or nothing arrives in time.
    reg [7:0] reply [0:SLOT_BYTES-1];
    integer   reply_length;

    task receive_raw;
        input  realtime wait_time;
        output          got;
        realtime deadline;
        integer  index;
        integer  base;
        begin
            deadline = $realtime + wait_time;
            while (received_head == received_tail && $realtime < deadline)
                @(posedge rgmii_rxc);
            got = (received_head != received_tail);
            if (got) begin
                base = (received_tail % SLOTS) * SLOT_BYTES;
                reply_length = received_length[received_tail % SLOTS];
                for (index = 0; index < reply_length; index = index + 1)
                    reply[index] = received[base + index];
                received_tail = received_tail + 1;
            end
        end
    endtask

    task flush_received;
        begin
            received_tail = received_head;
        end
    endtask

    // REQUEST FRAMES
    reg [15:0] session;                         // 0 until the board names its own
    reg [15:0] number;
    reg [15:0] identification;
    reg        udp_checksum_enabled;
    reg [7:0]  request_payload [0:1471];

    // HOSTS
    // Host 1 shares the PHY with host 0 and keeps its own addresses, session
    // and number. A test switches between them with use_host.
    reg [47:0] host_mac;
    reg [31:0] host_ip;
    reg [15:0] host_port;
    integer    host_index;
    reg [15:0] kept_session [0:1];
    reg [15:0] kept_number [0:1];

    initial begin
        host_mac = HOST_MAC;
        host_ip = HOST_IP;
        host_port = HOST_PORT;
        host_index = 0;
        kept_session[0] = 16'd0;
        kept_session[1] = 16'd0;
        kept_number[0] = 16'd0;
        kept_number[1] = 16'd0;
    end

    task use_host;
        input integer next;
        begin
            kept_session[host_index] = session;
            kept_number[host_index] = number;
            host_index = next;
            session = kept_session[next];
            number = kept_number[next];
            host_mac = next == 0 ? HOST_MAC : OTHER_MAC;
            host_ip = next == 0 ? HOST_IP : OTHER_IP;
            host_port = next == 0 ? HOST_PORT : OTHER_PORT;
        end
    endtask

    task put16;
        input integer    offset;
        input [15:0]     value;
        begin
            frame[offset] = value[15:8];
            frame[offset + 1] = value[7:0];
        end
    endtask

    task put32;
        input integer    offset;
        input [31:0]     value;
        begin
            put16(offset, value[31:16]);
            put16(offset + 2, value[15:0]);
        end
    endtask

    task build_request;
        input [7:0]   command;
        input [15:0]  request_session;
        input [15:0]  request_sequence;
        input integer payload_length;
        integer    index;
        reg [31:0] sum;
        begin
            frame_length = HEADER_END + payload_length;

            // Ethernet
            put32(0, board_mac[47:16]);
            put16(4, board_mac[15:0]);
            put32(6, host_mac[47:16]);
            put16(10, host_mac[15:0]);
            put16(12, 16'h0800);

            // IPv4
            put16(14, 16'h4500);
            put16(16, frame_length - 14);
            put16(18, identification);
            put16(20, 16'h4000);
            put16(22, 16'h4011);
            put16(24, 16'h0000);
            put32(26, host_ip);
            put32(30, board_ip);
            sum = 0;
            for (index = 14; index < 34; index = index + 2)
                sum = sum + {frame[index], frame[index + 1]};
            put16(24, ~fold(sum));
            identification = identification + 16'd1;

            // UDP
            put16(34, host_port);
            put16(36, BOARD_PORT);
            put16(38, frame_length - 34);
            put16(40, 16'h0000);

            // Protocol header and payload
            put16(42, MAGIC);
            frame[44] = VERSION;
            frame[45] = command;
            put16(46, request_session);
            put16(48, request_sequence);
            put16(50, 16'h0000);
            put16(52, payload_length);
            for (index = 0; index < payload_length; index = index + 1)
                frame[HEADER_END + index] = request_payload[index];

            if (udp_checksum_enabled) begin
                sum = {16'd0, host_ip[31:16]} + host_ip[15:0] + board_ip[31:16] + board_ip[15:0] +
                      32'd17 + (frame_length - 34);
                for (index = 34; index < frame_length; index = index + 2)
                    sum = sum + {frame[index], index + 1 < frame_length ? frame[index + 1] : 8'd0};
                sum = {16'd0, ~fold(sum)};
                put16(40, sum[15:0] == 16'd0 ? 16'hFFFF : sum[15:0]);
            end
        end
    endtask

    // RESPONSE CHECKS
    reg [7:0]  reply_command;
    reg [15:0] reply_session;
    reg [15:0] reply_sequence;
    reg [15:0] reply_status;
    integer    reply_payload_length;

    function [15:0] reply16;
        input integer offset;
        begin
            reply16 = {reply[offset], reply[offset + 1]};
        end
    endfunction

    function [31:0] reply32;
        input integer offset;
        begin
            reply32 = {reply[offset], reply[offset + 1], reply[offset + 2], reply[offset + 3]};
        end
    endfunction

    task check_reply;
        output good;
        integer    index;
        integer    total;
        reg [31:0] sum;
        begin
            good = 1'b0;
            total = reply16(16);
            sum = 0;
            for (index = 14; index < 34; index = index + 2)
                sum = sum + reply16(index);
            if (reply_length < HEADER_END)
                fail("response shorter than its headers");
            else if ({reply32(0), reply16(4)} != host_mac)
                fail("response not sent to the host MAC");
            else if ({reply32(6), reply16(10)} != board_mac)
                fail("response not sent from the board MAC");
            else if (reply16(12) != 16'h0800)
                fail("response is not IPv4");
            else if (reply[14] != 8'h45)
                fail("response IPv4 header is not version 4 with 20 bytes");
            else if (total < 40 || total + 14 > reply_length)
                fail("response IPv4 total length does not fit the frame");
            else if ((reply16(20) & 16'h3FFF) != 16'd0)
                fail("response is fragmented");
            else if (reply[23] != 8'd17)
                fail("response does not carry UDP");
            else if (fold(sum) != 16'hFFFF)
                fail("response IPv4 header checksum is wrong");
            else if (reply32(26) != board_ip || reply32(30) != host_ip)
                fail("response IPv4 addresses are wrong");
            else if (reply16(34) != BOARD_PORT || reply16(36) != host_port)
                fail("response UDP ports are wrong");
            else if (reply16(38) != total - 20)
                fail("response UDP length does not match the IPv4 length");
            else if (reply16(40) != 16'd0)
                fail("response UDP checksum is not 0");
            else if (reply16(42) != MAGIC || reply[44] != VERSION)
                fail("response magic or version is wrong");
            else if (reply16(52) != total - 40)
                fail("response length field does not match the UDP length");
            else
                good = 1'b1;
            if (good) begin
                reply_command = reply[45];
                reply_session = reply16(46);
                reply_sequence = reply16(48);
                reply_status = reply16(50);
                reply_payload_length = reply16(52);
            end else begin
                $display("  response of %0d bytes: %h %h %h %h %h %h ... %h %h %h %h %h %h %h %h %h %h %h %h",
                         reply_length, reply[0], reply[1], reply[2], reply[3], reply[4], reply[5],
                         reply[42], reply[43], reply[44], reply[45], reply[46], reply[47], reply[48],
                         reply[49], reply[50], reply[51], reply[52], reply[53]);
            end
        end
    endtask

    // EXCHANGE
    // One request at a time, resent unchanged on every time-out, and only a
    // response that echoes its session and number is taken.
    realtime   response_timeout;                // ns beyond the time on the wire
    integer    timeout_option;
    realtime   flash_time;                      // a reboot's slot check needs far more
    integer    resend_limit;
    integer    lose_responses;                  // the next matching responses are thrown away
    integer    duplicate_requests;              // the next requests go out twice
    reg        bad_sequence_expected;
    reg [15:0] outstanding_session;
    reg [15:0] outstanding_number;
    integer    exchanges;
    integer    resends;
    integer    stale_refusals;
    integer    dropped_replies;
    integer    lost_replies;
    integer    restarts;
    reg [31:0] owner_address;                   // payload of the last NOT_OWNER

    initial begin
        errors = 0;
        verbose = $test$plusargs("host_verbose");
        pad_frames = 1'b1;
        send_bad_fcs = 1'b0;
        send_error_at = -1;
        frames_sent = 0;
        line_state = LINE_IDLE;
        gap_count = 0;
        seen_frame = 1'b0;
        tolerate_bad_frames = 1'b0;
        bad_frames = 0;
        frames_received = 0;
        received_head = 0;
        received_tail = 0;
        received_overruns = 0;
        session = 16'd0;
        number = 16'd0;
        identification = 16'h1000;
        udp_checksum_enabled = 1'b1;
        response_timeout = 20000.0;
        if ($value$plusargs("host_timeout_ns=%d", timeout_option))
            response_timeout = timeout_option;
        flash_time = 200000.0;
        resend_limit = 8;
        lose_responses = 0;
        duplicate_requests = 0;
        bad_sequence_expected = 1'b0;
        exchanges = 0;
        resends = 0;
        stale_refusals = 0;
        dropped_replies = 0;
        lost_replies = 0;
        restarts = 0;
        owner_address = 32'd0;
    end

    task await_reply;
        input  [7:0]    command;
        input  realtime wait_time;
        output          answered;
        realtime deadline;
        reg      got;
        reg      good;
        begin
            answered = 1'b0;
            deadline = $realtime + wait_time;
            while (!answered && $realtime < deadline) begin
                receive_raw(deadline - $realtime, got);
                if (got && reply_length >= 14 && {reply[12], reply[13]} == 16'h0806) begin
                    fail("ARP frame that the host did not ask for");
                end else if (got) begin
                    check_reply(good);
                    if (good && reply_session == outstanding_session && reply_sequence == outstanding_number) begin
                        if (reply_command != command) begin
                            $sformat(message, "response echoes command %h to command %h", reply_command, command);
                            fail(message);
                        end else if (lose_responses > 0) begin
                            lose_responses = lose_responses - 1;
                            lost_replies = lost_replies + 1;
                            if (verbose)
                                note("response thrown away as lost");
                        end else begin
                            answered = 1'b1;
                        end
                    end else if (good) begin
                        dropped_replies = dropped_replies + 1;
                        if (verbose) begin
                            $sformat(message, "dropped response %0d/%0d status %0d, waiting for %0d/%0d",
                                     reply_session, reply_sequence, reply_status,
                                     outstanding_session, outstanding_number);
                            note(message);
                        end
                    end
                end
            end
        end
    endtask

    // Runs one operation and returns its status code, or STALE_SESSION when a
    // reset of the engine interrupted it and reissue is 0. A single process
    // carries out every exchange, because Verilator inlines a task at each of
    // its calls and the testbench has hundreds of them.
    reg      job_pending;
    reg [7:0] job_command;
    integer  job_payload_length;
    reg      job_reissue;
    realtime job_extra_time;
    integer  job_status;

    task exchange;
        input  [7:0]    command;
        input  integer  payload_length;
        input           reissue;
        input  realtime extra_time;
        output integer  status;
        begin
            job_command = command;
            job_payload_length = payload_length;
            job_reissue = reissue;
            job_extra_time = extra_time;
            job_pending = 1'b1;
            wait (job_pending == 1'b0);
            status = job_status;
        end
    endtask

    initial begin
        job_pending = 1'b0;
        forever begin
            wait (job_pending == 1'b1);
            run_exchange(job_command, job_payload_length, job_reissue, job_extra_time, job_status);
            job_pending = 1'b0;
        end
    end

    task run_exchange;
        input  [7:0]    command;
        input  integer  payload_length;
        input           reissue;
        input  realtime extra_time;
        output integer  status;
        reg      done;
        reg      answered;
        integer  sends;
        integer  rounds;
        realtime wait_time;
        begin
            done = 1'b0;
            status = STATUS_NONE;
            rounds = 0;
            exchanges = exchanges + 1;
            while (!done) begin
                rounds = rounds + 1;
                build_request(command, session, number, payload_length);
                outstanding_session = session;
                outstanding_number = number;
                wait_time = response_timeout + extra_time + NS_PER_BYTE * (2 * frame_length + 200);
                answered = 1'b0;
                sends = 0;
                while (!answered && sends <= resend_limit) begin
                    if (sends > 0) begin
                        resends = resends + 1;
                        if (verbose) begin
                            $sformat(message, "resending %0d/%0d command %h", session, number, command);
                            note(message);
                        end
                    end
                    send_frame;
                    if (duplicate_requests > 0) begin
                        duplicate_requests = duplicate_requests - 1;
                        send_frame;
                    end
                    sends = sends + 1;
                    await_reply(command, wait_time, answered);
                end

                if (!answered) begin
                    $sformat(message, "no response to command %h, session %0d, number %0d after %0d sends",
                             command, outstanding_session, outstanding_number, sends);
                    fail(message);
                    done = 1'b1;
                end else if (reply_status == STATUS_STALE_SESSION || reply_status == STATUS_BAD_SEQUENCE) begin
                    if (reply_payload_length != 4)
                        fail("refusal without the current session and number");
                    if (reply_status == STATUS_BAD_SEQUENCE && !bad_sequence_expected) begin
                        $sformat(message, "BAD_SEQUENCE to the outstanding request %0d/%0d, board expects %0d/%0d",
                                 outstanding_session, outstanding_number, reply16(HEADER_END), reply16(HEADER_END + 2));
                        fail(message);
                    end
                    if (reply_status == STATUS_BAD_SEQUENCE) begin
                        // Lost step with the board, so start again from session 0.
                        session = 16'd0;
                        restarts = restarts + 1;
                    end else begin
                        session = reply16(HEADER_END);
                        number = reply16(HEADER_END + 2);
                        stale_refusals = stale_refusals + 1;
                        if (session == 16'd0)
                            fail("STALE_SESSION names session 0 as current");
                        if (verbose || outstanding_session != 16'd0) begin
                            $sformat(message, "session %0d refused, board is at session %0d expecting %0d",
                                     outstanding_session, session, number);
                            note(message);
                        end
                        if (outstanding_session != 16'd0 && !reissue) begin
                            status = STATUS_STALE_SESSION;
                            done = 1'b1;
                        end
                    end
                    if (!done && rounds > 8) begin
                        fail("operation refused in eight rounds");
                        done = 1'b1;
                    end
                end else if (reply_status == STATUS_NOT_OWNER) begin
                    if (reply_payload_length != 4)
                        fail("NOT_OWNER without the owner's address");
                    owner_address = reply32(HEADER_END);
                    status = reply_status;
                    done = 1'b1;
                end else begin
                    number = number + 16'd1;
                    status = reply_status;
                    done = 1'b1;
                end
            end
        end
    endtask

    task start_session;
        begin
            session = 16'd0;
        end
    endtask

    // The response names the new session and number and is not kept, so a
    // lost one comes back as STALE_SESSION with the same two values.
    task take_over;
        input  integer payload_length;
        output integer status;
        begin
            exchange(COMMAND_TAKE_OVER, payload_length, 1'b0, 0.0, status);
            if (status == STATUS_OK) begin
                expect_payload(4);
                session = reply16(HEADER_END);
                number = reply16(HEADER_END + 2);
            end
        end
    endtask

    task expect_payload;
        input integer length;
        begin
            if (reply_payload_length != length) begin
                $sformat(message, "response to command %h has %0d payload bytes, expected %0d",
                         reply_command, reply_payload_length, length);
                fail(message);
            end
        end
    endtask

    // REGISTERS
    // A write of CONTROL is never issued twice, and neither is a read of
    // STATUS, which clears its refused bit. Either returns STALE_SESSION
    // when a reset of the engine interrupted it.
    task register_read;
        input  [31:0]   address;
        output [31:0]   value;
        output integer  status;
        begin
            {request_payload[0], request_payload[1], request_payload[2], request_payload[3]} = address;
            exchange(COMMAND_REGISTER_READ, 4, address != REGISTER_STATUS, 0.0, status);
            value = 32'd0;
            if (status == STATUS_OK) begin
                expect_payload(4);
                value = reply32(HEADER_END);
            end
        end
    endtask

    task register_write;
        input  [31:0]   address;
        input  [31:0]   value;
        input           reissue;
        output integer  status;
        begin
            {request_payload[0], request_payload[1], request_payload[2], request_payload[3]} = address;
            {request_payload[4], request_payload[5], request_payload[6], request_payload[7]} = value;
            exchange(COMMAND_REGISTER_WRITE, 8, reissue && address != REGISTER_CONTROL, 0.0, status);
            if (status == STATUS_OK)
                expect_payload(0);
        end
    endtask

    // SRAM BURSTS
    reg [35:0] burst_word [0:255];

    task sram_write_burst;
        input  [31:0]   address;
        input  integer  count;
        output integer  status;
        integer index;
        begin
            if (count < 1 || count > 256)
                fail("SRAM write burst outside 1 to 256 words");
            {request_payload[0], request_payload[1], request_payload[2], request_payload[3]} = address;
            {request_payload[4], request_payload[5]} = count;
            {request_payload[6], request_payload[7]} = 16'd0;
            for (index = 0; index < count; index = index + 1)
                {request_payload[8 + 5 * index], request_payload[9 + 5 * index], request_payload[10 + 5 * index],
                 request_payload[11 + 5 * index], request_payload[12 + 5 * index]} = {4'd0, burst_word[index]};
            exchange(COMMAND_SRAM_WRITE, 8 + 5 * count, 1'b1, 0.0, status);
            if (status == STATUS_OK)
                expect_payload(0);
        end
    endtask

    task sram_read_burst;
        input  [31:0]   address;
        input  integer  count;
        output integer  status;
        integer index;
        begin
            if (count < 1 || count > 256)
                fail("SRAM read burst outside 1 to 256 words");
            {request_payload[0], request_payload[1], request_payload[2], request_payload[3]} = address;
            {request_payload[4], request_payload[5]} = count;
            {request_payload[6], request_payload[7]} = 16'd0;
            exchange(COMMAND_SRAM_READ, 8, 1'b1, NS_PER_BYTE * 5 * count, status);
            if (status == STATUS_OK) begin
                expect_payload(5 * count);
                for (index = 0; index < count && index < 256; index = index + 1) begin
                    if (reply[HEADER_END + 5 * index][7:4] != 4'd0)
                        fail("SRAM word with upper bits set in its first byte");
                    burst_word[index] = {reply[HEADER_END + 5 * index][3:0], reply32(HEADER_END + 5 * index + 1)};
                end
            end
        end
    endtask

    // FAIL BUFFER
    reg [31:0]  fail_first_index;
    integer     fail_record_count;
    reg [15:0]  fail_flags;
    reg [31:0]  fail_dropped;
    reg [143:0] fail_record [0:63];

    task fail_read;
        input  integer  most;
        output integer  status;
        integer index;
        integer byte_index;
        begin
            {request_payload[0], request_payload[1]} = most;
            {request_payload[2], request_payload[3]} = 16'd0;
            exchange(COMMAND_FAIL_READ, 4, 1'b1, NS_PER_BYTE * 18 * (most < 64 ? most : 64), status);
            fail_record_count = 0;
            if (status == STATUS_OK) begin
                fail_first_index = reply32(HEADER_END);
                fail_record_count = reply16(HEADER_END + 4);
                fail_flags = reply16(HEADER_END + 6);
                fail_dropped = reply32(HEADER_END + 8);
                if (fail_record_count > 64 || fail_record_count > most) begin
                    fail("fail-buffer read returned more records than allowed");
                    fail_record_count = 0;
                end
                expect_payload(12 + 18 * fail_record_count);
                for (index = 0; index < fail_record_count; index = index + 1)
                    for (byte_index = 0; byte_index < 18; byte_index = byte_index + 1)
                        fail_record[index][143 - 8 * byte_index -: 8] = reply[HEADER_END + 12 + 18 * index + byte_index];
            end
        end
    endtask

    // STATUS BLOCK
    reg [7:0]  block_run_state;
    reg [7:0]  block_abort_cause;
    reg [15:0] block_fail_waiting;
    reg [31:0] block_fail_dropped;
    reg [15:0] block_flags;
    reg [15:0] block_image;

    task status_read;
        output integer status;
        begin
            exchange(COMMAND_STATUS, 0, 1'b1, 0.0, status);
            if (status == STATUS_OK) begin
                expect_payload(12);
                block_run_state = reply[HEADER_END];
                block_abort_cause = reply[HEADER_END + 1];
                block_fail_waiting = reply16(HEADER_END + 2);
                block_fail_dropped = reply32(HEADER_END + 4);
                block_flags = reply16(HEADER_END + 8);
                block_image = reply16(HEADER_END + 10);
            end
        end
    endtask

    // FLASH
    // A flash operation is not reissued blindly after a reset of the engine.
    // The flash status is read first, the operation waits for the flash to be
    // idle, and an interrupted reboot is left to the caller, who reads the
    // status block to see which image runs. FLASH_BUSY goes to the caller.
    reg [7:0] flash_data [0:1023];
    reg [7:0] flash_status_register;
    integer   flash_polls;

    task flash_exchange;
        input  integer  operation;
        input  [23:0]   address;
        input  integer  count;
        input           reissue;
        output integer  status;
        integer  index;
        integer  data_bytes;
        realtime extra_time;
        begin
            data_bytes = (operation == FLASH_PROGRAM) ? count : 0;
            request_payload[0] = operation;
            request_payload[1] = 8'd0;
            {request_payload[2], request_payload[3]} = count;
            {request_payload[4], request_payload[5], request_payload[6], request_payload[7]} = {8'd0, address};
            for (index = 0; index < data_bytes; index = index + 1)
                request_payload[8 + index] = flash_data[index];
            // 64 ns a byte at four bits per 32 ns clock, and a slot check of
            // the largest image takes 268 ms
            extra_time = (operation == FLASH_REBOOT) ? 300.0e6 : flash_time + 64.0 * count;
            exchange(COMMAND_FLASH, 8 + data_bytes, reissue, extra_time, status);
            if (status == STATUS_OK) begin
                if (operation == FLASH_READ) begin
                    expect_payload(count);
                    for (index = 0; index < count && index < 1024; index = index + 1)
                        flash_data[index] = reply[HEADER_END + index];
                end else if (operation == FLASH_STATUS) begin
                    expect_payload(1);
                    flash_status_register = reply[HEADER_END];
                end else begin
                    expect_payload(0);
                end
            end
        end
    endtask

    task flash_command;
        input  integer  operation;
        input  [23:0]   address;
        input  integer  count;
        output integer  status;
        integer check_status;
        begin
            flash_exchange(operation, address, count, 1'b0, status);
            if (status == STATUS_STALE_SESSION) begin
                flash_exchange(FLASH_STATUS, 24'd0, 0, 1'b1, check_status);
                flash_polls = 0;
                while (operation != FLASH_STATUS && check_status == STATUS_OK &&
                       flash_status_register[0] && flash_polls < 10000) begin
                    flash_exchange(FLASH_STATUS, 24'd0, 0, 1'b1, check_status);
                    flash_polls = flash_polls + 1;
                end
                if (operation == FLASH_REBOOT)
                    status_read(check_status);
                else
                    flash_exchange(operation, address, count, 1'b1, status);
            end
        end
    endtask

    // ARP
    task arp_probe;
        output integer status;
        integer index;
        reg     got;
        begin
            status = STATUS_NONE;
            frame_length = 42;
            put32(0, 32'hFFFFFFFF);
            put16(4, 16'hFFFF);
            put32(6, host_mac[47:16]);
            put16(10, host_mac[15:0]);
            put16(12, 16'h0806);
            put32(14, 32'h00010800);
            put32(18, 32'h06040001);
            put32(22, host_mac[47:16]);
            put16(26, host_mac[15:0]);
            put32(28, host_ip);
            for (index = 32; index < 38; index = index + 1)
                frame[index] = 8'd0;
            put32(38, board_ip);
            send_frame;
            got = 1'b0;
            receive_raw(response_timeout, got);
            while (got && !(reply_length >= 42 && reply16(12) == 16'h0806))
                receive_raw(response_timeout, got);
            if (!got)
                fail("no ARP reply");
            else if ({reply32(0), reply16(4)} != host_mac || {reply32(6), reply16(10)} != board_mac)
                fail("ARP reply with wrong Ethernet addresses");
            else if (reply32(14) != 32'h00010800 || reply32(18) != 32'h06040002)
                fail("ARP reply header is wrong");
            else if ({reply32(22), reply16(26)} != board_mac || reply32(28) != board_ip)
                fail("ARP reply names the wrong sender");
            else if ({reply32(32), reply16(36)} != host_mac || reply32(38) != host_ip)
                fail("ARP reply names the wrong target");
            else
                status = STATUS_OK;
        end
    endtask

endmodule
