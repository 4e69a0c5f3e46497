// AXI4-Lite slave of the top and its bank forwarding
//
// The slave holds one write and one read at a time. A transfer to the top's own registers is
// completed here, one to bank n is passed to that bank's port and answered with its response,
// and anything above the banks is answered at once. We register the bank's outputs, so a bank's
// ready is seen one cycle late and our valid stays up for that cycle. The bank drops its ready
// as soon as it holds a transfer, which makes that harmless, and our bready and rready are
// single-cycle pulses for the same reason.
module eresma_axi_slave (
  input  logic             clk_axi,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [11:0]      axi_awaddr,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  input  logic [11:0]      axi_araddr,
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,

  output logic             register_write,
  output logic [7:2]       register_write_address,
  output logic [1:0]       register_write_data,
  output logic             register_write_strobe,
  output logic [7:2]       register_read_address,
  input  logic [31:0]      register_read_data,

  output logic [3:0]       bank_awvalid,
  input  logic [3:0]       bank_awready,
  output logic [7:0]       bank_awaddr,
  output logic [3:0]       bank_wvalid,
  input  logic [3:0]       bank_wready,
  output logic [31:0]      bank_wdata,
  output logic [3:0]       bank_wstrb,
  input  logic [3:0]       bank_bvalid,
  output logic [3:0]       bank_bready,
  output logic [3:0]       bank_arvalid,
  input  logic [3:0]       bank_arready,
  output logic [7:0]       bank_araddr,
  input  logic [3:0]       bank_rvalid,
  output logic [3:0]       bank_rready,
  input  logic [3:0][31:0] bank_rdata
);

  logic        write_address_clock;
  logic        write_data_clock;
  logic        read_address_clock;
  logic        read_data_clock;

  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        aw_take;
  logic        w_take;
  logic        b_take;
  logic        aw_held;
  logic        w_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        write_busy;
  logic        write_wait;
  logic        write_start;
  logic        write_local;
  logic [3:0]  write_bank;
  logic        write_bank_done;

  logic [11:0] read_address;
  logic        ar_take;
  logic        r_take;
  logic        ar_held;
  logic        ar_held_next;
  logic        read_busy;
  logic        read_wait;
  logic        read_start;
  logic        read_local;
  logic [3:0]  read_bank;
  logic        read_bank_done;
  logic        read_data_load;
  logic [31:0] read_data_next;
  logic [31:0] bank_read_data;

  logic [3:0]  awready_seen;
  logic [3:0]  wready_seen;
  logic [3:0]  bvalid_seen;
  logic [3:0]  arready_seen;
  logic [3:0]  rvalid_seen;

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // Bank outputs
  always_ff @(posedge clk_axi) begin
    if (reset) begin
      awready_seen <= '0;
      wready_seen <= '0;
      bvalid_seen <= '0;
      arready_seen <= '0;
      rvalid_seen <= '0;
    end else begin
      awready_seen <= bank_awready;
      wready_seen <= bank_wready;
      bvalid_seen <= bank_bvalid;
      arready_seen <= bank_arready;
      rvalid_seen <= bank_rvalid;
    end
  end

  // Write address and data
  assign aw_take = axi_awvalid && axi_awready;
  assign w_take = axi_wvalid && axi_wready;
  assign b_take = axi_bvalid && axi_bready;

  eresma_clock_gate u_write_address_gate (
    .clk(clk_axi),
    .enable(aw_take),
    .test_enable(scan_en),
    .gated_clk(write_address_clock)
  );

  eresma_clock_gate u_write_data_gate (
    .clk(clk_axi),
    .enable(w_take),
    .test_enable(scan_en),
    .gated_clk(write_data_clock)
  );

  always_ff @(posedge write_address_clock) begin
    write_address <= axi_awaddr;
  end

  always_ff @(posedge write_data_clock) begin
    write_data <= axi_wdata;
    write_strobe <= axi_wstrb;
  end

  // Write sequence
  assign aw_held_next = (aw_held || aw_take) && !b_take;
  assign w_held_next = (w_held || w_take) && !b_take;
  assign write_start = aw_held && w_held && !write_busy;
  assign write_local = write_address[11:8] == 4'd0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_bank[k] = write_address[11:8] == 4'(k + 1);
    end
  end

  assign write_bank_done = write_wait && |(write_bank & bvalid_seen & ~bank_awvalid & ~bank_wvalid);

  always_ff @(posedge clk_axi) begin
    if (reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      write_busy <= 1'b0;
      write_wait <= 1'b0;
      axi_bvalid <= 1'b0;
      bank_awvalid <= '0;
      bank_wvalid <= '0;
      bank_bready <= '0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      axi_awready <= !aw_held_next;
      axi_wready <= !w_held_next;
      write_busy <= (write_busy || write_start) && !b_take;
      write_wait <= (write_wait || (write_start && |write_bank)) && !write_bank_done;
      axi_bvalid <= (axi_bvalid && !b_take) || (write_start && !(|write_bank)) || write_bank_done;
      bank_awvalid <= (bank_awvalid & ~awready_seen) | (write_start ? write_bank : 4'd0);
      bank_wvalid <= (bank_wvalid & ~wready_seen) | (write_start ? write_bank : 4'd0);
      bank_bready <= write_bank_done ? write_bank : 4'd0;
    end
  end

  assign register_write = write_start && write_local;
  assign register_write_address = write_address[7:2];
  assign register_write_data = write_data[1:0];
  assign register_write_strobe = write_strobe[0];

  assign bank_awaddr = write_address[7:0];
  assign bank_wdata = write_data;
  assign bank_wstrb = write_strobe;

  // Read address
  assign ar_take = axi_arvalid && axi_arready;
  assign r_take = axi_rvalid && axi_rready;

  eresma_clock_gate u_read_address_gate (
    .clk(clk_axi),
    .enable(ar_take),
    .test_enable(scan_en),
    .gated_clk(read_address_clock)
  );

  always_ff @(posedge read_address_clock) begin
    read_address <= axi_araddr;
  end

  // Read sequence
  assign ar_held_next = (ar_held || ar_take) && !r_take;
  assign read_start = ar_held && !read_busy;
  assign read_local = read_address[11:8] == 4'd0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_bank[k] = read_address[11:8] == 4'(k + 1);
    end
  end

  assign read_bank_done = read_wait && |(read_bank & rvalid_seen & ~bank_arvalid);

  always_ff @(posedge clk_axi) begin
    if (reset) begin
      ar_held <= 1'b0;
      axi_arready <= 1'b0;
      read_busy <= 1'b0;
      read_wait <= 1'b0;
      axi_rvalid <= 1'b0;
      bank_arvalid <= '0;
      bank_rready <= '0;
    end else begin
      ar_held <= ar_held_next;
      axi_arready <= !ar_held_next;
      read_busy <= (read_busy || read_start) && !r_take;
      read_wait <= (read_wait || (read_start && |read_bank)) && !read_bank_done;
      axi_rvalid <= (axi_rvalid && !r_take) || (read_start && !(|read_bank)) || read_bank_done;
      bank_arvalid <= (bank_arvalid & ~arready_seen) | (read_start ? read_bank : 4'd0);
      bank_rready <= read_bank_done ? read_bank : 4'd0;
    end
  end

  assign register_read_address = read_address[7:2];
  assign bank_araddr = read_address[7:0];

  // Read data
  // A bank holds its read data while its rvalid is up, so the data captured on the edge that
  // also captures the rvalid we act on is already the answer.
  always_comb begin
    bank_read_data = '0;
    for (int k = 0; k < 4; k++) begin
      bank_read_data = bank_read_data | ({32{read_bank[k]}} & bank_rdata[k]);
    end
  end

  assign read_data_load = read_wait || (read_start && !(|read_bank));
  assign read_data_next = read_wait ? bank_read_data : (read_local ? register_read_data : 32'd0);

  eresma_clock_gate u_read_data_gate (
    .clk(clk_axi),
    .enable(read_data_load),
    .test_enable(scan_en),
    .gated_clk(read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    axi_rdata <= read_data_next;
  end

endmodule
