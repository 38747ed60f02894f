// ============================================================================
// occ_bank_staging.sv : staged lines, drain queue and acceptances
// ============================================================================

module occ_bank_staging
  import occ_pkg::*;
  import occ_bank_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  input  logic                           line_arrival,
  input  logic [BATCH_BITS-1:0]          arrival_batch,
  input  logic [LINE_INDEX_BITS-1:0]     arrival_line,
  input  logic [ADDR_BITS-1:0]           arrival_address,
  input  logic [LINE_BITS-1:0]           arrival_data,

  input  logic                           decision_valid,
  input  logic                           decision_commit,
  input  logic [BATCH_BITS-1:0]          decision_batch,
  input  logic                           bumps_done,

  output logic                           own_ready,
  input  logic                           own_go,
  output logic [LINE_BITS-1:0]           own_data,
  output logic [ADDR_BITS-1:0]           own_address,
  output logic [BATCH_BITS-1:0]          own_batch,

  input  logic                           accept_valid,
  output logic                           release_valid,
  output logic [BATCH_BITS-1:0]          release_batch,
  output logic [LINE_INDEX_BITS-1:0]     release_line,

  output logic [TICKET_BITS-1:0]         ticket,
  output logic [CREDIT_BITS-1:0]         slots_freed
);

  // Slot {batch, line} holds line `line` of write batch `batch`. A batch
  // number is reused only after every line of its previous batch has been
  // accepted or dropped, so the slot is always free when its line arrives.
  localparam int LINES        = 1 << LINE_INDEX_BITS;
  localparam int QUEUE_DEPTH  = WRITE_BATCHES;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH) + 1;

  logic [STAGE_SLOTS-1:0]      present;
  logic [STAGE_SLOTS-1:0]      sent;
  logic [SLOT_BITS_BANK-1:0]   arrival_slot;

  assign arrival_slot = {arrival_batch, arrival_line};

  // ---- Helpers --------------------------------------------------------------
  function automatic logic [LINES-1:0] lowest_line(input logic [LINES-1:0] mask);
    return mask & (~mask + LINES'(1));
  endfunction

  function automatic logic [LINE_INDEX_BITS-1:0] encode_line(input logic [LINES-1:0] onehot);
    logic [LINE_INDEX_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < LINES; i++) begin
      if (onehot[i]) begin
        index = index | LINE_INDEX_BITS'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [CREDIT_BITS-1:0] count_lines(input logic [LINES-1:0] mask);
    logic [CREDIT_BITS-1:0] total;
    total = '0;
    for (int i = 0; i < LINES; i++) begin
      total = total + CREDIT_BITS'(mask[i]);
    end
    return total;
  endfunction

  // ---- Drain queue of committed batches -------------------------------------
  logic [BATCH_BITS-1:0]    queue_batch [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0]  queue_tail;
  logic [POINTER_BITS-1:0]  send_pointer;
  logic [POINTER_BITS-1:0]  accept_pointer;

  // ---- Decision -------------------------------------------------------------
  logic [LINES-1:0]  decided_lines;
  logic              abort;
  logic              commit;
  logic              commit_push;

  assign decided_lines = present[decision_batch*LINES +: LINES];
  assign abort         = decision_valid && !decision_commit;
  assign commit        = decision_valid && decision_commit;
  assign commit_push   = commit && decided_lines != '0;

  // ---- Send side ------------------------------------------------------------
  // Lines of the front batch go in line order once all of its stripes are
  // bumped. Writes of arriving lines keep the port.
  logic                        send_open;
  logic [BATCH_BITS-1:0]       send_batch;
  logic [LINES-1:0]            send_lines;
  logic [LINES-1:0]            send_pick;
  logic [LINE_INDEX_BITS-1:0]  send_line;
  logic                        send_last;
  logic [SLOT_BITS_BANK-1:0]   send_slot;

  assign send_open  = send_pointer != queue_tail;
  assign send_batch = queue_batch[send_pointer[POINTER_BITS-2:0]];
  assign send_lines = present[send_batch*LINES +: LINES] & ~sent[send_batch*LINES +: LINES];
  assign send_pick  = lowest_line(send_lines);
  assign send_line  = encode_line(send_pick);
  assign send_last  = (send_lines & ~send_pick) == '0;
  assign send_slot  = {send_batch, send_line};
  assign own_ready  = send_open && bumps_done && send_lines != '0 && !line_arrival;

  // ---- Accept side ----------------------------------------------------------
  // Acceptances return in send order, so the accepted line is the lowest
  // sent line of the oldest batch still in the queue.
  logic [BATCH_BITS-1:0]       accept_batch;
  logic [LINES-1:0]            accept_lines;
  logic [LINES-1:0]            accept_pick;
  logic [LINE_INDEX_BITS-1:0]  accept_line;
  logic                        accept_last;
  logic [SLOT_BITS_BANK-1:0]   accept_slot;

  assign accept_batch = queue_batch[accept_pointer[POINTER_BITS-2:0]];
  assign accept_lines = present[accept_batch*LINES +: LINES] & sent[accept_batch*LINES +: LINES];
  assign accept_pick  = lowest_line(accept_lines);
  assign accept_line  = encode_line(accept_pick);
  assign accept_last  = (present[accept_batch*LINES +: LINES] & ~accept_pick) == '0;
  assign accept_slot  = {accept_batch, accept_line};

  // ---- Slot state -----------------------------------------------------------
  logic [STAGE_SLOTS-1:0] present_next;
  logic [STAGE_SLOTS-1:0] sent_next;

  always_comb begin
    present_next = present;
    sent_next    = sent;
    if (line_arrival) begin
      present_next[arrival_slot] = 1'b1;
    end
    if (abort) begin
      present_next[decision_batch*LINES +: LINES] = '0;
    end
    if (own_go) begin
      sent_next[send_slot] = 1'b1;
    end
    if (accept_valid) begin
      present_next[accept_slot] = 1'b0;
      sent_next[accept_slot]    = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      present <= '0;
      sent    <= '0;
    end
    else begin
      present <= present_next;
      sent    <= sent_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_tail     <= '0;
      send_pointer   <= '0;
      accept_pointer <= '0;
    end
    else begin
      if (commit_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (own_go && send_last) begin
        send_pointer <= send_pointer + 1'b1;
      end
      if (accept_valid && accept_last) begin
        accept_pointer <= accept_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_push) begin
      queue_batch[queue_tail[POINTER_BITS-2:0]] <= decision_batch;
    end
  end

  // ---- Ticket and freed slots -----------------------------------------------
  // The ticket counts every line of a committed batch from its decision on,
  // which is before any of its stripes turns draining.
  always_ff @(posedge clk) begin
    if (reset) begin
      ticket      <= '0;
      slots_freed <= '0;
    end
    else begin
      if (commit) begin
        ticket <= ticket + TICKET_BITS'(count_lines(decided_lines));
      end
      slots_freed <= (abort ? count_lines(decided_lines) : '0) + CREDIT_BITS'(accept_valid);
    end
  end

  // ---- Release --------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end
    else begin
      release_valid <= accept_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_batch <= accept_batch;
    release_line  <= accept_line;
  end

  // ---- Line addresses -------------------------------------------------------
  logic [ADDR_BITS-1:0] line_address [STAGE_SLOTS];

  for (genvar slot = 0; slot < STAGE_SLOTS; slot++) begin : g_slot
    logic                  address_clock;
    logic [ADDR_BITS-1:0]  slot_address;

    occ_clock_gate u_address_gate (
      .clock       (clk),
      .enable      (line_arrival && arrival_slot == SLOT_BITS_BANK'(slot)),
      .test_enable (scan_en),
      .gated_clock (address_clock)
    );

    always_ff @(posedge address_clock) begin
      slot_address <= arrival_address;
    end

    assign line_address[slot] = slot_address;
  end

  // ---- Staging memory -------------------------------------------------------
  logic                       ram_enable;
  logic [SLOT_BITS_BANK-1:0]  ram_address;
  logic [SLOT_BITS_BANK-1:0]  issued_slot;

  assign ram_enable  = line_arrival || own_go;
  assign ram_address = line_arrival ? arrival_slot : send_slot;

  occ_staging_ram u_ram (
    .clock        (clk),
    .enable       (ram_enable),
    .write_enable (line_arrival),
    .address      (ram_address),
    .write_data   (arrival_data),
    .read_data    (own_data)
  );

  always_ff @(posedge clk) begin
    issued_slot <= send_slot;
  end

  assign own_address = line_address[issued_slot];
  assign own_batch   = issued_slot[SLOT_BITS_BANK-1:LINE_INDEX_BITS];

  // ---- Checks ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!line_arrival || !present[arrival_slot])
        else $error("staging slot already in use");
      assert (!own_go || own_ready)
        else $error("drain issue without a ready line");
      assert (!accept_valid || (accept_pointer != queue_tail && accept_lines != '0))
        else $error("acceptance with no line sent");
    end
  end

endmodule
