// ============================================================================
// occ_response.sv : read slots, memory reads and the response port
// ============================================================================

module occ_response
  import occ_pkg::*;
  import occ_top_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    clearing,

  input  logic [BANKS-1:0]                        res_valid,
  input  logic [BANKS-1:0]                        res_kind,
  input  logic [BANKS-1:0][BATCH_BITS-1:0]        res_batch,
  input  logic [BANKS-1:0][2:0]                   res_line,
  input  logic [BANKS-1:0][VERSION_BITS-1:0]      res_version,
  input  logic [BANKS-1:0]                        res_held,
  input  logic [BANKS-1:0]                        res_wait,
  input  logic [BANKS-1:0][TICKET_BITS-1:0]       res_ticket,
  input  logic [BANKS-1:0]                        rel_valid,

  output logic [BANKS-1:0]                        version_valid,
  output logic [BANKS-1:0][BATCH_BITS-1:0]        version_batch,
  output logic [BANKS-1:0][2:0]                   version_line,
  output logic [BANKS-1:0][VERSION_BITS-1:0]      version_value,

  input  logic                                    read_valid,
  input  logic [SLOT_BITS-1:0]                    read_slot,
  input  logic [TAG_BITS-1:0]                     read_tag,
  input  logic [3:0]                              read_count,
  input  logic [OPS-1:0][ADDR_BITS-1:0]           read_addr,
  input  logic [OPS-1:0][STRIPE_BITS-1:0]         read_stripe,
  output logic                                    read_slot_free,

  input  logic                                    status_valid,
  input  logic [TAG_BITS-1:0]                     status_tag,
  input  logic [1:0]                              status_reason,
  input  logic [3:0]                              status_writes,
  input  logic [OPS*VERSION_BITS-1:0]             status_payload,
  output logic                                    status_taken,

  output logic                                    trsp_valid,
  input  logic                                    trsp_ready,
  output logic [FLIT_BITS-1:0]                    trsp_data,

  output logic                                    mrq_valid,
  input  logic                                    mrq_ready,
  output logic [ADDR_BITS-1:0]                    mrq_addr,
  output logic [11:0]                             mrq_tag,

  input  logic                                    mrd_valid,
  output logic                                    mrd_ready,
  input  logic [FLIT_BITS-1:0]                    mrd_data,

  output logic                                    event_commit,
  output logic                                    event_version,
  output logic                                    event_held,
  output logic                                    event_malformed,
  output logic                                    event_read
);

  // ---- Bank result registers ------------------------------------------------
  logic [BANKS-1:0]                    res_valid_q;
  logic [BANKS-1:0]                    res_kind_q;
  logic [BANKS-1:0][BATCH_BITS-1:0]    res_batch_q;
  logic [BANKS-1:0][2:0]               res_line_q;
  logic [BANKS-1:0][VERSION_BITS-1:0]  res_version_q;
  logic [BANKS-1:0]                    res_held_q;
  logic [BANKS-1:0]                    res_wait_q;
  logic [BANKS-1:0][TICKET_BITS-1:0]   res_ticket_q;
  logic [BANKS-1:0]                    rel_valid_q;
  logic [BANKS-1:0][TICKET_BITS-1:0]   release_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q   <= '0;
      rel_valid_q   <= '0;
      release_count <= '0;
    end else begin
      res_valid_q <= res_valid;
      rel_valid_q <= rel_valid;
      for (int k = 0; k < BANKS; k++) begin
        release_count[k] <= release_count[k] + TICKET_BITS'(rel_valid_q[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    res_kind_q    <= res_kind;
    res_batch_q   <= res_batch;
    res_line_q    <= res_line;
    res_version_q <= res_version;
    res_held_q    <= res_held;
    res_wait_q    <= res_wait;
    res_ticket_q  <= res_ticket;
  end

  assign version_valid = res_valid_q & res_kind_q;
  assign version_batch = res_batch_q;
  assign version_line  = res_line_q;
  assign version_value = res_version_q;

  // Releases still to come before a draining line's request may go. The
  // count that the ticket names includes this cycle's release.
  logic [BANKS-1:0]                    stamp_hit;
  logic [BANKS-1:0][TICKET_BITS-1:0]   wait_initial;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      stamp_hit[k]    = res_valid_q[k] & ~res_kind_q[k];
      wait_initial[k] = '0;
      if (res_wait_q[k]) begin
        wait_initial[k] = res_ticket_q[k] - release_count[k] - TICKET_BITS'(rel_valid_q[k]);
      end
    end
  end

  // ---- Read slots -----------------------------------------------------------
  logic [READ_SLOTS-1:0]                                slot_busy;
  logic [READ_SLOTS-1:0][TAG_BITS-1:0]                  slot_tag;
  logic [READ_SLOTS-1:0][3:0]                           slot_count;
  logic [READ_SLOTS-1:0][OPS-1:0][ADDR_BITS-1:0]        slot_addr;
  logic [READ_SLOTS-1:0]                                stamp_sent;
  logic [READ_SLOTS-1:0]                                issued;
  logic [READ_SLOTS-1:0]                                requests_done;
  logic [READ_SLOTS-1:0][OPS-1:0]                       stamp_valid;
  logic [READ_SLOTS-1:0][OPS-1:0][VERSION_BITS:0]       stamp_word;
  logic [READ_SLOTS-1:0][OPS-1:0]                       released;
  logic [READ_SLOTS-1:0]                                slot_release;

  for (genvar s = 0; s < READ_SLOTS; s++) begin : g_slot
    logic                                  slot_clock;
    logic [TAG_BITS-1:0]                   tag_q;
    logic [3:0]                            count_q;
    logic [OPS-1:0][ADDR_BITS-1:0]         addr_q;
    logic [OPS-1:0][2:0]                   bank_q;
    logic [OPS-1:0][2:0]                   bank_next;

    always_comb begin
      for (int l = 0; l < OPS; l++) begin
        bank_next[l] = read_stripe[l][2:0];
      end
    end

    occ_clock_gate u_gate (
      .clock       (clk),
      .enable      (read_valid & (read_slot == SLOT_BITS'(s))),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      tag_q   <= read_tag;
      count_q <= read_count;
      addr_q  <= read_addr;
      bank_q  <= bank_next;
    end

    assign slot_tag[s]   = tag_q;
    assign slot_count[s] = count_q;
    assign slot_addr[s]  = addr_q;

    // Stamp words
    for (genvar l = 0; l < OPS; l++) begin : g_line
      logic [BANKS-1:0]         hit;
      logic [VERSION_BITS:0]    word_data;
      logic [TICKET_BITS-1:0]   wait_data;
      logic                     word_clock;
      logic [VERSION_BITS:0]    word_q;
      logic                     valid_q;
      logic [TICKET_BITS-1:0]   wait_left;
      logic                     release_pulse;

      always_comb begin
        word_data = '0;
        wait_data = '0;
        for (int k = 0; k < BANKS; k++) begin
          hit[k]    = stamp_hit[k] & (res_batch_q[k][SLOT_BITS-1:0] == SLOT_BITS'(s)) & (res_line_q[k] == 3'(l));
          word_data = word_data | ({(VERSION_BITS+1){hit[k]}} & {res_held_q[k], res_version_q[k]});
          wait_data = wait_data | ({TICKET_BITS{hit[k]}} & wait_initial[k]);
        end
      end

      occ_clock_gate u_gate (
        .clock       (clk),
        .enable      (|hit),
        .test_enable (scan_en),
        .gated_clock (word_clock)
      );

      always_ff @(posedge word_clock) begin
        word_q <= word_data;
      end

      assign release_pulse = rel_valid_q[bank_q[l]];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_q   <= 1'b0;
          wait_left <= '0;
        end else if (|hit) begin
          valid_q   <= 1'b1;
          wait_left <= wait_data;
        end else begin
          if (slot_release[s]) begin
            valid_q <= 1'b0;
          end
          if (wait_left != '0 && release_pulse) begin
            wait_left <= wait_left - TICKET_BITS'(1);
          end
        end
      end

      always_ff @(posedge clk) begin
        if (rst_n) begin
          assert (!(|hit) || slot_busy[s])
            else $error("stamp for read slot %0d, which is free", s);
        end
      end

      assign stamp_word[s][l]  = word_q;
      assign stamp_valid[s][l] = valid_q;
      assign released[s][l]    = valid_q & (wait_left == '0);
    end
  end

  // ---- Slot order -----------------------------------------------------------
  logic [SLOT_BITS-1:0]  stamp_ptr;
  logic [SLOT_BITS-1:0]  request_slot;
  logic [2:0]            request_line;
  logic [SLOT_BITS-1:0]  free_ptr;
  logic                  stamp_taken;
  logic                  request_load;
  logic                  request_last;
  logic                  mrq_last;
  logic [SLOT_BITS-1:0]  mrq_slot;
  logic                  mrq_transfer;
  logic                  free_now;

  assign free_now = slot_busy[free_ptr] & stamp_sent[free_ptr] & requests_done[free_ptr];

  always_comb begin
    for (int s = 0; s < READ_SLOTS; s++) begin
      slot_release[s] = free_now & (free_ptr == SLOT_BITS'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy      <= '0;
      stamp_sent     <= '0;
      issued         <= '0;
      requests_done  <= '0;
      free_ptr       <= '0;
      read_slot_free <= 1'b0;
    end else begin
      read_slot_free <= free_now;
      if (free_now) begin
        free_ptr <= free_ptr + SLOT_BITS'(1);
      end
      for (int s = 0; s < READ_SLOTS; s++) begin
        if (read_valid && read_slot == SLOT_BITS'(s)) begin
          slot_busy[s] <= 1'b1;
        end
        if (stamp_taken && stamp_ptr == SLOT_BITS'(s)) begin
          stamp_sent[s] <= 1'b1;
        end
        if (request_load && request_last && request_slot == SLOT_BITS'(s)) begin
          issued[s] <= 1'b1;
        end
        if (mrq_transfer && mrq_last && mrq_slot == SLOT_BITS'(s)) begin
          requests_done[s] <= 1'b1;
        end
        if (slot_release[s]) begin
          slot_busy[s]     <= 1'b0;
          stamp_sent[s]    <= 1'b0;
          issued[s]        <= 1'b0;
          requests_done[s] <= 1'b0;
        end
      end
    end
  end

  // ---- Memory read requests -------------------------------------------------
  // Strictly in read-batch and line order, each after its own lookup and,
  // for a draining stripe, after the bank's releases reach the ticket.
  logic  request_ready;
  logic  mrq_empty;
  logic  mrq_open;

  assign request_last  = {1'b0, request_line} == slot_count[request_slot] - 4'd1;
  assign request_ready = slot_busy[request_slot] & ~issued[request_slot] & released[request_slot][request_line];
  assign mrq_open      = mrq_empty | mrq_ready;
  assign request_load  = request_ready & mrq_open;
  assign mrq_transfer  = ~mrq_empty & mrq_ready;
  assign mrq_valid     = ~mrq_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrq_empty    <= 1'b1;
      mrq_last     <= 1'b0;
      mrq_slot     <= '0;
      request_slot <= '0;
      request_line <= '0;
    end else begin
      if (mrq_open) begin
        mrq_empty <= ~request_ready;
      end
      if (request_load) begin
        mrq_last <= request_last;
        mrq_slot <= request_slot;
        if (request_last) begin
          request_slot <= request_slot + SLOT_BITS'(1);
          request_line <= '0;
        end else begin
          request_line <= request_line + 3'd1;
        end
      end
    end
  end

  // The request fields are held as complements, so that the flops drive
  // the pins with no inverter between.
  logic [ADDR_BITS-1:0]  mrq_addr_n;
  logic [11:0]           mrq_tag_n;

  always_ff @(posedge clk) begin
    if (request_load) begin
      mrq_addr_n <= ~slot_addr[request_slot][request_line];
      mrq_tag_n  <= ~{slot_tag[request_slot][8:0], request_line};
    end
  end

  assign mrq_addr = ~mrq_addr_n;
  assign mrq_tag  = ~mrq_tag_n;

  // ---- Read data buffer -----------------------------------------------------
  // Two places behind a registered mrd_ready; data waits here until its
  // read batch's stamp flit has gone. Both places take the port directly
  // and a read pointer picks the older one. The places fill and empty in
  // turn, so the head is valid whenever either place is.
  logic [1:0]             data_valid;
  logic                   data_write;
  logic                   data_read;
  logic                   data_head_valid;
  logic [LINE_BITS-1:0]   data_place [2];
  logic [LINE_BITS-1:0]   data_head;
  logic                   data_push;
  logic                   data_pop;
  logic                   mrd_ready_q;
  logic [1:0]             data_fill_next;

  logic [FLIT_BITS-LINE_BITS-1:0]  unused_read_sideband;

  assign data_push = mrd_valid & mrd_ready_q;
  assign mrd_ready = mrd_ready_q;
  assign unused_read_sideband = mrd_data[FLIT_BITS-1:LINE_BITS];

  // A free place takes the port every cycle behind its clock gate, whose
  // enable comes from the place's own valid flop; data_valid alone says
  // what has arrived.
  for (genvar p = 0; p < 2; p++) begin : g_data_place
    logic                  place_clock;
    logic [LINE_BITS-1:0]  line_q;

    occ_clock_gate u_gate (
      .clock       (clk),
      .enable      (~data_valid[p]),
      .test_enable (scan_en),
      .gated_clock (place_clock)
    );

    always_ff @(posedge place_clock) begin
      line_q <= mrd_data[LINE_BITS-1:0];
    end

    assign data_place[p] = line_q;
  end

  assign data_head_valid = |data_valid;
  assign data_head       = data_read ? data_place[1] : data_place[0];
  assign data_fill_next  = 2'(data_valid[0]) + 2'(data_valid[1]) + 2'(data_push) - 2'(data_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid  <= '0;
      data_write  <= 1'b0;
      data_read   <= 1'b0;
      mrd_ready_q <= 1'b0;
    end else begin
      mrd_ready_q <= ~clearing & (data_fill_next < 2'd2);
      for (int p = 0; p < 2; p++) begin
        if (data_push && data_write == 1'(p)) begin
          data_valid[p] <= 1'b1;
        end else if (data_pop && data_read == 1'(p)) begin
          data_valid[p] <= 1'b0;
        end
      end
      if (data_push) begin
        data_write <= ~data_write;
      end
      if (data_pop) begin
        data_read <= ~data_read;
      end
    end
  end

  // ---- Read stream ----------------------------------------------------------
  // One read batch at a time: its stamp flit, then one data flit per line.
  logic                              data_active;
  logic [TAG_BITS-1:0]               data_tag;
  logic [3:0]                        data_count;
  logic [2:0]                        data_index;
  logic                              data_taken;
  logic [OPS-1:0]                    line_present;
  logic                              stamp_ready;
  logic [OPS*VERSION_BITS-1:0]       stamp_payload;
  logic [OPS-1:0]                    held_mask;

  always_comb begin
    for (int l = 0; l < OPS; l++) begin
      line_present[l] = slot_count[stamp_ptr] > 4'(l);
      held_mask[l]    = line_present[l] & stamp_word[stamp_ptr][l][VERSION_BITS];
      stamp_payload[VERSION_BITS*l +: VERSION_BITS] = '0;
      if (line_present[l]) begin
        stamp_payload[VERSION_BITS*l +: VERSION_BITS] = stamp_word[stamp_ptr][l][VERSION_BITS-1:0];
      end
    end
  end

  assign stamp_ready = slot_busy[stamp_ptr] & ~stamp_sent[stamp_ptr] & (&(stamp_valid[stamp_ptr] | ~line_present)) & ~data_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_active <= 1'b0;
      data_count  <= '0;
      data_index  <= '0;
      stamp_ptr   <= '0;
    end else begin
      if (stamp_taken) begin
        data_active <= 1'b1;
        data_count  <= slot_count[stamp_ptr];
        data_index  <= '0;
        stamp_ptr   <= stamp_ptr + SLOT_BITS'(1);
      end
      if (data_taken) begin
        data_index <= data_index + 3'd1;
        if ({1'b0, data_index} == data_count - 4'd1) begin
          data_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stamp_taken) begin
      data_tag <= slot_tag[stamp_ptr];
    end
  end

  // ---- Response port --------------------------------------------------------
  // Status flits and the read stream take turns when both are waiting.
  logic                   trsp_valid_q;
  logic                   trsp_load;
  logic                   read_candidate;
  logic                   choose_status;
  logic                   choose_read;
  logic                   prefer_status;
  logic [FLIT_BITS-1:0]   status_flit;
  logic [FLIT_BITS-1:0]   stamp_flit;
  logic [FLIT_BITS-1:0]   data_flit;
  logic [FLIT_BITS-1:0]   trsp_next;
  logic                   trsp_clock;
  logic                   trsp_is_status;
  logic                   trsp_is_stamp;
  logic [1:0]             trsp_reason;
  logic                   trsp_transfer;

  assign read_candidate = data_active ? data_head_valid : stamp_ready;
  assign trsp_load      = ~trsp_valid_q | trsp_ready;
  assign choose_status  = status_valid & (~read_candidate | prefer_status);
  assign choose_read    = read_candidate & ~choose_status;
  assign status_taken   = trsp_load & choose_status;
  assign stamp_taken    = trsp_load & choose_read & ~data_active;
  assign data_taken     = trsp_load & choose_read & data_active;
  assign data_pop       = data_taken;
  assign trsp_transfer  = trsp_valid_q & trsp_ready;

  always_comb begin
    status_flit = '0;
    status_flit[SB_KIND +: 2]                = RSP_STATUS;
    status_flit[SB_TAG +: TAG_BITS]          = status_tag;
    status_flit[SB_COMMITTED]                = status_reason == REASON_COMMITTED;
    status_flit[SB_REASON +: 2]              = status_reason;
    status_flit[SB_STATUS_WRITES +: 4]       = status_writes;
    status_flit[OPS*VERSION_BITS-1:0]        = status_payload;
  end

  always_comb begin
    stamp_flit = '0;
    stamp_flit[SB_KIND +: 2]                 = RSP_STAMP;
    stamp_flit[SB_TAG +: TAG_BITS]           = slot_tag[stamp_ptr];
    stamp_flit[SB_LINE_COUNT +: 4]           = slot_count[stamp_ptr];
    stamp_flit[SB_HELD_MASK +: OPS]          = held_mask;
    stamp_flit[OPS*VERSION_BITS-1:0]         = stamp_payload;
  end

  always_comb begin
    data_flit = '0;
    data_flit[SB_KIND +: 2]                  = RSP_DATA;
    data_flit[SB_TAG +: TAG_BITS]            = data_tag;
    data_flit[SB_LINE_INDEX +: 3]            = data_index;
    data_flit[LINE_BITS-1:0]                 = data_head;
  end

  always_comb begin
    trsp_next = status_flit;
    if (choose_read) begin
      trsp_next = data_active ? data_flit : stamp_flit;
    end
  end

  occ_clock_gate u_trsp_gate (
    .clock       (clk),
    .enable      (trsp_load),
    .test_enable (scan_en),
    .gated_clock (trsp_clock)
  );

  // The flit is held as its complement, so that the flops drive the pins
  // with no inverter between.
  logic [FLIT_BITS-1:0]  trsp_data_n;

  always_ff @(posedge trsp_clock) begin
    trsp_data_n <= ~trsp_next;
  end

  assign trsp_data = ~trsp_data_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trsp_valid_q   <= 1'b0;
      trsp_is_status <= 1'b0;
      trsp_is_stamp  <= 1'b0;
      trsp_reason    <= '0;
      prefer_status  <= 1'b0;
    end else begin
      if (trsp_load) begin
        trsp_valid_q   <= choose_status | choose_read;
        trsp_is_status <= choose_status;
        trsp_is_stamp  <= choose_read & ~data_active;
        trsp_reason    <= status_reason;
      end
      if (status_taken) begin
        prefer_status <= 1'b0;
      end else if (stamp_taken | data_taken) begin
        prefer_status <= 1'b1;
      end
    end
  end

  assign trsp_valid = trsp_valid_q;

  // ---- Counter events -------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_commit    <= 1'b0;
      event_version   <= 1'b0;
      event_held      <= 1'b0;
      event_malformed <= 1'b0;
      event_read      <= 1'b0;
    end else begin
      event_commit    <= trsp_transfer & trsp_is_status & (trsp_reason == REASON_COMMITTED);
      event_version   <= trsp_transfer & trsp_is_status & (trsp_reason == REASON_VERSION);
      event_held      <= trsp_transfer & trsp_is_status & (trsp_reason == REASON_HELD);
      event_malformed <= trsp_transfer & trsp_is_status & (trsp_reason == REASON_MALFORMED);
      event_read      <= trsp_transfer & trsp_is_stamp;
    end
  end

endmodule
