// ============================================================================
// occ_top_pkg.sv : sizes and constants of the top level
// ============================================================================

package occ_top_pkg;

  // ---- Credit counters ------------------------------------------------------
  localparam int OP_CREDIT_BITS   = 5;
  localparam int LOCK_CREDIT_BITS = 7;
  localparam int SLOT_CREDIT_BITS = 7;
  localparam int BATCH_COUNT_BITS = 4;
  localparam int READ_COUNT_BITS  = 3;

  // ---- Version queues -------------------------------------------------------
  localparam int VERSION_QUEUE      = 4;
  localparam int VERSION_QUEUE_BITS = 3;

  // ---- Skid buffer ----------------------------------------------------------
  // Sideband bits 57:0 hold every request field, so the rest is not stored.
  localparam int SKID_DEPTH    = 2;
  localparam int SKID_SIDEBAND = 58;
  localparam int SKID_BITS     = 512 + SKID_SIDEBAND;

  // ---- Drain line -----------------------------------------------------------
  // Line record: {south, batch, address, data}
  localparam int DRAIN_BITS = 512 + 40 + 3 + 1;

  // ---- Register map ---------------------------------------------------------
  localparam logic [7:0]  REG_ID             = 8'h00;
  localparam logic [7:0]  REG_STATUS         = 8'h01;
  localparam logic [7:0]  REG_COMMITS        = 8'h02;
  localparam logic [7:0]  REG_ABORTS_VERSION = 8'h03;
  localparam logic [7:0]  REG_ABORTS_HELD    = 8'h04;
  localparam logic [7:0]  REG_MALFORMED      = 8'h05;
  localparam logic [7:0]  REG_READ_BATCHES   = 8'h06;
  localparam logic [7:0]  REG_LINES_WRITTEN  = 8'h07;
  localparam logic [7:0]  REG_SCRATCH        = 8'h08;

  localparam logic [31:0] ID_VALUE           = 32'h0CC0_0001;

endpackage
