// ==============================================================================
// bpe_pkg.sv
// Widths, levels and update types of the engine
// ==============================================================================

package bpe_pkg;

  // ----------------------------------------------------------------------------
  // Event fields
  // ----------------------------------------------------------------------------
  localparam int QID_W     = 14;
  localparam int LEN_W     = 14;
  localparam int DELTA_W   = 15;
  localparam int BACKLOG_W = 28;

  localparam logic [BACKLOG_W-1:0] BACKLOG_MAX = {BACKLOG_W{1'b1}};

  // ----------------------------------------------------------------------------
  // Node tree
  // ----------------------------------------------------------------------------
  localparam int L1_NODE_W = 11;
  localparam int L2_NODE_W = 8;
  localparam int L3_NODE_W = 6;
  localparam int L4_NODE_W = 4;
  localparam int L5_NODE_W = 2;

  localparam int L1_CHILDREN = 8;
  localparam int L2_CHILDREN = 8;
  localparam int L3_CHILDREN = 4;
  localparam int L4_CHILDREN = 4;
  localparam int L5_CHILDREN = 4;

  // ----------------------------------------------------------------------------
  // SRAM banks and words
  // ----------------------------------------------------------------------------
  localparam int L1_BANKS  = 16;
  localparam int L1_ADDR_W = 7;
  localparam int L1_WIDTH  = 64;
  localparam int L2_BANKS  = 8;
  localparam int L2_ADDR_W = 5;
  localparam int L2_WIDTH  = 46;

  localparam int ECC_DATA_W  = BACKLOG_W + 8;
  localparam int ECC_CHECK_W = 7;
  localparam int CODEWORD_W  = ECC_DATA_W + ECC_CHECK_W;

  localparam int CLEAR_CYCLES = 128;

  // ----------------------------------------------------------------------------
  // Update kinds
  // ----------------------------------------------------------------------------
  typedef enum logic [1:0] {
    KIND_EVENT    = 2'd0,
    KIND_SCRUB    = 2'd1,
    KIND_READBACK = 2'd2,
    KIND_ANNOUNCE = 2'd3
  } kind_t;

  // One bitmap operation on a level-1 node
  typedef struct packed {
    logic       valid;
    logic       set;
    logic [2:0] child;
  } bitop_t;

  // One lane of the issue register
  typedef struct packed {
    logic                      valid;
    kind_t                     kind;
    logic [2:0]                level;
    logic [QID_W-1:0]          qid;
    logic signed [DELTA_W-1:0] delta;
    bitop_t                    op_first;
    bitop_t                    op_second;
  } lane_t;

  // One issued group, both lanes in lockstep
  typedef struct packed {
    lane_t                     lane1;
    lane_t                     lane0;
    logic [2:0]                join_level;
    logic signed [DELTA_W-1:0] delta_sum;
  } group_t;

  // Stages of the group pipeline, by the cycle in which each is valid
  localparam int STAGE_FIRST = 2;
  localparam int STAGE_LAST  = 9;

  // ----------------------------------------------------------------------------
  // Node results, error reports and counters
  // ----------------------------------------------------------------------------
  localparam int COUNTER_W  = 16;
  localparam int SYNDROME_W = 7;

  typedef struct packed {
    logic                 valid;
    logic [BACKLOG_W-1:0] backlog;
    logic [7:0]           bitmap;
  } readback_t;

  typedef struct packed {
    logic                  valid;
    logic                  uncorrectable;
    logic [L1_NODE_W-1:0]  node;
    logic [SYNDROME_W-1:0] syndrome;
  } ecc_report_t;

  // ----------------------------------------------------------------------------
  // Register ring
  // ----------------------------------------------------------------------------
  localparam int FLIT_W = 48;
  localparam int HOP_W  = 4;
  localparam int ADDR_W = 10;
  localparam int DATA_W = 32;

  typedef enum logic [1:0] {
    OP_IDLE     = 2'd0,
    OP_READ     = 2'd1,
    OP_WRITE    = 2'd2,
    OP_RESPONSE = 2'd3
  } ring_op_t;

  // ----------------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------------
  localparam int SCAN_CHAINS = 9;

  // ----------------------------------------------------------------------------
  // Register map and status copy
  // ----------------------------------------------------------------------------
  localparam logic [ADDR_W-1:0] REG_ID               = 10'h000;
  localparam logic [ADDR_W-1:0] REG_CMD_STATUS       = 10'h001;
  localparam logic [ADDR_W-1:0] REG_PORT_ENABLE      = 10'h010;
  localparam logic [ADDR_W-1:0] REG_SCRUB_CTRL       = 10'h011;
  localparam logic [ADDR_W-1:0] REG_INJECT_CTRL      = 10'h012;
  localparam logic [ADDR_W-1:0] REG_INJECT_MASK_LO   = 10'h013;
  localparam logic [ADDR_W-1:0] REG_INJECT_MASK_HI   = 10'h014;
  localparam logic [ADDR_W-1:0] REG_READBACK_CMD     = 10'h015;
  localparam logic [ADDR_W-1:0] REG_READBACK_STATUS  = 10'h016;
  localparam logic [ADDR_W-1:0] REG_READBACK_BACKLOG = 10'h017;
  localparam logic [ADDR_W-1:0] REG_READBACK_BITMAP  = 10'h018;
  localparam logic [ADDR_W-1:0] REG_L1_CORRECTED     = 10'h020;
  localparam logic [ADDR_W-1:0] REG_L1_UNCORRECTABLE = 10'h021;
  localparam logic [ADDR_W-1:0] REG_L1_LAST_ERROR    = 10'h022;
  localparam logic [ADDR_W-1:0] REG_L2_CORRECTED     = 10'h024;
  localparam logic [ADDR_W-1:0] REG_L2_UNCORRECTABLE = 10'h025;
  localparam logic [ADDR_W-1:0] REG_L2_LAST_ERROR    = 10'h026;
  localparam logic [ADDR_W-1:0] REG_SAT_UNDERFLOW    = 10'h028;
  localparam logic [ADDR_W-1:0] REG_SAT_OVERFLOW     = 10'h029;
  localparam logic [ADDR_W-1:0] REG_SCRUB_PASSES     = 10'h02A;

  localparam int SCRUB_INTERVAL_W = 16;

  // Main-domain values that the ring reads
  typedef struct packed {
    logic [3:0]                  port_enable;
    logic                        scrub_enable;
    logic [SCRUB_INTERVAL_W-1:0] scrub_interval;
    logic                        inject_armed;
    logic                        inject_level;
    logic [CODEWORD_W-1:0]       inject_mask;
    logic [2:0]                  readback_level;
    logic [L1_NODE_W-1:0]        readback_node;
    logic                        readback_done;
    logic                        readback_pending;
    logic [BACKLOG_W-1:0]        readback_backlog;
    logic [7:0]                  readback_bitmap;
    logic [COUNTER_W-1:0]        l1_corrected;
    logic [COUNTER_W-1:0]        l1_uncorrectable;
    logic                        l1_error_logged;
    logic                        l1_error_uncorrectable;
    logic [L1_NODE_W-1:0]        l1_error_node;
    logic [SYNDROME_W-1:0]       l1_error_syndrome;
    logic [COUNTER_W-1:0]        l2_corrected;
    logic [COUNTER_W-1:0]        l2_uncorrectable;
    logic                        l2_error_logged;
    logic                        l2_error_uncorrectable;
    logic [L2_NODE_W-1:0]        l2_error_node;
    logic [SYNDROME_W-1:0]       l2_error_syndrome;
    logic [COUNTER_W-1:0]        sat_underflow;
    logic [COUNTER_W-1:0]        sat_overflow;
    logic [COUNTER_W-1:0]        scrub_passes;
  } status_t;

endpackage
