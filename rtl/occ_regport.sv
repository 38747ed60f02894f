// ============================================================================
// occ_regport.sv : register port, register map and counters
// ============================================================================

module occ_regport
  import occ_top_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          reg_clk,
  input  logic                          reg_rst_n,

  input  logic                          reg_req,
  output logic                          reg_ack,
  input  logic                          reg_write,
  input  logic [7:0]                    reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic [31:0]                   reg_rdata,

  input  logic                          clearing,
  input  logic [BATCH_COUNT_BITS-1:0]   write_in_flight,
  input  logic [READ_COUNT_BITS-1:0]    read_in_flight,

  input  logic                          event_commit,
  input  logic                          event_version,
  input  logic                          event_held,
  input  logic                          event_malformed,
  input  logic                          event_read,
  input  logic                          event_line
);

  // ---- reg_clk side ---------------------------------------------------------
  logic         request_level;
  logic         hold_write;
  logic [7:0]   hold_addr;
  logic [31:0]  hold_wdata;
  logic         acknowledge_level;
  logic [31:0]  read_hold;

  occ_regport_request u_request (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .hold_write        (hold_write),
    .hold_addr         (hold_addr),
    .hold_wdata        (hold_wdata),
    .acknowledge_level (acknowledge_level),
    .read_hold         (read_hold)
  );

  // ---- Access in clk --------------------------------------------------------
  // Level handshake: an access stands as long as the request is seen and
  // not yet acknowledged, so one cut by rst_n is simply done again after it.
  // The held address and write flag are first taken into clk registers, so
  // that only a wire crosses and the register map's decode starts in clk.
  logic        request_seen;
  logic        captured;
  logic        access;
  logic [7:0]  access_addr;
  logic        access_write;

  occ_sync u_request_sync (
    .clock    (clk),
    .reset_n  (rst_n),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  assign access = captured & ~acknowledge_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured          <= 1'b0;
      acknowledge_level <= 1'b0;
    end else if (access) begin
      captured          <= 1'b0;
      acknowledge_level <= 1'b1;
    end else if (request_seen && !acknowledge_level) begin
      captured <= 1'b1;
    end else if (!request_seen) begin
      acknowledge_level <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_seen && !acknowledge_level && !captured) begin
      access_addr  <= hold_addr;
      access_write <= hold_write;
    end
  end

  // ---- Registers ------------------------------------------------------------
  logic [31:0]  commits;
  logic [31:0]  aborts_version;
  logic [31:0]  aborts_held;
  logic [31:0]  malformed;
  logic [31:0]  read_batches;
  logic [31:0]  lines_written;
  logic [31:0]  scratch;
  logic [31:0]  status;
  logic [31:0]  read_value;
  logic         write_access;

  assign write_access = access & access_write;

  assign status = {17'd0, read_in_flight, write_in_flight, 7'd0, clearing};

  // A clear in the cycle of an event keeps that event.
  occ_event_counter u_commits (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (write_access && access_addr == REG_COMMITS),
    .event_pulse (event_commit),
    .count       (commits)
  );

  occ_event_counter u_aborts_version (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (write_access && access_addr == REG_ABORTS_VERSION),
    .event_pulse (event_version),
    .count       (aborts_version)
  );

  occ_event_counter u_aborts_held (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (write_access && access_addr == REG_ABORTS_HELD),
    .event_pulse (event_held),
    .count       (aborts_held)
  );

  occ_event_counter u_malformed (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (write_access && access_addr == REG_MALFORMED),
    .event_pulse (event_malformed),
    .count       (malformed)
  );

  occ_event_counter u_read_batches (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (write_access && access_addr == REG_READ_BATCHES),
    .event_pulse (event_read),
    .count       (read_batches)
  );

  occ_event_counter u_lines_written (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (write_access && access_addr == REG_LINES_WRITTEN),
    .event_pulse (event_line),
    .count       (lines_written)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (write_access && access_addr == REG_SCRATCH) begin
      scratch <= hold_wdata;
    end
  end

  always_comb begin
    case (access_addr)
      REG_ID:             read_value = ID_VALUE;
      REG_STATUS:         read_value = status;
      REG_COMMITS:        read_value = commits;
      REG_ABORTS_VERSION: read_value = aborts_version;
      REG_ABORTS_HELD:    read_value = aborts_held;
      REG_MALFORMED:      read_value = malformed;
      REG_READ_BATCHES:   read_value = read_batches;
      REG_LINES_WRITTEN:  read_value = lines_written;
      REG_SCRATCH:        read_value = scratch;
      default:            read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_hold <= read_value;
    end
  end

endmodule
