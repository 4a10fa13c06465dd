// Connection table, 256 entries of 128 bits in two 256x64 banks

module connection_table (
    input  logic         clock,
    input  logic         reset,
    input  logic         test_enable,

    input  logic         lookup_request,
    input  logic [7:0]   lookup_index,
    output logic         lookup_grant,
    output logic         lookup_data_valid,

    input  logic         command_request,
    input  logic         command_write,
    input  logic         command_hold,
    input  logic [7:0]   command_index,
    input  logic [127:0] command_write_data,
    output logic         command_grant,
    output logic         command_data_valid,

    output logic [127:0] read_data
);

    // Port arbitration
    // Commands go first, so that a command finishes within its bound
    // whatever the receive stream does. A held command keeps lookups off the
    // table between its check and its write.
    logic       access;
    logic       write_enable;
    logic [7:0] address;

    assign command_grant = command_request;
    assign lookup_grant = lookup_request & ~command_request & ~command_hold;
    assign access = command_grant | lookup_grant;
    assign write_enable = command_grant & command_write;
    assign address = command_grant ? command_index : lookup_index;

    // Banks
    logic [63:0] low_read_data;
    logic [63:0] high_read_data;

    sram_256x64 u_bank_low (
        .clock        (clock),
        .test_enable  (test_enable),
        .chip_enable  (access),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (command_write_data[63:0]),
        .read_data    (low_read_data)
    );

    sram_256x64 u_bank_high (
        .clock        (clock),
        .test_enable  (test_enable),
        .chip_enable  (access),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (command_write_data[127:64]),
        .read_data    (high_read_data)
    );

    // Read returns
    logic read1_valid;
    logic read1_command;
    logic read2_valid;
    logic read2_command;
    logic data_clock;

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
        read1_command <= command_grant;
        read2_command <= read1_command;
    end

    clock_gate u_data_gate (
        .clock       (clock),
        .enable      (read1_valid | reset),
        .test_enable (test_enable),
        .gated_clock (data_clock)
    );

    always_ff @(posedge data_clock) begin
        read_data <= {high_read_data, low_read_data};
    end

    assign lookup_data_valid = read2_valid & ~read2_command;
    assign command_data_valid = read2_valid & read2_command;

endmodule
