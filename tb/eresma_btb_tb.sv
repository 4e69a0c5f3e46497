// Top of the Eresma-BTB testbench: clock, watchdog and the design under test

module eresma_btb_tb;

  import eresma_bench_pkg::*;

  eresma_btb_if bus ();

  // Inputs of the design, copied from the interface by this module because
  // the simulator does not wake the design's latches and logic on writes made
  // through a virtual interface
  `include "eresma_btb_dut.svh"

  eresma_bench bench;
  real period_ns;
  int watchdog_cycles;

  initial begin
    bus.clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) bus.clk = ~bus.clk;
  end

  initial begin
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
      watchdog_cycles = 120000;
    #1;
    #(period_ns * watchdog_cycles);
    $display("BENCH FAIL: watchdog after %0d cycles", watchdog_cycles);
    $finish;
  end

  function void copy_inputs();
    drive_rst_n = bus.rst_n;
    drive_axi_aresetn = bus.axi_aresetn;
    drive_fill_valid = bus.fill_valid;
    drive_fill_addr = bus.fill_addr;
    drive_fill_data = bus.fill_data;
    drive_lookup_valid = bus.lookup_valid;
    drive_lookup_addr = bus.lookup_addr;
    drive_axi_awvalid = bus.axi_awvalid;
    drive_axi_awaddr = bus.axi_awaddr;
    drive_axi_wvalid = bus.axi_wvalid;
    drive_axi_wdata = bus.axi_wdata;
    drive_axi_wstrb = bus.axi_wstrb;
    drive_axi_bready = bus.axi_bready;
    drive_axi_arvalid = bus.axi_arvalid;
    drive_axi_araddr = bus.axi_araddr;
    drive_axi_rready = bus.axi_rready;
    drive_scan_en = bus.scan_en;
    drive_scan_in = bus.scan_in;
  endfunction

  initial begin
    #(period_ns / 8.0);
    forever begin
      copy_inputs();
      @(negedge bus.clk);
      #(period_ns / 4.0);
    end
  end

  always @(posedge bus.clk)
    if (bench != null)
      bench.monitor();

  always @(negedge bus.clk)
    if (bench != null)
      bench.drive();

  initial begin
    bench = new(bus);
    bench.run();
    $finish;
  end

endmodule
