// Stimulus, monitors and tests of the Eresma-BTB testbench
//
// Inputs are driven on the falling edge of clk and every output is sampled on
// the rising edge, where the monitor checks it against eresma_model. The AXI
// master acts only on rising edges that follow a high clk_axi_phase. Each test
// is a sequence of busy phases, checked by properties, and quiet phases, in
// which the model predicts every answer and counter exactly.
package eresma_bench_pkg;

  import eresma_model_pkg::*;
  import eresma_tb_pkg::*;

  typedef struct {
    logic [47:0]  addr;
    logic [511:0] data;
  } line_t;

  typedef struct {
    logic        valid;
    logic [47:0] addr;
    int          id;
  } lookup_item_t;

  typedef struct {
    longint      cycle;
    logic [47:0] addr;
    int          id;
    int          epoch;
  } presented_t;

  typedef struct packed {
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
  } axi_outputs_t;

  class eresma_bench;

    virtual eresma_btb_if vif;

    // Run settings
    string test_name;
    bit trace;
    longint unsigned seed;
    longint unsigned random_state;

    eresma_model model;
    bit final_revision;
    int queue_depth;

    // Monitor state
    longint cycle;
    int error_count;
    int epoch;
    bit core_low;
    longint core_first_low;
    longint core_last_low;
    longint core_rise;
    bit rst_history [64];
    bit axi_low;
    longint axi_first_low;
    longint axi_rise;
    longint axi_quiet_from;
    int axi_generation;
    longint last_accept_cycle;
    int max_latency;
    bit ready_history [64];
    bit taken_history [64];
    bit presented_history [64];
    bit answered_history [64];
    bit phase_history [64];
    bit axi_active_history [64];
    bit axi_write_history [64];
    longint latency_fifo [$];
    presented_t presented [$];
    answer_t results [int];
    longint probe_cycles [int];
    int next_id;

    // Drivers
    line_t fill_queue [$];
    bit fill_from_queue;
    bit fill_ready_at_drive;
    bit fill_junk;
    lookup_item_t lookup_queue [$];
    int lookup_id_now;
    bit lookup_junk;

    // Background traffic
    bit workload_fill_on;
    bit workload_lookup_on;
    bit random_fill_on;
    bit random_lookup_on;
    bit axi_traffic_on;
    int fill_gap_percent;
    logic [47:0] stream_addr;
    logic [47:0] workload_page;
    int workload_line;
    int burst_count;
    logic [47:0] random_regions [$];
    line_t recent_lines [$];
    logic [47:0] known_blocks [$];

    // AXI master
    bit last_edge_axi;
    axi_outputs_t axi_seen;
    axi_outputs_t axi_previous;
    bit read_busy;
    bit write_busy;
    int read_ready_delay;
    int write_ready_delay;
    int aw_count;
    int w_count;
    int b_count;
    int ar_count;
    int r_count;
    bit b_waiting;
    bit r_waiting;
    axi_outputs_t axi_waiting;

    int region_count;

    // Random numbers
    function logic [31:0] rand32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(rand32() % limit);
    endfunction

    function logic [47:0] rand48();
      return {rand32(), rand32()};
    endfunction

    function logic [511:0] rand512();
      logic [511:0] value;
      for (int i = 0; i < 16; i++)
        value[32*i +: 32] = rand32();
      return value;
    endfunction

    function void fail(string message);
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
      error_count++;
      if (error_count >= 25) begin
        $display("BENCH FAIL: stopping after %0d errors", error_count);
        $finish;
      end
    endfunction

    // Monitor, on every rising edge of clk
    function void monitor();
      cycle++;
      rst_history[cycle % 64] = !vif.rst_n;
      track_resets();
      monitor_fill();
      monitor_lookup();
      monitor_axi();
      while (model.errors.size() > 0)
        fail(model.errors.pop_front());
    endfunction

    function void track_resets();
      if (!vif.rst_n) begin
        if (!core_low) begin
          core_low = 1'b1;
          core_first_low = cycle;
          epoch++;
          model.reset_core(cycle);
          latency_fifo.delete();
        end
        core_last_low = cycle;
      end else if (core_low) begin
        core_low = 1'b0;
        core_rise = cycle;
        model.release_core(cycle);
      end

      if (!vif.axi_aresetn) begin
        if (!axi_low) begin
          axi_low = 1'b1;
          axi_first_low = cycle;
          axi_quiet_from = cycle + 6;
          model.reset_axi();
          aw_count = 0;
          w_count = 0;
          b_count = 0;
          ar_count = 0;
          r_count = 0;
          b_waiting = 1'b0;
          r_waiting = 1'b0;
        end
      end else if (axi_low) begin
        axi_low = 1'b0;
        axi_rise = cycle;
      end
    endfunction

    function bit reset_near(longint from, longint to);
      for (longint c = from; c <= to; c++)
        if (c >= 0 && c > cycle - 64 && c <= cycle && rst_history[c % 64])
          return 1'b1;
      return 1'b0;
    endfunction

    function void monitor_fill();
      if (vif.fill_valid && vif.fill_ready && fill_from_queue) begin
        line_t line;
        line = fill_queue.pop_front();
        if (trace)
          $display("trace %0d: line 0x%0h accepted", cycle, line.addr);
        if (vif.rst_n && !model.in_reset) begin
          model.accept_line(cycle, line.addr, line.data);
          last_accept_cycle = cycle;
        end
      end

      ready_history[cycle % 64] = vif.fill_ready;
      taken_history[cycle % 64] = vif.fill_valid && vif.fill_ready;
      if (cycle >= core_first_low + 3 && (core_low || cycle <= core_rise + 3) && vif.fill_ready)
        fail($sformatf("fill_ready is high %0d cycles after rst_n fell and %0d after it rose", cycle - core_first_low,
                       cycle - core_rise));
      if (cycle > 8 && vif.fill_ready !== fill_ready_at_drive)
        fail("fill_ready changed between the falling edge and the sampling edge");
    endfunction

    function void check_answer_form(logic [47:0] addr, answer_t seen);
      if (seen.hit && (seen.target[47:32] != addr[47:32] || seen.target[1:0] != 2'b00))
        fail($sformatf("lookup 0x%0h: target 0x%0h does not take bits 47:32 from the address", addr, seen.target));
      if (!seen.hit && (seen.branch_type != 2'd0 || seen.target != '0))
        fail($sformatf("lookup 0x%0h: miss with type %0d target 0x%0h", addr, seen.branch_type, seen.target));
    endfunction

    function void monitor_lookup();
      answer_t seen;
      seen.hit = vif.lookup_hit;
      seen.branch_type = vif.lookup_type;
      seen.target = vif.lookup_target;

      while (presented.size() > 0 && presented[0].cycle < cycle - 5)
        void'(presented.pop_front());
      presented_history[cycle % 64] = 1'b0;
      answered_history[cycle % 64] = 1'b0;
      if (presented.size() > 0 && presented[0].cycle == cycle - 5) begin
        presented_t entry;
        bit required;
        entry = presented.pop_front();
        answered_history[entry.cycle % 64] = vif.lookup_resp_valid === 1'b1;
        required = cycle > 12 && !reset_near(entry.cycle - 6, entry.cycle + 2);
        if (trace)
          $display("trace %0d: lookup 0x%0h from cycle %0d: valid %0b hit %0b type %0d target 0x%0h", cycle,
                   entry.addr, entry.cycle, vif.lookup_resp_valid, seen.hit, seen.branch_type, seen.target);
        if (vif.lookup_resp_valid === 1'b1) begin
          if (entry.epoch == epoch)
            model.lookup(cycle, entry.addr, seen);
          else
            check_answer_form(entry.addr, seen);
          if (entry.id != 0)
            results[entry.id] = seen;
        end else if (required) begin
          fail($sformatf("lookup 0x%0h presented at cycle %0d got no answer in cycle %0d", entry.addr, entry.cycle, cycle));
        end
      end else if (cycle > 8 && vif.lookup_resp_valid !== 1'b0) begin
        fail("lookup_resp_valid without a lookup five cycles earlier");
      end

      if (vif.lookup_resp_valid === 1'b1 && latency_fifo.size() > 0) begin
        int latency;
        latency = int'(cycle - latency_fifo.pop_front());
        if (latency > max_latency)
          max_latency = latency;
      end

      if (vif.lookup_valid && vif.rst_n) begin
        presented_history[cycle % 64] = 1'b1;
        presented.push_back('{cycle: cycle, addr: vif.lookup_addr, id: lookup_id_now, epoch: epoch});
        if (lookup_id_now != 0)
          probe_cycles[lookup_id_now] = cycle;
        if (cycle > core_rise + 6)
          latency_fifo.push_back(cycle);
      end
    endfunction

    function bit axi_moved(axi_outputs_t now, axi_outputs_t earlier);
      if (now.awready != earlier.awready || now.wready != earlier.wready || now.arready != earlier.arready)
        return 1'b1;
      if (now.bvalid != earlier.bvalid || now.rvalid != earlier.rvalid)
        return 1'b1;
      if (now.bvalid && now.bresp != earlier.bresp)
        return 1'b1;
      if (now.rvalid && (now.rdata != earlier.rdata || now.rresp != earlier.rresp))
        return 1'b1;
      return 1'b0;
    endfunction

    function void monitor_axi();
      axi_outputs_t now;
      bit axi_edge;
      bit checking;
      now.awready = vif.axi_awready;
      now.wready = vif.axi_wready;
      now.bvalid = vif.axi_bvalid;
      now.bresp = vif.axi_bresp;
      now.arready = vif.axi_arready;
      now.rvalid = vif.axi_rvalid;
      now.rdata = vif.axi_rdata;
      now.rresp = vif.axi_rresp;
      axi_edge = (vif.clk_axi_phase === 1'b1);
      checking = cycle > 30 && !axi_low && cycle > axi_rise + 24;

      phase_history[cycle % 64] = axi_edge;
      axi_active_history[cycle % 64] = now.awready || now.wready || now.arready || now.bvalid || now.rvalid;
      axi_write_history[cycle % 64] = axi_edge && ((vif.axi_awvalid && now.awready) || (vif.axi_wvalid && now.wready));

      // AXI domain in reset, from the cycle after the first clk_axi edge that
      // closes F+2 or F+3, where F is the first cycle sampled low
      if (axi_edge && cycle >= axi_first_low + 2 && cycle <= axi_first_low + 3 && cycle + 1 < axi_quiet_from)
        axi_quiet_from = cycle + 1;
      if (cycle >= axi_quiet_from && (axi_low || cycle <= axi_rise + 8) && cycle > 6) begin
        if (now.awready || now.wready || now.arready || now.bvalid || now.rvalid)
          fail($sformatf("AXI port active %0d cycles after axi_aresetn fell and %0d after it rose: awready %0b wready %0b arready %0b bvalid %0b rvalid %0b",
                         cycle - axi_first_low, cycle - axi_rise, now.awready, now.wready, now.arready, now.bvalid, now.rvalid));
      end

      if (checking && axi_edge == last_edge_axi)
        fail("clk_axi_phase did not alternate");
      if (checking && axi_edge && !last_edge_axi && axi_moved(now, axi_previous))
        fail("an AXI output changed on a clk edge that is not a clk_axi edge");

      if (axi_edge) begin
        if (checking) begin
          if (b_waiting && (!now.bvalid || now.bresp != axi_waiting.bresp))
            fail("BVALID or BRESP changed before BREADY");
          if (r_waiting && (!now.rvalid || now.rdata != axi_waiting.rdata || now.rresp != axi_waiting.rresp))
            fail("RVALID, RDATA or RRESP changed before RREADY");
          if (now.bvalid && now.bresp != 2'b00)
            fail($sformatf("BRESP %0d", now.bresp));
          if (now.rvalid && now.rresp != 2'b00)
            fail($sformatf("RRESP %0d", now.rresp));
          if (now.bvalid && (aw_count <= b_count || w_count <= b_count))
            fail("BVALID without a write");
          if (now.rvalid && ar_count <= r_count)
            fail("RVALID without a read");
        end
        if (!axi_low) begin
          if (vif.axi_awvalid && now.awready)
            aw_count++;
          if (vif.axi_wvalid && now.wready)
            w_count++;
          if (vif.axi_arvalid && now.arready)
            ar_count++;
          if (now.bvalid && vif.axi_bready)
            b_count++;
          if (now.rvalid && vif.axi_rready)
            r_count++;
        end
        b_waiting = now.bvalid && !vif.axi_bready;
        r_waiting = now.rvalid && !vif.axi_rready;
        axi_waiting = now;
        axi_seen = now;
      end
      last_edge_axi = axi_edge;
      axi_previous = now;
    endfunction

    // Fill and lookup drivers, on every falling edge of clk
    function void drive();
      fill_ready_at_drive = vif.fill_ready;
      vif.scan_in = 4'(rand32());
      if (fill_queue.size() == 0)
        top_up_fill();
      if (fill_junk) begin
        vif.fill_valid = rand32() % 2;
        vif.fill_addr = rand48();
        vif.fill_data = rand512();
        fill_from_queue = 1'b0;
      end else if (fill_queue.size() > 0 && below(100) >= fill_gap_percent) begin
        vif.fill_valid = 1'b1;
        vif.fill_addr = fill_queue[0].addr;
        vif.fill_data = fill_queue[0].data;
        fill_from_queue = 1'b1;
      end else begin
        vif.fill_valid = 1'b0;
        vif.fill_addr = rand48();
        vif.fill_data[31:0] = rand32();
        fill_from_queue = 1'b0;
      end

      if (lookup_queue.size() == 0)
        top_up_lookup();
      if (lookup_junk) begin
        vif.lookup_valid = rand32() % 2;
        vif.lookup_addr = rand48();
        lookup_id_now = 0;
      end else if (lookup_queue.size() > 0) begin
        lookup_item_t item;
        item = lookup_queue.pop_front();
        vif.lookup_valid = item.valid;
        vif.lookup_addr = item.valid ? item.addr : rand48();
        lookup_id_now = item.id;
      end else begin
        vif.lookup_valid = 1'b0;
        vif.lookup_addr = rand48();
        lookup_id_now = 0;
      end
    endfunction

    function void top_up_fill();
      if (workload_fill_on)
        fill_queue.push_back(workload_line_next());
      else if (random_fill_on)
        fill_queue.push_back(random_line());
    endfunction

    function void top_up_lookup();
      if (workload_lookup_on)
        lookup_queue.push_back('{valid: 1'b1, addr: workload_lookup_next(), id: 0});
      else if (random_lookup_on)
        lookup_queue.push_back(random_lookup());
    endfunction

    // Address regions of 32 KB below 128 MB, so that each has its own folded tag
    // (PC[26:15]). Every second region has tag bits 11:9 inverted, so that the high
    // tag bits take both values.
    function logic [47:0] new_region();
      logic [11:0] fold;
      fold = 12'(region_count + 256);
      if (region_count % 2 == 1)
        fold ^= 12'hE00;
      region_count++;
      return {21'b0, fold, 15'b0};
    endfunction

    function logic [31:0] filler_word();
      logic [31:0] word;
      logic [1:0] branch_type;
      logic [33:0] sum;
      do
        word = rand32();
      while (decode(word, 48'h0, branch_type, sum));
      return word;
    endfunction

    // A direct branch at pc whose target stays in its 4 GB region
    function logic [31:0] branch_word(logic [47:0] pc, int kind, longint span);
      longint offset;
      longint reach;
      longint target;
      reach = kind_reach(kind);
      if (span > reach)
        span = reach;
      do begin
        offset = (longint'(below(int'(2 * (span / 4) + 1))) - span / 4) * 4;
        target = longint'({32'h0, pc[31:0]}) + offset;
      end while (target < 0 || target > 64'hFFFF_FFFC);
      return encode_kind(kind, offset, rand32());
    endfunction

    // Workload: bursts of 4 x QUEUE_DEPTH candidates, each from its own 4 KB page
    function line_t workload_line_next();
      line_t line;
      int kept;
      if (burst_count >= 4 * queue_depth || workload_line >= 64) begin
        workload_page += 48'h1000;
        workload_line = 0;
        burst_count = 0;
      end
      line.addr = workload_page + 48'(64 * workload_line);
      workload_line++;
      kept = 0;
      for (int i = 0; i < 16; i++) begin
        logic [47:0] pc;
        pc = line.addr + 48'(4 * i);
        if (below(4) == 0 && burst_count < 4 * queue_depth) begin
          line.data[32*i +: 32] = branch_word(pc, below(5), 64'sd8192);
          if (kept < 6) begin
            kept++;
            burst_count++;
          end
        end else begin
          line.data[32*i +: 32] = filler_word();
        end
      end
      return line;
    endfunction

    // Workload lookups: sequential 16-byte blocks, taken with probability 1/8
    function logic [47:0] workload_lookup_next();
      logic [47:0] addr;
      logic [47:0] region_base;
      addr = stream_addr;
      region_base = workload_page - 48'h3000;
      if (below(8) == 0)
        stream_addr = region_base + 48'(16 * below(1024));
      else
        stream_addr = stream_addr + 48'd16;
      if (stream_addr < region_base || stream_addr >= workload_page + 48'h1000)
        stream_addr = region_base;
      return addr;
    endfunction

    // Random traffic: lines from a few regions with repeats, lookups over sent blocks
    function line_t random_line();
      line_t line;
      if (recent_lines.size() > 0 && below(100) < 12 && model.filter_known) begin
        line = recent_lines[below(recent_lines.size())];
        return line;
      end
      line.addr = random_regions[below(random_regions.size())] + 48'(64 * below(64));
      for (int tries = 0; !model.filter_known && model.seen_line.exists(line.addr[47:6]); tries++) begin
        if (tries > 40)
          random_regions.push_back(new_region());
        line.addr = random_regions[below(random_regions.size())] + 48'(64 * below(64));
      end
      line.addr[5:0] = 6'(rand32());
      for (int i = 0; i < 16; i++) begin
        logic [47:0] pc;
        int choice;
        pc = line.addr + 48'(4 * i);
        choice = below(100);
        if (choice < 25)
          line.data[32*i +: 32] = branch_word(pc, below(5), 64'sd65536);
        else if (choice < 30)
          line.data[32*i +: 32] = encode_kind(below(5), longint'(rand32()) - 64'sd2147483648, rand32());
        else if (choice < 35)
          line.data[32*i +: 32] = rand32();
        else
          line.data[32*i +: 32] = filler_word();
      end
      recent_lines.push_back(line);
      if (recent_lines.size() > 40)
        void'(recent_lines.pop_front());
      for (int k = 0; k < 4; k++)
        known_blocks.push_back(line.addr + 48'(16 * k));
      if (known_blocks.size() > 400)
        void'(known_blocks.pop_front());
      return line;
    endfunction

    function lookup_item_t random_lookup();
      lookup_item_t item;
      item.id = 0;
      item.valid = below(100) < 80;
      if (known_blocks.size() > 0 && below(4) != 0)
        item.addr = known_blocks[below(known_blocks.size())] + 48'(4 * below(4));
      else
        item.addr = random_regions[below(random_regions.size())] + 48'(4 * below(1024));
      item.addr[1:0] = 2'(rand32());
      return item;
    endfunction

    // Waiting
    task cycles(int count);
      repeat (count) @(negedge vif.clk);
    endtask

    task wait_fill_empty();
      int waited;
      waited = 0;
      while (fill_queue.size() > 0) begin
        @(negedge vif.clk);
        waited++;
        if (waited > 4000) begin
          fail("lines were not taken within 4,000 cycles");
          fill_queue.delete();
        end
      end
    endtask

    task wait_lookups_done();
      while (lookup_queue.size() > 0)
        @(negedge vif.clk);
      cycles(8);
    endtask

    task stop_traffic();
      workload_fill_on = 1'b0;
      workload_lookup_on = 1'b0;
      random_fill_on = 1'b0;
      random_lookup_on = 1'b0;
      wait_fill_empty();
      wait_lookups_done();
    endtask

    // Sending
    function void send_line(logic [47:0] addr, logic [511:0] data);
      fill_queue.push_back('{addr: addr, data: data});
    endfunction

    function void send_lookup(logic [47:0] addr);
      lookup_queue.push_back('{valid: 1'b1, addr: addr, id: 0});
    endfunction

    function void send_idle(int count);
      repeat (count)
        lookup_queue.push_back('{valid: 1'b0, addr: '0, id: 0});
    endfunction

    function int send_probe(logic [47:0] addr);
      next_id++;
      lookup_queue.push_back('{valid: 1'b1, addr: addr, id: next_id});
      return next_id;
    endfunction

    // Answer of one lookup, for checks that the model cannot make
    task lookup_answer(logic [47:0] addr, output answer_t answer);
      int id;
      int waited;
      int limit;
      limit = 200 + lookup_queue.size();
      id = send_probe(addr);
      waited = 0;
      while (!results.exists(id) && waited < limit) begin
        @(negedge vif.clk);
        waited++;
      end
      if (!results.exists(id)) begin
        fail($sformatf("lookup 0x%0h was not answered", addr));
        answer = '0;
      end else begin
        answer = results[id];
        results.delete(id);
      end
    endtask

    // String choice; a conditional of two literals pads the shorter one with spaces
    function string outcome_word(bit condition, string when_set, string when_clear);
      return condition ? when_set : when_clear;
    endfunction

    task expect_hit(logic [47:0] addr, bit hit, string what);
      answer_t answer;
      lookup_answer(addr, answer);
      if (answer.hit != hit)
        fail($sformatf("%s: lookup 0x%0h %s, expected %s", what, addr, outcome_word(answer.hit, "hit", "missed"),
                       outcome_word(hit, "a hit", "a miss")));
    endtask

    // Every word address of a line, one lookup per cycle
    function void probe_line(logic [47:0] addr);
      for (int i = 0; i < 16; i++)
        send_lookup({addr[47:6], 6'b0} + 48'(4 * i));
    endfunction

    // AXI master
    task axi_wait_edge();
      do
        @(negedge vif.clk);
      while (!last_edge_axi);
    endtask

    task axi_read(input logic [11:0] addr, output logic [31:0] data, output bit ok);
      int generation;
      int waited;
      int delay;
      ok = 1'b0;
      data = '0;
      while (read_busy)
        @(negedge vif.clk);
      read_busy = 1'b1;
      while (!vif.axi_aresetn)
        @(negedge vif.clk);
      generation = axi_generation;
      axi_wait_edge();
      if (generation != axi_generation) begin
        read_busy = 1'b0;
        return;
      end
      vif.axi_arvalid = 1'b1;
      vif.axi_araddr = addr;
      waited = 0;
      do begin
        axi_wait_edge();
        waited++;
        if (generation != axi_generation || waited > 300) begin
          if (waited > 300)
            fail($sformatf("AXI read of 0x%03h not taken", addr));
          vif.axi_arvalid = 1'b0;
          read_busy = 1'b0;
          return;
        end
      end while (!axi_seen.arready);
      vif.axi_arvalid = 1'b0;
      vif.axi_araddr = rand32();
      delay = read_ready_delay > 0 ? below(read_ready_delay + 1) : 0;
      vif.axi_rready = (delay == 0);
      waited = 0;
      forever begin
        axi_wait_edge();
        waited++;
        if (generation != axi_generation || waited > 300) begin
          if (waited > 300)
            fail($sformatf("AXI read of 0x%03h not answered", addr));
          vif.axi_rready = 1'b0;
          read_busy = 1'b0;
          return;
        end
        if (vif.axi_rready && axi_seen.rvalid) begin
          data = axi_seen.rdata;
          ok = 1'b1;
          break;
        end
        if (waited >= delay)
          vif.axi_rready = 1'b1;
      end
      vif.axi_rready = 1'b0;
      read_busy = 1'b0;
    endtask

    // order: 0 address and data together, 1 address first, 2 data first
    task axi_write(input logic [11:0] addr, input logic [31:0] data, output bit ok,
                             input int order = 0, input int response_delay = 0);
      int generation;
      int waited;
      int gap;
      bit address_done;
      bit data_done;
      ok = 1'b0;
      while (write_busy)
        @(negedge vif.clk);
      write_busy = 1'b1;
      while (!vif.axi_aresetn)
        @(negedge vif.clk);
      generation = axi_generation;
      axi_wait_edge();
      if (generation != axi_generation) begin
        write_busy = 1'b0;
        return;
      end
      address_done = 1'b0;
      data_done = 1'b0;
      gap = 1 + below(2);
      vif.axi_awaddr = addr;
      vif.axi_wdata = data;
      vif.axi_wstrb = 4'hF;
      vif.axi_awvalid = (order != 2);
      vif.axi_wvalid = (order != 1);
      waited = 0;
      while (!(address_done && data_done)) begin
        axi_wait_edge();
        waited++;
        if (generation != axi_generation || waited > 300) begin
          if (waited > 300)
            fail($sformatf("AXI write of 0x%03h not taken", addr));
          vif.axi_awvalid = 1'b0;
          vif.axi_wvalid = 1'b0;
          write_busy = 1'b0;
          return;
        end
        if (vif.axi_awvalid && axi_seen.awready) begin
          address_done = 1'b1;
          vif.axi_awvalid = 1'b0;
          vif.axi_awaddr = rand32();
        end
        if (vif.axi_wvalid && axi_seen.wready) begin
          data_done = 1'b1;
          vif.axi_wvalid = 1'b0;
          vif.axi_wdata = rand32();
        end
        if (waited >= gap && !address_done && !vif.axi_awvalid)
          vif.axi_awvalid = 1'b1;
        if (waited >= gap && !data_done && !vif.axi_wvalid)
          vif.axi_wvalid = 1'b1;
      end
      vif.axi_bready = (response_delay == 0);
      waited = 0;
      forever begin
        axi_wait_edge();
        waited++;
        if (generation != axi_generation || waited > 300 + response_delay) begin
          if (generation == axi_generation)
            fail($sformatf("AXI write of 0x%03h got no response", addr));
          vif.axi_bready = 1'b0;
          write_busy = 1'b0;
          return;
        end
        if (vif.axi_bready && axi_seen.bvalid) begin
          ok = 1'b1;
          break;
        end
        if (waited >= response_delay)
          vif.axi_bready = 1'b1;
      end
      vif.axi_bready = 1'b0;
      write_busy = 1'b0;
    endtask

    task rd(logic [11:0] addr, output logic [31:0] data);
      bit ok;
      axi_read(addr, data, ok);
      if (!ok)
        fail($sformatf("AXI read of 0x%03h failed", addr));
    endtask

    task wr(logic [11:0] addr, logic [31:0] data);
      bit ok;
      axi_write(addr, data, ok, below(3), write_ready_delay > 0 ? below(write_ready_delay + 1) : 0);
      if (!ok)
        fail($sformatf("AXI write of 0x%03h failed", addr));
    endtask

    task expect_register(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string name);
      logic [31:0] data;
      rd(addr, data);
      if ((data & mask) != (value & mask))
        fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name, addr, data, value, mask));
    endtask

    // Configuration, applied to the model once the write has taken effect
    task set_control(logic [31:0] value);
      wr(REG_CONTROL, value);
      cycles(6);
      model.write_control(value);
    endtask

    task set_bank_control(int b, logic [31:0] value);
      wr(bank_register(b, BANK_CONTROL), value);
      cycles(6);
      model.write_bank_control(b, value);
    endtask

    task clear_top_counters();
      wr(REG_COUNTER_CLEAR, 32'h1);
      cycles(6);
      model.clear_top_counters();
    endtask

    task clear_bank_counters(int b);
      wr(bank_register(b, BANK_COUNTER_CLEAR), 32'h1);
      cycles(6);
      model.clear_bank_counters(b);
    endtask

    // Resets, driven on the falling edge
    task core_reset(int length);
      vif.rst_n = 1'b0;
      cycles(length);
      vif.rst_n = 1'b1;
    endtask

    function void master_reset();
      axi_generation++;
      vif.axi_awvalid = 1'b0;
      vif.axi_wvalid = 1'b0;
      vif.axi_bready = 1'b0;
      vif.axi_arvalid = 1'b0;
      vif.axi_rready = 1'b0;
    endfunction

    task axi_reset(int length);
      vif.axi_aresetn = 1'b0;
      master_reset();
      cycles(length);
      vif.axi_aresetn = 1'b1;
    endtask

    task both_resets(int length);
      vif.rst_n = 1'b0;
      vif.axi_aresetn = 1'b0;
      master_reset();
      cycles(length);
      vif.rst_n = 1'b1;
      vif.axi_aresetn = 1'b1;
    endtask

    // The tag sweep ends at most 262 cycles after the release of rst_n
    task wait_sweep();
      while (core_low || cycle < core_rise + 264)
        @(negedge vif.clk);
    endtask

    task read_bank_counters(int b, output bank_counters_t counters);
      logic [31:0] data;
      rd(bank_register(b, BANK_INSERTIONS), data);
      counters.insertions = data;
      rd(bank_register(b, BANK_DUPLICATES), data);
      counters.duplicates = data;
      rd(bank_register(b, BANK_AGE_DROPS), data);
      counters.age_drops = data;
      rd(bank_register(b, BANK_LOOKUPS), data);
      counters.lookups = data;
      rd(bank_register(b, BANK_HITS), data);
      counters.hits = data;
      rd(bank_register(b, BANK_VICTIM_REJECTS), data);
      counters.victim_rejects = data;
      rd(bank_register(b, BANK_PROTECTED_DROPS), data);
      counters.protected_drops = data;
      rd(bank_register(b, BANK_MARKS_WRITTEN), data);
      counters.marks_written = data;
      rd(bank_register(b, BANK_MARK_FULL_MISSES), data);
      counters.mark_full_misses = data;
      rd(bank_register(b, BANK_WRITE_RETRIES), data);
      counters.write_retries = data;
    endtask

    task read_top_counters(output top_counters_t counters);
      logic [31:0] data;
      rd(REG_LINES_ACCEPTED, data);
      counters.lines_accepted = data;
      rd(REG_LINES_FILTERED, data);
      counters.lines_filtered = data;
      rd(REG_CANDIDATES_FOUND, data);
      counters.candidates_found = data;
      rd(REG_OUT_OF_REGION, data);
      counters.out_of_region = data;
      rd(REG_OVER_SIX, data);
      counters.over_six = data;
      rd(REG_LINES_STAGED, data);
      counters.lines_staged = data;
      rd(REG_DISPATCHED, data);
      counters.dispatched = data;
    endtask

    // Wait until every candidate has settled, within the 1,024-cycle rule, then
    // hand the bank counters to the model
    task settle();
      logic [31:0] data;
      bit done;
      stop_traffic();

      done = 1'b0;
      while (!done) begin
        rd(REG_DISPATCHED, data);
        if (data == model.top.dispatched[31:0]) begin
          done = 1'b1;
        end else if (data > model.top.dispatched[31:0]) begin
          fail($sformatf("CANDIDATES_DISPATCHED %0d exceeds the %0d sent", data, model.top.dispatched));
          done = 1'b1;
        end else if (cycle > last_accept_cycle + 1100) begin
          fail($sformatf("CANDIDATES_DISPATCHED %0d, expected %0d, 1,024 cycles after the last line", data, model.top.dispatched));
          done = 1'b1;
        end
      end

      for (int b = 0; b < 4; b++) begin
        longint unsigned expected_sum;
        longint unsigned sum;
        logic [31:0] insertions;
        logic [31:0] duplicates;
        logic [31:0] age_drops;
        logic [31:0] victim_rejects;
        logic [31:0] protected_drops;
        expected_sum = model.bank[b].insertions + model.bank[b].duplicates + model.bank[b].age_drops
                       + model.bank[b].victim_rejects + model.bank[b].protected_drops + model.pending_total(b);
        done = 1'b0;
        while (!done) begin
          rd(bank_register(b, BANK_INSERTIONS), insertions);
          rd(bank_register(b, BANK_DUPLICATES), duplicates);
          rd(bank_register(b, BANK_AGE_DROPS), age_drops);
          rd(bank_register(b, BANK_VICTIM_REJECTS), victim_rejects);
          rd(bank_register(b, BANK_PROTECTED_DROPS), protected_drops);
          sum = insertions + duplicates + age_drops + victim_rejects + protected_drops;
          if (sum == expected_sum || cycle > last_accept_cycle + 1100) begin
            if (sum != expected_sum)
              fail($sformatf("bank %0d: %0d candidates settled, expected %0d, 1,024 cycles after the last line", b, sum, expected_sum));
            model.settle(b, insertions, duplicates, age_drops, victim_rejects, protected_drops);
            done = 1'b1;
          end else if (sum > expected_sum) begin
            fail($sformatf("bank %0d: %0d candidates settled, more than the %0d sent", b, sum, expected_sum));
            model.settle(b, insertions, duplicates, age_drops, victim_rejects, protected_drops);
            done = 1'b1;
          end
        end
      end
    endtask

    // Every counter, in a quiet phase after settle()
    function void check_sweep_bit(int b, bit sweeping, longint start);
      if (start >= core_rise + 264 && sweeping)
        fail($sformatf("bank %0d: BANK_STATUS shows the tag sweep %0d cycles after the core reset", b, start - core_rise));
      if (start >= core_rise + 8 && start <= core_rise + 240 && !sweeping)
        fail($sformatf("bank %0d: BANK_STATUS shows no tag sweep %0d cycles after the core reset", b, start - core_rise));
    endfunction

    task check_counters();
      top_counters_t top;
      logic [31:0] data;
      longint start;
      stop_traffic();
      read_top_counters(top);
      model.compare_top(top);
      for (int b = 0; b < 4; b++) begin
        bank_counters_t counters;
        read_bank_counters(b, counters);
        model.compare_bank(b, counters);
        start = cycle;
        rd(bank_register(b, BANK_STATUS), data);
        if (data[12:8] != 5'd0)
          fail($sformatf("bank %0d: BANK_STATUS shows %0d queued candidates in a quiet phase", b, data[12:8]));
        check_sweep_bit(b, data[0], start);
      end
    endtask

    task start_up();
      logic [31:0] data;
      wait_sweep();
      while (!vif.axi_aresetn || cycle < axi_rise + 16)
        @(negedge vif.clk);
      rd(REG_ID, data);
      if (data != ID_VALUE)
        fail($sformatf("ID reads 0x%08h", data));
      rd(REG_REVISION, data);
      final_revision = data[0];
      queue_depth = data[15:8];
      if (queue_depth < 8 || queue_depth > 24)
        fail($sformatf("REVISION gives QUEUE_DEPTH %0d", queue_depth));
      model.final_revision = final_revision;
      model.queue_depth = queue_depth;
      $display("revision %s, QUEUE_DEPTH %0d, test %s, seed %0d", outcome_word(final_revision, "final", "base"),
               queue_depth, test_name, seed);
    endtask

    // Power-up from a random state of the bench's own inputs
    task power_up();
      int core_length;
      int axi_length;
      vif.rst_n = 1'b0;
      vif.axi_aresetn = 1'b0;
      vif.scan_en = 1'b0;
      vif.scan_in = 4'h0;
      master_reset();
      vif.axi_awaddr = rand32();
      vif.axi_araddr = rand32();
      vif.axi_wdata = rand32();
      vif.axi_wstrb = 4'hF;
      fill_junk = 1'b1;
      lookup_junk = 1'b1;
      core_length = 4 + below(16);
      axi_length = 4 + below(16);
      for (int i = 0; i < 24; i++) begin
        @(negedge vif.clk);
        if (i == core_length) begin
          vif.rst_n = 1'b1;
          fill_junk = 1'b0;
          lookup_junk = 1'b0;
        end
        if (i == axi_length)
          vif.axi_aresetn = 1'b1;
      end
      vif.rst_n = 1'b1;
      vif.axi_aresetn = 1'b1;
      fill_junk = 1'b0;
      lookup_junk = 1'b0;
      start_up();
    endtask

    // Branches at the given slots of one bank's block of a line
    function logic [511:0] add_block(logic [511:0] data, logic [47:0] region, int b, int set,
                                               logic [3:0] slots);
      logic [47:0] line;
      line = line_of(region, set);
      for (int slot = 0; slot < 4; slot++) begin
        if (slots[slot]) begin
          int index;
          index = slot_index(b, set, slot);
          data[32*index +: 32] = branch_word(line + 48'(4 * index), below(5), 64'sd65536);
        end
      end
      return data;
    endfunction

    function logic [511:0] filler_line();
      logic [511:0] data;
      for (int i = 0; i < 16; i++)
        data[32*i +: 32] = filler_word();
      return data;
    endfunction

    function logic [511:0] block_line(logic [47:0] region, int b, int set, logic [3:0] slots);
      return add_block(filler_line(), region, b, set, slots);
    endfunction

    // The answer that a lookup gets from one slot of a line when that entry is present
    function answer_t slot_answer(logic [511:0] data, logic [47:0] line, int index, logic [47:0] addr);
      answer_t answer;
      logic [1:0] branch_type;
      logic [33:0] sum;
      answer = '0;
      if (decode(data[32*index +: 32], line + 48'(4 * index), branch_type, sum)) begin
        answer.hit = 1'b1;
        answer.branch_type = branch_type;
        answer.target = {addr[47:32], sum[31:2], 2'b00};
      end
      return answer;
    endfunction

    function logic [47:0] line_of(logic [47:0] region, int set);
      logic [47:0] line;
      line = block_pc(region, 0, set, 0);
      line[5:0] = 6'b0;
      return line;
    endfunction

    function void send_block(logic [47:0] region, int b, int set, logic [3:0] slots);
      send_line(line_of(region, set), block_line(region, b, set, slots));
    endfunction

    function void probe_block(logic [47:0] region, int b, int set);
      for (int slot = 0; slot < 4; slot++)
        send_lookup(block_pc(region, b, set, slot));
    endfunction

    // An address of the given bank and half whose set holds nothing of the test
    function logic [47:0] hold_address(logic [47:0] region, int b, int half, int index);
      int set;
      set = 2 * index;
      if (half_of(set) != half)
        set = set + 1;
      return block_pc(region, b, set, 0);
    endfunction

    // Smoke
    task test_smoke();
      logic [47:0] region;
      logic [47:0] lines [8];
      logic [511:0] data [8];
      expect_register(REG_CONTROL, 32'h3, 32'h3, "CONTROL");
      for (int b = 0; b < 4; b++)
        expect_register(bank_register(b, BANK_CONTROL), 32'h1, 32'h1, "BANK_CONTROL");
      check_counters();

      region = new_region();
      for (int i = 0; i < 8; i++) begin
        lines[i] = region + 48'(64 * (3 * i + 1));
        for (int k = 0; k < 16; k++)
          data[i][32*k +: 32] = below(3) == 0 ? branch_word(lines[i] + 48'(4 * k), below(5), 64'sd4096) : filler_word();
        send_line(lines[i], data[i]);
      end
      send_line(lines[2], data[2]);
      settle();
      for (int i = 0; i < 8; i++)
        probe_line(lines[i]);
      check_counters();
    endtask

    // Workload: the stated lookup stream and a full fill path
    task test_workload();
      logic [31:0] first [4];
      logic [31:0] last [4];
      longint first_cycle [4];
      longint last_cycle [4];
      real rate;

      workload_page = new_region();
      void'(new_region());
      void'(new_region());
      void'(new_region());
      void'(new_region());
      void'(new_region());
      void'(new_region());
      void'(new_region());
      workload_line = 0;
      burst_count = 0;
      stream_addr = workload_page;
      workload_fill_on = 1'b1;
      workload_lookup_on = 1'b1;
      cycles(500);

      for (int b = 0; b < 4; b++) begin
        rd(bank_register(b, BANK_INSERTIONS), first[b]);
        first_cycle[b] = cycle;
      end
      cycles(2000);
      for (int b = 0; b < 4; b++) begin
        rd(bank_register(b, BANK_INSERTIONS), last[b]);
        last_cycle[b] = cycle;
      end

      rate = 0.0;
      for (int b = 0; b < 4; b++)
        rate += 1000.0 * real'(last[b] - first[b]) / real'(last_cycle[b] - first_cycle[b]);
      $display("FIGURE insertions_per_kcycle %0d", longint'(rate));
      $display("FIGURE lookup_latency_cycles %0d", max_latency);
      if (max_latency != 5)
        fail($sformatf("largest lookup latency %0d", max_latency));

      settle();
      check_counters();
    endtask

    // Directed hazards, each in its own regions
    task test_hazards();
      logic [47:0] regions [12];
      logic [47:0] hold_region;
      answer_t answer;
      int set;
      for (int i = 0; i < 12; i++)
        regions[i] = new_region();
      hold_region = new_region();

      // Back-to-back insertions to one set, six per line
      set = 9'h055;
      for (int i = 0; i < 3; i++) begin
        logic [511:0] data;
        data = block_line(regions[i], 0, set, 4'b1111);
        for (int slot = 0; slot < 2; slot++) begin
          int index;
          index = slot_index(1, set, slot);
          data[32*index +: 32] = branch_word(line_of(regions[i], set) + 48'(4 * index), below(5), 64'sd4096);
        end
        send_line(line_of(regions[i], set), data);
      end
      settle();
      for (int i = 0; i < 3; i++) begin
        probe_block(regions[i], 0, set);
        probe_block(regions[i], 1, set);
      end
      check_counters();

      // Duplicates: the same line twice in a row with the filter off, then with new targets
      set_control(32'h1);
      begin
        logic [511:0] data;
        logic [511:0] changed;
        data = block_line(regions[3], 2, 9'h0A3, 4'b1011);
        changed = block_line(regions[3], 2, 9'h0A3, 4'b1011);
        send_line(line_of(regions[3], 9'h0A3), data);
        send_line(line_of(regions[3], 9'h0A3), data);
        settle();
        send_line(line_of(regions[3], 9'h0A3), changed);
        settle();
        probe_block(regions[3], 2, 9'h0A3);
      end
      set_control(32'h3);
      check_counters();

      // Pseudo-LRU victim order, with hits that touch ways 2 and 0
      set = 9'h111;
      send_block(regions[4], 2, set, 4'b1111);
      settle();
      send_lookup(block_pc(regions[4], 2, set, 2));
      send_idle(30);
      send_lookup(block_pc(regions[4], 2, set, 0));
      send_idle(30);
      wait_lookups_done();
      for (int i = 5; i < 8; i++) begin
        send_block(regions[i], 2, set, 4'b0001);
        settle();
      end
      for (int i = 4; i < 8; i++)
        probe_block(regions[i], 2, set);
      wait_lookups_done();
      for (int i = 8; i < 10; i++)
        send_block(regions[i], 2, set, 4'b0010);
      settle();
      for (int i = 4; i < 10; i++)
        probe_block(regions[i], 2, set);
      check_counters();

      // A write delayed by lookups to other sets of its half
      set = 9'h0C8;
      send_block(regions[0], 1, set, 4'b1111);
      settle();
      for (int k = 0; k < 90; k++)
        send_lookup(hold_address(hold_region, 1, half_of(set), 40 + k % 2));
      cycles(4);
      send_block(regions[1], 1, set, 4'b0011);
      send_block(regions[2], 1, set, 4'b0100);
      settle();
      for (int i = 0; i < 3; i++)
        probe_block(regions[i], 1, set);
      check_counters();

      // Lookups of a set whose write is in flight
      set = 9'h1E3;
      send_block(regions[5], 3, set, 4'b1011);
      for (int k = 0; k < 60; k++)
        send_lookup(block_pc(regions[5], 3, set, k % 4));
      settle();
      probe_block(regions[5], 3, set);
      check_counters();

      // A hit and an insertion on one set's pseudo-LRU state in the same cycle:
      // exactly one old entry goes, and never one that was hit in the final revision.
      set = 9'h0F0;
      begin
        logic [511:0] data;
        int kept;
        data = block_line(regions[6], 0, set, 4'b1111);
        send_line(line_of(regions[6], set), data);
        settle();
        for (int k = 0; k < 80; k++) begin
          if (below(2) == 0)
            send_lookup(block_pc(regions[6], 0, set, k % 2));
          else
            send_idle(1);
        end
        cycles(3);
        send_block(regions[7], 0, set, 4'b0001);
        settle();
        expect_hit(block_pc(regions[7], 0, set, 0), 1'b1, "insertion beside hits");
        kept = 0;
        for (int slot = 0; slot < 4; slot++) begin
          logic [47:0] addr;
          addr = block_pc(regions[6], 0, set, slot);
          lookup_answer(addr, answer);
          if (answer == slot_answer(data, line_of(regions[6], set), slot_index(0, set, slot), addr))
            kept++;
          else if (final_revision && slot < 2)
            fail($sformatf("insertion beside hits: the hit entry in slot %0d was evicted", slot));
        end
        if (kept != 3)
          fail($sformatf("insertion beside hits: %0d of the four old entries remain, expected 3", kept));
      end
      check_counters();

      // The 4 GB rule at both ends of a region
      begin
        logic [511:0] data;
        logic [47:0] line;
        line = 48'h0000_FFFF_FFC0;
        for (int i = 0; i < 16; i++)
          data[32*i +: 32] = filler_word();
        data[32*15 +: 32] = encode_b(4);
        data[32*14 +: 32] = encode_b(-8);
        data[32*13 +: 32] = encode_bcond(256, 4'h1);
        data[32*0 +: 32] = encode_tbz(60, 1'b0, 6'd3, 5'd1);
        data[32*1 +: 32] = encode_cbz(64, 1'b1, 1'b1, 5'd2);
        data[32*2 +: 32] = encode_bl(-64'sd134217728);
        send_line(line, data);

        line = 48'h0001_0000_0000;
        for (int i = 0; i < 16; i++)
          data[32*i +: 32] = filler_word();
        data[32*0 +: 32] = encode_b(-4);
        data[32*2 +: 32] = encode_b(16);
        data[32*3 +: 32] = encode_bl(-64'sd134217728);
        data[32*5 +: 32] = encode_tbz(-32, 1'b1, 6'd40, 5'd3);
        data[32*9 +: 32] = encode_cbz(-1048576, 1'b0, 1'b0, 5'd4);
        send_line(line, data);

        line = 48'h0000_0000_0000;
        for (int i = 0; i < 16; i++)
          data[32*i +: 32] = filler_word();
        data[32*0 +: 32] = encode_b(-4);
        data[32*1 +: 32] = encode_b(64'sd134217724);
        data[32*6 +: 32] = encode_bcond(-64, 4'h0);
        send_line(line, data);

        line = 48'h7ABC_1234_5000;
        for (int i = 0; i < 16; i++)
          data[32*i +: 32] = filler_word();
        data[32*3 +: 32] = encode_b(64'sd1048576);
        data[32*7 +: 32] = encode_bl(-64'sd65536);
        data[32*12 +: 32] = encode_tbz(8188, 1'b0, 6'd63, 5'd0);
        send_line(line, data);
        settle();
        probe_line(48'h0000_FFFF_FFC0);
        probe_line(48'h0001_0000_0000);
        probe_line(48'h0000_0000_0000);
        probe_line(48'h7ABC_1234_5000);
        expect_hit(48'h7ABC_1234_500C, 1'b1, "high address");
        lookup_answer(48'h7ABC_1234_500C, answer);
        if (answer.target != 48'h7ABC_1244_500C)
          fail($sformatf("high address: target 0x%0h, expected 0x7abc1244500c", answer.target));
        check_counters();
      end

      // Over six: the seventh and later candidates in slot order are dropped
      begin
        logic [511:0] data;
        logic [47:0] line;
        line = regions[8] + 48'h0400;
        for (int i = 0; i < 16; i++)
          data[32*i +: 32] = i < 10 ? branch_word(line + 48'(4 * i), below(5), 64'sd4096) : filler_word();
        data[32*2 +: 32] = encode_b(-64'sd134217728);
        send_line(line, data);
        line = regions[8] + 48'h0800;
        for (int i = 0; i < 16; i++)
          data[32*i +: 32] = branch_word(line + 48'(4 * i), below(5), 64'sd4096);
        send_line(line, data);
        settle();
        probe_line(regions[8] + 48'h0400);
        probe_line(regions[8] + 48'h0800);
        check_counters();
      end

      // Recent-line filter, with a copy still in the pipeline
      begin
        logic [47:0] line;
        logic [511:0] data;
        line = regions[9] + 48'h1000;
        data = block_line(regions[9], 1, 9'h040, 4'b0101);
        line = line_of(regions[9], 9'h040);
        send_line(line, data);
        send_line(line, data);
        send_line(regions[9] + 48'h2000, {16{NOP}});
        send_line(line, data);
        for (int i = 0; i < 14; i++)
          send_line(regions[9] + 48'h2040 + 48'(64 * i), {16{NOP}});
        send_line(line, data);
        send_line(regions[9] + 48'h3000, {16{NOP}});
        send_line(line, data);
        settle();
        check_counters();
      end

      // A branch at 0x1008 of a block: found from 0x1000, 0x1004, 0x1008, not 0x100C
      begin
        logic [47:0] block;
        block = block_pc(regions[10], 3, 9'h040, 0);
        send_block(regions[10], 3, 9'h040, 4'b0100);
        send_block(regions[11], 3, 9'h041, 4'b1010);
        settle();
        expect_hit(block, 1'b1, "slot 2 branch from slot 0");
        expect_hit(block + 48'd4, 1'b1, "slot 2 branch from slot 1");
        expect_hit(block + 48'd8, 1'b1, "slot 2 branch from slot 2");
        expect_hit(block + 48'd12, 1'b0, "slot 2 branch from slot 3");
        probe_block(regions[11], 3, 9'h041);
        check_counters();
      end

      // Queue order after a slot is reused. The queue fills in slot order during the
      // tag sweep that follows a core reset, and issues nothing. When the sweep ends,
      // lookups hold half 0 and only the one half 1 candidate leaves. Its slot then
      // takes a second copy of the last block with a new target. That copy is younger
      // than the first, which sits in the highest slot, and must be the duplicate.
      begin
        logic [47:0] region;
        logic [47:0] hold;
        logic [47:0] pc;
        logic [511:0] first;
        logic [511:0] second;
        answer_t expected;
        region = new_region();
        hold = new_region();
        pc = block_pc(region, 0, 9'h030, 0);
        first = block_line(region, 0, 9'h030, 4'b0001);
        expected = slot_answer(first, line_of(region, 9'h030), slot_index(0, 9'h030, 0), pc);
        do
          second = block_line(region, 0, 9'h030, 4'b0001);
        while (slot_answer(second, line_of(region, 9'h030), slot_index(0, 9'h030, 0), pc) == expected);

        set_control(32'h1);
        core_reset(4);
        send_block(region, 0, 9'h020, 4'b1111);
        send_block(region, 0, 9'h028, 4'b0011);
        send_block(region, 0, 9'h021, 4'b0001);
        send_line(line_of(region, 9'h030), first);
        send_line(line_of(region, 9'h030), second);
        while (core_low || cycle < core_rise + 200)
          @(negedge vif.clk);
        for (int k = 0; k < 160; k++)
          send_lookup(hold_address(hold, 0, 0, 60 + k % 2));
        settle();

        lookup_answer(pc, answer);
        if (answer != expected)
          fail($sformatf("reused queue slot: block 0x%0h answers %s, expected the older copy's %s", pc,
                         model.answer_text(answer), model.answer_text(expected)));
        probe_block(region, 0, 9'h020);
        probe_block(region, 0, 9'h028);
        probe_block(region, 0, 9'h021);
        set_control(32'h3);
        check_counters();
      end
    endtask

    // Findings on the insertion rate and on a half held by lookups
    task test_review();
      logic [47:0] line;
      logic [511:0] data;
      longint start;
      logic [31:0] previous [4];
      logic [31:0] current [4];
      logic [31:0] value;
      int held_bank;
      int held_half;
      int held_candidates;

      // The cmp/b.eq line pattern from 0x40_2000, without and then with lookups
      for (int i = 0; i < 16; i++)
        data[32*i +: 32] = (i % 2 == 1 && i <= 11) ? BEQ_PLUS_60 : CMP_X0;
      for (int b = 0; b < 4; b++)
        rd(bank_register(b, BANK_INSERTIONS), previous[b]);
      start = cycle;
      for (int i = 0; i < 32; i++)
        send_line(48'h40_2000 + 48'(64 * i), data);
      settle();
      $display("cmp/b.eq pattern: 192 candidates settled in %0d cycles", cycle - start);
      for (int i = 0; i < 32; i++)
        probe_line(48'h40_2000 + 48'(64 * i));
      check_counters();

      for (int i = 0; i < 32; i++)
        send_line(48'h40_2800 + 48'(64 * i), data);
      for (int k = 0; k < 300; k++)
        send_lookup(48'h40_2800 + 48'(16 * ((k * 5) % 128)));
      settle();
      check_counters();

      // A one-address loop on b . in each bank in turn (0x40_1F3C is in bank 3, and each
      // further line moves it one bank down) while lines fill every bank
      for (int i = 0; i < 16; i++)
        data[32*i +: 32] = NOP;
      data[32*15 +: 32] = BRANCH_SELF;
      for (int loop = 0; loop < 4; loop++)
        send_line(48'h40_1F00 + 48'(64 * loop), data);
      settle();
      for (int loop = 0; loop < 4; loop++) begin
        logic [47:0] region;
        wait_lookups_done();
        for (int b = 0; b < 4; b++)
          rd(bank_register(b, BANK_AGE_DROPS), previous[b]);
        for (int k = 0; k < 400; k++)
          send_lookup(48'h40_1F3C + 48'(64 * loop));
        region = new_region() + 48'(1024 * loop);
        for (int i = 0; i < 16; i++) begin
          logic [511:0] fill;
          for (int k = 0; k < 16; k++)
            fill[32*k +: 32] = k % 3 == 0 ? branch_word(region + 48'(64 * i + 4 * k), below(5), 64'sd4096) : NOP;
          send_line(region + 48'(64 * i), fill);
        end
        settle();
        for (int b = 0; b < 4; b++) begin
          rd(bank_register(b, BANK_AGE_DROPS), current[b]);
          if (current[b] != previous[b])
            fail($sformatf("one-address loop in bank %0d: bank %0d dropped %0d candidates by age", 3 - loop, b,
                           current[b] - previous[b]));
        end
        for (int i = 0; i < 16; i++)
          probe_line(region + 48'(64 * i));
      end
      check_counters();

      // A 64-byte stride of lookups with lines to every half
      begin
        logic [47:0] region;
        region = new_region();
        for (int k = 0; k < 300; k++)
          send_lookup(48'h40_0000 + 48'(64 * k));
        for (int i = 0; i < 40; i++) begin
          logic [511:0] fill;
          for (int k = 0; k < 16; k++)
            fill[32*k +: 32] = k % 4 == 1 ? branch_word(region + 48'(64 * i + 4 * k), below(5), 64'sd4096) : NOP;
          send_line(region + 48'(64 * i), fill);
        end
        settle();
        check_counters();
      end

      // A 512-byte stride holds one half of one bank in every cycle: its
      // candidates are dropped by age and the other halves fill as usual. Each bank
      // is held in turn, by moving the stride 16 bytes.
      for (int stride_bank = 0; stride_bank < 4; stride_bank++) begin
        logic [47:0] region;
        logic [47:0] stride_region;
        region = new_region();
        stride_region = new_region() + 48'(16 * stride_bank);
        held_bank = bank_of(stride_region);
        held_half = half_of(set_of(stride_region));
        for (int b = 0; b < 4; b++)
          rd(bank_register(b, BANK_AGE_DROPS), previous[b]);
        for (int k = 0; k < 700; k++)
          send_lookup(stride_region + 48'(512 * (k % 64)));
        held_candidates = 0;
        for (int i = 0; i < 24; i++) begin
          logic [511:0] fill;
          int set;
          set = 8 * i + 1 + (i % 3);
          for (int k = 0; k < 16; k++)
            fill[32*k +: 32] = NOP;
          for (int b = 0; b < 4; b++) begin
            int index;
            index = slot_index(b, set, i % 4);
            fill[32*index +: 32] = branch_word(line_of(region, set) + 48'(4 * index), below(5), 64'sd4096);
            if (b == held_bank && half_of(set) == held_half)
              held_candidates++;
          end
          send_line(line_of(region, set), fill);
        end
        if (held_candidates > queue_depth)
          fail("bench: too many candidates for the held half");
        settle();
        rd(bank_register(held_bank, BANK_AGE_DROPS), value);
        if (value - previous[held_bank] != held_candidates)
          fail($sformatf("512-byte stride: bank %0d dropped %0d by age, expected all %0d of the held half",
                         held_bank, value - previous[held_bank], held_candidates));
        for (int i = 0; i < 24; i++) begin
          int set;
          set = 8 * i + 1 + (i % 3);
          for (int b = 0; b < 4; b++)
            if (stride_bank == 0 || b == held_bank)
              expect_hit(block_pc(region, b, set, i % 4), !(b == held_bank && half_of(set) == held_half),
                         "512-byte stride");
        end
        check_counters();
      end

      // A candidate that waits just under 240 cycles for its half is still
      // written: lookups hold the half for 236 cycles from the first line.
      begin
        logic [47:0] region;
        logic [47:0] stride_region;
        region = new_region();
        stride_region = new_region();
        held_bank = bank_of(stride_region);
        held_half = half_of(set_of(stride_region));
        rd(bank_register(held_bank, BANK_AGE_DROPS), previous[held_bank]);
        for (int k = 0; k < 236; k++)
          send_lookup(stride_region + 48'(512 * (k % 64)));
        for (int i = 0; i < 8; i++)
          send_block(region, held_bank, 8 * i + 2, 4'(1 << (i % 4)));
        settle();
        rd(bank_register(held_bank, BANK_AGE_DROPS), value);
        if (value != previous[held_bank])
          fail($sformatf("bank %0d dropped %0d candidates by age after a wait of less than 240 cycles", held_bank,
                         value - previous[held_bank]));
        for (int i = 0; i < 8; i++)
          expect_hit(block_pc(region, held_bank, 8 * i + 2, i % 4), 1'b1, "wait under 240 cycles");
        check_counters();
      end

      // A write held after its read: one idle cycle lets the insertion read its half,
      // then lookups hold the half past the age limit, so the pending write is dropped
      // and counted. Each half of each bank in turn.
      begin
        logic [47:0] region;
        logic [47:0] hold_region;
        region = new_region();
        hold_region = new_region();
        for (int b = 0; b < 4; b++) begin
          for (int h = 0; h < 2; h++) begin
            int set;
            set = 9'h040 + 8 * b + h;
            rd(bank_register(b, BANK_AGE_DROPS), previous[b]);
            send_block(region, b, set, 4'b0001);
            for (int k = 0; k < 330; k++) begin
              if (k == 30)
                send_idle(1);
              else
                send_lookup(hold_address(hold_region, b, h, 60 + k % 2));
            end
            settle();
            rd(bank_register(b, BANK_AGE_DROPS), value);
            if (value - previous[b] != 1)
              fail($sformatf("write held in bank %0d half %0d: %0d age drops, expected 1", b, h, value - previous[b]));
            expect_hit(block_pc(region, b, set, 0), 1'b0, "write held past the age limit");
          end
        end
        check_counters();
      end

      // Age drops beside issues of the other half. Lookups hold half 0 of bank 0
      // while five of its candidates expire, and a stream of half 1 candidates keeps
      // that half issuing across the drops. At most one entry leaves the queue in a
      // cycle, so every credit comes back, and a second batch for the held half
      // must fill the queue to exactly QUEUE_DEPTH before it expires in turn.
      begin
        logic [47:0] region;
        logic [47:0] hold_region;
        int held_sets [$];
        int other_sets [$];
        int remaining;
        logic [31:0] age_before;
        logic [31:0] insertions_before;
        logic [31:0] age_drops;
        logic [31:0] insertions;
        logic [31:0] status;
        region = new_region();
        hold_region = new_region();
        for (int set = 9'h080; held_sets.size() < 2 + (queue_depth + 2) / 3 || other_sets.size() < 12; set++) begin
          if (half_of(set) == 0)
            held_sets.push_back(set);
          else
            other_sets.push_back(set);
        end
        rd(bank_register(0, BANK_AGE_DROPS), age_before);
        rd(bank_register(0, BANK_INSERTIONS), insertions_before);

        for (int k = 0; k < 720; k++)
          send_lookup(hold_address(hold_region, 0, 0, 60 + k % 2));
        cycles(4);
        send_block(region, 0, held_sets[0], 4'b0111);
        send_block(region, 0, held_sets[1], 4'b0011);
        wait_fill_empty();

        // These five expire 241 to 256 cycles after they reach the queue. The stream
        // starts about 50 cycles before that and keeps half 1 busy for about 110.
        cycles(190);
        for (int i = 0; i < 12; i++)
          send_block(region, 0, other_sets[i], 4'b0111);
        wait_fill_empty();
        cycles(140);

        remaining = queue_depth;
        for (int i = 2; remaining > 0; i++) begin
          send_block(region, 0, held_sets[i], remaining >= 3 ? 4'b0111 : 4'((1 << remaining) - 1));
          remaining -= 3;
        end
        wait_fill_empty();
        cycles(30);
        rd(bank_register(0, BANK_STATUS), status);
        if (status[12:8] != 5'(queue_depth))
          fail($sformatf("age drops beside issues: bank 0 holds %0d candidates of its held half, expected %0d",
                         status[12:8], queue_depth));

        settle();
        rd(bank_register(0, BANK_AGE_DROPS), age_drops);
        rd(bank_register(0, BANK_INSERTIONS), insertions);
        if (age_drops - age_before != 32'(5 + queue_depth) || insertions - insertions_before != 32'd36)
          fail($sformatf("age drops beside issues: bank 0 dropped %0d and wrote %0d, expected %0d and 36",
                         age_drops - age_before, insertions - insertions_before, 5 + queue_depth));
        for (int i = 0; i < 12; i++)
          probe_block(region, 0, other_sets[i]);
        check_counters();
      end
    endtask

    // WRITE_RETRIES of every bank, for sequences in which no write may be retried
    task read_retries(output logic [31:0] counts [4]);
      for (int b = 0; b < 4; b++)
        rd(bank_register(b, BANK_WRITE_RETRIES), counts[b]);
    endtask

    task expect_no_retries(logic [31:0] earlier [4], string what);
      logic [31:0] counts [4];
      read_retries(counts);
      for (int b = 0; b < 4; b++)
        if (counts[b] != earlier[b])
          fail($sformatf("%s: bank %0d retried %0d writes", what, b, counts[b] - earlier[b]));
    endtask

    // Marks and hit protection; the base revision runs the same sequences
    task test_marks();
      logic [47:0] regions [8];
      logic [47:0] hold_region;
      logic [47:0] pool_region;
      logic [47:0] new_entries;
      logic [31:0] value;
      int set;
      for (int i = 0; i < 8; i++)
        regions[i] = new_region();
      hold_region = new_region();
      pool_region = new_region();
      new_entries = new_region();

      // Victim filter: evicted entries come back while among the last eight
      // evictions of the bank and again after eight more; lookups only at the
      // end, because a hit would protect the entries in the final revision.
      begin
        logic [47:0] filter_regions [4];
        logic [511:0] first_line;
        int filter_set;
        filter_set = 9'h0E5;
        for (int i = 0; i < 4; i++)
          filter_regions[i] = new_region();
        first_line = block_line(filter_regions[0], 2, filter_set, 4'b1111);
        send_line(line_of(filter_regions[0], filter_set), first_line);
        settle();
        send_block(filter_regions[1], 2, filter_set, 4'b1111);
        settle();
        for (int round = 0; round < 2; round++) begin
          for (int i = 0; i < 16; i++)
            send_line(new_region(), {16{NOP}});
          send_line(line_of(filter_regions[0], filter_set), first_line);
          settle();
          check_counters();
          if (round == 0) begin
            send_block(filter_regions[2], 2, filter_set, 4'b1111);
            send_block(filter_regions[3], 2, filter_set, 4'b1111);
            settle();
          end
        end
        for (int i = 0; i < 4; i++)
          probe_block(filter_regions[i], 2, filter_set);
        wait_lookups_done();
        check_counters();
      end

      // Victim filter in each half of each bank: eight evictions in one set, then the
      // eight evicted entries sent again, each found at its own depth in the filter.
      // The recent-line filter is off, because the lines come again.
      set_control(32'h1);
      for (int h = 0; h < 2; h++) begin
        logic [47:0] depth_regions [3];
        logic [511:0] depth_lines [4][3];
        for (int i = 0; i < 3; i++)
          depth_regions[i] = new_region();
        for (int i = 0; i < 3; i++) begin
          for (int b = 0; b < 4; b++) begin
            depth_lines[b][i] = block_line(depth_regions[i], b, 9'h140 + 8 * b + h, 4'b1111);
            send_line(line_of(depth_regions[i], 9'h140 + 8 * b + h), depth_lines[b][i]);
          end
          settle();
        end
        for (int i = 0; i < 2; i++)
          for (int b = 0; b < 4; b++)
            send_line(line_of(depth_regions[i], 9'h140 + 8 * b + h), depth_lines[b][i]);
        settle();
        check_counters();
      end
      set_control(32'h3);

      // Hits on the other three ways of the set while an insertion's write waits for
      // its half: the marks fill the mark queue beside the write, which goes ahead and
      // is not retried. In the second round a first hit to another set moves the marks
      // one entry on, so that each entry of the queue is compared. Each half of each
      // bank, in sets of their own for each round.
      begin
        logic [47:0] pool;
        logic [47:0] incoming;
        logic [47:0] hold;
        logic [31:0] retries_before [4];
        pool = new_region();
        incoming = new_region();
        hold = new_region();
        for (int round = 0; round < 2; round++) begin
          for (int b = 0; b < 4; b++) begin
            for (int h = 0; h < 2; h++) begin
              send_block(pool, b, 9'h180 + 64 * round + 8 * b + h, 4'b1111);
              send_block(pool, b, 9'h182 + 64 * round + 8 * b + h, 4'b0001);
            end
          end
        end
        settle();
        read_retries(retries_before);
        for (int round = 0; round < 2; round++) begin
          for (int b = 0; b < 4; b++) begin
            for (int h = 0; h < 2; h++) begin
              int set;
              set = 9'h180 + 64 * round + 8 * b + h;
              send_block(incoming, b, set, 4'b0001);
              for (int k = 0; k < 64; k++) begin
                if (k == 40)
                  send_idle(1);
                else if (k == 42 && round == 1)
                  send_lookup(block_pc(pool, b, set + 2, 0));
                else if (k == 44 || k == 46 || k == 48)
                  send_lookup(block_pc(pool, b, set, (k - 42) / 2));
                else
                  send_lookup(hold_address(hold, b, h, 80 + k % 2));
              end
              wait_lookups_done();
              cycles(20);
            end
          end
        end
        settle();
        expect_no_retries(retries_before, "hits beside a waiting write");
        for (int round = 0; round < 2; round++) begin
          for (int b = 0; b < 4; b++) begin
            for (int h = 0; h < 2; h++) begin
              int set;
              set = 9'h180 + 64 * round + 8 * b + h;
              expect_hit(block_pc(incoming, b, set, 0), 1'b1, "hits beside a waiting write: new entry");
              for (int slot = 1; slot < 4; slot++)
                expect_hit(block_pc(pool, b, set, slot), 1'b1, "hits beside a waiting write: hit entry");
            end
          end
        end
        check_counters();
      end

      // A loop on one entry, repeated and then read every second cycle
      send_block(regions[0], 1, 9'h020, 4'b0001);
      send_block(regions[0], 2, 9'h021, 4'b0001);
      settle();
      for (int k = 0; k < 40; k++)
        send_lookup(block_pc(regions[0], 1, 9'h020, 0));
      for (int k = 0; k < 40; k++)
        send_lookup(block_pc(regions[0], 2, 9'h021, k % 2));
      wait_lookups_done();
      cycles(20);
      check_counters();

      // All four ways hit, then two candidates for the set
      set = 9'h033;
      send_block(regions[1], 3, set, 4'b1111);
      settle();
      for (int slot = 0; slot < 4; slot++) begin
        send_lookup(block_pc(regions[1], 3, set, slot));
        send_idle(24);
      end
      wait_lookups_done();
      send_block(regions[2], 3, set, 4'b0001);
      send_block(regions[3], 3, set, 4'b0001);
      settle();
      probe_block(regions[1], 3, set);
      probe_block(regions[2], 3, set);
      probe_block(regions[3], 3, set);
      check_counters();

      // Mark queue bound: five unprotected entries of half 1 hit in turn, with the
      // lookups holding the half, once for each way. Four marks fill the queue, so
      // every hit on the fifth entry is answered as a miss until the half is let go.
      // Meanwhile a candidate for a full set of half 0, whose pseudo-LRU way is the
      // way that the queued marks name, must still evict that way.
      begin
        localparam int EXTRA_FILLS [4] = '{0, 2, 1, 3};
        logic [47:0] victim_regions [4][8];
        int victim_sets [4];
        int b;
        b = 0;

        // Four entries, then as many more as it takes to point the pseudo-LRU state at the way
        for (int way = 0; way < 4; way++) begin
          victim_sets[way] = 9'h0C0 + 16 * way;
          for (int i = 0; i < 5 + EXTRA_FILLS[way]; i++)
            victim_regions[way][i] = new_region();
          for (int i = 0; i < 4 + EXTRA_FILLS[way]; i++)
            send_block(victim_regions[way][i], b, victim_sets[way], 4'b0001);
        end
        settle();

        for (int way = 0; way < 4; way++) begin
          logic [47:0] round_regions [3];
          int sets [5];
          int ids [16];
          int hits;
          logic [31:0] misses;
          round_regions[0] = way == 0 ? regions[4] : new_region();
          round_regions[1] = way == 0 ? regions[5] : new_region();
          round_regions[2] = way == 0 ? regions[6] : new_region();
          for (int i = 0; i < 5; i++) begin
            sets[i] = 16 * i + 4 + 128 * way;
            send_block(round_regions[0], b, sets[i], 4'((2 << way) - 1));
          end
          settle();

          rd(bank_register(b, BANK_MARK_FULL_MISSES), value);
          for (int k = 0; k < 80; k++) begin
            if (k % 5 == 4)
              ids[k / 5] = send_probe(block_pc(round_regions[0], b, sets[4], way));
            else
              send_lookup(block_pc(round_regions[0], b, sets[k % 5], way));
          end
          cycles(16);
          send_block(victim_regions[way][4 + EXTRA_FILLS[way]], b, victim_sets[way], 4'b0001);
          wait_lookups_done();
          hits = 0;
          for (int i = 0; i < 16; i++) begin
            if (results.exists(ids[i]) && results[ids[i]].hit)
              hits++;
            results.delete(ids[i]);
          end
          if (final_revision && hits != 0)
            fail($sformatf("mark queue bound, way %0d: %0d of 16 lookups of the fifth entry hit beside four queued marks",
                           way, hits));
          if (!final_revision && hits != 16)
            fail($sformatf("mark queue bound, way %0d: %0d of 16 lookups of the fifth entry hit", way, hits));

          cycles(30);
          for (int i = 0; i < 5; i++) begin
            send_lookup(block_pc(round_regions[0], b, sets[i], way));
            send_idle(24);
          end
          settle();
          check_counters();
          rd(bank_register(b, BANK_MARK_FULL_MISSES), misses);
          if (final_revision && misses - value != 16)
            fail($sformatf("mark queue bound, way %0d: MARK_FULL_MISSES went up by %0d, expected 16", way,
                           misses - value));

          for (int i = 0; i < 5; i++) begin
            send_block(round_regions[1], b, sets[i], 4'b1111);
            send_block(round_regions[2], b, sets[i], 4'b0011);
          end
          settle();
          for (int i = 0; i < 5; i++)
            for (int r = 0; r < 3; r++)
              probe_block(round_regions[r], b, sets[i]);
          for (int i = 0; i < 5 + EXTRA_FILLS[way]; i++)
            probe_block(victim_regions[way][i], b, victim_sets[way]);
          check_counters();
        end
      end

      // Hit entry against a write under way: one idle cycle in a held half lets
      // the insertion read, then the hit is placed a few cycles later.
      begin
        int pool_sets [$];
        int count;
        count = 0;
        for (int gap = 0; gap < 24; gap++) begin
          for (int delay = 0; delay < 3; delay++) begin
            set = 4 * count + 2;
            pool_sets.push_back(set);
            send_block(pool_region, count % 4, set, 4'b1111);
            count++;
          end
        end
        settle();
        count = 0;
        for (int gap = 0; gap < 24; gap++) begin
          for (int delay = 0; delay < 3; delay++) begin
            int b;
            int h;
            b = count % 4;
            set = pool_sets[count];
            h = half_of(set);
            send_block(new_entries, b, set, 4'b0001);
            for (int k = 0; k < gap + 14; k++) begin
              if (k == gap)
                send_idle(1);
              else if (k == gap + 1 + delay)
                send_lookup(block_pc(pool_region, b, set, 0));
              else
                send_lookup(hold_address(hold_region, b, h, 100 + k % 2));
            end
            wait_lookups_done();
            cycles(20);
            count++;
          end
        end
        settle();
        count = 0;
        for (int gap = 0; gap < 24; gap++) begin
          for (int delay = 0; delay < 3; delay++) begin
            expect_hit(block_pc(new_entries, count % 4, pool_sets[count], 0), 1'b1, "write under way: new entry");
            if (final_revision)
              expect_hit(block_pc(pool_region, count % 4, pool_sets[count], 0), 1'b1, "write under way: hit entry");
            count++;
          end
        end
        check_counters();
      end

      // Hit on the victim of a held write, after which the lookups let the half go.
      // The write must wait through the hit's compare cycle and be cancelled when the
      // hit reaches the mark queue, although the half is free by then. Each line goes
      // to all four banks, so the recent-line filter is off.
      set_control(32'h1);
      begin
        logic [47:0] pool;
        logic [47:0] incoming;
        logic [31:0] retries_before [4];
        logic [31:0] retries_after [4];
        int gap;
        pool = new_region();
        incoming = new_region();
        gap = 20;
        for (int b = 0; b < 4; b++)
          for (int h = 0; h < 2; h++)
            for (int delay = 0; delay < 3; delay++)
              send_block(pool, b, 9'h1E0 + 8 * delay + 4 * h, 4'b1111);
        settle();
        read_retries(retries_before);
        for (int b = 0; b < 4; b++) begin
          for (int h = 0; h < 2; h++) begin
            for (int delay = 0; delay < 3; delay++) begin
              set = 9'h1E0 + 8 * delay + 4 * h;
              send_block(incoming, b, set, 4'b0001);
              for (int k = 0; k < gap + 2 + delay; k++) begin
                if (k == gap)
                  send_idle(1);
                else if (k == gap + 1 + delay)
                  send_lookup(block_pc(pool, b, set, 0));
                else
                  send_lookup(hold_address(hold_region, b, h, 104 + k % 2));
              end
              wait_lookups_done();
              cycles(20);
            end
          end
        end
        settle();
        read_retries(retries_after);
        for (int b = 0; b < 4; b++)
          if (final_revision && retries_after[b] - retries_before[b] != 6)
            fail($sformatf("write let go after a hit: bank %0d retried %0d of 6 writes", b,
                           retries_after[b] - retries_before[b]));
        for (int b = 0; b < 4; b++) begin
          for (int h = 0; h < 2; h++) begin
            for (int delay = 0; delay < 3; delay++) begin
              set = 9'h1E0 + 8 * delay + 4 * h;
              expect_hit(block_pc(incoming, b, set, 0), 1'b1, "write let go after a hit: new entry");
              if (final_revision)
                expect_hit(block_pc(pool, b, set, 0), 1'b1, "write let go after a hit: hit entry");
              probe_block(pool, b, set);
            end
          end
        end
        check_counters();
      end
      set_control(32'h3);

      // Insertion choosing way 2 while a lookup hits way 2
      begin
        bit raced [24];
        logic [47:0] pool;
        logic [47:0] incoming;
        pool = new_region();
        incoming = new_region();
        for (int k = 0; k < 24; k++)
          send_block(pool, k % 4, 4 * k + 1, 4'b1111);
        settle();
        for (int k = 0; k < 24; k++) begin
          send_lookup(block_pc(pool, k % 4, 4 * k + 1, 0));
          send_idle(20);
        end
        wait_lookups_done();
        for (int k = 0; k < 24; k++) begin
          answer_t answer;
          send_block(incoming, k % 4, 4 * k + 1, 4'b0001);
          send_idle(k);
          lookup_answer(block_pc(pool, k % 4, 4 * k + 1, 2), answer);
          raced[k] = answer.hit;
          cycles(24);
        end
        settle();
        for (int k = 0; k < 24; k++) begin
          expect_hit(block_pc(incoming, k % 4, 4 * k + 1, 0), 1'b1, "way 2 race: new entry");
          if (final_revision) begin
            expect_hit(block_pc(pool, k % 4, 4 * k + 1, 0), 1'b1, "way 2 race: way 0 entry");
            if (raced[k])
              expect_hit(block_pc(pool, k % 4, 4 * k + 1, 2), 1'b1, "way 2 race: way 2 entry hit in the race");
          end
          probe_block(pool, k % 4, 4 * k + 1);
        end
        check_counters();
      end

      // Two insertions to one set while lookups hold the half, the first hitting way 2
      begin
        bit raced [24];
        logic [47:0] pool;
        logic [47:0] incoming;
        pool = new_region();
        incoming = new_region();
        for (int k = 0; k < 24; k++)
          send_block(pool, k % 4, 4 * k + 3, 4'b1111);
        settle();
        for (int k = 0; k < 24; k++) begin
          send_lookup(block_pc(pool, k % 4, 4 * k + 3, 0));
          send_idle(20);
        end
        wait_lookups_done();
        for (int k = 0; k < 24; k++) begin
          int b;
          int id;
          b = k % 4;
          send_block(incoming, b, 4 * k + 3, 4'b0011);
          send_idle(k);
          id = send_probe(block_pc(pool, b, 4 * k + 3, 2));
          for (int j = 0; j < 16; j++)
            send_lookup(hold_address(hold_region, b, half_of(4 * k + 3), 120 + j % 2));
          wait_lookups_done();
          raced[k] = results.exists(id) && results[id].hit;
          cycles(24);
        end
        settle();
        for (int k = 0; k < 24; k++) begin
          expect_hit(block_pc(incoming, k % 4, 4 * k + 3, 0), 1'b1, "held pair: first new entry");
          expect_hit(block_pc(incoming, k % 4, 4 * k + 3, 1), 1'b1, "held pair: second new entry");
          if (final_revision) begin
            expect_hit(block_pc(pool, k % 4, 4 * k + 3, 0), 1'b1, "held pair: way 0 entry");
            if (raced[k])
              expect_hit(block_pc(pool, k % 4, 4 * k + 3, 2), 1'b1, "held pair: entry hit by the first lookup");
          end
          probe_block(pool, k % 4, 4 * k + 3);
        end
        check_counters();
      end

      // Evicted entry as the next candidate, on empty sets
      core_reset(4);
      wait_sweep();
      evicted_entry_follows();
    endtask

    // Pseudo-LRU replacement in every set of every bank: four entries in each set,
    // then rounds of hits and new candidates, and lookups of the entries, so that the
    // model sees each victim. The filter is off because the lines
    // that fill one set share their address.
    localparam int HIT_ORDERS [4][3] = '{'{0, 2, -1}, '{2, 0, -1}, '{0, 1, 2}, '{2, 3, 0}};

    task test_replacement();
      logic [47:0] old_region;
      logic [47:0] round_zero;
      logic [47:0] round_three;
      logic [47:0] incoming;
      old_region = new_region();
      incoming = new_region();
      set_control(32'h1);

      // Ways 0 to 3 of every set
      for (int chunk = 0; chunk < 8; chunk++) begin
        for (int set = 64 * chunk; set < 64 * chunk + 64; set++) begin
          send_line(line_of(old_region, set),
                    add_block(block_line(old_region, 0, set, 4'b1111), old_region, 1, set, 4'b0011));
          send_line(line_of(old_region, set),
                    add_block(block_line(old_region, 1, set, 4'b1100), old_region, 2, set, 4'b1111));
          send_line(line_of(old_region, set), block_line(old_region, 3, set, 4'b1111));
        end
        wait_fill_empty();
      end
      settle();

      // In the final revision a hit also protects its way, which the victim choice
      // then skips and so hides the pseudo-LRU state. There half the sets of each
      // bank take three new candidates with no hit before them, and only the other
      // half take hits.
      round_zero = new_region();
      if (final_revision)
        send_every_set(round_zero, 4'b0111, 1'b1);

      // Round one: hits in one of four orders of ways, chosen so that losing any
      // touch of ways 0 and 2 moves the victim, then one new candidate for every set.
      // In the final revision a single hit on way 0 or 1 is what moves the victim.
      for (int step = 0; step < 3; step++) begin
        for (int set = 0; set < 512; set++) begin
          for (int b = 0; b < 4; b++) begin
            int way;
            if (final_revision)
              way = (step == 0 && !insert_only(b, set)) ? (set + b) % 2 : -1;
            else
              way = HIT_ORDERS[(set + b) % 4][step];
            if (way >= 0)
              send_lookup(block_pc(old_region, b, set, way));
          end
        end
      end
      wait_lookups_done();
      send_every_set(incoming, 4'b0001, 1'b0);
      if (!final_revision) begin
        for (int set = 0; set < 512; set++)
          for (int b = 0; b < 4; b++)
            probe_block(old_region, b, set);
        wait_lookups_done();
      end

      // Round two: in the base revision hits on random slots, which after round one
      // also find the next slot's entry, then two new candidates back to back for
      // every set, so that the second victim shows the first one's update. The final
      // revision looks up only at the end, because each hit protects its entry.
      if (!final_revision) begin
        for (int set = 0; set < 512; set++)
          for (int b = 0; b < 4; b++)
            repeat (below(4))
              send_lookup(block_pc(old_region, b, set, below(4)));
        wait_lookups_done();
      end
      send_every_set(incoming, 4'b0110, 1'b0);

      // Round three, final revision only, in the sets that took no hit so far. The
      // four entries that should be left there (rounds one and two, and the third of
      // round zero) come again with new targets and must all be duplicates, which
      // touch nothing. The tree then points at way 1. Hits on way 3 and then way 1
      // turn it to way 2, and one more new candidate evicts way 2. Both hit ways are
      // protected, so losing either touch moves the victim to way 0.
      if (final_revision) begin
        round_three = new_region();
        send_every_set(incoming, 4'b0111, 1'b1);
        send_every_set(round_zero, 4'b0100, 1'b1);
        for (int slot = 0; slot < 2; slot++)
          for (int set = 0; set < 512; set++)
            for (int b = 0; b < 4; b++)
              if (insert_only(b, set))
                send_lookup(slot == 0 ? block_pc(incoming, b, set, 0) : block_pc(round_zero, b, set, 2));
        wait_lookups_done();
        send_every_set(round_three, 4'b0001, 1'b1);
      end

      for (int set = 0; set < 512; set++) begin
        for (int b = 0; b < 4; b++) begin
          if (insert_only(b, set)) begin
            for (int slot = 0; slot < 3; slot++)
              send_lookup(block_pc(round_zero, b, set, slot));
            send_lookup(block_pc(old_region, b, set, 3));
            send_lookup(block_pc(round_three, b, set, 0));
          end else begin
            probe_block(old_region, b, set);
          end
          for (int slot = 0; slot < 3; slot++)
            send_lookup(block_pc(incoming, b, set, slot));
        end
      end
      wait_lookups_done();
      set_control(32'h3);
      check_counters();
    endtask

    // Sets of the final revision's replacement run that take new candidates before
    // any hit: even sets in banks 0 and 1, odd sets in banks 2 and 3
    function bit insert_only(int b, int set);
      return final_revision && set % 2 == b / 2;
    endfunction

    // Branches at the given slots of all four blocks of every set's line, or only of
    // the insert-only sets. With more than one slot the blocks go in two lines, to
    // stay within six candidates.
    task send_every_set(logic [47:0] region, logic [3:0] slots, bit only_insert_sets);
      int banks_per_line;
      banks_per_line = $countones(slots) > 1 ? 2 : 4;
      for (int chunk = 0; chunk < 4; chunk++) begin
        for (int set = 128 * chunk; set < 128 * chunk + 128; set++) begin
          for (int first = 0; first < 4; first += banks_per_line) begin
            logic [511:0] data;
            int blocks;
            data = filler_line();
            blocks = 0;
            for (int b = first; b < first + banks_per_line; b++) begin
              if (!only_insert_sets || insert_only(b, set)) begin
                data = add_block(data, region, b, set, slots);
                blocks++;
              end
            end
            if (blocks > 0)
              send_line(line_of(region, set), data);
          end
        end
        wait_fill_empty();
      end
      settle();
    endtask

    // Directed checks of marks and of the victim filter, on sets left empty by the
    // reset. The base revision runs the same sequences.
    task test_protection();
      logic [47:0] hold_region;
      hold_region = new_region();

      // Evictions in both halves of a bank in one cycle. A lookup at one of sixteen
      // offsets holds half 0 for a cycle, which in one of them moves its write onto
      // the cycle of the half 1 write. Both evicted entries must be in the filter when
      // their lines come again, which is why the recent-line filter is off.
      set_control(32'h1);
      begin
        logic [47:0] pool;
        logic [511:0] pool_lines [16][2];
        pool = new_region();
        for (int offset = 0; offset < 16; offset++) begin
          for (int h = 0; h < 2; h++) begin
            pool_lines[offset][h] = block_line(pool, offset % 4, 8 * offset + h, 4'b1111);
            send_line(line_of(pool, 8 * offset + h), pool_lines[offset][h]);
          end
        end
        settle();
        for (int offset = 0; offset < 16; offset++) begin
          logic [47:0] incoming;
          incoming = new_region();
          send_block(incoming, offset % 4, 8 * offset, 4'b0001);
          send_block(incoming, offset % 4, 8 * offset + 1, 4'b0001);
          send_idle(offset);
          send_lookup(hold_address(hold_region, offset % 4, 0, 200));
          settle();
          for (int h = 0; h < 2; h++)
            send_line(line_of(pool, 8 * offset + h), pool_lines[offset][h]);
          settle();
        end
        check_counters();
      end
      set_control(32'h3);

      // A full mark queue and a hit on an entry whose mark is still queued: the hit
      // is reported, not answered as a miss. The lookups hold the half, so no mark
      // drains before the fifth.
      for (int b = 0; b < 4; b++) begin
        logic [47:0] region;
        int id;
        region = new_region();
        send_block(region, b, 9'h100, 4'b1111);
        settle();
        for (int slot = 0; slot < 4; slot++)
          send_lookup(block_pc(region, b, 9'h100, slot));
        id = send_probe(block_pc(region, b, 9'h100, 0));
        send_idle(30);
        wait_lookups_done();
        if (!results.exists(id) || !results[id].hit)
          fail($sformatf("bank %0d: a hit on an entry with its mark queued in a full mark queue was answered as a miss", b));
        results.delete(id);
      end
      check_counters();

      // Hits on one way of two full sets, in one half or in both, the second one to
      // five cycles after the first, so that the first mark is queued, checked or
      // about to be written when the second hit looks for a mark of its own. Each must
      // queue its own mark, so the second entry is protected too and survives seven
      // candidates for its set.
      begin
        logic [47:0] regions [4];
        logic [47:0] incoming [4];
        logic [47:0] extra [4];
        for (int b = 0; b < 4; b++) begin
          regions[b] = new_region();
          incoming[b] = new_region();
          extra[b] = new_region();
        end
        for (int trial = 0; trial < 24; trial++) begin
          for (int b = 0; b < 4; b++) begin
            send_block(regions[b], b, first_marked_set(trial, b), 4'b1111);
            send_block(regions[b], b, second_marked_set(trial, b), 4'b1111);
          end
        end
        settle();
        for (int b = 0; b < 4; b++) begin
          for (int trial = 0; trial < 24; trial++) begin
            send_lookup(block_pc(regions[b], b, first_marked_set(trial, b), trial % 4));
            send_idle(trial / 4);
            send_lookup(block_pc(regions[b], b, second_marked_set(trial, b), trial % 4));
            send_idle(30);
          end
        end
        wait_lookups_done();
        for (int trial = 0; trial < 24; trial++) begin
          for (int b = 0; b < 4; b++) begin
            send_block(incoming[b], b, second_marked_set(trial, b), 4'b1110);
            send_block(extra[b], b, second_marked_set(trial, b), 4'b1111);
          end
        end
        settle();
        for (int b = 0; b < 4; b++)
          for (int trial = 0; trial < 24; trial++)
            send_lookup(block_pc(regions[b], b, second_marked_set(trial, b), trial % 4));
        check_counters();
      end

      // A mark queued just before an insertion to its set reads the row. Ways 0 and 2
      // are protected and the hit on way 1 points the pseudo-LRU state at way 2, so
      // the marked way 1 is the lowest way left, yet only way 3 may be chosen. The
      // write then needs no retry. An earlier hit on another set of the half puts the
      // mark one place further back in the queue, and the idle cycle that lets the
      // insertion read comes zero to two cycles after the hit.
      begin
        logic [47:0] pool;
        logic [47:0] moved;
        logic [47:0] kept;
        logic [47:0] incoming;
        logic [31:0] retries_before [4];
        int scenarios;
        pool = new_region();
        moved = new_region();
        kept = new_region();
        incoming = new_region();
        scenarios = 12;

        for (int s = 0; s < scenarios; s++) begin
          send_block(pool, s % 4, marked_row_set(s), 4'b1111);
          send_block(pool, s % 4, marked_row_set(s) + 5, 4'b0001);
        end
        settle();
        for (int s = 0; s < scenarios; s++) begin
          send_lookup(block_pc(pool, s % 4, marked_row_set(s), 0));
          send_idle(24);
          send_lookup(block_pc(pool, s % 4, marked_row_set(s), 2));
          send_idle(24);
        end
        wait_lookups_done();
        for (int s = 0; s < scenarios; s++) begin
          send_block(moved, s % 4, marked_row_set(s), 4'b0001);
          send_block(kept, s % 4, marked_row_set(s), 4'b0001);
        end
        settle();

        read_retries(retries_before);
        for (int s = 0; s < scenarios; s++) begin
          int b;
          int h;
          int earlier;
          int delay;
          b = s % 4;
          h = (s / 2) % 2;
          earlier = s % 2;
          delay = s / 4;
          send_block(incoming, b, marked_row_set(s), 4'b0001);
          for (int k = 0; k < 40; k++)
            send_lookup(hold_address(hold_region, b, h, 220 + k % 2));
          if (earlier == 1)
            send_lookup(block_pc(pool, b, marked_row_set(s) + 5, 0));
          send_lookup(block_pc(moved, b, marked_row_set(s), 0));
          for (int k = 0; k < delay; k++)
            send_lookup(hold_address(hold_region, b, h, 220 + k % 2));
          send_idle(1);
          for (int k = 0; k < 20; k++)
            send_lookup(hold_address(hold_region, b, h, 221 - k % 2));
          wait_lookups_done();
          cycles(20);
        end
        settle();

        expect_no_retries(retries_before, "mark queued before the read");
        for (int s = 0; s < scenarios; s++) begin
          int b;
          b = s % 4;
          expect_hit(block_pc(incoming, b, marked_row_set(s), 0), 1'b1, "mark queued before the read: new entry");
          expect_hit(block_pc(moved, b, marked_row_set(s), 0), 1'b1, "mark queued before the read: hit entry");
          if (final_revision) begin
            expect_hit(block_pc(pool, b, marked_row_set(s), 0), 1'b1, "mark queued before the read: way 0 entry");
            expect_hit(block_pc(kept, b, marked_row_set(s), 0), 1'b0, "mark queued before the read: way 3 entry");
            expect_hit(block_pc(pool, b, marked_row_set(s), 2), 1'b1, "mark queued before the read: way 2 entry");
          end
        end
        check_counters();
      end

      // Repeat against an eviction, on empty sets
      core_reset(4);
      wait_sweep();
      repeat_against_eviction();
    endtask

    // Victim filter against the very next candidate of the half. Way 0 of the set
    // holds E0 (slot 2 of its block), the other ways hold three more entries, and
    // the pseudo-LRU state points at way 0. A new branch X in slot 1 of the same
    // block then evicts E0, and E0 follows in the same line (form 0) or alone in
    // the next line (form 1). Each form and half has a bank of its own. The lines
    // repeat, so the recent-line filter is off.
    function int follow_set(int form, int h);
      return 9'h140 + 16 * form + 9 * h;
    endfunction

    task evicted_entry_follows();
      logic [47:0] entry_region;
      logic [47:0] other_regions [3];
      logic [511:0] first_lines [4];
      logic [511:0] data;
      logic [31:0] rejects_before [4];
      logic [31:0] rejects_after [4];
      entry_region = new_region();
      for (int i = 0; i < 3; i++)
        other_regions[i] = new_region();
      set_control(32'h1);

      // E0 into way 0, then ways 1 to 3
      for (int b = 0; b < 4; b++) begin
        int set;
        set = follow_set(b / 2, b % 2);
        first_lines[b] = block_line(entry_region, b, set, 4'b0100);
        send_line(line_of(entry_region, set), first_lines[b]);
        for (int i = 0; i < 3; i++)
          send_block(other_regions[i], b, set, 4'b0001);
      end
      settle();
      for (int b = 0; b < 4; b++)
        rd(bank_register(b, BANK_VICTIM_REJECTS), rejects_before[b]);

      // X, then E0
      for (int b = 0; b < 4; b++) begin
        int set;
        set = follow_set(b / 2, b % 2);
        data = add_block(first_lines[b], entry_region, b, set, 4'b0010);
        if (b / 2 == 0) begin
          send_line(line_of(entry_region, set), data);
        end else begin
          send_line(line_of(entry_region, set), block_line(entry_region, b, set, 4'b0010));
          send_line(line_of(entry_region, set), first_lines[b]);
        end
      end
      settle();
      for (int b = 0; b < 4; b++) begin
        rd(bank_register(b, BANK_VICTIM_REJECTS), rejects_after[b]);
        if (final_revision && rejects_after[b] - rejects_before[b] != 1)
          fail($sformatf("evicted entry next (%s, half %0d, bank %0d): VICTIM_REJECTS went up by %0d, expected 1",
                         outcome_word(b / 2 == 0, "E0 after X in one line", "E0 alone in the line after X"), b % 2, b,
                         rejects_after[b] - rejects_before[b]));
      end

      // E0 gone, X and the other three kept
      for (int b = 0; b < 4; b++) begin
        int set;
        set = follow_set(b / 2, b % 2);
        if (final_revision) begin
          expect_hit(block_pc(entry_region, b, set, 2), 1'b0, "evicted entry next: E0 written again");
          expect_hit(block_pc(entry_region, b, set, 1), 1'b1, "evicted entry next: X");
          for (int i = 0; i < 3; i++)
            expect_hit(block_pc(other_regions[i], b, set, 0), 1'b1, "evicted entry next: entry of ways 1 to 3");
        end else begin
          probe_block(entry_region, b, set);
          for (int i = 0; i < 3; i++)
            send_lookup(block_pc(other_regions[i], b, set, 0));
        end
      end
      set_control(32'h3);
      check_counters();
    endtask

    // A repeated lookup against the eviction of its entry. In set S of a bank, A
    // sits in way 0 and ways 1 to 3 are protected. Five hits in the other half
    // fill the mark queue, so the lookup of A right after them is answered as a
    // miss, and its read, a hit on way 0, stays as the half's saved result. The
    // marks drain, then a line with X, a new branch of S, comes, and the repeat of
    // A follows it by one of REPEAT_DELAYS cycles, which sweeps the cycle of X's
    // write. A repeat that hits must keep A, so X's write is cancelled and X is
    // dropped with all four ways protected.
    localparam int REPEAT_DELAYS = 6;
    localparam int FIRST_REPEAT_DELAY = 6;
    localparam int HELD_IDLE = 12;

    function int repeat_set(int step);
      return 9'h180 + 8 * step + step % 2;
    endfunction

    // Sets of the other half for the five hits and for the held insertion
    function int mark_pool_set(int step, int index);
      return 8 * (5 * step + index) + 1 - step % 2;
    endfunction

    function int held_set(int step);
      return 9'h1C0 + 8 * step + 1 - step % 2;
    endfunction

    task repeat_against_eviction();
      logic [47:0] entry_region;
      logic [47:0] x_region;
      logic [47:0] pool_region;
      logic [47:0] y_region;
      logic [47:0] hold_region;
      logic [47:0] way_regions [3];
      logic [511:0] data;
      bit repeat_hit [REPEAT_DELAYS][4];
      longint delay_seen [REPEAT_DELAYS][4];
      logic [31:0] retries [REPEAT_DELAYS][4];
      logic [31:0] drops [REPEAT_DELAYS][4];
      logic [31:0] retries_before [4];
      logic [31:0] drops_before [4];
      int raced [4];
      entry_region = new_region();
      x_region = new_region();
      pool_region = new_region();
      y_region = new_region();
      hold_region = new_region();
      for (int i = 0; i < 3; i++)
        way_regions[i] = new_region();
      set_control(32'h1);

      // A, then ways 1 to 3, in every bank; one entry in each pool set
      for (int step = 0; step < REPEAT_DELAYS; step++) begin
        data = filler_line();
        for (int b = 0; b < 4; b++)
          data = add_block(data, entry_region, b, repeat_set(step), 4'b0001);
        send_line(line_of(entry_region, repeat_set(step)), data);
        for (int i = 0; i < 3; i++) begin
          data = filler_line();
          for (int b = 0; b < 4; b++)
            data = add_block(data, way_regions[i], b, repeat_set(step), 4'b0001);
          send_line(line_of(way_regions[i], repeat_set(step)), data);
        end
        for (int j = 0; j < 5; j++) begin
          data = filler_line();
          for (int b = 0; b < 4; b++)
            data = add_block(data, pool_region, b, mark_pool_set(step, j), 4'b0001);
          send_line(line_of(pool_region, mark_pool_set(step, j)), data);
        end
      end
      settle();

      // Protect ways 1 to 3
      for (int step = 0; step < REPEAT_DELAYS; step++)
        for (int b = 0; b < 4; b++)
          for (int i = 0; i < 3; i++) begin
            send_lookup(block_pc(way_regions[i], b, repeat_set(step), 0));
            send_idle(4);
          end
      wait_lookups_done();
      cycles(20);
      for (int b = 0; b < 4; b++) begin
        rd(bank_register(b, BANK_WRITE_RETRIES), retries_before[b]);
        rd(bank_register(b, BANK_PROTECTED_DROPS), drops_before[b]);
      end

      for (int step = 0; step < REPEAT_DELAYS; step++) begin
        for (int b = 0; b < 4; b++) begin
          logic [47:0] entry;
          int id;
          int first_id;
          entry = block_pc(entry_region, b, repeat_set(step), 0);

          // Five hits in the other half fill the mark queue, and A comes next. Y, an
          // insertion in the other half, reads it in the one idle cycle and waits there
          // to write, because a mark taken in A's read cycle would leave room for A.
          send_line(line_of(y_region, held_set(step)), block_line(y_region, b, held_set(step), 4'b0001));
          for (int k = 0; k < HELD_IDLE + 4; k++) begin
            if (k == HELD_IDLE)
              send_idle(1);
            else
              send_lookup(hold_address(hold_region, b, 1 - step % 2, 250 + k % 2));
          end
          for (int j = 0; j < 5; j++)
            send_lookup(block_pc(pool_region, b, mark_pool_set(step, j), 0));
          first_id = send_probe(entry);
          send_idle(12);
          wait_lookups_done();
          if (final_revision && results.exists(first_id) && results[first_id].hit)
            fail($sformatf("repeat against an eviction, bank %0d: A hit beside a full mark queue", b));
          results.delete(first_id);
          probe_cycles.delete(first_id);

          // X, and the repeat of A
          send_line(line_of(x_region, repeat_set(step)), block_line(x_region, b, repeat_set(step), 4'b0001));
          send_idle(FIRST_REPEAT_DELAY + step);
          id = send_probe(entry);
          wait_fill_empty();
          wait_lookups_done();
          cycles(16);
          repeat_hit[step][b] = results.exists(id) && results[id].hit;
          delay_seen[step][b] = probe_cycles.exists(id) ? probe_cycles[id] - last_accept_cycle : -1;
          results.delete(id);
          probe_cycles.delete(id);
          rd(bank_register(b, BANK_WRITE_RETRIES), retries[step][b]);
          rd(bank_register(b, BANK_PROTECTED_DROPS), drops[step][b]);
          retries[step][b] -= retries_before[b];
          drops[step][b] -= drops_before[b];
          retries_before[b] += retries[step][b];
          drops_before[b] += drops[step][b];
          if (trace)
            $display("trace: repeat against an eviction, bank %0d, repeat %0d cycles after X: hit %0b, retries %0d, protected drops %0d",
                     b, delay_seen[step][b], repeat_hit[step][b], retries[step][b], drops[step][b]);
        end
      end
      settle();

      // A hit by its repeat stays and X is dropped
      for (int b = 0; b < 4; b++)
        raced[b] = 0;
      for (int step = 0; step < REPEAT_DELAYS; step++) begin
        for (int b = 0; b < 4; b++) begin
          string what;
          what = $sformatf("repeat against an eviction, bank %0d, repeat %0d cycles after X", b, delay_seen[step][b]);
          if (!final_revision || !repeat_hit[step][b])
            continue;
          if (retries[step][b] == 1)
            raced[b]++;
          if (drops[step][b] != 1)
            fail($sformatf("%s: the repeat hit A, PROTECTED_DROPS went up by %0d, expected 1", what, drops[step][b]));
          expect_hit(block_pc(entry_region, b, repeat_set(step), 0), 1'b1, {what, ": the repeat hit A, then A"});
          expect_hit(block_pc(x_region, b, repeat_set(step), 0), 1'b0, {what, ": the repeat hit A, then X"});
        end
      end
      for (int b = 0; b < 4; b++)
        if (final_revision && raced[b] == 0)
          fail($sformatf("repeat against an eviction, bank %0d: no repeat met X's write (no hit with a retried write)", b));
      set_control(32'h3);
      check_counters();
    endtask

    // Full sets of the queued-mark scenarios: the half is (s / 2) % 2, and the set five
    // above, in the same half, holds the entry of the earlier hit
    function int marked_row_set(int s);
      return 9'h080 + 8 * s + (s / 2) % 2;
    endfunction

    // Sets of the two-hit trials: the way hit is trial % 4 and the gap trial / 4, while
    // the half of the first set and whether the second lies in the other half vary
    // with the trial and the bank
    function int first_marked_set(int trial, int b);
      return 9'h140 + 8 * trial + (trial + b) % 2;
    endfunction

    function int second_marked_set(int trial, int b);
      return first_marked_set(trial, b) + ((trial / 2 + b) % 2 == 1 ? 4 : 2);
    endfunction

    // Register map, forwarding to the banks, counter clear and the enables
    task test_axi();
      logic [31:0] data;
      logic [47:0] region;
      bit ok;
      read_ready_delay = 3;
      write_ready_delay = 3;

      expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
      expect_register(REG_REVISION, 32'h0000_FF01, {16'h0, 8'(queue_depth), 7'h0, final_revision}, "REVISION");
      expect_register(REG_CONTROL, 32'h3, 32'h3, "CONTROL");
      for (int b = 0; b < 4; b++) begin
        expect_register(bank_register(b, BANK_CONTROL), 32'h1, 32'h1, "BANK_CONTROL");
        expect_register(bank_register(b, BANK_STATUS), 32'h0000_1F01, 32'h0, "BANK_STATUS");
      end
      check_counters();

      // Read-write registers in every write order
      for (int value = 0; value < 8; value++) begin
        axi_write(REG_CONTROL, {rand32()} & 32'hFFFF_FFFC | 32'(value % 4), ok, value % 3, value);
        if (!ok)
          fail("CONTROL write failed");
        expect_register(REG_CONTROL, 32'h3, 32'(value % 4), "CONTROL");
      end
      for (int b = 0; b < 4; b++) begin
        axi_write(bank_register(b, BANK_CONTROL), 32'h0, ok, b % 3, 0);
        for (int other = 0; other < 4; other++)
          expect_register(bank_register(other, BANK_CONTROL), 32'h1, other == b ? 32'h0 : 32'h1, "BANK_CONTROL");
        axi_write(bank_register(b, BANK_CONTROL), 32'h1, ok, 2 - b % 3, 0);
      end
      set_control(32'h3);

      // Read-only and unmapped addresses
      wr(REG_ID, 32'h0);
      wr(REG_REVISION, 32'hFFFF_FFFF);
      for (logic [11:0] addr = REG_LINES_ACCEPTED; addr <= REG_DISPATCHED; addr += 4)
        wr(addr, 32'hFFFF_FFFF);
      for (int b = 0; b < 4; b++)
        for (logic [7:0] offset = BANK_STATUS; offset <= BANK_WRITE_RETRIES; offset += 4)
          if (offset != 8'h0C)
            wr(bank_register(b, offset), 32'hFFFF_FFFF);
      expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
      expect_register(REG_REVISION, 32'h0000_FF01, {16'h0, 8'(queue_depth), 7'h0, final_revision}, "REVISION after a write");
      check_counters();
      for (logic [11:0] addr = 12'h02C; addr < 12'h100; addr += 4) begin
        wr(addr, 32'h0);
        expect_register(addr, 32'hFFFF_FFFF, 32'h0, "unmapped top register");
      end
      for (int b = 0; b < 4; b++) begin
        wr(bank_register(b, 8'h0C), 32'h0);
        expect_register(bank_register(b, 8'h0C), 32'hFFFF_FFFF, 32'h0, "unmapped bank register");
        for (logic [8:0] offset = 9'h038; offset < 9'h100; offset += 4) begin
          wr(bank_register(b, offset[7:0]), 32'h0);
          expect_register(bank_register(b, offset[7:0]), 32'hFFFF_FFFF, 32'h0, "unmapped bank register");
        end
      end
      for (int i = 0; i < 40; i++) begin
        logic [11:0] addr;
        addr = 12'h500 + 12'(4 * below(704));
        if (i < 4)
          addr = i == 0 ? 12'h500 : i == 1 ? 12'h504 : i == 2 ? 12'h508 : 12'hFFC;
        wr(addr, 32'h0);
        expect_register(addr, 32'hFFFF_FFFF, 32'h0, "address above the banks");
      end
      expect_register(REG_CONTROL, 32'h3, 32'h3, "CONTROL after unmapped writes");
      for (int b = 0; b < 4; b++)
        expect_register(bank_register(b, BANK_CONTROL), 32'h1, 32'h1, "BANK_CONTROL after unmapped writes");

      // Forwarding: a different count in every bank
      region = new_region();
      for (int b = 0; b < 4; b++)
        for (int i = 0; i <= b; i++)
          send_block(region, b, 16 * b + i, 4'b0011);
      settle();
      for (int b = 0; b < 4; b++)
        for (int i = 0; i <= b + 1; i++)
          probe_block(region, b, 16 * b + i);
      check_counters();

      // Counter clear: bit 0 clear does nothing, each bank on its own
      wr(REG_COUNTER_CLEAR, 32'hFFFF_FFFE);
      cycles(6);
      check_counters();
      clear_top_counters();
      check_counters();
      for (int b = 0; b < 4; b++) begin
        wr(bank_register(b, BANK_COUNTER_CLEAR), 32'h0);
        cycles(6);
        check_counters();
        clear_bank_counters(b);
        check_counters();
      end

      // A read and a write of one register in progress together
      begin
        logic [31:0] seen;
        fork
          axi_write(REG_CONTROL, 32'h2, ok, 0, 0);
          axi_read(REG_CONTROL, seen, ok);
        join
        if (seen[1:0] != 2'h3 && seen[1:0] != 2'h2)
          fail($sformatf("CONTROL read beside a write returned 0x%0h", seen));
        cycles(6);
        model.write_control(32'h2);
        fork
          axi_write(bank_register(1, BANK_CONTROL), 32'h0, ok, 1, 2);
          axi_read(bank_register(2, BANK_CONTROL), seen, ok);
        join
        if (seen[0] != 1'b1)
          fail("BANK_CONTROL of bank 2 changed beside a write to bank 1");
        set_bank_control(1, 32'h1);
        set_control(32'h3);
      end

      // bank_enable: bank 2 discards its candidates and still answers lookups
      set_bank_control(2, 32'h0);
      region = new_region();
      for (int i = 0; i < 4; i++)
        send_line(region + 48'(64 * i), add_block(block_line(region, i, i, 4'b0101), region, (i + 2) % 4, i, 4'b0010));
      settle();
      for (int i = 0; i < 4; i++)
        probe_line(region + 48'(64 * i));
      set_bank_control(2, 32'h1);
      check_counters();

      // fill_enable, with a line five cycles after the write response
      begin
        logic [511:0] fill;
        region = new_region();
        fill = block_line(region, 0, 3, 4'b1111);
        wr(REG_CONTROL, 32'h2);
        cycles(5);
        model.write_control(32'h2);
        send_line(line_of(region, 3), fill);
        send_line(line_of(region, 5), block_line(region, 1, 5, 4'b0001));
        settle();
        probe_block(region, 0, 3);
        check_counters();
        set_control(32'h3);
        send_line(line_of(region, 3), fill);
        settle();
        probe_block(region, 0, 3);
        check_counters();
      end

      // filter_enable: a repeated line passes and its candidates are duplicates
      begin
        logic [511:0] fill;
        region = new_region();
        fill = block_line(region, 3, 7, 4'b0110);
        set_control(32'h1);
        send_line(line_of(region, 7), fill);
        send_line(line_of(region, 7), fill);
        send_line(line_of(region, 7), fill);
        settle();
        check_counters();
        set_control(32'h3);
        for (int i = 0; i < 16; i++)
          send_line(region + 48'h1000 + 48'(64 * i), {16{NOP}});
        send_line(line_of(region, 7), fill);
        send_line(line_of(region, 7), fill);
        settle();
        check_counters();
      end

      // Reads and writes overlapping, with slow ready signals
      begin
        logic [31:0] seen;
        fork
          begin
            for (int i = 0; i < 12; i++)
              expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during writes");
          end
          begin
            for (int i = 0; i < 12; i++) begin
              axi_write(bank_register(i % 4, BANK_CONTROL), 32'h1, ok, i % 3, i % 4);
              if (!ok)
                fail("BANK_CONTROL write during reads");
            end
          end
        join
      end
      read_ready_delay = 0;
      write_ready_delay = 0;
    endtask

    // Background AXI traffic that must survive a core reset
    task axi_traffic(int rounds);
      logic [31:0] data;
      bit ok;
      for (int i = 0; i < rounds && axi_traffic_on; i++) begin
        case (i % 4)
          0: begin
            axi_read(REG_ID, data, ok);
            if (ok && data != ID_VALUE)
              fail($sformatf("ID reads 0x%08h during resets", data));
          end
          1: begin
            axi_read(REG_CONTROL, data, ok);
            if (ok && data[1:0] != 2'h3)
              fail($sformatf("CONTROL reads 0x%0h during resets", data));
          end
          2: begin
            axi_write(bank_register(i % 4, BANK_CONTROL), 32'h1, ok, i % 3, 0);
          end
          default: begin
            axi_read(bank_register((i / 4) % 4, BANK_CONTROL), data, ok);
            if (ok && data[0] != 1'b1)
              fail($sformatf("BANK_CONTROL reads 0x%0h during resets", data));
          end
        endcase
      end
    endtask

    task start_random_traffic(int regions);
      random_regions.delete();
      recent_lines.delete();
      known_blocks.delete();
      for (int i = 0; i < regions; i++)
        random_regions.push_back(new_region());
      random_fill_on = 1'b1;
      random_lookup_on = 1'b1;
    endtask

    // Random traffic leaves the filter state unknown to the model after a core
    // reset, so the lines after it come from regions not used before.
    task traffic_with_reset(int kind, int length);
      start_random_traffic(2);
      axi_traffic_on = 1'b1;
      fork
        axi_traffic(1000);
        begin
          cycles(40 + below(120));
          case (kind)
            0: core_reset(length);
            1: axi_reset(length);
            default: both_resets(length);
          endcase
          if (kind != 1)
            start_random_traffic(2);
          cycles(60 + below(60));
          axi_traffic_on = 1'b0;
        end
      join
      stop_traffic();
      wait_sweep();
      settle();
      check_counters();
      for (int i = 0; i < 30 && i < known_blocks.size(); i++)
        send_lookup(known_blocks[i]);
      wait_lookups_done();
    endtask

    task test_resets();
      logic [31:0] data;
      logic [31:0] old;
      bit ok;

      // Port handshakes around each reset, cycle by cycle
      fill_ready_across_core_reset();
      lookups_across_core_reset();
      axi_ready_across_axi_reset(1'b1);
      axi_ready_across_axi_reset(1'b0);

      // Each reset alone, both together, and overlapping, in mid traffic
      traffic_with_reset(0, 4 + below(3));
      traffic_with_reset(1, 4 + below(3));
      traffic_with_reset(2, 4);
      traffic_with_reset(0, 4);
      traffic_with_reset(1, 4);

      start_random_traffic(2);
      fork
        begin
          cycles(50);
          core_reset(4 + below(6));
        end
        begin
          cycles(50 + below(8));
          axi_reset(4 + below(6));
        end
      join
      start_random_traffic(2);
      cycles(80);
      stop_traffic();
      wait_sweep();
      settle();
      check_counters();

      // A core reset in each cycle of an AXI transfer, in both clk_axi phases
      for (int offset = 0; offset < 12; offset++) begin
        for (int i = 0; i < 3; i++)
          send_line(new_region(), {16{NOP}});
        wait_fill_empty();
        old = model.top.lines_accepted;
        do
          rd(REG_LINES_ACCEPTED, data);
        while (data != old && cycle < last_accept_cycle + 200);
        fork
          begin
            axi_read(REG_LINES_ACCEPTED, data, ok);
            if (!ok)
              fail($sformatf("counter read lost to a core reset %0d cycles into it", offset));
            else if (data != 0 && data != old)
              fail($sformatf("LINES_ACCEPTED read %0d across a core reset, expected 0 or %0d", data, old));
          end
          begin
            cycles(offset);
            core_reset(4);
          end
        join
        fork
          begin
            axi_write(REG_CONTROL, offset % 2 ? 32'h1 : 32'h3, ok, offset % 3, 0);
            if (!ok)
              fail($sformatf("CONTROL write lost to a core reset %0d cycles into it", offset));
          end
          begin
            cycles(offset);
            core_reset(4);
          end
        join
        expect_register(REG_CONTROL, 32'h3, offset % 2 ? 32'h1 : 32'h3, "CONTROL written across a core reset");
        model.write_control(offset % 2 ? 32'h1 : 32'h3);
        fork
          begin
            axi_write(REG_COUNTER_CLEAR, 32'h1, ok, 0, 0);
            if (!ok)
              fail("COUNTER_CLEAR write lost to a core reset");
          end
          begin
            cycles(offset);
            core_reset(4);
          end
        join
      end
      set_control(32'h3);
      wait_sweep();
      model.clear_top_counters();
      check_counters();

      // An AXI reset, and both resets, in each cycle of an AXI transfer
      for (int offset = 0; offset < 12; offset++) begin
        for (int kind = 0; kind < 2; kind++) begin
          fork
            begin
              axi_write(REG_CONTROL, 32'h0, ok, offset % 3, 0);
            end
            begin
              axi_read(bank_register(offset % 4, BANK_STATUS), data, ok);
            end
            begin
              cycles(offset);
              if (kind == 0)
                axi_reset(4);
              else
                both_resets(4);
            end
          join
          expect_register(REG_CONTROL, 32'h3, 32'h3, "CONTROL after an AXI reset");
          expect_register(bank_register(offset % 4, BANK_CONTROL), 32'h1, 32'h1, "BANK_CONTROL after an AXI reset");
        end
      end
      wait_sweep();
      model.clear_top_counters();
      check_counters();

      // axi_aresetn for 20 cycles while BVALID is held
      set_bank_control(1, 32'h0);
      set_control(32'h1);
      fork
        axi_write(REG_CONTROL, 32'h0, ok, 0, 1000);
        begin
          int waited;
          waited = 0;
          while (!(axi_seen.bvalid && vif.axi_bready == 1'b0) && waited < 200) begin
            @(negedge vif.clk);
            waited++;
          end
          if (waited >= 200)
            fail("BVALID never rose for the held write");
          cycles(2);
          axi_reset(20);
        end
      join
      expect_register(REG_CONTROL, 32'h3, 32'h3, "CONTROL after an AXI reset with BVALID high");
      for (int b = 0; b < 4; b++)
        expect_register(bank_register(b, BANK_CONTROL), 32'h1, 32'h1, "BANK_CONTROL after an AXI reset with BVALID high");

      // Lines and lookups in the first cycle after each reset
      for (int kind = 0; kind < 3; kind++) begin
        logic [47:0] region;
        region = new_region();
        vif.rst_n = kind == 1;
        vif.axi_aresetn = kind == 0;
        if (kind != 0)
          master_reset();
        cycles(3);
        send_block(region, kind, 9'h010, 4'b0111);
        fork
          begin
            cycles(1);
            vif.rst_n = 1'b1;
            vif.axi_aresetn = 1'b1;
            send_lookup(block_pc(region, kind, 9'h010, 0));
            send_lookup(block_pc(region, kind, 9'h010, 1));
          end
          begin
            cycles(1);
            rd(REG_ID, data);
            if (data != ID_VALUE)
              fail("ID read right after a reset");
            for (int b = 0; b < 4; b++) begin
              longint start;
              start = cycle;
              rd(bank_register(b, BANK_STATUS), data);
              check_sweep_bit(b, data[0], start);
            end
          end
        join
        wait_sweep();
        settle();
        probe_block(region, kind, 9'h010);
        check_counters();
      end

      credits_across_core_reset();
      discards_after_sweep();
      clear_cut_by_axi_reset();
    endtask

    // fill_ready around a core reset of the minimum length, with a new line on
    // offer in every cycle. F is the first cycle in which rst_n is sampled low.
    task fill_ready_across_core_reset();
      logic [47:0] region;
      longint first_low;
      longint rise;
      longint back;
      stop_traffic();
      region = new_region();
      for (int i = 0; i < 48; i++)
        send_line(region + 48'(64 * i), {16{NOP}});
      cycles(6 + below(4));
      core_reset(4);
      cycles(12);
      first_low = core_first_low;
      rise = core_rise;

      if (!ready_history[first_low % 64])
        fail("fill_ready across a core reset: fill_ready was already low in cycle F, so no line was taken up to the reset");
      for (longint c = first_low + 3; c <= rise + 3; c++) begin
        if (ready_history[c % 64])
          fail($sformatf("fill_ready across a core reset: fill_ready high in cycle F+%0d, rst_n low in F to F+%0d",
                         c - first_low, rise - first_low - 1));
        if (taken_history[c % 64])
          fail($sformatf("fill_ready across a core reset: the line taken at the edge closing F+%0d is lost to the reset",
                         c - first_low));
      end
      back = -1;
      for (longint c = rise; c <= rise + 11 && back < 0; c++)
        if (ready_history[c % 64])
          back = c;
      $display("fill_ready across a core reset: high again in F+%0d, rst_n sampled high from F+%0d", back - first_low,
               rise - first_low);
      wait_fill_empty();
    endtask

    // Lookups in every cycle around a core reset of the minimum length. A lookup
    // presented in cycle F-2 or earlier is answered in F+3 or earlier, before
    // the reset clears the pipeline at the edge closing F+3; one presented in
    // F-1 falls due in F+4 and gets no answer, nor does any presented while
    // rst_n is low (checked for every cycle by monitor_lookup).
    task lookups_across_core_reset();
      logic [47:0] region;
      longint first_low;
      longint rise;
      longint back;
      int lead;
      stop_traffic();
      region = new_region();
      lead = 8 + below(4);
      for (int i = 0; i < 40; i++)
        send_lookup(region + 48'(16 * i));
      cycles(lead);
      core_reset(4);
      wait_lookups_done();
      first_low = core_first_low;
      rise = core_rise;

      for (longint c = first_low - lead + 2; c <= first_low - 1; c++) begin
        if (!presented_history[c % 64])
          fail($sformatf("lookups across a core reset: no lookup was presented in cycle F%0d", c - first_low));
        else if (c <= first_low - 2 && !answered_history[c % 64])
          fail($sformatf("lookups across a core reset: the lookup presented in cycle F%0d got no answer", c - first_low));
        else if (c == first_low - 1 && answered_history[c % 64])
          fail("lookups across a core reset: the lookup presented in cycle F-1 was answered in F+4, after the reset cleared the pipeline");
      end
      back = -1;
      for (longint c = rise; c <= rise + 20 && back < 0; c++)
        if (answered_history[c % 64])
          back = c;
      $display("lookups across a core reset: answered up to F-2, first answered again from F+%0d, rst_n sampled high from F+%0d",
               back - first_low, rise - first_low);
    endtask

    // AXI readies around an AXI reset of the minimum length, with a clk_axi edge
    // closing F or not, and a write on offer at every clk_axi edge. The ports
    // must be quiet from the cycle after the first clk_axi edge that closes F+2
    // or later. The release count was measured on the RTL whose AXI reset was
    // asserted one register later; the earlier assertion must leave it as it was.
    localparam int AXI_RELEASE_CYCLES = 15;

    task axi_ready_across_axi_reset(bit edge_closes_first);
      longint first_low;
      longint rise;
      longint quiet;
      longint back;
      int waited;
      string phase_text;
      phase_text = outcome_word(edge_closes_first, "clk_axi edges closing F, F+2, F+4", "clk_axi edges closing F+1, F+3");
      while (read_busy || write_busy)
        @(negedge vif.clk);
      read_busy = 1'b1;
      write_busy = 1'b1;

      // Writes of CONTROL's reset value, offered throughout
      axi_wait_edge();
      vif.axi_awaddr = REG_CONTROL;
      vif.axi_wdata = 32'h3;
      vif.axi_wstrb = 4'hF;
      vif.axi_awvalid = 1'b1;
      vif.axi_wvalid = 1'b1;
      vif.axi_bready = 1'b1;
      cycles(6 + below(6));
      while (vif.clk_axi_phase !== edge_closes_first)
        @(negedge vif.clk);
      vif.axi_aresetn = 1'b0;
      cycles(4);
      vif.axi_aresetn = 1'b1;
      cycles(24);
      first_low = axi_first_low;
      rise = axi_rise;

      if (phase_history[first_low % 64] != edge_closes_first)
        fail($sformatf("AXI readies across an AXI reset (%s): clk_axi_phase %0b in F", phase_text,
                       phase_history[first_low % 64]));
      quiet = phase_history[(first_low + 2) % 64] ? first_low + 3 : first_low + 4;
      back = -1;
      for (longint c = rise; c <= rise + 20 && back < 0; c++)
        if (axi_active_history[c % 64] && !axi_active_history[(c - 1) % 64])
          back = c;
      for (longint c = quiet; c < rise || (c < back && back >= 0); c++) begin
        if (axi_active_history[c % 64])
          fail($sformatf("AXI readies across an AXI reset (%s): AXI port active in cycle F+%0d", phase_text,
                         c - first_low));
        if (axi_write_history[c % 64])
          fail($sformatf("AXI readies across an AXI reset (%s): a write handshake at the edge closing F+%0d is lost to the reset",
                         phase_text, c - first_low));
      end
      $display("AXI readies across an AXI reset (%s): quiet from F+%0d, back %0d cycles after the release",
               phase_text, quiet - first_low, back - rise);
      if (back - rise != AXI_RELEASE_CYCLES)
        fail($sformatf("AXI readies across an AXI reset (%s): ports back %0d cycles after axi_aresetn was sampled high, expected %0d",
                       phase_text, back - rise, AXI_RELEASE_CYCLES));

      // Let the last write finish
      waited = 0;
      while ((vif.axi_awvalid || vif.axi_wvalid) && waited < 100) begin
        axi_wait_edge();
        waited++;
        if (vif.axi_awvalid && axi_seen.awready)
          vif.axi_awvalid = 1'b0;
        if (vif.axi_wvalid && axi_seen.wready)
          vif.axi_wvalid = 1'b0;
      end
      while (!axi_seen.bvalid && waited < 100) begin
        axi_wait_edge();
        waited++;
      end
      if (waited >= 100)
        fail($sformatf("AXI readies across an AXI reset (%s): the write after the release got no response", phase_text));
      repeat (4)
        axi_wait_edge();
      vif.axi_bready = 1'b0;
      read_busy = 1'b0;
      write_busy = 1'b0;
      expect_register(REG_CONTROL, 32'h3, 32'h3, "CONTROL after an AXI reset with writes on offer");
    endtask

    // During the tag sweep a bank's queue takes candidates but issues none, so a
    // burst for two banks must stop at exactly QUEUE_DEPTH dispatched to each.
    task expect_full_queues(int first, int second, string what);
      logic [31:0] dispatched;
      logic [31:0] status [2];
      wait_fill_empty();
      cycles(30);
      rd(REG_DISPATCHED, dispatched);
      rd(bank_register(first, BANK_STATUS), status[0]);
      rd(bank_register(second, BANK_STATUS), status[1]);
      if (!status[0][0] || !status[1][0])
        fail($sformatf("%s: the tag sweep had ended before the queues were read", what));
      else if (dispatched != 32'(2 * queue_depth) || status[0][12:8] != 5'(queue_depth)
               || status[1][12:8] != 5'(queue_depth))
        fail($sformatf("%s: CANDIDATES_DISPATCHED %0d, occupancy %0d in bank %0d and %0d in bank %0d during the tag sweep, expected %0d and %0d each",
                       what, dispatched, status[0][12:8], first, status[1][12:8], second, 2 * queue_depth, queue_depth));
    endtask

    // Credits across core resets. The first reset comes while banks 0 and 3
    // take candidates and return credits. Each round then fills the queues of
    // two banks during the sweep, so that the dispatcher holds a backlog and no
    // credit for them, and resets there. It resets again in the middle of a
    // burst for one of them and a third bank. The next round must find every
    // credit of its two banks back and nothing of the earlier bursts dispatched.
    task credits_across_core_reset();
      logic [47:0] region;
      logic [47:0] dropped;
      int lines;
      lines = queue_depth / 3 + 2;
      dropped = new_region();
      for (int i = 0; i < 2 * lines; i++)
        send_line(line_of(dropped, 9'h060 + i),
                  add_block(block_line(dropped, 0, 9'h060 + i, 4'b0111), dropped, 3, 9'h060 + i, 4'b0111));
      wait_fill_empty();
      cycles(4 + below(8));
      core_reset(4);
      cycles(4);
      for (int round = 0; round < 4; round++) begin
        int previous;
        previous = (round + 3) % 4;
        region = new_region();
        for (int i = 0; i < lines; i++)
          send_line(line_of(region, 9'h040 + i),
                    add_block(block_line(region, round, 9'h040 + i, 4'b0111), region, previous, 9'h040 + i, 4'b0111));
        expect_full_queues(round, previous, $sformatf("credits after a core reset, round %0d", round));
        if (round == 3)
          break;

        core_reset(4);
        cycles(4);
        dropped = new_region();
        for (int i = 0; i < lines; i++)
          send_line(line_of(dropped, 9'h060 + i),
                    add_block(block_line(dropped, round + 1, 9'h060 + i, 4'b0111), dropped, round, 9'h060 + i, 4'b0111));
        wait_fill_empty();
        cycles(3 * round);
        core_reset(4);
        cycles(4);
      end

      wait_sweep();
      settle();
      for (int i = 0; i < lines; i++) begin
        probe_block(region, 3, 9'h040 + i);
        probe_block(region, 2, 9'h040 + i);
      end
      check_counters();
    endtask

    // A disabled bank across a core reset. BANK_CONTROL keeps bank_enable at 0,
    // so the bank's queue fills during the tag sweep beside that of enabled bank 2,
    // then discards every entry once the sweep ends, with both halves idle and
    // candidates of both waiting. None of them may be written.
    task discards_after_sweep();
      logic [47:0] region;
      int lines;
      lines = queue_depth / 3 + 2;
      region = new_region();

      set_bank_control(0, 32'h0);
      core_reset(4);
      cycles(4);
      for (int i = 0; i < lines; i++)
        send_line(line_of(region, 9'h040 + i),
                  add_block(block_line(region, 0, 9'h040 + i, 4'b0111), region, 2, 9'h040 + i, 4'b0111));
      expect_register(bank_register(0, BANK_CONTROL), 32'h1, 32'h0, "BANK_CONTROL after a core reset");
      expect_full_queues(0, 2, "disabled bank 0 during the tag sweep");

      wait_sweep();
      settle();
      set_bank_control(0, 32'h1);
      for (int i = 0; i < lines; i++) begin
        probe_block(region, 0, 9'h040 + i);
        probe_block(region, 2, 9'h040 + i);
      end
      check_counters();
    endtask

    // Counter clears cut by an AXI reset, in each cycle of the write, while
    // lookups to another bank go on. A clear answered at least four cycles
    // before axi_aresetn fell must have taken effect. One cut earlier may be
    // lost, but it then clears all of the bank's counters or none of them.
    task clear_cut_by_axi_reset();
      logic [47:0] region;
      logic [31:0] data;
      bank_counters_t seen;
      bit ok;
      bit kept;
      bit cleared;
      longint answered;
      longint reset_start;
      region = new_region();
      for (int offset = 0; offset < 26; offset++) begin
        int b;
        int other;
        b = offset % 4;
        other = (b + 1) % 4;
        for (int i = 0; i < 3; i++)
          send_lookup(block_pc(region, b, 9'h011 + offset, i));
        wait_lookups_done();

        ok = 1'b0;
        answered = 0;
        fork
          begin
            axi_write(bank_register(b, BANK_COUNTER_CLEAR), 32'h1, ok, offset % 3, 0);
            answered = cycle;
          end
          begin
            cycles(offset);
            reset_start = cycle;
            axi_reset(4);
          end
          for (int i = 0; i < 24; i++)
            send_lookup(block_pc(region, other, 9'h011 + i, i % 4));
        join
        wait_lookups_done();

        rd(bank_register(b, BANK_INSERTIONS), data);
        seen.insertions = data;
        rd(bank_register(b, BANK_DUPLICATES), data);
        seen.duplicates = data;
        rd(bank_register(b, BANK_AGE_DROPS), data);
        seen.age_drops = data;
        rd(bank_register(b, BANK_LOOKUPS), data);
        seen.lookups = data;
        rd(bank_register(b, BANK_HITS), data);
        seen.hits = data;
        kept = seen.insertions == model.bank[b].insertions[31:0] && seen.duplicates == model.bank[b].duplicates[31:0]
               && seen.age_drops == model.bank[b].age_drops[31:0] && seen.lookups == model.bank[b].lookups[31:0]
               && seen.hits == model.bank[b].hits[31:0];
        cleared = seen.insertions == 0 && seen.duplicates == 0 && seen.age_drops == 0 && seen.lookups == 0
                  && seen.hits == 0;
        if (ok && answered + 4 <= reset_start && !cleared)
          fail($sformatf("bank %0d: a counter clear answered %0d cycles before axi_aresetn fell left LOOKUPS at %0d",
                         b, reset_start - answered, seen.lookups));
        else if (!kept && !cleared)
          fail($sformatf("bank %0d: a counter clear cut by an AXI reset %0d cycles into it left INSERTIONS %0d LOOKUPS %0d HITS %0d, expected all or none of %0d, %0d, %0d cleared",
                         b, offset, seen.insertions, seen.lookups, seen.hits, model.bank[b].insertions,
                         model.bank[b].lookups, model.bank[b].hits));
        if (cleared)
          model.clear_bank_counters(b);
      end
      check_counters();
    endtask

    // Random busy and quiet phases with configuration changes and resets
    task test_random();
      start_random_traffic(6);
      random_fill_on = 1'b0;
      random_lookup_on = 1'b0;
      for (int phase = 0; phase < 14; phase++) begin
        int choice;
        choice = below(10);
        if (choice < 4) begin
          fill_gap_percent = below(3) == 0 ? 50 : 0;
          random_fill_on = 1'b1;
          random_lookup_on = 1'b1;
          cycles(100 + below(300));
          stop_traffic();
          fill_gap_percent = 0;
          settle();
        end else if (choice < 6) begin
          random_fill_on = 1'b1;
          cycles(50 + below(100));
          stop_traffic();
          settle();
          for (int i = 0; i < 60 && known_blocks.size() > 0; i++)
            send_lookup(known_blocks[below(known_blocks.size())] + 48'(4 * below(4)));
          wait_lookups_done();
        end else if (choice == 6) begin
          set_control(below(2) == 0 ? 32'h1 : 32'h3);
          set_bank_control(below(4), 32'(below(2)));
        end else if (choice == 7) begin
          if (below(2) == 0)
            clear_top_counters();
          else
            clear_bank_counters(below(4));
        end else if (choice == 8) begin
          core_reset(4 + below(8));
          wait_sweep();
          start_random_traffic(6);
          random_fill_on = 1'b0;
          random_lookup_on = 1'b0;
        end else begin
          axi_reset(4 + below(8));
          cycles(20);
        end
        check_counters();
      end
    endtask

    // Main sequence
    task run();
      cycle = 0;
      error_count = 0;
      epoch = 0;
      core_low = 1'b0;
      core_first_low = 1000000;
      core_last_low = 0;
      core_rise = 0;
      axi_low = 1'b0;
      axi_first_low = 1000000;
      axi_rise = 0;
      axi_quiet_from = 1000006;
      axi_generation = 0;
      last_accept_cycle = 0;
      max_latency = 0;
      next_id = 0;
      fill_gap_percent = 0;
      workload_fill_on = 1'b0;
      workload_lookup_on = 1'b0;
      random_fill_on = 1'b0;
      random_lookup_on = 1'b0;
      axi_traffic_on = 1'b0;
      read_busy = 1'b0;
      write_busy = 1'b0;
      read_ready_delay = 0;
      write_ready_delay = 0;
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
      last_edge_axi = 1'b0;
      fill_from_queue = 1'b0;
      fill_ready_at_drive = 1'b0;
      lookup_id_now = 0;
      queue_depth = 16;
      final_revision = 1'b0;
      region_count = 0;
      foreach (rst_history[i])
        rst_history[i] = 1'b1;
      fill_queue.delete();
      lookup_queue.delete();
      presented.delete();
      latency_fifo.delete();

      if (!$value$plusargs("test=%s", test_name))
        test_name = "smoke";
      trace = $test$plusargs("trace");
      model.trace = trace;
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'h2545_F491_4F6C_DD1D);
      if (random_state == 0)
        random_state = 1;

      vif.fill_valid = 1'b0;
      vif.fill_addr = '0;
      vif.fill_data = '0;
      vif.lookup_valid = 1'b0;
      vif.lookup_addr = '0;
      power_up();

      case (test_name)
        "smoke": test_smoke();
        "workload": test_workload();
        "hazards": test_hazards();
        "review": test_review();
        "marks": test_marks();
        "replacement": test_replacement();
        "protection": test_protection();
        "axi": test_axi();
        "resets": test_resets();
        "random": test_random();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      stop_traffic();
      cycles(10);
      $display("test %s: %0d cycles, largest lookup latency %0d", test_name, cycle, max_latency);
      $display("lookups judged: %0d exactly, %0d against pending insertions, %0d by properties",
               model.exact_lookups, model.ordered_lookups, model.property_lookups);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", error_count);
    endtask

    function new(virtual eresma_btb_if vif);
      this.vif = vif;
      model = new(1'b0, 16);
    endfunction

  endclass

endpackage
