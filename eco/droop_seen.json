{
  "top": "afs_top",
  "files": [
    "build/droop_seen/src/rtl/afs_pkg.sv",
    "build/droop_seen/src/rtl/afs_sync.sv",
    "build/droop_seen/src/rtl/afs_clock_gate.sv",
    "build/droop_seen/src/rtl/afs_rf_128x64.sv",
    "build/droop_seen/src/rtl/afs_rf_64x64.sv",
    "build/droop_seen/src/rtl/afs_sram_256x128.sv",
    "build/droop_seen/src/rtl/afs_input.sv",
    "build/droop_seen/src/rtl/afs_rowbuf.sv",
    "build/droop_seen/src/rtl/afs_stats.sv",
    "build/droop_seen/src/rtl/afs_labeler.sv",
    "build/droop_seen/src/rtl/afs_seam.sv",
    "build/droop_seen/src/rtl/afs_divide.sv",
    "build/droop_seen/src/rtl/afs_slot.sv",
    "build/droop_seen/src/rtl/afs_tracker.sv",
    "build/droop_seen/src/rtl/afs_region_list.sv",
    "build/droop_seen/src/rtl/afs_regs.sv",
    "build/droop_seen/src/rtl/afs_sensor_sync.sv",
    "build/droop_seen/src/rtl/td_sensor.sv",
    "build/droop_seen/src/rtl/afs_top.sv"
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
      "build/droop_seen/src/tb/afs_tb_pkg.sv",
      "build/droop_seen/src/tb/afs_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/droop_seen/src/tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload +cases=build/droop_seen/src/tests/cases/",
      "+test=labeler +cases=build/droop_seen/src/tests/cases/",
      "+test=capacity +cases=build/droop_seen/src/tests/cases/",
      "+test=seam +cases=build/droop_seen/src/tests/cases/",
      "+test=closure +cases=build/droop_seen/src/tests/cases/",
      "+test=latency +cases=build/droop_seen/src/tests/cases/",
      "+test=tracker +cases=build/droop_seen/src/tests/cases/",
      "+test=soft_reset +cases=build/droop_seen/src/tests/cases/",
      "+test=reset +cases=build/droop_seen/src/tests/cases/",
      "+test=registers +cases=build/droop_seen/src/tests/cases/",
      "+test=sensor +cases=build/droop_seen/src/tests/cases/",
      "+test=stalls +cases=build/droop_seen/src/tests/cases/"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/droop_seen/src/model/afs_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "td_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/droop_seen/src/flow/config.mk",
    "sdc": [
      "build/droop_seen/src/constraints/afs_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
