// ============================================================================
// occ_bank_result.sv : version compare, vote and lookup result
// ============================================================================

module occ_bank_result
  import occ_pkg::*;
  import occ_bank_pkg::*;
#(
  parameter int DEPTH = 64
) (
  input  logic                           clk,
  input  logic                           reset,

  input  logic                           lookup_valid,
  input  logic [1:0]                     lookup_kind,
  input  logic [BATCH_BITS-1:0]          lookup_batch,
  input  logic [LINE_INDEX_BITS-1:0]     lookup_line,
  input  logic [VERSION_BITS-1:0]        lookup_seen,
  input  logic                           lookup_vote,

  input  logic                           match_held,
  input  logic                           match_wait,
  input  logic                           match_entry,
  input  logic [$clog2(DEPTH)-1:0]       match_index,
  input  logic [VERSION_BITS-1:0]        current_version,
  input  logic [TICKET_BITS-1:0]         ticket,

  output logic                           vote_valid,
  output logic [BATCH_BITS-1:0]          vote_batch,
  output logic                           vote_mismatch,
  output logic                           vote_held,

  output logic                           res_valid,
  output logic                           res_kind,
  output logic [BATCH_BITS-1:0]          res_batch,
  output logic [LINE_INDEX_BITS-1:0]     res_line,
  output logic [VERSION_BITS-1:0]        res_version,
  output logic                           res_held,
  output logic                           res_wait,
  output logic [TICKET_BITS-1:0]         res_ticket,

  output logic                           writeback_valid,
  output logic [$clog2(DEPTH)-1:0]       writeback_index,
  output logic [VERSION_BITS-1:0]        writeback_version
);

  // ---- Compare stage registers ----------------------------------------------
  logic                        compare_valid;
  logic [1:0]                  compare_kind;
  logic [BATCH_BITS-1:0]       compare_batch;
  logic [LINE_INDEX_BITS-1:0]  compare_line;
  logic [VERSION_BITS-1:0]     compare_seen;
  logic                        compare_vote;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end
    else begin
      compare_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_kind  <= lookup_kind;
    compare_batch <= lookup_batch;
    compare_line  <= lookup_line;
    compare_seen  <= lookup_seen;
    compare_vote  <= lookup_vote;
  end

  // ---- Version compare ------------------------------------------------------
  logic                     reading;
  logic                     checking;
  logic                     writing;
  logic                     mismatch;
  logic                     held_other;
  logic [VERSION_BITS-1:0]  incremented;

  assign reading     = compare_kind == OP_READ_HEADER;
  assign checking    = compare_kind == OP_WRITE_HEADER;
  assign writing     = compare_kind == OP_WRITE_DATA;
  assign mismatch    = checking && current_version != compare_seen;
  assign held_other  = (checking || writing) && match_held;
  assign incremented = current_version + 1'b1;

  // ---- Vote -----------------------------------------------------------------
  // Flags gather over the batch's operations in this bank, which reach the
  // lookup back to back, and leave with the operation that carries the vote.
  // They are kept with their batch number, so that a batch that never votes
  // here leaves nothing behind for the next one.
  logic                     gathered_open;
  logic [BATCH_BITS-1:0]    gathered_batch;
  logic                     gathered_mismatch;
  logic                     gathered_held;
  logic                     batch_operation;
  logic                     carried_mismatch;
  logic                     carried_held;

  assign batch_operation  = compare_valid && !reading;
  assign carried_mismatch = gathered_open && gathered_batch == compare_batch && gathered_mismatch;
  assign carried_held     = gathered_open && gathered_batch == compare_batch && gathered_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      gathered_open <= 1'b0;
      vote_valid    <= 1'b0;
    end
    else begin
      vote_valid <= batch_operation && compare_vote;
      if (batch_operation) begin
        gathered_open <= !compare_vote;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (batch_operation) begin
      gathered_batch    <= compare_batch;
      gathered_mismatch <= carried_mismatch || mismatch;
      gathered_held     <= carried_held || held_other;
    end
  end

  always_ff @(posedge clk) begin
    vote_batch    <= compare_batch;
    vote_mismatch <= carried_mismatch || mismatch;
    vote_held     <= carried_held || held_other;
  end

  // ---- Result ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end
    else begin
      res_valid <= compare_valid && (reading || writing);
    end
  end

  always_ff @(posedge clk) begin
    res_kind    <= writing;
    res_batch   <= compare_batch;
    res_line    <= compare_line;
    res_version <= writing ? incremented : current_version;
    res_held    <= reading && match_held;
    res_wait    <= reading && match_wait;
    res_ticket  <= reading ? ticket : '0;
  end

  // ---- Entry version write-back ---------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_valid <= 1'b0;
    end
    else begin
      writeback_valid <= compare_valid && writing && match_entry;
    end
  end

  always_ff @(posedge clk) begin
    writeback_index   <= match_index;
    writeback_version <= incremented;
  end

endmodule
