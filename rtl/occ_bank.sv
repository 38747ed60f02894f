// ============================================================================
// occ_bank.sv : bank partition top
// ============================================================================

module occ_bank
  import occ_pkg::*;
  import occ_bank_pkg::*;
#(
  parameter int LOCK_DEPTH = 32
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [2:0]                     bank_id,

  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [3:0]                     scan_in,
  output logic [3:0]                     scan_out,

  input  logic                           op_valid,
  input  logic [1:0]                     op_kind,
  input  logic [BATCH_BITS-1:0]          op_batch,
  input  logic                           op_last,
  input  logic [OPS-1:0]                 op_mask,
  input  logic [OPS*STRIPE_BITS-1:0]     op_stripe,
  input  logic [2:0]                     op_line,
  input  logic [ADDR_BITS-1:0]           op_addr,
  input  logic [LINE_BITS-1:0]           op_data,

  input  logic                           dec_valid,
  input  logic                           dec_commit,
  input  logic [BATCH_BITS-1:0]          dec_batch,

  output logic                           vote_valid,
  output logic [BATCH_BITS-1:0]          vote_batch,
  output logic                           vote_mismatch,
  output logic                           vote_held,

  output logic                           res_valid,
  output logic                           res_kind,
  output logic [BATCH_BITS-1:0]          res_batch,
  output logic [2:0]                     res_line,
  output logic [VERSION_BITS-1:0]        res_version,
  output logic                           res_held,
  output logic                           res_wait,
  output logic [TICKET_BITS-1:0]         res_ticket,

  output logic                           rel_valid,
  output logic                           cr_op,
  output logic [3:0]                     cr_lock,
  output logic [3:0]                     cr_slot,
  output logic                           clr_busy,

  output logic                           drn_valid,
  output logic [LINE_BITS-1:0]           drn_data,
  output logic [ADDR_BITS-1:0]           drn_addr,
  output logic [BATCH_BITS-1:0]          drn_batch,
  output logic                           drn_south,
  input  logic                           drn_credit,

  input  logic                           acc_valid,
  input  logic                           acc_south,

  input  logic                           sin_valid,
  input  logic [LINE_BITS-1:0]           sin_data,
  input  logic [ADDR_BITS-1:0]           sin_addr,
  input  logic [BATCH_BITS-1:0]          sin_batch,
  output logic                           sin_credit,
  output logic                           sacc_valid
);

  localparam int ENTRY_INDEX_BITS = $clog2(LOCK_DEPTH);

  // Scan chains are stitched after placement. test_mode has no use here.
  assign scan_out = '0;

  // ---- Input registers ------------------------------------------------------
  // None of these has a reset. Until rst_n has passed its register, every
  // state register below is held in reset, and the top holds its own valid
  // outputs low, so the first cycles after power-up are ignored.
  logic                          rst_n_q;
  logic [2:0]                    bank_id_q;
  logic                          op_valid_q;
  logic [1:0]                    op_kind_q;
  logic [BATCH_BITS-1:0]         op_batch_q;
  logic                          op_last_q;
  logic [OPS-1:0]                op_mask_q;
  logic [OPS*STRIPE_BITS-1:0]    op_stripe_q;
  logic [2:0]                    op_line_q;
  logic [ADDR_BITS-1:0]          op_addr_q;
  logic [LINE_BITS-1:0]          op_data_q;
  logic                          dec_valid_q;
  logic                          dec_commit_q;
  logic [BATCH_BITS-1:0]         dec_batch_q;
  logic                          drn_credit_q;
  logic                          acc_valid_q;
  logic                          acc_south_q;
  logic                          sin_valid_q;
  logic [LINE_BITS-1:0]          sin_data_q;
  logic [ADDR_BITS-1:0]          sin_addr_q;
  logic [BATCH_BITS-1:0]         sin_batch_q;

  always_ff @(posedge clk) begin
    rst_n_q      <= rst_n;
    bank_id_q    <= bank_id;
    op_valid_q   <= op_valid;
    op_kind_q    <= op_kind;
    op_batch_q   <= op_batch;
    op_last_q    <= op_last;
    op_mask_q    <= op_mask;
    op_stripe_q  <= op_stripe;
    op_line_q    <= op_line;
    op_addr_q    <= op_addr;
    op_data_q    <= op_data;
    dec_valid_q  <= dec_valid;
    dec_commit_q <= dec_commit;
    dec_batch_q  <= dec_batch;
    drn_credit_q <= drn_credit;
    acc_valid_q  <= acc_valid;
    acc_south_q  <= acc_south;
    sin_valid_q  <= sin_valid;
    sin_data_q   <= sin_data;
    sin_addr_q   <= sin_addr;
    sin_batch_q  <= sin_batch;
  end

  logic reset;

  assign reset = !rst_n_q;

  // ---- Op queue -------------------------------------------------------------
  logic                          clearing;
  logic                          lookup_valid;
  logic [1:0]                    lookup_kind;
  logic [BATCH_BITS-1:0]         lookup_batch;
  logic [INDEX_BITS-1:0]         lookup_stripe;
  logic [LINE_INDEX_BITS-1:0]    lookup_line;
  logic [VERSION_BITS-1:0]       lookup_seen;
  logic                          lookup_vote;
  logic                          line_arrival;

  occ_bank_op_queue u_op_queue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .bank_id       (bank_id_q),
    .op_valid      (op_valid_q),
    .op_kind       (op_kind_q),
    .op_batch      (op_batch_q),
    .op_last       (op_last_q),
    .op_mask       (op_mask_q),
    .op_stripe     (op_stripe_q),
    .op_line       (op_line_q),
    .op_seen       (op_data_q[OPS*VERSION_BITS-1:0]),
    .lookup_enable (!clearing),
    .lookup_valid  (lookup_valid),
    .lookup_kind   (lookup_kind),
    .lookup_batch  (lookup_batch),
    .lookup_stripe (lookup_stripe),
    .lookup_line   (lookup_line),
    .lookup_seen   (lookup_seen),
    .lookup_vote   (lookup_vote),
    .line_arrival  (line_arrival)
  );

  // ---- Lock table -----------------------------------------------------------
  logic                          match_held;
  logic                          match_wait;
  logic                          match_entry;
  logic [ENTRY_INDEX_BITS-1:0]   match_index;
  logic                          lock_returned;
  logic                          writeback_valid;
  logic [ENTRY_INDEX_BITS-1:0]   writeback_index;
  logic [VERSION_BITS-1:0]       writeback_version;
  logic                          release_valid;
  logic [BATCH_BITS-1:0]         release_batch;
  logic [LINE_INDEX_BITS-1:0]    release_line;
  logic                          bump_valid;
  logic [INDEX_BITS-1:0]         bump_stripe;
  logic [VERSION_BITS-1:0]       bump_version;
  logic                          bumps_done;
  logic [ENTRY_INDEX_BITS:0]     locks_freed;

  occ_bank_lock_table #(
    .DEPTH (LOCK_DEPTH)
  ) u_lock_table (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .lookup_valid      (lookup_valid),
    .lookup_kind       (lookup_kind),
    .lookup_batch      (lookup_batch),
    .lookup_stripe     (lookup_stripe),
    .lookup_line       (lookup_line),
    .match_held        (match_held),
    .match_wait        (match_wait),
    .match_entry       (match_entry),
    .match_index       (match_index),
    .lock_returned     (lock_returned),
    .writeback_valid   (writeback_valid),
    .writeback_index   (writeback_index),
    .writeback_version (writeback_version),
    .decision_valid    (dec_valid_q),
    .decision_commit   (dec_commit_q),
    .decision_batch    (dec_batch_q),
    .release_valid     (release_valid),
    .release_batch     (release_batch),
    .release_line      (release_line),
    .bump_enable       (!clearing),
    .bump_valid        (bump_valid),
    .bump_stripe       (bump_stripe),
    .bump_version      (bump_version),
    .bumps_done        (bumps_done),
    .freed_count       (locks_freed)
  );

  // ---- Version tables -------------------------------------------------------
  logic [VERSION_BITS-1:0]       current_version;

  occ_bank_versions u_versions (
    .clk             (clk),
    .reset           (reset),
    .lookup_valid    (lookup_valid),
    .lookup_stripe   (lookup_stripe),
    .bump_valid      (bump_valid),
    .bump_stripe     (bump_stripe),
    .bump_version    (bump_version),
    .current_version (current_version),
    .clearing        (clearing)
  );

  // ---- Compare, vote and result ---------------------------------------------
  logic [TICKET_BITS-1:0]        ticket;

  occ_bank_result #(
    .DEPTH (LOCK_DEPTH)
  ) u_result (
    .clk               (clk),
    .reset             (reset),
    .lookup_valid      (lookup_valid),
    .lookup_kind       (lookup_kind),
    .lookup_batch      (lookup_batch),
    .lookup_line       (lookup_line),
    .lookup_seen       (lookup_seen),
    .lookup_vote       (lookup_vote),
    .match_held        (match_held),
    .match_wait        (match_wait),
    .match_entry       (match_entry),
    .match_index       (match_index),
    .current_version   (current_version),
    .ticket            (ticket),
    .vote_valid        (vote_valid),
    .vote_batch        (vote_batch),
    .vote_mismatch     (vote_mismatch),
    .vote_held         (vote_held),
    .res_valid         (res_valid),
    .res_kind          (res_kind),
    .res_batch         (res_batch),
    .res_line          (res_line),
    .res_version       (res_version),
    .res_held          (res_held),
    .res_wait          (res_wait),
    .res_ticket        (res_ticket),
    .writeback_valid   (writeback_valid),
    .writeback_index   (writeback_index),
    .writeback_version (writeback_version)
  );

  // ---- Staging --------------------------------------------------------------
  logic                          own_ready;
  logic                          own_go;
  logic [LINE_BITS-1:0]          own_data;
  logic [ADDR_BITS-1:0]          own_address;
  logic [BATCH_BITS-1:0]         own_batch;
  logic                          accept_own;
  logic [CREDIT_BITS-1:0]        slots_freed;

  occ_bank_staging u_staging (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .line_arrival    (line_arrival),
    .arrival_batch   (op_batch_q),
    .arrival_line    (op_line_q),
    .arrival_address (op_addr_q),
    .arrival_data    (op_data_q),
    .decision_valid  (dec_valid_q),
    .decision_commit (dec_commit_q),
    .decision_batch  (dec_batch_q),
    .bumps_done      (bumps_done),
    .own_ready       (own_ready),
    .own_go          (own_go),
    .own_data        (own_data),
    .own_address     (own_address),
    .own_batch       (own_batch),
    .accept_valid    (accept_own),
    .release_valid   (release_valid),
    .release_batch   (release_batch),
    .release_line    (release_line),
    .ticket          (ticket),
    .slots_freed     (slots_freed)
  );

  // ---- Drain and merge ------------------------------------------------------
  occ_bank_drain u_drain (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .own_ready     (own_ready),
    .own_go        (own_go),
    .own_data      (own_data),
    .own_address   (own_address),
    .own_batch     (own_batch),
    .south_valid   (sin_valid_q),
    .south_data    (sin_data_q),
    .south_address (sin_addr_q),
    .south_batch   (sin_batch_q),
    .credit_return (drn_credit_q),
    .accept_valid  (acc_valid_q),
    .accept_south  (acc_south_q),
    .accept_own    (accept_own),
    .drn_valid     (drn_valid),
    .drn_data      (drn_data),
    .drn_addr      (drn_addr),
    .drn_batch     (drn_batch),
    .drn_south     (drn_south),
    .sin_credit    (sin_credit),
    .sacc_valid    (sacc_valid)
  );

  // ---- Release pulse --------------------------------------------------------
  // The entry of an accepted line is freed one cycle after release_valid. A
  // lookup that still saw it draining has its result out one cycle later,
  // and rel_valid follows one cycle after that.
  logic release_freed;
  logic release_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_freed <= 1'b0;
      release_seen  <= 1'b0;
      rel_valid     <= 1'b0;
    end
    else begin
      release_freed <= release_valid;
      release_seen  <= release_freed;
      rel_valid     <= release_seen;
    end
  end

  // ---- Credits --------------------------------------------------------------
  occ_bank_credits #(
    .DEPTH (LOCK_DEPTH)
  ) u_credits (
    .clk           (clk),
    .reset         (reset),
    .op_freed      (lookup_valid),
    .locks_freed   (locks_freed),
    .lock_returned (lock_returned),
    .slots_freed   (slots_freed),
    .cr_op         (cr_op),
    .cr_lock       (cr_lock),
    .cr_slot       (cr_slot)
  );

  // ---- Clear status ---------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      clr_busy <= 1'b1;
    end
    else begin
      clr_busy <= clearing;
    end
  end

endmodule
