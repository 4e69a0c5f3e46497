// Scan shift through every chain of a bank netlist, or of the top with SCAN_TOP defined
//
// With scan_en high a random stream is driven into each scan_in and scan_out is sampled just
// before every rising edge. A chain of L flops must return the stream exactly L samples later,
// no other delay may do so, and no sample may be unknown. Expected lengths come in as +length0=
// to +length3=.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int WINDOW = 512;
  localparam int SAMPLES = 16384;

  // Every input but the clock and scan is held, as in the shift constraints.
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_aresetn = 1'b0;
  logic        clk_axi_phase;
  logic        fill_valid = 1'b0;
  logic        lookup_valid = 1'b0;
  logic [47:0] lookup_addr = '0;
  logic        lookup_hit;
  logic [1:0]  lookup_type;
  logic [47:0] lookup_target;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        scan_en = 1'b1;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

`ifdef SCAN_TOP
  logic         fill_ready;
  logic [47:0]  fill_addr = '0;
  logic [511:0] fill_data = '0;
  logic         lookup_resp_valid;
  logic [11:0]  axi_awaddr = '0;
  logic [11:0]  axi_araddr = '0;

  eresma_btb dut (.*);
`else
  logic [8:0]  fill_set = '0;
  logic [13:0] fill_tag = '0;
  logic [29:0] fill_target = '0;
  logic [1:0]  fill_type = '0;
  logic        fill_credit;
  logic [7:0]  axi_awaddr = '0;
  logic [7:0]  axi_araddr = '0;

  initial clk_axi_phase = 1'b0;

  eresma_bank dut (.*);
`endif

  // 100 MHz shift clock
  always #5 clk = !clk;

  int lengths[CHAINS];
  int samples;
  bit sent[CHAINS][SAMPLES];
  logic received[CHAINS][SAMPLES];

  // True if the last WINDOW samples of a chain equal the stream sent delay samples earlier
  function automatic bit reproduces(int chain, int delay, bit inverted);
    bit same;
    same = 1'b1;
    for (int sample = samples - WINDOW; sample < samples; sample++) begin
      if (received[chain][sample] !== (sent[chain][sample - delay] ^ inverted)) begin
        same = 1'b0;
        break;
      end
    end
    return same;
  endfunction

  // Unknown samples after the chain has been filled once
  function automatic int unknowns(int chain);
    int count;
    count = 0;
    for (int sample = lengths[chain]; sample < samples; sample++) begin
      if (received[chain][sample] !== 1'b0 && received[chain][sample] !== 1'b1) count++;
    end
    return count;
  endfunction

  initial begin
    int longest;
    int failures;
    int length;

    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("SCAN SHIFT FAIL: no +length%0d", chain);
        $finish;
      end
      lengths[chain] = length;
      longest = length > longest ? length : longest;
    end

    if (longest + WINDOW + 16 > SAMPLES) begin
      $display("SCAN SHIFT FAIL: chains longer than %0d", SAMPLES - WINDOW - 16);
      $finish;
    end

    // Drive after the falling edge, sample 1 ns before the rising edge.
    for (samples = 0; samples < longest + WINDOW + 16; samples++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom % 2;
        sent[chain][samples] = scan_in[chain];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][samples] = scan_out[chain];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      int inverted;
      int unknown;
      found = -1;
      inverted = -1;
      for (int delay = 0; delay <= longest + 16; delay++) begin
        if (reproduces(chain, delay, 1'b0)) begin
          found = delay;
          break;
        end
        if (inverted < 0 && reproduces(chain, delay, 1'b1)) inverted = delay;
      end
      unknown = unknowns(chain);
      if (unknown > 0) begin
        $display("chain %0d: %0d flops, %0d unknown samples on scan_out", chain, lengths[chain],
                 unknown);
        failures++;
      end else if (found < 0 && inverted >= 0) begin
        $display("chain %0d: %0d flops, scan_out reproduces scan_in inverted after %0d cycles",
                 chain, lengths[chain], inverted);
        failures++;
      end else if (found < 0) begin
        $display("chain %0d: %0d flops, scan_out never reproduces scan_in", chain, lengths[chain]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, scan_out reproduces scan_in after %0d cycles", chain,
                 lengths[chain], found);
        if (found != lengths[chain]) failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
