{
  "top": "gce_tile",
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
    "rtl/gce_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gce_layer_tb",
    "files": [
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
      "rtl/gce_top.sv",
      "tb/gce_tb_pkg.sv",
      "tb/gce_layer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.tile[0].u_tile",
    "plusargs": [
      "+test=layer"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gce_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gce_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
