// ==============================================================================
// bpe_bus_reg.sv
// Update-bus output registers of one level
// ==============================================================================

module bpe_bus_reg
  import bpe_pkg::*;
#(
  parameter int NODE_W = L1_NODE_W
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [1:0]                in_valid,
  input  logic [1:0][NODE_W-1:0]    in_node,
  input  logic [1:0]                in_active,
  input  logic [1:0][BACKLOG_W-1:0] in_backlog,
  output logic [1:0]                out_valid,
  output logic [2*NODE_W-1:0]       out_node,
  output logic [1:0]                out_active,
  output logic [2*BACKLOG_W-1:0]    out_backlog
);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Fields hold while their lane is idle
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic                 lane_clk;
    logic [NODE_W-1:0]    node_q;
    logic                 active_q;
    logic [BACKLOG_W-1:0] backlog_q;

    bpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid[l] | rst),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (rst) begin
        node_q    <= '0;
        active_q  <= 1'b0;
        backlog_q <= '0;
      end else begin
        node_q    <= in_node[l];
        active_q  <= in_active[l];
        backlog_q <= in_backlog[l];
      end
    end

    assign out_node[l*NODE_W +: NODE_W]          = node_q;
    assign out_active[l]                         = active_q;
    assign out_backlog[l*BACKLOG_W +: BACKLOG_W] = backlog_q;
  end

endmodule
