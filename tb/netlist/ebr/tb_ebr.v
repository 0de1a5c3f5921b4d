// Compares the synthesized block RAMs on the netlist DP16KD model with the RTL memories.
`timescale 1ns/1ps

module tb_ebr;

    reg         write_clk     = 1'b0;
    reg         read_clk      = 1'b0;
    reg         write_enable  = 1'b0;
    reg         read_enable   = 1'b0;
    reg         output_enable = 1'b0;
    reg  [11:0] write_addr    = 12'd0;
    reg  [11:0] read_addr     = 12'd0;
    reg  [57:0] write_data    = 58'd0;

    wire [101:0] rtl_out;
    wire [101:0] netlist_out;

    ebr_set rtl (
        .write_clk     (write_clk),
        .read_clk      (read_clk),
        .write_enable  (write_enable),
        .read_enable   (read_enable),
        .output_enable (output_enable),
        .write_addr    (write_addr),
        .read_addr     (read_addr),
        .write_data    (write_data),
        .fifo_data     (rtl_out[57:0]),
        .buffer_data   (rtl_out[65:58]),
        .outreg_data   (rtl_out[101:66])
    );

    ebr_set_netlist netlist (
        .write_clk     (write_clk),
        .read_clk      (read_clk),
        .write_enable  (write_enable),
        .read_enable   (read_enable),
        .output_enable (output_enable),
        .write_addr    (write_addr),
        .read_addr     (read_addr),
        .write_data    (write_data),
        .fifo_data     (netlist_out[57:0]),
        .buffer_data   (netlist_out[65:58]),
        .outreg_data   (netlist_out[101:66])
    );

    // CLOCKS
    // Unrelated periods, so the ports meet at every phase.
    always #4.0 write_clk = !write_clk;
    always #3.5 read_clk  = !read_clk;

    // STIMULUS
    // After the first 40 us writes stay in the low half of each address
    // space and reads in the high half, so no read meets a write to its own
    // word, which the RTL memory leaves undefined.
    always @(posedge write_clk) begin
        write_enable <= $random;
        write_addr   <= $random;
        write_data   <= {$random, $random};
        if ($realtime > 40000.0) begin
            write_addr[8]  <= 1'b0;
            write_addr[11] <= 1'b0;
        end
    end

    always @(posedge read_clk) begin
        read_enable   <= $random;
        output_enable <= $random;
        read_addr     <= $random;
        if ($realtime > 40000.0) begin
            read_addr[8]  <= 1'b1;
            read_addr[11] <= 1'b1;
        end
    end

    // CHECK
    // Words never written read as unknown in the RTL and are skipped.
    integer compares = 0;
    integer errors   = 0;

    always @(negedge read_clk)
        if (^rtl_out !== 1'bx) begin
            compares = compares + 1;
            if (netlist_out !== rtl_out) begin
                errors = errors + 1;
                if (errors <= 5)
                    $display("ERROR at %0t: rtl %h, netlist %h", $realtime, rtl_out, netlist_out);
            end
        end

    initial begin
        #200000;
        $display("%0d compares, %0d errors", compares, errors);
        if (compares > 1000 && errors == 0)
            $display("PASS");
        $finish;
    end

endmodule
