// Simulation model of the fakeram7_256x32 macro, in which a write replaces the word

module fakeram7_256x32 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);
    parameter BITS = 32;
    parameter WORD_DEPTH = 256;
    parameter ADDR_WIDTH = 8;

    output reg [BITS-1:0] rd_out;
    input [ADDR_WIDTH-1:0] addr_in;
    input we_in;
    input [BITS-1:0] wd_in;
    input clk;
    input ce_in;

    reg [BITS-1:0] memory [0:WORD_DEPTH-1];

    // Read before write, as in the kit's model: a write returns the old word.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end
    end

endmodule
