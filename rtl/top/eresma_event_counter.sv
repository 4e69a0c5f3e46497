// Wrapping 32-bit event counter with a clear
module eresma_event_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [31:0]           count
);

  logic counter_clock;

  eresma_clock_gate u_counter_gate (
    .clk(clk),
    .enable(reset || clear || (step != '0)),
    .test_enable(scan_en),
    .gated_clk(counter_clock)
  );

  always_ff @(posedge counter_clock) begin
    if (reset || clear)
      count <= 32'd0;
    else
      count <= count + 32'(step);
  end

endmodule
