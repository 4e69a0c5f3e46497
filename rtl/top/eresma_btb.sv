// Eresma-BTB top level
//
// Lines from the L2 fill path pass the recent-line filter and sixteen predecode lanes, and the
// compactor packs up to six direct branches of each line into the staging ring. The dispatcher
// sends the candidates to the four bank partitions by set, and the demand lookup reaches the
// banks from the port register at the notch and returns in exactly five cycles.
module eresma_btb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_aresetn,
  output logic         clk_axi_phase,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [47:0]  fill_addr,
  input  logic [511:0] fill_data,

  input  logic         lookup_valid,
  input  logic [47:0]  lookup_addr,
  output logic         lookup_resp_valid,
  output logic         lookup_hit,
  output logic [1:0]   lookup_type,
  output logic [47:0]  lookup_target,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int RING_LINES = 128;

  // Clocks and resets
  logic       clk_axi;
  logic       core_reset;
  logic       fill_ready_reset;
  logic       dispatch_reset;
  logic       axi_reset;
  logic [3:0] bank_rst_n;
  logic [3:0] bank_axi_aresetn;
  logic [3:0] bank_clk_axi_phase;

  // Fill path
  logic         fill_enable;
  logic         filter_enable;
  logic         line_valid;
  logic [47:6]  line_address;
  logic [511:0] line_data;
  logic         line_accepted;
  logic         line_drop;
  logic         line_filtered;

  logic              decoded_valid;
  logic [8:0]        decoded_set;
  logic [11:0]       decoded_fold;
  logic [15:0]       decoded_branch;
  logic [15:0]       decoded_candidate;
  logic [15:0][29:0] decoded_target;
  logic [15:0][1:0]  decoded_type;

  logic         staged_valid;
  logic [239:0] staged_line;
  logic         line_empty;
  logic [4:0]   found_count;
  logic [4:0]   out_of_region_count;
  logic [3:0]   over_six_count;

  logic         ring_read;
  logic [239:0] ring_line;
  logic         ring_nonempty;

  logic [3:0]       dispatch_valid;
  logic [3:0][8:0]  dispatch_set;
  logic [3:0][13:0] dispatch_tag;
  logic [3:0][29:0] dispatch_target;
  logic [3:0][1:0]  dispatch_type;
  logic [2:0]       dispatched_count;
  logic [3:0]       bank_fill_credit;

  // Lookup
  logic [3:0]       bank_lookup_valid;
  logic [47:2]      bank_lookup_addr;
  logic [3:0]       bank_hit;
  logic [3:0][1:0]  bank_type;
  logic [3:0][47:0] bank_target;

  // Registers and bank ports on clk_axi
  logic             register_write;
  logic [7:2]       register_write_address;
  logic [1:0]       register_write_data;
  logic             register_write_strobe;
  logic [7:2]       register_read_address;
  logic [31:0]      register_read_data;
  logic             counter_clear;

  logic [31:0] lines_accepted;
  logic [31:0] lines_filtered;
  logic [31:0] candidates_found;
  logic [31:0] candidates_out_of_region;
  logic [31:0] candidates_over_six;
  logic [31:0] lines_staged;
  logic [31:0] candidates_dispatched;

  logic [3:0]       bank_awvalid;
  logic [3:0]       bank_awready;
  logic [7:0]       bank_awaddr;
  logic [3:0]       bank_wvalid;
  logic [3:0]       bank_wready;
  logic [31:0]      bank_wdata;
  logic [3:0]       bank_wstrb;
  logic [3:0]       bank_bvalid;
  logic [3:0]       bank_bready;
  logic [3:0]       bank_arvalid;
  logic [3:0]       bank_arready;
  logic [7:0]       bank_araddr;
  logic [3:0]       bank_rvalid;
  logic [3:0]       bank_rready;
  logic [3:0][31:0] bank_rdata;

  // Scan chains run through the banks in order. The flow adds the top's own flops later.
  logic [4:0][3:0] scan_chain;

  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[4];

  eresma_clocking u_clocking (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .scan_en(scan_en),
    .clk_axi(clk_axi),
    .clk_axi_phase(clk_axi_phase),
    .core_reset(core_reset),
    .fill_ready_reset(fill_ready_reset),
    .dispatch_reset(dispatch_reset),
    .axi_reset(axi_reset),
    .bank_rst_n(bank_rst_n),
    .bank_axi_aresetn(bank_axi_aresetn),
    .bank_clk_axi_phase(bank_clk_axi_phase)
  );

  // Fill path
  eresma_fill_port #(.RING_LINES(RING_LINES)) u_fill_port (
    .clk(clk),
    .reset(core_reset),
    .ready_reset(fill_ready_reset),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_addr(fill_addr[47:6]),
    .fill_data(fill_data),
    .fill_enable(fill_enable),
    .release_filtered(line_filtered),
    .release_empty(line_empty),
    .ring_read(ring_read),
    .line_valid(line_valid),
    .line_address(line_address),
    .line_data(line_data),
    .line_accepted(line_accepted)
  );

  eresma_line_filter u_line_filter (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .check_valid(line_valid),
    .check_address(line_address),
    .filter_enable(filter_enable),
    .drop(line_drop),
    .filtered(line_filtered)
  );

  eresma_predecode u_predecode (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .line_valid(line_valid),
    .line_drop(line_drop),
    .line_address(line_address),
    .line_data(line_data),
    .decoded_valid(decoded_valid),
    .decoded_set(decoded_set),
    .decoded_fold(decoded_fold),
    .decoded_branch(decoded_branch),
    .decoded_candidate(decoded_candidate),
    .decoded_target(decoded_target),
    .decoded_type(decoded_type)
  );

  eresma_compactor u_compactor (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .decoded_valid(decoded_valid),
    .decoded_set(decoded_set),
    .decoded_fold(decoded_fold),
    .decoded_branch(decoded_branch),
    .decoded_candidate(decoded_candidate),
    .decoded_target(decoded_target),
    .decoded_type(decoded_type),
    .staged_valid(staged_valid),
    .staged_line(staged_line),
    .line_empty(line_empty),
    .found_count(found_count),
    .out_of_region_count(out_of_region_count),
    .over_six_count(over_six_count)
  );

  eresma_staging_ring #(.LINES(RING_LINES)) u_staging_ring (
    .clk(clk),
    .reset(core_reset),
    .write_valid(staged_valid),
    .write_line(staged_line),
    .read_enable(ring_read),
    .read_line(ring_line),
    .nonempty(ring_nonempty)
  );

  eresma_dispatcher u_dispatcher (
    .clk(clk),
    .reset(dispatch_reset),
    .scan_en(scan_en),
    .ring_nonempty(ring_nonempty),
    .ring_read(ring_read),
    .ring_line(ring_line),
    .bank_credit(bank_fill_credit),
    .bank_valid(dispatch_valid),
    .bank_set(dispatch_set),
    .bank_tag(dispatch_tag),
    .bank_target(dispatch_target),
    .bank_type(dispatch_type),
    .dispatched(dispatched_count)
  );

  // Demand lookup
  eresma_lookup_front u_lookup_front (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_addr(lookup_addr[47:2]),
    .lookup_resp_valid(lookup_resp_valid),
    .lookup_hit(lookup_hit),
    .lookup_type(lookup_type),
    .lookup_target(lookup_target),
    .bank_lookup_valid(bank_lookup_valid),
    .bank_lookup_addr(bank_lookup_addr),
    .bank_hit(bank_hit),
    .bank_type(bank_type),
    .bank_target(bank_target)
  );

  // Configuration and counters
  eresma_axi_slave u_axi_slave (
    .clk_axi(clk_axi),
    .reset(axi_reset),
    .scan_en(scan_en),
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
    .register_write(register_write),
    .register_write_address(register_write_address),
    .register_write_data(register_write_data),
    .register_write_strobe(register_write_strobe),
    .register_read_address(register_read_address),
    .register_read_data(register_read_data),
    .bank_awvalid(bank_awvalid),
    .bank_awready(bank_awready),
    .bank_awaddr(bank_awaddr),
    .bank_wvalid(bank_wvalid),
    .bank_wready(bank_wready),
    .bank_wdata(bank_wdata),
    .bank_wstrb(bank_wstrb),
    .bank_bvalid(bank_bvalid),
    .bank_bready(bank_bready),
    .bank_arvalid(bank_arvalid),
    .bank_arready(bank_arready),
    .bank_araddr(bank_araddr),
    .bank_rvalid(bank_rvalid),
    .bank_rready(bank_rready),
    .bank_rdata(bank_rdata)
  );

  eresma_top_registers u_top_registers (
    .clk_axi(clk_axi),
    .reset(axi_reset),
    .write(register_write),
    .write_address(register_write_address),
    .write_data(register_write_data),
    .write_strobe(register_write_strobe),
    .read_address(register_read_address),
    .read_data(register_read_data),
    .fill_enable(fill_enable),
    .filter_enable(filter_enable),
    .counter_clear(counter_clear),
    .lines_accepted(lines_accepted),
    .lines_filtered(lines_filtered),
    .candidates_found(candidates_found),
    .candidates_out_of_region(candidates_out_of_region),
    .candidates_over_six(candidates_over_six),
    .lines_staged(lines_staged),
    .candidates_dispatched(candidates_dispatched)
  );

  eresma_top_counters u_top_counters (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .clear(counter_clear),
    .line_accepted(line_accepted),
    .line_filtered(line_filtered),
    .found_count(found_count),
    .out_of_region_count(out_of_region_count),
    .over_six_count(over_six_count),
    .line_staged(staged_valid),
    .dispatched_count(dispatched_count),
    .lines_accepted(lines_accepted),
    .lines_filtered(lines_filtered),
    .candidates_found(candidates_found),
    .candidates_out_of_region(candidates_out_of_region),
    .candidates_over_six(candidates_over_six),
    .lines_staged(lines_staged),
    .candidates_dispatched(candidates_dispatched)
  );

  // Bank partitions
  eresma_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n[0]),
    .axi_aresetn(bank_axi_aresetn[0]),
    .clk_axi_phase(bank_clk_axi_phase[0]),
    .fill_valid(dispatch_valid[0]),
    .fill_set(dispatch_set[0]),
    .fill_tag(dispatch_tag[0]),
    .fill_target(dispatch_target[0]),
    .fill_type(dispatch_type[0]),
    .fill_credit(bank_fill_credit[0]),
    .lookup_valid(bank_lookup_valid[0]),
    .lookup_addr({bank_lookup_addr, 2'b00}),
    .lookup_hit(bank_hit[0]),
    .lookup_type(bank_type[0]),
    .lookup_target(bank_target[0]),
    .axi_awvalid(bank_awvalid[0]),
    .axi_awready(bank_awready[0]),
    .axi_awaddr(bank_awaddr),
    .axi_wvalid(bank_wvalid[0]),
    .axi_wready(bank_wready[0]),
    .axi_wdata(bank_wdata),
    .axi_wstrb(bank_wstrb),
    .axi_bvalid(bank_bvalid[0]),
    .axi_bready(bank_bready[0]),
    .axi_bresp(),
    .axi_arvalid(bank_arvalid[0]),
    .axi_arready(bank_arready[0]),
    .axi_araddr(bank_araddr),
    .axi_rvalid(bank_rvalid[0]),
    .axi_rready(bank_rready[0]),
    .axi_rdata(bank_rdata[0]),
    .axi_rresp(),
    .scan_en(scan_en),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1])
  );

  eresma_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n[1]),
    .axi_aresetn(bank_axi_aresetn[1]),
    .clk_axi_phase(bank_clk_axi_phase[1]),
    .fill_valid(dispatch_valid[1]),
    .fill_set(dispatch_set[1]),
    .fill_tag(dispatch_tag[1]),
    .fill_target(dispatch_target[1]),
    .fill_type(dispatch_type[1]),
    .fill_credit(bank_fill_credit[1]),
    .lookup_valid(bank_lookup_valid[1]),
    .lookup_addr({bank_lookup_addr, 2'b00}),
    .lookup_hit(bank_hit[1]),
    .lookup_type(bank_type[1]),
    .lookup_target(bank_target[1]),
    .axi_awvalid(bank_awvalid[1]),
    .axi_awready(bank_awready[1]),
    .axi_awaddr(bank_awaddr),
    .axi_wvalid(bank_wvalid[1]),
    .axi_wready(bank_wready[1]),
    .axi_wdata(bank_wdata),
    .axi_wstrb(bank_wstrb),
    .axi_bvalid(bank_bvalid[1]),
    .axi_bready(bank_bready[1]),
    .axi_bresp(),
    .axi_arvalid(bank_arvalid[1]),
    .axi_arready(bank_arready[1]),
    .axi_araddr(bank_araddr),
    .axi_rvalid(bank_rvalid[1]),
    .axi_rready(bank_rready[1]),
    .axi_rdata(bank_rdata[1]),
    .axi_rresp(),
    .scan_en(scan_en),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2])
  );

  eresma_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_rst_n[2]),
    .axi_aresetn(bank_axi_aresetn[2]),
    .clk_axi_phase(bank_clk_axi_phase[2]),
    .fill_valid(dispatch_valid[2]),
    .fill_set(dispatch_set[2]),
    .fill_tag(dispatch_tag[2]),
    .fill_target(dispatch_target[2]),
    .fill_type(dispatch_type[2]),
    .fill_credit(bank_fill_credit[2]),
    .lookup_valid(bank_lookup_valid[2]),
    .lookup_addr({bank_lookup_addr, 2'b00}),
    .lookup_hit(bank_hit[2]),
    .lookup_type(bank_type[2]),
    .lookup_target(bank_target[2]),
    .axi_awvalid(bank_awvalid[2]),
    .axi_awready(bank_awready[2]),
    .axi_awaddr(bank_awaddr),
    .axi_wvalid(bank_wvalid[2]),
    .axi_wready(bank_wready[2]),
    .axi_wdata(bank_wdata),
    .axi_wstrb(bank_wstrb),
    .axi_bvalid(bank_bvalid[2]),
    .axi_bready(bank_bready[2]),
    .axi_bresp(),
    .axi_arvalid(bank_arvalid[2]),
    .axi_arready(bank_arready[2]),
    .axi_araddr(bank_araddr),
    .axi_rvalid(bank_rvalid[2]),
    .axi_rready(bank_rready[2]),
    .axi_rdata(bank_rdata[2]),
    .axi_rresp(),
    .scan_en(scan_en),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3])
  );

  eresma_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_rst_n[3]),
    .axi_aresetn(bank_axi_aresetn[3]),
    .clk_axi_phase(bank_clk_axi_phase[3]),
    .fill_valid(dispatch_valid[3]),
    .fill_set(dispatch_set[3]),
    .fill_tag(dispatch_tag[3]),
    .fill_target(dispatch_target[3]),
    .fill_type(dispatch_type[3]),
    .fill_credit(bank_fill_credit[3]),
    .lookup_valid(bank_lookup_valid[3]),
    .lookup_addr({bank_lookup_addr, 2'b00}),
    .lookup_hit(bank_hit[3]),
    .lookup_type(bank_type[3]),
    .lookup_target(bank_target[3]),
    .axi_awvalid(bank_awvalid[3]),
    .axi_awready(bank_awready[3]),
    .axi_awaddr(bank_awaddr),
    .axi_wvalid(bank_wvalid[3]),
    .axi_wready(bank_wready[3]),
    .axi_wdata(bank_wdata),
    .axi_wstrb(bank_wstrb),
    .axi_bvalid(bank_bvalid[3]),
    .axi_bready(bank_bready[3]),
    .axi_bresp(),
    .axi_arvalid(bank_arvalid[3]),
    .axi_arready(bank_arready[3]),
    .axi_araddr(bank_araddr),
    .axi_rvalid(bank_rvalid[3]),
    .axi_rready(bank_rready[3]),
    .axi_rdata(bank_rdata[3]),
    .axi_rresp(),
    .scan_en(scan_en),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4])
  );

endmodule
