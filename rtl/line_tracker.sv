// The line tracker holds the state (I, S or M) of all 256 mailbox lines and
// the entries of the lines in transition. A snoop reaches stage 2 one cycle
// after it issues, is compared with every entry, reads its line state and
// writes the new state, all in that cycle, and its answer leaves in stage 3.
// Grants are looked up by tag in the cycle after capture and write the line
// state one cycle later, and a stage-2 snoop on the same line reads the
// grant's state through a bypass. The tracker also allocates entries,
// alternating between requests and read-backs.

module line_tracker
  import mailbox_pkg::*;
#(
    parameter int TRACKER_ENTRIES = 36
) (
    input  logic         clock,
    input  logic         reset,
    input  logic         test_enable,
    input  logic         running,

    input  logic         snoop_issue_valid,
    input  logic [1:0]   snoop_issue_opcode,
    input  logic [7:0]   snoop_issue_tag,
    input  logic [7:0]   snoop_issue_index,
    input  logic         snoop_issue_window_hit,

    output logic         snoop_answer_valid,
    output logic [1:0]   snoop_answer_opcode,
    output logic [7:0]   snoop_answer_tag,

    input  logic         grant_valid,
    input  logic [1:0]   grant_opcode,
    input  logic [5:0]   grant_tag,
    output logic         grant_accept,
    output logic         grant_keep_data,
    output logic         grant_startup,
    output logic [7:0]   grant_index,
    output logic [63:0]  grant_mask,

    input  logic         allocate_request_valid,
    input  logic [6:0]   allocate_request_core,
    input  logic [63:0]  allocate_request_mask,
    output logic         allocate_request_grant,
    output logic [5:0]   allocate_tag,

    output logic         request_push_valid,
    output logic         request_push_read,
    output logic [5:0]   request_push_tag,
    output logic [7:0]   request_push_index,
    input  logic         request_sent_valid,
    input  logic [5:0]   request_sent_tag,

    input  logic         write_done_valid,
    input  logic [1:0]   write_done_action,
    input  logic [5:0]   write_done_tag,
    input  logic [7:0]   write_done_index,

    input  logic         readback_done_valid,
    input  logic [5:0]   readback_done_tag,
    input  logic [6:0]   readback_done_core,
    input  logic [127:0] transmit_pending,

    output logic         startup_done
);

    localparam int ENTRIES = TRACKER_ENTRIES;

    // Entry storage
    logic [ENTRIES-1:0]        entry_valid;
    logic [ENTRIES-1:0]        entry_readback;
    logic [ENTRIES-1:0]        entry_startup;
    logic [ENTRIES-1:0]        entry_held_mark;
    logic [ENTRIES-1:0]        entry_retire;
    logic [ENTRIES-1:0][1:0]   entry_phase;
    logic [ENTRIES-1:0][7:0]   entry_index;
    logic [ENTRIES-1:0][63:0]  entry_mask;

    logic [255:0][1:0]         line_state;
    logic [127:0]              readback_pending;

    // Grant apply registers
    logic       apply_valid;
    logic [7:0] apply_index;
    logic [1:0] apply_state;

    // Stage 2 registers
    logic       s2_valid;
    logic [1:0] s2_opcode;
    logic [7:0] s2_tag;
    logic [7:0] s2_index;
    logic       s2_window_hit;
    logic [255:0] s2_line_select;

    always_ff @(posedge clock) begin
        if (reset) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= snoop_issue_valid;
        end
    end

    always_ff @(posedge clock) begin
        s2_opcode <= snoop_issue_opcode;
        s2_tag <= snoop_issue_tag;
        s2_index <= snoop_issue_index;
        s2_window_hit <= snoop_issue_window_hit;
    end

    // The line decode is done here in stage 1, so that stage 2 reads and
    // writes the 256 line states through one-hot selects.
    always_ff @(posedge clock) begin
        for (int line = 0; line < 256; line++) begin
            s2_line_select[line] <= (snoop_issue_index == 8'(line));
        end
    end

    // Stage 2 match and decision
    logic [ENTRIES-1:0] s2_entry_hit;
    logic               s2_any_hit;
    logic [1:0]         s2_table_state;
    logic [1:0]         s2_state;
    logic               s2_grant_bypass;
    logic               s2_applies;
    logic               s2_invalidate;
    logic [1:0]         s2_answer;
    logic [1:0]         s2_new_state;
    logic               s2_mark;
    logic               s2_shared_invalidate;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
        assign s2_entry_hit[entry] = entry_valid[entry] & (entry_index[entry] == s2_index);
    end

    assign s2_any_hit = |s2_entry_hit;

    always_comb begin
        s2_table_state = LINE_I;
        for (int line = 0; line < 256; line++) begin
            s2_table_state = s2_table_state | (line_state[line] & {2{s2_line_select[line]}});
        end
    end

    // A grant captured in the same cycle as this snoop writes its state at
    // this edge, so the snoop takes the grant's state from the bypass.
    assign s2_grant_bypass = apply_valid & (apply_index == s2_index);
    assign s2_state = s2_grant_bypass ? apply_state : s2_table_state;
    assign s2_applies = s2_valid & s2_window_hit;
    assign s2_invalidate = (s2_opcode == OPCODE_SNOOP_INVALIDATE);

    always_comb begin
        if (!s2_window_hit) begin
            s2_answer = OPCODE_RSP_INVALID;
        end else if (s2_state == LINE_M) begin
            s2_answer = OPCODE_RSP_MODIFIED;
        end else if (s2_state == LINE_S) begin
            s2_answer = OPCODE_RSP_SHARED;
        end else begin
            s2_answer = OPCODE_RSP_INVALID;
        end
    end

    always_comb begin
        case (s2_opcode)
            OPCODE_SNOOP_DATA: s2_new_state = (s2_state == LINE_M) ? LINE_S : s2_state;
            OPCODE_SNOOP_INVALIDATE: s2_new_state = LINE_I;
            default: s2_new_state = s2_state;
        endcase
    end

    // An invalidate of a shared response line marks it for read-back. A line
    // is S while its read-back entry waits for the parser, so the mark then
    // waits in the entry until it retires, unless the entry retires in this
    // very cycle. While a read is outstanding the line is I and nothing is
    // marked.
    assign s2_shared_invalidate = s2_applies & s2_invalidate & s2_index[7] & (s2_state == LINE_S);
    assign s2_mark = s2_shared_invalidate & (~s2_any_hit | (|(s2_entry_hit & entry_retire)));

    // Stage 3 registers
    always_ff @(posedge clock) begin
        if (reset) begin
            snoop_answer_valid <= 1'b0;
        end else begin
            snoop_answer_valid <= s2_valid;
        end
    end

    always_ff @(posedge clock) begin
        snoop_answer_opcode <= s2_answer;
        snoop_answer_tag <= s2_tag;
    end

    // Grant lookup
    logic       grant_entry_valid;
    logic       grant_entry_readback;
    logic       grant_entry_startup;
    logic [1:0] grant_entry_phase;
    logic       grant_kind_matches;
    logic [1:0] grant_state;
    logic       grant_retire;

    // Tags are unique, so the entry fields are selected by AND-OR.
    always_comb begin
        grant_entry_valid = 1'b0;
        grant_entry_readback = 1'b0;
        grant_entry_startup = 1'b0;
        grant_entry_phase = PHASE_MERGE;
        grant_index = 8'd0;
        grant_mask = 64'd0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            grant_entry_valid = grant_entry_valid | (entry_valid[entry] & (grant_tag == 6'(entry)));
            grant_entry_readback = grant_entry_readback | (entry_readback[entry] & (grant_tag == 6'(entry)));
            grant_entry_startup = grant_entry_startup | (entry_startup[entry] & (grant_tag == 6'(entry)));
            grant_entry_phase = grant_entry_phase | (entry_phase[entry] & {2{grant_tag == 6'(entry)}});
            grant_index = grant_index | (entry_index[entry] & {8{grant_tag == 6'(entry)}});
            grant_mask = grant_mask | (entry_mask[entry] & {64{grant_tag == 6'(entry)}});
        end
    end

    assign grant_kind_matches = grant_entry_readback ? (grant_opcode == OPCODE_GRANT_S_DATA)
                                                     : ((grant_opcode == OPCODE_GRANT_M) | (grant_opcode == OPCODE_GRANT_M_DATA));
    assign grant_accept = grant_valid & grant_entry_valid & (grant_entry_phase == PHASE_WAIT) & grant_kind_matches;
    assign grant_keep_data = grant_accept & (grant_entry_readback | (grant_opcode == OPCODE_GRANT_M_DATA));
    assign grant_startup = grant_entry_startup;
    assign grant_state = grant_entry_readback ? LINE_S : LINE_M;
    assign grant_retire = grant_accept & ~grant_entry_readback & (grant_opcode == OPCODE_GRANT_M);

    // Grant apply stage
    // The state write of an accepted grant is registered, so the tag lookup
    // does not reach the 256 line states in one cycle.
    always_ff @(posedge clock) begin
        if (reset) begin
            apply_valid <= 1'b0;
        end else begin
            apply_valid <= grant_accept;
        end
    end

    always_ff @(posedge clock) begin
        apply_index <= grant_index;
        apply_state <= grant_state;
    end

    // Line states
    // A stage-2 snoop on the grant's line has already seen the grant through
    // the bypass, so its write comes last.
    for (genvar line = 0; line < 256; line++) begin : g_line
        always_ff @(posedge clock) begin
            if (reset) begin
                line_state[line] <= LINE_I;
            end else if (s2_applies && s2_line_select[line]) begin
                line_state[line] <= s2_new_state;
            end else if (apply_valid && (apply_index == 8'(line))) begin
                line_state[line] <= apply_state;
            end
        end
    end

    // Start-up sweep
    // After start every line is read once with the start-up flag. The data
    // seeds the line records, and each core's first write then reaches us
    // as a snoop.
    logic [7:0] sweep_index;
    logic       sweep_done;
    logic [8:0] startup_seeded;

    // Read-back picker
    // Round robin from the core above the one taken last. The pick is
    // registered, so it can be one cycle old. It is still a candidate,
    // because only its own allocation clears its mark, and a line's transmit
    // mark never rises after its read-back mark. The search from core 0 is
    // used only when no candidate lies at or above the start, so that the
    // start keeps the last pick until the next one.
    logic [127:0] pick_candidates;
    logic [6:0]   pick_start;
    logic         pick_above_found;
    logic [6:0]   pick_above_index;
    logic         pick_wrap_found;
    logic [6:0]   pick_wrap_index;
    logic         pick_found;
    logic [6:0]   pick_index;
    logic         pick_valid;
    logic [6:0]   pick_core;
    logic         pick_taken;

    assign pick_candidates = readback_pending & ~transmit_pending;

    priority_encoder #(
        .WIDTH (128)
    ) u_pick (
        .request (pick_candidates),
        .start   (pick_start),
        .found   (pick_above_found),
        .index   (pick_above_index)
    );

    priority_encoder #(
        .WIDTH (128)
    ) u_pick_wrap (
        .request (pick_candidates),
        .start   (7'd0),
        .found   (pick_wrap_found),
        .index   (pick_wrap_index)
    );

    assign pick_found = pick_above_found | pick_wrap_found;
    assign pick_index = pick_above_found ? pick_above_index : pick_wrap_index;

    // A taken pick is dropped for a cycle, because this cycle's search still
    // sees its mark.
    always_ff @(posedge clock) begin
        if (reset) begin
            pick_start <= 7'd0;
            pick_valid <= 1'b0;
            pick_core <= 7'd0;
        end else if (pick_taken) begin
            pick_start <= pick_core + 7'd1;
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= pick_found;
            pick_core <= pick_index;
        end
    end

    // Allocation
    logic               free_valid;
    logic [5:0]         free_tag;
    logic               request_line_busy;
    logic               request_line_held;
    logic               request_checked;
    logic               request_wants;
    logic               readback_wants;
    logic               allocate_readback;
    logic               allocate_any;
    logic               readback_from_sweep;
    logic [7:0]         readback_index;
    logic               push_sent;
    logic               last_was_request;

    priority_encoder #(
        .WIDTH       (ENTRIES),
        .INDEX_WIDTH (6)
    ) u_free (
        .request (~entry_valid),
        .start   (6'd0),
        .found   (free_valid),
        .index   (free_tag)
    );

    // One entry per line. A cleared pending state can let a core's next
    // request arrive while its previous one still holds the line.
    always_comb begin
        request_line_busy = 1'b0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (entry_valid[entry] && (entry_index[entry] == {1'b0, allocate_request_core})) begin
                request_line_busy = 1'b1;
            end
        end
    end

    // A merged request line pushes its tag into the request queue in the
    // cycle after its write, and a read-back pushes as it is allocated. The
    // queue takes one push a cycle, so the read-back waits.
    assign push_sent = write_done_valid & (write_done_action == WRITE_ACTION_SEND);

    assign readback_from_sweep = running & ~sweep_done;
    assign readback_index = readback_from_sweep ? sweep_index : {1'b1, pick_core};

    // The line check is registered and used one cycle later. Only this
    // request can claim its line meanwhile, and a retire seen late costs one
    // cycle. A request counts as checked once it was waiting in the cycle
    // before, because the merge register never reloads while it waits.
    always_ff @(posedge clock) begin
        if (reset) begin
            request_checked <= 1'b0;
        end else begin
            request_checked <= allocate_request_valid & ~allocate_request_grant;
        end
    end

    always_ff @(posedge clock) begin
        request_line_held <= request_line_busy;
    end

    assign request_wants = allocate_request_valid & request_checked & ~request_line_held;
    assign readback_wants = (readback_from_sweep | pick_valid) & ~push_sent;

    assign allocate_request_grant = free_valid & request_wants & (~readback_wants | ~last_was_request);
    assign allocate_readback = free_valid & readback_wants & (~request_wants | last_was_request);
    assign allocate_any = allocate_request_grant | allocate_readback;
    assign pick_taken = allocate_readback & ~readback_from_sweep;
    assign allocate_tag = free_tag;

    always_ff @(posedge clock) begin
        if (reset) begin
            last_was_request <= 1'b0;
        end else if (allocate_any) begin
            last_was_request <= allocate_request_grant;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            sweep_index <= 8'd0;
            sweep_done <= 1'b0;
        end else if (allocate_readback && readback_from_sweep) begin
            sweep_index <= sweep_index + 8'd1;
            sweep_done <= (sweep_index == 8'd255);
        end
    end

    // Request queue push
    assign request_push_valid = push_sent | allocate_readback;
    assign request_push_read = ~push_sent;
    assign request_push_tag = push_sent ? write_done_tag : free_tag;
    assign request_push_index = push_sent ? write_done_index : readback_index;

    // Read-back completions
    logic readback_done_held_mark;
    logic readback_done_startup;
    logic readback_done_mark;

    always_comb begin
        readback_done_held_mark = 1'b0;
        readback_done_startup = 1'b0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            readback_done_held_mark = readback_done_held_mark | (entry_held_mark[entry] & (readback_done_tag == 6'(entry)));
            readback_done_startup = readback_done_startup | (entry_startup[entry] & (readback_done_tag == 6'(entry)));
        end
    end

    assign readback_done_mark = readback_done_valid & readback_done_held_mark;

    always_ff @(posedge clock) begin
        if (reset) begin
            startup_seeded <= 9'd0;
        end else if (readback_done_valid && readback_done_startup) begin
            startup_seeded <= startup_seeded + 9'd1;
        end
    end

    assign startup_done = startup_seeded[8];

    // Read-back marks
    for (genvar core = 0; core < 128; core++) begin : g_mark
        logic set;
        logic clear;

        assign set = (s2_mark & (s2_index[6:0] == 7'(core)))
                   | (readback_done_mark & (readback_done_core == 7'(core)));
        assign clear = pick_taken & (pick_core == 7'(core));

        always_ff @(posedge clock) begin
            if (reset) begin
                readback_pending[core] <= 1'b0;
            end else begin
                readback_pending[core] <= set | (readback_pending[core] & ~clear);
            end
        end
    end

    // Entries
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        logic allocate;
        logic retire;
        logic entry_clock;

        assign allocate = allocate_any & (free_tag == 6'(entry));
        assign retire = (grant_retire & (grant_tag == 6'(entry)))
                      | (write_done_valid & (write_done_action == WRITE_ACTION_RETIRE) & (write_done_tag == 6'(entry)))
                      | (readback_done_valid & (readback_done_tag == 6'(entry)));
        assign entry_retire[entry] = retire;

        always_ff @(posedge clock) begin
            if (reset) begin
                entry_valid[entry] <= 1'b0;
                entry_phase[entry] <= PHASE_MERGE;
                entry_held_mark[entry] <= 1'b0;
            end else if (allocate) begin
                entry_valid[entry] <= 1'b1;
                entry_phase[entry] <= allocate_readback ? PHASE_SEND : PHASE_MERGE;
                entry_held_mark[entry] <= 1'b0;
            end else begin
                if (retire) begin
                    entry_valid[entry] <= 1'b0;
                end
                if (push_sent && (write_done_tag == 6'(entry))) begin
                    entry_phase[entry] <= PHASE_SEND;
                end else if (request_sent_valid && (request_sent_tag == 6'(entry))) begin
                    entry_phase[entry] <= PHASE_WAIT;
                end else if (grant_accept && (grant_tag == 6'(entry))) begin
                    entry_phase[entry] <= PHASE_GRANTED;
                end
                if (s2_shared_invalidate && s2_entry_hit[entry]) begin
                    entry_held_mark[entry] <= 1'b1;
                end
            end
        end

        // Fields written only at allocation
        logic        readback;
        logic        startup;
        logic [7:0]  index;
        logic [63:0] mask;

        clock_gate u_entry_gate (
            .clock       (clock),
            .enable      (allocate | reset),
            .test_enable (test_enable),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            readback <= allocate_readback;
            startup <= allocate_readback & readback_from_sweep;
            index <= allocate_readback ? readback_index : {1'b0, allocate_request_core};
            mask <= allocate_request_mask;
        end

        assign entry_readback[entry] = readback;
        assign entry_startup[entry] = startup;
        assign entry_index[entry] = index;
        assign entry_mask[entry] = mask;
    end

endmodule
