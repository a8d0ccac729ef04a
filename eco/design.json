{
  "top": "cashmere_bwa",
  "files": [
    "build/eco1/src/rtl/bwa_clock_gate.sv",
    "build/eco1/src/rtl/bwa_clock_mux.sv",
    "build/eco1/src/rtl/bwa_sync.sv",
    "build/eco1/src/rtl/bwa_reset_sync.sv",
    "build/eco1/src/rtl/bwa_ram_bank.sv",
    "build/eco1/src/rtl/bwa_regfile.sv",
    "build/eco1/src/rtl/bwa_ram_adjust.sv",
    "build/eco1/src/rtl/bwa_line_rx.sv",
    "build/eco1/src/rtl/bwa_picker.sv",
    "build/eco1/src/rtl/bwa_buffer.sv",
    "build/eco1/src/rtl/bwa_client_tx.sv",
    "build/eco1/src/rtl/bwa_sweep.sv",
    "build/eco1/src/rtl/bwa_count_loop.sv",
    "build/eco1/src/rtl/bwa_adjust.sv",
    "build/eco1/src/rtl/bwa_core_regs.sv",
    "build/eco1/src/rtl/bwa_cdc_bridge.sv",
    "build/eco1/src/rtl/bwa_ring_node.sv",
    "build/eco1/src/rtl/cashmere_bwa.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "test_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cashmere_bwa_tb",
    "files": ["build/eco1/src/model/bwa_model_pkg.sv", "build/eco1/src/tb/cashmere_bwa_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bank_collide",
      "+test=burst",
      "+test=dominant",
      "+test=resize_up",
      "+test=count_zero",
      "+test=ring_core_reset",
      "+test=malformed,saturate",
      "+test=rovh",
      "+test=gap,clear_saturated",
      "+test=resets",
      "+test=protocol"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/bwa_model_pkg.sv",
  "macros": ["fakeram7_256x256", "fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/cashmere_bwa_func.sdc"]},
  "goal": {"figure": "bench_line_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
