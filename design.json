{
  "top": "vrf_top",
  "files": [
    "rtl/vrf_pkg.sv",
    "rtl/vrf_apb_regs.sv",
    "rtl/vrf_bank_array.sv",
    "rtl/vrf_bank_column.sv",
    "rtl/vrf_clock_gate.sv",
    "rtl/vrf_collector.sv",
    "rtl/vrf_dispatch.sv",
    "rtl/vrf_lane_map.sv",
    "rtl/vrf_load_scatter.sv",
    "rtl/vrf_operand_out.sv",
    "rtl/vrf_read_xbar.sv",
    "rtl/vrf_reconv_stack.sv",
    "rtl/vrf_regroup.sv",
    "rtl/vrf_reset_sync.sv",
    "rtl/vrf_slice.sv",
    "rtl/vrf_sram_128x64.sv",
    "rtl/vrf_sync.sv",
    "rtl/vrf_top.sv",
    "rtl/vrf_write_path.sv",
    "rtl/vrf_write_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.847,
      "target_ns": 0.847
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vrf_tb",
    "files": [
      "model/vrf_model_pkg.sv",
      "tb/vrf_tb_pkg.sv",
      "tb/vrf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 16,
    "plusargs": [
      "+test=workload",
      "+test=split",
      "+test=window",
      "+test=parity",
      "+test=reconverge",
      "+test=outcome_order",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vrf_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "vrf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vrf_top/settings.tcl",
    "sdc": [
      "constraints/vrf_top.func.sdc",
      "constraints/vrf_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_warp_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
