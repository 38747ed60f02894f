// ============================================================================
// occ_drain.sv : drain gather chain and memory write port
// ============================================================================

module occ_drain
  import occ_pkg::*;
  import occ_top_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [COLUMNS-1:0]                  drn_valid,
  input  logic [COLUMNS-1:0][LINE_BITS-1:0]   drn_data,
  input  logic [COLUMNS-1:0][ADDR_BITS-1:0]   drn_addr,
  input  logic [COLUMNS-1:0][BATCH_BITS-1:0]  drn_batch,
  input  logic [COLUMNS-1:0]                  drn_south,
  output logic [COLUMNS-1:0]                  drn_credit,
  output logic [COLUMNS-1:0]                  acc_valid,
  output logic [COLUMNS-1:0]                  acc_south,

  output logic                                mwr_valid,
  input  logic                                mwr_ready,
  output logic [FLIT_BITS-1:0]                mwr_data,

  output logic                                accept_valid,
  output logic [BATCH_BITS-1:0]               accept_batch
);

  localparam int SOUTH_BIT = DRAIN_BITS - 1;
  localparam int BATCH_LSB = LINE_BITS + ADDR_BITS;

  // ---- Column buffers -------------------------------------------------------
  // Two lines a column, the places that the bank's drain credits count.
  // The head entry feeds the chain straight from its flops.
  logic [COLUMNS-1:0]                  head_valid;
  logic [COLUMNS-1:0]                  tail_valid;
  logic [COLUMNS-1:0][DRAIN_BITS-1:0]  head_line;
  logic [COLUMNS-1:0]                  pop;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [DRAIN_BITS-1:0]  incoming;
    logic                   head_clock;
    logic                   tail_clock;
    logic [DRAIN_BITS-1:0]  head_q;
    logic [DRAIN_BITS-1:0]  tail_q;
    logic                   tail_select;

    assign incoming = {drn_south[c], drn_batch[c], drn_addr[c], drn_data[c]};

    // Free entries load the bank's drain bus every cycle; the valid bits
    // alone decide what has arrived, so no enable waits on drn_valid.
    occ_clock_gate u_head_gate (
      .clock       (clk),
      .enable      (~head_valid[c] | pop[c]),
      .test_enable (scan_en),
      .gated_clock (head_clock)
    );

    occ_clock_gate u_tail_gate (
      .clock       (clk),
      .enable      (head_valid[c] & ~tail_valid[c]),
      .test_enable (scan_en),
      .gated_clock (tail_clock)
    );

    always_ff @(posedge head_clock) begin
      head_q <= tail_select ? tail_q : incoming;
    end

    always_ff @(posedge tail_clock) begin
      tail_q <= incoming;
    end

    assign head_line[c] = head_q;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!drn_valid[c] || !tail_valid[c])
          else $error("drain buffer of column %0d overflows", c);
      end
    end

    // Credits keep a line from arriving while both entries are full.
    // tail_select copies tail_valid for the 556 selects of the head entry,
    // so that the tail's clock gate sees a lightly loaded flop.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[c] <= 1'b0;
        tail_valid[c] <= 1'b0;
        tail_select   <= 1'b0;
        drn_credit[c] <= 1'b0;
      end else begin
        drn_credit[c] <= pop[c];
        if (pop[c]) begin
          head_valid[c] <= tail_valid[c] | drn_valid[c];
          tail_valid[c] <= 1'b0;
          tail_select   <= 1'b0;
        end else if (!head_valid[c]) begin
          head_valid[c] <= drn_valid[c];
        end else if (drn_valid[c]) begin
          tail_valid[c] <= 1'b1;
          tail_select   <= 1'b1;
        end
      end
    end
  end

  // ---- Gather stage ---------------------------------------------------------
  // Columns 0 to 2 meet in one chain register, the west column first. Lines
  // enter only where the chain has a gap, so nothing upstream ever stalls
  // but for the skid below.
  logic                   chain_move;
  logic                   gather_valid;
  logic [DRAIN_BITS-1:0]  gather_line;
  logic [1:0]             gather_column;
  logic [DRAIN_BITS-1:0]  gather_next;
  logic [1:0]             gather_next_column;
  logic                   gather_any;
  logic                   gather_clock;

  assign gather_any = |head_valid[2:0];

  always_comb begin
    gather_next        = head_line[2];
    gather_next_column = 2'd2;
    if (head_valid[0]) begin
      gather_next        = head_line[0];
      gather_next_column = 2'd0;
    end else if (head_valid[1]) begin
      gather_next        = head_line[1];
      gather_next_column = 2'd1;
    end
  end

  assign pop[0] = chain_move & head_valid[0];
  assign pop[1] = chain_move & ~head_valid[0] & head_valid[1];
  assign pop[2] = chain_move & ~head_valid[0] & ~head_valid[1] & head_valid[2];
  assign pop[3] = chain_move & ~gather_valid & head_valid[3];

  occ_clock_gate u_gather_gate (
    .clock       (clk),
    .enable      (chain_move & gather_any),
    .test_enable (scan_en),
    .gated_clock (gather_clock)
  );

  always_ff @(posedge gather_clock) begin
    gather_line   <= gather_next;
    gather_column <= gather_next_column;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else if (chain_move) begin
      gather_valid <= gather_any;
    end
  end

  // ---- Output stage ---------------------------------------------------------
  // The skid register makes the chain's stall a flop, so mwr_ready only
  // reaches the output register.
  logic                   arrive;
  logic [DRAIN_BITS-1:0]  arrive_line;
  logic [1:0]             arrive_column;
  logic                   out_valid;
  logic [DRAIN_BITS-1:0]  out_line;
  logic [1:0]             out_column;
  logic                   out_load;
  logic                   skid_valid;
  logic [DRAIN_BITS-1:0]  skid_line;
  logic [1:0]             skid_column;
  logic                   out_clock;
  logic                   skid_clock;
  logic                   transfer;

  assign chain_move    = ~skid_valid;
  assign arrive        = chain_move & (gather_valid | head_valid[3]);
  assign arrive_line   = gather_valid ? gather_line : head_line[3];
  assign arrive_column = gather_valid ? gather_column : 2'd3;
  assign out_load      = ~out_valid | mwr_ready;
  assign transfer      = out_valid & mwr_ready;

  occ_clock_gate u_out_gate (
    .clock       (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clock (out_clock)
  );

  occ_clock_gate u_skid_gate (
    .clock       (clk),
    .enable      (~skid_valid),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge out_clock) begin
    out_line   <= skid_valid ? skid_line : arrive_line;
    out_column <= skid_valid ? skid_column : arrive_column;
  end

  always_ff @(posedge skid_clock) begin
    skid_line   <= arrive_line;
    skid_column <= arrive_column;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid | arrive;
      end
      if (skid_valid) begin
        skid_valid <= ~out_load;
      end else begin
        skid_valid <= arrive & ~out_load;
      end
    end
  end

  assign mwr_valid = out_valid;
  assign mwr_data  = {{(FLIT_BITS-LINE_BITS-ADDR_BITS){1'b0}}, out_line[LINE_BITS +: ADDR_BITS], out_line[LINE_BITS-1:0]};

  // ---- Acceptances ----------------------------------------------------------
  // Registered once at the port, then once more per column before the bank.
  logic                   accept_q;
  logic [1:0]             accept_column;
  logic                   accept_south;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q      <= 1'b0;
      accept_column <= '0;
      accept_south  <= 1'b0;
      accept_batch  <= '0;
      acc_valid     <= '0;
      acc_south     <= '0;
    end else begin
      accept_q      <= transfer;
      accept_column <= out_column;
      accept_south  <= out_line[SOUTH_BIT];
      accept_batch  <= out_line[BATCH_LSB +: BATCH_BITS];
      for (int c = 0; c < COLUMNS; c++) begin
        acc_valid[c] <= accept_q & (accept_column == 2'(c));
        acc_south[c] <= accept_q & (accept_column == 2'(c)) & accept_south;
      end
    end
  end

  assign accept_valid = accept_q;

endmodule
