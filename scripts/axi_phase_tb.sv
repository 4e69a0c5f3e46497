// clk_axi gate enables of the top and of every bank, compared in each clk cycle
`timescale 1ns/1ps

module axi_phase_tb;

  localparam real PERIOD_NS = 1.111;
  localparam int EPISODES = 18;
  localparam int MIN_CHECKED = 3000;
  localparam int MAX_REPORTS = 10;

  // The phase toggle has no reset, so both enables stay unknown until the first release of
  // axi_aresetn has passed the synchronizer and two registers on either side. We allow 16
  // cycles from that release before an unknown enable counts as a failure. With +random_start
  // the phase registers start at random values instead, and the two sides must agree from
  // the third cycle on, once both register pairs have been refilled from the toggle.
  localparam int KNOWN_WITHIN = 16;
  localparam int SETTLE_CYCLES = 2;

  logic clk;
  logic rst_n;
  logic axi_aresetn;
  logic scan_en;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Design under test, every other input idle
  eresma_btb dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .clk_axi_phase(),
    .fill_valid(1'b0),
    .fill_ready(),
    .fill_addr(48'd0),
    .fill_data(512'd0),
    .lookup_valid(1'b0),
    .lookup_addr(48'd0),
    .lookup_resp_valid(),
    .lookup_hit(),
    .lookup_type(),
    .lookup_target(),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_awaddr(12'd0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_bvalid(),
    .axi_bready(1'b0),
    .axi_bresp(),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_araddr(12'd0),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .axi_rdata(),
    .axi_rresp(),
    .scan_en(scan_en),
    .scan_in(4'd0),
    .scan_out()
  );

  // Enables as the gates see them at the rising edge
  wire       top_enable = dut.u_clocking.gate_enable;
  wire [3:0] bank_enable = {dut.u_bank3.axi_phase, dut.u_bank2.axi_phase,
                            dut.u_bank1.axi_phase, dut.u_bank0.axi_phase};

  // Icarus 13 reports a known concatenation as unknown in $isunknown, so the unknown test is
  // a reduction XOR over one vector.
  wire [4:0] enables = {top_enable, bank_enable};
  wire       enables_known = (^enables !== 1'bx);

  integer cycle = 0;
  integer first_release = -1;
  integer known_deadline = -1;
  integer settle = 0;
  reg     random_start = 1'b0;
  integer first_checked = -1;
  integer checked = 0;
  integer enable_changes = 0;
  integer failures = 0;
  integer core_resets = 0;
  integer axi_resets = 0;
  integer overlap_cycles = 0;
  integer scan_cycles = 0;
  reg     checking = 1'b0;
  reg     last_enable;

  task report_failure(input [8*40-1:0] what);
    begin
      failures = failures + 1;
      if (failures <= MAX_REPORTS)
        $display("axi-phase: cycle %0d: %0s (top %b, banks 3..0 %b, rst_n %b, axi_aresetn %b, scan_en %b)",
                 cycle, what, top_enable, bank_enable, rst_n, axi_aresetn, scan_en);
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n && !axi_aresetn) overlap_cycles = overlap_cycles + 1;
    if (scan_en) scan_cycles = scan_cycles + 1;

    if (!checking && enables_known && cycle > settle) begin
      checking = 1'b1;
      first_checked = cycle;
    end
    else if (!checking && known_deadline >= 0 && cycle > known_deadline)
      report_failure("enables still unknown");

    if (checking) begin
      checked = checked + 1;
      if (!enables_known)
        report_failure("enable unknown");
      else if (bank_enable !== {4{top_enable}})
        report_failure("bank enable differs from the top's");
      if (checked > 1 && top_enable !== last_enable)
        enable_changes = enable_changes + 1;
      last_enable = top_enable;
    end
  end

  // The first release of axi_aresetn starts the deadline for known enables
  always @(posedge axi_aresetn)
    if (first_release < 0) begin
      first_release = cycle;
      if (!random_start)
        known_deadline = cycle + KNOWN_WITHIN;
    end

  // Stimulus
  integer first_seed;
  integer seed;

  function integer pick(input integer low, input integer high);
    begin
      pick = low + ({$random(seed)} % (high - low + 1));
    end
  endfunction

  // Resets are asynchronous at the pins, so they change away from the clock edges.
  task automatic wait_cycles(input integer count);
    begin
      repeat (count) @(posedge clk);
      #(PERIOD_NS * pick(10, 90) / 100.0);
    end
  endtask

  task automatic pulse_core(input integer delay, input integer length);
    begin
      wait_cycles(delay);
      rst_n = 1'b0;
      core_resets = core_resets + 1;
      wait_cycles(length);
      rst_n = 1'b1;
    end
  endtask

  task automatic pulse_axi(input integer delay, input integer length);
    begin
      wait_cycles(delay);
      axi_aresetn = 1'b0;
      axi_resets = axi_resets + 1;
      wait_cycles(length);
      axi_aresetn = 1'b1;
    end
  endtask

  // Kinds of episode: core alone, AXI alone, core first, AXI first, one inside the other, and
  // both at once. Each comes three times, with its own lengths and offsets.
  task automatic episode(input integer kind);
    integer first_length;
    integer second_length;
    integer offset;
    begin
      first_length = pick(1, 24);
      second_length = pick(1, 24);
      offset = pick(0, first_length - 1);
      case (kind)
        0: pulse_core(0, first_length);
        1: pulse_axi(0, first_length);
        2: fork
             pulse_core(0, first_length);
             pulse_axi(offset, second_length);
           join
        3: fork
             pulse_axi(0, first_length);
             pulse_core(offset, second_length);
           join
        4: fork
             pulse_core(0, first_length + 4);
             pulse_axi(2, first_length);
           join
        default: fork
             pulse_core(0, first_length);
             pulse_axi(0, first_length);
           join
      endcase
    end
  endtask

  integer index;

  initial begin
    if (!$value$plusargs("seed=%d", first_seed))
      first_seed = 1;
    seed = first_seed;
    random_start = $test$plusargs("random_start");
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    scan_en = 1'b0;

    // Random power-up state of the phase path, before the first clk edge
    if (random_start) begin
      settle = SETTLE_CYCLES;
      known_deadline = SETTLE_CYCLES;
      dut.u_clocking.u_axi_sync.first_stage = pick(0, 1);
      dut.u_clocking.u_axi_sync.data_out = pick(0, 1);
      dut.u_clocking.axi_sync_last = pick(0, 1);
      dut.u_clocking.toggle = pick(0, 1);
      dut.u_clocking.phase_lead = pick(0, 1);
      dut.u_clocking.gate_enable = pick(0, 1);
      dut.u_clocking.bank_clk_axi_phase = pick(0, 15);
      dut.u_bank0.axi_phase = pick(0, 1);
      dut.u_bank1.axi_phase = pick(0, 1);
      dut.u_bank2.axi_phase = pick(0, 1);
      dut.u_bank3.axi_phase = pick(0, 1);
    end

    // Power-up, with the two releases in random order
    fork
      begin
        wait_cycles(pick(2, 20));
        rst_n = 1'b1;
      end
      begin
        wait_cycles(pick(2, 20));
        axi_aresetn = 1'b1;
      end
    join

    // Episodes apart by random gaps. Scan shift holds through episodes 6 and 7, so every gate
    // runs open for a stretch that contains resets.
    for (index = 0; index < EPISODES; index = index + 1) begin
      if (index == 6)
        scan_en = 1'b1;
      wait_cycles(pick(150, 400));
      episode(index % 6);
      if (index == 7) begin
        wait_cycles(pick(20, 60));
        scan_en = 1'b0;
      end
    end
    wait_cycles(400);

    // Verdict
    $display("axi-phase: %0s start, seed %0d, %0d rst_n pulses, %0d axi_aresetn pulses, %0d cycles with both low, %0d cycles with scan_en",
             random_start ? "random" : "unknown", first_seed, core_resets, axi_resets, overlap_cycles, scan_cycles);
    $display("axi-phase: axi_aresetn first released after cycle %0d, enables known from cycle %0d, %0d enable changes",
             first_release, first_checked, enable_changes);
    if (!checking)
      $display("axi-phase: enables never known");
    if (checked < MIN_CHECKED)
      $display("axi-phase: only %0d cycles checked, %0d needed", checked, MIN_CHECKED);
    if (enable_changes < checked / 4)
      $display("axi-phase: the enable changed in only %0d of %0d cycles", enable_changes, checked);

    if (failures == 0 && checked >= MIN_CHECKED && enable_changes >= checked / 4) begin
      $display("AXI-PHASE PASS: %0d cycles checked, top and banks 0..3 gate enables equal in every one",
               checked);
      $finish;
    end
    $display("AXI-PHASE FAIL: %0d failures in %0d cycles checked", failures, checked);
    $fatal(1, "axi-phase check failed");
  end

endmodule
