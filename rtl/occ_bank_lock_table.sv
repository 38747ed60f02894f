// ============================================================================
// occ_bank_lock_table.sv : lock entries, match, install and bumps
// ============================================================================

module occ_bank_lock_table
  import occ_pkg::*;
  import occ_bank_pkg::*;
#(
  parameter int DEPTH = 64
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  input  logic                           lookup_valid,
  input  logic [1:0]                     lookup_kind,
  input  logic [BATCH_BITS-1:0]          lookup_batch,
  input  logic [INDEX_BITS-1:0]          lookup_stripe,
  input  logic [LINE_INDEX_BITS-1:0]     lookup_line,

  output logic                           match_held,
  output logic                           match_wait,
  output logic                           match_entry,
  output logic [$clog2(DEPTH)-1:0]       match_index,
  output logic                           lock_returned,

  input  logic                           writeback_valid,
  input  logic [$clog2(DEPTH)-1:0]       writeback_index,
  input  logic [VERSION_BITS-1:0]        writeback_version,

  input  logic                           decision_valid,
  input  logic                           decision_commit,
  input  logic [BATCH_BITS-1:0]          decision_batch,

  input  logic                           release_valid,
  input  logic [BATCH_BITS-1:0]          release_batch,
  input  logic [LINE_INDEX_BITS-1:0]     release_line,

  input  logic                           bump_enable,
  output logic                           bump_valid,
  output logic [INDEX_BITS-1:0]          bump_stripe,
  output logic [VERSION_BITS-1:0]        bump_version,
  output logic                           bumps_done,

  output logic [$clog2(DEPTH):0]         freed_count
);

  localparam int ENTRY_INDEX_BITS = $clog2(DEPTH);
  localparam int LINES            = 1 << LINE_INDEX_BITS;

  // ---- Entries --------------------------------------------------------------
  // held = 0 on a valid entry means draining. lines holds the line indices
  // of the owner batch that still have to be accepted. version is the value
  // that the bump writes, so written entries only.
  logic [DEPTH-1:0]             valid;
  logic [DEPTH-1:0]             held;
  logic [DEPTH-1:0]             write;
  logic [DEPTH-1:0]             pending;
  logic [INDEX_BITS-1:0]        stripe  [DEPTH];
  logic [BATCH_BITS-1:0]        owner   [DEPTH];
  logic [LINES-1:0]             lines   [DEPTH];
  logic [VERSION_BITS-1:0]      version [DEPTH];

  logic [DEPTH-1:0]             live;
  logic [DEPTH-1:0]             free_select;
  logic [ENTRY_INDEX_BITS-1:0]  free_index;
  logic [DEPTH-1:0]             bump_select;

  // ---- One-hot helpers ------------------------------------------------------
  function automatic logic [DEPTH-1:0] lowest_one(input logic [DEPTH-1:0] vector);
    return vector & (~vector + DEPTH'(1));
  endfunction

  function automatic logic [ENTRY_INDEX_BITS-1:0] encode(input logic [DEPTH-1:0] onehot);
    logic [ENTRY_INDEX_BITS-1:0] index;
    index = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (onehot[e]) begin
        index = index | ENTRY_INDEX_BITS'(e);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] count_group(input logic [DEPTH-1:0] vector, input int group);
    logic [3:0] total;
    total = '0;
    for (int i = 8 * group; i < 8 * group + 8 && i < DEPTH; i++) begin
      total = total + 4'(vector[i]);
    end
    return total;
  endfunction

  // ---- Lookup compare -------------------------------------------------------
  // An entry that is bumped in this cycle already counts as draining.
  logic [DEPTH-1:0]        stripe_hit;
  logic [DEPTH-1:0]        owner_hit;
  logic [DEPTH-1:0]        held_now;
  logic [DEPTH-1:0]        hit_held;
  logic [DEPTH-1:0]        hit_draining;
  logic [DEPTH-1:0]        hit_own;
  logic [DEPTH-1:0]        hit_other;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      stripe_hit[e] = live[e] && stripe[e] == lookup_stripe;
      owner_hit[e]  = owner[e] == lookup_batch;
    end
  end

  assign held_now     = held & ~(bump_valid ? bump_select : '0);
  assign hit_held     = stripe_hit & held_now;
  assign hit_draining = stripe_hit & ~held_now;
  assign hit_own      = stripe_hit & held & owner_hit;
  assign hit_other    = hit_held & ~owner_hit;

  logic                    reading;
  logic                    locking;
  logic                    writing;
  logic                    any_other;
  logic                    any_own;
  logic                    install;
  logic [LINES-1:0]        line_bit;

  assign reading   = lookup_kind == OP_READ_HEADER;
  assign writing   = lookup_kind == OP_WRITE_DATA;
  assign locking   = lookup_kind == OP_WRITE_HEADER || writing;
  assign any_other = hit_other != '0;
  assign any_own   = hit_own != '0;
  assign install   = lookup_valid && locking && !any_other && !any_own;
  assign line_bit  = LINES'(1) << lookup_line;

  // ---- Lookup result --------------------------------------------------------
  always_ff @(posedge clk) begin
    match_held  <= reading ? hit_held != '0 : any_other;
    match_wait  <= hit_draining != '0;
    match_entry <= !any_other;
    match_index <= any_own ? encode(hit_own) : free_index;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lock_returned <= 1'b0;
    end
    else begin
      lock_returned <= lookup_valid && locking && !install;
    end
  end

  // ---- Decision -------------------------------------------------------------
  // Abort frees every entry of the batch. Commit frees its read-set entries
  // and leaves the written ones held until their bump.
  logic [DEPTH-1:0]        decided;
  logic [DEPTH-1:0]        decision_free;
  logic [DEPTH-1:0]        decision_bump;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      decided[e] = decision_valid && live[e] && held[e] && owner[e] == decision_batch;
    end
  end

  assign decision_free = decided & (decision_commit ? ~write : '1);
  assign decision_bump = decision_commit ? decided & write : '0;

  // ---- Line release ---------------------------------------------------------
  logic [LINES-1:0]        release_bit;
  logic [DEPTH-1:0]        release_hit;
  logic [DEPTH-1:0]        release_free;
  logic [LINES-1:0]        lines_left [DEPTH];

  assign release_bit = LINES'(1) << release_line;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      release_hit[e]  = release_valid && live[e] && !held[e] && owner[e] == release_batch && lines[e][release_line];
      lines_left[e]   = lines[e] & ~release_bit;
      release_free[e] = release_hit[e] && lines_left[e] == '0;
    end
  end

  // ---- Free entry -----------------------------------------------------------
  // Two free entries are kept ready, and each lookup offers the current one.
  // An install only flips the choice and is recorded for one cycle, in which
  // the entry counts as live, so the install decision drives two flip-flops
  // instead of the whole table. A pointer that is empty or points at a live
  // entry is refilled, one a cycle and the current one first. An entry
  // freed now can be offered two cycles later, long before its credit can
  // come back, so a write operation never finds the current pointer empty.
  logic [DEPTH-1:0]             pointer_a;
  logic [DEPTH-1:0]             pointer_b;
  logic [ENTRY_INDEX_BITS-1:0]  index_a;
  logic [ENTRY_INDEX_BITS-1:0]  index_b;
  logic                         use_b;
  logic                         installed;
  logic [DEPTH-1:0]             installed_entry;
  logic                         refill_a;
  logic                         refill_b;
  logic [DEPTH-1:0]             refill;
  logic [DEPTH-1:0]             freed;
  logic [DEPTH-1:0]             kept;

  assign free_select = use_b ? pointer_b : pointer_a;
  assign free_index  = use_b ? index_b : index_a;
  assign live        = valid | (installed ? installed_entry : '0);
  assign refill_a    = pointer_a == '0 || (pointer_a & live) != '0;
  assign refill_b    = pointer_b == '0 || (pointer_b & live) != '0;
  assign refill      = lowest_one(~(live | pointer_a | pointer_b));
  assign freed       = decision_free | release_free;
  assign kept        = live & ~freed;

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_a <= DEPTH'(1);
      pointer_b <= DEPTH'(2);
      index_a   <= ENTRY_INDEX_BITS'(0);
      index_b   <= ENTRY_INDEX_BITS'(1);
      use_b     <= 1'b0;
      installed <= 1'b0;
    end
    else begin
      use_b     <= use_b ^ install;
      installed <= install;
      if (refill_a && (!use_b || !refill_b)) begin
        pointer_a <= refill;
        index_a   <= encode(refill);
      end
      else if (refill_b) begin
        pointer_b <= refill;
        index_b   <= encode(refill);
      end
    end
  end

  always_ff @(posedge clk) begin
    installed_entry <= free_select;
  end

  // ---- Entry state ----------------------------------------------------------
  // The offered free entry takes the fields of every lookup, so that nothing
  // of the table waits for the install decision.
  logic             pick_go;
  logic             pick_valid;
  logic [DEPTH-1:0] pick;
  logic [DEPTH-1:0] pick_next;

  assign pick_next = lowest_one(pending);
  assign pick_go   = bump_enable && pending != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid   <= '0;
      pending <= '0;
    end
    else begin
      valid   <= kept;
      pending <= (pending & ~(pick_go ? pick_next : '0)) | decision_bump;
    end
  end

  // The write flag and line mask of the entry follow one cycle after the
  // lookup, from registers. Nothing reads them in that cycle: decisions,
  // bumps and releases of the batch come much later.
  logic                         update_valid;
  logic                         update_new;
  logic                         update_writing;
  logic [LINES-1:0]             update_line_bit;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end
    else begin
      update_valid <= lookup_valid && locking && !any_other;
    end
  end

  always_ff @(posedge clk) begin
    update_new      <= !any_own;
    update_writing  <= writing;
    update_line_bit <= line_bit;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (update_valid && match_index == ENTRY_INDEX_BITS'(e)) begin
        if (update_new) begin
          write[e] <= update_writing;
          lines[e] <= update_writing ? update_line_bit : '0;
        end
        else if (update_writing) begin
          write[e] <= 1'b1;
          lines[e] <= lines[e] | update_line_bit;
        end
      end
      else if (release_hit[e]) begin
        lines[e] <= lines_left[e];
      end
      if (free_select[e]) begin
        held[e] <= 1'b1;
      end
      else if (bump_valid && bump_select[e]) begin
        held[e] <= 1'b0;
      end
    end
  end

  // ---- Gated fields ---------------------------------------------------------
  // Stripe and owner load only at install, the version only at its
  // write-back, so each group sits behind its own clock gate.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                     tag_clock;
    logic                     version_clock;
    logic                     version_load;
    logic [INDEX_BITS-1:0]    entry_stripe;
    logic [BATCH_BITS-1:0]    entry_owner;
    logic [VERSION_BITS-1:0]  entry_version;

    assign version_load = writeback_valid && writeback_index == ENTRY_INDEX_BITS'(e);

    occ_clock_gate u_tag_gate (
      .clock       (clk),
      .enable      (lookup_valid && free_select[e]),
      .test_enable (scan_en),
      .gated_clock (tag_clock)
    );

    occ_clock_gate u_version_gate (
      .clock       (clk),
      .enable      (version_load),
      .test_enable (scan_en),
      .gated_clock (version_clock)
    );

    always_ff @(posedge tag_clock) begin
      entry_stripe <= lookup_stripe;
      entry_owner  <= lookup_batch;
    end

    always_ff @(posedge version_clock) begin
      entry_version <= writeback_version;
    end

    assign stripe[e]  = entry_stripe;
    assign owner[e]   = entry_owner;
    assign version[e] = entry_version;
  end

  // ---- Bump select ----------------------------------------------------------
  // One pending entry is picked per cycle. Its stripe and version are read
  // out in the next cycle, and the bump itself is registered, so the lookup
  // compare sees the entry as draining from a flip-flop.
  logic [INDEX_BITS-1:0]   pick_stripe;
  logic [VERSION_BITS-1:0] pick_version;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      bump_valid <= 1'b0;
    end
    else begin
      pick_valid <= pick_go;
      bump_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick <= pick_next;
  end

  always_comb begin
    pick_stripe  = '0;
    pick_version = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (pick[e]) begin
        pick_stripe  = pick_stripe | stripe[e];
        pick_version = pick_version | version[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    bump_select  <= pick;
    bump_stripe  <= pick_stripe;
    bump_version <= pick_version;
  end

  assign bumps_done = pending == '0 && !pick_valid && !bump_valid;

  // ---- Freed count ----------------------------------------------------------
  // Counted in groups of eight and then summed, a stage each, because an
  // abort can free up to 15 entries at once.
  localparam int GROUPS     = (DEPTH + 7) / 8;
  localparam int GROUP_BITS = 4;

  logic [DEPTH-1:0]       freed_last;
  logic [GROUP_BITS-1:0]  group_count [GROUPS];
  logic [$clog2(DEPTH):0] freed_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      freed_last <= '0;
    end
    else begin
      freed_last <= freed;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_count[group] <= '0;
      end
    end
    else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_count[group] <= count_group(freed_last, group);
      end
    end
  end

  always_comb begin
    freed_sum = '0;
    for (int group = 0; group < GROUPS; group++) begin
      freed_sum = freed_sum + ($clog2(DEPTH)+1)'(group_count[group]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      freed_count <= '0;
    end
    else begin
      freed_count <= freed_sum;
    end
  end

  // ---- Checks ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!install || (free_select & ~live) != '0)
        else $error("lock table full at install");
      assert (!writeback_valid || live[writeback_index])
        else $error("version write-back to a free entry");
    end
  end

endmodule
