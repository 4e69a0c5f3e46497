// Reference model of Eresma-BTB as seen at its ports
//
// The model follows every accepted line through filter, predecode and
// compaction at once, and keeps the candidates of each bank pending until the
// bench calls settle() in a quiet phase, because the port order of insertions
// and lookups is free until then. A set whose outcome depends on that order
// becomes unknown and is only checked by properties until the next core reset.
package eresma_model_pkg;

  typedef struct packed {
    logic        valid;
    logic [13:0] tag;
    logic [29:0] target;
    logic [1:0]  branch_type;
  } entry_t;

  typedef struct {
    entry_t     way [4];
    logic [2:0] plru;
    logic [2:0] plru_known;
  } set_state_t;

  typedef struct {
    int unsigned bank;
    int unsigned set;
    logic [13:0] tag;
    logic [29:0] target;
    logic [1:0]  branch_type;
    logic [47:0] pc;
    longint      accepted;
    bit          discard;
  } candidate_t;

  typedef struct packed {
    logic        hit;
    logic [1:0]  branch_type;
    logic [47:0] target;
  } answer_t;

  typedef struct {
    longint cycle;
    int     half;
    logic [24:0] key;
  } mark_t;

  // One push into a bank's victim filter, with the half and the settle window
  // that made it
  typedef struct {
    logic [22:0] key;
    int          half;
    int          window;
  } eviction_t;

  typedef enum int {
    OUTCOME_INSERTED,
    OUTCOME_DUPLICATE,
    OUTCOME_REJECTED,
    OUTCOME_PROTECTED,
    OUTCOME_UNKNOWN
  } outcome_t;

  typedef struct {
    longint unsigned lines_accepted;
    longint unsigned lines_filtered;
    longint unsigned candidates_found;
    longint unsigned out_of_region;
    longint unsigned over_six;
    longint unsigned lines_staged;
    longint unsigned dispatched;
  } top_counters_t;

  typedef struct {
    longint unsigned insertions;
    longint unsigned duplicates;
    longint unsigned age_drops;
    longint unsigned lookups;
    longint unsigned hits;
    longint unsigned victim_rejects;
    longint unsigned protected_drops;
    longint unsigned marks_written;
    longint unsigned mark_full_misses;
    longint unsigned write_retries;
  } bank_counters_t;

  // Address mapping
  function automatic int unsigned bank_of(logic [47:0] pc);
    logic [1:0] bank;
    bank = pc[5:4] ^ pc[7:6];
    return bank;
  endfunction

  function automatic int unsigned set_of(logic [47:0] pc);
    return pc[14:6];
  endfunction

  function automatic int unsigned half_of(int unsigned set);
    logic [8:0] bits;
    bits = set[8:0];
    return bits[0] ^ bits[2];
  endfunction

  function automatic logic [11:0] fold_of(logic [47:0] pc);
    return pc[26:15] ^ pc[38:27] ^ {3'b000, pc[47:39]};
  endfunction

  function automatic logic [13:0] tag_of(logic [47:0] pc);
    return {pc[3:2], fold_of(pc)};
  endfunction

  function automatic logic [24:0] key_of(int unsigned bank, int unsigned set, logic [13:0] tag);
    logic [1:0] bank_bits;
    logic [8:0] set_bits;
    bank_bits = bank[1:0];
    set_bits = set[8:0];
    return {bank_bits, set_bits, tag};
  endfunction

  // Predecode of one slot; returns 1 for a direct branch
  function automatic bit decode(input logic [31:0] word, input logic [47:0] pc,
                                output logic [1:0] branch_type, output logic [33:0] sum);
    logic [33:0] offset;
    bit found;
    found = 1'b1;
    branch_type = 2'd0;
    offset = '0;
    if (word[31:26] == 6'b000101) begin
      branch_type = 2'd0;
      offset = {{6{word[25]}}, word[25:0], 2'b00};
    end else if (word[31:26] == 6'b100101) begin
      branch_type = 2'd1;
      offset = {{6{word[25]}}, word[25:0], 2'b00};
    end else if (word[31:24] == 8'b01010100 && word[4] == 1'b0) begin
      branch_type = 2'd2;
      offset = {{13{word[23]}}, word[23:5], 2'b00};
    end else if (word[30:25] == 6'b011010) begin
      branch_type = 2'd3;
      offset = {{13{word[23]}}, word[23:5], 2'b00};
    end else if (word[30:25] == 6'b011011) begin
      branch_type = 2'd3;
      offset = {{18{word[18]}}, word[18:5], 2'b00};
    end else begin
      found = 1'b0;
    end
    sum = {2'b00, pc[31:0]} + offset;
    return found;
  endfunction

  // Pseudo-LRU: b0 picks the LRU pair, b1 and b2 the LRU way within each pair
  function automatic int plru_way(logic [2:0] bits);
    if (bits[0])
      return bits[2] ? 3 : 2;
    return bits[1] ? 1 : 0;
  endfunction

  function automatic bit plru_way_known(logic [2:0] bits, logic [2:0] known);
    if (!known[0])
      return 1'b0;
    return bits[0] ? known[2] : known[1];
  endfunction

  function automatic void plru_touch(inout logic [2:0] bits, inout logic [2:0] known, input int way);
    if (way < 2) begin
      bits[0] = 1'b1;
      bits[1] = (way == 0);
      known[1:0] = 2'b11;
    end else begin
      bits[0] = 1'b0;
      bits[2] = (way == 2);
      known[2] = 1'b1;
      known[0] = 1'b1;
    end
  endfunction

  function automatic answer_t answer_of(set_state_t state, logic [47:0] addr, output int way);
    answer_t answer;
    logic [11:0] fold;
    bit found;
    answer = '0;
    way = -1;
    found = 1'b0;
    fold = fold_of(addr);
    for (int slot = int'(addr[3:2]); slot < 4; slot++) begin
      for (int w = 0; w < 4; w++) begin
        if (!found && state.way[w].valid && state.way[w].tag == {slot[1:0], fold}) begin
          found = 1'b1;
          way = w;
          answer.hit = 1'b1;
          answer.branch_type = state.way[w].branch_type;
          answer.target = {addr[47:32], state.way[w].target, 2'b00};
        end
      end
    end
    return answer;
  endfunction

  class eresma_model;

    bit final_revision;
    int queue_depth;
    bit trace;

    // Configuration
    bit fill_enable;
    bit filter_enable;
    bit bank_enable [4];

    // Recent-line filter
    logic [41:0] filter_lines [$];
    bit filter_known;
    bit seen_line [logic [41:0]];

    // Banks
    set_state_t sets [4][512];
    bit set_known [4][512];
    bit contested [4][512];
    candidate_t pending [4][512][$];
    int unsigned pending_order [4][$];
    int pending_count [4];
    eviction_t victim_fifo [4][$];
    bit fifo_known [4];
    int window;
    int window_candidates [4][2];
    int key_count [logic [24:0]];
    bit reported [logic [24:0]];
    logic [31:0] reported_content [logic [24:0]];
    mark_t marks [4][$];
    bit retry_possible [4];
    bit mark_full_exact [4];

    // What the bench has sent, for property checks
    bit history [logic [56:0]];
    logic [43:0] key_block [logic [24:0]];

    top_counters_t top;
    bank_counters_t bank [4];

    longint last_lookup_half [4][2];
    longint rise_cycle;
    bit in_reset;

    string errors [$];

    // How each answered lookup was judged
    int exact_lookups;
    int ordered_lookups;
    int property_lookups;


    function new(bit final_revision = 1'b0, int queue_depth = 16);
      this.final_revision = final_revision;
      this.queue_depth = queue_depth;
      window = 0;
      exact_lookups = 0;
      ordered_lookups = 0;
      property_lookups = 0;
      reset_axi();
      reset_core(0);
      release_core(0);
    endfunction

    function void error(string message);
      errors.push_back(message);
    endfunction

    function void reset_axi();
      fill_enable = 1'b1;
      filter_enable = 1'b1;
      for (int b = 0; b < 4; b++)
        bank_enable[b] = 1'b1;
    endfunction

    function void reset_core(longint cycle);
      top = '{default: 0};
      for (int b = 0; b < 4; b++) begin
        bank[b] = '{default: 0};
        for (int s = 0; s < 512; s++) begin
          for (int w = 0; w < 4; w++)
            sets[b][s].way[w] = '0;
          sets[b][s].plru = 3'b000;
          sets[b][s].plru_known = 3'b111;
          set_known[b][s] = 1'b1;
          contested[b][s] = 1'b0;
          pending[b][s].delete();
        end
        pending_order[b].delete();
        pending_count[b] = 0;
        victim_fifo[b].delete();
        fifo_known[b] = 1'b1;
        marks[b].delete();
        retry_possible[b] = 1'b0;
        mark_full_exact[b] = 1'b1;
        last_lookup_half[b][0] = -1;
        last_lookup_half[b][1] = -1;
      end
      filter_lines.delete();
      filter_known = 1'b1;
      seen_line.delete();
      key_count.delete();
      reported.delete();
      reported_content.delete();
      history.delete();
      in_reset = 1'b1;
      rise_cycle = cycle;
    endfunction

    function void release_core(longint cycle);
      in_reset = 1'b0;
      rise_cycle = cycle;
    endfunction

    function void clear_top_counters();
      top = '{default: 0};
    endfunction

    function void clear_bank_counters(int b);
      bank[b] = '{default: 0};
      mark_full_exact[b] = 1'b1;
      retry_possible[b] = 1'b0;
    endfunction

    function void write_control(logic [31:0] value);
      fill_enable = value[0];
      filter_enable = value[1];
    endfunction

    function void write_bank_control(int b, logic [31:0] value);
      bank_enable[b] = value[0];
    endfunction

    // Line fill
    function void accept_line(longint cycle, logic [47:0] addr, logic [511:0] data);
      logic [41:0] line;
      int kept;
      candidate_t candidate;
      bit filtered;
      top.lines_accepted++;
      if (!fill_enable)
        return;

      line = addr[47:6];
      if (filter_enable) begin
        filtered = 1'b0;
        if (filter_known) begin
          foreach (filter_lines[i])
            if (filter_lines[i] == line)
              filtered = 1'b1;
        end else if (seen_line.exists(line)) begin
          error($sformatf("bench: line 0x%0h repeated while the filter state is unknown", {line, 6'b0}));
        end
        if (filtered) begin
          top.lines_filtered++;
          return;
        end
        filter_lines.push_back(line);
        if (filter_lines.size() > 16)
          void'(filter_lines.pop_front());
        if (!filter_known && filter_lines.size() == 16)
          filter_known = 1'b1;
      end else if (filter_known) begin
        filter_known = 1'b0;
        filter_lines.delete();
      end
      seen_line[line] = 1'b1;

      kept = 0;
      for (int i = 0; i < 16; i++) begin
        logic [47:0] pc;
        logic [1:0] branch_type;
        logic [33:0] sum;
        pc = {line, 6'b0} + 48'(4 * i);
        if (decode(data[32*i +: 32], pc, branch_type, sum)) begin
          top.candidates_found++;
          if (sum[33:32] != 2'b00) begin
            top.out_of_region++;
          end else if (kept == 6) begin
            top.over_six++;
          end else begin
            kept++;
            candidate.bank = bank_of(pc);
            candidate.set = set_of(pc);
            candidate.tag = tag_of(pc);
            candidate.target = sum[31:2];
            candidate.branch_type = branch_type;
            candidate.pc = pc;
            candidate.accepted = cycle;
            candidate.discard = !bank_enable[candidate.bank];
            add_candidate(candidate);
          end
        end
      end
      if (kept > 0)
        top.lines_staged++;
    endfunction

    function void add_candidate(candidate_t candidate);
      logic [24:0] key;
      key = key_of(candidate.bank, candidate.set, candidate.tag);
      top.dispatched++;
      if (trace)
        $display("trace: candidate pc 0x%0h bank %0d set %0d tag 0x%0h type %0d target 0x%0h discard %0b", candidate.pc,
                 candidate.bank, candidate.set, candidate.tag, candidate.branch_type, {candidate.target, 2'b00},
                 candidate.discard);
      if (key_block.exists(key) && key_block[key] != candidate.pc[47:4])
        error($sformatf("bench: blocks 0x%0h and 0x%0h alias", {key_block[key], 4'b0}, {candidate.pc[47:4], 4'b0}));
      key_block[key] = candidate.pc[47:4];
      if (candidate.discard)
        return;
      history[{key, candidate.branch_type, candidate.target}] = 1'b1;
      if (key_count.exists(key))
        key_count[key]++;
      else
        key_count[key] = 1;
      pending[candidate.bank][candidate.set].push_back(candidate);
      pending_order[candidate.bank].push_back(candidate.set);
      pending_count[candidate.bank]++;
    endfunction

    function int unsigned pending_total(int b);
      return pending_count[b];
    endfunction

    function bit is_protected(int b, int s, entry_t entry);
      return final_revision && entry.valid && reported.exists(key_of(b, s, entry.tag));
    endfunction

    // One candidate against one set; the victim filter is checked before the victim choice
    function outcome_t step(int b, int s, candidate_t candidate, ref set_state_t state,
                            ref eviction_t fifo [$], input bit fifo_exact);
      int victim;
      bit all_protected;
      logic [22:0] fifo_key;
      logic [8:0] set_bits;
      set_bits = s[8:0];
      fifo_key = {set_bits, candidate.tag};

      for (int w = 0; w < 4; w++)
        if (state.way[w].valid && state.way[w].tag == candidate.tag)
          return OUTCOME_DUPLICATE;

      if (final_revision) begin
        if (fifo_exact) begin
          case (filter_holds(b, half_of(s), fifo_key, fifo))
            2'd1: return OUTCOME_REJECTED;
            2'd2: return OUTCOME_UNKNOWN;
            default: ;
          endcase
        end else if (key_count.exists(key_of(b, s, candidate.tag)) && key_count[key_of(b, s, candidate.tag)] > 1) begin
          return OUTCOME_UNKNOWN;
        end
      end

      victim = -1;
      for (int w = 3; w >= 0; w--)
        if (!state.way[w].valid)
          victim = w;
      if (victim < 0) begin
        all_protected = 1'b1;
        for (int w = 0; w < 4; w++)
          if (!is_protected(b, s, state.way[w]))
            all_protected = 1'b0;
        if (all_protected)
          return OUTCOME_PROTECTED;
        if (!plru_way_known(state.plru, state.plru_known))
          return OUTCOME_UNKNOWN;
        victim = plru_way(state.plru);
        if (is_protected(b, s, state.way[victim])) begin
          victim = -1;
          for (int w = 3; w >= 0; w--)
            if (!is_protected(b, s, state.way[w]))
              victim = w;
        end
      end

      if (final_revision && state.way[victim].valid) begin
        fifo.push_back('{key: {set_bits, state.way[victim].tag}, half: half_of(s), window: window});
        if (fifo.size() > 8 + 2 * queue_depth + 64)
          void'(fifo.pop_front());
      end
      state.way[victim].valid = 1'b1;
      state.way[victim].tag = candidate.tag;
      state.way[victim].target = candidate.target;
      state.way[victim].branch_type = candidate.branch_type;
      plru_touch(state.plru, state.plru_known, victim);
      if (contested[b][s])
        state.plru_known = 3'b000;
      return OUTCOME_INSERTED;
    endfunction

    // A candidate can wait long enough to be dropped only while lookups use its
    // half; the age ticks stop during the tag sweep
    function bit may_wait(int b, int s, candidate_t candidate);
      return last_lookup_half[b][half_of(s)] >= candidate.accepted;
    endfunction

    function int count_waiting(int b, int unsigned order [$]);
      int count;
      int position [512];
      count = 0;
      foreach (position[i])
        position[i] = 0;
      foreach (order[i]) begin
        if (may_wait(b, order[i], pending[b][order[i]][position[order[i]]]))
          count++;
        position[order[i]]++;
      end
      return count;
    endfunction

    // Whether the 8-entry victim filter still holds a key: 0 no, 1 yes, 2 unknown.
    // The two halves evict independently, so the other half's evictions of the
    // current window may fall before or after the check.
    function logic [1:0] filter_holds(int b, int h, logic [22:0] key, eviction_t fifo [$]);
      int found;
      int later;
      int other_half_now;
      found = -1;
      foreach (fifo[i])
        if (fifo[i].key == key)
          found = i;
      if (found < 0)
        return 2'd0;
      later = 0;
      for (int i = found + 1; i < fifo.size(); i++)
        if (fifo[i].half == h || fifo[i].window < window)
          later = later + 1;
      other_half_now = window_candidates[b][1 - h];
      if (later >= 8)
        return 2'd0;
      if (later + other_half_now < 8)
        return 2'd1;
      return 2'd2;
    endfunction

    function void count_window(int b);
      window_candidates[b][0] = 0;
      window_candidates[b][1] = 0;
      foreach (pending_order[b][i])
        window_candidates[b][half_of(pending_order[b][i])]++;
    endfunction

    // Apply the pending candidates of one bank once its counters say they have settled
    function void settle(int b, longint unsigned insertions, longint unsigned duplicates,
                         longint unsigned age_drops, longint unsigned victim_rejects,
                         longint unsigned protected_drops);
      longint new_age;
      int settled;
      int age_risky;
      int unsigned order [$];
      bit exact;
      bank_counters_t expected;
      longint read_sum;
      longint model_sum;
      int unsigned s;
      candidate_t candidate;
      bit risky;
      outcome_t outcome;

      new_age = longint'(age_drops) - longint'(bank[b].age_drops);
      age_risky = 0;
      settled = 0;
      exact = 1'b1;
      expected = bank[b];

      count_window(b);
      order = pending_order[b];
      pending_order[b].delete();
      settled = order.size();
      age_risky = count_waiting(b, order);
      foreach (order[i]) begin
        s = order[i];
        candidate = pending[b][s].pop_front();
        pending_count[b]--;
        risky = may_wait(b, s, candidate);
        if ((new_age > 0 && risky) || !set_known[b][s]) begin
          outcome = OUTCOME_UNKNOWN;
        end else begin
          outcome = step(b, s, candidate, sets[b][s], victim_fifo[b], fifo_known[b]);
        end
        if (trace)
          $display("trace: settle bank %0d set %0d tag 0x%0h: %s, plru %b known %b", b, s, candidate.tag,
                   outcome.name(), sets[b][s].plru, sets[b][s].plru_known);
        case (outcome)
          OUTCOME_INSERTED: expected.insertions++;
          OUTCOME_DUPLICATE: expected.duplicates++;
          OUTCOME_REJECTED: expected.victim_rejects++;
          OUTCOME_PROTECTED: expected.protected_drops++;
          default: begin
            exact = 1'b0;
            set_known[b][s] = 1'b0;
            if (final_revision)
              fifo_known[b] = 1'b0;
          end
        endcase
      end

      for (int i = 0; i < 512; i++) begin
        if (contested[b][i]) begin
          sets[b][i].plru_known = 3'b000;
          contested[b][i] = 1'b0;
        end
      end

      if (new_age < 0)
        error($sformatf("bank %0d: AGE_DROPS went down from %0d to %0d", b, bank[b].age_drops, age_drops));
      if (new_age > age_risky)
        error($sformatf("bank %0d: %0d new AGE_DROPS but only %0d candidates could have waited", b, new_age, age_risky));
      read_sum = longint'(insertions + duplicates + age_drops + victim_rejects + protected_drops);
      model_sum = longint'(bank[b].insertions + bank[b].duplicates + bank[b].age_drops
                           + bank[b].victim_rejects + bank[b].protected_drops) + settled;
      if (read_sum != model_sum)
        error($sformatf("bank %0d: settled counters sum to %0d, expected %0d", b, read_sum, model_sum));
      if (!final_revision && (victim_rejects != 0 || protected_drops != 0))
        error($sformatf("bank %0d: base revision counts VICTIM_REJECTS %0d PROTECTED_DROPS %0d", b,
                        victim_rejects, protected_drops));
      if (exact) begin
        if (insertions != expected.insertions)
          error($sformatf("bank %0d: INSERTIONS %0d, expected %0d", b, insertions, expected.insertions));
        if (duplicates != expected.duplicates)
          error($sformatf("bank %0d: DUPLICATES %0d, expected %0d", b, duplicates, expected.duplicates));
        if (victim_rejects != expected.victim_rejects)
          error($sformatf("bank %0d: VICTIM_REJECTS %0d, expected %0d", b, victim_rejects, expected.victim_rejects));
        if (protected_drops != expected.protected_drops)
          error($sformatf("bank %0d: PROTECTED_DROPS %0d, expected %0d", b, protected_drops, expected.protected_drops));
      end
      window++;
      bank[b].insertions = insertions;
      bank[b].duplicates = duplicates;
      bank[b].age_drops = age_drops;
      bank[b].victim_rejects = victim_rejects;
      bank[b].protected_drops = protected_drops;
    endfunction

    // Marks that may still sit in the bank's queue; one is taken as written once
    // its half has gone 16 cycles without a lookup.
    function int outstanding_marks(int b, longint cycle);
      mark_t kept [$];
      foreach (marks[b][i]) begin
        longint since;
        since = marks[b][i].cycle;
        if (last_lookup_half[b][marks[b][i].half] > since)
          since = last_lookup_half[b][marks[b][i].half];
        if (cycle - since <= 16)
          kept.push_back(marks[b][i]);
      end
      marks[b] = kept;
      return marks[b].size();
    endfunction

    function bit mark_outstanding(int b, logic [24:0] key);
      foreach (marks[b][i])
        if (marks[b][i].key == key)
          return 1'b1;
      return 1'b0;
    endfunction

    // Possible answers while candidates of the set are pending; returns 0 when unknown
    function bit possible_answers(int b, int s, logic [47:0] addr, output answer_t answers [$],
                                  output bit unprotected_hit);
      set_state_t state;
      eviction_t fifo [$];
      int way;
      answer_t answer;
      state = sets[b][s];
      fifo = victim_fifo[b];
      count_window(b);
      unprotected_hit = 1'b0;
      answers.delete();
      answer = answer_of(state, addr, way);
      answers.push_back(answer);
      if (answer.hit && !is_protected(b, s, state.way[way]))
        unprotected_hit = 1'b1;
      foreach (pending[b][s][i]) begin
        if (step(b, s, pending[b][s][i], state, fifo, fifo_known[b]) == OUTCOME_UNKNOWN)
          return 1'b0;
        answer = answer_of(state, addr, way);
        answers.push_back(answer);
        if (answer.hit && !is_protected(b, s, state.way[way]))
          unprotected_hit = 1'b1;
      end
      return 1'b1;
    endfunction

    function bit known_branch(int b, int s, logic [47:0] addr, logic [1:0] branch_type,
                              logic [47:0] target, output logic [13:0] tag);
      logic [11:0] fold;
      fold = fold_of(addr);
      for (int slot = int'(addr[3:2]); slot < 4; slot++) begin
        tag = {slot[1:0], fold};
        if (history.exists({key_of(b, s, tag), branch_type, target[31:2]}))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function string answer_text(answer_t answer);
      if (!answer.hit)
        return "miss";
      return $sformatf("hit type %0d target 0x%0h", answer.branch_type, answer.target);
    endfunction

    function void note_mark(int b, int s, logic [13:0] tag, logic [1:0] branch_type,
                            logic [29:0] target, longint cycle);
      logic [24:0] key;
      key = key_of(b, s, tag);
      if (!final_revision || reported.exists(key))
        return;
      reported[key] = 1'b1;
      reported_content[key] = {target, branch_type};
      bank[b].marks_written++;
      marks[b].push_back('{cycle: cycle, half: half_of(s), key: key});
    endfunction

    // One answered lookup, presented at cycle - 5
    function void lookup(longint cycle, logic [47:0] addr, answer_t seen);
      int b;
      int s;
      int h;
      int way;
      answer_t expected;
      logic [13:0] tag;
      string where;
      b = bank_of(addr);
      s = set_of(addr);
      h = half_of(s);
      where = $sformatf("lookup 0x%0h (bank %0d set %0d) at cycle %0d", addr, b, s, cycle - 5);

      void'(outstanding_marks(b, cycle));
      bank[b].lookups++;
      if (seen.hit)
        bank[b].hits++;
      last_lookup_half[b][h] = cycle;

      // Form of the answer
      if (seen.hit && (seen.target[47:32] != addr[47:32] || seen.target[1:0] != 2'b00))
        error($sformatf("%s: target 0x%0h does not take bits 47:32 from the address", where, seen.target));
      if (!seen.hit && (seen.branch_type != 2'd0 || seen.target != '0))
        error($sformatf("%s: miss with type %0d target 0x%0h", where, seen.branch_type, seen.target));
      if (seen.hit && cycle - 5 <= rise_cycle + 250)
        error($sformatf("%s: hit during the tag sweep", where));
      if (seen.hit && !known_branch(b, s, addr, seen.branch_type, seen.target, tag))
        error($sformatf("%s: %s is no branch sent since the reset", where, answer_text(seen)));

      if (set_known[b][s] && pending[b][s].size() == 0) begin
        exact_lookups++;
        expected = answer_of(sets[b][s], addr, way);
        if (expected.hit && !seen.hit && final_revision && expected_mark_full(b, s, way, cycle)) begin
          bank[b].mark_full_misses++;
          if (way < 2)
            sets[b][s].plru_known &= 3'b100;
          else
            sets[b][s].plru_known &= 3'b010;
          return;
        end
        if (seen != expected) begin
          error($sformatf("%s: %s, expected %s", where, answer_text(seen), answer_text(expected)));
          return;
        end
        if (seen.hit) begin
          if (trace)
            $display("trace: hit bank %0d set %0d way %0d", b, s, way);
          plru_touch(sets[b][s].plru, sets[b][s].plru_known, way);
          note_mark(b, s, sets[b][s].way[way].tag, seen.branch_type, seen.target[31:2], cycle);
        end
        return;
      end

      if (set_known[b][s]) begin
        answer_t answers [$];
        bit unprotected_hit;
        bit matched;
        if (possible_answers(b, s, addr, answers, unprotected_hit)) begin
          ordered_lookups++;
          matched = 1'b0;
          foreach (answers[i])
            if (answers[i] == seen)
              matched = 1'b1;
          if (!seen.hit && final_revision && unprotected_hit)
            matched = 1'b1;
          if (!matched)
            error($sformatf("%s: %s matches no order of the %0d pending insertions", where,
                            answer_text(seen), pending[b][s].size()));
        end else begin
          property_lookups++;
        end
        if (seen.hit || (final_revision && unprotected_hit)) begin
          contested[b][s] = 1'b1;
          sets[b][s].plru_known = 3'b000;
        end
        if (final_revision && !seen.hit && unprotected_hit)
          mark_full_exact[b] = 1'b0;
      end else begin
        property_lookups++;
        if (final_revision && !seen.hit)
          mark_full_exact[b] = 1'b0;
      end

      if (seen.hit) begin
        if (pending_total(b) > 0)
          retry_possible[b] = 1'b1;
        if (known_branch(b, s, addr, seen.branch_type, seen.target, tag))
          note_mark(b, s, tag, seen.branch_type, seen.target[31:2], cycle);
      end
      check_protected(b, s, addr, seen, where, cycle);
    endfunction

    // A lookup that finds an unprotected entry may be answered as a miss only
    // while four marks can still be waiting in the bank.
    function bit expected_mark_full(int b, int s, int way, longint cycle);
      logic [24:0] key;
      key = key_of(b, s, sets[b][s].way[way].tag);
      if (reported.exists(key) && !mark_outstanding(b, key))
        return 1'b0;
      return outstanding_marks(b, cycle) >= 4;
    endfunction

    // An entry reported as a hit in the final revision must still answer
    function void check_protected(int b, int s, logic [47:0] addr, answer_t seen, string where, longint cycle);
      logic [11:0] fold;
      logic [24:0] key;
      bit first_found;
      if (!final_revision)
        return;
      fold = fold_of(addr);
      first_found = 1'b0;
      for (int slot = int'(addr[3:2]); slot < 4; slot++) begin
        key = key_of(b, s, {slot[1:0], fold});
        if (!first_found && key_count.exists(key)) begin
          first_found = 1'b1;
          if (reported.exists(key) && !seen.hit && !(mark_outstanding(b, key) && outstanding_marks(b, cycle) >= 4))
            error($sformatf("%s: miss, but block slot %0d was reported as a hit and must stay", where, slot));
          if (reported.exists(key) && seen.hit && {seen.target[31:2], seen.branch_type} != reported_content[key])
            error($sformatf("%s: %s, but block slot %0d was reported as a hit with target 0x%0h", where,
                            answer_text(seen), slot, {reported_content[key][31:2], 2'b00}));
        end
      end
    endfunction

    // Counters read in a quiet phase, after settle()
    function void compare_top(top_counters_t seen);
      compare_count("LINES_ACCEPTED", seen.lines_accepted, top.lines_accepted);
      compare_count("LINES_FILTERED", seen.lines_filtered, top.lines_filtered);
      compare_count("CANDIDATES_FOUND", seen.candidates_found, top.candidates_found);
      compare_count("CANDIDATES_OUT_OF_REGION", seen.out_of_region, top.out_of_region);
      compare_count("CANDIDATES_OVER_SIX", seen.over_six, top.over_six);
      compare_count("LINES_STAGED", seen.lines_staged, top.lines_staged);
      compare_count("CANDIDATES_DISPATCHED", seen.dispatched, top.dispatched);
    endfunction

    function void compare_bank(int b, bank_counters_t seen);
      string prefix;
      prefix = $sformatf("bank %0d ", b);
      compare_count({prefix, "INSERTIONS"}, seen.insertions, bank[b].insertions);
      compare_count({prefix, "DUPLICATES"}, seen.duplicates, bank[b].duplicates);
      compare_count({prefix, "AGE_DROPS"}, seen.age_drops, bank[b].age_drops);
      compare_count({prefix, "LOOKUPS"}, seen.lookups, bank[b].lookups);
      compare_count({prefix, "HITS"}, seen.hits, bank[b].hits);
      compare_count({prefix, "VICTIM_REJECTS"}, seen.victim_rejects, bank[b].victim_rejects);
      compare_count({prefix, "PROTECTED_DROPS"}, seen.protected_drops, bank[b].protected_drops);
      compare_count({prefix, "MARKS_WRITTEN"}, seen.marks_written, bank[b].marks_written);
      if (mark_full_exact[b] || !final_revision) begin
        compare_count({prefix, "MARK_FULL_MISSES"}, seen.mark_full_misses, bank[b].mark_full_misses);
      end else begin
        if (seen.mark_full_misses < bank[b].mark_full_misses)
          error($sformatf("%sMARK_FULL_MISSES %0d, below the %0d seen at the ports", prefix,
                          seen.mark_full_misses, bank[b].mark_full_misses));
        bank[b].mark_full_misses = seen.mark_full_misses;
        mark_full_exact[b] = 1'b1;
      end
      if (retry_possible[b] && final_revision) begin
        if (seen.write_retries < bank[b].write_retries)
          error($sformatf("%sWRITE_RETRIES went down to %0d", prefix, seen.write_retries));
        bank[b].write_retries = seen.write_retries;
        retry_possible[b] = 1'b0;
      end else begin
        compare_count({prefix, "WRITE_RETRIES"}, seen.write_retries, bank[b].write_retries);
      end
    endfunction

    function void compare_count(string name, longint unsigned seen, longint unsigned expected);
      if (seen != (expected & 64'hFFFF_FFFF))
        error($sformatf("%s reads %0d, expected %0d", name, seen, expected));
    endfunction

  endclass

endpackage
