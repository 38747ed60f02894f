// ============================================================================
// occ_bank_op_queue.sv : operation queue and lookup select
// ============================================================================

module occ_bank_op_queue
  import occ_pkg::*;
  import occ_bank_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic [2:0]                     bank_id,

  input  logic                           op_valid,
  input  logic [1:0]                     op_kind,
  input  logic [BATCH_BITS-1:0]          op_batch,
  input  logic                           op_last,
  input  logic [OPS-1:0]                 op_mask,
  input  logic [OPS*STRIPE_BITS-1:0]     op_stripe,
  input  logic [LINE_INDEX_BITS-1:0]     op_line,
  input  logic [OPS*VERSION_BITS-1:0]    op_seen,

  input  logic                           lookup_enable,
  output logic                           lookup_valid,
  output logic [1:0]                     lookup_kind,
  output logic [BATCH_BITS-1:0]          lookup_batch,
  output logic [INDEX_BITS-1:0]          lookup_stripe,
  output logic [LINE_INDEX_BITS-1:0]     lookup_line,
  output logic [VERSION_BITS-1:0]        lookup_seen,
  output logic                           lookup_vote,

  output logic                           line_arrival
);

  localparam int POINTER_BITS = $clog2(OPQ_DEPTH);
  localparam int LANES        = OPS;

  // ---- Operations of this bank ----------------------------------------------
  logic [OPS-1:0]  own_op;
  logic            write_batch_flit;
  logic            end_needed;
  logic [OPS-1:0]  slot_valid;
  queue_entry_t    slot_entry [OPS];

  always_comb begin
    for (int i = 0; i < OPS; i++) begin
      own_op[i] = op_valid && op_kind != OP_BATCH_END && op_mask[i] && op_stripe[STRIPE_BITS*i +: 3] == bank_id;
    end
  end

  assign write_batch_flit = op_kind != OP_READ_HEADER;
  assign end_needed       = op_valid && op_last && write_batch_flit && own_op == '0;
  assign slot_valid       = own_op | OPS'(end_needed);
  assign line_arrival     = own_op[0] && op_kind == OP_WRITE_DATA;

  // The batch-end entry takes slot 0 and carries the vote alone.
  always_comb begin
    for (int i = 0; i < OPS; i++) begin
      slot_entry[i].vote   = op_last && write_batch_flit && (slot_valid >> (i + 1)) == '0;
      slot_entry[i].kind   = end_needed ? OP_BATCH_END : op_kind;
      slot_entry[i].batch  = op_batch;
      slot_entry[i].line   = op_kind == OP_WRITE_DATA ? op_line : LINE_INDEX_BITS'(i);
      slot_entry[i].stripe = op_stripe[STRIPE_BITS*i+3 +: INDEX_BITS];
      slot_entry[i].seen   = op_seen[VERSION_BITS*i +: VERSION_BITS];
    end
  end

  // ---- Queue positions ------------------------------------------------------
  // An operation of rank r in the flit goes to entry tail + r. The offsets
  // of lanes and entries from the tail come from registers, so the ranks
  // only meet a compare.
  logic [POINTER_BITS-1:0]  head;
  logic [POINTER_BITS-1:0]  tail;
  logic [POINTER_BITS:0]    count;
  logic [2:0]               slot_rank [OPS];
  logic [3:0]               push_count;

  always_comb begin
    slot_rank[0] = '0;
    for (int i = 1; i < OPS; i++) begin
      slot_rank[i] = slot_rank[i-1] + 3'(slot_valid[i-1]);
    end
    push_count = 4'(slot_rank[OPS-1]) + 4'(slot_valid[OPS-1]);
  end

  // ---- Lane select ----------------------------------------------------------
  // Entry j is written through lane j mod 8, so each lane needs one 8:1
  // select instead of one per entry.
  queue_entry_t          lane_entry [LANES];
  logic [OPQ_DEPTH-1:0]  entry_write;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_entry[lane] = '0;
      for (int i = 0; i < OPS; i++) begin
        if (slot_valid[i] && slot_rank[i] == 3'(lane) - tail[2:0]) begin
          lane_entry[lane] = lane_entry[lane] | slot_entry[i];
        end
      end
    end
    for (int j = 0; j < OPQ_DEPTH; j++) begin
      entry_write[j] = 4'(POINTER_BITS'(j) - tail) < push_count;
    end
  end

  // ---- Queue storage --------------------------------------------------------
  queue_entry_t entries [OPQ_DEPTH];

  for (genvar j = 0; j < OPQ_DEPTH; j++) begin : g_entry
    logic          entry_clock;
    queue_entry_t  entry;

    occ_clock_gate u_entry_gate (
      .clock       (clk),
      .enable      (entry_write[j]),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= lane_entry[j % LANES];
    end

    assign entries[j] = entry;
  end

  // ---- Lookup select --------------------------------------------------------
  // With the queue empty the first operation goes straight from the input
  // register to the lookup. It is still written at the tail, and the head
  // steps over it.
  logic            queue_busy;
  logic [OPS-1:0]  first_slot;
  logic [OPS-1:0]  second_slot;
  queue_entry_t    first_entry;
  queue_entry_t    second_entry;
  queue_entry_t    front;
  queue_entry_t    selected;

  assign queue_busy  = count != '0;
  assign first_slot  = slot_valid & (~slot_valid + OPS'(1));
  assign second_slot = (slot_valid & ~first_slot) & (~(slot_valid & ~first_slot) + OPS'(1));

  always_comb begin
    first_entry  = '0;
    second_entry = '0;
    for (int i = 0; i < OPS; i++) begin
      if (first_slot[i]) begin
        first_entry = first_entry | slot_entry[i];
      end
      if (second_slot[i]) begin
        second_entry = second_entry | slot_entry[i];
      end
    end
  end

  assign selected      = queue_busy ? front : first_entry;
  assign lookup_valid  = lookup_enable && (queue_busy || slot_valid != '0);
  assign lookup_kind   = selected.kind;
  assign lookup_batch  = selected.batch;
  assign lookup_stripe = selected.stripe;
  assign lookup_line   = selected.line;
  assign lookup_seen   = selected.seen;
  assign lookup_vote   = selected.vote;

  // ---- Queue front ----------------------------------------------------------
  // The entry at the head is also kept in a register of its own, so the
  // lookup starts from a flip-flop and not from a 16:1 select. When the
  // queue holds at most one entry, the next front comes straight from the
  // flit: its first operation, or its second if the first went to lookup.
  logic                     front_from_store;
  logic [POINTER_BITS-1:0]  head_after;

  assign front_from_store = count > (POINTER_BITS+1)'(1);
  assign head_after       = head + 1'b1;

  always_ff @(posedge clk) begin
    if (!lookup_valid) begin
      if (!queue_busy) begin
        front <= first_entry;
      end
    end
    else if (front_from_store) begin
      front <= entries[head_after];
    end
    else if (queue_busy) begin
      front <= first_entry;
    end
    else begin
      front <= second_entry;
    end
  end

  // ---- Pointers -------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end
    else begin
      head  <= head + POINTER_BITS'(lookup_valid);
      tail  <= tail + POINTER_BITS'(push_count);
      count <= count + (POINTER_BITS+1)'(push_count) - (POINTER_BITS+1)'(lookup_valid);
    end
  end

  // ---- Checks ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (count + (POINTER_BITS+1)'(push_count) <= (POINTER_BITS+1)'(OPQ_DEPTH) + (POINTER_BITS+1)'(lookup_valid))
        else $error("op queue overflow");
    end
  end

endmodule
