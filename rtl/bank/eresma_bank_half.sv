// One half of a bank: its tag and target macros, the pseudo-LRU state of its 256
// sets and the read-check-write sequence of insertions and marks. An operation reads
// its row at issue, is checked in the next cycle (C), and leaves a pending write (P)
// that goes to the macros at the first edge that no lookup claims. A new operation
// issues only with C and P empty.
module eresma_bank_half
  import eresma_pkg::*;
  import eresma_revision_pkg::FINAL;
#(
  parameter bit HALF = 1'b0,
  localparam int PLACES = 5
)(
  input  logic                         clk,
  input  logic                         test_enable,
  input  logic                         reset,
  input  logic                         tick,

  input  logic                         sweep_active,
  input  logic [ROW_WIDTH-1:0]         sweep_row,

  input  logic                         lookup_read,
  input  logic [ROW_WIDTH-1:0]         lookup_row,
  output logic [63:0]                  tag_data,
  output logic [127:0]                 target_data,
  output logic                         write_now,

  output logic                         idle,
  input  logic                         issue_valid,
  input  logic                         mark_ready,
  input  logic [ROW_WIDTH-1:0]         mark_row,
  input  logic [1:0]                   mark_way,
  input  logic [TAG_WIDTH-1:0]         mark_tag,
  input  logic [ROW_WIDTH-1:0]         queue_row,
  input  logic [TAG_WIDTH-1:0]         queue_tag,
  input  logic [TARGET_WIDTH-1:0]      queue_target,
  input  logic [1:0]                   queue_type,

  input  logic                         touch_valid,
  input  logic [ROW_WIDTH-1:0]         touch_row,
  input  logic [1:0]                   touch_way,

  input  logic [PLACES-1:0]            protect_valid,
  input  logic [PLACES-1:0][SET_WIDTH-1:0] protect_set,
  input  logic [PLACES-1:0][1:0]       protect_way,
  input  logic                         compare_valid,
  input  logic [SET_WIDTH-1:0]         compare_set,
  input  logic                         compare_repeat,
  input  logic                         compare_repeat_hit,
  input  logic [1:0]                   compare_repeat_way,
  input  logic                         claim_repeat,
  input  logic [SET_WIDTH-1:0]         claim_set,
  input  logic                         claim_repeat_hit,
  input  logic [1:0]                   claim_repeat_way,

  output logic [SET_WIDTH-1:0]         check_set,
  output logic [SET_WIDTH-1:0]         filter_set,
  output logic [TAG_WIDTH-1:0]         filter_tag,
  input  logic                         victim_match,

  output logic                         retry_waiting,
  output logic                         retry_ready,
  output logic                         check_mark_valid,
  output logic [1:0]                   check_way,
  output logic                         pending_mark_valid,
  output logic [SET_WIDTH-1:0]         pending_set,
  output logic [1:0]                   pending_way,

  output logic                         victim_push,
  output logic [TAG_WIDTH-1:0]         victim_tag,

  output logic                         insertion_event,
  output logic                         duplicate_event,
  output logic                         age_drop_event,
  output logic                         victim_reject_event,
  output logic                         protected_drop_event,
  output logic                         mark_written_event,
  output logic                         write_retry_event
);

  // Check stage (C)
  logic                    check_valid;
  logic                    check_insert;
  logic                    check_mark;
  logic                    check_filtered;
  logic [TAG_WIDTH-1:0]    check_tag;
  logic                    check_retry;
  logic [ROW_WIDTH-1:0]    check_row;
  logic [TARGET_WIDTH-1:0] check_target;
  logic [1:0]              check_type;

  // Pending write (P)
  logic                    pending_valid;
  logic                    pending_mark;
  logic [ROW_WIDTH-1:0]    pending_row;
  logic [63:0]             pending_tag_row;
  logic [127:0]            pending_target_row;
  logic [TAG_WIDTH-1:0]    pending_tag;
  logic [TARGET_WIDTH-1:0] pending_target;
  logic [1:0]              pending_type;
  logic [63:0]             write_tag_row;
  logic [127:0]            write_target_row;
  logic                    pending_write;

  // Retry register (final)
  logic                    retry_valid;
  logic [ROW_WIDTH-1:0]    retry_row;
  logic [TAG_WIDTH-1:0]    retry_tag;
  logic [TARGET_WIDTH-1:0] retry_target;
  logic [1:0]              retry_type;

  logic [4:0]              insert_age;
  logic                    insert_expired;

  assign check_set = set_from(HALF, check_row);
  assign pending_set = set_from(HALF, pending_row);
  assign idle = !sweep_active && !check_valid && !pending_valid;

  // Macro ports: sweep, then lookup, then the pending write, then an issue read
  logic [ROW_WIDTH-1:0] issue_address;
  logic [ROW_WIDTH-1:0] port_address;
  logic                 issue_mark;
  logic                 issue_retry;

  // What the half issues, if it issues at all, follows from the same order as the
  // bank's choice (mark, retry, queue) and is known early. Only issue_valid is late.
  assign issue_mark = mark_ready;
  assign issue_retry = !mark_ready && retry_ready;
  assign issue_address = issue_mark ? mark_row : issue_retry ? retry_row : queue_row;

  always_comb begin
    if (sweep_active) begin
      port_address = sweep_row;
    end else if (lookup_read) begin
      port_address = lookup_row;
    end else if (pending_valid) begin
      port_address = pending_row;
    end else begin
      port_address = issue_address;
    end
  end

  assign write_now = sweep_active || pending_write;

  eresma_tag_ram u_tag_ram (
    .clk         (clk),
    .enable      (sweep_active || lookup_read || pending_write || issue_valid),
    .write_enable(sweep_active || pending_write),
    .address     (port_address),
    .write_data  (sweep_active ? 64'd0 : write_tag_row),
    .read_data   (tag_data)
  );

  // A mark reads and writes the tag row alone.
  eresma_target_ram u_target_ram (
    .clk         (clk),
    .enable      (lookup_read || (pending_write && !pending_mark) || (issue_valid && !issue_mark)),
    .write_enable(pending_write && !pending_mark),
    .address     (port_address),
    .write_data  (write_target_row),
    .read_data   (target_data)
  );

  // Issue into C
  logic check_gated_clk;
  logic [TAG_WIDTH-1:0] next_check_tag;

  assign next_check_tag = issue_mark ? mark_tag : issue_retry ? retry_tag : queue_tag;

  // The victim filter is checked in the issue cycle, on the candidate that this half
  // would issue, to keep it off the check path.
  assign filter_set = set_from(HALF, issue_retry ? retry_row : queue_row);
  assign filter_tag = issue_retry ? retry_tag : queue_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= issue_valid;
    end
  end

  eresma_clock_gate u_check_gate (
    .clk        (clk),
    .enable     (issue_valid),
    .test_enable(test_enable),
    .gated_clk  (check_gated_clk)
  );

  always_ff @(posedge check_gated_clk) begin
    check_mark <= issue_mark;
    check_retry <= issue_retry;
    check_row <= issue_address;
    check_way <= mark_way;
    check_tag <= next_check_tag;
    check_filtered <= victim_match;
  end

  // The target comes from the queue slot, still intact in this cycle, or from the
  // retry register, which cannot reload before P empties.
  assign check_target = check_retry ? retry_target : queue_target;
  assign check_type = check_retry ? retry_type : queue_type;

  assign check_insert = check_valid && !check_mark;
  assign check_mark_valid = check_valid && check_mark;

  // Ways of the row read at issue
  logic [3:0] way_valid;
  logic [3:0] way_protect;
  logic [3:0][TAG_WIDTH-1:0] way_tag;
  logic [3:0] way_same_tag;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_valid[way] = tag_data[16 * way + 15];
      way_protect[way] = tag_data[16 * way + 14];
      way_tag[way] = tag_data[16 * way +: TAG_WIDTH];
      way_same_tag[way] = way_valid[way] && way_tag[way] == check_tag;
    end
  end

  // Victim choice
  logic [2:0] lru_bits;
  logic [1:0] lru_way;
  logic [3:0] way_locked;
  logic [1:0] victim_way;
  logic       duplicate;
  logic       all_locked;
  logic       insert_write;
  logic       mark_write;
  logic [1:0] write_way;

  assign lru_way = lru_bits[0] ? {1'b1, lru_bits[2]} : {1'b0, lru_bits[1]};
  assign duplicate = way_same_tag != 4'd0;
  assign all_locked = way_locked == 4'b1111;

  // Replacement rule:
  // - Each set keeps three pseudo-LRU bits, zero after reset. Bit 0 points at the
  //   pair to replace (0: ways 0 and 1, 1: ways 2 and 3), bit 1 at way 0 or 1, bit 2
  //   at way 2 or 3. The pseudo-LRU way is bit 0 ? (bit 2 ? 3 : 2) : (bit 1 ? 1 : 0).
  // - Touching way w points bit 0 at the other pair and the bit of w's pair at w's
  //   partner, and leaves the third bit.
  // - Victim: the lowest invalid way, else the pseudo-LRU way. In the final revision
  //   a valid way is locked if its protect bit is set or a mark for its {set, way} is
  //   queued or being pushed from the result stage. The victim is then the lowest
  //   invalid way, else the pseudo-LRU way if unlocked, else the lowest unlocked way,
  //   else there is none and the candidate is dropped.
  // - A candidate that will be written touches its victim at the end of C, and the
  //   touch stays if the write is later cancelled or dropped. A duplicate, a filtered
  //   or a dropped candidate touches nothing. A lookup hit touches its way at the end
  //   of its result cycle. If both touch one set in one cycle, the hit is applied
  //   first and the insertion on top of it.
  logic [1:0] lowest_invalid;
  logic [1:0] lowest_unlocked;
  logic [3:0][1:0] victim_for;

  // The victim is worked out for each pseudo-LRU way, so that the bits read from
  // the 256-set array pick it last.
  always_comb begin
    lowest_invalid = 2'd0;
    lowest_unlocked = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (!way_valid[way]) begin
        lowest_invalid = 2'(way);
      end
      if (!way_locked[way]) begin
        lowest_unlocked = 2'(way);
      end
    end
    for (int way = 0; way < 4; way++) begin
      if (way_valid != 4'b1111) begin
        victim_for[way] = lowest_invalid;
      end else if (way_locked[way]) begin
        victim_for[way] = lowest_unlocked;
      end else begin
        victim_for[way] = 2'(way);
      end
    end
  end

  assign victim_way = victim_for[lru_way];

  // Duplicate first, then the victim filter, then all ways locked
  assign insert_write = check_insert && !duplicate && !check_filtered && !all_locked;
  assign duplicate_event = check_insert && duplicate;
  assign victim_reject_event = check_insert && !duplicate && check_filtered;
  assign protected_drop_event = check_insert && !duplicate && !check_filtered && all_locked;

  eresma_bank_plru u_plru (
    .clk          (clk),
    .test_enable  (test_enable),
    .reset        (reset),
    .read_row     (check_row),
    .read_bits    (lru_bits),
    .insert_update(insert_write),
    .insert_row   (check_row),
    .insert_way   (victim_way),
    .touch_update (touch_valid),
    .touch_row    (touch_row),
    .touch_way    (touch_way)
  );

  assign write_way = check_mark ? check_way : victim_way;

  // Pending write
  logic pending_load;
  logic pending_drop;
  logic pending_cancel;
  logic pending_held;
  logic pending_insert;
  logic tag_side_clk;
  logic target_side_clk;

  assign pending_load = insert_write || mark_write;
  assign pending_insert = pending_valid && !pending_mark;

  // An insertion held in C, P or the retry register until the sixteenth tick after
  // it left the queue (240 to 256 cycles) is dropped.
  assign pending_drop = pending_insert && insert_expired;
  assign pending_write = pending_valid && !lookup_read && !sweep_active && !pending_held
                      && !pending_cancel && !pending_drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (pending_load) begin
      pending_valid <= 1'b1;
    end else if (pending_write || pending_cancel || pending_drop) begin
      pending_valid <= 1'b0;
    end
  end

  eresma_clock_gate u_tag_side_gate (
    .clk        (clk),
    .enable     (pending_load),
    .test_enable(test_enable),
    .gated_clk  (tag_side_clk)
  );

  eresma_clock_gate u_target_side_gate (
    .clk        (clk),
    .enable     (insert_write),
    .test_enable(test_enable),
    .gated_clk  (target_side_clk)
  );

  // P keeps the rows as read and merges the new way on the way to the macros, which
  // keeps the row multiplexers off the check path.
  always_ff @(posedge tag_side_clk) begin
    pending_mark <= check_mark;
    pending_row <= check_row;
    pending_way <= write_way;
    pending_tag_row <= tag_data;
    pending_tag <= check_tag;
  end

  always_ff @(posedge target_side_clk) begin
    pending_target_row <= target_data;
    pending_target <= check_target;
    pending_type <= check_type;
  end

  // New rows. The rows come from the read at issue and no other write to this half
  // can come between that read and this write, so no bypass is needed.
  always_comb begin
    write_tag_row = pending_tag_row;
    write_target_row = pending_target_row;
    for (int way = 0; way < 4; way++) begin
      if (pending_way == 2'(way)) begin
        if (pending_mark) begin
          write_tag_row[16 * way + 14] = 1'b1;
        end else begin
          write_tag_row[16 * way +: 16] = {2'b10, pending_tag};
        end
        write_target_row[32 * way +: 32] = {pending_target, pending_type};
      end
    end
  end

  assign pending_mark_valid = pending_valid && pending_mark;
  assign insertion_event = pending_write && !pending_mark;
  assign mark_written_event = pending_write && pending_mark;

  // Age of the insertion held in C, P or the retry register
  logic holding_insert;

  assign holding_insert = check_insert || pending_insert || retry_valid;
  assign insert_expired = insert_age == 5'd16;

  always_ff @(posedge clk) begin
    if (reset) begin
      insert_age <= 5'd0;
    end else if (issue_valid && !issue_mark && !issue_retry) begin
      insert_age <= 5'd0;
    end else if (tick && holding_insert && !insert_expired) begin
      insert_age <= insert_age + 5'd1;
    end
  end

  if (FINAL) begin : final_gen
    logic [3:0] way_marked;
    logic retry_load;
    logic retry_drop;
    logic retry_gated_clk;

    // Marks queued, or about to be queued from the result stage, lock their way.
    always_comb begin
      for (int way = 0; way < 4; way++) begin
        way_marked[way] = 1'b0;
        for (int place = 0; place < PLACES; place++) begin
          if (protect_valid[place] && protect_set[place] == check_set && protect_way[place] == 2'(way)) begin
            way_marked[way] = 1'b1;
          end
        end
      end
    end

    assign way_locked = way_valid & (way_protect | way_marked);

    assign mark_write = check_valid && check_mark && way_same_tag[check_way] && !way_protect[check_way];

    // Hold the write while a lookup of its set may still hit the victim: in the compare
    // stage, and for a repeated lookup also in the input register, where it claims no
    // macro cycle and its saved answer, read before the write, is already fixed. A read
    // lookup's way is not known before the macro data, so any read of the set holds; a
    // repeated lookup holds only if its saved hit is the victim.
    logic held_by_compare;
    logic held_by_claim;

    assign held_by_compare = compare_valid && compare_set == pending_set
                          && (!compare_repeat || (compare_repeat_hit && compare_repeat_way == pending_way));
    assign held_by_claim = claim_repeat && claim_set == pending_set
                        && claim_repeat_hit && claim_repeat_way == pending_way;
    assign pending_held = pending_insert && (held_by_compare || held_by_claim);

    // A mark on the victim, queued or coming from the result stage, cancels the write
    // and sends the candidate back through the read. Its first pseudo-LRU update stays.
    always_comb begin
      pending_cancel = 1'b0;
      for (int place = 0; place < PLACES; place++) begin
        if (protect_valid[place] && protect_set[place] == pending_set && protect_way[place] == pending_way) begin
          pending_cancel = pending_insert && !insert_expired;
        end
      end
    end

    assign retry_load = pending_cancel;
    assign retry_drop = retry_valid && insert_expired;
    assign retry_waiting = retry_valid;
    assign retry_ready = retry_valid && !insert_expired;

    always_ff @(posedge clk) begin
      if (reset) begin
        retry_valid <= 1'b0;
      end else if (retry_load) begin
        retry_valid <= 1'b1;
      end else if (retry_drop || (issue_valid && issue_retry)) begin
        retry_valid <= 1'b0;
      end
    end

    eresma_clock_gate u_retry_gate (
      .clk        (clk),
      .enable     (retry_load),
      .test_enable(test_enable),
      .gated_clk  (retry_gated_clk)
    );

    always_ff @(posedge retry_gated_clk) begin
      retry_row <= pending_row;
      retry_tag <= pending_tag;
      retry_target <= pending_target;
      retry_type <= pending_type;
    end

    assign write_retry_event = pending_cancel;
    assign age_drop_event = pending_drop || retry_drop;
    assign victim_push = insertion_event && pending_tag_row[16 * pending_way + 15];
    assign victim_tag = pending_tag_row[16 * pending_way +: TAG_WIDTH];
  end else begin : base_gen
    assign way_locked = 4'b0000;
    assign mark_write = 1'b0;
    assign pending_held = 1'b0;
    assign pending_cancel = 1'b0;
    assign retry_valid = 1'b0;
    assign retry_row = '0;
    assign retry_tag = '0;
    assign retry_target = '0;
    assign retry_type = '0;
    assign retry_waiting = 1'b0;
    assign retry_ready = 1'b0;
    assign write_retry_event = 1'b0;
    assign age_drop_event = pending_drop;
    assign victim_push = 1'b0;
    assign victim_tag = '0;
  end

endmodule
