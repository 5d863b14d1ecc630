{
  "top": "jtp_top",
  "files": [
    "rtl/jtp_pkg.sv",
    "rtl/jtp_reset_pipe.sv",
    "rtl/jtp_clock_gate.sv",
    "rtl/jtp_regs.sv",
    "rtl/jtp_config.sv",
    "rtl/jtp_sram.sv",
    "rtl/jtp_buffer.sv",
    "rtl/jtp_compute_port.sv",
    "rtl/jtp_ingest.sv",
    "rtl/jtp_sequencer.sv",
    "rtl/jtp_output.sv",
    "rtl/jtp_rsqrt.sv",
    "rtl/jtp_dot_tree.sv",
    "rtl/jtp_cmac_lane.sv",
    "rtl/jtp_qr.sv",
    "rtl/jtp_scaler_ratio.sv",
    "rtl/jtp_scale_lane.sv",
    "rtl/jtp_scaler.sv",
    "rtl/jtp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.694444,
      "target_ns": 0.694444
    },
    {
      "port": "aclk",
      "period_ns": 1.388889,
      "target_ns": 1.388889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "jtp_tb",
    "files": [
      "tb/jtp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=csi_stall",
      "+test=frames",
      "+test=absent",
      "+test=power",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=reset_commit",
      "+test=long_frames"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jtp_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/jtp_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
