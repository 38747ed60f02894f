// ============================================================================
// occ_fourstate_tb.sv : four-state check of the control outputs
// ============================================================================

`timescale 1ns/1ps

module occ_fourstate_tb;

  import occ_pkg::*;
  import occ_top_pkg::*;
  import occ_model_pkg::*;
  import occ_stimulus_pkg::*;

  // ==========================================================================
  // Run lengths
  // ==========================================================================

  localparam int RESET_CYCLES     = 20;
  localparam int REG_RESET_CYCLES = 6;
  localparam int CLEAR_LIMIT      = 160;
  localparam int FIRST_RUN        = 400;
  localparam int SECOND_RUN       = 250;
  localparam int REG_LIMIT        = 40;
  localparam int ERROR_PRINTS     = 20;

  // reg_clk is 200 MHz nominal. Its period is 16 ps long, so that its edges
  // walk across the clk cycle once every 62.5 reg_clk cycles.
  localparam realtime CLK_HALF     = 0.5ns;
  localparam realtime REG_CLK_HALF = 2.508ns;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic          clk = 1'b0;
  logic          reg_clk = 1'b0;
  logic          rst_n;
  logic          reg_rst_n;

  logic          treq_valid;
  logic          treq_ready;
  logic [575:0]  treq_data;
  logic          trsp_valid;
  logic          trsp_ready;
  logic [575:0]  trsp_data;
  logic          mwr_valid;
  logic          mwr_ready;
  logic [575:0]  mwr_data;
  logic          mrq_valid;
  logic          mrq_ready;
  logic [39:0]   mrq_addr;
  logic [11:0]   mrq_tag;
  logic          mrd_valid;
  logic          mrd_ready;
  logic [575:0]  mrd_data;
  logic          reg_req;
  logic          reg_ack;
  logic          reg_write;
  logic [7:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic [31:0]   reg_rdata;
  logic [39:0]   scan_out;

  occ_validator dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .treq_valid (treq_valid),
    .treq_ready (treq_ready),
    .treq_data  (treq_data),
    .trsp_valid (trsp_valid),
    .trsp_ready (trsp_ready),
    .trsp_data  (trsp_data),
    .mwr_valid  (mwr_valid),
    .mwr_ready  (mwr_ready),
    .mwr_data   (mwr_data),
    .mrq_valid  (mrq_valid),
    .mrq_ready  (mrq_ready),
    .mrq_addr   (mrq_addr),
    .mrq_tag    (mrq_tag),
    .mrd_valid  (mrd_valid),
    .mrd_ready  (mrd_ready),
    .mrd_data   (mrd_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (40'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int     errors;
  longint checks;
  longint clk_edges;
  longint reg_edges;
  int     phase;

  task automatic fail(input string text);
    errors++;
    if (errors <= ERROR_PRINTS)
      $error("%0t phase %0d: %s", $realtime, phase, text);
  endtask

  // ==========================================================================
  // Edge checks
  // ==========================================================================

  logic [4:0] clk_controls;
  string      control_names [6] = '{"mrd_ready", "mrq_valid", "mwr_valid", "trsp_valid", "treq_ready", "reg_ack"};
  int         unknown_edges [6];
  realtime    first_unknown [6];
  realtime    last_unknown [6];

  task automatic note_unknown(input int index, input logic value, input string clock_name, input string edge_name);
    if (unknown_edges[index] == 0)
      first_unknown[index] = $realtime;
    last_unknown[index] = $realtime;
    unknown_edges[index]++;
    fail($sformatf("%s is %b at a %s edge of %s", control_names[index], value, edge_name, clock_name));
  endtask

  assign clk_controls = {treq_ready, trsp_valid, mwr_valid, mrq_valid, mrd_ready};

  // Values are read before the edge's own updates land, so each check sees
  // what the receiving side samples.
  task automatic check_clk_side(input string edge_name);
    clk_edges++;
    for (int i = 0; i < 5; i++) begin
      checks++;
      if ($isunknown(clk_controls[i]))
        note_unknown(i, clk_controls[i], "clk", edge_name);
      else if (rst_n === 1'b0 && clk_controls[i] !== 1'b0)
        fail($sformatf("%s is high in reset", control_names[i]));
    end
    if (trsp_valid === 1'b1 && $isunknown(trsp_data))
      fail("trsp_data unknown while trsp_valid is high");
    if (mwr_valid === 1'b1 && $isunknown(mwr_data))
      fail("mwr_data unknown while mwr_valid is high");
    if (mrq_valid === 1'b1 && $isunknown({mrq_addr, mrq_tag}))
      fail("mrq_addr or mrq_tag unknown while mrq_valid is high");
  endtask

  task automatic check_reg_side(input string edge_name);
    reg_edges++;
    checks++;
    if ($isunknown(reg_ack))
      note_unknown(5, reg_ack, "reg_clk", edge_name);
    else if (reg_rst_n === 1'b0 && reg_ack !== 1'b0)
      fail("reg_ack is high in reset");
    if (reg_ack === 1'b1 && $isunknown(reg_rdata))
      fail("reg_rdata unknown while reg_ack is high");
  endtask

  always @(posedge clk) check_clk_side("rising");
  always @(negedge clk) check_clk_side("falling");
  always @(posedge reg_clk) check_reg_side("rising");
  always @(negedge reg_clk) check_reg_side("falling");

  // Checked just after an asynchronous assertion, before any clock edge
  task automatic expect_clk_side_low();
    #(0.05ns);
    checks++;
    if (clk_controls !== 5'b0)
      fail($sformatf("control outputs %b, not low, 50 ps after rst_n asserted", clk_controls));
  endtask

  task automatic expect_reg_side_low();
    #(0.05ns);
    checks++;
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b 50 ps after reg_rst_n asserted", reg_ack));
  endtask

  // ==========================================================================
  // Transport engine
  // ==========================================================================

  occ_stimulus  stimulus;
  occ_random    ready_random;
  flit_t        tx_queue [$];
  logic         tx_taken;
  int           responses;
  int           status_flits;

  always @(posedge clk) begin
    tx_taken = treq_valid === 1'b1 && treq_ready === 1'b1;
    if (trsp_valid === 1'b1 && trsp_ready === 1'b1) begin
      responses++;
      if (trsp_data[SB_KIND +: 2] == RSP_STATUS)
        status_flits++;
    end
  end

  // Inputs change on the falling edge. The far sides reset with rst_n, so
  // their valid and ready drop with it.
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      tx_queue.delete();
      tx_taken   = 1'b0;
      treq_valid = 1'b0;
      trsp_ready = 1'b0;
      mwr_ready  = 1'b0;
      mrq_ready  = 1'b0;
    end else begin
      if (tx_taken)
        void'(tx_queue.pop_front());
      tx_taken   = 1'b0;
      treq_valid = tx_queue.size() != 0;
      if (tx_queue.size() != 0)
        treq_data = tx_queue[0];
      trsp_ready = ready_random.chance(75);
      mwr_ready  = ready_random.chance(75);
      mrq_ready  = ready_random.chance(75);
    end
  end

  task automatic send_all();
    int waited = 0;
    while (tx_queue.size() != 0 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (tx_queue.size() != 0)
      fail($sformatf("%0d request flits still waiting after 200 cycles", tx_queue.size()));
  endtask

  // Counted from the end of rst_n. The version clear keeps both readies low
  // for its 128 cycles.
  longint  rst_end_edge;
  realtime rst_end_time;

  task automatic wait_clear();
    longint cycles;
    @(negedge clk);
    while (treq_ready !== 1'b1 && clk_edges - rst_end_edge < 2 * CLEAR_LIMIT)
      @(negedge clk);
    cycles = (clk_edges - rst_end_edge) / 2;
    if (treq_ready !== 1'b1)
      fail($sformatf("treq_ready still low %0d cycles after rst_n ended", cycles));
    else if (cycles < CLEAR_CYCLES)
      fail($sformatf("treq_ready rose %0d cycles after rst_n ended, inside the version clear", cycles));
    else
      $display("phase %0d: treq_ready rose %0d cycles after rst_n ended", phase, cycles);
  endtask

  // ==========================================================================
  // Memory controller
  // ==========================================================================

  address_t    read_queue [$];
  int          read_delay;
  logic        mrd_taken;
  int          lines_written;
  int          read_requests;

  always @(posedge clk) begin
    mrd_taken = mrd_valid === 1'b1 && mrd_ready === 1'b1;
    if (mwr_valid === 1'b1 && mwr_ready === 1'b1)
      lines_written++;
    if (mrq_valid === 1'b1 && mrq_ready === 1'b1) begin
      read_requests++;
      read_queue.push_back(mrq_addr);
    end
  end

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      read_queue.delete();
      read_delay = 0;
      mrd_valid  = 1'b0;
    end else begin
      if (mrd_taken)
        mrd_valid = 1'b0;
      if (!mrd_valid && read_queue.size() != 0) begin
        read_delay++;
        if (read_delay >= 4) begin
          mrd_valid = 1'b1;
          mrd_data  = {64'd0, 472'd0, read_queue.pop_front()};
          read_delay = 0;
        end
      end
    end
  end

  // ==========================================================================
  // Register requester
  // ==========================================================================

  // Returns with ok low if reg_rst_n cut the access or no acknowledge came.
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] value,
                                 output logic [31:0] result, output bit ok);
    int waited = 0;
    ok = 1'b0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = value;
    reg_req   = 1'b1;
    @(posedge reg_clk);
    while (reg_ack !== 1'b1 && reg_rst_n === 1'b1 && waited < REG_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_rst_n !== 1'b1)
      return;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack within %0d reg_clk cycles", REG_LIMIT));
      reg_req = 1'b0;
      return;
    end
    result = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited  = 0;
    @(posedge reg_clk);
    while (reg_ack === 1'b1 && waited < REG_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack === 1'b1)
      fail("reg_ack stays high after reg_req fell");
    ok = 1'b1;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bit          ok;
    register_access(1'b0, address, '0, value, ok);
    if (ok && value !== expected)
      fail($sformatf("register %02h reads %h, expected %h", address, value, expected));
    else if (!ok)
      fail($sformatf("read of register %02h cut short", address));
  endtask

  always @(negedge reg_rst_n) reg_req = 1'b0;

  // ==========================================================================
  // Reset release
  // ==========================================================================

  // Once both have been low long enough, the two resets end in an order and
  // with a gap drawn from the seed, each between clock edges.
  task automatic end_clk_reset();
    @(posedge clk);
    #(0.2ns + 0.001ns * stimulus.random.below(200));
    rst_n = 1'b1;
    rst_end_edge = clk_edges;
    rst_end_time = $realtime;
  endtask

  task automatic end_reg_reset();
    @(posedge reg_clk);
    #(0.2ns + 0.01ns * stimulus.random.below(200));
    reg_rst_n = 1'b1;
  endtask

  task automatic release_resets();
    bit reg_first = stimulus.random.chance(50);
    fork
      repeat (RESET_CYCLES) @(posedge clk);
      repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    join
    if (reg_first)
      end_reg_reset();
    else
      end_clk_reset();
    #(0.001ns * stimulus.random.below(20000));
    if (reg_first)
      end_clk_reset();
    else
      end_reg_reset();
    $display("phase %0d: resets ended, %s first, rst_n at %0t", phase, reg_first ? "reg_rst_n" : "rst_n",
             rst_end_time);
  endtask

  task automatic expect_counts(input int flits, input int statuses, input int written, input int requests);
    if (responses != flits || status_flits != statuses || lines_written != written || read_requests != requests)
      fail($sformatf("%0d response flits (%0d status), %0d lines written, %0d read requests; expected %0d (%0d), %0d, %0d",
                     responses, status_flits, lines_written, read_requests, flits, statuses, written, requests));
  endtask

  task automatic clear_counts();
    responses     = 0;
    status_flits  = 0;
    lines_written = 0;
    read_requests = 0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int          seed;
  realtime     reg_phase;
  realtime     started;
  address_t    line_a;
  address_t    line_b;
  address_t    line_c;
  address_t    lines [$];
  address_t    none [$];
  logic [31:0] no_versions [$];
  logic [31:0] zero_version [$];
  logic [15:0] tag;
  logic [31:0] value;
  bit          ok;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Idle inputs
    rst_n      = 1'b0;
    reg_rst_n  = 1'b0;
    treq_valid = 1'b0;
    treq_data  = '0;
    trsp_ready = 1'b0;
    mwr_ready  = 1'b0;
    mrq_ready  = 1'b0;
    mrd_valid  = 1'b0;
    mrd_data   = '0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    errors     = 0;
    checks     = 0;
    clk_edges  = 0;
    reg_edges  = 0;
    unknown_edges = '{default: 0};
    phase      = 0;
    clear_counts();

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stimulus     = new(32'(seed) * 32'h9e37_79b9 + 32'h0f0f_0f0f);
    ready_random = new(32'(seed) * 32'h85eb_ca6b + 32'h1357_9bdf);
    reg_phase    = 0.1ns + 0.001ns * stimulus.random.below(4000);

    // Clocks
    fork
      forever #(CLK_HALF) clk = ~clk;
      begin
        #(reg_phase);
        forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
      end
    join_none

    line_a = line_in_bank(1, 5);
    line_b = line_in_bank(6, 9);
    line_c = line_in_bank(3, 2);
    zero_version.push_back(32'd0);

    // ---- Power-up reset ----------------------------------------------------
    phase = 1;
    started = $realtime;
    $display("seed %0d, reg_clk starts at %0t", seed, reg_phase);
    release_resets();
    wait_clear();

    // ---- Traffic -----------------------------------------------------------
    phase = 2;
    tag = stimulus.new_tag();
    lines = {line_a};
    tx_queue.push_back(stimulus.write_header(tag, lines, zero_version, 2));
    tx_queue.push_back(stimulus.write_data(tag, line_a));
    tx_queue.push_back(stimulus.write_data(tag, line_b));
    lines = {line_a, line_b, line_c};
    tx_queue.push_back(stimulus.read_header(stimulus.new_tag(), lines));
    fork
      send_all();
      begin
        expect_register(REG_ID, ID_VALUE);
        register_access(1'b1, REG_SCRATCH, 32'h5a5a_0ff0, value, ok);
        if (!ok)
          fail("write of SCRATCH cut short");
        expect_register(REG_SCRATCH, 32'h5a5a_0ff0);
      end
    join
    while (clk_edges < 2 * (RESET_CYCLES + FIRST_RUN))
      @(negedge clk);
    expect_counts(5, 1, 2, 3);
    $display("phase 2: %0d response flits, %0d lines written, %0d read requests by clk cycle %0d",
             responses, lines_written, read_requests, clk_edges / 2);

    // ---- Resets in the middle of work --------------------------------------
    // rst_n falls three cycles after a batch's last flit. A register read
    // raised after that cannot be performed by the clk side, so reg_rst_n
    // must cut it with no acknowledge.
    phase = 3;
    tag = stimulus.new_tag();
    tx_queue.push_back(stimulus.write_header(tag, none, no_versions, 1));
    tx_queue.push_back(stimulus.write_data(tag, line_c));
    fork
      begin
        send_all();
        repeat (3) @(posedge clk);
        #(0.1ns + 0.001ns * stimulus.random.below(800));
        rst_n = 1'b0;
        expect_clk_side_low();
      end
      begin
        wait (rst_n === 1'b0);
        fork
          begin
            register_access(1'b0, REG_STATUS, '0, value, ok);
            if (ok)
              fail("reg_ack for an access made while rst_n was low");
          end
          begin
            repeat (2) @(posedge reg_clk);
            #(0.3ns + 0.001ns * stimulus.random.below(2000));
            reg_rst_n = 1'b0;
            expect_reg_side_low();
          end
        join
      end
    join

    clear_counts();
    release_resets();
    wait_clear();

    // ---- Traffic after the second reset ------------------------------------
    phase = 4;
    lines = {line_b, line_c};
    tx_queue.push_back(stimulus.read_header(stimulus.new_tag(), lines));
    fork
      send_all();
      expect_register(REG_SCRATCH, 32'd0);
    join
    repeat (SECOND_RUN) @(negedge clk);
    expect_counts(3, 0, 0, 2);

    // ---- Summary -----------------------------------------------------------
    if (clk_edges < 2 * (2 * RESET_CYCLES + FIRST_RUN + SECOND_RUN))
      fail($sformatf("only %0d clk edges checked", clk_edges));
    foreach (unknown_edges[i])
      if (unknown_edges[i] != 0)
        $display("%s unknown at %0d edges, from %0t to %0t", control_names[i], unknown_edges[i],
                 first_unknown[i], last_unknown[i]);
    $display("four-state check: %0d clk cycles, %0d reg_clk cycles, %0d checks, %0d errors, %0t simulated",
             clk_edges / 2, reg_edges / 2, checks, errors, $realtime - started);
    if (errors != 0)
      $error("FOURSTATE FAIL (%0d errors)", errors);
    else
      $display("FOURSTATE PASS");
    $finish;
  end

  // ---- Watchdog -------------------------------------------------------------
  initial begin
    #(5us);
    $error("FOURSTATE FAIL (watchdog at %0t)", $time);
    $finish;
  end

endmodule
