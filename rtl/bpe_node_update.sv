// ==============================================================================
// bpe_node_update.sv
// Backlog add with saturation and bitmap update
// ==============================================================================

module bpe_node_update
  import bpe_pkg::*;
#(
  parameter int CHILDREN = 8
) (
  input  logic [BACKLOG_W-1:0] backlog,
  input  logic [CHILDREN-1:0]  bitmap,
  input  logic [DELTA_W-1:0]   delta,
  input  bitop_t               first,
  input  bitop_t               second,
  output logic [BACKLOG_W-1:0] new_backlog,
  output logic [CHILDREN-1:0]  new_bitmap,
  output logic                 underflow,
  output logic                 overflow,
  output logic                 changed,
  output logic                 active
);

  logic                 negative;
  logic [BACKLOG_W:0]   sum;
  logic                 saturated;
  logic [CHILDREN-1:0]  first_bitmap;

  // Backlog
  assign negative  = delta[DELTA_W-1];
  assign sum       = {1'b0, backlog} + {{(BACKLOG_W + 1 - DELTA_W){negative}}, delta};
  assign saturated = sum[BACKLOG_W];
  assign underflow = saturated & negative;
  assign overflow  = saturated & !negative;

  // The top sum bit is set only on a wrap, and the sign of the delta tells
  // which end was crossed.
  assign new_backlog = saturated ? {BACKLOG_W{!negative}} : sum[BACKLOG_W-1:0];

  // Bitmap, the second operation wins on a shared bit
  always_comb begin
    for (int i = 0; i < CHILDREN; i++) begin
      first_bitmap[i] = (first.valid & (first.child == 3'(i))) ? first.set : bitmap[i];
      new_bitmap[i]   = (second.valid & (second.child == 3'(i))) ? second.set : first_bitmap[i];
    end
  end

  // Active state and its change
  assign active  = (new_bitmap != '0);
  assign changed = (bitmap != '0) ^ active;

endmodule
