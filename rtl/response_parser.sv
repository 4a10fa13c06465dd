// The response parser checks the header of each read-back response line
// against the line records of its core and marks a matching line for
// transmit. It reads the core's request-line record and response-line
// record, decides, and on a match records the sequence number as forwarded
// and frees the core. A start-up read only seeds its line's record from the
// header. The transmit side reads marked lines from the line buffer in
// round-robin order of core and hands them to the transmit stream.

module response_parser (
    input  logic         clock,
    input  logic         reset,
    input  logic         test_enable,

    input  logic         readback_valid,
    input  logic         readback_startup,
    input  logic [7:0]   readback_index,
    input  logic [30:0]  readback_sequence_word,
    input  logic [5:0]   readback_tag,
    output logic         parser_ready,

    output logic         parser_request,
    output logic         parser_write,
    output logic [7:0]   parser_index,
    output logic [31:0]  parser_write_data,
    input  logic         parser_grant,
    input  logic         parser_data_valid,
    // Records keep software's upper bits, which the checks ignore.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  record_read_data,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic [255:0] connection_valid,
    input  logic [127:0] pending,
    output logic         response_clear_valid,
    output logic [6:0]   response_clear_core,

    output logic         readback_done_valid,
    output logic [5:0]   readback_done_tag,
    output logic [6:0]   readback_done_core,
    output logic [127:0] transmit_pending,

    output logic         transmit_request,
    output logic [6:0]   transmit_core,
    input  logic         transmit_grant,
    input  logic         transmit_data_valid,
    input  logic [511:0] transmit_data,

    output logic         line_valid,
    input  logic         line_ready,
    output logic [511:0] line_data,
    output logic [7:0]   line_destination,

    output logic [31:0]  count_responses,
    output logic [31:0]  count_mismatch_drops
);

    localparam logic [1:0] PARSE_READ_REQUEST = 2'd0;
    localparam logic [1:0] PARSE_READ_RESPONSE = 2'd1;
    localparam logic [1:0] PARSE_WAIT = 2'd2;
    localparam logic [1:0] PARSE_WRITE = 2'd3;

    // Input queue
    // Read-back lines wait here, so that their response slots are freed as
    // soon as the write stage takes the data.
    logic [1:0]       queue_count;
    logic             queue_read_pointer;
    logic             queue_write_pointer;
    logic [1:0]       queue_startup;
    logic [1:0][7:0]  queue_index;
    logic [1:0][30:0] queue_sequence_word;
    logic [1:0][5:0]  queue_tag;
    logic             head_valid;
    logic             pop;

    assign parser_ready = (queue_count != 2'd2);
    assign head_valid = (queue_count != 2'd0);

    always_ff @(posedge clock) begin
        if (reset) begin
            queue_count <= 2'd0;
            queue_read_pointer <= 1'b0;
            queue_write_pointer <= 1'b0;
        end else begin
            queue_count <= queue_count + 2'(readback_valid) - 2'(pop);
            queue_read_pointer <= queue_read_pointer ^ pop;
            queue_write_pointer <= queue_write_pointer ^ readback_valid;
        end
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_queue_slot
        logic        slot_clock;
        logic        startup;
        logic [7:0]  index;
        logic [30:0] sequence_word;
        logic [5:0]  tag;

        clock_gate u_slot_gate (
            .clock       (clock),
            .enable      ((readback_valid & (queue_write_pointer == 1'(slot))) | reset),
            .test_enable (test_enable),
            .gated_clock (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            startup <= readback_startup;
            index <= readback_index;
            sequence_word <= readback_sequence_word;
            tag <= readback_tag;
        end

        assign queue_startup[slot] = startup;
        assign queue_index[slot] = index;
        assign queue_sequence_word[slot] = sequence_word;
        assign queue_tag[slot] = tag;
    end

    // Header fields of the head line
    logic        startup;
    logic [7:0]  line_index;
    logic [6:0]  core;
    logic [15:0] sequence_number;
    logic [7:0]  connection;
    logic [6:0]  header_core;
    logic [5:0]  tag;
    logic [30:0] sequence_word;

    assign startup = queue_read_pointer ? queue_startup[1] : queue_startup[0];
    assign line_index = queue_read_pointer ? queue_index[1] : queue_index[0];
    assign core = line_index[6:0];
    assign sequence_word = queue_read_pointer ? queue_sequence_word[1] : queue_sequence_word[0];
    assign tag = queue_read_pointer ? queue_tag[1] : queue_tag[0];
    assign sequence_number = sequence_word[15:0];
    assign connection = sequence_word[23:16];
    assign header_core = sequence_word[30:24];

    // Records
    // Both records are read back to back. The request-line record is kept,
    // and the check ends in the cycle the response-line record returns.
    logic [1:0]  step;
    logic        returns;
    logic [23:0] request_record;
    logic        request_record_clock;
    logic        forwarded_returns;
    logic        line_matches;
    logic        line_matched;
    logic        match_write;
    logic        match_done;
    logic        mismatch_done;
    logic        seed_write;
    logic        seed_done;
    logic [31:0] seed;

    assign forwarded_returns = (step == PARSE_WAIT) & parser_data_valid & returns;

    assign line_matches = connection_valid[connection]
                        & (header_core == core)
                        & (request_record[15:0] == sequence_number)
                        & (request_record[23:16] == connection)
                        & pending[core]
                        & (record_read_data[15:0] != sequence_number);

    // The checks are registered and acted on in PARSE_WRITE, so the
    // record write and the pop never wait on the wide lookups.
    assign match_write = (step == PARSE_WRITE) & line_matched;
    assign match_done = match_write & parser_grant;
    assign mismatch_done = (step == PARSE_WRITE) & ~line_matched;

    // A request line's header gives the last stamped number and its
    // connection, a response line's the last forwarded number.
    assign seed_write = head_valid & startup & (step == PARSE_READ_REQUEST);
    assign seed_done = seed_write & parser_grant;
    assign seed = line_index[7] ? {16'd0, sequence_number} : {8'd0, connection, sequence_number};
    assign pop = match_done | mismatch_done | seed_done;

    assign parser_request = (head_valid & (step == PARSE_READ_REQUEST)) | (step == PARSE_READ_RESPONSE) | match_write;
    assign parser_write = match_write | seed_write;
    assign parser_index = seed_write ? line_index : {(step != PARSE_READ_REQUEST), core};
    assign parser_write_data = seed_write ? seed : {16'd0, sequence_number};

    always_ff @(posedge clock) begin
        if (reset) begin
            step <= PARSE_READ_REQUEST;
            returns <= 1'b0;
        end else begin
            case (step)
                PARSE_READ_REQUEST: begin
                    returns <= 1'b0;
                    if (parser_request && parser_grant && !startup) begin
                        step <= PARSE_READ_RESPONSE;
                    end
                end
                PARSE_READ_RESPONSE: begin
                    if (parser_grant) begin
                        step <= PARSE_WAIT;
                    end
                end
                PARSE_WAIT: begin
                    if (forwarded_returns) begin
                        step <= PARSE_WRITE;
                    end
                end
                default: begin
                    if (pop) begin
                        step <= PARSE_READ_REQUEST;
                    end
                end
            endcase
            if (parser_data_valid) begin
                returns <= 1'b1;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (forwarded_returns) begin
            line_matched <= line_matches;
        end
    end

    clock_gate u_request_record_gate (
        .clock       (clock),
        .enable      ((parser_data_valid & ~returns) | reset),
        .test_enable (test_enable),
        .gated_clock (request_record_clock)
    );

    always_ff @(posedge request_record_clock) begin
        request_record <= record_read_data[23:0];
    end

    assign response_clear_valid = match_done;
    assign response_clear_core = core;
    assign readback_done_valid = pop;
    assign readback_done_tag = tag;
    assign readback_done_core = core;

    // Transmit scheduling
    // A pending core is picked into a register one cycle before its read is
    // requested, round robin from the core above the one sent last. Its
    // number is held until the read returns, since the returning line clears
    // its transmit mark. The search from core 0 is used only when no
    // candidate lies at or above the start.
    logic       transmit_in_flight;
    logic [6:0] pick_start;
    logic       pick_above_found;
    logic [6:0] pick_above_core;
    logic       pick_wrap_found;
    logic [6:0] pick_wrap_core;
    logic       pick_found;
    logic [6:0] pick_core;
    logic       candidate_valid;
    logic [6:0] candidate_core;
    logic       picking;
    logic       line_clock;
    logic       line_load;

    priority_encoder #(
        .WIDTH (128)
    ) u_pick (
        .request (transmit_pending),
        .start   (pick_start),
        .found   (pick_above_found),
        .index   (pick_above_core)
    );

    priority_encoder #(
        .WIDTH (128)
    ) u_pick_wrap (
        .request (transmit_pending),
        .start   (7'd0),
        .found   (pick_wrap_found),
        .index   (pick_wrap_core)
    );

    assign pick_found = pick_above_found | pick_wrap_found;
    assign pick_core = pick_above_found ? pick_above_core : pick_wrap_core;

    assign picking = ~transmit_in_flight & ~transmit_grant;

    always_ff @(posedge clock) begin
        if (reset) begin
            pick_start <= 7'd0;
            candidate_valid <= 1'b0;
            candidate_core <= 7'd0;
        end else if (transmit_grant) begin
            pick_start <= candidate_core + 7'd1;
            candidate_valid <= 1'b0;
        end else if (picking) begin
            candidate_valid <= pick_found;
            candidate_core <= pick_core;
        end
    end

    // The line register is free when the read's data arrives two cycles
    // after the grant, because it is either empty now or handed over now.
    assign transmit_request = candidate_valid & ~transmit_in_flight & (~line_valid | line_ready);
    assign transmit_core = candidate_core;
    assign line_load = transmit_data_valid;

    always_ff @(posedge clock) begin
        if (reset) begin
            transmit_in_flight <= 1'b0;
        end else if (transmit_grant) begin
            transmit_in_flight <= 1'b1;
        end else if (transmit_data_valid) begin
            transmit_in_flight <= 1'b0;
        end
    end

    for (genvar index = 0; index < 128; index++) begin : g_transmit_pending
        always_ff @(posedge clock) begin
            if (reset) begin
                transmit_pending[index] <= 1'b0;
            end else if (match_done && (core == 7'(index))) begin
                transmit_pending[index] <= 1'b1;
            end else if (line_load && (candidate_core == 7'(index))) begin
                transmit_pending[index] <= 1'b0;
            end
        end
    end

    // Line register
    always_ff @(posedge clock) begin
        if (reset) begin
            line_valid <= 1'b0;
        end else if (line_load) begin
            line_valid <= 1'b1;
        end else if (line_ready) begin
            line_valid <= 1'b0;
        end
    end

    clock_gate u_line_gate (
        .clock       (clock),
        .enable      (line_load | reset),
        .test_enable (test_enable),
        .gated_clock (line_clock)
    );

    always_ff @(posedge line_clock) begin
        line_data <= transmit_data;
        line_destination <= transmit_data[23:16];
    end

    // Counters
    // Events are registered first, so the carry chains start at flops.
    logic event_response;
    logic event_mismatch_drop;

    always_ff @(posedge clock) begin
        if (reset) begin
            event_response <= 1'b0;
            event_mismatch_drop <= 1'b0;
            count_responses <= 32'd0;
            count_mismatch_drops <= 32'd0;
        end else begin
            event_response <= match_done;
            event_mismatch_drop <= mismatch_done;
            count_responses <= count_responses + 32'(event_response);
            count_mismatch_drops <= count_mismatch_drops + 32'(event_mismatch_drop);
        end
    end

endmodule
