// Four-state check: no control output is unknown once reset has acted
`timescale 1ns / 1ps

module fourstate_tb;

  localparam int RESET_CYCLES = 12;
  localparam int JUDGE_FROM = 8;
  localparam int RUN_CYCLES = 4000;
  localparam int OUTPUTS = 13;

  reg clk_core = 1'b0;
  reg clk_cfg_en = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_cfg_n = 1'b0;
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  reg cfg_awvalid = 1'b0;
  wire cfg_awready;
  reg [11:0] cfg_awaddr = 12'd0;
  reg cfg_wvalid = 1'b0;
  wire cfg_wready;
  reg [31:0] cfg_wdata = 32'd0;
  reg [3:0] cfg_wstrb = 4'hF;
  wire cfg_bvalid;
  reg cfg_bready = 1'b1;
  wire [1:0] cfg_bresp;
  reg cfg_arvalid = 1'b0;
  wire cfg_arready;
  reg [11:0] cfg_araddr = 12'd0;
  wire cfg_rvalid;
  reg cfg_rready = 1'b1;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;

  wire coh_req_valid;
  wire [1:0] coh_req_opcode;
  wire [5:0] coh_req_tag;
  wire [45:6] coh_req_addr;
  reg coh_req_credit = 1'b0;
  reg coh_snp_valid = 1'b0;
  reg [1:0] coh_snp_opcode = 2'd0;
  reg [7:0] coh_snp_tag = 8'd0;
  reg [45:6] coh_snp_addr = 40'd0;
  wire coh_snp_credit;
  reg coh_rsp_valid = 1'b0;
  reg [1:0] coh_rsp_opcode = 2'd0;
  reg [5:0] coh_rsp_tag = 6'd0;
  reg [511:0] coh_rsp_data = 512'd0;
  wire coh_rsp_credit;
  wire coh_snprsp_valid;
  wire [1:0] coh_snprsp_opcode;
  wire [7:0] coh_snprsp_tag;
  wire [511:0] coh_snprsp_data;
  reg coh_snprsp_credit = 1'b0;
  wire coh_link_ready;
  reg coh_agent_ready = 1'b1;

  reg rx_tvalid = 1'b0;
  wire rx_tready;
  reg [511:0] rx_tdata = 512'd0;
  reg [63:0] rx_tkeep = 64'd0;
  reg rx_tlast = 1'b0;
  reg [7:0] rx_tdest = 8'd0;
  wire tx_tvalid;
  reg tx_tready = 1'b1;
  wire [511:0] tx_tdata;
  wire [63:0] tx_tkeep;
  wire tx_tlast;
  wire [7:0] tx_tdest;

  mailbox_engine dut (
    .clk_core(clk_core), .clk_cfg_en(clk_cfg_en), .rst_core_n(rst_core_n), .rst_cfg_n(rst_cfg_n),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .cfg_awvalid(cfg_awvalid), .cfg_awready(cfg_awready), .cfg_awaddr(cfg_awaddr), .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready), .cfg_wdata(cfg_wdata), .cfg_wstrb(cfg_wstrb), .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready), .cfg_bresp(cfg_bresp), .cfg_arvalid(cfg_arvalid), .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr), .cfg_rvalid(cfg_rvalid), .cfg_rready(cfg_rready), .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .coh_req_valid(coh_req_valid), .coh_req_opcode(coh_req_opcode), .coh_req_tag(coh_req_tag),
    .coh_req_addr(coh_req_addr), .coh_req_credit(coh_req_credit),
    .coh_snp_valid(coh_snp_valid), .coh_snp_opcode(coh_snp_opcode), .coh_snp_tag(coh_snp_tag),
    .coh_snp_addr(coh_snp_addr), .coh_snp_credit(coh_snp_credit),
    .coh_rsp_valid(coh_rsp_valid), .coh_rsp_opcode(coh_rsp_opcode), .coh_rsp_tag(coh_rsp_tag),
    .coh_rsp_data(coh_rsp_data), .coh_rsp_credit(coh_rsp_credit),
    .coh_snprsp_valid(coh_snprsp_valid), .coh_snprsp_opcode(coh_snprsp_opcode), .coh_snprsp_tag(coh_snprsp_tag),
    .coh_snprsp_data(coh_snprsp_data), .coh_snprsp_credit(coh_snprsp_credit),
    .coh_link_ready(coh_link_ready), .coh_agent_ready(coh_agent_ready),
    .rx_tvalid(rx_tvalid), .rx_tready(rx_tready), .rx_tdata(rx_tdata), .rx_tkeep(rx_tkeep), .rx_tlast(rx_tlast),
    .rx_tdest(rx_tdest),
    .tx_tvalid(tx_tvalid), .tx_tready(tx_tready), .tx_tdata(tx_tdata), .tx_tkeep(tx_tkeep), .tx_tlast(tx_tlast),
    .tx_tdest(tx_tdest)
  );

  always #0.588 clk_core = ~clk_core;

  integer cycle = 0;
  integer unknown_cycles [0:OUTPUTS-1];
  integer first_unknown [0:OUTPUTS-1];
  reg [OUTPUTS-1:0] outputs;
  integer k;

  initial
    for (k = 0; k < OUTPUTS; k = k + 1) begin
      unknown_cycles[k] = 0;
      first_unknown[k] = -1;
    end

  // Control outputs, judged from the cycle in which both resets have acted
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    clk_cfg_en <= ~clk_cfg_en;
    outputs = {coh_req_valid, coh_snp_credit, coh_rsp_credit, coh_snprsp_valid, coh_link_ready, rx_tready,
               tx_tvalid, cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, ^scan_out};
    if (cycle >= JUDGE_FROM)
      for (k = 0; k < OUTPUTS; k = k + 1)
        if (outputs[k] !== 1'b0 && outputs[k] !== 1'b1) begin
          unknown_cycles[k] = unknown_cycles[k] + 1;
          if (first_unknown[k] < 0)
            first_unknown[k] = cycle;
        end
  end

  // Minimal agent: credits, a grant for every request after 16 cycles
  integer request_credits_to_give = 0;
  integer snoop_response_credits_to_give = 0;
  integer response_credits = 0;
  integer snoop_credits = 0;
  integer link_seen = 0;
  reg [5:0] grant_tag [0:63];
  reg [1:0] grant_opcode [0:63];
  integer grant_due [0:63];
  integer grants_waiting = 0;
  integer requests_seen = 0;
  integer owns_seen = 0;
  integer snoop_answers = 0;
  integer transmitted = 0;
  reg [45:6] request_line_address = 40'd0;
  integer snoop_time = -1;

  always @(posedge clk_core) if (rst_core_n && cycle > RESET_CYCLES) begin
    coh_req_credit <= 1'b0;
    coh_snprsp_credit <= 1'b0;
    coh_rsp_valid <= 1'b0;
    coh_snp_valid <= 1'b0;
    if (coh_rsp_credit === 1'b1)
      response_credits = response_credits + 1;
    if (coh_snp_credit === 1'b1)
      snoop_credits = snoop_credits + 1;
    if (coh_link_ready === 1'b1 && link_seen == 0) begin
      link_seen = 1;
      request_credits_to_give = 16;
      snoop_response_credits_to_give = 8;
    end
    if (coh_req_valid === 1'b1) begin
      requests_seen = requests_seen + 1;
      request_credits_to_give = request_credits_to_give + 1;
      grant_tag[grants_waiting] = coh_req_tag;
      grant_opcode[grants_waiting] = coh_req_opcode == 2'b01 ? 2'b10 : 2'b11;
      grant_due[grants_waiting] = cycle + 16;
      grants_waiting = grants_waiting + 1;
      if (coh_req_opcode == 2'b01) begin
        owns_seen = owns_seen + 1;
        request_line_address = coh_req_addr;
        snoop_time = cycle + 40;
      end
    end
    if (coh_snprsp_valid === 1'b1) begin
      snoop_answers = snoop_answers + 1;
      snoop_response_credits_to_give = snoop_response_credits_to_give + 1;
    end
    if (tx_tvalid === 1'b1 && tx_tready)
      transmitted = transmitted + 1;
    if (request_credits_to_give > 0) begin
      coh_req_credit <= 1'b1;
      request_credits_to_give = request_credits_to_give - 1;
    end
    if (snoop_response_credits_to_give > 0) begin
      coh_snprsp_credit <= 1'b1;
      snoop_response_credits_to_give = snoop_response_credits_to_give - 1;
    end
    if (grants_waiting > 0 && grant_due[0] <= cycle && response_credits > 0) begin
      coh_rsp_valid <= 1'b1;
      coh_rsp_opcode <= grant_opcode[0];
      coh_rsp_tag <= grant_tag[0];
      coh_rsp_data <= {16{32'h0000_0000}};
      response_credits = response_credits - 1;
      for (k = 1; k < 64; k = k + 1) begin
        grant_tag[k-1] = grant_tag[k];
        grant_opcode[k-1] = grant_opcode[k];
        grant_due[k-1] = grant_due[k];
      end
      grants_waiting = grants_waiting - 1;
    end
    if (snoop_time >= 0 && cycle >= snoop_time && snoop_credits > 0) begin
      coh_snp_valid <= 1'b1;
      coh_snp_opcode <= 2'b01;
      coh_snp_tag <= 8'h5A;
      coh_snp_addr <= request_line_address;
      snoop_credits = snoop_credits - 1;
      snoop_time = -1;
    end
  end

  // Register port, driven on clk_cfg edges
  // Returns at a clk_cfg edge, before the bench's own updates of that edge
  task cfg_edge;
    begin
      @(posedge clk_core);
      while (clk_cfg_en !== 1'b1)
        @(posedge clk_core);
    end
  endtask

  task register_write(input [11:0] address, input [31:0] data);
    integer waited;
    begin
      cfg_awvalid <= 1'b1;
      cfg_wvalid <= 1'b1;
      cfg_awaddr <= address;
      cfg_wdata <= data;
      waited = 0;
      cfg_edge;
      while (cfg_awready !== 1'b1 && waited < 40) begin
        cfg_edge;
        waited = waited + 1;
      end
      cfg_awvalid <= 1'b0;
      cfg_wvalid <= 1'b0;
      waited = 0;
      cfg_edge;
      while (cfg_bvalid !== 1'b1 && waited < 40) begin
        cfg_edge;
        waited = waited + 1;
      end
    end
  endtask

  task register_read(input [11:0] address, output [31:0] data);
    integer waited;
    begin
      cfg_arvalid <= 1'b1;
      cfg_araddr <= address;
      waited = 0;
      cfg_edge;
      while (cfg_arready !== 1'b1 && waited < 40) begin
        cfg_edge;
        waited = waited + 1;
      end
      cfg_arvalid <= 1'b0;
      waited = 0;
      cfg_edge;
      while (cfg_rvalid !== 1'b1 && waited < 40) begin
        cfg_edge;
        waited = waited + 1;
      end
      data = cfg_rdata;
    end
  endtask

  function [8*16-1:0] output_name(input integer index);
    case (index)
      12: output_name = "coh_req_valid";
      11: output_name = "coh_snp_credit";
      10: output_name = "coh_rsp_credit";
      9: output_name = "coh_snprsp_valid";
      8: output_name = "coh_link_ready";
      7: output_name = "rx_tready";
      6: output_name = "tx_tvalid";
      5: output_name = "cfg_awready";
      4: output_name = "cfg_wready";
      3: output_name = "cfg_bvalid";
      2: output_name = "cfg_arready";
      1: output_name = "cfg_rvalid";
      default: output_name = "scan_out";
    endcase
  endfunction

  reg [31:0] status;
  integer passed;
  integer failed;
  integer ready_cycle;

  initial begin
    status = 32'd0;
    ready_cycle = -1;
    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_cfg_n <= 1'b1;
    rst_core_n <= 1'b1;
    repeat (10) @(posedge clk_core);

    // Start-up, one connection, one request
    register_write(12'h008, 32'h0000_0100);
    register_write(12'h000, 32'h1);
    while (status[1] !== 1'b1 && cycle < 3000)
      register_read(12'h004, status);
    if (status[1] === 1'b1)
      ready_cycle = cycle;
    register_write(12'h020, 32'd3);
    register_write(12'h030, 32'd5);
    register_write(12'h024, 32'd1);
    @(posedge clk_core);
    rx_tvalid <= 1'b1;
    rx_tdest <= 8'd3;
    rx_tkeep <= {64{1'b1}};
    rx_tlast <= 1'b1;
    rx_tdata <= {16{32'hC0DE_0000}};
    @(posedge clk_core);
    while (rx_tready !== 1'b1 && cycle < RUN_CYCLES)
      @(posedge clk_core);
    rx_tvalid <= 1'b0;
    while (cycle < RUN_CYCLES)
      @(posedge clk_core);

    passed = 0;
    failed = 0;
    for (k = 0; k < OUTPUTS; k = k + 1)
      if (unknown_cycles[k] == 0) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("FAIL: %0s unknown in %0d cycles, first in cycle %0d", output_name(k), unknown_cycles[k],
                 first_unknown[k]);
      end
    // Progress, so that the outputs were seen doing something
    if (ready_cycle > 0) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("FAIL: STATUS.ready never rose");
    end
    if (owns_seen > 0 && snoop_answers > 0) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("FAIL: %0d own requests and %0d snoop answers seen", owns_seen, snoop_answers);
    end
    $display("engine ready in cycle %0d, %0d requests (%0d own), %0d snoop answers, %0d tx beats", ready_cycle,
             requests_seen, owns_seen, snoop_answers, transmitted);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
