// Engine start, the running copy of WINDOW_BASE and the ready level

module engine_control (
    input  logic        clock,
    input  logic        reset,
    input  logic        test_enable,
    input  logic        control_enable,
    input  logic [31:0] window_base,
    input  logic        startup_done,
    output logic        running,
    output logic [31:0] running_window_base,
    output logic        ready
);

    // control_enable and window_base are clk_cfg registers. The two clocks
    // are synchronous, so we read them directly.
    logic start;

    assign start = control_enable & ~running;

    always_ff @(posedge clock) begin
        if (reset) begin
            running <= 1'b0;
            ready <= 1'b0;
        end else begin
            running <= running | start;
            ready <= running & startup_done;
        end
    end

    // Running copy of WINDOW_BASE, cleared only by the core reset
    logic window_clock;

    clock_gate u_window_gate (
        .clock       (clock),
        .enable      (start | reset),
        .test_enable (test_enable),
        .gated_clock (window_clock)
    );

    always_ff @(posedge window_clock) begin
        running_window_base <= reset ? 32'd0 : window_base;
    end

endmodule
