// Event counter of the bank, 32 bits, wraps
module eresma_bank_counter (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        reset,
  input  logic        clear,
  input  logic [1:0]  increment,
  output logic [31:0] count
);

  logic gated_clk;

  eresma_clock_gate u_gate (
    .clk        (clk),
    .enable     (reset || clear || increment != 2'd0),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset || clear) begin
      count <= '0;
    end else begin
      count <= count + 32'(increment);
    end
  end

endmodule
