// ============================================================================
// occ_validator_tb.sv : self-checking top-level testbench
// ============================================================================

module occ_validator_tb;

  import occ_pkg::*;
  import occ_model_pkg::*;
  import occ_stimulus_pkg::*;

  // ==========================================================================
  // Clocks and run options
  // ==========================================================================

  occ_stimulus stimulus;
  occ_random   port_random;
  address_t    none [$];
  logic [31:0] no_versions [$];

  logic   clk       = 1'b0;
  logic   reg_clk   = 1'b0;
  real    period_ns = 1.0;
  real    reg_period_ns = 5.0;
  string  test_name = "workload";
  int     seed      = 1;
  longint cycle_limit = 60000;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("seed=%s", text))
      seed = text.atoi();
    stimulus = new(32'(seed) * 32'h9e37_79b9 + 32'h1234_5678);
    port_random = new(32'(seed) * 32'h85eb_ca6b + 32'h8765_4321);
  end

  initial begin
    #(0.1ns);
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
  end

  // The register clock starts at an odd phase. Reset runs stretch it by 0.6%
  // so that its edges walk across the clk cycle.
  initial begin
    #(1.37ns);
    forever begin
      #(reg_period_ns * 0.5ns);
      reg_clk = ~reg_clk;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                 rst_n     = 1'b0;
  logic                 reg_rst_n = 1'b0;

  logic                 treq_valid = 1'b0;
  logic                 treq_ready;
  logic [FLIT_BITS-1:0] treq_data  = '0;
  logic                 trsp_valid;
  logic                 trsp_ready = 1'b0;
  logic [FLIT_BITS-1:0] trsp_data;
  logic                 mwr_valid;
  logic                 mwr_ready  = 1'b0;
  logic [FLIT_BITS-1:0] mwr_data;
  logic                 mrq_valid;
  logic                 mrq_ready  = 1'b0;
  logic [ADDR_BITS-1:0] mrq_addr;
  logic [11:0]          mrq_tag;
  logic                 mrd_valid  = 1'b0;
  logic                 mrd_ready;
  logic [FLIT_BITS-1:0] mrd_data   = '0;

  logic                 reg_req    = 1'b0;
  logic                 reg_ack;
  logic                 reg_write  = 1'b0;
  logic [7:0]           reg_addr   = '0;
  logic [31:0]          reg_wdata  = '0;
  logic [31:0]          reg_rdata;

  logic                 scan_en    = 1'b0;
  logic                 test_mode  = 1'b0;
  logic [39:0]          scan_in    = 40'h5c_3a9e_17b2;
  logic [39:0]          scan_out;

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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Model, random numbers and reporting
  // ==========================================================================

  occ_model     model = new();

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  function automatic void expect_true(bit condition, string message);
    if (!condition)
      model.fail(message);
  endfunction

  // ==========================================================================
  // Port behaviour
  // ==========================================================================

  int  trsp_ready_percent = 100;
  int  mwr_ready_percent  = 100;
  int  mrq_ready_percent  = 100;
  int  mrd_gap_percent    = 0;
  int  treq_gap_percent   = 0;
  bit  trsp_stall;
  bit  mwr_stall;
  bit  mrq_stall;
  bit  mrd_stall;
  // Lines that mwr_ may still take before it stalls; negative for no limit
  int  mwr_budget = -1;
  int  memory_latency_min = 6;
  int  memory_latency_max = 12;

  longint cycle;
  longint last_progress;
  bit     rst_seen;
  bit     reset_checks_on;
  longint release_cycle = -1;
  longint clear_cycles  = -1;
  bit     in_clear      = 1'b1;

  // Transport engine side
  flit_t  tx_flits [$];
  int     tx_gaps  [$];
  int     tx_wait;
  bit     treq_fired;
  longint treq_count;

  // Memory controller side
  line_t  memory_lines [address_t];
  line_t  mrd_queue_data  [$];
  longint mrd_queue_ready [$];
  bit     mrd_fired;

  function automatic line_t initial_line(address_t address);
    line_t line;
    for (int i = 0; i < 16; i++)
      line[32*i +: 32] = (address[31:0] * (2*i + 3)) ^ {address[39:32], 24'h5a3c00} ^ 32'h9e37_79b9;
    return line;
  endfunction

  function automatic line_t memory_read(address_t address);
    return memory_lines.exists(address) ? memory_lines[address] : initial_line(address);
  endfunction

  // ==========================================================================
  // Input drivers on the falling edge
  // ==========================================================================

  logic [4:0] falling_outputs;
  bit         falling_reset;

  always @(negedge clk) begin
    falling_outputs = {treq_ready, trsp_valid, mwr_valid, mrq_valid, mrd_ready};
    falling_reset   = rst_n;

    // Request flits
    if (treq_fired) begin
      treq_valid = 1'b0;
      treq_fired = 1'b0;
    end
    if (!rst_seen || !rst_n) begin
      treq_valid = 1'b0;
    end else if (!treq_valid && tx_flits.size() > 0) begin
      if (tx_wait < tx_gaps[0])
        tx_wait++;
      else if (!port_random.chance(treq_gap_percent)) begin
        treq_valid = 1'b1;
        treq_data  = tx_flits[0];
      end
    end

    // Ready inputs
    trsp_ready = !trsp_stall && port_random.chance(trsp_ready_percent);
    mwr_ready  = !mwr_stall  && mwr_budget != 0 && port_random.chance(mwr_ready_percent);
    mrq_ready  = !mrq_stall  && port_random.chance(mrq_ready_percent);

    // Read data
    if (mrd_fired) begin
      mrd_valid = 1'b0;
      mrd_fired = 1'b0;
    end
    if (!rst_seen || !rst_n) begin
      mrd_valid = 1'b0;
    end else if (!mrd_valid && mrd_queue_data.size() > 0 && cycle >= mrd_queue_ready[0] &&
                 !mrd_stall && !port_random.chance(mrd_gap_percent)) begin
      mrd_valid = 1'b1;
      mrd_data[LINE_BITS-1:0] = mrd_queue_data[0];
      mrd_data[FLIT_BITS-1:LINE_BITS] = {port_random.next(), port_random.next()};
    end
  end

  // ==========================================================================
  // Monitors on the rising edge
  // ==========================================================================

  bit            trsp_pending;
  flit_t         trsp_held;
  bit            mwr_pending;
  flit_t         mwr_held;
  bit            mrq_pending;
  logic [51:0]   mrq_held;
  longint        status_seen_cycle [int];
  longint        stamp_seen_cycle  [int];

  // Turns of the response port (interface specification 7.3: when a status
  // flit and read flits both wait, they alternate). While turn_watch is set,
  // turn_tags holds the tags of status flits that the bench knows to be
  // waiting: their batches were decided long before trsp_ready rose. Until
  // the last of them has passed, no two read flits may pass in a row.
  bit            turn_watch;
  bit            turn_tags [int];
  bit            turn_last_read;
  int            turn_reads;
  string         turn_order;

  always @(posedge clk) begin
    cycle++;
    model.cycle = cycle;

    if (rst_n !== 1'b1) begin
      rst_seen = 1'b0;
      in_clear = 1'b1;
      release_cycle = -1;
      trsp_pending = 1'b0;
      mwr_pending = 1'b0;
      mrq_pending = 1'b0;
      if (reset_checks_on && {treq_ready, trsp_valid, mwr_valid, mrq_valid, mrd_ready} !== 5'b0)
        fail($sformatf("port handshake output high during rst_n: treq_ready %b trsp_valid %b mwr_valid %b mrq_valid %b mrd_ready %b",
                       treq_ready, trsp_valid, mwr_valid, mrq_valid, mrd_ready));
      reset_checks_on = 1'b1;
    end else begin
      if (!rst_seen)
        release_cycle = cycle;
      rst_seen = 1'b1;

      // Version table clear
      if (in_clear) begin
        if (cycle - release_cycle < CLEAR_CYCLES && (treq_ready !== 1'b0 || mrd_ready !== 1'b0))
          fail($sformatf("treq_ready or mrd_ready high %0d cycles after rst_n, inside the clear",
                         cycle - release_cycle));
        if (treq_ready === 1'b1) begin
          in_clear = 1'b0;
          clear_cycles = cycle - release_cycle;
          if (clear_cycles > CLEAR_CYCLES + 32)
            fail($sformatf("treq_ready first high %0d cycles after rst_n", clear_cycles));
        end else if (cycle - release_cycle > CLEAR_CYCLES + 64) begin
          fail("treq_ready still low long after the version table clear");
          in_clear = 1'b0;
        end
      end

      // Outputs stay put between the edges
      if (falling_reset && falling_outputs !== {treq_ready, trsp_valid, mwr_valid, mrq_valid, mrd_ready})
        fail($sformatf("valid or ready output changed within a clk cycle: %b then %b",
                       falling_outputs, {treq_ready, trsp_valid, mwr_valid, mrq_valid, mrd_ready}));
      if ($isunknown({treq_ready, trsp_valid, mwr_valid, mrq_valid, mrd_ready}))
        fail("valid or ready output unknown");

      // Senders hold valid and data until the transfer
      if (trsp_pending && (trsp_valid !== 1'b1 || trsp_data !== trsp_held))
        fail("trsp_ flit withdrawn or changed before its transfer");
      if (mwr_pending && (mwr_valid !== 1'b1 || mwr_data !== mwr_held))
        fail("mwr_ flit withdrawn or changed before its transfer");
      if (mrq_pending && (mrq_valid !== 1'b1 || {mrq_tag, mrq_addr} !== mrq_held))
        fail("mrq_ request withdrawn or changed before its transfer");
      trsp_pending = trsp_valid && !trsp_ready;
      trsp_held    = trsp_data;
      mwr_pending  = mwr_valid && !mwr_ready;
      mwr_held     = mwr_data;
      mrq_pending  = mrq_valid && !mrq_ready;
      mrq_held     = {mrq_tag, mrq_addr};

      // Read request, before a write of the same edge
      if (mrq_valid && mrq_ready) begin
        line_t snapshot;
        snapshot = memory_read(mrq_addr);
        if ($isunknown({mrq_addr, mrq_tag}))
          fail("mrq_ request with unknown bits");
        model.memory_request(mrq_addr, mrq_tag, snapshot, cycle);
        mrd_queue_data.push_back(snapshot);
        mrd_queue_ready.push_back(cycle + memory_latency_min +
                                  port_random.next() % (memory_latency_max - memory_latency_min + 1));
        last_progress = cycle;
      end

      // Memory write
      if (mwr_valid && mwr_ready) begin
        if ($isunknown(mwr_data))
          fail("mwr_ flit with unknown bits");
        memory_lines[mwr_data[LINE_BITS +: ADDR_BITS]] = mwr_data[LINE_BITS-1:0];
        model.memory_write(mwr_data, cycle);
        if (mwr_budget > 0)
          mwr_budget--;
        last_progress = cycle;
      end

      // Read data
      if (mrd_valid && mrd_ready) begin
        void'(mrd_queue_data.pop_front());
        void'(mrd_queue_ready.pop_front());
        mrd_fired = 1'b1;
        last_progress = cycle;
      end

      // Request flit
      if (treq_valid && treq_ready) begin
        model.request(treq_data, cycle);
        void'(tx_flits.pop_front());
        void'(tx_gaps.pop_front());
        tx_wait = 0;
        treq_fired = 1'b1;
        treq_count++;
        last_progress = cycle;
      end

      // Response flit
      if (trsp_valid && trsp_ready) begin
        if ($isunknown(trsp_data))
          fail("trsp_ flit with unknown bits");
        if (trsp_data[SB_KIND +: 2] == RSP_STATUS)
          status_seen_cycle[int'(trsp_data[SB_TAG +: 16])] = cycle;
        else if (trsp_data[SB_KIND +: 2] == RSP_STAMP)
          stamp_seen_cycle[int'(trsp_data[SB_TAG +: 16])] = cycle;
        model.response(trsp_data, cycle);
        if (turn_watch) begin
          if (trsp_data[SB_KIND +: 2] == RSP_STATUS) begin
            turn_tags.delete(int'(trsp_data[SB_TAG +: 16]));
            turn_last_read = 1'b0;
            turn_order = {turn_order, "S"};
          end else begin
            if (turn_tags.size() > 0) begin
              if (turn_last_read)
                fail($sformatf("trsp_ turns: a second read flit in a row while %0d status flits waited (order so far %s)",
                               turn_tags.size(), turn_order));
              turn_reads++;
            end
            turn_last_read = 1'b1;
            turn_order = {turn_order, trsp_data[SB_KIND +: 2] == RSP_STAMP ? "T" : "D"};
          end
        end
        last_progress = cycle;
      end

      register_window_update();
    end

    // Watchdogs
    if (cycle > cycle_limit)
      finish_run("watchdog: cycle limit reached");
    if (!model.idle() && cycle - last_progress > 4000)
      finish_run("watchdog: no transfer on any port for 4000 cycles with responses outstanding");
    if (model.errors > 50)
      finish_run("too many errors");
  end

  // ==========================================================================
  // Register requester on reg_clk
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    bit          expect_clear;
  } register_access_t;

  register_access_t register_queue [$];
  register_access_t register_current;
  int               register_state;
  int               register_done;
  int               register_pushed;
  logic [31:0]      register_value;
  bit               register_value_valid;
  bit               ack_seen;
  bit               reg_rst_seen;
  logic [31:0]      rdata_held;
  int               register_checked;

  // Counter registers: value = total - base, with base between the two bounds
  longint           base_low  [8];
  longint           base_high [8];
  longint           base_low_at_reset  [8];
  longint           base_high_at_reset [8];
  logic [31:0]      scratch_values [$];
  bit               cut_write_valid;
  logic [31:0]      cut_write_data;

  // Window of the access in progress, in clk cycles
  bit               window_open;
  bit               window_ack_in_reset;
  realtime          reset_asserted_at;
  longint           total_at_reset [8];
  bit               write_acked_before_reset;
  bit               access_open_at_reset;
  realtime          ack_rose_at;
  bit               acks_checked;
  bit               window_cut;
  longint           window_total [8];
  int               window_writes_high;
  int               window_reads_high;
  int               window_writes_low;
  int               window_reads_low;
  bit               window_clear_seen;
  bit               window_run_seen;
  int               history_writes_high [8];
  int               history_reads_high  [8];
  int               history_writes_low  [8];
  int               history_reads_low   [8];
  bit               history_clear       [8];

  function automatic void register_window_update();
    int writes_high = model.writes_in_flight();
    int reads_high  = model.reads_in_flight();
    int writes_low  = model.writes_surely_in_flight();
    int reads_low   = model.reads_surely_in_flight();
    for (int i = 7; i > 0; i--) begin
      history_writes_high[i] = history_writes_high[i-1];
      history_reads_high[i]  = history_reads_high[i-1];
      history_writes_low[i]  = history_writes_low[i-1];
      history_reads_low[i]   = history_reads_low[i-1];
      history_clear[i]       = history_clear[i-1];
    end
    history_writes_high[0] = writes_high;
    history_reads_high[0]  = reads_high;
    history_writes_low[0]  = writes_low;
    history_reads_low[0]   = reads_low;
    history_clear[0]       = in_clear;
    if (window_open) begin
      if (writes_high > window_writes_high) window_writes_high = writes_high;
      if (reads_high > window_reads_high)   window_reads_high  = reads_high;
      if (writes_low < window_writes_low)   window_writes_low  = writes_low;
      if (reads_low < window_reads_low)     window_reads_low   = reads_low;
      if (in_clear) window_clear_seen = 1'b1;
      else          window_run_seen   = 1'b1;
    end
  endfunction

  function automatic void register_window_open();
    window_open = 1'b1;
    window_cut = 1'b0;
    window_total = model.total;
    window_writes_high = history_writes_high[0];
    window_reads_high  = history_reads_high[0];
    window_writes_low  = history_writes_low[0];
    window_reads_low   = history_reads_low[0];
    window_clear_seen  = in_clear;
    window_run_seen    = !in_clear;
    for (int i = 0; i < 8; i++) begin
      if (history_writes_high[i] > window_writes_high) window_writes_high = history_writes_high[i];
      if (history_reads_high[i] > window_reads_high)   window_reads_high  = history_reads_high[i];
      if (history_writes_low[i] < window_writes_low)   window_writes_low  = history_writes_low[i];
      if (history_reads_low[i] < window_reads_low)     window_reads_low   = history_reads_low[i];
      if (history_clear[i]) window_clear_seen = 1'b1;
      else                  window_run_seen   = 1'b1;
    end
  endfunction

  always @(negedge reg_clk) begin
    if (!reg_rst_seen || !reg_rst_n) begin
      reg_req = 1'b0;
      if (register_state == 0 && register_queue.size() > 0) begin
        register_current = register_queue.pop_front();
        reg_write = register_current.write;
        reg_addr  = register_current.address;
        reg_wdata = register_current.data;
        register_state = 1;
      end
      if (register_state >= 2)
        register_state = 0;
    end else begin
      case (register_state)
        0: if (register_queue.size() > 0) begin
             register_current = register_queue.pop_front();
             reg_write = register_current.write;
             reg_addr  = register_current.address;
             reg_wdata = register_current.data;
             register_state = 1;
           end
        1: begin
             reg_req = 1'b1;
             register_window_open();
             register_state = 2;
           end
        2: if (ack_seen) begin
             reg_req = 1'b0;
             register_state = 3;
           end
        3: if (!ack_seen) begin
             register_state = 0;
             reg_write = stimulus.random.below(2);
             reg_addr  = stimulus.random.below(256);
             reg_wdata = stimulus.random.next();
           end
        default: register_state = 0;
      endcase
    end
  end

  // An acknowledge that rises during rst_n is reported by the reg_ack edge
  // check below; its value is not judged, to avoid a second report.
  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b1 && reg_rst_seen && acks_checked) begin
      if (reg_ack === 1'b1 && !ack_seen) begin
        if (register_state != 2)
          fail("reg_ack rose with no request");
        else
          register_complete(reg_rdata, !window_ack_in_reset);
        rdata_held = reg_rdata;
      end else if (reg_ack === 1'b1 && ack_seen && reg_rdata !== rdata_held) begin
        fail("reg_rdata changed while reg_ack was high");
      end else if (reg_ack === 1'b0 && ack_seen && register_state == 2) begin
        fail("reg_ack fell while reg_req was high");
      end
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
    end
    if (reg_rst_n === 1'b0 && reg_rst_seen === 1'b0 && reg_ack === 1'b1)
      fail("reg_ack high while reg_rst_n is low");
    ack_seen = (reg_ack === 1'b1) && reg_rst_n;
    reg_rst_seen = reg_rst_n;
  end

  // An access performed just before rst_n may still be acknowledged within
  // three reg_clk cycles of the assertion, with the data read before it.
  always @(posedge reg_ack) begin
    ack_rose_at = $realtime;
    if (acks_checked && rst_n !== 1'b1) begin
      window_ack_in_reset = 1'b1;
      if (!access_open_at_reset)
        fail("reg_ack rose during rst_n for an access requested after it asserted");
      if ($realtime - reset_asserted_at > 3.0 * reg_period_ns * 1ns)
        fail($sformatf("reg_ack rose %.2f ns after rst_n asserted, later than three reg_clk cycles",
                       ($realtime - reset_asserted_at) / 1ns));
    end
    if (acks_checked && reg_rst_n !== 1'b1)
      fail("reg_ack rose while reg_rst_n was low");
  end

  function automatic void register_complete(logic [31:0] value, bit judge);
    register_access_t access = register_current;
    longint low_total [8];
    longint high_total [8];
    string name = $sformatf("register %s of %02h", access.write ? string'("write") : string'("read"), access.address);
    low_total  = window_total;
    if (window_cut)
      foreach (low_total[i])
        low_total[i] = 0;
    high_total = model.total;
    window_open = 1'b0;
    window_ack_in_reset = 1'b0;
    register_checked++;

    // Acknowledged just after rst_n asserted: performed on the state before it
    if (access.write)
      write_acked_before_reset = !judge;
    if (!judge) begin
      if (!access.write && access.address == 8'h00 && value !== 32'h0CC0_0001)
        fail($sformatf("%s: %h, expected 0cc00001", name, value));
      if (!access.write && access.address >= 8'h02 && access.address <= 8'h07 &&
          (longint'(value) < window_total[access.address] - base_high_at_reset[access.address] ||
           longint'(value) > total_at_reset[access.address] - base_low_at_reset[access.address]))
        fail($sformatf("%s: %0d, outside the counts before rst_n", name, value));
    end else if (access.write) begin
      if (access.address >= 8'h02 && access.address <= 8'h07) begin
        base_low[access.address]  = low_total[access.address];
        base_high[access.address] = high_total[access.address];
      end else if (access.address == 8'h08) begin
        scratch_values.delete();
        scratch_values.push_back(access.data);
      end
    end else begin
      case (access.address)
        8'h00: if (value !== 32'h0CC0_0001)
                 fail($sformatf("%s: %h, expected 0cc00001", name, value));
        8'h01: begin
                 if (value[31:15] !== '0 || value[7:1] !== '0)
                   fail($sformatf("%s: reserved bits set in %h", name, value));
                 if (value[0] && !window_clear_seen)
                   fail($sformatf("%s: clear bit set outside the version table clear", name));
                 if (!value[0] && !window_run_seen)
                   fail($sformatf("%s: clear bit low during the version table clear", name));
                 if (!value[0] && access.expect_clear)
                   fail($sformatf("%s: clear bit low in the first access after rst_n", name));
                 if (value[11:8] > WRITE_BATCHES || value[11:8] > window_writes_high ||
                     value[11:8] < window_writes_low)
                   fail($sformatf("%s: %0d write batches holding a batch number, model %0d to %0d", name,
                                  value[11:8], window_writes_low, window_writes_high));
                 if (value[14:12] > READ_SLOTS || value[14:12] > window_reads_high ||
                     value[14:12] < window_reads_low)
                   fail($sformatf("%s: %0d read batches holding a read slot, model %0d to %0d", name,
                                  value[14:12], window_reads_low, window_reads_high));
               end
        8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07: begin
                 longint lowest  = low_total[access.address] - base_high[access.address];
                 longint highest = high_total[access.address] - base_low[access.address];
                 if (lowest < 0)
                   lowest = 0;
                 if (longint'(value) < lowest || longint'(value) > highest)
                   fail($sformatf("%s: %0d, model %0d to %0d", name, value, lowest, highest));
               end
        8'h08: begin
                 bit found = 0;
                 foreach (scratch_values[i])
                   if (scratch_values[i] === value)
                     found = 1;
                 if (!found)
                   fail($sformatf("%s: %h, expected one of %p (last rst_n assertion at %.1f ns, last acknowledge at %.1f ns, now %.1f ns)",
                                  name, value, scratch_values, reset_asserted_at / 1ns, ack_rose_at / 1ns, $realtime / 1ns));
                 scratch_values.delete();
                 scratch_values.push_back(value);
               end
        default: if (value !== 32'h0)
                   fail($sformatf("%s: %h from an unmapped address", name, value));
      endcase
    end
    cut_write_valid = 1'b0;
    register_value = value;
    register_value_valid = !access.write;
    register_done++;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic clk_reset_assert();
    rst_n = 1'b0;
    reset_asserted_at = $realtime;
    access_open_at_reset = (register_state == 2) && !ack_seen;
    // An acknowledge that rose just before rst_n and is not yet sampled
    // belongs to an access performed before the reset.
    if (access_open_at_reset && reg_ack === 1'b1)
      window_ack_in_reset = 1'b1;
    total_at_reset = model.total;
    base_low_at_reset = base_low;
    base_high_at_reset = base_high;
    model.reset();
    tx_flits.delete();
    tx_gaps.delete();
    tx_wait = 0;
    mrd_queue_data.delete();
    mrd_queue_ready.delete();
    foreach (base_low[i]) begin
      base_low[i] = 0;
      base_high[i] = 0;
    end
    scratch_values.delete();
    scratch_values.push_back(32'h0);
    if (cut_write_valid)
      scratch_values.push_back(cut_write_data);
    // A write still requested may be performed before the reset, after it, or both
    if (register_state == 2 && register_current.write && register_current.address == 8'h08)
      scratch_values.push_back(register_current.data);
    if (window_open) begin
      window_cut = 1'b1;
      window_clear_seen = 1'b1;
    end
  endtask

  task automatic reg_reset_assert();
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    // An access acknowledged at the last rising edge is complete, not cut
    if (register_state >= 2) begin
      if (register_state == 2 && !ack_seen && register_current.write) begin
        if (register_current.address == 8'h08)
          scratch_values.push_back(register_current.data);
        cut_write_valid = 1'b1;
        cut_write_data = register_current.data;
      end
      if (register_state == 2 && !ack_seen)
        register_done++;
      register_state = 0;
      window_open = 1'b0;
    end
  endtask

  // rst_n low for the given number of clk cycles, from a falling edge
  task automatic clk_reset(int cycles);
    @(negedge clk);
    clk_reset_assert();
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(int cycles);
    @(negedge reg_clk);
    reg_reset_assert();
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  task automatic push(flit_t flit, int gap = 0);
    tx_flits.push_back(flit);
    tx_gaps.push_back(gap);
  endtask

  // Write batch with read-set versions from the decided batches; stale gives
  // one entry an older version.
  task automatic send_write(input address_t reads [$], input address_t writes [$],
                            input int gap, output logic [15:0] tag, input bit stale = 0);
    logic [31:0] versions [$];
    tag = stimulus.new_tag();
    foreach (reads[i])
      versions.push_back(model.current_version(stripe_index(reads[i])));
    if (stale && versions.size() > 0)
      versions[stimulus.random.below(versions.size())] += 32'd1 + stimulus.random.below(3);
    push(stimulus.write_header(tag, reads, versions, writes.size()), gap);
    foreach (writes[i])
      push(stimulus.write_data(tag, writes[i]));
  endtask

  task automatic send_read(input address_t lines [$], input int gap, output logic [15:0] tag);
    tag = stimulus.new_tag();
    push(stimulus.read_header(tag, lines), gap);
  endtask

  function automatic bit traffic_idle();
    return model.idle() && tx_flits.size() == 0 && !treq_valid &&
           mrd_queue_data.size() == 0 && !mrd_valid;
  endfunction

  task automatic wait_quiet(int limit = 20000);
    int waited = 0;
    while (!traffic_idle()) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("traffic not finished after %0d cycles: %0d flits unsent, %0d write and %0d read batches waiting, %0d requests",
                       limit, tx_flits.size(), model.write_queue.size(), model.read_queue.size(),
                       model.request_batch.size()));
        break;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_sent();
    while (tx_flits.size() > 0 || treq_valid)
      @(negedge clk);
  endtask

  function automatic logic [1:0] outcome(logic [15:0] tag);
    if (!model.by_tag.exists(int'(tag)) || !model.by_tag[int'(tag)].decided)
      return 2'bxx;
    return model.by_tag[int'(tag)].reason;
  endfunction

  task automatic register_access(bit write, logic [7:0] address, logic [31:0] data,
                                 output logic [31:0] value);
    register_access_t access;
    int target;
    access.write = write;
    access.address = address;
    access.data = data;
    access.expect_clear = 1'b0;
    register_queue.push_back(access);
    register_pushed++;
    target = register_pushed;
    while (register_done < target)
      @(posedge reg_clk);
    value = register_value;
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] value);
    register_access(1'b0, address, 32'h0, value);
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  bit finished;

  task automatic finish_run(string reason = "");
    if (finished)
      return;
    finished = 1;
    if (reason != "") begin
      fail(reason);
      $display("state: %0d flits unsent, treq %b%b trsp %b%b mwr %b%b mrq %b%b mrd %b%b, %0d write and %0d read batches waiting, %0d requests, %0d memory reads",
               tx_flits.size(), treq_valid, treq_ready, trsp_valid, trsp_ready, mwr_valid, mwr_ready,
               mrq_valid, mrq_ready, mrd_valid, mrd_ready, model.write_queue.size(), model.read_queue.size(),
               model.request_batch.size(), mrd_queue_data.size());
      if (model.write_queue.size() > 0)
        $display("state: oldest write batch tag %h, %0d read-set entries, %0d of %0d lines, last flit cycle %0d",
                 model.write_queue[0].tag, model.write_queue[0].read_count, model.write_queue[0].lines.size(),
                 model.write_queue[0].expected_lines, model.write_queue[0].last_cycle);
      if (model.read_queue.size() > 0)
        $display("state: oldest read batch tag %h, %0d lines, stamp %0d, %0d requests, %0d data flits",
                 model.read_queue[0].tag, model.read_queue[0].count, model.read_queue[0].stamp_seen,
                 model.read_queue[0].requests_seen, model.read_queue[0].data_seen);
    end
    $display("SUMMARY test %s seed %0d: %0d cycles, %0d request flits, outcomes commit %0d version %0d held %0d malformed %0d, reads checked %0d (held stamps %0d), register accesses %0d, clear %0d cycles",
             test_name, seed, cycle, treq_count, model.outcome_count[0], model.outcome_count[1],
             model.outcome_count[2], model.outcome_count[3], model.reads_checked, model.held_stamps,
             register_checked, clear_cycles);
    if (model.errors > 0) begin
      $display("%0d checks failed", model.errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  // From a random start state the design's registers hold garbage until the
  // reset has reached every bank, so its assertions are held off until rst_n
  // has been low for its minimum of 16 cycles.
  initial begin
    $assertoff(0, dut);
    repeat (16) @(negedge clk);
    $asserton(0, dut);
  end

  task automatic start(int clk_reset_cycles = 20, int reg_reset_cycles = 5, bit reg_first = 0);
    scratch_values.push_back(32'h0);
    model.reset();
    launch_reg_side(0, reg_first ? 0 : 3, reg_reset_cycles);
    if (reg_first) #(3ns);
    repeat (clk_reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    wait (!reg_side_busy);
    while (in_clear) @(negedge clk);
    acks_checked = 1'b1;
    wait_cycles(4);
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  // Batch k writes stripe 8k + i in bank i, so every batch has one line in
  // each bank and no stripe repeats within 1,024 batches. The random-order
  // stream keeps one line a bank but sends the banks in a shuffled order.
  task automatic test_workload();
    logic [15:0] tag;
    int batches = 240;
    int skip = 40;
    int single_banks [2] = '{2, 3};
    string single_rows [2] = '{"north", "south"};
    int single_batches = 96;
    int single_skip = 16;
    longint first, last;
    real interval;
    int commits_before;

    $display("workload: %0d batches of eight written lines, line i of batch k at stripe 8k+i (bank i), no read set, no back-pressure",
             batches);
    for (int k = 0; k < batches; k++) begin
      address_t writes [$];
      for (int i = 0; i < 8; i++)
        writes.push_back(line_in_stripe((8 * k + i) % 8192, k % 5));
      send_write(none, writes, 0, tag);
    end
    wait_quiet();
    expect_true(model.outcome_count[0] == batches,
                $sformatf("workload: %0d of %0d batches committed", model.outcome_count[0], batches));
    first = model.commit_cycles[skip];
    last  = model.commit_cycles[batches - 1];
    interval = real'(last - first) / real'(batches - 1 - skip);
    $display("FIGURE commit_interval_cycles %.2f", interval);
    expect_true(interval < 9.005,
                $sformatf("workload: one batch every %.2f cycles, nine expected", interval));

    // Single-bank streams, one bank of each row: bank 2 in the north row and
    // bank 3 in the south row. Each interval is taken over the steady part
    // of its stream. The first batches are left out while the pipeline
    // fills, and so are the last ones, which no longer wait at the ingress
    // and commit closer together.
    foreach (single_banks[b]) begin
      commits_before = model.commit_cycles.size();
      for (int k = 0; k < single_batches; k++) begin
        address_t writes [$];
        for (int i = 0; i < 8; i++)
          writes.push_back(line_in_bank(single_banks[b], 8 * k + i + 16));
        send_write(none, writes, 0, tag);
      end
      wait_quiet();
      expect_true(model.commit_cycles.size() - commits_before == single_batches,
                  $sformatf("workload: %0d of %0d batches of bank %0d committed",
                            model.commit_cycles.size() - commits_before, single_batches, single_banks[b]));
      first = model.commit_cycles[commits_before + single_skip];
      last  = model.commit_cycles[commits_before + single_batches - 1 - single_skip];
      interval = real'(last - first) / real'(single_batches - 1 - 2 * single_skip);
      $display("FIGURE single_bank_%s_commit_interval_cycles %.2f", single_rows[b], interval);
    end

    // Eight-bank stream in random bank order
    commits_before = model.commit_cycles.size();
    for (int k = 0; k < batches; k++) begin
      address_t writes [$];
      int bank_order [8];
      for (int i = 0; i < 8; i++)
        bank_order[i] = i;
      for (int i = 7; i > 0; i--) begin
        int j = stimulus.random.below(i + 1);
        int swap = bank_order[i];
        bank_order[i] = bank_order[j];
        bank_order[j] = swap;
      end
      for (int i = 0; i < 8; i++)
        writes.push_back(line_in_stripe(8 * (k + 512) + bank_order[i], k % 5));
      send_write(none, writes, 0, tag);
    end
    wait_quiet();
    expect_true(model.commit_cycles.size() - commits_before == batches,
                $sformatf("workload: %0d of %0d random-order batches committed",
                          model.commit_cycles.size() - commits_before, batches));
    first = model.commit_cycles[commits_before + skip];
    last  = model.commit_cycles[model.commit_cycles.size() - 1];
    interval = real'(last - first) / real'(model.commit_cycles.size() - 1 - commits_before - skip);
    $display("FIGURE random_order_commit_interval_cycles %.2f", interval);
    expect_true(interval < 9.005,
                $sformatf("workload: random bank order, one batch every %.2f cycles, nine expected", interval));
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Test: contention
  // ==========================================================================

  // Distance from the earlier batch's last flit to the later flit that
  // carries the stripe. Without contention the later batch must see the
  // earlier result beyond 5 cycles, or beyond 6 + w for a stripe that the
  // earlier batch writes (w of its stripes in that bank).
  task automatic check_pair(string name, logic [15:0] first_tag, logic [15:0] second_tag,
                            longint second_cycle, int window);
    longint distance = second_cycle - model.by_tag[int'(first_tag)].last_cycle;
    $display("contention %s: distance %0d, window %0d, outcomes %0d then %0d", name, distance, window,
             outcome(first_tag), outcome(second_tag));
    expect_true(outcome(first_tag) == REASON_COMMITTED, $sformatf("%s: earlier batch did not commit", name));
    if (distance > window)
      expect_true(outcome(second_tag) == REASON_COMMITTED,
                  $sformatf("%s: later flit %0d cycles after the earlier batch, window %0d: reason %0d, expected commit",
                            name, distance, window, outcome(second_tag)));
  endtask

  task automatic test_contention();
    logic [15:0] first_tag, second_tag;
    address_t line_a, line_b;
    int stripe;
    int streak, longest, commits;
    logic [15:0] stream_tags [$];
    int widths [4] = '{1, 2, 4, 8};

    // Written stripe, earlier batch writing w stripes of one bank
    foreach (widths[n]) begin
      int w = widths[n];
      for (int gap = (w == 1 ? 0 : w + 2); gap < w + 9; gap++) begin
        address_t writes [$];
        int target = gap % w;
        for (int i = 0; i < w; i++)
          writes.push_back(line_in_bank(2 + n, 200 + 32 * gap + i));
        send_write(none, writes, 0, first_tag);
        send_write(none, '{line_in_stripe(stripe_index(writes[target]), 9)}, gap, second_tag);
        wait_quiet();
        check_pair($sformatf("written stripe, w %0d, line %0d", w, target), first_tag, second_tag,
                   model.by_tag[int'(second_tag)].lines[0].accept_cycle, 6 + w);
      end
    end

    // Written stripe read by the later batch at its new version
    for (int gap = 0; gap < 8; gap++) begin
      logic [31:0] versions [$];
      line_a = line_in_bank(1, 700 + gap);
      versions.push_back(model.current_version(stripe_index(line_a)) + 1);
      send_write(none, '{line_a}, 0, first_tag);
      second_tag = stimulus.new_tag();
      push(stimulus.write_header(second_tag, '{line_in_stripe(stripe_index(line_a), 5)}, versions, 0), gap);
      wait_quiet();
      check_pair("written stripe in the later read set", first_tag, second_tag,
                 model.by_tag[int'(second_tag)].header_cycle, 7);
    end

    // Read-set stripe, read or written by the later batch
    for (int gap = 0; gap < 14; gap++) begin
      stripe = 600 + 8 * gap + 1;
      line_a = line_in_stripe(stripe, 0);
      line_b = line_in_stripe(stripe, 3);
      send_write('{line_a}, none, 0, first_tag);
      if (gap < 6) begin
        send_write('{line_b}, none, gap, second_tag);
        wait_quiet();
        check_pair("read-set stripe", first_tag, second_tag, model.by_tag[int'(second_tag)].header_cycle, 5);
      end else begin
        send_write(none, '{line_b}, gap - 6, second_tag);
        wait_quiet();
        check_pair("read-set stripe written later", first_tag, second_tag,
                   model.by_tag[int'(second_tag)].lines[0].accept_cycle, 5);
      end
    end

    // Back-to-back batches on one stripe, each reading and writing it
    for (int round = 0; round < 4; round++) begin
      logic [15:0] tags [4];
      stripe = 1000 + round;
      for (int k = 0; k < 4; k++)
        send_write('{line_in_stripe(stripe, k)}, '{line_in_stripe(stripe, k + 4), line_in_bank(k, 900 + round)},
                   0, tags[k]);
      wait_quiet();
      $display("contention back-to-back round %0d: outcomes %0d %0d %0d %0d", round,
               outcome(tags[0]), outcome(tags[1]), outcome(tags[2]), outcome(tags[3]));
      expect_true(outcome(tags[0]) == REASON_COMMITTED, "first of back-to-back batches did not commit");
    end

    // One line rewritten by the next batch while the first still drains
    for (int round = 0; round < 3; round++) begin
      address_t line = line_in_stripe(1400 + round, 7);
      int unsigned version = model.current_version(stripe_index(line));
      logic [31:0] versions [$];
      mwr_stall = (round != 2);
      send_write('{line}, '{line, line_in_bank(5, 1500 + round)}, 0, first_tag);
      wait_sent();
      wait_cycles(8);
      // Second batch reads the line at the first batch's new version
      second_tag = stimulus.new_tag();
      versions.push_back(version + 1);
      push(stimulus.write_header(second_tag, '{line}, versions, 1));
      push(stimulus.write_data(second_tag, line));
      wait_sent();
      wait_cycles(20 + 30 * round);
      mwr_stall = 1'b0;
      wait_quiet();
      $display("contention rewrite round %0d: outcomes %0d then %0d", round, outcome(first_tag), outcome(second_tag));
      expect_true(outcome(first_tag) == REASON_COMMITTED, "rewrite: first batch did not commit");
      expect_true(outcome(second_tag) == REASON_COMMITTED,
                  "rewrite: second batch, sent after the first's decision, did not commit");
      send_read('{line}, 0, first_tag);
      wait_quiet();
      expect_true(model.read_by_tag[int'(first_tag)].stamp_version[0] == version + 2,
                  "rewrite: read after both commits does not give the second version");
      expect_true(memory_lines[line] == model.by_tag[int'(second_tag)].lines[0].data,
                  "rewrite: memory does not hold the second batch's line");
    end

    // Sustained one-line batches on one stripe
    stripe = 2001;
    for (int k = 0; k < 64; k++) begin
      logic [15:0] tag;
      send_write(none, '{line_in_stripe(stripe, k % 6)}, 0, tag);
      stream_tags.push_back(tag);
    end
    wait_quiet();
    streak = 0;
    longest = 0;
    commits = 0;
    foreach (stream_tags[k]) begin
      if (outcome(stream_tags[k]) == REASON_COMMITTED) begin
        commits++;
        streak = 0;
      end else begin
        streak++;
        if (streak > longest)
          longest = streak;
      end
    end
    $display("contention single-stripe stream: %0d of %0d committed, longest run of aborts %0d",
             commits, stream_tags.size(), longest);
    expect_true(longest <= 8, $sformatf("single-stripe stream: %0d aborts in a row", longest));
    expect_true(commits >= 8, $sformatf("single-stripe stream: only %0d commits", commits));

    // Header-only batches whose stale read-set entry is the second of two
    // in one bank, each alone in the pipeline
    for (int bank = 0; bank < 8; bank++) begin
      address_t reads [$];
      logic [31:0] versions [$];
      reads = '{line_in_stripe(6000 + bank, 0), line_in_stripe(6008 + bank, 0)};
      versions = '{model.current_version(stripe_index(reads[0])), model.current_version(stripe_index(reads[1])) + 1};
      first_tag = stimulus.new_tag();
      push(stimulus.write_header(first_tag, reads, versions, 0), 20);
      wait_quiet();
      expect_true(outcome(first_tag) == REASON_VERSION,
                  $sformatf("stale second entry in bank %0d: reason %0d, expected version mismatch", bank, outcome(first_tag)));
    end

    // Stale entry alone in one bank and three current ones in the next, so
    // that the stale bank votes first; eight batches give every batch number
    for (int bank = 0; bank < 8; bank++) begin
      logic [15:0] tags [8];
      for (int n = 0; n < 8; n++) begin
        address_t reads [$];
        logic [31:0] versions [$];
        reads.push_back(line_in_stripe(6000 + 8 * (2 + 4 * n) + bank, 0));
        for (int i = 0; i < 3; i++)
          reads.push_back(line_in_stripe(6000 + 8 * (3 + 4 * n + i) + (bank + 1) % 8, 0));
        foreach (reads[i])
          versions.push_back(model.current_version(stripe_index(reads[i])));
        versions[0] += 32'd1;
        tags[n] = stimulus.new_tag();
        push(stimulus.write_header(tags[n], reads, versions, 0));
      end
      wait_quiet();
      foreach (tags[n])
        expect_true(outcome(tags[n]) == REASON_VERSION,
                    $sformatf("early stale vote of bank %0d, batch %0d: reason %0d, expected version mismatch",
                              bank, n, outcome(tags[n])));
    end

    // Lock entries one at a time (the bench may have at most twelve runs)
    test_locks();
  endtask

  // ==========================================================================
  // Test: lock entries
  // ==========================================================================

  // Each lock entry of every bank, one at a time, holding a stripe that a
  // later batch meets; the last part of the contention run, about 130,000
  // cycles more.
  task automatic test_locks();
    logic [15:0] first_tag, second_tag;
    cycle_limit = cycle + 200000;
    // A stripe locked by an undecided batch in each of lock entries 0 to 29
    // of every bank. Fillers whose lines wait on mwr_ keep their stripes
    // draining in the low entries, so that the next lookup takes entry f or
    // near it. A one-line batch writes a stripe, and the next batch, right
    // behind it, writes another line of that stripe. The interface
    // specification (section 7.3) allows either outcome for the second
    // batch this close behind: stripe held, or a commit that sees the first
    // batch's result, which the model checks in its status flit and in
    // memory. Thirty fillers at most leave lock credits for both batches
    // while mwr_ is held.
    for (int bank = 0; bank < 8; bank++)
      for (int f = 0; f < 30; f++) begin
        logic [15:0] fill_tag;
        int held_stripe = 8 * 340 + bank;
        mwr_stall = 1'b1;
        for (int k = 0; 8 * k < f; k++) begin
          address_t writes [$];
          for (int i = 8 * k; i < 8 * k + 8 && i < f; i++)
            writes.push_back(line_in_stripe(8 * (300 + i) + bank, 0));
          send_write(none, writes, 0, fill_tag);
        end
        wait_sent();
        wait_cycles(30);
        send_write(none, '{line_in_stripe(held_stripe, 0)}, 0, first_tag);
        send_write(none, '{line_in_stripe(held_stripe, 1)}, 0, second_tag);
        wait_sent();
        wait_cycles(30);
        mwr_stall = 1'b0;
        wait_quiet();
        expect_true(outcome(first_tag) == REASON_COMMITTED,
                    $sformatf("lock entry %0d of bank %0d: first writer's reason %0d, expected commit",
                              f, bank, outcome(first_tag)));
        expect_true(outcome(second_tag) == REASON_HELD || outcome(second_tag) == REASON_COMMITTED,
                    $sformatf("lock entry %0d of bank %0d: second writer's reason %0d, expected stripe held or commit",
                              f, bank, outcome(second_tag)));
      end

    // Three stripes, each twice in one batch's read set and not written,
    // locked behind draining fillers as above. The lock table offers its
    // next two free entries from pointers that it fills ahead, so the
    // entries that a lookup takes follow the filler count only roughly; three
    // stripes a batch over filler counts 0 to 28 reached 30 of the 32
    // entries of every bank (all but 27 and 30). The batch commits and the stripes' versions stay (sections 5.2 and
    // 7.3), and their locks end at the decision (section 7.1), so that the
    // next batch that writes a stripe commits and bumps it once.
    for (int bank = 0; bank < 8; bank++)
      for (int f = 0; f < 29; f++) begin
        logic [15:0] fill_tag;
        address_t reads [$];
        int unsigned versions [3];
        mwr_stall = 1'b1;
        for (int k = 0; 8 * k < f; k++) begin
          address_t writes [$];
          for (int i = 8 * k; i < 8 * k + 8 && i < f; i++)
            writes.push_back(line_in_stripe(8 * (300 + i) + bank, 0));
          send_write(none, writes, 0, fill_tag);
        end
        wait_sent();
        wait_cycles(30);
        for (int r = 0; r < 3; r++) begin
          versions[r] = model.current_version(8 * (420 + r) + bank);
          reads.push_back(line_in_stripe(8 * (420 + r) + bank, 0));
          reads.push_back(line_in_stripe(8 * (420 + r) + bank, 1));
        end
        send_write(reads, none, 0, first_tag);
        wait_sent();
        wait_cycles(30);
        mwr_stall = 1'b0;
        wait_quiet();
        expect_true(outcome(first_tag) == REASON_COMMITTED,
                    $sformatf("stripes twice in the read set, %0d fillers in bank %0d: reason %0d, expected commit",
                              f, bank, outcome(first_tag)));
        send_read('{line_in_stripe(8 * 420 + bank, 2), line_in_stripe(8 * 421 + bank, 2),
                    line_in_stripe(8 * 422 + bank, 2)}, 0, second_tag);
        wait_quiet();
        for (int r = 0; r < 3; r++)
          expect_true(model.read_by_tag[int'(second_tag)].stamp_version[r] == versions[r],
                      $sformatf("stripe twice in the read set, %0d fillers in bank %0d: version %0d after the batch, expected %0d",
                                f, bank, model.read_by_tag[int'(second_tag)].stamp_version[r], versions[r]));
      end
    for (int bank = 0; bank < 8; bank++) begin
      int read_stripe = 8 * 420 + bank;
      int unsigned version = model.current_version(read_stripe);
      send_write(none, '{line_in_stripe(read_stripe, 2)}, 0, first_tag);
      wait_quiet();
      expect_true(outcome(first_tag) == REASON_COMMITTED,
                  $sformatf("stripe twice in the read set, bank %0d: next writer's reason %0d, expected commit",
                            bank, outcome(first_tag)));
      send_read('{line_in_stripe(read_stripe, 2)}, 0, second_tag);
      wait_quiet();
      expect_true(model.read_by_tag[int'(second_tag)].stamp_version[0] == version + 1,
                  $sformatf("stripe twice in the read set, bank %0d: version %0d after the next writer, expected %0d",
                            bank, model.read_by_tag[int'(second_tag)].stamp_version[0], version + 1));
    end
  endtask

  // ==========================================================================
  // Test: reads
  // ==========================================================================

  // Lines of one stripe drained across a read. Fillers hold the low lock
  // entries of the bank, so each filler count locks the probe's stripe in
  // another entry.
  // mwr_ stops after the probe's seventh line, and the read of its eighth
  // line must wait for that line while lines 0 to 6 of the read go ahead.
  // Each probe line takes a lock credit until its lookup, so at most 30
  // fillers leave room for the probe while mwr_ is held.
  function automatic address_t probe_line(int bank, int stripe, int k);
    return line_in_stripe(6600 + 8 * stripe + bank, k);
  endfunction

  task automatic drain_probe(int bank, int fillers, int hold);
    logic [15:0] tag, probe_tag, read_tag;
    address_t lines [$];
    occ_read_batch read;
    int waited;

    mwr_budget = 0;
    for (int n = 0; n < fillers; n += 8) begin
      lines.delete();
      for (int i = n; i < n + 8 && i < fillers; i++)
        lines.push_back(probe_line(bank, i, 1));
      send_write(none, lines, 0, tag);
    end
    lines.delete();
    for (int k = 0; k < 8; k++)
      lines.push_back(probe_line(bank, 32, k));
    send_write(none, lines, 0, probe_tag);
    wait_sent();
    wait_cycles(40);

    mwr_budget = fillers + 7;
    waited = 0;
    while (mwr_budget != 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    expect_true(mwr_budget == 0, $sformatf("drain probe bank %0d: fillers and probe lines not drained", bank));
    wait_cycles(15);
    lines.delete();
    for (int i = 0; i < 7; i++)
      lines.push_back(probe_line((bank + 1 + i) % 8, 36, 2));
    lines.push_back(probe_line(bank, 32, 7));
    send_read(lines, 0, read_tag);
    wait_sent();
    wait_cycles(hold);
    mwr_budget = -1;
    wait_quiet();

    read = model.read_by_tag[int'(read_tag)];
    $display("drain probe bank %0d, %0d fillers: line 7 on mwr_ in cycle %0d, its read request in cycle %0d, stamp %0d held %b",
             bank, fillers, model.by_tag[int'(probe_tag)].lines[7].write_cycle, read.request_cycle[7],
             read.stamp_version[7], read.held[7]);
    expect_true(!read.held[7] && read.stamp_version[7] == model.current_version(stripe_index(probe_line(bank, 32, 7))),
                $sformatf("drain probe bank %0d, %0d fillers: stamp of the draining line is not its new version", bank, fillers));
  endtask

  // Status flits and an eight-line read stream held together behind trsp_
  // until every batch is decided and the first data lines have arrived,
  // then let go with trsp_ready high in every cycle. The flit held at the
  // port through the stall is the read's stamp when the read goes first,
  // and the first status flit otherwise.
  task automatic response_turns(bit read_first, int batches, int base);
    logic [15:0] tag, read_tag;
    address_t lines [$];
    wait_quiet();
    turn_tags.delete();
    trsp_stall = 1'b1;
    for (int i = 0; i < 8; i++)
      lines.push_back(line_in_bank(i, base + i));
    if (read_first) begin
      send_read(lines, 0, read_tag);
      wait_sent();
      wait_cycles(100);
    end
    for (int k = 0; k < batches; k++) begin
      send_write(none, '{line_in_bank(k % 8, base + 16 + k)}, 0, tag);
      turn_tags[int'(tag)] = 1'b1;
    end
    wait_sent();
    if (!read_first) begin
      wait_cycles(100);
      send_read(lines, 0, read_tag);
      wait_sent();
    end
    // Every batch's last flit was accepted at least 200 cycles ago, far
    // beyond the decision latency of section 7.2, so each status flit waits.
    wait_cycles(200);
    expect_true(trsp_valid === 1'b1 && trsp_data[SB_KIND +: 2] == (read_first ? RSP_STAMP : RSP_STATUS),
                $sformatf("trsp_ turns: the flit held through the stall is not the %s", read_first ? "stamp" : "first status"));
    turn_last_read = 1'b0;
    turn_reads = 0;
    turn_order = "";
    turn_watch = 1'b1;
    trsp_stall = 1'b0;
    wait_quiet();
    turn_watch = 1'b0;
    $display("trsp_ turns, %s first, %0d status flits: order %s, %0d read flits passed while a status waited",
             read_first ? "read" : "status", batches, turn_order, turn_reads);
    expect_true(turn_tags.size() == 0, "trsp_ turns: status flits missing after the stall");
    expect_true(turn_reads >= batches - 1,
                $sformatf("trsp_ turns: only %0d read flits passed while a status waited", turn_reads));
  endtask

  task automatic test_reads();
    logic [15:0] tag, read_tag;
    address_t lines [$];

    // Reads racing a commit and its drain
    for (int gap = 0; gap < 14; gap++) begin
      address_t line = line_in_stripe(3000 + gap, 2);
      address_t neighbour = line_in_stripe(3000 + gap, 5);
      mwr_stall = gap[0];
      send_write('{line}, '{line, neighbour}, 0, tag);
      send_read('{line, neighbour, line_in_bank(gap % 8, 3100)}, gap, read_tag);
      wait_sent();
      wait_cycles(25);
      mwr_stall = 1'b0;
      wait_quiet();
      $display("reads race gap %0d: write %0d, stamp %0d held %b", gap, outcome(tag),
               model.read_by_tag[int'(read_tag)].stamp_version[0], model.read_by_tag[int'(read_tag)].held[1:0]);
    end

    // Read while a batch holds the line's stripe and another drains it
    for (int round = 0; round < 6; round++) begin
      address_t line = line_in_stripe(3300 + round, 1);
      mwr_stall = 1'b1;
      send_write(none, '{line}, 0, tag);
      send_write('{line}, '{line}, 2, tag);
      send_read('{line}, round, read_tag);
      wait_sent();
      wait_cycles(30);
      mwr_stall = 1'b0;
      wait_quiet();
    end

    // Eight lines in one bank
    lines.delete();
    for (int i = 0; i < 8; i++)
      lines.push_back(line_in_bank(4, 3500 + 3 * i));
    send_write(none, lines[0:3], 0, tag);
    send_read(lines, 0, read_tag);
    send_read(lines, 0, read_tag);
    wait_quiet();

    // Early line in a busy bank
    for (int k = 0; k < 3; k++) begin
      address_t reads [$], writes [$];
      for (int i = 0; i < 7; i++)
        reads.push_back(line_in_bank(6, 3600 + 16 * k + i));
      for (int i = 0; i < 8; i++)
        writes.push_back(line_in_bank(6, 3608 + 16 * k + i));
      send_write(reads, writes, 0, tag);
    end
    lines.delete();
    lines.push_back(line_in_bank(6, 3700));
    for (int i = 1; i < 8; i++)
      lines.push_back(line_in_bank((6 + i) % 8, 3700 + i));
    send_read(lines, 0, read_tag);
    send_read(lines, 0, read_tag);
    wait_quiet();

    // Back-to-back read batches under back-pressure
    mrq_ready_percent = 50;
    mrd_gap_percent = 40;
    trsp_ready_percent = 60;
    memory_latency_min = 4;
    memory_latency_max = 30;
    for (int k = 0; k < 30; k++) begin
      lines.delete();
      for (int i = 0; i <= stimulus.random.below(8); i++)
        lines.push_back(stimulus.random_address(70));
      send_read(lines, 0, read_tag);
      if (k % 5 == 4) begin
        address_t writes [$];
        writes.push_back(stimulus.random_address(100));
        writes.push_back(stimulus.random_address(100));
        send_write('{stimulus.random_address(100)}, writes, 0, tag);
      end
    end
    wait_quiet();
    mrq_ready_percent = 100;
    mrd_gap_percent = 0;
    trsp_ready_percent = 100;
    memory_latency_min = 6;
    memory_latency_max = 12;

    // Read between the acceptances of one stripe's lines, at every lock
    // entry of one bank and once in every other bank
    for (int fillers = 0; fillers <= 30; fillers++)
      drain_probe(0, fillers, fillers == 30 ? 160 : 40);
    for (int bank = 1; bank < 8; bank++)
      drain_probe(bank, 25, 40);

    // Status flits and a read stream that wait together take turns
    response_turns(1'b1, 4, 3800);
    response_turns(1'b0, 4, 3840);
  endtask

  // ==========================================================================
  // Test: framing
  // ==========================================================================

  task automatic normal_traffic(int index);
    logic [15:0] tag, read_tag;
    address_t line = line_in_stripe(4000 + index, 1);
    send_write('{line}, '{line, line_in_bank(index % 8, 4100 + index)}, 0, tag);
    send_read('{line}, 0, read_tag);
    wait_quiet();
    expect_true(outcome(tag) == REASON_COMMITTED,
                $sformatf("framing case %0d: the batch after the fault did not commit", index));
  endtask

  task automatic test_framing();
    logic [15:0] tag;
    flit_t flit;
    int case_index = 0;
    int line_counts  [3] = '{0, 9, 15};
    int read_counts  [5] = '{8, 15, 0, 3, 8};
    int write_counts [5] = '{1, 0, 9, 15, 12};

    // Stray write data and kind 3
    push(stimulus.write_data(stimulus.new_tag(), line_in_bank(1, 4200)));
    normal_traffic(case_index++);
    flit = stimulus.write_data(stimulus.new_tag(), line_in_bank(2, 4201));
    flit[SB_KIND +: 2] = REQ_RESERVED;
    push(flit);
    normal_traffic(case_index++);
    tag = stimulus.new_tag();
    push(stimulus.write_header(tag, none, no_versions, 3));
    push(stimulus.write_data(tag, line_in_bank(4, 4204)));
    flit = stimulus.write_data(tag, line_in_bank(4, 4205));
    flit[SB_KIND +: 2] = REQ_RESERVED;
    push(flit);
    normal_traffic(case_index++);
    push(stimulus.write_data(stimulus.new_tag(), line_in_bank(1, 4202)));
    push(stimulus.write_data(stimulus.new_tag(), line_in_bank(1, 4203)));
    normal_traffic(case_index++);

    // Read headers with bad line counts
    for (int i = 0; i < 3; i++) begin
      flit = stimulus.read_header(stimulus.new_tag(), '{line_in_bank(0, 4210)});
      flit[SB_LINE_COUNT +: 4] = 4'(line_counts[i]);
      push(flit);
      normal_traffic(case_index++);
    end

    // Write headers with bad counts, and their data flits as strays
    for (int i = 0; i < 5; i++) begin
      tag = stimulus.new_tag();
      flit = stimulus.write_header(tag, '{line_in_bank(3, 4220 + i)}, '{32'h0}, write_counts[i]);
      flit[SB_READ_COUNT +: 4] = 4'(read_counts[i]);
      push(flit);
      if (write_counts[i] > 0 && write_counts[i] < 3)
        push(stimulus.write_data(tag, line_in_bank(3, 4230 + i)));
      normal_traffic(case_index++);
    end

    // Write batches cut by a header
    for (int sent = 0; sent < 8; sent++) begin
      address_t cut_lines [$];
      logic [15:0] next;
      tag = stimulus.new_tag();
      for (int i = 0; i < 8; i++)
        cut_lines.push_back(line_in_stripe(4300 + 8 * sent + i, 1));
      push(stimulus.write_header(tag, '{cut_lines[7]}, '{model.current_version(stripe_index(cut_lines[7]))}, 8));
      for (int i = 0; i < sent; i++)
        push(stimulus.write_data(tag, cut_lines[i]));
      if (sent % 3 == 0) begin
        send_read('{cut_lines[0], cut_lines[7]}, 0, next);
      end else if (sent % 3 == 1) begin
        send_write('{cut_lines[7]}, '{cut_lines[0]}, 0, next);
      end else begin
        flit = stimulus.write_header(stimulus.new_tag(), none, no_versions, 10);
        push(flit);
      end
      wait_quiet();
      // The stripes of a malformed batch are free after its status flit
      send_write('{cut_lines[7]}, cut_lines[0:3], 0, next);
      wait_quiet();
      expect_true(outcome(next) == REASON_COMMITTED,
                  $sformatf("batch after a cut batch with %0d data flits did not commit", sent));
      normal_traffic(case_index++);
    end

    // Empty batch and header-only batch
    send_write(none, none, 0, tag);
    send_write('{line_in_bank(5, 4400)}, none, 0, tag);
    wait_quiet();
    expect_true(outcome(tag) == REASON_COMMITTED, "header-only batch did not commit");
    normal_traffic(case_index++);

    // Faults back to back
    for (int k = 0; k < 20; k++) begin
      case (stimulus.random.below(5))
        0: push(stimulus.write_data(stimulus.new_tag(), stimulus.random_address(50)));
        1: begin
             flit = stimulus.read_header(stimulus.new_tag(), '{stimulus.random_address(50)});
             flit[SB_LINE_COUNT +: 4] = stimulus.random.below(2) ? 4'd0 : 4'(9 + stimulus.random.below(7));
             push(flit);
           end
        2: begin
             tag = stimulus.new_tag();
             push(stimulus.write_header(tag, none, no_versions, 3));
             push(stimulus.write_data(tag, stimulus.random_address(50)));
           end
        3: begin
             flit = stimulus.write_header(stimulus.new_tag(), none, no_versions, 9 + stimulus.random.below(7));
             push(flit);
           end
        default: send_write('{stimulus.random_address(50)}, '{stimulus.random_address(50)}, 0, tag);
      endcase
    end
    normal_traffic(case_index++);
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================

  task automatic measure_latency(address_t reads [$], string name, int allowed);
    logic [15:0] tag;
    longint latency;
    wait_quiet();
    wait_cycles(20);
    send_write(reads, none, 0, tag);
    wait_quiet();
    latency = status_seen_cycle[int'(tag)] - model.by_tag[int'(tag)].last_cycle - 1;
    $display("latency %s: status flit valid in cycle %0d (limit %0d)", name, latency, allowed);
    expect_true(outcome(tag) == REASON_COMMITTED, $sformatf("latency %s: batch did not commit", name));
    expect_true(latency <= allowed, $sformatf("latency %s: status flit in cycle %0d, limit %0d", name, latency, allowed));
  endtask

  task automatic test_latency();
    address_t reads [$];
    logic [15:0] tag;
    longint started;

    measure_latency(none, "empty batch", 10);
    measure_latency('{line_in_bank(2, 5000)}, "one read-set entry", 10);
    reads.delete();
    for (int i = 0; i < 7; i++)
      reads.push_back(line_in_bank(i, 5010));
    measure_latency(reads, "seven entries in seven banks", 10);
    for (int count = 2; count <= 7; count++) begin
      reads.delete();
      for (int i = 0; i < count; i++)
        reads.push_back(line_in_bank(5, 5020 + 8 * count + i));
      measure_latency(reads, $sformatf("%0d entries in one bank", count), 10 + count - 1);
    end

    // Fifteen stripes in one bank, alone and back to back
    for (int burst = 1; burst <= 8; burst += 7) begin
      logic [15:0] tags [$];
      wait_quiet();
      started = cycle;
      for (int k = 0; k < burst; k++) begin
        address_t writes [$];
        reads.delete();
        for (int i = 0; i < 7; i++)
          reads.push_back(line_in_bank(7, 5200 + 16 * k + 128 * burst + i));
        for (int i = 0; i < 8; i++)
          writes.push_back(line_in_bank(7, 5207 + 16 * k + 128 * burst + i));
        send_write(reads, writes, 0, tag);
        tags.push_back(tag);
      end
      wait_quiet();
      foreach (tags[k])
        expect_true(outcome(tags[k]) == REASON_COMMITTED,
                    $sformatf("fifteen-stripe batch %0d of %0d did not commit", k, burst));
      $display("latency fifteen stripes in bank 7: %0d batches finished in %0d cycles", burst, cycle - started);
    end
  endtask

  // ==========================================================================
  // Test: back-pressure
  // ==========================================================================

  task automatic mixed_burst(int batches, int bank_spread, int base);
    logic [15:0] tag;
    for (int k = 0; k < batches; k++) begin
      address_t writes [$];
      for (int i = 0; i < 1 + stimulus.random.below(8); i++)
        writes.push_back(line_in_bank((k + i) % bank_spread, base + 16 * k + i));
      send_write('{line_in_bank(k % 8, base + 16 * k + 9)}, writes, 0, tag);
      if (k % 3 == 0)
        send_read('{writes[0], line_in_bank((k + 3) % 8, base + 16 * k + 11)}, 0, tag);
    end
  endtask

  task automatic stall_window(int which, int cycles, int batches, int base);
    longint accepted;
    case (which)
      0: trsp_stall = 1'b1;
      1: mwr_stall = 1'b1;
      2: mrq_stall = 1'b1;
      default: mrd_stall = 1'b1;
    endcase
    accepted = treq_count;
    mixed_burst(batches, 8, base);
    wait_cycles(cycles);
    $display("backpressure stall %0d for %0d cycles: %0d request flits taken during the stall, %0d waiting",
             which, cycles, treq_count - accepted, tx_flits.size());
    if (which == 0)
      expect_true(!treq_ready || tx_flits.size() == 0, "trsp_ stall: requests still taken after the stall filled every credit");
    trsp_stall = 1'b0;
    mwr_stall = 1'b0;
    mrq_stall = 1'b0;
    mrd_stall = 1'b0;
    wait_quiet();
  endtask

  task automatic test_backpressure();
    logic [15:0] tag;
    longint first, last;
    int commits_before;
    real interval;

    stall_window(0, 400, 24, 6000);
    stall_window(1, 400, 24, 6400);
    stall_window(2, 300, 16, 6800);
    stall_window(3, 300, 16, 7200);

    // Staging full in one bank
    mwr_stall = 1'b1;
    for (int k = 0; k < 10; k++) begin
      address_t writes [$];
      for (int i = 0; i < 8; i++)
        writes.push_back(line_in_bank(2, 7600 + 8 * k + i));
      send_write(none, writes, 0, tag);
    end
    wait_cycles(300);
    mwr_stall = 1'b0;
    wait_quiet();

    // Lock table full in one bank, written stripes held in drain
    mwr_stall = 1'b1;
    for (int k = 0; k < 8; k++) begin
      address_t reads [$], writes [$];
      for (int i = 0; i < 7; i++)
        reads.push_back(line_in_bank(6, 7700 + 16 * k + i));
      for (int i = 0; i < 8; i++)
        writes.push_back(line_in_bank(6, 7707 + 16 * k + i));
      send_write(reads, writes, 0, tag);
    end
    wait_cycles(300);
    mwr_stall = 1'b0;
    wait_quiet();

    // Stamps of the written stripes
    for (int k = 0; k < 8; k++) begin
      address_t lines [$];
      for (int i = 0; i < 8; i++)
        lines.push_back(line_in_bank(6, 7707 + 16 * k + i));
      send_read(lines, 0, tag);
    end
    wait_quiet();

    // Lock table of each bank filled to its depth with mwr_ held, twice.
    // The one-line batches behind the fill wait for lock entries.
    for (int pass = 0; pass < 2; pass++)
      for (int bank = 0; bank < 8; bank++) begin
        mwr_stall = 1'b1;
        for (int k = 0; k < 6; k++) begin
          address_t writes [$];
          for (int i = 0; i < (k < 4 ? 8 : 1); i++)
            writes.push_back(line_in_stripe(8 * (100 + 8 * k + i) + bank, 4 + pass));
          send_write(none, writes, 0, tag);
        end
        wait_cycles(100);
        mwr_stall = 1'b0;
        wait_quiet();
      end
    for (int bank = 0; bank < 8; bank++)
      for (int k = 0; k < 5; k++) begin
        address_t lines [$];
        for (int i = 0; i < 8 && 8 * k + i < 34; i++)
          lines.push_back(line_in_stripe(8 * (100 + 8 * k + i) + bank, 5));
        send_read(lines, 0, tag);
      end
    wait_quiet();

    // Write throughput with reads stuck behind mrq_
    mrq_stall = 1'b1;
    send_read('{line_in_bank(0, 7900), line_in_bank(1, 7900)}, 0, tag);
    send_read('{line_in_bank(2, 7901)}, 0, tag);
    commits_before = model.commit_cycles.size();
    for (int k = 0; k < 60; k++) begin
      address_t writes [$];
      for (int i = 0; i < 8; i++)
        writes.push_back(line_in_stripe((8 * (k + 500) + i) % 8192, 3));
      send_write(none, writes, 0, tag);
    end
    while (model.commit_cycles.size() < commits_before + 60 && cycle < cycle_limit)
      @(negedge clk);
    first = model.commit_cycles[commits_before + 10];
    last = model.commit_cycles[commits_before + 59];
    interval = real'(last - first) / 49.0;
    $display("FIGURE commit_interval_under_mrq_stall_cycles %.2f", interval);
    expect_true(interval <= 9.5, $sformatf("write throughput with reads stalled: %.2f cycles a batch", interval));
    mrq_stall = 1'b0;
    wait_quiet();

    // Random back-pressure everywhere
    trsp_ready_percent = 50;
    mwr_ready_percent = 50;
    mrq_ready_percent = 50;
    mrd_gap_percent = 50;
    treq_gap_percent = 20;
    mixed_burst(30, 8, 8000);
    wait_quiet();
    trsp_ready_percent = 100;
    mwr_ready_percent = 100;
    mrq_ready_percent = 100;
    mrd_gap_percent = 0;
    treq_gap_percent = 0;
  endtask

  // ==========================================================================
  // Test: random mixed traffic
  // ==========================================================================

  bit stop_traffic;
  bit traffic_running;

  task automatic random_traffic(int transactions, int fault_percent);
    logic [15:0] tag;
    flit_t flit;
    traffic_running = 1'b1;
    for (int k = 0; k < transactions && !stop_traffic; k++) begin
      int choice = stimulus.random.below(100);
      int gap = stimulus.random.below(4) == 0 ? stimulus.random.below(6) : 0;
      if (choice < fault_percent) begin
        case (stimulus.random.below(4))
          0: push(stimulus.write_data(stimulus.new_tag(), stimulus.random_address(50)), gap);
          1: begin
               flit = stimulus.read_header(stimulus.new_tag(), '{stimulus.random_address(50)});
               flit[SB_LINE_COUNT +: 4] = stimulus.random.below(2) ? 4'd0 : 4'(9 + stimulus.random.below(7));
               push(flit, gap);
             end
          2: begin
               tag = stimulus.new_tag();
               push(stimulus.write_header(tag, '{stimulus.random_address(60)}, '{32'h0}, 2 + stimulus.random.below(6)), gap);
               push(stimulus.write_data(tag, stimulus.random_address(60)));
             end
          default: push(stimulus.write_header(stimulus.new_tag(), none, no_versions, 9 + stimulus.random.below(7)), gap);
        endcase
      end else if (choice < 40) begin
        address_t lines [$];
        int count = 1 + stimulus.random.below(8);
        for (int i = 0; i < count; i++)
          lines.push_back(stimulus.random_address(60));
        send_read(lines, gap, tag);
      end else begin
        address_t reads [$], writes [$];
        int read_count = stimulus.random.below(8);
        int write_count = stimulus.random.below(9);
        for (int i = 0; i < read_count; i++)
          reads.push_back(stimulus.random_address(60));
        for (int i = 0; i < write_count; i++)
          writes.push_back(stimulus.random_address(60));
        send_write(reads, writes, gap, tag, stimulus.random.below(10) == 0);
      end
      while (tx_flits.size() > 24 && !stop_traffic)
        @(negedge clk);
    end

    // A complete batch last, so that no fault leaves a batch open
    send_write(none, none, 0, tag);
    traffic_running = 1'b0;
  endtask

  task automatic register_reader(int count);
    logic [31:0] value;
    for (int k = 0; k < count && !finished; k++) begin
      int choice = stimulus.random.below(10);
      if (choice < 6)
        register_read(8'(stimulus.random.below(9)), value);
      else if (choice < 8)
        register_write(8'h08, stimulus.random.next());
      else
        register_read(8'h08, value);
    end
  endtask

  task automatic test_random();
    trsp_ready_percent = 60 + stimulus.random.below(41);
    mwr_ready_percent = 60 + stimulus.random.below(41);
    mrq_ready_percent = 60 + stimulus.random.below(41);
    mrd_gap_percent = stimulus.random.below(40);
    treq_gap_percent = stimulus.random.below(20);
    memory_latency_min = 2 + stimulus.random.below(6);
    memory_latency_max = memory_latency_min + stimulus.random.below(30);
    $display("random: ready %0d/%0d/%0d percent, mrd gaps %0d percent, memory latency %0d to %0d",
             trsp_ready_percent, mwr_ready_percent, mrq_ready_percent, mrd_gap_percent,
             memory_latency_min, memory_latency_max);
    launch_traffic(1200, 3);
    register_reader(100);
    wait (!traffic_running);
    wait_quiet();
  endtask

  // ==========================================================================
  // Reset helpers
  // ==========================================================================

  task automatic stop_random_traffic();
    stop_traffic = 1'b1;
    while (traffic_running)
      @(negedge clk);
    stop_traffic = 1'b0;
  endtask

  task automatic wait_registers();
    while (register_state != 0 || register_queue.size() > 0)
      @(negedge reg_clk);
  endtask

  function automatic void queue_register(bit write, logic [7:0] address, logic [31:0] data,
                                         bit expect_clear = 0);
    register_access_t access;
    access.write = write;
    access.address = address;
    access.data = data;
    access.expect_clear = expect_clear;
    register_queue.push_back(access);
    register_pushed++;
  endfunction

  // Accesses queued in the last reset cycle, so that every port that can
  // start one does so in the first cycle after the release
  task automatic queue_first_accesses(int round);
    logic [15:0] tag;
    address_t fresh [$];
    for (int i = 0; i < 4; i++)
      fresh.push_back(line_in_bank(i + 2, 7000 + 8 * round + i));
    send_write('{fresh[0]}, fresh[1:2], 0, tag);
    send_read(fresh, 0, tag);
    queue_register(1'b0, 8'h01, 32'h0, 1'b1);
  endtask

  task automatic clk_reset_with_access(int cycles, int round);
    @(negedge clk);
    clk_reset_assert();
    repeat (cycles - 1) @(negedge clk);
    queue_first_accesses(round);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_with_access(int cycles);
    @(negedge reg_clk);
    reg_reset_assert();
    repeat (cycles - 1) @(negedge reg_clk);
    queue_register(1'b0, 8'h08, 32'h0);
    queue_register(1'b0, 8'h00, 32'h0);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_request_raised();
    while (register_state != 2)
      @(negedge clk);
  endtask

  // Stamps of lines written before the reset must read zero
  task automatic check_versions_cleared(address_t lines [$]);
    logic [15:0] tag;
    send_read(lines, 0, tag);
    wait_quiet();
    foreach (lines[i])
      expect_true(model.read_by_tag[int'(tag)].stamp_version[i] == 0,
                  $sformatf("version of line %h is %0d after rst_n", lines[i],
                            model.read_by_tag[int'(tag)].stamp_version[i]));
  endtask

  // ==========================================================================
  // Background work
  // ==========================================================================

  // Traffic and the reg_clk side of a reset run in processes of their own,
  // started by a flag. The simulator's split of long processes loses the
  // join state of a fork, so the tests use no fork.
  bit  traffic_go;
  int  traffic_count;
  int  traffic_faults;
  bit  reg_side_go;
  bit  reg_side_busy;
  int  reg_side_kind;
  int  reg_side_delay;
  int  reg_side_cycles;

  task automatic launch_traffic(int count, int faults);
    traffic_count  = count;
    traffic_faults = faults;
    traffic_running = 1'b1;
    traffic_go = 1'b1;
  endtask

  initial forever begin
    wait (traffic_go);
    traffic_go = 1'b0;
    random_traffic(traffic_count, traffic_faults);
  end

  // Kind 0 releases reg_rst_n after the given reg_clk cycles; kind 1 is a
  // reg_rst_n reset with accesses queued for its release.
  task automatic launch_reg_side(int kind, int delay_ns, int cycles);
    reg_side_kind   = kind;
    reg_side_delay  = delay_ns;
    reg_side_cycles = cycles;
    reg_side_busy = 1'b1;
    reg_side_go = 1'b1;
  endtask

  initial forever begin
    wait (reg_side_go);
    reg_side_go = 1'b0;
    if (reg_side_delay > 0)
      #(reg_side_delay * 1ns);
    if (reg_side_kind == 0) begin
      repeat (reg_side_cycles) @(negedge reg_clk);
      reg_rst_n = 1'b1;
    end else begin
      reg_reset_with_access(reg_side_cycles);
    end
    reg_side_busy = 1'b0;
  end

  // ==========================================================================
  // Test: rst_n alone
  // ==========================================================================

  task automatic test_reset_clk();
    address_t lines [$];
    logic [15:0] tag;
    int round = 0;
    int clear_offsets [6] = '{0, 3, 7, 11, 15, 22};

    for (int i = 0; i < 6; i++)
      lines.push_back(stimulus.hot_lines[4 * i + (i % 4)]);

    // Mid-traffic
    for (int cut = 0; cut < 3; cut++) begin
      trsp_ready_percent = 80;
      mwr_ready_percent = 70;
      for (int k = 0; k < 3; k++)
        send_write(none, lines, 0, tag);
      launch_traffic(60, 5);
      wait_cycles(60 + 37 * cut);
      stop_random_traffic();
      clk_reset_with_access(16, round++);
      trsp_ready_percent = 100;
      mwr_ready_percent = 100;
      wait_quiet();
      wait_registers();
      check_versions_cleared(lines);
    end

    // Mid-drain with staging full
    mwr_stall = 1'b1;
    for (int k = 0; k < 6; k++)
      send_write(none, lines, 0, tag);
    wait_cycles(120);
    clk_reset_with_access(16, round++);
    mwr_stall = 1'b0;
    wait_quiet();
    wait_registers();
    check_versions_cleared(lines[0:2]);

    // Counter read in each part of its transfer when rst_n asserts
    foreach (clear_offsets[k]) begin
      send_write(none, lines, 0, tag);
      wait_quiet();
      queue_register(1'b0, 8'h07, 32'h0);
      wait_request_raised();
      wait_cycles(clear_offsets[k]);
      clk_reset_with_access(16, round++);
      wait_quiet();
      wait_registers();
    end

    // Scratch write across the reset is performed after it
    foreach (clear_offsets[k]) begin
      logic [31:0] value;
      queue_register(1'b1, 8'h08, 32'hfeed_0000 | k);
      wait_request_raised();
      wait_cycles(clear_offsets[k]);
      clk_reset_with_access(16, round++);
      wait_registers();
      register_read(8'h08, value);
      if (access_open_at_reset && !write_acked_before_reset)
        expect_true(value == (32'hfeed_0000 | k), $sformatf("SCRATCH write acknowledged after rst_n gave %h", value));
      else
        expect_true(value == 0 || value == (32'hfeed_0000 | k),
                    $sformatf("SCRATCH write in progress at rst_n gave %h", value));
      wait_quiet();
    end

    random_traffic(60, 3);
    wait_quiet();
  endtask

  // ==========================================================================
  // Test: reg_rst_n alone
  // ==========================================================================

  task automatic test_reset_reg();
    logic [31:0] value;
    trsp_ready_percent = 80;
    launch_traffic(500, 2);
    for (int offset = 0; offset < 12; offset++)
      for (int kind = 0; kind < 3; kind++) begin
        queue_register(kind == 0, kind == 2 ? 8'h02 : 8'h08, 32'hab00_0000 | (offset << 8) | kind);
        while (register_state != 2)
          @(negedge reg_clk);
        repeat (offset) @(negedge reg_clk);
        reg_reset_with_access(4);
        wait_registers();
        register_write(8'h08, 32'h5a5a_0000 | (offset << 4) | kind);
        register_read(8'h08, value);
      end
    wait (!traffic_running);
    wait_quiet();
  endtask

  // ==========================================================================
  // Test: both resets
  // ==========================================================================

  task automatic both_resets(int order, int spacing, int round);
    launch_reg_side(1, order == 2 ? spacing : 0, 4);
    if (order == 1) #(spacing * 1ns);
    clk_reset_with_access(16, round);
    wait (!reg_side_busy);
  endtask

  task automatic test_reset_both();
    logic [15:0] tag;
    address_t lines [$];
    for (int i = 0; i < 4; i++)
      lines.push_back(stimulus.hot_lines[5 * i]);
    random_traffic(80, 3);
    for (int offset = 0; offset < 12; offset++) begin
      queue_register(offset[0], offset[1] ? 8'h08 : 8'h02, 32'hc0de_0000 | offset);
      send_write(none, lines, 0, tag);
      while (register_state != 2)
        @(negedge reg_clk);
      repeat (offset) @(negedge reg_clk);
      both_resets(offset % 3, 3 + 2 * offset, offset);
      wait_quiet();
      wait_registers();
      check_versions_cleared(lines[0:1]);
    end

    // rst_n alone, stepped one clk cycle at a time across an access while
    // the reg_clk phase drifts
    for (int step = 0; step < 30; step++) begin
      queue_register(step[0], step[1] ? 8'h08 : 8'h07, 32'hc0de_1000 | step);
      wait_request_raised();
      wait_cycles(3 + step % 10);
      clk_reset_with_access(16, 12 + step);
      wait_quiet();
      wait_registers();
    end
    random_traffic(60, 3);
    wait_quiet();
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] value;
    logic [15:0] tag;
    realtime     ack_delay [2];
    longint      clear_length [2];
    realtime     released;
    int          target;
    // Each address with one high bit dropped names ID or SCRATCH, so a lost
    // address bit reads or writes a mapped register.
    logic [7:0] unmapped [9] = '{8'h09, 8'h0a, 8'h10, 8'h28, 8'h48, 8'h88, 8'h7f, 8'h80, 8'hff};
    logic [31:0] patterns [4] = '{32'hffff_ffff, 32'h5a5a_a5a5, 32'h0000_0001, 32'h8000_0000};

    // Reset values
    for (int address = 0; address <= 8; address++)
      register_read(8'(address), value);
    foreach (unmapped[i])
      register_read(unmapped[i], value);

    // SCRATCH and writes that must have no effect
    foreach (patterns[i]) begin
      register_write(8'h08, patterns[i]);
      register_read(8'h08, value);
      expect_true(value == patterns[i], "SCRATCH does not read back");
    end
    register_write(8'h00, 32'h0);
    register_write(8'h01, 32'hffff_ffff);
    foreach (unmapped[i])
      register_write(unmapped[i], 32'hffff_ffff);
    register_read(8'h00, value);
    register_read(8'h01, value);
    foreach (unmapped[i])
      register_read(unmapped[i], value);
    register_read(8'h08, value);

    // Every counter event
    for (int k = 0; k < 5; k++)
      send_write('{line_in_bank(k, 9000)}, '{line_in_bank(k, 9010), line_in_bank(k + 1, 9020)}, 0, tag);
    wait_quiet();
    for (int k = 0; k < 3; k++)
      send_write('{line_in_bank(k, 9000)}, '{line_in_bank(k, 9030)}, 0, tag, 1);
    for (int k = 0; k < 4; k++)
      send_write('{line_in_stripe(9100, k)}, '{line_in_stripe(9100, k + 4)}, 0, tag);
    push(stimulus.write_data(stimulus.new_tag(), line_in_bank(0, 9040)));
    push(stimulus.write_header(stimulus.new_tag(), none, no_versions, 11));
    for (int k = 0; k < 4; k++)
      send_read('{line_in_bank(k, 9000), line_in_bank(k, 9010)}, 0, tag);
    wait_quiet();
    for (int address = 1; address <= 7; address++) begin
      register_read(8'(address), value);
      $display("registers: %02h reads %0d (model %0d)", address, value, model.total[address]);
    end
    expect_true(model.total[3] > 0 && model.total[5] > 0, "registers: no version abort or malformed batch to count");

    // Clears, one at a time
    for (int address = 2; address <= 7; address++) begin
      register_write(8'(address), stimulus.random.next());
      for (int other = 2; other <= 7; other++)
        register_read(8'(other), value);
    end

    // Counts during traffic, and the in-flight fields
    mwr_stall = 1'b1;
    mrq_stall = 1'b1;
    mixed_burst(10, 8, 9200);
    wait_cycles(150);
    for (int address = 1; address <= 7; address++)
      register_read(8'(address), value);
    register_read(8'h01, value);
    expect_true(value[11:8] > 0 && value[14:12] > 0,
                $sformatf("STATUS %h shows no batches in flight while memory is stalled", value));
    mwr_stall = 1'b0;
    mrq_stall = 1'b0;
    trsp_ready_percent = 70;
    launch_traffic(150, 4);
    for (int k = 0; k < 30; k++)
      register_read(8'(1 + stimulus.random.below(7)), value);
    wait (!traffic_running);
    wait_quiet();
    for (int address = 0; address <= 8; address++)
      register_read(8'(address), value);

    // test_mode bypasses both reset synchronizers, so each domain leaves
    // its reset at least one edge of its own clock sooner
    foreach (ack_delay[mode]) begin
      test_mode = mode[0];
      wait_registers();
      @(negedge reg_clk);
      reg_reset_assert();
      repeat (3) @(negedge reg_clk);
      queue_register(1'b0, 8'h00, 32'h0);
      target = register_pushed;
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
      released = $realtime;
      while (register_done < target)
        @(posedge reg_clk);
      ack_delay[mode] = ack_rose_at - released;
      clk_reset(16);
      while (in_clear)
        @(negedge clk);
      clear_length[mode] = clear_cycles;
      wait_quiet();
    end
    test_mode = 1'b0;
    $display("registers: first reg_ack %.1f ns after reg_rst_n, clear %0d cycles; with test_mode %.1f ns, %0d cycles",
             ack_delay[0] / 1ns, clear_length[0], ack_delay[1] / 1ns, clear_length[1]);
    expect_true(ack_delay[1] < ack_delay[0],
                "first access after reg_rst_n no sooner with test_mode high");
    expect_true(clear_length[1] < clear_length[0], "version table clear after rst_n no sooner with test_mode high");

    // STATUS during the version table clear
    clk_reset(16);
    register_read(8'h01, value);
    expect_true(value[0], "STATUS bit 0 low right after rst_n");
    wait_quiet();
    for (int address = 0; address <= 8; address++)
      register_read(8'(address), value);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int test_index;

  task automatic end_test();
    wait_quiet();
    while (register_state != 0 || register_queue.size() > 0)
      @(negedge reg_clk);
    expect_true(traffic_idle(), "responses still outstanding at the end of the run");
    finish_run();
  endtask

  initial begin
    #(0.05ns);
    case (test_name)
      "reset_reg":  reg_period_ns = 5.03;
      "reset_both": reg_period_ns = 4.98;
      default: ;
    endcase
    case (test_name)
      "reset_both": start(16, 4, seed[0]);
      default:      start();
    endcase
    $display("test %s, seed %0d, clk period %.3f ns, reg_clk period %.3f ns", test_name, seed, period_ns, reg_period_ns);
    case (test_name)
      "workload":     test_index = 1;
      "contention":   test_index = 2;
      "reads":        test_index = 3;
      "framing":      test_index = 4;
      "latency":      test_index = 5;
      "backpressure": test_index = 6;
      "random":       test_index = 7;
      "reset_clk":    test_index = 8;
      "reset_reg":    test_index = 9;
      "reset_both":   test_index = 10;
      "registers":    test_index = 11;
      default:        finish_run($sformatf("unknown test %s", test_name));
    endcase
  end

  // One process for each test keeps the generated code of each apart
  initial begin wait (test_index == 1);  test_workload();     end_test(); end
  initial begin wait (test_index == 2);  test_contention();   end_test(); end
  initial begin wait (test_index == 3);  test_reads();        end_test(); end
  initial begin wait (test_index == 4);  test_framing();      end_test(); end
  initial begin wait (test_index == 5);  test_latency();      end_test(); end
  initial begin wait (test_index == 6);  test_backpressure(); end_test(); end
  initial begin wait (test_index == 7);  test_random();       end_test(); end
  initial begin wait (test_index == 8);  test_reset_clk();    end_test(); end
  initial begin wait (test_index == 9);  test_reset_reg();    end_test(); end
  initial begin wait (test_index == 10); test_reset_both();   end_test(); end
  initial begin wait (test_index == 11); test_registers();    end_test(); end

endmodule
