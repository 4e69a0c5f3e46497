// Fill port register and the fill_ready credit
//
// Every line that enters the fill path reserves one staging-ring line until it is dropped or
// read out of the ring, and fill_ready is only raised while one more reservation fits. The
// releases arrive as registered events a cycle late, which keeps the count on the safe side and
// keeps the filter compare and the dispatcher off the fill_ready path.
module eresma_fill_port #(
  parameter int RING_LINES = 128
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         ready_reset,
  input  logic         scan_en,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [47:6]  fill_addr,
  input  logic [511:0] fill_data,
  input  logic         fill_enable,
  input  logic         release_filtered,
  input  logic         release_empty,
  input  logic         ring_read,
  output logic         line_valid,
  output logic [47:6]  line_address,
  output logic [511:0] line_data,
  output logic         line_accepted
);

  localparam int COUNT_WIDTH = $clog2(RING_LINES + 1);

  logic                   accept;
  logic                   enter;
  logic                   port_clock;
  logic                   warm;
  logic                   release_read;
  logic [COUNT_WIDTH-1:0] reserved;
  logic [COUNT_WIDTH-1:0] reserved_base;
  logic [COUNT_WIDTH-1:0] reserved_next;
  logic                   room_next;

  assign accept = fill_valid && fill_ready;
  assign enter = accept && fill_enable;

  // Port register
  eresma_clock_gate u_port_gate (
    .clk(clk),
    .enable(enter),
    .test_enable(scan_en),
    .gated_clk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    line_address <= fill_addr;
    line_data <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
      line_accepted <= 1'b0;
    end else begin
      line_valid <= enter;
      line_accepted <= accept;
    end
  end

  // Ring reservations
  // fill_valid arrives late in the cycle, so both outcomes of this cycle's handshake are
  // prepared and the handshake only selects between them.
  assign reserved_base = reserved
                       - COUNT_WIDTH'(release_filtered)
                       - COUNT_WIDTH'(release_empty)
                       - COUNT_WIDTH'(release_read);

  assign reserved_next = enter ? reserved_base + 1'b1 : reserved_base;
  assign room_next = enter ? (reserved_base < COUNT_WIDTH'(RING_LINES - 1)) : (reserved_base < COUNT_WIDTH'(RING_LINES));

  // The warm-up flop keeps fill_ready low for the two cycles after the reset ends.
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
      release_read <= 1'b0;
      warm <= 1'b0;
    end else begin
      reserved <= reserved_next;
      release_read <= ring_read;
      warm <= 1'b1;
    end
  end

  // fill_ready falls one edge ahead of the rest of the fill path (ready_reset is the reset
  // synchronizer's output), so no line is taken at the edge at which the path enters reset.
  always_ff @(posedge clk) begin
    if (reset || ready_reset) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= warm && room_next;
    end
  end

endmodule
