// Sixteen predecode lanes and the register after their adders
module eresma_predecode (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              line_valid,
  input  logic              line_drop,
  input  logic [47:6]       line_address,
  input  logic [511:0]      line_data,
  output logic              decoded_valid,
  output logic [8:0]        decoded_set,
  output logic [11:0]       decoded_fold,
  output logic [15:0]       decoded_branch,
  output logic [15:0]       decoded_candidate,
  output logic [15:0][29:0] decoded_target,
  output logic [15:0][1:0]  decoded_type
);

  import eresma_pkg::*;

  logic [15:0]       branch;
  logic [15:0]       in_region;
  logic [15:0][29:0] target;
  logic [15:0][1:0]  branch_type;
  logic              stage_clock;
  logic [3:0]        region;
  logic [3:0]        region_up;
  logic [3:0]        region_down;

  assign region = line_address[31:28];
  assign region_up = region + 4'd1;
  assign region_down = region - 4'd1;

  // Lanes
  for (genvar i = 0; i < 16; i++) begin : lane
    eresma_predecode_lane u_lane (
      .instruction(line_data[32*i +: 32]),
      .pc({line_address[27:6], 4'(i)}),
      .region(region),
      .region_up(region_up),
      .region_down(region_down),
      .branch(branch[i]),
      .in_region(in_region[i]),
      .target(target[i]),
      .branch_type(branch_type[i])
    );
  end

  // Stage register
  eresma_clock_gate u_stage_gate (
    .clk(clk),
    .enable(line_valid),
    .test_enable(scan_en),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    decoded_set <= set_of({line_address, 6'd0});
    decoded_fold <= fold_tag({line_address, 6'd0});
    decoded_branch <= branch;
    decoded_candidate <= branch & in_region;
    decoded_target <= target;
    decoded_type <= branch_type;
  end

  always_ff @(posedge clk) begin
    if (reset)
      decoded_valid <= 1'b0;
    else
      decoded_valid <= line_valid && !line_drop;
  end

endmodule
