// Line records, 256 words of 32 bits in one 256x32 bank

module line_table (
    input  logic        clock,
    input  logic        reset,
    input  logic        test_enable,

    input  logic        command_request,
    input  logic        command_write,
    input  logic [7:0]  command_index,
    input  logic [31:0] command_write_data,
    output logic        command_grant,
    output logic        command_data_valid,

    input  logic        parser_request,
    input  logic        parser_write,
    input  logic [7:0]  parser_index,
    input  logic [31:0] parser_write_data,
    output logic        parser_grant,
    output logic        parser_data_valid,

    input  logic        stamp_request,
    input  logic        stamp_write,
    input  logic [7:0]  stamp_index,
    input  logic [31:0] stamp_write_data,
    output logic        stamp_grant,
    output logic        stamp_data_valid,

    output logic [31:0] read_data
);

    // Port arbitration
    // Commands go ahead of the parser and the request path, so that a
    // command finishes within its bound.
    logic        access;
    logic        write_enable;
    logic [7:0]  address;
    logic [31:0] write_data;

    assign command_grant = command_request;
    assign parser_grant = parser_request & ~command_request;
    assign stamp_grant = stamp_request & ~command_request & ~parser_request;
    assign access = command_grant | parser_grant | stamp_grant;

    always_comb begin
        if (command_request) begin
            write_enable = command_write;
            address = command_index;
            write_data = command_write_data;
        end else if (parser_request) begin
            write_enable = parser_write;
            address = parser_index;
            write_data = parser_write_data;
        end else begin
            write_enable = stamp_write;
            address = stamp_index;
            write_data = stamp_write_data;
        end
    end

    // Bank
    logic [31:0] bank_read_data;

    sram_256x32 u_bank (
        .clock        (clock),
        .test_enable  (test_enable),
        .chip_enable  (access),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .read_data    (bank_read_data)
    );

    // Read returns
    logic       read1_valid;
    logic [1:0] read1_user;
    logic       read2_valid;
    logic [1:0] read2_user;
    logic       data_clock;
    logic [1:0] user;

    assign user = command_grant ? 2'd0 : parser_grant ? 2'd1 : 2'd2;

    always_ff @(posedge clock) begin
        if (reset) begin
            read1_valid <= 1'b0;
            read2_valid <= 1'b0;
        end else begin
            read1_valid <= access & ~write_enable;
            read2_valid <= read1_valid;
        end
    end

    always_ff @(posedge clock) begin
        read1_user <= user;
        read2_user <= read1_user;
    end

    clock_gate u_data_gate (
        .clock       (clock),
        .enable      (read1_valid | reset),
        .test_enable (test_enable),
        .gated_clock (data_clock)
    );

    always_ff @(posedge data_clock) begin
        read_data <= bank_read_data;
    end

    assign command_data_valid = read2_valid & (read2_user == 2'd0);
    assign parser_data_valid = read2_valid & (read2_user == 2'd1);
    assign stamp_data_valid = read2_valid & (read2_user == 2'd2);

endmodule
