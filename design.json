{
  "top": "fracturer",
  "files": [
    "rtl/frac_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/ahb_bridge.sv",
    "rtl/frac_regs.sv",
    "rtl/fig_distributor.sv",
    "rtl/lane_loader.sv",
    "rtl/edge_list.sv",
    "rtl/lane_sweep.sv",
    "rtl/size_divider.sv",
    "rtl/pass_cutter.sv",
    "rtl/pass_clipper.sv",
    "rtl/frac_lane.sv",
    "rtl/seam_xbar.sv",
    "rtl/seam_bank.sv",
    "rtl/shot_merger.sv",
    "rtl/fracturer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fracturer_tb",
    "files": [
      "model/frac_model_pkg.sv",
      "tb/fracturer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bands",
      "+test=slivers",
      "+test=figures",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=cores",
      "+test=registers",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=both_reset +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/frac_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_shots_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}