// ==============================================================================
// scan_shift_tb.sv
// Shift of a known pattern through every scan chain
// ==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 9;
  localparam int  RING_CHAIN = 8;
  localparam real PERIOD     = 10.0;

  // ============================================================================
  // Clocks and ports
  // ============================================================================
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  // Both clocks shift at 100 MHz. ring_clk lags by a quarter period, so the
  // two domains never share an edge.
  initial begin
    #(2 * PERIOD);
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(2 * PERIOD + PERIOD / 4);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [1:0]  upd_l1_valid, upd_l2_valid, upd_l3_valid, upd_l4_valid, upd_l5_valid;
  logic [1:0]  upd_l1_active, upd_l2_active, upd_l3_active, upd_l4_active, upd_l5_active;
  logic [55:0] upd_l1_backlog, upd_l2_backlog, upd_l3_backlog, upd_l4_backlog, upd_l5_backlog;
  logic [21:0] upd_l1_node;
  logic [15:0] upd_l2_node;
  logic [11:0] upd_l3_node;
  logic [7:0]  upd_l4_node;
  logic [3:0]  upd_l5_node;
  logic        enq_ready, deq_ready, ring_out_valid;
  logic [47:0] ring_out_data;

  bpe dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .enq_valid      (1'b0),
    .enq_qid        (14'd0),
    .enq_len        (14'd0),
    .enq_flag       (1'b0),
    .enq_ready      (enq_ready),
    .deq_valid      (1'b0),
    .deq_qid        (14'd0),
    .deq_len        (14'd0),
    .deq_flag       (1'b0),
    .deq_ready      (deq_ready),
    .upd_l1_valid   (upd_l1_valid),
    .upd_l1_node    (upd_l1_node),
    .upd_l1_active  (upd_l1_active),
    .upd_l1_backlog (upd_l1_backlog),
    .upd_l2_valid   (upd_l2_valid),
    .upd_l2_node    (upd_l2_node),
    .upd_l2_active  (upd_l2_active),
    .upd_l2_backlog (upd_l2_backlog),
    .upd_l3_valid   (upd_l3_valid),
    .upd_l3_node    (upd_l3_node),
    .upd_l3_active  (upd_l3_active),
    .upd_l3_backlog (upd_l3_backlog),
    .upd_l4_valid   (upd_l4_valid),
    .upd_l4_node    (upd_l4_node),
    .upd_l4_active  (upd_l4_active),
    .upd_l4_backlog (upd_l4_backlog),
    .upd_l5_valid   (upd_l5_valid),
    .upd_l5_node    (upd_l5_node),
    .upd_l5_active  (upd_l5_active),
    .upd_l5_backlog (upd_l5_backlog),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ============================================================================
  // Pattern
  // ============================================================================
  // A 16-bit LFSR (taps 16, 14, 13, 11) seeded by the chain number, so that no
  // shift of the sequence by a few places matches itself and a chain that is
  // one flop long or short fails.
  function automatic bit [15:0] lfsr_step(bit [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // probe(chain, position) returns the QN of each flop in the chain order file
  `include "chain_probes.svh"

  // ============================================================================
  // One chain
  // ============================================================================
  // scan_in is driven on the falling edge and scan_out read there. Each SDFH
  // takes its scan input from the previous QN, so after rising edge k the last
  // flop holds bit k - length, inverted once for every flop. It is unknown
  // before edge length, because every flop starts at X.
  task automatic shift_chain(input int chain, input int length, input int extra);
    bit        pattern[];
    bit [15:0] state;
    bit        inverted;
    int        edges;
    int        errors;
    int        first_known;
    int        first_error;
    int        order_errors;
    int        first_order_error;
    logic      expected;

    edges             = length + extra;
    inverted          = length[0];
    errors            = 0;
    first_known       = -1;
    first_error       = -1;
    order_errors      = 0;
    first_order_error = -1;
    pattern           = new[edges];
    state             = 16'hACE1 ^ 16'(chain);
    foreach (pattern[i]) begin
      state      = lfsr_step(state);
      pattern[i] = state[0];
    end

    scan_in[chain] = pattern[0];
    for (int k = 1; k <= edges; k++) begin
      if (chain == RING_CHAIN) begin
        @(posedge ring_clk);
        @(negedge ring_clk);
      end else begin
        @(posedge clk);
        @(negedge clk);
      end

      if (first_known < 0 && !$isunknown(scan_out[chain])) begin
        first_known = k;
      end
      if (k < length) begin
        if (!$isunknown(scan_out[chain])) begin
          errors++;
          if (first_error < 0) first_error = k;
        end
      end else begin
        expected = pattern[k - length] ^ inverted;
        if (scan_out[chain] !== expected) begin
          errors++;
          if (first_error < 0) first_error = k;
        end
      end

      // With the chain just full, flop j holds bit length - 1 - j, inverted
      // j + 1 times, which checks the order file flop by flop.
      if (k == length) begin
        for (int position = 0; position < length; position++) begin
          expected = pattern[length - 1 - position] ^ ((position + 1) % 2 == 1);
          if (probe(chain, position) !== expected) begin
            order_errors++;
            if (first_order_error < 0) first_order_error = position;
          end
        end
      end

      if (k < edges) begin
        scan_in[chain] = pattern[k];
      end
    end

    $display("CHAIN %0d length=%0d known=%0d errors=%0d first=%0d order_errors=%0d order_first=%0d",
             chain, length, first_known, errors, first_error, order_errors, first_order_error);
  endtask

  // ============================================================================
  // Run
  // ============================================================================
  int length[CHAINS];
  int extra;

  initial begin
    foreach (length[chain]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "length%0d not given", chain);
      end
    end
    if (!$value$plusargs("extra=%d", extra)) begin
      extra = 64;
    end

    fork
      shift_chain(0, length[0], extra);
      shift_chain(1, length[1], extra);
      shift_chain(2, length[2], extra);
      shift_chain(3, length[3], extra);
      shift_chain(4, length[4], extra);
      shift_chain(5, length[5], extra);
      shift_chain(6, length[6], extra);
      shift_chain(7, length[7], extra);
      shift_chain(8, length[8], extra);
    join

    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
