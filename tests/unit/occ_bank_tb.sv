// ============================================================================
// occ_bank_tb.sv : directed unit testbench of the bank partition
// ============================================================================

module occ_bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import occ_pkg::*;

  localparam logic [2:0] BANK       = 3'd5;
  localparam int         LOCK_DEPTH = 32;
  localparam int         FULL_BATCHES = LOCK_DEPTH / 15;
  localparam int         REST_ENTRIES = LOCK_DEPTH - 15 * FULL_BATCHES;
  localparam int         TIMEOUT    = 400;

  // ---- Clock and cycle count ------------------------------------------------
  logic clk = 1'b0;
  int   cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---- Device under test ----------------------------------------------------
  logic          rst_n;
  logic          op_valid;
  logic [1:0]    op_kind;
  logic [2:0]    op_batch;
  logic          op_last;
  logic [7:0]    op_mask;
  logic [103:0]  op_stripe;
  logic [2:0]    op_line;
  logic [39:0]   op_addr;
  logic [511:0]  op_data;
  logic          dec_valid;
  logic          dec_commit;
  logic [2:0]    dec_batch;
  logic          vote_valid;
  logic [2:0]    vote_batch;
  logic          vote_mismatch;
  logic          vote_held;
  logic          res_valid;
  logic          res_kind;
  logic [2:0]    res_batch;
  logic [2:0]    res_line;
  logic [31:0]   res_version;
  logic          res_held;
  logic          res_wait;
  logic [6:0]    res_ticket;
  logic          rel_valid;
  logic          cr_op;
  logic [3:0]    cr_lock;
  logic [3:0]    cr_slot;
  logic          clr_busy;
  logic          drn_valid;
  logic [511:0]  drn_data;
  logic [39:0]   drn_addr;
  logic [2:0]    drn_batch;
  logic          drn_south;
  logic          drn_credit;
  logic          acc_valid;
  logic          acc_south;
  logic          sin_valid;
  logic [511:0]  sin_data;
  logic [39:0]   sin_addr;
  logic [2:0]    sin_batch;
  logic          sin_credit;
  logic          sacc_valid;
  logic [3:0]    scan_out;

  occ_bank dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .bank_id       (BANK),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'b0),
    .scan_out      (scan_out),
    .op_valid      (op_valid),
    .op_kind       (op_kind),
    .op_batch      (op_batch),
    .op_last       (op_last),
    .op_mask       (op_mask),
    .op_stripe     (op_stripe),
    .op_line       (op_line),
    .op_addr       (op_addr),
    .op_data       (op_data),
    .dec_valid     (dec_valid),
    .dec_commit    (dec_commit),
    .dec_batch     (dec_batch),
    .vote_valid    (vote_valid),
    .vote_batch    (vote_batch),
    .vote_mismatch (vote_mismatch),
    .vote_held     (vote_held),
    .res_valid     (res_valid),
    .res_kind      (res_kind),
    .res_batch     (res_batch),
    .res_line      (res_line),
    .res_version   (res_version),
    .res_held      (res_held),
    .res_wait      (res_wait),
    .res_ticket    (res_ticket),
    .rel_valid     (rel_valid),
    .cr_op         (cr_op),
    .cr_lock       (cr_lock),
    .cr_slot       (cr_slot),
    .clr_busy      (clr_busy),
    .drn_valid     (drn_valid),
    .drn_data      (drn_data),
    .drn_addr      (drn_addr),
    .drn_batch     (drn_batch),
    .drn_south     (drn_south),
    .drn_credit    (drn_credit),
    .acc_valid     (acc_valid),
    .acc_south     (acc_south),
    .sin_valid     (sin_valid),
    .sin_data      (sin_data),
    .sin_addr      (sin_addr),
    .sin_batch     (sin_batch),
    .sin_credit    (sin_credit),
    .sacc_valid    (sacc_valid)
  );

  // ---- Error count ----------------------------------------------------------
  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // ---- Output monitors ------------------------------------------------------
  // Sampled at the falling edge, so a record's cycle is the rising edge that
  // loaded the output register.
  typedef struct {
    int          cycle;
    logic [2:0]  batch;
    logic        mismatch;
    logic        held;
  } vote_t;

  typedef struct {
    int          cycle;
    logic        kind;
    logic [2:0]  batch;
    logic [2:0]  line;
    logic [31:0] version;
    logic        held;
    logic        wait_flag;
    logic [6:0]  ticket;
  } result_t;

  typedef struct {
    int           cycle;
    logic [39:0]  addr;
    logic [511:0] data;
    logic [2:0]   batch;
    logic         south;
  } drain_t;

  vote_t    votes   [$];
  result_t  results [$];
  drain_t   drains  [$];
  int       releases [$];
  int       south_accepts = 0;
  int       south_credits = 0;
  int       op_credits    = 0;
  int       lock_credits  = 0;
  int       slot_credits  = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (vote_valid) begin
        votes.push_back('{cycle, vote_batch, vote_mismatch, vote_held});
      end
      if (res_valid) begin
        results.push_back('{cycle, res_kind, res_batch, res_line, res_version, res_held, res_wait, res_ticket});
      end
      if (drn_valid) begin
        drains.push_back('{cycle, drn_addr, drn_data, drn_batch, drn_south});
      end
      if (rel_valid) begin
        releases.push_back(cycle);
      end
      if (sacc_valid) begin
        south_accepts++;
      end
      if (sin_credit) begin
        south_credits++;
      end
      op_credits   += int'(cr_op);
      lock_credits += int'(cr_lock);
      slot_credits += int'(cr_slot);
    end
  end

  // ---- Drain receiver -------------------------------------------------------
  // Returns a credit for every line at once and accepts lines in order,
  // three cycles after they arrive, unless acceptance is paused.
  typedef struct {
    int   cycle;
    logic south;
  } pending_t;

  pending_t  to_accept [$];
  bit        accept_pause = 1'b0;
  int        accept_cycles [$];

  always @(negedge clk) begin
    drn_credit = 1'b0;
    acc_valid  = 1'b0;
    acc_south  = 1'b0;
    if (rst_n) begin
      if (drn_valid) begin
        drn_credit = 1'b1;
        to_accept.push_back('{cycle, drn_south});
      end
      if (!accept_pause && to_accept.size() != 0 && cycle - to_accept[0].cycle >= 3) begin
        acc_valid = 1'b1;
        acc_south = to_accept[0].south;
        if (!to_accept[0].south) begin
          accept_cycles.push_back(cycle);
        end
        void'(to_accept.pop_front());
      end
    end
  end

  // ---- Flit drivers ---------------------------------------------------------
  // Every driver starts and ends at a falling edge. The flit is captured at
  // the next rising edge, whose number is returned.
  int bank_op_debt   = 0;
  int bank_lock_debt = 0;
  int bank_slot_debt = 0;

  function automatic logic [12:0] stripe_of_index(input int index, input logic [2:0] bank);
    return {10'(index), bank};
  endfunction

  task automatic drive_flit(input logic [1:0] kind, input logic [2:0] batch, input logic last,
                            input logic [7:0] mask, input logic [103:0] stripes, input logic [2:0] line,
                            input logic [39:0] addr, input logic [511:0] data, output int capture);
    int ops;
    ops = 0;
    for (int i = 0; i < 8; i++) begin
      if (mask[i] && stripes[13*i +: 3] == BANK && kind != OP_BATCH_END) begin
        ops++;
      end
    end
    bank_op_debt += (ops == 0 && last && kind != OP_READ_HEADER) ? 1 : ops;
    if (kind == OP_WRITE_HEADER || kind == OP_WRITE_DATA) begin
      bank_lock_debt += ops;
    end
    if (kind == OP_WRITE_DATA) begin
      bank_slot_debt += ops;
    end
    op_valid  = 1'b1;
    op_kind   = kind;
    op_batch  = batch;
    op_last   = last;
    op_mask   = mask;
    op_stripe = stripes;
    op_line   = line;
    op_addr   = addr;
    op_data   = data;
    capture   = cycle + 1;
    @(negedge clk);
    op_valid  = 1'b0;
    op_mask   = '0;
  endtask

  // Write header with read-set entries on stripe indices of this bank.
  task automatic write_header(input logic [2:0] batch, input logic last, input int count,
                              input int indices [8], input logic [31:0] seen [8], output int capture);
    logic [103:0] stripes;
    logic [511:0] data;
    logic [7:0]   mask;
    stripes = '0;
    data    = '0;
    mask    = '0;
    for (int i = 0; i < count; i++) begin
      mask[i]              = 1'b1;
      stripes[13*i +: 13]  = stripe_of_index(indices[i], BANK);
      data[32*i +: 32]     = seen[i];
    end
    drive_flit(OP_WRITE_HEADER, batch, last, mask, stripes, 3'd0, 40'd0, data, capture);
  endtask

  task automatic write_data(input logic [2:0] batch, input logic last, input int index, input logic [2:0] line,
                            input logic [39:0] addr, input logic [511:0] data, output int capture);
    drive_flit(OP_WRITE_DATA, batch, last, 8'h01, {91'd0, stripe_of_index(index, BANK)}, line, addr, data, capture);
  endtask

  task automatic read_header(input logic [1:0] slot, input int count, input int indices [8], output int capture);
    logic [103:0] stripes;
    logic [7:0]   mask;
    stripes = '0;
    mask    = '0;
    for (int i = 0; i < count; i++) begin
      mask[i]             = 1'b1;
      stripes[13*i +: 13] = stripe_of_index(indices[i], BANK);
    end
    drive_flit(OP_READ_HEADER, {1'b0, slot}, 1'b0, mask, stripes, 3'd0, 40'd0, '0, capture);
  endtask

  task automatic decide(input logic [2:0] batch, input logic commit);
    dec_valid  = 1'b1;
    dec_commit = commit;
    dec_batch  = batch;
    @(negedge clk);
    dec_valid  = 1'b0;
  endtask

  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ---- Expectations ---------------------------------------------------------
  task automatic next_vote(output vote_t vote);
    int waited;
    waited = 0;
    while (votes.size() == 0 && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (votes.size() == 0) begin
      fail("no vote");
      vote = '{-1, 3'd0, 1'b0, 1'b0};
    end
    else begin
      vote = votes.pop_front();
    end
  endtask

  task automatic expect_vote(input logic [2:0] batch, input logic mismatch, input logic held, input int at_cycle);
    vote_t vote;
    checks++;
    next_vote(vote);
    if (vote.batch != batch || vote.mismatch != mismatch || vote.held != held) begin
      fail($sformatf("vote batch %0d mismatch %0b held %0b, expected batch %0d mismatch %0b held %0b",
                     vote.batch, vote.mismatch, vote.held, batch, mismatch, held));
    end
    if (at_cycle >= 0 && vote.cycle != at_cycle) begin
      fail($sformatf("vote of batch %0d in cycle %0d, expected %0d", batch, vote.cycle, at_cycle));
    end
  endtask

  task automatic next_result(output result_t result);
    int waited;
    waited = 0;
    while (results.size() == 0 && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (results.size() == 0) begin
      fail("no result");
      result = '{-1, 1'b0, 3'd0, 3'd0, 32'd0, 1'b0, 1'b0, 7'd0};
    end
    else begin
      result = results.pop_front();
    end
  endtask

  task automatic expect_write_result(input logic [2:0] batch, input logic [2:0] line, input logic [31:0] version);
    result_t result;
    checks++;
    next_result(result);
    if (result.kind != 1'b1 || result.batch != batch || result.line != line || result.version != version) begin
      fail($sformatf("result kind %0b batch %0d line %0d version %0d, expected written line %0d of batch %0d version %0d",
                     result.kind, result.batch, result.line, result.version, line, batch, version));
    end
  endtask

  task automatic expect_read_result(input logic [1:0] slot, input logic [2:0] line, input logic [31:0] version,
                                    input logic held, input logic wait_flag, input int ticket);
    result_t result;
    checks++;
    next_result(result);
    if (result.kind != 1'b0 || result.batch[1:0] != slot || result.line != line || result.version != version
        || result.held != held || result.wait_flag != wait_flag || (ticket >= 0 && result.ticket != 7'(ticket))) begin
      fail($sformatf("stamp slot %0d line %0d version %0d held %0b wait %0b ticket %0d, expected line %0d version %0d held %0b wait %0b ticket %0d",
                     result.batch, result.line, result.version, result.held, result.wait_flag, result.ticket,
                     line, version, held, wait_flag, ticket));
    end
  endtask

  task automatic expect_drain(input logic [39:0] addr, input logic [511:0] data, input logic [2:0] batch, input logic south);
    drain_t line;
    int     waited;
    checks++;
    waited = 0;
    while (drains.size() == 0 && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (drains.size() == 0) begin
      fail($sformatf("no drain of line %h", addr));
    end
    else begin
      line = drains.pop_front();
      if (line.addr != addr || line.data != data || line.batch != batch || line.south != south) begin
        fail($sformatf("drain of %h batch %0d south %0b, expected %h batch %0d south %0b",
                       line.addr, line.batch, line.south, addr, batch, south));
      end
    end
  endtask

  // Waits until the bank is idle and every credit that was taken is back.
  task automatic expect_credits_back(input string where);
    checks++;
    idle(40);
    if (op_credits - bank_op_debt != OPQ_DEPTH) begin
      fail($sformatf("%s: op credits %0d, expected %0d", where, op_credits - bank_op_debt, OPQ_DEPTH));
    end
    if (lock_credits - bank_lock_debt != LOCK_DEPTH) begin
      fail($sformatf("%s: lock credits %0d, expected %0d", where, lock_credits - bank_lock_debt, LOCK_DEPTH));
    end
    if (slot_credits - bank_slot_debt != STAGE_SLOTS) begin
      fail($sformatf("%s: slot credits %0d, expected %0d", where, slot_credits - bank_slot_debt, STAGE_SLOTS));
    end
  endtask

  function automatic logic [511:0] line_data(input logic [39:0] addr);
    return {16{addr[31:0] ^ 32'h5a5a_0000}};
  endfunction

  // ---- Watchdog -------------------------------------------------------------
  initial begin
    #40000;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // ---- Test sequence --------------------------------------------------------
  int          capture;
  int          indices [8];
  logic [31:0] seen [8];
  int          committed_lines = 0;

  initial begin
    rst_n      = 1'b0;
    op_valid   = 1'b0;
    op_kind    = '0;
    op_batch   = '0;
    op_last    = 1'b0;
    op_mask    = '0;
    op_stripe  = '0;
    op_line    = '0;
    op_addr    = '0;
    op_data    = '0;
    dec_valid  = 1'b0;
    dec_commit = 1'b0;
    dec_batch  = '0;
    sin_valid  = 1'b0;
    sin_data   = '0;
    sin_addr   = '0;
    sin_batch  = '0;
    indices    = '{default: 0};
    seen       = '{default: 32'd0};

    // ---- Reset and version table clear ----
    idle(20);
    rst_n = 1'b1;
    begin
      int busy_cycles;
      busy_cycles = 0;
      idle(2);
      while (clr_busy && busy_cycles < 300) begin
        @(negedge clk);
        busy_cycles++;
      end
      if (busy_cycles < 120 || busy_cycles > 140) begin
        fail($sformatf("clear took %0d cycles", busy_cycles));
      end
      if (op_credits != OPQ_DEPTH || lock_credits != LOCK_DEPTH || slot_credits != STAGE_SLOTS) begin
        fail($sformatf("credits during clear: op %0d lock %0d slot %0d", op_credits, lock_credits, slot_credits));
      end
      if ($isunknown({vote_valid, res_valid, rel_valid, cr_op, cr_lock, cr_slot, clr_busy, drn_valid, sin_credit, sacc_valid, scan_out})) begin
        fail("unknown control output after reset");
      end
      if (scan_out != '0) begin
        fail("scan outputs not tied low");
      end
    end
    idle(4);

    // ---- Commit with bump and drain, uncontended latency ----
    // Batch 0 reads stripe 10 at version 0 and writes one line to stripe 11.
    // The header also carries an entry for another bank, which is ignored.
    begin
      logic [103:0] stripes;
      logic [511:0] data;
      stripes = '0;
      data    = '0;
      stripes[12:0]  = stripe_of_index(10, BANK);
      stripes[25:13] = stripe_of_index(10, 3'd2);
      drive_flit(OP_WRITE_HEADER, 3'd0, 1'b0, 8'h03, stripes, 3'd0, 40'd0, data, capture);
    end
    write_data(3'd0, 1'b1, 11, 3'd0, 40'h00_1000_0b05, line_data(40'h00_1000_0b05), capture);
    expect_vote(3'd0, 1'b0, 1'b0, capture + 2);
    expect_write_result(3'd0, 3'd0, 32'd1);
    idle(3);
    decide(3'd0, 1'b1);
    committed_lines += 1;
    expect_drain(40'h00_1000_0b05, line_data(40'h00_1000_0b05), 3'd0, 1'b0);
    idle(10);
    if (releases.size() != 1) begin
      fail($sformatf("%0d releases after the first commit, expected 1", releases.size()));
    end
    indices[0] = 10;
    indices[1] = 11;
    read_header(2'd0, 2, indices, capture);
    expect_read_result(2'd0, 3'd0, 32'd0, 1'b0, 1'b0, -1);
    expect_read_result(2'd0, 3'd1, 32'd1, 1'b0, 1'b0, -1);
    expect_credits_back("commit");

    // ---- Abort on a version mismatch ----
    // Batch 1 expects version 5 on stripe 12 and writes stripe 13.
    indices[0] = 12;
    seen[0]    = 32'd5;
    write_header(3'd1, 1'b0, 1, indices, seen, capture);
    write_data(3'd1, 1'b1, 13, 3'd0, 40'h00_2000_0d05, line_data(40'h00_2000_0d05), capture);
    expect_vote(3'd1, 1'b1, 1'b0, capture + 2);
    expect_write_result(3'd1, 3'd0, 32'd1);
    decide(3'd1, 1'b0);
    idle(20);
    if (drains.size() != 0) begin
      fail("aborted batch drained a line");
    end
    indices[0] = 13;
    read_header(2'd1, 1, indices, capture);
    expect_read_result(2'd1, 3'd0, 32'd0, 1'b0, 1'b0, -1);
    expect_credits_back("abort");

    // ---- Held conflict installs nothing ----
    // Batch 2 locks stripe 20. Batch 3 finds it held and must not install,
    // so batch 4 sees no conflict once batch 2 has aborted, although batch 3
    // is still undecided.
    indices[0] = 20;
    seen[0]    = 32'd0;
    write_header(3'd2, 1'b1, 1, indices, seen, capture);
    expect_vote(3'd2, 1'b0, 1'b0, capture + 2);
    write_header(3'd3, 1'b1, 1, indices, seen, capture);
    expect_vote(3'd3, 1'b0, 1'b1, capture + 2);
    idle(6);
    if (lock_credits - bank_lock_debt != LOCK_DEPTH - 1) begin
      fail($sformatf("held lookup kept its lock credit: %0d free, expected %0d", lock_credits - bank_lock_debt, LOCK_DEPTH - 1));
    end
    decide(3'd2, 1'b0);
    idle(2);
    write_header(3'd4, 1'b1, 1, indices, seen, capture);
    expect_vote(3'd4, 1'b0, 1'b0, capture + 2);
    decide(3'd3, 1'b0);
    decide(3'd4, 1'b1);
    expect_credits_back("held");

    // ---- Read of a draining stripe, wait and release ----
    // Batch 5 writes stripe 30. Its line is sent but not accepted, so a read
    // sees the new version and waits for the ticket. The release pulse
    // follows the acceptance.
    accept_pause = 1'b1;
    write_header(3'd5, 1'b0, 0, indices, seen, capture);
    write_data(3'd5, 1'b1, 30, 3'd0, 40'h00_3000_1e05, line_data(40'h00_3000_1e05), capture);
    expect_vote(3'd5, 1'b0, 1'b0, capture + 2);
    expect_write_result(3'd5, 3'd0, 32'd1);
    decide(3'd5, 1'b1);
    committed_lines += 1;
    expect_drain(40'h00_3000_1e05, line_data(40'h00_3000_1e05), 3'd5, 1'b0);
    indices[0] = 30;
    read_header(2'd2, 1, indices, capture);
    expect_read_result(2'd2, 3'd0, 32'd1, 1'b0, 1'b1, committed_lines);
    begin
      int released;
      released = releases.size();
      idle(10);
      if (releases.size() != released) begin
        fail("release before the acceptance");
      end
      accept_pause = 1'b0;
      idle(10);
      if (releases.size() != released + 1) begin
        fail("no release after the acceptance");
      end
    end
    read_header(2'd3, 1, indices, capture);
    expect_read_result(2'd3, 3'd0, 32'd1, 1'b0, 1'b0, -1);
    expect_credits_back("wait");

    // ---- Lookup against the bump cycle ----
    // Reads of a freshly committed stripe at several offsets from the
    // decision see either the held stripe at the old version or the
    // draining stripe at the new one, never a mix.
    accept_pause = 1'b1;
    begin
      int saw_held;
      int saw_wait;
      saw_held = 0;
      saw_wait = 0;
      for (int offset = 0; offset < 6; offset++) begin
        logic [2:0] batch;
        int         index;
        result_t    result;
        batch = 3'(6 + offset);
        index = 40 + offset;
        write_header(batch, 1'b0, 0, indices, seen, capture);
        write_data(batch, 1'b1, index, 3'd0, 40'(64'h40_0000_0005 + 64'(index) * 8), line_data(40'(64'h40_0000_0005 + 64'(index) * 8)), capture);
        expect_vote(batch, 1'b0, 1'b0, capture + 2);
        expect_write_result(batch, 3'd0, 32'd1);
        indices[0] = index;
        fork
          decide(batch, 1'b1);
          begin
            idle(offset);
            read_header(2'(offset), 1, indices, capture);
          end
        join
        committed_lines += 1;
        next_result(result);
        if (result.held && !result.wait_flag && result.version == 32'd0) begin
          saw_held++;
        end
        else if (!result.held && result.wait_flag && result.version == 32'd1) begin
          saw_wait++;
        end
        else begin
          fail($sformatf("read at offset %0d: held %0b wait %0b version %0d", offset, result.held, result.wait_flag, result.version));
        end
        idle(8);
      end
      if (saw_held == 0 || saw_wait == 0) begin
        fail($sformatf("bump window not crossed: %0d held, %0d waiting", saw_held, saw_wait));
      end
      accept_pause = 1'b0;
      for (int offset = 0; offset < 6; offset++) begin
        drain_t line;
        line = drains.pop_front();
        if (line.batch != 3'(6 + offset)) begin
          fail($sformatf("drain of batch %0d, expected %0d", line.batch, 6 + offset));
        end
      end
    end
    expect_credits_back("bump window");

    // ---- Release against a racing read ----
    // Reads of stripe 60 every cycle around the acceptance of its line: a
    // read that waits must see its release pulse only after its stamp, and
    // one that does not wait must come after the acceptance.
    accept_pause = 1'b1;
    write_header(3'd4, 1'b0, 0, indices, seen, capture);
    write_data(3'd4, 1'b1, 60, 3'd0, 40'h00_6000_3c05, line_data(40'h00_6000_3c05), capture);
    expect_vote(3'd4, 1'b0, 1'b0, capture + 2);
    expect_write_result(3'd4, 3'd0, 32'd1);
    decide(3'd4, 1'b1);
    committed_lines += 1;
    expect_drain(40'h00_6000_3c05, line_data(40'h00_6000_3c05), 3'd4, 1'b0);
    begin
      int released;
      int accepted;
      released = releases.size();
      accepted = accept_cycles.size();
      indices[0] = 60;
      accept_pause = 1'b0;
      for (int i = 0; i < 10; i++) begin
        read_header(2'(i), 1, indices, capture);
      end
      idle(10);
      if (releases.size() != released + 1 || accept_cycles.size() != accepted + 1) begin
        fail("racing read: no single release");
      end
      else begin
        int seen_wait;
        int seen_free;
        seen_wait = 0;
        seen_free = 0;
        for (int i = 0; i < 10; i++) begin
          result_t result;
          next_result(result);
          if (result.version != 32'd1) begin
            fail($sformatf("racing read %0d: version %0d", i, result.version));
          end
          if (result.wait_flag) begin
            seen_wait++;
            if (result.ticket != 7'(committed_lines)) begin
              fail($sformatf("racing read %0d: ticket %0d, expected %0d", i, result.ticket, committed_lines));
            end
            if (releases[released] <= result.cycle) begin
              fail($sformatf("racing read %0d: release in cycle %0d, stamp in %0d", i, releases[released], result.cycle));
            end
          end
          else begin
            seen_free++;
            if (result.cycle <= accept_cycles[accepted]) begin
              fail($sformatf("racing read %0d: no wait before the acceptance", i));
            end
          end
        end
        if (seen_wait == 0 || seen_free == 0) begin
          fail($sformatf("racing read: %0d waited, %0d did not", seen_wait, seen_free));
        end
      end
    end
    expect_credits_back("racing read");

    // ---- Same stripe twice in one batch ----
    // Batch 5 reads stripe 70 twice and writes two lines on it. One entry
    // serves all four operations, and the version rises by one. The second
    // header entry is still queued when the last line arrives, so the vote
    // comes one cycle later.
    indices[0] = 70;
    indices[1] = 70;
    seen[0]    = 32'd0;
    seen[1]    = 32'd0;
    write_header(3'd5, 1'b0, 2, indices, seen, capture);
    write_data(3'd5, 1'b0, 70, 3'd0, 40'h00_7000_4605, line_data(40'h00_7000_4605), capture);
    write_data(3'd5, 1'b1, 70, 3'd1, 40'h00_7100_4605, line_data(40'h00_7100_4605), capture);
    expect_vote(3'd5, 1'b0, 1'b0, capture + 3);
    expect_write_result(3'd5, 3'd0, 32'd1);
    expect_write_result(3'd5, 3'd1, 32'd1);
    idle(4);
    if (lock_credits - bank_lock_debt != LOCK_DEPTH - 1) begin
      fail($sformatf("same stripe: %0d lock credits free, expected %0d", lock_credits - bank_lock_debt, LOCK_DEPTH - 1));
    end
    decide(3'd5, 1'b1);
    committed_lines += 2;
    expect_drain(40'h00_7000_4605, line_data(40'h00_7000_4605), 3'd5, 1'b0);
    expect_drain(40'h00_7100_4605, line_data(40'h00_7100_4605), 3'd5, 1'b0);
    idle(10);
    indices[0] = 70;
    read_header(2'd0, 1, indices, capture);
    expect_read_result(2'd0, 3'd0, 32'd1, 1'b0, 1'b0, -1);
    expect_credits_back("same stripe");

    // ---- Decision latency with queued operations ----
    // Three read-set entries in the last flit: the vote leaves two cycles
    // later than with one. A read header of eight lines fills the queue
    // ahead of a one-entry batch, which then waits for all eight.
    indices = '{80, 81, 82, 0, 0, 0, 0, 0};
    seen    = '{default: 32'd0};
    write_header(3'd6, 1'b1, 3, indices, seen, capture);
    expect_vote(3'd6, 1'b0, 1'b0, capture + 4);
    decide(3'd6, 1'b0);
    indices = '{10, 11, 13, 20, 30, 40, 41, 70};
    read_header(2'd1, 8, indices, capture);
    indices[0] = 90;
    write_header(3'd7, 1'b1, 1, indices, seen, capture);
    expect_vote(3'd7, 1'b0, 1'b0, capture + 2 + 7);
    begin
      logic [31:0] expected [8];
      expected = '{32'd0, 32'd1, 32'd0, 32'd0, 32'd1, 32'd1, 32'd1, 32'd1};
      for (int i = 0; i < 8; i++) begin
        expect_read_result(2'd1, 3'(i), expected[i], 1'b0, 1'b0, -1);
      end
    end
    decide(3'd7, 1'b1);
    expect_credits_back("latency");

    // ---- Merge of the bank below ----
    // Three south lines arrive under two credits while two own lines of
    // batch 0 drain. Each side keeps its order and the south acceptances
    // pass on.
    begin
      int sent;
      int credits;
      int south_seen;
      int own_seen;
      indices[0] = 100;
      seen[0]    = 32'd0;
      write_header(3'd0, 1'b0, 0, indices, seen, capture);
      write_data(3'd0, 1'b0, 100, 3'd0, 40'h00_a000_6405, line_data(40'h00_a000_6405), capture);
      write_data(3'd0, 1'b1, 101, 3'd1, 40'h00_a100_6505, line_data(40'h00_a100_6505), capture);
      expect_vote(3'd0, 1'b0, 1'b0, capture + 2);
      expect_write_result(3'd0, 3'd0, 32'd1);
      expect_write_result(3'd0, 3'd1, 32'd1);
      decide(3'd0, 1'b1);
      committed_lines += 2;
      sent    = 0;
      credits = 2;
      south_credits = 0;
      while (sent < 3) begin
        credits += south_credits;
        south_credits = 0;
        if (credits > 0) begin
          sin_valid = 1'b1;
          sin_addr  = 40'h0f_0000_0000 + 40'(sent);
          sin_data  = line_data(sin_addr);
          sin_batch = 3'd2;
          credits--;
          sent++;
        end
        @(negedge clk);
        sin_valid = 1'b0;
      end
      idle(30);
      south_seen = 0;
      own_seen   = 0;
      while (drains.size() != 0) begin
        drain_t line;
        line = drains.pop_front();
        if (line.south) begin
          if (line.addr != 40'h0f_0000_0000 + 40'(south_seen) || line.data != line_data(line.addr) || line.batch != 3'd2) begin
            fail($sformatf("south line %0d: %h", south_seen, line.addr));
          end
          south_seen++;
        end
        else begin
          if (line.addr != (own_seen == 0 ? 40'h00_a000_6405 : 40'h00_a100_6505) || line.data != line_data(line.addr)) begin
            fail($sformatf("own line %0d: %h", own_seen, line.addr));
          end
          own_seen++;
        end
      end
      if (south_seen != 3 || own_seen != 2 || south_accepts != 3) begin
        fail($sformatf("merge: %0d south lines, %0d own, %0d south acceptances", south_seen, own_seen, south_accepts));
      end
    end
    expect_credits_back("merge");

    // ---- Lock table fill and reuse ----
    // Batches of seven read-set entries and eight lines on distinct stripes,
    // and a last batch of the remaining entries, fill the whole table.
    // Commits and aborts alternate over the full batches. While the last
    // still holds its stripes, a sixth installs seven entries into the
    // freed ones, and every stripe of both must read as held. A second
    // round repeats this on other stripes.
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k <= FULL_BATCHES; k++) begin
        logic [2:0] batch;
        int         base;
        int         reads;
        int         writes;
        batch  = 3'(1 + k);
        base   = 200 + 100 * round + 15 * k;
        reads  = k < FULL_BATCHES ? 7 : REST_ENTRIES;
        writes = k < FULL_BATCHES ? 8 : 0;
        for (int j = 0; j < 8; j++) begin
          indices[j] = base + j;
          seen[j]    = 32'd0;
        end
        write_header(batch, writes == 0, reads, indices, seen, capture);
        for (int j = 0; j < writes; j++) begin
          logic [39:0] addr;
          addr = 40'(64'h80_0000_0000 + 64'(round) * 64'h1_0000 + 64'(base + 7 + j) * 64);
          write_data(batch, j == writes - 1, base + 7 + j, 3'(j), addr, line_data(addr), capture);
        end
        expect_vote(batch, 1'b0, 1'b0, -1);
        for (int j = 0; j < writes; j++) begin
          expect_write_result(batch, 3'(j), 32'd1);
        end
        idle(12);
      end
      if (lock_credits - bank_lock_debt != 0) begin
        fail($sformatf("fill round %0d: %0d lock credits free, expected 0", round, lock_credits - bank_lock_debt));
      end
      for (int k = 0; k < FULL_BATCHES; k++) begin
        decide(3'(1 + k), k % 2 == 0);
        if (k % 2 == 0) begin
          committed_lines += 8;
        end
      end
      idle(60);
      for (int j = 0; j < 7; j++) begin
        indices[j] = 290 + 100 * round + j;
      end
      write_header(3'd6, 1'b1, 7, indices, seen, capture);
      expect_vote(3'd6, 1'b0, 1'b0, -1);
      for (int j = 0; j < REST_ENTRIES; j++) begin
        indices[j] = 200 + 100 * round + 15 * FULL_BATCHES + j;
      end
      read_header(2'd3, REST_ENTRIES, indices, capture);
      for (int j = 0; j < REST_ENTRIES; j++) begin
        expect_read_result(2'd3, 3'(j), 32'd0, 1'b1, 1'b0, -1);
      end
      for (int j = 0; j < 7; j++) begin
        indices[j] = 290 + 100 * round + j;
      end
      read_header(2'd0, 7, indices, capture);
      for (int j = 0; j < 7; j++) begin
        expect_read_result(2'd0, 3'(j), 32'd0, 1'b1, 1'b0, -1);
      end
      decide(3'(1 + FULL_BATCHES), 1'b0);
      decide(3'd6, 1'b0);
      for (int k = 0; k < FULL_BATCHES; k++) begin
        for (int j = 0; j < 8; j++) begin
          drain_t line;
          if (k % 2 == 0) begin
            if (drains.size() == 0) begin
              fail($sformatf("fill round %0d: batch %0d line %0d not drained", round, 1 + k, j));
            end
            else begin
              line = drains.pop_front();
              if (line.batch != 3'(1 + k) || line.addr != 40'(64'h80_0000_0000 + 64'(round) * 64'h1_0000 + 64'(200 + 100 * round + 15 * k + 7 + j) * 64)) begin
                fail($sformatf("fill round %0d: drain of batch %0d line %h", round, line.batch, line.addr));
              end
            end
          end
        end
      end
      expect_credits_back($sformatf("fill round %0d", round));
    end
    for (int i = 0; i < 2 * FULL_BATCHES; i++) begin
      indices[i] = 207 + 100 * (i / FULL_BATCHES) + 15 * (i % FULL_BATCHES);
    end
    read_header(2'd2, 2 * FULL_BATCHES, indices, capture);
    for (int i = 0; i < 2 * FULL_BATCHES; i++) begin
      expect_read_result(2'd2, 3'(i), (i % FULL_BATCHES) % 2 == 0 ? 32'd1 : 32'd0, 1'b0, 1'b0, -1);
    end

    // ---- Reset in mid-traffic ----
    // A committed line is bumped and drained but not accepted when a reset
    // cuts it. Afterwards the version table is cleared again, every credit
    // comes back, and both stripes are free at version 0.
    indices[0] = 500;
    seen[0]    = 32'd0;
    write_header(3'd6, 1'b0, 1, indices, seen, capture);
    write_data(3'd6, 1'b1, 501, 3'd0, 40'h00_5000_0005, line_data(40'h00_5000_0005), capture);
    expect_vote(3'd6, 1'b0, 1'b0, capture + 2);
    expect_write_result(3'd6, 3'd0, 32'd1);
    decide(3'd6, 1'b1);
    idle(8);
    if (drains.size() != 1) begin
      fail("line before the second reset not drained, so its bump is unchecked");
    end
    rst_n = 1'b0;
    idle(16);
    votes.delete();
    results.delete();
    drains.delete();
    to_accept.delete();
    op_credits     = 0;
    lock_credits   = 0;
    slot_credits   = 0;
    bank_op_debt   = 0;
    bank_lock_debt = 0;
    bank_slot_debt = 0;
    rst_n = 1'b1;
    idle(140);
    if (clr_busy) begin
      fail("clear still busy after the second reset");
    end
    if (op_credits != OPQ_DEPTH || lock_credits != LOCK_DEPTH || slot_credits != STAGE_SLOTS) begin
      fail($sformatf("credits after the second reset: op %0d lock %0d slot %0d", op_credits, lock_credits, slot_credits));
    end
    indices[0] = 500;
    indices[1] = 501;
    write_header(3'd0, 1'b1, 2, indices, seen, capture);
    expect_vote(3'd0, 1'b0, 1'b0, -1);
    decide(3'd0, 1'b0);
    expect_credits_back("reset");

    // ---- End ----
    if (votes.size() != 0 || results.size() != 0) begin
      fail($sformatf("%0d votes and %0d results left over", votes.size(), results.size()));
    end
    $display("%0d checks, %0d votes left, %0d results left", checks, votes.size(), results.size());
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
