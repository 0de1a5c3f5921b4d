// Behavioural models of the ECP5 PLL and user flash clock for simulation.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
`timescale 1ns/1ps

module EHXPLLL #(
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    /* verilator lint_off UNUSEDPARAM */
    parameter FEEDBK_PATH      = "CLKOP",
    /* verilator lint_on UNUSEDPARAM */
    parameter LOCK_COUNT       = 8        // agreeing divided input periods before LOCK
) (
    input  wire CLKI,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire RST,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // The model assumes ideal feedback compensation. CLKOP rises exactly on
    // every CLKI_DIV-th input edge, and the other outputs keep their phase
    // to CLKOP. Without input edges the outputs run on at the last period.

    realtime last_edge;
    realtime last_sync;
    realtime sync_period;
    realtime measured;
    realtime vco;
    integer  edge_count;
    integer  good_count;

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = CLKOP;

    initial begin
        CLKOP       = 1'b0;
        CLKOS       = 1'b0;
        CLKOS2      = 1'b0;
        CLKOS3      = 1'b0;
        LOCK        = 1'b0;
        last_edge   = 0.0;
        last_sync   = -1.0;
        sync_period = 0.0;
        edge_count  = 0;
        good_count  = 0;
    end

    function realtime vco_offset;
        input integer cphase;
        input integer fphase;
        input integer divider;
        vco_offset = (cphase - (divider - 1)) + fphase / 8.0;
    endfunction

    event resync;

    // INPUT MEASUREMENT
    always @(posedge CLKI) begin
        last_edge = $realtime;
        if (edge_count == 0) begin
            if (last_sync >= 0.0) begin
                measured = $realtime - last_sync;
                if (sync_period > 0.0 && measured > 0.99 * sync_period && measured < 1.01 * sync_period) begin
                    if (good_count < LOCK_COUNT)
                        good_count = good_count + 1;
                end else
                    good_count = 0;
                sync_period = measured;
                vco         = sync_period / CLKFB_DIV / CLKOP_DIV;
                LOCK = (good_count >= LOCK_COUNT) && !RST;
                -> resync;
            end
            last_sync = $realtime;
        end
        edge_count = (edge_count + 1) % CLKI_DIV;
    end

    // LOSS OF INPUT
    always begin
        if (sync_period > 0.0)
            #(sync_period / CLKI_DIV);
        else
            #100.0;
        if (LOCK && ($realtime - last_edge > 1.5 * sync_period / CLKI_DIV || RST)) begin
            LOCK       = 1'b0;
            good_count = 0;
        end
    end

    // OUTPUTS
    // Each output restarts on every resync, so its phase to CLKI is set
    // again once per divided input period.
    always begin
        @(resync);
        forever begin
            fork : op_run
                if (CLKOP_ENABLE == "ENABLED")
                    run_output(0, sync_period / CLKFB_DIV / 2.0, 0.0);
                begin
                    @(resync);
                    disable op_run;
                end
            join
        end
    end

    always begin
        @(resync);
        forever begin
            fork : os_run
                if (CLKOS_ENABLE == "ENABLED")
                    run_output(1, CLKOS_DIV * vco / 2.0,
                               output_delay(CLKOS_CPHASE, CLKOS_FPHASE, CLKOS_DIV));
                begin
                    @(resync);
                    disable os_run;
                end
            join
        end
    end

    always begin
        @(resync);
        forever begin
            fork : os2_run
                if (CLKOS2_ENABLE == "ENABLED")
                    run_output(2, CLKOS2_DIV * vco / 2.0,
                               output_delay(CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_DIV));
                begin
                    @(resync);
                    disable os2_run;
                end
            join
        end
    end

    always begin
        @(resync);
        forever begin
            fork : os3_run
                if (CLKOS3_ENABLE == "ENABLED")
                    run_output(3, CLKOS3_DIV * vco / 2.0,
                               output_delay(CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_DIV));
                begin
                    @(resync);
                    disable os3_run;
                end
            join
        end
    end

    function realtime output_delay;
        input integer cphase;
        input integer fphase;
        input integer divider;
        realtime delay;
        begin
            delay = (vco_offset(cphase, fphase, divider)
                     - vco_offset(CLKOP_CPHASE, CLKOP_FPHASE, CLKOP_DIV)) * vco;
            while (delay < 0.0)
                delay = delay + divider * vco;
            output_delay = delay;
        end
    endfunction

    task automatic run_output;
        input integer  which;
        input realtime half;
        input realtime delay;
        begin
            #(delay);
            forever begin
                set_output(which, 1'b1);
                #(half);
                set_output(which, 1'b0);
                #(half);
            end
        end
    endtask

    task set_output;
        input integer which;
        input         level;
        case (which)
            0:       CLKOP  = level;
            1:       CLKOS  = level;
            2:       CLKOS2 = level;
            default: CLKOS3 = level;
        endcase
    endtask

endmodule

module USRMCLK (
    input wire USRMCLKI,
    input wire USRMCLKTS
);

    // Stands for the configuration clock pin, for a testbench to probe
    /* verilator lint_off UNUSEDSIGNAL */
    wire cclk = USRMCLKTS ? 1'bz : USRMCLKI;
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
