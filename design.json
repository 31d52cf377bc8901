{
  "top": "redgum_iotlb",
  "files": [
    "rtl/iotlb_sync.v",
    "rtl/iotlb_reset_sync.v",
    "rtl/iotlb_clock_gate.v",
    "rtl/iotlb_sram_256x128.v",
    "rtl/iotlb_sram_128x64_2p.v",
    "rtl/iotlb_pasid_dir.v",
    "rtl/iotlb_req_port.v",
    "rtl/iotlb_bank_arb.v",
    "rtl/iotlb_bank.v",
    "rtl/iotlb_rsp_port.v",
    "rtl/iotlb_miss.v",
    "rtl/iotlb_inflight.v",
    "rtl/iotlb_inv_seq.v",
    "rtl/iotlb_ahb_regs.v",
    "rtl/redgum_iotlb.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "redgum_iotlb_tb",
    "files": [
      "tb/iotlb_tb_pkg.sv",
      "tb/iotlb_ref_model.sv",
      "tb/redgum_iotlb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=distinct",
      "+test=workload",
      "+test=sweep",
      "+test=virus",
      "+test=invalidate",
      "+test=directory,enable_at_completion,repoint_under_range",
      "+test=resets",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fills,charges,active_misses,probe_end"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/throughput.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/redgum_iotlb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uniform_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
