// ==============================================================================
// bpe_lane_view.sv
// What each lane of a group does at one level
// ==============================================================================

module bpe_lane_view
  import bpe_pkg::*;
#(
  parameter int LEVEL   = 1,
  parameter int NODE_W  = L1_NODE_W,
  parameter int CHILD_W = 3
) (
  input  group_t                  group,
  output logic [1:0]              active,
  output logic [1:0]              reported,
  output logic [1:0][NODE_W-1:0]  node,
  output logic [1:0][CHILD_W-1:0] child,
  output logic [1:0][DELTA_W-1:0] delta,
  output logic                    join_here,
  output logic                    readback
);

  localparam int         PORT_LEVEL = 5;
  localparam logic [2:0] LEVEL_ID   = 3'(LEVEL);

  logic joined;
  logic lane1_event;
  logic lane1_target;

  assign joined       = (group.join_level != '0) & (LEVEL_ID >= group.join_level);
  assign join_here    = (group.join_level == LEVEL_ID);
  assign lane1_event  = (group.lane1.kind == KIND_EVENT);
  assign lane1_target = (group.lane1.level == LEVEL_ID);

  // Lane activity
  assign active[0] = group.lane0.valid;
  assign active[1] = group.lane1.valid & (lane1_event | lane1_target) & !joined;

  // Bus entries, port-enable announcements at the port level only
  assign reported[0] = active[0];
  assign reported[1] = active[1] & (lane1_event | ((LEVEL == PORT_LEVEL) & (group.lane1.kind == KIND_ANNOUNCE)));

  // Node and child index
  assign node[0]  = group.lane0.qid[QID_W-1 -: NODE_W];
  assign node[1]  = group.lane1.qid[QID_W-1 -: NODE_W];
  assign child[0] = group.lane0.qid[QID_W-NODE_W-1 -: CHILD_W];
  assign child[1] = group.lane1.qid[QID_W-NODE_W-1 -: CHILD_W];

  // Lane 0 carries both deltas from the level where the lanes meet
  assign delta[0] = joined ? group.delta_sum : group.lane0.delta;
  assign delta[1] = group.lane1.delta;

  assign readback = group.lane1.valid & (group.lane1.kind == KIND_READBACK) & lane1_target;

endmodule
