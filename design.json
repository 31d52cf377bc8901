{
  "top": "redgum_iotlb",
  "files": [
    "rtl/redgum_iotlb.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "redgum_iotlb_tb",
    "files": ["tb/redgum_iotlb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=smoke"]
  },
  "spec": "doc/spec.rst",
  "model": "model/throughput.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/redgum_iotlb_func.sdc"]},
  "goal": {"figure": "bench_uniform_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
