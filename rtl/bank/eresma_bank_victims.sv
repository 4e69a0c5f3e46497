// Victim filter of the final revision: the last eight evicted {set, tag} of the
// bank, newest first. Both halves can evict in one cycle.
module eresma_bank_victims
  import eresma_pkg::*;
(
  input  logic                           clk,
  input  logic                           test_enable,
  input  logic                           reset,

  input  logic [1:0]                     push_valid,
  input  logic [1:0][SET_WIDTH-1:0]      push_set,
  input  logic [1:0][TAG_WIDTH-1:0]      push_tag,

  input  logic [1:0][SET_WIDTH-1:0]      query_set,
  input  logic [1:0][TAG_WIDTH-1:0]      query_tag,
  output logic [1:0]                     query_match
);

  localparam int DEPTH = 8;
  localparam int ENTRY_WIDTH = 1 + SET_WIDTH + TAG_WIDTH;

  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entry;
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] next_entry;
  logic [1:0][ENTRY_WIDTH-1:0] evicted;
  logic [1:0] arriving;
  logic arrival_gated_clk;
  logic gated_clk;

  // Register the evictions first, because a write is decided late in its cycle. The
  // same half reads again only after they have landed, and the other half's sets
  // never match.
  always_ff @(posedge clk) begin
    if (reset) begin
      arriving <= 2'b00;
    end else begin
      arriving <= push_valid;
    end
  end

  eresma_clock_gate u_arrival_gate (
    .clk        (clk),
    .enable     (push_valid != 2'b00),
    .test_enable(test_enable),
    .gated_clk  (arrival_gated_clk)
  );

  always_ff @(posedge arrival_gated_clk) begin
    evicted[0] <= {1'b1, push_set[0], push_tag[0]};
    evicted[1] <= {1'b1, push_set[1], push_tag[1]};
  end

  // New entries ahead of the old ones; of two in one cycle, half 1 counts as newer
  always_comb begin
    if (arriving == 2'b11) begin
      next_entry = {entry[DEPTH-3:0], evicted[0], evicted[1]};
    end else if (arriving[0]) begin
      next_entry = {entry[DEPTH-2:0], evicted[0]};
    end else begin
      next_entry = {entry[DEPTH-2:0], evicted[1]};
    end
  end

  eresma_clock_gate u_gate (
    .clk        (clk),
    .enable     (reset || arriving != 2'b00),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      entry <= '0;
    end else begin
      entry <= next_entry;
    end
  end

  // Each half checks the candidate it would issue, in the issue cycle, against the
  // filter as it will stand in the check cycle: the evictions about to land count,
  // and the entries that they push out do not.
  logic [DEPTH+1:0][ENTRY_WIDTH-1:0] visible;

  always_comb begin
    visible = {entry, evicted};
    if (!arriving[0]) begin
      visible[0] = '0;
    end
    if (!arriving[1]) begin
      visible[1] = '0;
    end
    if (arriving != 2'b00) begin
      visible[DEPTH+1] = '0;
    end
    if (arriving == 2'b11) begin
      visible[DEPTH] = '0;
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      query_match[half] = 1'b0;
      for (int index = 0; index < DEPTH + 2; index++) begin
        if (visible[index] == {1'b1, query_set[half], query_tag[half]}) begin
          query_match[half] = 1'b1;
        end
      end
    end
  end

endmodule
