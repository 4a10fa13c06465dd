// Types, encodings and common functions of the mailbox engine testbench
package mailbox_tb_types;

  typedef bit [511:0] line_data_t;
  typedef bit [63:0] byte_mask_t;

  // Request opcodes
  localparam bit [1:0] OP_OWN = 2'b01;
  localparam bit [1:0] OP_READ_SHARED = 2'b10;

  // Grant opcodes
  localparam bit [1:0] GRANT_M = 2'b01;
  localparam bit [1:0] GRANT_M_DATA = 2'b10;
  localparam bit [1:0] GRANT_S_DATA = 2'b11;

  // Snoop opcodes
  localparam bit [1:0] SNOOP_DATA = 2'b01;
  localparam bit [1:0] SNOOP_INVALIDATE = 2'b10;
  localparam bit [1:0] SNOOP_CURRENT = 2'b11;

  // Snoop response opcodes
  localparam bit [1:0] RSP_INVALID = 2'b01;
  localparam bit [1:0] RSP_SHARED = 2'b10;
  localparam bit [1:0] RSP_MODIFIED = 2'b11;

  typedef enum bit [1:0] {
    LINE_I = 2'd0,
    LINE_S = 2'd1,
    LINE_M = 2'd2
  } line_state_t;

  // Register map
  localparam bit [11:0] REG_CONTROL = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_WINDOW_BASE = 12'h008;
  localparam bit [11:0] REG_HOLD_LIMIT = 12'h00C;
  localparam bit [11:0] REG_HOLD_FLAG = 12'h010;
  localparam bit [11:0] REG_PENDING_CLEAR = 12'h014;
  localparam bit [11:0] REG_TABLE_INDEX = 12'h020;
  localparam bit [11:0] REG_TABLE_COMMAND = 12'h024;
  localparam bit [11:0] REG_TABLE_DATA0 = 12'h030;
  localparam bit [11:0] REG_REQUESTS = 12'h040;
  localparam bit [11:0] REG_RESPONSES = 12'h044;
  localparam bit [11:0] REG_HOLD_CYCLES = 12'h048;
  localparam bit [11:0] REG_HOLD_DROPS = 12'h04C;
  localparam bit [11:0] REG_UNPROGRAMMED_DROPS = 12'h050;
  localparam bit [11:0] REG_MISMATCH_DROPS = 12'h054;
  localparam bit [11:0] REG_STRAY_GRANTS = 12'h058;
  localparam bit [11:0] REG_SNOOPS = 12'h05C;
  localparam bit [11:0] REG_CONN_VALID0 = 12'h060;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // Table command codes
  localparam bit [2:0] COMMAND_CONNECTION_WRITE = 3'd1;
  localparam bit [2:0] COMMAND_CONNECTION_READ = 3'd2;
  localparam bit [2:0] COMMAND_CONNECTION_INVALIDATE = 3'd3;
  localparam bit [2:0] COMMAND_RECORD_WRITE = 3'd5;
  localparam bit [2:0] COMMAND_RECORD_READ = 3'd6;

  // Counter indices, in register order from REQUESTS
  localparam int COUNT_REQUESTS = 0;
  localparam int COUNT_RESPONSES = 1;
  localparam int COUNT_HOLD_CYCLES = 2;
  localparam int COUNT_HOLD_DROPS = 3;
  localparam int COUNT_UNPROGRAMMED_DROPS = 4;
  localparam int COUNT_MISMATCH_DROPS = 5;
  localparam int COUNT_STRAY_GRANTS = 6;
  localparam int COUNT_SNOOPS = 7;
  localparam int COUNTERS = 8;

  function automatic string counter_name(int index);
    case (index)
      COUNT_REQUESTS: return "REQUESTS";
      COUNT_RESPONSES: return "RESPONSES";
      COUNT_HOLD_CYCLES: return "HOLD_CYCLES";
      COUNT_HOLD_DROPS: return "HOLD_DROPS";
      COUNT_UNPROGRAMMED_DROPS: return "UNPROGRAMMED_DROPS";
      COUNT_MISMATCH_DROPS: return "MISMATCH_DROPS";
      COUNT_STRAY_GRANTS: return "STRAY_GRANTS";
      COUNT_SNOOPS: return "SNOOPS";
      default: return $sformatf("counter %0d", index);
    endcase
  endfunction

  // Link constants of the interface
  localparam int ENGINE_SNOOP_CREDITS = 4;
  localparam int ENGINE_RESPONSE_CREDITS = 2;
  localparam int SNOOP_BOUND_CYCLES = 6;
  localparam int SNOOP_NORMAL_CYCLES = 4;
  localparam int STARTUP_CYCLES = 1100;
  localparam int TRACKER_ENTRIES = 36;

  // Cycles that a synchronized reset takes to reach the ports.
  // Two synchronizer stages plus the port register, with one spare.
  localparam int RESET_REACH_CYCLES = 4;

  // Coherent port as the agent sees it
  typedef struct packed {
    bit req_valid;
    bit [1:0] req_opcode;
    bit [5:0] req_tag;
    bit [39:0] req_addr;
    bit snp_credit;
    bit rsp_credit;
    bit snprsp_valid;
    bit [1:0] snprsp_opcode;
    bit [7:0] snprsp_tag;
    line_data_t snprsp_data;
    bit link_ready;
  } coherent_outputs_t;

  typedef struct packed {
    bit req_credit;
    bit snp_valid;
    bit [1:0] snp_opcode;
    bit [7:0] snp_tag;
    bit [39:0] snp_addr;
    bit rsp_valid;
    bit [1:0] rsp_opcode;
    bit [5:0] rsp_tag;
    line_data_t rsp_data;
    bit snprsp_credit;
    bit agent_ready;
  } coherent_inputs_t;

  function automatic void bench_fail(string message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endfunction

  function automatic line_data_t merge_bytes(line_data_t base, line_data_t data, byte_mask_t mask);
    line_data_t result;
    result = base;
    for (int n = 0; n < 64; n++)
      if (mask[n])
        result[8*n +: 8] = data[8*n +: 8];
    return result;
  endfunction

  // Header of a mailbox line
  function automatic bit [15:0] header_sequence(line_data_t line);
    return line[15:0];
  endfunction

  function automatic bit [7:0] header_connection(line_data_t line);
    return line[23:16];
  endfunction

  function automatic bit [6:0] header_core(line_data_t line);
    return line[30:24];
  endfunction

  function automatic string line_text(line_data_t line);
    return $sformatf("seq %04h conn %02h core %0d body %h..%h", line[15:0], line[23:16], line[30:24],
                     line[511:448], line[127:32]);
  endfunction

endpackage
