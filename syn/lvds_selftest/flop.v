// One input flop for the LVDS placement check.
module flop (
    input  wire clk,
    input  wire trig_in,
    output wire sample_out
);

    reg sample;

    always @(posedge clk)
        sample <= trig_in;

    assign sample_out = sample;

endmodule
