// Port signals of eresma_btb, driven and sampled by the testbench class
interface eresma_btb_if;

  logic         clk;
  logic         rst_n;
  logic         axi_aresetn;
  logic         clk_axi_phase;
  logic         fill_valid;
  logic         fill_ready;
  logic [47:0]  fill_addr;
  logic [511:0] fill_data;
  logic         lookup_valid;
  logic [47:0]  lookup_addr;
  logic         lookup_resp_valid;
  logic         lookup_hit;
  logic [1:0]   lookup_type;
  logic [47:0]  lookup_target;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

endinterface
