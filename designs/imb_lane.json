{
  "top": "imb_lane",
  "files": [
    "rtl/imb_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/lane_delay.sv",
    "rtl/lane_detector.sv",
    "rtl/lane_difference.sv",
    "rtl/lane_input.sv",
    "rtl/lane_magnitude.sv",
    "rtl/lane_mbist.sv",
    "rtl/lane_output.sv",
    "rtl/lane_packet.sv",
    "rtl/lane_sleep.sv",
    "rtl/lane_threshold.sv",
    "rtl/lane_window.sv",
    "rtl/imb_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lane_tb",
    "files": [
      "tb/imb_bench_pkg.sv",
      "tb/imb_lane_x_checks.sv",
      "tb/lane_scoreboard.sv",
      "tb/lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=idle",
      "+test=resets",
      "+test=mbist",
      "+test=packets",
      "+test=slot_error",
      "+test=corners",
      "+test=detector",
      "+test=counters +sram_fault=9",
      "+test=sleep",
      "+test=requests"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/imb_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/imb_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
