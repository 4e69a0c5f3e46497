// Tree pseudo-LRU state of the 256 sets of one bank half
module eresma_bank_plru
  import eresma_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic                 reset,

  input  logic [ROW_WIDTH-1:0] read_row,
  output logic [2:0]           read_bits,

  input  logic                 insert_update,
  input  logic [ROW_WIDTH-1:0] insert_row,
  input  logic [1:0]           insert_way,

  input  logic                 touch_update,
  input  logic [ROW_WIDTH-1:0] touch_row,
  input  logic [1:0]           touch_way
);

  localparam int ROWS = 1 << ROW_WIDTH;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = ROWS / GROUP_SIZE;

  // Bit 0 points at the least recently used pair (0: ways 0 and 1, 1: ways 2 and 3),
  // bit 1 at the older of ways 0 and 1, bit 2 at the older of ways 2 and 3.
  logic [ROWS-1:0][2:0] state;

  // Read through one-hot group and member selects, which load the row bits far less
  // than a multiplexer tree.
  logic [GROUPS-1:0] read_group;
  logic [GROUP_SIZE-1:0] read_member;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      read_group[group] = read_row[ROW_WIDTH-1:3] == (ROW_WIDTH-3)'(group);
    end
    for (int member = 0; member < GROUP_SIZE; member++) begin
      read_member[member] = read_row[2:0] == 3'(member);
    end
    read_bits = 3'b000;
    for (int group = 0; group < GROUPS; group++) begin
      logic [2:0] group_bits;
      group_bits = 3'b000;
      for (int member = 0; member < GROUP_SIZE; member++) begin
        group_bits = group_bits | (read_member[member] ? state[group * GROUP_SIZE + member] : 3'b000);
      end
      read_bits = read_bits | (read_group[group] ? group_bits : 3'b000);
    end
  end

  // Row decoders, split into group and member, with the group decoders split by the
  // pair that the way falls in. Reset selects every set on both ports, touching way 1
  // and then way 3, which leaves zero in every set without a reset gate per bit.
  logic [1:0]            insert_value;
  logic [1:0]            touch_value;
  logic [GROUPS-1:0]     insert_low;
  logic [GROUPS-1:0]     insert_high;
  logic [GROUPS-1:0]     touch_low;
  logic [GROUPS-1:0]     touch_high;
  logic [GROUP_SIZE-1:0] insert_member;
  logic [GROUP_SIZE-1:0] touch_member;

  assign insert_value = reset ? 2'd3 : insert_way;
  assign touch_value = reset ? 2'd1 : touch_way;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic insert_here;
      logic touch_here;
      insert_here = reset || (insert_update && insert_row[ROW_WIDTH-1:3] == (ROW_WIDTH-3)'(group));
      touch_here = reset || (touch_update && touch_row[ROW_WIDTH-1:3] == (ROW_WIDTH-3)'(group));
      insert_low[group] = insert_here && !insert_value[1];
      insert_high[group] = insert_here && insert_value[1];
      touch_low[group] = touch_here && !touch_value[1];
      touch_high[group] = touch_here && touch_value[1];
    end
    for (int member = 0; member < GROUP_SIZE; member++) begin
      insert_member[member] = reset || insert_row[2:0] == 3'(member);
      touch_member[member] = reset || touch_row[2:0] == 3'(member);
    end
  end

  // Groups of eight sets share a clock gate
  for (genvar group = 0; group < GROUPS; group++) begin : group_gen
    logic gated_clk;

    eresma_clock_gate u_gate (
      .clk        (clk),
      .enable     (insert_low[group] || insert_high[group] || touch_low[group] || touch_high[group]),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    for (genvar member = 0; member < GROUP_SIZE; member++) begin : set_gen
      logic [2:0] set_bits;
      logic [2:0] next_state;
      logic insert_in_low;
      logic insert_in_high;
      logic touch_in_low;
      logic touch_in_high;

      assign state[group * GROUP_SIZE + member] = set_bits;
      assign insert_in_low = insert_low[group] && insert_member[member];
      assign insert_in_high = insert_high[group] && insert_member[member];
      assign touch_in_low = touch_low[group] && touch_member[member];
      assign touch_in_high = touch_high[group] && touch_member[member];

      // A hit touch and an insertion on one set in one cycle: the insertion is applied last.
      always_comb begin
        next_state = set_bits;
        if (touch_in_low) begin
          next_state[0] = 1'b1;
          next_state[1] = !touch_value[0];
        end
        if (touch_in_high) begin
          next_state[0] = 1'b0;
          next_state[2] = !touch_value[0];
        end
        if (insert_in_low) begin
          next_state[0] = 1'b1;
          next_state[1] = !insert_value[0];
        end
        if (insert_in_high) begin
          next_state[0] = 1'b0;
          next_state[2] = !insert_value[0];
        end
      end

      always_ff @(posedge gated_clk) begin
        set_bits <= next_state;
      end
    end
  end

endmodule
