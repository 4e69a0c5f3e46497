// Candidate compactor
//
// The first six candidates of a line, in slot order, are packed into one 240-bit staging line.
// A candidate's place in the packed line is the number of candidates in the slots below it, which
// is summed in groups of four lanes to keep it shallow. Every packed slot then takes its lane
// through a one-hot AND-OR, and lines without a candidate are not staged.
module eresma_compactor (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              decoded_valid,
  input  logic [8:0]        decoded_set,
  input  logic [11:0]       decoded_fold,
  input  logic [15:0]       decoded_branch,
  input  logic [15:0]       decoded_candidate,
  input  logic [15:0][29:0] decoded_target,
  input  logic [15:0][1:0]  decoded_type,
  output logic              staged_valid,
  output logic [239:0]      staged_line,
  output logic              line_empty,
  output logic [4:0]        found_count,
  output logic [4:0]        out_of_region_count,
  output logic [3:0]        over_six_count
);

  localparam int LANES = 16;
  localparam int SLOTS = 6;

  logic [2:0]       group_count [4];
  logic [3:0]       group_base [4];
  logic [3:0]       position [LANES];
  logic [LANES-1:0] select [SLOTS];
  logic [35:0]      packed_slot [SLOTS];
  logic [4:0]       total;
  logic [2:0]       kept;
  logic [4:0]             found;
  logic [4:0]             out_of_region;
  logic                   stage_clock;

  // Candidate positions
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_count[g] = 3'(decoded_candidate[4*g])
                     + 3'(decoded_candidate[4*g+1])
                     + 3'(decoded_candidate[4*g+2])
                     + 3'(decoded_candidate[4*g+3]);
    end

    group_base[0] = 4'd0;
    group_base[1] = 4'(group_count[0]);
    group_base[2] = 4'(group_count[0]) + 4'(group_count[1]);
    group_base[3] = 4'(group_count[0]) + 4'(group_count[1]) + 4'(group_count[2]);

    for (int i = 0; i < LANES; i++) begin
      position[i] = group_base[i/4];
      for (int k = 4*(i/4); k < i; k++) begin
        position[i] = position[i] + 4'(decoded_candidate[k]);
      end
    end
  end

  // Lane select
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      select[j] = '0;
      for (int i = j; i < LANES; i++) begin
        select[j][i] = decoded_candidate[i] && (position[i] == 4'(j));
      end
    end
  end

  // Packing
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      packed_slot[j] = '0;
      for (int i = j; i < LANES; i++) begin
        packed_slot[j] = packed_slot[j] | ({36{select[j][i]}} & {4'(i), decoded_target[i], decoded_type[i]});
      end
    end
  end

  // Counts
  assign total = 5'(group_base[3]) + 5'(group_count[3]);
  assign kept = (total > 5'(SLOTS)) ? 3'(SLOTS) : total[2:0];

  always_comb begin
    found = '0;
    out_of_region = '0;
    for (int i = 0; i < LANES; i++) begin
      found = found + 5'(decoded_branch[i]);
      out_of_region = out_of_region + 5'(decoded_branch[i] && !decoded_candidate[i]);
    end
  end

  // Staging register
  eresma_clock_gate u_stage_gate (
    .clk(clk),
    .enable(decoded_valid),
    .test_enable(scan_en),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    staged_line <= {decoded_set, decoded_fold, kept, packed_slot[5], packed_slot[4], packed_slot[3], packed_slot[2], packed_slot[1], packed_slot[0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= 1'b0;
      line_empty <= 1'b0;
      found_count <= '0;
      out_of_region_count <= '0;
      over_six_count <= '0;
    end else begin
      staged_valid <= decoded_valid && (total != 5'd0);
      line_empty <= decoded_valid && (total == 5'd0);
      found_count <= decoded_valid ? found : 5'd0;
      out_of_region_count <= decoded_valid ? out_of_region : 5'd0;
      over_six_count <= decoded_valid ? 4'(total - 5'(kept)) : 4'd0;
    end
  end

endmodule
