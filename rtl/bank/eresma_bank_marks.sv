// Mark queue of the final revision: demand hits whose protect bit is still to be
// written. Entries stay in their slots and a small age matrix keeps their order. As
// in the insertion queue, the oldest mark of each half is chosen a cycle ahead into a
// candidate register.
module eresma_bank_marks
  import eresma_pkg::*;
#(
  localparam int DEPTH = 4
)(
  input  logic                            clk,
  input  logic                            test_enable,
  input  logic                            reset,

  input  logic                            push_valid,
  input  logic [SET_WIDTH-1:0]            push_set,
  input  logic [1:0]                      push_way,
  input  logic [TAG_WIDTH-1:0]            push_tag,

  output logic [1:0]                      candidate_valid,
  output logic [1:0][ROW_WIDTH-1:0]       candidate_row,
  output logic [1:0][1:0]                 candidate_way,
  output logic [1:0][TAG_WIDTH-1:0]       candidate_tag,
  output logic                            candidate_first,
  input  logic [1:0]                      take,

  output logic [DEPTH-1:0]                entry_valid,
  output logic [DEPTH-1:0][SET_WIDTH-1:0] entry_set,
  output logic [DEPTH-1:0][1:0]           entry_way
);

  localparam int ENTRY_WIDTH = SET_WIDTH + 2 + TAG_WIDTH;

  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entry;
  logic [DEPTH-1:0] in_half_one;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      entry_set[index] = entry[index][ENTRY_WIDTH-1 -: SET_WIDTH];
      entry_way[index] = entry[index][TAG_WIDTH +: 2];
      in_half_one[index] = half_of(entry_set[index]);
    end
  end

  // older[i][j]: entry j is older than entry i. A pushed entry is younger than all.
  logic [DEPTH-1:0][DEPTH-1:0] older;
  logic [DEPTH-1:0] push_slot;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      push_slot[index] = push_valid && !entry_valid[index] && !seen;
      seen = seen || !entry_valid[index];
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      for (int other = 0; other < DEPTH; other++) begin
        if (other != index && push_slot[index]) begin
          older[index][other] <= 1'b1;
        end else if (other != index && push_slot[other]) begin
          older[index][other] <= 1'b0;
        end else if (other == index) begin
          older[index][other] <= 1'b0;
        end
      end
    end
  end

  // Candidates, one cycle ahead
  logic [1:0][DEPTH-1:0] next_select;
  logic [DEPTH-1:0] next_first;
  logic [1:0][DEPTH-1:0] candidate_slot;
  logic [1:0][ENTRY_WIDTH-1:0] next_entry;

  function automatic logic [DEPTH-1:0] oldest(input logic [DEPTH-1:0] mask);
    logic [DEPTH-1:0] result;
    for (int index = 0; index < DEPTH; index++) begin
      result[index] = mask[index] && (mask & older[index]) == '0;
    end
    return result;
  endfunction

  assign next_select[0] = oldest(entry_valid & ~in_half_one);
  assign next_select[1] = oldest(entry_valid & in_half_one);
  assign next_first = oldest(entry_valid);

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      next_entry[half] = '0;
      for (int index = 0; index < DEPTH; index++) begin
        if (next_select[half][index]) begin
          next_entry[half] = next_entry[half] | entry[index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 2'b00;
    end else begin
      for (int half = 0; half < 2; half++) begin
        candidate_valid[half] <= next_select[half] != '0 && !take[half];
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_slot <= next_select;
    candidate_first <= (next_first & ~in_half_one) != '0;
    for (int half = 0; half < 2; half++) begin
      candidate_row[half] <= row_of(next_entry[half][ENTRY_WIDTH-1 -: SET_WIDTH]);
      candidate_way[half] <= next_entry[half][TAG_WIDTH +: 2];
      candidate_tag[half] <= next_entry[half][TAG_WIDTH-1:0];
    end
  end

  // Valid bits and entry data
  logic [DEPTH-1:0] remove;

  assign remove = (take[0] ? candidate_slot[0] : '0) | (take[1] ? candidate_slot[1] : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~remove) | push_slot;
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : slot_gen
    logic gated_clk;
    logic [ENTRY_WIDTH-1:0] data;

    assign entry[index] = data;

    eresma_clock_gate u_gate (
      .clk        (clk),
      .enable     (push_slot[index]),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= {push_set, push_way, push_tag};
    end
  end

endmodule
