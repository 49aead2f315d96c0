{
  "top": "mtu_bank",
  "files": [
    "rtl/common/mtu_pkg.sv",
    "rtl/common/mtu_clock_gate.sv",
    "rtl/common/mtu_reset_sync.sv",
    "rtl/common/mtu_sram_256x64.sv",
    "rtl/common/mtu_sram_32x46.sv",
    "rtl/common/mtu_sram_64x256.sv",
    "rtl/common/mtu_sync.sv",
    "rtl/bank/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mtu_tb",
    "files": [
      "rtl/tree/mtu_tree_pkg.sv",
      "rtl/common/mtu_sram_64x28.sv",
      "rtl/top/*.sv",
      "rtl/tree/mtu_[!t]*.sv",
      "rtl/tree/mtu_tree.sv",
      "rtl/tree/mtu_tree_[!p]*.sv",
      "model/mtu_ref_pkg.sv",
      "tb/mtu_[!t]*.sv",
      "tb/mtu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank_0",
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
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "sdc/mtu_bank.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
