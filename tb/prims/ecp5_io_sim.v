// Behavioural models of the ECP5 I/O buffers and I/O cell registers used by the pattern memory.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */

// OUTPUT BUFFER
module OB (
    input  wire I,
    output wire O
);

    assign O = I;

endmodule

// BIDIRECTIONAL BUFFER
// T high puts the pad in high impedance. O always follows the pad.
module BB (
    input  wire I,
    input  wire T,
    output wire O,
    inout  wire B
);

    assign B = T ? 1'bz : I;
    assign O = B;

endmodule

// OUTPUT REGISTER, ASYNCHRONOUS CLEAR
// The initial value stands for the configuration's global reset.
module OFS1P3DX #(
    parameter GSR = "ENABLED"
) (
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

// OUTPUT REGISTER, ASYNCHRONOUS PRESET
module OFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire PD,
    output reg  Q
);

    initial Q = 1'b1;

    always @(posedge SCLK or posedge PD)
        if (PD)
            Q <= 1'b1;
        else if (SP)
            Q <= D;

endmodule

// DDR INPUT, X1 GEARING
// D is sampled on both edges of SCLK. At each rising edge Q0 takes the sample
// of the previous rising edge and Q1 the sample of the falling edge after it,
// so both leave the I/O cell on the rising edge.
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise_sample;
    reg fall_sample;

    initial begin
        rise_sample = 1'b0;
        fall_sample = 1'b0;
        Q0          = 1'b0;
        Q1          = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_sample <= 1'b0;
            Q0          <= 1'b0;
            Q1          <= 1'b0;
        end else begin
            rise_sample <= D;
            Q0          <= rise_sample;
            Q1          <= fall_sample;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;

endmodule

// DDR OUTPUT, X1 GEARING
// D0 and D1 are taken at the rising edge and appear on Q in the high and the
// low half of that cycle. The I/O cell's own pipeline delay is not modelled.
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D0,
    input  wire D1,
    input  wire SCLK,
    input  wire RST,
    output wire Q
);

    reg high_half;
    reg low_half;
    reg low_next;

    initial begin
        high_half = 1'b0;
        low_half  = 1'b0;
        low_next  = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            high_half <= 1'b0;
            low_next  <= 1'b0;
        end else begin
            high_half <= D0;
            low_next  <= D1;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            low_half <= 1'b0;
        else
            low_half <= low_next;

    assign Q = SCLK ? high_half : low_half;

endmodule
