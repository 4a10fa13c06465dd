// Line record bank, 256 words of 32 bits

module sram_256x32 (
    input  logic        clock,
    input  logic        test_enable,
    // chip_enable reaches both the macro and the clock gate's latch, which
    // lint takes for a flop with an asynchronous input.
    /* verilator lint_off SYNCASYNCNET */
    input  logic        chip_enable,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        write_enable,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic macro_clock;

    // The macro's view charges energy on every clock edge, enabled or not,
    // so we let the clock through only in cycles with an access.
    clock_gate u_clock_gate (
        .clock       (clock),
        .enable      (chip_enable),
        .test_enable (test_enable),
        .gated_clock (macro_clock)
    );

    fakeram7_256x32 u_macro (
        .clk     (macro_clock),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
