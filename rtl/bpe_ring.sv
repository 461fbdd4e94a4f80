// ==============================================================================
// bpe_ring.sv
// Register ring hop and ring-domain registers
// ==============================================================================

module bpe_ring
  import bpe_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              scan_en,
  input  logic              ring_in_valid,
  input  logic [FLIT_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [FLIT_W-1:0] ring_out_data,
  output logic              cmd_req,
  output logic [ADDR_W-1:0] cmd_addr,
  output logic [DATA_W-1:0] cmd_data,
  input  logic              cmd_ack,
  input  logic              cmd_aborted,
  input  logic              sts_req,
  output logic              sts_ack,
  input  status_t           sts_data
);

  localparam logic [DATA_W-1:0] ENGINE_ID = 32'h4250_4531;
  localparam int                INDEX_W   = 3;

  logic ring_rst;

  assign ring_rst = !ring_rst_n;

  // ============================================================================
  // Incoming flit
  // ============================================================================
  ring_op_t          in_op;
  logic [HOP_W-1:0]  in_hop;
  logic [ADDR_W-1:0] in_addr;
  logic [DATA_W-1:0] in_data;
  logic              in_target;
  logic              in_read;
  logic              in_write;

  assign in_op     = ring_op_t'(ring_in_data[FLIT_W-1 -: 2]);
  assign in_hop    = ring_in_data[DATA_W+ADDR_W +: HOP_W];
  assign in_addr   = ring_in_data[DATA_W +: ADDR_W];
  assign in_data   = ring_in_data[DATA_W-1:0];
  assign in_target = ring_in_valid & (in_hop == '0);
  assign in_read   = in_target & (in_op == OP_READ);
  assign in_write  = in_target & (in_op == OP_WRITE);

  // ============================================================================
  // Command crossing
  // ============================================================================
  logic               cmd_ack_sync;
  logic               busy;
  logic               aborted;
  logic               main_writable;
  logic               write_accepted;
  logic               write_refused;
  logic               write_read_only;
  logic               cmd_clk;
  logic [INDEX_W-1:0] cmd_index;

  bpe_sync u_cmd_ack_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .async_in (cmd_ack),
    .sync_out (cmd_ack_sync)
  );

  // A ring reset drops the request, clears the held command and restarts the
  // acknowledge synchroniser at one edge. This relies on the main side taking
  // a command, and dropping its acknowledge, within four clk cycles of a
  // request edge, which is well inside one ring_clk cycle.
  assign busy = cmd_req | cmd_ack_sync;

  always_comb begin
    case (in_addr)
      REG_PORT_ENABLE,
      REG_SCRUB_CTRL,
      REG_INJECT_CTRL,
      REG_INJECT_MASK_LO,
      REG_INJECT_MASK_HI,
      REG_READBACK_CMD: main_writable = 1'b1;
      default:          main_writable = 1'b0;
    endcase
  end

  assign write_accepted  = in_write & main_writable & !busy;
  assign write_refused   = in_write & main_writable & busy;
  assign write_read_only = in_write & !main_writable;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cmd_req <= 1'b0;
      aborted <= 1'b0;
    end else begin
      cmd_req <= write_accepted | (cmd_req & !cmd_ack_sync);
      if (cmd_req & cmd_ack_sync) begin
        aborted <= cmd_aborted;
      end
    end
  end

  // Address and data stay still while the request is up. The writable
  // registers lie at 0x010 to 0x015, so only the low address bits are held.
  // They have no reset: a ring reset drops the request at any point, and the
  // main domain may still be sampling the command then, at any clock ratio.
  bpe_clock_gate u_cmd_gate (
    .clk         (ring_clk),
    .enable      (write_accepted),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_index <= in_addr[INDEX_W-1:0];
    cmd_data  <= in_data;
  end

  assign cmd_addr = {REG_PORT_ENABLE[ADDR_W-1:INDEX_W], cmd_index};

  // ============================================================================
  // Status copy
  // ============================================================================
  logic    sts_req_sync;
  logic    copy_clk;
  status_t status;

  bpe_sync u_status_req_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .async_in (sts_req),
    .sync_out (sts_req_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      sts_ack <= 1'b0;
    end else begin
      sts_ack <= sts_req_sync;
    end
  end

  // The copy is not cleared by a ring reset, so that reads of main-domain
  // registers stay correct across it.
  bpe_clock_gate u_copy_gate (
    .clk         (ring_clk),
    .enable      (sts_req_sync & !sts_ack),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    status <= sts_data;
  end

  // ============================================================================
  // Register read
  // ============================================================================
  logic [DATA_W-1:0] read_value;

  always_comb begin
    read_value = '0;
    case (in_addr)
      REG_ID:               read_value = ENGINE_ID;
      REG_CMD_STATUS:       read_value[1:0] = {aborted, busy};
      REG_PORT_ENABLE:      read_value[3:0] = status.port_enable;
      REG_SCRUB_CTRL: begin
        read_value[0]     = status.scrub_enable;
        read_value[31:16] = status.scrub_interval;
      end
      REG_INJECT_CTRL:      read_value[1:0] = {status.inject_level, status.inject_armed};
      REG_INJECT_MASK_LO:   read_value = status.inject_mask[31:0];
      REG_INJECT_MASK_HI:   read_value[CODEWORD_W-33:0] = status.inject_mask[CODEWORD_W-1:32];
      REG_READBACK_CMD: begin
        read_value[2:0]   = status.readback_level;
        read_value[26:16] = status.readback_node;
      end
      REG_READBACK_STATUS:  read_value[1:0] = {status.readback_pending, status.readback_done};
      REG_READBACK_BACKLOG: read_value[BACKLOG_W-1:0] = status.readback_backlog;
      REG_READBACK_BITMAP:  read_value[7:0] = status.readback_bitmap;
      REG_L1_CORRECTED:     read_value[COUNTER_W-1:0] = status.l1_corrected;
      REG_L1_UNCORRECTABLE: read_value[COUNTER_W-1:0] = status.l1_uncorrectable;
      REG_L1_LAST_ERROR: begin
        read_value[31]    = status.l1_error_logged;
        read_value[30]    = status.l1_error_uncorrectable;
        read_value[18:8]  = status.l1_error_node;
        read_value[6:0]   = status.l1_error_syndrome;
      end
      REG_L2_CORRECTED:     read_value[COUNTER_W-1:0] = status.l2_corrected;
      REG_L2_UNCORRECTABLE: read_value[COUNTER_W-1:0] = status.l2_uncorrectable;
      REG_L2_LAST_ERROR: begin
        read_value[31]    = status.l2_error_logged;
        read_value[30]    = status.l2_error_uncorrectable;
        read_value[15:8]  = status.l2_error_node;
        read_value[6:0]   = status.l2_error_syndrome;
      end
      REG_SAT_UNDERFLOW:    read_value[COUNTER_W-1:0] = status.sat_underflow;
      REG_SAT_OVERFLOW:     read_value[COUNTER_W-1:0] = status.sat_overflow;
      REG_SCRUB_PASSES:     read_value[COUNTER_W-1:0] = status.scrub_passes;
      default: begin
      end
    endcase
  end

  // ============================================================================
  // Hop
  // ============================================================================
  logic [FLIT_W-1:0] out_next;
  logic              out_clk;

  always_comb begin
    if (in_read) begin
      out_next = {OP_RESPONSE, in_hop, in_addr, read_value};
    end else if (in_write) begin
      out_next = {OP_RESPONSE, in_hop, in_addr, 29'd0, write_read_only, write_refused, write_accepted};
    end else begin
      out_next = {in_op, in_hop - 1'b1, in_addr, in_data};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  bpe_clock_gate u_out_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (ring_rst) begin
      ring_out_data <= '0;
    end else begin
      ring_out_data <= out_next;
    end
  end

endmodule
