// Core side of the register file's command channel. A command is carried
// out once when command_request rises, and its result is held with
// command_acknowledge until the request falls. Table commands are refused
// until the engine is ready. A connection write or invalidate reads the old
// entry first and is refused if the connection is programmed and its bound
// core has a request pending, or a beat on the connection has read the entry
// and not yet made its core pending.

module command_port
  import mailbox_pkg::*;
(
    input  logic         clock,
    input  logic         reset,
    input  logic         test_enable,
    input  logic         ready,

    input  logic         command_request,
    input  logic [2:0]   command_code,
    input  logic [7:0]   command_index,
    output logic         command_acknowledge,
    output logic         command_refused,
    output logic [127:0] command_read_data,

    output logic         connection_request,
    output logic         connection_write,
    input  logic         connection_grant,
    input  logic         connection_data_valid,
    input  logic [127:0] connection_read_data,

    output logic         record_request,
    output logic         record_write,
    input  logic         record_grant,
    input  logic         record_data_valid,
    input  logic [31:0]  record_read_data,

    output logic         connection_hold,
    input  logic [255:0] connection_valid,
    input  logic [127:0] pending,
    input  logic         request_active,
    input  logic [7:0]   request_destination,
    output logic         connection_set_valid,
    output logic         connection_clear_valid,
    output logic         pending_clear_valid,
    output logic [6:0]   pending_clear_core,
    output logic         hold_flag_clear
);

    localparam logic [3:0] STEP_IDLE = 4'd0;
    localparam logic [3:0] STEP_READ_CONNECTION = 4'd1;
    localparam logic [3:0] STEP_WAIT_CONNECTION = 4'd2;
    localparam logic [3:0] STEP_CHECK_CONNECTION = 4'd3;
    localparam logic [3:0] STEP_WRITE_CONNECTION = 4'd4;
    localparam logic [3:0] STEP_WRITE_RECORD = 4'd5;
    localparam logic [3:0] STEP_READ_RECORD = 4'd6;
    localparam logic [3:0] STEP_WAIT_RECORD = 4'd7;
    localparam logic [3:0] STEP_DONE = 4'd8;

    logic [3:0] step;
    logic [6:0] bound_core;
    logic       start;
    logic       table_command;
    logic       connection_command;
    logic       bound_core_pending;
    logic       connection_busy;
    logic       finish_refused;
    logic       finish_connection_read;
    logic       finish_record_read;
    logic       abandoned;

    assign start = (step == STEP_IDLE) & command_request;
    assign connection_command = (command_code == COMMAND_CONNECTION_WRITE)
                              | (command_code == COMMAND_CONNECTION_READ)
                              | (command_code == COMMAND_CONNECTION_INVALIDATE);
    assign table_command = connection_command
                         | (command_code == COMMAND_RECORD_WRITE)
                         | (command_code == COMMAND_RECORD_READ);

    // Refusal of a rebind
    // The bound core is kept for one cycle, so that the two wide lookups do
    // not follow the table read.
    always_ff @(posedge clock) begin
        if (connection_data_valid) begin
            bound_core <= connection_read_data[6:0];
        end
    end

    // A beat between its lookup and its stamp has read the entry, but its
    // core is not pending yet. It counts as first, and the check cycle keeps
    // new lookups off the table until the write.
    assign bound_core_pending = pending[bound_core]
                              | (request_active & (request_destination == command_index));
    assign connection_busy = connection_valid[command_index] & bound_core_pending;
    assign connection_hold = (step == STEP_CHECK_CONNECTION);

    // Table requests
    assign connection_request = (step == STEP_READ_CONNECTION) | (step == STEP_WRITE_CONNECTION);
    assign connection_write = (step == STEP_WRITE_CONNECTION);
    assign record_request = (step == STEP_WRITE_RECORD) | (step == STEP_READ_RECORD);
    assign record_write = (step == STEP_WRITE_RECORD);

    // Effects
    assign connection_set_valid = (step == STEP_WRITE_CONNECTION) & connection_grant;
    assign connection_clear_valid = (step == STEP_CHECK_CONNECTION)
                                  & (command_code == COMMAND_CONNECTION_INVALIDATE) & ~connection_busy;
    assign pending_clear_valid = start & (command_code == COMMAND_PENDING_CLEAR);
    assign pending_clear_core = command_index[6:0];
    assign hold_flag_clear = start & (command_code == COMMAND_HOLD_FLAG_CLEAR);

    assign finish_refused = (start & ((table_command & ~ready) | (command_code == 3'd0)))
                          | ((step == STEP_CHECK_CONNECTION) & connection_busy);
    assign finish_connection_read = (step == STEP_WAIT_CONNECTION) & connection_data_valid & (command_code == COMMAND_CONNECTION_READ);
    assign finish_record_read = (step == STEP_WAIT_RECORD) & record_data_valid;

    always_ff @(posedge clock) begin
        if (reset) begin
            step <= STEP_IDLE;
            command_refused <= 1'b0;
        end else begin
            case (step)
                STEP_IDLE: begin
                    if (start) begin
                        command_refused <= finish_refused;
                        if (finish_refused || !table_command) begin
                            step <= STEP_DONE;
                        end else if (connection_command) begin
                            step <= STEP_READ_CONNECTION;
                        end else if (command_code == COMMAND_RECORD_WRITE) begin
                            step <= STEP_WRITE_RECORD;
                        end else begin
                            step <= STEP_READ_RECORD;
                        end
                    end
                end
                STEP_READ_CONNECTION: begin
                    if (connection_grant) begin
                        step <= STEP_WAIT_CONNECTION;
                    end
                end
                STEP_WAIT_CONNECTION: begin
                    if (connection_data_valid) begin
                        step <= (command_code == COMMAND_CONNECTION_READ) ? STEP_DONE : STEP_CHECK_CONNECTION;
                    end
                end
                STEP_CHECK_CONNECTION: begin
                    command_refused <= finish_refused;
                    if ((command_code == COMMAND_CONNECTION_WRITE) && !connection_busy) begin
                        step <= STEP_WRITE_CONNECTION;
                    end else begin
                        step <= STEP_DONE;
                    end
                end
                STEP_WRITE_CONNECTION: begin
                    if (connection_grant) begin
                        step <= STEP_DONE;
                    end
                end
                STEP_WRITE_RECORD: begin
                    if (record_grant) begin
                        step <= STEP_DONE;
                    end
                end
                STEP_READ_RECORD: begin
                    if (record_grant) begin
                        step <= STEP_WAIT_RECORD;
                    end
                end
                STEP_WAIT_RECORD: begin
                    if (record_data_valid) begin
                        step <= STEP_DONE;
                    end
                end
                default: begin
                    if (!command_request || abandoned) begin
                        step <= STEP_IDLE;
                    end
                end
            endcase
        end
    end

    // Abandoned command
    // A clk_cfg reset drops the request while we may still be busy. The
    // result of that command is then never acknowledged, so that a new
    // request raised meanwhile cannot take it as its own.
    always_ff @(posedge clock) begin
        if (reset || start) begin
            abandoned <= 1'b0;
        end else if (!command_request && (step != STEP_IDLE)) begin
            abandoned <= 1'b1;
        end
    end

    assign command_acknowledge = (step == STEP_DONE) & ~abandoned;

    // Read result
    logic read_data_clock;

    clock_gate u_read_data_gate (
        .clock       (clock),
        .enable      (finish_connection_read | finish_record_read | reset),
        .test_enable (test_enable),
        .gated_clock (read_data_clock)
    );

    always_ff @(posedge read_data_clock) begin
        command_read_data <= finish_record_read ? {96'd0, record_read_data} : connection_read_data;
    end

endmodule
