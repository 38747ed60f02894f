// ============================================================================
// occ_event_counter.sv : 32-bit event counter, clear on write
// ============================================================================

module occ_event_counter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         event_pulse,
  output logic [31:0]  count
);

  // The upper half counts on a flag that says the lower half is all ones,
  // kept as a register of its own, so neither half waits for a 32-bit carry.
  logic [15:0]  low;
  logic [15:0]  high;
  logic [15:0]  low_next;
  logic         low_full;

  logic [15:0]  high_next;

  // The clear decode comes late and drives many flops, so it only masks
  // the result of each half.
  assign low_next  = clear ? 16'(event_pulse) : low + 16'(event_pulse);
  assign high_next = high + 16'(event_pulse & low_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low      <= '0;
      high     <= '0;
      low_full <= 1'b0;
    end else begin
      low      <= low_next;
      low_full <= &low_next;
      high     <= high_next & {16{~clear}};
    end
  end

  assign count = {high, low};

endmodule
