// Index of the lowest set bit at or above start, built as a tree of depth log2(WIDTH)

module priority_encoder #(
    parameter int WIDTH = 128,
    parameter int INDEX_WIDTH = $clog2(WIDTH)
) (
    input  logic [WIDTH-1:0]       request,
    input  logic [INDEX_WIDTH-1:0] start,
    output logic                   found,
    output logic [INDEX_WIDTH-1:0] index
);

    localparam int LEAVES = 1 << INDEX_WIDTH;
    localparam int MEMBER_BITS = (INDEX_WIDTH + 1) / 2;
    localparam int GROUP_BITS = INDEX_WIDTH - MEMBER_BITS;
    localparam int MEMBERS = 1 << MEMBER_BITS;
    localparam int GROUPS = 1 << GROUP_BITS;

    // Start mask
    // The start index is split into a group (high bits) and a member (low
    // bits). A bit of the start's own group is kept from the start's member
    // up, and every bit of another group is kept at the leaves. Groups below
    // the start's group are dropped at the group level of the tree, which
    // costs one gate for each group instead of one for each bit.
    logic [GROUPS-1:0]  group_equal;
    logic [GROUPS-1:0]  group_kept;
    logic [MEMBERS-1:0] member_equal;
    logic [MEMBERS-1:0] member_kept;
    logic [LEAVES-1:0]  leaf;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        assign group_equal[group] = (start[INDEX_WIDTH-1:MEMBER_BITS] == GROUP_BITS'(group));
        assign group_kept[group] = |(group_equal & GROUPS'((2 << group) - 1));
    end

    for (genvar member = 0; member < MEMBERS; member++) begin : g_member
        assign member_equal[member] = (start[MEMBER_BITS-1:0] == MEMBER_BITS'(member));
        assign member_kept[member] = |(member_equal & MEMBERS'((2 << member) - 1));
    end

    for (genvar bit_index = 0; bit_index < LEAVES; bit_index++) begin : g_leaf
        if (bit_index < WIDTH) begin : g_used
            assign leaf[bit_index] = request[bit_index] & (member_kept[bit_index % MEMBERS] | ~group_equal[bit_index / MEMBERS]);
        end else begin : g_unused
            assign leaf[bit_index] = 1'b0;
        end
    end

    // Each pass halves the nodes. Node n takes the lower of its two
    // children 2n and 2n+1, so the nodes can be updated in place.
    logic [LEAVES-1:0]                  node_found;
    logic [LEAVES-1:0][INDEX_WIDTH-1:0] node_index;

    always_comb begin
        node_found = leaf;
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
                    if (level == MEMBER_BITS) begin
                        node_found[node] = node_found[node] & group_kept[node];
                    end
                end
            end
        end
    end

    assign found = node_found[0];
    assign index = node_index[0];

endmodule
