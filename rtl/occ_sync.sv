// ============================================================================
// occ_sync.sv : two-flop synchronizer for one bit
// ============================================================================

module occ_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic stage_one;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_one <= 1'b0;
      data_out  <= 1'b0;
    end else begin
      stage_one <= data_in;
      data_out  <= stage_one;
    end
  end

endmodule
