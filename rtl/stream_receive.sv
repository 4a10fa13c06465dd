// Receive stream edge registers and skid buffer

module stream_receive (
    input  logic         clock,
    input  logic         reset,
    input  logic         test_enable,
    input  logic         accept_enable,
    input  logic         rx_tvalid,
    output logic         rx_tready,
    input  logic [511:0] rx_tdata,
    input  logic [63:0]  rx_tkeep,
    input  logic         rx_tlast,
    input  logic [7:0]   rx_tdest,
    output logic         beat_valid,
    input  logic         beat_ready,
    output logic [511:0] beat_data,
    output logic [63:0]  beat_keep,
    output logic [7:0]   beat_destination
);

    logic         edge_valid;
    logic         edge_ready;
    logic         edge_held;
    logic         edge_clock;
    logic [511:0] edge_data;
    logic [63:0]  edge_keep;
    logic [7:0]   edge_destination;

    // The transport holds rx_tlast high on every beat, so each beat is a
    // whole line and the engine has no use for the flag.
    /* verilator lint_off UNUSEDSIGNAL */
    logic         edge_last;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [1:0]   slot_count;
    logic         write_pointer;
    logic         read_pointer;

    logic         edge_full;
    logic         pop;
    logic         move;
    logic [1:0]   slot_count_next;
    logic         edge_held_next;

    // Edge registers
    // rx_tvalid is sampled as it is, and the beat counts only if rx_tready
    // was high in the same cycle. A beat taken at the edge that applies a
    // reset is dropped with the rest of the state. The payload is loaded in
    // every cycle with rx_tready high, and otherwise holds a beat that found
    // the skid full.
    always_ff @(posedge clock) begin
        edge_valid <= rx_tvalid;
        edge_ready <= rx_tready & ~reset;
    end

    clock_gate u_edge_gate (
        .clock       (clock),
        .enable      (rx_tready | reset),
        .test_enable (test_enable),
        .gated_clock (edge_clock)
    );

    always_ff @(posedge edge_clock) begin
        edge_data <= rx_tdata;
        edge_keep <= rx_tkeep;
        edge_last <= rx_tlast;
        edge_destination <= rx_tdest;
    end

    // Skid control
    assign edge_full = (edge_valid & edge_ready) | edge_held;
    assign beat_valid = (slot_count != 2'd0);
    assign pop = beat_valid & beat_ready;
    assign move = edge_full & ((slot_count != 2'd2) | pop);
    assign slot_count_next = slot_count + {1'b0, move} - {1'b0, pop};
    assign edge_held_next = edge_full & ~move;

    always_ff @(posedge clock) begin
        if (reset) begin
            slot_count <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            edge_held <= 1'b0;
        end else begin
            slot_count <= slot_count_next;
            write_pointer <= write_pointer ^ move;
            read_pointer <= read_pointer ^ pop;
            edge_held <= edge_held_next;
        end
    end

    // Ready for the next cycle
    // A beat may still arrive at this edge if rx_tready is high now, so we
    // count it as held. Two skid slots and the edge register then hold every
    // beat in flight, and the stream runs at one beat a cycle.
    always_ff @(posedge clock) begin
        rx_tready <= ~reset & accept_enable & ~((slot_count_next == 2'd2) & (edge_held_next | rx_tready));
    end

    // Skid slots
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        logic         slot_clock;
        logic [511:0] data;
        logic [63:0]  keep;
        logic [7:0]   destination;

        clock_gate u_slot_gate (
            .clock       (clock),
            .enable      ((move & (write_pointer == 1'(slot))) | reset),
            .test_enable (test_enable),
            .gated_clock (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            data <= edge_data;
            keep <= edge_keep;
            destination <= edge_destination;
        end
    end

    assign beat_data = read_pointer ? g_slot[1].data : g_slot[0].data;
    assign beat_keep = read_pointer ? g_slot[1].keep : g_slot[0].keep;
    assign beat_destination = read_pointer ? g_slot[1].destination : g_slot[0].destination;

endmodule
