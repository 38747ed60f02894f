// ============================================================================
// occ_validator.sv : OCC commit validator top level
// ============================================================================

module occ_validator
  import occ_pkg::*;
  import occ_top_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  input  logic          treq_valid,
  output logic          treq_ready,
  input  logic [575:0]  treq_data,

  output logic          trsp_valid,
  input  logic          trsp_ready,
  output logic [575:0]  trsp_data,

  output logic          mwr_valid,
  input  logic          mwr_ready,
  output logic [575:0]  mwr_data,

  output logic          mrq_valid,
  input  logic          mrq_ready,
  output logic [39:0]   mrq_addr,
  output logic [11:0]   mrq_tag,

  input  logic          mrd_valid,
  output logic          mrd_ready,
  input  logic [575:0]  mrd_data,

  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out
);

  // ---- Resets ---------------------------------------------------------------
  logic  clk_rst_n;
  logic  reg_clk_rst_n;

  occ_reset_sync u_clk_reset (
    .clock        (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .reset_sync_n (clk_rst_n)
  );

  occ_reset_sync u_reg_reset (
    .clock        (reg_clk),
    .reset_n      (reg_rst_n),
    .test_mode    (test_mode),
    .reset_sync_n (reg_clk_rst_n)
  );

  // The synchronizer output gates the ports alone. The top's logic resets
  // from a register behind it, and two more stages carry the reset to the
  // banks, the last one copied above each column.
  logic                unit_rst_n;
  logic                bank_reset_root;
  logic [COLUMNS-1:0]  bank_reset;

  // The register port's reg_clk side likewise resets from a register
  // behind its synchronizer, not from the synchronizer itself.
  logic  reg_unit_rst_n;

  always_ff @(posedge reg_clk) begin
    if (!reg_clk_rst_n)
      reg_unit_rst_n <= 1'b0;
    else
      reg_unit_rst_n <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      unit_rst_n      <= 1'b0;
      bank_reset_root <= 1'b0;
      bank_reset      <= '0;
    end else begin
      unit_rst_n      <= 1'b1;
      bank_reset_root <= 1'b1;
      bank_reset      <= {COLUMNS{bank_reset_root}};
    end
  end

  // ---- Bank signals ---------------------------------------------------------
  logic [COLUMNS-1:0]                        op_valid;
  logic [COLUMNS-1:0][1:0]                   op_kind;
  logic [COLUMNS-1:0][BATCH_BITS-1:0]        op_batch;
  logic [COLUMNS-1:0]                        op_last;
  logic [COLUMNS-1:0][OPS-1:0]               op_mask;
  logic [COLUMNS-1:0][OPS*STRIPE_BITS-1:0]   op_stripe;
  logic [COLUMNS-1:0][2:0]                   op_line;
  logic [COLUMNS-1:0][ADDR_BITS-1:0]         op_addr;
  logic [COLUMNS-1:0][LINE_BITS-1:0]         op_data;

  logic                                      dec_valid;
  logic                                      dec_commit;
  logic [BATCH_BITS-1:0]                     dec_batch;

  logic [BANKS-1:0]                          vote_valid;
  logic [BANKS-1:0][BATCH_BITS-1:0]          vote_batch;
  logic [BANKS-1:0]                          vote_mismatch;
  logic [BANKS-1:0]                          vote_held;

  logic [BANKS-1:0]                          res_valid;
  logic [BANKS-1:0]                          res_kind;
  logic [BANKS-1:0][BATCH_BITS-1:0]          res_batch;
  logic [BANKS-1:0][2:0]                     res_line;
  logic [BANKS-1:0][VERSION_BITS-1:0]        res_version;
  logic [BANKS-1:0]                          res_held;
  logic [BANKS-1:0]                          res_wait;
  logic [BANKS-1:0][TICKET_BITS-1:0]         res_ticket;
  logic [BANKS-1:0]                          rel_valid;

  logic [BANKS-1:0]                          cr_op;
  logic [BANKS-1:0][3:0]                     cr_lock;
  logic [BANKS-1:0][3:0]                     cr_slot;
  logic [BANKS-1:0]                          clr_busy;

  logic [BANKS-1:0]                          drn_valid;
  logic [BANKS-1:0][LINE_BITS-1:0]           drn_data;
  logic [BANKS-1:0][ADDR_BITS-1:0]           drn_addr;
  logic [BANKS-1:0][BATCH_BITS-1:0]          drn_batch;
  logic [BANKS-1:0]                          drn_south;
  logic [BANKS-1:0]                          drn_credit;
  logic [BANKS-1:0]                          acc_valid;
  logic [BANKS-1:0]                          acc_south;

  logic [BANKS-1:0]                          sin_valid;
  logic [BANKS-1:0][LINE_BITS-1:0]           sin_data;
  logic [BANKS-1:0][ADDR_BITS-1:0]           sin_addr;
  logic [BANKS-1:0][BATCH_BITS-1:0]          sin_batch;
  logic [BANKS-1:0]                          sin_credit;
  logic [BANKS-1:0]                          sacc_valid;

  // ---- Column wiring --------------------------------------------------------
  // Bank 2c is the north bank of column c and bank 2c+1 the south bank. A
  // south bank drains through the north bank above it; only the north banks
  // reach the top's drain unit.
  logic [COLUMNS-1:0]                        column_drn_valid;
  logic [COLUMNS-1:0][LINE_BITS-1:0]         column_drn_data;
  logic [COLUMNS-1:0][ADDR_BITS-1:0]         column_drn_addr;
  logic [COLUMNS-1:0][BATCH_BITS-1:0]        column_drn_batch;
  logic [COLUMNS-1:0]                        column_drn_south;
  logic [COLUMNS-1:0]                        column_drn_credit;
  logic [COLUMNS-1:0]                        column_acc_valid;
  logic [COLUMNS-1:0]                        column_acc_south;
  logic [COLUMNS-1:0][2:0]                   unused_south_outputs;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    assign column_drn_valid[c] = drn_valid[2*c];
    assign column_drn_data[c]  = drn_data[2*c];
    assign column_drn_addr[c]  = drn_addr[2*c];
    assign column_drn_batch[c] = drn_batch[2*c];
    assign column_drn_south[c] = drn_south[2*c];

    assign drn_credit[2*c]     = column_drn_credit[c];
    assign acc_valid[2*c]      = column_acc_valid[c];
    assign acc_south[2*c]      = column_acc_south[c];

    assign sin_valid[2*c]      = drn_valid[2*c+1];
    assign sin_data[2*c]       = drn_data[2*c+1];
    assign sin_addr[2*c]       = drn_addr[2*c+1];
    assign sin_batch[2*c]      = drn_batch[2*c+1];
    assign drn_credit[2*c+1]   = sin_credit[2*c];
    assign acc_valid[2*c+1]    = sacc_valid[2*c];
    assign acc_south[2*c+1]    = 1'b0;

    assign sin_valid[2*c+1]    = 1'b0;
    assign sin_data[2*c+1]     = '0;
    assign sin_addr[2*c+1]     = '0;
    assign sin_batch[2*c+1]    = '0;

    assign unused_south_outputs[c] = {drn_south[2*c+1], sin_credit[2*c+1], sacc_valid[2*c+1]};
  end

  // ---- Ingress --------------------------------------------------------------
  logic                               clearing;
  logic                               ingress_ready;
  logic                               batch_free;
  logic                               read_slot_free;
  logic [BANKS-1:0]                   version_free;
  logic                               flit_valid;
  logic                               flit_go;
  logic [1:0]                         flit_kind;
  logic [BATCH_BITS-1:0]              flit_batch;
  logic                               flit_last;
  logic [OPS-1:0]                     flit_mask;
  logic [OPS-1:0][STRIPE_BITS-1:0]    flit_stripe;
  logic [2:0]                         flit_line;
  logic [ADDR_BITS-1:0]               flit_addr;
  logic [LINE_BITS-1:0]               flit_data;
  logic                               batch_valid;
  logic [BATCH_BITS-1:0]              batch_number;
  logic [TAG_BITS-1:0]                batch_tag;
  logic [3:0]                         batch_writes;
  logic [3:0]                         batch_lines;
  logic                               batch_malformed;
  logic                               read_valid;
  logic [SLOT_BITS-1:0]               read_slot;
  logic [TAG_BITS-1:0]                read_tag;
  logic [3:0]                         read_count;
  logic [BATCH_COUNT_BITS-1:0]        write_in_flight;
  logic [READ_COUNT_BITS-1:0]         read_in_flight;

  occ_ingress u_ingress (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .scan_en         (scan_en),
    .treq_valid      (treq_valid),
    .treq_ready      (ingress_ready),
    .treq_data       (treq_data),
    .cr_op           (cr_op),
    .cr_lock         (cr_lock),
    .cr_slot         (cr_slot),
    .clr_busy        (clr_busy),
    .clearing        (clearing),
    .batch_free      (batch_free),
    .read_slot_free  (read_slot_free),
    .version_free    (version_free),
    .flit_valid      (flit_valid),
    .flit_go         (flit_go),
    .flit_kind       (flit_kind),
    .flit_batch      (flit_batch),
    .flit_last       (flit_last),
    .flit_mask       (flit_mask),
    .flit_stripe     (flit_stripe),
    .flit_line       (flit_line),
    .flit_addr       (flit_addr),
    .flit_data       (flit_data),
    .batch_valid     (batch_valid),
    .batch_number    (batch_number),
    .batch_tag       (batch_tag),
    .batch_writes    (batch_writes),
    .batch_lines     (batch_lines),
    .batch_malformed (batch_malformed),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .read_tag        (read_tag),
    .read_count      (read_count),
    .write_in_flight (write_in_flight),
    .read_in_flight  (read_in_flight)
  );

  // ---- Spine ----------------------------------------------------------------
  occ_spine u_spine (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .scan_en     (scan_en),
    .flit_valid  (flit_valid),
    .flit_go     (flit_go),
    .flit_kind   (flit_kind),
    .flit_batch  (flit_batch),
    .flit_last   (flit_last),
    .flit_mask   (flit_mask),
    .flit_stripe (flit_stripe),
    .flit_line   (flit_line),
    .flit_addr   (flit_addr),
    .flit_data   (flit_data),
    .op_valid    (op_valid),
    .op_kind     (op_kind),
    .op_batch    (op_batch),
    .op_last     (op_last),
    .op_mask     (op_mask),
    .op_stripe   (op_stripe),
    .op_line     (op_line),
    .op_addr     (op_addr),
    .op_data     (op_data)
  );

  // ---- Sequencer ------------------------------------------------------------
  logic [BANKS-1:0]                    version_valid;
  logic [BANKS-1:0][BATCH_BITS-1:0]    version_batch;
  logic [BANKS-1:0][2:0]               version_line;
  logic [BANKS-1:0][VERSION_BITS-1:0]  version_value;
  logic                                accept_valid;
  logic [BATCH_BITS-1:0]               accept_batch;
  logic                                status_valid;
  logic [TAG_BITS-1:0]                 status_tag;
  logic [1:0]                          status_reason;
  logic [3:0]                          status_writes;
  logic [OPS*VERSION_BITS-1:0]         status_payload;
  logic                                status_taken;

  occ_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .scan_en         (scan_en),
    .vote_valid      (vote_valid),
    .vote_batch      (vote_batch),
    .vote_mismatch   (vote_mismatch),
    .vote_held       (vote_held),
    .batch_valid     (batch_valid),
    .batch_number    (batch_number),
    .batch_tag       (batch_tag),
    .batch_writes    (batch_writes),
    .batch_lines     (batch_lines),
    .batch_malformed (batch_malformed),
    .version_valid   (version_valid),
    .version_batch   (version_batch),
    .version_line    (version_line),
    .version_value   (version_value),
    .version_free    (version_free),
    .accept_valid    (accept_valid),
    .accept_batch    (accept_batch),
    .dec_valid       (dec_valid),
    .dec_commit      (dec_commit),
    .dec_batch       (dec_batch),
    .status_valid    (status_valid),
    .status_tag      (status_tag),
    .status_reason   (status_reason),
    .status_writes   (status_writes),
    .status_payload  (status_payload),
    .status_taken    (status_taken),
    .batch_free      (batch_free)
  );

  // ---- Drain ----------------------------------------------------------------
  logic  drain_valid;

  occ_drain u_drain (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .scan_en      (scan_en),
    .drn_valid    (column_drn_valid),
    .drn_data     (column_drn_data),
    .drn_addr     (column_drn_addr),
    .drn_batch    (column_drn_batch),
    .drn_south    (column_drn_south),
    .drn_credit   (column_drn_credit),
    .acc_valid    (column_acc_valid),
    .acc_south    (column_acc_south),
    .mwr_valid    (drain_valid),
    .mwr_ready    (mwr_ready),
    .mwr_data     (mwr_data),
    .accept_valid (accept_valid),
    .accept_batch (accept_batch)
  );

  // ---- Response -------------------------------------------------------------
  logic  response_valid;
  logic  request_valid;
  logic  read_data_ready;
  logic  event_commit;
  logic  event_version;
  logic  event_held;
  logic  event_malformed;
  logic  event_read;

  occ_response u_response (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .scan_en         (scan_en),
    .clearing        (clearing),
    .res_valid       (res_valid),
    .res_kind        (res_kind),
    .res_batch       (res_batch),
    .res_line        (res_line),
    .res_version     (res_version),
    .res_held        (res_held),
    .res_wait        (res_wait),
    .res_ticket      (res_ticket),
    .rel_valid       (rel_valid),
    .version_valid   (version_valid),
    .version_batch   (version_batch),
    .version_line    (version_line),
    .version_value   (version_value),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .read_tag        (read_tag),
    .read_count      (read_count),
    .read_addr       (flit_data[OPS*ADDR_BITS-1:0]),
    .read_stripe     (flit_stripe),
    .read_slot_free  (read_slot_free),
    .status_valid    (status_valid),
    .status_tag      (status_tag),
    .status_reason   (status_reason),
    .status_writes   (status_writes),
    .status_payload  (status_payload),
    .status_taken    (status_taken),
    .trsp_valid      (response_valid),
    .trsp_ready      (trsp_ready),
    .trsp_data       (trsp_data),
    .mrq_valid       (request_valid),
    .mrq_ready       (mrq_ready),
    .mrq_addr        (mrq_addr),
    .mrq_tag         (mrq_tag),
    .mrd_valid       (mrd_valid),
    .mrd_ready       (read_data_ready),
    .mrd_data        (mrd_data),
    .event_commit    (event_commit),
    .event_version   (event_version),
    .event_held      (event_held),
    .event_malformed (event_malformed),
    .event_read      (event_read)
  );

  // ---- Register port --------------------------------------------------------
  logic  register_ack;

  occ_regport u_regport (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_unit_rst_n),
    .reg_req         (reg_req),
    .reg_ack         (register_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .clearing        (clearing),
    .write_in_flight (write_in_flight),
    .read_in_flight  (read_in_flight),
    .event_commit    (event_commit),
    .event_version   (event_version),
    .event_held      (event_held),
    .event_malformed (event_malformed),
    .event_read      (event_read),
    .event_line      (accept_valid)
  );

  // ---- Port gating ----------------------------------------------------------
  // Valid and ready outputs drop as soon as their domain's reset asserts,
  // ahead of the first clock edge inside the reset.
  assign treq_ready = ingress_ready & clk_rst_n;
  assign trsp_valid = response_valid & clk_rst_n;
  assign mwr_valid  = drain_valid & clk_rst_n;
  assign mrq_valid  = request_valid & clk_rst_n;
  assign mrd_ready  = read_data_ready & clk_rst_n;
  assign reg_ack    = register_ack & reg_clk_rst_n;

  // ---- Scan -----------------------------------------------------------------
  // The top's own eight chains are stitched after placement; until then
  // their outputs are tied low.
  logic [7:0]  unused_scan_in;

  assign unused_scan_in        = scan_in[39:32];
  assign scan_out[39:32]       = '0;

  // ---- Banks ----------------------------------------------------------------
  occ_bank u_bank0 (
    .clk           (clk),
    .rst_n         (bank_reset[0]),
    .bank_id       (3'd0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .op_valid      (op_valid[0]),
    .op_kind       (op_kind[0]),
    .op_batch      (op_batch[0]),
    .op_last       (op_last[0]),
    .op_mask       (op_mask[0]),
    .op_stripe     (op_stripe[0]),
    .op_line       (op_line[0]),
    .op_addr       (op_addr[0]),
    .op_data       (op_data[0]),
    .dec_valid     (dec_valid),
    .dec_commit    (dec_commit),
    .dec_batch     (dec_batch),
    .vote_valid    (vote_valid[0]),
    .vote_batch    (vote_batch[0]),
    .vote_mismatch (vote_mismatch[0]),
    .vote_held     (vote_held[0]),
    .res_valid     (res_valid[0]),
    .res_kind      (res_kind[0]),
    .res_batch     (res_batch[0]),
    .res_line      (res_line[0]),
    .res_version   (res_version[0]),
    .res_held      (res_held[0]),
    .res_wait      (res_wait[0]),
    .res_ticket    (res_ticket[0]),
    .rel_valid     (rel_valid[0]),
    .cr_op         (cr_op[0]),
    .cr_lock       (cr_lock[0]),
    .cr_slot       (cr_slot[0]),
    .clr_busy      (clr_busy[0]),
    .drn_valid     (drn_valid[0]),
    .drn_data      (drn_data[0]),
    .drn_addr      (drn_addr[0]),
    .drn_batch     (drn_batch[0]),
    .drn_south     (drn_south[0]),
    .drn_credit    (drn_credit[0]),
    .acc_valid     (acc_valid[0]),
    .acc_south     (acc_south[0]),
    .sin_valid     (sin_valid[0]),
    .sin_data      (sin_data[0]),
    .sin_addr      (sin_addr[0]),
    .sin_batch     (sin_batch[0]),
    .sin_credit    (sin_credit[0]),
    .sacc_valid    (sacc_valid[0])
  );

  occ_bank u_bank1 (
    .clk           (clk),
    .rst_n         (bank_reset[0]),
    .bank_id       (3'd1),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .op_valid      (op_valid[0]),
    .op_kind       (op_kind[0]),
    .op_batch      (op_batch[0]),
    .op_last       (op_last[0]),
    .op_mask       (op_mask[0]),
    .op_stripe     (op_stripe[0]),
    .op_line       (op_line[0]),
    .op_addr       (op_addr[0]),
    .op_data       (op_data[0]),
    .dec_valid     (dec_valid),
    .dec_commit    (dec_commit),
    .dec_batch     (dec_batch),
    .vote_valid    (vote_valid[1]),
    .vote_batch    (vote_batch[1]),
    .vote_mismatch (vote_mismatch[1]),
    .vote_held     (vote_held[1]),
    .res_valid     (res_valid[1]),
    .res_kind      (res_kind[1]),
    .res_batch     (res_batch[1]),
    .res_line      (res_line[1]),
    .res_version   (res_version[1]),
    .res_held      (res_held[1]),
    .res_wait      (res_wait[1]),
    .res_ticket    (res_ticket[1]),
    .rel_valid     (rel_valid[1]),
    .cr_op         (cr_op[1]),
    .cr_lock       (cr_lock[1]),
    .cr_slot       (cr_slot[1]),
    .clr_busy      (clr_busy[1]),
    .drn_valid     (drn_valid[1]),
    .drn_data      (drn_data[1]),
    .drn_addr      (drn_addr[1]),
    .drn_batch     (drn_batch[1]),
    .drn_south     (drn_south[1]),
    .drn_credit    (drn_credit[1]),
    .acc_valid     (acc_valid[1]),
    .acc_south     (acc_south[1]),
    .sin_valid     (sin_valid[1]),
    .sin_data      (sin_data[1]),
    .sin_addr      (sin_addr[1]),
    .sin_batch     (sin_batch[1]),
    .sin_credit    (sin_credit[1]),
    .sacc_valid    (sacc_valid[1])
  );

  occ_bank u_bank2 (
    .clk           (clk),
    .rst_n         (bank_reset[1]),
    .bank_id       (3'd2),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .op_valid      (op_valid[1]),
    .op_kind       (op_kind[1]),
    .op_batch      (op_batch[1]),
    .op_last       (op_last[1]),
    .op_mask       (op_mask[1]),
    .op_stripe     (op_stripe[1]),
    .op_line       (op_line[1]),
    .op_addr       (op_addr[1]),
    .op_data       (op_data[1]),
    .dec_valid     (dec_valid),
    .dec_commit    (dec_commit),
    .dec_batch     (dec_batch),
    .vote_valid    (vote_valid[2]),
    .vote_batch    (vote_batch[2]),
    .vote_mismatch (vote_mismatch[2]),
    .vote_held     (vote_held[2]),
    .res_valid     (res_valid[2]),
    .res_kind      (res_kind[2]),
    .res_batch     (res_batch[2]),
    .res_line      (res_line[2]),
    .res_version   (res_version[2]),
    .res_held      (res_held[2]),
    .res_wait      (res_wait[2]),
    .res_ticket    (res_ticket[2]),
    .rel_valid     (rel_valid[2]),
    .cr_op         (cr_op[2]),
    .cr_lock       (cr_lock[2]),
    .cr_slot       (cr_slot[2]),
    .clr_busy      (clr_busy[2]),
    .drn_valid     (drn_valid[2]),
    .drn_data      (drn_data[2]),
    .drn_addr      (drn_addr[2]),
    .drn_batch     (drn_batch[2]),
    .drn_south     (drn_south[2]),
    .drn_credit    (drn_credit[2]),
    .acc_valid     (acc_valid[2]),
    .acc_south     (acc_south[2]),
    .sin_valid     (sin_valid[2]),
    .sin_data      (sin_data[2]),
    .sin_addr      (sin_addr[2]),
    .sin_batch     (sin_batch[2]),
    .sin_credit    (sin_credit[2]),
    .sacc_valid    (sacc_valid[2])
  );

  occ_bank u_bank3 (
    .clk           (clk),
    .rst_n         (bank_reset[1]),
    .bank_id       (3'd3),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .op_valid      (op_valid[1]),
    .op_kind       (op_kind[1]),
    .op_batch      (op_batch[1]),
    .op_last       (op_last[1]),
    .op_mask       (op_mask[1]),
    .op_stripe     (op_stripe[1]),
    .op_line       (op_line[1]),
    .op_addr       (op_addr[1]),
    .op_data       (op_data[1]),
    .dec_valid     (dec_valid),
    .dec_commit    (dec_commit),
    .dec_batch     (dec_batch),
    .vote_valid    (vote_valid[3]),
    .vote_batch    (vote_batch[3]),
    .vote_mismatch (vote_mismatch[3]),
    .vote_held     (vote_held[3]),
    .res_valid     (res_valid[3]),
    .res_kind      (res_kind[3]),
    .res_batch     (res_batch[3]),
    .res_line      (res_line[3]),
    .res_version   (res_version[3]),
    .res_held      (res_held[3]),
    .res_wait      (res_wait[3]),
    .res_ticket    (res_ticket[3]),
    .rel_valid     (rel_valid[3]),
    .cr_op         (cr_op[3]),
    .cr_lock       (cr_lock[3]),
    .cr_slot       (cr_slot[3]),
    .clr_busy      (clr_busy[3]),
    .drn_valid     (drn_valid[3]),
    .drn_data      (drn_data[3]),
    .drn_addr      (drn_addr[3]),
    .drn_batch     (drn_batch[3]),
    .drn_south     (drn_south[3]),
    .drn_credit    (drn_credit[3]),
    .acc_valid     (acc_valid[3]),
    .acc_south     (acc_south[3]),
    .sin_valid     (sin_valid[3]),
    .sin_data      (sin_data[3]),
    .sin_addr      (sin_addr[3]),
    .sin_batch     (sin_batch[3]),
    .sin_credit    (sin_credit[3]),
    .sacc_valid    (sacc_valid[3])
  );

  occ_bank u_bank4 (
    .clk           (clk),
    .rst_n         (bank_reset[2]),
    .bank_id       (3'd4),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .op_valid      (op_valid[2]),
    .op_kind       (op_kind[2]),
    .op_batch      (op_batch[2]),
    .op_last       (op_last[2]),
    .op_mask       (op_mask[2]),
    .op_stripe     (op_stripe[2]),
    .op_line       (op_line[2]),
    .op_addr       (op_addr[2]),
    .op_data       (op_data[2]),
    .dec_valid     (dec_valid),
    .dec_commit    (dec_commit),
    .dec_batch     (dec_batch),
    .vote_valid    (vote_valid[4]),
    .vote_batch    (vote_batch[4]),
    .vote_mismatch (vote_mismatch[4]),
    .vote_held     (vote_held[4]),
    .res_valid     (res_valid[4]),
    .res_kind      (res_kind[4]),
    .res_batch     (res_batch[4]),
    .res_line      (res_line[4]),
    .res_version   (res_version[4]),
    .res_held      (res_held[4]),
    .res_wait      (res_wait[4]),
    .res_ticket    (res_ticket[4]),
    .rel_valid     (rel_valid[4]),
    .cr_op         (cr_op[4]),
    .cr_lock       (cr_lock[4]),
    .cr_slot       (cr_slot[4]),
    .clr_busy      (clr_busy[4]),
    .drn_valid     (drn_valid[4]),
    .drn_data      (drn_data[4]),
    .drn_addr      (drn_addr[4]),
    .drn_batch     (drn_batch[4]),
    .drn_south     (drn_south[4]),
    .drn_credit    (drn_credit[4]),
    .acc_valid     (acc_valid[4]),
    .acc_south     (acc_south[4]),
    .sin_valid     (sin_valid[4]),
    .sin_data      (sin_data[4]),
    .sin_addr      (sin_addr[4]),
    .sin_batch     (sin_batch[4]),
    .sin_credit    (sin_credit[4]),
    .sacc_valid    (sacc_valid[4])
  );

  occ_bank u_bank5 (
    .clk           (clk),
    .rst_n         (bank_reset[2]),
    .bank_id       (3'd5),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]),
    .op_valid      (op_valid[2]),
    .op_kind       (op_kind[2]),
    .op_batch      (op_batch[2]),
    .op_last       (op_last[2]),
    .op_mask       (op_mask[2]),
    .op_stripe     (op_stripe[2]),
    .op_line       (op_line[2]),
    .op_addr       (op_addr[2]),
    .op_data       (op_data[2]),
    .dec_valid     (dec_valid),
    .dec_commit    (dec_commit),
    .dec_batch     (dec_batch),
    .vote_valid    (vote_valid[5]),
    .vote_batch    (vote_batch[5]),
    .vote_mismatch (vote_mismatch[5]),
    .vote_held     (vote_held[5]),
    .res_valid     (res_valid[5]),
    .res_kind      (res_kind[5]),
    .res_batch     (res_batch[5]),
    .res_line      (res_line[5]),
    .res_version   (res_version[5]),
    .res_held      (res_held[5]),
    .res_wait      (res_wait[5]),
    .res_ticket    (res_ticket[5]),
    .rel_valid     (rel_valid[5]),
    .cr_op         (cr_op[5]),
    .cr_lock       (cr_lock[5]),
    .cr_slot       (cr_slot[5]),
    .clr_busy      (clr_busy[5]),
    .drn_valid     (drn_valid[5]),
    .drn_data      (drn_data[5]),
    .drn_addr      (drn_addr[5]),
    .drn_batch     (drn_batch[5]),
    .drn_south     (drn_south[5]),
    .drn_credit    (drn_credit[5]),
    .acc_valid     (acc_valid[5]),
    .acc_south     (acc_south[5]),
    .sin_valid     (sin_valid[5]),
    .sin_data      (sin_data[5]),
    .sin_addr      (sin_addr[5]),
    .sin_batch     (sin_batch[5]),
    .sin_credit    (sin_credit[5]),
    .sacc_valid    (sacc_valid[5])
  );

  occ_bank u_bank6 (
    .clk           (clk),
    .rst_n         (bank_reset[3]),
    .bank_id       (3'd6),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24]),
    .op_valid      (op_valid[3]),
    .op_kind       (op_kind[3]),
    .op_batch      (op_batch[3]),
    .op_last       (op_last[3]),
    .op_mask       (op_mask[3]),
    .op_stripe     (op_stripe[3]),
    .op_line       (op_line[3]),
    .op_addr       (op_addr[3]),
    .op_data       (op_data[3]),
    .dec_valid     (dec_valid),
    .dec_commit    (dec_commit),
    .dec_batch     (dec_batch),
    .vote_valid    (vote_valid[6]),
    .vote_batch    (vote_batch[6]),
    .vote_mismatch (vote_mismatch[6]),
    .vote_held     (vote_held[6]),
    .res_valid     (res_valid[6]),
    .res_kind      (res_kind[6]),
    .res_batch     (res_batch[6]),
    .res_line      (res_line[6]),
    .res_version   (res_version[6]),
    .res_held      (res_held[6]),
    .res_wait      (res_wait[6]),
    .res_ticket    (res_ticket[6]),
    .rel_valid     (rel_valid[6]),
    .cr_op         (cr_op[6]),
    .cr_lock       (cr_lock[6]),
    .cr_slot       (cr_slot[6]),
    .clr_busy      (clr_busy[6]),
    .drn_valid     (drn_valid[6]),
    .drn_data      (drn_data[6]),
    .drn_addr      (drn_addr[6]),
    .drn_batch     (drn_batch[6]),
    .drn_south     (drn_south[6]),
    .drn_credit    (drn_credit[6]),
    .acc_valid     (acc_valid[6]),
    .acc_south     (acc_south[6]),
    .sin_valid     (sin_valid[6]),
    .sin_data      (sin_data[6]),
    .sin_addr      (sin_addr[6]),
    .sin_batch     (sin_batch[6]),
    .sin_credit    (sin_credit[6]),
    .sacc_valid    (sacc_valid[6])
  );

  occ_bank u_bank7 (
    .clk           (clk),
    .rst_n         (bank_reset[3]),
    .bank_id       (3'd7),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28]),
    .op_valid      (op_valid[3]),
    .op_kind       (op_kind[3]),
    .op_batch      (op_batch[3]),
    .op_last       (op_last[3]),
    .op_mask       (op_mask[3]),
    .op_stripe     (op_stripe[3]),
    .op_line       (op_line[3]),
    .op_addr       (op_addr[3]),
    .op_data       (op_data[3]),
    .dec_valid     (dec_valid),
    .dec_commit    (dec_commit),
    .dec_batch     (dec_batch),
    .vote_valid    (vote_valid[7]),
    .vote_batch    (vote_batch[7]),
    .vote_mismatch (vote_mismatch[7]),
    .vote_held     (vote_held[7]),
    .res_valid     (res_valid[7]),
    .res_kind      (res_kind[7]),
    .res_batch     (res_batch[7]),
    .res_line      (res_line[7]),
    .res_version   (res_version[7]),
    .res_held      (res_held[7]),
    .res_wait      (res_wait[7]),
    .res_ticket    (res_ticket[7]),
    .rel_valid     (rel_valid[7]),
    .cr_op         (cr_op[7]),
    .cr_lock       (cr_lock[7]),
    .cr_slot       (cr_slot[7]),
    .clr_busy      (clr_busy[7]),
    .drn_valid     (drn_valid[7]),
    .drn_data      (drn_data[7]),
    .drn_addr      (drn_addr[7]),
    .drn_batch     (drn_batch[7]),
    .drn_south     (drn_south[7]),
    .drn_credit    (drn_credit[7]),
    .acc_valid     (acc_valid[7]),
    .acc_south     (acc_south[7]),
    .sin_valid     (sin_valid[7]),
    .sin_data      (sin_data[7]),
    .sin_addr      (sin_addr[7]),
    .sin_batch     (sin_batch[7]),
    .sin_credit    (sin_credit[7]),
    .sacc_valid    (sacc_valid[7])
  );

endmodule
