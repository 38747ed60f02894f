// ============================================================================
// occ_bank_credits.sv : credit return to the ingress
// ============================================================================

module occ_bank_credits
  import occ_pkg::*;
  import occ_bank_pkg::*;
#(
  parameter int DEPTH = 64
) (
  input  logic                           clk,
  input  logic                           reset,

  input  logic                           op_freed,
  input  logic [$clog2(DEPTH):0]         locks_freed,
  input  logic                           lock_returned,
  input  logic [CREDIT_BITS-1:0]         slots_freed,

  output logic                           cr_op,
  output logic [CREDIT_BITS-1:0]         cr_lock,
  output logic [CREDIT_BITS-1:0]         cr_slot
);

  // Each counter starts at its full depth, so the whole depth is returned
  // in the first cycles after reset, during the version table clear.
  localparam int OP_BITS   = $clog2(OPQ_DEPTH) + 1;
  localparam int LOCK_BITS = $clog2(DEPTH) + 1;
  localparam int STAGE_BITS = $clog2(STAGE_SLOTS) + 1;

  logic [OP_BITS-1:0]      op_owed;
  logic [LOCK_BITS-1:0]    lock_owed;
  logic [STAGE_BITS-1:0]   slot_owed;
  logic                    op_give;
  logic [CREDIT_BITS-1:0]  lock_give;
  logic [CREDIT_BITS-1:0]  slot_give;

  // ---- Amounts returned this cycle ------------------------------------------
  assign op_give   = op_owed != '0;
  assign lock_give = lock_owed > LOCK_BITS'(CREDIT_MAX) ? CREDIT_BITS'(CREDIT_MAX) : CREDIT_BITS'(lock_owed);
  assign slot_give = slot_owed > STAGE_BITS'(CREDIT_MAX) ? CREDIT_BITS'(CREDIT_MAX) : CREDIT_BITS'(slot_owed);

  // ---- Counters and outputs -------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      op_owed   <= OP_BITS'(OPQ_DEPTH);
      lock_owed <= LOCK_BITS'(DEPTH);
      slot_owed <= STAGE_BITS'(STAGE_SLOTS);
      cr_op     <= 1'b0;
      cr_lock   <= '0;
      cr_slot   <= '0;
    end
    else begin
      op_owed   <= op_owed - OP_BITS'(op_give) + OP_BITS'(op_freed);
      lock_owed <= lock_owed - LOCK_BITS'(lock_give) + LOCK_BITS'(locks_freed) + LOCK_BITS'(lock_returned);
      slot_owed <= slot_owed - STAGE_BITS'(slot_give) + STAGE_BITS'(slots_freed);
      cr_op     <= op_give;
      cr_lock   <= lock_give;
      cr_slot   <= slot_give;
    end
  end

endmodule
