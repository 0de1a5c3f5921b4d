// Behavioural model of the ECP5 DP16KD in every mode that Yosys maps the design's memories to.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off MULTIDRIVEN */
`timescale 1ns/1ps

// The array is 2,048 bytes of 9 bits. A port of 9, 18 or 36 bits reaches 1, 2
// or 4 bytes, the lowest byte at the lowest data pin, and at 36 bits the high
// half is on the B pins. Ports of 1, 2 and 4 bits use the low 8 bits of each
// byte. A block whose two ports differ in width with either port below 9 bits
// stops the simulation, because that bit order is not modelled. So do a chip
// select decode other than 0b000 and a reset in the asynchronous reset mode,
// which the design never asks for. Yosys picks that mode for the blocks it
// infers, with both reset pins tied low.
module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED",
    parameter INIT_DATA           = "STATIC",
    parameter [319:0] INITVAL_00 = 320'd0, parameter [319:0] INITVAL_01 = 320'd0,
    parameter [319:0] INITVAL_02 = 320'd0, parameter [319:0] INITVAL_03 = 320'd0,
    parameter [319:0] INITVAL_04 = 320'd0, parameter [319:0] INITVAL_05 = 320'd0,
    parameter [319:0] INITVAL_06 = 320'd0, parameter [319:0] INITVAL_07 = 320'd0,
    parameter [319:0] INITVAL_08 = 320'd0, parameter [319:0] INITVAL_09 = 320'd0,
    parameter [319:0] INITVAL_0A = 320'd0, parameter [319:0] INITVAL_0B = 320'd0,
    parameter [319:0] INITVAL_0C = 320'd0, parameter [319:0] INITVAL_0D = 320'd0,
    parameter [319:0] INITVAL_0E = 320'd0, parameter [319:0] INITVAL_0F = 320'd0,
    parameter [319:0] INITVAL_10 = 320'd0, parameter [319:0] INITVAL_11 = 320'd0,
    parameter [319:0] INITVAL_12 = 320'd0, parameter [319:0] INITVAL_13 = 320'd0,
    parameter [319:0] INITVAL_14 = 320'd0, parameter [319:0] INITVAL_15 = 320'd0,
    parameter [319:0] INITVAL_16 = 320'd0, parameter [319:0] INITVAL_17 = 320'd0,
    parameter [319:0] INITVAL_18 = 320'd0, parameter [319:0] INITVAL_19 = 320'd0,
    parameter [319:0] INITVAL_1A = 320'd0, parameter [319:0] INITVAL_1B = 320'd0,
    parameter [319:0] INITVAL_1C = 320'd0, parameter [319:0] INITVAL_1D = 320'd0,
    parameter [319:0] INITVAL_1E = 320'd0, parameter [319:0] INITVAL_1F = 320'd0,
    parameter [319:0] INITVAL_20 = 320'd0, parameter [319:0] INITVAL_21 = 320'd0,
    parameter [319:0] INITVAL_22 = 320'd0, parameter [319:0] INITVAL_23 = 320'd0,
    parameter [319:0] INITVAL_24 = 320'd0, parameter [319:0] INITVAL_25 = 320'd0,
    parameter [319:0] INITVAL_26 = 320'd0, parameter [319:0] INITVAL_27 = 320'd0,
    parameter [319:0] INITVAL_28 = 320'd0, parameter [319:0] INITVAL_29 = 320'd0,
    parameter [319:0] INITVAL_2A = 320'd0, parameter [319:0] INITVAL_2B = 320'd0,
    parameter [319:0] INITVAL_2C = 320'd0, parameter [319:0] INITVAL_2D = 320'd0,
    parameter [319:0] INITVAL_2E = 320'd0, parameter [319:0] INITVAL_2F = 320'd0,
    parameter [319:0] INITVAL_30 = 320'd0, parameter [319:0] INITVAL_31 = 320'd0,
    parameter [319:0] INITVAL_32 = 320'd0, parameter [319:0] INITVAL_33 = 320'd0,
    parameter [319:0] INITVAL_34 = 320'd0, parameter [319:0] INITVAL_35 = 320'd0,
    parameter [319:0] INITVAL_36 = 320'd0, parameter [319:0] INITVAL_37 = 320'd0,
    parameter [319:0] INITVAL_38 = 320'd0, parameter [319:0] INITVAL_39 = 320'd0,
    parameter [319:0] INITVAL_3A = 320'd0, parameter [319:0] INITVAL_3B = 320'd0,
    parameter [319:0] INITVAL_3C = 320'd0, parameter [319:0] INITVAL_3D = 320'd0,
    parameter [319:0] INITVAL_3E = 320'd0, parameter [319:0] INITVAL_3F = 320'd0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
    input  wire ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
    input  wire ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // MODE CHECK
    function valid_width(input integer width);
        valid_width = width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
    endfunction

    initial begin
        if (!valid_width(DATA_WIDTH_A) || !valid_width(DATA_WIDTH_B) ||
            (DATA_WIDTH_A != DATA_WIDTH_B && (DATA_WIDTH_A < 9 || DATA_WIDTH_B < 9)) ||
            ((DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36)) ||
            CSDECODE_A != "0b000" || CSDECODE_B != "0b000") begin
            $display("ERROR DP16KD model: widths %0d and %0d, chip select %0s %0s not modelled",
                     DATA_WIDTH_A, DATA_WIDTH_B, CSDECODE_A, CSDECODE_B);
            $finish;
        end
    end

    always @(posedge RSTA or posedge RSTB)
        if (RESETMODE != "SYNC") begin
            $display("ERROR DP16KD model: reset in mode %0s at %t", RESETMODE, $time);
            $finish;
        end

    // PINS
    wire [35:0] data_in  = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                            DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
                            DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                            DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_in_b = data_in[35:18];
    wire [13:0] addr_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                          ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] addr_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                          ADB4, ADB3, ADB2, ADB1, ADB0};
    wire clock_a = (CLKAMUX == "INV") ? !CLKA : CLKA;
    wire clock_b = (CLKBMUX == "INV") ? !CLKB : CLKB;
    wire select_a = {CSA2, CSA1, CSA0} == 3'b000;
    wire select_b = {CSB2, CSB1, CSB0} == 3'b000;

    // ARRAY
    reg [8:0] array [0:2047];
    integer   index;

    initial
        for (index = 0; index < 2048; index = index + 1)
            array[index] = 9'd0;

    // One word of a port, with its enables, as a function of the port's own width
    function [35:0] read_word(input integer width, input [13:0] address);
        integer bit_index, byte_index, lane;
        begin
            read_word = 36'd0;
            if (width >= 9) begin
                for (lane = 0; lane < width / 9; lane = lane + 1) begin
                    byte_index = (address >> (3 + $clog2(width / 9))) * (width / 9) + lane;
                    read_word[lane * 9 +: 9] = array[byte_index];
                end
            end else begin
                for (lane = 0; lane < width; lane = lane + 1) begin
                    bit_index = (address >> $clog2(width)) * width + lane;
                    read_word[lane] = array[bit_index / 8][bit_index % 8];
                end
            end
        end
    endfunction

    task write_word(input integer width, input [13:0] address, input [35:0] data);
        integer bit_index, byte_index, lane;
        begin
            if (width >= 9) begin
                for (lane = 0; lane < width / 9; lane = lane + 1)
                    if (width == 9 || address[lane]) begin
                        byte_index = (address >> (3 + $clog2(width / 9))) * (width / 9) + lane;
                        array[byte_index] <= data[lane * 9 +: 9];
                    end
            end else begin
                for (lane = 0; lane < width; lane = lane + 1) begin
                    bit_index = (address >> $clog2(width)) * width + lane;
                    array[bit_index / 8][bit_index % 8] <= data[lane];
                end
            end
        end
    endtask

    // PORTS
    // Writes reach the array by nonblocking assignment, so a read of the word
    // that the other port writes at the same edge returns the old word, as the
    // RTL memory does.
    reg [35:0] latch_a, latch_b;
    reg [35:0] out_reg_a, out_reg_b;

    initial begin
        latch_a   = 36'd0;
        latch_b   = 36'd0;
        out_reg_a = 36'd0;
        out_reg_b = 36'd0;
    end

    wire [35:0] write_data_a = (DATA_WIDTH_A == 36) ? data_in : {18'd0, data_in[17:0]};
    wire [35:0] write_data_b = {18'd0, data_in_b};
    wire        write_a      = CEA && select_a && WEA && !RSTA;
    wire        write_b      = CEB && select_b && WEB && !RSTB && DATA_WIDTH_B != 36;

    always @(posedge clock_a) begin
        if (RSTA)
            latch_a <= 36'd0;
        else if (CEA && select_a) begin
            if (!write_a || WRITEMODE_A == "READBEFOREWRITE")
                latch_a <= read_word(DATA_WIDTH_A, addr_a);
            else if (WRITEMODE_A == "WRITETHROUGH")
                latch_a <= write_data_a;
        end
        if (RSTA)
            out_reg_a <= 36'd0;
        else if (OCEA)
            out_reg_a <= latch_a;
        if (write_a)
            write_word(DATA_WIDTH_A, addr_a, write_data_a);
    end

    // Port B holds the read side of a 36-bit block, and it never writes then.
    always @(posedge clock_b) begin
        if (RSTB)
            latch_b <= 36'd0;
        else if (CEB && select_b) begin
            if (!write_b || WRITEMODE_B == "READBEFOREWRITE")
                latch_b <= read_word(DATA_WIDTH_B, addr_b);
            else if (WRITEMODE_B == "WRITETHROUGH")
                latch_b <= write_data_b;
        end
        if (RSTB)
            out_reg_b <= 36'd0;
        else if (OCEB)
            out_reg_b <= latch_b;
        if (write_b)
            write_word(DATA_WIDTH_B, addr_b, write_data_b);
    end

    // OUTPUTS
    wire [35:0] port_a = (REGMODE_A == "OUTREG") ? out_reg_a : latch_a;
    wire [35:0] port_b = (REGMODE_B == "OUTREG") ? out_reg_b : latch_b;
    wire [35:0] data_out = (DATA_WIDTH_B == 36) ? port_b : {port_b[17:0], port_a[17:0]};

    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0,
            DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out;

endmodule
