// ============================================================================
// scan_shift_tb.sv : shift testbench for every scan chain of one level
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int FLUSH_CYCLES = LONGEST + 16;
  localparam int CYCLES       = FLUSH_CYCLES + 2 * LONGEST;
  localparam int REPORT_LIMIT = 5;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] chain_in    = '0;
  wire  [CHAINS-1:0] chain_out;

  `include "scan_dut.svh"

  // ==========================================================================
  // Expected stream
  // ==========================================================================

  bit history    [CHAINS][CYCLES];
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int unknowns   [CHAINS];
  int early      [CHAINS];

  // A flush of 0011 runs past the longest chain, then random bits load every
  // chain and a second random stream unloads it.
  function automatic bit next_bit(int cycle);
    if (cycle < FLUSH_CYCLES)
      return cycle[1];
    return 1'($urandom);
  endfunction

  function automatic string phase(int cycle);
    if (cycle < FLUSH_CYCLES)
      return "flush";
    if (cycle < FLUSH_CYCLES + LONGEST)
      return "random load";
    return "random unload";
  endfunction

  // ==========================================================================
  // Check of one scan_out bit
  // ==========================================================================

  // Flops start unknown, so scan_out must stay unknown through LENGTH-1
  // shifts and be known from the LENGTH-th on. That pins the length
  // independently of the pattern.
  task automatic check(int chain, int cycle);
    logic seen;
    logic expected;
    int   shifted_in;

    seen = chain_out[chain];
    if (cycle == LENGTH[chain] - 1 && !$isunknown(seen)) begin
      early[chain]++;
      $error("%s chain %0d: scan_out is %b after %0d shifts, before the chain can be full",
             LEVEL, chain, seen, cycle);
    end
    if (cycle < LENGTH[chain])
      return;

    shifted_in = cycle - LENGTH[chain];
    expected   = history[chain][shifted_in] ^ PARITY[chain];
    compared[chain]++;
    if (seen === expected)
      return;

    if ($isunknown(seen))
      unknowns[chain]++;
    else
      mismatches[chain]++;
    if (unknowns[chain] + mismatches[chain] <= REPORT_LIMIT)
      $error("%s chain %0d: scan_out is %b after %0d shifts, expected %b (bit %0d in, %s)",
             LEVEL, chain, seen, cycle, expected, shifted_in, phase(shifted_in));
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    int errors;
    int total;

    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        check(chain, cycle);
        if (cycle < CYCLES) begin
          history[chain][cycle] = next_bit(cycle);
          chain_in[chain]       = history[chain][cycle];
        end
      end
      if (cycle < CYCLES) begin
        #3 shift_clock = 1'b1;
        #5 shift_clock = 1'b0;
      end
    end

    // ---- Summary -----------------------------------------------------------
    errors = 0;
    total  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: %s chain %2d  length %5d  parity %0d  compared %5d  mismatches %0d  unknown %0d  early %0d",
               LEVEL, chain, LENGTH[chain], PARITY[chain], compared[chain],
               mismatches[chain], unknowns[chain], early[chain]);
      if (compared[chain] != CYCLES + 1 - LENGTH[chain]) begin
        $error("%s chain %0d: %0d bits compared instead of %0d", LEVEL, chain,
               compared[chain], CYCLES + 1 - LENGTH[chain]);
        errors++;
      end
      errors += mismatches[chain] + unknowns[chain] + early[chain];
      total  += compared[chain];
    end

    if (errors != 0)
      $fatal(1, "scan: %s FAILED: %0d errors in %0d bits over %0d chains, %0d shifts",
             LEVEL, errors, total, CHAINS, CYCLES);
    $display("scan: %s PASSED: %0d bits over %0d chains, %0d shifts", LEVEL, total, CHAINS, CYCLES);
    $finish;
  end

endmodule
