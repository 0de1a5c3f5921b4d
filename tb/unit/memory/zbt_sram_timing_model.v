// Pipelined 2M x 36 ZBT SRAM with setup, hold, bus contention and read-after-write checks.
`timescale 1ns/1ps
module zbt_sram_timing_model #(
    parameter real T_CO    = 2.6,           // clock to data valid
    parameter real T_DOH   = 1.0,           // data hold after the next edge
    parameter real T_CLZ   = 1.0,           // clock to output driven
    parameter real T_CHZ   = 2.6,           // clock to output released
    parameter real T_SETUP = 1.2,
    parameter real T_HOLD  = 0.3
) (
    input  wire        clk,
    input  wire [20:0] addr,
    input  wire        ce_n,
    input  wire        we_n,
    input  wire        oe_n,
    input  wire        adv_n,
    input  wire        cke_n,
    input  wire [35:0] dq_in,                // controller drive as seen at the pins
    input  wire        dq_in_on,
    output reg  [35:0] dq_out,
    output wire        dq_out_on
);

    localparam WORDS = 1 << 21;

    reg [35:0] mem     [0:WORDS-1];
    reg        written [0:WORDS-1];

    integer errors;
    integer reads;
    integer writes;
    integer bad_parity_reads;

    // UNWRITTEN WORDS
    // An unwritten word reads as a hash of its address, so it fails odd parity
    // on about 15 of 16 words like a powered-up part.
    function [35:0] unwritten_word;
        input [20:0] word_addr;
        reg   [63:0] mix;
        begin
            mix = {43'd0, word_addr} ^ 64'h9e3779b97f4a7c15;
            mix = mix ^ (mix >> 31);
            mix = mix * 64'hbf58476d1ce4e5b9;
            mix = mix ^ (mix >> 29);
            mix = mix * 64'h94d049bb133111eb;
            mix = mix ^ (mix >> 32);
            unwritten_word = mix[35:0];
        end
    endfunction

    function [35:0] peek;
        input [20:0] word_addr;
        peek = written[word_addr] ? mem[word_addr] : unwritten_word(word_addr);
    endfunction

    function parity_ok;
        input [35:0] word;
        parity_ok = (^{word[32], word[7:0]})   & (^{word[33], word[15:8]}) &
                    (^{word[34], word[23:16]}) & (^{word[35], word[31:24]});
    endfunction

    task poke;
        input [20:0] word_addr;
        input [35:0] word;
        begin
            mem[word_addr]     = word;
            written[word_addr] = 1'b1;
        end
    endtask

    task clear_counts;
        begin
            reads            = 0;
            writes           = 0;
            bad_parity_reads = 0;
        end
    endtask

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%t sram: %0s", $realtime, what);
        end
    endtask

    integer word_index;

    initial begin
        errors = 0;
        clear_counts;
        for (word_index = 0; word_index < WORDS; word_index = word_index + 1)
            written[word_index] = 1'b0;
    end

    // INPUT CHANGE TIMES
    realtime addr_change, ce_change, we_change, adv_change, cke_change, dq_change;
    realtime last_edge;
    reg      addr_held, dq_held;

    initial begin
        addr_change = 0.0;
        ce_change   = 0.0;
        we_change   = 0.0;
        adv_change  = 0.0;
        cke_change  = 0.0;
        dq_change   = 0.0;
        last_edge   = -100.0;
        addr_held   = 1'b0;
        dq_held     = 1'b0;
    end

    always @(addr) begin
        addr_change = $realtime;
        if (addr_held && $realtime - last_edge < T_HOLD)
            fail("address hold");
    end

    always @(ce_n) begin
        ce_change = $realtime;
        if ($realtime - last_edge < T_HOLD)
            fail("ce_n hold");
    end

    always @(we_n) begin
        we_change = $realtime;
        if (addr_held && $realtime - last_edge < T_HOLD)
            fail("we_n hold");
    end

    always @(adv_n) begin
        adv_change = $realtime;
        if ($realtime - last_edge < T_HOLD)
            fail("adv_n hold");
    end

    always @(cke_n) begin
        cke_change = $realtime;
        if ($realtime - last_edge < T_HOLD)
            fail("cke_n hold");
    end

    always @(dq_in or dq_in_on) begin
        dq_change = $realtime;
        if (dq_held && $realtime - last_edge < T_HOLD)
            fail("write data hold");
    end

    // COMMAND PIPELINE
    reg        cmd1_valid, cmd1_write;
    reg [20:0] cmd1_addr;
    reg        cmd2_valid, cmd2_write;
    reg [20:0] cmd2_addr;
    reg        out1_valid, out2_valid;       // reads due at the next edge and the one after
    reg [35:0] out1_data, out2_data;
    reg        slot_active, slot_was_active;
    reg        drive_on;

    reg        now_valid, now_write;
    reg [20:0] now_addr;
    reg [35:0] read_data;

    assign dq_out_on = drive_on && !oe_n;

    initial begin
        cmd1_valid  = 1'b0;
        cmd2_valid  = 1'b0;
        cmd1_write  = 1'b0;
        cmd2_write  = 1'b0;
        cmd1_addr   = 21'd0;
        cmd2_addr   = 21'd0;
        out1_valid  = 1'b0;
        out2_valid  = 1'b0;
        out1_data   = 36'd0;
        out2_data   = 36'd0;
        slot_active = 1'b0;
        drive_on    = 1'b0;
        dq_out      = 36'bz;
    end

    always @(posedge clk) begin
        last_edge = $realtime;

        // Setup of everything sampled at this edge
        if (cke_n !== 1'b0)
            fail("cke_n not low");
        if ($realtime - ce_change < T_SETUP || $realtime - cke_change < T_SETUP)
            fail("ce_n or cke_n setup");
        if (ce_n === 1'bx)
            fail("ce_n unknown");

        now_valid = ce_n === 1'b0;
        now_write = we_n === 1'b0;
        now_addr  = addr;

        if (now_valid) begin
            if ($realtime - addr_change < T_SETUP || $realtime - we_change < T_SETUP)
                fail("address or we_n setup");
            if ($realtime - adv_change < T_SETUP || adv_n !== 1'b0)
                fail("adv_n setup or not low");
            if (^addr === 1'bx || we_n === 1'bx)
                fail("unknown address or we_n");
        end
        addr_held = now_valid;

        // Write data of the command two edges back
        dq_held = 1'b0;
        if (cmd2_valid && cmd2_write) begin
            if ($realtime - dq_change < T_SETUP)
                fail("write data setup");
            if (dq_in_on !== 1'b1)
                fail("write data not driven");
            if (^dq_in === 1'bx)
                fail("write data unknown");
            if (drive_on)
                fail("write while the SRAM drives");
            mem[cmd2_addr]     = dq_in;
            written[cmd2_addr] = 1'b1;
            writes             = writes + 1;
            dq_held            = 1'b1;
        end

        // A read within two edges of a write to the same word would depend on
        // write forwarding, which the controller does not count on.
        if (now_valid && !now_write &&
            ((cmd1_valid && cmd1_write && cmd1_addr == now_addr) ||
             (cmd2_valid && cmd2_write && cmd2_addr == now_addr)))
            fail("read too soon after a write to the same word");

        // Read data of the command one edge back goes out after this edge, so
        // that it is valid at the edge where write data are taken
        slot_was_active = slot_active;
        slot_active     = out1_valid;
        if (slot_was_active)
            dq_out <= #(T_DOH) 36'bx;
        if (slot_active) begin
            if (!slot_was_active) begin
                drive_on <= #(T_CLZ) 1'b1;
                dq_out   <= #(T_CLZ) 36'bx;
            end
            dq_out <= #(T_CO) out1_data;
        end else if (slot_was_active) begin
            drive_on <= #(T_CHZ) 1'b0;
            dq_out   <= #(T_CHZ) 36'bz;
        end

        out2_valid = out1_valid;
        out2_data  = out1_data;
        out1_valid = now_valid && !now_write;
        if (out1_valid) begin
            read_data = peek(now_addr);
            out1_data = read_data;
            reads     = reads + 1;
            if (!parity_ok(read_data))
                bad_parity_reads = bad_parity_reads + 1;
        end

        cmd2_valid = cmd1_valid;
        cmd2_write = cmd1_write;
        cmd2_addr  = cmd1_addr;
        cmd1_valid = now_valid;
        cmd1_write = now_write;
        cmd1_addr  = now_addr;
    end

    // BUS CONTENTION
    always @(dq_out_on or dq_in_on)
        if (dq_out_on && dq_in_on === 1'b1)
            fail("both ends drive dq at the SRAM pins");

endmodule
