{
  "top": "eresma_bank",
  "files": [
    "rtl/common/eresma_pkg.sv",
    "rtl/rev/final/eresma_revision_pkg.sv",
    "rtl/common/eresma_sync.sv",
    "rtl/common/eresma_clock_gate.sv",
    "rtl/macros/eresma_tag_ram.sv",
    "rtl/macros/eresma_target_ram.sv",
    "rtl/bank/eresma_bank_counter.sv",
    "rtl/bank/eresma_bank_half.sv",
    "rtl/bank/eresma_bank_lookup.sv",
    "rtl/bank/eresma_bank_marks.sv",
    "rtl/bank/eresma_bank_plru.sv",
    "rtl/bank/eresma_bank_queue.sv",
    "rtl/bank/eresma_bank_regs.sv",
    "rtl/bank/eresma_bank_victims.sv",
    "rtl/bank/eresma_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "eresma_btb_tb",
    "files": [
      "rtl/macros/eresma_ring_ram.sv",
      "rtl/top/eresma_event_counter.sv",
      "rtl/top/eresma_clocking.sv",
      "rtl/top/eresma_fill_port.sv",
      "rtl/top/eresma_line_filter.sv",
      "rtl/top/eresma_predecode_lane.sv",
      "rtl/top/eresma_predecode.sv",
      "rtl/top/eresma_compactor.sv",
      "rtl/top/eresma_staging_ring.sv",
      "rtl/top/eresma_dispatcher.sv",
      "rtl/top/eresma_lookup_front.sv",
      "rtl/top/eresma_axi_slave.sv",
      "rtl/top/eresma_top_registers.sv",
      "rtl/top/eresma_top_counters.sv",
      "rtl/top/eresma_btb.sv",
      "model/eresma_model_pkg.sv",
      "tb/eresma_tb_pkg.sv",
      "tb/eresma_btb_if.sv",
      "tb/eresma_bench_pkg.sv",
      "tb/eresma_btb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 34,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=hazards",
      "+test=review",
      "+test=marks",
      "+test=axi +seed=5",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=replacement",
      "+test=protection"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/plan.rst",
  "model": "model/eresma_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/config.mk",
    "sdc": [
      "constraints/eresma_bank.func.sdc",
      "constraints/eresma_bank.shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
