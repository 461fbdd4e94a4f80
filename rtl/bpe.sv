// ==============================================================================
// bpe.sv
// Backlog and active-state propagation engine, top level
// ==============================================================================

module bpe
  import bpe_pkg::*;
#(
  parameter int L3_ENTRIES = 64
) (
  // Main clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // Enqueue link
  input  logic                   enq_valid,
  input  logic [QID_W-1:0]       enq_qid,
  input  logic [LEN_W-1:0]       enq_len,
  input  logic                   enq_flag,
  output logic                   enq_ready,

  // Dequeue link
  input  logic                   deq_valid,
  input  logic [QID_W-1:0]       deq_qid,
  input  logic [LEN_W-1:0]       deq_len,
  input  logic                   deq_flag,
  output logic                   deq_ready,

  // Update bus, lane 1 in the upper half of each field
  output logic [1:0]             upd_l1_valid,
  output logic [2*L1_NODE_W-1:0] upd_l1_node,
  output logic [1:0]             upd_l1_active,
  output logic [2*BACKLOG_W-1:0] upd_l1_backlog,
  output logic [1:0]             upd_l2_valid,
  output logic [2*L2_NODE_W-1:0] upd_l2_node,
  output logic [1:0]             upd_l2_active,
  output logic [2*BACKLOG_W-1:0] upd_l2_backlog,
  output logic [1:0]             upd_l3_valid,
  output logic [2*L3_NODE_W-1:0] upd_l3_node,
  output logic [1:0]             upd_l3_active,
  output logic [2*BACKLOG_W-1:0] upd_l3_backlog,
  output logic [1:0]             upd_l4_valid,
  output logic [2*L4_NODE_W-1:0] upd_l4_node,
  output logic [1:0]             upd_l4_active,
  output logic [2*BACKLOG_W-1:0] upd_l4_backlog,
  output logic [1:0]             upd_l5_valid,
  output logic [2*L5_NODE_W-1:0] upd_l5_node,
  output logic [1:0]             upd_l5_active,
  output logic [2*BACKLOG_W-1:0] upd_l5_backlog,

  // Register ring
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [FLIT_W-1:0]      ring_in_data,
  output logic                   ring_out_valid,
  output logic [FLIT_W-1:0]      ring_out_data,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ============================================================================
  // Main-domain control
  // ============================================================================
  logic                  rst;
  logic                  clear;
  logic [L1_ADDR_W-1:0]  clear_addr;
  logic                  accept_enable;
  logic [3:0]            port_enable;
  logic                  inject_arm_l1;
  logic                  inject_arm_l2;
  logic [CODEWORD_W-1:0] inject_mask;
  logic                  inject_done_l1;
  logic                  inject_done_l2;
  logic                  ps_valid;
  kind_t                 ps_kind;
  logic [2:0]            ps_level;
  logic [QID_W-1:0]      ps_qid;
  logic                  ps_urgent;
  logic                  ps_grant;
  readback_t [5:1]       readback;
  ecc_report_t [1:0]     ecc_l1;
  ecc_report_t [1:0]     ecc_l2;
  logic [9:0]            sat_under;
  logic [9:0]            sat_over;
  logic                  cmd_req;
  logic [ADDR_W-1:0]     cmd_addr;
  logic [DATA_W-1:0]     cmd_data;
  logic                  cmd_ack;
  logic                  cmd_aborted;
  logic                  sts_req;
  logic                  sts_ack;
  status_t               sts_data;

  bpe_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rst            (rst),
    .clear          (clear),
    .clear_addr     (clear_addr),
    .accept_enable  (accept_enable),
    .port_enable    (port_enable),
    .inject_arm_l1  (inject_arm_l1),
    .inject_arm_l2  (inject_arm_l2),
    .inject_mask    (inject_mask),
    .inject_done_l1 (inject_done_l1),
    .inject_done_l2 (inject_done_l2),
    .ps_valid       (ps_valid),
    .ps_kind        (ps_kind),
    .ps_level       (ps_level),
    .ps_qid         (ps_qid),
    .ps_urgent      (ps_urgent),
    .ps_grant       (ps_grant),
    .readback       (readback),
    .ecc_l1         (ecc_l1),
    .ecc_l2         (ecc_l2),
    .sat_under      (sat_under),
    .sat_over       (sat_over),
    .cmd_req        (cmd_req),
    .cmd_addr       (cmd_addr),
    .cmd_data       (cmd_data),
    .cmd_ack        (cmd_ack),
    .cmd_aborted    (cmd_aborted),
    .sts_req        (sts_req),
    .sts_ack        (sts_ack),
    .sts_data       (sts_data)
  );

  // ============================================================================
  // Event intake and group pipeline
  // ============================================================================
  logic                                 ready;
  group_t                               issue;
  group_t [STAGE_LAST:STAGE_FIRST]      stage;

  bpe_intake u_intake (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .enq_valid     (enq_valid),
    .enq_qid       (enq_qid),
    .enq_len       (enq_len),
    .enq_flag      (enq_flag),
    .deq_valid     (deq_valid),
    .deq_qid       (deq_qid),
    .deq_len       (deq_len),
    .deq_flag      (deq_flag),
    .ready         (ready),
    .accept_enable (accept_enable),
    .ps_valid      (ps_valid),
    .ps_kind       (ps_kind),
    .ps_level      (ps_level),
    .ps_qid        (ps_qid),
    .ps_urgent     (ps_urgent),
    .ps_grant      (ps_grant),
    .issue         (issue)
  );

  // No event is accepted while the main reset pin is low
  assign enq_ready = ready & rst_n;
  assign deq_ready = ready & rst_n;

  bpe_group_pipe u_group_pipe (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .issue   (issue),
    .stage   (stage)
  );

  // ============================================================================
  // Levels
  // ============================================================================
  logic [1:0]                  carry1_valid;
  logic [1:0]                  carry1_set;
  logic [1:0]                  carry2_valid;
  logic [1:0]                  carry2_set;
  logic [1:0]                  carry3_valid;
  logic [1:0]                  carry3_set;
  logic [1:0]                  carry4_valid;
  logic [1:0]                  carry4_set;

  logic [1:0]                  l1_valid;
  logic [1:0][L1_NODE_W-1:0]   l1_node;
  logic [1:0]                  l1_active;
  logic [1:0][BACKLOG_W-1:0]   l1_backlog;
  logic [1:0]                  l2_valid;
  logic [1:0][L2_NODE_W-1:0]   l2_node;
  logic [1:0]                  l2_active;
  logic [1:0][BACKLOG_W-1:0]   l2_backlog;
  logic [1:0]                  l3_valid;
  logic [1:0][L3_NODE_W-1:0]   l3_node;
  logic [1:0]                  l3_active;
  logic [1:0][BACKLOG_W-1:0]   l3_backlog;
  logic [1:0]                  l4_valid;
  logic [1:0][L4_NODE_W-1:0]   l4_node;
  logic [1:0]                  l4_active;
  logic [1:0][BACKLOG_W-1:0]   l4_backlog;
  logic [1:0]                  l5_valid;
  logic [1:0][L5_NODE_W-1:0]   l5_node;
  logic [1:0]                  l5_active;
  logic [1:0]                  l5_enabled;
  logic [1:0][BACKLOG_W-1:0]   l5_backlog;

  bpe_level1 u_level1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .stage       (stage),
    .clear       (clear),
    .clear_addr  (clear_addr),
    .inject_arm  (inject_arm_l1),
    .inject_mask (inject_mask),
    .inject_done (inject_done_l1),
    .carry_valid (carry1_valid),
    .carry_set   (carry1_set),
    .bus_valid   (l1_valid),
    .bus_node    (l1_node),
    .bus_active  (l1_active),
    .bus_backlog (l1_backlog),
    .readback    (readback[1]),
    .ecc         (ecc_l1),
    .sat_under   (sat_under[1:0]),
    .sat_over    (sat_over[1:0])
  );

  bpe_level2 u_level2 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .stage          (stage),
    .clear          (clear),
    .clear_addr     (clear_addr[L2_ADDR_W-1:0]),
    .inject_arm     (inject_arm_l2),
    .inject_mask    (inject_mask),
    .inject_done    (inject_done_l2),
    .carry_in_valid (carry1_valid),
    .carry_in_set   (carry1_set),
    .carry_valid    (carry2_valid),
    .carry_set      (carry2_set),
    .bus_valid      (l2_valid),
    .bus_node       (l2_node),
    .bus_active     (l2_active),
    .bus_backlog    (l2_backlog),
    .readback       (readback[2]),
    .ecc            (ecc_l2),
    .sat_under      (sat_under[3:2]),
    .sat_over       (sat_over[3:2])
  );

  bpe_file_level #(
    .LEVEL   (3),
    .NODE_W  (L3_NODE_W),
    .ENTRIES (L3_ENTRIES)
  ) u_level3 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .stage          (stage),
    .carry_in_valid (carry2_valid),
    .carry_in_set   (carry2_set),
    .carry_valid    (carry3_valid),
    .carry_set      (carry3_set),
    .bus_valid      (l3_valid),
    .bus_node       (l3_node),
    .bus_active     (l3_active),
    .bus_backlog    (l3_backlog),
    .readback       (readback[3]),
    .sat_under      (sat_under[5:4]),
    .sat_over       (sat_over[5:4])
  );

  bpe_file_level #(
    .LEVEL   (4),
    .NODE_W  (L4_NODE_W),
    .ENTRIES (1 << L4_NODE_W)
  ) u_level4 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .stage          (stage),
    .carry_in_valid (carry3_valid),
    .carry_in_set   (carry3_set),
    .carry_valid    (carry4_valid),
    .carry_set      (carry4_set),
    .bus_valid      (l4_valid),
    .bus_node       (l4_node),
    .bus_active     (l4_active),
    .bus_backlog    (l4_backlog),
    .readback       (readback[4]),
    .sat_under      (sat_under[7:6]),
    .sat_over       (sat_over[7:6])
  );

  bpe_file_level #(
    .LEVEL   (5),
    .NODE_W  (L5_NODE_W),
    .ENTRIES (1 << L5_NODE_W)
  ) u_level5 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .stage          (stage),
    .carry_in_valid (carry4_valid),
    .carry_in_set   (carry4_set),
    .carry_valid    (),
    .carry_set      (),
    .bus_valid      (l5_valid),
    .bus_node       (l5_node),
    .bus_active     (l5_active),
    .bus_backlog    (l5_backlog),
    .readback       (readback[5]),
    .sat_under      (sat_under[9:8]),
    .sat_over       (sat_over[9:8])
  );

  // A disabled port reports itself inactive
  assign l5_enabled[0] = l5_active[0] & port_enable[l5_node[0]];
  assign l5_enabled[1] = l5_active[1] & port_enable[l5_node[1]];

  // ============================================================================
  // Update bus registers
  // ============================================================================
  bpe_bus_reg #(.NODE_W(L1_NODE_W)) u_bus_l1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (l1_valid),
    .in_node     (l1_node),
    .in_active   (l1_active),
    .in_backlog  (l1_backlog),
    .out_valid   (upd_l1_valid),
    .out_node    (upd_l1_node),
    .out_active  (upd_l1_active),
    .out_backlog (upd_l1_backlog)
  );

  bpe_bus_reg #(.NODE_W(L2_NODE_W)) u_bus_l2 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (l2_valid),
    .in_node     (l2_node),
    .in_active   (l2_active),
    .in_backlog  (l2_backlog),
    .out_valid   (upd_l2_valid),
    .out_node    (upd_l2_node),
    .out_active  (upd_l2_active),
    .out_backlog (upd_l2_backlog)
  );

  bpe_bus_reg #(.NODE_W(L3_NODE_W)) u_bus_l3 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (l3_valid),
    .in_node     (l3_node),
    .in_active   (l3_active),
    .in_backlog  (l3_backlog),
    .out_valid   (upd_l3_valid),
    .out_node    (upd_l3_node),
    .out_active  (upd_l3_active),
    .out_backlog (upd_l3_backlog)
  );

  bpe_bus_reg #(.NODE_W(L4_NODE_W)) u_bus_l4 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (l4_valid),
    .in_node     (l4_node),
    .in_active   (l4_active),
    .in_backlog  (l4_backlog),
    .out_valid   (upd_l4_valid),
    .out_node    (upd_l4_node),
    .out_active  (upd_l4_active),
    .out_backlog (upd_l4_backlog)
  );

  bpe_bus_reg #(.NODE_W(L5_NODE_W)) u_bus_l5 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (l5_valid),
    .in_node     (l5_node),
    .in_active   (l5_enabled),
    .in_backlog  (l5_backlog),
    .out_valid   (upd_l5_valid),
    .out_node    (upd_l5_node),
    .out_active  (upd_l5_active),
    .out_backlog (upd_l5_backlog)
  );

  // ============================================================================
  // Register ring
  // ============================================================================
  bpe_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cmd_req        (cmd_req),
    .cmd_addr       (cmd_addr),
    .cmd_data       (cmd_data),
    .cmd_ack        (cmd_ack),
    .cmd_aborted    (cmd_aborted),
    .sts_req        (sts_req),
    .sts_ack        (sts_ack),
    .sts_data       (sts_data)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
