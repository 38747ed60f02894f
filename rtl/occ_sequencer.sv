// ============================================================================
// occ_sequencer.sv : votes, decisions, written versions and status
// ============================================================================

module occ_sequencer
  import occ_pkg::*;
  import occ_top_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic [BANKS-1:0]                        vote_valid,
  input  logic [BANKS-1:0][BATCH_BITS-1:0]        vote_batch,
  input  logic [BANKS-1:0]                        vote_mismatch,
  input  logic [BANKS-1:0]                        vote_held,

  input  logic                                    batch_valid,
  input  logic [BATCH_BITS-1:0]                   batch_number,
  input  logic [TAG_BITS-1:0]                     batch_tag,
  input  logic [3:0]                              batch_writes,
  input  logic [3:0]                              batch_lines,
  input  logic                                    batch_malformed,

  input  logic [BANKS-1:0]                        version_valid,
  input  logic [BANKS-1:0][BATCH_BITS-1:0]        version_batch,
  input  logic [BANKS-1:0][2:0]                   version_line,
  input  logic [BANKS-1:0][VERSION_BITS-1:0]      version_value,
  output logic [BANKS-1:0]                        version_free,

  input  logic                                    accept_valid,
  input  logic [BATCH_BITS-1:0]                   accept_batch,

  output logic                                    dec_valid,
  output logic                                    dec_commit,
  output logic [BATCH_BITS-1:0]                   dec_batch,

  output logic                                    status_valid,
  output logic [TAG_BITS-1:0]                     status_tag,
  output logic [1:0]                              status_reason,
  output logic [3:0]                              status_writes,
  output logic [OPS*VERSION_BITS-1:0]             status_payload,
  input  logic                                    status_taken,

  output logic                                    batch_free
);

  // ---- Vote input registers -------------------------------------------------
  logic [BANKS-1:0]                  vote_valid_q;
  logic [BANKS-1:0][BATCH_BITS-1:0]  vote_batch_q;
  logic [BANKS-1:0]                  vote_mismatch_q;
  logic [BANKS-1:0]                  vote_held_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vote_valid_q    <= '0;
      vote_batch_q    <= '0;
      vote_mismatch_q <= '0;
      vote_held_q     <= '0;
    end else begin
      vote_valid_q    <= vote_valid;
      vote_batch_q    <= vote_batch;
      vote_mismatch_q <= vote_mismatch;
      vote_held_q     <= vote_held;
    end
  end

  // ---- Batch table ----------------------------------------------------------
  logic [WRITE_BATCHES-1:0]                   known;
  logic [WRITE_BATCHES-1:0][TAG_BITS-1:0]     tag;
  logic [WRITE_BATCHES-1:0][3:0]              writes;
  logic [WRITE_BATCHES-1:0][3:0]              lines;
  logic [WRITE_BATCHES-1:0][3:0]              written;
  logic [WRITE_BATCHES-1:0]                   malformed;
  logic [WRITE_BATCHES-1:0][BANKS-1:0]        voted;
  logic [WRITE_BATCHES-1:0]                   mismatch;
  logic [WRITE_BATCHES-1:0]                   held;
  logic [WRITE_BATCHES-1:0]                   decided;
  logic [WRITE_BATCHES-1:0][1:0]              reason;
  logic [WRITE_BATCHES-1:0][3:0]              accepted;

  logic [BATCH_BITS-1:0]                      decide_ptr;
  logic [BATCH_BITS-1:0]                      status_ptr;

  logic                                       table_write;
  logic [BATCH_BITS-1:0]                      table_batch;
  logic [2:0]                                 table_line;
  logic [VERSION_BITS-1:0]                    table_version;

  // ---- Decision -------------------------------------------------------------
  logic [BANKS-1:0]  incoming;
  logic              all_voted;
  logic              any_mismatch;
  logic              any_held;
  logic              decide;
  logic [1:0]        decide_reason;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      incoming[k] = vote_valid_q[k] & (vote_batch_q[k] == decide_ptr);
    end
  end

  assign all_voted    = &(voted[decide_ptr] | incoming);
  assign any_mismatch = mismatch[decide_ptr] | (|(incoming & vote_mismatch_q));
  assign any_held     = held[decide_ptr] | (|(incoming & vote_held_q));
  assign decide       = all_voted & known[decide_ptr] & ~decided[decide_ptr];

  // A malformed batch aborts whatever its votes say, and a held stripe is
  // reported ahead of a version mismatch.
  always_comb begin
    decide_reason = REASON_COMMITTED;
    if (malformed[decide_ptr]) begin
      decide_reason = REASON_MALFORMED;
    end else if (any_held) begin
      decide_reason = REASON_HELD;
    end else if (any_mismatch) begin
      decide_reason = REASON_VERSION;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid  <= 1'b0;
      dec_commit <= 1'b0;
      dec_batch  <= '0;
      decide_ptr <= '0;
    end else begin
      dec_valid  <= decide;
      dec_commit <= decide & (decide_reason == REASON_COMMITTED);
      dec_batch  <= decide_ptr;
      if (decide) begin
        decide_ptr <= decide_ptr + BATCH_BITS'(1);
      end
    end
  end

  // ---- Batch state ----------------------------------------------------------
  logic  release_batch;

  assign release_batch = status_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      known    <= '0;
      voted    <= '0;
      mismatch <= '0;
      held     <= '0;
      decided  <= '0;
      reason   <= '0;
      accepted <= '0;
      written  <= '0;
    end else begin
      for (int b = 0; b < WRITE_BATCHES; b++) begin
        for (int k = 0; k < BANKS; k++) begin
          if (vote_valid_q[k] && vote_batch_q[k] == BATCH_BITS'(b)) begin
            voted[b][k] <= 1'b1;
            if (vote_mismatch_q[k]) begin
              mismatch[b] <= 1'b1;
            end
            if (vote_held_q[k]) begin
              held[b] <= 1'b1;
            end
          end
        end
        if (batch_valid && batch_number == BATCH_BITS'(b)) begin
          known[b] <= 1'b1;
        end
        if (decide && decide_ptr == BATCH_BITS'(b)) begin
          decided[b] <= 1'b1;
          reason[b]  <= decide_reason;
        end
        if (accept_valid && accept_batch == BATCH_BITS'(b)) begin
          accepted[b] <= accepted[b] + 4'd1;
        end
        if (table_write && table_batch == BATCH_BITS'(b)) begin
          written[b] <= written[b] + 4'd1;
        end
        if (release_batch && status_ptr == BATCH_BITS'(b)) begin
          known[b]    <= 1'b0;
          voted[b]    <= '0;
          mismatch[b] <= 1'b0;
          held[b]     <= 1'b0;
          decided[b]  <= 1'b0;
          accepted[b] <= '0;
          written[b]  <= '0;
        end
      end
    end
  end

  // Record fields, held until the batch number is used again
  for (genvar b = 0; b < WRITE_BATCHES; b++) begin : g_record
    logic                 record_clock;
    logic [TAG_BITS-1:0]  tag_q;
    logic [3:0]           writes_q;
    logic [3:0]           lines_q;
    logic                 malformed_q;

    occ_clock_gate u_gate (
      .clock       (clk),
      .enable      (batch_valid & (batch_number == BATCH_BITS'(b))),
      .test_enable (scan_en),
      .gated_clock (record_clock)
    );

    always_ff @(posedge record_clock) begin
      tag_q       <= batch_tag;
      writes_q    <= batch_writes;
      lines_q     <= batch_lines;
      malformed_q <= batch_malformed;
    end

    assign tag[b]       = tag_q;
    assign writes[b]    = writes_q;
    assign lines[b]     = lines_q;
    assign malformed[b] = malformed_q;
  end

  // ---- Written versions ----------------------------------------------------
  // Each bank's new versions wait in a queue of their own, and one queue a
  // cycle writes the table, so no table word needs a path from every bank.
  // The ingress holds a credit for each queue place.
  localparam int QUEUE_DEPTH = VERSION_QUEUE;
  localparam int QUEUE_BITS  = BATCH_BITS + 3 + VERSION_BITS;

  logic [BANKS-1:0]                   queue_ready;
  logic [BANKS-1:0][QUEUE_BITS-1:0]   queue_head;
  logic [BANKS-1:0]                   queue_pop;
  logic [2:0]                         turn;
  logic [BANKS-1:0]                   pick;
  logic [QUEUE_BITS-1:0]              picked;

  for (genvar k = 0; k < BANKS; k++) begin : g_queue
    logic [QUEUE_DEPTH-1:0]                   full;
    logic [QUEUE_DEPTH-1:0]                   write_slot;
    logic [QUEUE_DEPTH-1:0]                   read_slot;
    logic [QUEUE_DEPTH-1:0][QUEUE_BITS-1:0]   entry;
    logic [QUEUE_BITS-1:0]                    head;

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      logic                   entry_clock;
      logic [QUEUE_BITS-1:0]  entry_q;

      occ_clock_gate u_gate (
        .clock       (clk),
        .enable      (write_slot[e] & ~full[e]),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_q <= {version_batch[k], version_line[k], version_value[k]};
      end

      assign entry[e] = entry_q;
    end

    always_comb begin
      head = '0;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        head = head | ({QUEUE_BITS{read_slot[e]}} & entry[e]);
      end
    end

    // An entry loads while it is the free write target, so only its full
    // bit waits on version_valid. The ready flag is a register of its own,
    // so that the pick among the banks starts from flops.
    logic [QUEUE_DEPTH-1:0]  full_next;
    logic [QUEUE_DEPTH-1:0]  read_next;
    logic                    ready_q;

    assign full_next = (full | (write_slot & {QUEUE_DEPTH{version_valid[k]}})) & ~(read_slot & {QUEUE_DEPTH{queue_pop[k]}});
    assign read_next = queue_pop[k] ? {read_slot[QUEUE_DEPTH-2:0], read_slot[QUEUE_DEPTH-1]} : read_slot;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full       <= '0;
        write_slot <= QUEUE_DEPTH'(1);
        read_slot  <= QUEUE_DEPTH'(1);
        ready_q    <= 1'b0;
      end else begin
        full      <= full_next;
        read_slot <= read_next;
        ready_q   <= |(full_next & read_next);
        if (version_valid[k]) begin
          write_slot <= {write_slot[QUEUE_DEPTH-2:0], write_slot[QUEUE_DEPTH-1]};
        end
      end
    end

    assign queue_ready[k] = ready_q;
    assign queue_head[k]  = head;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!version_valid[k] || !(|(full & write_slot)))
          else $error("version queue of bank %0d overflows", k);
      end
    end
  end

  // Rotating turn among the queues: the lowest ready bank at or above the
  // turn, else the lowest ready bank.
  logic [BANKS-1:0]  upper;
  logic [BANKS-1:0]  upper_ready;
  logic [BANKS-1:0]  any_ready;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      upper[k] = 3'(k) >= turn;
    end
  end

  assign upper_ready = queue_ready & upper;
  assign any_ready   = queue_ready;
  assign pick        = (upper_ready != '0) ? (upper_ready & (~upper_ready + BANKS'(1))) : (any_ready & (~any_ready + BANKS'(1)));

  always_comb begin
    picked = '0;
    for (int k = 0; k < BANKS; k++) begin
      picked = picked | ({QUEUE_BITS{pick[k]}} & queue_head[k]);
    end
  end

  assign queue_pop = pick;

  // The picked version is registered once more before it fans out to the
  // table's 64 words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn         <= '0;
      version_free <= '0;
      table_write  <= 1'b0;
    end else begin
      turn         <= turn + 3'd1;
      version_free <= queue_pop;
      table_write  <= |pick;
    end
  end

  logic  table_clock;

  occ_clock_gate u_table_gate (
    .clock       (clk),
    .enable      (|pick),
    .test_enable (scan_en),
    .gated_clock (table_clock)
  );

  always_ff @(posedge table_clock) begin
    table_batch   <= picked[QUEUE_BITS-1 -: BATCH_BITS];
    table_line    <= picked[VERSION_BITS +: 3];
    table_version <= picked[VERSION_BITS-1:0];
  end

  // Version table
  logic [WRITE_BATCHES-1:0][OPS-1:0][VERSION_BITS-1:0]  version_word;

  for (genvar b = 0; b < WRITE_BATCHES; b++) begin : g_batch
    for (genvar l = 0; l < OPS; l++) begin : g_line
      logic                     word_clock;
      logic [VERSION_BITS-1:0]  word_q;

      occ_clock_gate u_gate (
        .clock       (clk),
        .enable      (table_write & (table_batch == BATCH_BITS'(b)) & (table_line == 3'(l))),
        .test_enable (scan_en),
        .gated_clock (word_clock)
      );

      always_ff @(posedge word_clock) begin
        word_q <= table_version;
      end

      assign version_word[b][l] = word_q;
    end
  end

  // ---- Status flit ----------------------------------------------------------
  // A commit waits until every one of its lines has been accepted on mwr_.
  // Any batch waits until the versions of the lines that it sent are in the
  // table, so that none arrives after its batch number is reused.
  // status_valid is a register, formed for the pointer of the next cycle.
  // Each condition only rises until the batch is released, so reading the
  // state one cycle early delays a status flit by a cycle at most.
  // The ready state of the batch at the pointer and of the one after it
  // are both formed from flops, and status_taken, which follows trsp_ready,
  // only picks one of them.
  logic [WRITE_BATCHES-1:0]  batch_ready;
  logic [BATCH_BITS-1:0]     status_after;
  logic [BATCH_BITS-1:0]     status_next;

  always_comb begin
    for (int b = 0; b < WRITE_BATCHES; b++) begin
      batch_ready[b] = decided[b]
                     & (written[b] == lines[b])
                     & ((reason[b] != REASON_COMMITTED) | (accepted[b] == writes[b]));
    end
  end

  assign status_after  = status_ptr + BATCH_BITS'(1);
  assign status_next   = status_taken ? status_after : status_ptr;
  assign status_tag    = tag[status_ptr];
  assign status_reason = reason[status_ptr];
  assign status_writes = writes[status_ptr];

  // Payload words. The words that a batch sends are known per batch, so
  // that mask is formed beside the table and goes through the same select.
  logic [WRITE_BATCHES-1:0][OPS-1:0]  word_sent;
  logic [WRITE_BATCHES-1:0]           status_select;

  always_comb begin
    for (int b = 0; b < WRITE_BATCHES; b++) begin
      status_select[b] = status_ptr == BATCH_BITS'(b);
      for (int l = 0; l < OPS; l++) begin
        word_sent[b][l] = (reason[b] == REASON_COMMITTED) & (writes[b] > 4'(l));
      end
    end
  end

  always_comb begin
    status_payload = '0;
    for (int b = 0; b < WRITE_BATCHES; b++) begin
      for (int l = 0; l < OPS; l++) begin
        status_payload[VERSION_BITS*l +: VERSION_BITS] |=
          {VERSION_BITS{status_select[b] & word_sent[b][l]}} & version_word[b][l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_ptr   <= '0;
      status_valid <= 1'b0;
      batch_free   <= 1'b0;
    end else begin
      status_ptr   <= status_next;
      status_valid <= status_taken ? batch_ready[status_after] : batch_ready[status_ptr];
      batch_free   <= status_taken;
    end
  end

endmodule
