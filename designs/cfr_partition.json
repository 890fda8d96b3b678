{
  "top": "cfr_partition",
  "files": [
    "rtl/cfr_pkg.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_recip_table.sv",
    "rtl/cfr_peak_detect.sv",
    "rtl/cfr_request_select.sv",
    "rtl/cfr_coef_unit.sv",
    "rtl/cfr_pulse_gen.sv",
    "rtl/cfr_kernel_ram.sv",
    "rtl/cfr_crossbar.sv",
    "rtl/cfr_delay_ram.sv",
    "rtl/cfr_delay_line.sv",
    "rtl/cfr_cancel_clip.sv",
    "rtl/cfr_part_ctrl.sv",
    "rtl/cfr_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.98,
      "target_ns": 0.98
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cfr_tb",
    "files": [
      "rtl/cfr_scan_lockup.sv",
      "rtl/cfr_sync.sv",
      "rtl/cfr_reset_ctrl.sv",
      "rtl/cfr_sample_regs.sv",
      "rtl/cfr_peak_arbiter.sv",
      "rtl/cfr_cfg_parser.sv",
      "rtl/cfr_ctl_stage.sv",
      "rtl/cfr_top.sv",
      "tb/cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=config",
      "+test=kernel",
      "+test=mute",
      "+test=threshold",
      "+test=clip",
      "+test=ties",
      "+test=budget",
      "+test=reset",
      "+test=widepeak",
      "+test=arming"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cfr_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cfr_partition.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
