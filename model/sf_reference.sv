package sf_reference;

  // SIZES
  localparam int NUM_PORTS = 4;
  localparam int NUM_SLICES = 4;
  localparam int NUM_AGENTS = 8;
  localparam int UPD_CREDITS = sf_pkg::UPD_CREDITS;
  localparam int IDLE_LATENCY = 8;
  localparam int SETTLE_CYCLES = 20;
  localparam int HISTORY_DEPTH = 64;
  localparam int TABLE_HISTORY_DEPTH = 32;
  localparam int TABLE_WAYS = 2;             // ways of a set in one agent's table

  // A sweep reads every one of the 256 sets, so two advances never lie closer than 256 cycles.
  localparam longint ADVANCE_SPACING_MIN = 256;

  // REGISTER MAP
  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] CTRL_OFFSET = 12'h004;
  localparam logic [11:0] EPOCH_INTERVAL_OFFSET = 12'h008;
  localparam logic [11:0] EPOCH_STATUS_OFFSET = 12'h00C;
  localparam logic [11:0] LOOKUP_COUNT_OFFSET = 12'h010;
  localparam logic [11:0] SKIP_COUNT_OFFSET = 12'h014;
  localparam logic [11:0] DROP_COUNT_OFFSET = 12'h018;
  localparam logic [11:0] EPOCH_COUNT_OFFSET = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h5346_0100;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] CTRL_MASK = 32'h0000_0001;
  localparam logic [31:0] EPOCH_INTERVAL_RESET = 32'h0000_1000;
  localparam logic [31:0] EPOCH_INTERVAL_MASK = 32'h00FF_FFFF;
  localparam logic [31:0] EPOCH_STATUS_MASK = 32'h0000_01F3;

  // ADDRESS HASH
  function automatic logic [7:0] tag_fold8(logic [33:0] line);
    return line[17:10] ^ line[25:18] ^ line[33:26];
  endfunction

  function automatic logic [1:0] tag_fold2(logic [33:0] line);
    logic [1:0] fold;
    fold = 2'b00;
    for (int bit_pair = 5; bit_pair < 17; bit_pair++) begin
      fold = fold ^ line[2*bit_pair +: 2];
    end
    return fold;
  endfunction

  function automatic logic [1:0] slice_of(logic [33:0] line);
    return line[1:0] ^ line[9:8] ^ tag_fold2(line);
  endfunction

  function automatic logic [7:0] set_of(logic [33:0] line);
    return line[9:2] ^ tag_fold8(line);
  endfunction

  // Keeps the tag and set bits and chooses line[1:0] so that the line falls in the slice.
  function automatic logic [33:0] line_in_slice(logic [33:0] line, logic [1:0] slice);
    logic [33:0] moved;
    moved = line;
    moved[1:0] = 2'b00;
    moved[1:0] = slice ^ slice_of(moved);
    return moved;
  endfunction

  function automatic logic [33:0] line_in_set(logic [33:0] line, logic [1:0] slice, logic [7:0] set);
    logic [33:0] moved;
    moved = line;
    moved[9:2] = set ^ tag_fold8(line);
    return line_in_slice(moved, slice);
  endfunction

  // PAYLOAD FIELDS
  function automatic logic [33:0] line_of(logic [95:0] payload);
    return payload[39:6];
  endfunction

  function automatic int requester_of(logic [95:0] payload);
    return int'(payload[58:56]);
  endfunction

  function automatic logic [7:0] requester_mask(logic [95:0] payload);
    return 8'b1 << payload[58:56];
  endfunction

  function automatic logic [7:0] target_of(logic [95:0] payload, logic [7:0] skip);
    return ~(8'b1 << payload[58:56]) & ~skip;
  endfunction

  // HISTORY RECORDS
  typedef struct {
    longint cycle;
    bit fill;
  } update_record;

  typedef struct {
    longint cycle;
    logic [33:0] line;
    bit fill;
  } table_record;

  typedef struct {
    logic [95:0] payload;
    longint cycle;
  } snoop_record;

  typedef struct {
    longint start;
    longint finish;
    longint value;
  } count_read;

  typedef struct {
    logic [11:0] word;
    longint start;
    longint finish;
    logic [31:0] value;
    bit refused;
    bit aborted;
  } register_write;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  class sf_reference_model;

    // Cycles are the bench's core_clk edge numbers, and a transfer sampled at edge n happened in cycle n.
    update_record history[logic [36:0]][$];
    bit history_trimmed[logic [36:0]];
    table_record table_history[NUM_AGENTS][NUM_SLICES][$];
    longint table_trimmed[NUM_AGENTS][NUM_SLICES];   // cycle of the newest record dropped, or -1
    snoop_record pending[NUM_PORTS][$];
    longint resets[$];
    count_read epoch_reads[$];
    register_write writes[$];
    bit reset_window;
    longint slice_first_skip[NUM_SLICES];
    string slice_first_skip_text[NUM_SLICES];
    longint slice_swept[NUM_SLICES];
    longint quiet_from;

    // COUNTERS SINCE THE LAST CORE RESET
    longint lookups;
    longint lookups_in_reset;
    longint skipped_agents;
    longint skipped_in_reset;
    longint inserts;
    longint dropped_by_reset;
    longint required_skips;
    logic [7:0] last_undetermined;
    logic [7:0] last_expected_target;

    function new();
      reset_window = 0;
      lookups = 0;
      lookups_in_reset = 0;
      skipped_agents = 0;
      skipped_in_reset = 0;
      inserts = 0;
      dropped_by_reset = 0;
      required_skips = 0;
      quiet_from = NEVER;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        slice_first_skip[slice] = -1;
        slice_swept[slice] = NEVER;
      end
      for (int agent = 0; agent < NUM_AGENTS; agent++) begin
        for (int slice = 0; slice < NUM_SLICES; slice++) begin
          table_trimmed[agent][slice] = -1;
        end
      end
      resets.push_back(0);
    endfunction

    // RESETS
    function void core_reset_asserted(longint cycle);
      resets.push_back(cycle);
      reset_window = 1;
      lookups = 0;
      lookups_in_reset = 0;
      skipped_agents = 0;
      skipped_in_reset = 0;
      inserts = 0;
      quiet_from = NEVER;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        slice_first_skip[slice] = -1;
        slice_swept[slice] = NEVER;
      end
    endfunction

    // Snoops still expected when the reset has finished were cleared by it.
    function int core_reset_finished();
      int cleared;
      cleared = 0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        cleared += pending[port].size();
        pending[port].delete();
      end
      reset_window = 0;
      dropped_by_reset += cleared;
      return cleared;
    endfunction

    function longint last_reset_before(longint cycle);
      for (int index = resets.size() - 1; index >= 0; index--) begin
        if (resets[index] <= cycle) begin
          return resets[index];
        end
      end
      return 0;
    endfunction

    function bit reset_between(longint first, longint last);
      foreach (resets[index]) begin
        if (resets[index] > 0 && resets[index] >= first && resets[index] <= last) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // QUIET PERIODS
    // The bench declares the block quiet once its traffic has stopped and drained, and withdraws it
    // when any traffic pattern starts. Only then are skips and counts exact.
    function void quiet_started(longint cycle);
      quiet_from = cycle;
    endfunction

    function void quiet_ended();
      quiet_from = NEVER;
    endfunction

    function bit quiet_since(longint cycle);
      return quiet_from != NEVER && quiet_from <= cycle;
    endfunction

    // UPDATES
    function void update_accepted(int agent, logic [33:0] line, bit fill, longint cycle);
      logic [36:0] key;
      update_record entry;
      table_record place;
      int slice;
      key = {agent[2:0], line};
      entry.cycle = cycle;
      entry.fill = fill;
      history[key].push_back(entry);
      if (history[key].size() > HISTORY_DEPTH) begin
        void'(history[key].pop_front());
        history_trimmed[key] = 1;
      end
      slice = int'(slice_of(line));
      place.cycle = cycle;
      place.line = line;
      place.fill = fill;
      table_history[agent][slice].push_back(place);
      if (table_history[agent][slice].size() > TABLE_HISTORY_DEPTH) begin
        table_trimmed[agent][slice] = table_history[agent][slice].pop_front().cycle;
      end
      if (!fill) begin
        inserts++;
      end
    endfunction

    // REGISTER WRITES
    // A write counts from its start, since the core may perform it at any point of the access.
    function int write_started(logic [11:0] word, logic [31:0] value, longint start);
      register_write entry;
      entry.word = word;
      entry.start = start;
      entry.finish = NEVER;
      entry.value = value;
      entry.refused = 0;
      entry.aborted = 0;
      writes.push_back(entry);
      return writes.size() - 1;
    endfunction

    // A write answered with pslverr never takes effect. One cut by the APB reset may have.
    function void write_finished(int index, longint finish, bit refused, bit aborted);
      writes[index].finish = finish;
      writes[index].refused = refused;
      writes[index].aborted = aborted;
    endfunction

    // Returns 1 when the register is known to hold this value over the whole span: the last write
    // before the span finished in time, and none overlaps it.
    function bit register_known(logic [11:0] word, logic [31:0] reset_value, logic [31:0] mask, logic [31:0] value,
                                longint first, longint last);
      logic [31:0] held;
      bit uncertain;
      longint reset_cycle;
      reset_cycle = last_reset_before(first);
      if (reset_between(first, last)) begin
        return 0;
      end
      held = reset_value;
      uncertain = 0;
      foreach (writes[index]) begin
        if (writes[index].word != word || writes[index].refused || writes[index].start < reset_cycle) begin
          continue;
        end
        if (writes[index].start > last) begin
          continue;
        end
        if (writes[index].finish > first) begin
          return 0;
        end
        held = writes[index].value & mask;
        uncertain = writes[index].aborted;
      end
      return !uncertain && held == (value & mask);
    endfunction

    function bit known_disabled(longint first, longint last);
      return register_known(CTRL_OFFSET, CTRL_RESET, CTRL_MASK, 32'h0, first, last);
    endfunction

    function bit known_enabled(longint first, longint last);
      return register_known(CTRL_OFFSET, CTRL_RESET, CTRL_MASK, 32'h1, first, last);
    endfunction

    // Least EPOCH_INTERVAL that can govern an interval that starts between the two cycles.
    function longint interval_least(longint first, longint last);
      longint least;
      longint reset_cycle;
      reset_cycle = last_reset_before(first);
      least = longint'(EPOCH_INTERVAL_RESET);
      foreach (writes[index]) begin
        if (writes[index].word != EPOCH_INTERVAL_OFFSET || writes[index].refused || writes[index].start < reset_cycle) begin
          continue;
        end
        if (writes[index].finish <= first) begin
          least = longint'(writes[index].value & EPOCH_INTERVAL_MASK);
        end else if (writes[index].start <= last && longint'(writes[index].value & EPOCH_INTERVAL_MASK) < least) begin
          least = longint'(writes[index].value & EPOCH_INTERVAL_MASK);
        end
      end
      return least;
    endfunction

    // Advances after the first cycle lie at least the larger of the interval and a sweep apart.
    function longint advances_most(longint first, longint last);
      longint spacing;
      spacing = interval_least(first, last);
      if (spacing < ADVANCE_SPACING_MIN) begin
        spacing = ADVANCE_SPACING_MIN;
      end
      return (last - first) / spacing + 1;
    endfunction

    // EPOCH KNOWLEDGE FROM REGISTER READS
    function string epoch_count_read(longint start, longint finish, longint value);
      count_read entry;
      longint reset_cycle;
      string fault;
      fault = "";
      if (reset_between(start, finish + 4)) begin
        return "";
      end
      reset_cycle = last_reset_before(start);
      if (epoch_reads.size() != 0 && !reset_between(epoch_reads[epoch_reads.size() - 1].start, finish)
          && value < epoch_reads[epoch_reads.size() - 1].value) begin
        fault = $sformatf("EPOCH_COUNT fell from %0d to %0d with no core reset", epoch_reads[epoch_reads.size() - 1].value, value);
      end
      if (value > advances_most(reset_cycle, finish)) begin
        fault = $sformatf("EPOCH_COUNT reads %0d in cycle %0d, more than %0d advances since the core reset in cycle %0d allow with EPOCH_INTERVAL of at least %0d",
                          value, finish, advances_most(reset_cycle, finish), reset_cycle, interval_least(reset_cycle, finish));
      end
      foreach (epoch_reads[index]) begin
        if (epoch_reads[index].start < reset_cycle || reset_between(epoch_reads[index].start, finish)) begin
          continue;
        end
        if (value - epoch_reads[index].value > advances_most(epoch_reads[index].start, finish)) begin
          fault = $sformatf("EPOCH_COUNT rose from %0d to %0d between cycles %0d and %0d, faster than EPOCH_INTERVAL (at least %0d) and the sweeps allow",
                            epoch_reads[index].value, value, epoch_reads[index].start, finish,
                            interval_least(epoch_reads[index].start, finish));
          break;
        end
      end
      entry.start = start;
      entry.finish = finish;
      entry.value = value;
      epoch_reads.push_back(entry);
      return fault;
    endfunction

    // Counts the advances that certainly lie between two cycles. A read started after the first
    // bounds the count from above there, and a read finished before the second bounds it from below.
    function longint advances_known_between(longint first, longint last);
      longint above;
      longint below;
      bit have_above;
      bit have_below;
      have_above = 0;
      have_below = 0;
      above = 0;
      below = 0;
      foreach (epoch_reads[index]) begin
        if (!have_above && epoch_reads[index].start >= first) begin
          above = epoch_reads[index].value;
          have_above = 1;
        end
        if (epoch_reads[index].finish <= last && epoch_reads[index].start >= first) begin
          below = epoch_reads[index].value;
          have_below = 1;
        end
      end
      if (!have_above || !have_below) begin
        return 0;
      end
      return below - above;
    endfunction

    // With EPOCH_STATUS[8] at 0 no advance has happened since the core reset, so bit 4 + k says
    // whether slice k has finished its first sweep. A slice may skip from then on.
    function string epoch_status_read(longint start, longint finish, logic [31:0] value);
      string fault;
      fault = "";
      if (reset_between(start, finish + 4)) begin
        return "";
      end
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        if (value[8] || value[4 + slice]) begin
          if (slice_swept[slice] > finish) begin
            slice_swept[slice] = finish;
          end
        end else if (slice_first_skip[slice] >= 0 && slice_first_skip[slice] <= start) begin
          slice_first_skip[slice] = -2;
          fault = {fault, $sformatf("EPOCH_STATUS reads %03h from cycle %0d, so slice %0d has not finished its first sweep since the core reset in cycle %0d, but %s; ",
                                    value, start, slice, resets[resets.size() - 1], slice_first_skip_text[slice])};
        end
      end
      return fault;
    endfunction

    // SKIP RULE
    // A skip is legal only when the agent's latest clean-miss for the line came after its latest
    // fill that transferred no later than the snoop, after the last core reset and before the snoop
    // left snp_out, and is not known to lie two epoch advances before the snoop. Returns why a skip
    // is false, or "" when it is legal.
    function string skip_fault(int agent, logic [33:0] line, longint snoop_cycle, longint out_cycle);
      logic [36:0] key;
      longint reset_cycle;
      longint clean_miss;
      longint advances;
      key = {agent[2:0], line};
      reset_cycle = last_reset_before(snoop_cycle);
      clean_miss = -1;
      if (history.exists(key)) begin
        for (int index = history[key].size() - 1; index >= 0; index--) begin
          update_record entry;
          entry = history[key][index];
          if (entry.cycle >= out_cycle) begin
            continue;
          end
          if (entry.cycle < reset_cycle) begin
            break;
          end
          if (!entry.fill) begin
            clean_miss = entry.cycle;
            break;
          end
          if (entry.cycle <= snoop_cycle) begin
            return $sformatf("agent %0d filled line %09h in cycle %0d, no later clean-miss", agent, line, entry.cycle);
          end
        end
      end
      if (clean_miss < 0) begin
        if (history_trimmed.exists(key)) begin
          return $sformatf("history of agent %0d line %09h too short to judge the skip", agent, line);
        end
        return $sformatf("agent %0d sent no clean-miss for line %09h since the core reset", agent, line);
      end
      advances = advances_known_between(clean_miss, snoop_cycle);
      if (advances >= 2) begin
        return $sformatf("agent %0d clean-miss for line %09h in cycle %0d is %0d epoch advances old", agent, line, clean_miss, advances);
      end
      return "";
    endfunction

    // A skip is required when the agent's latest update for the line before the snoop is a
    // clean-miss that came at least SETTLE_CYCLES earlier in a quiet period, after its slice had
    // finished the first sweep, with filtering on and at most one advance since. The clean-miss must
    // not meet other updates of the agent in its slice's queue. A set holds TABLE_WAYS lines, and an
    // insert replaces a live line only when every way holds one. So while the agent's clean-misses
    // since the core reset name at most TABLE_WAYS lines of this set, the line stays held. Otherwise
    // no other line of the agent may have been inserted into the same set since, because either way
    // may be replaced. Returns why the skip is required, or "".
    function string skip_required(int agent, logic [33:0] line, longint snoop_cycle, longint out_cycle);
      logic [36:0] key;
      int slice;
      update_record latest;
      bit found;
      bit set_has_room;
      longint reset_cycle;
      logic [33:0] set_lines [$];
      key = {agent[2:0], line};
      slice = int'(slice_of(line));
      found = 0;
      if (!history.exists(key)) begin
        return "";
      end
      for (int index = history[key].size() - 1; index >= 0; index--) begin
        if (history[key][index].cycle <= snoop_cycle) begin
          latest = history[key][index];
          found = 1;
          break;
        end
      end
      if (!found || latest.fill || snoop_cycle - latest.cycle < SETTLE_CYCLES) begin
        return "";
      end
      if (latest.cycle < last_reset_before(snoop_cycle) || reset_between(latest.cycle, out_cycle)) begin
        return "";
      end
      if (!quiet_since(latest.cycle - SETTLE_CYCLES) || slice_swept[slice] > latest.cycle) begin
        return "";
      end
      if (!known_enabled(snoop_cycle, out_cycle) || advances_most(latest.cycle, snoop_cycle) > 1) begin
        return "";
      end
      // The lines of this set that the agent's clean-misses named from the core reset to the snoop's
      // output, counted only while the table's record reaches back to the reset.
      reset_cycle = last_reset_before(snoop_cycle);
      set_has_room = 0;
      if (table_trimmed[agent][slice] < reset_cycle) begin
        set_lines.push_back(line);
        foreach (table_history[agent][slice][index]) begin
          table_record other;
          other = table_history[agent][slice][index];
          if (other.cycle >= reset_cycle && other.cycle <= out_cycle && !other.fill
              && set_of(other.line) == set_of(line) && !(other.line inside {set_lines})) begin
            set_lines.push_back(other.line);
          end
        end
        set_has_room = set_lines.size() <= TABLE_WAYS;
      end
      foreach (table_history[agent][slice][index]) begin
        table_record other;
        other = table_history[agent][slice][index];
        if (other.cycle >= latest.cycle - SETTLE_CYCLES && other.cycle < latest.cycle) begin
          return "";
        end
        if (!set_has_room && other.cycle > latest.cycle && other.cycle <= snoop_cycle && other.line != line && !other.fill
            && set_of(other.line) == set_of(line)) begin
          return "";
        end
      end
      if (set_lines.size() > 1 && set_has_room) begin
        return $sformatf("agent %0d sent a clean-miss for line %09h in cycle %0d, and its set holds %0d lines of the agent",
                         agent, line, latest.cycle, set_lines.size());
      end
      return $sformatf("agent %0d sent a clean-miss for line %09h in cycle %0d", agent, line, latest.cycle);
    endfunction

    // SNOOP ORDER AND TARGETS
    function void snoop_accepted(int port, logic [95:0] payload, longint cycle);
      snoop_record entry;
      entry.payload = payload;
      entry.cycle = cycle;
      pending[port].push_back(entry);
    endfunction

    function int outstanding(int port);
      return pending[port].size();
    endfunction

    function int outstanding_all();
      int count;
      count = 0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        count += pending[port].size();
      end
      return count;
    endfunction

    function longint head_cycle(int port);
      if (pending[port].size() == 0) begin
        return -1;
      end
      return pending[port][0].cycle;
    endfunction

    function int find_pending(int port, logic [95:0] payload);
      foreach (pending[port][index]) begin
        if (pending[port][index].payload == payload) begin
          return index;
        end
      end
      return -1;
    endfunction

    // Checks one snoop leaving snp_out<port> and returns the faults found, or "" when there are none.
    // Snoops leave each port in the order they were accepted, with the payload unchanged and the
    // requester never targeted. Every skip must be legal, and in a quiet period every required skip
    // must be there.
    function string snoop_delivered(int port, logic [95:0] payload, logic [7:0] target, longint cycle,
                                    output longint snoop_cycle);
      string faults;
      int place;
      int slice;
      snoop_record entry;
      logic [7:0] skip;
      logic [7:0] expected_skip;
      faults = "";
      snoop_cycle = -1;
      last_undetermined = '0;
      place = find_pending(port, payload);
      if (place < 0) begin
        return $sformatf("port %0d delivered a snoop that was never accepted or was already delivered (payload %024h)", port, payload);
      end
      if (place > 0 && !reset_window) begin
        faults = $sformatf("port %0d delivered the snoop accepted in cycle %0d ahead of %0d older ones (first accepted in cycle %0d)",
                           port, pending[port][place].cycle, place, pending[port][0].cycle);
      end
      entry = pending[port][place];
      for (int index = 0; index <= place; index++) begin
        void'(pending[port].pop_front());
      end
      snoop_cycle = entry.cycle;
      slice = int'(slice_of(line_of(payload)));

      if (reset_window) begin
        lookups_in_reset++;
      end else begin
        lookups++;
      end
      skip = ~target & ~requester_mask(payload);
      if ($isunknown(target)) begin
        faults = {faults, $sformatf(" target %08b has unknown bits;", target)};
      end else if (target !== target_of(payload, skip)) begin
        faults = {faults, $sformatf(" target %08b has the requester bit %0d set;", target, requester_of(payload))};
      end
      if (reset_window) begin
        skipped_in_reset += $countones(skip);
      end else begin
        skipped_agents += $countones(skip);
      end
      if (skip != 0) begin
        if (entry.cycle >= last_reset_before(cycle) && slice_first_skip[slice] == -1) begin
          slice_first_skip[slice] = cycle;
          slice_first_skip_text[slice] = $sformatf("the snoop accepted on port %0d in cycle %0d for line %09h left in cycle %0d with skip %08b",
                                                   port, entry.cycle, line_of(payload), cycle, skip);
        end
      end
      // An agent that the skip rule leaves open keeps its seen bit in the expected skip, so the
      // expected target is exact only where last_undetermined is 0.
      expected_skip = skip;
      for (int agent = 0; agent < NUM_AGENTS; agent++) begin
        string forbidden;
        string required;
        if (agent == requester_of(payload)) begin
          continue;
        end
        forbidden = skip_fault(agent, line_of(payload), entry.cycle, cycle);
        if (forbidden == "" && known_disabled(entry.cycle, cycle)) begin
          forbidden = $sformatf("agent %0d skipped for a snoop accepted in cycle %0d while CTRL.enable is 0", agent, entry.cycle);
        end
        if (forbidden != "") begin
          expected_skip[agent] = 1'b0;
        end
        if (skip[agent] && forbidden != "") begin
          faults = {faults, " false skip: ", forbidden, ";"};
        end
        if (!reset_window) begin
          required = skip_required(agent, line_of(payload), entry.cycle, cycle);
          if (required != "") begin
            required_skips++;
            expected_skip[agent] = 1'b1;
          end
          if (required != "" && !skip[agent]) begin
            faults = {faults, " missed skip: ", required, $sformatf(", and the snoop from agent %0d accepted in cycle %0d targets it;",
                                                                    requester_of(payload), entry.cycle)};
          end
          if (forbidden == "" && required == "") begin
            last_undetermined[agent] = 1'b1;
          end
        end
      end
      last_expected_target = target_of(payload, expected_skip);
      return faults;
    endfunction

  endclass

endpackage
