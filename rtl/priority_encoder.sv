// Index of the lowest set bit, built as a tree of depth log2(WIDTH)

module priority_encoder #(
    parameter int WIDTH = 128,
    parameter int INDEX_WIDTH = $clog2(WIDTH)
) (
    input  logic [WIDTH-1:0]       request,
    output logic                   found,
    output logic [INDEX_WIDTH-1:0] index
);

    localparam int LEAVES = 1 << INDEX_WIDTH;

    // Each pass halves the nodes. Node n takes the lower of its two
    // children 2n and 2n+1, so the nodes can be updated in place.
    logic [LEAVES-1:0]                  node_found;
    logic [LEAVES-1:0][INDEX_WIDTH-1:0] node_index;

    always_comb begin
        node_found = '0;
        node_found[WIDTH-1:0] = request;
        node_index = '0;
        for (int level = 1; level <= INDEX_WIDTH; level++) begin
            for (int node = 0; node < LEAVES / 2; node++) begin
                if (node < (LEAVES >> level)) begin
                    if (node_found[2 * node]) begin
                        node_index[node] = node_index[2 * node];
                    end else begin
                        node_index[node] = node_index[2 * node + 1] | INDEX_WIDTH'(1 << (level - 1));
                    end
                    node_found[node] = node_found[2 * node] | node_found[2 * node + 1];
                end
            end
        end
    end

    assign found = node_found[0];
    assign index = node_index[0];

endmodule
