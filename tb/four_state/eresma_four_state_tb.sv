// Four-state reset simulation of eresma_btb: no control output unknown after reset
`timescale 1ns/1ps

module eresma_four_state_tb;

  localparam real PERIOD_NS = 1.111;
  localparam int RESET_CYCLES = 4;
  localparam int MAX_REPORTS = 20;

  // The clk_axi phase toggle is never reset: it restarts at the synchronized release of
  // axi_aresetn, so after power-up it is judged from the end of the AXI reset hold, at most
  // 16 cycles after the release.
  localparam int AXI_HOLD_CYCLES = 16;

  reg          clk;
  reg          rst_n;
  reg          axi_aresetn;
  wire         clk_axi_phase;
  reg          fill_valid;
  wire         fill_ready;
  reg  [47:0]  fill_addr;
  reg  [511:0] fill_data;
  reg          lookup_valid;
  reg  [47:0]  lookup_addr;
  wire         lookup_resp_valid;
  wire         lookup_hit;
  wire [1:0]   lookup_type;
  wire [47:0]  lookup_target;
  reg          axi_awvalid;
  wire         axi_awready;
  reg  [11:0]  axi_awaddr;
  reg          axi_wvalid;
  wire         axi_wready;
  reg  [31:0]  axi_wdata;
  reg  [3:0]   axi_wstrb;
  wire         axi_bvalid;
  reg          axi_bready;
  wire [1:0]   axi_bresp;
  reg          axi_arvalid;
  wire         axi_arready;
  reg  [11:0]  axi_araddr;
  wire         axi_rvalid;
  reg          axi_rready;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;
  reg          scan_en;
  reg  [3:0]   scan_in;
  wire [3:0]   scan_out;

  eresma_btb dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .clk_axi_phase(clk_axi_phase),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .lookup_valid(lookup_valid),
    .lookup_addr(lookup_addr),
    .lookup_resp_valid(lookup_resp_valid),
    .lookup_hit(lookup_hit),
    .lookup_type(lookup_type),
    .lookup_target(lookup_target),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer cycle;
  integer checked_cycles;
  integer failures;
  reg     checking;
  integer phase_known_cycle;
  integer lookup_answers;
  integer axi_reads;
  integer axi_writes;
  reg     axi_edge;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // AXI handshakes, sampled on the clk edges that are clk_axi edges
  reg aw_taken;
  reg w_taken;
  reg b_taken;
  reg ar_taken;
  reg r_taken;
  reg [31:0] read_data;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    axi_edge <= (clk_axi_phase === 1'b1);
    aw_taken <= clk_axi_phase === 1'b1 && axi_awvalid === 1'b1 && axi_awready === 1'b1;
    w_taken <= clk_axi_phase === 1'b1 && axi_wvalid === 1'b1 && axi_wready === 1'b1;
    b_taken <= clk_axi_phase === 1'b1 && axi_bvalid === 1'b1 && axi_bready === 1'b1;
    ar_taken <= clk_axi_phase === 1'b1 && axi_arvalid === 1'b1 && axi_arready === 1'b1;
    r_taken <= clk_axi_phase === 1'b1 && axi_rvalid === 1'b1 && axi_rready === 1'b1;
    if (clk_axi_phase === 1'b1 && axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
      axi_reads <= axi_reads + 1;
      read_data <= axi_rdata;
    end
    if (clk_axi_phase === 1'b1 && axi_bvalid === 1'b1 && axi_bready === 1'b1)
      axi_writes <= axi_writes + 1;
  end

  // Output checks
  task report(input [8*24-1:0] name);
    begin
      failures = failures + 1;
      if (failures <= MAX_REPORTS)
        $display("four-state: cycle %0d: %0s is unknown (rst_n %b, axi_aresetn %b)", cycle, name, rst_n, axi_aresetn);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      if (lookup_resp_valid === 1'b1) lookup_answers = lookup_answers + 1;
      if (^fill_ready === 1'bx) report("fill_ready");
      if (^lookup_resp_valid === 1'bx) report("lookup_resp_valid");
      if (^lookup_hit === 1'bx) report("lookup_hit");
      if (lookup_resp_valid === 1'b1 && ^lookup_type === 1'bx) report("lookup_type");
      if (lookup_resp_valid === 1'b1 && ^lookup_target === 1'bx) report("lookup_target");
      if (cycle >= phase_known_cycle && ^clk_axi_phase === 1'bx) report("clk_axi_phase");
      if (^axi_awready === 1'bx) report("axi_awready");
      if (^axi_wready === 1'bx) report("axi_wready");
      if (^axi_bvalid === 1'bx) report("axi_bvalid");
      if (^axi_arready === 1'bx) report("axi_arready");
      if (^axi_rvalid === 1'bx) report("axi_rvalid");
      if (axi_bvalid === 1'b1 && ^axi_bresp === 1'bx) report("axi_bresp");
      if (axi_rvalid === 1'b1 && ^axi_rresp === 1'bx) report("axi_rresp");
      if (axi_rvalid === 1'b1 && ^axi_rdata === 1'bx) report("axi_rdata");
    end
  end

  // Stimulus, changed shortly after the rising edge as a register would
  task next_cycle;
    begin
      @(posedge clk);
      #(PERIOD_NS / 8.0);
    end
  endtask

  task wait_axi_edge;
    begin
      next_cycle;
      while (!axi_edge)
        next_cycle;
    end
  endtask

  task axi_read(input [11:0] address);
    integer waited;
    begin
      wait_axi_edge;
      axi_arvalid = 1'b1;
      axi_araddr = address;
      axi_rready = 1'b1;
      waited = 0;
      wait_axi_edge;
      while (!ar_taken && waited < 200) begin
        wait_axi_edge;
        waited = waited + 1;
      end
      axi_arvalid = 1'b0;
      axi_araddr = 12'hxxx;
      while (!r_taken && waited < 200) begin
        wait_axi_edge;
        waited = waited + 1;
      end
      axi_rready = 1'b0;
    end
  endtask

  task axi_write(input [11:0] address, input [31:0] data);
    integer waited;
    begin
      wait_axi_edge;
      axi_awvalid = 1'b1;
      axi_awaddr = address;
      axi_wvalid = 1'b1;
      axi_wdata = data;
      axi_wstrb = 4'hF;
      axi_bready = 1'b1;
      waited = 0;
      while ((axi_awvalid || axi_wvalid) && waited < 200) begin
        wait_axi_edge;
        waited = waited + 1;
        if (aw_taken) begin
          axi_awvalid = 1'b0;
          axi_awaddr = 12'hxxx;
        end
        if (w_taken) begin
          axi_wvalid = 1'b0;
          axi_wdata = 32'hxxxxxxxx;
        end
      end
      while (!b_taken && waited < 200) begin
        wait_axi_edge;
        waited = waited + 1;
      end
      axi_bready = 1'b0;
    end
  endtask

  // A line of no-ops with one B and one CBZ, taken when fill_ready is high
  task send_line(input [47:0] address);
    integer k;
    begin
      fill_addr = address;
      for (k = 0; k < 16; k = k + 1)
        fill_data[32*k +: 32] = 32'hD503201F;
      fill_data[32*1 +: 32] = 32'h14000010;
      fill_data[32*6 +: 32] = 32'hB4000100;
      fill_valid = 1'b1;
      next_cycle;
      while (fill_ready !== 1'b1)
        next_cycle;
      fill_valid = 1'b0;
      fill_addr = 48'hxxxxxxxxxxxx;
      fill_data = {512{1'bx}};
    end
  endtask

  task idle_inputs;
    begin
      fill_valid = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b0;
      axi_arvalid = 1'b0;
      axi_rready = 1'b0;
    end
  endtask

  integer i;

  // Lookups in every cycle of the traffic phases
  reg lookups_on;
  reg [47:0] lookup_next;

  always @(posedge clk) begin
    #(PERIOD_NS / 8.0);
    if (lookups_on) begin
      lookup_valid = 1'b1;
      lookup_addr = lookup_next;
      lookup_next = lookup_next + 48'd16;
    end else begin
      lookup_valid = (rst_n === 1'b1) ? 1'b0 : 1'bx;
      lookup_addr = 48'hxxxxxxxxxxxx;
    end
  end

  task traffic(input integer cycles_count);
    begin
      lookups_on = 1'b1;
      send_line(48'h0000_0040_2000);
      send_line(48'h0000_0040_2040);
      axi_read(12'h000);
      if (read_data !== 32'h45425442) begin
        failures = failures + 1;
        $display("four-state: cycle %0d: ID reads %h", cycle, read_data);
      end
      axi_write(12'h008, 32'h3);
      axi_read(12'h108);
      axi_read(12'h410);
      for (i = 0; i < cycles_count; i = i + 1)
        next_cycle;
      lookups_on = 1'b0;
    end
  endtask

  initial begin
    cycle = 0;
    checked_cycles = 0;
    failures = 0;
    phase_known_cycle = 0;
    lookup_answers = 0;
    axi_reads = 0;
    axi_writes = 0;
    checking = 1'b0;
    lookups_on = 1'b0;
    lookup_next = 48'h0000_0040_2000;

    // Power-up: both resets low for their minimum length, every other input unknown
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'bxxxx;
    fill_valid = 1'bx;
    fill_addr = 48'hxxxxxxxxxxxx;
    fill_data = {512{1'bx}};
    axi_awvalid = 1'bx;
    axi_awaddr = 12'hxxx;
    axi_wvalid = 1'bx;
    axi_wdata = 32'hxxxxxxxx;
    axi_wstrb = 4'hx;
    axi_bready = 1'bx;
    axi_arvalid = 1'bx;
    axi_araddr = 12'hxxx;
    axi_rready = 1'bx;
    for (i = 0; i < RESET_CYCLES; i = i + 1)
      next_cycle;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    idle_inputs;
    checking = 1'b1;
    phase_known_cycle = cycle + AXI_HOLD_CYCLES;

    // Idle, then traffic through the tag sweep
    for (i = 0; i < 20; i = i + 1)
      next_cycle;
    traffic(300);

    // rst_n alone in mid traffic
    lookups_on = 1'b1;
    rst_n = 1'b0;
    for (i = 0; i < RESET_CYCLES; i = i + 1)
      next_cycle;
    rst_n = 1'b1;
    traffic(300);

    // axi_aresetn alone, with the master reset beside it
    axi_aresetn = 1'b0;
    idle_inputs;
    for (i = 0; i < RESET_CYCLES; i = i + 1)
      next_cycle;
    axi_aresetn = 1'b1;
    for (i = 0; i < 20; i = i + 1)
      next_cycle;
    traffic(100);

    $display("four-state: %0d lookups answered, %0d AXI reads and %0d AXI writes completed",
             lookup_answers, axi_reads, axi_writes);
    if (lookup_answers == 0 || axi_reads == 0 || axi_writes == 0) begin
      failures = failures + 1;
      $display("four-state: the traffic did not reach every port");
    end
    if (failures == 0)
      $display("FOUR-STATE PASS: %0d cycles checked after the reset release, no control output unknown", checked_cycles);
    else
      $display("FOUR-STATE FAIL: %0d unknown control outputs in %0d cycles checked", failures, checked_cycles);
    $finish;
  end

endmodule
