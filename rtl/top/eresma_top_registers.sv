// Top registers: identification, configuration, counter clear and the counter read mux
module eresma_top_registers (
  input  logic        clk_axi,
  input  logic        reset,
  input  logic        write,
  input  logic [7:2]  write_address,
  input  logic [1:0]  write_data,
  input  logic        write_strobe,
  input  logic [7:2]  read_address,
  output logic [31:0] read_data,
  output logic        fill_enable,
  output logic        filter_enable,
  output logic        counter_clear,
  input  logic [31:0] lines_accepted,
  input  logic [31:0] lines_filtered,
  input  logic [31:0] candidates_found,
  input  logic [31:0] candidates_out_of_region,
  input  logic [31:0] candidates_over_six,
  input  logic [31:0] lines_staged,
  input  logic [31:0] candidates_dispatched
);

  import eresma_pkg::*;
  import eresma_revision_pkg::*;

  // Word addresses
  localparam logic [7:2] ID_WORD = 6'h00;
  localparam logic [7:2] REVISION_WORD = 6'h01;
  localparam logic [7:2] CONTROL_WORD = 6'h02;
  localparam logic [7:2] COUNTER_CLEAR_WORD = 6'h03;
  localparam logic [7:2] LINES_ACCEPTED_WORD = 6'h04;
  localparam logic [7:2] LINES_FILTERED_WORD = 6'h05;
  localparam logic [7:2] CANDIDATES_FOUND_WORD = 6'h06;
  localparam logic [7:2] CANDIDATES_OUT_OF_REGION_WORD = 6'h07;
  localparam logic [7:2] CANDIDATES_OVER_SIX_WORD = 6'h08;
  localparam logic [7:2] LINES_STAGED_WORD = 6'h09;
  localparam logic [7:2] CANDIDATES_DISPATCHED_WORD = 6'h0A;

  localparam logic [31:0] ID_VALUE = 32'h45425442;
  localparam logic [31:0] REVISION_VALUE = {16'd0, 8'(QUEUE_DEPTH), 7'd0, FINAL};

  logic write_enable;

  assign write_enable = write && write_strobe;

  // Configuration
  always_ff @(posedge clk_axi) begin
    if (reset) begin
      fill_enable <= 1'b1;
      filter_enable <= 1'b1;
      counter_clear <= 1'b0;
    end else begin
      if (write_enable && (write_address == CONTROL_WORD)) begin
        fill_enable <= write_data[0];
        filter_enable <= write_data[1];
      end
      counter_clear <= write_enable && (write_address == COUNTER_CLEAR_WORD) && write_data[0];
    end
  end

  // Read mux
  always_comb begin
    case (read_address)
      ID_WORD: read_data = ID_VALUE;
      REVISION_WORD: read_data = REVISION_VALUE;
      CONTROL_WORD: read_data = {30'd0, filter_enable, fill_enable};
      LINES_ACCEPTED_WORD: read_data = lines_accepted;
      LINES_FILTERED_WORD: read_data = lines_filtered;
      CANDIDATES_FOUND_WORD: read_data = candidates_found;
      CANDIDATES_OUT_OF_REGION_WORD: read_data = candidates_out_of_region;
      CANDIDATES_OVER_SIX_WORD: read_data = candidates_over_six;
      LINES_STAGED_WORD: read_data = lines_staged;
      CANDIDATES_DISPATCHED_WORD: read_data = candidates_dispatched;
      default: read_data = 32'd0;
    endcase
  end

endmodule
