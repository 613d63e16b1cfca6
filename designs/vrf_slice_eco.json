{
  "top": "vrf_slice",
  "files": [
    "rtl/vrf_pkg.sv",
    "rtl/vrf_bank_array.sv",
    "rtl/vrf_bank_column.sv",
    "rtl/vrf_clock_gate.sv",
    "rtl/vrf_collector.sv",
    "rtl/vrf_lane_map.sv",
    "rtl/vrf_operand_out.sv",
    "rtl/vrf_read_xbar.sv",
    "build/eco/rtl/vrf_regroup.sv",
    "rtl/vrf_slice.sv",
    "rtl/vrf_sram_128x64.sv",
    "rtl/vrf_write_path.sv",
    "rtl/vrf_write_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.847,
      "target_ns": 0.847
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vrf_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/vrf_apb_regs.sv",
      "rtl/vrf_dispatch.sv",
      "rtl/vrf_load_scatter.sv",
      "rtl/vrf_reconv_stack.sv",
      "rtl/vrf_reset_sync.sv",
      "rtl/vrf_sync.sv",
      "rtl/vrf_top.sv",
      "model/vrf_model_pkg.sv",
      "tb/vrf_tb_pkg.sv",
      "build/eco/tb/vrf_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
    ],
    "data": [],
    "seconds": 16,
    "plusargs": [
      "+test=workload",
      "+test=split",
      "+test=window",
      "+test=parity",
      "+test=reconverge",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=starve"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vrf_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vrf_slice/settings.tcl",
    "sdc": [
      "constraints/vrf_slice.func.sdc",
      "constraints/vrf_slice.shift.sdc"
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
