{
  "top": "imb",
  "files": [
    "rtl/imb_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/imb.sv",
    "rtl/imb_dilation.sv",
    "rtl/imb_lane.sv",
    "rtl/imb_multiplier.sv",
    "rtl/imb_registers.sv",
    "rtl/imb_taper.sv",
    "rtl/imb_vote.sv",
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
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "imb_tb",
    "files": [
      "tb/imb_bench_pkg.sv",
      "tb/imb_x_checks.sv",
      "tb/imb_slot_checker.sv",
      "tb/imb_latency_checker.sv",
      "tb/imb_response_checker.sv",
      "tb/imb_virus_monitor.sv",
      "tb/imb_tb.sv"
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
      "+test=guards",
      "+test=taper16",
      "+test=corners",
      "+test=detector",
      "+test=counters +sram_fault=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/imb_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "imb_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/imb.sdc"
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
