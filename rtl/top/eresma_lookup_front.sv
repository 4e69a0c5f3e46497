// Demand lookup port and response registers at the notch
//
// The port register drives each bank's lookup valid and the shared address straight to the
// four banks. The bank is decoded ahead of the register, so only wire lies between the register
// and the bank pins. Only the addressed bank answers and the others return zeros, so the response
// register ORs the four results, while a valid pipeline of our own times lookup_resp_valid.
module eresma_lookup_front (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             lookup_valid,
  input  logic [47:2]      lookup_addr,
  output logic             lookup_resp_valid,
  output logic             lookup_hit,
  output logic [1:0]       lookup_type,
  output logic [47:0]      lookup_target,
  output logic [3:0]       bank_lookup_valid,
  output logic [47:2]      bank_lookup_addr,
  input  logic [3:0]       bank_hit,
  input  logic [3:0][1:0]  bank_type,
  input  logic [3:0][47:0] bank_target
);

  import eresma_pkg::*;

  logic       address_clock;
  logic [1:0] bank;
  logic       request_valid;
  logic [2:0] response_delay;

  assign bank = bank_of({lookup_addr, 2'b00});

  // Port register
  eresma_clock_gate u_address_gate (
    .clk(clk),
    .enable(lookup_valid),
    .test_enable(scan_en),
    .gated_clk(address_clock)
  );

  always_ff @(posedge address_clock) begin
    bank_lookup_addr <= lookup_addr;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_lookup_valid <= '0;
      request_valid <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        bank_lookup_valid[k] <= lookup_valid && (bank == 2'(k));
      end
      request_valid <= lookup_valid;
    end
  end

  // Cycles 2 to 4 are the bank's input register, its macro read and its result register.
  always_ff @(posedge clk) begin
    if (reset) begin
      response_delay <= '0;
      lookup_resp_valid <= 1'b0;
      lookup_hit <= 1'b0;
    end else begin
      response_delay <= {response_delay[1:0], request_valid};
      lookup_resp_valid <= response_delay[2];
      lookup_hit <= |bank_hit;
    end
  end

  // Response register
  // Targets are word aligned and the banks drive bits 1:0 low, so those bits take no register.
  always_ff @(posedge clk) begin
    lookup_type <= bank_type[0] | bank_type[1] | bank_type[2] | bank_type[3];
    lookup_target[47:2] <= bank_target[0][47:2] | bank_target[1][47:2] | bank_target[2][47:2]
        | bank_target[3][47:2];
  end

  assign lookup_target[1:0] = 2'b00;

endmodule
