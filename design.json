{
  "top": "gce_top",
  "files": [
    "rtl/gce_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/tile/gce_channel_params.sv",
    "rtl/tile/gce_channel_sum.sv",
    "rtl/tile/gce_csa.sv",
    "rtl/tile/gce_mac_lane.sv",
    "rtl/tile/gce_product_rows.sv",
    "rtl/tile/gce_requantizer.sv",
    "rtl/tile/gce_weight_register.sv",
    "rtl/gce_tile.sv",
    "rtl/top/gce_addr_gen.sv",
    "rtl/top/gce_collector.sv",
    "rtl/top/gce_ctrl_regs.sv",
    "rtl/top/gce_reg_port_cfg.sv",
    "rtl/top/gce_reg_port_core.sv",
    "rtl/top/gce_req_queue.sv",
    "rtl/top/gce_sequencer.sv",
    "rtl/top/gce_weight_prefetch.sv",
    "rtl/top/gce_xbar.sv",
    "rtl/top/gce_xbar_column.sv",
    "rtl/gce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gce_tb",
    "files": [
      "tb/gce_tb_pkg.sv",
      "tb/gce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review",
      "+test=requant",
      "+test=registers",
      "+test=reset_core,reset_cfg",
      "+test=resets_both +verilator+rand+reset+2",
      "+test=vectors",
      "+test=weight_hold",
      "+test=remaining",
      "+test=dropped"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gce_model.py",
  "macros": [
    "gce_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gce_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_voxel",
    "claimed": 27.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
