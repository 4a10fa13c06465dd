// The line buffer holds all 256 lines in eight 256x64 banks that act as one
// 512-bit single-port memory, with one write stage in front of it. Each
// cycle the port serves, in this order, a snoop read, the write stage, a
// merge read and a transmit read. A merge reads the line, combines it with a
// request beat or a grant's data under a byte mask two cycles later and loads
// the write stage, which is kept free for it. A snoop answer takes its data
// from the write stage or the banks, or merges a waiting grant itself.

module line_buffer
  import mailbox_pkg::*;
(
    input  logic              clock,
    input  logic              reset,
    input  logic              test_enable,

    input  logic              snoop_issue_valid,
    input  logic [7:0]        snoop_issue_index,
    output logic [511:0]      snoop_line_data,

    input  logic [1:0]        slot_valid,
    input  logic [1:0]        slot_load,
    input  logic              slot_load_readback,
    input  logic [1:0]        slot_readback,
    input  logic [1:0]        slot_startup,
    input  logic [1:0][7:0]   slot_index,
    input  logic [1:0][5:0]   slot_tag,
    input  logic [1:0][63:0]  slot_mask,
    input  logic [1:0][511:0] slot_data,
    output logic [1:0]        slot_release,

    input  logic              request_merge_valid,
    input  logic              request_merge_full,
    input  logic [6:0]        request_merge_core,
    input  logic [5:0]        request_merge_tag,
    input  logic [63:0]       request_merge_mask,
    input  logic [511:0]      request_merge_data,
    output logic              request_merge_taken,

    input  logic              parser_ready,
    output logic              readback_valid,
    output logic              readback_startup,
    output logic [7:0]        readback_index,
    output logic [30:0]       readback_sequence_word,
    output logic [5:0]        readback_tag,

    input  logic              transmit_request,
    input  logic [6:0]        transmit_core,
    output logic              transmit_grant,
    output logic              transmit_data_valid,
    output logic [511:0]      transmit_data,

    output logic              write_done_valid,
    output logic [1:0]        write_done_action,
    output logic [5:0]        write_done_tag,
    output logic [7:0]        write_done_index
);

    // Write stage
    logic         stage_valid;
    logic [7:0]   stage_index;
    logic [5:0]   stage_tag;
    logic [1:0]   stage_action;
    logic [511:0] stage_data;

    // Merge pipeline
    logic       merge1_valid;
    logic       merge1_grant;
    logic       merge1_slot;
    logic       merge2_valid;
    logic       merge2_grant;
    logic       merge2_slot;
    logic [7:0] merge2_index;
    logic [7:0] merge1_index;

    // Snoop stages
    logic [7:0] snoop2_index;
    logic [1:0] snoop3_source;
    logic       snoop3_slot;

    logic         reserved;
    logic [511:0] bank_data;

    assign reserved = merge1_valid | merge2_valid;

    // Port arbitration
    // Loads of the write stage need it empty and not claimed by a merge.
    logic       snoop_read;
    logic       write_now;
    logic       loads_allowed;
    logic [1:0] merge_candidates;
    logic [1:0] readback_candidates;
    logic       merge_slot;
    logic       readback_slot;
    logic       issue_grant_merge;
    logic       load_readback;
    logic       load_request_full;
    logic       issue_request_merge;
    logic       read_now;
    logic [7:0] read_index;
    logic [7:0] bank_address;

    // A snoop reads its line before the window check is known, because the
    // 32-bit compare would sit ahead of every bank address and the port
    // arbitration. A snoop outside the window never uses the data.
    assign snoop_read = snoop_issue_valid & ~snoop_issue_index[7];
    assign write_now = ~snoop_read & stage_valid;
    assign loads_allowed = ~stage_valid & ~reserved;

    assign merge_candidates = slot_valid & ~slot_readback;
    assign readback_candidates = slot_valid & slot_readback;

    assign issue_grant_merge = loads_allowed & ~snoop_read & (|merge_candidates);
    assign load_readback = loads_allowed & ~issue_grant_merge & (|readback_candidates) & parser_ready;
    assign load_request_full = loads_allowed & ~issue_grant_merge & ~load_readback & request_merge_valid & request_merge_full;
    assign issue_request_merge = loads_allowed & ~snoop_read & ~issue_grant_merge & ~load_readback & request_merge_valid & ~request_merge_full;
    assign transmit_grant = transmit_request & ~snoop_read & ~stage_valid & ~issue_grant_merge & ~issue_request_merge;

    assign read_now = snoop_read | issue_grant_merge | issue_request_merge | transmit_grant;

    always_comb begin
        if (snoop_read) begin
            read_index = snoop_issue_index;
        end else if (issue_grant_merge) begin
            read_index = slot_index[merge_slot];
        end else if (issue_request_merge) begin
            read_index = {1'b0, request_merge_core};
        end else begin
            read_index = {1'b1, transmit_core};
        end
    end

    assign bank_address = write_now ? stage_index : read_index;

    // Slot drain order
    // Of two slots with the same kind of line the older goes first, so a
    // slot that refills cannot keep the other one waiting. Both selects are
    // registered from the slots' next state, because they steer the 512-bit
    // slot data into the write stage and that path must start at a flop.
    logic       slot_older;
    logic       slot_older_next;
    logic [1:0] merge_candidates_next;
    logic [1:0] readback_candidates_next;

    for (genvar slot = 0; slot < 2; slot++) begin : g_candidates_next
        assign merge_candidates_next[slot] = slot_load[slot] ? ~slot_load_readback
                                                             : merge_candidates[slot] & ~slot_release[slot];
        assign readback_candidates_next[slot] = slot_load[slot] ? slot_load_readback
                                                                : readback_candidates[slot] & ~slot_release[slot];
    end

    // Set while slot 1 holds the older line
    assign slot_older_next = slot_load[0] | (slot_older & ~slot_load[1]);

    always_ff @(posedge clock) begin
        if (reset) begin
            slot_older <= 1'b0;
            merge_slot <= 1'b1;
            readback_slot <= 1'b1;
        end else begin
            slot_older <= slot_older_next;
            merge_slot <= (&merge_candidates_next) ? slot_older_next : ~merge_candidates_next[0];
            readback_slot <= (&readback_candidates_next) ? slot_older_next : ~readback_candidates_next[0];
        end
    end

    // Banks
    logic [7:0][63:0] bank_read_data;

    sram_256x64 u_bank0 (
        .clock        (clock),
        .test_enable  (test_enable),
        .chip_enable  (read_now | write_now),
        .write_enable (write_now),
        .address      (bank_address),
        .write_data   (stage_data[63:0]),
        .read_data    (bank_read_data[0])
    );

    sram_256x64 u_bank1 (
        .clock        (clock),
        .test_enable  (test_enable),
        .chip_enable  (read_now | write_now),
        .write_enable (write_now),
        .address      (bank_address),
        .write_data   (stage_data[127:64]),
        .read_data    (bank_read_data[1])
    );

    sram_256x64 u_bank2 (
        .clock        (clock),
        .test_enable  (test_enable),
        .chip_enable  (read_now | write_now),
        .write_enable (write_now),
        .address      (bank_address),
        .write_data   (stage_data[191:128]),
        .read_data    (bank_read_data[2])
    );

    sram_256x64 u_bank3 (
        .clock        (clock),
        .test_enable  (test_enable),
        .chip_enable  (read_now | write_now),
        .write_enable (write_now),
        .address      (bank_address),
        .write_data   (stage_data[255:192]),
        .read_data    (bank_read_data[3])
    );

    sram_256x64 u_bank4 (
        .clock        (clock),
        .test_enable  (test_enable),
        .chip_enable  (read_now | write_now),
        .write_enable (write_now),
        .address      (bank_address),
        .write_data   (stage_data[319:256]),
        .read_data    (bank_read_data[4])
    );

    sram_256x64 u_bank5 (
        .clock        (clock),
        .test_enable  (test_enable),
        .chip_enable  (read_now | write_now),
        .write_enable (write_now),
        .address      (bank_address),
        .write_data   (stage_data[383:320]),
        .read_data    (bank_read_data[5])
    );

    sram_256x64 u_bank6 (
        .clock        (clock),
        .test_enable  (test_enable),
        .chip_enable  (read_now | write_now),
        .write_enable (write_now),
        .address      (bank_address),
        .write_data   (stage_data[447:384]),
        .read_data    (bank_read_data[6])
    );

    sram_256x64 u_bank7 (
        .clock        (clock),
        .test_enable  (test_enable),
        .chip_enable  (read_now | write_now),
        .write_enable (write_now),
        .address      (bank_address),
        .write_data   (stage_data[511:448]),
        .read_data    (bank_read_data[7])
    );

    // Bank data registers
    logic read_pending;
    logic bank_data_clock;

    always_ff @(posedge clock) begin
        if (reset) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_now;
        end
    end

    clock_gate u_bank_data_gate (
        .clock       (clock),
        .enable      (read_pending | reset),
        .test_enable (test_enable),
        .gated_clock (bank_data_clock)
    );

    always_ff @(posedge bank_data_clock) begin
        bank_data <= bank_read_data;
    end

    // Merge pipeline
    always_ff @(posedge clock) begin
        if (reset) begin
            merge1_valid <= 1'b0;
            merge2_valid <= 1'b0;
        end else begin
            merge1_valid <= issue_grant_merge | issue_request_merge;
            merge2_valid <= merge1_valid;
        end
    end

    always_ff @(posedge clock) begin
        merge1_grant <= issue_grant_merge;
        merge1_slot <= merge_slot;
        merge1_index <= read_index;
        merge2_grant <= merge1_grant;
        merge2_slot <= merge1_slot;
        merge2_index <= merge1_index;
    end

    // Stage 2 snoop
    // The answer takes its data from the write stage when the stage holds
    // the line now or takes it at this edge, else merges a waiting grant of
    // the line, else uses the bank data. A grant whose merge read is out is
    // found in the write stage by then, because the snoop's own read kept
    // that merge out of the cycle before.
    logic       stage_holds;
    logic [1:0] grant_hit;

    assign stage_holds = (stage_valid & (stage_index == snoop2_index))
                       | (merge2_valid & (merge2_index == snoop2_index));

    for (genvar slot = 0; slot < 2; slot++) begin : g_grant_hit
        assign grant_hit[slot] = slot_valid[slot] & ~slot_readback[slot] & (slot_index[slot] == snoop2_index);
    end

    always_ff @(posedge clock) begin
        snoop2_index <= snoop_issue_index;
        snoop3_slot <= grant_hit[1];
        if (stage_holds) begin
            snoop3_source <= SOURCE_WRITE_STAGE;
        end else if (|grant_hit) begin
            snoop3_source <= SOURCE_MERGE;
        end else begin
            snoop3_source <= SOURCE_BANK;
        end
    end

    // Stage 3 snoop data
    logic [511:0] snoop_slot_data;
    logic [63:0]  snoop_slot_mask;
    logic [511:0] snoop_merged;

    assign snoop_slot_data = snoop3_slot ? slot_data[1] : slot_data[0];
    assign snoop_slot_mask = snoop3_slot ? slot_mask[1] : slot_mask[0];

    for (genvar byte_index = 0; byte_index < 64; byte_index++) begin : g_snoop_merge
        assign snoop_merged[8 * byte_index +: 8] = snoop_slot_mask[byte_index] ? bank_data[8 * byte_index +: 8]
                                                                               : snoop_slot_data[8 * byte_index +: 8];
    end

    always_comb begin
        case (snoop3_source)
            SOURCE_WRITE_STAGE: snoop_line_data = stage_data;
            SOURCE_MERGE: snoop_line_data = snoop_merged;
            default: snoop_line_data = bank_data;
        endcase
    end

    // Merge unit
    // Merges take bank bytes where the grant's mask is set or the request's
    // mask is clear. Direct loads pass the slot or request data whole.
    logic         other_from_slot;
    logic         other_slot;
    logic [511:0] other_slot_data;
    logic [63:0]  bank_bytes;
    logic [511:0] merged;

    assign other_from_slot = merge2_valid ? merge2_grant : load_readback;
    assign other_slot = merge2_valid ? merge2_slot : readback_slot;
    assign other_slot_data = other_slot ? slot_data[1] : slot_data[0];

    always_comb begin
        if (!merge2_valid) begin
            bank_bytes = 64'd0;
        end else if (merge2_grant) begin
            bank_bytes = merge2_slot ? slot_mask[1] : slot_mask[0];
        end else begin
            bank_bytes = ~request_merge_mask;
        end
    end

    for (genvar byte_index = 0; byte_index < 64; byte_index++) begin : g_merge
        logic [7:0] other;

        assign other = other_from_slot ? other_slot_data[8 * byte_index +: 8] : request_merge_data[8 * byte_index +: 8];
        assign merged[8 * byte_index +: 8] = bank_bytes[byte_index] ? bank_data[8 * byte_index +: 8] : other;
    end

    // Write stage load
    logic       stage_load;
    logic       stage_data_clock;
    logic [7:0] stage_load_index;
    logic [5:0] stage_load_tag;
    logic [1:0] stage_load_action;

    assign stage_load = merge2_valid | load_readback | load_request_full;

    always_comb begin
        if (merge2_valid) begin
            stage_load_index = merge2_index;
            stage_load_tag = merge2_grant ? slot_tag[merge2_slot] : request_merge_tag;
            stage_load_action = merge2_grant ? WRITE_ACTION_RETIRE : WRITE_ACTION_SEND;
        end else if (load_readback) begin
            stage_load_index = slot_index[readback_slot];
            stage_load_tag = slot_tag[readback_slot];
            stage_load_action = WRITE_ACTION_NONE;
        end else begin
            stage_load_index = {1'b0, request_merge_core};
            stage_load_tag = request_merge_tag;
            stage_load_action = WRITE_ACTION_SEND;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            stage_valid <= 1'b0;
        end else if (stage_load) begin
            stage_valid <= 1'b1;
        end else if (write_now) begin
            stage_valid <= 1'b0;
        end
    end

    clock_gate u_stage_gate (
        .clock       (clock),
        .enable      (stage_load | reset),
        .test_enable (test_enable),
        .gated_clock (stage_data_clock)
    );

    always_ff @(posedge stage_data_clock) begin
        stage_index <= stage_load_index;
        stage_tag <= stage_load_tag;
        stage_action <= stage_load_action;
        stage_data <= merged;
    end

    // Completions
    assign request_merge_taken = (merge2_valid & ~merge2_grant) | load_request_full;
    assign slot_release[0] = (merge2_valid & merge2_grant & ~merge2_slot) | (load_readback & ~readback_slot);
    assign slot_release[1] = (merge2_valid & merge2_grant & merge2_slot) | (load_readback & readback_slot);

    assign readback_valid = load_readback;
    assign readback_startup = readback_slot ? slot_startup[1] : slot_startup[0];
    assign readback_index = readback_slot ? slot_index[1] : slot_index[0];
    assign readback_sequence_word = readback_slot ? slot_data[1][30:0] : slot_data[0][30:0];
    assign readback_tag = slot_tag[readback_slot];

    always_ff @(posedge clock) begin
        if (reset) begin
            write_done_valid <= 1'b0;
        end else begin
            write_done_valid <= write_now;
        end
    end

    always_ff @(posedge clock) begin
        write_done_action <= stage_action;
        write_done_tag <= stage_tag;
        write_done_index <= stage_index;
    end

    // Transmit reads
    logic transmit1_valid;

    always_ff @(posedge clock) begin
        if (reset) begin
            transmit1_valid <= 1'b0;
            transmit_data_valid <= 1'b0;
        end else begin
            transmit1_valid <= transmit_grant;
            transmit_data_valid <= transmit1_valid;
        end
    end

    assign transmit_data = bank_data;

endmodule
