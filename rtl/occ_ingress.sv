// ============================================================================
// occ_ingress.sv : request skid buffer, framing, hash and credits
// ============================================================================

module occ_ingress
  import occ_pkg::*;
  import occ_top_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               treq_valid,
  output logic                               treq_ready,
  input  logic [FLIT_BITS-1:0]               treq_data,

  input  logic [BANKS-1:0]                   cr_op,
  input  logic [BANKS-1:0][3:0]              cr_lock,
  input  logic [BANKS-1:0][3:0]              cr_slot,
  input  logic [BANKS-1:0]                   clr_busy,
  output logic                               clearing,

  input  logic                               batch_free,
  input  logic                               read_slot_free,
  input  logic [BANKS-1:0]                   version_free,

  output logic                               flit_valid,
  output logic                               flit_go,
  output logic [1:0]                         flit_kind,
  output logic [BATCH_BITS-1:0]              flit_batch,
  output logic                               flit_last,
  output logic [OPS-1:0]                     flit_mask,
  output logic [OPS-1:0][STRIPE_BITS-1:0]    flit_stripe,
  output logic [2:0]                         flit_line,
  output logic [ADDR_BITS-1:0]               flit_addr,
  output logic [LINE_BITS-1:0]               flit_data,

  output logic                               batch_valid,
  output logic [BATCH_BITS-1:0]              batch_number,
  output logic [TAG_BITS-1:0]                batch_tag,
  output logic [3:0]                         batch_writes,
  output logic [3:0]                         batch_lines,
  output logic                               batch_malformed,

  output logic                               read_valid,
  output logic [SLOT_BITS-1:0]               read_slot,
  output logic [TAG_BITS-1:0]                read_tag,
  output logic [3:0]                         read_count,

  output logic [BATCH_COUNT_BITS-1:0]        write_in_flight,
  output logic [READ_COUNT_BITS-1:0]         read_in_flight
);

  // ---- Skid buffer ----------------------------------------------------------
  // A shifting queue: the head is always entry 0, so framing starts straight
  // from flops. Its entries take the port without a clock gate, so that a
  // flit is captured at the edge where it is accepted in every simulator.
  // Two entries keep the registered treq_ready at one flit a cycle.
  //
  // The entries hold the complement of the flit. Load, shift and hold then
  // come from one inverting mux a bit, fed by the pins and by the flops'
  // inverted outputs, with no inverter on the hold path.
  logic [SKID_DEPTH-1:0][SKID_BITS-1:0]  skid_entry_n;
  logic [1:0]                            skid_count;
  logic [1:0]                            skid_fill;
  logic [1:0]                            skid_count_next;
  logic [SKID_BITS-1:0]                  skid_input;
  logic [SKID_BITS-1:0]                  head;
  logic                                  head_valid;
  logic                                  ready_q;
  logic                                  push;
  logic                                  pop;
  logic [FLIT_BITS-SB_KIND-SKID_SIDEBAND-1:0]  unused_sideband;

  assign push            = treq_valid & ready_q;
  assign head_valid      = skid_count != 2'd0;
  assign head            = ~skid_entry_n[0];
  assign treq_ready      = ready_q;
  assign skid_input      = {treq_data[SB_KIND +: SKID_SIDEBAND], treq_data[LINE_BITS-1:0]};
  assign skid_fill       = skid_count - 2'(pop);
  assign skid_count_next = skid_fill + 2'(push);
  assign unused_sideband = treq_data[FLIT_BITS-1:SB_KIND+SKID_SIDEBAND];

  always_ff @(posedge clk) begin
    for (int e = 0; e < SKID_DEPTH; e++) begin
      if (push && skid_fill == 2'(e)) begin
        skid_entry_n[e] <= ~skid_input;
      end else if (pop && e < SKID_DEPTH-1 && 2'(e + 1) < skid_count) begin
        skid_entry_n[e] <= skid_entry_n[(e + 1) % SKID_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      ready_q    <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      ready_q    <= ~clearing & (skid_count_next != 2'(SKID_DEPTH));
    end
  end

  // ---- Head fields ----------------------------------------------------------
  logic [1:0]            head_kind;
  logic [TAG_BITS-1:0]   head_tag;
  logic [3:0]            head_count;
  logic [3:0]            head_reads;
  logic [3:0]            head_writes;
  logic [ADDR_BITS-1:0]  head_addr;

  assign head_kind   = head[SB_KIND +: 2];
  assign head_tag    = head[SB_TAG +: TAG_BITS];
  assign head_count  = head[SB_LINE_COUNT +: 4];
  assign head_reads  = head[SB_READ_COUNT +: 4];
  assign head_writes = head[SB_WRITE_COUNT +: 4];
  assign head_addr   = head[SB_LINE_ADDR +: ADDR_BITS];

  // ---- Framing --------------------------------------------------------------
  logic                   open;
  logic [BATCH_BITS-1:0]  open_batch;
  logic [TAG_BITS-1:0]    open_tag;
  logic [3:0]             open_writes;
  logic [3:0]             open_remaining;
  logic [2:0]             open_line;
  logic [BATCH_BITS-1:0]  next_batch;
  logic [SLOT_BITS-1:0]   next_slot;

  logic                   is_data;
  logic                   cut_batch;
  logic                   take_data;
  logic                   read_ok;
  logic                   write_ok;
  logic                   stray;

  // Any flit but a write data flit closes an open batch first. A batch end
  // goes out for it and the head flit is looked at again next cycle.
  assign is_data   = head_kind == REQ_WRITE_DATA;
  assign cut_batch = open & ~is_data;
  assign take_data = open & is_data;
  assign read_ok   = ~open & (head_kind == REQ_READ_HEADER) & (head_count != 4'd0) & (head_count <= 4'd8);
  assign write_ok  = ~open & (head_kind == REQ_WRITE_HEADER) & (head_reads <= 4'd7) & (head_writes <= 4'd8);
  assign stray     = ~open & ~read_ok & ~write_ok;

  // ---- Hash stage inputs ----------------------------------------------------
  logic                                  hash_valid;
  logic                                  go;
  logic                                  hash_load;
  logic                                  emit;

  logic [1:0]                            next_kind;
  logic [BATCH_BITS-1:0]                 next_number;
  logic                                  next_last;
  logic [OPS-1:0]                        next_mask;
  logic [OPS-1:0][STRIPE_BITS-1:0]       next_stripe;
  logic [LINE_BITS-1:0]                  write_versions;
  logic [LINE_BITS-1:0]                  next_data;
  logic [TAG_BITS-1:0]                   next_tag;
  logic [3:0]                            next_writes;
  logic [3:0]                            next_lines;
  logic [BANKS-1:0][3:0]                 ops_in_bank;
  logic [BANKS-1:0][3:0]                 next_need_op;
  logic [BANKS-1:0][2:0]                 next_need_lock;
  logic [BANKS-1:0]                      next_need_slot;

  assign hash_load = ~hash_valid | go;
  assign emit      = head_valid & hash_load;
  assign pop       = emit & ~cut_batch;

  // ---- Operations of each layout -------------------------------------------
  // Masks, stripes and per-bank counts are formed for the read header, the
  // write header and the data flit side by side, straight from the head
  // flops, and the framing result only picks one at the end.
  logic [OPS-1:0]                   read_mask;
  logic [OPS-1:0]                   write_mask;
  logic [OPS-1:0][STRIPE_BITS-1:0]  read_stripe;
  logic [OPS-1:0][STRIPE_BITS-1:0]  write_stripe;
  logic [STRIPE_BITS-1:0]           data_stripe;
  logic [BANKS-1:0][3:0]            read_ops;
  logic [BANKS-1:0][3:0]            write_ops;

  assign read_mask   = 8'(9'h1ff >> (4'd9 - head_count));
  assign write_mask  = 8'(9'h1ff >> (4'd9 - head_reads));
  assign data_stripe = stripe_of(head_addr);

  always_comb begin
    for (int i = 0; i < OPS; i++) begin
      read_stripe[i]  = stripe_of(head[ADDR_BITS*i +: ADDR_BITS]);
      write_stripe[i] = '0;
    end
    for (int i = 0; i < OPS-1; i++) begin
      write_stripe[i] = stripe_of(head[72*i +: ADDR_BITS]);
    end
  end

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      read_ops[k]  = 4'd0;
      write_ops[k] = 4'd0;
      for (int i = 0; i < OPS; i++) begin
        read_ops[k]  = read_ops[k] + 4'(read_mask[i] && (read_stripe[i][2:0] == 3'(k)));
        write_ops[k] = write_ops[k] + 4'(write_mask[i] && (write_stripe[i][2:0] == 3'(k)));
      end
    end
  end

  always_comb begin
    next_stripe = read_stripe;
    if (head_kind == REQ_WRITE_HEADER) begin
      next_stripe = write_stripe;
    end
    if (is_data) begin
      next_stripe[0] = data_stripe;
    end
  end

  always_comb begin
    next_kind   = OP_BATCH_END;
    next_number = next_batch;
    next_last   = 1'b1;
    next_mask   = '0;
    ops_in_bank = '0;
    if (take_data) begin
      next_kind   = OP_WRITE_DATA;
      next_number = open_batch;
      next_last   = open_remaining == 4'd1;
      next_mask   = 8'b0000_0001;
      for (int k = 0; k < BANKS; k++) begin
        ops_in_bank[k] = 4'(data_stripe[2:0] == 3'(k));
      end
    end else if (cut_batch) begin
      next_number = open_batch;
    end else if (read_ok) begin
      next_kind   = OP_READ_HEADER;
      next_number = {1'b0, next_slot};
      next_last   = 1'b0;
      next_mask   = read_mask;
      ops_in_bank = read_ops;
    end else if (write_ok) begin
      next_kind   = OP_WRITE_HEADER;
      next_last   = head_writes == 4'd0;
      next_mask   = write_mask;
      ops_in_bank = write_ops;
    end
  end

  always_comb begin
    write_versions = '0;
    for (int i = 0; i < OPS-1; i++) begin
      write_versions[VERSION_BITS*i +: VERSION_BITS] = head[72*i + ADDR_BITS +: VERSION_BITS];
    end
  end

  assign next_data = write_ok ? write_versions : head[LINE_BITS-1:0];

  // Batch record fields. Lines counts the data flits that reached the
  // banks, fewer than the write count for a batch cut short.
  always_comb begin
    next_tag    = head_tag;
    next_writes = 4'd0;
    next_lines  = 4'd0;
    if (cut_batch | take_data) begin
      next_tag    = open_tag;
      next_writes = open_writes;
      next_lines  = {1'b0, open_line} + 4'(take_data);
    end else if (head_kind == REQ_WRITE_HEADER) begin
      next_writes = head_writes;
    end
  end

  // Credits needed in each bank. The op count of each layout, with the
  // entry for a batch end that has no operation in the bank, is formed
  // beside the others, and the framing result picks one at the end.
  logic [BANKS-1:0][3:0]  write_need_op;
  logic [BANKS-1:0]       data_need_op;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      write_need_op[k] = write_ops[k];
      if (head_writes == 4'd0 && write_ops[k] == 4'd0) begin
        write_need_op[k] = 4'd1;
      end
      data_need_op[k] = (data_stripe[2:0] == 3'(k)) | (open_remaining == 4'd1);
    end
  end

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      next_need_op[k]   = 4'd1;
      next_need_lock[k] = 3'd0;
      next_need_slot[k] = 1'b0;
      if (take_data) begin
        next_need_op[k] = {3'd0, data_need_op[k]};
      end else if (cut_batch) begin
        next_need_op[k] = 4'd1;
      end else if (read_ok) begin
        next_need_op[k] = read_ops[k];
      end else if (write_ok) begin
        next_need_op[k] = write_need_op[k];
      end
      if (take_data | write_ok) begin
        next_need_lock[k] = ops_in_bank[k][2:0];
      end
      if (take_data) begin
        next_need_slot[k] = ops_in_bank[k][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open           <= 1'b0;
      open_batch     <= '0;
      open_writes    <= '0;
      open_remaining <= '0;
      open_line      <= '0;
      next_batch     <= '0;
      next_slot      <= '0;
    end else if (emit) begin
      if (cut_batch) begin
        open <= 1'b0;
      end
      if (take_data) begin
        open_remaining <= open_remaining - 4'd1;
        open_line      <= open_line + 3'd1;
        if (open_remaining == 4'd1) begin
          open <= 1'b0;
        end
      end
      if (write_ok && head_writes != 4'd0) begin
        open           <= 1'b1;
        open_batch     <= next_batch;
        open_writes    <= head_writes;
        open_remaining <= head_writes;
        open_line      <= 3'd0;
      end
      if (stray | write_ok) begin
        next_batch <= next_batch + BATCH_BITS'(1);
      end
      if (read_ok) begin
        next_slot <= next_slot + SLOT_BITS'(1);
      end
    end
  end

  // Tag of an open batch, loaded with the header
  always_ff @(posedge clk) begin
    if (emit && write_ok) begin
      open_tag <= head_tag;
    end
  end

  // ---- Hash stage register --------------------------------------------------
  logic [1:0]                       hash_kind;
  logic [BATCH_BITS-1:0]            hash_batch;
  logic                             hash_last;
  logic [OPS-1:0]                   hash_mask;
  logic [OPS-1:0][STRIPE_BITS-1:0]  hash_stripe;
  logic [2:0]                       hash_line;
  logic [ADDR_BITS-1:0]             hash_addr;
  logic [LINE_BITS-1:0]             hash_data;
  logic [TAG_BITS-1:0]              hash_tag;
  logic [3:0]                       hash_writes;
  logic [3:0]                       hash_lines;
  logic [3:0]                       hash_count;
  logic                             hash_malformed;
  logic                             hash_need_batch;
  logic                             hash_need_read;
  logic [BANKS-1:0][3:0]            hash_need_op;
  logic [BANKS-1:0][2:0]            hash_need_lock;
  logic [BANKS-1:0]                 hash_need_slot;
  logic                             hash_clock;

  occ_clock_gate u_hash_gate (
    .clock       (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clock (hash_clock)
  );

  always_ff @(posedge hash_clock) begin
    hash_kind       <= next_kind;
    hash_batch      <= next_number;
    hash_last       <= next_last;
    hash_mask       <= next_mask;
    hash_stripe     <= next_stripe;
    hash_line       <= open_line;
    hash_addr       <= head_addr;
    hash_data       <= next_data;
    hash_tag        <= next_tag;
    hash_writes     <= next_writes;
    hash_lines      <= next_lines;
    hash_count      <= head_count;
    hash_malformed  <= cut_batch | stray;
    hash_need_batch <= stray | write_ok;
    hash_need_read  <= read_ok;
    hash_need_op    <= next_need_op;
    hash_need_lock  <= next_need_lock;
    hash_need_slot  <= next_need_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= emit | (hash_valid & ~go);
    end
  end

  // ---- Credit check ---------------------------------------------------------
  logic [BANKS-1:0]                          cr_op_q;
  logic [BANKS-1:0][3:0]                     cr_lock_q;
  logic [BANKS-1:0][3:0]                     cr_slot_q;
  logic [BANKS-1:0][OP_CREDIT_BITS-1:0]      op_credit;
  logic [BANKS-1:0][LOCK_CREDIT_BITS-1:0]    lock_credit;
  logic [BANKS-1:0][SLOT_CREDIT_BITS-1:0]    slot_credit;
  logic [BATCH_COUNT_BITS-1:0]               batch_credit;
  logic [READ_COUNT_BITS-1:0]                read_credit;
  logic [BANKS-1:0][VERSION_QUEUE_BITS-1:0]  version_credit;
  logic [BANKS-1:0]                          bank_ok;
  logic                                      batch_ok;
  logic                                      read_ok_credit;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_ok[k] = (op_credit[k] >= OP_CREDIT_BITS'(hash_need_op[k]))
                 & (lock_credit[k] >= LOCK_CREDIT_BITS'(hash_need_lock[k]))
                 & (slot_credit[k] >= SLOT_CREDIT_BITS'(hash_need_slot[k]))
                 & ((version_credit[k] != '0) | ~hash_need_slot[k]);
    end
  end

  assign batch_ok       = ~hash_need_batch | (batch_credit != '0);
  assign read_ok_credit = ~hash_need_read | (read_credit != '0);
  assign go             = hash_valid & (&bank_ok) & batch_ok & read_ok_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cr_op_q   <= '0;
      cr_lock_q <= '0;
      cr_slot_q <= '0;
    end else begin
      cr_op_q   <= cr_op;
      cr_lock_q <= cr_lock;
      cr_slot_q <= cr_slot;
    end
  end

  // Bank credits start at zero. The banks hand in their depths during the
  // version clear that follows every reset. Both outcomes of each counter
  // are formed ahead, so go only picks one at the end of the cycle.
  logic [BANKS-1:0][OP_CREDIT_BITS-1:0]      op_keep;
  logic [BANKS-1:0][OP_CREDIT_BITS-1:0]      op_take;
  logic [BANKS-1:0][LOCK_CREDIT_BITS-1:0]    lock_keep;
  logic [BANKS-1:0][LOCK_CREDIT_BITS-1:0]    lock_take;
  logic [BANKS-1:0][SLOT_CREDIT_BITS-1:0]    slot_keep;
  logic [BANKS-1:0][SLOT_CREDIT_BITS-1:0]    slot_take;
  logic [BANKS-1:0][VERSION_QUEUE_BITS-1:0]  version_keep;
  logic [BANKS-1:0][VERSION_QUEUE_BITS-1:0]  version_take;
  logic [BATCH_COUNT_BITS-1:0]               batch_keep;
  logic [BATCH_COUNT_BITS-1:0]               batch_take;
  logic [READ_COUNT_BITS-1:0]                read_keep;
  logic [READ_COUNT_BITS-1:0]                read_take;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      op_keep[k]      = op_credit[k] + OP_CREDIT_BITS'(cr_op_q[k]);
      op_take[k]      = op_keep[k] - OP_CREDIT_BITS'(hash_need_op[k]);
      lock_keep[k]    = lock_credit[k] + LOCK_CREDIT_BITS'(cr_lock_q[k]);
      lock_take[k]    = lock_keep[k] - LOCK_CREDIT_BITS'(hash_need_lock[k]);
      slot_keep[k]    = slot_credit[k] + SLOT_CREDIT_BITS'(cr_slot_q[k]);
      slot_take[k]    = slot_keep[k] - SLOT_CREDIT_BITS'(hash_need_slot[k]);
      version_keep[k] = version_credit[k] + VERSION_QUEUE_BITS'(version_free[k]);
      version_take[k] = version_keep[k] - VERSION_QUEUE_BITS'(hash_need_slot[k]);
    end
  end

  assign batch_keep = batch_credit + BATCH_COUNT_BITS'(batch_free);
  assign batch_take = batch_keep - BATCH_COUNT_BITS'(hash_need_batch);
  assign read_keep  = read_credit + READ_COUNT_BITS'(read_slot_free);
  assign read_take  = read_keep - READ_COUNT_BITS'(hash_need_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_credit      <= '0;
      lock_credit    <= '0;
      slot_credit    <= '0;
      version_credit <= {BANKS{VERSION_QUEUE_BITS'(VERSION_QUEUE)}};
      batch_credit   <= BATCH_COUNT_BITS'(WRITE_BATCHES);
      read_credit    <= READ_COUNT_BITS'(READ_SLOTS);
    end else begin
      op_credit      <= go ? op_take : op_keep;
      lock_credit    <= go ? lock_take : lock_keep;
      slot_credit    <= go ? slot_take : slot_keep;
      version_credit <= go ? version_take : version_keep;
      batch_credit   <= go ? batch_take : batch_keep;
      read_credit    <= go ? read_take : read_keep;
    end
  end

  assign write_in_flight = BATCH_COUNT_BITS'(WRITE_BATCHES) - batch_credit;
  assign read_in_flight  = READ_COUNT_BITS'(READ_SLOTS) - read_credit;

  // ---- Version clear --------------------------------------------------------
  // The clear is over once the banks have raised clr_busy and dropped it
  // again, so the reset pipeline to the banks cannot end it early.
  logic [BANKS-1:0]  clr_busy_q;
  logic              clear_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clr_busy_q <= '0;
      clear_seen <= 1'b0;
      clearing   <= 1'b1;
    end else begin
      clr_busy_q <= clr_busy;
      if (|clr_busy_q) begin
        clear_seen <= 1'b1;
      end
      if (clear_seen && !(|clr_busy_q)) begin
        clearing <= 1'b0;
      end
    end
  end

  // ---- Outputs --------------------------------------------------------------
  assign flit_valid  = hash_valid;
  assign flit_go     = go;
  assign flit_kind   = hash_kind;
  assign flit_batch  = hash_batch;
  assign flit_last   = hash_last;
  assign flit_mask   = hash_mask;
  assign flit_stripe = hash_stripe;
  assign flit_line   = hash_line;
  assign flit_addr   = hash_addr;
  assign flit_data   = hash_data;

  assign batch_valid     = go & hash_last;
  assign batch_number    = hash_batch;
  assign batch_tag       = hash_tag;
  assign batch_writes    = hash_writes;
  assign batch_lines     = hash_lines;
  assign batch_malformed = hash_malformed;

  assign read_valid = go & (hash_kind == OP_READ_HEADER);
  assign read_slot  = hash_batch[SLOT_BITS-1:0];
  assign read_tag   = hash_tag;
  assign read_count = hash_count;

endmodule
