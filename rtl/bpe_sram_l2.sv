// ==============================================================================
// bpe_sram_l2.sv
// Level-2 bank: one 32x46 macro with gated clocks
// ==============================================================================

module bpe_sram_l2
  import bpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  read_en,
  input  logic [4:0]            read_addr,
  output logic [CODEWORD_W-1:0] read_data,
  input  logic                  write_en,
  input  logic [4:0]            write_addr,
  input  logic [CODEWORD_W-1:0] write_data
);

  logic          read_clk;
  logic          write_clk;
  logic [45:0] macro_rdata;

  // Read and write clocks
  bpe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_en),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  bpe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Macro, unused upper bits written as zero
  fakeregfile_32x46 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (macro_rdata),
    .wclk      (write_clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  ({{(46-CODEWORD_W){1'b0}}, write_data}),
    .wmask_in  ({46{1'b1}})
  );

  assign read_data = macro_rdata[CODEWORD_W-1:0];

endmodule
