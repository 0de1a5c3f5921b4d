// Receiving end of a credit link between two units placed apart.
module link_queue #(
    parameter WIDTH      = 8,
    parameter ADDR_WIDTH = 3,
    parameter [WIDTH-1:0] CLEAR_MASK = 0     // head bits that clear zeroes
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             clear,

    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid,
    output reg  [WIDTH-1:0] out_data,
    input  wire             out_take,
    output reg              credit_return
);

    // The sender holds 2**ADDR_WIDTH credits and spends one per word. A word
    // gives its credit back one edge after it leaves the head register, so the
    // RAM never holds more than 2**ADDR_WIDTH - 1 words while the head is full.
    (* ram_style = "distributed" *)
    reg  [WIDTH-1:0]      store [0:(1 << ADDR_WIDTH) - 1];   // no reset, the pointers qualify it
    reg  [ADDR_WIDTH-1:0] write_ptr;
    reg  [ADDR_WIDTH-1:0] read_ptr;

    wire stored = write_ptr != read_ptr;
    wire load   = stored & (!out_valid | out_take);

    always @(posedge clk)
        if (in_valid)
            store[write_ptr] <= in_data;

    always @(posedge clk or posedge rst)
        if (rst) begin
            write_ptr     <= {ADDR_WIDTH{1'b0}};
            read_ptr      <= {ADDR_WIDTH{1'b0}};
            out_valid     <= 1'b0;
            out_data      <= {WIDTH{1'b0}};
            credit_return <= 1'b0;
        end else if (clear) begin
            write_ptr     <= {ADDR_WIDTH{1'b0}};
            read_ptr      <= {ADDR_WIDTH{1'b0}};
            out_valid     <= 1'b0;
            out_data      <= out_data & ~CLEAR_MASK;
            credit_return <= 1'b0;
        end else begin
            if (in_valid)
                write_ptr <= write_ptr + {{ADDR_WIDTH-1{1'b0}}, 1'b1};
            if (load)
                read_ptr <= read_ptr + {{ADDR_WIDTH-1{1'b0}}, 1'b1};

            if (load) begin
                out_valid <= 1'b1;
                out_data  <= store[read_ptr];
            end else if (out_take) begin
                out_valid <= 1'b0;
            end

            credit_return <= out_take & out_valid;
        end

endmodule
