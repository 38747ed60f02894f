// ============================================================================
// occ_stimulus.sv : random source and request flit builders
// ============================================================================

package occ_stimulus_pkg;

  import occ_pkg::*;
  import occ_model_pkg::*;

  // ==========================================================================
  // Random source
  // ==========================================================================

  // Own generator, so that every simulator draws the same sequence
  class occ_random;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h2545_f491 : seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      return next() % limit;
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction

    function line_t line();
      line_t value;
      for (int i = 0; i < 16; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction

    function flit_t flit();
      flit_t value;
      for (int i = 0; i < 18; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  // ==========================================================================
  // Request flits
  // ==========================================================================

  // Fields that a flit does not use are filled with random bits, which the
  // validator must ignore. Line data carries a serial number in its low word
  // so that every memory write can be traced to its data flit.
  class occ_stimulus;
    occ_random   random;
    int unsigned next_tag;
    int unsigned next_serial = 1;
    address_t    hot_lines [$];

    function new(int unsigned seed);
      random = new(seed);
      next_tag = random.below(4096) << 2;
      for (int i = 0; i < 24; i++)
        hot_lines.push_back(line_in_stripe(41 + 9 * (i % 6), i / 6));
    endfunction

    function logic [15:0] new_tag();
      next_tag++;
      return 16'(next_tag);
    endfunction

    function line_t new_line_data();
      line_t data = random.line();
      data[31:0] = next_serial;
      next_serial++;
      return data;
    endfunction

    function flit_t read_header(logic [15:0] tag, address_t lines [$]);
      flit_t value = random.flit();
      value[SB_KIND +: 2] = REQ_READ_HEADER;
      value[SB_TAG +: 16] = tag;
      value[SB_LINE_COUNT +: 4] = 4'(lines.size());
      foreach (lines[i])
        value[40*i +: 40] = lines[i];
      return value;
    endfunction

    function flit_t write_header(logic [15:0] tag, address_t reads [$], logic [31:0] versions [$],
                                 int write_count);
      flit_t value = random.flit();
      value[SB_KIND +: 2] = REQ_WRITE_HEADER;
      value[SB_TAG +: 16] = tag;
      value[SB_READ_COUNT +: 4] = 4'(reads.size());
      value[SB_WRITE_COUNT +: 4] = 4'(write_count);
      foreach (reads[i]) begin
        value[72*i +: 40] = reads[i];
        value[72*i+40 +: 32] = versions[i];
      end
      return value;
    endfunction

    function flit_t write_data(logic [15:0] tag, address_t address);
      flit_t value = random.flit();
      value[LINE_BITS-1:0] = new_line_data();
      value[SB_KIND +: 2] = REQ_WRITE_DATA;
      value[SB_TAG +: 16] = tag;
      value[SB_LINE_ADDR +: 40] = address;
      return value;
    endfunction

    function address_t random_address(int hot_percent);
      address_t address;
      if (random.below(100) < hot_percent)
        return hot_lines[random.below(hot_lines.size())];
      address = {random.next(), random.next()};
      return address;
    endfunction
  endclass

endpackage
