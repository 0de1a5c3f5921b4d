// SRAM pads with every output, enable and capture register placed in the I/O cell.
module sram_io (
    input  wire        sram_clk,
    input  wire        sram_fwd_clk,         // PLL C, sram_clk delayed by 3.0 ns

    // FABRIC SIDE, sram_clk
    input  wire [20:0] addr,
    input  wire        select,
    input  wire        write,
    input  wire        outputs_on,
    input  wire [35:0] write_data,
    input  wire        write_drive,          // drive write_data on the next edge
    output wire [35:0] read_data,            // falling-edge sample, on the rising edge

    // PADS
    output wire        sram_clk_out,
    output wire [20:0] sram_addr,
    inout  wire [35:0] sram_dq,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_oe_n,
    output wire        sram_adv_n,
    output wire        sram_cke_n
);

    genvar bit_index;

    // FORWARDED CLOCK
    wire clk_out_q;

    ODDRX1F clock_ddr (
        .SCLK (sram_fwd_clk),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (clk_out_q)
    );

    OB clock_pad (
        .I (clk_out_q),
        .O (sram_clk_out)
    );

    // ADDRESS
    generate
        for (bit_index = 0; bit_index < 21; bit_index = bit_index + 1) begin : addr_bit
            wire q;

            OFS1P3DX out_register (
                .SCLK (sram_clk),
                .SP   (1'b1),
                .CD   (1'b0),
                .D    (addr[bit_index]),
                .Q    (q)
            );

            OB pad (
                .I (q),
                .O (sram_addr[bit_index])
            );
        end
    endgenerate

    // CONTROL
    // The enables sit in set-type registers, so the configuration's global set
    // leaves the SRAM deselected before sram_clk starts.
    wire ce_q, we_q, oe_q;

    OFS1P3BX ce_register (
        .SCLK (sram_clk),
        .SP   (1'b1),
        .PD   (1'b0),
        .D    (~select),
        .Q    (ce_q)
    );

    OFS1P3BX we_register (
        .SCLK (sram_clk),
        .SP   (1'b1),
        .PD   (1'b0),
        .D    (~write),
        .Q    (we_q)
    );

    OFS1P3BX oe_register (
        .SCLK (sram_clk),
        .SP   (1'b1),
        .PD   (1'b0),
        .D    (~outputs_on),
        .Q    (oe_q)
    );

    OB ce_pad  (.I (ce_q),  .O (sram_ce_n));
    OB we_pad  (.I (we_q),  .O (sram_we_n));
    OB oe_pad  (.I (oe_q),  .O (sram_oe_n));
    OB adv_pad (.I (1'b0),  .O (sram_adv_n));
    OB cke_pad (.I (1'b0),  .O (sram_cke_n));

    // DATA
    generate
        for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin : dq_bit
            wire out_q, hiz_q, pad_in;

            OFS1P3DX out_register (
                .SCLK (sram_clk),
                .SP   (1'b1),
                .CD   (1'b0),
                .D    (write_data[bit_index]),
                .Q    (out_q)
            );

            OFS1P3BX hiz_register (
                .SCLK (sram_clk),
                .SP   (1'b1),
                .PD   (1'b0),
                .D    (~write_drive),
                .Q    (hiz_q)
            );

            BB pad (
                .I (out_q),
                .T (hiz_q),
                .O (pad_in),
                .B (sram_dq[bit_index])
            );

            // Only the falling-edge sample is used. The I/O cell moves it onto
            // the rising edge, so no half-cycle path reaches the fabric.
            /* verilator lint_off PINCONNECTEMPTY */
            IDDRX1F capture (
                .SCLK (sram_clk),
                .RST  (1'b0),
                .D    (pad_in),
                .Q0   (),
                .Q1   (read_data[bit_index])
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

endmodule
