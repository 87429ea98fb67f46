// ============================================================================
// ivh_hub.sv  Gossamer-IVH invalidation broadcast hub
// ============================================================================

module ivh_hub
  import ivh_pkg::*;
(
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,

  // ingress 0
  input  logic         ing0_valid,
  input  logic [127:0] ing0_msg,
  output logic         ing0_ready,

  // ingress 1
  input  logic         ing1_valid,
  input  logic [127:0] ing1_msg,
  output logic         ing1_ready,

  // ingress 2
  input  logic         ing2_valid,
  input  logic [127:0] ing2_msg,
  output logic         ing2_ready,

  // ingress 3
  input  logic         ing3_valid,
  input  logic [127:0] ing3_msg,
  output logic         ing3_ready,

  // multicast and ack return 0
  output logic         mc0_valid,
  output logic [127:0] mc0_msg,
  input  logic         mc0_credit,
  input  logic         ack0_valid,
  input  logic [3:0]   ack0_agent,
  input  logic [7:0]   ack0_epoch,
  input  logic [3:0]   ack0_count,

  // multicast and ack return 1
  output logic         mc1_valid,
  output logic [127:0] mc1_msg,
  input  logic         mc1_credit,
  input  logic         ack1_valid,
  input  logic [3:0]   ack1_agent,
  input  logic [7:0]   ack1_epoch,
  input  logic [3:0]   ack1_count,

  // multicast and ack return 2
  output logic         mc2_valid,
  output logic [127:0] mc2_msg,
  input  logic         mc2_credit,
  input  logic         ack2_valid,
  input  logic [3:0]   ack2_agent,
  input  logic [7:0]   ack2_epoch,
  input  logic [3:0]   ack2_count,

  // multicast and ack return 3
  output logic         mc3_valid,
  output logic [127:0] mc3_msg,
  input  logic         mc3_credit,
  input  logic         ack3_valid,
  input  logic [3:0]   ack3_agent,
  input  logic [7:0]   ack3_epoch,
  input  logic [3:0]   ack3_count,

  // multicast and ack return 4
  output logic         mc4_valid,
  output logic [127:0] mc4_msg,
  input  logic         mc4_credit,
  input  logic         ack4_valid,
  input  logic [3:0]   ack4_agent,
  input  logic [7:0]   ack4_epoch,
  input  logic [3:0]   ack4_count,

  // multicast and ack return 5
  output logic         mc5_valid,
  output logic [127:0] mc5_msg,
  input  logic         mc5_credit,
  input  logic         ack5_valid,
  input  logic [3:0]   ack5_agent,
  input  logic [7:0]   ack5_epoch,
  input  logic [3:0]   ack5_count,

  // multicast and ack return 6
  output logic         mc6_valid,
  output logic [127:0] mc6_msg,
  input  logic         mc6_credit,
  input  logic         ack6_valid,
  input  logic [3:0]   ack6_agent,
  input  logic [7:0]   ack6_epoch,
  input  logic [3:0]   ack6_count,

  // multicast and ack return 7
  output logic         mc7_valid,
  output logic [127:0] mc7_msg,
  input  logic         mc7_credit,
  input  logic         ack7_valid,
  input  logic [3:0]   ack7_agent,
  input  logic [7:0]   ack7_epoch,
  input  logic [3:0]   ack7_count,

  // sync completion
  output logic         cpl_valid,
  output logic [7:0]   cpl_source,
  output logic [7:0]   cpl_epoch,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic                                            reset_n;
  logic                                            mgmt_reset_n;

  logic [INGRESS_PORTS-1:0]                        ingress_valid;
  logic [INGRESS_PORTS-1:0][MESSAGE_BITS-1:0]      ingress_message;
  logic [INGRESS_PORTS-1:0]                        ingress_ready;
  logic [INGRESS_PORTS-1:0]                        ingress_head_valid;
  logic [INGRESS_PORTS-1:0][MESSAGE_BITS-1:0]      ingress_head_message;
  logic [INGRESS_PORTS-1:0]                        ingress_grant;
  logic [INGRESS_PORTS-1:0][INGRESS_LEVEL_BITS-1:0] ingress_level;
  logic [INGRESS_PORTS-1:0]                        ingress_enable;

  logic                                            grant_valid;
  logic [MESSAGE_BITS-1:0]                         grant_message;
  logic                                            queue_accept;
  logic [EPOCH_BITS-1:0]                           next_epoch;
  logic [EPOCH_BITS-1:0]                           release_epoch;
  logic                                            sync_write_valid;
  logic [EPOCH_BITS-1:0]                           sync_write_epoch;
  logic [SOURCE_BITS-1:0]                          sync_write_source;
  logic                                            head_valid;
  logic [MESSAGE_BITS-1:0]                         head_message;
  logic                                            head_open;
  logic                                            head_close;
  logic                                            head_pop;
  logic [QUEUE_LEVEL_BITS-1:0]                     queue_level;

  logic [AGENT_PORTS-1:0]                          port_enable;
  logic [AGENT_PORTS-1:0]                          skid_write;
  logic [AGENT_PORTS-1:0]                          skid_release;
  logic [AGENT_PORTS-1:0][CREDIT_BITS-1:0]         credit_limit;
  logic [AGENT_PORTS-1:0]                          port_flush;
  logic [AGENT_PORTS-1:0][CREDIT_BITS-1:0]         credit_outstanding;
  logic [AGENT_PORTS-1:0]                          credit_error;
  logic [AGENT_PORTS-1:0]                          port_busy;
  logic [AGENT_PORTS-1:0]                          multicast_valid;
  logic [AGENT_PORTS-1:0][MESSAGE_BITS-1:0]        multicast_message;
  logic [AGENT_PORTS-1:0]                          multicast_credit;

  logic                                            issue_valid;
  logic [EPOCH_BITS-1:0]                           issue_epoch;
  logic                                            issue_open;
  logic                                            issue_close;
  logic                                            issue_invalidation;

  logic [AGENT_PORTS-1:0]                          ack_valid;
  logic [AGENT_PORTS-1:0][AGENT_BITS-1:0]          ack_agent;
  logic [AGENT_PORTS-1:0][EPOCH_BITS-1:0]          ack_epoch;
  logic [AGENT_PORTS-1:0][COUNT_BITS-1:0]          ack_count;
  logic [AGENT_PORTS-1:0]                          ack_error;
  logic [AGENT_PORTS-1:0][EPOCH_BITS-1:0]          table_epoch;
  logic [AGENT_PORTS-1:0]                          table_known;
  logic [AGENT_PORTS-1:0][COUNT_BITS-1:0]          table_count;
  logic [AGENT_PORTS-1:0][EPOCH_SLOTS-1:0]         port_complete;
  logic [EPOCH_SLOTS-1:0]                          slot_closed;
  logic [EPOCH_SLOTS-1:0]                          retire_free;
  logic [EPOCH_BITS-1:0]                           retire_epoch;

  logic                                            cpl_valid_q;
  logic [SOURCE_BITS-1:0]                          cpl_source_q;
  logic [EPOCH_BITS-1:0]                           cpl_epoch_q;

  logic                                            access_valid;
  logic                                            access_write;
  logic [ADDRESS_BITS-1:0]                         access_address;
  logic [DATA_BITS-1:0]                            access_write_data;
  logic [DATA_BITS-1:0]                            access_read_data;

  // ---------------------------------------------------------------- port mapping
  assign ingress_valid[0]   = ing0_valid;
  assign ingress_message[0] = ing0_msg;
  assign ing0_ready           = ingress_ready[0];

  assign ingress_valid[1]   = ing1_valid;
  assign ingress_message[1] = ing1_msg;
  assign ing1_ready           = ingress_ready[1];

  assign ingress_valid[2]   = ing2_valid;
  assign ingress_message[2] = ing2_msg;
  assign ing2_ready           = ingress_ready[2];

  assign ingress_valid[3]   = ing3_valid;
  assign ingress_message[3] = ing3_msg;
  assign ing3_ready           = ingress_ready[3];

  assign mc0_valid             = multicast_valid[0];
  assign mc0_msg               = multicast_message[0];
  assign multicast_credit[0]   = mc0_credit;
  assign ack_valid[0]          = ack0_valid;
  assign ack_agent[0]          = ack0_agent;
  assign ack_epoch[0]          = ack0_epoch;
  assign ack_count[0]          = ack0_count;

  assign mc1_valid             = multicast_valid[1];
  assign mc1_msg               = multicast_message[1];
  assign multicast_credit[1]   = mc1_credit;
  assign ack_valid[1]          = ack1_valid;
  assign ack_agent[1]          = ack1_agent;
  assign ack_epoch[1]          = ack1_epoch;
  assign ack_count[1]          = ack1_count;

  assign mc2_valid             = multicast_valid[2];
  assign mc2_msg               = multicast_message[2];
  assign multicast_credit[2]   = mc2_credit;
  assign ack_valid[2]          = ack2_valid;
  assign ack_agent[2]          = ack2_agent;
  assign ack_epoch[2]          = ack2_epoch;
  assign ack_count[2]          = ack2_count;

  assign mc3_valid             = multicast_valid[3];
  assign mc3_msg               = multicast_message[3];
  assign multicast_credit[3]   = mc3_credit;
  assign ack_valid[3]          = ack3_valid;
  assign ack_agent[3]          = ack3_agent;
  assign ack_epoch[3]          = ack3_epoch;
  assign ack_count[3]          = ack3_count;

  assign mc4_valid             = multicast_valid[4];
  assign mc4_msg               = multicast_message[4];
  assign multicast_credit[4]   = mc4_credit;
  assign ack_valid[4]          = ack4_valid;
  assign ack_agent[4]          = ack4_agent;
  assign ack_epoch[4]          = ack4_epoch;
  assign ack_count[4]          = ack4_count;

  assign mc5_valid             = multicast_valid[5];
  assign mc5_msg               = multicast_message[5];
  assign multicast_credit[5]   = mc5_credit;
  assign ack_valid[5]          = ack5_valid;
  assign ack_agent[5]          = ack5_agent;
  assign ack_epoch[5]          = ack5_epoch;
  assign ack_count[5]          = ack5_count;

  assign mc6_valid             = multicast_valid[6];
  assign mc6_msg               = multicast_message[6];
  assign multicast_credit[6]   = mc6_credit;
  assign ack_valid[6]          = ack6_valid;
  assign ack_agent[6]          = ack6_agent;
  assign ack_epoch[6]          = ack6_epoch;
  assign ack_count[6]          = ack6_count;

  assign mc7_valid             = multicast_valid[7];
  assign mc7_msg               = multicast_message[7];
  assign multicast_credit[7]   = mc7_credit;
  assign ack_valid[7]          = ack7_valid;
  assign ack_agent[7]          = ack7_agent;
  assign ack_epoch[7]          = ack7_epoch;
  assign ack_count[7]          = ack7_count;

  // ---------------------------------------------------------------- resets
  ivh_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_n)
  );

  ivh_reset_sync u_mgmt_reset_sync (
    .clk         (mgmt_clk),
    .reset_in_n  (mgmt_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (mgmt_reset_n)
  );

  // ---------------------------------------------------------------- ingress
  for (genvar port = 0; port < INGRESS_PORTS; port++) begin : g_ingress
    ivh_ingress u_ingress (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .port_enable  (ingress_enable[port]),
      .port_valid   (ingress_valid[port]),
      .port_message (ingress_message[port]),
      .port_ready   (ingress_ready[port]),
      .head_valid   (ingress_head_valid[port]),
      .head_message (ingress_head_message[port]),
      .head_pop     (ingress_grant[port]),
      .level        (ingress_level[port])
    );
  end

  ivh_arbiter u_arbiter (
    .clk             (clk),
    .reset_n         (reset_n),
    .request         (ingress_head_valid),
    .request_message (ingress_head_message),
    .grant           (ingress_grant),
    .accept          (queue_accept),
    .grant_valid     (grant_valid),
    .grant_message   (grant_message)
  );

  // ---------------------------------------------------------------- ordered queue
  ivh_order_queue u_order_queue (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .grant_valid       (grant_valid),
    .grant_message     (grant_message),
    .accept            (queue_accept),
    .release_epoch     (release_epoch),
    .next_epoch        (next_epoch),
    .sync_write_valid  (sync_write_valid),
    .sync_write_epoch  (sync_write_epoch),
    .sync_write_source (sync_write_source),
    .head_valid        (head_valid),
    .head_message      (head_message),
    .head_open         (head_open),
    .head_close        (head_close),
    .head_pop          (head_pop),
    .level             (queue_level)
  );

  // ---------------------------------------------------------------- fan-out
  ivh_fanout u_fanout (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .port_enable        (port_enable),
    .port_flush         (port_flush),
    .head_valid         (head_valid),
    .head_epoch         (head_message[EPOCH_MSB:EPOCH_LSB]),
    .head_operation     (head_message[OPERATION_MSB:OPERATION_LSB]),
    .head_open          (head_open),
    .head_close         (head_close),
    .head_pop           (head_pop),
    .skid_write         (skid_write),
    .skid_release       (skid_release),
    .issue_valid        (issue_valid),
    .issue_epoch        (issue_epoch),
    .issue_open         (issue_open),
    .issue_close        (issue_close),
    .issue_invalidation (issue_invalidation)
  );

  // ---------------------------------------------------------------- agent ports and scoreboards
  for (genvar port = 0; port < AGENT_PORTS; port++) begin : g_port
    ivh_agent_port u_agent_port (
      .clk                (clk),
      .reset_n            (reset_n),
      .scan_en            (scan_en),
      .flush              (port_flush[port]),
      .skid_write         (skid_write[port]),
      .skid_message       (head_message),
      .skid_release       (skid_release[port]),
      .credit_limit       (credit_limit[port]),
      .credit_outstanding (credit_outstanding[port]),
      .credit_error       (credit_error[port]),
      .port_busy          (port_busy[port]),
      .multicast_valid    (multicast_valid[port]),
      .multicast_message  (multicast_message[port]),
      .multicast_credit   (multicast_credit[port])
    );

    ivh_scoreboard u_scoreboard (
      .clk                (clk),
      .reset_n            (reset_n),
      .scan_en            (scan_en),
      .port_enable        (port_enable[port]),
      .ack_valid          (ack_valid[port]),
      .ack_agent          (ack_agent[port]),
      .ack_epoch          (ack_epoch[port]),
      .ack_count          (ack_count[port]),
      .issue_valid        (issue_valid),
      .issue_epoch        (issue_epoch),
      .issue_open         (issue_open),
      .issue_invalidation (issue_invalidation),
      .table_epoch        (table_epoch[port]),
      .table_known        (table_known[port]),
      .table_count        (table_count[port]),
      .complete           (port_complete[port]),
      .ack_error          (ack_error[port])
    );
  end

  // ---------------------------------------------------------------- epoch table and retirement
  ivh_epoch_table u_epoch_table (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .issue_valid        (issue_valid),
    .issue_epoch        (issue_epoch),
    .issue_open         (issue_open),
    .issue_close        (issue_close),
    .issue_invalidation (issue_invalidation),
    .retire_free        (retire_free),
    .slot_closed        (slot_closed),
    .read_epoch         (table_epoch),
    .read_known         (table_known),
    .read_count         (table_count)
  );

  ivh_retire u_retire (
    .clk           (clk),
    .reset_n       (reset_n),
    .port_enable   (port_enable),
    .slot_closed   (slot_closed),
    .port_complete (port_complete),
    .retire_free   (retire_free),
    .retire_epoch  (retire_epoch)
  );

  // ---------------------------------------------------------------- sync completion
  ivh_completion u_completion (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .retire_epoch      (retire_epoch),
    .sync_write_valid  (sync_write_valid),
    .sync_write_epoch  (sync_write_epoch),
    .sync_write_source (sync_write_source),
    .release_epoch     (release_epoch),
    .cpl_valid_q       (cpl_valid_q),
    .cpl_source_q      (cpl_source_q),
    .cpl_epoch_q       (cpl_epoch_q)
  );

  assign cpl_valid  = cpl_valid_q && reset_n;
  assign cpl_source = cpl_source_q;
  assign cpl_epoch  = cpl_epoch_q;

  // ---------------------------------------------------------------- registers
  ivh_regs u_regs (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_read_data   (access_read_data),
    .ingress_enable     (ingress_enable),
    .port_enable        (port_enable),
    .credit_limit       (credit_limit),
    .port_flush         (port_flush),
    .ack_error          (ack_error),
    .credit_error       (credit_error),
    .credit_outstanding (credit_outstanding),
    .port_busy          (port_busy),
    .ingress_level      (ingress_level),
    .queue_level        (queue_level),
    .next_epoch         (next_epoch),
    .release_epoch      (release_epoch)
  );

  ivh_mgmt_bridge u_mgmt_bridge (
    .scan_en           (scan_en),
    .mgmt_clk          (mgmt_clk),
    .mgmt_reset_n      (mgmt_reset_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .reset_n           (reset_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  // ---------------------------------------------------------------- scan
  // The chains are stitched in layout, which drives these outputs then.
  assign scan_out = '0;

endmodule
