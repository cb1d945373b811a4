{
  "top": "wl_top",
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
    "rtl/wl_port.sv",
    "rtl/wl_port_link.sv",
    "rtl/wl_merge.sv",
    "rtl/wl_log_bank.sv",
    "rtl/wl_log.sv",
    "rtl/wl_drain_axi.sv",
    "rtl/wl_drain.sv",
    "rtl/wl_timebase.sv",
    "rtl/wl_apb_regs.sv",
    "rtl/wl_mesh_pipe.sv",
    "rtl/wl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_log",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_port0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_port1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_port2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_port3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_port4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_port5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_port6",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_port7",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_tb",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "clk_mesh",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_log_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_port0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_port1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_port2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_port3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_port4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_port5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_port6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_port7_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wl_top_tb",
    "files": [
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
      "+test=record_stop",
      "+test=replay_segments"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wl_model.py",
  "macros": [
    "fakeram_256x128",
    "wl_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wl_top/settings.tcl",
    "sdc": [
      "constraints/wl_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_log_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Acquiring an Exhaustive, Continuous and Real-Time Trace from SoCs"
    ]
  }
}
