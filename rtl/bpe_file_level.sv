// ==============================================================================
// bpe_file_level.sv
// Flip-flop file level with two reads and two writes
// ==============================================================================

module bpe_file_level
  import bpe_pkg::*;
#(
  parameter int LEVEL   = 3,
  parameter int NODE_W  = L3_NODE_W,
  parameter int ENTRIES = 64
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  group_t [STAGE_LAST:STAGE_FIRST] stage,
  input  logic [1:0]                      carry_in_valid,
  input  logic [1:0]                      carry_in_set,
  output logic [1:0]                      carry_valid,
  output logic [1:0]                      carry_set,
  output logic [1:0]                      bus_valid,
  output logic [1:0][NODE_W-1:0]          bus_node,
  output logic [1:0]                      bus_active,
  output logic [1:0][BACKLOG_W-1:0]       bus_backlog,
  output readback_t                       readback,
  output logic [1:0]                      sat_under,
  output logic [1:0]                      sat_over
);

  localparam int CHILDREN     = 4;
  localparam int CHILD_W      = $clog2(CHILDREN);
  localparam int FIELD_W      = CHILDREN + BACKLOG_W;
  localparam int NODES        = 1 << NODE_W;
  localparam int FIELDS       = NODES / ENTRIES;
  localparam int FIELD_BITS   = $clog2(FIELDS);
  localparam int READ_STAGE   = LEVEL + 3;
  localparam int UPDATE_STAGE = LEVEL + 4;

  // ============================================================================
  // Lanes at this level
  // ============================================================================
  logic [UPDATE_STAGE:READ_STAGE][1:0]               active;
  logic [UPDATE_STAGE:READ_STAGE][1:0]               reported;
  logic [UPDATE_STAGE:READ_STAGE][1:0][NODE_W-1:0]   node;
  logic [UPDATE_STAGE:READ_STAGE][1:0][CHILD_W-1:0]  child;
  logic [UPDATE_STAGE:READ_STAGE][1:0][DELTA_W-1:0]  delta;
  logic [UPDATE_STAGE:READ_STAGE]                    join_here;
  logic [UPDATE_STAGE:READ_STAGE]                    readback_due;

  for (genvar k = READ_STAGE; k <= UPDATE_STAGE; k++) begin : g_view
    bpe_lane_view #(
      .LEVEL   (LEVEL),
      .NODE_W  (NODE_W),
      .CHILD_W (CHILD_W)
    ) u_view (
      .group     (stage[k]),
      .active    (active[k]),
      .reported  (reported[k]),
      .node      (node[k]),
      .child     (child[k]),
      .delta     (delta[k]),
      .join_here (join_here[k]),
      .readback  (readback_due[k])
    );
  end

  // Lane register clocks
  logic [UPDATE_STAGE:READ_STAGE][1:0] lane_clk;

  for (genvar k = READ_STAGE; k <= UPDATE_STAGE; k++) begin : g_lane_gate
    for (genvar l = 0; l < 2; l++) begin : g_lane
      bpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (active[k][l] | rst),
        .test_enable (scan_en),
        .gated_clk   (lane_clk[k][l])
      );
    end
  end

  // ============================================================================
  // Read and forwarding select
  // ============================================================================
  logic [ENTRIES-1:0][FIELDS-1:0][FIELD_W-1:0] file_q;
  logic [1:0][FIELD_W-1:0]                     read_q;
  logic [1:0][1:0]                             forward_sel_q;
  logic [1:0][FIELD_W-1:0]                     result_q;

  for (genvar l = 0; l < 2; l++) begin : g_read
    logic [FIELDS-1:0][FIELD_W-1:0] read_word;
    logic [FIELD_W-1:0]             read_field;
    logic [FIELD_W-1:0]             lane_read_q;

    // Word, then node field within it
    assign read_word = file_q[node[READ_STAGE][l][NODE_W-1:FIELD_BITS]];

    if (FIELDS == 1) begin : g_single
      assign read_field = read_word[0];
    end else begin : g_packed
      assign read_field = read_word[node[READ_STAGE][l][FIELD_BITS-1:0]];
    end

    always_ff @(posedge lane_clk[READ_STAGE][l]) begin
      if (rst) begin
        lane_read_q <= '0;
      end else begin
        lane_read_q <= read_field;
      end
    end

    assign read_q[l] = lane_read_q;

    // The read misses only the write of the group one ahead, whose two
    // active lanes never hold the same node.
    always_ff @(posedge clk) begin
      for (int m = 0; m < 2; m++) begin
        forward_sel_q[l][m] <= active[UPDATE_STAGE][m] & (node[UPDATE_STAGE][m] == node[READ_STAGE][l]);
      end
    end
  end

  // ============================================================================
  // Combine and update
  // ============================================================================
  logic [1:0][FIELD_W-1:0]   base;
  logic [1:0]                carry_first;
  logic [1:0]                carry_second;
  logic [1:0][BACKLOG_W-1:0] new_backlog;
  logic [1:0][CHILDREN-1:0]  new_bitmap;
  logic [1:0][FIELD_W-1:0]   new_field;
  logic [1:0]                underflow;
  logic [1:0]                overflow;
  logic [1:0]                changed;
  logic [1:0]                new_active;

  // Lane 0 also takes lane 1's carry where the lanes meet
  assign carry_first[0]  = carry_in_valid[0];
  assign carry_second[0] = carry_in_valid[1] & join_here[UPDATE_STAGE];
  assign carry_first[1]  = carry_in_valid[1];
  assign carry_second[1] = 1'b0;

  for (genvar l = 0; l < 2; l++) begin : g_update
    bitop_t first;
    bitop_t second;

    assign base[l] = ({FIELD_W{!(|forward_sel_q[l])}} & read_q[l])
                   | ({FIELD_W{forward_sel_q[l][0]}} & result_q[0])
                   | ({FIELD_W{forward_sel_q[l][1]}} & result_q[1]);

    assign first.valid  = carry_first[l];
    assign first.set    = carry_in_set[l];
    assign first.child  = 3'(child[UPDATE_STAGE][l]);
    assign second.valid = carry_second[l];
    assign second.set   = carry_in_set[1];
    assign second.child = 3'(child[UPDATE_STAGE][1]);

    bpe_node_update #(
      .CHILDREN (CHILDREN)
    ) u_node_update (
      .backlog     (base[l][BACKLOG_W-1:0]),
      .bitmap      (base[l][FIELD_W-1:BACKLOG_W]),
      .delta       (delta[UPDATE_STAGE][l]),
      .first       (first),
      .second      (second),
      .new_backlog (new_backlog[l]),
      .new_bitmap  (new_bitmap[l]),
      .underflow   (underflow[l]),
      .overflow    (overflow[l]),
      .changed     (changed[l]),
      .active      (new_active[l])
    );

    assign new_field[l] = {new_bitmap[l], new_backlog[l]};

    logic [FIELD_W-1:0] lane_result_q;

    always_ff @(posedge lane_clk[UPDATE_STAGE][l]) begin
      if (rst) begin
        lane_result_q <= '0;
      end else begin
        lane_result_q <= new_field[l];
      end
    end

    assign result_q[l] = lane_result_q;
  end

  // ============================================================================
  // File write, one gate per node field
  // ============================================================================
  for (genvar w = 0; w < ENTRIES; w++) begin : g_word
    for (genvar f = 0; f < FIELDS; f++) begin : g_field
      logic [1:0]         hit;
      logic               field_clk;
      logic [FIELD_W-1:0] field_q;

      always_comb begin
        for (int l = 0; l < 2; l++) begin
          hit[l] = active[UPDATE_STAGE][l] & (node[UPDATE_STAGE][l] == NODE_W'(w * FIELDS + f));
        end
      end

      bpe_clock_gate u_gate (
        .clk         (clk),
        .enable      ((|hit) | rst),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
      );

      always_ff @(posedge field_clk) begin
        if (rst) begin
          field_q <= '0;
        end else begin
          field_q <= hit[0] ? new_field[0] : new_field[1];
        end
      end

      assign file_q[w][f] = field_q;
    end
  end

  // Update bus, registered outside
  assign bus_valid   = reported[UPDATE_STAGE];
  assign bus_node    = node[UPDATE_STAGE];
  assign bus_active  = new_active;
  assign bus_backlog = new_backlog;

  // ============================================================================
  // Carries, saturation and readback
  // ============================================================================
  logic readback_q;
  logic readback_folded_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_valid <= '0;
      sat_under   <= '0;
      sat_over    <= '0;
      readback_q  <= 1'b0;
    end else begin
      carry_valid <= active[UPDATE_STAGE] & changed;
      sat_under   <= active[UPDATE_STAGE] & underflow;
      sat_over    <= active[UPDATE_STAGE] & overflow;
      readback_q  <= readback_due[UPDATE_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    carry_set         <= new_active;
    readback_folded_q <= join_here[UPDATE_STAGE];
  end

  // Readback result of lane 1, or of lane 0 where it was folded in
  always_comb begin
    readback.valid   = readback_q;
    readback.backlog = result_q[!readback_folded_q][BACKLOG_W-1:0];
    readback.bitmap  = {{(8 - CHILDREN){1'b0}}, result_q[!readback_folded_q][FIELD_W-1:BACKLOG_W]};
  end

endmodule
