// Quad-SPI flash access, second-slot check and PROGRAMN pulse on sram_clk.
module flash_spi #(
    parameter REBOOT_CYCLES = 125            // 1 us of sram_clk
) (
    input  wire        sram_clk,
    input  wire        sram_rst,

    // OPERATIONS
    input  wire        op_valid,
    input  wire [2:0]  op,
    input  wire [23:0] op_address,
    input  wire [10:0] op_count,
    output reg         op_ready,
    input  wire        write_valid,
    input  wire [7:0]  write_data,
    output reg         write_request,
    output reg         read_valid,
    output reg  [7:0]  read_data,
    output reg         op_done,
    output reg         op_failed,
    output reg         op_busy,
    input  wire        reboot,
    input  wire        fallback,           // level: PROGRAMN without a slot check

    // PINS
    output wire        flash_cs_n,
    inout  wire [3:0]  flash_dq,
    output wire        programn_out
);

    localparam OP_READ    = 3'd0;
    localparam OP_PROGRAM = 3'd1;
    localparam OP_ERASE   = 3'd2;
    localparam OP_STATUS  = 3'd3;
    localparam OP_CHECK   = 3'd4;

    localparam [7:0] CMD_WRITE_ENABLE = 8'h06;
    localparam [7:0] CMD_READ_STATUS  = 8'h05;
    localparam [7:0] CMD_QUAD_PROGRAM = 8'h32;
    localparam [7:0] CMD_ERASE_SECTOR = 8'h20;
    localparam [7:0] CMD_QUAD_READ    = 8'h6B;

    localparam [23:0] SLOT_START      = 24'h400000;
    localparam [23:0] DESCRIPTOR_ADDR = 24'h7FFFF0;
    localparam [31:0] SLOT_MAGIC      = 32'h504D5349;
    localparam [63:0] DEVICE_ID       = 64'hE2000000_41113043;   // VERIFY_ID of the LFE5U-85F
    localparam [63:0] IMAGE_END       = 64'h5E000000_FFFFFFFF;   // end of configuration and padding
    localparam [10:0] ID_WINDOW_END   = 11'd1032;               // ID bytes ending past byte 1,031

    // operation states
    localparam IDLE       = 4'd0;
    localparam ENABLE     = 4'd1;
    localparam ENABLE_ASK = 4'd2;
    localparam PROGRAM    = 4'd3;
    localparam ERASE      = 4'd4;
    localparam STATUS     = 4'd5;
    localparam READ       = 4'd6;
    localparam DESCRIPTOR = 4'd7;
    localparam IMAGE      = 4'd8;
    localparam FINISH     = 4'd9;
    localparam PULSE      = 4'd10;
    localparam DECIDE     = 4'd11;
    localparam BUSY_ASK   = 4'd12;

    // frame kinds
    localparam KIND_COMMAND = 2'd0;          // command and address only
    localparam KIND_STATUS  = 2'd1;          // one byte in on DQ1
    localparam KIND_READ    = 2'd2;          // dummy clocks, bytes in on four lines
    localparam KIND_WRITE   = 2'd3;          // bytes out on four lines

    // frame steps, one SCK period per slot
    localparam STEP_HEADER = 3'd0;
    localparam STEP_DUMMY  = 3'd1;
    localparam STEP_IN     = 3'd2;
    localparam STEP_STATUS = 3'd3;
    localparam STEP_OUT    = 3'd4;
    localparam STEP_TAIL   = 3'd5;
    localparam STEP_GAP    = 3'd6;

    `include "crc32.vh"

    // PADS
    // Chip select and the data outputs leave from fabric registers, because
    // the flash clock cannot leave from an I/O cell and must stay in step with
    // them. The data inputs are registered in the I/O cells, which need no reset:
    // a sample is used only while a read shifts in.
    reg        cs_n_pin;
    reg        sck_pin;
    reg  [3:0] dq_out;
    reg  [3:0] dq_released;                  // pad T, high releases the line
    wire [3:0] dq_in;
    reg        programn_released;
    reg        cs_n_next;
    reg  [3:0] dq_out_next;
    reg  [3:0] dq_released_next;
    wire [3:0] dq_pad;

    genvar line;
    generate
        for (line = 0; line < 4; line = line + 1) begin : dq_pads
            IFS1P3DX in_register (
                .D    (dq_pad[line]),
                .SP   (1'b1),
                .SCLK (sram_clk),
                .CD   (1'b0),
                .Q    (dq_in[line])
            );

            BB dq_pad_buffer (
                .I (dq_out[line]),
                .T (dq_released[line]),
                .O (dq_pad[line]),
                .B (flash_dq[line])
            );
        end
    endgenerate

    OB cs_pad (
        .I (cs_n_pin),
        .O (flash_cs_n)
    );

    USRMCLK flash_clock (
        .USRMCLKI  (sck_pin),
        .USRMCLKTS (1'b0)
    );

    // PROGRAMN is only ever pulled low, so the pad is released otherwise. The
    // pulse leaves from an I/O cell register one cycle behind its fabric
    // register, and a reset releases the pad at once through its preset.
    wire programn_released_cell;

    OFS1P3BX programn_register (
        .D    (programn_released),
        .SP   (1'b1),
        .SCLK (sram_clk),
        .PD   (sram_rst),
        .Q    (programn_released_cell)
    );

    OBZ programn_pad (
        .I (1'b0),
        .T (programn_released_cell),
        .O (programn_out)
    );

    // INPUT REGISTERS
    // The engine sits far from the flash pins, so the operation request passes
    // two registers: the first by the engine, the second by the logic it
    // starts. The write bytes, which the flash requests one at a time, pass one.
    reg        op_valid_near;
    reg [2:0]  op_near;
    reg [23:0] address_near;
    reg [10:0] count_near;
    reg        op_valid_in;
    reg        op_valid_last;
    reg [2:0]  op_in;
    reg [23:0] address_in;
    reg [10:0] count_in;
    reg        write_valid_in;
    reg [7:0]  write_data_in;
    reg        reboot_in;
    reg        fallback_in;
    reg        fallback_done;

    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            op_valid_near  <= 1'b0;
            op_near        <= 3'd0;
            address_near   <= 24'd0;
            count_near     <= 11'd0;
            op_valid_in    <= 1'b0;
            op_valid_last  <= 1'b0;
            op_in          <= 3'd0;
            address_in     <= 24'd0;
            count_in       <= 11'd0;
            write_valid_in <= 1'b0;
            write_data_in  <= 8'd0;
            reboot_in      <= 1'b0;
            fallback_in    <= 1'b0;
        end else begin
            op_valid_near  <= op_valid;
            op_near        <= op;
            address_near   <= op_address;
            count_near     <= op_count;
            op_valid_in    <= op_valid_near;
            op_valid_last  <= op_valid_in;
            op_in          <= op_near;
            address_in     <= address_near;
            count_in       <= count_near;
            write_valid_in <= write_valid;
            write_data_in  <= write_data;
            reboot_in      <= reboot;
            fallback_in    <= fallback;
        end

    // A level held on op_valid starts one operation only
    wire op_start = op_valid_in & ~op_valid_last;

    // REQUEST CHECKS
    // Formed from the input registers on every edge and read only in DECIDE,
    // the cycle after the start, so the start decision and the checks fall in
    // different cycles
    reg [8:0] page_end;
    reg       count_zero;
    reg       program_limits_bad;          // below the slot, no bytes or above 256
    reg       below_slot;
    reg       op_bad;

    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            page_end           <= 9'd0;
            count_zero         <= 1'b0;
            program_limits_bad <= 1'b0;
            below_slot         <= 1'b0;
            op_bad             <= 1'b0;
        end else begin
            page_end           <= {1'b0, address_in[7:0]} + count_in[8:0];
            count_zero         <= count_in == 11'd0;
            program_limits_bad <= address_in[23:22] == 2'd0 || count_in == 11'd0 || count_in[10:9] != 2'd0 ||
                                  (count_in[8] && count_in[7:0] != 8'd0);
            below_slot         <= address_in[23:22] == 2'd0;
            op_bad             <= op_in[2] && op_in[1:0] != 2'd0;
        end

    // A program of 1 to 256 bytes ends past its page when page_end is above 256
    wire page_crossed = page_end[8] && page_end[7:0] != 8'd0;

    // STATE
    reg [3:0]  state;
    reg [2:0]  op_running;
    reg [23:0] op_addr;
    reg [10:0] op_bytes;
    reg        failed;
    reg        busy;
    reg        armed;                        // last operation was a good slot check
    reg [6:0]  pulse_count;
    reg        running_read;
    reg        running_program;
    reg        running_erase;

    // Limits checked again here, so that no request can touch the first image
    wire request_bad = op_bad || (running_read && count_zero) ||
                       (running_program && (program_limits_bad || page_crossed)) ||
                       (running_erase && below_slot);

    reg        frame_go;
    reg [1:0]  frame_kind;
    reg [22:0] frame_slots;                  // data slots less one
    reg        frame_active;
    reg        frame_done;

    reg [2:0]  step;
    reg [1:0]  phase;                        // sram_clk cycle in the SCK period
    reg [22:0] count;                        // slots left in the step after this one
    reg [31:0] header;
    reg [3:0]  high_nibble;
    reg [7:0]  status_shift;
    reg [3:0]  out_low;
    reg [7:0]  next_byte;
    reg        next_full;
    reg        request_open;
    reg [8:0]  requests_left;

    reg        byte_valid;
    reg [7:0]  byte_in;
    reg        byte_leading;                 // not among the last four of the frame
    reg        status_valid;
    reg [95:0] descriptor;
    reg [31:0] crc;
    reg [63:0] image_tail;                   // last eight image bytes
    reg [10:0] image_count;                  // image bytes, held at ID_WINDOW_END

    wire [31:0] slot_magic  = descriptor[95:64];
    wire [31:0] slot_length = descriptor[63:32];
    wire [31:0] slot_crc    = descriptor[31:0];
    wire        slot_fits   = slot_magic == SLOT_MAGIC && slot_length[21:10] != 12'd0 &&   // at least 1,024
                              slot_length[31:22] == 10'd0 &&                  // at most 0x3FFFF0
                              (slot_length[21:4] != 18'h3FFFF || slot_length[3:0] == 4'd0);

    // The descriptor, the CRC and the last image bytes settle well before the
    // end of their frames, so their checks are registered on every edge.
    // image_tail is cleared at the start of every operation, so the ID compare
    // is already low when id_found is cleared at the start of the image.
    reg         slot_good;
    reg         crc_good;
    reg         id_seen;                     // image_tail is the device ID
    reg         id_early;                    // and its first byte is among the first 1,024
    reg         id_found;
    reg         end_good;

    // FRAME OF EACH STATE
    reg [7:0]  state_command;
    reg [23:0] state_address;
    reg        state_long;                   // command followed by an address
    reg [1:0]  state_kind;
    reg [21:0] state_bytes;

    always @* begin
        state_command = CMD_QUAD_READ;
        state_address = op_addr;
        state_long    = 1'b1;
        state_kind    = KIND_READ;
        state_bytes   = {11'd0, op_bytes};
        case (state)
            ENABLE: begin
                state_command = CMD_WRITE_ENABLE;
                state_long    = 1'b0;
                state_kind    = KIND_COMMAND;
            end
            BUSY_ASK, ENABLE_ASK, STATUS: begin
                state_command = CMD_READ_STATUS;
                state_long    = 1'b0;
                state_kind    = KIND_STATUS;
            end
            PROGRAM: begin
                state_command = CMD_QUAD_PROGRAM;
                state_kind    = KIND_WRITE;
            end
            ERASE: begin
                state_command = CMD_ERASE_SECTOR;
                state_kind    = KIND_COMMAND;
            end
            DESCRIPTOR: begin
                state_address = DESCRIPTOR_ADDR;
                state_bytes   = 22'd16;
            end
            IMAGE: begin
                state_address = SLOT_START;
                state_bytes   = slot_length[21:0];
            end
            default: ;
        endcase
    end

    // A write slot that starts a byte waits for it with SCK high
    reg  last_slot;                          // count is zero, from the second cycle of a slot
    reg  byte_ahead;                         // next slot starts a program byte, from the third
    wire stall    = phase == 2'd3 && byte_ahead && !next_full;
    wire boundary = frame_active && phase == 2'd3 && !stall;

    // PIN NEXT VALUES
    always @* begin
        cs_n_next        = cs_n_pin;
        dq_out_next      = dq_out;
        dq_released_next = dq_released;

        if (frame_go) begin
            cs_n_next        = 1'b0;
            dq_out_next      = {2'b11, 1'b0, state_command[7]};
            dq_released_next = 4'b0010;
        end

        if (boundary) begin
            if (!last_slot)
                case (step)
                    STEP_HEADER: dq_out_next[0] = header[31];
                    STEP_OUT:    dq_out_next    = count[0] ? out_low : next_byte[7:4];
                    default: ;
                endcase
            else
                case (step)
                    STEP_HEADER:
                        case (frame_kind)
                            KIND_WRITE: begin
                                dq_out_next      = next_byte[7:4];
                                dq_released_next = 4'b0000;
                            end
                            KIND_STATUS: dq_released_next = 4'b0011;
                            default:     dq_released_next = 4'hF;
                        endcase
                    STEP_IN, STEP_STATUS, STEP_OUT: dq_released_next = 4'hF;
                    STEP_TAIL:                      cs_n_next        = 1'b1;
                    default: ;
                endcase
        end
    end

    // FRAME SEQUENCER
    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            cs_n_pin      <= 1'b1;
            sck_pin       <= 1'b0;
            dq_out        <= 4'd0;
            dq_released   <= 4'hF;
            frame_active  <= 1'b0;
            frame_done    <= 1'b0;
            step          <= STEP_GAP;
            phase         <= 2'd0;
            count         <= 23'd0;
            header        <= 32'd0;
            high_nibble   <= 4'd0;
            status_shift  <= 8'd0;
            out_low       <= 4'd0;
            next_full     <= 1'b0;
            next_byte     <= 8'd0;
            request_open  <= 1'b0;
            requests_left <= 9'd0;
            write_request <= 1'b0;
            frame_kind    <= KIND_COMMAND;
            frame_slots   <= 23'd0;
            last_slot     <= 1'b0;
            byte_ahead    <= 1'b0;
            byte_valid    <= 1'b0;
            byte_in       <= 8'd0;
            byte_leading  <= 1'b0;
            status_valid  <= 1'b0;
        end else begin
            cs_n_pin      <= cs_n_next;
            dq_out        <= dq_out_next;
            dq_released   <= dq_released_next;
            frame_done    <= 1'b0;
            byte_valid    <= 1'b0;
            status_valid  <= 1'b0;
            write_request <= 1'b0;
            last_slot     <= count == 23'd0;
            byte_ahead    <= (step == STEP_HEADER && last_slot && frame_kind == KIND_WRITE) ||
                             (step == STEP_OUT && !last_slot && !count[0]);

            // program data, one byte held ahead
            if (write_valid_in && request_open) begin
                next_byte    <= write_data_in;
                next_full    <= 1'b1;
                request_open <= 1'b0;
            end else if (!next_full && !request_open && requests_left != 9'd0) begin
                write_request <= 1'b1;
                request_open  <= 1'b1;
                requests_left <= requests_left - 9'd1;
            end

            // The slot count of a state's data is first needed at the end of
            // the header, so it is formed on every edge from the state
            frame_slots <= {state_bytes, 1'b1} - 23'd2;

            if (frame_go) begin
                frame_active <= 1'b1;
                frame_kind   <= state_kind;
                step         <= STEP_HEADER;
                phase        <= 2'd0;
                count        <= state_long ? 23'd31 : 23'd7;
                header       <= {state_command[6:0], state_address, 1'b0};
                if (state_kind == KIND_WRITE)
                    requests_left <= state_bytes[8:0];
            end else if (frame_active) begin
                if (!stall)
                    phase <= phase + 2'd1;
                if (phase == 2'd1 && step != STEP_TAIL && step != STEP_GAP)
                    sck_pin <= 1'b1;
            end

            if (boundary) begin
                sck_pin <= 1'b0;

                // data sampled at the last edge of the slot
                if (step == STEP_IN) begin
                    high_nibble <= dq_in;
                    if (!count[0]) begin
                        byte_in      <= {high_nibble, dq_in};
                        byte_valid   <= 1'b1;
                        byte_leading <= count[22:3] != 20'd0;
                    end
                end
                if (step == STEP_STATUS) begin
                    status_shift <= {status_shift[6:0], dq_in[1]};
                    status_valid <= last_slot;
                end

                // next slot
                if (!last_slot) begin
                    count <= count - 23'd1;
                    case (step)
                        STEP_HEADER:
                            header <= header << 1;
                        STEP_OUT:
                            if (!count[0]) begin
                                out_low   <= next_byte[3:0];
                                next_full <= 1'b0;
                            end
                        default: ;
                    endcase
                end else
                    case (step)
                        STEP_HEADER:
                            case (frame_kind)
                                KIND_READ: begin
                                    step  <= STEP_DUMMY;
                                    count <= 23'd7;
                                end
                                KIND_STATUS: begin
                                    step  <= STEP_STATUS;
                                    count <= 23'd7;
                                end
                                KIND_WRITE: begin
                                    step      <= STEP_OUT;
                                    count     <= frame_slots;
                                    out_low   <= next_byte[3:0];
                                    next_full <= 1'b0;
                                end
                                default:
                                    step <= STEP_TAIL;
                            endcase
                        STEP_DUMMY: begin
                            step  <= STEP_IN;
                            count <= frame_slots;
                        end
                        STEP_IN, STEP_STATUS, STEP_OUT:
                            step <= STEP_TAIL;
                        STEP_TAIL: begin
                            step  <= STEP_GAP;
                            count <= 23'd1;
                        end
                        default: begin
                            frame_active <= 1'b0;
                            frame_done   <= 1'b1;
                        end
                    endcase
            end
        end

    // OPERATIONS
    always @(posedge sram_clk or posedge sram_rst)
        if (sram_rst) begin
            state             <= IDLE;
            op_running        <= OP_READ;
            op_addr           <= 24'd0;
            op_bytes          <= 11'd0;
            failed            <= 1'b0;
            busy              <= 1'b0;
            armed             <= 1'b0;
            fallback_done     <= 1'b0;
            pulse_count       <= 7'd0;
            programn_released <= 1'b1;
            op_ready          <= 1'b0;
            op_done           <= 1'b0;
            op_failed         <= 1'b0;
            op_busy           <= 1'b0;
            read_valid        <= 1'b0;
            read_data         <= 8'd0;
            frame_go          <= 1'b0;
            descriptor        <= 96'd0;
            crc               <= 32'd0;
            slot_good         <= 1'b0;
            crc_good          <= 1'b0;
            image_tail        <= 64'd0;
            image_count       <= 11'd0;
            id_seen           <= 1'b0;
            id_early          <= 1'b0;
            id_found          <= 1'b0;
            end_good          <= 1'b0;
            running_read      <= 1'b0;
            running_program   <= 1'b0;
            running_erase     <= 1'b0;
        end else begin
            slot_good  <= slot_fits;
            crc_good   <= ~crc == slot_crc;
            id_seen    <= image_tail == DEVICE_ID;
            id_early   <= image_count != ID_WINDOW_END;
            end_good   <= image_tail == IMAGE_END;
            if (id_seen && id_early)
                id_found <= 1'b1;

            frame_go   <= 1'b0;
            op_done    <= 1'b0;
            op_failed  <= 1'b0;
            op_busy    <= 1'b0;
            read_valid <= 1'b0;

            // received bytes
            if (byte_valid)
                case (state)
                    READ: begin
                        read_valid <= 1'b1;
                        read_data  <= byte_in;
                    end
                    DESCRIPTOR:
                        if (byte_leading)
                            descriptor <= {descriptor[87:0], byte_in};
                    IMAGE: begin
                        crc        <= crc32_byte(crc, byte_in);
                        image_tail <= {image_tail[55:0], byte_in};
                        if (image_count != ID_WINDOW_END)
                            image_count <= image_count + 11'd1;
                    end
                    default: ;
                endcase
            if (status_valid && state == STATUS) begin
                read_valid <= 1'b1;
                read_data  <= status_shift;
            end

            case (state)
                IDLE: begin
                    op_ready <= 1'b1;
                    if (op_start) begin
                        op_ready        <= 1'b0;
                        armed           <= 1'b0;
                        failed          <= 1'b0;
                        busy            <= 1'b0;
                        op_running      <= op_in;
                        running_read    <= op_in == OP_READ;
                        running_program <= op_in == OP_PROGRAM;
                        running_erase   <= op_in == OP_ERASE;
                        op_addr         <= address_in;
                        op_bytes        <= count_in;
                        image_tail      <= 64'd0;
                        image_count     <= 11'd0;
                        state           <= DECIDE;
                    end else if ((reboot_in && armed) || (fallback_in && !fallback_done)) begin
                        // The upgrade's boot address is the fallback at 0,
                        // so the watchdog's pulse needs no slot check.
                        op_ready          <= 1'b0;
                        armed             <= 1'b0;
                        fallback_done     <= fallback_done | fallback_in;
                        programn_released <= 1'b0;
                        pulse_count       <= REBOOT_CYCLES - 1;
                        state             <= PULSE;
                    end
                end

                DECIDE:
                    if (request_bad) begin
                        failed <= 1'b1;
                        state  <= FINISH;
                    end else begin
                        frame_go <= 1'b1;
                        state    <= op_running == OP_STATUS ? STATUS : BUSY_ASK;
                    end

                // A program cut by a reset leaves the latch set in a busy
                // flash, so the latch check alone would pass
                BUSY_ASK:
                    if (status_valid) begin
                        if (status_shift[0]) begin
                            busy  <= 1'b1;
                            state <= FINISH;
                        end
                    end else if (frame_done) begin
                        frame_go <= 1'b1;
                        case (op_running)
                            OP_READ:              state <= READ;
                            OP_PROGRAM, OP_ERASE: state <= ENABLE;
                            default:              state <= DESCRIPTOR;
                        endcase
                    end

                ENABLE:
                    if (frame_done) begin
                        frame_go <= 1'b1;
                        state    <= ENABLE_ASK;
                    end

                // Bits 1:0 must read 10, so a flash that is missing, busy or
                // ignored the write enable is caught whichever way DQ1 floats
                ENABLE_ASK:
                    if (status_valid) begin
                        if (status_shift[1:0] != 2'b10) begin
                            failed <= 1'b1;
                            state  <= FINISH;
                        end
                    end else if (frame_done) begin
                        frame_go <= 1'b1;
                        state    <= op_running == OP_PROGRAM ? PROGRAM : ERASE;
                    end

                DESCRIPTOR:
                    if (frame_done) begin
                        if (slot_good) begin
                            crc      <= 32'hFFFFFFFF;
                            id_found <= 1'b0;
                            frame_go <= 1'b1;
                            state    <= IMAGE;
                        end else begin
                            failed <= 1'b1;
                            state  <= FINISH;
                        end
                    end

                IMAGE:
                    if (frame_done) begin
                        failed <= !crc_good || !id_found || !end_good;
                        state  <= FINISH;
                    end

                PROGRAM, ERASE, STATUS, READ:
                    if (frame_done)
                        state <= FINISH;

                FINISH:
                    // the status frame of a refused operation has to end first
                    if (!frame_active && !frame_go) begin
                        op_done   <= 1'b1;
                        op_failed <= failed;
                        op_busy   <= busy;
                        op_ready  <= 1'b1;
                        armed     <= op_running == OP_CHECK && !failed && !busy;
                        state     <= IDLE;
                    end

                PULSE:
                    if (pulse_count == 7'd0) begin
                        programn_released <= 1'b1;
                        state             <= IDLE;
                    end else
                        pulse_count <= pulse_count - 7'd1;

                default:
                    state <= IDLE;
            endcase
        end

endmodule
