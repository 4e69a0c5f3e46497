// Insertion queue of a bank. Entries stay in their slots and an age matrix keeps
// their order, so any entry can leave first. The oldest waiting entry of each half is
// chosen a cycle ahead into a candidate register, and at most one entry leaves per
// cycle, by issue, age drop or discard, which the bank returns to the top as a credit.
module eresma_bank_queue
  import eresma_pkg::*;
#(
  localparam int ENTRY_WIDTH = SET_WIDTH + TAG_WIDTH + TARGET_WIDTH + 2,
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1)
)(
  input  logic                        clk,
  input  logic                        test_enable,
  input  logic                        reset,

  input  logic                        write_valid,
  input  logic [ENTRY_WIDTH-1:0]      write_entry,

  input  logic                        tick,
  input  logic                        frozen,
  input  logic                        bank_enable,

  output logic [1:0]                  candidate_valid,
  output logic [1:0][ROW_WIDTH-1:0]   candidate_row,
  output logic [1:0][TAG_WIDTH-1:0]   candidate_tag,
  output logic                        candidate_first,
  input  logic [1:0]                  take,
  output logic [TARGET_WIDTH-1:0]     issued_target,
  output logic [1:0]                  issued_type,

  output logic                        removed,
  output logic                        age_drop,
  output logic [COUNT_WIDTH-1:0]      occupancy
);

  localparam int PAIRS = QUEUE_DEPTH * (QUEUE_DEPTH - 1) / 2;

  function automatic int pair_index(input int first, input int second);
    return first * QUEUE_DEPTH - first * (first + 1) / 2 + second - first - 1;
  endfunction

  function automatic logic [QUEUE_DEPTH-1:0] lowest(input logic [QUEUE_DEPTH-1:0] mask);
    logic [QUEUE_DEPTH-1:0] result;
    logic seen;
    result = '0;
    seen = 1'b0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      result[index] = mask[index] && !seen;
      seen = seen || mask[index];
    end
    return result;
  endfunction

  logic [QUEUE_DEPTH-1:0] valid;
  logic [QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] entry;
  logic [QUEUE_DEPTH-1:0][4:0] age;
  logic [PAIRS-1:0] pair_older;

  // older[i][j]: entry j is older than entry i
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older;

  always_comb begin
    older = '0;
    for (int first = 0; first < QUEUE_DEPTH; first++) begin
      for (int second = first + 1; second < QUEUE_DEPTH; second++) begin
        older[second][first] = pair_older[pair_index(first, second)];
        older[first][second] = !pair_older[pair_index(first, second)];
      end
    end
  end

  function automatic logic [QUEUE_DEPTH-1:0] oldest(
    input logic [QUEUE_DEPTH-1:0] mask,
    input logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] order
  );
    logic [QUEUE_DEPTH-1:0] result;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      result[index] = mask[index] && (mask & order[index]) == '0;
    end
    return result;
  endfunction

  // An entry's age counts the bank's 16-cycle ticks from its write, and the ticks stop
  // during the sweep. At 16 ticks, 240 to 256 cycles after the write, the entry has
  // expired: it is never issued, and one expired entry is dropped in each cycle
  // ahead of any issue, so every entry has left by 256 + QUEUE_DEPTH - 1 cycles.
  logic [QUEUE_DEPTH-1:0] expired;
  logic [QUEUE_DEPTH-1:0] in_half_one;
  logic [QUEUE_DEPTH-1:0] write_slot;

  always_comb begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      expired[index] = age[index] == 5'd16;
      in_half_one[index] = half_of(entry[index][ENTRY_WIDTH-1 -: SET_WIDTH]);
    end
  end

  assign write_slot = write_valid ? lowest(~valid) : '0;

  // Age drop and discard go ahead of any issue, lowest slot first. Only bank_enable = 0
  // discards, and the sweep stops both.
  logic [QUEUE_DEPTH-1:0] drop_mask;
  logic [QUEUE_DEPTH-1:0] drop_select;
  logic dropping;

  assign drop_mask = frozen ? '0 : bank_enable ? valid & expired : valid;
  assign drop_select = lowest(drop_mask);
  assign dropping = drop_mask != '0;
  assign age_drop = dropping && bank_enable;

  // Oldest ready entry of each half, registered as that half's candidate. An entry
  // that leaves at this edge is not kept as a candidate, so a half whose candidate
  // was just issued has none for a cycle, while the half is busy with it anyway.
  logic [QUEUE_DEPTH-1:0] ready;
  logic [1:0][QUEUE_DEPTH-1:0] next_select;
  logic [QUEUE_DEPTH-1:0] next_first;
  logic [1:0][QUEUE_DEPTH-1:0] candidate_slot;
  logic [1:0] candidate_found;
  logic [QUEUE_DEPTH-1:0] drop_remove;
  logic [QUEUE_DEPTH-1:0] remove;

  assign ready = valid & ~expired;
  assign drop_remove = dropping ? drop_select : '0;
  assign next_select[0] = oldest(ready & ~in_half_one, older);
  assign next_select[1] = oldest(ready & in_half_one, older);
  assign next_first = oldest(ready, older);

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_found <= 2'b00;
    end else begin
      for (int half = 0; half < 2; half++) begin
        candidate_found[half] <= (next_select[half] & ~drop_remove) != '0 && !take[half];
      end
    end
  end

  logic [1:0][ROW_WIDTH-1:0] next_row;
  logic [1:0][TAG_WIDTH-1:0] next_tag;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      next_row[half] = '0;
      next_tag[half] = '0;
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        if (next_select[half][index]) begin
          next_row[half] = next_row[half] | row_of(entry[index][ENTRY_WIDTH-1 -: SET_WIDTH]);
          next_tag[half] = next_tag[half] | entry[index][TARGET_WIDTH + 2 +: TAG_WIDTH];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_slot <= next_select;
    candidate_first <= (next_first & ~in_half_one) != '0;
    candidate_row <= next_row;
    candidate_tag <= next_tag;
  end

  // A drop or the sweep withholds both candidates.
  assign candidate_valid = (frozen || dropping) ? 2'b00 : candidate_found;

  // Removal
  logic [QUEUE_DEPTH-1:0] taken_slot;
  logic [QUEUE_DEPTH-1:0] issued_slot;

  assign taken_slot = (take[0] ? candidate_slot[0] : '0) | (take[1] ? candidate_slot[1] : '0);
  assign remove = drop_remove | taken_slot;
  assign removed = dropping || take != 2'b00;

  // The target of an issued entry is read in the check cycle that follows. Its slot
  // can be written again only at the end of that cycle, so the data is still there.
  always_ff @(posedge clk) begin
    issued_slot <= taken_slot;
  end

  always_comb begin
    issued_target = '0;
    issued_type = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (issued_slot[index]) begin
        issued_target = issued_target | entry[index][2 +: TARGET_WIDTH];
        issued_type = issued_type | entry[index][1:0];
      end
    end
  end

  // Age matrix: a new entry is younger than every other
  always_ff @(posedge clk) begin
    for (int first = 0; first < QUEUE_DEPTH; first++) begin
      for (int second = first + 1; second < QUEUE_DEPTH; second++) begin
        if (write_slot[second]) begin
          pair_older[pair_index(first, second)] <= 1'b1;
        end else if (write_slot[first]) begin
          pair_older[pair_index(first, second)] <= 1'b0;
        end
      end
    end
  end

  // Valid bits, ages and occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~remove) | write_slot;
    end
  end

  // The status count follows the valid bits a cycle late, off the issue path.
  logic [COUNT_WIDTH-1:0] valid_count;

  always_comb begin
    valid_count = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      valid_count = valid_count + COUNT_WIDTH'(valid[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= '0;
    end else begin
      occupancy <= valid_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (write_slot[index]) begin
        age[index] <= 5'd0;
      end else if (tick && valid[index] && !expired[index]) begin
        age[index] <= age[index] + 5'd1;
      end
    end
  end

  // Entry data, one clock gate per slot
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : slot_gen
    logic gated_clk;
    logic [ENTRY_WIDTH-1:0] data;

    assign entry[index] = data;

    eresma_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_slot[index]),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= write_entry;
    end
  end

endmodule
