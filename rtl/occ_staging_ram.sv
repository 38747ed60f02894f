// ============================================================================
// occ_staging_ram.sv : staging memory wrapper, 64 lines of 512 bits
// ============================================================================

module occ_staging_ram (
  input  logic         clock,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

  // ---- Low half -------------------------------------------------------------
  fakeram7_64x256 u_low (
    .clk     (clock),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data[255:0]),
    .rd_out  (read_data[255:0])
  );

  // ---- High half ------------------------------------------------------------
  fakeram7_64x256 u_high (
    .clk     (clock),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data[511:256]),
    .rd_out  (read_data[511:256])
  );

endmodule
