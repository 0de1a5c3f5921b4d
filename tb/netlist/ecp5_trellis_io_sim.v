// Behavioural model of the ECP5 I/O buffer as Yosys leaves it in the netlist.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */

// The Yosys model tests T against z, which Verilator cannot take on a port.
// An output buffer without a T connection reads T as 0 here, as Verilator
// ties an open input low, so the pad is driven as it is by the Yosys model.
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    generate
        if (DIR == "INPUT") begin : input_buffer
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_buffer
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else begin : bidirectional_buffer
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate

endmodule
