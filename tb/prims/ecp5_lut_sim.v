// Behavioural model of the ECP5 four-input LUT for simulation of the RTL,
// where a LUT is instantiated by name. The synthesized netlist takes the
// Yosys installation's model instead (tb/top/Makefile).
/* verilator lint_off DECLFILENAME */
`timescale 1ns/1ps

// Z is INIT bit {D, C, B, A}, selected as a tree of two-way choices in the
// order D, C, B, A, so that an unknown input whose value does not matter
// gives a known output, as in the device.
module LUT4 #(
    parameter [15:0] INIT = 16'h0000
) (
    input  wire A,
    input  wire B,
    input  wire C,
    input  wire D,
    output wire Z
);

    wire [7:0] by_d = D ? INIT[15:8] : INIT[7:0];
    wire [3:0] by_c = C ? by_d[7:4] : by_d[3:0];
    wire [1:0] by_b = B ? by_c[3:2] : by_c[1:0];

    assign Z = A ? by_b[1] : by_b[0];

endmodule
