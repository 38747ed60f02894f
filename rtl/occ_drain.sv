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
  // Two places a column, the places that the bank's drain credits count.
  // Both take the bank's drain bus straight from the pins, and a read
  // pointer picks the older one, so no place is loaded from the other.
  // The places fill and empty in turn, so the head is valid whenever
  // either place is.
  logic [COLUMNS-1:0]                  head_valid;
  logic [COLUMNS-1:0][DRAIN_BITS-1:0]  head_line;
  logic [COLUMNS-1:0]                  pop;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [DRAIN_BITS-1:0]  incoming;
    logic [1:0]             place_valid;
    logic [1:0]             place_clock;
    logic [DRAIN_BITS-1:0]  place_line [2];
    logic                   write_place;
    logic                   read_place;

    assign incoming = {drn_south[c], drn_batch[c], drn_addr[c], drn_data[c]};

    // A free place loads the bus every cycle; the valid bits alone decide
    // what has arrived, so no enable waits on drn_valid. Credits keep a
    // line from arriving while its place is still full.
    for (genvar p = 0; p < 2; p++) begin : g_place
      logic [DRAIN_BITS-1:0]  line_q;

      occ_clock_gate u_gate (
        .clock       (clk),
        .enable      (~place_valid[p]),
        .test_enable (scan_en),
        .gated_clock (place_clock[p])
      );

      always_ff @(posedge place_clock[p]) begin
        line_q <= incoming;
      end

      assign place_line[p] = line_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        place_valid   <= '0;
        write_place   <= 1'b0;
        read_place    <= 1'b0;
        drn_credit[c] <= 1'b0;
      end else begin
        drn_credit[c] <= pop[c];
        for (int p = 0; p < 2; p++) begin
          if (drn_valid[c] && write_place == 1'(p)) begin
            place_valid[p] <= 1'b1;
          end else if (pop[c] && read_place == 1'(p)) begin
            place_valid[p] <= 1'b0;
          end
        end
        if (drn_valid[c]) begin
          write_place <= ~write_place;
        end
        if (pop[c]) begin
          read_place <= ~read_place;
        end
      end
    end

    assign head_valid[c] = |place_valid;
    assign head_line[c]  = read_place ? place_line[1] : place_line[0];

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!drn_valid[c] || !place_valid[write_place])
          else $error("drain buffer of column %0d overflows", c);
      end
    end
  end

  // ---- Gather stage ---------------------------------------------------------
  // Columns 0 to 2 meet in one chain register, the west column first. It
  // moves whenever it is empty or the output stage takes its line.
  logic                   out_load;
  logic                   take_east;
  logic                   east_turn;
  logic                   gather_move;
  logic                   gather_valid;
  logic [DRAIN_BITS-1:0]  gather_line;
  logic [1:0]             gather_column;
  logic [DRAIN_BITS-1:0]  gather_next;
  logic [1:0]             gather_next_column;
  logic                   gather_any;
  logic                   gather_clock;

  // Columns 0 to 2 come as a burst after each decision. Served only into a
  // gap, the east column then missed its turn by a whole batch whenever a
  // line came one cycle late, and a random line order fell to about 9.2
  // cycles a batch. It now takes the output after each gather line that
  // leaves while it waits.
  assign take_east   = head_valid[3] & (~gather_valid | east_turn);
  assign gather_any  = |head_valid[2:0];
  assign gather_move = ~gather_valid | (out_load & ~take_east);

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

  assign pop[0] = gather_move & head_valid[0];
  assign pop[1] = gather_move & ~head_valid[0] & head_valid[1];
  assign pop[2] = gather_move & ~head_valid[0] & ~head_valid[1] & head_valid[2];
  assign pop[3] = out_load & take_east;

  // The gate opens on a waiting line alone, and the move picks the data.
  // gather_move follows mwr_ready, which as a gate enable would have to
  // settle before the early clock at the gate.
  occ_clock_gate u_gather_gate (
    .clock       (clk),
    .enable      (gather_any),
    .test_enable (scan_en),
    .gated_clock (gather_clock)
  );

  always_ff @(posedge gather_clock) begin
    if (gather_move) begin
      gather_line   <= gather_next;
      gather_column <= gather_next_column;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else if (gather_move) begin
      gather_valid <= gather_any;
    end
  end

  // ---- Output stage ---------------------------------------------------------
  // The gather register and the east column take turns at the slot. The
  // output register holds the complement of the line, so that
  // its flops drive mwr_data without an inverter each.
  logic                   arrive;
  logic [DRAIN_BITS-1:0]  arrive_line;
  logic [1:0]             arrive_column;
  logic                   out_valid;
  logic [DRAIN_BITS-1:0]  out_line_n;
  logic [1:0]             out_column;
  logic                   out_clock;
  logic                   transfer;

  assign arrive        = gather_valid | head_valid[3];
  assign arrive_line   = take_east ? head_line[3] : gather_line;
  assign arrive_column = take_east ? 2'd3 : gather_column;
  assign out_load      = ~out_valid | mwr_ready;
  assign transfer      = out_valid & mwr_ready;

  // As in the gather stage, the gate opens on an arriving line and out_load
  // picks the data. With no line arriving the register keeps its value, so
  // mwr_data holds still while mwr_valid is low.
  occ_clock_gate u_out_gate (
    .clock       (clk),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clock (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (out_load) begin
      out_line_n <= ~arrive_line;
      out_column <= arrive_column;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      east_turn <= 1'b0;
    end else if (out_load) begin
      out_valid <= arrive;
      if (take_east) begin
        east_turn <= 1'b0;
      end else if (gather_valid) begin
        east_turn <= 1'b1;
      end
    end
  end

  assign mwr_valid = out_valid;
  assign mwr_data  = {{(FLIT_BITS-LINE_BITS-ADDR_BITS){1'b0}}, ~out_line_n[LINE_BITS +: ADDR_BITS], ~out_line_n[LINE_BITS-1:0]};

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
      accept_south  <= ~out_line_n[SOUTH_BIT];
      accept_batch  <= ~out_line_n[BATCH_LSB +: BATCH_BITS];
      for (int c = 0; c < COLUMNS; c++) begin
        acc_valid[c] <= accept_q & (accept_column == 2'(c));
        acc_south[c] <= accept_q & (accept_column == 2'(c)) & accept_south;
      end
    end
  end

  assign accept_valid = accept_q;

endmodule
