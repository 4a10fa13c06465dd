// Encodings shared by the mailbox engine units
package mailbox_pkg;

    // Request channel
    localparam logic [1:0] OPCODE_OWN = 2'b01;
    localparam logic [1:0] OPCODE_READ_SHARED = 2'b10;

    // Response channel
    localparam logic [1:0] OPCODE_GRANT_M = 2'b01;
    localparam logic [1:0] OPCODE_GRANT_M_DATA = 2'b10;
    localparam logic [1:0] OPCODE_GRANT_S_DATA = 2'b11;

    // Snoop channel
    localparam logic [1:0] OPCODE_SNOOP_DATA = 2'b01;
    localparam logic [1:0] OPCODE_SNOOP_INVALIDATE = 2'b10;

    // Snoop response channel
    localparam logic [1:0] OPCODE_RSP_INVALID = 2'b01;
    localparam logic [1:0] OPCODE_RSP_SHARED = 2'b10;
    localparam logic [1:0] OPCODE_RSP_MODIFIED = 2'b11;

    // Line states
    localparam logic [1:0] LINE_I = 2'b00;
    localparam logic [1:0] LINE_S = 2'b01;
    localparam logic [1:0] LINE_M = 2'b10;

    // Tracker entry phases
    localparam logic [1:0] PHASE_MERGE = 2'b00;
    localparam logic [1:0] PHASE_SEND = 2'b01;
    localparam logic [1:0] PHASE_WAIT = 2'b10;
    localparam logic [1:0] PHASE_GRANTED = 2'b11;

    // What the tracker does once the write stage has written its line
    localparam logic [1:0] WRITE_ACTION_NONE = 2'b00;
    localparam logic [1:0] WRITE_ACTION_SEND = 2'b01;
    localparam logic [1:0] WRITE_ACTION_RETIRE = 2'b10;

    // Data source of a snoop answer in S3
    localparam logic [1:0] SOURCE_BANK = 2'b00;
    localparam logic [1:0] SOURCE_WRITE_STAGE = 2'b01;
    localparam logic [1:0] SOURCE_MERGE = 2'b10;

    // Register file commands
    localparam logic [2:0] COMMAND_CONNECTION_WRITE = 3'd1;
    localparam logic [2:0] COMMAND_CONNECTION_READ = 3'd2;
    localparam logic [2:0] COMMAND_CONNECTION_INVALIDATE = 3'd3;
    localparam logic [2:0] COMMAND_PENDING_CLEAR = 3'd4;
    localparam logic [2:0] COMMAND_RECORD_WRITE = 3'd5;
    localparam logic [2:0] COMMAND_RECORD_READ = 3'd6;
    localparam logic [2:0] COMMAND_HOLD_FLAG_CLEAR = 3'd7;

endpackage
