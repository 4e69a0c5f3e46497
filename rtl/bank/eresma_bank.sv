// One bank of the second-level BTB: 512 sets of 4 ways held in two halves, each with
// a tag macro and a target macro. Demand lookups read a half in the cycle after the
// bank input register and always win it. Insertions wait in the queue and are issued,
// one per cycle at most, to a half that no lookup claims at that edge. Configuration
// and counters sit behind the bank's AXI4-Lite slave on its own gated clk_axi.
module eresma_bank
  import eresma_pkg::*;
  import eresma_revision_pkg::FINAL;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    axi_aresetn,
  input  logic                    clk_axi_phase,

  input  logic                    fill_valid,
  input  logic [SET_WIDTH-1:0]    fill_set,
  input  logic [TAG_WIDTH-1:0]    fill_tag,
  input  logic [TARGET_WIDTH-1:0] fill_target,
  input  logic [1:0]              fill_type,
  output logic                    fill_credit,

  input  logic                    lookup_valid,
  input  logic [ADDR_WIDTH-1:0]   lookup_addr,
  output logic                    lookup_hit,
  output logic [1:0]              lookup_type,
  output logic [ADDR_WIDTH-1:0]   lookup_target,

  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  input  logic [7:0]              axi_awaddr,
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  input  logic [31:0]             axi_wdata,
  input  logic [3:0]              axi_wstrb,
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  output logic [1:0]              axi_bresp,
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  input  logic [7:0]              axi_araddr,
  output logic                    axi_rvalid,
  input  logic                    axi_rready,
  output logic [31:0]             axi_rdata,
  output logic [1:0]              axi_rresp,

  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  localparam int ENTRY_WIDTH = SET_WIDTH + TAG_WIDTH + TARGET_WIDTH + 2;
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int COUNTERS = 10;

  // The flow stitches the chains.
  assign scan_out = 4'b0000;

  // Reset and clock inputs. The phase register is never reset, so that clk_axi keeps
  // its edges through either reset.
  logic core_reset_n;
  logic axi_reset_n;
  logic axi_phase;
  logic core_reset;
  logic axi_reset;
  logic clk_axi;

  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
    axi_reset_n <= axi_aresetn;
    axi_phase <= clk_axi_phase;
  end

  assign core_reset = !core_reset_n;
  assign axi_reset = !axi_reset_n;

  eresma_clock_gate u_axi_clock_gate (
    .clk        (clk),
    .enable     (axi_phase),
    .test_enable(scan_en),
    .gated_clk  (clk_axi)
  );

  // Tag sweep after reset: zero rows into both tag macros, one row per cycle
  logic sweep_active;
  logic [ROW_WIDTH-1:0] sweep_row;
  logic sweep_gated_clk;

  eresma_clock_gate u_sweep_gate (
    .clk        (clk),
    .enable     (core_reset || sweep_active),
    .test_enable(scan_en),
    .gated_clk  (sweep_gated_clk)
  );

  always_ff @(posedge sweep_gated_clk) begin
    if (core_reset) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
    end else begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == '1) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // Age tick every 16 cycles, stopped during the sweep
  logic [3:0] tick_count;
  logic tick;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tick_count <= 4'd0;
    end else if (!sweep_active) begin
      tick_count <= tick_count + 4'd1;
    end
  end

  assign tick = !sweep_active && tick_count == 4'd15;

  // Fill input register
  logic fill_input_valid;
  logic [ENTRY_WIDTH-1:0] fill_input_entry;
  logic fill_gated_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_input_valid <= 1'b0;
    end else begin
      fill_input_valid <= fill_valid;
    end
  end

  eresma_clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (fill_valid),
    .test_enable(scan_en),
    .gated_clk  (fill_gated_clk)
  );

  always_ff @(posedge fill_gated_clk) begin
    fill_input_entry <= {fill_set, fill_tag, fill_target, fill_type};
  end

  // Insertion queue
  logic bank_enable;
  logic [1:0] queue_candidate_valid;
  logic [1:0][ROW_WIDTH-1:0] queue_candidate_row;
  logic [1:0][TAG_WIDTH-1:0] queue_candidate_tag;
  logic [TARGET_WIDTH-1:0] issued_target;
  logic [1:0] issued_type;
  logic queue_candidate_first;
  logic [1:0] queue_take;
  logic queue_removed;
  logic queue_age_drop;
  logic [COUNT_WIDTH-1:0] queue_occupancy;

  eresma_bank_queue u_queue (
    .clk            (clk),
    .test_enable    (scan_en),
    .reset          (core_reset),
    .write_valid    (fill_input_valid),
    .write_entry    (fill_input_entry),
    .tick           (tick),
    .frozen         (sweep_active),
    .bank_enable    (bank_enable),
    .candidate_valid(queue_candidate_valid),
    .candidate_row  (queue_candidate_row),
    .candidate_tag  (queue_candidate_tag),
    .candidate_first(queue_candidate_first),
    .take           (queue_take),
    .issued_target  (issued_target),
    .issued_type    (issued_type),
    .removed        (queue_removed),
    .age_drop       (queue_age_drop),
    .occupancy      (queue_occupancy)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_credit <= 1'b0;
    end else begin
      fill_credit <= queue_removed;
    end
  end

  // Lookup pipeline
  logic [1:0] read_request;
  logic claim_valid;
  logic claim_half;
  logic claim_repeat;
  logic [SET_WIDTH-1:0] claim_set;
  logic claim_repeat_hit;
  logic [1:0] claim_repeat_way;
  logic [ROW_WIDTH-1:0] read_row;
  logic [1:0] write_now;
  logic [1:0][63:0] tag_data;
  logic [1:0][127:0] target_data;
  logic compare_valid;
  logic [SET_WIDTH-1:0] compare_set;
  logic compare_repeat;
  logic compare_repeat_hit;
  logic [1:0] compare_repeat_way;
  logic [3:0] mark_queue_valid;
  logic [7:0] mark_valid;
  logic [7:0][SET_WIDTH-1:0] mark_set;
  logic [7:0][1:0] mark_way;
  logic push_valid;
  logic [SET_WIDTH-1:0] push_set;
  logic [1:0] push_way;
  logic [TAG_WIDTH-1:0] push_tag;
  logic touch_half;
  logic [ROW_WIDTH-1:0] touch_row;
  logic [1:0] touch_way;
  logic answered_event;
  logic full_miss_event;

  eresma_bank_lookup u_lookup (
    .clk               (clk),
    .test_enable       (scan_en),
    .reset             (core_reset),
    .sweep_active      (sweep_active),
    .lookup_valid      (lookup_valid),
    .lookup_addr       (lookup_addr),
    .read_request      (read_request),
    .claim_valid       (claim_valid),
    .claim_half        (claim_half),
    .claim_repeat      (claim_repeat),
    .claim_set         (claim_set),
    .claim_repeat_hit  (claim_repeat_hit),
    .claim_repeat_way  (claim_repeat_way),
    .read_row          (read_row),
    .write_now         (write_now),
    .tag_data          (tag_data),
    .target_data       (target_data),
    .compare_valid     (compare_valid),
    .compare_set       (compare_set),
    .compare_repeat    (compare_repeat),
    .compare_repeat_hit(compare_repeat_hit),
    .compare_repeat_way(compare_repeat_way),
    .mark_queue_valid  (mark_queue_valid),
    .mark_valid        (mark_valid),
    .mark_set          (mark_set),
    .mark_way          (mark_way),
    .push_valid        (push_valid),
    .push_set          (push_set),
    .push_way          (push_way),
    .push_tag          (push_tag),
    .lookup_hit        (lookup_hit),
    .lookup_type       (lookup_type),
    .lookup_target     (lookup_target),
    .touch_half        (touch_half),
    .touch_row         (touch_row),
    .touch_way         (touch_way),
    .answered_event    (answered_event),
    .full_miss_event   (full_miss_event)
  );

  // Mark queue and victim filter (final revision)
  logic [1:0] mark_candidate_valid;
  logic [1:0][ROW_WIDTH-1:0] mark_candidate_row;
  logic [1:0][1:0] mark_candidate_way;
  logic [1:0][TAG_WIDTH-1:0] mark_candidate_tag;
  logic mark_candidate_first;
  logic [1:0] mark_take;
  logic [3:0][SET_WIDTH-1:0] mark_queue_set;
  logic [3:0][1:0] mark_queue_way;
  logic [4:0] protect_valid;
  logic [4:0][SET_WIDTH-1:0] protect_set;
  logic [4:0][1:0] protect_way;

  logic [1:0][SET_WIDTH-1:0] check_set;
  logic [1:0][SET_WIDTH-1:0] filter_set;
  logic [1:0][TAG_WIDTH-1:0] filter_tag;
  logic [1:0] check_mark_valid;
  logic [1:0][1:0] check_way;
  logic [1:0] pending_mark_valid;
  logic [1:0][SET_WIDTH-1:0] pending_set;
  logic [1:0][1:0] pending_way;
  logic [1:0] victim_push;
  logic [1:0][TAG_WIDTH-1:0] victim_tag;
  logic [1:0] victim_match;

  if (FINAL) begin : final_gen
    eresma_bank_marks u_marks (
      .clk            (clk),
      .test_enable    (scan_en),
      .reset          (core_reset),
      .push_valid     (push_valid),
      .push_set       (push_set),
      .push_way       (push_way),
      .push_tag       (push_tag),
      .candidate_valid(mark_candidate_valid),
      .candidate_row  (mark_candidate_row),
      .candidate_way  (mark_candidate_way),
      .candidate_tag  (mark_candidate_tag),
      .candidate_first(mark_candidate_first),
      .take           (mark_take),
      .entry_valid    (mark_queue_valid),
      .entry_set      (mark_queue_set),
      .entry_way      (mark_queue_way)
    );

    eresma_bank_victims u_victims (
      .clk        (clk),
      .test_enable(scan_en),
      .reset      (core_reset),
      .push_valid (victim_push),
      .push_set   (pending_set),
      .push_tag   (victim_tag),
      .query_set  (filter_set),
      .query_tag  (filter_tag),
      .query_match(victim_match)
    );

    // Queued marks and the one being pushed lock their way against new victims.
    assign protect_valid = {push_valid, mark_queue_valid};
    assign protect_set = {push_set, mark_queue_set};
    assign protect_way = {push_way, mark_queue_way};

    // Queued and in-flight marks for the duplicate check of a new mark
    assign mark_valid = {pending_mark_valid, check_mark_valid, mark_queue_valid};
    assign mark_set = {pending_set, check_set, mark_queue_set};
    assign mark_way = {pending_way, check_way, mark_queue_way};
  end else begin : base_gen
    assign mark_candidate_valid = 2'b00;
    assign mark_candidate_row = '0;
    assign mark_candidate_way = '0;
    assign mark_candidate_tag = '0;
    assign mark_candidate_first = 1'b0;
    assign mark_queue_valid = 4'b0000;
    assign mark_queue_set = '0;
    assign mark_queue_way = '0;
    assign protect_valid = '0;
    assign protect_set = '0;
    assign protect_way = '0;
    assign mark_valid = '0;
    assign mark_set = '0;
    assign mark_way = '0;
    assign victim_match = 2'b00;
  end

  // Issue: marks first, then a half's retry, then the older queue candidate whose
  // half is free at this edge, one issue per bank per cycle. The choice is made for
  // both outcomes of the lookup's repeat check, which settles late, and picked after.
  typedef struct packed {
    logic [1:0] from_marks;
    logic [1:0] from_retry;
    logic [1:0] from_queue;
  } issue_t;

  function automatic issue_t arbitrate(
    input logic [1:0] can_issue,
    input logic [1:0] mark_ready,
    input logic       mark_first,
    input logic [1:0] retry_ready,
    input logic [1:0] retry_waiting,
    input logic [1:0] queue_ready,
    input logic       queue_first
  );
    issue_t result;
    logic [1:0] mark_go;
    logic [1:0] retry_go;
    logic [1:0] queue_go;
    mark_go = mark_ready & can_issue;
    retry_go = mark_go == 2'b00 ? retry_ready & can_issue : 2'b00;
    queue_go = (mark_go == 2'b00 && retry_go == 2'b00) ? queue_ready & ~retry_waiting & can_issue : 2'b00;
    result.from_marks[0] = mark_go[0] && (!mark_go[1] || mark_first);
    result.from_marks[1] = mark_go[1] && !result.from_marks[0];
    result.from_retry[0] = retry_go[0];
    result.from_retry[1] = retry_go[1] && !retry_go[0];
    result.from_queue[0] = queue_go[0] && (!queue_go[1] || queue_first);
    result.from_queue[1] = queue_go[1] && !result.from_queue[0];
    return result;
  endfunction

  logic [1:0] half_idle;
  logic [1:0] retry_waiting;
  logic [1:0] retry_ready;
  logic [1:0] retry_take;
  logic [1:0] read_claim;
  issue_t issue_if_read;
  issue_t issue_if_repeat;
  issue_t issue;

  assign read_claim[0] = claim_valid && !claim_half;
  assign read_claim[1] = claim_valid && claim_half;
  assign issue_if_read = arbitrate(half_idle & ~read_claim, mark_candidate_valid, mark_candidate_first,
                                   retry_ready, retry_waiting, queue_candidate_valid, queue_candidate_first);
  assign issue_if_repeat = arbitrate(half_idle, mark_candidate_valid, mark_candidate_first,
                                     retry_ready, retry_waiting, queue_candidate_valid, queue_candidate_first);
  assign issue = claim_repeat ? issue_if_repeat : issue_if_read;
  assign mark_take = issue.from_marks;
  assign retry_take = issue.from_retry;
  assign queue_take = issue.from_queue;

  // Halves
  logic [1:0] insertion_event;
  logic [1:0] duplicate_event;
  logic [1:0] age_drop_event;
  logic [1:0] victim_reject_event;
  logic [1:0] protected_drop_event;
  logic [1:0] mark_written_event;
  logic [1:0] write_retry_event;

  for (genvar half = 0; half < 2; half++) begin : half_gen
    eresma_bank_half #(
      .HALF(1'(half))
    ) u_half (
      .clk                 (clk),
      .test_enable         (scan_en),
      .reset               (core_reset),
      .tick                (tick),
      .sweep_active        (sweep_active),
      .sweep_row           (sweep_row),
      .lookup_read         (read_request[half]),
      .lookup_row          (read_row),
      .tag_data            (tag_data[half]),
      .target_data         (target_data[half]),
      .write_now           (write_now[half]),
      .idle                (half_idle[half]),
      .issue_valid         (mark_take[half] || retry_take[half] || queue_take[half]),
      .mark_ready          (mark_candidate_valid[half]),
      .mark_row            (mark_candidate_row[half]),
      .mark_way            (mark_candidate_way[half]),
      .mark_tag            (mark_candidate_tag[half]),
      .queue_row           (queue_candidate_row[half]),
      .queue_tag           (queue_candidate_tag[half]),
      .queue_target        (issued_target),
      .queue_type          (issued_type),
      .touch_valid         (lookup_hit && touch_half == 1'(half)),
      .touch_row           (touch_row),
      .touch_way           (touch_way),
      .protect_valid       (protect_valid),
      .protect_set         (protect_set),
      .protect_way         (protect_way),
      .compare_valid       (compare_valid),
      .compare_set         (compare_set),
      .compare_repeat      (compare_repeat),
      .compare_repeat_hit  (compare_repeat_hit),
      .compare_repeat_way  (compare_repeat_way),
      .claim_repeat        (claim_valid && claim_repeat),
      .claim_set           (claim_set),
      .claim_repeat_hit    (claim_repeat_hit),
      .claim_repeat_way    (claim_repeat_way),
      .check_set           (check_set[half]),
      .filter_set          (filter_set[half]),
      .filter_tag          (filter_tag[half]),
      .victim_match        (victim_match[half]),
      .retry_waiting       (retry_waiting[half]),
      .retry_ready         (retry_ready[half]),
      .check_mark_valid    (check_mark_valid[half]),
      .check_way           (check_way[half]),
      .pending_mark_valid  (pending_mark_valid[half]),
      .pending_set         (pending_set[half]),
      .pending_way         (pending_way[half]),
      .victim_push         (victim_push[half]),
      .victim_tag          (victim_tag[half]),
      .insertion_event     (insertion_event[half]),
      .duplicate_event     (duplicate_event[half]),
      .age_drop_event      (age_drop_event[half]),
      .victim_reject_event (victim_reject_event[half]),
      .protected_drop_event(protected_drop_event[half]),
      .mark_written_event  (mark_written_event[half]),
      .write_retry_event   (write_retry_event[half])
    );
  end

  // Counters, in register order from offset 0x10. The events are registered first,
  // because several come late in the cycle (a write decided against a lookup).
  function automatic logic [1:0] both(input logic [1:0] events);
    return 2'(events[0]) + 2'(events[1]);
  endfunction

  logic counter_clear;
  logic [COUNTERS-1:0][1:0] events;
  logic [COUNTERS-1:0][1:0] increment;
  logic [COUNTERS-1:0][31:0] counters;

  assign events[0] = both(insertion_event);
  assign events[1] = both(duplicate_event);
  assign events[2] = both(age_drop_event) + 2'(queue_age_drop);
  assign events[3] = 2'(answered_event);
  assign events[4] = 2'(lookup_hit);
  assign events[5] = both(victim_reject_event);
  assign events[6] = both(protected_drop_event);
  assign events[7] = both(mark_written_event);
  assign events[8] = 2'(full_miss_event);
  assign events[9] = both(write_retry_event);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      increment <= '0;
    end else begin
      increment <= events;
    end
  end

  // The last five count only in the final revision and read zero in the base.
  localparam logic [COUNTERS-1:0] PRESENT = FINAL ? 10'b11111_11111 : 10'b00000_11111;

  for (genvar index = 0; index < COUNTERS; index++) begin : counter_gen
    if (PRESENT[index]) begin : count_gen
      eresma_bank_counter u_counter (
        .clk        (clk),
        .test_enable(scan_en),
        .reset      (core_reset),
        .clear      (counter_clear),
        .increment  (increment[index]),
        .count      (counters[index])
      );
    end else begin : zero_gen
      assign counters[index] = 32'd0;
    end
  end

  eresma_bank_regs u_regs (
    .clk_axi      (clk_axi),
    .test_enable  (scan_en),
    .reset        (axi_reset),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .sweep_active (sweep_active),
    .occupancy    (queue_occupancy),
    .counters     (counters),
    .bank_enable  (bank_enable),
    .counter_clear(counter_clear)
  );

endmodule
