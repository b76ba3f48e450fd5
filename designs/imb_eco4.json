{
  "top": "imb",
  "files": [
    "build/eco3/rtl/imb_pkg.sv",
    "build/eco3/rtl/clock_gate.sv",
    "build/eco3/rtl/clock_mux.sv",
    "build/eco3/rtl/imb.sv",
    "build/eco3/rtl/imb_dilation.sv",
    "build/eco3/rtl/imb_lane.sv",
    "build/eco3/rtl/imb_multiplier.sv",
    "build/eco3/rtl/imb_registers.sv",
    "build/eco3/rtl/imb_taper.sv",
    "build/eco3/rtl/imb_vote.sv",
    "build/eco3/rtl/lane_delay.sv",
    "build/eco3/rtl/lane_detector.sv",
    "build/eco3/rtl/lane_difference.sv",
    "build/eco3/rtl/lane_input.sv",
    "build/eco3/rtl/lane_magnitude.sv",
    "build/eco3/rtl/lane_mbist.sv",
    "build/eco3/rtl/lane_output.sv",
    "build/eco3/rtl/lane_packet.sv",
    "build/eco3/rtl/lane_sleep.sv",
    "build/eco3/rtl/lane_threshold.sv",
    "build/eco3/rtl/lane_window.sv",
    "build/eco3/rtl/reset_sync.sv",
    "build/eco3/rtl/sram_256x32.sv"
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
      "build/eco3/tb/imb_bench_pkg.sv",
      "build/eco3/tb/imb_x_checks.sv",
      "build/eco3/tb/imb_slot_checker.sv",
      "build/eco3/tb/imb_latency_checker.sv",
      "build/eco3/tb/imb_response_checker.sv",
      "build/eco3/tb/imb_virus_monitor.sv",
      "build/eco3/tb/imb_tb.sv"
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
      "+test=mbist +awake_start",
      "+test=packets",
      "+test=slot_error",
      "+test=guards +pre_gaps",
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
