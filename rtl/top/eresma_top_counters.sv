// Event counters of the fill path
module eresma_top_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        line_accepted,
  input  logic        line_filtered,
  input  logic [4:0]  found_count,
  input  logic [4:0]  out_of_region_count,
  input  logic [3:0]  over_six_count,
  input  logic        line_staged,
  input  logic [2:0]  dispatched_count,
  output logic [31:0] lines_accepted,
  output logic [31:0] lines_filtered,
  output logic [31:0] candidates_found,
  output logic [31:0] candidates_out_of_region,
  output logic [31:0] candidates_over_six,
  output logic [31:0] lines_staged,
  output logic [31:0] candidates_dispatched
);

  eresma_event_counter #(.STEP_WIDTH(1)) u_lines_accepted (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .clear(clear),
    .step(line_accepted),
    .count(lines_accepted)
  );

  eresma_event_counter #(.STEP_WIDTH(1)) u_lines_filtered (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .clear(clear),
    .step(line_filtered),
    .count(lines_filtered)
  );

  eresma_event_counter #(.STEP_WIDTH(5)) u_candidates_found (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .clear(clear),
    .step(found_count),
    .count(candidates_found)
  );

  eresma_event_counter #(.STEP_WIDTH(5)) u_candidates_out_of_region (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .clear(clear),
    .step(out_of_region_count),
    .count(candidates_out_of_region)
  );

  eresma_event_counter #(.STEP_WIDTH(4)) u_candidates_over_six (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .clear(clear),
    .step(over_six_count),
    .count(candidates_over_six)
  );

  eresma_event_counter #(.STEP_WIDTH(1)) u_lines_staged (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .clear(clear),
    .step(line_staged),
    .count(lines_staged)
  );

  eresma_event_counter #(.STEP_WIDTH(3)) u_candidates_dispatched (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .clear(clear),
    .step(dispatched_count),
    .count(candidates_dispatched)
  );

endmodule
