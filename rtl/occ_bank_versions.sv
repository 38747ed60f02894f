// ============================================================================
// occ_bank_versions.sv : version tables with clear, read and bump
// ============================================================================

module occ_bank_versions
  import occ_pkg::*;
  import occ_bank_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       lookup_valid,
  input  logic [INDEX_BITS-1:0]      lookup_stripe,

  input  logic                       bump_valid,
  input  logic [INDEX_BITS-1:0]      bump_stripe,
  input  logic [VERSION_BITS-1:0]    bump_version,

  output logic [VERSION_BITS-1:0]    current_version,
  output logic                       clearing
);

  localparam int WORD_ADDRESS_BITS = $clog2(VERSION_WORDS);

  // ---- Clear ----------------------------------------------------------------
  logic [WORD_ADDRESS_BITS-1:0] clear_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing   <= 1'b1;
      clear_word <= '0;
    end
    else if (clearing) begin
      clear_word <= clear_word + 1'b1;
      if (clear_word == WORD_ADDRESS_BITS'(VERSION_WORDS - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  // ---- Memory pins ----------------------------------------------------------
  // Stripe index bits 9:8 pick the memory, bits 7:1 the word, bit 0 the half.
  logic [VERSION_RAMS-1:0]       read_enable;
  logic [VERSION_RAMS-1:0]       write_enable;
  logic [WORD_ADDRESS_BITS-1:0]  read_address;
  logic [WORD_ADDRESS_BITS-1:0]  write_address;
  logic [WORD_BITS-1:0]          write_data;
  logic [WORD_BITS-1:0]          write_mask;
  logic [WORD_BITS-1:0]          read_data [VERSION_RAMS];

  always_comb begin
    for (int ram = 0; ram < VERSION_RAMS; ram++) begin
      read_enable[ram]  = lookup_valid && lookup_stripe[9:8] == 2'(ram);
      write_enable[ram] = clearing || (bump_valid && bump_stripe[9:8] == 2'(ram));
    end
  end

  assign read_address  = lookup_stripe[7:1];
  assign write_address = clearing ? clear_word : bump_stripe[7:1];
  assign write_data    = clearing ? '0 : {bump_version, bump_version};
  assign write_mask    = clearing ? '1 : bump_stripe[0] ? {{VERSION_BITS{1'b1}}, {VERSION_BITS{1'b0}}}
                                                        : {{VERSION_BITS{1'b0}}, {VERSION_BITS{1'b1}}};

  for (genvar ram = 0; ram < VERSION_RAMS; ram++) begin : g_ram
    occ_version_ram u_ram (
      .clock         (clk),
      .read_enable   (read_enable[ram]),
      .read_address  (read_address),
      .read_data     (read_data[ram]),
      .write_enable  (write_enable[ram]),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  // ---- Read select and bump bypass ------------------------------------------
  // A bump written at the edge that reads the same stripe is taken from
  // its register, because the memory returns the word as it was before.
  // The half that the compare needs is chosen by a one-hot register, to
  // keep the select short behind the memory's output.
  localparam int HALVES = 2 * VERSION_RAMS;

  logic [HALVES-1:0]        read_select;
  logic                     bypass;
  logic [VERSION_BITS-1:0]  bypass_version;
  logic [VERSION_BITS-1:0]  read_version;

  always_ff @(posedge clk) begin
    read_select    <= HALVES'(1) << {lookup_stripe[9:8], lookup_stripe[0]};
    bypass         <= bump_valid && bump_stripe == lookup_stripe;
    bypass_version <= bump_version;
  end

  always_comb begin
    read_version = '0;
    for (int half = 0; half < HALVES; half++) begin
      if (read_select[half]) begin
        read_version = read_version | read_data[half / 2][VERSION_BITS*(half % 2) +: VERSION_BITS];
      end
    end
  end

  assign current_version = bypass ? bypass_version : read_version;

endmodule
