// Behavioural 16 MB quad-SPI NOR flash in SPI mode 0 with sparse storage.
`timescale 1ns/1ps

module qspi_flash_model #(
    parameter real    T_V           = 6.0,          // clock low to output valid
    parameter real    T_DIS         = 7.0,          // chip select high to output off
    parameter real    PROGRAM_TIME  = 20000.0,      // ns
    parameter real    ERASE_TIME    = 100000.0,     // ns
    parameter integer POOL_SECTORS  = 64,
    parameter         BUSY_IS_ERROR = 1             // any command but 0x05 while busy is an error
) (
    input  wire       sck,
    input  wire       cs_n,
    inout  wire [3:0] dq
);

    localparam SECTORS      = 4096;
    localparam SECTOR_BYTES = 4096;

    localparam COMMAND_READ_STATUS   = 8'h05;
    localparam COMMAND_WRITE_ENABLE  = 8'h06;
    localparam COMMAND_WRITE_DISABLE = 8'h04;
    localparam COMMAND_QUAD_READ     = 8'h6B;
    localparam COMMAND_QUAD_PROGRAM  = 8'h32;
    localparam COMMAND_SECTOR_ERASE  = 8'h20;
    localparam COMMAND_READ          = 8'h03;

    localparam PHASE_COMMAND  = 0;
    localparam PHASE_ADDRESS  = 1;
    localparam PHASE_DUMMY    = 2;
    localparam PHASE_DATA_IN  = 3;
    localparam PHASE_DATA_OUT = 4;
    localparam PHASE_IGNORE   = 5;

    // ERRORS AND COUNTS
    integer errors;
    integer commands;
    integer programs;
    integer erases;
    integer busy_commands;
    integer ignored_commands;

    task report_error;
        input [8*120-1:0] text;
        begin
            errors = errors + 1;
            $display("ERROR flash: %0s at %t", text, $realtime);
        end
    endtask

    task note;
        input [8*120-1:0] text;
        begin
            $display("note flash: %0s at %t", text, $realtime);
        end
    endtask

    // STORAGE
    // Sectors get a pool slot when first written. Any other byte reads as
    // erased.
    integer   sector_slot [0:SECTORS-1];
    reg [7:0] pool [0:POOL_SECTORS*SECTOR_BYTES-1];
    integer   slots_used;
    integer   init_index;

    initial begin
        slots_used = 0;
        for (init_index = 0; init_index < SECTORS; init_index = init_index + 1)
            sector_slot[init_index] = -1;
    end

    function [7:0] peek;
        input [23:0] address;
        integer slot;
        begin
            slot = sector_slot[address[23:12]];
            peek = (slot < 0) ? 8'hFF : pool[slot * SECTOR_BYTES + address[11:0]];
        end
    endfunction

    task claim_sector;
        input  [11:0]  sector;
        output integer slot;
        integer index;
        begin
            slot = sector_slot[sector];
            if (slot < 0) begin
                if (slots_used == POOL_SECTORS) begin
                    report_error("sector pool full");
                end else begin
                    slot = slots_used;
                    slots_used = slots_used + 1;
                    sector_slot[sector] = slot;
                    for (index = 0; index < SECTOR_BYTES; index = index + 1)
                        pool[slot * SECTOR_BYTES + index] = 8'hFF;
                end
            end
        end
    endtask

    // Back door for a testbench, it sets the byte without the AND of a program
    task poke;
        input [23:0] address;
        input [7:0]  value;
        integer slot;
        begin
            claim_sector(address[23:12], slot);
            if (slot >= 0)
                pool[slot * SECTOR_BYTES + address[11:0]] = value;
        end
    endtask

    // FILES
    // One line per byte that is not erased, its address and value in hex, so
    // that a later simulation can start from the contents that one has left.
    integer file_lines;

    task dump;
        input [8*256-1:0] path;
        integer file;
        integer sector;
        integer offset;
        integer slot;
        begin
            file_lines = 0;
            file = $fopen(path, "w");
            if (file == 0) begin
                report_error("dump file cannot be written");
            end else begin
                for (sector = 0; sector < SECTORS; sector = sector + 1) begin
                    slot = sector_slot[sector];
                    if (slot >= 0)
                        for (offset = 0; offset < SECTOR_BYTES; offset = offset + 1)
                            if (pool[slot * SECTOR_BYTES + offset] != 8'hFF) begin
                                $fdisplay(file, "%h %h", sector * SECTOR_BYTES + offset,
                                          pool[slot * SECTOR_BYTES + offset]);
                                file_lines = file_lines + 1;
                            end
                end
                $fclose(file);
            end
        end
    endtask

    task load;
        input [8*256-1:0] path;
        integer    file;
        integer    fields;
        reg [31:0] load_address;
        reg [31:0] load_value;
        begin
            file_lines = 0;
            file = $fopen(path, "r");
            if (file == 0) begin
                report_error("load file cannot be read");
            end else begin
                fields = $fscanf(file, "%h %h\n", load_address, load_value);
                while (fields == 2 && load_address < 32'h1000000 && load_value < 32'h100) begin
                    poke(load_address[23:0], load_value[7:0]);
                    file_lines = file_lines + 1;
                    fields = $fscanf(file, "%h %h\n", load_address, load_value);
                end
                if (fields != -1)
                    report_error("unreadable line in the load file");
                $fclose(file);
            end
        end
    endtask

    // STATUS REGISTER
    reg     busy;                       // bit 0, write in progress
    reg     write_enable;               // bit 1, write enable latch
    realtime program_time;
    realtime erase_time;

    wire [7:0] status_register = {6'd0, write_enable, busy};

    initial begin
        errors = 0;
        commands = 0;
        programs = 0;
        erases = 0;
        busy_commands = 0;
        ignored_commands = 0;
        busy = 1'b0;
        write_enable = 1'b0;
        program_time = PROGRAM_TIME;
        erase_time = ERASE_TIME;
    end

    // OUTPUT DRIVERS
    reg [3:0] out_value;
    reg [3:0] out_enable;

    initial begin
        out_value = 4'd0;
        out_enable = 4'd0;
    end

    assign dq[0] = out_enable[0] ? out_value[0] : 1'bz;
    assign dq[1] = out_enable[1] ? out_value[1] : 1'bz;
    assign dq[2] = out_enable[2] ? out_value[2] : 1'bz;
    assign dq[3] = out_enable[3] ? out_value[3] : 1'bz;

    // TRANSACTION STATE
    integer    phase;
    integer    edges;                   // rising clock edges since chip select fell
    reg [7:0]  command;
    reg [23:0] address;
    integer    data_nibbles;
    integer    out_start;               // first rising edge after which data are driven
    reg        taken;                   // a known command, not refused as busy
    reg        fight_seen;              // one report per transaction
    reg [7:0]  page_data [0:255];
    reg        page_written [0:255];
    integer    page_bytes;
    reg [3:0]  high_nibble;
    reg [8*120-1:0] message;

    initial begin
        phase = PHASE_IGNORE;
        taken = 1'b0;
        fight_seen = 1'b0;
    end

    // Chip select falls
    always @(negedge cs_n) begin
        if (sck !== 1'b0)
            report_error("clock not low when chip select falls, not mode 0");
        phase = PHASE_COMMAND;
        edges = 0;
        command = 8'd0;
        address = 24'd0;
        data_nibbles = 0;
        page_bytes = 0;
        out_start = 0;
        taken = 1'b0;
        fight_seen = 1'b0;
    end

    // RISING EDGE, INPUT SAMPLES
    always @(posedge sck) begin
        if (cs_n === 1'bx) begin
            report_error("chip select unknown at a clock edge");
        end else if (cs_n === 1'b0) begin
            check_contention;
            edges = edges + 1;
            case (phase)
                PHASE_COMMAND: begin
                    if (dq[0] !== 1'b0 && dq[0] !== 1'b1)
                        report_error("command bit on DQ0 not driven");
                    command = {command[6:0], dq[0] === 1'b1};
                    if (edges == 8)
                        decode;
                end
                PHASE_ADDRESS: begin
                    if (dq[0] !== 1'b0 && dq[0] !== 1'b1)
                        report_error("address bit on DQ0 not driven");
                    address = {address[22:0], dq[0] === 1'b1};
                    if (edges == 32) begin
                        if (command == COMMAND_QUAD_READ)
                            phase = PHASE_DUMMY;
                        else if (command == COMMAND_READ)
                            phase = PHASE_DATA_OUT;
                        else if (command == COMMAND_QUAD_PROGRAM)
                            phase = PHASE_DATA_IN;
                        else
                            phase = PHASE_IGNORE;
                    end
                end
                PHASE_DUMMY: begin
                    if (edges == 40)
                        phase = PHASE_DATA_OUT;
                end
                PHASE_DATA_IN: begin
                    if (^dq === 1'bx)
                        report_error("program data on DQ not driven");
                    if (data_nibbles % 2 == 0) begin
                        high_nibble = dq;
                    end else begin
                        page_data[(address[7:0] + page_bytes) % 256] = {high_nibble, dq};
                        page_written[(address[7:0] + page_bytes) % 256] = 1'b1;
                        page_bytes = page_bytes + 1;
                    end
                    data_nibbles = data_nibbles + 1;
                end
                default: ;
            endcase
        end
    end

    task decode;
        integer index;
        begin
            commands = commands + 1;
            if (busy && command != COMMAND_READ_STATUS) begin
                busy_commands = busy_commands + 1;
                $sformat(message, "command %h while a program or erase runs", command);
                if (BUSY_IS_ERROR)
                    report_error(message);
                else
                    note(message);
                phase = PHASE_IGNORE;
            end else begin
                taken = 1'b1;
                case (command)
                    COMMAND_READ_STATUS: begin
                        phase = PHASE_DATA_OUT;
                        out_start = 8;
                    end
                    COMMAND_WRITE_ENABLE, COMMAND_WRITE_DISABLE:
                        phase = PHASE_IGNORE;
                    COMMAND_QUAD_READ: begin
                        phase = PHASE_ADDRESS;
                        out_start = 40;
                    end
                    COMMAND_READ: begin
                        phase = PHASE_ADDRESS;
                        out_start = 32;
                    end
                    COMMAND_QUAD_PROGRAM: begin
                        phase = PHASE_ADDRESS;
                        for (index = 0; index < 256; index = index + 1)
                            page_written[index] = 1'b0;
                    end
                    COMMAND_SECTOR_ERASE:
                        phase = PHASE_ADDRESS;
                    default: begin
                        $sformat(message, "unknown command %h", command);
                        report_error(message);
                        taken = 1'b0;
                        phase = PHASE_IGNORE;
                    end
                endcase
            end
        end
    endtask

    // FALLING EDGE, OUTPUT DATA
    integer out_index;
    reg [7:0] out_byte;

    always @(negedge sck) begin
        if (cs_n === 1'b0 && phase == PHASE_DATA_OUT && edges >= out_start) begin
            out_index = edges - out_start;
            #(T_V);
            if (cs_n === 1'b0) begin
                if (command == COMMAND_READ_STATUS) begin
                    out_byte = status_register;
                    out_value = {2'b00, out_byte[7 - out_index % 8], 1'b0};
                    out_enable = 4'b0010;
                end else if (command == COMMAND_READ) begin
                    out_byte = peek(address + out_index / 8);
                    out_value = {2'b00, out_byte[7 - out_index % 8], 1'b0};
                    out_enable = 4'b0010;
                end else begin
                    out_byte = peek(address + out_index / 2);
                    out_value = (out_index % 2 == 0) ? out_byte[7:4] : out_byte[3:0];
                    out_enable = 4'b1111;
                end
            end
        end
    end

    // A line that the flash drives must read back its own value. In a
    // two-state simulator a fight shows only where the other side wins.
    task check_contention;
        integer line;
        begin
            for (line = 0; line < 4; line = line + 1)
                if (out_enable[line] && dq[line] !== out_value[line] && !fight_seen) begin
                    $sformat(message, "DQ%0d driven by both sides", line);
                    report_error(message);
                    fight_seen = 1'b1;
                end
        end
    endtask

    // CHIP SELECT RISES, WRITE COMMANDS TAKE EFFECT
    event program_start;
    event erase_start;
    reg [23:0] operation_address;
    reg [7:0]  operation_data [0:255];
    reg        operation_written [0:255];
    integer    copy_index;

    always @(posedge cs_n) begin
        check_contention;
        if (taken) begin
            case (command)
                COMMAND_WRITE_ENABLE:
                    if (edges == 8)
                        write_enable = 1'b1;
                COMMAND_WRITE_DISABLE:
                    if (edges == 8)
                        write_enable = 1'b0;
                COMMAND_QUAD_PROGRAM:
                    if (edges >= 32) begin
                        if (edges % 2 != 0 || page_bytes == 0) begin
                            note("page program ended off a byte boundary or without data, ignored");
                            ignored_commands = ignored_commands + 1;
                        end else if (!write_enable) begin
                            note("page program without the write enable latch, ignored");
                            ignored_commands = ignored_commands + 1;
                        end else begin
                            operation_address = address;
                            for (copy_index = 0; copy_index < 256; copy_index = copy_index + 1) begin
                                operation_data[copy_index] = page_data[copy_index];
                                operation_written[copy_index] = page_written[copy_index];
                            end
                            busy = 1'b1;
                            programs = programs + 1;
                            -> program_start;
                        end
                    end
                COMMAND_SECTOR_ERASE:
                    begin
                        if (edges != 32) begin
                            note("sector erase without exactly 24 address bits, ignored");
                            ignored_commands = ignored_commands + 1;
                        end else if (!write_enable) begin
                            note("sector erase without the write enable latch, ignored");
                            ignored_commands = ignored_commands + 1;
                        end else begin
                            operation_address = address;
                            busy = 1'b1;
                            erases = erases + 1;
                            -> erase_start;
                        end
                    end
                default: ;
            endcase
        end
        phase = PHASE_IGNORE;
        taken = 1'b0;
        #(T_DIS);
        if (cs_n === 1'b1)
            out_enable = 4'd0;
    end

    // PROGRAM AND ERASE
    // Programming only clears bits, so a page programmed twice with the same
    // data holds that data.
    integer program_slot;
    integer program_index;

    always @(program_start) begin
        #(program_time);
        claim_sector(operation_address[23:12], program_slot);
        if (program_slot >= 0)
            for (program_index = 0; program_index < 256; program_index = program_index + 1)
                if (operation_written[program_index])
                    pool[program_slot * SECTOR_BYTES + {operation_address[11:8], program_index[7:0]}] =
                        pool[program_slot * SECTOR_BYTES + {operation_address[11:8], program_index[7:0]}] &
                        operation_data[program_index];
        busy = 1'b0;
        write_enable = 1'b0;
    end

    integer erase_slot;
    integer erase_index;

    always @(erase_start) begin
        #(erase_time);
        erase_slot = sector_slot[operation_address[23:12]];
        if (erase_slot >= 0)
            for (erase_index = 0; erase_index < SECTOR_BYTES; erase_index = erase_index + 1)
                pool[erase_slot * SECTOR_BYTES + erase_index] = 8'hFF;
        busy = 1'b0;
        write_enable = 1'b0;
    end

endmodule
