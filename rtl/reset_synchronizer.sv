// Two-stage synchronizer for an active-low reset pin

module reset_synchronizer (
    input  logic clock,
    input  logic reset_n_pin,
    output logic reset
);

    logic first_stage;
    logic second_stage;

    // Both edges of the pin pass the two stages, so the clock must run for
    // the domain to enter reset as well as to leave it.
    always_ff @(posedge clock) begin
        first_stage <= reset_n_pin;
        second_stage <= first_stage;
    end

    assign reset = ~second_stage;

endmodule
