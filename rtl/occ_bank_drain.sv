// ============================================================================
// occ_bank_drain.sv : drain output and merge of the bank below
// ============================================================================

module occ_bank_drain
  import occ_pkg::*;
  import occ_bank_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     own_ready,
  output logic                     own_go,
  input  logic [LINE_BITS-1:0]     own_data,
  input  logic [ADDR_BITS-1:0]     own_address,
  input  logic [BATCH_BITS-1:0]    own_batch,

  input  logic                     south_valid,
  input  logic [LINE_BITS-1:0]     south_data,
  input  logic [ADDR_BITS-1:0]     south_address,
  input  logic [BATCH_BITS-1:0]    south_batch,

  input  logic                     credit_return,
  input  logic                     accept_valid,
  input  logic                     accept_south,
  output logic                     accept_own,

  output logic                     drn_valid,
  output logic [LINE_BITS-1:0]     drn_data,
  output logic [ADDR_BITS-1:0]     drn_addr,
  output logic [BATCH_BITS-1:0]    drn_batch,
  output logic                     drn_south,
  output logic                     sin_credit,
  output logic                     sacc_valid
);

  localparam int BUFFER_LINES = 2;
  localparam int CREDIT_COUNT_BITS = $clog2(DRAIN_CREDITS + 1);

  // ---- South buffer ---------------------------------------------------------
  logic [LINE_BITS-1:0]   buffer_data    [BUFFER_LINES];
  logic [ADDR_BITS-1:0]   buffer_address [BUFFER_LINES];
  logic [BATCH_BITS-1:0]  buffer_batch   [BUFFER_LINES];
  logic                   buffer_write;
  logic                   buffer_read;
  logic [1:0]             buffer_count;
  logic                   buffer_busy;

  assign buffer_busy = buffer_count != '0;

  // Each place loads only when a south line arrives for it, and the south
  // banks never load them, so both sit behind clock gates.
  for (genvar place = 0; place < BUFFER_LINES; place++) begin : g_place
    logic                   place_clock;
    logic [LINE_BITS-1:0]   place_data;
    logic [ADDR_BITS-1:0]   place_address;
    logic [BATCH_BITS-1:0]  place_batch;

    occ_clock_gate u_place_gate (
      .clock       (clk),
      .enable      (south_valid && buffer_write == 1'(place)),
      .test_enable (scan_en),
      .gated_clock (place_clock)
    );

    always_ff @(posedge place_clock) begin
      place_data    <= south_data;
      place_address <= south_address;
      place_batch   <= south_batch;
    end

    assign buffer_data[place]    = place_data;
    assign buffer_address[place] = place_address;
    assign buffer_batch[place]   = place_batch;
  end

  // ---- Output slot arbitration ----------------------------------------------
  // An own line is chosen two cycles before it leaves (staging read), a
  // south line one cycle before. A south line therefore waits while an own
  // line is in the read cycle. After an own line the next slot goes to the
  // south buffer, so neither side starves.
  logic [CREDIT_COUNT_BITS-1:0] credits;
  logic                         own_out;
  logic                         prefer_south;
  logic                         south_go;

  assign south_go = buffer_busy && !own_out && credits != '0;
  assign own_go   = own_ready && credits > CREDIT_COUNT_BITS'(south_go) && (!prefer_south || !buffer_busy || south_go);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits      <= CREDIT_COUNT_BITS'(DRAIN_CREDITS);
      own_out      <= 1'b0;
      prefer_south <= 1'b0;
      buffer_write <= 1'b0;
      buffer_read  <= 1'b0;
      buffer_count <= '0;
    end
    else begin
      credits      <= credits - CREDIT_COUNT_BITS'(own_go) - CREDIT_COUNT_BITS'(south_go) + CREDIT_COUNT_BITS'(credit_return);
      own_out      <= own_go;
      buffer_count <= buffer_count + 2'(south_valid) - 2'(south_go);
      if (south_valid) begin
        buffer_write <= !buffer_write;
      end
      if (south_go) begin
        buffer_read <= !buffer_read;
      end
      if (own_go) begin
        prefer_south <= 1'b1;
      end
      else if (south_go) begin
        prefer_south <= 1'b0;
      end
    end
  end

  // ---- Drain output ---------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      drn_valid  <= 1'b0;
      sin_credit <= 1'b0;
      sacc_valid <= 1'b0;
    end
    else begin
      drn_valid  <= own_out || south_go;
      sin_credit <= south_go;
      sacc_valid <= accept_valid && accept_south;
    end
  end

  always_ff @(posedge clk) begin
    drn_south <= !own_out;
    drn_data  <= own_out ? own_data : buffer_data[buffer_read];
    drn_addr  <= own_out ? own_address : buffer_address[buffer_read];
    drn_batch <= own_out ? own_batch : buffer_batch[buffer_read];
  end

  assign accept_own = accept_valid && !accept_south;

  // ---- Checks ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (credits <= CREDIT_COUNT_BITS'(DRAIN_CREDITS))
        else $error("drain credits above their limit");
      assert (!south_valid || buffer_count != 2'(BUFFER_LINES) || south_go)
        else $error("south buffer overflow");
    end
  end

endmodule
