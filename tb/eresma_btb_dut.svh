// Design under test: inputs from the drive_ signals, outputs on the bus interface

  logic         drive_rst_n;
  logic         drive_axi_aresetn;
  logic         drive_fill_valid;
  logic [47:0]  drive_fill_addr;
  logic [511:0] drive_fill_data;
  logic         drive_lookup_valid;
  logic [47:0]  drive_lookup_addr;
  logic         drive_axi_awvalid;
  logic [11:0]  drive_axi_awaddr;
  logic         drive_axi_wvalid;
  logic [31:0]  drive_axi_wdata;
  logic [3:0]   drive_axi_wstrb;
  logic         drive_axi_bready;
  logic         drive_axi_arvalid;
  logic [11:0]  drive_axi_araddr;
  logic         drive_axi_rready;
  logic         drive_scan_en;
  logic [3:0]   drive_scan_in;

  eresma_btb dut (
    .clk(bus.clk),
    .rst_n(drive_rst_n),
    .axi_aresetn(drive_axi_aresetn),
    .clk_axi_phase(bus.clk_axi_phase),
    .fill_valid(drive_fill_valid),
    .fill_ready(bus.fill_ready),
    .fill_addr(drive_fill_addr),
    .fill_data(drive_fill_data),
    .lookup_valid(drive_lookup_valid),
    .lookup_addr(drive_lookup_addr),
    .lookup_resp_valid(bus.lookup_resp_valid),
    .lookup_hit(bus.lookup_hit),
    .lookup_type(bus.lookup_type),
    .lookup_target(bus.lookup_target),
    .axi_awvalid(drive_axi_awvalid),
    .axi_awready(bus.axi_awready),
    .axi_awaddr(drive_axi_awaddr),
    .axi_wvalid(drive_axi_wvalid),
    .axi_wready(bus.axi_wready),
    .axi_wdata(drive_axi_wdata),
    .axi_wstrb(drive_axi_wstrb),
    .axi_bvalid(bus.axi_bvalid),
    .axi_bready(drive_axi_bready),
    .axi_bresp(bus.axi_bresp),
    .axi_arvalid(drive_axi_arvalid),
    .axi_arready(bus.axi_arready),
    .axi_araddr(drive_axi_araddr),
    .axi_rvalid(bus.axi_rvalid),
    .axi_rready(drive_axi_rready),
    .axi_rdata(bus.axi_rdata),
    .axi_rresp(bus.axi_rresp),
    .scan_en(drive_scan_en),
    .scan_in(drive_scan_in),
    .scan_out(bus.scan_out)
  );
