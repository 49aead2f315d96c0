{
  "top": "mtu_top",
  "files": [
    "rtl/common/mtu_pkg.sv",
    "rtl/tree/mtu_tree_pkg.sv",
    "rtl/common/mtu_[!p]*.sv",
    "rtl/bank/*.sv",
    "rtl/top/*.sv",
    "rtl/tree/mtu_[!t]*.sv",
    "rtl/tree/mtu_tree.sv",
    "rtl/tree/mtu_tree_[!p]*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mtu_tb",
    "files": [
      "model/mtu_ref_pkg.sv",
      "tb/mtu_[!t]*.sv",
      "tb/mtu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=walks",
      "+test=evict",
      "+test=overflow",
      "+test=integrity",
      "+test=credits",
      "+test=apb",
      "+test=core_reset",
      "+test=resets",
      "+test=latency",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mtu_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram_32x46",
    "fakeram7_64x28",
    "mtu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "sdc/mtu_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
