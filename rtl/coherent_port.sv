// The coherent port adapter registers every north-edge pin, keeps the credit
// counts and feeds the rest of the engine through one snoop issue point, one
// grant apply point, two response data slots and the request address queue.
// Every snoop issues into the pipeline in the cycle after capture and every
// grant is applied then, so both reach the line state in capture order.
// Answers wait for snoop-response credits in a four-entry queue in front of
// the output register, and a snoop credit goes back as its answer leaves.

module coherent_port
  import mailbox_pkg::*;
#(
    parameter int TRACKER_ENTRIES = 36
) (
    input  logic                 clock,
    input  logic                 reset,
    input  logic                 test_enable,

    output logic                 coh_req_valid,
    output logic [1:0]           coh_req_opcode,
    output logic [5:0]           coh_req_tag,
    output logic [45:6]          coh_req_addr,
    input  logic                 coh_req_credit,
    input  logic                 coh_snp_valid,
    input  logic [1:0]           coh_snp_opcode,
    input  logic [7:0]           coh_snp_tag,
    input  logic [45:6]          coh_snp_addr,
    output logic                 coh_snp_credit,
    input  logic                 coh_rsp_valid,
    input  logic [1:0]           coh_rsp_opcode,
    input  logic [5:0]           coh_rsp_tag,
    input  logic [511:0]         coh_rsp_data,
    output logic                 coh_rsp_credit,
    output logic                 coh_snprsp_valid,
    output logic [1:0]           coh_snprsp_opcode,
    output logic [7:0]           coh_snprsp_tag,
    output logic [511:0]         coh_snprsp_data,
    input  logic                 coh_snprsp_credit,
    output logic                 coh_link_ready,
    input  logic                 coh_agent_ready,

    input  logic                 running,
    input  logic [31:0]          running_window_base,
    output logic                 link_up,

    output logic                 snoop_issue_valid,
    output logic [1:0]           snoop_issue_opcode,
    output logic [7:0]           snoop_issue_tag,
    output logic [7:0]           snoop_issue_index,
    output logic                 snoop_issue_window_hit,

    input  logic                 snoop_answer_valid,
    input  logic [1:0]           snoop_answer_opcode,
    input  logic [7:0]           snoop_answer_tag,
    input  logic [511:0]         snoop_answer_data,

    output logic                 grant_valid,
    output logic [1:0]           grant_opcode,
    output logic [5:0]           grant_tag,
    input  logic                 grant_accept,
    input  logic                 grant_keep_data,
    input  logic                 grant_startup,
    input  logic [7:0]           grant_index,
    input  logic [63:0]          grant_mask,

    output logic [1:0]           slot_valid,
    output logic [1:0]           slot_load,
    output logic                 slot_load_readback,
    output logic [1:0]           slot_readback,
    output logic [1:0]           slot_startup,
    output logic [1:0][7:0]      slot_index,
    output logic [1:0][5:0]      slot_tag,
    output logic [1:0][63:0]     slot_mask,
    output logic [1:0][511:0]    slot_data,
    input  logic [1:0]           slot_release,

    input  logic                 request_push_valid,
    input  logic                 request_push_read,
    input  logic [5:0]           request_push_tag,
    input  logic [7:0]           request_push_index,
    output logic                 request_sent_valid,
    output logic [5:0]           request_sent_tag,

    output logic [31:0]          count_snoops,
    output logic [31:0]          count_stray_grants
);

    // Input port registers
    logic         snoop_port_valid;
    logic [1:0]   snoop_port_opcode;
    logic [7:0]   snoop_port_tag;
    logic [45:6]  snoop_port_address;
    logic         response_port_valid;
    logic [1:0]   response_port_opcode;
    logic [5:0]   response_port_tag;
    logic [511:0] response_port_data;
    logic         request_credit_port;
    logic         snoop_response_credit_port;
    logic         agent_ready_port;

    always_ff @(posedge clock) begin
        if (reset) begin
            snoop_port_valid <= 1'b0;
            response_port_valid <= 1'b0;
            request_credit_port <= 1'b0;
            snoop_response_credit_port <= 1'b0;
            agent_ready_port <= 1'b0;
        end else begin
            snoop_port_valid <= coh_snp_valid;
            response_port_valid <= coh_rsp_valid;
            request_credit_port <= coh_req_credit;
            snoop_response_credit_port <= coh_snprsp_credit;
            agent_ready_port <= coh_agent_ready;
        end
    end

    always_ff @(posedge clock) begin
        snoop_port_opcode <= coh_snp_opcode;
        snoop_port_tag <= coh_snp_tag;
        snoop_port_address <= coh_snp_addr;
        response_port_opcode <= coh_rsp_opcode;
        response_port_tag <= coh_rsp_tag;
        response_port_data <= coh_rsp_data;
    end

    // Link start
    always_ff @(posedge clock) begin
        if (reset) begin
            coh_link_ready <= 1'b0;
            link_up <= 1'b0;
        end else begin
            coh_link_ready <= 1'b1;
            link_up <= link_up | agent_ready_port;
        end
    end

    // Snoop issue
    assign snoop_issue_valid = snoop_port_valid;
    assign snoop_issue_opcode = snoop_port_opcode;
    assign snoop_issue_tag = snoop_port_tag;
    assign snoop_issue_index = snoop_port_address[13:6];
    assign snoop_issue_window_hit = running & (snoop_port_address[45:14] == running_window_base);

    // Grant apply
    logic port_has_data;
    logic load_slot0;
    logic load_slot1;

    assign grant_valid = response_port_valid;
    assign grant_opcode = response_port_opcode;
    assign grant_tag = response_port_tag;

    // The credit count keeps at most two responses inside, so a slot is
    // always free for a grant with data.
    assign port_has_data = (response_port_opcode == OPCODE_GRANT_M_DATA) | (response_port_opcode == OPCODE_GRANT_S_DATA);
    assign load_slot0 = response_port_valid & port_has_data & ~slot_valid[0];
    assign load_slot1 = response_port_valid & port_has_data & slot_valid[0] & ~slot_valid[1];

    // Slots that take a line at this edge, for the line buffer's drain order
    assign slot_load[0] = load_slot0 & grant_keep_data;
    assign slot_load[1] = load_slot1 & grant_keep_data;
    assign slot_load_readback = (response_port_opcode == OPCODE_GRANT_S_DATA);

    // Response slots
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        logic         load;
        logic         slot_clock;
        logic [511:0] data;
        logic [63:0]  mask;
        logic [7:0]   index;
        logic [5:0]   tag;
        logic         readback;
        logic         startup;

        assign load = (slot == 0) ? load_slot0 : load_slot1;

        always_ff @(posedge clock) begin
            if (reset) begin
                slot_valid[slot] <= 1'b0;
            end else if (load) begin
                slot_valid[slot] <= grant_keep_data;
            end else if (slot_release[slot]) begin
                slot_valid[slot] <= 1'b0;
            end
        end

        clock_gate u_slot_gate (
            .clock       (clock),
            .enable      (load | reset),
            .test_enable (test_enable),
            .gated_clock (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            data <= response_port_data;
            tag <= response_port_tag;
            readback <= slot_load_readback;
            startup <= grant_startup;
            index <= grant_index;
            mask <= grant_mask;
        end

        assign slot_data[slot] = data;
        assign slot_mask[slot] = mask;
        assign slot_index[slot] = index;
        assign slot_tag[slot] = tag;
        assign slot_readback[slot] = readback;
        assign slot_startup[slot] = startup;
    end

    // Credits held from the agent
    logic [5:0] request_credits;
    logic [5:0] snoop_response_credits;
    logic       request_pop;
    logic       answer_send;

    always_ff @(posedge clock) begin
        if (reset) begin
            request_credits <= 6'd0;
            snoop_response_credits <= 6'd0;
        end else begin
            request_credits <= request_credits + 6'(request_credit_port) - 6'(request_pop);
            snoop_response_credits <= snoop_response_credits + 6'(snoop_response_credit_port) - 6'(answer_send);
        end
    end

    // Snoop response queue
    // At most four snoops are inside at once, one per snoop credit, so four
    // slots hold every answer that waits for a snoop-response credit. An
    // answer goes straight to the output register when none waits.
    localparam int ANSWER_SLOTS = 4;

    logic [2:0]                    answer_count;
    logic [1:0]                    answer_read_pointer;
    logic [1:0]                    answer_write_pointer;
    logic [ANSWER_SLOTS-1:0][1:0]  answer_slot_opcode;
    logic [ANSWER_SLOTS-1:0][7:0]  answer_slot_tag;
    logic [ANSWER_SLOTS-1:0][511:0] answer_slot_data;
    logic                          answer_queue_empty;
    logic                          answer_push;
    logic                          answer_pop;
    logic [511:0]                  answer_data;

    assign answer_queue_empty = (answer_count == 3'd0);
    assign answer_data = (snoop_answer_opcode == OPCODE_RSP_MODIFIED) ? snoop_answer_data : 512'd0;
    assign answer_send = (~answer_queue_empty | snoop_answer_valid) & (snoop_response_credits != 6'd0);
    assign answer_pop = answer_send & ~answer_queue_empty;
    assign answer_push = snoop_answer_valid & ~(answer_send & answer_queue_empty);

    always_ff @(posedge clock) begin
        if (reset) begin
            answer_count <= 3'd0;
            answer_read_pointer <= 2'd0;
            answer_write_pointer <= 2'd0;
        end else begin
            answer_count <= answer_count + 3'(answer_push) - 3'(answer_pop);
            answer_read_pointer <= answer_read_pointer + 2'(answer_pop);
            answer_write_pointer <= answer_write_pointer + 2'(answer_push);
        end
    end

    for (genvar slot = 0; slot < ANSWER_SLOTS; slot++) begin : g_answer_slot
        logic         slot_clock;
        logic [1:0]   opcode;
        logic [7:0]   tag;
        logic [511:0] data;

        clock_gate u_slot_gate (
            .clock       (clock),
            .enable      ((answer_push & (answer_write_pointer == 2'(slot))) | reset),
            .test_enable (test_enable),
            .gated_clock (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            opcode <= snoop_answer_opcode;
            tag <= snoop_answer_tag;
            data <= answer_data;
        end

        assign answer_slot_opcode[slot] = opcode;
        assign answer_slot_tag[slot] = tag;
        assign answer_slot_data[slot] = data;
    end

    // Snoop response output registers
    // All three are zero outside the cycle of an answer. The data register
    // is loaded only around an answer.
    logic [1:0]   send_opcode;
    logic [7:0]   send_tag;
    logic [511:0] send_data;
    logic         snoop_data_clock;

    assign send_opcode = answer_queue_empty ? snoop_answer_opcode : answer_slot_opcode[answer_read_pointer];
    assign send_tag = answer_queue_empty ? snoop_answer_tag : answer_slot_tag[answer_read_pointer];
    assign send_data = answer_queue_empty ? answer_data : answer_slot_data[answer_read_pointer];

    always_ff @(posedge clock) begin
        if (reset || !answer_send) begin
            coh_snprsp_valid <= 1'b0;
            coh_snprsp_opcode <= 2'd0;
            coh_snprsp_tag <= 8'd0;
        end else begin
            coh_snprsp_valid <= 1'b1;
            coh_snprsp_opcode <= send_opcode;
            coh_snprsp_tag <= send_tag;
        end
    end

    clock_gate u_snoop_data_gate (
        .clock       (clock),
        .enable      (answer_send | coh_snprsp_valid | reset),
        .test_enable (test_enable),
        .gated_clock (snoop_data_clock)
    );

    always_ff @(posedge snoop_data_clock) begin
        coh_snprsp_data <= (answer_send & ~reset) ? send_data : 512'd0;
    end

    // Credits returned to the agent
    // Each count starts with the initial credits. A snoop credit comes back
    // as the snoop's answer leaves, a response credit as the response leaves
    // its slot, or at once for a response without kept data. One pulse a
    // cycle goes out once the agent is seen ready.
    logic [2:0] snoop_credits_owed;
    logic [2:0] response_credits_owed;
    logic [1:0] response_credits_freed;
    logic       response_dropped;
    logic       send_snoop_credit;
    logic       send_response_credit;

    assign response_dropped = response_port_valid & ~grant_keep_data;
    assign response_credits_freed = 2'(response_dropped) + 2'(slot_release[0]) + 2'(slot_release[1]);
    assign send_snoop_credit = link_up & (snoop_credits_owed != 3'd0);
    assign send_response_credit = link_up & (response_credits_owed != 3'd0);

    always_ff @(posedge clock) begin
        if (reset) begin
            snoop_credits_owed <= 3'd4;
            response_credits_owed <= 3'd2;
            coh_snp_credit <= 1'b0;
            coh_rsp_credit <= 1'b0;
        end else begin
            snoop_credits_owed <= snoop_credits_owed + 3'(answer_send) - 3'(send_snoop_credit);
            response_credits_owed <= response_credits_owed + 3'(response_credits_freed) - 3'(send_response_credit);
            coh_snp_credit <= send_snoop_credit;
            coh_rsp_credit <= send_response_credit;
        end
    end

    // Request address queue
    // Every tracker entry is queued at most once, so one slot per entry is
    // enough and the queue never refuses a push.
    localparam int QUEUE_SLOTS = TRACKER_ENTRIES;

    logic [5:0]                   queue_count;
    logic [5:0]                   queue_read_pointer;
    logic [5:0]                   queue_write_pointer;
    logic [QUEUE_SLOTS-1:0]       queue_read;
    logic [QUEUE_SLOTS-1:0][5:0]  queue_tag;
    logic [QUEUE_SLOTS-1:0][7:0]  queue_index;
    logic                         head_read;
    logic [5:0]                   head_tag;
    logic [7:0]                   head_index;

    assign request_pop = (queue_count != 6'd0) & (request_credits != 6'd0);

    always_ff @(posedge clock) begin
        if (reset) begin
            queue_count <= 6'd0;
            queue_read_pointer <= 6'd0;
            queue_write_pointer <= 6'd0;
        end else begin
            queue_count <= queue_count + 6'(request_push_valid) - 6'(request_pop);
            if (request_pop) begin
                queue_read_pointer <= (queue_read_pointer == 6'(QUEUE_SLOTS - 1)) ? 6'd0 : queue_read_pointer + 6'd1;
            end
            if (request_push_valid) begin
                queue_write_pointer <= (queue_write_pointer == 6'(QUEUE_SLOTS - 1)) ? 6'd0 : queue_write_pointer + 6'd1;
            end
        end
    end

    for (genvar slot = 0; slot < QUEUE_SLOTS; slot++) begin : g_queue_slot
        logic       slot_clock;
        logic       read;
        logic [5:0] tag;
        logic [7:0] index;

        clock_gate u_slot_gate (
            .clock       (clock),
            .enable      ((request_push_valid & (queue_write_pointer == 6'(slot))) | reset),
            .test_enable (test_enable),
            .gated_clock (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            read <= request_push_read;
            tag <= request_push_tag;
            index <= request_push_index;
        end

        assign queue_read[slot] = read;
        assign queue_tag[slot] = tag;
        assign queue_index[slot] = index;
    end

    always_comb begin
        head_read = 1'b0;
        head_tag = 6'd0;
        head_index = 8'd0;
        for (int slot = 0; slot < QUEUE_SLOTS; slot++) begin
            head_read = head_read | (queue_read[slot] & (queue_read_pointer == 6'(slot)));
            head_tag = head_tag | (queue_tag[slot] & {6{queue_read_pointer == 6'(slot)}});
            head_index = head_index | (queue_index[slot] & {8{queue_read_pointer == 6'(slot)}});
        end
    end

    assign request_sent_valid = request_pop;
    assign request_sent_tag = head_tag;

    // Request output registers
    always_ff @(posedge clock) begin
        if (reset || !request_pop) begin
            coh_req_valid <= 1'b0;
            coh_req_opcode <= 2'd0;
            coh_req_tag <= 6'd0;
            coh_req_addr <= '0;
        end else begin
            coh_req_valid <= 1'b1;
            coh_req_opcode <= head_read ? OPCODE_READ_SHARED : OPCODE_OWN;
            coh_req_tag <= head_tag;
            coh_req_addr <= {running_window_base, head_index};
        end
    end

    // Counters
    // Events are registered first, so the carry chains start at flops and
    // not behind the grant lookup.
    logic event_snoop;
    logic event_stray_grant;

    always_ff @(posedge clock) begin
        if (reset) begin
            event_snoop <= 1'b0;
            event_stray_grant <= 1'b0;
            count_snoops <= 32'd0;
            count_stray_grants <= 32'd0;
        end else begin
            event_snoop <= snoop_answer_valid;
            event_stray_grant <= response_port_valid & ~grant_accept;
            count_snoops <= count_snoops + 32'(event_snoop);
            count_stray_grants <= count_stray_grants + 32'(event_stray_grant);
        end
    end

endmodule
