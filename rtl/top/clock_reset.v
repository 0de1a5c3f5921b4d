// PLLs A, B and C, power-on reset and one reset synchronizer per clock domain.
module clock_reset #(
    parameter CAPTURE_PHASE = 0              // sram_capture_clk delay in eighths of a VCO cycle (0.2 ns)
) (
    input  wire       ref_in,                // 25 MHz backplane reference
    input  wire       osc_50m,
    input  wire       rgmii_rxc,

    input  wire       ref_lost,              // ctl domain, from ref_monitor
    input  wire [4:0] soft_reset,            // ctl pulses for core, pin, sram, ctl and rx

    output wire       pin_clk,
    output wire       core_clk,
    output wire       sram_clk,
    output wire       sram_capture_clk,
    output wire       ctl_clk,
    output wire       rx_clk,

    output wire       lock_a,
    output wire       lock_b,
    output wire       lock_c,

    output wire       pin_rst,
    output wire       core_rst,
    output wire       sram_rst,
    output wire       ctl_rst,
    output wire       ctl_por_rst,           // power-on only, for state that must survive a ctl soft reset
    output wire       rx_rst,
    output wire [6:0] sram_host_rst_copies,  // sram_rst asserted on a clock edge, one per host unit
    output wire       rx_host_rst,           // rx_rst asserted on a clock edge

    output wire [2:0] domain_reset_seen,     // sram, pin and core resets began, ctl domain
    output wire       core_reset_begun       // core reset began, set at once by its source
);

    localparam CAPTURE_CPHASE = 4 + CAPTURE_PHASE / 8;
    localparam CAPTURE_FPHASE = CAPTURE_PHASE % 8;

    assign ctl_clk = osc_50m;
    assign rx_clk  = rgmii_rxc;

    /* verilator lint_off PINCONNECTEMPTY */

    // PLL A
    // Feedback is taken from the pin_clk global net, so the clock at the flops
    // is aligned with the reference at the pad. The PLL is pinned to the
    // upper-left site because only that one has a dedicated route from the
    // reference ball, and otherwise PLL B may take it.
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (5),
        .CLKOP_DIV    (5),
        .CLKOP_CPHASE (4),
        .CLKOP_FPHASE (0),
        .CLKOP_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("CLKOP")
    ) pll_a (
        .CLKI         (ref_in),
        .CLKFB        (pin_clk),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b1),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (pin_clk),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (lock_a),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // PLL B
    (* BEL = "X125/Y4/EHXPLL_UR" *)
    EHXPLLL #(
        .CLKI_DIV     (5),
        .CLKFB_DIV    (18),
        .CLKOP_DIV    (6),
        .CLKOP_CPHASE (5),
        .CLKOP_FPHASE (0),
        .CLKOP_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("CLKOP")
    ) pll_b (
        .CLKI         (ref_in),
        .CLKFB        (core_clk),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b1),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (core_clk),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (lock_b),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // PLL C
    (* BEL = "X2/Y94/EHXPLL_LL" *)
    EHXPLLL #(
        .CLKI_DIV     (2),
        .CLKFB_DIV    (5),
        .CLKOP_DIV    (5),
        .CLKOP_CPHASE (4),
        .CLKOP_FPHASE (0),
        .CLKOS_DIV    (5),
        .CLKOS_CPHASE (CAPTURE_CPHASE),
        .CLKOS_FPHASE (CAPTURE_FPHASE),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOS_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("CLKOP")
    ) pll_c (
        .CLKI         (osc_50m),
        .CLKFB        (sram_clk),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b1),
        .ENCLKOS      (1'b1),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (sram_clk),
        .CLKOS        (sram_capture_clk),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (lock_c),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // POWER-ON
    // The counter has no reset. It starts from its configuration value.
    /* verilator lint_off PROCASSINIT */
    reg [4:0] por_count = 5'd0;
    /* verilator lint_on PROCASSINIT */
    /* verilator lint_off SYNCASYNCNET */
    wire      por = ~&por_count;
    /* verilator lint_on SYNCASYNCNET */

    always @(posedge ctl_clk)
        if (por)
            por_count <= por_count + 5'd1;

    // RESET SOURCES
    wire core_source = por | ~lock_b | ref_lost | soft_reset[0];
    wire pin_source  = por | ~lock_a | ref_lost | soft_reset[1];
    wire sram_source = por | ~lock_c | soft_reset[2];

    // Each seen flag is set the moment its domain's reset begins and holds that
    // reset until the run controller has had the flag for two cycles, so the
    // abort net is always up before a FIFO in that domain reopens.
    reg        core_seen;
    reg        pin_seen;
    reg        sram_seen;
    wire [2:0] seen_sync;
    reg  [2:0] seen_delayed;

    always @(posedge ctl_clk or posedge core_source)
        if (core_source)
            core_seen <= 1'b1;
        else if (seen_delayed[0])
            core_seen <= 1'b0;

    always @(posedge ctl_clk or posedge pin_source)
        if (pin_source)
            pin_seen <= 1'b1;
        else if (seen_delayed[1])
            pin_seen <= 1'b0;

    always @(posedge ctl_clk or posedge sram_source)
        if (sram_source)
            sram_seen <= 1'b1;
        else if (seen_delayed[2])
            sram_seen <= 1'b0;

    sync_bits #(.WIDTH(3)) seen_sync_ctl (
        .clk      (ctl_clk),
        .rst      (ctl_por_rst),
        .async_in ({sram_seen, pin_seen, core_seen}),
        .sync_out (seen_sync)
    );

    always @(posedge ctl_clk or posedge ctl_por_rst)
        if (ctl_por_rst)
            seen_delayed <= 3'b000;
        else
            seen_delayed <= seen_sync;

    assign domain_reset_seen = seen_sync;
    assign core_reset_begun  = core_seen;

    // SYNCHRONIZERS
    reset_sync ctl_por_sync (
        .clk       (ctl_clk),
        .async_rst (por),
        .rst       (ctl_por_rst)
    );

    reset_sync ctl_sync (
        .clk       (ctl_clk),
        .async_rst (por | soft_reset[3]),
        .rst       (ctl_rst)
    );

    wire core_rst_local;
    wire pin_rst_local;

    reset_sync core_sync (
        .clk       (core_clk),
        .async_rst (core_source | core_seen),
        .rst       (core_rst_local)
    );

    reset_sync pin_sync (
        .clk       (pin_clk),
        .async_rst (pin_source | pin_seen),
        .rst       (pin_rst_local)
    );

    // GLOBAL RESETS
    // The core and pin resets reach about 42,500 and 3,000 flops. They are
    // carried on two spare global networks so that their release is skewed
    // like a clock and they take no fabric routing.
    DCCA core_rst_buffer (
        .CLKI (core_rst_local),
        .CE   (1'b1),
        .CLKO (core_rst)
    );

    DCCA pin_rst_buffer (
        .CLKI (pin_rst_local),
        .CE   (1'b1),
        .CLKO (pin_rst)
    );

    reset_sync sram_sync (
        .clk       (sram_clk),
        .async_rst (sram_source | sram_seen),
        .rst       (sram_rst)
    );

    reset_sync rx_sync (
        .clk       (rx_clk),
        .async_rst (por | soft_reset[4]),
        .rst       (rx_rst)
    );

    // HOST UNIT RESETS
    // The host units keep pointers through their domain's reset, and an
    // asynchronous assertion could change the logic that feeds such a pointer
    // inside its setup window. These copies are asserted two cycles late on a
    // clock edge and released with the domain reset's own timing plus two.
    reg       sram_host_first;
    reg [1:0] rx_host_stages;

    initial begin
        sram_host_first = 1'b1;
        rx_host_stages  = 2'b11;
    end

    always @(posedge sram_clk)
        sram_host_first <= sram_rst;

    always @(posedge rx_clk)
        rx_host_stages <= {rx_host_stages[0], rx_rst};

    // The sram_clk copy's second stage is repeated, one register per host
    // unit, because the host units lie far apart and use their reset as
    // data. Each copy is loaded from the first stage on the same edge, so
    // every copy holds the same value on every cycle; the keep attribute
    // stops synthesis from merging them.
    genvar c;
    generate
        for (c = 0; c < 7; c = c + 1) begin : sram_host_copy
            /* verilator lint_off SYNCASYNCNET */
            reg value;                       // the engine also reads it as data
            /* verilator lint_on SYNCASYNCNET */

            initial value = 1'b1;

            (* keep *)
            always @(posedge sram_clk)
                value <= sram_host_first;

            assign sram_host_rst_copies[c] = value;
        end
    endgenerate
    assign rx_host_rst   = rx_host_stages[1];

endmodule
