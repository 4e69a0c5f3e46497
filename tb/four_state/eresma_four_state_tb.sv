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

  eresma_btb_if bus ();

  `include "eresma_btb_dut.svh"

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
    bus.clk = 1'b0;
    forever #(PERIOD_NS / 2.0) bus.clk = ~bus.clk;
  end

  // AXI handshakes, sampled on the clk edges that are clk_axi edges
  reg aw_taken;
  reg w_taken;
  reg b_taken;
  reg ar_taken;
  reg r_taken;
  reg [31:0] read_data;

  always @(posedge bus.clk) begin
    cycle <= cycle + 1;
    axi_edge <= (bus.clk_axi_phase === 1'b1);
    aw_taken <= bus.clk_axi_phase === 1'b1 && drive_axi_awvalid === 1'b1 && bus.axi_awready === 1'b1;
    w_taken <= bus.clk_axi_phase === 1'b1 && drive_axi_wvalid === 1'b1 && bus.axi_wready === 1'b1;
    b_taken <= bus.clk_axi_phase === 1'b1 && bus.axi_bvalid === 1'b1 && drive_axi_bready === 1'b1;
    ar_taken <= bus.clk_axi_phase === 1'b1 && drive_axi_arvalid === 1'b1 && bus.axi_arready === 1'b1;
    r_taken <= bus.clk_axi_phase === 1'b1 && bus.axi_rvalid === 1'b1 && drive_axi_rready === 1'b1;
    if (bus.clk_axi_phase === 1'b1 && bus.axi_rvalid === 1'b1 && drive_axi_rready === 1'b1) begin
      axi_reads <= axi_reads + 1;
      read_data <= bus.axi_rdata;
    end
    if (bus.clk_axi_phase === 1'b1 && bus.axi_bvalid === 1'b1 && drive_axi_bready === 1'b1)
      axi_writes <= axi_writes + 1;
  end

  // Output checks
  task report(input [8*24-1:0] name);
    begin
      failures = failures + 1;
      if (failures <= MAX_REPORTS)
        $display("four-state: cycle %0d: %0s is unknown (rst_n %b, axi_aresetn %b)", cycle, name,
                 drive_rst_n, drive_axi_aresetn);
    end
  endtask

  always @(negedge bus.clk) begin
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      if (bus.lookup_resp_valid === 1'b1) lookup_answers = lookup_answers + 1;
      if (^bus.fill_ready === 1'bx) report("fill_ready");
      if (^bus.lookup_resp_valid === 1'bx) report("lookup_resp_valid");
      if (^bus.lookup_hit === 1'bx) report("lookup_hit");
      if (bus.lookup_resp_valid === 1'b1 && ^bus.lookup_type === 1'bx) report("lookup_type");
      if (bus.lookup_resp_valid === 1'b1 && ^bus.lookup_target === 1'bx) report("lookup_target");
      if (cycle >= phase_known_cycle && ^bus.clk_axi_phase === 1'bx) report("clk_axi_phase");
      if (^bus.axi_awready === 1'bx) report("axi_awready");
      if (^bus.axi_wready === 1'bx) report("axi_wready");
      if (^bus.axi_bvalid === 1'bx) report("axi_bvalid");
      if (^bus.axi_arready === 1'bx) report("axi_arready");
      if (^bus.axi_rvalid === 1'bx) report("axi_rvalid");
      if (bus.axi_bvalid === 1'b1 && ^bus.axi_bresp === 1'bx) report("axi_bresp");
      if (bus.axi_rvalid === 1'b1 && ^bus.axi_rresp === 1'bx) report("axi_rresp");
      if (bus.axi_rvalid === 1'b1 && ^bus.axi_rdata === 1'bx) report("axi_rdata");
    end
  end

  // Stimulus, changed shortly after the rising edge as a register would
  task next_cycle;
    begin
      @(posedge bus.clk);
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
      drive_axi_arvalid = 1'b1;
      drive_axi_araddr = address;
      drive_axi_rready = 1'b1;
      waited = 0;
      wait_axi_edge;
      while (!ar_taken && waited < 200) begin
        wait_axi_edge;
        waited = waited + 1;
      end
      drive_axi_arvalid = 1'b0;
      drive_axi_araddr = 12'hxxx;
      while (!r_taken && waited < 200) begin
        wait_axi_edge;
        waited = waited + 1;
      end
      drive_axi_rready = 1'b0;
    end
  endtask

  task axi_write(input [11:0] address, input [31:0] data);
    integer waited;
    begin
      wait_axi_edge;
      drive_axi_awvalid = 1'b1;
      drive_axi_awaddr = address;
      drive_axi_wvalid = 1'b1;
      drive_axi_wdata = data;
      drive_axi_wstrb = 4'hF;
      drive_axi_bready = 1'b1;
      waited = 0;
      while ((drive_axi_awvalid || drive_axi_wvalid) && waited < 200) begin
        wait_axi_edge;
        waited = waited + 1;
        if (aw_taken) begin
          drive_axi_awvalid = 1'b0;
          drive_axi_awaddr = 12'hxxx;
        end
        if (w_taken) begin
          drive_axi_wvalid = 1'b0;
          drive_axi_wdata = 32'hxxxxxxxx;
        end
      end
      while (!b_taken && waited < 200) begin
        wait_axi_edge;
        waited = waited + 1;
      end
      drive_axi_bready = 1'b0;
    end
  endtask

  // A line of no-ops with one B and one CBZ, taken when fill_ready is high
  task send_line(input [47:0] address);
    integer k;
    begin
      drive_fill_addr = address;
      for (k = 0; k < 16; k = k + 1)
        drive_fill_data[32*k +: 32] = 32'hD503201F;
      drive_fill_data[32*1 +: 32] = 32'h14000010;
      drive_fill_data[32*6 +: 32] = 32'hB4000100;
      drive_fill_valid = 1'b1;
      next_cycle;
      while (bus.fill_ready !== 1'b1)
        next_cycle;
      drive_fill_valid = 1'b0;
      drive_fill_addr = 48'hxxxxxxxxxxxx;
      drive_fill_data = {512{1'bx}};
    end
  endtask

  task idle_inputs;
    begin
      drive_fill_valid = 1'b0;
      drive_axi_awvalid = 1'b0;
      drive_axi_wvalid = 1'b0;
      drive_axi_bready = 1'b0;
      drive_axi_arvalid = 1'b0;
      drive_axi_rready = 1'b0;
    end
  endtask

  integer i;

  // Lookups in every cycle of the traffic phases
  reg lookups_on;
  reg [47:0] lookup_next;

  always @(posedge bus.clk) begin
    #(PERIOD_NS / 8.0);
    if (lookups_on) begin
      drive_lookup_valid = 1'b1;
      drive_lookup_addr = lookup_next;
      lookup_next = lookup_next + 48'd16;
    end else begin
      drive_lookup_valid = (drive_rst_n === 1'b1) ? 1'b0 : 1'bx;
      drive_lookup_addr = 48'hxxxxxxxxxxxx;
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
    drive_rst_n = 1'b0;
    drive_axi_aresetn = 1'b0;
    drive_scan_en = 1'b0;
    drive_scan_in = 4'bxxxx;
    drive_fill_valid = 1'bx;
    drive_fill_addr = 48'hxxxxxxxxxxxx;
    drive_fill_data = {512{1'bx}};
    drive_axi_awvalid = 1'bx;
    drive_axi_awaddr = 12'hxxx;
    drive_axi_wvalid = 1'bx;
    drive_axi_wdata = 32'hxxxxxxxx;
    drive_axi_wstrb = 4'hx;
    drive_axi_bready = 1'bx;
    drive_axi_arvalid = 1'bx;
    drive_axi_araddr = 12'hxxx;
    drive_axi_rready = 1'bx;
    for (i = 0; i < RESET_CYCLES; i = i + 1)
      next_cycle;
    drive_rst_n = 1'b1;
    drive_axi_aresetn = 1'b1;
    idle_inputs;
    checking = 1'b1;
    phase_known_cycle = cycle + AXI_HOLD_CYCLES;

    // Idle, then traffic through the tag sweep
    for (i = 0; i < 20; i = i + 1)
      next_cycle;
    traffic(300);

    // rst_n alone in mid traffic
    lookups_on = 1'b1;
    drive_rst_n = 1'b0;
    for (i = 0; i < RESET_CYCLES; i = i + 1)
      next_cycle;
    drive_rst_n = 1'b1;
    traffic(300);

    // axi_aresetn alone, with the master reset beside it
    drive_axi_aresetn = 1'b0;
    idle_inputs;
    for (i = 0; i < RESET_CYCLES; i = i + 1)
      next_cycle;
    drive_axi_aresetn = 1'b1;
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
