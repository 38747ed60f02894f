// ============================================================================
// occ_spine.sv : column registers of the hashed flit
// ============================================================================

module occ_spine
  import occ_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  input  logic                                          flit_valid,
  input  logic                                          flit_go,
  input  logic [1:0]                                    flit_kind,
  input  logic [BATCH_BITS-1:0]                         flit_batch,
  input  logic                                          flit_last,
  input  logic [OPS-1:0]                                flit_mask,
  input  logic [OPS-1:0][STRIPE_BITS-1:0]               flit_stripe,
  input  logic [2:0]                                    flit_line,
  input  logic [ADDR_BITS-1:0]                          flit_addr,
  input  logic [LINE_BITS-1:0]                          flit_data,

  output logic [COLUMNS-1:0]                            op_valid,
  output logic [COLUMNS-1:0][1:0]                       op_kind,
  output logic [COLUMNS-1:0][BATCH_BITS-1:0]            op_batch,
  output logic [COLUMNS-1:0]                            op_last,
  output logic [COLUMNS-1:0][OPS-1:0]                   op_mask,
  output logic [COLUMNS-1:0][OPS*STRIPE_BITS-1:0]       op_stripe,
  output logic [COLUMNS-1:0][2:0]                       op_line,
  output logic [COLUMNS-1:0][ADDR_BITS-1:0]             op_addr,
  output logic [COLUMNS-1:0][LINE_BITS-1:0]             op_data
);

  // Each copy stands above its column and drives both of its banks with no
  // logic in between, because these wires are the longest of the design.
  // The fields load whenever the hash stage holds a flit; op_valid alone
  // says that the flit has left it.
  //
  // Every register holds the complement of its field. The library's flops
  // have an inverted output only, so the bank pins are then driven by the
  // flops themselves and not through an inverter each.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic                                column_clock;
    logic                                valid_n;
    logic [1:0]                          kind_n;
    logic [BATCH_BITS-1:0]               batch_n;
    logic                                last_n;
    logic [OPS-1:0]                      mask_n;
    logic [OPS-1:0][STRIPE_BITS-1:0]     stripe_n;
    logic [2:0]                          line_n;
    logic [ADDR_BITS-1:0]                addr_n;
    logic [LINE_BITS-1:0]                data_n;

    occ_clock_gate u_gate (
      .clock       (clk),
      .enable      (flit_valid),
      .test_enable (scan_en),
      .gated_clock (column_clock)
    );

    always_ff @(posedge column_clock) begin
      kind_n   <= ~flit_kind;
      batch_n  <= ~flit_batch;
      last_n   <= ~flit_last;
      mask_n   <= ~flit_mask;
      stripe_n <= ~flit_stripe;
      line_n   <= ~flit_line;
      addr_n   <= ~flit_addr;
      data_n   <= ~flit_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_n <= 1'b1;
      end else begin
        valid_n <= ~flit_go;
      end
    end

    assign op_valid[c]  = ~valid_n;
    assign op_kind[c]   = ~kind_n;
    assign op_batch[c]  = ~batch_n;
    assign op_last[c]   = ~last_n;
    assign op_mask[c]   = ~mask_n;
    assign op_stripe[c] = ~stripe_n;
    assign op_line[c]   = ~line_n;
    assign op_addr[c]   = ~addr_n;
    assign op_data[c]   = ~data_n;
  end

endmodule
