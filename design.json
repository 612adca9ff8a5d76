{
  "top": "afs_top",
  "files": [
    "rtl/afs_pkg.sv",
    "rtl/afs_sync.sv",
    "rtl/afs_clock_gate.sv",
    "rtl/afs_rf_128x64.sv",
    "rtl/afs_rf_64x64.sv",
    "rtl/afs_sram_256x128.sv",
    "rtl/afs_input.sv",
    "rtl/afs_rowbuf.sv",
    "rtl/afs_stats.sv",
    "rtl/afs_labeler.sv",
    "rtl/afs_seam.sv",
    "rtl/afs_divide.sv",
    "rtl/afs_slot.sv",
    "rtl/afs_tracker.sv",
    "rtl/afs_region_list.sv",
    "rtl/afs_regs.sv",
    "rtl/afs_sensor_sync.sv",
    "rtl/td_sensor.sv",
    "rtl/afs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "afs_tb",
    "files": [
      "tb/afs_tb_pkg.sv",
      "tb/afs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=labeler",
      "+test=capacity",
      "+test=seam",
      "+test=closure",
      "+test=latency",
      "+test=tracker",
      "+test=soft_reset",
      "+test=reset",
      "+test=registers",
      "+test=sensor",
      "+test=stalls"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/afs_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "td_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/afs_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
