// ============================================================================
// occ_pkg.sv : flit fields and shared sizes
// ============================================================================

package occ_pkg;

  // ---- Sizes ----------------------------------------------------------------
  localparam int FLIT_BITS     = 576;
  localparam int LINE_BITS     = 512;
  localparam int ADDR_BITS     = 40;
  localparam int VERSION_BITS  = 32;
  localparam int TAG_BITS      = 16;
  localparam int STRIPE_BITS   = 13;
  localparam int BANKS         = 8;
  localparam int COLUMNS       = 4;
  localparam int OPS           = 8;
  localparam int BATCH_BITS    = 3;
  localparam int WRITE_BATCHES = 8;
  localparam int READ_SLOTS    = 4;
  localparam int SLOT_BITS     = 2;
  localparam int OPQ_DEPTH     = 16;
  localparam int STAGE_SLOTS   = 64;
  localparam int DRAIN_CREDITS = 2;
  localparam int TICKET_BITS   = 7;
  localparam int CLEAR_CYCLES  = 128;

  // ---- Request flit ---------------------------------------------------------
  localparam logic [1:0] REQ_READ_HEADER  = 2'd0;
  localparam logic [1:0] REQ_WRITE_HEADER = 2'd1;
  localparam logic [1:0] REQ_WRITE_DATA   = 2'd2;
  localparam logic [1:0] REQ_RESERVED     = 2'd3;

  localparam int SB_KIND        = 512;
  localparam int SB_TAG         = 514;
  localparam int SB_LINE_COUNT  = 530;
  localparam int SB_READ_COUNT  = 530;
  localparam int SB_WRITE_COUNT = 534;
  localparam int SB_LINE_ADDR   = 530;

  // ---- Response flit --------------------------------------------------------
  localparam logic [1:0] RSP_STAMP  = 2'd0;
  localparam logic [1:0] RSP_DATA   = 2'd1;
  localparam logic [1:0] RSP_STATUS = 2'd2;

  localparam int SB_HELD_MASK   = 534;
  localparam int SB_LINE_INDEX  = 530;
  localparam int SB_COMMITTED   = 530;
  localparam int SB_REASON      = 531;
  localparam int SB_STATUS_WRITES = 533;

  localparam logic [1:0] REASON_COMMITTED = 2'd0;
  localparam logic [1:0] REASON_VERSION   = 2'd1;
  localparam logic [1:0] REASON_HELD      = 2'd2;
  localparam logic [1:0] REASON_MALFORMED = 2'd3;

  // ---- Spine operation kinds ------------------------------------------------
  localparam logic [1:0] OP_READ_HEADER  = 2'd0;
  localparam logic [1:0] OP_WRITE_HEADER = 2'd1;
  localparam logic [1:0] OP_WRITE_DATA   = 2'd2;
  localparam logic [1:0] OP_BATCH_END    = 2'd3;

  // ---- Hash -----------------------------------------------------------------
  function automatic logic [STRIPE_BITS-1:0] stripe_of(input logic [ADDR_BITS-1:0] address);
    return address[12:0] ^ address[25:13] ^ address[38:26] ^ {12'b0, address[39]};
  endfunction

endpackage
