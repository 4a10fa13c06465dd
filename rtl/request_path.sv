// The request path takes one beat at a time from the receive stream, looks
// up its connection, checks that the bound core has no request pending and
// stamps the core's next sequence number into the line header. The finished
// line then waits in the merge register, which asks the tracker for an entry
// and the line buffer for the merge, while the next beat is looked up. A beat
// for a pending core is held, and dropped once it has waited HOLD_LIMIT cycles.

module request_path (
    input  logic           clock,
    input  logic           reset,
    input  logic           test_enable,

    input  logic           beat_valid,
    output logic           beat_ready,
    // Bytes 0 to 15 of the beat are replaced by the header.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [511:0]   beat_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [63:0]    beat_keep,
    input  logic [7:0]     beat_destination,

    output logic           lookup_request,
    output logic [7:0]     lookup_index,
    input  logic           lookup_grant,
    input  logic           lookup_data_valid,
    // Entry bits 31:7 are only stored for software.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0]   connection_read_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic           stamp_request,
    output logic           stamp_write,
    output logic [7:0]     stamp_index,
    output logic [31:0]    stamp_write_data,
    input  logic           stamp_grant,
    input  logic           stamp_data_valid,
    // The request path takes only the sequence number from the record.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]    record_read_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic [127:0]   pending,
    output logic           request_active,
    output logic [255:0]   connection_valid,
    input  logic           response_clear_valid,
    input  logic [6:0]     response_clear_core,
    input  logic           command_clear_valid,
    input  logic [6:0]     command_clear_core,
    input  logic           connection_set_valid,
    input  logic           connection_clear_valid,
    input  logic [7:0]     connection_command_index,

    input  logic [15:0]    hold_limit,
    output logic           hold_flag_valid,
    output logic [7:0]     hold_flag_connection,
    input  logic           hold_flag_clear,

    output logic           allocate_request_valid,
    output logic [6:0]     allocate_request_core,
    output logic [63:0]    allocate_request_mask,
    input  logic           allocate_request_grant,
    input  logic [5:0]     allocate_tag,

    output logic           request_merge_valid,
    output logic           request_merge_full,
    output logic [6:0]     request_merge_core,
    output logic [5:0]     request_merge_tag,
    output logic [63:0]    request_merge_mask,
    output logic [511:0]   request_merge_data,
    input  logic           request_merge_taken,

    output logic [31:0]    count_requests,
    output logic [31:0]    count_hold_cycles,
    output logic [31:0]    count_hold_drops,
    output logic [31:0]    count_unprogrammed_drops
);

    localparam logic [2:0] STEP_IDLE = 3'd0;
    localparam logic [2:0] STEP_LOOKUP = 3'd1;
    localparam logic [2:0] STEP_CHECK = 3'd2;
    localparam logic [2:0] STEP_RECORD = 3'd3;
    localparam logic [2:0] STEP_STAMP = 3'd4;

    logic [2:0]  step;
    logic [15:0] held_cycles;
    logic [6:0]  core;
    logic [95:0] client_word;
    logic [15:0] sequence_number;
    logic        merge_valid;
    logic        merge_tagged;

    // Step decisions
    // Every beat reads its connection entry, and a beat for an unprogrammed
    // connection is dropped when the entry returns, so that beat_ready never
    // waits on the 256-way lookup. The pending check runs in the cycle the
    // entry returns, and the stamp in the cycle the record returns, when
    // nothing holds them.
    logic        destination_valid;
    logic        entry_returns;
    logic        entry_arrives;
    logic        record_arrives;
    logic [6:0]  check_core;
    logic        core_pending;
    logic        checking;
    logic        record_read;
    logic        stamping;
    logic        drop_unprogrammed;
    logic        hold_cycle;
    logic        drop_held;
    logic        merge_free;
    logic        stamp_done;
    logic [15:0] sequence_next;

    assign entry_returns = (step == STEP_LOOKUP) & lookup_data_valid;
    assign entry_arrives = entry_returns & destination_valid;
    assign record_arrives = (step == STEP_RECORD) & stamp_data_valid;
    assign check_core = entry_arrives ? connection_read_data[6:0] : core;
    assign core_pending = pending[check_core];
    assign checking = entry_arrives | (step == STEP_CHECK);
    assign merge_free = ~merge_valid | request_merge_taken;

    assign drop_unprogrammed = entry_returns & ~destination_valid;
    assign lookup_request = (step == STEP_IDLE) & beat_valid;
    assign lookup_index = beat_destination;
    // The limit can be lowered below the cycles already held.
    assign hold_cycle = (step == STEP_CHECK) & core_pending & (held_cycles < hold_limit);
    assign drop_held = (step == STEP_CHECK) & core_pending & (held_cycles >= hold_limit);

    assign record_read = checking & ~core_pending;
    assign stamping = (record_arrives | (step == STEP_STAMP)) & merge_free;
    assign sequence_next = record_arrives ? record_read_data[15:0] + 16'd1 : sequence_number;

    assign stamp_request = record_read | stamping;
    assign stamp_write = stamping;
    assign stamp_index = {1'b0, check_core};
    assign stamp_write_data = {8'd0, beat_destination, sequence_next};
    assign stamp_done = stamping & stamp_grant;

    assign beat_ready = drop_unprogrammed | drop_held | stamp_done;
    assign request_active = (step != STEP_IDLE);

    always_ff @(posedge clock) begin
        if (reset) begin
            step <= STEP_IDLE;
            held_cycles <= 16'd0;
        end else begin
            case (step)
                STEP_IDLE: begin
                    if (lookup_request && lookup_grant) begin
                        step <= STEP_LOOKUP;
                    end
                end
                STEP_LOOKUP: begin
                    if (drop_unprogrammed) begin
                        step <= STEP_IDLE;
                    end else if (record_read && stamp_grant) begin
                        step <= STEP_RECORD;
                    end else if (entry_arrives) begin
                        step <= STEP_CHECK;
                    end
                end
                STEP_CHECK: begin
                    if (drop_held) begin
                        step <= STEP_IDLE;
                        held_cycles <= 16'd0;
                    end else if (hold_cycle) begin
                        held_cycles <= held_cycles + 16'd1;
                    end else if (stamp_grant) begin
                        step <= STEP_RECORD;
                        held_cycles <= 16'd0;
                    end
                end
                STEP_RECORD: begin
                    if (stamp_done) begin
                        step <= STEP_IDLE;
                    end else if (record_arrives) begin
                        step <= STEP_STAMP;
                    end
                end
                default: begin
                    if (stamp_done) begin
                        step <= STEP_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            destination_valid <= 1'b0;
        end else if (step == STEP_IDLE) begin
            destination_valid <= connection_valid[beat_destination];
        end
    end

    // Connection entry
    logic entry_clock;

    clock_gate u_entry_gate (
        .clock       (clock),
        .enable      (entry_arrives | reset),
        .test_enable (test_enable),
        .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
        core <= connection_read_data[6:0];
        client_word <= connection_read_data[127:32];
    end

    // Sequence number
    logic sequence_clock;

    clock_gate u_sequence_gate (
        .clock       (clock),
        .enable      (record_arrives | reset),
        .test_enable (test_enable),
        .gated_clock (sequence_clock)
    );

    always_ff @(posedge sequence_clock) begin
        sequence_number <= sequence_next;
    end

    // Merge register
    logic         merge_clock;
    logic [63:0]  merged_mask;
    logic [31:0]  sequence_word;

    assign merged_mask = beat_keep | 64'hFFFF;
    assign sequence_word = {1'b0, core, beat_destination, sequence_next};

    always_ff @(posedge clock) begin
        if (reset) begin
            merge_valid <= 1'b0;
            merge_tagged <= 1'b0;
        end else if (stamp_done) begin
            merge_valid <= 1'b1;
            merge_tagged <= 1'b0;
        end else if (request_merge_taken) begin
            merge_valid <= 1'b0;
            merge_tagged <= 1'b0;
        end else if (allocate_request_grant) begin
            merge_tagged <= 1'b1;
        end
    end

    clock_gate u_merge_gate (
        .clock       (clock),
        .enable      (stamp_done | reset),
        .test_enable (test_enable),
        .gated_clock (merge_clock)
    );

    always_ff @(posedge merge_clock) begin
        request_merge_core <= core;
        request_merge_full <= &merged_mask;
        request_merge_mask <= merged_mask;
        request_merge_data <= {beat_data[511:128], client_word, sequence_word};
    end

    always_ff @(posedge clock) begin
        if (allocate_request_grant) begin
            request_merge_tag <= allocate_tag;
        end
    end

    assign allocate_request_valid = merge_valid & ~merge_tagged;
    assign allocate_request_core = request_merge_core;
    assign allocate_request_mask = request_merge_mask;
    assign request_merge_valid = merge_valid & merge_tagged;

    // Pending cores
    for (genvar index = 0; index < 128; index++) begin : g_pending
        always_ff @(posedge clock) begin
            if (reset) begin
                pending[index] <= 1'b0;
            end else if (stamp_done && (core == 7'(index))) begin
                pending[index] <= 1'b1;
            end else if ((response_clear_valid && (response_clear_core == 7'(index)))
                         || (command_clear_valid && (command_clear_core == 7'(index)))) begin
                pending[index] <= 1'b0;
            end
        end
    end

    // Programmed connections
    for (genvar index = 0; index < 256; index++) begin : g_connection
        always_ff @(posedge clock) begin
            if (reset) begin
                connection_valid[index] <= 1'b0;
            end else if (connection_set_valid && (connection_command_index == 8'(index))) begin
                connection_valid[index] <= 1'b1;
            end else if (connection_clear_valid && (connection_command_index == 8'(index))) begin
                connection_valid[index] <= 1'b0;
            end
        end
    end

    // Hold flag
    always_ff @(posedge clock) begin
        if (reset) begin
            hold_flag_valid <= 1'b0;
            hold_flag_connection <= 8'd0;
        end else if (drop_held) begin
            hold_flag_valid <= 1'b1;
            hold_flag_connection <= beat_destination;
        end else if (hold_flag_clear) begin
            hold_flag_valid <= 1'b0;
            hold_flag_connection <= 8'd0;
        end
    end

    // Counters
    // Events are registered first and counted a cycle later, so the carry
    // chains start at flops and not behind the step decisions.
    logic event_request;
    logic event_hold_cycle;
    logic event_hold_drop;
    logic event_unprogrammed_drop;

    always_ff @(posedge clock) begin
        if (reset) begin
            event_request <= 1'b0;
            event_hold_cycle <= 1'b0;
            event_hold_drop <= 1'b0;
            event_unprogrammed_drop <= 1'b0;
        end else begin
            event_request <= stamp_done;
            event_hold_cycle <= hold_cycle;
            event_hold_drop <= drop_held;
            event_unprogrammed_drop <= drop_unprogrammed;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            count_requests <= 32'd0;
            count_hold_cycles <= 32'd0;
            count_hold_drops <= 32'd0;
            count_unprogrammed_drops <= 32'd0;
        end else begin
            count_requests <= count_requests + 32'(event_request);
            count_hold_cycles <= count_hold_cycles + 32'(event_hold_cycle);
            count_hold_drops <= count_hold_drops + 32'(event_hold_drop);
            count_unprogrammed_drops <= count_unprogrammed_drops + 32'(event_unprogrammed_drop);
        end
    end

endmodule
