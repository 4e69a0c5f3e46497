// Staging ring of packed lines in four two-port register files
module eresma_staging_ring #(
  parameter int LINES = 128
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         write_valid,
  input  logic [239:0] write_line,
  input  logic         read_enable,
  output logic [239:0] read_line,
  output logic         nonempty
);

  localparam int ADDRESS_WIDTH = $clog2(LINES);

  // The pointers carry one bit above the address, so a full ring and an empty one differ.
  logic [ADDRESS_WIDTH:0] write_pointer;
  logic [ADDRESS_WIDTH:0] read_pointer;
  logic [ADDRESS_WIDTH:0] write_pointer_next;
  logic [ADDRESS_WIDTH:0] read_pointer_next;
  logic [ADDRESS_WIDTH:0] read_pointer_step;
  logic [255:0]           write_word;
  logic [255:0]           read_word;

  assign write_word = {16'd0, write_line};
  assign read_line = read_word[239:0];

  // Macros
  for (genvar m = 0; m < 4; m++) begin : slice
    eresma_ring_ram u_ram (
      .clk(clk),
      .read_enable(read_enable),
      .read_addr(read_pointer[ADDRESS_WIDTH-1:0]),
      .read_data(read_word[64*m +: 64]),
      .write_enable(write_valid),
      .write_addr(write_pointer[ADDRESS_WIDTH-1:0]),
      .write_data(write_word[64*m +: 64])
    );
  end

  // Pointers
  // The read enable comes late from the dispatcher, so it only picks between results
  // prepared without it.
  assign write_pointer_next = write_pointer + (ADDRESS_WIDTH+1)'(write_valid);
  assign read_pointer_step = read_pointer + 1'b1;
  assign read_pointer_next = read_enable ? read_pointer_step : read_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      nonempty <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      nonempty <= read_enable ? (write_pointer_next != read_pointer_step) : (write_pointer_next != read_pointer);
    end
  end

endmodule
