// Reset synchronizers, the clk_axi phase and its clock gate
//
// Both reset pins are synchronized on clk and handed out as synchronous resets. The core
// reset is registered once more after its synchronizer; fill_ready is cleared from the
// synchronizer's output, one edge ahead of it, so that the fill port takes no line at the edge at
// which the fill path enters reset. The AXI reset is asserted straight from its synchronizer, so
// that the first clk_axi edge that sees the synchronized assertion resets the AXI slave, and is
// released from a register at the end of the hold count, before the banks' AXI resets, which
// take one register more.
// clk_axi is clk gated on every other cycle by a free-running phase toggle that only the
// release of axi_aresetn restarts, so a core reset never moves the clk_axi edges. The toggle
// reaches the banks one cycle ahead of our own gate enable because every bank registers its
// phase input once more before its gate.
module eresma_clocking (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_aresetn,
  input  logic       scan_en,
  output logic       clk_axi,
  output logic       clk_axi_phase,
  output logic       core_reset,
  output logic       fill_ready_reset,
  output logic       dispatch_reset,
  output logic       axi_reset,
  output logic [3:0] bank_rst_n,
  output logic [3:0] bank_axi_aresetn,
  output logic [3:0] bank_clk_axi_phase
);

  // The phase restarts in the cycle after the release, and the first clk_axi edge of the new
  // phase follows three cycles later. Holding the reset for ten cycles from the restart keeps it
  // asserted on exactly four new clk_axi edges.
  localparam logic [3:0] AXI_RESET_HOLD = 4'd10;

  logic       core_sync_n;
  logic       axi_sync_n;
  logic [2:0] core_reset_history;
  logic       axi_sync_last;
  logic       axi_release;
  logic       toggle;
  logic       phase_lead;
  logic       gate_enable;
  logic [3:0] hold_count;
  logic       axi_reset_next;
  logic       axi_reset_held;

  // Synchronizers
  eresma_sync u_core_sync (
    .clk(clk),
    .data_in(rst_n),
    .data_out(core_sync_n)
  );

  eresma_sync u_axi_sync (
    .clk(clk),
    .data_in(axi_aresetn),
    .data_out(axi_sync_n)
  );

  // Core domain resets
  assign fill_ready_reset = !core_sync_n;

  always_ff @(posedge clk) begin
    core_reset <= !core_sync_n;
    core_reset_history <= {core_reset_history[1:0], core_reset};
    bank_rst_n <= {4{core_sync_n}};
  end

  // The dispatcher and its credit counters leave reset four cycles after the rest of the top.
  // By then every bank has left its own reset, one register later than ours, and no credit
  // returned for a candidate from before the reset can still be on its way.
  always_ff @(posedge clk) begin
    dispatch_reset <= !core_sync_n || core_reset || (|core_reset_history);
  end

  // Phase toggle
  assign axi_release = axi_sync_n && !axi_sync_last;

  always_ff @(posedge clk) begin
    axi_sync_last <= axi_sync_n;
    toggle <= !toggle && !axi_release;
    phase_lead <= toggle;
    gate_enable <= phase_lead;
    clk_axi_phase <= phase_lead;
    bank_clk_axi_phase <= {4{toggle}};
  end

  eresma_clock_gate u_axi_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(clk_axi)
  );

  // AXI domain reset
  always_ff @(posedge clk) begin
    if (!axi_sync_n)
      hold_count <= AXI_RESET_HOLD;
    else if (hold_count != 4'd0)
      hold_count <= hold_count - 4'd1;
  end

  assign axi_reset_next = !axi_sync_n || (hold_count != 4'd0);

  always_ff @(posedge clk) begin
    axi_reset_held <= axi_reset_next;
    bank_axi_aresetn <= {4{!axi_reset_next}};
  end

  assign axi_reset = !axi_sync_n || axi_reset_held;

endmodule
