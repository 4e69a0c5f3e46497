// One predecode lane: direct-branch decode and the target adder
module eresma_predecode_lane (
  input  logic [31:0] instruction,
  input  logic [27:2] pc,
  input  logic [3:0]  region,
  input  logic [3:0]  region_up,
  input  logic [3:0]  region_down,
  output logic        branch,
  output logic        in_region,
  output logic [31:2] target,
  output logic [1:0]  branch_type
);

  import eresma_pkg::*;

  logic        is_b;
  logic        is_bl;
  logic        is_bcond;
  logic        is_compare;
  logic        is_test;
  logic [25:0] offset;
  logic [26:0] low_sum;
  logic        carry;
  logic        sign;
  logic [3:0]  high;

  // Encodings
  assign is_b = instruction[31:26] == 6'b000101;
  assign is_bl = instruction[31:26] == 6'b100101;
  assign is_bcond = (instruction[31:24] == 8'b01010100) && !instruction[4];
  assign is_compare = instruction[30:25] == 6'b011010;
  assign is_test = instruction[30:25] == 6'b011011;

  assign branch = is_b || is_bl || is_bcond || is_compare || is_test;

  always_comb begin
    if (is_bl)
      branch_type = TYPE_BL;
    else if (is_bcond)
      branch_type = TYPE_BCOND;
    else if (is_compare || is_test)
      branch_type = TYPE_COMPARE;
    else
      branch_type = TYPE_B;
  end

  // Offset in words
  always_comb begin
    if (is_b || is_bl)
      offset = instruction[25:0];
    else if (is_test)
      offset = {{12{instruction[18]}}, instruction[18:5]};
    else
      offset = {{7{instruction[23]}}, instruction[23:5]};
  end

  // Target
  // Only word bits 27:2 go through an adder. Every offset fits in those bits, so the 4 GB region
  // bits 31:28 are PC[31:28] itself, one more or one less, chosen by the carry and the offset's
  // sign. Stepping up from 15 or down from 0 is a carry out of bit 31, and the branch is dropped.
  assign low_sum = {1'b0, pc} + {1'b0, offset};
  assign carry = low_sum[26];
  assign sign = offset[25];

  always_comb begin
    if (carry == sign) begin
      high = region;
      in_region = 1'b1;
    end else if (carry) begin
      high = region_up;
      in_region = region != 4'hF;
    end else begin
      high = region_down;
      in_region = region != 4'h0;
    end
  end

  assign target = {high, low_sum[25:0]};

endmodule
