{
  "top": "bps",
  "files": [
    "rtl/bps_pkg.sv",
    "rtl/bps_clock_gate.sv",
    "rtl/bps_ram_256x64.sv",
    "rtl/bps_ram_64x256.sv",
    "rtl/bps_carry_save_tree.sv",
    "rtl/bps_ingress.sv",
    "rtl/bps_input_buffer.sv",
    "rtl/bps_accumulator.sv",
    "rtl/bps_context_store.sv",
    "rtl/bps_normalizer.sv",
    "rtl/bps_entry_scaler.sv",
    "rtl/bps_pair_aligner.sv",
    "rtl/bps_search_lane.sv",
    "rtl/bps_search.sv",
    "rtl/bps_egress.sv",
    "rtl/bps.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.888, "target_ns": 0.888}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "bps_tb",
    "files": ["tb/bps_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=config",
      "+test=malformed",
      "+test=saturation",
      "+test=exponent",
      "+test=ties",
      "+test=lowbits",
      "+test=latency",
      "+test=reset",
      "+test=egress",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bps_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/bps.sdc", "constraints/bps_scan.sdc"]},
  "goal": {"figure": "bench_vector_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
