// ============================================================================
// occ_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module occ_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_sync_n
);

  logic stage_one;
  logic stage_two;

  // These two are the only flops of the design with an asynchronous reset.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_one <= 1'b0;
      stage_two <= 1'b0;
    end else begin
      stage_one <= 1'b1;
      stage_two <= stage_one;
    end
  end

  // Test mode hands the reset pin straight through, so scan controls it.
  // Written as a gate rather than a multiplexer: stage_two is low whenever
  // reset_n is, so the two forms agree, and this one is a level shorter
  // into the port gating.
  assign reset_sync_n = reset_n & (stage_two | test_mode);

endmodule
