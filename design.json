{
  "top": "cerknica_dsc",
  "files": [
    "rtl/dsc_pkg.sv",
    "rtl/dsc_sync.sv",
    "rtl/dsc_reset_sync.sv",
    "rtl/dsc_clock_gate.sv",
    "rtl/dsc_sram_256x256.sv",
    "rtl/dsc_sram_256x128.sv",
    "rtl/dsc_clock_switch.sv",
    "rtl/dsc_clock_reset.sv",
    "rtl/dsc_regs_core.sv",
    "rtl/dsc_regs.sv",
    "rtl/dsc_ingress_fifo.sv",
    "rtl/dsc_ingress.sv",
    "rtl/dsc_cbuf.sv",
    "rtl/dsc_lane_parse.sv",
    "rtl/dsc_lane_recon.sv",
    "rtl/dsc_lane_ich.sv",
    "rtl/dsc_lane_linebuf.sv",
    "rtl/dsc_lane_output.sv",
    "rtl/dsc_lane.sv",
    "rtl/dsc_linestore.sv",
    "rtl/dsc_outrouter.sv",
    "rtl/dsc_sched_ctx.sv",
    "rtl/dsc_sched_fill.sv",
    "rtl/dsc_sched.sv",
    "rtl/cerknica_dsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_hr",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ck_lp",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "lnk_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lnk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cerknica_dsc_tb",
    "files": [
      "tb/tb_ahb_master.sv",
      "tb/tb_link_source.sv",
      "tb/tb_downstream.sv",
      "tb/tb_port_monitor.sv",
      "tb/cerknica_dsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload_lr",
      "+test=rate_change",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_fabric",
      "+test=credits +seed=3",
      "+test=limits",
      "+test=stall_drop",
      "+test=modes",
      "+test=errors",
      "+test=protocol"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsc_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/environment.sdc",
      "constraints/hr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hr_mpix_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
