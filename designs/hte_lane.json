{
  "top": "hte_lane",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "hte_tb",
    "files": ["rtl/top/*.sv", "tb/hte_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/hte_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/hte_lane_func.sdc"]},
  "goal": {"figure": "bench_mframes_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
