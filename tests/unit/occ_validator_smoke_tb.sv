// ============================================================================
// occ_validator_smoke_tb.sv : short end-to-end check of the top level
// ============================================================================

`timescale 1ns/1ps

module occ_validator_smoke_tb;

  // ---- Clocks and resets ----------------------------------------------------
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // The register clock runs off the functional clock's edges, as an
  // unrelated clock would.
  initial begin
    reg_clk = 1'b0;
    #0.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // ---- Ports ----------------------------------------------------------------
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
  logic [39:0]   scan_in;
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
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  // ---- Memory model ---------------------------------------------------------
  // Writes land in a table of lines; reads return the last line written to
  // the address, or a pattern of the address, a few cycles after the request.
  logic [511:0]  memory [logic [39:0]];
  logic [39:0]   read_queue [$];
  int            lines_written = 0;
  logic          mrd_taken = 1'b0;
  logic [39:0]   written_addr [$];

  function automatic logic [511:0] pattern(input logic [39:0] address);
    return {12{address, 2'b10}} ^ {8{64'h5a5a_0000_ffff_1234}};
  endfunction

  function automatic logic [511:0] line_of(input logic [39:0] address);
    if (memory.exists(address)) begin
      return memory[address];
    end
    return pattern(address);
  endfunction

  assign mwr_ready  = 1'b1;
  assign mrq_ready  = 1'b1;
  assign trsp_ready = 1'b1;
  assign scan_in    = '0;

  always @(posedge clk) begin
    if (mwr_valid && mwr_ready) begin
      if (mwr_data[575:552] != '0) begin
        fail("mwr_ sideband bits 63:40 not zero");
      end
      memory[mwr_data[551:512]] = mwr_data[511:0];
      written_addr.push_back(mwr_data[551:512]);
      lines_written++;
    end
    if (mrq_valid && mrq_ready) begin
      read_queue.push_back(mrq_addr);
    end
    mrd_taken = mrd_valid && mrd_ready;
  end

  int read_delay = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      mrd_valid = 1'b0;
      read_delay = 0;
    end else begin
      if (mrd_valid && mrd_taken) begin
        mrd_valid = 1'b0;
      end
      if (!mrd_valid && read_queue.size() != 0) begin
        read_delay++;
        if (read_delay >= 3) begin
          mrd_valid  = 1'b1;
          mrd_data   = {64'hdead_beef_dead_beef, line_of(read_queue.pop_front())};
          read_delay = 0;
        end
      end
    end
  end

  // ---- Response capture -----------------------------------------------------
  logic [575:0]  responses [$];
  longint        response_time [$];

  always @(posedge clk) begin
    if (trsp_valid && trsp_ready) begin
      responses.push_back(trsp_data);
      response_time.push_back($time);
    end
  end

  // ---- Request flits --------------------------------------------------------
  // Flits wait in a queue and go out back to back. Inputs change on the
  // falling edge, half a cycle from any sampling edge.
  logic [575:0]  tx_queue [$];
  logic          tx_taken = 1'b0;

  longint        accept_time;

  always @(posedge clk) begin
    tx_taken = treq_valid && treq_ready;
    if (tx_taken) begin
      accept_time = $time;
    end
  end

  always @(negedge clk) begin
    if (tx_taken) begin
      void'(tx_queue.pop_front());
      tx_taken = 1'b0;
    end
    treq_valid = tx_queue.size() != 0;
    treq_data  = tx_queue.size() != 0 ? tx_queue[0] : '0;
  end

  task automatic queue_flit(input logic [575:0] flit);
    tx_queue.push_back(flit);
  endtask

  task automatic send(input logic [575:0] flit);
    tx_queue.push_back(flit);
    while (tx_queue.size() != 0) begin
      @(negedge clk);
    end
  endtask

  function automatic logic [575:0] write_header(input logic [15:0] tag, input int reads, input int writes,
                                                input logic [39:0] read_addr, input logic [31:0] read_seen);
    logic [575:0] flit;
    flit = '0;
    flit[513:512] = 2'd1;
    flit[529:514] = tag;
    flit[533:530] = 4'(reads);
    flit[537:534] = 4'(writes);
    flit[39:0]    = read_addr;
    flit[71:40]   = read_seen;
    return flit;
  endfunction

  function automatic logic [575:0] write_data(input logic [15:0] tag, input logic [39:0] address,
                                              input logic [511:0] line);
    logic [575:0] flit;
    flit = '0;
    flit[513:512] = 2'd2;
    flit[529:514] = tag;
    flit[569:530] = address;
    flit[511:0]   = line;
    return flit;
  endfunction

  function automatic logic [575:0] read_header(input logic [15:0] tag, input int count,
                                               input logic [39:0] a0, input logic [39:0] a1, input logic [39:0] a2);
    logic [575:0] flit;
    flit = '0;
    flit[513:512] = 2'd0;
    flit[529:514] = tag;
    flit[533:530] = 4'(count);
    flit[39:0]    = a0;
    flit[79:40]   = a1;
    flit[119:80]  = a2;
    return flit;
  endfunction

  // ---- Register port --------------------------------------------------------
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] value,
                                 output logic [31:0] result);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = value;
    reg_req   = 1'b1;
    @(posedge reg_clk);
    while (!reg_ack) begin
      @(posedge reg_clk);
    end
    result = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    @(posedge reg_clk);
    while (reg_ack) begin
      @(posedge reg_clk);
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    register_access(1'b0, address, '0, value);
    if (value !== expected) begin
      fail($sformatf("register %0h reads %0h, expected %0h", address, value, expected));
    end
  endtask

  // ---- Response checks ------------------------------------------------------
  task automatic wait_responses(input int count);
    int cycles = 0;
    while (responses.size() < count && cycles < 1000) begin
      @(posedge clk);
      cycles++;
    end
    if (responses.size() < count) begin
      fail($sformatf("only %0d of %0d response flits", responses.size(), count));
    end
  endtask

  task automatic expect_status(input logic [15:0] tag, input logic [1:0] reason, input int writes,
                               input logic [31:0] v0, input logic [31:0] v1);
    logic [575:0] flit;
    if (responses.size() == 0) begin
      fail("status flit missing");
      return;
    end
    flit = responses.pop_front();
    void'(response_time.pop_front());
    if (flit[513:512] != 2'd2 || flit[529:514] != tag) begin
      fail($sformatf("expected status of tag %0h, got kind %0d tag %0h", tag, flit[513:512], flit[529:514]));
    end
    if (flit[532:531] != reason || flit[530] != (reason == 2'd0) || flit[536:533] != 4'(writes)) begin
      fail($sformatf("status of tag %0h: reason %0d committed %0d writes %0d", tag, flit[532:531], flit[530], flit[536:533]));
    end
    if (flit[31:0] != v0 || flit[63:32] != v1 || flit[511:64] != '0) begin
      fail($sformatf("status of tag %0h: versions %0h %0h", tag, flit[31:0], flit[63:32]));
    end
  endtask

  // ---- Test -----------------------------------------------------------------
  localparam logic [39:0] LINE_A = 40'h100;
  localparam logic [39:0] LINE_B = 40'h101;
  localparam logic [39:0] LINE_C = 40'h102;
  localparam logic [511:0] DATA_A = {16{32'ha0a0_0001}};
  localparam logic [511:0] DATA_B = {16{32'hb0b0_0002}};

  localparam int STREAM_BATCHES = 6;

  logic [575:0] flit;
  logic [31:0]  ignored;
  int           clear_cycles;
  longint       stream_first;
  longint       stream_last;

  task automatic expect_stream_status(input logic [15:0] tag);
    logic [575:0] flit;
    longint       at;
    flit = responses.pop_front();
    at   = response_time.pop_front();
    if (tag == 16'h0100) begin
      stream_first = at;
    end
    stream_last = at;
    if (flit[513:512] != 2'd2 || flit[529:514] != tag || flit[532:530] != 3'b001 || flit[536:533] != 4'd8) begin
      fail($sformatf("stream status: kind %0d tag %0h bits %0h", flit[513:512], flit[529:514], flit[536:530]));
    end
    for (int i = 0; i < 8; i++) begin
      if (flit[32*i +: 32] != 32'd1) begin
        fail($sformatf("stream status of tag %0h: version %0d is %0h", tag, i, flit[32*i +: 32]));
      end
    end
  endtask

  initial begin
    rst_n      = 1'b0;
    reg_rst_n  = 1'b0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    mrd_valid  = 1'b0;
    mrd_data   = '0;
    // Resets are released away from the clock edges.
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;

    // Version clear
    clear_cycles = 0;
    @(posedge clk);
    while (!treq_ready && clear_cycles < 1000) begin
      @(posedge clk);
      clear_cycles++;
    end
    if (clear_cycles < 128 || clear_cycles >= 1000) begin
      fail($sformatf("treq_ready rose %0d cycles after reset", clear_cycles));
    end
    $display("clear done %0d cycles after reset", clear_cycles);
    expect_register(8'h00, 32'h0CC0_0001);
    expect_register(8'h01, 32'h0000_0000);

    // Write batch that commits and drains
    send(write_header(16'h0011, 0, 2, '0, '0));
    send(write_data(16'h0011, LINE_A, DATA_A));
    send(write_data(16'h0011, LINE_B, DATA_B));
    wait_responses(1);
    if (lines_written != 2 || written_addr[0] != LINE_A || written_addr[1] != LINE_B) begin
      fail($sformatf("%0d lines written before the status flit", lines_written));
    end
    if (memory[LINE_A] != DATA_A || memory[LINE_B] != DATA_B) begin
      fail("written data differs");
    end
    expect_status(16'h0011, 2'd0, 2, 32'd1, 32'd1);
    $display("commit checked at %0t", $time);

    // Read set that no longer matches
    // Its status flit must be valid by cycle 10, so the transfer with
    // trsp_ready high comes at edge 11 at the latest.
    send(write_header(16'h0012, 1, 0, LINE_A, 32'd0));
    wait_responses(1);
    $display("status of a one-flit batch transferred %0d cycles after its flit", response_time[0] - accept_time);
    if (response_time[0] - accept_time > 11) begin
      fail("status flit later than cycle 10");
    end
    expect_status(16'h0012, 2'd1, 0, 32'd0, 32'd0);

    // Read batch with stamp and data
    send(read_header(16'h0022, 3, LINE_A, LINE_B, LINE_C));
    wait_responses(4);
    response_time.delete();
    flit = responses.pop_front();
    if (flit[513:512] != 2'd0 || flit[529:514] != 16'h0022 || flit[533:530] != 4'd3 || flit[541:534] != '0) begin
      fail($sformatf("stamp flit: kind %0d tag %0h count %0d held %0h", flit[513:512], flit[529:514], flit[533:530], flit[541:534]));
    end
    if (flit[31:0] != 32'd1 || flit[63:32] != 32'd1 || flit[95:64] != 32'd0 || flit[511:96] != '0) begin
      fail($sformatf("stamp versions %0h %0h %0h", flit[31:0], flit[63:32], flit[95:64]));
    end
    for (int i = 0; i < 3; i++) begin
      flit = responses.pop_front();
      if (flit[513:512] != 2'd1 || flit[529:514] != 16'h0022 || flit[532:530] != 3'(i) || flit[575:533] != '0) begin
        fail($sformatf("data flit %0d: kind %0d tag %0h index %0d", i, flit[513:512], flit[529:514], flit[532:530]));
      end
      if (flit[511:0] != line_of(i == 0 ? LINE_A : i == 1 ? LINE_B : LINE_C)) begin
        fail($sformatf("data flit %0d carries other data", i));
      end
    end

    $display("read batch checked at %0t", $time);

    // Stray data flit
    send(write_data(16'h0033, LINE_C, DATA_A));
    wait_responses(1);
    expect_status(16'h0033, 2'd3, 0, 32'd0, 32'd0);

    // Counters and scratch
    expect_register(8'h02, 32'd1);
    expect_register(8'h03, 32'd1);
    expect_register(8'h05, 32'd1);
    expect_register(8'h06, 32'd1);
    expect_register(8'h07, 32'd2);
    register_access(1'b1, 8'h08, 32'h1234_5678, ignored);
    expect_register(8'h08, 32'h1234_5678);
    register_access(1'b1, 8'h02, 32'h0, ignored);
    expect_register(8'h02, 32'd0);

    repeat (20) @(posedge clk);
    if (responses.size() != 0 || lines_written != 2) begin
      fail($sformatf("%0d extra response flits, %0d lines written", responses.size(), lines_written));
    end
    response_time.delete();

    // Header while a write batch still expects data: the open batch ends
    // malformed with nothing written, and the new header goes on as usual.
    send(write_header(16'h0044, 0, 2, '0, '0));
    send(write_data(16'h0044, LINE_C, DATA_A));
    send(write_header(16'h0045, 0, 0, '0, '0));
    wait_responses(2);
    expect_status(16'h0044, 2'd3, 2, 32'd0, 32'd0);
    expect_status(16'h0045, 2'd0, 0, 32'd0, 32'd0);
    if (lines_written != 2) begin
      fail("a cut batch wrote a line");
    end
    $display("cut batch checked at %0t", $time);

    // Back-to-back batches of eight lines, one in each bank
    for (int batch = 0; batch < STREAM_BATCHES; batch++) begin
      queue_flit(write_header(16'h0100 + 16'(batch), 0, 8, '0, '0));
      for (int line = 0; line < 8; line++) begin
        queue_flit(write_data(16'h0100 + 16'(batch), 40'h4000 + 40'(8 * batch + line), {16{32'(8 * batch + line)}}));
      end
    end
    wait_responses(STREAM_BATCHES);
    for (int batch = 0; batch < STREAM_BATCHES; batch++) begin
      expect_stream_status(16'h0100 + 16'(batch));
    end
    if (lines_written != 2 + 8 * STREAM_BATCHES) begin
      fail($sformatf("%0d lines written after the stream", lines_written));
    end
    for (int line = 0; line < 8 * STREAM_BATCHES; line++) begin
      if (line_of(40'h4000 + 40'(line)) != {16{32'(line)}}) begin
        fail($sformatf("stream line %0d differs in memory", line));
      end
    end
    $display("stream of %0d batches: status flits %0.1f cycles apart on average", STREAM_BATCHES,
             real'(stream_last - stream_first) / real'(STREAM_BATCHES - 1));
    expect_register(8'h07, 32'(2 + 8 * STREAM_BATCHES));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // ---- Watchdog -------------------------------------------------------------
  initial begin
    #200us;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
