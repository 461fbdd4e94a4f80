// ==============================================================================
// bpe_sram_l1.sv
// Level-1 bank: one 128x64 macro with gated clocks
// ==============================================================================

module bpe_sram_l1
  import bpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  read_en,
  input  logic [6:0]            read_addr,
  output logic [CODEWORD_W-1:0] read_data,
  input  logic                  write_en,
  input  logic [6:0]            write_addr,
  input  logic [CODEWORD_W-1:0] write_data
);

  logic          read_clk;
  logic          write_clk;
  logic [63:0] macro_rdata;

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
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (macro_rdata),
    .wclk      (write_clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  ({{(64-CODEWORD_W){1'b0}}, write_data}),
    .wmask_in  ({64{1'b1}})
  );

  assign read_data = macro_rdata[CODEWORD_W-1:0];

endmodule
