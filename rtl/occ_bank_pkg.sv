// ============================================================================
// occ_bank_pkg.sv : bank partition sizes and queue entry
// ============================================================================

package occ_bank_pkg;

  import occ_pkg::*;

  // ---- Sizes ----------------------------------------------------------------
  localparam int INDEX_BITS       = STRIPE_BITS - 3;
  localparam int LINE_INDEX_BITS  = 3;
  localparam int SLOT_BITS_BANK   = BATCH_BITS + LINE_INDEX_BITS;
  localparam int CREDIT_BITS      = 4;
  localparam int CREDIT_MAX       = 15;
  localparam int VERSION_RAMS     = 4;
  localparam int VERSION_WORDS    = 128;
  localparam int WORD_BITS        = 2 * VERSION_BITS;

  // ---- Op queue entry -------------------------------------------------------
  typedef struct packed {
    logic                        vote;
    logic [1:0]                  kind;
    logic [BATCH_BITS-1:0]       batch;
    logic [LINE_INDEX_BITS-1:0]  line;
    logic [INDEX_BITS-1:0]       stripe;
    logic [VERSION_BITS-1:0]     seen;
  } queue_entry_t;

endpackage
