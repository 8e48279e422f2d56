{
  "top": "bps",
  "files": [
    "build/grade/source/rtl/bps_pkg.sv",
    "build/grade/source/rtl/bps_clock_gate.sv",
    "build/grade/source/rtl/bps_ram_256x64.sv",
    "build/grade/source/rtl/bps_ram_64x256.sv",
    "build/grade/source/rtl/bps_carry_save_tree.sv",
    "build/grade/source/rtl/bps_ingress.sv",
    "build/grade/source/rtl/bps_input_buffer.sv",
    "build/grade/source/rtl/bps_accumulator.sv",
    "build/grade/source/rtl/bps_context_store.sv",
    "build/grade/source/rtl/bps_normalizer.sv",
    "build/grade/source/rtl/bps_entry_scaler.sv",
    "build/grade/source/rtl/bps_pair_aligner.sv",
    "build/grade/source/rtl/bps_search_lane.sv",
    "build/grade/source/rtl/bps_search.sv",
    "build/grade/source/rtl/bps_egress.sv",
    "build/grade/source/rtl/bps.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "bps_tb",
    "files": ["build/grade/source/tb/bps_tb.sv"],
    "inc": [],
    "data": ["build/eco/source/tests/cases"],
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
  "model": "build/grade/source/model/bps_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "grade/config.mk", "sdc": ["constraints/bps.sdc", "constraints/bps_scan.sdc"]},
  "goal": {"figure": "bench_vector_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
