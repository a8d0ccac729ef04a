{
  "top": "cashmere_bwa",
  "files": [
    "rtl/bwa_clock_gate.sv",
    "rtl/bwa_clock_mux.sv",
    "rtl/bwa_sync.sv",
    "rtl/bwa_reset_sync.sv",
    "rtl/bwa_ram_bank.sv",
    "rtl/bwa_regfile.sv",
    "rtl/bwa_ram_adjust.sv",
    "rtl/bwa_line_rx.sv",
    "rtl/bwa_picker.sv",
    "rtl/bwa_buffer.sv",
    "rtl/bwa_client_tx.sv",
    "rtl/bwa_sweep.sv",
    "rtl/bwa_count_loop.sv",
    "rtl/bwa_adjust.sv",
    "rtl/bwa_core_regs.sv",
    "rtl/bwa_cdc_bridge.sv",
    "rtl/bwa_ring_node.sv",
    "rtl/cashmere_bwa.sv"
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
    "files": ["model/bwa_model_pkg.sv", "tb/cashmere_bwa_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bank_collide",
      "+test=burst",
      "+test=dominant",
      "+test=resize_up,resize_disabled",
      "+test=count_zero,residue_bound",
      "+test=ring_core_reset",
      "+test=malformed,saturate",
      "+test=rovh",
      "+test=gap,clear_saturated",
      "+test=resets",
      "+test=protocol"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bwa_model_pkg.sv",
  "macros": ["fakeram7_256x256", "fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/cashmere_bwa_func.sdc"]},
  "goal": {"figure": "bench_line_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
