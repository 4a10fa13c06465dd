// Mailbox engine between the NIC transport and one coherent host link

module mailbox_engine #(
    parameter int TRACKER_ENTRIES = 36
) (
    input  logic         clk_core,
    input  logic         clk_cfg_en,
    input  logic         rst_core_n,
    input  logic         rst_cfg_n,
    input  logic         scan_en,
    // Scan chains are stitched after placement.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out,

    input  logic         cfg_awvalid,
    output logic         cfg_awready,
    input  logic [11:0]  cfg_awaddr,
    input  logic         cfg_wvalid,
    output logic         cfg_wready,
    input  logic [31:0]  cfg_wdata,
    input  logic [3:0]   cfg_wstrb,
    output logic         cfg_bvalid,
    input  logic         cfg_bready,
    output logic [1:0]   cfg_bresp,
    input  logic         cfg_arvalid,
    output logic         cfg_arready,
    input  logic [11:0]  cfg_araddr,
    output logic         cfg_rvalid,
    input  logic         cfg_rready,
    output logic [31:0]  cfg_rdata,
    output logic [1:0]   cfg_rresp,

    output logic         coh_req_valid,
    output logic [1:0]   coh_req_opcode,
    output logic [5:0]   coh_req_tag,
    output logic [45:6]  coh_req_addr,
    input  logic         coh_req_credit,
    input  logic         coh_snp_valid,
    input  logic [1:0]   coh_snp_opcode,
    input  logic [7:0]   coh_snp_tag,
    input  logic [45:6]  coh_snp_addr,
    output logic         coh_snp_credit,
    input  logic         coh_rsp_valid,
    input  logic [1:0]   coh_rsp_opcode,
    input  logic [5:0]   coh_rsp_tag,
    input  logic [511:0] coh_rsp_data,
    output logic         coh_rsp_credit,
    output logic         coh_snprsp_valid,
    output logic [1:0]   coh_snprsp_opcode,
    output logic [7:0]   coh_snprsp_tag,
    output logic [511:0] coh_snprsp_data,
    input  logic         coh_snprsp_credit,
    output logic         coh_link_ready,
    input  logic         coh_agent_ready,

    input  logic         rx_tvalid,
    output logic         rx_tready,
    input  logic [511:0] rx_tdata,
    input  logic [63:0]  rx_tkeep,
    input  logic         rx_tlast,
    input  logic [7:0]   rx_tdest,
    output logic         tx_tvalid,
    input  logic         tx_tready,
    output logic [511:0] tx_tdata,
    output logic [63:0]  tx_tkeep,
    output logic         tx_tlast,
    output logic [7:0]   tx_tdest
);

    assign scan_out = 16'd0;

    // Clocks and resets
    // clk_cfg keeps its phase through a core reset, so its gate is enabled
    // by clk_cfg_en alone.
    logic clk_cfg;
    logic core_reset;
    logic cfg_reset;

    clock_gate u_clk_cfg_gate (
        .clock       (clk_core),
        .enable      (clk_cfg_en),
        .test_enable (scan_en),
        .gated_clock (clk_cfg)
    );

    reset_synchronizer u_core_reset_sync (
        .clock       (clk_core),
        .reset_n_pin (rst_core_n),
        .reset       (core_reset)
    );

    reset_synchronizer u_cfg_reset_sync (
        .clock       (clk_cfg),
        .reset_n_pin (rst_cfg_n),
        .reset       (cfg_reset)
    );

    // Configuration and status
    logic         control_enable;
    logic [31:0]  window_base;
    logic [15:0]  hold_limit;
    logic         running;
    logic         ready;
    logic         link_up;
    logic [31:0]  running_window_base;
    logic         startup_done;

    // Command channel
    logic         command_request;
    logic [2:0]   command_code;
    logic [7:0]   command_index;
    logic [127:0] command_data;
    logic         command_acknowledge;
    logic         command_refused;
    logic [127:0] command_read_data;

    // Counters
    logic [31:0]  count_requests;
    logic [31:0]  count_responses;
    logic [31:0]  count_hold_cycles;
    logic [31:0]  count_hold_drops;
    logic [31:0]  count_unprogrammed_drops;
    logic [31:0]  count_mismatch_drops;
    logic [31:0]  count_stray_grants;
    logic [31:0]  count_snoops;

    // Snoop pipeline
    logic         snoop_issue_valid;
    logic [1:0]   snoop_issue_opcode;
    logic [7:0]   snoop_issue_tag;
    logic [7:0]   snoop_issue_index;
    logic         snoop_issue_window_hit;
    logic         snoop_answer_valid;
    logic [1:0]   snoop_answer_opcode;
    logic [7:0]   snoop_answer_tag;
    logic [511:0] snoop_line_data;

    // Grants and response slots
    logic           grant_valid;
    logic [1:0]     grant_opcode;
    logic [5:0]     grant_tag;
    logic           grant_accept;
    logic           grant_keep_data;
    logic           grant_startup;
    logic [7:0]     grant_index;
    logic [63:0]    grant_mask;
    logic [1:0]     slot_valid;
    logic [1:0]     slot_load;
    logic           slot_load_readback;
    logic [1:0]     slot_readback;
    logic [1:0]     slot_startup;
    logic [1:0][7:0]   slot_index;
    logic [1:0][5:0]   slot_tag;
    logic [1:0][63:0]  slot_mask;
    logic [1:0][511:0] slot_data;
    logic [1:0]     slot_release;

    // Requests to the agent
    logic         request_push_valid;
    logic         request_push_read;
    logic [5:0]   request_push_tag;
    logic [7:0]   request_push_index;
    logic         request_sent_valid;
    logic [5:0]   request_sent_tag;

    // Tracker and line buffer
    logic         allocate_request_valid;
    logic [6:0]   allocate_request_core;
    logic [63:0]  allocate_request_mask;
    logic         allocate_request_grant;
    logic [5:0]   allocate_tag;
    logic         write_done_valid;
    logic [1:0]   write_done_action;
    logic [5:0]   write_done_tag;
    logic [7:0]   write_done_index;
    logic         request_merge_valid;
    logic         request_merge_full;
    logic [6:0]   request_merge_core;
    logic [5:0]   request_merge_tag;
    logic [63:0]  request_merge_mask;
    logic [511:0] request_merge_data;
    logic         request_merge_taken;

    // Read-back and transmit
    logic         parser_ready;
    logic         readback_valid;
    logic         readback_startup;
    logic [7:0]   readback_index;
    logic [30:0]  readback_sequence_word;
    logic [5:0]   readback_tag;
    logic         readback_done_valid;
    logic [5:0]   readback_done_tag;
    logic [6:0]   readback_done_core;
    logic [127:0] transmit_pending;
    logic         transmit_request;
    logic [6:0]   transmit_core;
    logic         transmit_grant;
    logic         transmit_data_valid;
    logic [511:0] transmit_data;
    logic         line_valid;
    logic         line_ready;
    logic [511:0] line_data;
    logic [7:0]   line_destination;

    // Receive beats
    logic         beat_valid;
    logic         beat_ready;
    logic [511:0] beat_data;
    logic [63:0]  beat_keep;
    logic [7:0]   beat_destination;

    // Core state shared by the request path, parser and commands
    logic [127:0] pending;
    logic         request_active;
    logic [255:0] connection_valid;
    logic         response_clear_valid;
    logic [6:0]   response_clear_core;
    logic         pending_clear_valid;
    logic [6:0]   pending_clear_core;
    logic         connection_set_valid;
    logic         connection_clear_valid;
    logic         hold_flag_valid;
    logic [7:0]   hold_flag_connection;
    logic         hold_flag_clear;

    // Table ports
    logic         lookup_request;
    logic [7:0]   lookup_index;
    logic         lookup_grant;
    logic         lookup_data_valid;
    logic         connection_command_request;
    logic         connection_command_write;
    logic         connection_command_hold;
    logic         connection_command_grant;
    logic         connection_command_data_valid;
    logic [127:0] connection_read_data;
    logic         record_command_request;
    logic         record_command_write;
    logic         record_command_grant;
    logic         record_command_data_valid;
    logic         parser_request;
    logic         parser_write;
    logic [7:0]   parser_index;
    logic [31:0]  parser_write_data;
    logic         parser_grant;
    logic         parser_data_valid;
    logic         stamp_request;
    logic         stamp_write;
    logic [7:0]   stamp_index;
    logic [31:0]  stamp_write_data;
    logic         stamp_grant;
    logic         stamp_data_valid;
    logic [31:0]  record_read_data;

    register_file u_register_file (
        .clk_cfg                  (clk_cfg),
        .reset                    (cfg_reset),
        .test_enable              (scan_en),
        .cfg_awvalid              (cfg_awvalid),
        .cfg_awready              (cfg_awready),
        .cfg_awaddr               (cfg_awaddr),
        .cfg_wvalid               (cfg_wvalid),
        .cfg_wready               (cfg_wready),
        .cfg_wdata                (cfg_wdata),
        .cfg_wstrb                (cfg_wstrb),
        .cfg_bvalid               (cfg_bvalid),
        .cfg_bready               (cfg_bready),
        .cfg_bresp                (cfg_bresp),
        .cfg_arvalid              (cfg_arvalid),
        .cfg_arready              (cfg_arready),
        .cfg_araddr               (cfg_araddr),
        .cfg_rvalid               (cfg_rvalid),
        .cfg_rready               (cfg_rready),
        .cfg_rdata                (cfg_rdata),
        .cfg_rresp                (cfg_rresp),
        .control_enable           (control_enable),
        .window_base              (window_base),
        .hold_limit               (hold_limit),
        .command_request          (command_request),
        .command_code             (command_code),
        .command_index            (command_index),
        .command_data             (command_data),
        .command_acknowledge      (command_acknowledge),
        .command_refused          (command_refused),
        .command_read_data        (command_read_data),
        .core_reset               (core_reset),
        .running                  (running),
        .ready                    (ready),
        .link_up                  (link_up),
        .running_window_base      (running_window_base),
        .hold_flag_valid          (hold_flag_valid),
        .hold_flag_connection     (hold_flag_connection),
        .count_requests           (count_requests),
        .count_responses          (count_responses),
        .count_hold_cycles        (count_hold_cycles),
        .count_hold_drops         (count_hold_drops),
        .count_unprogrammed_drops (count_unprogrammed_drops),
        .count_mismatch_drops     (count_mismatch_drops),
        .count_stray_grants       (count_stray_grants),
        .count_snoops             (count_snoops),
        .connection_valid         (connection_valid)
    );

    engine_control u_engine_control (
        .clock               (clk_core),
        .reset               (core_reset),
        .test_enable         (scan_en),
        .control_enable      (control_enable),
        .window_base         (window_base),
        .startup_done        (startup_done),
        .running             (running),
        .running_window_base (running_window_base),
        .ready               (ready)
    );

    command_port u_command_port (
        .clock                  (clk_core),
        .reset                  (core_reset),
        .test_enable            (scan_en),
        .ready                  (ready),
        .command_request        (command_request),
        .command_code           (command_code),
        .command_index          (command_index),
        .command_acknowledge    (command_acknowledge),
        .command_refused        (command_refused),
        .command_read_data      (command_read_data),
        .connection_request     (connection_command_request),
        .connection_write       (connection_command_write),
        .connection_grant       (connection_command_grant),
        .connection_data_valid  (connection_command_data_valid),
        .connection_read_data   (connection_read_data),
        .record_request         (record_command_request),
        .record_write           (record_command_write),
        .record_grant           (record_command_grant),
        .record_data_valid      (record_command_data_valid),
        .record_read_data       (record_read_data),
        .connection_hold        (connection_command_hold),
        .connection_valid       (connection_valid),
        .pending                (pending),
        .request_active         (request_active),
        .request_destination    (beat_destination),
        .connection_set_valid   (connection_set_valid),
        .connection_clear_valid (connection_clear_valid),
        .pending_clear_valid    (pending_clear_valid),
        .pending_clear_core     (pending_clear_core),
        .hold_flag_clear        (hold_flag_clear)
    );

    coherent_port #(
        .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_coherent_port (
        .clock                  (clk_core),
        .reset                  (core_reset),
        .test_enable            (scan_en),
        .coh_req_valid          (coh_req_valid),
        .coh_req_opcode         (coh_req_opcode),
        .coh_req_tag            (coh_req_tag),
        .coh_req_addr           (coh_req_addr),
        .coh_req_credit         (coh_req_credit),
        .coh_snp_valid          (coh_snp_valid),
        .coh_snp_opcode         (coh_snp_opcode),
        .coh_snp_tag            (coh_snp_tag),
        .coh_snp_addr           (coh_snp_addr),
        .coh_snp_credit         (coh_snp_credit),
        .coh_rsp_valid          (coh_rsp_valid),
        .coh_rsp_opcode         (coh_rsp_opcode),
        .coh_rsp_tag            (coh_rsp_tag),
        .coh_rsp_data           (coh_rsp_data),
        .coh_rsp_credit         (coh_rsp_credit),
        .coh_snprsp_valid       (coh_snprsp_valid),
        .coh_snprsp_opcode      (coh_snprsp_opcode),
        .coh_snprsp_tag         (coh_snprsp_tag),
        .coh_snprsp_data        (coh_snprsp_data),
        .coh_snprsp_credit      (coh_snprsp_credit),
        .coh_link_ready         (coh_link_ready),
        .coh_agent_ready        (coh_agent_ready),
        .running                (running),
        .running_window_base    (running_window_base),
        .link_up                (link_up),
        .snoop_issue_valid      (snoop_issue_valid),
        .snoop_issue_opcode     (snoop_issue_opcode),
        .snoop_issue_tag        (snoop_issue_tag),
        .snoop_issue_index      (snoop_issue_index),
        .snoop_issue_window_hit (snoop_issue_window_hit),
        .snoop_answer_valid     (snoop_answer_valid),
        .snoop_answer_opcode    (snoop_answer_opcode),
        .snoop_answer_tag       (snoop_answer_tag),
        .snoop_answer_data      (snoop_line_data),
        .grant_valid            (grant_valid),
        .grant_opcode           (grant_opcode),
        .grant_tag              (grant_tag),
        .grant_accept           (grant_accept),
        .grant_keep_data        (grant_keep_data),
        .grant_startup          (grant_startup),
        .grant_index            (grant_index),
        .grant_mask             (grant_mask),
        .slot_valid             (slot_valid),
        .slot_load              (slot_load),
        .slot_load_readback     (slot_load_readback),
        .slot_readback          (slot_readback),
        .slot_startup           (slot_startup),
        .slot_index             (slot_index),
        .slot_tag               (slot_tag),
        .slot_mask              (slot_mask),
        .slot_data              (slot_data),
        .slot_release           (slot_release),
        .request_push_valid     (request_push_valid),
        .request_push_read      (request_push_read),
        .request_push_tag       (request_push_tag),
        .request_push_index     (request_push_index),
        .request_sent_valid     (request_sent_valid),
        .request_sent_tag       (request_sent_tag),
        .count_snoops           (count_snoops),
        .count_stray_grants     (count_stray_grants)
    );

    line_tracker #(
        .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_line_tracker (
        .clock                  (clk_core),
        .reset                  (core_reset),
        .test_enable            (scan_en),
        .running                (running),
        .snoop_issue_valid      (snoop_issue_valid),
        .snoop_issue_opcode     (snoop_issue_opcode),
        .snoop_issue_tag        (snoop_issue_tag),
        .snoop_issue_index      (snoop_issue_index),
        .snoop_issue_window_hit (snoop_issue_window_hit),
        .snoop_answer_valid     (snoop_answer_valid),
        .snoop_answer_opcode    (snoop_answer_opcode),
        .snoop_answer_tag       (snoop_answer_tag),
        .grant_valid            (grant_valid),
        .grant_opcode           (grant_opcode),
        .grant_tag              (grant_tag),
        .grant_accept           (grant_accept),
        .grant_keep_data        (grant_keep_data),
        .grant_startup          (grant_startup),
        .grant_index            (grant_index),
        .grant_mask             (grant_mask),
        .allocate_request_valid (allocate_request_valid),
        .allocate_request_core  (allocate_request_core),
        .allocate_request_mask  (allocate_request_mask),
        .allocate_request_grant (allocate_request_grant),
        .allocate_tag           (allocate_tag),
        .request_push_valid     (request_push_valid),
        .request_push_read      (request_push_read),
        .request_push_tag       (request_push_tag),
        .request_push_index     (request_push_index),
        .request_sent_valid     (request_sent_valid),
        .request_sent_tag       (request_sent_tag),
        .write_done_valid       (write_done_valid),
        .write_done_action      (write_done_action),
        .write_done_tag         (write_done_tag),
        .write_done_index       (write_done_index),
        .readback_done_valid    (readback_done_valid),
        .readback_done_tag      (readback_done_tag),
        .readback_done_core     (readback_done_core),
        .transmit_pending       (transmit_pending),
        .startup_done           (startup_done)
    );

    line_buffer u_line_buffer (
        .clock                  (clk_core),
        .reset                  (core_reset),
        .test_enable            (scan_en),
        .snoop_issue_valid      (snoop_issue_valid),
        .snoop_issue_index      (snoop_issue_index),
        .snoop_line_data        (snoop_line_data),
        .slot_valid             (slot_valid),
        .slot_load              (slot_load),
        .slot_load_readback     (slot_load_readback),
        .slot_readback          (slot_readback),
        .slot_startup           (slot_startup),
        .slot_index             (slot_index),
        .slot_tag               (slot_tag),
        .slot_mask              (slot_mask),
        .slot_data              (slot_data),
        .slot_release           (slot_release),
        .request_merge_valid    (request_merge_valid),
        .request_merge_full     (request_merge_full),
        .request_merge_core     (request_merge_core),
        .request_merge_tag      (request_merge_tag),
        .request_merge_mask     (request_merge_mask),
        .request_merge_data     (request_merge_data),
        .request_merge_taken    (request_merge_taken),
        .parser_ready           (parser_ready),
        .readback_valid         (readback_valid),
        .readback_startup       (readback_startup),
        .readback_index         (readback_index),
        .readback_sequence_word (readback_sequence_word),
        .readback_tag           (readback_tag),
        .transmit_request       (transmit_request),
        .transmit_core          (transmit_core),
        .transmit_grant         (transmit_grant),
        .transmit_data_valid    (transmit_data_valid),
        .transmit_data          (transmit_data),
        .write_done_valid       (write_done_valid),
        .write_done_action      (write_done_action),
        .write_done_tag         (write_done_tag),
        .write_done_index       (write_done_index)
    );

    request_path u_request_path (
        .clock                    (clk_core),
        .reset                    (core_reset),
        .test_enable              (scan_en),
        .beat_valid               (beat_valid),
        .beat_ready               (beat_ready),
        .beat_data                (beat_data),
        .beat_keep                (beat_keep),
        .beat_destination         (beat_destination),
        .lookup_request           (lookup_request),
        .lookup_index             (lookup_index),
        .lookup_grant             (lookup_grant),
        .lookup_data_valid        (lookup_data_valid),
        .connection_read_data     (connection_read_data),
        .stamp_request            (stamp_request),
        .stamp_write              (stamp_write),
        .stamp_index              (stamp_index),
        .stamp_write_data         (stamp_write_data),
        .stamp_grant              (stamp_grant),
        .stamp_data_valid         (stamp_data_valid),
        .record_read_data         (record_read_data),
        .pending                  (pending),
        .request_active           (request_active),
        .connection_valid         (connection_valid),
        .response_clear_valid     (response_clear_valid),
        .response_clear_core      (response_clear_core),
        .command_clear_valid      (pending_clear_valid),
        .command_clear_core       (pending_clear_core),
        .connection_set_valid     (connection_set_valid),
        .connection_clear_valid   (connection_clear_valid),
        .connection_command_index (command_index),
        .hold_limit               (hold_limit),
        .hold_flag_valid          (hold_flag_valid),
        .hold_flag_connection     (hold_flag_connection),
        .hold_flag_clear          (hold_flag_clear),
        .allocate_request_valid   (allocate_request_valid),
        .allocate_request_core    (allocate_request_core),
        .allocate_request_mask    (allocate_request_mask),
        .allocate_request_grant   (allocate_request_grant),
        .allocate_tag             (allocate_tag),
        .request_merge_valid      (request_merge_valid),
        .request_merge_full       (request_merge_full),
        .request_merge_core       (request_merge_core),
        .request_merge_tag        (request_merge_tag),
        .request_merge_mask       (request_merge_mask),
        .request_merge_data       (request_merge_data),
        .request_merge_taken      (request_merge_taken),
        .count_requests           (count_requests),
        .count_hold_cycles        (count_hold_cycles),
        .count_hold_drops         (count_hold_drops),
        .count_unprogrammed_drops (count_unprogrammed_drops)
    );

    response_parser u_response_parser (
        .clock                (clk_core),
        .reset                (core_reset),
        .test_enable          (scan_en),
        .readback_valid       (readback_valid),
        .readback_startup     (readback_startup),
        .readback_index       (readback_index),
        .readback_sequence_word (readback_sequence_word),
        .readback_tag         (readback_tag),
        .parser_ready         (parser_ready),
        .parser_request       (parser_request),
        .parser_write         (parser_write),
        .parser_index         (parser_index),
        .parser_write_data    (parser_write_data),
        .parser_grant         (parser_grant),
        .parser_data_valid    (parser_data_valid),
        .record_read_data     (record_read_data),
        .connection_valid     (connection_valid),
        .pending              (pending),
        .response_clear_valid (response_clear_valid),
        .response_clear_core  (response_clear_core),
        .readback_done_valid  (readback_done_valid),
        .readback_done_tag    (readback_done_tag),
        .readback_done_core   (readback_done_core),
        .transmit_pending     (transmit_pending),
        .transmit_request     (transmit_request),
        .transmit_core        (transmit_core),
        .transmit_grant       (transmit_grant),
        .transmit_data_valid  (transmit_data_valid),
        .transmit_data        (transmit_data),
        .line_valid           (line_valid),
        .line_ready           (line_ready),
        .line_data            (line_data),
        .line_destination     (line_destination),
        .count_responses      (count_responses),
        .count_mismatch_drops (count_mismatch_drops)
    );

    connection_table u_connection_table (
        .clock              (clk_core),
        .reset              (core_reset),
        .test_enable        (scan_en),
        .lookup_request     (lookup_request),
        .lookup_index       (lookup_index),
        .lookup_grant       (lookup_grant),
        .lookup_data_valid  (lookup_data_valid),
        .command_request    (connection_command_request),
        .command_write      (connection_command_write),
        .command_hold       (connection_command_hold),
        .command_index      (command_index),
        .command_write_data (command_data),
        .command_grant      (connection_command_grant),
        .command_data_valid (connection_command_data_valid),
        .read_data          (connection_read_data)
    );

    line_table u_line_table (
        .clock              (clk_core),
        .reset              (core_reset),
        .test_enable        (scan_en),
        .command_request    (record_command_request),
        .command_write      (record_command_write),
        .command_index      (command_index),
        .command_write_data (command_data[31:0]),
        .command_grant      (record_command_grant),
        .command_data_valid (record_command_data_valid),
        .parser_request     (parser_request),
        .parser_write       (parser_write),
        .parser_index       (parser_index),
        .parser_write_data  (parser_write_data),
        .parser_grant       (parser_grant),
        .parser_data_valid  (parser_data_valid),
        .stamp_request      (stamp_request),
        .stamp_write        (stamp_write),
        .stamp_index        (stamp_index),
        .stamp_write_data   (stamp_write_data),
        .stamp_grant        (stamp_grant),
        .stamp_data_valid   (stamp_data_valid),
        .read_data          (record_read_data)
    );

    stream_receive u_stream_receive (
        .clock            (clk_core),
        .reset            (core_reset),
        .test_enable      (scan_en),
        .accept_enable    (ready),
        .rx_tvalid        (rx_tvalid),
        .rx_tready        (rx_tready),
        .rx_tdata         (rx_tdata),
        .rx_tkeep         (rx_tkeep),
        .rx_tlast         (rx_tlast),
        .rx_tdest         (rx_tdest),
        .beat_valid       (beat_valid),
        .beat_ready       (beat_ready),
        .beat_data        (beat_data),
        .beat_keep        (beat_keep),
        .beat_destination (beat_destination)
    );

    stream_transmit u_stream_transmit (
        .clock            (clk_core),
        .reset            (core_reset),
        .test_enable      (scan_en),
        .line_valid       (line_valid),
        .line_ready       (line_ready),
        .line_data        (line_data),
        .line_destination (line_destination),
        .tx_tvalid        (tx_tvalid),
        .tx_tready        (tx_tready),
        .tx_tdata         (tx_tdata),
        .tx_tkeep         (tx_tkeep),
        .tx_tlast         (tx_tlast),
        .tx_tdest         (tx_tdest)
    );

endmodule
