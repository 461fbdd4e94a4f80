// ==============================================================================
// bpe_group_pipe.sv
// Issued groups, one register stage per cycle
// ==============================================================================

module bpe_group_pipe
  import bpe_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  group_t                          issue,
  output group_t [STAGE_LAST:STAGE_FIRST] stage
);

  assign stage[STAGE_FIRST] = issue;

  // Only the lane valid bits are reset, because every unit qualifies the
  // other fields with them.
  for (genvar k = STAGE_FIRST; k < STAGE_LAST; k++) begin : g_stage
    always_ff @(posedge clk) begin
      stage[k+1] <= stage[k];
      if (rst) begin
        stage[k+1].lane0.valid <= 1'b0;
        stage[k+1].lane1.valid <= 1'b0;
      end
    end
  end

endmodule
