{
  "top": "nne_slice",
  "files": [
    "rtl/common/nne_pkg.sv",
    "rtl/common/nne_sram_128x64.sv",
    "rtl/slice/nne_capture.sv",
    "rtl/slice/nne_param_bank.sv",
    "rtl/slice/nne_requant.sv",
    "rtl/slice/nne_slice.sv",
    "rtl/slice/nne_sum_tree.sv",
    "rtl/slice/nne_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nne_cluster_tb",
    "files": [
      "rtl/common/nne_clock_gate.sv",
      "rtl/common/nne_reset_sync.sv",
      "rtl/common/nne_sram_256x32.sv",
      "rtl/common/nne_sram_256x64.sv",
      "rtl/common/nne_sync.sv",
      "rtl/top/nne_ahb_slave.sv",
      "rtl/top/nne_chain.sv",
      "rtl/top/nne_cluster.sv",
      "rtl/top/nne_engine.sv",
      "rtl/top/nne_engine_batch.sv",
      "rtl/top/nne_mac.sv",
      "rtl/top/nne_regs.sv",
      "rtl/top/nne_reset_flag.sv",
      "rtl/top/nne_weights_port.sv",
      "tb/ahb_checker.sv",
      "tb/ahb_master.sv",
      "tb/nne_cluster_tb.sv",
      "tb/nne_stall_run.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=ahb",
      "+test=update",
      "+test=update_full",
      "+test=leader",
      "+test=follower",
      "+test=swap",
      "+test=core_reset",
      "+test=hreset",
      "+test=gate",
      "+test=auto",
      "+test=update_full +stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nne_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nne_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
