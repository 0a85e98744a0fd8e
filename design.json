{
  "top": "bourgeon_eq",
  "files": ["rtl/eq_pkg.sv", "rtl/common/*.sv", "rtl/reader/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_seq", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_seq_n", "active": "low", "sync": true}],
  "bench": {
    "top": "bourgeon_eq_tb",
    "files": ["tb/*.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=case +case=workload",
      "+test=case +case=skew0_ta",
      "+test=case +case=zones",
      "+test=case +case=saves",
      "+test=case +case=window",
      "+test=case +case=gap",
      "+test=case +case=clamp",
      "+test=table",
      "+test=link",
      "+test=resets",
      "+test=fifo_reset",
      "+test=sequencer"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/generate_cases.py",
  "macros": ["fakeregfile_32x46", "fakeregfile_64x64", "fakeram7_64x256", "reader"],
  "platform": "asap7",
  "flow": {"config": "flow/bourgeon_eq/config.mk", "sdc": ["constraints/bourgeon_eq.func.sdc"]},
  "goal": {"figure": "eq_samples_per_cycle", "claimed": 2.0},
  "lineage": {"kind": "own", "documents": []}
}
