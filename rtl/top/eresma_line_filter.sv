// Recent-line filter
//
// The line in the fill port register is compared with sixteen recent line addresses at once.
// A line that misses is written into the round-robin entry at the end of the same cycle, so the
// line right behind it already compares against it and a copy still in the pipeline ahead of a
// line is caught too.
module eresma_line_filter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        check_valid,
  input  logic [47:6] check_address,
  input  logic        filter_enable,
  output logic        drop,
  output logic        filtered
);

  localparam int ENTRIES = 16;
  localparam int POINTER_WIDTH = $clog2(ENTRIES);

  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       match;
  logic [ENTRIES-1:0]       write_select;
  logic [POINTER_WIDTH-1:0] replace_pointer;
  logic                     hit;
  logic                     write;

  // Entries
  for (genvar i = 0; i < ENTRIES; i++) begin : entry
    logic        entry_clock;
    logic [47:6] address;

    eresma_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write_select[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      address <= check_address;
    end

    assign match[i] = entry_valid[i] && (address == check_address);
    assign write_select[i] = write && (replace_pointer == POINTER_WIDTH'(i));
  end

  // Decision
  assign hit = |match;
  assign drop = check_valid && filter_enable && hit;
  assign write = check_valid && !hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      replace_pointer <= '0;
      filtered <= 1'b0;
    end else begin
      entry_valid <= entry_valid | write_select;
      filtered <= drop;
      if (write)
        replace_pointer <= replace_pointer + 1'b1;
    end
  end

endmodule
