// Behavioural models of the ECP5 I/O registers and pad buffers for simulation.
/* verilator lint_off DECLFILENAME */
`timescale 1ns/1ps

module IFS1P3DX (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire CD,
    output reg  Q
);

    initial Q = 1'b0;

    always @(posedge SCLK or posedge CD)
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;

endmodule

module OBZ (
    input  wire I,
    input  wire T,
    output wire O
);

    assign O = T ? 1'bz : I;

endmodule
