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
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic                                column_clock;
    logic                                valid_q;
    logic [1:0]                          kind_q;
    logic [BATCH_BITS-1:0]               batch_q;
    logic                                last_q;
    logic [OPS-1:0]                      mask_q;
    logic [OPS-1:0][STRIPE_BITS-1:0]     stripe_q;
    logic [2:0]                          line_q;
    logic [ADDR_BITS-1:0]                addr_q;
    logic [LINE_BITS-1:0]                data_q;

    occ_clock_gate u_gate (
      .clock       (clk),
      .enable      (flit_valid),
      .test_enable (scan_en),
      .gated_clock (column_clock)
    );

    always_ff @(posedge column_clock) begin
      kind_q   <= flit_kind;
      batch_q  <= flit_batch;
      last_q   <= flit_last;
      mask_q   <= flit_mask;
      stripe_q <= flit_stripe;
      line_q   <= flit_line;
      addr_q   <= flit_addr;
      data_q   <= flit_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= flit_go;
      end
    end

    assign op_valid[c]  = valid_q;
    assign op_kind[c]   = kind_q;
    assign op_batch[c]  = batch_q;
    assign op_last[c]   = last_q;
    assign op_mask[c]   = mask_q;
    assign op_stripe[c] = stripe_q;
    assign op_line[c]   = line_q;
    assign op_addr[c]   = addr_q;
    assign op_data[c]   = data_q;
  end

endmodule
