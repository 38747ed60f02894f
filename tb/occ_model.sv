// ============================================================================
// occ_model.sv : transaction reference model of the validator
// ============================================================================

package occ_model_pkg;

  import occ_pkg::*;

  typedef logic [FLIT_BITS-1:0] flit_t;
  typedef logic [LINE_BITS-1:0] line_t;
  typedef logic [ADDR_BITS-1:0] address_t;

  typedef class occ_write_batch;

  // ==========================================================================
  // Records
  // ==========================================================================

  class occ_line;
    int             index;
    address_t       address;
    line_t          data;
    int             stripe;
    longint         accept_cycle;
    longint         write_cycle = -1;
    occ_write_batch batch;
  endclass

  class occ_write_batch;
    int             seq;
    logic [15:0]    tag;
    logic [3:0]     write_count_field;
    bit             dropped;
    bit             cut;
    int             read_count;
    address_t       read_address [7];
    logic [31:0]    read_version [7];
    int             read_stripe  [7];
    longint         header_cycle;
    occ_line        lines [$];
    int             expected_lines;
    longint         last_cycle = -1;
    bit             decided;
    logic [1:0]     reason;
    longint         status_cycle = -1;
    longint         first_write_cycle = -1;
    int unsigned    new_version [int];
    bit             held_allowed;
    bit             mismatch;

    function bit writes_stripe(int stripe);
      foreach (lines[i])
        if (lines[i].stripe == stripe)
          return 1;
      return 0;
    endfunction

    function bit committed();
      return decided && reason == REASON_COMMITTED;
    endfunction
  endclass

  class occ_read_batch;
    int             serial;
    logic [15:0]    tag;
    int             count;
    address_t       address [8];
    int             stripe  [8];
    longint         header_cycle;
    int             writes_before;
    bit             stamp_seen;
    logic [31:0]    stamp_version [8];
    logic [7:0]     held;
    longint         stamp_cycle;
    int             requests_seen;
    longint         request_cycle [8];
    line_t          request_data  [8];
    int             data_seen;
    bit             checked;
  endclass

  class occ_stripe_history;
    occ_write_batch batches [$];
  endclass

  // ==========================================================================
  // Flit helpers
  // ==========================================================================

  function automatic int stripe_index(address_t address);
    return int'(stripe_of(address));
  endfunction

  function automatic int bank_of(address_t address);
    return int'(stripe_of(address)) & 7;
  endfunction

  // Line k of stripe s. The upper word cancels the low one in the hash.
  function automatic address_t line_in_stripe(int stripe, int k);
    address_t address;
    address = '0;
    address[25:13] = 13'(k);
    address[12:0]  = 13'(stripe) ^ 13'(k);
    return address;
  endfunction

  // Line k of the index-th stripe of a bank
  function automatic address_t line_in_bank(int bank, int index);
    return line_in_stripe(8 * (index & 1023) + bank, index >> 10);
  endfunction

  function automatic logic [31:0] word_of(flit_t flit, int i);
    return flit[32*i +: 32];
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class occ_model;

    // ---- Reporting ---------------------------------------------------------
    int      errors;
    int      error_limit = 20;
    longint  cycle;

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // ---- State -------------------------------------------------------------
    int                 next_seq;
    int                 next_read;
    occ_write_batch     open_batch;
    occ_write_batch     write_queue [$];
    occ_write_batch     by_tag [int];
    occ_read_batch      read_queue [$];
    occ_read_batch      request_batch [$];
    int                 request_line [$];
    occ_read_batch      check_queue [$];
    occ_read_batch      read_by_tag [int];
    occ_line            line_by_serial [int];
    occ_stripe_history  history [int];

    // ---- Counters by register address --------------------------------------
    longint             total [8];
    longint             commit_cycles [$];
    int                 reads_checked;
    int                 held_stamps;
    int                 outcome_count [4];

    function void reset();
      open_batch = null;
      write_queue.delete();
      read_queue.delete();
      request_batch.delete();
      request_line.delete();
      check_queue.delete();
      line_by_serial.delete();
      history.delete();
      by_tag.delete();
      read_by_tag.delete();
      next_seq = 0;
      foreach (total[i])
        total[i] = 0;
    endfunction

    function bit idle();
      return write_queue.size() == 0 && read_queue.size() == 0 &&
             request_batch.size() == 0 && check_queue.size() == 0 && open_batch == null;
    endfunction

    // ========================================================================
    // Versions and locks
    // ========================================================================

    function void add_history(int stripe, occ_write_batch batch);
      occ_stripe_history record;
      if (!history.exists(stripe)) begin
        record = new();
        history[stripe] = record;
      end
      record = history[stripe];
      if (record.batches.size() == 0 || record.batches[$] != batch)
        record.batches.push_back(batch);
    endfunction

    // Version of a stripe after every committed batch numbered below seq
    function int unsigned version_before(int stripe, int seq);
      occ_stripe_history record;
      if (!history.exists(stripe))
        return 0;
      record = history[stripe];
      for (int k = record.batches.size() - 1; k >= 0; k--) begin
        occ_write_batch batch = record.batches[k];
        if (batch.seq < seq && batch.committed() && batch.new_version.exists(stripe))
          return batch.new_version[stripe];
      end
      return 0;
    endfunction

    function int unsigned current_version(int stripe);
      return version_before(stripe, 32'h7fffffff);
    endfunction

    // Latest cycle by which the batch provably no longer held the stripe.
    // A committed write is incremented before its first line of that stripe
    // reaches mwr_, and every decision comes before the status flit and
    // before any of the batch's lines are written.
    function longint release_bound(occ_write_batch batch, int stripe);
      longint bound;
      if (!batch.committed())
        return batch.status_cycle;
      if (batch.writes_stripe(stripe)) begin
        bound = batch.status_cycle;
        foreach (batch.lines[i])
          if (batch.lines[i].stripe == stripe && batch.lines[i].write_cycle >= 0 &&
              batch.lines[i].write_cycle < bound)
            bound = batch.lines[i].write_cycle;
        return bound;
      end
      bound = batch.status_cycle;
      if (batch.first_write_cycle >= 0 && batch.first_write_cycle < bound)
        bound = batch.first_write_cycle;
      return bound;
    endfunction

    function bit held_possible(occ_write_batch batch);
      for (int i = 0; i < batch.read_count; i++)
        if (held_by_earlier(batch.read_stripe[i], batch.seq, batch.header_cycle))
          return 1;
      foreach (batch.lines[i])
        if (held_by_earlier(batch.lines[i].stripe, batch.seq, batch.lines[i].accept_cycle))
          return 1;
      return 0;
    endfunction

    function bit held_by_earlier(int stripe, int seq, longint lookup_after);
      occ_stripe_history record;
      if (!history.exists(stripe))
        return 0;
      record = history[stripe];
      foreach (record.batches[k])
        if (record.batches[k].seq < seq && lookup_after < release_bound(record.batches[k], stripe))
          return 1;
      return 0;
    endfunction

    // ========================================================================
    // Request flits at treq_
    // ========================================================================

    function occ_write_batch new_entry(logic [15:0] tag, logic [3:0] write_count, longint now);
      occ_write_batch batch = new();
      batch.seq = next_seq++;
      batch.tag = tag;
      batch.write_count_field = write_count;
      batch.header_cycle = now;
      write_queue.push_back(batch);
      by_tag[int'(tag)] = batch;
      return batch;
    endfunction

    function void cut_open_batch(longint now);
      if (open_batch == null)
        return;
      open_batch.cut = 1;
      open_batch.last_cycle = now;
      open_batch = null;
    endfunction

    function void request(flit_t flit, longint now);
      logic [1:0]  kind;
      logic [15:0] tag;
      occ_write_batch batch;
      kind = flit[SB_KIND +: 2];
      tag  = flit[SB_TAG +: 16];
      case (kind)

        REQ_READ_HEADER: begin
          int count;
          cut_open_batch(now);
          count = int'(flit[SB_LINE_COUNT +: 4]);
          if (count == 0 || count > 8) begin
            batch = new_entry(tag, 4'd0, now);
            batch.dropped = 1;
            batch.last_cycle = now;
          end else begin
            occ_read_batch read = new();
            read.serial = next_read++;
            read.tag = tag;
            read.count = count;
            read.header_cycle = now;
            read.writes_before = next_seq;
            for (int i = 0; i < count; i++) begin
              read.address[i] = flit[40*i +: 40];
              read.stripe[i] = stripe_index(read.address[i]);
              request_batch.push_back(read);
              request_line.push_back(i);
            end
            read_queue.push_back(read);
            read_by_tag[int'(tag)] = read;
          end
        end

        REQ_WRITE_HEADER: begin
          int read_count;
          int write_count;
          cut_open_batch(now);
          read_count  = int'(flit[SB_READ_COUNT +: 4]);
          write_count = int'(flit[SB_WRITE_COUNT +: 4]);
          batch = new_entry(tag, flit[SB_WRITE_COUNT +: 4], now);
          if (read_count > 7 || write_count > 8) begin
            batch.dropped = 1;
            batch.last_cycle = now;
          end else begin
            batch.read_count = read_count;
            batch.expected_lines = write_count;
            for (int i = 0; i < read_count; i++) begin
              batch.read_address[i] = flit[72*i +: 40];
              batch.read_version[i] = flit[72*i+40 +: 32];
              batch.read_stripe[i]  = stripe_index(batch.read_address[i]);
              add_history(batch.read_stripe[i], batch);
            end
            if (write_count == 0)
              batch.last_cycle = now;
            else
              open_batch = batch;
          end
        end

        default: begin
          if (kind == REQ_RESERVED)
            cut_open_batch(now);
          if (kind == REQ_WRITE_DATA && open_batch != null) begin
            occ_line line = new();
            line.index = open_batch.lines.size();
            line.address = flit[SB_LINE_ADDR +: 40];
            line.data = flit[LINE_BITS-1:0];
            line.stripe = stripe_index(line.address);
            line.accept_cycle = now;
            line.batch = open_batch;
            open_batch.lines.push_back(line);
            add_history(line.stripe, open_batch);
            if (line_by_serial.exists(int'(line.data[31:0])))
              fail($sformatf("bench reused line serial %0h", line.data[31:0]));
            line_by_serial[int'(line.data[31:0])] = line;
            if (open_batch.lines.size() == open_batch.expected_lines) begin
              open_batch.last_cycle = now;
              open_batch = null;
            end
          end else begin
            batch = new_entry(tag, 4'd0, now);
            batch.dropped = 1;
            batch.last_cycle = now;
          end
        end

      endcase
    endfunction

    // ========================================================================
    // Memory requests and writes
    // ========================================================================

    function void memory_write(flit_t flit, longint now);
      occ_line line;
      int serial;
      if (flit[FLIT_BITS-1:LINE_BITS+40] != '0)
        fail($sformatf("mwr_ sideband bits 63:40 not zero: %h", flit[FLIT_BITS-1:LINE_BITS+40]));
      total[7]++;
      serial = int'(flit[31:0]);
      if (!line_by_serial.exists(serial)) begin
        fail($sformatf("mwr_ of a line that no open batch sent: address %h serial %h",
                       flit[LINE_BITS +: 40], flit[31:0]));
        return;
      end
      line = line_by_serial[serial];
      if (line.address != flit[LINE_BITS +: 40])
        fail($sformatf("mwr_ address %h, expected %h (tag %h line %0d)",
                       flit[LINE_BITS +: 40], line.address, line.batch.tag, line.index));
      if (line.data != flit[LINE_BITS-1:0])
        fail($sformatf("mwr_ data differs from the data flit (tag %h line %0d)",
                       line.batch.tag, line.index));
      if (line.write_cycle >= 0)
        fail($sformatf("mwr_ line sent twice (tag %h line %0d)", line.batch.tag, line.index));
      if (line.batch.decided)
        fail($sformatf("mwr_ line after its batch's status flit (tag %h line %0d, reason %0d)",
                       line.batch.tag, line.index, line.batch.reason));
      if (line.batch.cut)
        fail($sformatf("mwr_ line of a malformed batch (tag %h line %0d)",
                       line.batch.tag, line.index));
      if (line.batch.last_cycle < 0)
        fail($sformatf("mwr_ line before its batch was complete (tag %h)", line.batch.tag));
      line.write_cycle = now;
      if (line.batch.first_write_cycle < 0)
        line.batch.first_write_cycle = now;
    endfunction

    function void memory_request(address_t address, logic [11:0] tag, line_t snapshot, longint now);
      occ_read_batch read;
      int line;
      if (request_batch.size() == 0) begin
        fail($sformatf("mrq_ request with none expected: address %h tag %h", address, tag));
        return;
      end
      read = request_batch.pop_front();
      line = request_line.pop_front();
      if (address != read.address[line])
        fail($sformatf("mrq_ address %h, expected %h (read tag %h line %0d)",
                       address, read.address[line], read.tag, line));
      if (tag != {read.tag[8:0], 3'(line)})
        fail($sformatf("mrq_ tag %h, expected %h", tag, {read.tag[8:0], 3'(line)}));
      read.request_cycle[line] = now;
      read.request_data[line] = snapshot;
      read.requests_seen++;
    endfunction

    // ========================================================================
    // Response flits at trsp_
    // ========================================================================

    function void response(flit_t flit, longint now);
      case (flit[SB_KIND +: 2])
        RSP_STATUS: status(flit, now);
        RSP_STAMP, RSP_DATA: read_response(flit, now);
        default: fail($sformatf("response flit of kind 3: %h", flit[FLIT_BITS-1:LINE_BITS]));
      endcase
    endfunction

    function void status(flit_t flit, longint now);
      occ_write_batch batch;
      logic [1:0] reason;
      bit committed;
      string name;

      if (write_queue.size() == 0) begin
        fail($sformatf("status flit with no write batch waiting: tag %h", flit[SB_TAG +: 16]));
        return;
      end
      batch = write_queue[0];
      name = $sformatf("status tag %h", batch.tag);
      if (batch.last_cycle < 0) begin
        fail($sformatf("%s: sent while its batch still expects data flits", name));
        return;
      end
      void'(write_queue.pop_front());

      // Sideband fields
      reason = flit[SB_REASON +: 2];
      committed = flit[SB_COMMITTED];
      if (flit[SB_TAG +: 16] != batch.tag)
        fail($sformatf("%s: tag %h out of order", name, flit[SB_TAG +: 16]));
      if (flit[SB_STATUS_WRITES +: 4] != batch.write_count_field)
        fail($sformatf("%s: write count %0d, expected %0d", name,
                       flit[SB_STATUS_WRITES +: 4], batch.write_count_field));
      if (flit[FLIT_BITS-1:SB_STATUS_WRITES+4] != '0)
        fail($sformatf("%s: unused sideband bits not zero", name));
      if (committed != (reason == REASON_COMMITTED))
        fail($sformatf("%s: committed bit %0d with reason %0d", name, committed, reason));
      outcome_count[reason]++;

      // Outcome against the allowed set
      if (batch.dropped || batch.cut) begin
        if (reason != REASON_MALFORMED)
          fail($sformatf("%s: reason %0d, expected malformed", name, reason));
      end else begin
        batch.mismatch = 0;
        for (int i = 0; i < batch.read_count; i++)
          if (version_before(batch.read_stripe[i], batch.seq) != batch.read_version[i])
            batch.mismatch = 1;
        batch.held_allowed = held_possible(batch);
        case (reason)
          REASON_COMMITTED:
            if (batch.mismatch)
              fail($sformatf("%s: committed with a read-set version that differs from the model's", name));
          REASON_VERSION:
            if (!batch.mismatch)
              fail($sformatf("%s: version mismatch, but every read-set version is current", name));
          REASON_HELD:
            if (!batch.held_allowed)
              fail($sformatf("%s: stripe held, but no earlier undecided batch shares a stripe", name));
          default:
            fail($sformatf("%s: malformed for a well-formed batch", name));
        endcase
      end

      batch.decided = 1;
      batch.reason = reason;
      batch.status_cycle = now;
      case (reason)
        REASON_COMMITTED: total[2]++;
        REASON_VERSION:   total[3]++;
        REASON_HELD:      total[4]++;
        default:          total[5]++;
      endcase

      // Payload and memory writes
      if (reason == REASON_COMMITTED && !batch.dropped && !batch.cut) begin
        foreach (batch.lines[i])
          if (!batch.new_version.exists(batch.lines[i].stripe))
            batch.new_version[batch.lines[i].stripe] = version_before(batch.lines[i].stripe, batch.seq) + 1;
        for (int i = 0; i < 16; i++) begin
          logic [31:0] expected;
          expected = (i < batch.lines.size()) ? 32'(batch.new_version[batch.lines[i].stripe]) : 32'd0;
          if (word_of(flit, i) != expected)
            fail($sformatf("%s: word %0d is %0d, expected %0d", name, i, word_of(flit, i), expected));
        end
        check_commit_writes(batch, name);
        commit_cycles.push_back(now);
      end else begin
        if (flit[LINE_BITS-1:0] != '0)
          fail($sformatf("%s: payload of an aborted batch not zero", name));
        foreach (batch.lines[i])
          if (batch.lines[i].write_cycle >= 0)
            fail($sformatf("%s: line %0d of an aborted batch reached mwr_", name, i));
      end

      check_reads();
    endfunction

    function void check_commit_writes(occ_write_batch batch, string name);
      occ_stripe_history record;
      foreach (batch.lines[i]) begin
        occ_line line = batch.lines[i];
        if (line.write_cycle < 0) begin
          fail($sformatf("%s: committed before line %0d reached mwr_", name, i));
          continue;
        end
        if (line.write_cycle >= batch.status_cycle)
          fail($sformatf("%s: status flit not after line %0d on mwr_", name, i));
        for (int j = 0; j < i; j++)
          if (batch.lines[j].stripe == line.stripe && batch.lines[j].write_cycle >= line.write_cycle)
            fail($sformatf("%s: lines %0d and %0d of one stripe out of data-flit order", name, j, i));

        // Earlier committed writer of the same stripe drains first
        record = history[line.stripe];
        for (int k = record.batches.size() - 1; k >= 0; k--) begin
          occ_write_batch earlier = record.batches[k];
          if (earlier.seq >= batch.seq || !earlier.committed() || !earlier.writes_stripe(line.stripe))
            continue;
          foreach (earlier.lines[m])
            if (earlier.lines[m].stripe == line.stripe && earlier.lines[m].write_cycle >= line.write_cycle)
              fail($sformatf("%s: line %0d reached mwr_ before tag %h's line of the same stripe",
                             name, i, earlier.tag));
          break;
        end
      end
    endfunction

    function void read_response(flit_t flit, longint now);
      occ_read_batch read;
      string name;
      if (read_queue.size() == 0) begin
        fail($sformatf("read response flit with no read batch waiting: kind %0d tag %h",
                       flit[SB_KIND +: 2], flit[SB_TAG +: 16]));
        return;
      end
      read = read_queue[0];
      name = $sformatf("read tag %h", read.tag);
      if (flit[SB_TAG +: 16] != read.tag)
        fail($sformatf("%s: response tag %h out of order", name, flit[SB_TAG +: 16]));

      if (!read.stamp_seen) begin
        if (flit[SB_KIND +: 2] != RSP_STAMP) begin
          fail($sformatf("%s: data flit before the stamp flit", name));
          return;
        end
        if (flit[SB_LINE_COUNT +: 4] != 4'(read.count))
          fail($sformatf("%s: stamp line count %0d, expected %0d", name, flit[SB_LINE_COUNT +: 4], read.count));
        if (flit[FLIT_BITS-1:SB_HELD_MASK+8] != '0)
          fail($sformatf("%s: unused stamp sideband bits not zero", name));
        read.held = flit[SB_HELD_MASK +: 8];
        for (int i = read.count; i < 8; i++)
          if (read.held[i])
            fail($sformatf("%s: held bit %0d beyond the line count", name, i));
        for (int i = 0; i < 16; i++) begin
          if (i < read.count)
            read.stamp_version[i] = word_of(flit, i);
          else if (word_of(flit, i) != 0)
            fail($sformatf("%s: stamp word %0d beyond the line count not zero", name, i));
        end
        read.stamp_seen = 1;
        read.stamp_cycle = now;
        total[6]++;
        check_queue.push_back(read);
      end else begin
        int line = read.data_seen;
        if (flit[SB_KIND +: 2] != RSP_DATA) begin
          fail($sformatf("%s: second stamp flit", name));
          return;
        end
        if (flit[SB_LINE_INDEX +: 3] != 3'(line))
          fail($sformatf("%s: data flit line index %0d, expected %0d", name, flit[SB_LINE_INDEX +: 3], line));
        if (flit[FLIT_BITS-1:SB_LINE_INDEX+3] != '0)
          fail($sformatf("%s: unused data sideband bits not zero", name));
        if (read.requests_seen <= line)
          fail($sformatf("%s: data flit %0d before its mrq_ request", name, line));
        else if (flit[LINE_BITS-1:0] != read.request_data[line])
          fail($sformatf("%s: data flit %0d differs from the memory's line %h", name, line, read.address[line]));
        read.data_seen++;
        if (read.data_seen == read.count)
          void'(read_queue.pop_front());
      end
      check_reads();
    endfunction

    // ========================================================================
    // Stamps, once every earlier write batch is decided
    // ========================================================================

    function void check_reads();
      while (check_queue.size() > 0) begin
        occ_read_batch read = check_queue[0];
        if (read.requests_seen < read.count)
          return;
        if (write_queue.size() > 0 && write_queue[0].seq < read.writes_before)
          return;
        void'(check_queue.pop_front());
        for (int i = 0; i < read.count; i++)
          check_stamp(read, i);
        read.checked = 1;
        reads_checked++;
      end
    endfunction

    function void check_stamp(occ_read_batch read, int line);
      occ_stripe_history record;
      int stripe;
      int unsigned expected;
      logic [31:0] seen;
      string name;
      stripe = read.stripe[line];
      expected = version_before(stripe, read.writes_before);
      seen = read.stamp_version[line];
      name = $sformatf("read tag %h line %0d (stripe %0d)", read.tag, line, stripe);
      record = history.exists(stripe) ? history[stripe] : null;

      if (!read.held[line]) begin
        if (seen != expected)
          fail($sformatf("%s: stamp %0d, expected %0d", name, seen, expected));
        if (record == null)
          return;
        foreach (record.batches[k]) begin
          occ_write_batch batch = record.batches[k];
          if (batch.seq >= read.writes_before || !batch.committed())
            continue;
          foreach (batch.lines[m])
            if (batch.lines[m].address == read.address[line]) begin
              if (batch.lines[m].write_cycle >= read.request_cycle[line])
                fail($sformatf("%s: stamp %0d newer than its data (mrq_ cycle %0d, tag %h line on mwr_ cycle %0d)",
                               name, seen, read.request_cycle[line], batch.tag, batch.lines[m].write_cycle));
            end
        end
      end else begin
        bit allowed = 0;
        held_stamps++;
        if (record != null)
          foreach (record.batches[k]) begin
            occ_write_batch holder = record.batches[k];
            bit later_commit = 0;
            if (holder.seq >= read.writes_before)
              continue;
            if (read.header_cycle >= release_bound(holder, stripe))
              continue;
            for (int j = k + 1; j < record.batches.size(); j++)
              if (record.batches[j].seq < read.writes_before && record.batches[j].committed())
                later_commit = 1;
            if (!later_commit && seen == version_before(stripe, holder.seq))
              allowed = 1;
          end
        if (!allowed)
          fail($sformatf("%s: held stamp %0d with no earlier undecided batch that explains it (current %0d)",
                         name, seen, expected));
      end
    endfunction

    // ========================================================================
    // Register view
    // ========================================================================

    // A write batch holds its batch number at most until its status flit,
    // and surely once one of its lines is on mwr_.
    function int writes_in_flight();
      return write_queue.size();
    endfunction

    function int writes_surely_in_flight();
      int count = 0;
      foreach (write_queue[i])
        if (write_queue[i].first_write_cycle >= 0)
          count++;
      return count;
    endfunction

    // A read batch holds its read slot at most until its stamp flit and
    // every mrq_ request have gone, and surely once one of them has.
    function int reads_in_flight();
      int count = 0;
      foreach (read_queue[i])
        if (!read_queue[i].stamp_seen || read_queue[i].requests_seen < read_queue[i].count)
          count++;
      return count;
    endfunction

    function int reads_surely_in_flight();
      int count = 0;
      foreach (read_queue[i])
        if ((read_queue[i].stamp_seen || read_queue[i].requests_seen > 0) &&
            !(read_queue[i].stamp_seen && read_queue[i].requests_seen == read_queue[i].count))
          count++;
      return count;
    endfunction

  endclass

endpackage
