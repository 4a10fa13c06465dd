// Transmit stream skid buffer and edge registers

module stream_transmit (
    input  logic         clock,
    input  logic         reset,
    input  logic         test_enable,
    input  logic         line_valid,
    output logic         line_ready,
    input  logic [511:0] line_data,
    input  logic [7:0]   line_destination,
    output logic         tx_tvalid,
    input  logic         tx_tready,
    output logic [511:0] tx_tdata,
    output logic [63:0]  tx_tkeep,
    output logic         tx_tlast,
    output logic [7:0]   tx_tdest
);

    logic [1:0] slot_count;
    logic       write_pointer;
    logic       read_pointer;
    logic       push;
    logic       advance;
    logic       pop;
    logic [1:0] slot_count_next;
    logic       output_clock;

    // Skid control
    // line_ready depends only on our own state, so the core never sees the
    // tx_tready pin. With two slots it stays high at one beat a cycle.
    assign push = line_valid & line_ready;
    assign pop = advance & (slot_count != 2'd0);
    assign slot_count_next = slot_count + {1'b0, push} - {1'b0, pop};

    always_ff @(posedge clock) begin
        if (reset) begin
            slot_count <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            line_ready <= 1'b0;
        end else begin
            slot_count <= slot_count_next;
            write_pointer <= write_pointer ^ push;
            read_pointer <= read_pointer ^ pop;
            line_ready <= (slot_count_next != 2'd2);
        end
    end

    // Skid slots
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        logic         slot_clock;
        logic [511:0] data;
        logic [7:0]   destination;

        clock_gate u_slot_gate (
            .clock       (clock),
            .enable      ((push & (write_pointer == 1'(slot))) | reset),
            .test_enable (test_enable),
            .gated_clock (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            data <= line_data;
            destination <= line_destination;
        end
    end

    // Output registers
    // tx_tready feeds the advance directly and is not registered first. The
    // output must change at the very edge that takes a beat, so a copy of
    // tx_tready one cycle late would either repeat or drop beats.
    assign advance = ~tx_tvalid | tx_tready;

    always_ff @(posedge clock) begin
        if (reset) begin
            tx_tvalid <= 1'b0;
        end else if (advance) begin
            tx_tvalid <= (slot_count != 2'd0);
        end
    end

    clock_gate u_output_gate (
        .clock       (clock),
        .enable      (pop | reset),
        .test_enable (test_enable),
        .gated_clock (output_clock)
    );

    // tx_tkeep and tx_tlast are zero from reset to the first beat and all
    // ones from then on.
    always_ff @(posedge output_clock) begin
        tx_tdata <= read_pointer ? g_slot[1].data : g_slot[0].data;
        tx_tdest <= read_pointer ? g_slot[1].destination : g_slot[0].destination;
        tx_tkeep <= {64{~reset}};
        tx_tlast <= ~reset;
    end

endmodule
