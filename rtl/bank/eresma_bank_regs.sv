// AXI4-Lite slave of a bank on its own clk_axi: configuration, status and counters
module eresma_bank_regs
  import eresma_pkg::*;
#(
  localparam int COUNTERS = 10,
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1)
)(
  input  logic                         clk_axi,
  input  logic                         test_enable,
  input  logic                         reset,

  input  logic                         axi_awvalid,
  output logic                         axi_awready,
  input  logic [7:0]                   axi_awaddr,
  input  logic                         axi_wvalid,
  output logic                         axi_wready,
  input  logic [31:0]                  axi_wdata,
  input  logic [3:0]                   axi_wstrb,
  output logic                         axi_bvalid,
  input  logic                         axi_bready,
  output logic [1:0]                   axi_bresp,
  input  logic                         axi_arvalid,
  output logic                         axi_arready,
  input  logic [7:0]                   axi_araddr,
  output logic                         axi_rvalid,
  input  logic                         axi_rready,
  output logic [31:0]                  axi_rdata,
  output logic [1:0]                   axi_rresp,

  input  logic                         sweep_active,
  input  logic [COUNT_WIDTH-1:0]       occupancy,
  input  logic [COUNTERS-1:0][31:0]    counters,
  output logic                         bank_enable,
  output logic                         counter_clear
);

  localparam logic [7:0] BANK_CONTROL = 8'h00;
  localparam logic [7:0] BANK_COUNTER_CLEAR = 8'h04;
  localparam logic [5:0] BANK_STATUS_WORD = 6'h02;
  localparam logic [5:0] FIRST_COUNTER_WORD = 6'h04;

  logic active;
  logic write_address_full;
  logic write_to_control;
  logic write_to_clear;
  logic write_data_full;
  logic write_bit;
  logic write_strobe;
  logic write_perform;
  logic read_address_full;
  logic [5:0] read_word;

  always_ff @(posedge clk_axi) begin
    if (reset) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  assign axi_awready = active && !write_address_full && !axi_bvalid;
  assign axi_wready = active && !write_data_full && !axi_bvalid;
  assign axi_arready = active && !read_address_full && !axi_rvalid;
  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // Write: address and data in either order, then the register write and the response.
  // Only byte 0 of either register is used, so only its strobe and bit 0 are kept.
  assign write_perform = write_address_full && write_data_full && !axi_bvalid;

  always_ff @(posedge clk_axi) begin
    if (reset) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        write_address_full <= 1'b1;
      end else if (write_perform) begin
        write_address_full <= 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        write_data_full <= 1'b1;
      end else if (write_perform) begin
        write_data_full <= 1'b0;
      end
      if (write_perform) begin
        axi_bvalid <= 1'b1;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axi_awvalid && axi_awready) begin
      write_to_control <= axi_awaddr == BANK_CONTROL;
      write_to_clear <= axi_awaddr == BANK_COUNTER_CLEAR;
    end
    if (axi_wvalid && axi_wready) begin
      write_bit <= axi_wdata[0];
      write_strobe <= axi_wstrb[0];
    end
  end

  // Configuration
  always_ff @(posedge clk_axi) begin
    if (reset) begin
      bank_enable <= 1'b1;
      counter_clear <= 1'b0;
    end else begin
      if (write_perform && write_to_control && write_strobe) begin
        bank_enable <= write_bit;
      end
      counter_clear <= write_perform && write_to_clear && write_strobe && write_bit;
    end
  end

  // Read: the address is held for one cycle, then the data register is loaded.
  logic [31:0] read_value;
  logic read_gated_clk;

  always_ff @(posedge clk_axi) begin
    if (reset) begin
      read_address_full <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      if (axi_arvalid && axi_arready) begin
        read_address_full <= 1'b1;
      end else begin
        read_address_full <= 1'b0;
      end
      if (read_address_full) begin
        axi_rvalid <= 1'b1;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axi_arvalid && axi_arready) begin
      read_word <= axi_araddr[7:2];
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (read_word == BANK_CONTROL[7:2]) begin
      read_value[0] = bank_enable;
    end
    if (read_word == BANK_STATUS_WORD) begin
      read_value[0] = sweep_active;
      read_value[8 +: COUNT_WIDTH] = occupancy;
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (read_word == FIRST_COUNTER_WORD + 6'(index)) begin
        read_value = counters[index];
      end
    end
  end

  eresma_clock_gate u_read_gate (
    .clk        (clk_axi),
    .enable     (read_address_full),
    .test_enable(test_enable),
    .gated_clk  (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    axi_rdata <= read_value;
  end

endmodule
