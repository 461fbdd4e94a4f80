// ==============================================================================
// reset_check_tb.sv
// Known control outputs after every reset, from X
// ==============================================================================

`timescale 1ns/1ps

module reset_check_tb;

  localparam real CLK_PERIOD  = 1.25;
  localparam real RING_PERIOD = 10.0;
  localparam int  MAIN_SETTLE = 3;
  localparam int  RING_SETTLE = 1;
  localparam int  CHAINS      = 9;

  // ============================================================================
  // Clocks and ports
  // ============================================================================
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #0.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  logic        rst_n      = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        enq_valid  = 1'b0;
  logic [13:0] enq_qid    = '0;
  logic [13:0] enq_len    = '0;
  logic        enq_flag   = 1'b0;
  logic        deq_valid  = 1'b0;
  logic [13:0] deq_qid    = '0;
  logic [13:0] deq_len    = '0;
  logic        deq_flag   = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data  = '0;
  logic        scan_en    = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;

  logic        enq_ready, deq_ready;
  logic [1:0]  upd_l1_valid, upd_l2_valid, upd_l3_valid, upd_l4_valid, upd_l5_valid;
  logic [1:0]  upd_l1_active, upd_l2_active, upd_l3_active, upd_l4_active, upd_l5_active;
  logic [55:0] upd_l1_backlog, upd_l2_backlog, upd_l3_backlog, upd_l4_backlog, upd_l5_backlog;
  logic [21:0] upd_l1_node;
  logic [15:0] upd_l2_node;
  logic [11:0] upd_l3_node;
  logic [7:0]  upd_l4_node;
  logic [3:0]  upd_l5_node;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic [CHAINS-1:0] scan_out;

  bpe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .enq_valid      (enq_valid),
    .enq_qid        (enq_qid),
    .enq_len        (enq_len),
    .enq_flag       (enq_flag),
    .enq_ready      (enq_ready),
    .deq_valid      (deq_valid),
    .deq_qid        (deq_qid),
    .deq_len        (deq_len),
    .deq_flag       (deq_flag),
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
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ============================================================================
  // Phases and checks
  // ============================================================================
  string phase       = "none";
  bit    main_armed  = 1'b0;
  bit    ring_armed  = 1'b0;
  int    main_edges  = 0;
  int    ring_edges  = 0;
  int    accepted    = 0;
  int    flits_out   = 0;
  realtime first_unknown[string];
  realtime last_unknown[string];
  int      unknown_count[string];

  function automatic void note_unknown(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        first_unknown[name] = $realtime;
        unknown_count[name] = 0;
      end
      last_unknown[name] = $realtime;
      unknown_count[name]++;
    end
  endfunction

  always @(negedge clk) begin
    if (main_armed) begin
      main_edges++;
      note_unknown("enq_ready", 8'(enq_ready));
      note_unknown("deq_ready", 8'(deq_ready));
      note_unknown("upd_l1_valid", 8'(upd_l1_valid));
      note_unknown("upd_l2_valid", 8'(upd_l2_valid));
      note_unknown("upd_l3_valid", 8'(upd_l3_valid));
      note_unknown("upd_l4_valid", 8'(upd_l4_valid));
      note_unknown("upd_l5_valid", 8'(upd_l5_valid));
      for (int chain = 0; chain < CHAINS - 1; chain++) begin
        note_unknown($sformatf("scan_out[%0d]", chain), 8'(scan_out[chain]));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_edges++;
      note_unknown("ring_out_valid", 8'(ring_out_valid));
      note_unknown($sformatf("scan_out[%0d]", CHAINS - 1), 8'(scan_out[CHAINS-1]));
      if (ring_out_valid === 1'b1) flits_out++;
    end
  end

  function automatic void begin_phase(string name);
    phase      = name;
    main_edges = 0;
    ring_edges = 0;
    accepted   = 0;
    flits_out  = 0;
    first_unknown.delete();
    last_unknown.delete();
    unknown_count.delete();
  endfunction

  // Each unknown output is listed as name:count:first-last, times in ns.
  function automatic void end_phase();
    string list = "";
    foreach (unknown_count[name]) begin
      list = {list, list == "" ? "" : ",",
              $sformatf("%s:%0d:%0.3f-%0.3f", name, unknown_count[name], first_unknown[name],
                        last_unknown[name])};
    end
    $display("PHASE %s main_edges=%0d ring_edges=%0d accepted=%0d flits=%0d unknown=%s",
             phase, main_edges, ring_edges, accepted, flits_out, list == "" ? "none" : list);
  endfunction

  // rst_n is asserted and released away from the clock edges, as an
  // asynchronous reset may be. ring_rst_n is driven like the ring inputs.
  task automatic release_main();
    rst_n = 1'b1;
    repeat (MAIN_SETTLE) @(posedge clk);
    main_armed = 1'b1;
  endtask

  task automatic release_ring();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RING_SETTLE) @(posedge ring_clk);
    ring_armed = 1'b1;
  endtask

  initial begin
    $display("SETTLE main=%0d ring=%0d", MAIN_SETTLE, RING_SETTLE);

    // Power-up from X with both resets asserted
    begin_phase("power_up");
    repeat (8) @(posedge ring_clk);
    fork
      release_ring();
      begin
        #20.4;
        release_main();
      end
    join
    repeat (3000) @(posedge clk);

    // Main reset alone, with traffic on both sides
    @(negedge clk);
    #0.2;
    end_phase();
    begin_phase("main_reset");
    main_armed = 1'b0;
    rst_n      = 1'b0;
    repeat (40) @(posedge clk);
    #0.45;
    release_main();
    repeat (2000) @(posedge clk);

    // Ring reset alone, with traffic on both sides
    @(negedge ring_clk);
    end_phase();
    begin_phase("ring_reset");
    ring_armed = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    release_ring();
    repeat (120) @(posedge ring_clk);
    end_phase();

    $display("RESET CHECK DONE");
    $finish;
  end

  // ============================================================================
  // Event traffic
  // ============================================================================
  // Queue ids come from a pool of 96 that share banks and nodes, so that
  // merges, splits and combined updates all occur. Flags follow a backlog
  // model of every event presented, in the order of presentation.
  int unsigned backlog[int];
  int          pending_qid[$];
  int          pending_len[$];
  bit          enq_taken = 1'b0;
  bit          deq_taken = 1'b0;

  function automatic int pick_queue();
    return ($urandom_range(0, 5) << 11) | ($urandom_range(0, 1) << 6) |
           ($urandom_range(0, 3) << 3) | $urandom_range(0, 1);
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      enq_valid = 1'b0;
      deq_valid = 1'b0;
      enq_taken = 1'b0;
      deq_taken = 1'b0;
      backlog.delete();
      pending_qid.delete();
      pending_len.delete();
    end else begin
      if (enq_taken) begin
        enq_valid = 1'b0;
        accepted++;
      end
      if (deq_taken) begin
        deq_valid = 1'b0;
        accepted++;
      end

      if (!enq_valid && $urandom_range(0, 99) < 70) begin
        enq_qid   = 14'(pick_queue());
        enq_len   = 14'($urandom_range(1, 4000));
        enq_flag  = !backlog.exists(enq_qid) || backlog[enq_qid] == 0;
        enq_valid = 1'b1;
        backlog[enq_qid] = (backlog.exists(enq_qid) ? backlog[enq_qid] : 0) + enq_len;
        pending_qid.push_back(enq_qid);
        pending_len.push_back(enq_len);
      end

      if (!deq_valid && pending_qid.size() > 8 && $urandom_range(0, 99) < 70) begin
        deq_qid   = 14'(pending_qid.pop_front());
        deq_len   = 14'(pending_len.pop_front());
        backlog[deq_qid] = backlog[deq_qid] - deq_len;
        deq_flag  = backlog[deq_qid] == 0;
        deq_valid = 1'b1;
      end

      enq_taken = enq_valid & (enq_ready === 1'b1);
      deq_taken = deq_valid & (deq_ready === 1'b1);
    end
  end

  // ============================================================================
  // Ring traffic
  // ============================================================================
  // Reads and writes of this engine's registers (hop 0) between flits that
  // only pass through. The writes enable the ports, start scrubbing and ask
  // for readbacks, so that commands cross into the main domain.
  localparam logic [1:0] OP_IDLE  = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  function automatic logic [47:0] flit(logic [1:0] op, logic [3:0] hop, logic [9:0] addr,
                                       logic [31:0] data);
    return {op, hop, addr, data};
  endfunction

  logic [47:0] ring_script[] = '{
    flit(OP_READ,  4'd0, 10'h000, 32'h0),
    flit(OP_WRITE, 4'd0, 10'h010, 32'h0000_0005),
    flit(OP_READ,  4'd3, 10'h001, 32'h0),
    flit(OP_READ,  4'd0, 10'h001, 32'h0),
    flit(OP_WRITE, 4'd0, 10'h011, 32'h0040_0001),
    flit(OP_IDLE,  4'd0, 10'h000, 32'h0),
    flit(OP_WRITE, 4'd0, 10'h015, 32'h0005_0003),
    flit(OP_READ,  4'd0, 10'h016, 32'h0),
    flit(OP_WRITE, 4'd0, 10'h010, 32'h0000_000F),
    flit(OP_READ,  4'd0, 10'h028, 32'h0),
    flit(OP_WRITE, 4'd7, 10'h010, 32'h0000_0000),
    flit(OP_READ,  4'd0, 10'h017, 32'h0)
  };
  int ring_step = 0;

  always @(negedge ring_clk) begin
    if (ring_step % 2 == 0) begin
      ring_in_valid = 1'b1;
      ring_in_data  = ring_script[(ring_step / 2) % ring_script.size()];
    end else begin
      ring_in_valid = 1'b0;
    end
    ring_step++;
  end

endmodule
