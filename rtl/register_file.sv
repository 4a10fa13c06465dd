// The register file serves the AXI4-Lite port on clk_cfg, holds the
// configuration that the core domain reads, and reads the core domain's
// status directly, because the two clocks are synchronous. We capture the
// request channels in edge registers and raise a ready one cycle later, so a
// write or read is decoded from flops in the cycle of its handshake. Writes
// to TABLE_COMMAND, PENDING_CLEAR and HOLD_FLAG become a four-phase command
// to the core domain, and their write response waits for its acknowledge.

module register_file (
    input  logic         clk_cfg,
    input  logic         reset,
    input  logic         test_enable,

    input  logic         cfg_awvalid,
    output logic         cfg_awready,
    // The low two address bits are ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  cfg_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         cfg_wvalid,
    output logic         cfg_wready,
    input  logic [31:0]  cfg_wdata,
    input  logic [3:0]   cfg_wstrb,
    output logic         cfg_bvalid,
    input  logic         cfg_bready,
    output logic [1:0]   cfg_bresp,
    input  logic         cfg_arvalid,
    output logic         cfg_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  cfg_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         cfg_rvalid,
    input  logic         cfg_rready,
    output logic [31:0]  cfg_rdata,
    output logic [1:0]   cfg_rresp,

    output logic         control_enable,
    output logic [31:0]  window_base,
    output logic [15:0]  hold_limit,

    output logic         command_request,
    output logic [2:0]   command_code,
    output logic [7:0]   command_index,
    output logic [127:0] command_data,
    input  logic         command_acknowledge,
    input  logic         command_refused,
    input  logic [127:0] command_read_data,

    input  logic         core_reset,
    input  logic         running,
    input  logic         ready,
    input  logic         link_up,
    input  logic [31:0]  running_window_base,
    input  logic         hold_flag_valid,
    input  logic [7:0]   hold_flag_connection,
    input  logic [31:0]  count_requests,
    input  logic [31:0]  count_responses,
    input  logic [31:0]  count_hold_cycles,
    input  logic [31:0]  count_hold_drops,
    input  logic [31:0]  count_unprogrammed_drops,
    input  logic [31:0]  count_mismatch_drops,
    input  logic [31:0]  count_stray_grants,
    input  logic [31:0]  count_snoops,
    input  logic [255:0] connection_valid
);

    // Register offsets
    localparam logic [11:0] CONTROL = 12'h000;
    localparam logic [11:0] STATUS = 12'h004;
    localparam logic [11:0] WINDOW_BASE = 12'h008;
    localparam logic [11:0] HOLD_LIMIT = 12'h00C;
    localparam logic [11:0] HOLD_FLAG = 12'h010;
    localparam logic [11:0] PENDING_CLEAR = 12'h014;
    localparam logic [11:0] TABLE_INDEX = 12'h020;
    localparam logic [11:0] TABLE_COMMAND = 12'h024;
    localparam logic [11:0] TABLE_DATA0 = 12'h030;
    localparam logic [11:0] REQUESTS = 12'h040;
    localparam logic [11:0] RESPONSES = 12'h044;
    localparam logic [11:0] HOLD_CYCLES = 12'h048;
    localparam logic [11:0] HOLD_DROPS = 12'h04C;
    localparam logic [11:0] UNPROGRAMMED_DROPS = 12'h050;
    localparam logic [11:0] MISMATCH_DROPS = 12'h054;
    localparam logic [11:0] STRAY_GRANTS = 12'h058;
    localparam logic [11:0] SNOOPS = 12'h05C;
    localparam logic [11:0] CONN_VALID0 = 12'h060;
    localparam logic [11:0] MAP_END = 12'h080;

    // Command codes
    localparam logic [2:0] CONNECTION_WRITE = 3'd1;
    localparam logic [2:0] CONNECTION_READ = 3'd2;
    localparam logic [2:0] CONNECTION_INVALIDATE = 3'd3;
    localparam logic [2:0] PENDING_CLEAR_CODE = 3'd4;
    localparam logic [2:0] RECORD_WRITE = 3'd5;
    localparam logic [2:0] RECORD_READ = 3'd6;
    localparam logic [2:0] HOLD_FLAG_CLEAR = 3'd7;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    function automatic logic offset_mapped(input logic [11:0] offset);
        offset_mapped = (offset < 12'h018)
                      | (offset == TABLE_INDEX)
                      | (offset == TABLE_COMMAND)
                      | ((offset >= TABLE_DATA0) & (offset < MAP_END));
    endfunction

    logic         write_address_valid;
    logic         write_data_valid;
    logic         read_address_valid;
    logic [11:2]  write_address;
    logic [31:0]  write_data;
    logic [3:0]   write_strobe;
    logic [11:2]  read_address;

    logic         write_ready;
    logic         read_ready;
    logic [11:0]  write_offset;
    logic [11:0]  read_offset;

    logic [7:0]   table_index;
    logic [127:0] table_data;
    logic         command_active;
    logic         refused_flag;

    // Edge registers
    always_ff @(posedge clk_cfg) begin
        write_address_valid <= cfg_awvalid & ~reset;
        write_data_valid <= cfg_wvalid & ~reset;
        read_address_valid <= cfg_arvalid & ~reset;
        write_address <= cfg_awaddr[11:2];
        write_data <= cfg_wdata;
        write_strobe <= cfg_wstrb;
        read_address <= cfg_araddr[11:2];
    end

    assign write_offset = {write_address, 2'b00};
    assign read_offset = {read_address, 2'b00};

    // Write handshake
    // Once we raise the ready, the master keeps its valids and payload until
    // the handshake, so the write is taken whenever write_ready is high. The
    // captured valids are one cycle stale after a handshake, and bvalid or
    // command_active, both set at that edge, stop them from raising the
    // ready again.
    always_ff @(posedge clk_cfg) begin
        write_ready <= ~reset & write_address_valid & write_data_valid & ~write_ready & ~cfg_bvalid & ~command_active;
    end

    assign cfg_awready = write_ready;
    assign cfg_wready = write_ready;

    // Write decode
    logic       write_control;
    logic       write_window;
    logic       write_hold_limit;
    logic       write_table_index;
    logic [3:0] write_table_data;
    logic       hold_flag_clear;
    logic       pending_clear;
    logic       table_command;
    logic       table_code_valid;
    logic       command_write;
    logic       command_start;
    logic       write_error;

    assign write_control = write_ready & (write_offset == CONTROL);
    assign write_window = write_ready & (write_offset == WINDOW_BASE) & ~running;
    assign write_hold_limit = write_ready & (write_offset == HOLD_LIMIT);
    assign write_table_index = write_ready & (write_offset == TABLE_INDEX);

    for (genvar word = 0; word < 4; word++) begin : g_table_data_decode
        assign write_table_data[word] = write_ready & (write_offset == TABLE_DATA0 + 12'(4 * word));
    end

    assign hold_flag_clear = write_ready & (write_offset == HOLD_FLAG) & write_strobe[1] & write_data[8];
    assign pending_clear = write_ready & (write_offset == PENDING_CLEAR) & write_strobe[0];
    assign table_command = write_ready & (write_offset == TABLE_COMMAND) & write_strobe[0];

    always_comb begin
        case (write_data[2:0])
            CONNECTION_WRITE,
            CONNECTION_READ,
            CONNECTION_INVALIDATE,
            RECORD_WRITE,
            RECORD_READ: table_code_valid = 1'b1;
            default: table_code_valid = 1'b0;
        endcase
    end

    assign command_write = hold_flag_clear | pending_clear | (table_command & table_code_valid);
    assign command_start = command_write & ~core_reset;

    assign write_error = ~offset_mapped(write_offset)
                       | ((write_offset == WINDOW_BASE) & running)
                       | (command_write & core_reset)
                       | (table_command & ~table_code_valid);

    // Command channel
    // A new request waits for the acknowledge of the previous one to fall.
    // A core reset ends the command at once with SLVERR, even in the cycle
    // of an acknowledge, since the reset clears what the command did.
    logic command_finish;
    logic command_failed;
    logic command_is_table;
    logic command_result_load;
    logic command_record_load;
    logic command_clock;

    assign command_finish = command_active & (core_reset | (command_request & command_acknowledge));
    assign command_failed = core_reset | command_refused;
    assign command_is_table = (command_code != PENDING_CLEAR_CODE) & (command_code != HOLD_FLAG_CLEAR);
    assign command_result_load = command_finish & ~command_failed & (command_code == CONNECTION_READ);
    assign command_record_load = command_finish & ~command_failed & (command_code == RECORD_READ);

    always_ff @(posedge clk_cfg) begin
        if (reset) begin
            command_active <= 1'b0;
        end else if (command_start) begin
            command_active <= 1'b1;
        end else if (command_finish) begin
            command_active <= 1'b0;
        end
    end

    always_ff @(posedge clk_cfg) begin
        if (reset) begin
            command_request <= 1'b0;
        end else if (command_finish) begin
            command_request <= 1'b0;
        end else if (command_active & ~command_acknowledge) begin
            command_request <= 1'b1;
        end
    end

    // Command fields
    clock_gate u_command_gate (
        .clock       (clk_cfg),
        .enable      (command_start | reset),
        .test_enable (test_enable),
        .gated_clock (command_clock)
    );

    always_ff @(posedge command_clock) begin
        if (reset) begin
            command_code <= 3'd0;
            command_index <= 8'd0;
        end else if (pending_clear) begin
            command_code <= PENDING_CLEAR_CODE;
            command_index <= {1'b0, write_data[6:0]};
        end else if (hold_flag_clear) begin
            command_code <= HOLD_FLAG_CLEAR;
            command_index <= 8'd0;
        end else begin
            command_code <= write_data[2:0];
            command_index <= table_index;
        end
    end

    assign command_data = table_data;

    // Last table command refused
    always_ff @(posedge clk_cfg) begin
        if (reset) begin
            refused_flag <= 1'b0;
        end else if (table_command & (core_reset | ~table_code_valid)) begin
            refused_flag <= 1'b1;
        end else if (command_finish & command_is_table) begin
            refused_flag <= command_failed;
        end
    end

    // Write response
    logic response_load;

    assign response_load = (write_ready & ~command_start) | command_finish;

    always_ff @(posedge clk_cfg) begin
        if (reset) begin
            cfg_bvalid <= 1'b0;
            cfg_bresp <= OKAY;
        end else if (response_load) begin
            cfg_bvalid <= 1'b1;
            cfg_bresp <= (command_finish ? command_failed : write_error) ? SLVERR : OKAY;
        end else if (cfg_bready) begin
            cfg_bvalid <= 1'b0;
        end
    end

    // CONTROL
    always_ff @(posedge clk_cfg) begin
        if (reset) begin
            control_enable <= 1'b0;
        end else if (write_control & write_strobe[0]) begin
            control_enable <= write_data[0];
        end
    end

    // WINDOW_BASE
    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_window_byte
        logic       byte_clock;
        logic [7:0] value;

        clock_gate u_clock_gate (
            .clock       (clk_cfg),
            .enable      ((write_window & write_strobe[byte_index]) | reset),
            .test_enable (test_enable),
            .gated_clock (byte_clock)
        );

        always_ff @(posedge byte_clock) begin
            value <= reset ? 8'h00 : write_data[8 * byte_index +: 8];
        end

        assign window_base[8 * byte_index +: 8] = value;
    end

    // HOLD_LIMIT
    localparam logic [15:0] HOLD_LIMIT_RESET = 16'h1000;

    for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_hold_limit_byte
        logic       byte_clock;
        logic [7:0] value;

        clock_gate u_clock_gate (
            .clock       (clk_cfg),
            .enable      ((write_hold_limit & write_strobe[byte_index]) | reset),
            .test_enable (test_enable),
            .gated_clock (byte_clock)
        );

        always_ff @(posedge byte_clock) begin
            value <= reset ? HOLD_LIMIT_RESET[8 * byte_index +: 8] : write_data[8 * byte_index +: 8];
        end

        assign hold_limit[8 * byte_index +: 8] = value;
    end

    // TABLE_INDEX
    logic table_index_clock;

    clock_gate u_table_index_gate (
        .clock       (clk_cfg),
        .enable      ((write_table_index & write_strobe[0]) | reset),
        .test_enable (test_enable),
        .gated_clock (table_index_clock)
    );

    always_ff @(posedge table_index_clock) begin
        table_index <= reset ? 8'h00 : write_data[7:0];
    end

    // TABLE_DATA0..3
    // A connection read loads all four words at once from the core domain,
    // a record read TABLE_DATA0 alone.
    for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : g_table_data_byte
        logic       byte_write;
        logic       byte_load;
        logic       byte_clock;
        logic [7:0] value;

        assign byte_write = write_table_data[byte_index / 4] & write_strobe[byte_index % 4];
        assign byte_load = command_result_load | ((byte_index < 4) & command_record_load);

        clock_gate u_clock_gate (
            .clock       (clk_cfg),
            .enable      (byte_write | byte_load | reset),
            .test_enable (test_enable),
            .gated_clock (byte_clock)
        );

        always_ff @(posedge byte_clock) begin
            if (reset) begin
                value <= 8'h00;
            end else if (byte_load) begin
                value <= command_read_data[8 * byte_index +: 8];
            end else begin
                value <= write_data[8 * (byte_index % 4) +: 8];
            end
        end

        assign table_data[8 * byte_index +: 8] = value;
    end

    // Read handshake
    always_ff @(posedge clk_cfg) begin
        read_ready <= ~reset & read_address_valid & ~read_ready & ~cfg_rvalid;
    end

    assign cfg_arready = read_ready;

    always_ff @(posedge clk_cfg) begin
        if (reset) begin
            cfg_rvalid <= 1'b0;
        end else if (read_ready) begin
            cfg_rvalid <= 1'b1;
        end else if (cfg_rready) begin
            cfg_rvalid <= 1'b0;
        end
    end

    // Read data
    logic [31:0] read_value;
    logic [31:0] status_value;
    logic [31:0] window_value;
    logic [31:0] connection_word;
    logic        read_clock;

    assign status_value = {26'd0, refused_flag, command_active, core_reset, link_up, ready, running};
    assign window_value = running ? running_window_base : window_base;
    assign connection_word = connection_valid[32 * read_address[4:2] +: 32];

    always_comb begin
        case (read_offset)
            CONTROL: read_value = {31'd0, control_enable};
            STATUS: read_value = status_value;
            WINDOW_BASE: read_value = window_value;
            HOLD_LIMIT: read_value = {16'd0, hold_limit};
            HOLD_FLAG: read_value = {23'd0, hold_flag_valid, hold_flag_connection};
            TABLE_INDEX: read_value = {24'd0, table_index};
            TABLE_DATA0: read_value = table_data[31:0];
            TABLE_DATA0 + 12'h004: read_value = table_data[63:32];
            TABLE_DATA0 + 12'h008: read_value = table_data[95:64];
            TABLE_DATA0 + 12'h00C: read_value = table_data[127:96];
            REQUESTS: read_value = count_requests;
            RESPONSES: read_value = count_responses;
            HOLD_CYCLES: read_value = count_hold_cycles;
            HOLD_DROPS: read_value = count_hold_drops;
            UNPROGRAMMED_DROPS: read_value = count_unprogrammed_drops;
            MISMATCH_DROPS: read_value = count_mismatch_drops;
            STRAY_GRANTS: read_value = count_stray_grants;
            SNOOPS: read_value = count_snoops;
            default: read_value = (read_offset[11:5] == CONN_VALID0[11:5]) ? connection_word : 32'd0;
        endcase
    end

    clock_gate u_read_gate (
        .clock       (clk_cfg),
        .enable      (read_ready | reset),
        .test_enable (test_enable),
        .gated_clock (read_clock)
    );

    always_ff @(posedge read_clock) begin
        if (reset) begin
            cfg_rdata <= 32'd0;
            cfg_rresp <= OKAY;
        end else begin
            cfg_rdata <= read_value;
            cfg_rresp <= offset_mapped(read_offset) ? OKAY : SLVERR;
        end
    end

endmodule
