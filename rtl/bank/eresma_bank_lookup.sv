// Demand lookup pipeline of a bank. The input register picks the half and row and
// reads both macros of that half, unless the previous lookup of the half had the same
// address and nothing has written the half since; the saved answer is then used and
// the half stays free. The compare stage matches the four ways, saves the answer for
// the next repeat and loads the result register that drives the bank outputs.
module eresma_bank_lookup
  import eresma_pkg::*;
  import eresma_revision_pkg::FINAL;
#(
  localparam int MARK_PLACES = 8
)(
  input  logic                              clk,
  input  logic                              test_enable,
  input  logic                              reset,
  input  logic                              sweep_active,

  input  logic                              lookup_valid,
  input  logic [ADDR_WIDTH-1:0]             lookup_addr,

  output logic [1:0]                        read_request,
  output logic                              claim_valid,
  output logic                              claim_half,
  output logic                              claim_repeat,
  output logic [SET_WIDTH-1:0]              claim_set,
  output logic                              claim_repeat_hit,
  output logic [1:0]                        claim_repeat_way,
  output logic [ROW_WIDTH-1:0]              read_row,
  input  logic [1:0]                        write_now,
  input  logic [1:0][63:0]                  tag_data,
  input  logic [1:0][127:0]                 target_data,

  output logic                              compare_valid,
  output logic [SET_WIDTH-1:0]              compare_set,
  output logic                              compare_repeat,
  output logic                              compare_repeat_hit,
  output logic [1:0]                        compare_repeat_way,

  input  logic [3:0]                        mark_queue_valid,
  input  logic [MARK_PLACES-1:0]            mark_valid,
  input  logic [MARK_PLACES-1:0][SET_WIDTH-1:0] mark_set,
  input  logic [MARK_PLACES-1:0][1:0]       mark_way,
  output logic                              push_valid,
  output logic [SET_WIDTH-1:0]              push_set,
  output logic [1:0]                        push_way,
  output logic [TAG_WIDTH-1:0]              push_tag,

  output logic                              lookup_hit,
  output logic [1:0]                        lookup_type,
  output logic [ADDR_WIDTH-1:0]             lookup_target,
  output logic                              touch_half,
  output logic [ROW_WIDTH-1:0]              touch_row,
  output logic [1:0]                        touch_way,

  output logic                              answered_event,
  output logic                              full_miss_event
);

  // The key is the address without bits 5:4, which the bank select already fixes,
  // and without the byte offset.
  localparam int KEY_WIDTH = ADDR_WIDTH - 4;

  typedef struct packed {
    logic                    hit;
    logic [1:0]              way;
    logic                    protect;
    logic [1:0]              slot;
    logic [1:0]              branch_type;
    logic [TARGET_WIDTH-1:0] target;
  } answer_t;

  function automatic logic [ADDR_WIDTH-1:0] address_of(input logic [KEY_WIDTH-1:0] key);
    return {key[KEY_WIDTH-1:2], 2'b00, key[1:0], 2'b00};
  endfunction

  function automatic logic [SET_WIDTH-1:0] key_set(input logic [KEY_WIDTH-1:0] key);
    return set_of(address_of(key));
  endfunction

  // Input register
  logic                 input_valid;
  logic [KEY_WIDTH-1:0] input_key;
  logic                 input_gated_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lookup_valid;
    end
  end

  eresma_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (lookup_valid),
    .test_enable(test_enable),
    .gated_clk  (input_gated_clk)
  );

  always_ff @(posedge input_gated_clk) begin
    input_key <= {lookup_addr[ADDR_WIDTH-1:6], lookup_addr[3:2]};
  end

  // Repeat check against the previous lookup of the same half: the one in the compare
  // stage if there is one, else the saved answer.
  logic                      compare_sweep;
  logic [KEY_WIDTH-1:0]      compare_key;
  logic                      compare_half;
  logic [1:0]                saved_valid;
  logic [1:0][KEY_WIDTH-1:0] saved_key;
  answer_t [1:0]             saved_answer;
  logic [1:0]                wrote_last;

  logic input_half;
  logic input_repeat;

  assign input_half = half_of(key_set(input_key));
  assign read_row = row_of(key_set(input_key));

  // The three keys are compared side by side and the half picks the result. A saved
  // key of the other half never matches, because the key holds the set. A repeated
  // compare-stage lookup may predate a write at the last edge, so that write also
  // breaks the chain.
  logic same_half_in_compare;
  logic equal_compare;
  logic [1:0] equal_saved;

  assign same_half_in_compare = compare_valid && compare_half == input_half;
  assign equal_compare = input_key == compare_key;
  assign equal_saved[0] = saved_valid[0] && input_key == saved_key[0];
  assign equal_saved[1] = saved_valid[1] && input_key == saved_key[1];

  always_comb begin
    if (same_half_in_compare) begin
      input_repeat = !compare_sweep && !wrote_last[input_half] && equal_compare;
    end else begin
      input_repeat = equal_saved != 2'b00;
    end
  end

  assign claim_valid = input_valid && !sweep_active;
  assign claim_half = input_half;
  assign claim_repeat = input_repeat;
  assign claim_set = key_set(input_key);
  assign read_request[0] = claim_valid && !input_repeat && !input_half;
  assign read_request[1] = claim_valid && !input_repeat && input_half;

  // Compare stage
  logic compare_gated_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
      wrote_last <= 2'b00;
    end else begin
      compare_valid <= input_valid;
      wrote_last <= write_now;
    end
  end

  eresma_clock_gate u_compare_gate (
    .clk        (clk),
    .enable     (input_valid),
    .test_enable(test_enable),
    .gated_clk  (compare_gated_clk)
  );

  always_ff @(posedge compare_gated_clk) begin
    compare_half <= input_half;
    compare_sweep <= sweep_active;
    compare_repeat <= input_repeat;
    compare_key <= input_key;
  end

  logic [TAG_WIDTH-1:0] compare_tag;

  assign compare_set = key_set(compare_key);
  assign compare_tag = tag_of(address_of(compare_key));
  assign compare_repeat_hit = saved_answer[compare_half].hit;
  assign compare_repeat_way = saved_answer[compare_half].way;

  // A repeat in the input register answers with its half's saved answer. Where the compare
  // stage holds a read of the same key instead, that read already holds any write to the set.
  assign claim_repeat_hit = saved_answer[input_half].hit;
  assign claim_repeat_way = saved_answer[input_half].way;

  // Way match: valid, folded tag equal, slot at or after the lookup's slot. The
  // smallest such slot wins, and the way number breaks a tie. Both halves are matched
  // and the half is picked after, to keep the wide select off the macro path.
  function automatic answer_t matched(
    input logic [63:0]          tag_row,
    input logic [127:0]         target_row,
    input logic [TAG_WIDTH-1:0] tag
  );
    logic [3:0]      way_match;
    logic [3:0]      way_first;
    logic [3:0][1:0] way_slot;
    answer_t         result;
    for (int way = 0; way < 4; way++) begin
      way_slot[way] = tag_row[16 * way + 12 +: 2];
      way_match[way] = tag_row[16 * way + 15]
                    && tag_row[16 * way +: 12] == tag[11:0]
                    && way_slot[way] >= tag[13:12];
    end
    for (int way = 0; way < 4; way++) begin
      way_first[way] = way_match[way];
      for (int other = 0; other < 4; other++) begin
        if (other != way && way_match[other]
            && (way_slot[other] < way_slot[way] || (way_slot[other] == way_slot[way] && other < way))) begin
          way_first[way] = 1'b0;
        end
      end
    end
    result = '0;
    result.hit = way_match != 4'd0;
    for (int way = 0; way < 4; way++) begin
      if (way_first[way]) begin
        result.way = result.way | 2'(way);
        result.protect = result.protect | tag_row[16 * way + 14];
        result.slot = result.slot | way_slot[way];
        {result.target, result.branch_type} = {result.target, result.branch_type} | target_row[32 * way +: 32];
      end
    end
    return result;
  endfunction

  answer_t [1:0] half_answer;
  answer_t answer;

  assign half_answer[0] = matched(tag_data[0], target_data[0], compare_tag);
  assign half_answer[1] = matched(tag_data[1], target_data[1], compare_tag);

  always_comb begin
    answer = compare_repeat ? saved_answer[compare_half] : half_answer[compare_half];
    if (compare_sweep) begin
      answer.hit = 1'b0;
    end
  end

  // Saved answers. One saved while its half is written, or after a write at the last
  // edge that it may not have seen, is not valid for a repeat.
  for (genvar half = 0; half < 2; half++) begin : saved_gen
    logic save;
    logic valid;
    logic [KEY_WIDTH-1:0] key;
    answer_t saved;
    logic saved_gated_clk;

    assign save = compare_valid && compare_half == 1'(half);
    assign saved_valid[half] = valid;
    assign saved_key[half] = key;
    assign saved_answer[half] = saved;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else if (save) begin
        valid <= !compare_sweep && !wrote_last[half] && !write_now[half];
      end else if (write_now[half]) begin
        valid <= 1'b0;
      end
    end

    eresma_clock_gate u_saved_gate (
      .clk        (clk),
      .enable     (save),
      .test_enable(test_enable),
      .gated_clk  (saved_gated_clk)
    );

    always_ff @(posedge saved_gated_clk) begin
      key <= compare_key;
      saved <= answer;
    end
  end

  // Marks (final revision)
  logic answered_hit;

  if (FINAL) begin : final_gen
    logic full_miss;
    logic next_push;
    logic need_mark;
    logic already_marked;
    logic room;

    assign need_mark = answer.hit && !answer.protect;

    // Each way's mark check uses registers alone, and the way that hit picks one late.
    logic [3:0] marked_way;

    always_comb begin
      for (int way = 0; way < 4; way++) begin
        marked_way[way] = push_valid && push_set == compare_set && push_way == 2'(way);
        for (int place = 0; place < MARK_PLACES; place++) begin
          if (mark_valid[place] && mark_set[place] == compare_set && mark_way[place] == 2'(way)) begin
            marked_way[way] = 1'b1;
          end
        end
      end
    end

    assign already_marked = marked_way[answer.way];

    // Room counts the mark that the result stage pushes at this edge and ignores any
    // that issues now, so the push of the next cycle always finds a slot.
    logic [2:0] queued;

    always_comb begin
      queued = 3'd0;
      for (int index = 0; index < 4; index++) begin
        queued = queued + 3'(mark_queue_valid[index]);
      end
    end

    assign room = 3'(push_valid) + queued < 3'd4;
    assign next_push = compare_valid && need_mark && !already_marked && room;
    assign full_miss = compare_valid && need_mark && !already_marked && !room;
    assign answered_hit = compare_valid && answer.hit && !full_miss;

    always_ff @(posedge clk) begin
      if (reset) begin
        push_valid <= 1'b0;
        full_miss_event <= 1'b0;
      end else begin
        push_valid <= next_push;
        full_miss_event <= full_miss;
      end
    end

    logic push_gated_clk;

    eresma_clock_gate u_push_gate (
      .clk        (clk),
      .enable     (next_push),
      .test_enable(test_enable),
      .gated_clk  (push_gated_clk)
    );

    always_ff @(posedge push_gated_clk) begin
      push_set <= compare_set;
      push_way <= answer.way;
      push_tag <= {answer.slot, compare_tag[11:0]};
    end
  end else begin : base_gen
    assign answered_hit = compare_valid && answer.hit;
    assign push_valid = 1'b0;
    assign push_set = '0;
    assign push_way = '0;
    assign push_tag = '0;
    assign full_miss_event = 1'b0;
  end

  // Result register, zero unless a hit is answered. The reset opens its gate so that
  // the outputs are zero from the second reset cycle on.
  logic result_gated_clk;
  logic [TARGET_WIDTH-1:0] result_target;
  logic [15:0] result_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      answered_event <= 1'b0;
      lookup_hit <= 1'b0;
    end else begin
      answered_event <= compare_valid;
      lookup_hit <= answered_hit;
    end
  end

  eresma_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (reset || compare_valid || lookup_hit),
    .test_enable(test_enable),
    .gated_clk  (result_gated_clk)
  );

  always_ff @(posedge result_gated_clk) begin
    lookup_type <= answered_hit ? answer.branch_type : 2'b00;
    result_target <= answered_hit ? answer.target : '0;
    result_high <= answered_hit ? compare_key[KEY_WIDTH-1 -: 16] : '0;
    touch_half <= compare_half;
    touch_row <= row_of(compare_set);
    touch_way <= answer.way;
  end

  assign lookup_target = {result_high, result_target, 2'b00};

endmodule
