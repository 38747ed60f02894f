// ============================================================================
// clock_gate_cell.sv : functional model of the kit's clock gate
// ============================================================================

// Used by the project's own simulator runs only. The sign-off command brings
// its own model of kit cells, so this file is never listed in design.json.
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
