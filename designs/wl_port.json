{
  "top": "wl_port",
  "files": [
    "rtl/wl_pkg.sv",
    "rtl/wl_sync.sv",
    "rtl/wl_clock_gate.sv",
    "rtl/wl_port_capture.sv",
    "rtl/wl_port_stage.sv",
    "rtl/wl_port_encode.sv",
    "rtl/wl_port_obuf.sv",
    "rtl/wl_port_ibuf.sv",
    "rtl/wl_port_unpack.sv",
    "rtl/wl_port_release.sv",
    "rtl/wl_port_throttle.sv",
    "rtl/wl_port_control.sv",
    "rtl/wl_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_log",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_port",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_port_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wl_top_tb",
    "files": [
      "rtl/wl_port_link.sv",
      "rtl/wl_merge.sv",
      "rtl/wl_log_bank.sv",
      "rtl/wl_log.sv",
      "rtl/wl_drain_axi.sv",
      "rtl/wl_drain.sv",
      "rtl/wl_timebase.sv",
      "rtl/wl_apb_regs.sv",
      "rtl/wl_mesh_pipe.sv",
      "rtl/wl_top.sv",
      "tb/wl_tb_pkg.sv",
      "tb/wl_tb_apb.sv",
      "tb/wl_tb_axi_memory.sv",
      "tb/wl_tb_cluster.sv",
      "tb/wl_tb_mesh.sv",
      "tb/wl_tb_timebase.sv",
      "tb/wl_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=record",
      "+test=axi_apb",
      "+test=replay",
      "+test=replay_dvfs",
      "+test=replay_unpack",
      "+test=workload",
      "+test=reset_port",
      "+test=reset_log",
      "+test=reset_tb",
      "+test=reset_apb",
      "+test=record_stop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wl_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/wl_port/settings.tcl",
    "sdc": [
      "constraints/wl_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Acquiring an Exhaustive, Continuous and Real-Time Trace from SoCs"
    ]
  }
}
