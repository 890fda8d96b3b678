{
  "top": "cfr_top",
  "files": [
    "rtl/cfr_pkg.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_scan_lockup.sv",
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
    "rtl/cfr_partition.sv",
    "rtl/cfr_sync.sv",
    "rtl/cfr_reset_ctrl.sv",
    "rtl/cfr_sample_regs.sv",
    "rtl/cfr_peak_arbiter.sv",
    "rtl/cfr_cfg_parser.sv",
    "rtl/cfr_ctl_stage.sv",
    "rtl/cfr_top.sv"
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
    "sync": false
  },
  "bench": {
    "top": "cfr_tb",
    "files": [
      "tb/cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
    "fakeregfile_64x64",
    "cfr_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cfr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
